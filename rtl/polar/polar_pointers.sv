// Lazy-copy pointer tables of the LLR and partial-sum memories.
module polar_pointers (
  input  logic        clk,
  input  logic        rst,
  input  logic        init,

  // UPDATES
  input  logic        land_next,
  input  logic [31:0] select_next,     // slot k takes candidate select[4k+3:4k]
  input  logic        llr_own,         // every slot now owns its LLRs of llr_own_stage
  input  logic [2:0]  llr_own_stage,   // stage minus 4
  input  logic        psum_own,
  input  logic [2:0]  psum_own_stage,

  // CROSSBAR SELECTS
  input  logic [11:0] llr_stages,      // four possible stages of the next read's data
  input  logic [1:0]  llr_choice,      // which of them the read takes
  output logic [95:0] llr_select,      // copy j of slot k in bits 24j+3k+2:24j+3k
  input  logic [2:0]  psum_stage,      // stage of the partial-sum read in this cycle
  output logic [23:0] psum_select
);

  logic [2:0] llr_table  [8][6];
  logic [2:0] psum_table [8][6];

  // ROW CONTROL
  // Each row of each table keeps its own copy of the landing select and of the clear. The tables
  // clear one cycle after reset or the start of a block, long before the first read.
  logic [7:0]      clear;
  logic [7:0]      land;
  logic [7:0][2:0] parent;
  logic [7:0]      psum_clear;
  logic [7:0]      psum_land;
  logic [7:0][2:0] psum_parent;

  for (genvar k = 0; k < 8; k++) begin : g_row
    (* keep *) always_ff @(posedge clk) begin
      clear[k]  <= rst || init;
      land[k]   <= land_next;
      parent[k] <= select_next[4*k + 1 +: 3];
    end

    (* keep *) always_ff @(posedge clk) begin
      psum_clear[k]  <= rst || init;
      psum_land[k]   <= land_next;
      psum_parent[k] <= select_next[4*k + 1 +: 3];
    end
  end

  // TABLES
  // llr_base and psum_base are the next table states without the ownership update of this cycle.
  // The update comes late from the sequencer, so it is applied to the tables here and to the
  // crossbar selects only after their registers.
  logic [2:0] llr_base [8][6];
  logic [2:0] llr_next [8][6];
  logic [2:0] psum_base [8][6];
  logic [2:0] psum_next [8][6];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < 6; s++) begin
        if (clear[k]) begin
          llr_base[k][s] = 3'(k);
        end else if (land[k]) begin
          llr_base[k][s] = llr_table[parent[k]][s];
        end else begin
          llr_base[k][s] = llr_table[k][s];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < 6; s++) begin
        if (llr_own && llr_own_stage == 3'(s)) begin
          llr_next[k][s] = 3'(k);
        end else begin
          llr_next[k][s] = llr_base[k][s];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < 6; s++) begin
        if (psum_clear[k]) begin
          psum_base[k][s] = 3'(k);
        end else if (psum_land[k]) begin
          psum_base[k][s] = psum_table[psum_parent[k]][s];
        end else begin
          psum_base[k][s] = psum_table[k][s];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < 6; s++) begin
        if (psum_own && psum_own_stage == 3'(s)) begin
          psum_next[k][s] = 3'(k);
        end else begin
          psum_next[k][s] = psum_base[k][s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    llr_table  <= llr_next;
    psum_table <= psum_next;
  end

  // LLR CROSSBAR SELECTS
  // The LLR crossbar select of a slot drives 128 multiplexer bits, so it is registered in four
  // copies, one per 32 bits of the slice. A slot selects itself where the read's stage is the one
  // that every slot takes over in this cycle, and otherwise its entry of llr_base at that stage.
  // The two parts are registered apart and joined after the registers: the late ownership update
  // then reaches four flops, not the 96 select flops through the table
  // (runs/rtl-pointer-select.rst).
  logic [2:0] base_option [8][4];
  logic [3:0] own_option;

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      own_option[o] = llr_own && (llr_own_stage == llr_stages[3*o +: 3]);
      for (int k = 0; k < 8; k++) begin
        base_option[k][o] = llr_base[k][llr_stages[3*o +: 3]];
      end
    end
  end

  logic [95:0] base_select;
  logic [3:0]  own_select;

  for (genvar j = 0; j < 4; j++) begin : g_copy
    (* keep *) always_ff @(posedge clk) begin
      own_select[j] <= own_option[llr_choice];
      for (int k = 0; k < 8; k++) begin
        base_select[24*j + 3*k +: 3] <= base_option[k][llr_choice];
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_slot
      assign llr_select[24*j + 3*k +: 3] = own_select[j] ? 3'(k) : base_select[24*j + 3*k +: 3];
    end
  end

  // PARTIAL-SUM CROSSBAR SELECTS
  // Registered in the cycle of the read from the next table state, split like the LLR selects.
  logic [23:0] psum_base_select;
  logic        psum_own_select;

  always_ff @(posedge clk) begin
    psum_own_select <= psum_own && (psum_own_stage == psum_stage);
    for (int k = 0; k < 8; k++) begin
      psum_base_select[3*k +: 3] <= psum_base[k][psum_stage];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_psum_slot
    assign psum_select[3*k +: 3] = psum_own_select ? 3'(k) : psum_base_select[3*k +: 3];
  end

endmodule
