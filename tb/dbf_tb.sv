`timescale 1ns/1ps

// Self-checking top-level testbench of dbf_top.
// The bench plays upstream for the four streams from the case files in
// tests/cases, checks every output beat against the expected beats of its
// stream, keeps its own model of the grant order, and drives the resets and
// the register file over AXI4-Lite. One plusarg +test=NAME selects the run.
module dbf_tb;

  localparam int BEAT_DEPTH = 1 << 19;
  localparam int WORD_DEPTH = 1 << 16;
  localparam int TRUNC_DEPTH = 1 << 14;
  localparam int MAX_ROWS = 128;
  localparam int MAX_PICTURES = 8;
  localparam int CFG_DEPTH = 64;
  localparam int GRANT_WINDOW = 10;
  localparam logic [127:0] SENTINEL = {4{32'h5eed_cafe}};
  localparam logic [127:0] END_BEAT = '1;
  localparam logic [63:0] END_WORD = '1;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00c;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_BLOCKS = 12'h020;
  localparam logic [11:0] REG_IDLE = 12'h024;
  localparam logic [11:0] REG_ROWS = 12'h028;
  localparam logic [11:0] REG_MAX_GAP = 12'h02c;
  localparam logic [11:0] REG_SCTRL = 12'h100;
  localparam logic [11:0] REG_SRANGE = 12'h104;
  localparam logic [11:0] REG_SPIC = 12'h108;
  localparam logic [11:0] REG_SCHROMA = 12'h10c;
  localparam logic [11:0] REG_SSTATE = 12'h110;
  localparam logic [31:0] ID_VALUE = 32'h4442_4601;

  // Clocks and resets

  real period_ns = 12.5;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;

  // The sequences wait on these events, never on the clock edges, so they
  // always run after the edge's own processing and read the values that the
  // block saw at the edge.
  event clk_edge;
  event cfg_edge;

  // cfg_clk toggles in the same process and time step as the rising edge of
  // clk, so both domains sample before either updates.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Device under test

  logic rec_valid = 1'b0;
  logic rec_ready;
  logic [63:0] rec_data = '0;
  logic [24:0] rec_tag = '0;
  logic [3:0] rec_rows_ready = '0;
  logic par_valid = 1'b0;
  logic par_ready;
  logic [31:0] par_data = '0;
  logic [6:0] par_tag = '0;
  logic sched_valid;
  logic [1:0] sched_stream;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [63:0] out_data;
  logic [26:0] out_tag;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq;
  logic [7:0] scan_out;

  dbf_top dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_tag(rec_tag),
    .rec_rows_ready(rec_rows_ready),
    .par_valid(par_valid),
    .par_ready(par_ready),
    .par_data(par_data),
    .par_tag(par_tag),
    .sched_valid(sched_valid),
    .sched_stream(sched_stream),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tag(out_tag),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Reporting

  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;
  longint cfg_cycle = 0;

  // A phase added to a run names itself, and its first error is printed
  // even after the first 25 of the run.
  string phase_name = "";
  int phase_errors = 0;

  function automatic void fail(string message);
    errors++;
    phase_errors++;
    if (errors <= 25 || phase_errors == 1)
      $display("BENCH FAIL cycle %0d%s: %s", cycle, phase_name == "" ? "" : {" (", phase_name, ")"}, message);
  endfunction

  function automatic void begin_phase(string name);
    phase_name = name;
    phase_errors = 0;
    $display("note: phase %s", name);
  endfunction

  function automatic void stop(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    for (int s = 0; s < 4; s++)
      if (active[s]) begin
        string cut;
        cut = trunc_active[s] ? " in a cut picture" : "";
        $display("note: stream %0d rec %0d/%0d row %0d, par %0d/%0d row %0d, out %0d/%0d%s, grants %0d",
                 s, rec_ptr[s], rec_end[s], rec_row[s], par_ptr[s], par_end[s], par_row[s],
                 out_ptr[s], out_limit[s], cut, grants_seen[s]);
      end
    $display("note: rec queue %p, par queue %p, rec_rows_ready %b", rec_queue, par_queue, rec_rows_ready);
    $finish;
  endfunction

  // Case data

  logic [127:0] rec_mem [4 * BEAT_DEPTH];
  logic [63:0] par_mem [4 * WORD_DEPTH];
  logic [127:0] out_mem [4 * BEAT_DEPTH];
  logic [127:0] trunc_mem [4 * TRUNC_DEPTH];
  logic [63:0] cfg_mem [CFG_DEPTH];
  logic [63:0] cfg2_mem [CFG_DEPTH];

  string case_name;
  bit has_cfg2;
  bit active [4];
  int rec_end [4];
  int par_end [4];
  int out_end [4];
  int row_count [4];
  int row_rec_start [4][MAX_ROWS + 1];
  int row_par_start [4][MAX_ROWS + 1];
  int row_picture [4][MAX_ROWS];
  int row_ctus [4][MAX_ROWS];
  int picture_count [4];
  int picture_first_row [4][MAX_PICTURES + 1];
  int picture_out_start [4][MAX_PICTURES + 1];
  int picture_nbx [4][MAX_PICTURES];
  int picture_nby [4][MAX_PICTURES];
  int range_base [4];
  int range_width [4];

  function automatic void load_stream(string folder, int s);
    int base;

    base = s * BEAT_DEPTH;
    rec_mem[base] = SENTINEL;
    $readmemh($sformatf("%srec_s%0d.hex", folder, s), rec_mem, base);
    if (rec_mem[base] === SENTINEL)
      stop($sformatf("%srec_s%0d.hex is missing", folder, s));
    base = s * WORD_DEPTH;
    par_mem[base] = SENTINEL[63:0];
    $readmemh($sformatf("%spar_s%0d.hex", folder, s), par_mem, base);
    if (par_mem[base] === SENTINEL[63:0])
      stop($sformatf("%spar_s%0d.hex is missing", folder, s));
    base = s * BEAT_DEPTH;
    out_mem[base] = SENTINEL;
    $readmemh($sformatf("%sout_s%0d.hex", folder, s), out_mem, base);
    if (out_mem[base] === SENTINEL)
      stop($sformatf("%sout_s%0d.hex is missing", folder, s));
    index_stream(s);
  endfunction

  // Rows, pictures and ends of the beats and words of stream s
  function automatic void index_stream(int s);
    int base;
    int row;
    int picture;
    int ctus;
    int i;
    logic [127:0] line;
    logic [24:0] tag;
    logic [6:0] word_tag;

    // samples
    base = s * BEAT_DEPTH;
    row = 0;
    picture = -1;
    ctus = 0;
    row_rec_start[s][0] = 0;
    for (i = 0; i < BEAT_DEPTH; i++) begin
      line = rec_mem[base + i];
      if (line == END_BEAT)
        break;
      tag = line[88:64];
      if (tag[1:0] != s[1:0])
        stop($sformatf("samples of stream %0d, beat %0d has stream %0d", s, i, tag[1:0]));
      if (tag[23:2] == '0) begin
        picture++;
        if (picture >= MAX_PICTURES)
          stop("too many pictures in a stream");
        picture_first_row[s][picture] = row;
        picture_nbx[s][picture] = 0;
        picture_nby[s][picture] = 0;
      end
      if (picture < 0)
        stop($sformatf("samples of stream %0d do not start with a picture start", s));
      if (tag[23:19] == '0) begin
        if (4 * int'(tag[7:2]) + int'(tag[16:15]) >= picture_nbx[s][picture])
          picture_nbx[s][picture] = 4 * int'(tag[7:2]) + int'(tag[16:15]) + 1;
        if (4 * int'(tag[14:8]) + int'(tag[18:17]) >= picture_nby[s][picture])
          picture_nby[s][picture] = 4 * int'(tag[14:8]) + int'(tag[18:17]) + 1;
      end
      row_picture[s][row] = picture;
      if (int'(tag[7:2]) + 1 > ctus)
        ctus = int'(tag[7:2]) + 1;
      if (tag[24]) begin
        row_ctus[s][row] = ctus;
        ctus = 0;
        row++;
        if (row > MAX_ROWS)
          stop("too many CTU rows in a stream");
        row_rec_start[s][row] = i + 1;
      end
    end
    if (i == BEAT_DEPTH)
      stop($sformatf("samples of stream %0d have no end line", s));
    rec_end[s] = i;
    row_count[s] = row;
    picture_count[s] = picture + 1;
    picture_first_row[s][picture + 1] = row;

    // parameters
    base = s * WORD_DEPTH;
    row = 0;
    row_par_start[s][0] = 0;
    for (i = 0; i < WORD_DEPTH; i++) begin
      if (par_mem[base + i] == END_WORD)
        break;
      word_tag = par_mem[base + i][38:32];
      if (word_tag[6]) begin
        row++;
        if (row > MAX_ROWS)
          stop("too many parameter rows in a stream");
        row_par_start[s][row] = i + 1;
      end
    end
    if (i == WORD_DEPTH)
      stop($sformatf("parameters of stream %0d have no end line", s));
    par_end[s] = i;
    if (row != row_count[s])
      stop($sformatf("stream %0d has %0d sample rows but %0d parameter rows", s, row_count[s], row));

    // expected output
    base = s * BEAT_DEPTH;
    picture = 0;
    picture_out_start[s][0] = 0;
    for (i = 0; i < BEAT_DEPTH; i++) begin
      line = out_mem[base + i];
      if (line == END_BEAT)
        break;
      if (line[90]) begin
        picture++;
        if (picture <= MAX_PICTURES)
          picture_out_start[s][picture] = i + 1;
      end
    end
    if (i == BEAT_DEPTH)
      stop($sformatf("expected output of stream %0d has no end line", s));
    out_end[s] = i;
    if (picture != picture_count[s])
      stop($sformatf("stream %0d has %0d input pictures but %0d output pictures", s, picture_count[s], picture));
  endfunction

  // Upstream and downstream state

  int rec_ptr [4];
  int par_ptr [4];
  int rec_row [4];
  int par_row [4];
  int offer_rows [4];
  int out_ptr [4];
  int out_limit [4];
  bit trunc_active [4];
  int trunc_ptr [4];
  bit skip_pending [4];
  longint skip_after [4];
  bit hold [4];
  bit fake_ready [4];
  int limit_rows [4] = '{-1, -1, -1, -1};
  bit rows_on = 1'b0;
  int grants_seen [4];
  int rec_queue [$];
  int par_queue [$];
  bit rec_presenting = 1'b0;
  bit par_presenting = 1'b0;
  int rec_stream = 0;
  int par_stream = 0;

  // Run controls
  bit order_check = 1'b1;
  bit in_random = 1'b0;
  bit out_random = 1'b0;
  bit stall_mode = 1'b0;
  bit grant_mode = 1'b0;
  bit corrupt_tags = 1'b0;
  int corrupt_beat [4] = '{-1, -1, -1, -1};
  int corrupt_word [4] = '{-1, -1, -1, -1};
  int stall_left = 0;
  longint flush_stall_at = -1;
  logic [3:0] stream_mask = 4'hf;
  int reply_wait = 0;
  longint reply_at [4];
  bit config_error [4];
  bit unserved_grant = 1'b0;
  int replays [4];
  bit out_pattern = 1'b0;
  longint pattern_start = 0;

  // Counts
  int last_granted = 3;
  int phase_grants = 0;
  int total_grants = 0;
  longint total_rec_beats = 0;
  longint total_out_beats = 0;
  int truncations = 0;
  int corrupted_beats = 0;
  int corrupted_words = 0;
  longint last_progress = 0;
  longint cycle_limit = 0;
  logic [3:0] ready_history [GRANT_WINDOW + 1];
  bit sched_previous = 1'b0;
  bit core_in_reset = 1'b0;
  bit picture_end_seen = 1'b0;

  // Throughput and switch measurements
  longint ctu1_cycle = 0;
  longint ctu1_beats = 0;
  real block_cycles = 0.0;
  bit region_open = 1'b0;
  int region_stream = 0;
  int region_x = 0;
  int region_by = 0;
  longint region_cycle = 0;
  int switch_estimate = -1;

  function automatic bit queued(ref int queue [$], input int s);
    foreach (queue[i])
      if (queue[i] == s)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void reset_stream_state();
    rec_queue.delete();
    par_queue.delete();
    rec_presenting = 1'b0;
    par_presenting = 1'b0;
    for (int s = 0; s < 4; s++) begin
      rec_ptr[s] = 0;
      par_ptr[s] = 0;
      rec_row[s] = 0;
      par_row[s] = 0;
      out_ptr[s] = 0;
      trunc_active[s] = 1'b0;
      skip_pending[s] = 1'b0;
      hold[s] = 1'b0;
      fake_ready[s] = 1'b0;
      grants_seen[s] = 0;
      reply_at[s] = 0;
      replays[s] = 0;
      offer_rows[s] = active[s] ? row_count[s] : 0;
      out_limit[s] = active[s] ? out_end[s] : 0;
    end
    phase_grants = 0;
  endfunction

  function automatic void load_case(string name, bit first_pictures_only);
    string folder;
    logic [31:0] addr;
    logic [31:0] data;
    int s;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    cfg_mem[0] = SENTINEL[63:0];
    $readmemh({folder, "cfg.hex"}, cfg_mem);
    if (cfg_mem[0] === SENTINEL[63:0])
      stop({folder, "cfg.hex is missing"});
    cfg2_mem[0] = SENTINEL[63:0];
    $readmemh({folder, "cfg2.hex"}, cfg2_mem);
    has_cfg2 = cfg2_mem[0] !== SENTINEL[63:0];

    for (s = 0; s < 4; s++) begin
      active[s] = 1'b0;
      range_base[s] = 0;
      range_width[s] = 0;
    end
    for (int i = 0; i < CFG_DEPTH && cfg_mem[i] != END_WORD; i++) begin
      addr = cfg_mem[i][63:32];
      data = cfg_mem[i][31:0];
      if (addr >= 32'h100 && addr < 32'h180) begin
        s = int'(addr[6:5]);
        if (addr[4:0] == 5'h00)
          active[s] = data[0] && stream_mask[s];
        if (addr[4:0] == 5'h04) begin
          range_base[s] = int'(data[5:0]);
          range_width[s] = int'(data[22:16]);
        end
      end
    end
    for (s = 0; s < 4; s++)
      if (active[s])
        load_stream(folder, s);
    reset_stream_state();
    if (first_pictures_only)
      for (s = 0; s < 4; s++)
        if (active[s]) begin
          offer_rows[s] = picture_first_row[s][1];
          out_limit[s] = picture_out_start[s][1];
        end
    for (s = 0; s < 4; s++)
      if (active[s] && limit_rows[s] >= 0) begin
        offer_rows[s] = limit_rows[s];
        limit_rows[s] = -1;
      end
    $display("note: case %s loaded", name);
  endfunction

  // Pictures made by the bench

  // Their block words carry Bs 0 or 3 and their SAO words type 0, so each
  // output sample must equal its input sample. The cases of the model stay
  // untouched, and these pictures can be as tall as the registers allow.
  int plain_words;

  function automatic logic [7:0] plain_sample(bit steps, int plane, int y, int x);
    int level;
    if (steps) begin
      // flat blocks with a step of 6 at every block edge
      level = plane == 0 ? (y / 8 + x / 8) % 2 : (y / 4 + x / 4) % 2;
      return 8'(135 - 12 * plane + 6 * level);
    end
    return 8'((y * 29 + x * 7 + plane * 71) ^ (y >> 3) ^ (x << 4));
  endfunction

  function automatic logic [63:0] plain_luma(bit steps, int y, int x);
    logic [63:0] data;
    for (int k = 0; k < 8; k++)
      data[8 * k +: 8] = plain_sample(steps, 0, y, x + k);
    return data;
  endfunction

  // Output slot of block (bx, by) of an nbx by nby picture
  function automatic void plain_slot(int s, bit steps, int nbx, int nby, int bx, int by, ref int count);
    int x;
    logic [63:0] data;
    if (bx == 0)
      return;
    x = 8 * (bx - 1);
    for (int y = 8 * by - 4; y < 8 * by + 4; y++)
      if (y >= 0 && y < 8 * nby) begin
        out_mem[s * BEAT_DEPTH + count] = {37'd0, 27'(s) | 27'(x) << 3 | 27'(y) << 14, plain_luma(steps, y, x)};
        count++;
      end
    for (int y = 4 * by - 2; y < 4 * by + 2; y++)
      if (y >= 0 && y < 4 * nby) begin
        for (int k = 0; k < 4; k++) begin
          data[16 * k +: 8] = plain_sample(steps, 1, y, x / 2 + k);
          data[16 * k + 8 +: 8] = plain_sample(steps, 2, y, x / 2 + k);
        end
        out_mem[s * BEAT_DEPTH + count] = {37'd0, 27'(s) | 27'(1) << 2 | 27'(x) << 3 | 27'(y) << 14, data};
        count++;
      end
  endfunction

  function automatic void add_word(int s, int kind, bit first, logic [31:0] data);
    par_mem[s * WORD_DEPTH + plain_words] = {25'd0, 7'(s) | 7'(kind) << 2 | 7'(first) << 5, data};
    plain_words++;
  endfunction

  // One picture of stream s. With enable clear the stream is configured but
  // left disabled, and its rows are offered all the same.
  function automatic void add_plain_stream(int s, int base, int width, int nbx, int nby, bit steps,
                                           logic [7:0] bs, int qp, bit enable);
    int ncx;
    int ncy;
    int beats;
    int count;
    int bx;
    int by;
    logic [24:0] tag;
    logic [63:0] data;
    int config_end;

    ncx = (nbx + 3) / 4;
    ncy = (nby + 3) / 4;
    beats = 0;
    plain_words = 0;
    for (int cy = 0; cy < ncy; cy++) begin
      for (int cx = 0; cx < ncx; cx++) begin
        add_word(s, 0, cx == 0 && cy == 0, 32'h0);
        for (int kind = 1; kind <= 3; kind++)
          add_word(s, kind, 1'b0, 32'h0);
        for (int b = 0; b < 16; b++) begin
          bx = 4 * cx + b % 4;
          by = 4 * cy + b / 4;
          if (bx >= nbx || by >= nby)
            continue;
          add_word(s, 4, 1'b0, {18'd0, 6'(qp), bs});
          for (int beat = 0; beat < 12; beat++) begin
            if (beat < 8) begin
              tag = 25'(s) | 25'(cx) << 2 | 25'(cy) << 8 | 25'(b) << 15 | 25'(beat) << 21;
              data = plain_luma(steps, 8 * by + beat, 8 * bx);
            end else begin
              tag = 25'(s) | 25'(cx) << 2 | 25'(cy) << 8 | 25'(b) << 15
                  | 25'(beat < 10 ? 1 : 2) << 19 | 25'(beat % 2) << 21;
              for (int r = 0; r < 2; r++)
                for (int c = 0; c < 4; c++)
                  data[8 * (4 * r + c) +: 8] = plain_sample(steps, beat < 10 ? 1 : 2,
                                                            4 * by + 2 * (beat % 2) + r, 4 * bx + c);
            end
            rec_mem[s * BEAT_DEPTH + beats] = {39'd0, tag, data};
            beats++;
          end
        end
      end
      // row end marks
      rec_mem[s * BEAT_DEPTH + beats - 1][88] = 1'b1;
      par_mem[s * WORD_DEPTH + plain_words - 1][38] = 1'b1;
    end
    rec_mem[s * BEAT_DEPTH + beats] = END_BEAT;
    par_mem[s * WORD_DEPTH + plain_words] = END_WORD;

    // slots in output order
    count = 0;
    for (int cy = 0; cy < ncy; cy++)
      for (int cx = 0; cx < ncx; cx++)
        for (int j = 0; j < 4 && 4 * cy + j < nby; j++) begin
          for (int i = 0; i < 4 && 4 * cx + i < nbx; i++)
            plain_slot(s, steps, nbx, nby, 4 * cx + i, 4 * cy + j, count);
          if (cx == ncx - 1)
            plain_slot(s, steps, nbx, nby, nbx, 4 * cy + j, count);
        end
    for (bx = 0; bx <= nbx; bx++)
      plain_slot(s, steps, nbx, nby, bx, nby, count);
    out_mem[s * BEAT_DEPTH + count - 1][90] = 1'b1;
    out_mem[s * BEAT_DEPTH + count] = END_BEAT;

    active[s] = 1'b1;
    range_base[s] = base;
    range_width[s] = width;
    index_stream(s);
    config_end = 0;
    while (cfg_mem[config_end] != END_WORD)
      config_end++;
    cfg_mem[config_end] = {32'(REG_SRANGE + 12'(32 * s)), 32'(width) << 16 | 32'(base)};
    cfg_mem[config_end + 1] = {32'(REG_SPIC + 12'(32 * s)), 32'(nby) << 16 | 32'(nbx)};
    cfg_mem[config_end + 2] = {32'(REG_SCHROMA + 12'(32 * s)), 32'h0};
    cfg_mem[config_end + 3] = {32'(REG_SCTRL + 12'(32 * s)), 32'(enable)};
    cfg_mem[config_end + 4] = END_WORD;
  endfunction

  function automatic void begin_plain_case(string name);
    case_name = name;
    has_cfg2 = 1'b0;
    cfg_mem[0] = END_WORD;
    for (int s = 0; s < 4; s++)
      active[s] = 1'b0;
  endfunction

  function automatic void end_plain_case();
    reset_stream_state();
    $display("note: case %s made by the bench", case_name);
  endfunction

  // Truncated pictures

  // The picture in progress ends after the rows already sent. Its expected
  // beats then come from the truncation file, and upstream moves on to the
  // next picture. While replays[s] is above 0, the next picture is the first
  // picture again, offered up to the rows sent before, so that it too can be
  // cut.
  int trunc_next_out [4];
  int truncs_ended = 0;

  function automatic void truncate_stream(int s);
    int r;
    int picture;
    int rows;
    int sent;
    int done;
    int base;
    int length;
    string name;

    skip_pending[s] = 1'b0;
    r = rec_row[s];
    if (r == 0)
      return;
    picture = row_picture[s][r - 1];
    rows = picture_first_row[s][picture + 1] - picture_first_row[s][picture];
    sent = r - picture_first_row[s][picture];
    if (sent == rows)
      return;
    if (picture != 0) begin
      fail($sformatf("stream %0d picture %0d cut after %0d rows, only the first picture has truncation files", s, picture, sent));
      return;
    end

    base = s * TRUNC_DEPTH;
    name = $sformatf("tests/cases/%s/out_s%0d_t%0d.hex", case_name, s, sent);
    trunc_mem[base] = SENTINEL;
    $readmemh(name, trunc_mem, base);
    if (trunc_mem[base] === SENTINEL)
      stop({name, " is missing"});
    length = 0;
    while (length < TRUNC_DEPTH && !trunc_mem[base + length][90])
      length++;
    if (length == TRUNC_DEPTH)
      stop({name, " has no last beat"});

    done = out_ptr[s] - picture_out_start[s][0];
    if (done > length)
      fail($sformatf("stream %0d already sent %0d beats of a picture cut to %0d", s, done, length + 1));
    for (int i = 0; i < done && i <= length; i++)
      if (trunc_mem[base + i] != out_mem[s * BEAT_DEPTH + picture_out_start[s][0] + i])
        fail($sformatf("stream %0d beat %0d was checked as uncut but differs once cut after %0d rows", s, i, sent));
    trunc_active[s] = 1'b1;
    trunc_ptr[s] = done;
    rec_row[s] = picture_first_row[s][1];
    trunc_next_out[s] = picture_out_start[s][1];
    if (replays[s] > 0) begin
      replays[s]--;
      rec_row[s] = 0;
      trunc_next_out[s] = 0;
      offer_rows[s] = sent;
    end
    par_row[s] = rec_row[s];
    rec_ptr[s] = row_rec_start[s][rec_row[s]];
    par_ptr[s] = row_par_start[s][par_row[s]];
    if (offer_rows[s] < rec_row[s])
      offer_rows[s] = rec_row[s];
    truncations++;
    $display("note: stream %0d picture 0 ends after %0d of %0d rows", s, sent, rows);
  endfunction

  function automatic bit drained(int s);
    return !queued(rec_queue, s) && !queued(par_queue, s)
      && rec_ptr[s] == row_rec_start[s][rec_row[s]]
      && par_ptr[s] == row_par_start[s][par_row[s]]
      && rec_row[s] == par_row[s];
  endfunction

  // Core reset recovery

  // Both upstream ports go on from the same row boundary or mid-row point:
  // a port that is behind drops the rest of its row. The block then discards
  // rows until a picture start arrives on both ports, so the expected output
  // goes on from the first picture that will be sent whole.
  function automatic void recover_from_core_reset();
    int r;
    int picture;
    bit middle;

    rec_queue.delete();
    par_queue.delete();
    rec_presenting = 1'b0;
    par_presenting = 1'b0;
    last_granted = 3;
    region_open = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (!active[s])
        continue;
      trunc_active[s] = 1'b0;
      skip_pending[s] = 1'b0;
      if (rec_row[s] > par_row[s]) begin
        par_row[s] = rec_row[s];
        par_ptr[s] = row_par_start[s][par_row[s]];
      end else if (par_row[s] > rec_row[s]) begin
        rec_row[s] = par_row[s];
        rec_ptr[s] = row_rec_start[s][rec_row[s]];
      end
      r = rec_row[s];
      if (r >= offer_rows[s]) begin
        out_ptr[s] = out_limit[s];
        continue;
      end
      middle = rec_ptr[s] != row_rec_start[s][r] || par_ptr[s] != row_par_start[s][r];
      picture = row_picture[s][r];
      if (middle || picture_first_row[s][picture] != r)
        picture++;
      out_ptr[s] = picture >= picture_count[s] ? out_end[s] : picture_out_start[s][picture];
      if (out_ptr[s] > out_limit[s])
        out_ptr[s] = out_limit[s];
      $display("note: after core reset stream %0d resumes %s row %0d, output expected from picture %0d",
               s, middle ? "inside" : "at", r, picture);
    end
  endfunction

  // Grants

  function automatic void take_grant(int g);
    bit any [4];
    bit all [4];
    int c;

    total_grants++;
    phase_grants++;
    grants_seen[g]++;
    for (int s = 0; s < 4; s++) begin
      any[s] = 1'b0;
      all[s] = active[s] && !skip_pending[s];
      for (int k = 1; k <= GRANT_WINDOW; k++) begin
        any[s] |= ready_history[k][s];
        all[s] &= ready_history[k][s];
      end
    end
    if (!any[g])
      fail($sformatf("grant of stream %0d, whose rec_rows_ready was low", g));
    if (order_check && last_granted >= 0)
      for (int k = 1; k <= 4; k++) begin
        c = (last_granted + k) % 4;
        if (c == g)
          break;
        if (all[c])
          fail($sformatf("round robin from stream %0d granted %0d and passed over waiting stream %0d", last_granted, g, c));
      end
    last_granted = g;

    if (config_error[g])
      fail($sformatf("grant of stream %0d, which has a configuration error", g));
    if (!active[g] || rec_row[g] + (queued(rec_queue, g) ? 1 : 0) >= offer_rows[g]) begin
      fail($sformatf("grant of stream %0d, which has no row waiting", g));
      unserved_grant = 1'b1;
      return;
    end
    rec_queue.push_back(g);
    par_queue.push_back(g);
    reply_at[g] = cycle + reply_wait;
    if (stall_mode && total_grants % 2 == 0)
      stall_left = 150 + $urandom_range(0, 150);
  endfunction

  // Upstream ports

  function automatic void take_rec();
    int s;
    logic [127:0] line;
    logic [24:0] tag;
    int ctus;

    s = rec_stream;
    line = rec_mem[s * BEAT_DEPTH + rec_ptr[s]];
    tag = line[88:64];
    rec_presenting = 1'b0;
    total_rec_beats++;
    last_progress = cycle;

    // block_cycles from the first beats of the second and last CTUs
    ctus = row_ctus[s][rec_row[s]];
    if (tag[23:15] == '0 && ctus >= 3) begin
      if (int'(tag[7:2]) == 1) begin
        ctu1_cycle = cycle;
        ctu1_beats = total_rec_beats;
      end else if (int'(tag[7:2]) == ctus - 1 && total_rec_beats > ctu1_beats) begin
        real value;
        value = real'(cycle - ctu1_cycle) / (real'(total_rec_beats - ctu1_beats) / 12.0);
        if (value > block_cycles)
          block_cycles = value;
      end
    end

    if (grant_mode && tag[23:15] == '0 && int'(tag[7:2]) == ctus - 1)
      release_holds(s);

    rec_ptr[s]++;
    if (tag[24]) begin
      rec_row[s]++;
      void'(rec_queue.pop_front());
      if (rec_row[s] == picture_first_row[s][row_picture[s][rec_row[s] - 1] + 1]) begin
        picture_end_seen = 1'b1;
        if (stall_mode) begin
          stall_left = 250;
          flush_stall_at = cycle + 60;
        end
      end
    end
    if (grant_mode && rec_ptr[s] == row_rec_start[s][rec_row[s]] + 1 && $urandom_range(0, 1) == 1)
      hold[s] = 1'b1;
  endfunction

  function automatic void take_par();
    int s;
    logic [6:0] tag;

    s = par_stream;
    tag = par_mem[s * WORD_DEPTH + par_ptr[s]][38:32];
    par_presenting = 1'b0;
    last_progress = cycle;
    par_ptr[s]++;
    if (tag[6]) begin
      par_row[s]++;
      void'(par_queue.pop_front());
    end
  endfunction

  // Streams held back in the grant run get their row somewhere inside the
  // last CTU of the row in progress, before its last beat is taken.
  int release_countdown = -1;

  function automatic void release_holds(int s);
    release_countdown = $urandom_range(0, 150);
  endfunction

  function automatic void drive_rec();
    int s;
    logic [127:0] line;
    logic [24:0] tag;

    if (!rec_presenting && rec_queue.size() > 0 && cycle >= reply_at[rec_queue[0]]
        && !(in_random && $urandom_range(0, 7) == 0)) begin
      s = rec_queue[0];
      if (rec_ptr[s] >= rec_end[s]) begin
        fail($sformatf("stream %0d granted with no samples left", s));
        void'(rec_queue.pop_front());
      end else begin
        line = rec_mem[s * BEAT_DEPTH + rec_ptr[s]];
        tag = line[88:64];
        if ((corrupt_tags && rec_ptr[s] % 389 == 200 && !tag[24]) || rec_ptr[s] == corrupt_beat[s]) begin
          tag[2] = ~tag[2];
          corrupted_beats++;
        end
        rec_data <= line[63:0];
        rec_tag <= tag;
        rec_stream = s;
        rec_presenting = 1'b1;
      end
    end
    rec_valid <= rec_presenting;
  endfunction

  function automatic void drive_par();
    int s;
    logic [63:0] word;
    logic [6:0] tag;

    if (!par_presenting && par_queue.size() > 0 && cycle >= reply_at[par_queue[0]]
        && !(in_random && $urandom_range(0, 5) == 0)) begin
      s = par_queue[0];
      if (par_ptr[s] >= par_end[s]) begin
        fail($sformatf("stream %0d granted with no parameter words left", s));
        void'(par_queue.pop_front());
      end else begin
        word = par_mem[s * WORD_DEPTH + par_ptr[s]];
        tag = word[38:32];
        if ((corrupt_tags && par_ptr[s] % 97 == 50 && tag[6:5] == 2'b00) || par_ptr[s] == corrupt_word[s]) begin
          tag[2] = ~tag[2];
          corrupted_words++;
        end
        par_data <= word[31:0];
        par_tag <= tag;
        par_stream = s;
        par_presenting = 1'b1;
      end
    end
    par_valid <= par_presenting;
  endfunction

  // A bit stays set from the grant until the row's first beat is taken.
  function automatic void drive_rows_ready();
    logic [3:0] bits;
    int r;
    bit middle;
    bit granted;
    int first;

    for (int s = 0; s < 4; s++) begin
      bits[s] = fake_ready[s];
      if (!active[s] || !rows_on)
        continue;
      r = rec_row[s];
      middle = r < row_count[s] && rec_ptr[s] != row_rec_start[s][r];
      granted = queued(rec_queue, s);
      first = middle && granted ? r + 1 : r;
      if (granted && !middle)
        bits[s] = 1'b1;
      else if (first < offer_rows[s] && !skip_pending[s] && !hold[s])
        bits[s] = 1'b1;
    end
    rec_rows_ready <= bits;
  endfunction

  // Output port

  function automatic void take_out();
    int s;
    logic [127:0] expected;
    int x;
    int y;
    int by;

    s = int'(out_tag[1:0]);
    total_out_beats++;
    last_progress = cycle;
    if (!active[s]) begin
      fail($sformatf("output beat of inactive stream %0d, tag %h", s, out_tag));
      return;
    end
    if (trunc_active[s]) begin
      expected = trunc_mem[s * TRUNC_DEPTH + trunc_ptr[s]];
      trunc_ptr[s]++;
      if (expected[90]) begin
        trunc_active[s] = 1'b0;
        out_ptr[s] = trunc_next_out[s];
        truncs_ended++;
      end
    end else if (out_ptr[s] >= out_limit[s]) begin
      fail($sformatf("unexpected output beat of stream %0d, tag %h data %h", s, out_tag, out_data));
      return;
    end else begin
      expected = out_mem[s * BEAT_DEPTH + out_ptr[s]];
      out_ptr[s]++;
    end
    if (expected[90:64] !== out_tag || expected[63:0] !== out_data)
      fail($sformatf("stream %0d output tag %h data %h, expected tag %h data %h",
                     s, out_tag, out_data, expected[90:64], expected[63:0]));
    if (stall_mode && out_tag[26])
      stall_left = 200;

    // Region bursts, 16 cycles apart within a row. A row switch adds the
    // empty slot of block column 0 and the idle cycles.
    x = int'(out_tag[13:3]);
    y = int'(out_tag[25:14]);
    by = out_tag[2] ? (y + 2) / 4 : (y + 4) / 8;
    if (!region_open || region_stream != s || region_x != x || region_by != by) begin
      if (region_open && region_stream == s && x == 0 && by == region_by + 1 && by % 4 == 0
          && !out_tag[2] && y == 8 * by - 4) begin
        int gap;
        gap = int'(cycle - region_cycle) - 32;
        if (gap > switch_estimate)
          switch_estimate = gap;
      end
      region_open = 1'b1;
      region_stream = s;
      region_x = x;
      region_by = by;
      region_cycle = cycle;
    end
  endfunction

  // Core clock process

  always @(posedge clk) begin
    cycle++;
    for (int k = GRANT_WINDOW; k > 0; k--)
      ready_history[k] = ready_history[k - 1];
    ready_history[0] = rec_rows_ready;

    if (!rst_n) begin
      core_in_reset = 1'b1;
      if (rec_valid && rec_ready)
        fail("rec port took a beat during core reset");
      if (par_valid && par_ready)
        fail("par port took a word during core reset");
      if (rec_ready || par_ready || out_valid || sched_valid)
        fail($sformatf("core reset: rec_ready %b par_ready %b out_valid %b sched_valid %b",
                       rec_ready, par_ready, out_valid, sched_valid));
      sched_previous = 1'b0;
      out_ready <= 1'b1;
    end else begin
      if (rec_valid && rec_ready)
        take_rec();
      if (par_valid && par_ready)
        take_par();
      if (out_valid && out_ready)
        take_out();
      if (sched_valid && sched_previous)
        fail("sched_valid high for more than one cycle");
      if (sched_valid && !sched_previous)
        take_grant(int'(sched_stream));
      sched_previous = sched_valid;
      if (core_in_reset) begin
        recover_from_core_reset();
        core_in_reset = 1'b0;
      end
      for (int s = 0; s < 4; s++)
        if (skip_pending[s] && cycle >= skip_after[s] && drained(s) && !trunc_active[s])
          truncate_stream(s);
      drive_rec();
      drive_par();

      if (grant_mode) begin
        if (release_countdown == 0)
          for (int s = 0; s < 4; s++)
            if ($urandom_range(0, 2) != 0)
              hold[s] = 1'b0;
        if (release_countdown >= 0)
          release_countdown--;
        if (rec_queue.size() == 0 && cycle - last_progress > 60)
          for (int s = 0; s < 4; s++)
            hold[s] = 1'b0;
      end

      if (flush_stall_at == cycle)
        stall_left = 200;
      if (stall_left > 0) begin
        stall_left--;
        out_ready <= 1'b0;
      end else if (out_pattern)
        out_ready <= (cycle - pattern_start) % 27 >= 20;
      else if (out_random)
        out_ready <= $urandom_range(0, 99) < 70;
      else
        out_ready <= 1'b1;
    end
    drive_rows_ready();

    if (cycle_limit > 0 && cycle > cycle_limit)
      stop($sformatf("watchdog: %0d cycles", cycle));
    if (cycle - last_progress > 40000)
      stop("watchdog: no beat moved for 40000 cycles");
    -> clk_edge;
  end

  // cfg_clk process

  struct {
    logic awready;
    logic wready;
    logic bvalid;
    logic [1:0] bresp;
    logic arready;
    logic rvalid;
    logic [31:0] rdata;
    logic [1:0] rresp;
  } seen;

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    seen.awready = axi_awready;
    seen.wready = axi_wready;
    seen.bvalid = axi_bvalid;
    seen.bresp = axi_bresp;
    seen.arready = axi_arready;
    seen.rvalid = axi_rvalid;
    seen.rdata = axi_rdata;
    seen.rresp = axi_rresp;
    -> cfg_edge;
    if (!cfg_rst_n && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      fail($sformatf("cfg reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
  end

  // AXI4-Lite master. Each task starts driving in the time step of a cfg_clk
  // rising edge and returns in one, so calls follow each other back to back.
  // A transfer cut by cfg_rst_n is dropped and ok stays 0.

  int protocol_errors = 0;

  function automatic void protocol_fail(string message);
    protocol_errors++;
    if (protocol_errors == 1)
      fail(message);
  endfunction

  longint write_cycle = 0;
  longint read_cycle = 0;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strobe, output bit ok);
    bit address_done;
    bit data_done;
    bit early_response;

    ok = 1'b0;
    early_response = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    axi_awvalid <= 1'b1;
    axi_awaddr <= addr;
    axi_wvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= strobe;
    axi_bready <= 1'b1;
    while (!(address_done && data_done)) begin
      @(cfg_edge);
      if (!cfg_rst_n) begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_bready <= 1'b0;
        return;
      end
      if (axi_awvalid && seen.awready) begin
        address_done = 1'b1;
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && seen.wready) begin
        data_done = 1'b1;
        axi_wvalid <= 1'b0;
      end
      if (seen.bvalid) begin
        early_response = 1'b1;
        protocol_fail("bvalid before the write address and data were taken");
      end
    end
    write_cycle = cfg_cycle;
    while (!early_response) begin
      @(cfg_edge);
      if (!cfg_rst_n) begin
        axi_bready <= 1'b0;
        return;
      end
      if (seen.bvalid)
        break;
    end
    if (seen.bresp != 2'b00)
      fail($sformatf("write of %h answered %0d", addr, seen.bresp));
    axi_bready <= 1'b0;
    ok = 1'b1;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output bit ok);
    ok = 1'b0;
    data = '0;
    axi_arvalid <= 1'b1;
    axi_araddr <= addr;
    axi_rready <= 1'b1;
    do begin
      @(cfg_edge);
      if (!cfg_rst_n) begin
        axi_arvalid <= 1'b0;
        axi_rready <= 1'b0;
        return;
      end
      if (seen.rvalid)
        protocol_fail("rvalid before the read address was taken");
    end while (!seen.arready);
    axi_arvalid <= 1'b0;
    read_cycle = cfg_cycle;
    while (!seen.rvalid) begin
      @(cfg_edge);
      if (!cfg_rst_n) begin
        axi_rready <= 1'b0;
        return;
      end
    end
    data = seen.rdata;
    if (seen.rresp != 2'b00)
      fail($sformatf("read of %h answered %0d", addr, seen.rresp));
    axi_rready <= 1'b0;
    ok = 1'b1;
  endtask

  // A write with its address and data on their own cycles: the first
  // channel alone, then the other one `delay` cycles after the first was taken.
  task automatic axi_write_apart(input logic [11:0] addr, input logic [31:0] data,
                                 input bit data_first, input int delay, output bit ok);
    bit data_channel;
    bit taken;
    ok = 1'b0;
    axi_bready <= 1'b1;
    for (int channel = 0; channel < 2; channel++) begin
      data_channel = (channel == 0) == data_first;
      if (channel == 1)
        repeat (delay) begin
          @(cfg_edge);
          if (seen.bvalid)
            protocol_fail("bvalid before the write address and data were taken");
        end
      if (data_channel) begin
        axi_wvalid <= 1'b1;
        axi_wdata <= data;
        axi_wstrb <= 4'hf;
      end else begin
        axi_awvalid <= 1'b1;
        axi_awaddr <= addr;
      end
      taken = 1'b0;
      for (int tries = 0; tries < 32 && !taken; tries++) begin
        @(cfg_edge);
        if (!cfg_rst_n) begin
          axi_awvalid <= 1'b0;
          axi_wvalid <= 1'b0;
          axi_bready <= 1'b0;
          return;
        end
        if (seen.bvalid)
          protocol_fail("bvalid before the write address and data were taken");
        taken = data_channel ? seen.wready : seen.awready;
      end
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      if (!taken) begin
        if (data_channel)
          fail($sformatf("write of %h: the data was not taken", addr));
        else
          fail($sformatf("write of %h: the address was not taken", addr));
        axi_bready <= 1'b0;
        return;
      end
    end
    write_cycle = cfg_cycle;
    taken = 1'b0;
    for (int tries = 0; tries < 32 && !taken; tries++) begin
      @(cfg_edge);
      taken = seen.bvalid;
    end
    axi_bready <= 1'b0;
    if (!taken) begin
      fail($sformatf("write of %h with address and data apart got no response", addr));
      return;
    end
    if (seen.bresp != 2'b00)
      fail($sformatf("write of %h answered %0d", addr, seen.bresp));
    ok = 1'b1;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    bit ok;
    axi_write(addr, data, 4'hf, ok);
    if (!ok)
      fail($sformatf("write of %h did not complete", addr));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    bit ok;
    axi_read(addr, data, ok);
    if (!ok)
      fail($sformatf("read of %h did not complete", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
  endtask

  task automatic write_config(bit second);
    logic [63:0] line;
    for (int i = 0; i < CFG_DEPTH; i++) begin
      line = second ? cfg2_mem[i] : cfg_mem[i];
      if (line == END_WORD)
        break;
      if (line[43:32] >= 12'h100 && line[43:32] < 12'h180 && !stream_mask[line[38:37]])
        continue;
      write_reg(line[43:32], line[31:0]);
    end
  endtask

  // Streams of the next case stay enabled, because a disable can run as a
  // grant of its own and would move the round robin.
  task automatic disable_other_streams();
    for (int s = 0; s < 4; s++)
      if (!active[s])
        write_reg(REG_SCTRL + 12'(32 * s), 32'h0);
  endtask

  // Run steps

  function automatic bit all_output_done();
    for (int s = 0; s < 4; s++)
      if (active[s] && (trunc_active[s] || out_ptr[s] < out_limit[s] || skip_pending[s]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_started();
    for (int s = 0; s < 4; s++)
      if (active[s] && grants_seen[s] == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic start_case(string name, bit first_pictures_only);
    @(clk_edge);
    rows_on = 1'b0;
    load_case(name, first_pictures_only);
    start_loaded();
  endtask

  task automatic start_loaded();
    @(cfg_edge);
    disable_other_streams();
    write_config(1'b0);
    rows_on = 1'b1;
  endtask

  task automatic second_config();
    if (!has_cfg2)
      return;
    while (!all_started())
      @(cfg_edge);
    write_config(1'b1);
  endtask

  task automatic wait_done();
    longint quiet;
    while (!all_output_done())
      @(clk_edge);
    quiet = total_out_beats;
    repeat (400)
      @(clk_edge);
    if (total_out_beats != quiet)
      fail("output beats after the expected end");
    for (int s = 0; s < 4; s++)
      if (active[s] && (rec_queue.size() != 0 || par_queue.size() != 0))
        fail("a granted row was never taken in full");
    @(cfg_edge);
  endtask

  // A picture that never ends would otherwise stop the run at the watchdog.
  // Here the wait ends once no beat has moved for 4000 cycles, and a core
  // reset then clears the rest, so that the later phases still run.
  task automatic wait_done_or_reset(output bit ended);
    ended = 1'b0;
    while (!all_output_done() && cycle - last_progress < 4000)
      @(clk_edge);
    if (all_output_done()) begin
      wait_done();
      ended = 1'b1;
      return;
    end
    fail("no beat moved for 4000 cycles before the expected output ended");
    rows_on = 1'b0;
    core_reset_pulse();
    repeat (8)
      @(clk_edge);
  endtask

  // A grant that the bench cannot serve leaves the core waiting for its row.
  task automatic clear_unserved_grant();
    if (!unserved_grant)
      return;
    rows_on = 1'b0;
    core_reset_pulse();
    unserved_grant = 1'b0;
  endtask

  task automatic report_row_counts();
    logic [31:0] value;
    int blocks;
    read_reg(REG_BLOCKS, value);
    blocks = int'(total_rec_beats / 12);
    if (int'(value) != blocks)
      fail($sformatf("BLOCKS reads %0d, the bench sent %0d blocks", value, blocks));
    read_reg(REG_ROWS, value);
    if (int'(value) != total_grants)
      fail($sformatf("ROWS reads %0d, the bench saw %0d grants", value, total_grants));
  endtask

  // Resets

  task automatic core_reset_pulse();
    @(cfg_edge);
    core_reset_here();
  endtask

  bit counters_cleared = 1'b0;

  // Asserted just after the current clk edge, released at the first cfg_clk
  // edge that is at least four clk cycles later.
  task automatic core_reset_here();
    counters_cleared = 1'b1;
    rst_n <= 1'b0;
    repeat (4)
      @(clk_edge);
    if (!cfg_clk)
      @(clk_edge);
    rst_n <= 1'b1;
    // every port in the first cycle after the reset
    begin
      logic [31:0] value;
      read_reg(REG_ID, value);
      if (value !== ID_VALUE)
        fail($sformatf("ID reads %h after core reset", value));
    end
  endtask

  // Asserted at a clk edge, released at the first cfg_clk edge that is at
  // least four cfg_clk periods later.
  task automatic cfg_reset_pulse();
    cfg_rst_n <= 1'b0;
    repeat (8)
      @(clk_edge);
    if (!cfg_clk)
      @(clk_edge);
    cfg_rst_n <= 1'b1;
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (10)
      @(cfg_edge);
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    repeat (4)
      @(cfg_edge);
  endtask

  // Runs

  task automatic run_workload();
    logic [31:0] gap;
    start_case("workload", 1'b0);
    wait_done();
    report_row_counts();
    read_reg(REG_MAX_GAP, gap);
    $display("FIGURE block_cycles %0.2f", block_cycles);
    $display("FIGURE switch_idle_cycles %0d", gap);
    $display("note: switch idle estimate from the output port %0d", switch_estimate);
    if (switch_estimate < 0)
      fail("no row switch seen at the output port");
    else if (int'(gap) > switch_estimate + 2 || int'(gap) + 2 < switch_estimate)
      fail($sformatf("MAX_GAP %0d against %0d seen at the ports", gap, switch_estimate));
    if (block_cycles > 16.0)
      fail($sformatf("block_cycles %0.2f above 16", block_cycles));
  endtask

  task automatic check_max_gap();
    logic [31:0] gap;
    read_reg(REG_MAX_GAP, gap);
    $display("note: MAX_GAP %0d, estimate %0d", gap, switch_estimate);
    if (gap > 5)
      fail($sformatf("MAX_GAP %0d above 5", gap));
  endtask

  task automatic run_plain(string name);
    start_case(name, 1'b0);
    second_config();
    wait_done();
    if (!counters_cleared)
      report_row_counts();
  endtask

  task automatic run_four();
    run_plain("four");
    check_max_gap();
    for (int s = 0; s < 4; s++)
      if (grants_seen[s] != row_count[s])
        fail($sformatf("stream %0d got %0d grants for %0d rows", s, grants_seen[s], row_count[s]));
    run_plain_pictures();
  endtask

  // One stream at a time, each picture unchanged by the filter
  task automatic plain_phase(string name, int base, int width, int nbx, int nby, bit steps,
                             logic [7:0] bs, int qp);
    bit ended;
    begin_phase(name);
    @(clk_edge);
    rows_on = 1'b0;
    begin_plain_case(name);
    add_plain_stream(0, base, width, nbx, nby, steps, bs, qp, 1'b1);
    end_plain_case();
    start_loaded();
    wait_done_or_reset(ended);
    if (ended && !counters_cleared)
      report_row_counts();
  endtask

  // Bs 3 on every edge, which must be taken as 0, then chroma rows from 1026
  // on, then 128 CTU rows, the most that ctu_y holds
  task automatic run_plain_pictures();
    string names [3] = '{"bs3", "tall", "ctu_rows"};
    int bases [3] = '{0, 0, 60};
    int widths [3] = '{1, 1, 4};
    int heights [3] = '{2, 258, 509};
    foreach (names[i])
      plain_phase(names[i], bases[i], widths[i], i == 0 ? 4 : 1, heights[i], i == 0,
                  i == 0 ? 8'hff : 8'h00, i == 0 ? 40 : 30);
  endtask

  task automatic run_stall();
    bit ended;

    // out_ready low for 20 cycles and high for 7 from the picture start
    begin_phase("stall_pattern");
    start_case("geom", 1'b1);
    out_pattern = 1'b1;
    pattern_start = cycle;
    wait_done_or_reset(ended);
    out_pattern = 1'b0;
    phase_name = "";

    stall_mode = 1'b1;
    out_random = 1'b1;
    in_random = 1'b1;
    run_plain("mixed");
  endtask

  task automatic run_grant();
    grant_mode = 1'b1;
    start_case("four", 1'b0);
    for (int s = 1; s < 4; s++)
      hold[s] = 1'b1;
    second_config();
    wait_done();
  endtask

  task automatic run_core_reset();
    in_random = 1'b1;
    start_case("mixed", 1'b0);

    // mid-row
    while (total_grants < 3)
      @(clk_edge);
    repeat ($urandom_range(50, 300))
      @(clk_edge);
    core_reset_pulse();

    // in the cycle after a parameter word was taken, then after a sample beat
    while (!(par_valid && par_ready))
      @(clk_edge);
    core_reset_here();
    while (!(rec_valid && rec_ready))
      @(clk_edge);
    core_reset_here();

    // at a row switch
    begin
      int seen;
      seen = total_grants;
      while (total_grants == seen)
        @(clk_edge);
    end
    repeat (2)
      @(clk_edge);
    core_reset_pulse();

    // during the flush slots of a picture
    picture_end_seen = 1'b0;
    while (!picture_end_seen)
      @(clk_edge);
    repeat (40)
      @(clk_edge);
    core_reset_pulse();

    // with the output stalled
    while (total_grants < 20)
      @(clk_edge);
    stall_left = 120;
    repeat (60)
      @(clk_edge);
    core_reset_pulse();

    wait_done();

    in_random = 1'b0;
    for (int variant = 0; variant < 3; variant++)
      request_before_data(variant);
  endtask

  // After a core reset, a flush (variant 0) or a disable and enable
  // (variant 1) arrives between a stream's first grant and the row's first
  // beat, which comes 60 cycles after the grant. The row starts a picture,
  // which must end after it. In variant 2 the row starts no picture and is
  // discarded, and the flush completes.
  task automatic request_before_data(int variant);
    bit ended;

    begin_phase($sformatf("request_before_data_%0d", variant));
    stream_mask = 4'b0001;
    limit_rows[0] = variant == 2 ? 2 : 1;
    @(clk_edge);
    rows_on = 1'b0;
    load_case("trunc", 1'b1);
    if (variant == 2) begin
      start_loaded();
      while (grants_seen[0] == 0)
        @(clk_edge);
      hold[0] = 1'b1;
      while (!(rec_row[0] == 1 && drained(0)))
        @(clk_edge);
      repeat (300)
        @(clk_edge);
      core_reset_pulse();
      hold[0] = 1'b0;
    end else begin
      core_reset_pulse();
      start_loaded();
    end

    reply_wait = 60;
    while (grants_seen[0] == (variant == 2 ? 1 : 0))
      @(clk_edge);
    reply_wait = 0;
    if (variant == 1) begin
      write_reg(REG_SCTRL, 32'h0);
      write_reg(REG_SCTRL, 32'h1);
    end else
      write_reg(REG_SCTRL, 32'h5);
    if (variant == 0)
      expect_reg(REG_SCTRL, 32'h0000_0004, 32'h0000_0004);
    if (variant != 2) begin
      skip_after[0] = cycle;
      skip_pending[0] = 1'b1;
    end
    while (queued(rec_queue, 0) || queued(par_queue, 0))
      @(clk_edge);

    wait_done_or_reset(ended);
    stream_mask = 4'hf;
    expect_reg(REG_SCTRL, 32'h0000_0004, 32'h0);
    expect_reg(REG_STATUS, 32'h0000_0f0f, 32'h0);
  endtask

  // One cfg reset per phase, in cycle `offset` after the grant that marks
  // the last block slot of a row.
  task automatic run_cfg_reset();
    int target;
    order_check = 1'b0;
    for (int phase = 0; phase < 16; phase++) begin
      start_case("trunc", phase != 15);
      target = 1 + phase % 6;
      while (phase_grants < target + 1)
        @(clk_edge);
      repeat (phase)
        @(clk_edge);
      for (int s = 0; s < 4; s++)
        if (active[s]) begin
          skip_pending[s] = 1'b1;
          skip_after[s] = cycle + 24;
        end
      cfg_reset_pulse();
      write_config(1'b0);
      wait_done();
    end
    if (truncations == 0)
      fail("no picture was cut by a cfg reset");
  endtask

  task automatic run_both_reset();
    bit ok;
    logic [31:0] value;
    order_check = 1'b0;

    // random resets early, with random register traffic
    for (int i = 0; i < 3; i++) begin
      repeat ($urandom_range(1, 6))
        write_reg(12'h100 + 12'($urandom_range(0, 127) & 12'h7c), $urandom);
      @(clk_edge);
      rst_n <= 1'b0;
      cfg_rst_n <= 1'b0;
      repeat ($urandom_range(8, 20))
        @(clk_edge);
      @(cfg_edge);
      rst_n <= 1'b1;
      cfg_rst_n <= 1'b1;
      read_reg(REG_ID, value);
      if (value !== ID_VALUE)
        fail($sformatf("ID reads %h after both resets", value));
      expect_reg(REG_SRANGE, 32'hffff_ffff, 32'h0);
    end

    // cfg_rst_n in each clk cycle of a write and of a read
    for (int phase = 0; phase < 12; phase++) begin
      fork
        begin
          if (phase < 6)
            axi_write(REG_SPIC + 12'h20, 32'h0008_0008, 4'hf, ok);
          else
            axi_read(REG_SPIC + 12'h20, value, ok);
        end
        begin
          repeat (phase % 6)
            @(clk_edge);
          cfg_reset_pulse();
        end
      join
      if (!cfg_rst_n)
        @(cfg_edge);
      // the first cycle after the reset
      read_reg(REG_SPIC + 12'h20, value);
      if (value !== 32'h0)
        fail($sformatf("SPIC of stream 1 reads %h after cfg reset", value));
    end

    // both resets in mid-traffic
    in_random = 1'b1;
    out_random = 1'b1;
    start_case("mixed", 1'b0);
    for (int i = 0; i < 2; i++) begin
      while (total_grants < 4 + 6 * i)
        @(clk_edge);
      repeat ($urandom_range(0, 200))
        @(clk_edge);
      @(cfg_edge);
      rst_n <= 1'b0;
      cfg_rst_n <= 1'b0;
      repeat (8)
        @(clk_edge);
      rst_n <= 1'b1;
      cfg_rst_n <= 1'b1;
      write_config(1'b0);
    end
    wait_done();
  endtask

  task automatic run_errors();
    logic [31:0] value;
    order_check = 1'b0;
    write_reg(REG_IRQ_ENABLE, 32'hfff);

    // bad tags in the first rows after reset
    // The block holds each of these rows until it has seen a picture start,
    // and must go on checking the tags of the row once it keeps it. Streams 0
    // and 2 get a bad sample tag only, streams 1 and 3 a bad parameter tag.
    corrupt_beat = '{5, -1, 5, -1};
    corrupt_word = '{-1, 2, -1, 2};
    start_case("narrow", 1'b1);
    wait_done();
    corrupt_beat = '{-1, -1, -1, -1};
    corrupt_word = '{-1, -1, -1, -1};
    expect_reg(REG_IRQ_STATUS, 32'h0000_0f00, 32'h0000_0f00);
    write_reg(REG_IRQ_STATUS, 32'hffff_ffff);

    // geometry written mid-picture, bad tags, configuration errors
    corrupt_tags = 1'b1;
    start_case("geom", 1'b0);
    while (grants_seen[0] == 0)
      @(clk_edge);
    write_config(1'b1);

    // stream 3 overlaps stream 0
    fake_ready[3] = 1'b1;
    write_reg(REG_SRANGE + 12'h60, 32'h0002_0002);
    write_reg(REG_SPIC + 12'h60, 32'h0004_0004);
    write_reg(REG_SCTRL + 12'h60, 32'h1);
    repeat (8)
      @(cfg_edge);
    expect_reg(REG_STATUS, 32'h0000_0080, 32'h0000_0080);
    expect_reg(REG_IRQ_STATUS, 32'h0000_0080, 32'h0000_0080);
    if (!irq)
      fail("irq low with a configuration error enabled");
    write_reg(REG_IRQ_STATUS, 32'h0000_0080);

    // stream 3 runs past column 64
    write_reg(REG_SRANGE + 12'h60, 32'h0008_003c);
    repeat (8)
      @(cfg_edge);
    expect_reg(REG_STATUS, 32'h0000_0080, 32'h0000_0080);
    write_reg(REG_SCTRL + 12'h60, 32'h0);
    fake_ready[3] = 1'b0;
    write_reg(REG_IRQ_STATUS, 32'h0000_0080);
    wait_done();
    corrupt_tags = 1'b0;
    $display("note: %0d sample tags and %0d parameter tags corrupted", corrupted_beats, corrupted_words);
    if (corrupted_beats == 0 || corrupted_words == 0)
      fail("no tag was corrupted");
    expect_reg(REG_IRQ_STATUS, 32'h0000_0100, 32'h0000_0100);
    write_reg(REG_IRQ_STATUS, 32'hffff_ffff);

    // flush requests after two rows of stream 0 and one row of stream 2
    limit_rows[0] = 2;
    limit_rows[2] = 1;
    start_case("trunc", 1'b1);
    while (!(rec_row[0] == 2 && drained(0) && rec_row[2] == 1 && drained(2)))
      @(clk_edge);
    repeat (50)
      @(cfg_edge);
    expect_reg(REG_STATUS, 32'h0000_0005, 32'h0000_0005);
    for (int s = 0; s < 4; s += 2) begin
      write_reg(REG_SCTRL + 12'(32 * s), 32'h5);
      @(clk_edge);
      skip_after[s] = cycle;
      skip_pending[s] = 1'b1;
    end
    wait_done();
    expect_reg(REG_SCTRL, 32'h4, 32'h0);
    expect_reg(REG_SCTRL + 12'h40, 32'h4, 32'h0);
    expect_reg(REG_STATUS, 32'h0000_0f0f, 32'h0);

    // disables after one row of stream 1 and two rows of stream 3
    limit_rows[1] = 1;
    limit_rows[3] = 2;
    start_case("trunc", 1'b1);
    while (!(rec_row[1] == 1 && drained(1) && rec_row[3] == 2 && drained(3)))
      @(clk_edge);
    repeat (30)
      @(cfg_edge);
    expect_reg(REG_STATUS, 32'h0000_000a, 32'h0000_000a);
    for (int s = 1; s < 4; s += 2) begin
      write_reg(REG_SCTRL + 12'(32 * s), 32'h0);
      @(clk_edge);
      skip_after[s] = cycle;
      skip_pending[s] = 1'b1;
    end
    wait_done();
    expect_reg(REG_STATUS, 32'h0000_0f0f, 32'h0);
    if (truncations != 4)
      fail($sformatf("%0d pictures cut, expected 4", truncations));

    error_by_own_write();
    flush_during_flush();
    for (int requests = 2; requests <= 4; requests++)
      flush_after_grant(requests);
  endtask

  task automatic error_write(logic [11:0] addr, logic [31:0] data);
    write_reg(addr, data);
    repeat (16)
      @(cfg_edge);
    if (unserved_grant)
      fail($sformatf("the grant came after the write of %h to register %h", data, addr));
    clear_unserved_grant();
  endtask

  // Stream 1 holds a row throughout, and the idle core would grant it at
  // once but for its configuration error. Each write keeps an error in
  // place, from another cause than before.
  task automatic error_by_own_write();
    logic [11:0] range1;
    logic [11:0] picture1;
    range1 = REG_SRANGE + 12'h20;
    picture1 = REG_SPIC + 12'h20;
    begin_phase("own_write_error");

    @(clk_edge);
    rows_on = 1'b0;
    for (int s = 0; s < 4; s++)
      active[s] = 1'b0;
    reset_stream_state();
    for (int s = 0; s < 4; s++)
      write_reg(REG_SCTRL + 12'(32 * s), 32'h0);
    write_reg(REG_SRANGE, 32'h0004_0000);
    write_reg(REG_SPIC, 32'h0004_0010);
    write_reg(REG_SCTRL, 32'h1);
    write_reg(range1, 32'h0004_0002);
    write_reg(picture1, 32'h0004_0010);
    fake_ready[1] = 1'b1;
    config_error[1] = 1'b1;
    repeat (8)
      @(cfg_edge);

    // enable, overlapping stream 0
    error_write(REG_SCTRL + 12'h20, 32'h1);
    expect_reg(REG_STATUS, 32'h0000_0020, 32'h0000_0020);

    // width 0, past column 64, overlap again
    error_write(range1, 32'h0000_0002);
    error_write(range1, 32'h0004_003e);
    error_write(range1, 32'h0004_0002);

    // W above the range, H/8 of 0, W/8 of 0, with the overlap
    error_write(picture1, 32'h0004_0011);
    error_write(picture1, 32'h0000_0010);
    error_write(picture1, 32'h0004_0000);
    expect_reg(REG_STATUS, 32'h0000_0020, 32'h0000_0020);

    write_reg(REG_SCTRL + 12'h20, 32'h0);
    write_reg(REG_SCTRL, 32'h0);
    fake_ready[1] = 1'b0;
    config_error[1] = 1'b0;
    write_reg(REG_IRQ_STATUS, 32'h0000_00f0);
    clear_unserved_grant();
  endtask

  // Stream 0 sends one row, the flush ends that picture, and the same row
  // comes again as the next picture's first row. A second flush request
  // made while the first flush runs must end that picture too.
  task automatic flush_during_flush();
    logic [31:0] state_before;
    logic [31:0] state_after;
    int ended_before;
    bit ended;

    begin_phase("flush_during_flush");
    stream_mask = 4'b0001;
    limit_rows[0] = 1;
    start_case("trunc", 1'b1);
    while (!(rec_row[0] == 1 && drained(0)))
      @(clk_edge);
    repeat (50)
      @(cfg_edge);
    read_reg(REG_SSTATE, state_before);
    ended_before = truncs_ended;
    replays[0] = 1;
    write_reg(REG_SCTRL, 32'h5);
    skip_after[0] = cycle;
    skip_pending[0] = 1'b1;
    while (grants_seen[0] < 2)
      @(clk_edge);
    repeat (3)
      @(clk_edge);
    write_reg(REG_SCTRL, 32'h5);
    skip_after[0] = cycle;
    skip_pending[0] = 1'b1;

    // the first picture's last beat, the second picture still open
    while (truncs_ended == ended_before)
      @(clk_edge);
    expect_reg(REG_SCTRL, 32'h0000_0004, 32'h0000_0004);
    expect_reg(REG_STATUS, 32'h0000_0101, 32'h0000_0101);

    wait_done_or_reset(ended);
    stream_mask = 4'hf;
    if (!ended)
      return;
    expect_reg(REG_SCTRL, 32'h0000_0004, 32'h0);
    expect_reg(REG_STATUS, 32'h0000_0f0f, 32'h0);
    read_reg(REG_SSTATE, state_after);
    if (state_after[23:16] != state_before[23:16] + 8'd2)
      fail($sformatf("SSTATE of stream 0 counts %0d pictures done, %0d before the two flushes",
                     state_after[23:16], state_before[23:16]));
  endtask

  // Stream s gets a second picture with the rows and expected beats of its first
  function automatic void repeat_picture(int s);
    for (int i = 0; i < rec_end[s]; i++)
      rec_mem[s * BEAT_DEPTH + rec_end[s] + i] = rec_mem[s * BEAT_DEPTH + i];
    rec_mem[s * BEAT_DEPTH + 2 * rec_end[s]] = END_BEAT;
    for (int i = 0; i < par_end[s]; i++)
      par_mem[s * WORD_DEPTH + par_end[s] + i] = par_mem[s * WORD_DEPTH + i];
    par_mem[s * WORD_DEPTH + 2 * par_end[s]] = END_WORD;
    for (int i = 0; i < out_end[s]; i++)
      out_mem[s * BEAT_DEPTH + out_end[s] + i] = out_mem[s * BEAT_DEPTH + i];
    out_mem[s * BEAT_DEPTH + 2 * out_end[s]] = END_BEAT;
    index_stream(s);
  endfunction

  // Stream 0 is set up for 64x128 pictures, and upstream sends one CTU row of
  // each of two pictures. A flush request ends the first picture, and then
  // `requests` more come after the second picture's grant, while the first
  // picture's flush slots still run. Any number of them must end the second
  // picture after its row, with SCTRL reading the flush until it has run.
  task automatic flush_after_grant(int requests);
    logic [31:0] state_before;
    logic [31:0] state_after;
    longint pulse_cycle;
    string handshakes;
    bit ended;

    begin_phase($sformatf("flush_after_grant_%0d", requests));
    @(clk_edge);
    rows_on = 1'b0;
    begin_plain_case(phase_name);
    add_plain_stream(0, 0, 2, 8, 4, 1'b0, 8'h00, 30, 1'b1);
    repeat_picture(0);

    // Each picture is cut after its first row, so its beats are those of a
    // 64x32 picture, which is what the bench holds.
    for (int i = 0; cfg_mem[i] != END_WORD; i++)
      if (cfg_mem[i][43:32] == REG_SPIC)
        cfg_mem[i][31:0] = 32'h0010_0008;
    end_plain_case();
    offer_rows[0] = 1;
    write_reg(REG_IRQ_STATUS, 32'hffff_ffff);
    read_reg(REG_SSTATE, state_before);
    start_loaded();

    // first picture's row, all of its beats out
    while (!(rec_row[0] == 1 && drained(0)))
      @(clk_edge);
    while (cycle - last_progress < 100)
      @(clk_edge);

    // The second picture's row is offered only once the flush has taken
    // effect, since a grant before that would make it the first picture's row.
    write_reg(REG_SCTRL, 32'h5);
    offer_rows[0] = 2;
    while (grants_seen[0] < 2)
      @(clk_edge);
    pulse_cycle = cycle;

    // requests after the second picture's grant
    handshakes = "";
    repeat (3)
      @(clk_edge);
    for (int i = 0; i < requests; i++) begin
      write_reg(REG_SCTRL, 32'h5);
      handshakes = {handshakes, $sformatf(" %0d", 2 * (write_cycle - cfg_cycle) + cycle - pulse_cycle)};
    end
    $display("note: %0d flush requests, handshakes at clk cycles%s after the grant pulse", requests, handshakes);
    if (out_ptr[0] >= picture_out_start[0][1])
      fail("the first picture ended before the last flush request");
    expect_reg(REG_SCTRL, 32'h0000_0004, 32'h0000_0004);

    // first picture's last beat, the second picture in progress
    while (out_ptr[0] < picture_out_start[0][1])
      @(clk_edge);
    expect_reg(REG_SCTRL, 32'h0000_0004, 32'h0000_0004);
    expect_reg(REG_STATUS, 32'h0000_0101, 32'h0000_0101);
    expect_reg(REG_IRQ_STATUS, 32'h0000_0001, 32'h0000_0001);
    write_reg(REG_IRQ_STATUS, 32'h0000_0001);

    // second picture's flush slots and last beat
    wait_done_or_reset(ended);
    if (!ended)
      return;
    expect_reg(REG_IRQ_STATUS, 32'h0000_0001, 32'h0000_0001);
    expect_reg(REG_SCTRL, 32'h0000_0004, 32'h0);
    expect_reg(REG_STATUS, 32'h0000_0f0f, 32'h0);
    read_reg(REG_SSTATE, state_after);
    if (state_after[23:16] != state_before[23:16] + 8'd2)
      fail($sformatf("SSTATE of stream 0 counts %0d pictures done, %0d before the two pictures",
                     state_after[23:16], state_before[23:16]));
    write_reg(REG_IRQ_STATUS, 32'hffff_ffff);
  endtask

  longint clear_cycle = 0;

  function automatic logic [31:0] strobe_expect(int b);
    case (b)
      0: return 32'h0000_00ff;
      1: return 32'h0000_01ff;
      2: return 32'h00ff_01ff;
      default: return 32'h01ff_01ff;
    endcase
  endfunction

  // Block slots, one edge slot per block row of each CTU row, and NBX + 1
  // flush slots per picture.
  function automatic int slot_count();
    int slots;
    int ctu_y;
    slots = 0;
    for (int s = 0; s < 4; s++)
      if (active[s])
        for (int p = 0; p < picture_count[s]; p++) begin
          slots += picture_nbx[s][p] + 1;
          for (int r = picture_first_row[s][p]; r < picture_first_row[s][p + 1]; r++) begin
            ctu_y = r - picture_first_row[s][p];
            slots += (row_rec_start[s][r + 1] - row_rec_start[s][r]) / 12;
            slots += picture_nby[s][p] - 4 * ctu_y < 4 ? picture_nby[s][p] - 4 * ctu_y : 4;
          end
        end
    return slots;
  endfunction

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] accepted_status;
    bit ok;
    longint accepted;

    // reset values
    expect_reg(REG_ID, 32'hffff_ffff, ID_VALUE);
    expect_reg(REG_CTRL, 32'hffff_ffff, 32'h0);
    expect_reg(REG_STATUS, 32'hffff_ffff, 32'h0);
    expect_reg(REG_IRQ_STATUS, 32'hffff_ffff, 32'h0);
    expect_reg(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0);
    expect_reg(REG_BLOCKS, 32'hffff_ffff, 32'h0);
    expect_reg(REG_ROWS, 32'hffff_ffff, 32'h0);
    expect_reg(REG_MAX_GAP, 32'hffff_ffff, 32'h0);
    read_reg(REG_IDLE, value);
    if (value == 0 || longint'(value) > cycle)
      fail($sformatf("IDLE reads %0d after %0d cycles", value, cycle));
    for (int s = 0; s < 4; s++)
      for (int offset = 0; offset < 32; offset += 4)
        expect_reg(12'h100 + 12'(32 * s + offset), 32'hffff_ffff, 32'h0);
    if (irq)
      fail("irq high after reset");

    // read and write
    write_reg(REG_IRQ_ENABLE, 32'hffff_ffff);
    expect_reg(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0000_0fff);
    write_reg(REG_IRQ_ENABLE, 32'h0);
    for (int s = 0; s < 4; s++) begin
      write_reg(REG_SRANGE + 12'(32 * s), 32'hffff_ffff);
      write_reg(REG_SPIC + 12'(32 * s), 32'hffff_ffff);
      write_reg(REG_SCHROMA + 12'(32 * s), 32'hffff_ffff);
      write_reg(REG_SCTRL + 12'(32 * s), 32'h2);
      expect_reg(REG_SRANGE + 12'(32 * s), 32'hffff_ffff, 32'h007f_003f);
      expect_reg(REG_SPIC + 12'(32 * s), 32'hffff_ffff, 32'h01ff_01ff);
      expect_reg(REG_SCHROMA + 12'(32 * s), 32'hffff_ffff, 32'h0000_1f1f);
      expect_reg(REG_SCTRL + 12'(32 * s), 32'hffff_ffff, 32'h0);
      write_reg(REG_SRANGE + 12'(32 * s), 32'h0012_0025);
      expect_reg(REG_SRANGE + 12'(32 * s), 32'hffff_ffff, 32'h0012_0025);
    end

    // write strobes, one byte at a time
    write_reg(REG_SPIC + 12'h40, 32'h0);
    for (int b = 0; b < 4; b++) begin
      axi_write(REG_SPIC + 12'h40, 32'hffff_ffff, 4'(1 << b), ok);
      expect_reg(REG_SPIC + 12'h40, 32'hffff_ffff, strobe_expect(b));
    end
    write_reg(REG_SPIC + 12'h40, 32'h0);
    axi_write(REG_SPIC + 12'h40, 32'h0101_0101, 4'b0100, ok);
    expect_reg(REG_SPIC + 12'h40, 32'hffff_ffff, 32'h0001_0000);

    // address and data on their own cycles, either one first
    for (int delay = 0; delay < 3; delay++)
      for (int order = 0; order < 2; order++) begin
        value = 32'h0000_0300 + 32'(delay) + 32'(order << 8);
        axi_write_apart(REG_SCHROMA + 12'h40, value, order == 0, delay, ok);
        if (!ok && order == 0)
          fail($sformatf("write with the data first, %0d cycles apart, did not complete", delay));
        if (!ok && order == 1)
          fail($sformatf("write with the address first, %0d cycles apart, did not complete", delay));
        expect_reg(REG_SCHROMA + 12'h40, 32'hffff_ffff, value & 32'h1f1f);
      end

    // unused addresses
    begin
      logic [11:0] unused [9] = '{12'h014, 12'h018, 12'h030, 12'h0fc, 12'h114, 12'h11c, 12'h180, 12'h200, 12'hffc};
      foreach (unused[i]) begin
        write_reg(unused[i], 32'hffff_ffff);
        expect_reg(unused[i], 32'hffff_ffff, 32'h0);
      end
    end

    // a read and a write of one register in the same cycle
    for (int trial = 0; trial < 4; trial++) begin
      old_value = 32'h0000_0100 * trial + 32'h11;
      write_reg(REG_SCHROMA + 12'h60, old_value);
      fork
        axi_write(REG_SCHROMA + 12'h60, 32'h0000_0505 + trial, 4'hf, ok);
        axi_read(REG_SCHROMA + 12'h60, value, ok);
      join
      accepted = write_cycle;
      if (read_cycle <= accepted && value !== (old_value & 32'h1f1f))
        fail($sformatf("read with a write in the same cycle returned %h, not the old %h", value, old_value & 32'h1f1f));
      if (read_cycle > accepted && value !== ((32'h0505 + trial) & 32'h1f1f))
        fail($sformatf("read after a write returned %h", value));
    end
    for (int s = 0; s < 4; s++) begin
      write_reg(REG_SRANGE + 12'(32 * s), 32'h0);
      write_reg(REG_SPIC + 12'(32 * s), 32'h0);
      write_reg(REG_SCHROMA + 12'(32 * s), 32'h0);
    end

    // counters, picture done and irq against a short run
    write_reg(REG_CTRL, 32'h1);
    clear_cycle = cycle;
    expect_reg(REG_CTRL, 32'hffff_ffff, 32'h0);
    run_plain("narrow");
    read_reg(REG_IDLE, value);
    begin
      longint busy;
      longint elapsed;
      busy = 16 * longint'(slot_count());
      elapsed = cycle - clear_cycle;
      $display("note: IDLE %0d, %0d cycles since the clear, %0d in slots", value, elapsed, busy);
      if (longint'(value) + busy > elapsed + 24 || longint'(value) + busy + 24 < elapsed)
        fail($sformatf("IDLE %0d with %0d slot cycles in %0d cycles", value, busy, elapsed));
    end
    expect_reg(REG_IRQ_STATUS, 32'h0000_000f, 32'h0000_000f);
    if (irq)
      fail("irq high with IRQ_ENABLE clear");
    write_reg(REG_IRQ_ENABLE, 32'h0000_0002);
    repeat (2)
      @(cfg_edge);
    if (!irq)
      fail("irq low with an enabled status bit set");
    write_reg(REG_IRQ_STATUS, 32'h0000_0002);
    repeat (2)
      @(cfg_edge);
    if (irq)
      fail("irq high after its status bit was cleared");
    expect_reg(REG_IRQ_STATUS, 32'h0000_000f, 32'h0000_000d);
    for (int s = 0; s < 4; s++)
      expect_reg(REG_SSTATE + 12'(32 * s), 32'h00ff_007f, 32'(picture_count[s]) << 16);

    // Clearing writes back to back while pictures end. They clear only the
    // bits that no event sets here, so every picture done bit must survive a
    // write that lands in the cycle of its event.
    write_reg(REG_IRQ_STATUS, 32'hffff_ffff);
    expect_reg(REG_IRQ_STATUS, 32'hffff_ffff, 32'h0);
    start_case("narrow", 1'b0);
    while (!all_output_done())
      write_reg(REG_IRQ_STATUS, 32'h0000_0ff0);
    wait_done();
    expect_reg(REG_IRQ_STATUS, 32'h0000_000f, 32'h0000_000f);

    // core reset during a counter read
    // rst_n falls alone 1 ns before the cfg_clk edge that samples the read. The
    // counters clear on a clk edge, so the read returns the old count or zero,
    // never a mixture, and no false event is flagged.
    read_reg(REG_BLOCKS, old_value);
    if (old_value == 0)
      fail("BLOCKS reads 0 after the narrow case");
    read_reg(REG_IRQ_STATUS, accepted_status);
    fork
      axi_read(REG_BLOCKS, value, ok);
      begin
        @(cfg_edge);
        #(2.0 * period_ns - 1.0);
        rst_n = 1'b0;
        repeat (4)
          @(clk_edge);
        rst_n <= 1'b1;
      end
    join
    if (!ok)
      fail("the read of BLOCKS did not complete across a core reset");
    else if (value != old_value && value != 0)
      fail($sformatf("BLOCKS read across a core reset gave %h, neither %h nor 0", value, old_value));
    repeat (4)
      @(cfg_edge);
    expect_reg(REG_BLOCKS, 32'hffff_ffff, 32'h0);
    expect_reg(REG_IRQ_STATUS, 32'h0000_0ff0, accepted_status);

    write_reg(REG_CTRL, 32'h1);
    expect_reg(REG_BLOCKS, 32'hffff_ffff, 32'h0);
    expect_reg(REG_ROWS, 32'hffff_ffff, 32'h0);
    expect_reg(REG_MAX_GAP, 32'hffff_ffff, 32'h0);

    // reset bypass in test mode
    // With test_mode high the synchronisers are bypassed, so both domains must
    // follow the reset pins: reset values at once, and answers right after.
    write_reg(REG_IRQ_ENABLE, 32'h0000_0fff);
    test_mode <= 1'b1;
    @(cfg_edge);
    rst_n <= 1'b0;
    cfg_rst_n <= 1'b0;
    repeat (4)
      @(cfg_edge);
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    @(cfg_edge);
    expect_reg(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0);
    expect_reg(REG_ID, 32'hffff_ffff, ID_VALUE);
    expect_reg(REG_BLOCKS, 32'hffff_ffff, 32'h0);
    read_reg(REG_IDLE, old_value);
    repeat (8)
      @(cfg_edge);
    read_reg(REG_IDLE, value);
    if (old_value == 0 || value <= old_value)
      fail($sformatf("IDLE reads %0d, then %0d, in test mode after reset", old_value, value));
    repeat (4)
      @(cfg_edge);
    test_mode <= 1'b0;
    repeat (4)
      @(cfg_edge);
    expect_reg(REG_ID, 32'hffff_ffff, ID_VALUE);
  endtask

  // Main sequence

  initial begin
    int seed;
    for (int k = 0; k <= GRANT_WINDOW; k++)
      ready_history[k] = '0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    cycle_limit = 2_000_000;
    initial_reset();
    case (test_name)
      "workload": run_workload();
      "four": run_four();
      "b2b": begin
        run_plain("b2b");
        check_max_gap();
      end
      "narrow": run_plain("narrow");
      "adjacent": begin
        run_plain("adjacent");
        check_max_gap();
      end
      "stall": run_stall();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "both_reset": run_both_reset();
      "errors": run_errors();
      "grant": run_grant();
      "regs": run_regs();
      default: stop({"unknown test ", test_name});
    endcase
    $display("note: %0d cycles, %0d grants, %0d sample beats in, %0d beats out",
             cycle, total_grants, total_rec_beats, total_out_beats);
    if (errors != 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
