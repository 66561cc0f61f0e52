`timescale 1ns/1ps

module pucch_decoder_tb;

  import tb_pkg::*;

  // CLOCKS
  real  period_ns = 1.111;
  real  apb_period_ns = 10.0;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts at a phase that follows the seed.
  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(1.0 + (phase_seed % 7) * 1.13);
    forever #(apb_period_ns / 2.0) apb_pclk = ~apb_pclk;
  end

  // DEVICE UNDER TEST
  logic        rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic [63:0] s_axis_ant_tdata;
  logic        s_axis_ant_tvalid;
  logic        s_axis_ant_tready;
  logic        s_axis_ant_tlast;
  logic        s_axis_ant_tuser;
  logic [79:0] wgt_data;
  logic        wgt_valid;
  logic        wgt_ready;
  logic        wgt_last;
  logic [31:0] m_axis_dec_tdata;
  logic        m_axis_dec_tvalid;
  logic        m_axis_dec_tready;
  logic        m_axis_dec_tlast;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;
  logic [64:0] ant_beat;

  assign s_axis_ant_tdata = ant_beat[63:0];
  assign s_axis_ant_tuser = ant_beat[64];

  pucch_decoder dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_ant_tdata  (s_axis_ant_tdata),
    .s_axis_ant_tvalid (s_axis_ant_tvalid),
    .s_axis_ant_tready (s_axis_ant_tready),
    .s_axis_ant_tlast  (s_axis_ant_tlast),
    .s_axis_ant_tuser  (s_axis_ant_tuser),
    .wgt_data          (wgt_data),
    .wgt_valid         (wgt_valid),
    .wgt_ready         (wgt_ready),
    .wgt_last          (wgt_last),
    .m_axis_dec_tdata  (m_axis_dec_tdata),
    .m_axis_dec_tvalid (m_axis_dec_tvalid),
    .m_axis_dec_tready (m_axis_dec_tready),
    .m_axis_dec_tlast  (m_axis_dec_tlast),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // BENCH DRIVERS
  stream_source #(.WIDTH(65)) u_ant (
    .clk   (clk),
    .data  (ant_beat),
    .valid (s_axis_ant_tvalid),
    .ready (s_axis_ant_tready),
    .last  (s_axis_ant_tlast)
  );

  stream_source #(.WIDTH(80)) u_wgt (
    .clk   (clk),
    .data  (wgt_data),
    .valid (wgt_valid),
    .ready (wgt_ready),
    .last  (wgt_last)
  );

  stream_sink u_dec (
    .clk   (clk),
    .rst_n (rst_n),
    .data  (m_axis_dec_tdata),
    .valid (m_axis_dec_tvalid),
    .ready (m_axis_dec_tready),
    .last  (m_axis_dec_tlast)
  );

  apb_master u_apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // VERDICT
  string       test_name = "workload";
  int unsigned seed = 1;
  int unsigned errors = 0;
  int unsigned checks = 0;
  bit [31:0]   rng_state = 32'h2545_F491;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s, cycle %0d: %s", test_name, u_dec.cycle, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  bit finished = 0;

  task automatic finish_run();
    int unsigned total;
    if (finished)
      return;
    finished = 1;
    total = errors + u_dec.errors;
    $display("%s: %0d checks, %0d decoded beats, %0d jobs completed, %0d beats dropped by resets",
             test_name, checks, u_dec.beats_taken, u_dec.lasts_taken, u_dec.beats_dropped);
    if (total == 0 && u_dec.beats_taken > 0)
      $display("BENCH PASS");
    else if (u_dec.beats_taken == 0)
      $display("BENCH FAIL %s: no decoded beat was taken", test_name);
    else
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    $finish;
  endtask

  function automatic int unsigned random_below(input int unsigned limit);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return limit == 0 ? 0 : rng_state % limit;
  endfunction

  // Limit of the whole run in simulated time, set by each test.
  real watchdog_us = 200.0;

  initial begin
    #1.0;
    while ($realtime < watchdog_us * 1000.0)
      #1000.0;
    fail($sformatf("watchdog after %0.1f us, %0d antenna beats and %0d weights taken, %0d decoded beats pending",
                   watchdog_us, u_ant.beats_taken, u_wgt.beats_taken, u_dec.pending()));
    finish_run();
  end

  // RESET PORT RULES
  logic rst_n_before = 1'b1;     // the reset at time 0 counts as just asserted

  always @(posedge clk) begin
    if (!rst_n && !rst_n_before) begin
      if (s_axis_ant_tready !== 1'b0)
        fail("s_axis_ant_tready not low while the core is in reset");
      if (wgt_ready !== 1'b0)
        fail("wgt_ready not low while the core is in reset");
    end
    rst_n_before = rst_n;
  end

  always @(posedge apb_pclk) begin
    if (apb_presetn && (apb_pready !== 1'b1))
      fail("apb_pready not high");
  end

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_apb_cycles(input int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  // Waits until every queued beat has gone and every expected beat has come.
  // Thirty thousand cycles without a beat on any stream port count as a hang.
  task automatic wait_drained(input int limit, input string what);
    int count;
    int quiet;
    int moved;
    int moved_before;
    count = 0;
    quiet = 0;
    moved_before = -1;
    while (!(u_ant.idle() && u_wgt.idle() && u_dec.drained()) && count < limit && quiet < 30000) begin
      @(posedge clk);
      count++;
      moved = u_ant.beats_taken + u_wgt.beats_taken + u_dec.beats_taken;
      quiet = (moved == moved_before) ? quiet + 1 : 0;
      moved_before = moved;
    end
    if (count >= limit || quiet >= 30000) begin
      fail($sformatf("%s not finished after %0d cycles, %0d of them without a beat (%0d antenna beats, %0d weights, %0d decoded beats pending)",
                     what, count, quiet, u_ant.pending(), u_wgt.pending(), u_dec.pending()));
      finish_run();
    end
  endtask

  task automatic wait_ant_taken(input int beats, input int limit, input string what);
    int count;
    count = 0;
    while (u_ant.beats_taken < beats && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit) begin
      fail($sformatf("%s: antenna beat %0d not taken after %0d cycles", what, beats, limit));
      finish_run();
    end
  endtask

  task automatic wait_wgt_taken(input int beats, input int limit, input string what);
    int count;
    count = 0;
    while (u_wgt.beats_taken < beats && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit) begin
      fail($sformatf("%s: weight %0d not taken after %0d cycles", what, beats, limit));
      finish_run();
    end
  endtask

  // APB ACCESS
  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error);
    logic [31:0] read_data;
    logic        error;
    bit          completed;
    u_apb.access(1'b1, address, value, read_data, error, completed);
    check(completed, $sformatf("APB write to %03h did not complete", address));
    check(error === expect_error,
          $sformatf("APB write to %03h: pslverr %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error);
    logic error;
    bit   completed;
    u_apb.access(1'b0, address, 32'h0, value, error, completed);
    check(completed, $sformatf("APB read of %03h did not complete", address));
    check(error === expect_error,
          $sformatf("APB read of %03h: pslverr %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    apb_read(address, value, 1'b0);
    check(value === expected, $sformatf("APB read of %03h gave %08h, expected %08h", address, value, expected));
  endtask

  // SETTINGS
  int core_llr_shift = SHIFT_RESET;
  int core_pre_shift = PRE_RESET;

  function automatic logic [31:0] shift_word(input int llr_shift, input int pre_shift);
    return {19'b0, pre_shift[4:0], 3'b0, llr_shift[4:0]};
  endfunction

  // Polls STATUS until no transfer is in flight and the core holds the settings.
  task automatic wait_settings(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status, 1'b0);
      polls++;
    end while (!(status[2:0] == 3'b100) && polls < 64);
    check(status[2:0] == 3'b100, $sformatf("%s: STATUS stays %08h", what, status));
  endtask

  // A job takes the settings in force when its first header beat is taken, so
  // the jobs ahead are let through before a change.
  task automatic use_settings(input pucch_job job);
    if (job.llr_shift == core_llr_shift && job.pre_shift == core_pre_shift)
      return;
    wait_drained(400000, "jobs ahead of a settings change");
    apb_write(ADDR_SHIFT, shift_word(job.llr_shift, job.pre_shift), 1'b0);
    wait_settings("settings change");
    core_llr_shift = job.llr_shift;
    core_pre_shift = job.pre_shift;
  endtask

  // JOBS
  int jobs_sent = 0;

  task automatic queue_samples(input pucch_job job, input int first, input int count);
    for (int i = first; i < first + count && i < job.ant_data.size(); i++)
      u_ant.push({job.ant_user[i], job.ant_data[i]}, job.ant_last[i]);
  endtask

  task automatic queue_weights(input pucch_job job, input int first, input int count);
    for (int i = first; i < first + count && i < job.wgt_data.size(); i++)
      u_wgt.push(job.wgt_data[i], job.wgt_last[i]);
  endtask

  task automatic expect_output(input pucch_job job);
    for (int i = 0; i < job.out_data.size(); i++)
      u_dec.expect_beat(job.out_data[i], job.out_last[i], jobs_sent, i, job.describe());
    jobs_sent++;
  endtask

  task automatic send_job(input pucch_job job);
    use_settings(job);
    queue_weights(job, 0, job.wgt_data.size());
    queue_samples(job, 0, job.ant_data.size());
    expect_output(job);
  endtask

  task automatic send_set(input pucch_job jobs[$]);
    foreach (jobs[i])
      send_job(jobs[i]);
  endtask

  // RESETS
  task automatic drop_sources();
    u_ant.flush();
    u_wgt.flush();
  endtask

  // Resets change a quarter period after an edge, so a count of cycles is a
  // count of edges seen with the reset low.
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    drop_sources();
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(posedge apb_pclk);
    #(apb_period_ns / 4.0);
    apb_presetn = 1'b0;
    repeat (cycles) @(posedge apb_pclk);
    #(apb_period_ns / 4.0);
    apb_presetn = 1'b1;
  endtask

  task automatic start_up();
    u_dec.ready_mode = 1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    wait_apb_cycles(10);
    #(apb_period_ns / 4.0);
    apb_presetn = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    wait_settings("start-up");
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_SHIFT, shift_word(SHIFT_RESET, PRE_RESET));
  endtask

  // CASE FILES
  // Every folder under tests/cases is one set of jobs with its own settings.
  string case_dir = "tests/cases";

  task automatic open_case_file(input string path, output int file);
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
  endtask

  // Next line that is not a comment, or an empty string at the end.
  function automatic string next_line(input int file);
    string line;
    while ($fgets(line, file) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if (line.len() <= 1)
        continue;
      return line;
    end
    return "";
  endfunction

  task automatic load_set(input string set_name, ref pucch_job jobs[$]);
    string       folder;
    string       line;
    int          file;
    int          fields;
    int          llr_shift;
    int          pre_shift;
    int          first;
    int          taken;
    int          next_weight;
    logic [79:0] value;
    logic [31:0] flag_last;
    logic [31:0] flag_user;
    logic [79:0] weights[$];
    bit          weight_lasts[$];
    pucch_job    job;
    folder = {case_dir, "/", set_name};
    first = jobs.size();

    open_case_file({folder, "/settings.hex"}, file);
    line = next_line(file);
    fields = $sscanf(line, "%h %h", llr_shift, pre_shift);
    check(fields == 2, $sformatf("%s/settings.hex: cannot read '%s'", folder, line));
    $fclose(file);

    open_case_file({folder, "/ant.hex"}, file);
    job = null;
    for (line = next_line(file); line != ""; line = next_line(file)) begin
      fields = $sscanf(line, "%h %h %h", value, flag_last, flag_user);
      check(fields == 3, $sformatf("%s/ant.hex: cannot read '%s'", folder, line));
      if (job == null) begin
        job = new();
        job.name = $sformatf("%s job %0d", set_name, jobs.size() - first);
        job.llr_shift = llr_shift;
        job.pre_shift = pre_shift;
        jobs.push_back(job);
      end
      job.ant_data.push_back(value[63:0]);
      job.ant_last.push_back(flag_last[0]);
      job.ant_user.push_back(flag_user[0]);
      if (flag_last[0])
        job = null;
    end
    $fclose(file);
    check(job == null, $sformatf("%s/ant.hex ends inside a job", folder));

    open_case_file({folder, "/exp.hex"}, file);
    taken = first;
    for (line = next_line(file); line != ""; line = next_line(file)) begin
      fields = $sscanf(line, "%h %h", value, flag_last);
      check(fields == 2, $sformatf("%s/exp.hex: cannot read '%s'", folder, line));
      if (taken >= jobs.size()) begin
        fail($sformatf("%s/exp.hex has more jobs than ant.hex", folder));
        break;
      end
      jobs[taken].out_data.push_back(value[31:0]);
      jobs[taken].out_last.push_back(flag_last[0]);
      if (flag_last[0])
        taken++;
    end
    $fclose(file);
    check(taken == jobs.size(), $sformatf("%s: %0d jobs in exp.hex, %0d in ant.hex", folder,
                                          taken - first, jobs.size() - first));

    open_case_file({folder, "/jobs.txt"}, file);
    taken = first;
    for (line = next_line(file); line != "" && taken < jobs.size(); line = next_line(file)) begin
      int start;
      start = 0;
      while (start < line.len() && line[start] == " ")
        start++;
      jobs[taken].name = {set_name, " job ", line.substr(start, line.len() - 2)};
      taken++;
    end
    $fclose(file);

    open_case_file({folder, "/wgt.hex"}, file);
    for (line = next_line(file); line != ""; line = next_line(file)) begin
      fields = $sscanf(line, "%h %h", value, flag_last);
      check(fields == 2, $sformatf("%s/wgt.hex: cannot read '%s'", folder, line));
      weights.push_back(value);
      weight_lasts.push_back(flag_last[0]);
    end
    $fclose(file);

    // The weights are dealt by a package function. Written inline here, the
    // loop lost its index updates under Verilator 5.046.
    next_weight = deal_weights(jobs, first, weights, weight_lasts);
    check(next_weight == weights.size(), $sformatf("%s: %0d weights in wgt.hex, the headers take %0d",
                                                   folder, weights.size(), next_weight));
    check(jobs.size() > first, $sformatf("%s holds no job", folder));
  endtask

  // +sets=A,B replaces a test's folders, for example by a case written to chase
  // a failure.
  task automatic chosen_sets(ref string names[$]);
    string chosen;
    if (!$value$plusargs("sets=%s", chosen))
      return;
    names.delete();
    names.push_back("");
    foreach (chosen[i]) begin
      if (chosen[i] == ",")
        names.push_back("");
      else
        names[names.size() - 1] = {names[names.size() - 1], chosen.substr(i, i)};
    end
  endtask

  task automatic load_sets(input string names[$], ref pucch_job jobs[$]);
    foreach (names[i])
      load_set(names[i], jobs);
  endtask

  // WORKLOAD
  function automatic bit worst_polar(input pucch_job job);
    return job.polar() && job.log2n() == 10 && job.a() == 500 && !job.malformed();
  endfunction

  // Format 3 RM jobs are left out, because the inverse DFT of their last symbol
  // runs after the last antenna beat and would be counted as decoding time.
  function automatic bit timed_rm(input pucch_job job);
    return !job.polar() && !job.format3() && !job.malformed();
  endfunction

  // A timed job starts on an idle decoder with the decoded stream always ready,
  // so the count runs from its last antenna beat to its last status beat.
  // The port count runs from the last antenna beat; the DECODE_CYCLES register counts from the
  // decoder's start and must never exceed it.
  task automatic time_job(input pucch_job job, output longint cycles, output longint decoder_cycles);
    int          ordinal;
    logic [31:0] value;
    wait_drained(40000, "jobs ahead of a timed job");
    ordinal = jobs_sent;
    send_job(job);
    wait_drained(40000, job.describe());
    cycles = u_dec.last_cycles[ordinal] - u_ant.last_cycles[ordinal];
    repeat (20) @(posedge apb_pclk);
    apb_read(ADDR_CYCLES, value, 1'b0);
    decoder_cycles = job.polar() ? value[15:0] : value[31:16];
    check(decoder_cycles > 0 && decoder_cycles <= cycles,
          $sformatf("DECODE_CYCLES gave %0d for a job of %0d cycles at the ports", decoder_cycles, cycles));
    $display("%0d cycles at the ports, %0d from the decoder's start: %s", cycles, decoder_cycles, job.describe());
  endtask

  localparam longint POLAR_PORT_CYCLES_LIMIT = 6014;

  task automatic test_workload();
    pucch_job stream[$];
    pucch_job rm_jobs[$];
    longint   cycles;
    longint   decoder_cycles;
    longint   polar_cycles;
    longint   rm_cycles;
    longint   polar_port_cycles;
    longint   rm_port_cycles;
    int       rm_sizes;
    int       timed;
    load_set("stream", stream);
    load_set("rm", rm_jobs);
    watchdog_us = 400.0;
    start_up();
    set_stalls(0);

    // Sustained stream
    send_set(stream);
    wait_drained(400000, "stream");

    // Timed jobs
    polar_cycles = -1;
    polar_port_cycles = -1;
    timed = 0;
    foreach (stream[i]) begin
      if (worst_polar(stream[i]) && timed < 2) begin
        time_job(stream[i], cycles, decoder_cycles);
        timed++;
        if (decoder_cycles > polar_cycles)
          polar_cycles = decoder_cycles;
        if (cycles > polar_port_cycles)
          polar_port_cycles = cycles;
      end
    end
    rm_cycles = -1;
    rm_port_cycles = -1;
    rm_sizes = 0;
    foreach (rm_jobs[i]) begin
      if (timed_rm(rm_jobs[i])) begin
        time_job(rm_jobs[i], cycles, decoder_cycles);
        rm_sizes |= 1 << rm_jobs[i].a();
        if (decoder_cycles > rm_cycles)
          rm_cycles = decoder_cycles;
        if (cycles > rm_port_cycles)
          rm_port_cycles = cycles;
      end
    end
    check(polar_cycles >= 0, "no N = 1024, A = 500 job to time");
    check(rm_sizes[11:3] == 9'h1FF, $sformatf("RM sizes missing from the timed jobs (mask %03h)", rm_sizes));
    $display("FIGURE polar1024_cycles %0d", polar_cycles);
    $display("FIGURE rm_cycles %0d", rm_cycles);
    $display("FIGURE polar1024_port_cycles %0d", polar_port_cycles);
    $display("FIGURE rm_port_cycles %0d", rm_port_cycles);

    // Port count limit
    // The limit is the count that this RTL gives, not a figure of the specification. A change that
    // slows the inverse DFT of the last symbol or the hand-over to the decoder then fails here, and
    // the limit is only moved on purpose.
    check(polar_port_cycles <= POLAR_PORT_CYCLES_LIMIT,
          $sformatf("N = 1024 job took %0d cycles at the ports, limit %0d", polar_port_cycles,
                    POLAR_PORT_CYCLES_LIMIT));
  endtask

  // STALLS
  task automatic test_stall();
    pucch_job jobs[$];
    string    names[$];
    // The list jobs are decoded here, under stalls, because a hold that loses an LLR read in flight
    // shows only on N = 1,024 jobs in which every path fails its CRC.
    if (seed % 2 == 1)
      names = '{"smoke", "low_snr", "malformed", "polar_list"};
    else
      names = '{"prbs", "rm", "polar_f2"};
    chosen_sets(names);
    load_sets(names, jobs);
    watchdog_us = 600.0;
    start_up();
    u_ant.configure(seed * 11 + 1, 30);
    u_wgt.configure(seed * 13 + 2, 30);
    u_dec.configure(seed * 17 + 3, 30);
    u_dec.ready_mode = 0;
    send_set(jobs);
    wait_drained(400000, "stall set");
    expect_counts(jobs);
  endtask

  // JOB CHOICE
  // First job that fits. A field of -1 takes any value.
  function automatic pucch_job pick(input pucch_job jobs[$], input int polar, input int hop,
                                    input int blocks, input int most_beats, input int llr_shift,
                                    input int pre_shift);
    foreach (jobs[i]) begin
      if (jobs[i].malformed())
        continue;
      if (polar >= 0 && jobs[i].polar() != polar)
        continue;
      if (hop >= 0 && jobs[i].hop() != hop)
        continue;
      if (blocks >= 0 && jobs[i].blocks() != blocks)
        continue;
      if (most_beats >= 0 && jobs[i].ant_data.size() > most_beats)
        continue;
      if (llr_shift >= 0 && jobs[i].llr_shift != llr_shift)
        continue;
      if (pre_shift >= 0 && jobs[i].pre_shift != pre_shift)
        continue;
      return jobs[i];
    end
    return null;
  endfunction

  // Shortest job at other settings. The reset sweep runs one after every reset,
  // and a format 2 RM job leaves the inverse DFT out of that wait.
  function automatic pucch_job pick_changed(input pucch_job jobs[$]);
    pucch_job shortest;
    shortest = null;
    foreach (jobs[i]) begin
      if (jobs[i].malformed() || jobs[i].llr_shift == SHIFT_RESET || jobs[i].ant_data.size() > 64)
        continue;
      if (shortest == null || jobs[i].ant_data.size() < shortest.ant_data.size())
        shortest = jobs[i];
    end
    return shortest;
  endfunction

  task automatic need(input pucch_job job, input string what);
    if (job == null) begin
      fail($sformatf("no case for %s", what));
      finish_run();
    end
  endtask

  // Pushes a fresh job so that its first header beat and first weight are on
  // offer in the first cycle after the reset ends.
  task automatic core_reset_then(input int cycles, input pucch_job job);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    drop_sources();
    repeat (cycles) @(posedge clk);
    if (job != null) begin
      queue_weights(job, 0, job.wgt_data.size());
      queue_samples(job, 0, job.ant_data.size());
    end
    #(period_ns / 4.0);
    rst_n = 1'b1;
    if (job != null)
      expect_output(job);
  endtask

  task automatic wait_output_offered(input int limit, input string what);
    int count;
    count = 0;
    while (!m_axis_dec_tvalid && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit) begin
      fail($sformatf("%s: no beat offered after %0d cycles", what, limit));
      finish_run();
    end
  endtask

  // Counters cross to the APB side after every change, so they are polled.
  task automatic expect_counter(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      apb_read(address, value, 1'b0);
      polls++;
    end while (value !== expected && polls < 16);
    check(value === expected, $sformatf("%s reads %0d, expected %0d", what, value, expected));
  endtask

  // Stalls on all three stream ports. At 0 the decoded stream is held ready.
  task automatic set_stalls(input int percent);
    u_ant.stall_pct = percent;
    u_wgt.stall_pct = percent;
    u_dec.stall_pct = percent;
    u_dec.ready_mode = percent == 0 ? 1 : 0;
  endtask

  // CORE RESET
  task automatic test_reset_core();
    pucch_job    jobs[$];
    pucch_job    fresh;
    pucch_job    traffic;
    pucch_job    hopping;
    logic [31:0] value;
    logic        error;
    bit          completed;
    int          base;
    int          base_weights;
    load_sets('{"polar_f2", "rm", "low_snr"}, jobs);
    fresh = pick(jobs, -1, -1, -1, 64, -1, -1);
    need(fresh, "a short job");
    traffic = pick(jobs, 1, -1, -1, -1, fresh.llr_shift, fresh.pre_shift);
    need(traffic, "a polar job at the short job's settings");
    hopping = pick(jobs, 1, 1, -1, -1, fresh.llr_shift, fresh.pre_shift);
    need(hopping, "a hopping job at the short job's settings");
    start_up();
    use_settings(fresh);
    set_stalls(10);

    // Mid-traffic, the source stalled inside a sample stream and the output
    // back-pressured, at the minimum length.
    base = u_ant.beats_taken;
    send_job(traffic);
    send_job(traffic);
    send_job(fresh);
    wait_ant_taken(base + traffic.ant_data.size() + traffic.header_beats() + 6, 20000, "mid-traffic");
    u_ant.hold = 1;
    u_dec.ready_mode = 2;
    wait_cycles(40);
    u_ant.hold = 0;
    core_reset_then(8, fresh);
    set_stalls(10);
    wait_drained(20000, "job after a core reset in a stalled sample stream");
    apb_expect(ADDR_SHIFT, shift_word(core_llr_shift, core_pre_shift));
    expect_counter(ADDR_JOBS, 1, "JOBS after a core reset and one job");

    // Header only partly taken.
    base = u_ant.beats_taken;
    send_job(traffic);
    wait_ant_taken(base + 1, 20000, "mid-header");
    core_reset_then(8, fresh);
    wait_drained(20000, "job after a core reset in a header");

    // Inside the first hop's samples.
    set_stalls(0);
    wait_drained(20000, "jobs before the hop cases");
    base = u_ant.beats_taken;
    send_job(hopping);
    wait_ant_taken(base + hopping.header_beats() + 4, 20000, "mid-hop");
    core_reset_then(8, fresh);
    wait_drained(20000, "job after a core reset in a hop");

    // First hop's weights taken and the second hop's on offer. The samples
    // stop early in the first hop so that its table stays in use.
    base = u_ant.beats_taken;
    base_weights = u_wgt.beats_taken;
    send_job(hopping);
    wait_ant_taken(base + hopping.header_beats() + 2, 20000, "first hop's samples");
    u_ant.hold = 1;
    wait_wgt_taken(base_weights + hopping.weights_per_hop(), 20000, "first hop's weights");
    wait_cycles(4);
    check(wgt_valid && !wgt_ready, "second hop's weights are not held on the weight port");
    u_ant.hold = 0;
    core_reset_then(8, fresh);
    wait_drained(20000, "job after a core reset with the second hop's weights on offer");

    // The reset falls a few picoseconds before an edge while a beat waits on
    // the output, once held and once taken at that edge.
    for (int taken = 0; taken < 2; taken++) begin
      u_dec.ready_mode = 2;
      send_job(fresh);
      wait_output_offered(20000, "first beat before a core reset");
      wait_cycles(3);
      if (taken == 1) begin
        #(period_ns / 4.0);
        u_dec.ready_mode = 1;
        @(posedge clk);
      end
      @(posedge clk);
      #(period_ns - 0.003);
      rst_n = 1'b0;
      drop_sources();
      repeat (8) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
      u_dec.ready_mode = 1;
      wait_settings("core reset before an edge");
      send_job(fresh);
      wait_drained(20000, "job after a core reset before an edge");
    end

    // Register access during a long core reset.
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    drop_sources();
    wait_apb_cycles(4);
    apb_read(ADDR_STATUS, value, 1'b0);
    check(value[0] === 1'b1, $sformatf("STATUS %08h does not show the core in reset", value));
    apb_expect(ADDR_ID, ID_VALUE);
    apb_read(ADDR_SHIFT, value, 1'b1);
    apb_write(ADDR_SHIFT, shift_word(3, 3), 1'b1);
    apb_read(ADDR_JOBS, value, 1'b1);
    apb_read(ADDR_CRC, value, 1'b1);
    apb_read(ADDR_ERRORS, value, 1'b1);
    apb_write(ADDR_CLEAR, 32'h1, 1'b1);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    wait_settings("long core reset");
    apb_expect(ADDR_SHIFT, shift_word(core_llr_shift, core_pre_shift));
    expect_counter(ADDR_JOBS, 0, "JOBS after a core reset");
    expect_counter(ADDR_CRC, 0, "CRC_FAILS after a core reset");
    expect_counter(ADDR_ERRORS, 0, "ERRORS after a core reset");
    send_job(fresh);
    wait_drained(20000, "job after a long core reset");

    // Reset behind two back-to-back writes
    // rst_n falls 0.4 ns after the second write's access phase and rises 9.7 ns later, while the
    // first value's request is still high. The job offered from the release must use the second value.
    apb_write(ADDR_SHIFT, shift_word(24, 22), 1'b0);
    fork
      u_apb.access(1'b1, ADDR_SHIFT, shift_word(core_llr_shift, core_pre_shift), value, error, completed, 1'b1);
      begin
        wait_apb_cycles(2);
        #0.4;
        rst_n = 1'b0;
        drop_sources();
        #9.7;
        queue_weights(fresh, 0, fresh.wgt_data.size());
        queue_samples(fresh, 0, fresh.ant_data.size());
        rst_n = 1'b1;
      end
    join
    check(completed && !error, $sformatf("second of two back-to-back writes: pslverr %0b", error));
    expect_output(fresh);
    wait_drained(20000, "job after a core reset behind two writes");
    apb_expect(ADDR_SHIFT, shift_word(core_llr_shift, core_pre_shift));
  endtask

  // APB RESET
  task automatic test_reset_apb();
    pucch_job    jobs[$];
    pucch_job    changed;
    pucch_job    plain;
    pucch_job    traffic;
    logic [31:0] value;
    logic        error;
    bit          completed;
    load_sets('{"polar_f2", "rm", "low_snr"}, jobs);
    plain = pick(jobs, -1, -1, -1, 64, SHIFT_RESET, PRE_RESET);
    need(plain, "a short job at the reset settings");
    changed = pick_changed(jobs);
    need(changed, "a short job at other settings");
    traffic = pick(jobs, 1, -1, -1, -1, changed.llr_shift, changed.pre_shift);
    need(traffic, "a polar job at other settings");
    start_up();

    // Jobs in the core run on through an APB reset at the minimum length, and
    // the first job after it takes the reset settings.
    set_stalls(10);
    send_job(traffic);
    send_job(changed);
    wait_cycles(200);
    apb_reset(8);
    core_llr_shift = SHIFT_RESET;
    core_pre_shift = PRE_RESET;
    wait_settings("APB reset");
    apb_expect(ADDR_SHIFT, shift_word(SHIFT_RESET, PRE_RESET));
    wait_drained(40000, "jobs through an APB reset");
    send_job(plain);
    wait_drained(20000, "job after an APB reset");

    // Access in the first cycle after the reset ends, a read and then a write.
    for (int round = 0; round < 2; round++) begin
      use_settings(changed);
      @(posedge apb_pclk);
      #(apb_period_ns / 4.0);
      apb_presetn = 1'b0;
      repeat (7) @(posedge apb_pclk);
      fork
        begin
          if (round == 0)
            u_apb.access(1'b0, ADDR_ID, 32'h0, value, error, completed);
          else
            u_apb.access(1'b1, ADDR_SHIFT, shift_word(changed.llr_shift, changed.pre_shift), value, error, completed);
        end
        begin
          @(posedge apb_pclk);
          #(0.5);
          apb_presetn = 1'b1;
        end
      join
      check(completed && !error, $sformatf("first access after an APB reset: pslverr %0b", error));
      if (round == 0) begin
        check(value === ID_VALUE, $sformatf("first read after an APB reset gave %08h", value));
        core_llr_shift = SHIFT_RESET;
        core_pre_shift = PRE_RESET;
        wait_settings("APB reset, read");
        apb_expect(ADDR_SHIFT, shift_word(SHIFT_RESET, PRE_RESET));
        send_job(plain);
      end else begin
        core_llr_shift = changed.llr_shift;
        core_pre_shift = changed.pre_shift;
        wait_settings("APB reset, write");
        apb_expect(ADDR_SHIFT, shift_word(changed.llr_shift, changed.pre_shift));
        send_job(changed);
      end
      wait_drained(20000, "job after the first access");
    end
  endtask

  // BOTH RESETS
  task automatic test_reset_both();
    pucch_job jobs[$];
    pucch_job plain;
    pucch_job changed;
    load_sets('{"polar_f2", "rm", "low_snr"}, jobs);
    plain = pick(jobs, -1, -1, -1, 64, SHIFT_RESET, PRE_RESET);
    need(plain, "a short job at the reset settings");
    changed = pick_changed(jobs);
    need(changed, "a short job at other settings");
    start_up();
    for (int round = 0; round < 6; round++) begin
      set_stalls(20 + 10 * (round % 3));
      for (int i = 0; i < 3; i++)
        send_job(jobs[random_below(jobs.size())]);
      wait_cycles(50 + random_below(3000));
      fork
        begin
          wait_cycles(random_below(40));
          apb_reset(8);
        end
        begin
          wait_cycles(random_below(40));
          core_reset(8);
        end
      join
      core_llr_shift = SHIFT_RESET;
      core_pre_shift = PRE_RESET;
      set_stalls(0);
      wait_settings("both resets");
      apb_expect(ADDR_SHIFT, shift_word(SHIFT_RESET, PRE_RESET));
      expect_counter(ADDR_JOBS, 0, "JOBS after both resets");
      send_job(plain);
      wait_drained(20000, "job after both resets");
    end

    // APB reset inside a core reset
    // rst_n falls 6 ns after an APB edge, so the APB side starts a resend of the old value at the
    // first edge after apb_presetn falls, and that request is still high when rst_n rises. The job
    // offered from the core's release must wait for the reset values.
    use_settings(changed);
    @(posedge apb_pclk);
    #6.0;
    rst_n = 1'b0;
    drop_sources();
    #15.5;
    apb_presetn = 1'b0;
    #21.0;
    queue_weights(plain, 0, plain.wgt_data.size());
    queue_samples(plain, 0, plain.ant_data.size());
    rst_n = 1'b1;
    expect_output(plain);
    repeat (8) @(posedge apb_pclk);
    #(apb_period_ns / 4.0);
    apb_presetn = 1'b1;
    core_llr_shift = SHIFT_RESET;
    core_pre_shift = PRE_RESET;
    wait_drained(20000, "job offered between the ends of a core and an APB reset");
    apb_expect(ADDR_SHIFT, shift_word(SHIFT_RESET, PRE_RESET));
  endtask

  // RESET DURING A SETTINGS TRANSFER
  // The write and the reset start together, and the reset is delayed by one
  // more core cycle in each pass, until it lands after the transfer has ended.
  task automatic test_reset_sweep();
    pucch_job    jobs[$];
    pucch_job    variant[2];
    logic [31:0] value;
    logic        error;
    bit          completed;
    int          window;
    load_sets('{"polar_f2", "rm", "low_snr"}, jobs);
    variant[0] = pick(jobs, -1, -1, -1, 64, SHIFT_RESET, PRE_RESET);
    need(variant[0], "a short job at the reset settings");
    variant[1] = pick_changed(jobs);
    need(variant[1], "a short job at other settings");
    start_up();
    set_stalls(0);

    // Transfer window, from the write to the end of busy
    begin
      logic [31:0] status;
      longint      start;
      start = u_dec.cycle;
      apb_write(ADDR_SHIFT, shift_word(variant[1].llr_shift, variant[1].pre_shift), 1'b0);
      do
        apb_read(ADDR_STATUS, status, 1'b0);
      while (status[1] && u_dec.cycle - start < 4000);
      window = int'(u_dec.cycle - start) + 20;
    end
    core_llr_shift = variant[1].llr_shift;
    core_pre_shift = variant[1].pre_shift;
    wait_settings("first transfer");
    $display("settings transfer window: %0d core cycles", window);

    for (int core_side = 1; core_side >= 0; core_side--) begin
      for (int delay = 0; delay < window; delay++) begin
        int  target;
        real written_at;
        real released_at;
        target = (delay % 2 == 0) ? 1 : 0;
        fork
          begin
            u_apb.access(1'b1, ADDR_SHIFT, shift_word(variant[target].llr_shift, variant[target].pre_shift),
                         value, error, completed);
            written_at = $realtime;
          end
          begin
            wait_cycles(delay);
            if (core_side) begin
              core_reset(8);
            end else begin
              #(period_ns / 4.0);
              apb_presetn = 1'b0;
              repeat (8) @(posedge apb_pclk);
              #(apb_period_ns / 4.0);
              apb_presetn = 1'b1;
              released_at = $realtime;
            end
          end
        join
        // A write after the APB reset stands, one before it is undone.
        if (!core_side) begin
          if (!(completed && written_at > released_at))
            target = 0;
        end else if (error) begin
          target = (core_llr_shift == variant[1].llr_shift && core_pre_shift == variant[1].pre_shift) ? 1 : 0;
        end
        core_llr_shift = variant[target].llr_shift;
        core_pre_shift = variant[target].pre_shift;
        wait_settings($sformatf("reset %0d cycles into a transfer", delay));
        apb_expect(ADDR_SHIFT, shift_word(core_llr_shift, core_pre_shift));
        send_job(variant[target]);
        wait_drained(20000, $sformatf("job after a reset %0d cycles into a transfer", delay));
      end
    end
  endtask

  // FUNCTION
  // Counter values that a set of jobs leaves, taken from its status words.
  task automatic count_results(input pucch_job jobs[$], output int job_count, output int crc_fails,
                               output int error_count);
    logic [31:0] words[$];
    job_count = jobs.size();
    crc_fails = 0;
    error_count = 0;
    foreach (jobs[i]) begin
      bit weight_error;
      jobs[i].status_words(words);
      weight_error = 0;
      foreach (words[k]) begin
        if (words[k][STATUS_CODE] && !words[k][STATUS_ERROR] && !words[k][STATUS_CRC_OK])
          crc_fails++;
        if (words[k][STATUS_WGT_ERROR])
          weight_error = 1;
      end
      if (jobs[i].malformed())
        error_count++;
      if (weight_error)
        error_count++;
    end
  endtask

  task automatic expect_counts(input pucch_job jobs[$]);
    int job_count;
    int crc_fails;
    int error_count;
    count_results(jobs, job_count, crc_fails, error_count);
    expect_counter(ADDR_JOBS, job_count, "JOBS");
    expect_counter(ADDR_CRC, crc_fails, "CRC_FAILS");
    expect_counter(ADDR_ERRORS, error_count, "ERRORS");
  endtask

  task automatic test_function();
    pucch_job jobs[$];
    string    names[$];
    // Folders that another run already checks bit for bit are left out, to keep the bench short.
    // The rest are grouped by their settings, because each change drains the decoder first.
    names = '{"polar_f3", "polar_lineage", "rm_close", "full_scale", "idft"};
    chosen_sets(names);
    load_sets(names, jobs);
    watchdog_us = 900.0;
    start_up();
    set_stalls(0);
    send_set(jobs);
    wait_drained(400000, "function set");
    expect_counts(jobs);
  endtask

  // REGISTERS
  task automatic test_apb();
    pucch_job    jobs[$];
    pucch_job    counted[$];
    pucch_job    doubled[$];
    pucch_job    plain;
    pucch_job    changed;
    pucch_job    traffic;
    logic [31:0] value;
    logic [11:0] unmapped[6] = '{12'h024, 12'h020, 12'h040, 12'h100, 12'h800, 12'hFFC};
    load_sets('{"polar_f2", "rm"}, jobs);
    load_set("low_snr", counted);
    load_set("double_error", doubled);
    plain = pick(jobs, -1, -1, -1, 64, SHIFT_RESET, PRE_RESET);
    need(plain, "a short job at the reset settings");
    changed = pick_changed(jobs);
    need(changed, "a short job at other settings");
    traffic = pick(jobs, 1, -1, -1, -1, SHIFT_RESET, PRE_RESET);
    need(traffic, "a polar job at the reset settings");
    start_up();
    set_stalls(0);

    // Read-only and write-only registers
    apb_expect(ADDR_ID, ID_VALUE);
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_write(ADDR_STATUS, 32'h7, 1'b1);
    apb_write(ADDR_JOBS, 32'h5, 1'b1);
    apb_write(ADDR_CRC, 32'h5, 1'b1);
    apb_write(ADDR_ERRORS, 32'h5, 1'b1);
    apb_read(ADDR_CLEAR, value, 1'b1);
    expect_counter(ADDR_JOBS, 0, "JOBS after a refused write");

    // Unmapped offsets change nothing
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1'b1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_expect(ADDR_SHIFT, shift_word(SHIFT_RESET, PRE_RESET));

    // LLR_SHIFT fields, clamping and unused bits
    apb_write(ADDR_SHIFT, 32'hFFFF_FFFF, 1'b0);
    apb_expect(ADDR_SHIFT, shift_word(24, 24));
    apb_write(ADDR_SHIFT, 32'h0000_1F05, 1'b0);
    apb_expect(ADDR_SHIFT, shift_word(5, 24));
    apb_write(ADDR_SHIFT, 32'hFFFF_E0F9, 1'b0);
    apb_expect(ADDR_SHIFT, shift_word(24, 0));
    apb_write(ADDR_SHIFT, 32'h0000_0000, 1'b0);
    apb_expect(ADDR_SHIFT, 32'h0);
    apb_write(ADDR_SHIFT, 32'h0000_1818, 1'b0);
    apb_expect(ADDR_SHIFT, shift_word(24, 24));
    core_llr_shift = 24;
    core_pre_shift = 24;
    wait_settings("LLR_SHIFT writes");

    // Two writes in quick succession leave the second in the core
    apb_write(ADDR_SHIFT, shift_word(changed.llr_shift ^ 1, changed.pre_shift), 1'b0);
    apb_write(ADDR_SHIFT, shift_word(changed.llr_shift, changed.pre_shift), 1'b0);
    core_llr_shift = changed.llr_shift;
    core_pre_shift = changed.pre_shift;
    wait_settings("two writes");
    send_job(changed);
    wait_drained(20000, "job after two writes");

    // A write during a job leaves that job on its own settings. The transfer
    // must end while the decoded stream is held and the core stalls.
    use_settings(traffic);
    send_job(traffic);
    wait_ant_taken(u_ant.beats_taken + traffic.header_beats() + 2, 20000, "job under a settings write");
    u_dec.ready_mode = 2;
    apb_write(ADDR_SHIFT, shift_word(changed.llr_shift, changed.pre_shift), 1'b0);
    core_llr_shift = changed.llr_shift;
    core_pre_shift = changed.pre_shift;
    wait_output_offered(40000, "job under a settings write");
    wait_settings("write during a job with the output held");
    u_dec.ready_mode = 1;
    send_job(changed);
    wait_drained(40000, "jobs around a settings write");

    // Counters and CLEAR
    // Only the low_snr jobs, which include CRC failures, are counted. The stall
    // runs already check the polar_f2 and rm jobs bit for bit.
    apb_write(ADDR_CLEAR, 32'h1, 1'b0);
    expect_counter(ADDR_JOBS, 0, "JOBS after CLEAR");
    send_set(counted);
    wait_drained(100000, "counted jobs");
    expect_counts(counted);
    apb_write(ADDR_CLEAR, 32'h0, 1'b0);
    expect_counter(ADDR_JOBS, counted.size(), "JOBS after writing 0 to CLEAR");
    apb_write(ADDR_CLEAR, 32'h1, 1'b0);
    expect_counter(ADDR_JOBS, 0, "JOBS after CLEAR");
    expect_counter(ADDR_CRC, 0, "CRC_FAILS after CLEAR");
    expect_counter(ADDR_ERRORS, 0, "ERRORS after CLEAR");

    // Jobs with two errors
    send_set(doubled);
    wait_drained(20000, "jobs with two errors");
    expect_counts(doubled);
    clear_sweep(doubled[0]);

    apb_read(ADDR_STATUS, value, 1'b0);
    check(value === 32'h4, $sformatf("STATUS reads %08h when idle", value));
  endtask

  // CLEAR AROUND AN OUTPUT
  // Each attempt writes CLEAR at the next APB edge and sends the job one core cycle later than the
  // attempt before, so the capture of the clear moves across the cycle in which the job is counted.
  // A clear loads the events of its own cycle and starts the carry flags from a low byte of 0. A
  // wrong flag shows only when the job's two errors follow in the next cycle, as ERRORS of 258. On
  // this RTL the first attempt pops the job 11 core cycles ahead of the capture and attempt 12 in
  // the capture cycle itself, which leaves three attempts of margin.
  localparam int CLEAR_SWEEP_CYCLES = 16;

  task automatic clear_sweep(input pucch_job job);
    logic [31:0] jobs_read;
    logic [31:0] errors_read;
    int          counted_before = 0;  // attempts whose job was counted before the clear
    int          counted_after = 0;
    int          last_before = -1;
    int          first_after = CLEAR_SWEEP_CYCLES;
    for (int delay = 0; delay < CLEAR_SWEEP_CYCLES; delay++) begin
      @(posedge apb_pclk);
      fork
        apb_write(ADDR_CLEAR, 32'h1, 1'b0);
        begin
          wait_cycles(delay);
          send_job(job);
        end
      join
      wait_drained(20000, $sformatf("job %0d core cycles into a clear sweep", delay));

      // Two copies at most are in flight, one for the clear and one for the job.
      wait_apb_cycles(24);
      apb_read(ADDR_ERRORS, errors_read, 1'b0);
      apb_read(ADDR_JOBS, jobs_read, 1'b0);
      if (errors_read === 32'd0 && jobs_read === 32'd0) begin
        counted_before++;
        last_before = delay;
      end else if (errors_read === 32'd2 && jobs_read === 32'd1) begin
        counted_after++;
        if (first_after == CLEAR_SWEEP_CYCLES)
          first_after = delay;
      end else begin
        fail($sformatf("ERRORS reads %0d and JOBS %0d after a clear with a two-error job %0d core cycles behind it",
                       errors_read, jobs_read, delay));
      end
    end

    // The job must be counted before the clear in the first attempts and after it in the rest, with
    // at least three attempts after, so that one capture falls exactly in the cycle before the count.
    check(counted_before > 0 && counted_after >= 3 && last_before < first_after,
          $sformatf("clear sweep: job counted before the clear in %0d attempts (last %0d) and after it in %0d (first %0d)",
                    counted_before, last_before, counted_after, first_after));
  endtask

  // SECOND REVIEW
  // The header is sent first, and the samples only once the weights they need
  // have all been taken, at the start of a job and at its hop boundary. With
  // early_samples set, the second hop's samples wait on the antenna port instead.
  task automatic weights_first(input pucch_job job, input bit early_samples, ref longint offsets[$]);
    int limit;
    int first_hop_beats;
    use_settings(job);
    expect_output(job);
    queue_samples(job, 0, job.header_beats());
    limit = 2000;
    while (!u_ant.idle() && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    check(u_ant.idle(), "header not taken before its weights");
    queue_weights(job, 0, job.weights_per_hop());
    limit = 2000;
    while (!u_wgt.idle() && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    check(u_wgt.idle(), "first hop's weights not taken before any sample");
    if (!job.hop()) begin
      queue_samples(job, job.header_beats(), job.ant_data.size() - job.header_beats());
      return;
    end

    // Hop boundary
    first_hop_beats = job.hop_boundary_beat() - job.header_beats();
    u_ant.taken_cycles.delete();
    u_wgt.taken_cycles.delete();
    u_ant.record = 1;
    u_wgt.record = 1;
    queue_samples(job, job.header_beats(), first_hop_beats);
    if (early_samples)
      queue_samples(job, job.hop_boundary_beat(), job.ant_data.size() - job.hop_boundary_beat());
    queue_weights(job, job.weights_per_hop(), job.weights_per_hop());
    limit = 20000;
    while (!(u_wgt.idle() && u_ant.idle()) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    u_ant.record = 0;
    u_wgt.record = 0;
    check(u_wgt.idle(), "second hop's weights not taken");
    offsets.delete();
    if (u_ant.taken_cycles.size() >= first_hop_beats) begin
      foreach (u_wgt.taken_cycles[i])
        offsets.push_back(u_wgt.taken_cycles[i] - u_ant.taken_cycles[first_hop_beats - 1]);
    end
    if (!early_samples)
      queue_samples(job, job.hop_boundary_beat(), job.ant_data.size() - job.hop_boundary_beat());
  endtask

  function automatic bit same_offsets(input longint first[$], input longint second[$]);
    if (first.size() != second.size())
      return 0;
    foreach (first[i])
      if (first[i] != second[i])
        return 0;
    return 1;
  endfunction

  function automatic string list_offsets(input longint offsets[$]);
    string text;
    text = "";
    foreach (offsets[i])
      text = {text, $sformatf(" %0d", offsets[i])};
    return text;
  endfunction

  task automatic test_review();
    pucch_job jobs[$];
    pucch_job stream[$];
    pucch_job segmented[$];
    pucch_job hopping[4];         // shortest hopping job of each format and code
    int       plain;
    longint   missing[$];
    longint   waiting[$];
    load_sets('{"polar_f2", "polar_f3", "rm"}, jobs);
    load_set("stream", stream);
    load_set("segmented", segmented);
    watchdog_us = 600.0;
    start_up();
    set_stalls(0);

    // Weights ahead of samples, at the start and at the hop boundary
    // The longer hopping jobs of each kind are checked bit for bit by the
    // function and stall runs, so one of each kind is enough here.
    foreach (jobs[i]) begin
      int kind;
      if (jobs[i].malformed() || !jobs[i].hop())
        continue;
      kind = 2 * jobs[i].format3() + jobs[i].polar();
      if (hopping[kind] == null || jobs[i].ant_data.size() < hopping[kind].ant_data.size())
        hopping[kind] = jobs[i];
    end
    foreach (hopping[kind])
      need(hopping[kind], "a hopping job of each format and code");
    plain = 0;
    foreach (jobs[i]) begin
      if (jobs[i].malformed())
        continue;
      if (jobs[i].hop() && jobs[i] != hopping[2 * jobs[i].format3() + jobs[i].polar()])
        continue;
      if (!jobs[i].hop() && plain >= 3)
        continue;
      if (!jobs[i].hop())
        plain++;
      weights_first(jobs[i], 0, missing);
      wait_drained(40000, {"weights before samples: ", jobs[i].describe()});

      // A missing sample must not hold the core while the table lacks weights, so the second hop's
      // weights are taken at the same cycles with its samples waiting. Format 2 jobs are enough.
      if (jobs[i].hop() && !jobs[i].format3()) begin
        weights_first(jobs[i], 1, waiting);
        wait_drained(40000, {"second hop's samples waiting: ", jobs[i].describe()});
        check(missing.size() == jobs[i].weights_per_hop() && same_offsets(missing, waiting),
              $sformatf("%s: second hop's weights taken at%s cycles after the first hop's last sample with its samples missing, at%s with them waiting",
                        jobs[i].describe(), list_offsets(missing), list_offsets(waiting)));
      end
    end

    // Two-block jobs right behind N = 1,024 jobs
    // A two-block job with N = 1,024 already stands in front of the next one,
    // so the N = 1,024 stream job goes only where the job ahead is shorter.
    foreach (segmented[i]) begin
      if (i == 0 || segmented[i - 1].log2n() != 10)
        send_job(stream[0]);
      send_job(segmented[i]);
    end
    wait_drained(400000, "two-block jobs behind long jobs");
  endtask

  task automatic run_test();
    case (test_name)
      "workload":    test_workload();
      "stall":       test_stall();
      "function":    test_function();
      "apb":         test_apb();
      "review":      test_review();
      "reset_core":  test_reset_core();
      "reset_apb":   test_reset_apb();
      "reset_both":  test_reset_both();
      "reset_sweep": test_reset_sweep();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
  endtask

  // TEST SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    rng_state = seed * 32'h2C1B_3C6D + 32'h297A_2D39;
    if (rng_state == 0)
      rng_state = 1;
    u_ant.configure(seed * 3 + 1, 0);
    u_wgt.configure(seed * 5 + 2, 0);
    u_dec.configure(seed * 7 + 3, 0);
    run_test();
    finish_run();
  end

endmodule
