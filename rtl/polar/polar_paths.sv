// Path metrics, CRC and parity-check registers of the eight list slots.
module polar_paths (
  input  logic         clk,
  input  logic         rst,
  input  logic         init,
  input  logic         crc_long,           // 1 CRC-11, 0 CRC-6

  // LEAF STEPS
  input  logic [55:0]  leaf_magnitude,     // slot k in bits 7k+6:7k
  input  logic [7:0]   leaf_hard,
  input  logic         leaf_update,        // frozen or parity-check leaf
  input  logic         leaf_parity,
  input  logic         rate0_update_next,
  input  logic [87:0]  rate0_penalty,      // slot k in bits 11k+10:11k

  // SURVIVOR SELECTION
  output logic [127:0] penalized,          // metric plus leaf penalty of slot k in bits 16k+15:16k
  input  logic         land_next,
  input  logic [31:0]  select_next,
  input  logic [7:0]   select_valid_next,

  // STATE
  output logic [7:0]   parity_bit,         // bit to decide at a parity-check leaf
  output logic [127:0] metric,
  output logic [7:0]   crc_ok,
  output logic [7:0]   active
);

  logic [10:0] crc     [8];
  logic [4:0]  parity  [8];
  logic [4:0]  rotated [8];

  // Adds a penalty of up to 11 bits to a 16-bit metric, saturating at 65535. The low 11 bits are
  // added alone and their carry picks the incremented or the plain upper bits.
  function automatic logic [15:0] add_sat(input logic [15:0] value, input logic [10:0] penalty);
    logic [11:0] low;
    logic [4:0]  high_plus_one;
    logic        high_full;
    low           = {1'b0, value[10:0]} + {1'b0, penalty};
    high_plus_one = value[15:11] + 5'd1;
    high_full     = &value[15:11];
    if (!low[11]) begin
      return {value[15:11], low[10:0]};
    end else if (high_full) begin
      return 16'hFFFF;
    end else begin
      return {high_plus_one, low[10:0]};
    end
  endfunction

  // The same for a leaf penalty of up to 7 bits, split at bit 7.
  function automatic logic [15:0] add_leaf(input logic [15:0] value, input logic [6:0] penalty);
    logic [7:0] low;
    logic [8:0] high_plus_one;
    logic       high_full;
    low           = {1'b0, value[6:0]} + {1'b0, penalty};
    high_plus_one = value[15:7] + 9'd1;
    high_full     = &value[15:7];
    if (!low[7]) begin
      return {value[15:7], low[6:0]};
    end else if (high_full) begin
      return 16'hFFFF;
    end else begin
      return {high_plus_one, low[6:0]};
    end
  endfunction

  function automatic logic [10:0] crc_step(input logic [10:0] value, input logic bit_in, input logic long_poly);
    logic feedback;
    logic [10:0] shifted;
    if (long_poly) begin
      feedback = bit_in ^ value[10];
      shifted  = {value[9:0], 1'b0};
      return feedback ? (shifted ^ 11'h621) : shifted;
    end else begin
      feedback = bit_in ^ value[5];
      shifted  = {5'b0, value[4:0], 1'b0};
      return feedback ? (shifted ^ 11'h021) : shifted;
    end
  endfunction

  // SLOT CONTROL
  // Each slot registers its own copy of the landing controls and the clear, one cycle after the
  // decoder raises them, so that no control net spans all eight slots. A clear one cycle after
  // init is harmless, because no leaf is decided for many cycles after it.
  typedef struct packed {
    logic       clear;
    logic       land;
    logic [3:0] source;
    logic       valid;
    logic       rate0;
  } slot_control_t;

  slot_control_t [7:0] control;

  for (genvar k = 0; k < 8; k++) begin : g_control
    (* keep *) always_ff @(posedge clk) begin
      control[k].clear  <= rst || init;
      control[k].land   <= land_next;
      control[k].source <= select_next[4*k +: 4];
      control[k].valid  <= select_valid_next[k];
      control[k].rate0  <= rate0_update_next;
    end
  end

  // LEAF PENALTIES
  logic [15:0] metric_zero [8];  // metric after deciding 0 at this leaf
  logic [15:0] metric_one  [8];

  // One sum per slot. The hard decision only picks which bit value takes it, so it can come late.
  for (genvar k = 0; k < 8; k++) begin : g_slot
    assign penalized[16*k +: 16] = add_leaf(metric[16*k +: 16], leaf_magnitude[7*k +: 7]);
    assign metric_zero[k]        = leaf_hard[k] ? penalized[16*k +: 16] : metric[16*k +: 16];
    assign metric_one[k]         = leaf_hard[k] ? metric[16*k +: 16] : penalized[16*k +: 16];
    assign rotated[k]            = {parity[k][0], parity[k][4:1]};
    assign parity_bit[k]         = rotated[k][0];
    assign crc_ok[k]             = (crc[k] == '0);
  end

  // CANDIDATES
  // The candidate metrics are registered in every cycle, so that the decision of the information
  // leaf never drives their enables. Metrics, leaf LLRs and partial sums do not change from the
  // candidate cycle to the landing, so the landing sees the candidates of the leaf. polar_sort
  // orders the candidates from the same inputs in its own registers.
  logic [255:0] cand_land;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      cand_land[32*k +: 16]      <= metric_zero[k];
      cand_land[32*k + 16 +: 16] <= metric_one[k];
    end
  end

  // SLOT REGISTERS
  // A frozen or parity-check leaf takes the candidate sum of its decided bit.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] parent;
      logic       decided;
      parent  = control[k].source[3:1];
      decided = leaf_parity && parity_bit[k];
      if (control[k].clear) begin
        metric[16*k +: 16] <= '0;
        active[k]          <= (k == 0);
        crc[k]             <= '0;
        parity[k]          <= '0;
      end else if (control[k].land) begin
        metric[16*k +: 16] <= cand_land[16*control[k].source +: 16];
        crc[k]             <= crc_step(crc[parent], control[k].source[0], crc_long);
        parity[k]          <= rotated[parent] ^ {4'b0, control[k].source[0]};
        active[k]          <= control[k].valid;
      end else if (leaf_update) begin
        metric[16*k +: 16] <= decided ? metric_one[k] : metric_zero[k];
        parity[k]          <= rotated[k];
      end else if (control[k].rate0) begin
        metric[16*k +: 16] <= add_sat(metric[16*k +: 16], rate0_penalty[11*k +: 11]);
        parity[k]          <= rotated[k];
      end
    end
  end

endmodule
