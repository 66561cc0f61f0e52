// Unit testbench of crc_out with generated jobs, history and back-pressure.
`timescale 1ns / 1ps

module crc_out_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5555 clk = ~clk;

  // DEVICE UNDER TEST
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [15:0]  desc = '0;
  logic         rm_valid = 1'b0;
  logic         rm_ready;
  logic [26:0]  rm_result = '0;
  logic         pol_valid = 1'b0;
  logic         pol_ready;
  logic [143:0] pol_result = '0;
  logic         hist_we = 1'b0;
  logic [7:0]   hist_addr = '0;
  logic [127:0] hist_wdata = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [31:0]  out_data;
  logic         out_last;
  logic         event_job;
  logic         event_crc_fail;
  logic [1:0]   event_errors;

  crc_out dut (
    .clk             (clk),
    .hist_clk        (clk),
    .rst             (rst),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_polar      (desc[0]),
    .desc_two_blocks (desc[1]),
    .desc_a_r        (desc[11:2]),
    .desc_filler     (desc[12]),
    .desc_malformed  (desc[13]),
    .desc_wgt_error  (desc[14]),
    .rm_valid        (rm_valid),
    .rm_ready        (rm_ready),
    .rm_payload      (rm_result[10:0]),
    .rm_metric       (rm_result[26:11]),
    .pol_valid       (pol_valid),
    .pol_ready       (pol_ready),
    .pol_metric      (pol_result[127:0]),
    .pol_crc_ok      (pol_result[135:128]),
    .pol_active      (pol_result[143:136]),
    .hist_we         (hist_we),
    .hist_addr       (hist_addr),
    .hist_wdata      (hist_wdata),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .event_job       (event_job),
    .event_crc_fail  (event_crc_fail),
    .event_errors    (event_errors)
  );

  // VECTORS
  logic [15:0]  desc_mem [64];
  logic [26:0]  rm_mem [64];
  logic [143:0] pol_mem [8192];
  logic [32:0]  expect_mem [1024];
  logic [31:0]  counts_mem [3];
  int           desc_count;
  int           rm_count;
  int           pol_lines;
  int           expect_count;
  int           ready_percent = 70;
  int           errors = 0;
  bit           done = 1'b0;

  function automatic int count_lines(input string name);
    int    handle;
    int    lines;
    string text;
    handle = $fopen(name, "r");
    lines = 0;
    while ($fgets(text, handle) > 0) begin
      if (text.substr(0, 1) != "//") begin
        lines++;
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  initial begin
    void'($value$plusargs("ready=%d", ready_percent));
    $readmemh("tests/unit/back/crc_out_desc.hex", desc_mem);
    $readmemh("tests/unit/back/crc_out_rm.hex", rm_mem);
    $readmemh("tests/unit/back/crc_out_polar.hex", pol_mem);
    $readmemh("tests/unit/back/crc_out_expect.hex", expect_mem);
    $readmemh("tests/unit/back/crc_out_counts.hex", counts_mem);
    desc_count   = count_lines("tests/unit/back/crc_out_desc.hex");
    rm_count     = count_lines("tests/unit/back/crc_out_rm.hex");
    pol_lines    = count_lines("tests/unit/back/crc_out_polar.hex");
    expect_count = count_lines("tests/unit/back/crc_out_expect.hex");
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // RESET
  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
  end

  // Drivers change their signals at the falling edge and sample ready shortly after it, so a
  // transfer takes place at the next rising edge.

  // DESCRIPTORS
  initial begin
    @(negedge rst);
    for (int n = 0; n < desc_count; n++) begin
      repeat ($urandom_range(0, 3)) @(negedge clk);
      desc_valid = 1'b1;
      desc = desc_mem[n];
      #0.1;
      while (!desc_ready) begin
        @(negedge clk);
        #0.1;
      end
      @(negedge clk);
      desc_valid = 1'b0;
      desc = 'x;
    end
  end

  // RM RESULTS
  initial begin
    @(negedge rst);
    for (int n = 0; n < rm_count; n++) begin
      repeat ($urandom_range(0, 20)) @(negedge clk);
      rm_valid = 1'b1;
      rm_result = rm_mem[n];
      #0.1;
      while (!rm_ready) begin
        @(negedge clk);
        #0.1;
      end
      @(negedge clk);
      rm_valid = 1'b0;
      rm_result = 'x;
    end
  end

  // POLAR HISTORY AND RESULTS
  int cycle = 0;
  int first_result_cycle = 0;
  int first_status_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    int line;
    int words;
    @(negedge rst);
    line = 0;
    while (line < pol_lines) begin
      words = int'(pol_mem[line+1]);
      for (int w = 0; w < words; w++) begin
        if ($urandom_range(0, 3) == 0) begin
          @(negedge clk);
        end
        hist_we = 1'b1;
        hist_addr = 8'(w);
        hist_wdata = pol_mem[line+2+w][127:0];
        @(negedge clk);
        hist_we = 1'b0;
        hist_addr = 'x;
        hist_wdata = 'x;
      end
      pol_valid = 1'b1;
      pol_result = pol_mem[line];
      if (line == 0) begin
        first_result_cycle = cycle;
      end
      #0.1;
      while (!pol_ready) begin
        @(negedge clk);
        #0.1;
      end
      @(negedge clk);
      pol_valid = 1'b0;
      pol_result = 'x;
      line += 2 + words;
    end
  end

  // OUTPUT CHECK
  int events_job = 0;
  int events_crc_fail = 0;
  int events_errors = 0;

  always @(posedge clk) begin
    if (!rst) begin
      events_job <= events_job + int'(event_job);
      events_crc_fail <= events_crc_fail + int'(event_crc_fail);
      events_errors <= events_errors + int'(event_errors);
    end
  end

  initial begin
    int index;
    @(negedge rst);
    index = 0;
    while (index < expect_count) begin
      @(negedge clk);
      out_ready = ($urandom_range(0, 99) < ready_percent);
      #0.1;
      if (out_valid && out_ready) begin
        if ({out_last, out_data} !== expect_mem[index]) begin
          errors++;
          $display("word %0d: %b %h, expected %b %h", index, out_last, out_data, expect_mem[index][32],
                   expect_mem[index][31:0]);
        end
        if (out_last && first_status_cycle == 0) begin
          first_status_cycle = cycle;
        end
        index++;
      end
    end
    repeat (5) @(negedge clk);
    if (out_valid) begin
      errors++;
      $display("extra word %h", out_data);
    end
    $display("words %0d, jobs %0d, crc fails %0d, errors %0d", index, events_job, events_crc_fail,
             events_errors);
    if (events_job != counts_mem[0] || events_crc_fail != counts_mem[1] || events_errors != counts_mem[2]) begin
      errors++;
      $display("counter events %0d %0d %0d, expected %0d %0d %0d", events_job, events_crc_fail,
               events_errors, counts_mem[0], counts_mem[1], counts_mem[2]);
    end
    $display("first job (A = 500), cycles from its result to its status beat: %0d",
             first_status_cycle - first_result_cycle + 1);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
