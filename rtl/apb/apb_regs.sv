// APB register file and the APB side of the settings, clear and counter crossings.
module apb_regs (
  input  logic        clk,               // apb_pclk
  input  logic        rst,
  input  logic        reset_held,        // synchronizer output, low two edges before rst

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // SETTINGS TO THE CORE
  output logic        set_req,
  output logic [9:0]  set_data,          // {pre_shift, llr_shift}
  input  logic        set_ack,
  input  logic        settings_needed,

  // CLEAR TO THE CORE
  output logic        clear_req,
  input  logic        clear_ack,

  // COUNTERS FROM THE CORE
  input  logic        count_req,
  input  logic [127:0] count_data,       // {cycles, errors, crc_fails, jobs}
  output logic        count_ack,

  input  logic        core_in_reset
);

  // SYNCHRONIZERS
  logic set_ack_sync;
  logic needed_sync;
  logic clear_ack_sync;
  logic count_req_sync;
  logic core_reset_sync;

  sync_2ff u_set_ack_sync (
    .clk (clk),
    .d   (set_ack),
    .q   (set_ack_sync)
  );

  sync_2ff u_needed_sync (
    .clk (clk),
    .d   (settings_needed),
    .q   (needed_sync)
  );

  sync_2ff u_clear_ack_sync (
    .clk (clk),
    .d   (clear_ack),
    .q   (clear_ack_sync)
  );

  sync_2ff u_count_req_sync (
    .clk (clk),
    .d   (count_req),
    .q   (count_req_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk (clk),
    .d   (core_in_reset),
    .q   (core_reset_sync)
  );

  // ADDRESS DECODE
  localparam logic [9:0] ADDR_ID        = 10'h000;
  localparam logic [9:0] ADDR_LLR_SHIFT = 10'h001;
  localparam logic [9:0] ADDR_STATUS    = 10'h002;
  localparam logic [9:0] ADDR_JOBS      = 10'h003;
  localparam logic [9:0] ADDR_CRC_FAILS = 10'h004;
  localparam logic [9:0] ADDR_ERRORS    = 10'h005;
  localparam logic [9:0] ADDR_CLEAR     = 10'h006;
  localparam logic [9:0] ADDR_CYCLES    = 10'h007;

  localparam logic [31:0] ID_VALUE = 32'h5055_4343;

  logic [9:0] word;
  logic       aligned;
  logic       setup;
  logic       access;
  logic       mapped;
  logic       read_only;
  logic       write_only;
  logic       core_register;
  logic       error;

  assign word    = paddr[11:2];
  assign aligned = (paddr[1:0] == 2'b00);
  assign setup   = psel && !penable;
  assign access  = psel && penable;

  assign mapped        = aligned && (word <= ADDR_CYCLES);
  assign read_only     = (word == ADDR_ID) || (word == ADDR_STATUS) || (word == ADDR_JOBS)
                      || (word == ADDR_CRC_FAILS) || (word == ADDR_ERRORS) || (word == ADDR_CYCLES);
  assign write_only    = (word == ADDR_CLEAR);
  assign core_register = (word == ADDR_LLR_SHIFT) || (word == ADDR_JOBS) || (word == ADDR_CRC_FAILS)
                      || (word == ADDR_ERRORS) || (word == ADDR_CLEAR) || (word == ADDR_CYCLES);

  assign error = !mapped
              || (pwrite && read_only)
              || (!pwrite && write_only)
              || (core_register && core_reset_sync);

  // REGISTERS
  logic [4:0]  llr_shift;
  logic [4:0]  pre_shift;
  logic [31:0] jobs;
  logic [31:0] crc_fails;
  logic [31:0] errors;
  logic [31:0] cycles;
  logic        settings_pending;
  logic        clear_pending;
  logic        access_error;
  logic        write_llr_shift;
  logic        write_clear;
  logic        settings_busy;
  logic        settings_valid;

  assign write_llr_shift = access && pwrite && !access_error && (word == ADDR_LLR_SHIFT);
  assign write_clear     = access && pwrite && !access_error && (word == ADDR_CLEAR) && pwdata[0];

  // REGISTER WRITES
  // The internal reset ends four edges after apb_presetn rises, and an access in the first cycle
  // after the port reset must still work. A write wins over the reset, and tail_write keeps the
  // rest of the reset from undoing it. The master makes no access while apb_presetn is low.
  // tail_write is cleared while the synchronizer still holds the reset, because a power-up value
  // of 1 would otherwise keep every register from its reset value.
  logic tail_write;

  always_ff @(posedge clk) begin
    tail_write <= rst && (write_llr_shift || write_clear || (tail_write && !reset_held));
  end

  always_ff @(posedge clk) begin
    if (write_llr_shift) begin
      llr_shift <= (pwdata[4:0] > 5'd24) ? 5'd24 : pwdata[4:0];
      pre_shift <= (pwdata[12:8] > 5'd24) ? 5'd24 : pwdata[12:8];
    end else if (rst && !tail_write) begin
      llr_shift <= 5'd10;
      pre_shift <= 5'd8;
    end
  end

  // READ DATA
  // Read data and the error flag are registered in the setup phase and shown in the access phase.
  logic [31:0] read_value;

  always_comb begin
    case (word)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_LLR_SHIFT: read_value = {19'd0, pre_shift, 3'd0, llr_shift};
      ADDR_STATUS:    read_value = {29'd0, settings_valid, settings_busy, core_reset_sync};
      ADDR_JOBS:      read_value = jobs;
      ADDR_CRC_FAILS: read_value = crc_fails;
      ADDR_ERRORS:    read_value = errors;
      ADDR_CYCLES:    read_value = cycles;
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      prdata       <= (error || pwrite) ? 32'd0 : read_value;
      access_error <= error;
    end else if (rst) begin
      prdata       <= '0;
      access_error <= 1'b0;
    end
  end

  assign pready  = 1'b1;
  assign pslverr = access_error;

  // SETTINGS TRANSFER
  // A transfer starts only when both req and the returned ack are low, which also covers a
  // handshake cut short by either reset. set_data is held while req is high and has no reset,
  // so an APB reset never changes it under a capture in the core.
  logic settings_idle;
  logic settings_start;

  assign settings_idle  = !set_req && !set_ack_sync;
  assign settings_start = !rst && settings_idle && (settings_pending || needed_sync);

  always_ff @(posedge clk) begin
    if (rst) begin
      set_req          <= 1'b0;
      settings_pending <= 1'b1;
    end else begin
      if (settings_start) begin
        set_req <= 1'b1;
      end else if (set_req && set_ack_sync) begin
        set_req <= 1'b0;
      end
      if (write_llr_shift) begin
        settings_pending <= 1'b1;
      end else if (settings_start) begin
        settings_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (settings_start) begin
      set_data <= {pre_shift, llr_shift};
    end
  end

  assign settings_busy  = set_req || set_ack_sync || settings_pending || needed_sync;
  assign settings_valid = !settings_busy && !core_reset_sync;

  // CLEAR TRANSFER
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_req     <= 1'b0;
      clear_pending <= write_clear || (clear_pending && tail_write);
    end else begin
      if (!clear_req && !clear_ack_sync && clear_pending) begin
        clear_req <= 1'b1;
      end else if (clear_req && clear_ack_sync) begin
        clear_req <= 1'b0;
      end
      if (write_clear) begin
        clear_pending <= 1'b1;
      end else if (!clear_req && !clear_ack_sync) begin
        clear_pending <= 1'b0;
      end
    end
  end

  // COUNTER COPIES
  // While the core asks for settings it has been reset, so its counters are zero and any copy
  // in flight from before the reset is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_ack <= 1'b0;
      jobs      <= '0;
      crc_fails <= '0;
      errors    <= '0;
      cycles    <= '0;
    end else begin
      if (count_req_sync && !count_ack) begin
        count_ack <= 1'b1;
      end else if (!count_req_sync) begin
        count_ack <= 1'b0;
      end
      if (needed_sync) begin
        jobs      <= '0;
        crc_fails <= '0;
        errors    <= '0;
        cycles    <= '0;
      end else if (count_req_sync && !count_ack) begin
        jobs      <= count_data[31:0];
        crc_fails <= count_data[63:32];
        errors    <= count_data[95:64];
        cycles    <= count_data[127:96];
      end
    end
  end

endmodule
