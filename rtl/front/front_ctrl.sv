// Job header parsing, malformed-job checks and sample stream control.
module front_ctrl
  import pucch_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // SETTINGS SHADOW
  input  logic        settings_valid,
  input  logic [4:0]  settings_llr_shift,
  input  logic [4:0]  settings_pre_shift,

  // ANTENNA STREAM, CORE SIDE OF THE SLICE
  input  logic        in_valid,
  output logic        in_take,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_user,
  output logic        in_sample_stream,
  output logic        in_sample_stream_next,   // value at the next edge of clk

  // JOB PARAMETERS
  output job_t        job,

  // COMBINER
  output logic        comb_job_valid,
  input  logic        comb_job_ready,
  input  logic        comb_busy,
  input  logic        comb_wgt_error,
  output logic        smp_valid,
  input  logic        smp_ready,
  output logic [63:0] smp_data,

  // DEMAPPER AND DEPRECODER
  output logic        dmp_job_valid,
  input  logic        dmp_job_ready,
  output logic        dep_job_valid,
  input  logic        dep_job_ready,

  // RATE RECOVERY
  output logic        rr_job_valid,
  input  logic        rr_job_ready,
  output logic        rr_abort,
  output logic        rr_end_valid,
  output logic        rr_end_bad,
  output logic        flag_valid,
  input  logic        flag_ready,
  output logic [63:0] flag_data,

  // JOB DESCRIPTOR TO THE OUTPUT
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic        desc_polar,
  output logic        desc_two_blocks,
  output logic [9:0]  desc_a_r,
  output logic        desc_filler,
  output logic        desc_malformed,
  output logic        desc_wgt_error
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_BEAT1,
    S_DERIVE,
    S_CHECK,
    S_RR_START,
    S_FLAGS,
    S_COUNT,
    S_START,
    S_SAMPLES,
    S_PAD,
    S_DISCARD,
    S_END,
    S_HARD,
    S_DESC
  } state_e;

  state_e      state;
  state_e      state_next;

  logic        beat_take;
  logic        header_bad;        // a header beat broke the tuser or tlast rule
  logic        ended;             // the job's tlast beat has been taken
  logic        sample_bad;
  logic        decoded;
  logic [12:0] beat_count;
  logic [3:0]  flag_index;
  logic [3:0]  flag_beats_last;

  logic [13:0] e_full;
  logic [11:0] a_r_full;
  logic [11:0] k_r_full;
  logic [13:0] e_r_full;
  logic        field_bad;
  logic        polar_bad;
  logic        size_bad;
  logic        rm_bad;

  logic        started_comb;
  logic        started_dmp;
  logic        started_dep;
  logic        started_rr;
  logic        all_started;

  logic [63:0] flag_q;
  logic        one_flag_word;     // N = 32, the upper half of a flag beat is ignored
  logic        flag_q_valid;
  logic [3:0]  flag_q_index;
  logic [10:0] info_count;
  logic [2:0]  pc_counted;        // name listed, below N and not a repeat
  logic [1:0]  pc_free;
  logic [3:0][4:0] free_leaves_q;  // zero flags in each quarter of the beat
  logic [1:0]  pc_free_q;
  logic        count_valid;
  logic [10:0] leaf_count;

  assign beat_take = in_valid & in_take;

  // INPUT TAKE
  always_comb begin
    in_take = 1'b0;
    case (state)
      S_IDLE:            in_take = settings_valid;
      S_BEAT1:           in_take = 1'b1;
      S_FLAGS:           in_take = flag_ready;
      S_SAMPLES:         in_take = smp_ready;
      S_DISCARD, S_HARD: in_take = ~ended;
      default:           in_take = 1'b0;
    endcase
  end

  assign flag_valid = in_valid & (state == S_FLAGS);
  assign flag_data  = in_data;
  assign smp_valid  = (in_valid & (state == S_SAMPLES)) | (state == S_PAD);
  assign smp_data   = (state == S_PAD) ? 64'd0 : in_data;

  assign flag_beats_last = (job.log2n <= 4'd6) ? 4'd0 : 4'((16'd1 << (job.log2n - 4'd6)) - 16'd1);

  // NEXT STATE
  always_comb begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (beat_take) begin
          state_next = in_last ? S_HARD : S_BEAT1;
        end
      end
      S_BEAT1: begin
        if (beat_take) begin
          state_next = S_DERIVE;
        end
      end
      S_DERIVE: begin
        state_next = S_CHECK;
      end
      S_CHECK: begin
        if (header_bad | field_bad) begin
          state_next = S_HARD;
        end else if (job.polar) begin
          state_next = S_RR_START;
        end else begin
          state_next = S_START;
        end
      end
      S_RR_START: begin
        if (rr_job_ready) begin
          state_next = S_FLAGS;
        end
      end
      S_FLAGS: begin
        if (beat_take) begin
          if (~in_user | in_last) begin
            state_next = S_HARD;
          end else if (flag_index == flag_beats_last) begin
            state_next = S_COUNT;
          end
        end
      end
      S_COUNT: begin
        if (~flag_q_valid & ~count_valid) begin
          state_next = (info_count == job.k_r) ? S_START : S_HARD;
        end
      end
      S_START: begin
        if (all_started) begin
          state_next = S_SAMPLES;
        end
      end
      S_SAMPLES: begin
        if (beat_take) begin
          if (beat_count == job.e - 13'd1) begin
            state_next = in_last ? S_END : S_DISCARD;
          end else if (in_last) begin
            state_next = S_PAD;
          end
        end
      end
      S_PAD: begin
        if (smp_ready & (beat_count == job.e - 13'd1)) begin
          state_next = S_END;
        end
      end
      S_DISCARD: begin
        if (beat_take & in_last) begin
          state_next = S_END;
        end
      end
      S_END: begin
        if (~comb_busy) begin
          state_next = S_DESC;
        end
      end
      S_HARD: begin
        if (ended | (beat_take & in_last)) begin
          state_next = S_DESC;
        end
      end
      S_DESC: begin
        if (desc_ready) begin
          state_next = S_IDLE;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  assign in_sample_stream_next = ~rst & (state_next == S_SAMPLES);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
    end else begin
      state <= state_next;
    end
    in_sample_stream <= in_sample_stream_next;
  end

  // HEADER FIELDS
  always_ff @(posedge clk) begin
    if (rst) begin
      job           <= '0;
      one_flag_word <= 1'b0;
      pc_counted    <= '0;
    end else begin
      if ((state == S_IDLE) & beat_take) begin
        job.format3    <= in_data[0];
        job.polar      <= in_data[1];
        job.a          <= in_data[12:2];
        job.two_blocks <= in_data[13];
        job.crc        <= in_data[15:14];
        job.log2n      <= in_data[19:16];
        job.mrb        <= in_data[24:20];
        job.nsym       <= in_data[28:25];
        job.nsym_hop1  <= in_data[32:29];
        job.hop        <= in_data[33];
        one_flag_word  <= (in_data[19:16] == 4'd5);
        job.llr_shift  <= settings_llr_shift;
        job.pre_shift  <= settings_pre_shift;
      end
      if ((state == S_BEAT1) & beat_take) begin
        job.c_init <= in_data[30:0];
        job.npc    <= in_data[33:32];
        job.pc0    <= in_data[43:34];
        job.pc1    <= in_data[53:44];
        job.pc2    <= in_data[63:54];
      end
      if (state == S_DERIVE) begin
        job.e      <= e_full[12:0];
        job.a_r    <= a_r_full[9:0];
        job.filler <= job.two_blocks & job.a[0];
        job.k_r    <= k_r_full[10:0];
        job.e_r    <= e_r_full[12:0];
        pc_counted[0] <= (job.npc > 2'd0) & ({1'b0, job.pc0} < leaf_count);
        pc_counted[1] <= (job.npc > 2'd1) & ({1'b0, job.pc1} < leaf_count) & (job.pc1 != job.pc0);
        pc_counted[2] <= (job.npc > 2'd2) & ({1'b0, job.pc2} < leaf_count) & (job.pc2 != job.pc0)
                       & (job.pc2 != job.pc1);
      end
      if (state == S_CHECK) begin
        if ({1'b0, job.e_r} >= (14'd1 << job.log2n)) begin
          job.bit_sel <= SEL_REPETITION;
        end else if ({1'b0, job.k_r, 4'd0} <= 16'(job.e_r) * 16'd7) begin
          job.bit_sel <= SEL_PUNCTURING;
        end else begin
          job.bit_sel <= SEL_SHORTENING;
        end
      end
    end
  end

  // DERIVED SIZES
  assign e_full   = 14'(job.mrb) * 14'(job.nsym) * (job.format3 ? 14'd24 : 14'd16);
  assign e_r_full = job.two_blocks ? {1'b0, e_full[13:1]} : e_full;
  assign a_r_full = job.two_blocks ? 12'((job.a + 11'd1) >> 1) : {1'b0, job.a};
  assign k_r_full = a_r_full + ((job.crc == 2'd1) ? 12'd6 : (job.crc == 2'd2) ? 12'd11 : 12'd0);

  // FIELD CHECKS
  always_comb begin
    rm_bad    = (job.a < 11'd3) | (job.a > 11'd11) | (job.crc != 2'd0) | job.two_blocks;
    polar_bad = (job.a < 11'd12)
              | (job.a > 11'd1706)
              | ((job.a < 11'd20) & (job.crc != 2'd1))
              | ((job.a >= 11'd20) & (job.crc != 2'd2))
              | ({2'd0, job.k_r} > job.e_r)
              | (job.log2n < 4'd5)
              | (job.log2n > 4'd10)
              | (job.k_r > (11'd1 << job.log2n[3:0]));
    if (job.format3) begin
      size_bad = (job.nsym < 4'd1) | (job.nsym > 4'd12);
      case (job.mrb)
        5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd8, 5'd9, 5'd10, 5'd12, 5'd15, 5'd16: ;
        default: size_bad = 1'b1;
      endcase
    end else begin
      size_bad = (job.nsym < 4'd1) | (job.nsym > 4'd2) | (job.mrb < 5'd1) | (job.mrb > 5'd16);
    end
    if (job.hop) begin
      size_bad = size_bad | (job.nsym_hop1 < 4'd1) | (job.nsym_hop1 >= job.nsym);
    end else begin
      size_bad = size_bad | (job.nsym_hop1 != job.nsym);
    end
    field_bad = size_bad | (job.polar ? polar_bad : rm_bad);
  end

  // HEADER BEAT RULES
  always_ff @(posedge clk) begin
    if (rst) begin
      header_bad <= 1'b0;
      ended      <= 1'b0;
    end else if (state == S_DESC) begin
      header_bad <= 1'b0;
      ended      <= 1'b0;
    end else if (beat_take) begin
      if (((state == S_IDLE) | (state == S_BEAT1)) & (~in_user | in_last)) begin
        header_bad <= 1'b1;
      end
      if (in_last) begin
        ended <= 1'b1;
      end
    end
  end

  // INFORMATION LEAF COUNT
  assign leaf_count = 11'd1 << job.log2n;

  // The zero flags are counted by an adder tree, because a chain of 64 increments would not fit the cycle.
  logic [63:0] free_flags;
  logic [1:0]  count2 [32];
  logic [2:0]  count4 [16];
  logic [3:0]  count8 [8];
  logic [4:0]  count16 [4];

  assign free_flags = ~flag_q;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      count2[i] = 2'(free_flags[2*i]) + 2'(free_flags[2*i+1]);
    end
    for (int i = 0; i < 16; i++) begin
      count4[i] = 3'(count2[2*i]) + 3'(count2[2*i+1]);
    end
    for (int i = 0; i < 8; i++) begin
      count8[i] = 4'(count4[2*i]) + 4'(count4[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      count16[i] = 5'(count8[2*i]) + 5'(count8[2*i+1]);
    end
  end

  always_comb begin
    pc_free = '0;
    if (pc_counted[0] & (job.pc0[9:6] == flag_q_index) & ~flag_q[job.pc0[5:0]]) begin
      pc_free = pc_free + 2'd1;
    end
    if (pc_counted[1] & (job.pc1[9:6] == flag_q_index) & ~flag_q[job.pc1[5:0]]) begin
      pc_free = pc_free + 2'd1;
    end
    if (pc_counted[2] & (job.pc2[9:6] == flag_q_index) & ~flag_q[job.pc2[5:0]]) begin
      pc_free = pc_free + 2'd1;
    end
  end

  // The flag word's counts are registered ahead of the sum, because the
  // popcount and the sum together do not fit one cycle. The four quarters
  // are added into the total, which keeps the last two adder levels out of
  // the popcount's cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      free_leaves_q[i] <= count16[i];
    end
    pc_free_q <= pc_free;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_q       <= '0;
      flag_q_valid <= 1'b0;
      flag_q_index <= '0;
      flag_index   <= '0;
      count_valid  <= 1'b0;
      info_count   <= '0;
    end else begin
      flag_q_valid <= (state == S_FLAGS) & beat_take;
      count_valid  <= flag_q_valid;
      if ((state == S_FLAGS) & beat_take) begin
        flag_q       <= in_data | {{32{one_flag_word}}, 32'd0};
        flag_q_index <= flag_index;
        flag_index   <= flag_index + 4'd1;
      end
      if (state == S_RR_START) begin
        flag_index <= '0;
        info_count <= '0;
      end else if (count_valid) begin
        info_count <= info_count + 11'(free_leaves_q[0]) + 11'(free_leaves_q[1]) + 11'(free_leaves_q[2])
                    + 11'(free_leaves_q[3]) - 11'(pc_free_q);
      end
    end
  end

  assign rr_abort = ((state == S_FLAGS) & beat_take & (~in_user | in_last))
                  | ((state == S_COUNT) & ~flag_q_valid & ~count_valid & (info_count != job.k_r));

  // UNIT STARTS
  assign comb_job_valid = (state == S_START) & ~started_comb;
  assign dmp_job_valid  = (state == S_START) & ~started_dmp;
  assign dep_job_valid  = (state == S_START) & ~started_dep & job.format3;
  assign rr_job_valid   = ((state == S_START) & ~started_rr & ~job.polar) | (state == S_RR_START);
  assign all_started    = (started_comb | comb_job_ready)
                        & (started_dmp | dmp_job_ready)
                        & (started_dep | dep_job_ready | ~job.format3)
                        & (started_rr | rr_job_ready | job.polar);

  always_ff @(posedge clk) begin
    if (rst | (state != S_START)) begin
      started_comb <= 1'b0;
      started_dmp  <= 1'b0;
      started_dep  <= 1'b0;
      started_rr   <= 1'b0;
    end else begin
      started_comb <= started_comb | comb_job_ready;
      started_dmp  <= started_dmp | dmp_job_ready;
      started_dep  <= started_dep | (dep_job_ready & job.format3);
      started_rr   <= started_rr | (rr_job_ready & ~job.polar);
    end
  end

  // SAMPLE COUNT AND STREAM RULES
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      sample_bad <= 1'b0;
      decoded    <= 1'b0;
    end else begin
      if (state == S_START) begin
        beat_count <= '0;
        sample_bad <= 1'b0;
      end else if (((state == S_SAMPLES) & beat_take) | ((state == S_PAD) & smp_ready)) begin
        beat_count <= beat_count + 13'd1;
      end
      if ((state == S_SAMPLES) & beat_take & (in_user | (in_last != (beat_count == job.e - 13'd1)))) begin
        sample_bad <= 1'b1;
      end
      if (state == S_START) begin
        decoded <= 1'b1;
      end else if (state == S_IDLE) begin
        decoded <= 1'b0;
      end
    end
  end

  // DESCRIPTOR
  assign desc_valid      = (state == S_DESC);
  assign desc_polar      = job.polar;
  assign desc_two_blocks = job.two_blocks;
  assign desc_a_r        = job.a_r;
  assign desc_filler     = job.filler;
  assign desc_malformed  = ~decoded | sample_bad;
  assign desc_wgt_error  = decoded & comb_wgt_error;

  // VERDICT FOR RATE RECOVERY
  assign rr_end_valid = (state == S_END) & ~comb_busy;
  assign rr_end_bad   = sample_bad;

endmodule
