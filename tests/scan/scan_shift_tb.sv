`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LONGEST = 4000;           // cycles of scan_out kept per chain
  localparam int HEADER = 32;
  localparam logic [23:0] HEADER_WORD = 24'hE2D41B;  // chain number in the low byte
  localparam int RUNS = 8;                 // runs of 1 to 8 zeros and ones
  localparam int PATTERN = HEADER + RUNS * (RUNS + 1);
  localparam real PERIOD = 10.0;

  // CLOCKS
  // Both clocks shift at 100 MHz, apb_pclk a quarter period behind clk.
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // DEVICE UNDER TEST
  // Functional inputs stay low. With scan_en high every flop takes SI, so
  // they reach no register.
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  pucch_decoder dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .s_axis_ant_tdata  (64'h0),
    .s_axis_ant_tvalid (1'b0),
    .s_axis_ant_tready (),
    .s_axis_ant_tlast  (1'b0),
    .s_axis_ant_tuser  (1'b0),
    .wgt_data          (80'h0),
    .wgt_valid         (1'b0),
    .wgt_ready         (),
    .wgt_last          (1'b0),
    .m_axis_dec_tdata  (),
    .m_axis_dec_tvalid (),
    .m_axis_dec_tready (1'b0),
    .m_axis_dec_tlast  (),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (1'b1),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         (12'h0),
    .apb_pwdata        (32'h0),
    .apb_prdata        (),
    .apb_pready        (),
    .apb_pslverr       (),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // PATTERN
  // A header that carries the chain number and appears nowhere else in the
  // stream, then alternating runs of zeros and ones of growing length, then
  // zeros. Chains that swapped their tails show each other's headers.
  logic pattern [CHAINS][PATTERN];

  function automatic logic [HEADER-1:0] header_word(int chain);
    return {HEADER_WORD, chain[7:0]};
  endfunction

  initial begin
    int position;
    logic [HEADER-1:0] word;
    for (int chain = 0; chain < CHAINS; chain++) begin
      word = header_word(chain);
      for (int i = 0; i < HEADER; i++) begin
        pattern[chain][i] = word[HEADER - 1 - i];
      end
      position = HEADER;
      for (int run = 1; run <= RUNS; run++) begin
        for (int i = 0; i < 2 * run; i++) begin
          pattern[chain][position] = (i >= run);
          position++;
        end
      end
    end
  end

  function automatic logic stream(int chain, int cycle);
    return (cycle >= 0 && cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
  endfunction

  // CHAIN TABLE
  // One line per chain from the netlist trace: number, shift clock port,
  // flops on the chain and inverting stages between scan_in and scan_out.
  int    traced_length [CHAINS];
  int    traced_inversions [CHAINS];
  string chain_clock [CHAINS];
  int    cycles;

  initial begin
    string path;
    string clock_name;
    int    file;
    int    number;
    int    length;
    int    inversions;
    int    longest;

    for (int chain = 0; chain < CHAINS; chain++) begin
      traced_length[chain] = -1;
      chain_clock[chain] = "";
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains= table");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %s %d %d", number, clock_name, length, inversions) == 4) begin
      if (number >= 0 && number < CHAINS) begin
        traced_length[number] = length;
        traced_inversions[number] = inversions;
        chain_clock[number] = clock_name;
      end
    end
    $fclose(file);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (traced_length[chain] > longest) longest = traced_length[chain];
    end
    cycles = longest + PATTERN + HEADER;
    if (cycles > LONGEST) begin
      $display("SCAN SHIFT FAIL: a traced chain of %0d flops is longer than the testbench keeps", longest);
      $finish;
    end
  end

  // SHIFT
  // Each chain's scan_out is sampled on the falling edge of its clock, before
  // the next bit goes onto scan_in, so the sample of cycle n is the bit driven
  // in cycle n - length.
  logic observed [CHAINS][LONGEST];
  int   core_cycle = 0;
  int   apb_cycle = 0;

  always @(negedge clk) begin
    if (core_cycle < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_clock[chain] != "apb_pclk") begin
          observed[chain][core_cycle] = scan_out[chain];
          scan_in[chain] <= stream(chain, core_cycle);
        end
      end
      core_cycle++;
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_cycle < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_clock[chain] == "apb_pclk") begin
          observed[chain][apb_cycle] = scan_out[chain];
          scan_in[chain] <= stream(chain, apb_cycle);
        end
      end
      apb_cycle++;
    end
  end

  // CHECK
  // The lag at which the header first appears, upright or inverted, is the
  // measured length. The whole pattern must then come out at the traced
  // length with the polarity of the traced inversions.
  function automatic int header_lag(int chain, output logic inverted);
    for (int lag = 0; lag + HEADER <= cycles; lag++) begin
      logic [HEADER-1:0] word;
      for (int i = 0; i < HEADER; i++) begin
        word[HEADER - 1 - i] = observed[chain][lag + i];
      end
      if (word == header_word(chain) || word == ~header_word(chain)) begin
        inverted = (word != header_word(chain));
        return lag;
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    int failed;
    int flops;

    wait (core_cycle == cycles && apb_cycle == cycles && cycles > 0);
    #(PERIOD);
    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      int    lag;
      int    misses;
      logic  inverted;
      logic  expected_inverted;
      string verdict;
      string traced_polarity;
      string header_found;

      length = traced_length[chain];
      expected_inverted = traced_inversions[chain][0];
      lag = header_lag(chain, inverted);
      misses = 0;
      if (length < 1) begin
        misses = PATTERN;
      end else begin
        flops += length;
        for (int i = 0; i < PATTERN; i++) begin
          if (observed[chain][length + i] != (pattern[chain][i] ^ expected_inverted)) misses++;
        end
      end
      traced_polarity = "upright";
      if (expected_inverted) traced_polarity = "inverting";
      header_found = "no header";
      if (lag >= 0 && inverted) header_found = $sformatf("header after %0d cycles inverted", lag);
      if (lag >= 0 && !inverted) header_found = $sformatf("header after %0d cycles upright", lag);
      verdict = (misses == 0 && lag == length && inverted == expected_inverted) ? "PASS" : "FAIL";
      if (verdict == "FAIL") failed++;
      $display("chain %0d on %s: %0d flops, %0d inversions (%s), %s, %0d of %0d bits wrong: %s",
               chain, chain_clock[chain], length, traced_inversions[chain],
               traced_polarity, header_found, misses, PATTERN, verdict);
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d cycles at %0.1f ns", CHAINS, flops, cycles, PERIOD);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
