// Unit testbench of apb_regs and core_crossing on two asynchronous clocks.
`timescale 1ns / 1ps

module apb_crossing_tb;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst = 1'b1;
  logic apb_rst = 1'b1;

  always #0.5555 clk = ~clk;

  initial begin
    #1.37;
    forever #5 apb_clk = ~apb_clk;
  end

  // DEVICE UNDER TEST
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        set_req;
  logic [9:0]  set_data;
  logic        set_ack;
  logic        settings_needed;
  logic        clear_req;
  logic        clear_ack;
  logic        count_req;
  logic [95:0] count_data;
  logic        count_ack;
  logic        settings_valid;
  logic [4:0]  llr_shift;
  logic [4:0]  pre_shift;
  logic        pipe_en = 1'b1;
  logic        event_job = 1'b0;
  logic        event_crc_fail = 1'b0;
  logic [1:0]  event_errors = 2'd0;

  apb_regs u_apb_regs (
    .clk             (apb_clk),
    .rst             (apb_rst),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .set_req         (set_req),
    .set_data        (set_data),
    .set_ack         (set_ack),
    .settings_needed (settings_needed),
    .clear_req       (clear_req),
    .clear_ack       (clear_ack),
    .count_req       (count_req),
    .count_data      (count_data),
    .count_ack       (count_ack),
    .core_in_reset   (rst)
  );

  core_crossing u_core_crossing (
    .clk             (clk),
    .rst             (rst),
    .set_req         (set_req),
    .set_data        (set_data),
    .set_ack         (set_ack),
    .settings_needed (settings_needed),
    .clear_req       (clear_req),
    .clear_ack       (clear_ack),
    .count_req       (count_req),
    .count_data      (count_data),
    .count_ack       (count_ack),
    .settings_valid  (settings_valid),
    .llr_shift       (llr_shift),
    .pre_shift       (pre_shift),
    .pipe_en         (pipe_en),
    .event_job       (event_job),
    .event_crc_fail  (event_crc_fail),
    .event_errors    (event_errors)
  );

  int errors = 0;

  // WATCHDOG
  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // APB ACCESSES
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge apb_clk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge apb_clk);
    penable = 1'b1;
    #0.1;
    read_data = prdata;
    error     = pslverr;
    @(negedge apb_clk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic error_expected);
    logic [31:0] data;
    logic        error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error !== error_expected || (!error && data !== value)) begin
      errors++;
      $display("read %h: %h error %b, expected %h error %b", address, data, error, value, error_expected);
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic error_expected);
    logic [31:0] data;
    logic        error;
    apb_access(1'b1, address, value, data, error);
    if (error !== error_expected) begin
      errors++;
      $display("write %h: error %b, expected %b", address, error, error_expected);
    end
  endtask

  task automatic core_events(input int jobs, input int crc_fails, input int error_count);
    for (int n = 0; n < jobs; n++) begin
      @(negedge clk);
      event_job      = 1'b1;
      event_crc_fail = (n < crc_fails);
      event_errors   = (n < error_count) ? 2'd1 : 2'd0;
      pipe_en        = 1'b1;
      @(negedge clk);
      event_job      = 1'b0;
      event_crc_fail = 1'b0;
      event_errors   = 2'd0;

      // A held cycle must not count the same event twice.
      pipe_en        = 1'b0;
      event_job      = 1'b1;
      @(negedge clk);
      event_job      = 1'b0;
      pipe_en        = 1'b1;
    end
  endtask

  task automatic wait_settled;
    logic [31:0] data;
    logic        error;
    do begin
      apb_access(1'b0, 12'h008, 32'd0, data, error);
    end while (data[1] || !data[2]);
  endtask

  task automatic expect_core(input logic [4:0] llr, input logic [4:0] pre);
    if (!settings_valid || llr_shift !== llr || pre_shift !== pre) begin
      errors++;
      $display("core settings %b %0d %0d, expected %0d %0d", settings_valid, llr_shift, pre_shift, llr, pre);
    end
  endtask

  initial begin
    repeat (3) @(negedge apb_clk);
    apb_rst = 1'b0;
    rst = 1'b0;

    // RESET VALUES AND SETTINGS
    wait_settled();
    expect_read(12'h000, 32'h5055_4343, 1'b0);
    expect_read(12'h004, 32'h0000_080a, 1'b0);
    expect_core(5'd10, 5'd8);
    expect_write(12'h004, 32'h0000_1e03, 1'b0);
    wait_settled();
    expect_read(12'h004, 32'h0000_1803, 1'b0);
    expect_core(5'd3, 5'd24);

    // Two writes in quick succession leave the second value in the core.
    expect_write(12'h004, 32'h0000_0505, 1'b0);
    expect_write(12'h004, 32'h0000_0607, 1'b0);
    wait_settled();
    expect_core(5'd7, 5'd6);

    // ERROR RESPONSES
    expect_write(12'h000, 32'h1234_5678, 1'b1);
    expect_write(12'h008, 32'd0, 1'b1);
    expect_read(12'h018, 32'd0, 1'b1);
    expect_read(12'h01c, 32'd0, 1'b0);
    expect_read(12'h020, 32'd0, 1'b1);
    expect_read(12'h006, 32'd0, 1'b1);
    expect_read(12'h000, 32'h5055_4343, 1'b0);

    // COUNTERS AND CLEAR
    core_events(5, 2, 3);
    repeat (10) @(negedge apb_clk);
    expect_read(12'h00c, 32'd5, 1'b0);
    expect_read(12'h010, 32'd2, 1'b0);
    expect_read(12'h014, 32'd3, 1'b0);
    expect_write(12'h018, 32'd1, 1'b0);
    repeat (10) @(negedge apb_clk);
    expect_read(12'h00c, 32'd0, 1'b0);
    core_events(1, 0, 0);
    repeat (10) @(negedge apb_clk);
    expect_read(12'h00c, 32'd1, 1'b0);

    // CORE RESET ALONE
    core_events(3, 0, 0);
    repeat (10) @(negedge apb_clk);
    @(negedge clk);
    rst = 1'b1;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    if (settings_valid) begin
      errors++;
      $display("core kept its settings through a reset");
    end
    wait_settled();
    expect_core(5'd7, 5'd6);
    expect_read(12'h004, 32'h0000_0607, 1'b0);
    expect_read(12'h00c, 32'd0, 1'b0);

    // ACCESS WHILE THE CORE IS IN RESET
    @(negedge clk);
    rst = 1'b1;
    repeat (40) @(negedge clk);
    expect_read(12'h00c, 32'd0, 1'b1);
    expect_write(12'h004, 32'h0000_0101, 1'b1);
    expect_read(12'h000, 32'h5055_4343, 1'b0);
    rst = 1'b0;
    wait_settled();
    expect_core(5'd7, 5'd6);

    // APB RESET ALONE
    core_events(4, 1, 0);
    repeat (10) @(negedge apb_clk);
    @(negedge apb_clk);
    apb_rst = 1'b1;
    repeat (8) @(negedge apb_clk);
    apb_rst = 1'b0;
    wait_settled();
    expect_read(12'h004, 32'h0000_080a, 1'b0);
    expect_core(5'd10, 5'd8);
    repeat (10) @(negedge apb_clk);
    expect_read(12'h00c, 32'd4, 1'b0);
    expect_read(12'h010, 32'd1, 1'b0);

    // ACCESS IN THE TAIL OF THE INTERNAL APB RESET
    @(negedge apb_clk);
    apb_rst = 1'b1;
    repeat (8) @(negedge apb_clk);
    fork
      expect_write(12'h004, 32'h0000_0302, 1'b0);
      begin
        repeat (4) @(negedge apb_clk);
        apb_rst = 1'b0;
      end
    join
    wait_settled();
    expect_read(12'h004, 32'h0000_0302, 1'b0);
    expect_core(5'd2, 5'd3);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
