// Radix 2, 3, 4 and 5 butterfly with twiddle rotation, one output a cycle.
module deprecoder_butterfly (
  input  logic                clk,
  input  logic                rst,

  input  logic [5:0]          quarter,
  input  logic [7:0]          rom_base,

  input  logic [3:0]          in_valid,         // one copy per hold group
  output logic                in_ready,
  input  logic [4:0][31:0]    in_operand,       // {im, re}
  input  logic [4:0][2:0]     in_slot,
  input  logic [4:0][2:0]     in_lane,
  input  logic [3:0][2:0]     in_radix,         // one copy per hold group
  input  logic [7:0]          in_twiddle_step,

  output logic                out_valid,
  output logic [31:0]         out_sample,
  output logic [2:0]          out_slot,
  output logic [5:0][7:0]     out_select        // slot and lane one-hot, zero without an output
);

  // ADDERS
  // Sums are written as rows reduced by 3:2 compressors and one parallel-prefix carry-propagate add, because
  // the adders that synthesis infers from + are ripple chains. Rows are taken from the front of a queue and
  // the two results go to its back, which gives a Wallace tree and lets a row that arrives late go last.
  localparam int WIDTH = 36;

  function automatic logic [WIDTH-1:0] prefix_add(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic carry_in);
    logic [WIDTH-1:0] generate_bit;
    logic [WIDTH-1:0] propagate_bit;
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0] carry;
    int               low;
    generate_bit    = a & b;
    propagate_bit   = a ^ b;
    group_generate  = generate_bit;
    group_propagate = propagate_bit;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> level) & 1) == 1) begin
          low                = ((i >> level) << level) - 1;
          group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[low]);
          group_propagate[i] = group_propagate[i] & group_propagate[low];
        end
      end
    end
    carry[0] = carry_in;
    for (int i = 1; i < WIDTH; i++) begin
      carry[i] = group_generate[i-1] | (group_propagate[i-1] & carry_in);
    end
    return propagate_bit ^ carry;
  endfunction

  function automatic logic [2*WIDTH-1:0] compress_3(input logic [2:0][WIDTH-1:0] rows);
    return {((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1,
            rows[0] ^ rows[1] ^ rows[2]};
  endfunction

  function automatic logic [2*WIDTH-1:0] compress_17(input logic [16:0][WIDTH-1:0] rows);
    logic [46:0][WIDTH-1:0] queue;
    queue[16:0] = rows;
    for (int step = 0; step < 15; step++) begin
      queue[17 + 2*step] = queue[3*step] ^ queue[3*step + 1] ^ queue[3*step + 2];
      queue[18 + 2*step] = ((queue[3*step] & queue[3*step + 1]) | (queue[3*step] & queue[3*step + 2])
                           | (queue[3*step + 1] & queue[3*step + 2])) << 1;
    end
    return {queue[46], queue[45]};
  endfunction

  function automatic logic [2*WIDTH-1:0] compress_22(input logic [21:0][WIDTH-1:0] rows);
    logic [61:0][WIDTH-1:0] queue;
    queue[21:0] = rows;
    for (int step = 0; step < 20; step++) begin
      queue[22 + 2*step] = queue[3*step] ^ queue[3*step + 1] ^ queue[3*step + 2];
      queue[23 + 2*step] = ((queue[3*step] & queue[3*step + 1]) | (queue[3*step] & queue[3*step + 2])
                           | (queue[3*step + 1] & queue[3*step + 2])) << 1;
    end
    return {queue[61], queue[60]};
  endfunction

  // OPERAND HOLD
  // The hold and take registers are split in four groups, each with its own copy of held and last_output,
  // so that no enable net has more than about 70 loads. Every copy is a register of its own with keep, so
  // that synthesis does not merge them again.
  localparam int GROUPS = 4;

  logic [GROUPS-1:0] held;
  logic [GROUPS-1:0] last_output;
  logic [GROUPS-1:0] take;
  logic [4:0][2:0]   slot;
  logic [4:0][2:0]   lane;
  logic [2:0]        radix;
  logic [7:0]        step;
  logic [2:0]        output_index;
  logic [7:0]        twiddle_index;

  assign in_ready = !held[0] || last_output[0];

  // The last output is known a cycle ahead, to keep the count compare off the take enable.
  for (genvar g = 0; g < GROUPS; g++) begin : hold_group
    assign take[g] = in_valid[g] && (!held[g] || last_output[g]);

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        held[g] <= 1'b0;
      end else if (take[g]) begin
        held[g] <= 1'b1;
      end else if (last_output[g]) begin
        held[g] <= 1'b0;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        last_output[g] <= 1'b0;
      end else if (take[g]) begin
        last_output[g] <= 1'b0;
      end else if (held[g]) begin
        last_output[g] <= (output_index + 3'd2 == radix);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take[3]) begin
      slot <= in_slot;
      lane <= in_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (take[2]) begin
      radix         <= in_radix[2];
      step          <= in_twiddle_step;
      output_index  <= 3'd0;
      twiddle_index <= 8'd0;
    end else if (held[2]) begin
      output_index  <= output_index + 3'd1;
      twiddle_index <= twiddle_index + step;
    end
  end

  // PAIRS
  // Inputs n and r-n see conjugate constants, so they enter as one sum and one difference. Radix 2 keeps
  // its second input in sum_a and radix 4 its third in sum_b. The difference of the two sums, which the
  // radix 5 cosine product takes, follows a cycle later. Index 0 is the real part and 1 the imaginary part.
  logic [WIDTH-1:0] first_a [2];
  logic [WIDTH-1:0] second_a [2];
  logic [WIDTH-1:0] first_b [2];
  logic [WIDTH-1:0] second_b [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      first_a[c]  = WIDTH'(signed'(in_operand[1][16*c +: 16]));
      second_a[c] = '0;
      first_b[c]  = '0;
      second_b[c] = '0;
      case (in_radix[c])
        3'd3: second_a[c] = WIDTH'(signed'(in_operand[2][16*c +: 16]));
        3'd4: second_a[c] = WIDTH'(signed'(in_operand[3][16*c +: 16]));
        3'd5: second_a[c] = WIDTH'(signed'(in_operand[4][16*c +: 16]));
        default: begin
        end
      endcase
      case (in_radix[2 + c])
        3'd4: first_b[c] = WIDTH'(signed'(in_operand[2][16*c +: 16]));
        3'd5: begin
          first_b[c]  = WIDTH'(signed'(in_operand[2][16*c +: 16]));
          second_b[c] = WIDTH'(signed'(in_operand[3][16*c +: 16]));
        end
        default: begin
        end
      endcase
    end
  end

  logic signed [15:0] a0 [2];
  logic signed [16:0] sum_a [2];
  logic signed [16:0] diff_a [2];
  logic signed [16:0] sum_b [2];
  logic signed [16:0] diff_b [2];
  logic signed [17:0] cos_diff [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (take[c]) begin
        a0[c]     <= in_operand[0][16*c +: 16];
        sum_a[c]  <= 17'(prefix_add(first_a[c], second_a[c], 1'b0));
        diff_a[c] <= 17'(prefix_add(first_a[c], ~second_a[c], 1'b1));
      end
      if (take[2 + c]) begin
        sum_b[c]  <= 17'(prefix_add(first_b[c], second_b[c], 1'b0));
        diff_b[c] <= 17'(prefix_add(first_b[c], ~second_b[c], 1'b1));
      end
    end
  end

  // Output 0 never takes w, so the difference of the sums is formed in its cycle.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      cos_diff[c] <= 18'(prefix_add(WIDTH'(sum_a[c]), ~WIDTH'(sum_b[c]), 1'b1));
    end
  end

  // OPERAND SELECTION
  // The sum before rsu(., 14) is exact = 4096 e + 15582 x + 9630 y + 14189 z + 9159 w. The radix 5 cosines
  // 5063 and -13255 add up to -8192, so their two products become -4096 (sA + sB) in e and one product
  // 9159 (sA - sB) in w. Radix 2 and 4 outputs and every m = 0 output have e alone. Nothing is negated
  // here: a negative term is inverted and its missing one (or, for a product operand, its missing
  // constant) is added in the sums. The real part of j v is -Im v, written v' below.
  typedef struct packed {
    logic [3:0] term_1;         // sum_a << 2, sum_a << 1, diff_a' << 2, sum_a
    logic       term_1_negate;
    logic [1:0] term_2;         // sum_b << 2, sum_b
    logic       term_2_negate;
    logic [1:0] x;              // diff_a', diff_b'
    logic       x_negate;
    logic [1:0] y;              // diff_b', diff_a'
    logic       y_negate;
    logic       z;              // diff_a'
    logic       z_negate;
    logic       w;              // cos_diff
    logic       w_negate;
  } select_t;

  function automatic select_t decode(input logic [2:0] radix_in, input logic [2:0] m, input bit imaginary);
    select_t select;
    logic    j_negate;
    j_negate = !imaginary;
    select   = '0;
    select.term_1 = 4'b0001;
    case (radix_in)
      3'd2: begin
        select.term_1_negate = m[0];
      end
      3'd3: begin
        if (m != 3'd0) begin
          select.term_1        = 4'b0010;
          select.term_1_negate = 1'b1;
          select.z             = 1'b1;
          select.z_negate      = j_negate ^ (m == 3'd2);
        end
      end
      3'd4: begin
        select.term_2        = 2'b01;
        select.term_2_negate = m[0];
        select.term_1_negate = m[1];
        if (m[0]) begin
          select.term_1        = 4'b0100;
          select.term_1_negate = j_negate ^ m[1];
        end
      end
      3'd5: begin
        select.term_2 = 2'b01;
        if (m != 3'd0) begin
          select.term_1        = 4'b1000;
          select.term_2        = 2'b10;
          select.term_1_negate = 1'b1;
          select.term_2_negate = 1'b1;
          select.w             = 1'b1;
          select.w_negate      = (m == 3'd2) || (m == 3'd3);
          if (m == 3'd1 || m == 3'd4) begin
            select.x        = 2'b01;
            select.y        = 2'b01;
            select.x_negate = j_negate ^ (m == 3'd4);
            select.y_negate = j_negate ^ (m == 3'd4);
          end else begin
            select.x        = 2'b10;
            select.y        = 2'b10;
            select.x_negate = j_negate ^ (m == 3'd2);
            select.y_negate = j_negate ^ (m == 3'd3);
          end
        end
      end
      default: begin
      end
    endcase
    return select;
  endfunction

  // The selection of each output is decoded a cycle ahead, when its index is counted.
  select_t select [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (take[c]) begin
        select[c] <= decode(in_radix[c], 3'd0, c == 1);
      end else if (held[c]) begin
        select[c] <= decode(radix, output_index + 3'd1, c == 1);
      end
    end
  end

  logic [WIDTH-1:0]   term_1 [2];
  logic [WIDTH-1:0]   term_2 [2];
  logic [2*WIDTH-1:0] exact_rows [2];
  logic [17:0]        x_value [2];
  logic [17:0]        y_value [2];
  logic [17:0]        z_value [2];
  logic [17:0]        w_value [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      term_1[c]     = (WIDTH'(sum_a[c]) << 2 & {WIDTH{select[c].term_1[0]}})
                    | (WIDTH'(sum_a[c]) << 1 & {WIDTH{select[c].term_1[1]}})
                    | (WIDTH'(diff_a[1-c]) << 2 & {WIDTH{select[c].term_1[2]}})
                    | (WIDTH'(sum_a[c]) & {WIDTH{select[c].term_1[3]}});
      term_2[c]     = (WIDTH'(sum_b[c]) << 2 & {WIDTH{select[c].term_2[0]}})
                    | (WIDTH'(sum_b[c]) & {WIDTH{select[c].term_2[1]}});
      exact_rows[c] = compress_3({WIDTH'(a0[c]) << 2,
                                  term_1[c] ^ {WIDTH{select[c].term_1_negate}},
                                  term_2[c] ^ {WIDTH{select[c].term_2_negate}}});
      x_value[c]    = ((18'(diff_a[1-c]) & {18{select[c].x[0]}}) | (18'(diff_b[1-c]) & {18{select[c].x[1]}}))
                    ^ {18{select[c].x_negate}};
      y_value[c]    = ((18'(diff_b[1-c]) & {18{select[c].y[0]}}) | (18'(diff_a[1-c]) & {18{select[c].y[1]}}))
                    ^ {18{select[c].y_negate}};
      z_value[c]    = (18'(diff_a[1-c]) & {18{select[c].z}}) ^ {18{select[c].z_negate}};
      w_value[c]    = (cos_diff[c] & {18{select[c].w}}) ^ {18{select[c].w_negate}};
    end
  end

  // The offsets of the offset-binary rows below, the rounding term and the constants that negated product
  // operands miss form one constant row, chosen here. The ones that negated terms of e miss take the free
  // low bit of its carry row and a row of their own.
  function automatic logic [33:0] row_offset(input int shift, input bit negated);
    return 34'(-(64'sd1 <<< (17 + shift)) + (negated ? (64'sd1 <<< shift) : 64'sd0));
  endfunction

  localparam logic [33:0] OFFSET_RADIX_5 =
      row_offset(14, 0) + row_offset(10, 1) + row_offset(8, 0) + row_offset(5, 1) + row_offset(1, 1)
    + row_offset(13, 0) + row_offset(11, 0) + row_offset(9, 1) + row_offset(7, 1) + row_offset(5, 0)
    + row_offset(1, 1) + row_offset(4, 1) + row_offset(2, 1) + row_offset(0, 1) + row_offset(13, 0)
    + row_offset(10, 0) + row_offset(6, 1) + row_offset(3, 0)
    - (34'd2 << 32) + 34'd8192;
  localparam logic [33:0] OFFSET_RADIX_3 = OFFSET_RADIX_5 - row_offset(11, 0) + row_offset(11, 1)
                                           - row_offset(0, 1) + row_offset(0, 0);

  function automatic logic [33:0] sum_constant(input logic [4:0] key);
    return (key[0] ? 34'd15582 : 34'd0) + (key[1] ? 34'd9630 : 34'd0) + (key[2] ? 34'd14189 : 34'd0)
         + (key[3] ? 34'd9159 : 34'd0) + (key[4] ? OFFSET_RADIX_3 : OFFSET_RADIX_5);
  endfunction

  logic [33:0] sum_base [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      sum_base[c] = 34'd0;
      for (int key = 0; key < 32; key++) begin
        if ({radix == 3'd3, select[c].w_negate, select[c].z_negate, select[c].y_negate, select[c].x_negate}
            == 5'(key)) begin
          sum_base[c] = sum_constant(5'(key));
        end
      end
    end
  end

  // STAGE 1
  logic               s1_valid;
  logic [20:0]        s1_exact_sum [2];               // e in carry-save form
  logic [20:0]        s1_exact_carry [2];
  logic               s1_exact_one [2];               // the one that a negated term_1 misses
  logic [17:0]        s1_x [2];
  logic [17:0]        s1_y [2];
  logic [17:0]        s1_z [2];
  logic [17:0]        s1_w [2];
  logic [3:0]         s1_negate [2];                // x, y, z, w
  logic [1:0][3:0]    s1_radix_3;                   // one copy per component and shared row
  logic [33:0]        s1_base [2];
  logic [1:0]         s1_scale;
  logic [2:0]         s1_slot;
  logic [2:0]         s1_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= held[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      s1_exact_sum[c]   <= exact_rows[c][20:0];
      s1_exact_carry[c] <= exact_rows[c][WIDTH+20:WIDTH] | 21'(select[c].term_2_negate);
      s1_exact_one[c]   <= select[c].term_1_negate;
      s1_x[c]       <= x_value[c];
      s1_y[c]       <= y_value[c];
      s1_z[c]       <= z_value[c];
      s1_w[c]       <= w_value[c];
      s1_negate[c]  <= {select[c].w_negate, select[c].z_negate, select[c].y_negate, select[c].x_negate};
      s1_base[c]    <= sum_base[c];
    end
    s1_slot <= slot[output_index];
    s1_lane <= lane[output_index];
    case (radix)
      3'd2: s1_scale <= 2'd1;
      3'd5: s1_scale <= 2'd3;
      default: s1_scale <= 2'd2;
    endcase
  end

  for (genvar copy = 0; copy < 8; copy++) begin : radix_3_copy
    (* keep *)
    always_ff @(posedge clk) begin
      s1_radix_3[copy / 4][copy % 4] <= (radix == 3'd3);
    end
  end

  // STAGE 2: BUTTERFLY SUM IN CARRY-SAVE FORM
  // 4096 e and the shift-and-add forms of 15582 x, 9630 y, 14189 z and 9159 w are rows of one sum. Each row
  // is kept in offset binary (top bit inverted), so it needs no sign extension, and the offsets join the
  // rounding term in one constant. Read as signed values, the two rows of e add up to e plus a multiple of
  // 2^21, which moves the sum by a multiple of 2^33, above every bit that is kept. Radix 3 never uses x, y and w, so z takes over their rows at shifts 14,
  // 11, 7 and 0 and keeps only two of its own.
  logic [2*WIDTH-1:0] sum_rows [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [20:0] ue_sum;
      logic [20:0] ue_carry;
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
      ue_sum      = {~s1_exact_sum[c][20], s1_exact_sum[c][19:0]};
      ue_carry    = {~s1_exact_carry[c][20], s1_exact_carry[c][19:0]};
      ux          = {~s1_x[c][17], s1_x[c][16:0]};
      uy          = {~s1_y[c][17], s1_y[c][16:0]};
      uz          = {~s1_z[c][17], s1_z[c][16:0]};
      uw          = {~s1_w[c][17], s1_w[c][16:0]};
      nx          = ~ux;
      ny          = ~uy;
      nz          = ~uz;
      nw          = ~uw;
      row_14      = s1_radix_3[c][0] ? uz : ux;
      row_11      = s1_radix_3[c][1] ? nz : uy;
      row_7       = s1_radix_3[c][2] ? nz : ny;
      row_0       = s1_radix_3[c][3] ? uz : nw;
      sum_rows[c] = compress_22({
          WIDTH'(s1_base[c]),
          WIDTH'(ue_sum) << 12, WIDTH'(ue_carry) << 12, WIDTH'(s1_exact_one[c]) << 12,
          WIDTH'(row_14) << 14, WIDTH'(nx) << 10, WIDTH'(ux) << 8, WIDTH'(nx) << 5, WIDTH'(nx) << 1,
          WIDTH'(uy) << 13, WIDTH'(row_11) << 11, WIDTH'(ny) << 9, WIDTH'(row_7) << 7, WIDTH'(uy) << 5,
          WIDTH'(ny) << 1, WIDTH'(nz) << 4, WIDTH'(nz) << 2, WIDTH'(row_0),
          WIDTH'(uw) << 13, WIDTH'(uw) << 10, WIDTH'(nw) << 6, WIDTH'(uw) << 3});
    end
  end

  logic        s2_valid;
  logic [32:0] s2_sum [2];
  logic [32:0] s2_carry [2];
  logic [1:0]  s2_scale;
  logic [2:0]  s2_slot;
  logic [2:0]  s2_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      s2_sum[c]   <= sum_rows[c][32:0];
      s2_carry[c] <= sum_rows[c][WIDTH+32:WIDTH];
    end
    s2_scale <= s1_scale;
    s2_slot  <= s1_slot;
    s2_lane  <= s1_lane;
  end

  // STAGE 3: b = rsu(sum, 14)
  // Each part of b feeds two products, and each product has its own copy.
  logic [WIDTH-1:0]            sum_total [2];
  logic                        s3_valid;
  logic [1:0][1:0][18:0]       s3_b;                 // part, product
  logic [1:0]                  s3_scale;
  logic [2:0]                  s3_slot;
  logic [2:0]                  s3_lane;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      sum_total[c] = prefix_add(WIDTH'(s2_sum[c]), WIDTH'(s2_carry[c]), 1'b0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : b_copy
    (* keep *)
    always_ff @(posedge clk) begin
      s3_b[copy / 2][copy % 2] <= sum_total[copy / 2][32:14];
    end
  end

  always_ff @(posedge clk) begin
    s3_scale <= s2_scale;
    s3_slot  <= s2_slot;
    s3_lane  <= s2_lane;
  end

  // TWIDDLE LOOKUP
  logic [2:0][7:0] digits_re_of_re;    // neg, one, two
  logic [2:0][7:0] digits_re_of_im;
  logic [2:0][7:0] digits_im;
  logic [2:0][7:0] digits_minus_im;

  deprecoder_twiddle u_twiddle (
    .clk             (clk),
    .index           (twiddle_index),
    .quarter         (quarter),
    .rom_base        (rom_base),
    .digits_re_of_re (digits_re_of_re),
    .digits_re_of_im (digits_re_of_im),
    .digits_im       (digits_im),
    .digits_minus_im (digits_minus_im)
  );

  // STAGE 4: ROTATION IN CARRY-SAVE FORM
  // t = b T takes two products of eight Booth rows for each part, again in offset binary. The one that a
  // negated row misses goes into the empty low bits of the next row, and that of the top rows into the
  // constant with the offsets and the rounding term 2^(13 + s).
  localparam logic [34:0] ROW_OFFSETS = 35'(-(64'sd2 * (64'sd1 <<< 19) * 64'sd21845));

  function automatic logic [34:0] rotation_constant(input logic [3:0] key);
    return ROW_OFFSETS + (35'd1 << (5'd13 + 5'(key[3:2]))) + (35'(key[1]) << 14) + (35'(key[0]) << 14);
  endfunction

  function automatic logic [7:0][WIDTH-1:0] booth_rows(input logic [18:0] b, input logic [2:0][7:0] digits);
    logic [7:0][WIDTH-1:0] rows;
    logic [19:0]           selected;
    logic [19:0]           row;
    for (int k = 0; k < 8; k++) begin
      selected = (20'(signed'(b)) & {20{digits[1][k]}}) | ({b, 1'b0} & {20{digits[0][k]}});
      row      = selected ^ {20{digits[2][k]}};
      rows[k]  = WIDTH'({~row[19], row[18:0]}) << (2 * k);
      if (k > 0) begin
        rows[k][2*k - 2] = digits[2][k-1];
      end
    end
    return rows;
  endfunction

  logic [34:0]        rotation_base [2];
  logic [2*WIDTH-1:0] rotation_rows [2];
  logic [2:0][7:0]    digits_first [2];
  logic [2:0][7:0]    digits_second [2];

  always_comb begin
    digits_first[0]  = digits_re_of_re;
    digits_second[0] = digits_minus_im;
    digits_first[1]  = digits_im;
    digits_second[1] = digits_re_of_im;
    for (int c = 0; c < 2; c++) begin
      rotation_base[c] = 35'd0;
      for (int key = 4; key < 16; key++) begin
        if ({s3_scale, digits_first[c][2][7], digits_second[c][2][7]} == 4'(key)) begin
          rotation_base[c] = rotation_constant(4'(key));
        end
      end
      rotation_rows[c] = compress_17({WIDTH'(rotation_base[c]),
                                      booth_rows(s3_b[0][c], digits_first[c]),
                                      booth_rows(s3_b[1][c], digits_second[c])});
    end
  end

  logic        s4_valid;
  logic [34:0] s4_sum [2];
  logic [34:0] s4_carry [2];
  logic [1:0]  s4_scale [2];
  logic [2:0]  s4_slot;
  logic [2:0]  s4_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      s4_sum[c]   <= rotation_rows[c][34:0];
      s4_carry[c] <= rotation_rows[c][WIDTH+34:WIDTH];
      s4_scale[c] <= s3_scale;
    end
    s4_slot <= s3_slot;
    s4_lane <= s3_lane;
  end

  // STAGE 5: ADD, REST OF THE SHIFT AND SATURATION
  // Bits 19 to 15 of the shifted value all equal its sign unless it is out of range, and -32768 is clamped
  // as well to keep the saturation symmetric.
  logic [WIDTH-1:0]   rotated [2];
  logic signed [19:0] shifted [2];
  logic               in_range [2];
  logic [15:0]        clipped [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      rotated[c] = prefix_add(WIDTH'(s4_sum[c]), WIDTH'(s4_carry[c]), 1'b0);
      shifted[c] = signed'(rotated[c][34:15]) >>> (s4_scale[c] - 2'd1);
      in_range[c]  = (shifted[c][19:15] == {5{shifted[c][19]}}) && (shifted[c][15:0] != 16'h8000);
      clipped[c] = in_range[c] ? shifted[c][15:0] : {shifted[c][19], {15{!shifted[c][19]}}} | 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_sample <= {clipped[1], clipped[0]};
    out_slot   <= s4_slot;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 6; s++) begin
      for (int l = 0; l < 8; l++) begin
        if (rst) begin
          out_select[s][l] <= 1'b0;
        end else begin
          out_select[s][l] <= s4_valid && s4_slot == 3'(s) && s4_lane == 3'(l);
        end
      end
    end
  end

endmodule
