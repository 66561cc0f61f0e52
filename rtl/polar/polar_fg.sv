// Min-sum f and saturating g on 8-bit LLRs.
module polar_fg (
  input  logic [7:0] a,
  input  logic [7:0] b,
  input  logic       g_select,  // 0 f, 1 g
  input  logic       u,         // partial sum for g
  output logic [7:0] y
);

  // SHARED SUMS
  // Inputs never take the code -128, so every sum and negation below fits its width.
  logic [8:0] sum;
  logic [8:0] difference;
  logic [7:0] minus_a;
  logic [7:0] minus_b;

  assign sum        = {b[7], b} + {a[7], a};
  assign difference = {b[7], b} - {a[7], a};
  assign minus_a    = -a;
  assign minus_b    = -b;

  // F
  // (b - a)(b + a) has the sign of |b| - |a|, so equal signs of the two sums mean that |a| is the
  // smaller magnitude. A tie gives the same result either way.
  logic       a_smaller;
  logic [7:0] f_out;

  assign a_smaller = (sum[8] == difference[8]);
  assign f_out     = a_smaller ? (b[7] ? minus_a : a) : (a[7] ? minus_b : b);

  // G
  logic [8:0] g_sum;
  logic       above;
  logic       below;
  logic [7:0] g_out;

  assign g_sum = u ? difference : sum;
  assign above = !g_sum[8] && g_sum[7];
  assign below = g_sum[8] && (!g_sum[7] || (g_sum[6:0] == 7'd0));

  always_comb begin
    if (above) begin
      g_out = 8'sd127;
    end else if (below) begin
      g_out = -8'sd127;
    end else begin
      g_out = g_sum[7:0];
    end
  end

  assign y = g_select ? g_out : f_out;

endmodule
