// Twiddle factor T(k) from the eighth-wave table as radix-4 Booth digits, three cycles after k.
module deprecoder_twiddle (
  input  logic            clk,

  input  logic [7:0]      index,
  input  logic [5:0]      quarter,
  input  logic [7:0]      rom_base,

  // {neg, one, two}: digit k is (one or two) times 4^k, negated when neg is set
  output logic [2:0][7:0] digits_re_of_re,    // Re T for the product with Re b
  output logic [2:0][7:0] digits_re_of_im,    // Re T for the product with Im b
  output logic [2:0][7:0] digits_im,
  output logic [2:0][7:0] digits_minus_im
);

  function automatic logic [23:0] booth_digits(input logic [15:0] value, input logic negate);
    logic [16:0] bits;
    logic [7:0]  neg;
    logic [7:0]  one;
    logic [7:0]  two;
    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      one[k] = bits[2*k+1] ^ bits[2*k];
      two[k] = (bits[2*k+2] ^ bits[2*k+1]) & ~one[k];
      neg[k] = (one[k] | two[k]) & (bits[2*k+2] ^ negate);
    end
    return {neg, one, two};
  endfunction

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

  // TABLE LOOKUP AND DIGITS
  // The quadrant only swaps the two table values and sets signs, and a Booth digit changes sign without a
  // carry, so the digits are formed straight from the table.
  logic [14:0] cos_value;
  logic [13:0] sin_value;
  logic        take_sin_re;
  logic        negate_re;
  logic        negate_im;
  logic [15:0] value_re;
  logic [15:0] value_im;

  deprecoder_twiddle_rom u_rom (
    .addr      (addr_b),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  always_comb begin
    take_sin_re = quadrant_b[0] ^ swap_b;
    negate_re   = quadrant_b[1] ^ quadrant_b[0];
    negate_im   = quadrant_b[1];
    value_re    = take_sin_re ? {2'b0, sin_value} : {1'b0, cos_value};
    value_im    = take_sin_re ? {1'b0, cos_value} : {2'b0, sin_value};
  end

  // Each product has its own copy of the digits, about 20 loads a bit, kept apart in synthesis.
  (* keep *)
  always_ff @(posedge clk) begin
    digits_re_of_re <= booth_digits(value_re, negate_re);
    digits_re_of_im <= booth_digits(value_re, negate_re);
    digits_im       <= booth_digits(value_im, negate_im);
    digits_minus_im <= booth_digits(value_im, !negate_im);
  end

endmodule
