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
  // Inputs n and r-n see conjugate constants, so they enter as one sum and one difference. Radix 2 keeps
  // its second input in sum_a and radix 4 its third in sum_b.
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
        first_b_re  = in_operand[2][15:0];
        first_b_im  = in_operand[2][31:16];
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
  // The sum before rsu(., 14) is exact = 4096 e + 15582 x + 9630 y + 14189 z + 9159 w. The radix 5 cosines
  // 5063 and -13255 add up to -8192, so their two products become -4096 (sA + sB) in e and one product
  // 9159 (sA - sB) in w. Radix 2 and 4 outputs and every m = 0 output have e alone.
  logic signed [20:0] exact_re;
  logic signed [20:0] exact_im;
  logic signed [20:0] extra_1_re;
  logic signed [20:0] extra_1_im;
  logic signed [20:0] extra_2_re;
  logic signed [20:0] extra_2_im;
  logic signed [17:0] cos_diff_re;
  logic signed [17:0] cos_diff_im;
  logic signed [17:0] x_re;
  logic signed [17:0] x_im;
  logic signed [17:0] y_re;
  logic signed [17:0] y_im;
  logic signed [17:0] z_re;
  logic signed [17:0] z_im;
  logic signed [17:0] w_re;
  logic signed [17:0] w_im;

  assign cos_diff_re = 18'(sum_a_re) - 18'(sum_b_re);
  assign cos_diff_im = 18'(sum_a_im) - 18'(sum_b_im);

  always_comb begin
    extra_1_re = 21'sd0;
    extra_1_im = 21'sd0;
    extra_2_re = 21'sd0;
    extra_2_im = 21'sd0;
    x_re       = 18'sd0;
    x_im       = 18'sd0;
    y_re       = 18'sd0;
    y_im       = 18'sd0;
    z_re       = 18'sd0;
    z_im       = 18'sd0;
    w_re       = 18'sd0;
    w_im       = 18'sd0;
    case (radix)
      3'd2: begin
        extra_1_re = output_index[0] ? -(21'(sum_a_re) <<< 2) : 21'(sum_a_re) <<< 2;
        extra_1_im = output_index[0] ? -(21'(sum_a_im) <<< 2) : 21'(sum_a_im) <<< 2;
      end
      3'd3: begin
        if (output_index == 3'd0) begin
          extra_1_re = 21'(sum_a_re) <<< 2;
          extra_1_im = 21'(sum_a_im) <<< 2;
        end else begin
          extra_1_re = -(21'(sum_a_re) <<< 1);
          extra_1_im = -(21'(sum_a_im) <<< 1);
        end
        // j (a1 - a2) for m = 1, its negative for m = 2
        if (output_index == 3'd1) begin
          z_re = -18'(diff_a_im);
          z_im = 18'(diff_a_re);
        end else if (output_index == 3'd2) begin
          z_re = 18'(diff_a_im);
          z_im = -18'(diff_a_re);
        end
      end
      3'd4: begin
        extra_2_re = output_index[0] ? -(21'(sum_b_re) <<< 2) : 21'(sum_b_re) <<< 2;
        extra_2_im = output_index[0] ? -(21'(sum_b_im) <<< 2) : 21'(sum_b_im) <<< 2;
        case (output_index[1:0])
          2'd0: begin
            extra_1_re = 21'(sum_a_re) <<< 2;
            extra_1_im = 21'(sum_a_im) <<< 2;
          end
          2'd1: begin
            extra_1_re = -(21'(diff_a_im) <<< 2);
            extra_1_im = 21'(diff_a_re) <<< 2;
          end
          2'd2: begin
            extra_1_re = -(21'(sum_a_re) <<< 2);
            extra_1_im = -(21'(sum_a_im) <<< 2);
          end
          default: begin
            extra_1_re = 21'(diff_a_im) <<< 2;
            extra_1_im = -(21'(diff_a_re) <<< 2);
          end
        endcase
      end
      3'd5: begin
        if (output_index == 3'd0) begin
          extra_1_re = 21'(sum_a_re) <<< 2;
          extra_1_im = 21'(sum_a_im) <<< 2;
          extra_2_re = 21'(sum_b_re) <<< 2;
          extra_2_im = 21'(sum_b_im) <<< 2;
        end else begin
          extra_1_re = -21'(sum_a_re);
          extra_1_im = -21'(sum_a_im);
          extra_2_re = -21'(sum_b_re);
          extra_2_im = -21'(sum_b_im);
        end
        case (output_index)
          3'd1: begin
            w_re = cos_diff_re;
            w_im = cos_diff_im;
            x_re = -18'(diff_a_im);
            x_im = 18'(diff_a_re);
            y_re = -18'(diff_b_im);
            y_im = 18'(diff_b_re);
          end
          3'd2: begin
            w_re = -cos_diff_re;
            w_im = -cos_diff_im;
            x_re = 18'(diff_b_im);
            x_im = -18'(diff_b_re);
            y_re = -18'(diff_a_im);
            y_im = 18'(diff_a_re);
          end
          3'd3: begin
            w_re = -cos_diff_re;
            w_im = -cos_diff_im;
            x_re = -18'(diff_b_im);
            x_im = 18'(diff_b_re);
            y_re = 18'(diff_a_im);
            y_im = -18'(diff_a_re);
          end
          3'd4: begin
            w_re = cos_diff_re;
            w_im = cos_diff_im;
            x_re = 18'(diff_a_im);
            x_im = -18'(diff_a_re);
            y_re = 18'(diff_b_im);
            y_im = -18'(diff_b_re);
          end
          default: begin
          end
        endcase
      end
      default: begin
      end
    endcase
    exact_re = (21'(a0_re) <<< 2) + extra_1_re + extra_2_re;
    exact_im = (21'(a0_im) <<< 2) + extra_1_im + extra_2_im;
  end

  // STAGE 1
  logic               s1_valid;
  logic signed [20:0] s1_exact_re;
  logic signed [20:0] s1_exact_im;
  logic signed [17:0] s1_x_re;
  logic signed [17:0] s1_x_im;
  logic signed [17:0] s1_y_re;
  logic signed [17:0] s1_y_im;
  logic signed [17:0] s1_z_re;
  logic signed [17:0] s1_z_im;
  logic signed [17:0] s1_w_re;
  logic signed [17:0] s1_w_im;
  logic [1:0]         s1_scale;
  logic               s1_bypass;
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
    s1_exact_re <= exact_re;
    s1_exact_im <= exact_im;
    s1_x_re     <= x_re;
    s1_x_im     <= x_im;
    s1_y_re     <= y_re;
    s1_y_im     <= y_im;
    s1_z_re     <= z_re;
    s1_z_im     <= z_im;
    s1_w_re     <= w_re;
    s1_w_im     <= w_im;
    s1_bypass   <= (twiddle_index == 8'd0);
    s1_slot     <= slot[output_index];
    s1_lane     <= lane[output_index];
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
  // Shift-and-add forms of 15582, 9630, 14189 and 9159, one sum of partial products per component.
  logic signed [35:0] x_wide_re;
  logic signed [35:0] x_wide_im;
  logic signed [35:0] y_wide_re;
  logic signed [35:0] y_wide_im;
  logic signed [35:0] z_wide_re;
  logic signed [35:0] z_wide_im;
  logic signed [35:0] w_wide_re;
  logic signed [35:0] w_wide_im;
  logic               s2_valid;
  logic signed [20:0] s2_exact_re;
  logic signed [20:0] s2_exact_im;
  logic signed [35:0] s2_product_re;
  logic signed [35:0] s2_product_im;
  logic [1:0]         s2_scale;
  logic               s2_bypass;
  logic [2:0]         s2_slot;
  logic [2:0]         s2_lane;

  assign x_wide_re = 36'(s1_x_re);
  assign x_wide_im = 36'(s1_x_im);
  assign y_wide_re = 36'(s1_y_re);
  assign y_wide_im = 36'(s1_y_im);
  assign z_wide_re = 36'(s1_z_re);
  assign z_wide_im = 36'(s1_z_im);
  assign w_wide_re = 36'(s1_w_re);
  assign w_wide_im = 36'(s1_w_im);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_exact_re   <= s1_exact_re;
    s2_exact_im   <= s1_exact_im;
    s2_product_re <= (x_wide_re <<< 14) - (x_wide_re <<< 10) + (x_wide_re <<< 8) - (x_wide_re <<< 5) - (x_wide_re <<< 1)
                   + (y_wide_re <<< 13) + (y_wide_re <<< 11) - (y_wide_re <<< 9) - (y_wide_re <<< 7) + (y_wide_re <<< 5) - (y_wide_re <<< 1)
                   + (z_wide_re <<< 14) - (z_wide_re <<< 11) - (z_wide_re <<< 7) - (z_wide_re <<< 4) - (z_wide_re <<< 2) + z_wide_re
                   + (w_wide_re <<< 13) + (w_wide_re <<< 10) - (w_wide_re <<< 6) + (w_wide_re <<< 3) - w_wide_re;
    s2_product_im <= (x_wide_im <<< 14) - (x_wide_im <<< 10) + (x_wide_im <<< 8) - (x_wide_im <<< 5) - (x_wide_im <<< 1)
                   + (y_wide_im <<< 13) + (y_wide_im <<< 11) - (y_wide_im <<< 9) - (y_wide_im <<< 7) + (y_wide_im <<< 5) - (y_wide_im <<< 1)
                   + (z_wide_im <<< 14) - (z_wide_im <<< 11) - (z_wide_im <<< 7) - (z_wide_im <<< 4) - (z_wide_im <<< 2) + z_wide_im
                   + (w_wide_im <<< 13) + (w_wide_im <<< 10) - (w_wide_im <<< 6) + (w_wide_im <<< 3) - w_wide_im;
    s2_scale      <= s1_scale;
    s2_bypass     <= s1_bypass;
    s2_slot       <= s1_slot;
    s2_lane       <= s1_lane;
  end

  // STAGE 3: BUTTERFLY SUM, rsu(., 14)
  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;
  logic               s3_valid;
  logic signed [18:0] s3_b_re;
  logic signed [18:0] s3_b_im;
  logic [1:0]         s3_scale;
  logic               s3_bypass;
  logic [2:0]         s3_slot;
  logic [2:0]         s3_lane;

  assign sum_re = (36'(s2_exact_re) <<< 12) + s2_product_re + 36'sd8192;
  assign sum_im = (36'(s2_exact_im) <<< 12) + s2_product_im + 36'sd8192;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_b_re   <= sum_re[32:14];
    s3_b_im   <= sum_im[32:14];
    s3_scale  <= s2_scale;
    s3_bypass <= s2_bypass;
    s3_slot   <= s2_slot;
    s3_lane   <= s2_lane;
  end

  // STAGE 4: OPERANDS OF THE THREE-MULTIPLIER ROTATION
  // Only radix 2, 3 and 4 outputs are rotated, and their b fits 18 bits. A radix 5 stage is always the
  // last, where every twiddle is T(0) and the rotation is bypassed.
  logic               s4_valid;
  logic signed [18:0] s4_b_re;
  logic signed [18:0] s4_b_im;
  logic signed [18:0] s4_b_sum;
  logic [1:0]         s4_scale;
  logic               s4_bypass;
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
    s4_b_re   <= s3_b_re;
    s4_b_im   <= s3_b_im;
    s4_b_sum  <= 19'(signed'(s3_b_re[17:0])) + 19'(signed'(s3_b_im[17:0]));
    s4_scale  <= s3_scale;
    s4_bypass <= s3_bypass;
    s4_slot   <= s3_slot;
    s4_lane   <= s3_lane;
  end

  // STAGE 5: PARTIAL TWIDDLE PRODUCTS
  // Each product is split at bit 8 of the twiddle operand and summed in the next stage to meet the clock.
  // Twiddle sums and differences stay within plus or minus 23170, so 16 bits carry them.
  logic signed [7:0]  twiddle_re_high;
  logic signed [8:0]  twiddle_re_low;
  logic signed [7:0]  twiddle_sum_high;
  logic signed [8:0]  twiddle_sum_low;
  logic signed [7:0]  twiddle_diff_high;
  logic signed [8:0]  twiddle_diff_low;
  logic signed [17:0] b_re_short;
  logic signed [17:0] b_im_short;
  logic               s5_valid;
  logic signed [26:0] s5_common_high;
  logic signed [27:0] s5_common_low;
  logic signed [25:0] s5_re_high;
  logic signed [26:0] s5_re_low;
  logic signed [25:0] s5_im_high;
  logic signed [26:0] s5_im_low;
  logic signed [18:0] s5_b_re;
  logic signed [18:0] s5_b_im;
  logic [1:0]         s5_scale;
  logic               s5_bypass;
  logic [2:0]         s5_slot;
  logic [2:0]         s5_lane;

  always_comb begin
    twiddle_re_high   = twiddle_re[15:8];
    twiddle_re_low    = {1'b0, twiddle_re[7:0]};
    twiddle_sum_high  = twiddle_sum[15:8];
    twiddle_sum_low   = {1'b0, twiddle_sum[7:0]};
    twiddle_diff_high = twiddle_diff[15:8];
    twiddle_diff_low  = {1'b0, twiddle_diff[7:0]};
    b_re_short        = s4_b_re[17:0];
    b_im_short        = s4_b_im[17:0];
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
    s5_re_high     <= b_im_short * twiddle_sum_high;
    s5_re_low      <= b_im_short * twiddle_sum_low;
    s5_im_high     <= b_re_short * twiddle_diff_high;
    s5_im_low      <= b_re_short * twiddle_diff_low;
    s5_b_re        <= s4_b_re;
    s5_b_im        <= s4_b_im;
    s5_scale       <= s4_scale;
    s5_bypass      <= s4_bypass;
    s5_slot        <= s4_slot;
    s5_lane        <= s4_lane;
  end

  // STAGE 6: ROTATED VALUE WITH ITS ROUNDING TERM
  // t = b T(0) is exactly b times 16384, so a bypassed output takes that in place of the products. The
  // register keeps bits 15 and up of t + 2^(13 + s), and the rest of the shift follows.
  logic signed [34:0] common;
  logic signed [34:0] round_term;
  logic signed [34:0] rotated_re;
  logic signed [34:0] rotated_im;
  logic               s6_valid;
  logic signed [19:0] s6_rounded_re;
  logic signed [19:0] s6_rounded_im;
  logic [1:0]         s6_scale;
  logic [2:0]         s6_slot;
  logic [2:0]         s6_lane;

  always_comb begin
    common     = (35'(s5_common_high) <<< 8) + 35'(s5_common_low);
    round_term = 35'sd1 <<< (5'd13 + 5'(s5_scale));
    if (s5_bypass) begin
      rotated_re = (35'(s5_b_re) <<< 14) + round_term;
      rotated_im = (35'(s5_b_im) <<< 14) + round_term;
    end else begin
      rotated_re = common - (35'(s5_re_high) <<< 8) - 35'(s5_re_low) + round_term;
      rotated_im = common + (35'(s5_im_high) <<< 8) + 35'(s5_im_low) + round_term;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_rounded_re <= rotated_re[34:15];
    s6_rounded_im <= rotated_im[34:15];
    s6_scale      <= s5_scale;
    s6_slot       <= s5_slot;
    s6_lane       <= s5_lane;
  end

  // STAGE 7: REST OF THE SHIFT AND SATURATION
  logic signed [19:0] shifted_re;
  logic signed [19:0] shifted_im;
  logic signed [15:0] clipped_re;
  logic signed [15:0] clipped_im;

  always_comb begin
    shifted_re = s6_rounded_re >>> (s6_scale - 2'd1);
    shifted_im = s6_rounded_im >>> (s6_scale - 2'd1);
    if (shifted_re > 20'sd32767) begin
      clipped_re = 16'sd32767;
    end else if (shifted_re < -20'sd32767) begin
      clipped_re = -16'sd32767;
    end else begin
      clipped_re = shifted_re[15:0];
    end
    if (shifted_im > 20'sd32767) begin
      clipped_im = 16'sd32767;
    end else if (shifted_im < -20'sd32767) begin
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
