// Unit testbench of the polar decoder against the reference model's slot results and history.
module tb_polar_decoder;
  import pucch_pkg::*;

  logic         clk;
  logic         rst;
  logic         blk_valid;
  logic         blk_ready;
  job_t         blk_job;
  logic         cb_rd_en;
  logic [4:0]   cb_rd_addr;
  logic [255:0] cb_rd_data;
  logic         cb_release;
  logic         hist_we;
  logic [7:0]   hist_addr;
  logic [127:0] hist_wdata;
  logic         pol_valid;
  logic         pol_ready;
  logic [127:0] pol_metric;
  logic [7:0]   pol_crc_ok;
  logic [7:0]   pol_active;
  logic         pol_block;
  logic         busy;

  logic [255:0] cb_mem   [32];
  logic [127:0] hist_mem [256];
  logic [127:0] hist_expect [256];

  polar_decoder #(
    .POLAR_PE (8)
  ) dut (
    .clk        (clk),
    .llr_clk    ({4{clk}}),
    .psum_clk   ({2{clk}}),
    .rst        (rst),
    .blk_valid  (blk_valid),
    .blk_ready  (blk_ready),
    .blk_job    (blk_job),
    .blk_index  (1'b0),
    .cb_rd_en   (cb_rd_en),
    .cb_rd_addr (cb_rd_addr),
    .cb_rd_data (cb_rd_data),
    .cb_release (cb_release),
    .hist_we    (hist_we),
    .hist_addr  (hist_addr),
    .hist_wdata (hist_wdata),
    .pol_valid  (pol_valid),
    .pol_ready  (pol_ready),
    .pol_metric (pol_metric),
    .pol_crc_ok (pol_crc_ok),
    .pol_active (pol_active),
    .pol_block  (pol_block),
    .busy       (busy)
  );

  // CLOCK
  // With +stall=P the unit clock is gated off in P percent of the cycles, as the pipeline
  // enable does in the block. Everything in this bench runs on the gated clock.
  logic free_clk;
  logic clock_enable;
  int   stall_percent;

  initial begin
    free_clk     = 1'b0;
    clock_enable = 1'b1;
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    forever begin
      #1 free_clk = ~free_clk;
      if (!free_clk) begin
        clock_enable = ($urandom_range(99) >= stall_percent);
      end
    end
  end

  assign clk = free_clk & clock_enable;

  // CHANNEL BUFFER AND HISTORY MODELS
  always_ff @(posedge clk) begin
    if (cb_rd_en) begin
      cb_rd_data <= cb_mem[cb_rd_addr];
    end else begin
      cb_rd_data <= 'x;
    end
    if (hist_we) begin
      hist_mem[hist_addr] <= hist_wdata;
    end
  end

  int cycle;
  int last_hist_cycle;

  logic taken;

  assign taken = dut.busy;

  always_ff @(posedge clk) begin
    cycle <= rst ? 0 : cycle + 1;
    if (hist_we) begin
      last_hist_cycle <= cycle;
    end
    if (cycle > 10000000) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // CASES
  string path;
  int    fd;
  int    cases;
  int    failures;
  int    passes;

  initial begin
    int log2n;
    int crc;
    int npc;
    int pc0;
    int pc1;
    int pc2;
    int active_expect;
    int crc_expect;
    int metric_expect [8];
    int words;
    int start_cycle;
    int errors;

    failures  = 0;
    passes    = 0;
    rst       = 1'b1;
    blk_valid = 1'b0;
    pol_ready = 1'b0;
    blk_job   = '0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.txt";
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    void'($fscanf(fd, "%d", cases));
    $display("%0d cases in %s", cases, path);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    for (int c = 0; c < cases; c++) begin
      errors = 0;
      void'($fscanf(fd, "%d %d %d %d %d %d", log2n, crc, npc, pc0, pc1, pc2));
      for (int w = 0; w < 32; w++) begin
        void'($fscanf(fd, "%h", cb_mem[w]));
      end
      void'($fscanf(fd, "%h %h", active_expect, crc_expect));
      for (int k = 0; k < 8; k++) begin
        void'($fscanf(fd, "%h", metric_expect[k]));
      end
      void'($fscanf(fd, "%d", words));
      for (int w = 0; w < words; w++) begin
        void'($fscanf(fd, "%h", hist_expect[w]));
      end

      blk_job       <= '0;
      blk_job.polar <= 1'b1;
      blk_job.log2n <= 4'(log2n);
      blk_job.crc   <= 2'(crc);
      blk_job.npc   <= 2'(npc);
      blk_job.pc0   <= 10'(pc0);
      blk_job.pc1   <= 10'(pc1);
      blk_job.pc2   <= 10'(pc2);
      blk_valid     <= 1'b1;
      @(posedge clk);
      while (!taken) begin
        @(posedge clk);
      end
      start_cycle = cycle;
      blk_valid <= 1'b0;
      while (!pol_valid) begin
        @(posedge clk);
        if (cycle - start_cycle > 20000) begin
          $display("BENCH FAIL case %0d: no result", c);
          $finish;
        end
      end

      if (pol_active != 8'(active_expect)) begin
        $display("case %0d: active %02x, expected %02x", c, pol_active, active_expect);
        errors++;
      end
      if ((pol_crc_ok & pol_active) != 8'(crc_expect)) begin
        $display("case %0d: crc_ok %02x, expected %02x", c, pol_crc_ok & pol_active, crc_expect);
        errors++;
      end
      for (int k = 0; k < 8; k++) begin
        if (pol_active[k] && pol_metric[16*k +: 16] != 16'(metric_expect[k])) begin
          $display("case %0d: slot %0d metric %0d, expected %0d", c, k, pol_metric[16*k +: 16], metric_expect[k]);
          errors++;
        end
      end
      for (int w = 0; w < words; w++) begin
        if (hist_mem[w] !== hist_expect[w]) begin
          if (errors < 20) begin
            $display("case %0d: history word %0d %032x, expected %032x", c, w, hist_mem[w], hist_expect[w]);
          end
          errors++;
        end
      end
      $display("case %0d: N %0d, %0d cycles to the last history write, %0d to the result, %0d errors",
               c, 1 << log2n, last_hist_cycle - start_cycle + 1, cycle - start_cycle, errors);
      if (errors == 0) begin
        passes++;
      end else begin
        failures++;
      end

      repeat (3) @(posedge clk);
      pol_ready <= 1'b1;
      @(posedge clk);
      pol_ready <= 1'b0;
      @(posedge clk);
    end
    $display("%0d passed, %0d failed", passes, failures);
    if (failures == 0 && passes == cases) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
