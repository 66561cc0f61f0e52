// Collects four survivor entries per history word and writes them out.
module polar_history (
  input  logic         clk,
  input  logic         rst,
  input  logic         init,
  input  logic         land_next,
  input  logic [31:0]  select_next,
  input  logic [7:0]   select_valid_next,
  input  logic         flush,
  output logic         hist_we,
  output logic [7:0]   hist_addr,
  output logic [127:0] hist_wdata
);

  logic [9:0]   count;       // entries written so far
  logic         land;
  logic [3:0]   land_entry;  // one copy per entry of the word
  logic [31:0]  select;
  logic [7:0]   select_valid;
  logic [31:0]  entry;

  always_ff @(posedge clk) begin
    land         <= land_next;
    select       <= select_next;
    select_valid <= select_valid_next;
  end

  for (genvar j = 0; j < 4; j++) begin : g_land
    (* keep *) always_ff @(posedge clk) begin
      land_entry[j] <= land_next;
    end
  end

  // Slot k stores its decided bit above its parent slot.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (select_valid[k]) begin
        entry[4*k +: 4] = {select[4*k], select[4*k + 1 +: 3]};
      end else begin
        entry[4*k +: 4] = 4'b0;
      end
    end
  end

  // WORD COLLECTION
  // The first entry of a word clears the other three, so a partial last word is written with
  // zeros above its entries. The write data are the collection registers themselves, which hold
  // for at least two cycles after the write is raised because landings are three cycles apart.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (land_entry[j] && (count[1:0] == 2'(j) || count[1:0] == 2'd0)) begin
        hist_wdata[32*j +: 32] <= (count[1:0] == 2'(j)) ? entry : 32'b0;
      end
    end
  end

  // WRITES
  always_ff @(posedge clk) begin
    if (rst || init) begin
      count     <= '0;
      hist_we   <= 1'b0;
      hist_addr <= '0;
    end else begin
      hist_we <= 1'b0;
      if (land) begin
        count <= count + 10'd1;
        if (count[1:0] == 2'd3) begin
          hist_we   <= 1'b1;
          hist_addr <= count[9:2];
        end
      end else if (flush && count[1:0] != 2'd0) begin
        hist_we   <= 1'b1;
        hist_addr <= count[9:2];
      end
    end
  end

endmodule
