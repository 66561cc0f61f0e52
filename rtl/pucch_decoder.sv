// PUCCH format 2/3 UCI decoder with four-antenna spatial combining.
module pucch_decoder
  import pucch_pkg::*;
#(
  parameter int POLAR_PE    = 8,
  parameter int SCAN_CHAINS = 16
) (
  // CORE CLOCK AND RESET
  input  logic                   clk,
  input  logic                   rst_n,

  // ANTENNA STREAM
  input  logic [63:0]            s_axis_ant_tdata,
  input  logic                   s_axis_ant_tvalid,
  output logic                   s_axis_ant_tready,
  input  logic                   s_axis_ant_tlast,
  input  logic                   s_axis_ant_tuser,

  // WEIGHTS
  input  logic [79:0]            wgt_data,
  input  logic                   wgt_valid,
  output logic                   wgt_ready,
  input  logic                   wgt_last,

  // DECODED STREAM
  output logic [31:0]            m_axis_dec_tdata,
  output logic                   m_axis_dec_tvalid,
  input  logic                   m_axis_dec_tready,
  output logic                   m_axis_dec_tlast,

  // APB
  input  logic                   apb_pclk,
  input  logic                   apb_presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // TEST
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // CORE RESET CHAIN
  // The synchronizer output reaches only first-stage flops, so units, port gates and pipe_en see
  // the reset as a timed synchronous signal. The port gates are first-stage copies so that the
  // ports close one edge after rst_n falls. They open one cycle before core_rst falls, which the
  // slices cover because their ready and valid stay low in the cycle after reset.
  logic core_rst_n_sync;
  logic core_reset_stage;
  logic core_rst;
  logic core_in_reset;
  logic ant_port_open;
  logic wgt_port_open;
  logic dec_port_open;
  logic pipe_release;                        // low while pipe_en is forced high

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  always_ff @(posedge clk) begin
    core_reset_stage <= !core_rst_n_sync;
    core_rst         <= core_reset_stage;
    core_in_reset    <= core_reset_stage;
    pipe_release     <= core_rst_n_sync;
    ant_port_open    <= core_rst_n_sync;
    wgt_port_open    <= core_rst_n_sync;
    dec_port_open    <= core_rst_n_sync;
  end

  // APB RESET CHAIN
  logic apb_rst_n_sync;
  logic apb_reset_stage;
  logic apb_rst;

  reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n_sync)
  );

  always_ff @(posedge apb_pclk) begin
    apb_reset_stage <= !apb_rst_n_sync;
    apb_rst         <= apb_reset_stage;
  end

  // PIPELINE ENABLE
  // pipe_en drives every clock gate across the die, so it is a register of its own. It is loaded
  // with the enable of the next cycle, computed from the values that its terms take at the next
  // edge. The front control and the combiner keep their values while their gates are closed.
  logic pipe_en;
  logic pipe_en_next;
  logic ant_holds_beat;
  logic ant_cannot_accept;
  logic ant_holds_beat_next;
  logic wgt_holds_beat;
  logic wgt_cannot_accept;
  logic dec_holds_beat;
  logic dec_cannot_accept;
  logic dec_cannot_accept_next;
  logic in_sample_stream;
  logic in_sample_stream_next;
  logic weights_complete;
  logic weights_complete_next;
  logic stream_after;
  logic complete_after;

  assign stream_after   = pipe_en ? in_sample_stream_next : in_sample_stream;
  assign complete_after = pipe_en ? weights_complete_next : weights_complete;
  assign pipe_en_next   = !pipe_release || !(dec_cannot_accept_next || (stream_after && !ant_holds_beat_next && complete_after));

  always_ff @(posedge clk) begin
    pipe_en <= pipe_en_next;
  end

  // UNIT CLOCK GATES
  logic front_ctrl_clk;
  logic combiner_clk;
  logic deprecoder_clk;
  logic demapper_clk;
  logic rate_recovery_clk;
  logic rm_decoder_clk;
  logic polar_decoder_clk;
  logic crc_out_clk;

  clock_gate u_cg_front_ctrl (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (front_ctrl_clk)
  );

  clock_gate u_cg_combiner (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (combiner_clk)
  );

  clock_gate u_cg_deprecoder (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (deprecoder_clk)
  );

  clock_gate u_cg_demapper (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (demapper_clk)
  );

  clock_gate u_cg_rate_recovery (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (rate_recovery_clk)
  );

  clock_gate u_cg_rm_decoder (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (rm_decoder_clk)
  );

  clock_gate u_cg_polar_decoder (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (polar_decoder_clk)
  );

  clock_gate u_cg_crc_out (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (crc_out_clk)
  );

  // MEMORY CLOCK GATES
  // Each macro has a gate of its own, so that the tree stage can place it beside the macro and
  // choose its tap by arrival. A macro hung below a copy of its unit's gate has a clock that
  // equivalence checking cannot pair.
  logic [1:0] chan_buf_clk;
  logic [3:0] llr_mem_clk;
  logic [1:0] psum_mem_clk;
  logic       hist_mem_clk;

  for (genvar b = 0; b < 2; b++) begin : g_cg_chan_buf
    clock_gate u_cg (
      .clk         (clk),
      .enable      (pipe_en),
      .test_enable (scan_en),
      .gated_clk   (chan_buf_clk[b])
    );
  end

  for (genvar m = 0; m < 4; m++) begin : g_cg_llr_mem
    clock_gate u_cg (
      .clk         (clk),
      .enable      (pipe_en),
      .test_enable (scan_en),
      .gated_clk   (llr_mem_clk[m])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_cg_psum_mem
    clock_gate u_cg (
      .clk         (clk),
      .enable      (pipe_en),
      .test_enable (scan_en),
      .gated_clk   (psum_mem_clk[m])
    );
  end

  clock_gate u_cg_hist_mem (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (hist_mem_clk)
  );

  // BOUNDARY SLICES
  // The slices run on the free clock. Pops and pushes on the core side are qualified with
  // pipe_en because the units behind them see no edge while it is low.
  logic        ant_ready;
  logic [65:0] ant_beat;
  logic        ant_valid;
  logic        in_take;
  logic        wgt_slice_ready;
  logic [80:0] wgt_beat;
  logic        wgt_beat_valid;
  logic        comb_wgt_ready;
  logic        dec_slice_ready;
  logic [32:0] dec_beat;
  logic        dec_valid;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;

  axis_slice #(
    .WIDTH (66)
  ) u_ant_slice (
    .clk                (clk),
    .rst                (core_rst),
    .s_data             ({s_axis_ant_tuser, s_axis_ant_tlast, s_axis_ant_tdata}),
    .s_valid            (s_axis_ant_tvalid),
    .s_ready            (ant_ready),
    .m_data             (ant_beat),
    .m_valid            (ant_valid),
    .m_ready            (in_take && pipe_en),
    .holds_beat         (ant_holds_beat),
    .cannot_accept      (ant_cannot_accept),
    .holds_beat_next    (ant_holds_beat_next),
    .cannot_accept_next ()
  );

  axis_slice #(
    .WIDTH (81)
  ) u_wgt_slice (
    .clk                (clk),
    .rst                (core_rst),
    .s_data             ({wgt_last, wgt_data}),
    .s_valid            (wgt_valid),
    .s_ready            (wgt_slice_ready),
    .m_data             (wgt_beat),
    .m_valid            (wgt_beat_valid),
    .m_ready            (comb_wgt_ready && pipe_en),
    .holds_beat         (wgt_holds_beat),
    .cannot_accept      (wgt_cannot_accept),
    .holds_beat_next    (),
    .cannot_accept_next ()
  );

  axis_slice #(
    .WIDTH (33)
  ) u_dec_slice (
    .clk                (clk),
    .rst                (core_rst),
    .s_data             ({out_last, out_data}),
    .s_valid            (out_valid && pipe_en),
    .s_ready            (dec_slice_ready),
    .m_data             (dec_beat),
    .m_valid            (dec_valid),
    .m_ready            (m_axis_dec_tready),
    .holds_beat         (dec_holds_beat),
    .cannot_accept      (dec_cannot_accept),
    .holds_beat_next    (),
    .cannot_accept_next (dec_cannot_accept_next)
  );

  assign s_axis_ant_tready = ant_ready && ant_port_open;
  assign wgt_ready         = wgt_slice_ready && wgt_port_open;
  assign m_axis_dec_tvalid = dec_valid && dec_port_open;
  assign m_axis_dec_tdata  = dec_beat[31:0];
  assign m_axis_dec_tlast  = dec_beat[32];

  // SETTINGS AND COUNTERS
  logic        set_req;
  logic [9:0]  set_data;
  logic        set_ack;
  logic        settings_needed;
  logic        clear_req;
  logic        clear_ack;
  logic        count_req;
  logic [127:0] count_data;
  logic        polar_start;
  logic        rm_start;
  logic        job_end;
  logic        count_ack;
  logic        settings_valid;
  logic [4:0]  settings_llr_shift;
  logic [4:0]  settings_pre_shift;
  logic        event_job;
  logic        event_crc_fail;
  logic [1:0]  event_errors;

  apb_regs u_apb_regs (
    .clk             (apb_pclk),
    .rst             (apb_rst),
    .reset_held      (!apb_rst_n_sync),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .set_req         (set_req),
    .set_data        (set_data),
    .set_ack         (set_ack),
    .settings_needed (settings_needed),
    .clear_req       (clear_req),
    .clear_ack       (clear_ack),
    .count_req       (count_req),
    .count_data      (count_data),
    .count_ack       (count_ack),
    .core_in_reset   (core_in_reset)
  );

  core_crossing u_core_crossing (
    .clk             (clk),
    .rst             (core_rst),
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
    .llr_shift       (settings_llr_shift),
    .pre_shift       (settings_pre_shift),
    .pipe_en         (pipe_en),
    .event_job       (event_job),
    .event_crc_fail  (event_crc_fail),
    .event_errors    (event_errors),
    .polar_start     (polar_start),
    .rm_start        (rm_start),
    .job_end         (job_end)
  );

  // FRONT CONTROL
  job_t        job;
  logic        comb_job_valid;
  logic        comb_job_ready;
  logic        comb_busy;
  logic        comb_wgt_error;
  logic        smp_valid;
  logic        smp_ready;
  logic [63:0] smp_data;
  logic        dmp_job_valid;
  logic        dmp_job_ready;
  logic        dep_job_valid;
  logic        dep_job_ready;
  logic        rr_job_valid;
  logic        rr_job_ready;
  logic        rr_abort;
  logic        rr_end_valid;
  logic        rr_end_bad;
  logic        flag_valid;
  logic        flag_ready;
  logic [63:0] flag_data;
  logic        desc_valid;
  logic        desc_ready;
  logic        desc_polar;
  logic        desc_two_blocks;
  logic [9:0]  desc_a_r;
  logic        desc_filler;
  logic        desc_malformed;
  logic        desc_wgt_error;

  front_ctrl u_front_ctrl (
    .clk                   (front_ctrl_clk),
    .rst                   (core_rst),
    .settings_valid        (settings_valid),
    .settings_llr_shift    (settings_llr_shift),
    .settings_pre_shift    (settings_pre_shift),
    .in_valid              (ant_valid),
    .in_take               (in_take),
    .in_data               (ant_beat[63:0]),
    .in_last               (ant_beat[64]),
    .in_user               (ant_beat[65]),
    .in_sample_stream      (in_sample_stream),
    .in_sample_stream_next (in_sample_stream_next),
    .job                   (job),
    .comb_job_valid        (comb_job_valid),
    .comb_job_ready        (comb_job_ready),
    .comb_busy             (comb_busy),
    .comb_wgt_error        (comb_wgt_error),
    .smp_valid             (smp_valid),
    .smp_ready             (smp_ready),
    .smp_data              (smp_data),
    .dmp_job_valid         (dmp_job_valid),
    .dmp_job_ready         (dmp_job_ready),
    .dep_job_valid         (dep_job_valid),
    .dep_job_ready         (dep_job_ready),
    .rr_job_valid          (rr_job_valid),
    .rr_job_ready          (rr_job_ready),
    .rr_abort              (rr_abort),
    .rr_end_valid          (rr_end_valid),
    .rr_end_bad            (rr_end_bad),
    .flag_valid            (flag_valid),
    .flag_ready            (flag_ready),
    .flag_data             (flag_data),
    .desc_valid            (desc_valid),
    .desc_ready            (desc_ready),
    .desc_polar            (desc_polar),
    .desc_two_blocks       (desc_two_blocks),
    .desc_a_r              (desc_a_r),
    .desc_filler           (desc_filler),
    .desc_malformed        (desc_malformed),
    .desc_wgt_error        (desc_wgt_error)
  );

  // COMBINER
  logic [24:0] z_re;
  logic [24:0] z_im;
  logic        z_sym_end;
  logic        z_dmp_valid;
  logic        z_dmp_ready;
  logic        z_dep_valid;
  logic        z_dep_ready;

  combiner u_combiner (
    .clk                   (combiner_clk),
    .rst                   (core_rst),
    .job_valid             (comb_job_valid),
    .job_ready             (comb_job_ready),
    .job                   (job),
    .job_busy              (comb_busy),
    .job_wgt_error         (comb_wgt_error),
    .smp_valid             (smp_valid),
    .smp_ready             (smp_ready),
    .smp_data              (smp_data),
    .wgt_valid             (wgt_beat_valid),
    .wgt_ready             (comb_wgt_ready),
    .wgt_data              (wgt_beat[79:0]),
    .wgt_last              (wgt_beat[80]),
    .weights_complete      (weights_complete),
    .weights_complete_next (weights_complete_next),
    .z_re                  (z_re),
    .z_im                  (z_im),
    .z_sym_end             (z_sym_end),
    .dmp_valid             (z_dmp_valid),
    .dmp_ready             (z_dmp_ready),
    .dep_valid             (z_dep_valid),
    .dep_ready             (z_dep_ready)
  );

  // DEPRECODER
  // The deprecoder takes a job in any cycle, so its start needs no ready.
  logic         x_valid;
  logic         x_ready;
  logic [15:0]  x_re;
  logic [15:0]  x_im;
  logic         x_last;
  logic         fill_buf;
  logic         sym_busy;
  logic         sto_req;
  logic         sto_buf;
  logic         sto_we;
  logic [4:0]   sto_addr;
  logic [255:0] sto_wdata;
  logic         sto_gnt;
  logic [255:0] sto_rdata;

  deprecoder u_deprecoder (
    .clk       (deprecoder_clk),
    .rst       (core_rst),
    .job       (job),
    .job_valid (dep_job_valid),
    .job_ready (dep_job_ready),
    .z_valid   (z_dep_valid),
    .z_ready   (z_dep_ready),
    .z_re      (z_re),
    .z_im      (z_im),
    .z_last    (z_sym_end),
    .x_valid   (x_valid),
    .x_ready   (x_ready),
    .x_re      (x_re),
    .x_im      (x_im),
    .x_last    (x_last),
    .fill_buf  (fill_buf),
    .sym_busy  (sym_busy),
    .sto_req   (sto_req),
    .sto_buf   (sto_buf),
    .sto_we    (sto_we),
    .sto_addr  (sto_addr),
    .sto_wdata (sto_wdata),
    .sto_gnt   (sto_gnt),
    .sto_rdata (sto_rdata)
  );

  // DEMAPPER
  logic        llr_valid;
  logic        llr_ready;
  logic [5:0]  llr0;
  logic [5:0]  llr1;
  logic [12:0] llr_index;

  demapper u_demapper (
    .clk       (demapper_clk),
    .rst       (core_rst),
    .job_valid (dmp_job_valid),
    .job_ready (dmp_job_ready),
    .job       (job),
    .z_valid   (z_dmp_valid),
    .z_ready   (z_dmp_ready),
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

  // RATE RECOVERY
  logic         acc_valid;
  logic         acc_ready;
  logic [383:0] acc_data;
  logic [3:0]   acc_k;
  logic         cb_valid;
  logic         cb_ready;
  job_t         cb_job;
  logic         cb_block;
  logic         cb_rd_en;
  logic [4:0]   cb_rd_addr;
  logic [255:0] cb_rd_data;
  logic         cb_release;

  rate_recovery u_rate_recovery (
    .clk          (rate_recovery_clk),
    .mem_clk      (chan_buf_clk),
    .rst          (core_rst),
    .job_valid    (rr_job_valid),
    .job_ready    (rr_job_ready),
    .job          (job),
    .job_abort    (rr_abort),
    .end_valid    (rr_end_valid),
    .end_bad      (rr_end_bad),
    .flag_valid   (flag_valid),
    .flag_ready   (flag_ready),
    .flag_data    (flag_data),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr0         (llr0),
    .llr1         (llr1),
    .llr_index    (llr_index),
    .rm_valid     (acc_valid),
    .rm_ready     (acc_ready),
    .rm_acc       (acc_data),
    .rm_k         (acc_k),
    .cb_valid     (cb_valid),
    .cb_ready     (cb_ready),
    .cb_job       (cb_job),
    .cb_block     (cb_block),
    .cb_rd_en     (cb_rd_en),
    .cb_rd_addr   (cb_rd_addr),
    .cb_rd_data   (cb_rd_data),
    .cb_release   (cb_release),
    .dep_req      (sto_req),
    .dep_buf      (sto_buf),
    .dep_we       (sto_we),
    .dep_addr     (sto_addr),
    .dep_wdata    (sto_wdata),
    .dep_gnt      (sto_gnt),
    .dep_rdata    (sto_rdata),
    .dep_fill_buf (fill_buf),
    .dep_busy     (sym_busy)
  );

  // RM DECODER
  logic        rm_valid;
  logic        rm_ready;
  logic [10:0] rm_payload;
  logic [15:0] rm_metric;

  rm_decoder u_rm_decoder (
    .clk        (rm_decoder_clk),
    .rst        (core_rst),
    .acc_valid  (acc_valid),
    .acc_ready  (acc_ready),
    .acc_data   (acc_data),
    .acc_k      (acc_k),
    .rm_valid   (rm_valid),
    .rm_ready   (rm_ready),
    .rm_payload (rm_payload),
    .rm_metric  (rm_metric)
  );

  // POLAR DECODER
  logic         hist_we;
  logic [7:0]   hist_addr;
  logic [127:0] hist_wdata;
  logic         pol_valid;
  logic         pol_ready;
  logic [127:0] pol_metric;
  logic [7:0]   pol_crc_ok;
  logic [7:0]   pol_active;
  logic         pol_block;
  logic         polar_busy;

  polar_decoder #(
    .POLAR_PE (POLAR_PE)
  ) u_polar_decoder (
    .clk        (polar_decoder_clk),
    .llr_clk    (llr_mem_clk),
    .psum_clk   (psum_mem_clk),
    .rst        (core_rst),
    .blk_valid  (cb_valid),
    .blk_ready  (cb_ready),
    .blk_job    (cb_job),
    .blk_index  (cb_block),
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
    .busy       (polar_busy)
  );

  // OUTPUT
  crc_out u_crc_out (
    .clk             (crc_out_clk),
    .hist_clk        (hist_mem_clk),
    .rst             (core_rst),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_polar      (desc_polar),
    .desc_two_blocks (desc_two_blocks),
    .desc_a_r        (desc_a_r),
    .desc_filler     (desc_filler),
    .desc_malformed  (desc_malformed),
    .desc_wgt_error  (desc_wgt_error),
    .rm_valid        (rm_valid),
    .rm_ready        (rm_ready),
    .rm_payload      (rm_payload),
    .rm_metric       (rm_metric),
    .pol_valid       (pol_valid),
    .pol_ready       (pol_ready),
    .pol_metric      (pol_metric),
    .pol_crc_ok      (pol_crc_ok),
    .pol_active      (pol_active),
    .hist_we         (hist_we),
    .hist_addr       (hist_addr),
    .hist_wdata      (hist_wdata),
    .out_valid       (out_valid),
    .out_ready       (dec_slice_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .event_job       (event_job),
    .event_crc_fail  (event_crc_fail),
    .event_errors    (event_errors)
  );

  // SCAN
  // Chains are stitched in the netlist, so the outputs are tied here.
  assign scan_out = '0;

  // DECODE CYCLE EVENTS
  assign polar_start = cb_valid && cb_ready;
  // The RM decoder reads the accumulators in place and answers ready when it is done, so its
  // start is the first cycle of acc_valid.
  logic acc_waiting;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      acc_waiting <= 1'b0;
    end else if (pipe_en) begin
      acc_waiting <= acc_valid && !acc_ready;
    end
  end

  assign rm_start    = acc_valid && !acc_waiting;
  assign job_end     = m_axis_dec_tvalid && m_axis_dec_tready && m_axis_dec_tlast;

endmodule
