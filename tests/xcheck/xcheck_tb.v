`timescale 1ns/1ps

module xcheck_tb;

  // CLOCKS AND RESETS
  reg clk = 1'b0;
  reg apb_pclk = 1'b0;
  reg rst_n = 1'b1;
  reg apb_presetn = 1'b1;

  always #0.5555 clk = ~clk;
  always #5.0 apb_pclk = ~apb_pclk;

  // DEVICE UNDER TEST
  wire        s_axis_ant_tready;
  wire        wgt_ready;
  wire [31:0] m_axis_dec_tdata;
  wire        m_axis_dec_tvalid;
  wire        m_axis_dec_tlast;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [15:0] scan_out;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg  [11:0] apb_paddr = 12'h0;

  pucch_decoder dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_ant_tdata  (64'h0),
    .s_axis_ant_tvalid (1'b0),
    .s_axis_ant_tready (s_axis_ant_tready),
    .s_axis_ant_tlast  (1'b0),
    .s_axis_ant_tuser  (1'b0),
    .wgt_data          (80'h0),
    .wgt_valid         (1'b0),
    .wgt_ready         (wgt_ready),
    .wgt_last          (1'b0),
    .m_axis_dec_tdata  (m_axis_dec_tdata),
    .m_axis_dec_tvalid (m_axis_dec_tvalid),
    .m_axis_dec_tready (1'b0),
    .m_axis_dec_tlast  (m_axis_dec_tlast),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (1'b0),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (32'h0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'h0),
    .scan_out          (scan_out)
  );

  // CHECKS
  reg     core_checked = 1'b0;
  reg     core_released = 1'b0;
  reg     apb_checked = 1'b0;
  integer core_samples = 0;
  integer apb_samples = 0;
  integer misses = 0;

  task report_x;
    input [8*20-1:0] name;
    input            value;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        misses = misses + 1;
        if (misses <= 10)
          $display("unknown %0s at %0.3f ns", name, $realtime);
      end
    end
  endtask

  task report_high;
    input [8*20-1:0] name;
    input            value;
    begin
      if (value !== 1'b0) begin
        misses = misses + 1;
        if (misses <= 10)
          $display("%0s not low in reset at %0.3f ns", name, $realtime);
      end
    end
  endtask

  always @(posedge clk) begin
    if (core_checked && !rst_n) begin
      report_high("s_axis_ant_tready", s_axis_ant_tready);
      report_high("wgt_ready", wgt_ready);
      report_high("m_axis_dec_tvalid", m_axis_dec_tvalid);
    end
    if (core_checked) begin
      core_samples = core_samples + 1;
      report_x("s_axis_ant_tready", s_axis_ant_tready);
      report_x("wgt_ready", wgt_ready);
      report_x("m_axis_dec_tvalid", m_axis_dec_tvalid);
    end
    if (core_released)
      report_x("m_axis_dec_tlast", m_axis_dec_tlast);
  end

  always @(posedge apb_pclk) begin
    if (apb_checked) begin
      apb_samples = apb_samples + 1;
      report_x("apb_pready", apb_pready);
      report_x("apb_pslverr", apb_pslverr);
    end
  end

  // REGISTER READS
  // ID, LLR_SHIFT and STATUS must read as known values once both resets have
  // ended, and LLR_SHIFT as its reset value. The counter registers are not
  // judged: their copy handshake starts from unknown flops on both sides, which
  // four-state simulation never resolves, although any real start state does.
  integer reads = 0;

  task read_register;
    input [11:0] address;
    begin
      @(posedge apb_pclk);
      #1;
      apb_psel = 1'b1;
      apb_paddr = address;
      @(posedge apb_pclk);
      #1;
      apb_penable = 1'b1;
      @(posedge apb_pclk);
      reads = reads + 1;
      if ((^apb_prdata) !== 1'b0 && (^apb_prdata) !== 1'b1) begin
        misses = misses + 1;
        $display("unknown apb_prdata %h reading %h at %0.3f ns", apb_prdata, address, $realtime);
      end else if (address == 12'h004 && apb_prdata !== 32'h0000080a) begin
        misses = misses + 1;
        $display("LLR_SHIFT reads %h after reset at %0.3f ns", apb_prdata, $realtime);
      end
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // SEQUENCE
  // Every register starts unknown. Both resets are asserted together and each
  // is held for exactly its minimum length of 8 cycles. The ready and valid
  // outputs must be known, and low, from the second edge of the core reset on,
  // and every control output once its reset has ended.
  integer address;

  initial begin
    #20.3;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    fork
      begin
        #(8 * 1.111);
        rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        #(8 * 10.0);
        apb_presetn = 1'b1;
        apb_checked = 1'b1;
      end
      begin
        repeat (2) @(posedge clk);
        #0.1;
        core_checked = 1'b1;
      end
    join
    repeat (40) @(posedge apb_pclk);
    for (address = 0; address < 12; address = address + 4)
      read_register(address);
    if (misses == 0 && core_samples > 300 && apb_samples >= 40 && reads == 3)
      $display("XCHECK PASS: control outputs known on %0d core and %0d APB edges, %0d registers read",
               core_samples, apb_samples, reads);
    else
      $display("XCHECK FAIL: %0d unknown control outputs or register values on %0d core and %0d APB edges, %0d registers read",
               misses, core_samples, apb_samples, reads);
    $finish;
  end

endmodule
