// Eight-by-eight path crossbar, one slice per output chosen by a 3-bit select.
module polar_xbar #(
  parameter int WIDTH  = 128,
  parameter int CHUNKS = 1       // parts of a slice, each with its own copy of the selects
) (
  input  logic [8*WIDTH-1:0]    in_slices,
  input  logic [24*CHUNKS-1:0]  select,      // copy j of output k in bits 24j+3k+2:24j+3k
  output logic [8*WIDTH-1:0]    out_slices
);

  localparam int PART = WIDTH / CHUNKS;

  for (genvar k = 0; k < 8; k++) begin : g_out
    for (genvar j = 0; j < CHUNKS; j++) begin : g_chunk
      logic [2:0] source;

      assign source = select[24*j + 3*k +: 3];
      assign out_slices[WIDTH*k + PART*j +: PART] = in_slices[WIDTH*source + PART*j +: PART];
    end
  end

endmodule
