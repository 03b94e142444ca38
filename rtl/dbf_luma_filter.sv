// HEVC luma deblocking of one four-line segment (ITU-T H.265, 8.7.2.5.3 to 8.7.2.5.7), in three stages.
// The select stage registers the samples that the edge loop picks out of its window, with the
// segment's fields and the differences q0 - p0 and q1 - p1. The first stage forms the absolute
// differences of the decisions, the strong filter's sums, the normal filter's delta clipped to
// tC and its p1 and q1 terms. The second finishes the decisions, clips the strong results to
// 2 tC, finishes the normal filter and registers both results with their write flags, so that
// the loop picks one as it writes back.
module dbf_luma_filter (
  input  logic                 select_clk,
  input  logic                 first_clk,
  input  logic                 second_clk,
  input  logic [3:0][7:0][7:0] line_in,
  input  logic [6:0]           beta_in,
  input  logic [4:0]           tc_in,
  input  logic                 no_p_in,
  input  logic                 no_q_in,
  output logic [3:0][5:0][7:0] strong_out,
  output logic [3:0][5:0]      strong_write,
  output logic [3:0][3:0][7:0] normal_out,
  output logic [3:0][3:0]      normal_write
);

  // Sample k of line l is line[l][k]: p3, p2, p1, p0 at k = 0 to 3, q0 to q3 at 4 to 7.
  // strong_out[l][k] is sample k + 1 (p2 to q2), normal_out[l][k] sample k + 2 (p1 to q1).
  // p3 and q3 never change, so they are not passed on.

  // Absolute difference, with both subtractions side by side
  function automatic logic [7:0] difference(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] forward;
    logic [7:0] backward;
    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    return forward[8] ? backward : forward[7:0];
  endfunction

  // |a - 2b + c|, again with both signs formed at once
  function automatic logic [8:0] second_difference(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0] plus;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [8:0]  minus;
    plus = 11'(a) + 11'(c) - 11'({b, 1'b0});
    minus = {b, 1'b0} - 9'(a) - 9'(c);
    return plus[10] ? minus : plus[8:0];
  endfunction

  // Strong result clipped to 2 tC around the sample. The two tests are each one sum with
  // value, sample and 2 tC, so they do not wait for the bounds.
  function automatic logic [7:0] clip_tc(input logic [7:0] sample, input logic [4:0] limit, input logic [7:0] value);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0] below;
    logic [9:0] above;
    logic [8:0] low;
    logic [8:0] high;
    /* verilator lint_on UNUSEDSIGNAL */
    below = 10'(value) + 10'({limit, 1'b0}) - 10'(sample);
    above = 10'(sample) + 10'({limit, 1'b0}) - 10'(value);
    low = 9'(sample) - 9'({limit, 1'b0});
    high = 9'(sample) + 9'({limit, 1'b0});
    if (below[9])
      return 8'(low);
    else if (above[9])
      return 8'(high);
    else
      return value;
  endfunction

  function automatic logic [7:0] clip1(input logic signed [11:0] value);
    if (value < 0)
      return 8'd0;
    else if (value > 255)
      return 8'd255;
    else
      return value[7:0];
  endfunction

  // Select stage register
  logic [3:0][7:0][7:0] line;
  logic [3:0][8:0]      inner_next;
  logic [3:0][8:0]      outer_next;
  logic [3:0][8:0]      inner;
  logic [3:0][8:0]      outer;
  logic [6:0]           beta;
  logic [4:0]           tc;
  logic [8:0]           tc_ten;
  logic                 no_p;
  logic                 no_q;

  for (genvar l = 0; l < 4; l++) begin : line_select
    assign inner_next[l] = 9'(line_in[l][4]) - 9'(line_in[l][3]);
    assign outer_next[l] = 9'(line_in[l][5]) - 9'(line_in[l][2]);
  end

  always_ff @(posedge select_clk) begin
    line <= line_in;
    inner <= inner_next;
    outer <= outer_next;
    beta <= beta_in;
    tc <= tc_in;
    tc_ten <= 9'({tc_in, 3'b000}) + 9'({tc_in, 1'b0});
    no_p <= no_p_in;
    no_q <= no_q_in;
  end

  // First stage register contents
  typedef struct packed {
    logic [5:0][7:0]   sample;
    logic [5:0][7:0]   strong_sum;
    logic signed [5:0] delta;
    logic signed [8:0] half_p;
    logic signed [8:0] half_q;
    logic              delta_small;
  } line_first_t;

  typedef struct packed {
    logic [8:0] dp0;
    logic [8:0] dp3;
    logic [8:0] dq0;
    logic [8:0] dq3;
    logic [8:0] flat0;
    logic [8:0] flat3;
    logic [7:0] step0;
    logic [7:0] step3;
    logic [6:0] beta;
    logic [6:0] side_threshold;
    logic [6:0] step_threshold;
    logic [4:0] tc;
    logic       no_p;
    logic       no_q;
  } segment_first_t;

  line_first_t [3:0] first_next;
  line_first_t [3:0] first;
  segment_first_t    segment_next;
  segment_first_t    segment;

  // First stage: decision terms
  // dp and dq are |p2 - 2 p1 + p0| and |q2 - 2 q1 + q0|, flat is |p3 - p0| + |q0 - q3| and
  // step is |p0 - q0|, all on lines 0 and 3.
  assign segment_next.dp0 = second_difference(line[0][1], line[0][2], line[0][3]);
  assign segment_next.dp3 = second_difference(line[3][1], line[3][2], line[3][3]);
  assign segment_next.dq0 = second_difference(line[0][6], line[0][5], line[0][4]);
  assign segment_next.dq3 = second_difference(line[3][6], line[3][5], line[3][4]);
  assign segment_next.flat0 = 9'(difference(line[0][0], line[0][3])) + 9'(difference(line[0][4], line[0][7]));
  assign segment_next.flat3 = 9'(difference(line[3][0], line[3][3])) + 9'(difference(line[3][4], line[3][7]));
  assign segment_next.step0 = difference(line[0][3], line[0][4]);
  assign segment_next.step3 = difference(line[3][3], line[3][4]);
  assign segment_next.beta = beta;
  assign segment_next.side_threshold = 7'((beta + (beta >> 1)) >> 3);
  assign segment_next.step_threshold = 7'(((5 * tc) + 1) >> 1);
  assign segment_next.tc = tc;
  assign segment_next.no_p = no_p;
  assign segment_next.no_q = no_q;

  for (genvar l = 0; l < 4; l++) begin : line_first

    logic [7:0] p3;
    logic [7:0] p2;
    logic [7:0] p1;
    logic [7:0] p0;
    logic [7:0] q0;
    logic [7:0] q1;
    logic [7:0] q2;
    logic [7:0] q3;

    assign p3 = line[l][0];
    assign p2 = line[l][1];
    assign p1 = line[l][2];
    assign p0 = line[l][3];
    assign q0 = line[l][4];
    assign q1 = line[l][5];
    assign q2 = line[l][6];
    assign q3 = line[l][7];

    // Strong filter sums, clipped in the second stage
    assign first_next[l].strong_sum[2] = 8'((11'(p2) + 11'({p1, 1'b0}) + 11'({p0, 1'b0}) + 11'({q0, 1'b0}) + 11'(q1) + 11'd4) >> 3);
    assign first_next[l].strong_sum[1] = 8'((11'(p2) + 11'(p1) + 11'(p0) + 11'(q0) + 11'd2) >> 2);
    assign first_next[l].strong_sum[0] = 8'((11'({p3, 1'b0}) + 11'({p2, 1'b0}) + 11'(p2) + 11'(p1) + 11'(p0) + 11'(q0) + 11'd4) >> 3);
    assign first_next[l].strong_sum[3] = 8'((11'(p1) + 11'({p0, 1'b0}) + 11'({q0, 1'b0}) + 11'({q1, 1'b0}) + 11'(q2) + 11'd4) >> 3);
    assign first_next[l].strong_sum[4] = 8'((11'(p0) + 11'(q0) + 11'(q1) + 11'(q2) + 11'd2) >> 2);
    assign first_next[l].strong_sum[5] = 8'((11'(p0) + 11'(q0) + 11'(q1) + 11'({q2, 1'b0}) + 11'(q2) + 11'({q3, 1'b0}) + 11'd4) >> 3);

    // Normal filter delta
    // The sum x = 9 (q0 - p0) - 3 (q1 - p1) + 8 gives delta = x >> 4. The clip and the
    // 10 tC test compare x itself against multiples of 16 tC, so they do not wait for delta.
    logic signed [13:0] inner_wide;
    logic signed [13:0] outer_wide;
    logic signed [13:0] x;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [13:0] above_tc;
    logic signed [13:0] below_tc;
    logic signed [13:0] above_ten;
    logic signed [13:0] below_ten;
    logic signed [9:0]  delta_raw;
    /* verilator lint_on UNUSEDSIGNAL */

    assign inner_wide = 14'(signed'(inner[l]));
    assign outer_wide = 14'(signed'(outer[l]));
    assign x = (inner_wide <<< 3) + inner_wide - (outer_wide <<< 1) - outer_wide + 14'sd8;
    assign above_tc = (inner_wide <<< 3) + inner_wide - (outer_wide <<< 1) - outer_wide - 14'sd8 - 14'({tc, 4'b0000});
    assign below_tc = (inner_wide <<< 3) + inner_wide - (outer_wide <<< 1) - outer_wide + 14'sd8 + 14'({tc, 4'b0000});
    assign above_ten = (inner_wide <<< 3) + inner_wide - (outer_wide <<< 1) - outer_wide + 14'sd8 - 14'({tc_ten, 4'b0000});
    assign below_ten = (inner_wide <<< 3) + inner_wide - (outer_wide <<< 1) - outer_wide - 14'sd8 + 14'({tc_ten, 4'b0000});
    assign delta_raw = 10'(x >>> 4);

    // above_tc >= 0 means delta > tC, below_tc < 0 means delta < -tC
    assign first_next[l].delta = !above_tc[13] ? signed'(6'(tc))
                               : below_tc[13] ? -signed'(6'(tc))
                               : 6'(delta_raw);

    assign first_next[l].delta_small = above_ten[13] && !below_ten[13];
    assign first_next[l].half_p = 9'(((10'(p2) + 10'(p0) + 10'd1) >> 1) - 10'(p1));
    assign first_next[l].half_q = 9'(((10'(q2) + 10'(q0) + 10'd1) >> 1) - 10'(q1));
    assign first_next[l].sample = line[l][6:1];

  end

  always_ff @(posedge first_clk) begin
    first <= first_next;
    segment <= segment_next;
  end

  // Second stage: decisions
  // Each compare is a sum less its threshold, so one carry-save tree and a sign bit decide it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] d_margin;
  logic [12:0] dp_margin;
  logic [12:0] dq_margin;
  logic [12:0] dpq0_margin;
  logic [12:0] dpq3_margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        filter_on;
  logic        strong_line0;
  logic        strong_line3;
  logic        extend_p;
  logic        extend_q;
  logic        use_strong;
  logic        use_normal;
  logic        strong_p;
  logic        strong_q;
  logic        normal_p;
  logic        normal_q;

  assign d_margin = 13'(segment.dp0) + 13'(segment.dq0) + 13'(segment.dp3) + 13'(segment.dq3) - 13'(segment.beta);
  assign dp_margin = 13'(segment.dp0) + 13'(segment.dp3) - 13'(segment.side_threshold);
  assign dq_margin = 13'(segment.dq0) + 13'(segment.dq3) - 13'(segment.side_threshold);
  assign dpq0_margin = 13'({segment.dp0, 1'b0}) + 13'({segment.dq0, 1'b0}) - 13'(segment.beta >> 2);
  assign dpq3_margin = 13'({segment.dp3, 1'b0}) + 13'({segment.dq3, 1'b0}) - 13'(segment.beta >> 2);

  assign filter_on = d_margin[12];
  assign strong_line0 = dpq0_margin[12]
                     && (segment.flat0 < 9'(segment.beta >> 3))
                     && (segment.step0 < 8'(segment.step_threshold));
  assign strong_line3 = dpq3_margin[12]
                     && (segment.flat3 < 9'(segment.beta >> 3))
                     && (segment.step3 < 8'(segment.step_threshold));
  assign extend_p = dp_margin[12];
  assign extend_q = dq_margin[12];

  assign use_strong = filter_on && strong_line0 && strong_line3;
  assign use_normal = filter_on && !(strong_line0 && strong_line3);
  assign strong_p = use_strong && !segment.no_p;
  assign strong_q = use_strong && !segment.no_q;
  assign normal_p = use_normal && !segment.no_p;
  assign normal_q = use_normal && !segment.no_q;

  // Second stage: strong clip and normal filter
  // p1 + clip3(-h, h, (half_p + delta) >> 1) takes one of three values: p1 - h, p1 + h, or
  // (2 p1 + half_p + delta) >> 1. All three and the two range tests are formed side by side.
  logic [3:0][5:0][7:0] strong_next;
  logic [3:0][5:0]      strong_write_next;
  logic [3:0][3:0][7:0] normal_next;
  logic [3:0][3:0]      normal_write_next;

  for (genvar l = 0; l < 4; l++) begin : line_second

    logic signed [11:0] delta;
    logic signed [11:0] limit;
    logic signed [11:0] half_p;
    logic signed [11:0] half_q;
    logic [7:0]         p1;
    logic [7:0]         p0;
    logic [7:0]         q0;
    logic [7:0]         q1;
    logic               small_p;
    logic               small_q;

    assign delta = 12'(signed'(first[l].delta));
    assign limit = 12'(segment.tc[4:1]);
    assign half_p = 12'(signed'(first[l].half_p));
    assign half_q = 12'(signed'(first[l].half_q));
    assign p1 = first[l].sample[1];
    assign p0 = first[l].sample[2];
    assign q0 = first[l].sample[3];
    assign q1 = first[l].sample[4];
    assign small_p = normal_p && first[l].delta_small;
    assign small_q = normal_q && first[l].delta_small;

    for (genvar k = 0; k < 6; k++) begin : strong_sample
      assign strong_next[l][k] = clip_tc(first[l].sample[k], segment.tc, first[l].strong_sum[k]);
      assign strong_write_next[l][k] = (k < 3) ? strong_p : strong_q;
    end

    logic signed [11:0] p1_sum;
    logic signed [11:0] q1_sum;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [11:0] p1_low;
    logic signed [11:0] p1_high;
    logic signed [11:0] q1_low;
    logic signed [11:0] q1_high;
    /* verilator lint_on UNUSEDSIGNAL */

    assign p1_sum = (signed'(12'({p1, 1'b0})) + half_p + delta) >>> 1;
    assign q1_sum = (signed'(12'({q1, 1'b0})) + half_q - delta) >>> 1;
    assign p1_low = half_p + delta + 12'({limit, 1'b0});
    assign p1_high = half_p + delta - 12'({limit, 1'b0}) - 12'sd2;
    assign q1_low = half_q - delta + 12'({limit, 1'b0});
    assign q1_high = half_q - delta - 12'({limit, 1'b0}) - 12'sd2;

    assign normal_next[l][0] = p1_low[11]   ? clip1(12'(p1) - limit)
                             : !p1_high[11] ? clip1(12'(p1) + limit)
                             : clip1(p1_sum);
    assign normal_next[l][1] = clip1(12'(p0) + delta);
    assign normal_next[l][2] = clip1(12'(q0) - delta);
    assign normal_next[l][3] = q1_low[11]   ? clip1(12'(q1) - limit)
                             : !q1_high[11] ? clip1(12'(q1) + limit)
                             : clip1(q1_sum);

    assign normal_write_next[l][0] = small_p && extend_p;
    assign normal_write_next[l][1] = small_p;
    assign normal_write_next[l][2] = small_q;
    assign normal_write_next[l][3] = small_q && extend_q;

  end

  always_ff @(posedge second_clk) begin
    strong_out <= strong_next;
    strong_write <= strong_write_next;
    normal_out <= normal_next;
    normal_write <= normal_write_next;
  end

endmodule
