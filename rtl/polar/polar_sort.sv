// Survivor selection: ranks 16 candidates and keeps the best eight.
module polar_sort (
  input  logic [255:0] cand_metric,  // candidate c in bits 16c+15:16c
  input  logic [15:0]  cand_valid,
  output logic [31:0]  select,       // slot k takes candidate select[4k+3:4k]
  output logic [7:0]   select_valid
);

  // PAIRWISE ORDER
  // beats[c][d] is set when candidate d ranks ahead of candidate c. Each pair is compared once,
  // d < c ranking ahead on equal metrics.
  logic [15:0] beats [16];

  for (genvar c = 0; c < 16; c++) begin : g_row
    for (genvar d = 0; d < 16; d++) begin : g_col
      if (d < c) begin : g_lower
        logic lower_ahead;

        assign lower_ahead = (cand_metric[16*d +: 16] <= cand_metric[16*c +: 16]);
        assign beats[c][d] = cand_valid[d] && lower_ahead;
        assign beats[d][c] = cand_valid[c] && !lower_ahead;
      end else if (d == c) begin : g_self
        assign beats[c][d] = 1'b0;
      end
    end
  end

  // RANKS
  // Each rank is a balanced adder tree of its 15 order bits, not a chain.
  logic [3:0] rank [16];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      logic [1:0] pair [8];
      logic [2:0] quad [4];
      logic [3:0] half [2];
      for (int j = 0; j < 8; j++) begin
        pair[j] = 2'(beats[c][2*j]) + 2'(beats[c][2*j + 1]);
      end
      for (int j = 0; j < 4; j++) begin
        quad[j] = 3'(pair[2*j]) + 3'(pair[2*j + 1]);
      end
      for (int j = 0; j < 2; j++) begin
        half[j] = 4'(quad[2*j]) + 4'(quad[2*j + 1]);
      end
      rank[c] = half[0] + half[1];
    end
  end

  // SLOT SELECTS
  // The selects leave unregistered. Every unit that lands them keeps its own register copy.
  always_comb begin
    select       = '0;
    select_valid = '0;
    for (int k = 0; k < 8; k++) begin
      for (int c = 0; c < 16; c++) begin
        if (cand_valid[c] && rank[c] == 4'(k)) begin
          select[4*k +: 4] = select[4*k +: 4] | 4'(c);
          select_valid[k]  = 1'b1;
        end
      end
    end
  end

endmodule
