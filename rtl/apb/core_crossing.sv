// Core side of the settings, clear and counter crossings, with the job counters.
module core_crossing (
  input  logic        clk,               // ungated core clock
  input  logic        rst,

  // SETTINGS FROM APB
  input  logic        set_req,
  input  logic [9:0]  set_data,
  output logic        set_ack,
  output logic        settings_needed,

  // CLEAR FROM APB
  input  logic        clear_req,
  output logic        clear_ack,

  // COUNTERS TO APB
  output logic        count_req,
  output logic [127:0] count_data,
  input  logic        count_ack,

  // SETTINGS IN FORCE
  output logic        settings_valid,
  output logic [4:0]  llr_shift,
  output logic [4:0]  pre_shift,

  // EVENTS FROM THE OUTPUT
  input  logic        pipe_en,
  input  logic        event_job,
  input  logic        event_crc_fail,
  input  logic [1:0]  event_errors,

  // DECODER STARTS AND JOB ENDS
  input  logic        polar_start,
  input  logic        rm_start,
  input  logic        job_end
);

  // SYNCHRONIZERS
  logic set_req_sync;
  logic clear_req_sync;
  logic count_ack_sync;

  sync_2ff u_set_req_sync (
    .clk (clk),
    .d   (set_req),
    .q   (set_req_sync)
  );

  sync_2ff u_clear_req_sync (
    .clk (clk),
    .d   (clear_req),
    .q   (clear_req_sync)
  );

  sync_2ff u_count_ack_sync (
    .clk (clk),
    .d   (count_ack),
    .q   (count_ack_sync)
  );

  // SETTINGS SHADOW
  // set_data has been stable for at least two core cycles when the synchronized request is seen.
  // A request that is still high when a core reset ends is acknowledged but not captured, because
  // a newer write can wait behind it on the APB side. settings_needed then stays high, and the APB
  // side sends its current value again once that handshake has ended. sync_2ff has no reset, so a
  // request in flight never looks low just because the core was reset.
  logic settings_capture;
  logic set_req_seen_low;                  // set_req seen low since the core reset

  assign settings_capture = set_req_sync && !set_ack && set_req_seen_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_req_seen_low <= 1'b0;
    end else if (!set_req_sync) begin
      set_req_seen_low <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_ack         <= 1'b0;
      settings_valid  <= 1'b0;
      settings_needed <= 1'b1;
      llr_shift       <= 5'd10;
      pre_shift       <= 5'd8;
    end else begin
      set_ack <= set_req_sync;
      if (settings_capture) begin
        settings_valid  <= 1'b1;
        settings_needed <= 1'b0;
        llr_shift       <= set_data[4:0];
        pre_shift       <= set_data[9:5];
      end
    end
  end

  // CLEAR
  logic clear_capture;

  assign clear_capture = clear_req_sync && !clear_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear_req_sync;
    end
  end

  // DECODE CYCLES
  // Each count runs from the cycle in which its decoder takes a block to the acceptance of the next
  // last output beat at the port, on the free clock so that output stalls count too.
  logic [15:0] polar_count;
  logic [15:0] rm_count;
  logic        polar_running;
  logic        rm_running;
  logic [15:0] polar_cycles;
  logic [15:0] rm_cycles;
  logic        cycles_done;

  assign cycles_done = job_end && (polar_running || rm_running);

  always_ff @(posedge clk) begin
    if (rst) begin
      polar_running <= 1'b0;
      rm_running    <= 1'b0;
      polar_count   <= '0;
      rm_count      <= '0;
      polar_cycles  <= '0;
      rm_cycles     <= '0;
    end else begin
      if (pipe_en && polar_start) begin
        polar_running <= 1'b1;
        polar_count   <= 16'd1;
      end else if (polar_running && job_end) begin
        polar_running <= 1'b0;
        polar_cycles  <= polar_count;
      end else if (polar_running && polar_count != 16'hFFFF) begin
        polar_count <= polar_count + 16'd1;
      end
      if (pipe_en && rm_start) begin
        rm_running <= 1'b1;
        rm_count   <= 16'd1;
      end else if (rm_running && job_end) begin
        rm_running <= 1'b0;
        rm_cycles  <= rm_count;
      end else if (rm_running && rm_count != 16'hFFFF) begin
        rm_count <= rm_count + 16'd1;
      end
    end
  end

  // COUNTERS
  // Output events are counted only in cycles that the gated units actually see. The qualified events
  // are registered first, because they come from the far end of the output unit. Each counter adds
  // them one byte at a time, and keeps beside its value which of its low three bytes are all ones
  // and whether its low byte is 0xfd or 0xfe, so that the carries into the upper bytes come from
  // registers. Computed from the value alone, the carry into the top byte ran through about 25
  // gates after the fourteenth pass's synthesis and missed by 275 ps after the tree
  // (runs/flow-pass14.rst). Each cycle the flags are loaded with what the new value will be, from
  // the same carries, so they describe the value in every branch.
  logic [31:0] jobs;
  logic [31:0] crc_fails;
  logic [31:0] errors;
  logic [4:0]  jobs_flags;
  logic [4:0]  crc_fails_flags;
  logic [4:0]  errors_flags;
  logic        count_job;
  logic        count_crc_fail;
  logic [1:0]  count_errors;
  logic        changed;
  logic        dirty;
  logic        send;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_job      <= 1'b0;
      count_crc_fail <= 1'b0;
      count_errors   <= 2'd0;
    end else begin
      count_job      <= pipe_en && event_job;
      count_crc_fail <= pipe_en && event_crc_fail;
      count_errors   <= pipe_en ? event_errors : 2'd0;
    end
  end

  // Flags: bit 0 low byte 0xff, bit 1 low byte 0xfe, bit 2 low byte 0xfd, bit 3 byte 1 all ones,
  // bit 4 byte 2 all ones.
  function automatic logic low_carry(input logic [1:0] amount, input logic [4:0] flags);
    return (amount == 2'd1 && flags[0])
        || (amount == 2'd2 && (flags[0] || flags[1]))
        || (amount == 2'd3 && (flags[0] || flags[1] || flags[2]));
  endfunction

  function automatic logic [31:0] count_up(input logic [31:0] value, input logic [1:0] amount,
                                          input logic [4:0] flags);
    logic [31:0] result;
    logic        carry;
    result[7:0]   = value[7:0] + 8'(amount);
    carry         = low_carry(amount, flags);
    result[15:8]  = value[15:8] + 8'(carry);
    carry         = carry && flags[3];
    result[23:16] = value[23:16] + 8'(carry);
    carry         = carry && flags[4];
    result[31:24] = value[31:24] + 8'(carry);
    return result;
  endfunction

  function automatic logic [4:0] count_flags(input logic [31:0] value, input logic [1:0] amount,
                                             input logic [4:0] flags);
    logic [7:0] low;
    logic       carry;
    logic [4:0] result;
    low       = value[7:0] + 8'(amount);
    carry     = low_carry(amount, flags);
    result[0] = low == 8'hff;
    result[1] = low == 8'hfe;
    result[2] = low == 8'hfd;
    result[3] = carry ? (value[15:8] == 8'hfe) : (value[15:8] == 8'hff);
    carry     = carry && flags[3];
    result[4] = carry ? (value[23:16] == 8'hfe) : (value[23:16] == 8'hff);
    return result;
  endfunction

  assign changed = count_job || count_crc_fail || (count_errors != 2'd0) || clear_capture
                || settings_capture || cycles_done;

  // A clear loads 0 to 2, so every flag starts low.
  always_ff @(posedge clk) begin
    if (rst) begin
      jobs            <= '0;
      crc_fails       <= '0;
      errors          <= '0;
      jobs_flags      <= '0;
      crc_fails_flags <= '0;
      errors_flags    <= '0;
    end else if (clear_capture) begin
      jobs            <= 32'(count_job);
      crc_fails       <= 32'(count_crc_fail);
      errors          <= 32'(count_errors);
      jobs_flags      <= '0;
      crc_fails_flags <= '0;
      errors_flags    <= '0;
    end else begin
      jobs            <= count_up(jobs, {1'b0, count_job}, jobs_flags);
      crc_fails       <= count_up(crc_fails, {1'b0, count_crc_fail}, crc_fails_flags);
      errors          <= count_up(errors, count_errors, errors_flags);
      jobs_flags      <= count_flags(jobs, {1'b0, count_job}, jobs_flags);
      crc_fails_flags <= count_flags(crc_fails, {1'b0, count_crc_fail}, crc_fails_flags);
      errors_flags    <= count_flags(errors, count_errors, errors_flags);
    end
  end

  // COUNTER COPY
  // count_data has no reset and changes only while the handshake is idle. A copy cut short by
  // a core reset can be torn, and the APB side drops it because settings_needed is then high.
  assign send = !count_req && !count_ack_sync && dirty;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_req <= 1'b0;
      dirty     <= 1'b1;
    end else begin
      if (send) begin
        count_req <= 1'b1;
      end else if (count_req && count_ack_sync) begin
        count_req <= 1'b0;
      end
      dirty <= (dirty && !send) || changed;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      count_data <= {rm_cycles, polar_cycles, errors, crc_fails, jobs};
    end
  end

endmodule
