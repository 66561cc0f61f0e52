// Radix 2, 3, 4 and 5 butterfly with twiddle rotation, one output a cycle.
module deprecoder_butterfly (
  input  logic                clk,
  input  logic                rst,

  input  logic [5:0]          quarter,
  input  logic [7:0]          rom_base,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [4:0][31:0]    in_operand,       // {im, re}
  input  logic [4:0][2:0]     in_slot,
  input  logic [4:0][2:0]     in_lane,
  input  logic [2:0]          in_radix,
  input  logic [7:0]          in_twiddle_step,

  output logic                out_valid,
  output logic [31:0]         out_sample,
  output logic [2:0]          out_slot,
  output logic [2:0]          out_lane
);

  // CONSTANT PRODUCTS
  // The radix 3 and 5 constants T(k M/r) are the same for every M, so they are fixed shift-add products.
  function automatic logic signed [35:0] times_cos_5_1(input logic signed [17:0] x);
    logic signed [35:0] w;
    w = 36'(x);
    return (w <<< 12) + (w <<< 10) - (w <<< 6) + (w <<< 3) - w;
  endfunction

  function automatic logic signed [35:0] times_cos_5_2(input logic signed [17:0] x);
    logic signed [35:0] w;
    w = 36'(x);
    return -(w <<< 14) + (w <<< 12) - (w <<< 10) + (w <<< 6) - (w <<< 3) + w;
  endfunction

  function automatic logic signed [35:0] times_sin_5_1(input logic signed [17:0] x);
    logic signed [35:0] w;
    w = 36'(x);
    return (w <<< 14) - (w <<< 10) + (w <<< 8) - (w <<< 5) - (w <<< 1);
  endfunction

  function automatic logic signed [35:0] times_sin_5_2(input logic signed [17:0] x);
    logic signed [35:0] w;
    w = 36'(x);
    return (w <<< 13) + (w <<< 11) - (w <<< 9) - (w <<< 7) + (w <<< 5) - (w <<< 1);
  endfunction

  function automatic logic signed [35:0] times_sin_3(input logic signed [17:0] x);
    logic signed [35:0] w;
    w = 36'(x);
    return (w <<< 14) - (w <<< 11) - (w <<< 7) - (w <<< 4) - (w <<< 2) + w;
  endfunction

  // OPERAND HOLD
  logic             held;
  logic [4:0][2:0]  slot;
  logic [4:0][2:0]  lane;
  logic [2:0]       radix;
  logic [7:0]       step;
  logic [2:0]       output_index;
  logic [7:0]       twiddle_index;
  logic             last_output;

  assign last_output = (output_index == radix - 3'd1);
  assign in_ready    = !held || last_output;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (in_valid && in_ready) begin
      held <= 1'b1;
    end else if (last_output) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      slot          <= in_slot;
      lane          <= in_lane;
      radix         <= in_radix;
      step          <= in_twiddle_step;
      output_index  <= 3'd0;
      twiddle_index <= 8'd0;
    end else if (held) begin
      output_index  <= output_index + 3'd1;
      twiddle_index <= twiddle_index + step;
    end
  end

  // PAIRS
  // Inputs n and r-n see conjugate constants, so each pair needs one sum and one difference. They are
  // formed as the operands are taken.
  logic signed [15:0] first_a_re;
  logic signed [15:0] first_a_im;
  logic signed [15:0] second_a_re;
  logic signed [15:0] second_a_im;
  logic signed [15:0] first_b_re;
  logic signed [15:0] first_b_im;
  logic signed [15:0] second_b_re;
  logic signed [15:0] second_b_im;

  always_comb begin
    first_a_re  = in_operand[1][15:0];
    first_a_im  = in_operand[1][31:16];
    second_a_re = 16'sd0;
    second_a_im = 16'sd0;
    first_b_re  = 16'sd0;
    first_b_im  = 16'sd0;
    second_b_re = 16'sd0;
    second_b_im = 16'sd0;
    case (in_radix)
      3'd3: begin
        second_a_re = in_operand[2][15:0];
        second_a_im = in_operand[2][31:16];
      end
      3'd4: begin
        second_a_re = in_operand[3][15:0];
        second_a_im = in_operand[3][31:16];
      end
      3'd5: begin
        second_a_re = in_operand[4][15:0];
        second_a_im = in_operand[4][31:16];
        first_b_re  = in_operand[2][15:0];
        first_b_im  = in_operand[2][31:16];
        second_b_re = in_operand[3][15:0];
        second_b_im = in_operand[3][31:16];
      end
      default: begin
      end
    endcase
  end

  logic signed [15:0] a0_re;
  logic signed [15:0] a0_im;
  logic signed [15:0] a1_re;
  logic signed [15:0] a1_im;
  logic signed [15:0] a2_re;
  logic signed [15:0] a2_im;
  logic signed [16:0] sum_a_re;
  logic signed [16:0] sum_a_im;
  logic signed [16:0] diff_a_re;
  logic signed [16:0] diff_a_im;
  logic signed [16:0] sum_b_re;
  logic signed [16:0] sum_b_im;
  logic signed [16:0] diff_b_re;
  logic signed [16:0] diff_b_im;

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      a0_re     <= in_operand[0][15:0];
      a0_im     <= in_operand[0][31:16];
      a1_re     <= in_operand[1][15:0];
      a1_im     <= in_operand[1][31:16];
      a2_re     <= in_operand[2][15:0];
      a2_im     <= in_operand[2][31:16];
      sum_a_re  <= 17'(first_a_re) + 17'(second_a_re);
      sum_a_im  <= 17'(first_a_im) + 17'(second_a_im);
      diff_a_re <= 17'(first_a_re) - 17'(second_a_re);
      diff_a_im <= 17'(first_a_im) - 17'(second_a_im);
      sum_b_re  <= 17'(first_b_re) + 17'(second_b_re);
      sum_b_im  <= 17'(first_b_im) + 17'(second_b_im);
      diff_b_re <= 17'(first_b_re) - 17'(second_b_re);
      diff_b_im <= 17'(first_b_im) - 17'(second_b_im);
    end
  end

  // EXACT PART AND PRODUCT OPERANDS
  // Radix 2 and 4 outputs and the m = 0 outputs need no product. The exact part is kept in units of 2^13
  // so that the radix 3 term -8192 (a1 + a2) joins it without a multiplier.
  logic signed [19:0] extra_1_re;
  logic signed [19:0] extra_1_im;
  logic signed [19:0] extra_2_re;
  logic signed [19:0] extra_2_im;
  logic signed [19:0] exact_re;
  logic signed [19:0] exact_im;
  logic signed [20:0] exact_13_re;
  logic signed [20:0] exact_13_im;
  logic signed [16:0] cos_1_re;
  logic signed [16:0] cos_1_im;
  logic signed [16:0] cos_2_re;
  logic signed [16:0] cos_2_im;
  logic signed [17:0] sin_1_re;
  logic signed [17:0] sin_1_im;
  logic signed [17:0] sin_2_re;
  logic signed [17:0] sin_2_im;
  logic signed [17:0] sin_3_re;
  logic signed [17:0] sin_3_im;
  logic               half_units;

  always_comb begin
    extra_1_re = 20'sd0;
    extra_1_im = 20'sd0;
    extra_2_re = 20'sd0;
    extra_2_im = 20'sd0;
    cos_1_re   = 17'sd0;
    cos_1_im   = 17'sd0;
    cos_2_re   = 17'sd0;
    cos_2_im   = 17'sd0;
    sin_1_re   = 18'sd0;
    sin_1_im   = 18'sd0;
    sin_2_re   = 18'sd0;
    sin_2_im   = 18'sd0;
    sin_3_re   = 18'sd0;
    sin_3_im   = 18'sd0;
    case (radix)
      3'd2: begin
        extra_1_re = output_index[0] ? -20'(a1_re) : 20'(a1_re);
        extra_1_im = output_index[0] ? -20'(a1_im) : 20'(a1_im);
      end
      3'd3: begin
        if (output_index == 3'd0) begin
          extra_2_re = 20'(sum_a_re);
          extra_2_im = 20'(sum_a_im);
        end else begin
          extra_1_re = 20'(a0_re);
          extra_1_im = 20'(a0_im);
          extra_2_re = -20'(sum_a_re);
          extra_2_im = -20'(sum_a_im);
        end
        // j (a1 - a2) for m = 1, its negative for m = 2
        if (output_index == 3'd1) begin
          sin_3_re = -18'(diff_a_im);
          sin_3_im = 18'(diff_a_re);
        end else if (output_index == 3'd2) begin
          sin_3_re = 18'(diff_a_im);
          sin_3_im = -18'(diff_a_re);
        end
      end
      3'd4: begin
        extra_1_re = output_index[0] ? -20'(a2_re) : 20'(a2_re);
        extra_1_im = output_index[0] ? -20'(a2_im) : 20'(a2_im);
        case (output_index[1:0])
          2'd0: begin
            extra_2_re = 20'(sum_a_re);
            extra_2_im = 20'(sum_a_im);
          end
          2'd1: begin
            extra_2_re = -20'(diff_a_im);
            extra_2_im = 20'(diff_a_re);
          end
          2'd2: begin
            extra_2_re = -20'(sum_a_re);
            extra_2_im = -20'(sum_a_im);
          end
          default: begin
            extra_2_re = 20'(diff_a_im);
            extra_2_im = -20'(diff_a_re);
          end
        endcase
      end
      3'd5: begin
        case (output_index)
          3'd1: begin
            cos_1_re = sum_a_re;
            cos_1_im = sum_a_im;
            cos_2_re = sum_b_re;
            cos_2_im = sum_b_im;
            sin_1_re = -18'(diff_a_im);
            sin_1_im = 18'(diff_a_re);
            sin_2_re = -18'(diff_b_im);
            sin_2_im = 18'(diff_b_re);
          end
          3'd2: begin
            cos_1_re = sum_b_re;
            cos_1_im = sum_b_im;
            cos_2_re = sum_a_re;
            cos_2_im = sum_a_im;
            sin_1_re = 18'(diff_b_im);
            sin_1_im = -18'(diff_b_re);
            sin_2_re = -18'(diff_a_im);
            sin_2_im = 18'(diff_a_re);
          end
          3'd3: begin
            cos_1_re = sum_b_re;
            cos_1_im = sum_b_im;
            cos_2_re = sum_a_re;
            cos_2_im = sum_a_im;
            sin_1_re = -18'(diff_b_im);
            sin_1_im = 18'(diff_b_re);
            sin_2_re = 18'(diff_a_im);
            sin_2_im = -18'(diff_a_re);
          end
          3'd4: begin
            cos_1_re = sum_a_re;
            cos_1_im = sum_a_im;
            cos_2_re = sum_b_re;
            cos_2_im = sum_b_im;
            sin_1_re = 18'(diff_a_im);
            sin_1_im = -18'(diff_a_re);
            sin_2_re = 18'(diff_b_im);
            sin_2_im = -18'(diff_b_re);
          end
          default: begin
            extra_1_re = 20'(sum_a_re);
            extra_1_im = 20'(sum_a_im);
            extra_2_re = 20'(sum_b_re);
            extra_2_im = 20'(sum_b_im);
          end
        endcase
      end
      default: begin
      end
    endcase
    exact_re = 20'(a0_re) + extra_1_re + extra_2_re;
    exact_im = 20'(a0_im) + extra_1_im + extra_2_im;
    half_units  = (radix == 3'd3) && (output_index != 3'd0);
    exact_13_re = half_units ? 21'(exact_re) : 21'(exact_re) <<< 1;
    exact_13_im = half_units ? 21'(exact_im) : 21'(exact_im) <<< 1;
  end

  // STAGE 1
  logic               s1_valid;
  logic signed [20:0] s1_exact_re;
  logic signed [20:0] s1_exact_im;
  logic signed [16:0] s1_cos_1_re;
  logic signed [16:0] s1_cos_1_im;
  logic signed [16:0] s1_cos_2_re;
  logic signed [16:0] s1_cos_2_im;
  logic signed [17:0] s1_sin_1_re;
  logic signed [17:0] s1_sin_1_im;
  logic signed [17:0] s1_sin_2_re;
  logic signed [17:0] s1_sin_2_im;
  logic signed [17:0] s1_sin_3_re;
  logic signed [17:0] s1_sin_3_im;
  logic [1:0]         s1_scale;
  logic [2:0]         s1_slot;
  logic [2:0]         s1_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= held;
    end
  end

  always_ff @(posedge clk) begin
    s1_exact_re      <= exact_13_re;
    s1_exact_im      <= exact_13_im;
    s1_cos_1_re      <= cos_1_re;
    s1_cos_1_im      <= cos_1_im;
    s1_cos_2_re      <= cos_2_re;
    s1_cos_2_im      <= cos_2_im;
    s1_sin_1_re      <= sin_1_re;
    s1_sin_1_im      <= sin_1_im;
    s1_sin_2_re      <= sin_2_re;
    s1_sin_2_im      <= sin_2_im;
    s1_sin_3_re      <= sin_3_re;
    s1_sin_3_im      <= sin_3_im;
    s1_slot          <= slot[output_index];
    s1_lane          <= lane[output_index];
    case (radix)
      3'd2: s1_scale <= 2'd1;
      3'd5: s1_scale <= 2'd3;
      default: s1_scale <= 2'd2;
    endcase
  end

  // TWIDDLE LOOKUP
  logic signed [15:0] twiddle_re;
  logic signed [16:0] twiddle_sum;
  logic signed [16:0] twiddle_diff;

  deprecoder_twiddle u_twiddle (
    .clk          (clk),
    .index        (twiddle_index),
    .quarter      (quarter),
    .rom_base     (rom_base),
    .twiddle_re   (twiddle_re),
    .twiddle_sum  (twiddle_sum),
    .twiddle_diff (twiddle_diff)
  );

  // STAGE 2: CONSTANT PRODUCTS
  logic               s2_valid;
  logic signed [20:0] s2_exact_re;
  logic signed [20:0] s2_exact_im;
  logic signed [35:0] s2_cos_re;
  logic signed [35:0] s2_cos_im;
  logic signed [35:0] s2_sin_re;
  logic signed [35:0] s2_sin_im;
  logic signed [35:0] s2_sin_3_re;
  logic signed [35:0] s2_sin_3_im;
  logic [1:0]         s2_scale;
  logic [2:0]         s2_slot;
  logic [2:0]         s2_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_exact_re <= s1_exact_re;
    s2_exact_im <= s1_exact_im;
    s2_cos_re   <= times_cos_5_1(18'(s1_cos_1_re)) + times_cos_5_2(18'(s1_cos_2_re));
    s2_cos_im   <= times_cos_5_1(18'(s1_cos_1_im)) + times_cos_5_2(18'(s1_cos_2_im));
    s2_sin_re   <= times_sin_5_1(s1_sin_1_re) + times_sin_5_2(s1_sin_2_re);
    s2_sin_im   <= times_sin_5_1(s1_sin_1_im) + times_sin_5_2(s1_sin_2_im);
    s2_sin_3_re <= times_sin_3(s1_sin_3_re);
    s2_sin_3_im <= times_sin_3(s1_sin_3_im);
    s2_scale    <= s1_scale;
    s2_slot     <= s1_slot;
    s2_lane     <= s1_lane;
  end

  // STAGE 3: BUTTERFLY SUM, rsu(., 14)
  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;
  logic               s3_valid;
  logic signed [19:0] s3_b_re;
  logic signed [19:0] s3_b_im;
  logic [1:0]         s3_scale;
  logic [2:0]         s3_slot;
  logic [2:0]         s3_lane;

  always_comb begin
    sum_re = (36'(s2_exact_re) <<< 13) + s2_cos_re + s2_sin_re + s2_sin_3_re + 36'sd8192;
    sum_im = (36'(s2_exact_im) <<< 13) + s2_cos_im + s2_sin_im + s2_sin_3_im + 36'sd8192;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_b_re  <= sum_re[33:14];
    s3_b_im  <= sum_im[33:14];
    s3_scale <= s2_scale;
    s3_slot  <= s2_slot;
    s3_lane  <= s2_lane;
  end

  // STAGE 4: OPERANDS OF THE THREE-MULTIPLIER ROTATION
  logic               s4_valid;
  logic signed [19:0] s4_b_re;
  logic signed [19:0] s4_b_im;
  logic signed [20:0] s4_b_sum;
  logic [1:0]         s4_scale;
  logic [2:0]         s4_slot;
  logic [2:0]         s4_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_b_re  <= s3_b_re;
    s4_b_im  <= s3_b_im;
    s4_b_sum <= 21'(s3_b_re) + 21'(s3_b_im);
    s4_scale <= s3_scale;
    s4_slot  <= s3_slot;
    s4_lane  <= s3_lane;
  end

  // STAGE 5: PARTIAL TWIDDLE PRODUCTS
  // Each product is split at bit 8 of the twiddle operand and summed in the next stage to meet the clock.
  logic signed [7:0]  twiddle_re_high;
  logic signed [8:0]  twiddle_re_low;
  logic signed [8:0]  twiddle_sum_high;
  logic signed [8:0]  twiddle_sum_low;
  logic signed [8:0]  twiddle_diff_high;
  logic signed [8:0]  twiddle_diff_low;
  logic               s5_valid;
  logic signed [29:0] s5_common_high;
  logic signed [29:0] s5_common_low;
  logic signed [29:0] s5_re_high;
  logic signed [29:0] s5_re_low;
  logic signed [29:0] s5_im_high;
  logic signed [29:0] s5_im_low;
  logic [1:0]         s5_scale;
  logic [2:0]         s5_slot;
  logic [2:0]         s5_lane;

  always_comb begin
    twiddle_re_high   = twiddle_re[15:8];
    twiddle_re_low    = {1'b0, twiddle_re[7:0]};
    twiddle_sum_high  = twiddle_sum[16:8];
    twiddle_sum_low   = {1'b0, twiddle_sum[7:0]};
    twiddle_diff_high = twiddle_diff[16:8];
    twiddle_diff_low  = {1'b0, twiddle_diff[7:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_common_high <= s4_b_sum * twiddle_re_high;
    s5_common_low  <= s4_b_sum * twiddle_re_low;
    s5_re_high     <= s4_b_im * twiddle_sum_high;
    s5_re_low      <= s4_b_im * twiddle_sum_low;
    s5_im_high     <= s4_b_re * twiddle_diff_high;
    s5_im_low      <= s4_b_re * twiddle_diff_low;
    s5_scale       <= s4_scale;
    s5_slot        <= s4_slot;
    s5_lane        <= s4_lane;
  end

  // STAGE 6: ROTATED VALUE
  logic signed [37:0] common;
  logic               s6_valid;
  logic signed [37:0] s6_product_re;
  logic signed [37:0] s6_product_im;
  logic [1:0]         s6_scale;
  logic [2:0]         s6_slot;
  logic [2:0]         s6_lane;

  assign common = (38'(s5_common_high) <<< 8) + 38'(s5_common_low);

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_product_re <= common - (38'(s5_re_high) <<< 8) - 38'(s5_re_low);
    s6_product_im <= common + (38'(s5_im_high) <<< 8) + 38'(s5_im_low);
    s6_scale      <= s5_scale;
    s6_slot       <= s5_slot;
    s6_lane       <= s5_lane;
  end

  // STAGE 7: rsu(., 14 + s) AND SATURATION
  logic signed [37:0] rounded_re;
  logic signed [37:0] rounded_im;
  logic signed [37:0] shifted_re;
  logic signed [37:0] shifted_im;
  logic signed [15:0] clipped_re;
  logic signed [15:0] clipped_im;
  logic [4:0]         shift_amount;

  always_comb begin
    shift_amount = 5'd14 + 5'(s6_scale);
    rounded_re   = s6_product_re + (38'sd1 <<< (shift_amount - 5'd1));
    rounded_im   = s6_product_im + (38'sd1 <<< (shift_amount - 5'd1));
    shifted_re   = rounded_re >>> shift_amount;
    shifted_im   = rounded_im >>> shift_amount;
    if (shifted_re > 38'sd32767) begin
      clipped_re = 16'sd32767;
    end else if (shifted_re < -38'sd32767) begin
      clipped_re = -16'sd32767;
    end else begin
      clipped_re = shifted_re[15:0];
    end
    if (shifted_im > 38'sd32767) begin
      clipped_im = 16'sd32767;
    end else if (shifted_im < -38'sd32767) begin
      clipped_im = -16'sd32767;
    end else begin
      clipped_im = shifted_im[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_sample <= {clipped_im, clipped_re};
    out_slot   <= s6_slot;
    out_lane   <= s6_lane;
  end

endmodule
