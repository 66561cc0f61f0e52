// Front-end unit testbench against the model's intermediate dumps.

module front_tb;
  import pucch_pkg::*;

  // RUN SETTINGS
  string       case_dir;
  int          stall_pct;
  int          weight_delay;
  int          ant_gap;
  int          real_dep;
  int          decoder_hold;
  int          compare_streams;
  int          seed;
  int          max_cycles;
  int          reset_job;
  int          reset_beat;
  int          restart_ant;
  int          restart_wgt;
  bit          reset_done;

  logic        clk;
  logic        rst;
  logic        pipe_en;
  logic        enable_latch;
  logic        gclk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Clock gate as the top builds it: the enable is latched while the clock is low.
  always_latch begin
    if (!clk) begin
      enable_latch = pipe_en;
    end
  end

  assign gclk = clk & enable_latch;

  // STIMULUS FILES
  logic [63:0] ant_data [$];
  bit          ant_last [$];
  bit          ant_user [$];
  logic [79:0] wgt_data_q [$];
  bit          wgt_last_q [$];
  logic [31:0] exp_word [$];
  bit          exp_last [$];
  logic [4:0]  llr_shift;
  logic [4:0]  pre_shift;

  // PER-JOB FACTS FROM THE HEADERS AND THE EXPECTED OUTPUT
  int          job_count;
  bit          job_format3 [int];
  bit          job_polar [int];
  int          job_e [int];
  int          job_c [int];
  int          job_mrb [int];
  bit          job_error [int];
  bit          job_wgt_error [int];
  int          job_start [int];
  int          job_weights [int];

  function automatic string job_file(int index, string name);
    return $sformatf("%s/job%02d_%s.txt", case_dir, index, name);
  endfunction

  task automatic read_values(input string path, output logic [255:0] values [$], input int per_line);
    int          fd;
    string       line;
    logic [255:0] a;
    logic [255:0] b;
    int          n;
    values = {};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if (per_line == 2) begin
        n = $sscanf(line, "%h %h", a, b);
        values.push_back(a);
        values.push_back(b);
      end else begin
        n = $sscanf(line, "%h", a);
        values.push_back(a);
      end
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    int          fd;
    string       line;
    logic [79:0] data;
    logic        last;
    logic        user;
    int          n;
    int          index;
    int          first;
    int          e;

    fd = $fopen({case_dir, "/ant.hex"}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s/ant.hex", case_dir);
      $finish;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      n = $sscanf(line, "%h %h %h", data, last, user);
      ant_data.push_back(data[63:0]);
      ant_last.push_back(last);
      ant_user.push_back(user);
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/wgt.hex"}, "r");
    while (fd != 0 && !$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      n = $sscanf(line, "%h %h", data, last);
      wgt_data_q.push_back(data);
      wgt_last_q.push_back(last);
    end
    if (fd != 0) begin
      $fclose(fd);
    end

    fd = $fopen({case_dir, "/exp.hex"}, "r");
    while (fd != 0 && !$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      n = $sscanf(line, "%h %h", data, last);
      exp_word.push_back(data[31:0]);
      exp_last.push_back(last);
    end
    if (fd != 0) begin
      $fclose(fd);
    end

    fd = $fopen({case_dir, "/settings.hex"}, "r");
    while (fd != 0 && !$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      n = $sscanf(line, "%h %h", first, e);
      llr_shift = 5'(first);
      pre_shift = 5'(e);
    end
    if (fd != 0) begin
      $fclose(fd);
    end

    // Job headers
    index = 0;
    first = 0;
    for (int i = 0; i < ant_data.size(); i++) begin
      if (i == first) begin
        job_start[index]   = i;
        job_weights[index] = int'(ant_data[i][24:20]) * (ant_data[i][33] ? 2 : 1);
        job_format3[index] = ant_data[i][0];
        job_polar[index]   = ant_data[i][1];
        job_mrb[index]     = int'(ant_data[i][24:20]);
        job_c[index]       = int'(ant_data[i][13]) + 1;
        e = int'(ant_data[i][24:20]) * int'(ant_data[i][28:25]) * (ant_data[i][0] ? 24 : 16);
        job_e[index] = e;
      end
      if (ant_last[i]) begin
        index++;
        first = i + 1;
      end
    end
    job_count = index;

    // Status of each job from its last output beat
    index = 0;
    for (int i = 0; i < exp_word.size(); i++) begin
      if (exp_last[i]) begin
        job_error[index]     = exp_word[i][18];
        job_wgt_error[index] = exp_word[i][19];
        index++;
      end
    end
    if (index != job_count) begin
      $display("BENCH FAIL %0d jobs in ant.hex, %0d in exp.hex", job_count, index);
      $finish;
    end
  endtask

  // SOURCES
  logic [65:0] ant_port_data;
  logic        ant_port_valid;
  logic        ant_port_ready;
  logic [80:0] wgt_port_data;
  logic        wgt_port_valid;
  logic        wgt_port_ready;
  int          ant_next;
  int          wgt_next;
  longint      cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      ant_next       <= restart_ant;
      ant_port_valid <= 1'b0;
    end else begin
      if (ant_port_valid & ant_port_ready) begin
        ant_next <= ant_next + 1;
      end
      if (~ant_port_valid | ant_port_ready) begin
        if (((ant_port_valid & ant_port_ready) ? ant_next + 1 : ant_next) < ant_data.size()
            && $urandom_range(99) >= stall_pct && (ant_gap == 0 || (cycle / longint'(ant_gap)) % 2 == 0)) begin
          ant_port_valid <= 1'b1;
          ant_port_data  <= {ant_user[(ant_port_valid & ant_port_ready) ? ant_next + 1 : ant_next],
                             ant_last[(ant_port_valid & ant_port_ready) ? ant_next + 1 : ant_next],
                             ant_data[(ant_port_valid & ant_port_ready) ? ant_next + 1 : ant_next]};
        end else begin
          ant_port_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wgt_next       <= restart_wgt;
      wgt_port_valid <= 1'b0;
    end else begin
      if (wgt_port_valid & wgt_port_ready) begin
        wgt_next <= wgt_next + 1;
      end
      if (~wgt_port_valid | wgt_port_ready) begin
        if (((wgt_port_valid & wgt_port_ready) ? wgt_next + 1 : wgt_next) < wgt_data_q.size()
            && cycle > longint'(weight_delay) && $urandom_range(99) >= stall_pct) begin
          wgt_port_valid <= 1'b1;
          wgt_port_data  <= {wgt_last_q[(wgt_port_valid & wgt_port_ready) ? wgt_next + 1 : wgt_next],
                             wgt_data_q[(wgt_port_valid & wgt_port_ready) ? wgt_next + 1 : wgt_next]};
        end else begin
          wgt_port_valid <= 1'b0;
        end
      end
    end
  end

  // INPUT SLICES
  logic [65:0] ant_core_data;
  logic        ant_core_valid;
  logic        ant_holds;
  logic        ant_take;
  logic [80:0] wgt_core_data;
  logic        wgt_core_valid;
  logic        wgt_take;

  axis_slice #(.WIDTH(66)) u_ant_slice (
    .clk           (clk),
    .rst           (rst),
    .s_data        (ant_port_data),
    .s_valid       (ant_port_valid),
    .s_ready       (ant_port_ready),
    .m_data        (ant_core_data),
    .m_valid       (ant_core_valid),
    .m_ready       (ant_take & pipe_en),
    .holds_beat    (ant_holds),
    .cannot_accept ()
  );

  axis_slice #(.WIDTH(81)) u_wgt_slice (
    .clk           (clk),
    .rst           (rst),
    .s_data        (wgt_port_data),
    .s_valid       (wgt_port_valid),
    .s_ready       (wgt_port_ready),
    .m_data        (wgt_core_data),
    .m_valid       (wgt_core_valid),
    .m_ready       (wgt_take & pipe_en),
    .holds_beat    (),
    .cannot_accept ()
  );

  // FRONT END
  job_t         job;
  logic         in_sample_stream;
  logic         weights_complete;
  logic         comb_job_valid;
  logic         comb_job_ready;
  logic         comb_busy;
  logic         comb_wgt_error;
  logic         smp_valid;
  logic         smp_ready;
  logic [63:0]  smp_data;
  logic         dmp_job_valid;
  logic         dmp_job_ready;
  logic         dep_job_valid;
  logic         dep_job_ready;
  logic         rr_job_valid;
  logic         rr_job_ready;
  logic         rr_abort;
  logic         rr_end_valid;
  logic         rr_end_bad;
  logic         flag_valid;
  logic         flag_ready;
  logic [63:0]  flag_data;
  logic         desc_valid;
  logic         desc_ready;
  logic         desc_polar;
  logic         desc_two_blocks;
  logic [9:0]   desc_a_r;
  logic         desc_filler;
  logic         desc_malformed;
  logic         desc_wgt_error;
  logic [24:0]  z_re;
  logic [24:0]  z_im;
  logic         z_sym_end;
  logic         zd_valid;
  logic         zd_ready;
  logic         zx_valid;
  logic         zx_ready;
  logic         x_valid;
  logic         x_ready;
  logic [15:0]  x_re;
  logic [15:0]  x_im;
  logic         llr_valid;
  logic         llr_ready;
  logic [5:0]   llr0;
  logic [5:0]   llr1;
  logic [12:0]  llr_index;
  logic         rm_valid;
  logic         rm_ready;
  logic [383:0] rm_acc;
  logic [3:0]   rm_k;
  logic         cb_valid;
  logic         cb_ready;
  job_t         cb_job;
  logic         cb_block;
  logic         cb_rd_en;
  logic [4:0]   cb_rd_addr;
  logic [255:0] cb_rd_data;
  logic         cb_release;
  logic         dep_fill_buf;
  logic         dep_busy;
  logic         dep_req;
  logic         dep_buf;
  logic         dep_we;
  logic [4:0]   dep_addr;
  logic [255:0] dep_wdata;
  logic         dep_gnt;
  logic [255:0] dep_rdata;

  assign pipe_en = rst | ~(in_sample_stream & ~ant_holds & weights_complete);

  front_ctrl u_front_ctrl (
    .clk                (gclk),
    .rst                (rst),
    .settings_valid     (1'b1),
    .settings_llr_shift (llr_shift),
    .settings_pre_shift (pre_shift),
    .in_valid           (ant_core_valid),
    .in_take            (ant_take),
    .in_data            (ant_core_data[63:0]),
    .in_last            (ant_core_data[64]),
    .in_user            (ant_core_data[65]),
    .in_sample_stream   (in_sample_stream),
    .job                (job),
    .comb_job_valid     (comb_job_valid),
    .comb_job_ready     (comb_job_ready),
    .comb_busy          (comb_busy),
    .comb_wgt_error     (comb_wgt_error),
    .smp_valid          (smp_valid),
    .smp_ready          (smp_ready),
    .smp_data           (smp_data),
    .dmp_job_valid      (dmp_job_valid),
    .dmp_job_ready      (dmp_job_ready),
    .dep_job_valid      (dep_job_valid),
    .dep_job_ready      (dep_job_ready),
    .rr_job_valid       (rr_job_valid),
    .rr_job_ready       (rr_job_ready),
    .rr_abort           (rr_abort),
    .rr_end_valid       (rr_end_valid),
    .rr_end_bad         (rr_end_bad),
    .flag_valid         (flag_valid),
    .flag_ready         (flag_ready),
    .flag_data          (flag_data),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_polar         (desc_polar),
    .desc_two_blocks    (desc_two_blocks),
    .desc_a_r           (desc_a_r),
    .desc_filler        (desc_filler),
    .desc_malformed     (desc_malformed),
    .desc_wgt_error     (desc_wgt_error)
  );

  combiner u_combiner (
    .clk              (gclk),
    .rst              (rst),
    .job_valid        (comb_job_valid),
    .job_ready        (comb_job_ready),
    .job              (job),
    .job_busy         (comb_busy),
    .job_wgt_error    (comb_wgt_error),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_data         (smp_data),
    .wgt_valid        (wgt_core_valid),
    .wgt_ready        (wgt_take),
    .wgt_data         (wgt_core_data[79:0]),
    .wgt_last         (wgt_core_data[80]),
    .weights_complete (weights_complete),
    .z_re             (z_re),
    .z_im             (z_im),
    .z_sym_end        (z_sym_end),
    .dmp_valid        (zd_valid),
    .dmp_ready        (zd_ready),
    .dep_valid        (zx_valid),
    .dep_ready        (zx_ready)
  );

  demapper u_demapper (
    .clk       (gclk),
    .rst       (rst),
    .job_valid (dmp_job_valid),
    .job_ready (dmp_job_ready),
    .job       (job),
    .z_valid   (zd_valid),
    .z_ready   (zd_ready),
    .z_re      (z_re),
    .z_im      (z_im),
    .x_valid   (x_valid),
    .x_ready   (x_ready),
    .x_re      (x_re),
    .x_im      (x_im),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr0      (llr0),
    .llr1      (llr1),
    .llr_index (llr_index)
  );

  rate_recovery u_rate_recovery (
    .clk        (gclk),
    .mem_clk    ({2{gclk}}),
    .rst        (rst),
    .job_valid  (rr_job_valid),
    .job_ready  (rr_job_ready),
    .job        (job),
    .job_abort  (rr_abort),
    .end_valid  (rr_end_valid),
    .end_bad    (rr_end_bad),
    .flag_valid (flag_valid),
    .flag_ready (flag_ready),
    .flag_data  (flag_data),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr0       (llr0),
    .llr1       (llr1),
    .llr_index  (llr_index),
    .rm_valid   (rm_valid),
    .rm_ready   (rm_ready),
    .rm_acc     (rm_acc),
    .rm_k       (rm_k),
    .cb_valid   (cb_valid),
    .cb_ready   (cb_ready),
    .cb_job     (cb_job),
    .cb_block   (cb_block),
    .cb_rd_en   (cb_rd_en),
    .cb_rd_addr (cb_rd_addr),
    .cb_rd_data (cb_rd_data),
    .cb_release (cb_release),
    .dep_fill_buf (dep_fill_buf),
    .dep_busy   (dep_busy),
    .dep_req    (dep_req),
    .dep_buf    (dep_buf),
    .dep_we     (dep_we),
    .dep_addr   (dep_addr),
    .dep_wdata  (dep_wdata),
    .dep_gnt    (dep_gnt),
    .dep_rdata  (dep_rdata)
  );

  // CHECK BOOKKEEPING
  int errors;
  int checks;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH at cycle %0d: %s", cycle, text);
    end
  endtask

  // Next job at or after a given index that has a given dump, or job_count.
  function automatic int next_with(int from, string name);
    int fd;
    for (int k = from; k < job_count; k++) begin
      fd = $fopen(job_file(k, name), "r");
      if (fd != 0) begin
        $fclose(fd);
        return k;
      end
    end
    return job_count;
  endfunction

  // Jobs as the units start them, so that the streams can be split without knowing which jobs are malformed.
  int           z_jobs [$];
  int           l_jobs [$];

  always @(posedge gclk) begin
    if (!rst && comb_job_valid && comb_job_ready) begin
      z_jobs.push_back(desc_job);
    end
    if (!rst && dmp_job_valid && dmp_job_ready) begin
      l_jobs.push_back(desc_job);
    end
  end

  // COMBINED VALUES
  int           z_job;
  int           z_left;
  logic [255:0] z_expected [$];

  always @(posedge gclk) begin
    if (!rst && compare_streams != 0 && ((zd_valid && zd_ready) || (zx_valid && zx_ready))) begin
      if (z_left == 0) begin
        z_job  = z_jobs.pop_front();
        z_left = job_e[z_job] / 2;
        read_values(job_file(z_job, "z"), z_expected, 2);
      end
      z_left--;
      if (z_expected.size() >= 2) begin
        checks++;
        if (z_re !== z_expected[0][24:0] || z_im !== z_expected[1][24:0]) begin
          fail($sformatf("job %0d z %h %h expected %h %h", z_job, z_re, z_im, z_expected[0][24:0], z_expected[1][24:0]));
        end
        void'(z_expected.pop_front());
        void'(z_expected.pop_front());
      end else if (!job_error[z_job]) begin
        fail($sformatf("job %0d has more combined values than its dump", z_job));
      end
    end
  end

  // LLRS
  int           l_job;
  int           l_bit;
  int           l_left;
  logic [255:0] l_expected [$];

  always @(posedge gclk) begin
    if (!rst && compare_streams != 0 && llr_valid && llr_ready) begin
      if (l_left == 0) begin
        l_job  = l_jobs.pop_front();
        l_left = job_e[l_job] / 2;
        l_bit  = 0;
        read_values(job_file(l_job, "llr"), l_expected, 1);
      end
      l_left--;
      if (l_expected.size() < 2) begin
        if (!job_error[l_job]) begin
          fail($sformatf("job %0d has more LLRs than its dump", l_job));
        end
        l_bit += 2;
      end else begin
        checks++;
        if (llr0 !== l_expected[0][5:0] || llr1 !== l_expected[1][5:0] || int'(llr_index) != l_bit) begin
          fail($sformatf("job %0d bit %0d llr %h %h index %0d expected %h %h", l_job, l_bit, llr0, llr1,
                         llr_index, l_expected[0][5:0], l_expected[1][5:0]));
        end
        void'(l_expected.pop_front());
        void'(l_expected.pop_front());
        l_bit += 2;
      end
    end
  end

  // RM DECODER STAND-IN
  int           rm_job;
  int           rm_wait;
  logic [255:0] rm_expected [$];

  always @(posedge gclk) begin
    if (rst) begin
      rm_ready <= 1'b0;
      rm_wait  <= 0;
    end else begin
      rm_ready <= 1'b0;
      if (rm_valid && !rm_ready) begin
        if (rm_wait == 0) begin
          rm_job = next_with(rm_job + 1, "rm_acc");
          read_values(job_file(rm_job, "rm_acc"), rm_expected, 1);
          if (rm_expected.size() != 32) begin
            fail($sformatf("RM handoff with no dump left (job %0d)", rm_job));
          end else begin
            for (int i = 0; i < 32; i++) begin
              checks++;
              if (rm_acc[12*i +: 12] !== rm_expected[i][11:0]) begin
                fail($sformatf("job %0d acc %0d %h expected %h", rm_job, i, rm_acc[12*i +: 12], rm_expected[i][11:0]));
              end
            end
          end
          rm_wait <= 1 + $urandom_range(20);
        end else if (rm_wait == 1) begin
          rm_ready <= 1'b1;
          rm_wait  <= 0;
        end else begin
          rm_wait <= rm_wait - 1;
        end
      end
    end
  end

  // POLAR DECODER STAND-IN
  typedef enum int {
    D_IDLE,
    D_READ,
    D_HOLD
  } decoder_state_e;

  decoder_state_e decoder_state;
  int           cb_job_index;
  int           cb_block_expected;
  int           read_word;
  int           read_words;
  int           hold_left;
  logic         read_pending;
  int           read_pending_word;
  logic [255:0] cb_expected [$];
  int           handoffs;

  always @(posedge gclk) begin
    if (rst) begin
      decoder_state     <= D_IDLE;
      cb_ready          <= 1'b0;
      cb_rd_en          <= 1'b0;
      cb_release        <= 1'b0;
      read_pending      <= 1'b0;
      cb_block_expected  = 0;
    end else begin
      cb_release   <= 1'b0;
      cb_rd_en     <= 1'b0;
      read_pending <= cb_rd_en;
      read_pending_word <= int'(cb_rd_addr);
      if (read_pending) begin
        checks++;
        if (read_pending_word < cb_expected.size() && cb_rd_data !== cb_expected[read_pending_word]) begin
          fail($sformatf("job %0d block %0d word %0d\n  got %h\n  exp %h", cb_job_index, cb_block_expected,
                         read_pending_word, cb_rd_data, cb_expected[read_pending_word]));
        end
      end
      case (decoder_state)
        D_IDLE: begin
          cb_ready <= 1'b1;
          if (cb_valid && cb_ready) begin
            cb_ready <= 1'b0;
            if (cb_block_expected == 0) begin
              cb_job_index = next_with(cb_job_index + 1, "b0_cb");
            end
            read_values(job_file(cb_job_index, $sformatf("b%0d_cb", cb_block_expected)), cb_expected, 1);
            if (cb_expected.size() == 0) begin
              fail($sformatf("polar handoff with no dump left (job %0d)", cb_job_index));
            end
            if (int'(cb_block) != cb_block_expected) begin
              fail($sformatf("handoff block %0d expected %0d", cb_block, cb_block_expected));
            end
            handoffs++;
            read_words     = cb_expected.size();
            read_word      = 0;
            decoder_state <= D_READ;
          end
        end
        D_READ: begin
          if (read_word < read_words) begin
            if ($urandom_range(3) != 0) begin
              cb_rd_en   <= 1'b1;
              cb_rd_addr <= 5'(read_word);
              read_word   = read_word + 1;
            end
          end else if (!read_pending && !cb_rd_en) begin
            hold_left      = decoder_hold + $urandom_range(decoder_hold / 4 + 1);
            decoder_state <= D_HOLD;
          end
        end
        default: begin
          if (hold_left == 0) begin
            cb_release    <= 1'b1;
            decoder_state <= D_IDLE;
            if (cb_block_expected == 0 && job_c[cb_job_index] == 2) begin
              cb_block_expected = 1;
            end else begin
              cb_block_expected = 0;
            end
          end else begin
            hold_left = hold_left - 1;
          end
        end
      endcase
    end
  end

  // DEPRECODER STAND-IN
  // Takes one symbol of combined values, stores it in words 32 to 63 of the buffer its first bit belongs to,
  // reads it back, then sends the model's inverse DFT outputs.
  typedef enum int {
    P_TAKE,
    P_WRITE,
    P_SEND
  } dep_state_e;

  dep_state_e   dep_state;
  logic         stub_z_ready;
  logic         stub_busy;
  logic         stub_x_valid;
  logic [15:0]  stub_x_re;
  logic [15:0]  stub_x_im;
  logic         stub_req;
  logic         stub_buf;
  logic         stub_we;
  logic [4:0]   stub_addr;
  logic [255:0] stub_wdata;
  int           dep_job;
  int           dep_count;
  int           dep_words;
  int           dep_word;
  int           dep_check_word;
  logic         dep_read_wait;
  logic [255:0] dep_store [32];
  logic [255:0] x_expected [$];
  int           dep_symbols_left;
  int           dep_read_next;
  int           dep_sent;
  int           dep_jobs [$];

  always @(posedge gclk) begin
    if (!rst && dep_job_valid && dep_job_ready) begin
      dep_jobs.push_back(desc_job);
    end
  end

  assign stub_z_ready  = (dep_state == P_TAKE);
  assign stub_busy     = (dep_state != P_TAKE) | (dep_count != 0);
  assign dep_job_ready = 1'b1;

  always @(posedge gclk) begin
    if (rst) begin
      dep_state     <= P_TAKE;
      stub_req       <= 1'b0;
      stub_x_valid       <= 1'b0;
      dep_count      = 0;
      dep_symbols_left = 0;
      dep_read_wait <= 1'b0;
    end else begin
      dep_read_wait <= 1'b0;
      if (dep_read_wait) begin
        checks++;
        if (dep_rdata !== dep_store[dep_check_word]) begin
          fail($sformatf("storage word %0d read back wrong", dep_check_word));
        end
      end
      case (dep_state)
        P_TAKE: begin
          if (zx_valid && real_dep == 0) begin
            if (dep_count == 0) begin
              stub_buf <= dep_fill_buf;
            end
            if (dep_count == 0 && dep_symbols_left == 0) begin
              dep_job          = dep_jobs.pop_front();
              dep_symbols_left = job_e[dep_job] / (24 * job_mrb[dep_job]);
              read_values(job_file(dep_job, "x"), x_expected, 2);
            end
            dep_store[dep_count / 8][32 * (dep_count % 8) +: 32] = {z_im[15:0], z_re[15:0]};
            dep_count = dep_count + 1;
            if (z_sym_end) begin
              dep_words = (dep_count + 7) / 8;
              dep_word  = 0;
              dep_state <= P_WRITE;
            end
          end
        end
        P_WRITE: begin
          stub_req   <= 1'b1;
          stub_we    <= 1'b1;
          stub_addr  <= 5'(dep_word);
          stub_wdata <= dep_store[dep_word];
          if (stub_req && dep_gnt) begin
            if (dep_word + 1 == dep_words) begin
              stub_req       <= 1'b0;
              dep_read_next  = 0;
              dep_sent       = 0;
              dep_state     <= P_SEND;
            end else begin
              dep_word = dep_word + 1;
              stub_addr  <= 5'(dep_word);
              stub_wdata <= dep_store[dep_word];
            end
          end
        end
        default: begin
          if (stub_x_valid && x_ready) begin
            if (x_expected.size() >= 2) begin
              void'(x_expected.pop_front());
              void'(x_expected.pop_front());
            end
            dep_count = dep_count - 1;
            dep_sent  = dep_sent + 1;
          end
          if (stub_req) begin
            stub_x_valid <= 1'b0;
            if (dep_gnt) begin
              dep_read_wait  <= 1'b1;
              dep_check_word  = dep_read_next;
              dep_read_next   = dep_read_next + 1;
              stub_req        <= 1'b0;
            end
          end else if (dep_count == 0) begin
            stub_x_valid          <= 1'b0;
            dep_symbols_left  = dep_symbols_left - 1;
            dep_state        <= P_TAKE;
          end else if (dep_read_next < dep_words && 8 * dep_read_next <= dep_sent) begin
            // Read back each stored word while the symbol is read out, as the inverse DFT does.
            stub_x_valid  <= 1'b0;
            stub_req  <= 1'b1;
            stub_we   <= 1'b0;
            stub_addr <= 5'(dep_read_next);
          end else if ($urandom_range(3) != 0) begin
            stub_x_valid <= 1'b1;
            stub_x_re    <= (x_expected.size() >= 2) ? x_expected[0][15:0] : 16'd0;
            stub_x_im    <= (x_expected.size() >= 2) ? x_expected[1][15:0] : 16'd0;
          end else begin
            stub_x_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // REAL INVERSE DFT, SELECTED AT RUN TIME
  logic         real_z_ready;
  logic         real_x_valid;
  logic [15:0]  real_x_re;
  logic [15:0]  real_x_im;
  logic         real_busy;
  logic         real_req;
  logic         real_buf;
  logic         real_we;
  logic [4:0]   real_addr;
  logic [255:0] real_wdata;

  deprecoder u_deprecoder (
    .clk       (gclk),
    .rst       (rst),
    .job       (job),
    .job_valid (dep_job_valid & (real_dep != 0)),
    .z_valid   (zx_valid & (real_dep != 0)),
    .z_ready   (real_z_ready),
    .z_re      (z_re),
    .z_im      (z_im),
    .z_last    (z_sym_end),
    .x_valid   (real_x_valid),
    .x_ready   (x_ready),
    .x_re      (real_x_re),
    .x_im      (real_x_im),
    .x_last    (),
    .fill_buf  (dep_fill_buf),
    .sym_busy  (real_busy),
    .sto_req   (real_req),
    .sto_buf   (real_buf),
    .sto_we    (real_we),
    .sto_addr  (real_addr),
    .sto_wdata (real_wdata),
    .sto_gnt   (dep_gnt),
    .sto_rdata (dep_rdata)
  );

  assign zx_ready  = (real_dep != 0) ? real_z_ready : stub_z_ready;
  assign x_valid   = (real_dep != 0) ? real_x_valid : stub_x_valid;
  assign x_re      = (real_dep != 0) ? real_x_re : stub_x_re;
  assign x_im      = (real_dep != 0) ? real_x_im : stub_x_im;
  assign dep_busy  = (real_dep != 0) ? real_busy : stub_busy;
  assign dep_req   = (real_dep != 0) ? real_req : stub_req;
  assign dep_buf   = (real_dep != 0) ? real_buf : stub_buf;
  assign dep_we    = (real_dep != 0) ? real_we : stub_we;
  assign dep_addr  = (real_dep != 0) ? real_addr : stub_addr;
  assign dep_wdata = (real_dep != 0) ? real_wdata : stub_wdata;

  // DESCRIPTORS
  int desc_job;

  assign desc_ready = 1'b1;

  always @(posedge gclk) begin
    if (!rst && desc_valid && desc_ready) begin
      checks++;
      if (desc_job >= job_count) begin
        fail("descriptor beyond the last job");
      end else if (desc_malformed !== job_error[desc_job] || desc_wgt_error !== job_wgt_error[desc_job]
                   || desc_polar !== job_polar[desc_job]) begin
        fail($sformatf("job %0d descriptor malformed %0d wgt_error %0d polar %0d, expected %0d %0d %0d", desc_job,
                       desc_malformed, desc_wgt_error, desc_polar, job_error[desc_job], job_wgt_error[desc_job],
                       job_polar[desc_job]));
      end
      desc_job++;
    end
  end

  // SCENARIO COUNTERS
  int     hold_cycles;
  int     bubble_loads;
  int     wait_cycles;
  int     span_cycles;

  always @(posedge clk) begin
    if (!rst) begin
      hold_cycles  += int'(!pipe_en);
      bubble_loads += int'(in_sample_stream && !ant_holds && !weights_complete && wgt_core_valid && wgt_take);
      wait_cycles  += int'(u_rate_recovery.phase == 3'd2 && u_rate_recovery.fill_active && pipe_en);
      span_cycles  += int'(pipe_en && dep_busy && u_rate_recovery.buf_state[dep_buf] == 2'd2);
    end
  end

  // RUN
  int     expected_handoffs;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/smoke";
    if (!$value$plusargs("stall=%d", stall_pct)) stall_pct = 0;
    if (!$value$plusargs("weight_delay=%d", weight_delay)) weight_delay = 0;
    if (!$value$plusargs("ant_gap=%d", ant_gap)) ant_gap = 0;
    if (!$value$plusargs("real_dep=%d", real_dep)) real_dep = 0;
    if (!$value$plusargs("hold=%d", decoder_hold)) decoder_hold = 20;
    if (!$value$plusargs("streams=%d", compare_streams)) compare_streams = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", max_cycles)) max_cycles = 400000;
    if (!$value$plusargs("reset_job=%d", reset_job)) reset_job = -1;
    if (!$value$plusargs("reset_beat=%d", reset_beat)) reset_beat = 0;
    void'($urandom(seed));
    load_case();
    z_left       = 0;
    l_left       = 0;
    rm_job       = -1;
    cb_job_index = -1;
    dep_job      = -1;
    desc_job     = 0;
    errors       = 0;
    checks       = 0;
    handoffs     = 0;
    hold_cycles  = 0;
    bubble_loads = 0;
    wait_cycles  = 0;
    span_cycles  = 0;
    expected_handoffs = 0;
    for (int k = 0; k < job_count; k++) begin
      if (job_polar[k] && !job_error[k]) begin
        expected_handoffs += job_c[k];
      end
    end
    restart_ant = 0;
    restart_wgt = 0;
    reset_done  = 1'b0;
    rst   = 1'b1;
    cycle = 0;
    repeat (8) @(posedge clk);
    rst = 1'b0;
    while (cycle < longint'(max_cycles)) begin
      @(posedge clk);
      cycle++;

      // Core reset in mid-job: both sources start again with the next job.
      if (reset_job >= 0 && !reset_done && ant_next >= job_start[reset_job] + reset_beat) begin
        reset_done  = 1'b1;
        restart_ant = job_start[reset_job + 1];
        restart_wgt = 0;
        for (int k = 0; k <= reset_job; k++) begin
          restart_wgt += job_weights[k];
        end
        #2;
        rst = 1'b1;
        repeat (8) @(posedge clk);
        #2;
        desc_job          = reset_job + 1;
        z_jobs            = {};
        l_jobs            = {};
        dep_jobs          = {};
        z_left            = 0;
        l_left            = 0;
        dep_count         = 0;
        dep_symbols_left  = 0;
        rm_job            = reset_job;
        cb_job_index      = reset_job;
        cb_block_expected = 0;
        handoffs          = 0;
        expected_handoffs = 0;
        for (int k = reset_job + 1; k < job_count; k++) begin
          if (job_polar[k] && !job_error[k]) begin
            expected_handoffs += job_c[k];
          end
        end
        rst = 1'b0;
        $display("core reset during job %0d at cycle %0d", reset_job, cycle);
      end
      if (desc_job == job_count && handoffs == expected_handoffs && decoder_state == D_IDLE && !rm_valid) begin
        break;
      end
    end
    if (cycle >= longint'(max_cycles)) begin
      $display("BENCH FAIL watchdog after %0d cycles: %0d of %0d descriptors, %0d of %0d handoffs", cycle,
               desc_job, job_count, handoffs, expected_handoffs);
    end else if (errors != 0) begin
      $display("BENCH FAIL %0d mismatches in %0d checks", errors, checks);
    end else begin
      $display("front end: %0d jobs, %0d checks, %0d cycles", job_count, checks, cycle);
      $display("core held for a sample %0d cycles, weights taken during a sample bubble %0d", hold_cycles, bubble_loads);
      $display("block 0 waiting for the other buffer %0d cycles, held for a spanning symbol %0d cycles", wait_cycles,
               span_cycles);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
