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

  logic [9:0]   count;     // entries written so far
  logic [95:0]  collected;
  logic [31:0]  entry;
  logic         land;
  logic [31:0]  select;
  logic [7:0]   select_valid;

  always_ff @(posedge clk) begin
    land         <= land_next;
    select       <= select_next;
    select_valid <= select_valid_next;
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

  always_ff @(posedge clk) begin
    if (rst || init) begin
      count      <= '0;
      collected  <= '0;
      hist_we    <= 1'b0;
      hist_addr  <= '0;
      hist_wdata <= '0;
    end else begin
      hist_we <= 1'b0;
      if (land) begin
        count <= count + 10'd1;
        case (count[1:0])
          2'd0: collected[31:0]  <= entry;
          2'd1: collected[63:32] <= entry;
          2'd2: collected[95:64] <= entry;
          default: begin
            collected  <= '0;
            hist_we    <= 1'b1;
            hist_addr  <= count[9:2];
            hist_wdata <= {entry, collected};
          end
        endcase
      end else if (flush && count[1:0] != 2'd0) begin
        collected  <= '0;
        hist_we    <= 1'b1;
        hist_addr  <= count[9:2];
        hist_wdata <= {32'b0, collected};
      end
    end
  end

endmodule
