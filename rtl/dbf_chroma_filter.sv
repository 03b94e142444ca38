// HEVC chroma deblocking of one four-line segment (ITU-T H.265, 8.7.2.5.5), in two line pairs and three stages.
// The select stage registers p0 and q0 with the differences q0 - p0 and p1 - q1, the first stage
// clips delta to tC, and the second adds it to p0 and q0 and registers them with their write
// flags. Only p0 and q0 are passed on.
module dbf_chroma_filter (
  input  logic                 select_clk,
  input  logic                 first_clk,
  input  logic                 second_clk,
  input  logic [3:0][3:0][7:0] line_in,
  input  logic [1:0]           pair_on,
  input  logic [1:0][4:0]      pair_tc,
  input  logic [1:0]           pair_no_p,
  input  logic [1:0]           pair_no_q,
  output logic [3:0][1:0][7:0] line_out,
  output logic [3:0][1:0]      line_write
);

  // Sample k of line l is line_in[l][k]: p1, p0, q0, q1 at k = 0 to 3.
  // line_out[l] holds p0 and q0, and line_write[l] says which of them the filter changes.

  function automatic logic [7:0] clip1(input logic signed [9:0] value);
    if (value < 0)
      return 8'd0;
    else if (value > 255)
      return 8'd255;
    else
      return value[7:0];
  endfunction

  // Select stage register
  logic [3:0][7:0] p0_next;
  logic [3:0][7:0] q0_next;
  logic [3:0][8:0] inner_next;
  logic [3:0][8:0] outer_next;
  logic [3:0][7:0] p0;
  logic [3:0][7:0] q0;
  logic [3:0][8:0] inner;
  logic [3:0][8:0] outer;
  logic [1:0][4:0] tc;
  logic [1:0]      on_p;
  logic [1:0]      on_q;

  for (genvar l = 0; l < 4; l++) begin : line_select
    assign p0_next[l] = line_in[l][1];
    assign q0_next[l] = line_in[l][2];
    assign inner_next[l] = 9'(line_in[l][2]) - 9'(line_in[l][1]);
    assign outer_next[l] = 9'(line_in[l][0]) - 9'(line_in[l][3]);
  end

  always_ff @(posedge select_clk) begin
    p0 <= p0_next;
    q0 <= q0_next;
    inner <= inner_next;
    outer <= outer_next;
    tc <= pair_tc;
    on_p <= pair_on & ~pair_no_p;
    on_q <= pair_on & ~pair_no_q;
  end

  // First stage
  typedef struct packed {
    logic [7:0]        p0;
    logic [7:0]        q0;
    logic signed [5:0] delta;
    logic              on_p;
    logic              on_q;
  } line_stage_t;

  line_stage_t [3:0] stage_next;
  line_stage_t [3:0] stage;

  for (genvar l = 0; l < 4; l++) begin : line_first

    localparam int PAIR = l / 2;

    // delta = x >> 3 for x = 4 (q0 - p0) + p1 - q1 + 4. The clip compares x against
    // multiples of 8 tC, side by side with the sum itself.
    logic signed [11:0] inner_wide;
    logic signed [11:0] outer_wide;
    logic signed [11:0] x;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [11:0] above_tc;
    logic signed [11:0] below_tc;
    /* verilator lint_on UNUSEDSIGNAL */

    assign inner_wide = 12'(signed'(inner[l]));
    assign outer_wide = 12'(signed'(outer[l]));
    assign x = (inner_wide <<< 2) + outer_wide + 12'sd4;
    assign above_tc = (inner_wide <<< 2) + outer_wide - 12'sd4 - 12'({tc[PAIR], 3'b000});
    assign below_tc = (inner_wide <<< 2) + outer_wide + 12'sd4 + 12'({tc[PAIR], 3'b000});

    // above_tc >= 0 means delta > tC, below_tc < 0 means delta < -tC
    assign stage_next[l].delta = !above_tc[11] ? signed'(6'(tc[PAIR]))
                               : below_tc[11] ? -signed'(6'(tc[PAIR]))
                               : 6'(x >>> 3);

    assign stage_next[l].p0 = p0[l];
    assign stage_next[l].q0 = q0[l];
    assign stage_next[l].on_p = on_p[PAIR];
    assign stage_next[l].on_q = on_q[PAIR];

  end

  always_ff @(posedge first_clk) begin
    stage <= stage_next;
  end

  // Second stage
  logic [3:0][1:0][7:0] result_next;
  logic [3:0][1:0]      write_next;

  for (genvar l = 0; l < 4; l++) begin : line_second

    logic signed [9:0] delta;

    assign delta = 10'(signed'(stage[l].delta));
    assign result_next[l][0] = clip1(10'(stage[l].p0) + delta);
    assign result_next[l][1] = clip1(10'(stage[l].q0) - delta);
    assign write_next[l][0] = stage[l].on_p;
    assign write_next[l][1] = stage[l].on_q;

  end

  always_ff @(posedge second_clk) begin
    line_out <= result_next;
    line_write <= write_next;
  end

endmodule
