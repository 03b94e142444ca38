// The edge loop: the segment window and the four stages that work on it.
// A load fills the window from the rows above, the carried left columns and the block's own
// columns. Each segment is picked out of the window and registered, filtered over the next two
// cycles, and written back in place in the fourth. The sequencer orders the segments so that
// none reads a sample that one of the three before it still has to write, so every segment sees
// the window that it would see in a single-cycle loop.
module dbf_edge_loop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [319:0] above_luma,
  input  logic [255:0] left_luma,
  input  logic [255:0] own_luma,
  input  logic [95:0]  above_cb,
  input  logic [95:0]  above_cr,
  input  logic [63:0]  left_cb,
  input  logic [63:0]  left_cr,
  input  logic [63:0]  own_cb,
  input  logic [63:0]  own_cr,
  input  logic         seg_valid,
  input  logic [2:0]   seg_sel,
  input  logic [6:0]   seg_beta,
  input  logic [4:0]   seg_tc,
  input  logic         seg_no_p,
  input  logic         seg_no_q,
  input  logic [1:0]   seg_chroma_on,
  input  logic [9:0]   seg_chroma_tc,
  input  logic [1:0]   seg_chroma_no_p,
  input  logic [1:0]   seg_chroma_no_q,
  output logic [831:0] win_luma,
  output logic [223:0] win_cb,
  output logic [223:0] win_cr
);

  // Window, indexed [row][column][bit]
  logic [12:0][7:0][7:0] luma;
  logic [6:0][3:0][7:0]  cb;
  logic [6:0][3:0][7:0]  cr;
  logic [12:0][7:0][7:0] luma_next;
  logic [6:0][3:0][7:0]  cb_next;
  logic [6:0][3:0][7:0]  cr_next;

  // Load inputs
  logic [4:0][7:0][7:0] above_luma_rows;
  logic [7:0][3:0][7:0] left_luma_rows;
  logic [7:0][3:0][7:0] own_luma_rows;
  logic [2:0][3:0][7:0] above_cb_rows;
  logic [2:0][3:0][7:0] above_cr_rows;
  logic [3:0][1:0][7:0] left_cb_rows;
  logic [3:0][1:0][7:0] left_cr_rows;
  logic [3:0][1:0][7:0] own_cb_rows;
  logic [3:0][1:0][7:0] own_cr_rows;

  assign above_luma_rows = above_luma;
  assign left_luma_rows = left_luma;
  assign own_luma_rows = own_luma;
  assign above_cb_rows = above_cb;
  assign above_cr_rows = above_cr;
  assign left_cb_rows = left_cb;
  assign left_cr_rows = left_cr;
  assign own_cb_rows = own_cb;
  assign own_cr_rows = own_cr;

  // Segment schedule
  // The segments follow a load in a fixed order, one a cycle, so one-hot rings name the
  // segment position in the select stage (pick, cycles 1 to 8 after the load) and in the
  // write-back stage (apply, cycles 4 to 11). Every line has its own copy of both rings, and
  // every window row its own phase flag, to keep each select below 64 loads. Each copy is
  // masked by its own bits, which changes nothing in a one-hot ring but keeps synthesis from
  // merging the copies.
  logic [3:0][7:0] pick;
  logic [3:0][7:0] apply;
  logic            first_valid;
  logic            second_valid;
  logic            apply_valid;
  logic [12:0]     luma_phase;
  logic [6:0]      chroma_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      apply_valid <= 1'b0;
    end else begin
      first_valid <= seg_valid;
      second_valid <= first_valid;
      apply_valid <= second_valid;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : ring
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pick[l] <= '0;
      end else begin
        pick[l] <= (load ? 8'd1 : {pick[l][6:0], 1'b0}) & ~pick[l];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        apply[l] <= '0;
      end else begin
        apply[l] <= (pick[l][2] ? 8'd1 : {apply[l][6:0], 1'b0}) & ~apply[l];
      end
    end
  end

  for (genvar w = 0; w < 13; w++) begin : luma_row_phase
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        luma_phase[w] <= 1'b0;
      end else begin
        luma_phase[w] <= pick[w % 4][0] || (luma_phase[w] && !apply[w % 4][7]);
      end
    end
  end

  for (genvar w = 0; w < 7; w++) begin : chroma_row_phase
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chroma_phase[w] <= 1'b0;
      end else begin
        chroma_phase[w] <= pick[w % 4][0] || (chroma_phase[w] && !apply[w % 4][7]);
      end
    end
  end

  // Stage clock enables
  // Luma segments take positions 0, 1, 4 and 5, chroma segments 2, 3, 6 and 7. A stage
  // register is clocked in the cycles in which a segment of its own plane enters it.
  logic luma_select_on;
  logic luma_first_on;
  logic luma_second_on;
  logic chroma_select_on;
  logic chroma_first_on;
  logic chroma_second_on;

  assign luma_select_on = pick[0][0] | pick[0][1] | pick[0][4] | pick[0][5];
  assign luma_first_on = pick[0][1] | pick[0][2] | pick[0][5] | pick[0][6];
  assign luma_second_on = pick[0][2] | pick[0][3] | pick[0][6] | pick[0][7];
  assign chroma_select_on = pick[1][2] | pick[1][3] | pick[1][6] | pick[1][7];
  assign chroma_first_on = pick[1][3] | pick[1][4] | pick[1][7] | apply[1][5];
  assign chroma_second_on = pick[1][4] | pick[1][5] | apply[1][5] | apply[1][6];

  // Select stage
  logic [3:0][7:0][7:0] luma_pick;
  logic [3:0][3:0][7:0] chroma_pick;

  for (genvar l = 0; l < 4; l++) begin : select_line
    for (genvar k = 0; k < 8; k++) begin : select_luma
      assign luma_pick[l][k] = ({8{pick[l][0]}} & luma[5 + l][k])
                             | ({8{pick[l][1]}} & luma[9 + l][k])
                             | ({8{pick[l][4]}} & luma[1 + k][l])
                             | ({8{pick[l][5]}} & luma[1 + k][4 + l]);
    end

    for (genvar k = 0; k < 4; k++) begin : select_chroma
      assign chroma_pick[l][k] = ({8{pick[l][2]}} & cb[3 + l][k])
                               | ({8{pick[l][3]}} & cr[3 + l][k])
                               | ({8{pick[l][6]}} & cb[1 + k][l])
                               | ({8{pick[l][7]}} & cr[1 + k][l]);
    end
  end

  // Filters
  logic                 luma_select_clk;
  logic                 luma_first_clk;
  logic                 luma_second_clk;
  logic                 chroma_select_clk;
  logic                 chroma_first_clk;
  logic                 chroma_second_clk;
  logic [3:0][5:0][7:0] luma_strong;
  logic [3:0][5:0]      luma_strong_write;
  logic [3:0][3:0][7:0] luma_normal;
  logic [3:0][3:0]      luma_normal_write;
  logic [3:0][1:0][7:0] chroma_filtered;
  logic [3:0][1:0]      chroma_write;

  dbf_clock_gate luma_select_gate (
    .clk         (clk),
    .enable      (luma_select_on),
    .test_enable (scan_en),
    .gated_clk   (luma_select_clk)
  );

  dbf_clock_gate luma_first_gate (
    .clk         (clk),
    .enable      (luma_first_on),
    .test_enable (scan_en),
    .gated_clk   (luma_first_clk)
  );

  dbf_clock_gate luma_second_gate (
    .clk         (clk),
    .enable      (luma_second_on),
    .test_enable (scan_en),
    .gated_clk   (luma_second_clk)
  );

  dbf_clock_gate chroma_select_gate (
    .clk         (clk),
    .enable      (chroma_select_on),
    .test_enable (scan_en),
    .gated_clk   (chroma_select_clk)
  );

  dbf_clock_gate chroma_first_gate (
    .clk         (clk),
    .enable      (chroma_first_on),
    .test_enable (scan_en),
    .gated_clk   (chroma_first_clk)
  );

  dbf_clock_gate chroma_second_gate (
    .clk         (clk),
    .enable      (chroma_second_on),
    .test_enable (scan_en),
    .gated_clk   (chroma_second_clk)
  );

  dbf_luma_filter luma_filter (
    .select_clk   (luma_select_clk),
    .first_clk    (luma_first_clk),
    .second_clk   (luma_second_clk),
    .line_in      (luma_pick),
    .beta_in      (seg_beta),
    .tc_in        (seg_tc),
    .no_p_in      (seg_no_p),
    .no_q_in      (seg_no_q),
    .strong_out   (luma_strong),
    .strong_write (luma_strong_write),
    .normal_out   (luma_normal),
    .normal_write (luma_normal_write)
  );

  dbf_chroma_filter chroma_filter (
    .select_clk (chroma_select_clk),
    .first_clk  (chroma_first_clk),
    .second_clk (chroma_second_clk),
    .line_in    (chroma_pick),
    .pair_on    (seg_chroma_on),
    .pair_tc    (seg_chroma_tc),
    .pair_no_p  (seg_chroma_no_p),
    .pair_no_q  (seg_chroma_no_q),
    .line_out   (chroma_filtered),
    .line_write (chroma_write)
  );

  // Write back
  // The window is clocked only for a load or a valid segment, and the two never meet, so the
  // phase flag alone tells them apart. A sample that the filter leaves alone keeps its window
  // value, which no other segment in flight can have changed. Luma p3 and q3 and chroma p1 and
  // q1 never change.
  for (genvar w = 0; w < 13; w++) begin : luma_row
    for (genvar c = 0; c < 8; c++) begin : luma_column
      logic [7:0]      loaded;
      logic [3:0]      hit;
      logic [3:0][7:0] result;
      logic [7:0]      written;

      if (w < 5) begin : above
        assign loaded = above_luma_rows[w][c];
      end else if (c < 4) begin : left
        assign loaded = left_luma_rows[w - 5][c];
      end else begin : own
        assign loaded = own_luma_rows[w - 5][c - 4];
      end

      // Vertical segments, strong result on columns 1 to 6 and normal on 2 to 5
      localparam int VERTICAL_LINE = (w < 9) ? w - 5 : w - 9;
      localparam int VERTICAL_POSITION = (w < 9) ? 0 : 1;

      if (w >= 5 && c >= 1 && c <= 6) begin : vertical_strong
        assign result[0] = luma_strong[VERTICAL_LINE][c - 1];
        assign hit[0] = apply[VERTICAL_LINE][VERTICAL_POSITION] && luma_strong_write[VERTICAL_LINE][c - 1];
      end else begin : no_vertical_strong
        assign result[0] = '0;
        assign hit[0] = 1'b0;
      end

      if (w >= 5 && c >= 2 && c <= 5) begin : vertical_normal
        assign result[1] = luma_normal[VERTICAL_LINE][c - 2];
        assign hit[1] = apply[VERTICAL_LINE][VERTICAL_POSITION] && luma_normal_write[VERTICAL_LINE][c - 2];
      end else begin : no_vertical_normal
        assign result[1] = '0;
        assign hit[1] = 1'b0;
      end

      // Horizontal segments, strong result on rows 2 to 7 and normal on 3 to 6
      localparam int HORIZONTAL_POSITION = (c < 4) ? 4 : 5;

      if (w >= 2 && w <= 7) begin : horizontal_strong
        assign result[2] = luma_strong[c % 4][w - 2];
        assign hit[2] = apply[c % 4][HORIZONTAL_POSITION] && luma_strong_write[c % 4][w - 2];
      end else begin : no_horizontal_strong
        assign result[2] = '0;
        assign hit[2] = 1'b0;
      end

      if (w >= 3 && w <= 6) begin : horizontal_normal
        assign result[3] = luma_normal[c % 4][w - 3];
        assign hit[3] = apply[c % 4][HORIZONTAL_POSITION] && luma_normal_write[c % 4][w - 3];
      end else begin : no_horizontal_normal
        assign result[3] = '0;
        assign hit[3] = 1'b0;
      end

      // One segment writes back at a time, and it never has both results flagged
      assign written = ({8{hit[0]}} & result[0])
                     | ({8{hit[1]}} & result[1])
                     | ({8{hit[2]}} & result[2])
                     | ({8{hit[3]}} & result[3]);

      assign luma_next[w][c] = !luma_phase[w] ? loaded
                             : |hit           ? written
                             : luma[w][c];
    end
  end

  for (genvar w = 0; w < 7; w++) begin : chroma_row
    for (genvar c = 0; c < 4; c++) begin : chroma_column
      logic [7:0] loaded_cb;
      logic [7:0] loaded_cr;
      logic [7:0] vertical;
      logic       vertical_cb;
      logic       vertical_cr;
      logic [7:0] horizontal;
      logic       horizontal_cb;
      logic       horizontal_cr;

      if (w < 3) begin : above
        assign loaded_cb = above_cb_rows[w][c];
        assign loaded_cr = above_cr_rows[w][c];
      end else if (c < 2) begin : left
        assign loaded_cb = left_cb_rows[w - 3][c];
        assign loaded_cr = left_cr_rows[w - 3][c];
      end else begin : own
        assign loaded_cb = own_cb_rows[w - 3][c - 2];
        assign loaded_cr = own_cr_rows[w - 3][c - 2];
      end

      if (w >= 3 && (c == 1 || c == 2)) begin : beside
        assign vertical = chroma_filtered[w - 3][c - 1];
        assign vertical_cb = apply[w - 3][2] && chroma_write[w - 3][c - 1];
        assign vertical_cr = apply[w - 3][3] && chroma_write[w - 3][c - 1];
      end else begin : no_vertical
        assign vertical = '0;
        assign vertical_cb = 1'b0;
        assign vertical_cr = 1'b0;
      end

      if (w == 2 || w == 3) begin : across
        assign horizontal = chroma_filtered[c][w - 2];
        assign horizontal_cb = apply[c][6] && chroma_write[c][w - 2];
        assign horizontal_cr = apply[c][7] && chroma_write[c][w - 2];
      end else begin : no_horizontal
        assign horizontal = '0;
        assign horizontal_cb = 1'b0;
        assign horizontal_cr = 1'b0;
      end

      assign cb_next[w][c] = !chroma_phase[w] ? loaded_cb
                           : vertical_cb      ? vertical
                           : horizontal_cb    ? horizontal
                           : cb[w][c];
      assign cr_next[w][c] = !chroma_phase[w] ? loaded_cr
                           : vertical_cr      ? vertical
                           : horizontal_cr    ? horizontal
                           : cr[w][c];
    end
  end

  // Window registers
  // The window holds data only, so it takes no reset.
  logic window_clk;

  dbf_clock_gate window_gate (
    .clk         (clk),
    .enable      (load | apply_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    luma <= luma_next;
    cb <= cb_next;
    cr <= cr_next;
  end

  assign win_luma = luma;
  assign win_cb = cb;
  assign win_cr = cr;

  // Schedule checks
  // The segment numbers of the later stages are kept for the checks alone. A load never meets
  // a segment in any stage, the rings agree with the sequencer, and the segment in the select
  // stage never reads what a segment in a later stage still has to write.
  logic [2:0][2:0] flight_sel;
  logic [2:0]      flight_valid;

  function automatic logic [2:0] position(input logic [2:0] sel);
    return {sel[1], sel[2], sel[0]};
  endfunction

  function automatic logic depends(input logic [2:0] reader, input logic [2:0] writer);
    return ((writer == 3'd0) && ((reader == 3'd2) || (reader == 3'd3)))
        || ((writer == 3'd4) && (reader == 3'd6))
        || ((writer == 3'd5) && (reader == 3'd7));
  endfunction

  always @(posedge clk) begin
    flight_sel <= {flight_sel[1:0], seg_sel};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], seg_valid};
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(load && (|pick[0] || |apply[0] || first_valid || second_valid || apply_valid)));
      assert (!seg_valid || (pick[0] == (8'd1 << position(seg_sel))));
      assert (!apply_valid || (flight_valid[2] && (apply[0] == (8'd1 << position(flight_sel[2])))));
      for (int s = 0; s < 3; s++) begin
        assert (!(seg_valid && flight_valid[s] && depends(seg_sel, flight_sel[s])));
      end
    end
  end

endmodule
