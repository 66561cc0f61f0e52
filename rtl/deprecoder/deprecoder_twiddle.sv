// Twiddle factor T(k) from the eighth-wave table, four cycles after k.
module deprecoder_twiddle (
  input  logic        clk,

  input  logic [7:0]  index,
  input  logic [5:0]  quarter,
  input  logic [7:0]  rom_base,

  output logic [15:0] twiddle_re,
  output logic [16:0] twiddle_sum,    // re + im
  output logic [16:0] twiddle_diff    // im - re
);

  logic [7:0]  quarter_1;
  logic [7:0]  quarter_2;
  logic [7:0]  quarter_3;
  logic [1:0]  quadrant;
  logic [7:0]  offset;

  // QUADRANT AND OFFSET
  always_comb begin
    quarter_1 = {2'd0, quarter};
    quarter_2 = {1'b0, quarter, 1'b0};
    quarter_3 = quarter_1 + quarter_2;
    if (index >= quarter_3) begin
      quadrant = 2'd3;
      offset   = index - quarter_3;
    end else if (index >= quarter_2) begin
      quadrant = 2'd2;
      offset   = index - quarter_2;
    end else if (index >= quarter_1) begin
      quadrant = 2'd1;
      offset   = index - quarter_1;
    end else begin
      quadrant = 2'd0;
      offset   = index;
    end
  end

  logic [1:0] quadrant_a;
  logic [5:0] offset_a;

  always_ff @(posedge clk) begin
    quadrant_a <= quadrant;
    offset_a   <= offset[5:0];
  end

  // OCTANT FOLD
  // Past M/8 the pair is read at M/4 - j with cosine and sine swapped.
  logic       fold;
  logic [5:0] entry;
  logic [1:0] quadrant_b;
  logic       swap_b;
  logic [7:0] addr_b;

  assign fold  = ({offset_a, 1'b0} > {1'b0, quarter});
  assign entry = fold ? quarter - offset_a : offset_a;

  always_ff @(posedge clk) begin
    quadrant_b <= quadrant_a;
    swap_b     <= fold;
    addr_b     <= rom_base + 8'(entry);
  end

  // TABLE LOOKUP
  logic [14:0] cos_value;
  logic [13:0] sin_value;
  logic [1:0]  quadrant_c;
  logic        swap_c;
  logic [14:0] cos_c;
  logic [13:0] sin_c;

  deprecoder_twiddle_rom u_rom (
    .addr      (addr_b),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  always_ff @(posedge clk) begin
    quadrant_c <= quadrant_b;
    swap_c     <= swap_b;
    cos_c      <= cos_value;
    sin_c      <= sin_value;
  end

  // ROTATION BY QUADRANT
  logic signed [16:0] cos_signed;
  logic signed [16:0] sin_signed;
  logic signed [16:0] rotated_re;
  logic signed [16:0] rotated_im;

  always_comb begin
    cos_signed = swap_c ? {3'b0, sin_c} : {2'b0, cos_c};
    sin_signed = swap_c ? {2'b0, cos_c} : {3'b0, sin_c};
    case (quadrant_c)
      2'd0: begin
        rotated_re = cos_signed;
        rotated_im = sin_signed;
      end
      2'd1: begin
        rotated_re = -sin_signed;
        rotated_im = cos_signed;
      end
      2'd2: begin
        rotated_re = -cos_signed;
        rotated_im = -sin_signed;
      end
      default: begin
        rotated_re = sin_signed;
        rotated_im = -cos_signed;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    twiddle_re   <= rotated_re[15:0];
    twiddle_sum  <= rotated_re + rotated_im;
    twiddle_diff <= rotated_im - rotated_re;
  end

endmodule
