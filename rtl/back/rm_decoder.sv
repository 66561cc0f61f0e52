// RM(32,K) decoder by one 32-point fast Hadamard transform per mask.
module rm_decoder (
  input  logic         clk,
  input  logic         rst,

  // ACCUMULATORS
  input  logic         acc_valid,
  output logic         acc_ready,
  input  logic [383:0] acc_data,     // accumulator i in bits 12i+11:12i
  input  logic [3:0]   acc_k,

  // RESULT
  output logic         rm_valid,
  input  logic         rm_ready,
  output logic [10:0]  rm_payload,   // a_n in bit n
  output logic [15:0]  rm_metric
);

  // BASIS SEQUENCES
  // Rows of 38.212 Table 5.3.3-1, column n of row i in bit n.
  localparam logic [10:0] BASIS [32] = '{
    11'b10000000011, 11'b11000000111, 11'b11101001001, 11'b10100001101,
    11'b10010001111, 11'b10111010011, 11'b11101010101, 11'b10110011001,
    11'b11010011011, 11'b11001011101, 11'b11011100101, 11'b10101100111,
    11'b11110101001, 11'b11010101011, 11'b10010110001, 11'b11011110011,
    11'b01001110111, 11'b00100111001, 11'b00011111011, 11'b00001100001,
    11'b10001000101, 11'b11000001011, 11'b10110010001, 11'b11100010111,
    11'b01111011111, 11'b10011100011, 11'b01100101101, 11'b01110101111,
    11'b00101110101, 11'b00111111101, 11'b11111111111, 11'b00000000001
  };

  function automatic int position_of_label(input int label);
    position_of_label = 0;
    for (int i = 0; i < 32; i++) begin
      if (int'(BASIS[i][5:1]) == label) begin
        position_of_label = i;
      end
    end
  endfunction

  function automatic logic [159:0] label_masks();
    for (int u = 0; u < 32; u++) begin
      label_masks[5*u +: 5] = BASIS[position_of_label(u)][10:6];
    end
  endfunction

  localparam logic [159:0] LABEL_MASKS = label_masks();

  function automatic logic [31:0] mask_signs(input logic [4:0] mask);
    for (int u = 0; u < 32; u++) begin
      mask_signs[u] = ^(mask & LABEL_MASKS[5*u +: 5]);
    end
  endfunction

  // JOB CONTROL
  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    DRAIN,
    DONE
  } state_e;

  state_e      state;
  logic [4:0]  mask;
  logic [4:0]  last_mask;
  logic [31:0] flip;               // sign of each label under the current mask
  logic        issue_last;
  logic [15:0] pair_enable;
  logic        search_valid;
  logic        search_last;

  assign issue_last = (state == ISSUE) && (mask == last_mask);
  assign acc_ready  = issue_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      mask        <= '0;
      last_mask   <= '0;
      flip        <= '0;
      pair_enable <= '0;
    end else begin
      case (state)
        IDLE: begin
          mask <= '0;
          flip <= '0;
          if (acc_valid) begin
            state     <= ISSUE;
            last_mask <= (acc_k > 4'd6) ? 5'((1 << (acc_k - 4'd6)) - 1) : 5'd0;
            for (int p = 0; p < 16; p++) begin
              pair_enable[p] <= (acc_k >= 4'd6) || (p < (1 << (acc_k - 4'd2)));
            end
          end
        end
        ISSUE: begin
          mask <= mask + 5'd1;
          flip <= mask_signs(mask + 5'd1);
          if (issue_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (search_valid && search_last) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (rm_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // MASK PIPELINE
  localparam int DEPTH = 9;

  logic [DEPTH-1:0] stage_valid;
  logic [DEPTH-1:0] stage_last;
  logic [4:0]       stage_mask [DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], state == ISSUE};
      stage_last  <= {stage_last[DEPTH-2:0], issue_last};
    end
  end

  always_ff @(posedge clk) begin
    stage_mask[0] <= mask;
    for (int s = 1; s < DEPTH; s++) begin
      stage_mask[s] <= stage_mask[s-1];
    end
  end

  // MASKED INPUT AND LABEL BIT 1
  // Each butterfly level combines labels that differ in one bit, and its sums grow by one bit.
  logic signed [11:0] x [32];
  logic signed [12:0] level1 [32];

  for (genvar u = 0; u < 32; u++) begin : g_input
    localparam int POSITION = position_of_label(u);
    assign x[u] = flip[u] ? -$signed(acc_data[12*POSITION +: 12]) : $signed(acc_data[12*POSITION +: 12]);
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 32; u++) begin
      if (u[1] == 1'b0) begin
        level1[u] <= 13'(x[u]) + 13'(x[u+2]);
      end else begin
        level1[u] <= 13'(x[u-2]) - 13'(x[u]);
      end
    end
  end

  // LABEL BIT 2
  logic signed [13:0] level2 [32];

  always_ff @(posedge clk) begin
    for (int u = 0; u < 32; u++) begin
      if (u[2] == 1'b0) begin
        level2[u] <= 14'(level1[u]) + 14'(level1[u+4]);
      end else begin
        level2[u] <= 14'(level1[u-4]) - 14'(level1[u]);
      end
    end
  end

  // LABEL BITS 3 AND 4
  logic signed [14:0] level3 [32];
  logic signed [15:0] level4 [32];

  always_comb begin
    for (int u = 0; u < 32; u++) begin
      if (u[3] == 1'b0) begin
        level3[u] = 15'(level2[u]) + 15'(level2[u+8]);
      end else begin
        level3[u] = 15'(level2[u-8]) - 15'(level2[u]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 32; u++) begin
      if (u[4] == 1'b0) begin
        level4[u] <= 16'(level3[u]) + 16'(level3[u+16]);
      end else begin
        level4[u] <= 16'(level3[u-16]) - 16'(level3[u]);
      end
    end
  end

  // LABEL BIT 0
  // With a = level4[2p] and b = level4[2p+1], F(2p) = a + b and F(2p+1) = a - b. Only the larger
  // is formed, |a| + |b|: the difference when a and b are nonzero with opposite signs, else the
  // sum, which also wins a tie. Either way its sign is that of a, or of b when a is 0.
  typedef struct packed {
    logic [15:0] magnitude;
    logic        negative;
    logic [4:0]  index;
  } candidate_t;

  logic signed [16:0] pair_value [16];
  logic [15:0]        pair_odd;
  logic [15:0]        pair_negative;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      pair_odd[p]      <= (level4[2*p][15] != level4[2*p+1][15]) && (level4[2*p] != 16'sd0) && (level4[2*p+1] != 16'sd0);
      pair_negative[p] <= (level4[2*p] != 16'sd0) ? level4[2*p][15] : level4[2*p+1][15];
      if (level4[2*p][15] != level4[2*p+1][15]) begin
        pair_value[p] <= 17'(level4[2*p]) - 17'(level4[2*p+1]);
      end else begin
        pair_value[p] <= 17'(level4[2*p]) + 17'(level4[2*p+1]);
      end
    end
  end

  // MAGNITUDE
  // |F| is at most 32 x 2047, so it fits 16 bits without saturation.
  candidate_t pair_best [16];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      pair_best[p].index <= {4'(p), pair_odd[p]};
      if (!pair_enable[p]) begin
        pair_best[p].magnitude <= '0;
        pair_best[p].negative  <= 1'b0;
      end else begin
        pair_best[p].magnitude <= pair_value[p][16] ? 16'(-pair_value[p]) : 16'(pair_value[p]);
        pair_best[p].negative  <= pair_negative[p];
      end
    end
  end

  // MAXIMUM OVER INDICES
  // Disabled pairs read 0 and sit above every enabled pair, so ties keep the lower index.
  candidate_t best8 [8];
  candidate_t best4 [4];
  candidate_t best2 [2];
  candidate_t best1;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      best8[j] <= (pair_best[2*j+1].magnitude > pair_best[2*j].magnitude) ? pair_best[2*j+1] : pair_best[2*j];
    end
    for (int j = 0; j < 4; j++) begin
      best4[j] <= (best8[2*j+1].magnitude > best8[2*j].magnitude) ? best8[2*j+1] : best8[2*j];
    end
    for (int j = 0; j < 2; j++) begin
      best2[j] <= (best4[2*j+1].magnitude > best4[2*j].magnitude) ? best4[2*j+1] : best4[2*j];
    end
    best1 <= (best2[1].magnitude > best2[0].magnitude) ? best2[1] : best2[0];
  end

  assign search_valid = stage_valid[DEPTH-1];
  assign search_last  = stage_last[DEPTH-1];

  // MAXIMUM OVER MASKS
  // Masks arrive in ascending order, so only a strictly larger value replaces the best.
  logic [15:0] best_magnitude;
  logic        best_negative;
  logic [4:0]  best_index;
  logic [4:0]  best_mask;
  logic        take;

  assign take = search_valid && ((stage_mask[DEPTH-1] == 5'd0) || (best1.magnitude > best_magnitude));

  always_ff @(posedge clk) begin
    if (rst) begin
      best_magnitude <= '0;
      best_negative  <= 1'b0;
      best_index     <= '0;
      best_mask      <= '0;
    end else begin
      if (take) begin
        best_magnitude <= best1.magnitude;
        best_negative  <= best1.negative;
        best_index     <= best1.index;
        best_mask      <= stage_mask[DEPTH-1];
      end
    end
  end

  // RESULT
  assign rm_valid   = (state == DONE);
  assign rm_payload = {best_mask, best_index, best_negative};
  assign rm_metric  = best_magnitude;

endmodule
