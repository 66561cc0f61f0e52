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
  logic [7:0]       twiddle_ahead;    // twiddle index of the next output of this butterfly
  logic             last_output;

  assign in_ready = !held || last_output;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (in_valid && in_ready) begin
      held <= 1'b1;
    end else if (last_output) begin
      held <= 1'b0;
    end
  end

  // The twiddle lookup takes one cycle more than the butterfly sum, so it starts from the index of the
  // next output. Output 0 of every butterfly has T(0), which the twiddle unit puts in place of its lookup,
  // so a new butterfly never has to reach the lookup in the cycle it is taken.
  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      slot          <= in_slot;
      lane          <= in_lane;
      radix         <= in_radix;
      step          <= in_twiddle_step;
      output_index  <= 3'd0;
      twiddle_ahead <= in_twiddle_step;
    end else if (held) begin
      output_index  <= output_index + 3'd1;
      twiddle_ahead <= twiddle_ahead + step;
    end
  end

  // The last output is known a cycle ahead, to keep the count compare off the take enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_output <= 1'b0;
    end else if (in_valid && in_ready) begin
      last_output <= 1'b0;
    end else if (held) begin
      last_output <= (output_index + 3'd2 == radix);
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
  // 9159 (sA - sB) in w. Radix 2 and 4 outputs and every m = 0 output have e alone. Nothing is negated
  // here: a negative term is inverted and its missing one (or, for a product operand, its missing
  // constant) is added in the sums. Index 0 is the real part and 1 the imaginary part, and the real part
  // of j v is -Im v.
  logic signed [15:0] a0_part [2];
  logic signed [16:0] sum_a_part [2];
  logic signed [16:0] diff_a_part [2];
  logic signed [16:0] sum_b_part [2];
  logic signed [16:0] diff_b_part [2];
  logic signed [17:0] cos_diff_part [2];
  logic signed [20:0] term_1 [2];
  logic signed [20:0] term_2 [2];
  logic               term_1_negate [2];
  logic               term_2_negate [2];
  logic signed [16:0] x_source [2];
  logic signed [16:0] y_source [2];
  logic signed [16:0] z_source [2];
  logic signed [17:0] w_source [2];
  logic               x_negate [2];
  logic               y_negate [2];
  logic               z_negate [2];
  logic               w_negate [2];
  logic signed [20:0] exact [2];
  logic signed [17:0] x_value [2];
  logic signed [17:0] y_value [2];
  logic signed [17:0] z_value [2];
  logic signed [17:0] w_value [2];
  logic               j_negate;

  assign a0_part[0]     = a0_re;
  assign a0_part[1]     = a0_im;
  assign sum_a_part[0]  = sum_a_re;
  assign sum_a_part[1]  = sum_a_im;
  assign diff_a_part[0] = diff_a_re;
  assign diff_a_part[1] = diff_a_im;
  assign sum_b_part[0]  = sum_b_re;
  assign sum_b_part[1]  = sum_b_im;
  assign diff_b_part[0] = diff_b_re;
  assign diff_b_part[1] = diff_b_im;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      j_negate         = (c == 0);
      cos_diff_part[c] = 18'(sum_a_part[c]) - 18'(sum_b_part[c]);
      term_1[c]        = 21'(sum_a_part[c]) <<< 2;
      term_2[c]        = 21'sd0;
      term_1_negate[c] = 1'b0;
      term_2_negate[c] = 1'b0;
      x_source[c]      = 17'sd0;
      y_source[c]      = 17'sd0;
      z_source[c]      = 17'sd0;
      w_source[c]      = 18'sd0;
      x_negate[c]      = 1'b0;
      y_negate[c]      = 1'b0;
      z_negate[c]      = 1'b0;
      w_negate[c]      = 1'b0;
      case (radix)
        3'd2: begin
          term_1_negate[c] = output_index[0];
        end
        3'd3: begin
          if (output_index != 3'd0) begin
            term_1[c]        = 21'(sum_a_part[c]) <<< 1;
            term_1_negate[c] = 1'b1;
            z_source[c]      = diff_a_part[1-c];
            z_negate[c]      = j_negate ^ (output_index == 3'd2);
          end
        end
        3'd4: begin
          term_2[c]        = 21'(sum_b_part[c]) <<< 2;
          term_2_negate[c] = output_index[0];
          term_1_negate[c] = output_index[1];
          if (output_index[0]) begin
            term_1[c]        = 21'(diff_a_part[1-c]) <<< 2;
            term_1_negate[c] = j_negate ^ output_index[1];
          end
        end
        3'd5: begin
          term_2[c] = 21'(sum_b_part[c]) <<< 2;
          if (output_index != 3'd0) begin
            term_1[c]        = 21'(sum_a_part[c]);
            term_2[c]        = 21'(sum_b_part[c]);
            term_1_negate[c] = 1'b1;
            term_2_negate[c] = 1'b1;
            w_source[c]      = cos_diff_part[c];
            w_negate[c]      = (output_index == 3'd2) || (output_index == 3'd3);
            if (output_index == 3'd1 || output_index == 3'd4) begin
              x_source[c] = diff_a_part[1-c];
              y_source[c] = diff_b_part[1-c];
              x_negate[c] = j_negate ^ (output_index == 3'd4);
              y_negate[c] = j_negate ^ (output_index == 3'd4);
            end else begin
              x_source[c] = diff_b_part[1-c];
              y_source[c] = diff_a_part[1-c];
              x_negate[c] = j_negate ^ (output_index == 3'd2);
              y_negate[c] = j_negate ^ (output_index == 3'd3);
            end
          end
        end
        default: begin
        end
      endcase
      exact[c]   = (21'(a0_part[c]) <<< 2) + (term_1[c] ^ {21{term_1_negate[c]}}) + 21'(term_1_negate[c])
                 + (term_2[c] ^ {21{term_2_negate[c]}}) + 21'(term_2_negate[c]);
      x_value[c] = 18'(x_source[c]) ^ {18{x_negate[c]}};
      y_value[c] = 18'(y_source[c]) ^ {18{y_negate[c]}};
      z_value[c] = 18'(z_source[c]) ^ {18{z_negate[c]}};
      w_value[c] = w_source[c] ^ {18{w_negate[c]}};
    end
  end

  // STAGE 1
  logic               s1_valid;
  logic signed [20:0] s1_exact [2];
  logic signed [17:0] s1_x [2];
  logic signed [17:0] s1_y [2];
  logic signed [17:0] s1_z [2];
  logic signed [17:0] s1_w [2];
  logic [3:0]         s1_negate [2];                // x, y, z, w
  logic [1:0]         s1_scale;
  logic               s1_radix_3;
  logic               s1_first;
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
    for (int c = 0; c < 2; c++) begin
      s1_exact[c]  <= exact[c];
      s1_x[c]      <= x_value[c];
      s1_y[c]      <= y_value[c];
      s1_z[c]      <= z_value[c];
      s1_w[c]      <= w_value[c];
      s1_negate[c] <= {w_negate[c], z_negate[c], y_negate[c], x_negate[c]};
    end
    s1_radix_3 <= (radix == 3'd3);
    s1_first   <= (output_index == 3'd0);
    s1_slot    <= slot[output_index];
    s1_lane    <= lane[output_index];
    case (radix)
      3'd2: s1_scale <= 2'd1;
      3'd5: s1_scale <= 2'd3;
      default: s1_scale <= 2'd2;
    endcase
  end

  // TWIDDLE LOOKUP
  logic [7:0] re_neg;
  logic [7:0] re_one;
  logic [7:0] re_two;
  logic [7:0] im_neg;
  logic [7:0] im_one;
  logic [7:0] im_two;

  deprecoder_twiddle u_twiddle (
    .clk      (clk),
    .index    (twiddle_ahead),
    .first    (s1_first),
    .quarter  (quarter),
    .rom_base (rom_base),
    .re_neg   (re_neg),
    .re_one   (re_one),
    .re_two   (re_two),
    .im_neg   (im_neg),
    .im_one   (im_one),
    .im_two   (im_two)
  );

  // STAGE 2: BUTTERFLY SUM, rsu(., 14)
  // 4096 e and the shift-and-add forms of 15582 x, 9630 y, 14189 z and 9159 w go into one sum of rows.
  // Each row is kept in offset binary (top bit inverted), so it needs no sign extension, and the offsets
  // join the rounding term in one constant. Radix 3 never uses x, y and w, so z takes over their rows at
  // shifts 14, 11, 7 and 0 and keeps only two of its own. The constant depends on which rows are negated.
  function automatic logic [33:0] row_offset(input int shift, input bit negated);
    return 34'(-(64'sd1 <<< (17 + shift)) + (negated ? (64'sd1 <<< shift) : 64'sd0));
  endfunction

  localparam logic [33:0] OFFSET_RADIX_5 =
      row_offset(14, 0) + row_offset(10, 1) + row_offset(8, 0) + row_offset(5, 1) + row_offset(1, 1)
    + row_offset(13, 0) + row_offset(11, 0) + row_offset(9, 1) + row_offset(7, 1) + row_offset(5, 0)
    + row_offset(1, 1) + row_offset(4, 1) + row_offset(2, 1) + row_offset(0, 1) + row_offset(13, 0)
    + row_offset(10, 0) + row_offset(6, 1) + row_offset(3, 0)
    - (34'd1 << 32) + 34'd8192;
  localparam logic [33:0] OFFSET_RADIX_3 = OFFSET_RADIX_5 - row_offset(11, 0) + row_offset(11, 1)
                                           - row_offset(0, 1) + row_offset(0, 0);

  function automatic logic [18:0] butterfly_sum(input logic [20:0] e, input logic [17:0] x,
                                                input logic [17:0] y, input logic [17:0] z,
                                                input logic [17:0] w, input logic [3:0] negate,
                                                input logic radix_3);
    logic [20:0] ue;
    logic [17:0] ux;
    logic [17:0] uy;
    logic [17:0] uz;
    logic [17:0] uw;
    logic [17:0] nx;
    logic [17:0] ny;
    logic [17:0] nz;
    logic [17:0] nw;
    logic [17:0] row_14;
    logic [17:0] row_11;
    logic [17:0] row_7;
    logic [17:0] row_0;
    logic [33:0] total;
    ue     = {~e[20], e[19:0]};
    ux     = {~x[17], x[16:0]};
    uy     = {~y[17], y[16:0]};
    uz     = {~z[17], z[16:0]};
    uw     = {~w[17], w[16:0]};
    nx     = ~ux;
    ny     = ~uy;
    nz     = ~uz;
    nw     = ~uw;
    row_14 = radix_3 ? uz : ux;
    row_11 = radix_3 ? nz : uy;
    row_7  = radix_3 ? nz : ny;
    row_0  = radix_3 ? uz : nw;
    total  = (34'(ue) << 12)
           + (34'(row_14) << 14) + (34'(nx) << 10) + (34'(ux) << 8) + (34'(nx) << 5) + (34'(nx) << 1)
           + (34'(uy) << 13) + (34'(row_11) << 11) + (34'(ny) << 9) + (34'(row_7) << 7) + (34'(uy) << 5)
           + (34'(ny) << 1) + (34'(nz) << 4) + (34'(nz) << 2) + 34'(row_0)
           + (34'(uw) << 13) + (34'(uw) << 10) + (34'(nw) << 6) + (34'(uw) << 3)
           + (negate[0] ? 34'd15582 : 34'd0) + (negate[1] ? 34'd9630 : 34'd0)
           + (negate[2] ? 34'd14189 : 34'd0) + (negate[3] ? 34'd9159 : 34'd0)
           + (radix_3 ? OFFSET_RADIX_3 : OFFSET_RADIX_5);
    return total[32:14];
  endfunction

  logic               s2_valid;
  logic signed [18:0] s2_b_re;
  logic signed [18:0] s2_b_im;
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
    s2_b_re  <= butterfly_sum(s1_exact[0], s1_x[0], s1_y[0], s1_z[0], s1_w[0], s1_negate[0], s1_radix_3);
    s2_b_im  <= butterfly_sum(s1_exact[1], s1_x[1], s1_y[1], s1_z[1], s1_w[1], s1_negate[1], s1_radix_3);
    s2_scale <= s1_scale;
    s2_slot  <= s1_slot;
    s2_lane  <= s1_lane;
  end

  // STAGE 3: ROTATED VALUE WITH ITS ROUNDING TERM
  // Each of the four real products takes eight Booth rows, again in offset binary. The register keeps bits
  // 15 and up of t + 2^(13 + s), and the rest of the shift follows.
  function automatic logic [34:0] booth_rows(input logic signed [18:0] b, input logic [7:0] neg,
                                             input logic [7:0] one, input logic [7:0] two);
    logic [34:0] total;
    logic [19:0] selected;
    logic [19:0] row;
    total = 35'd0;
    for (int k = 0; k < 8; k++) begin
      selected = one[k] ? 20'(b) : (two[k] ? {b, 1'b0} : 20'd0);
      row      = selected ^ {20{neg[k]}};
      total    = total + (35'({~row[19], row[18:0]}) << (2 * k)) + (35'(neg[k]) << (2 * k));
    end
    return total;
  endfunction

  localparam logic [34:0] ROW_OFFSETS = 35'(-(64'sd2 * (64'sd1 <<< 19) * 64'sd21845));

  logic [7:0]         minus_im_neg;
  logic [34:0]        round_term;
  logic [34:0]        rotated_re;
  logic [34:0]        rotated_im;
  logic               s3_valid;
  logic signed [19:0] s3_rounded_re;
  logic signed [19:0] s3_rounded_im;
  logic [1:0]         s3_scale;
  logic [2:0]         s3_slot;
  logic [2:0]         s3_lane;

  always_comb begin
    minus_im_neg = (im_one | im_two) & ~im_neg;
    round_term   = ROW_OFFSETS + (35'd1 << (5'd13 + 5'(s2_scale)));
    rotated_re   = booth_rows(s2_b_re, re_neg, re_one, re_two) + booth_rows(s2_b_im, minus_im_neg, im_one, im_two)
                 + round_term;
    rotated_im   = booth_rows(s2_b_re, im_neg, im_one, im_two) + booth_rows(s2_b_im, re_neg, re_one, re_two)
                 + round_term;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_rounded_re <= rotated_re[34:15];
    s3_rounded_im <= rotated_im[34:15];
    s3_scale      <= s2_scale;
    s3_slot       <= s2_slot;
    s3_lane       <= s2_lane;
  end

  // STAGE 4: REST OF THE SHIFT AND SATURATION
  logic signed [19:0] shifted_re;
  logic signed [19:0] shifted_im;
  logic signed [15:0] clipped_re;
  logic signed [15:0] clipped_im;

  always_comb begin
    shifted_re = s3_rounded_re >>> (s3_scale - 2'd1);
    shifted_im = s3_rounded_im >>> (s3_scale - 2'd1);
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
      out_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_sample <= {clipped_im, clipped_re};
    out_slot   <= s3_slot;
    out_lane   <= s3_lane;
  end

endmodule
