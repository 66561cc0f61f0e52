// Rate recovery into RM accumulators or the ping-pong polar channel buffers.
module rate_recovery
  import pucch_pkg::*;
(
  input  logic           clk,
  input  logic [1:0]     mem_clk,           // channel buffers, gated like clk
  input  logic           rst,

  // JOB START
  input  logic           job_valid,
  output logic           job_ready,
  input  job_t           job,
  input  logic           job_abort,
  input  logic           end_valid,         // the job's samples are all in
  input  logic           end_bad,           // and the job is malformed

  // FROZEN FLAGS
  input  logic           flag_valid,
  output logic           flag_ready,
  input  logic [63:0]    flag_data,

  // LLR PAIRS
  input  logic           llr_valid,
  output logic           llr_ready,
  input  logic [5:0]     llr0,
  input  logic [5:0]     llr1,
  input  logic [12:0]    llr_index,

  // RM DECODER
  output logic           rm_valid,
  input  logic           rm_ready,
  output logic [383:0]   rm_acc,
  output logic [3:0]     rm_k,

  // POLAR DECODER
  output logic           cb_valid,
  input  logic           cb_ready,
  output job_t           cb_job,
  output logic           cb_block,
  input  logic           cb_rd_en,
  input  logic [4:0]     cb_rd_addr,
  output logic [255:0]   cb_rd_data,
  input  logic           cb_release,

  // DEPRECODER STORAGE
  output logic           dep_fill_buf,      // buffer that a new symbol is to use
  input  logic           dep_busy,          // a symbol is held in buffer dep_buf
  input  logic           dep_req,
  input  logic           dep_buf,
  input  logic           dep_we,
  input  logic [4:0]     dep_addr,
  input  logic [255:0]   dep_wdata,
  output logic           dep_gnt,
  output logic [255:0]   dep_rdata
);

  // SUB-BLOCK INTERLEAVER PATTERN INVERSE, 38.212 TABLE 5.4.1.1-1
  localparam logic [5*32-1:0] PATTERN_INVERSE = {
    5'd31, 5'd30, 5'd29, 5'd27, 5'd28, 5'd26, 5'd25, 5'd24,
    5'd23, 5'd21, 5'd19, 5'd17, 5'd15, 5'd13, 5'd11, 5'd9,
    5'd22, 5'd20, 5'd18, 5'd16, 5'd14, 5'd12, 5'd10, 5'd8,
    5'd7,  5'd6,  5'd5,  5'd3,  5'd4,  5'd2,  5'd1,  5'd0
  };

  // The upper bit marks the two states in which the deprecoder may use the buffer.
  typedef enum logic [1:0] {
    B_FREE   = 2'b00,
    B_DECODE = 2'b01,
    B_FILL   = 2'b10,
    B_HELD   = 2'b11
  } buffer_e;

  typedef enum logic [2:0] {
    F_INIT,
    F_ACCUM,
    F_WAIT,
    F_COPY,
    F_RM
  } phase_e;

  typedef enum logic [1:0] {
    K_RMW,
    K_COPY,
    K_FLAG
  } kind_e;

  // BUFFER STATE
  buffer_e     buf_state [2];
  logic [1:0]  buf_block;
  logic [1:0]  buf_copied;          // the frozen flags live on in the other buffer
  logic [1:0]  buf_approved;        // the job's samples were well formed
  logic [1:0]  blk_buf;             // physical buffer of each block of the fill job
  logic [1:0]  blk_valid;
  logic        dec_buf;
  logic        next_block;

  // FILL JOB
  logic        fill_active;
  phase_e      phase;
  logic        fill_polar;
  job_t        fjob;                // the last polar job, which the decoder takes with its blocks
  logic [3:0]  fill_k;
  logic        block;
  logic [11:0] pairs_left;          // LLR pairs still to come in the block (polar) or job (RM)
  logic [4:0]  flags_taken;
  logic [4:0]  flags_total;
  logic [4:0]  ops_left;            // flag or copy sequences still to run
  logic [5:0]  copy_word;
  logic        address_start;

  // SHORTENED FIELDS
  logic [2:0]  short_shift;         // log2n - 5
  logic [4:0]  short_group;         // upper half of E_r << (10 - log2n)
  logic [31:0] short_low;           // the field's offset in its group reaches the lower half
  logic [4:0]  short_word;          // word of the next flag or copy capture

  // PENDING PAIR
  logic        pend_valid;
  logic [9:0]  pend_pos0;
  logic [9:0]  pend_pos1;
  logic [5:0]  pend_llr0;
  logic [5:0]  pend_llr1;

  // SEQUENCER
  logic        seq_busy;
  logic [1:0]  seq_step;
  kind_e       seq_kind;
  logic [4:0]  word_a;
  logic [4:0]  word_b;
  logic [4:0]  field_a;
  logic [4:0]  field_b;
  logic [5:0]  llr_a;
  logic [5:0]  llr_b;
  logic        same_word;           // both LLRs of the pair fall in one word
  logic        src_buf;
  logic        dst_buf;

  // CAPTURE STAGE
  logic        cap_valid;
  logic        cap_lane_b;
  kind_e       cap_kind;
  logic [4:0]  cap_field;
  logic [31:0] cap_short;           // shortened fields of the word
  logic        cap_same;            // lane B of a pair within one word
  logic [255:0] lane_a;
  logic [255:0] lane_b;
  logic [7:0]  old_a;               // field's upper four bits and the sum of its lower three with the LLR's
  logic [7:0]  old_b;
  logic        b_has_a;             // lane B's word also takes lane A's sum

  // RM ACCUMULATORS
  logic [11:0] acc [32];
  logic [3:0]  rm_count;            // ring steps, modulo 16
  logic        rm_lap;              // every accumulator has passed the head once
  logic        rm_aligned;
  logic        rm_pending;
  logic        rm_approved;
  logic        rm_drop;
  logic        rm_release;
  logic        rm_step;
  logic        verdict_known;
  logic        verdict_bad;
  logic        approve;
  logic        drop;

  // MACRO PORTS
  logic         ram_ce [2];
  logic         ram_we [2];
  logic [5:0]   ram_addr [2];
  logic [255:0] ram_rdata [2];
  logic         front_ce;
  logic         front_we;
  logic         front_buf;
  logic [5:0]   front_addr;
  logic [255:0] front_wdata;
  logic [255:0] fill_wdata;
  logic [255:0] read_data;
  logic         read_buf;           // buffer of the last granted fill or deprecoder access
  logic [7:0]   read_buf_copy;      // one copy per 32 bits of read_data
  logic [6:0]   read_field;
  logic         dep_write_select;

  logic        phase_bit;
  logic        fill_port;
  logic        fill_gnt;
  logic        fill_we;
  logic        fill_buf;
  logic [4:0]  fill_word;
  logic        step_go;
  logic        seq_done;
  logic        seq_free;
  logic        dep_want;

  logic        job_take;
  logic        flag_take;
  logic        llr_take;
  logic        rm_take;
  logic        polar_take;
  logic        pair_start;
  logic        last_pair;
  logic        block_end;
  logic        job_end;
  logic        rm_end;
  logic        free_any;
  logic        free_buf;
  logic        held_any;
  logic        other_buf;
  logic        other_take;
  logic        copy_start;
  logic        copy_end;
  logic        hand;
  logic        hand_buf;
  logic [1:0]  hand_ok;
  logic        pair_valid;
  logic [9:0]  pos0;
  logic [9:0]  pos1;
  logic        abort;

  // JOB ACCEPTANCE
  assign free_any = (buf_state[0] == B_FREE) | (buf_state[1] == B_FREE);
  assign free_buf = (buf_state[0] == B_FREE) ? 1'b0 : 1'b1;
  assign held_any = (buf_state[0] == B_HELD) | (buf_state[1] == B_HELD);

  // A job waits until the RM accumulators of the job before it are taken, and a polar job until the blocks of the job before it are all with the decoder, so one job register serves.
  assign job_ready = ~fill_active & ~rm_pending & (job.polar ? (free_any & ~held_any) : (~job.format3 | free_any));
  assign job_take  = job_valid & job_ready;

  // An abort comes only between the header's flags and the first sample.
  assign abort = job_abort & fill_active & fill_polar;

  // DEPRECODER PORT
  // Until the second block has its own buffer, a new symbol goes to the first block's buffer.
  assign dep_fill_buf = (block & blk_valid[1]) ? blk_buf[1] : blk_buf[0];
  assign dep_want     = dep_req & buf_state[dep_buf][1];
  assign dep_gnt      = dep_want & (phase_bit | ~fill_port);

  // SEQUENCER CONTROL
  assign fill_port = seq_busy & ~((seq_kind == K_FLAG) & ~seq_step[1]);
  assign fill_gnt  = fill_port & ~dep_gnt;
  assign step_go   = seq_busy & (fill_port ? fill_gnt : 1'b1);
  assign seq_done  = step_go & (seq_step == 2'd3);
  assign seq_free  = ~seq_busy | seq_done;
  assign fill_we   = seq_step[1];
  assign fill_buf  = seq_step[1] ? dst_buf : src_buf;
  assign fill_word = seq_step[0] ? word_b : word_a;

  assign last_pair = (pairs_left == 12'd1);
  assign block_end = seq_done & (seq_kind == K_RMW) & last_pair;
  assign job_end   = block_end & (block | ~fjob.two_blocks);
  assign copy_end  = seq_done & (seq_kind == K_COPY) & (ops_left == 5'd1);

  assign flag_ready = fill_active & (phase == F_INIT) & (flags_taken != flags_total) & seq_free;
  assign flag_take  = flag_valid & flag_ready;

  // A pair waits in one register while the pair before it is in the sequencer, which keeps the sequencer out of the ready.
  assign llr_ready  = fill_active & (((phase == F_RM) & ~rm_pending) | ((phase == F_ACCUM) & pair_valid & ~pend_valid));
  assign llr_take   = llr_valid & llr_ready;
  assign rm_take    = llr_take & (phase == F_RM);
  assign polar_take = llr_take & (phase == F_ACCUM);
  assign rm_end     = rm_take & last_pair;
  assign pair_start = pend_valid & seq_free;

  assign other_buf  = ~blk_buf[0];
  assign other_take = fill_active & (phase == F_WAIT) & (buf_state[other_buf] == B_FREE);
  assign copy_start = fill_active & (phase == F_COPY) & ~seq_busy;

  // CHANNEL POSITIONS
  always_ff @(posedge clk) begin
    if (rst) begin
      address_start <= 1'b0;
    end else begin
      address_start <= (job_take & job.polar) | block_end;
    end
  end

  channel_address u_address (
    .clk        (clk),
    .rst        (rst),
    .start      (address_start),
    .e_r        (fjob.e_r),
    .log2n      (fjob.log2n),
    .bit_sel    (fjob.bit_sel),
    .pair_valid (pair_valid),
    .pair_take  (polar_take),
    .pos0       (pos0),
    .pos1       (pos1)
  );

  // FILL JOB STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_active <= 1'b0;
      phase       <= F_INIT;
      fill_polar  <= 1'b0;
      fill_k      <= '0;
      block       <= 1'b0;
      blk_buf     <= '0;
      blk_valid   <= '0;
    end else if (job_take) begin
      fill_active <= 1'b1;
      phase       <= job.polar ? F_INIT : F_RM;
      fill_polar  <= job.polar;
      fill_k      <= job.a[3:0];
      block       <= 1'b0;
      blk_buf     <= {free_buf, free_buf};
      blk_valid   <= job.polar ? 2'b01 : {job.format3, job.format3};
    end else if (abort) begin
      fill_active <= 1'b0;
      blk_valid   <= '0;
    end else begin
      if (seq_done & (seq_kind == K_FLAG) & (ops_left == 5'd1)) begin
        phase <= F_ACCUM;
      end
      if (rm_end) begin
        fill_active <= 1'b0;
        blk_valid   <= '0;
      end
      if (block_end) begin
        if (job_end) begin
          fill_active <= 1'b0;
          blk_valid   <= '0;
        end else begin
          block <= 1'b1;
          phase <= F_WAIT;
        end
      end
      if (other_take) begin
        blk_buf[1]   <= other_buf;
        blk_valid[1] <= 1'b1;
        phase        <= F_COPY;
      end
      if (copy_end) begin
        phase <= F_ACCUM;
      end
    end
  end

  // JOB FIELDS AND COUNTS
  // These are loaded when a job is taken and read only while it runs, so they need no reset.
  always_ff @(posedge clk) begin
    if (job_take) begin
      pairs_left  <= job.polar ? job.e_r[12:1] : job.e[12:1];
      flags_taken <= '0;
      flags_total <= (job.log2n <= 4'd6) ? 5'd1 : 5'(16'd1 << (job.log2n - 4'd6));
      ops_left    <= (job.log2n <= 4'd6) ? 5'd1 : 5'(16'd1 << (job.log2n - 4'd6));
      if (job.polar) begin
        fjob <= job;
      end
    end else begin
      if (flag_take) begin
        flags_taken <= flags_taken + 5'd1;
      end
      if ((seq_done & (seq_kind == K_RMW)) | rm_take) begin
        pairs_left <= pairs_left - 12'd1;
      end
      if (block_end) begin
        pairs_left <= fjob.e_r[12:1];
      end
      if (seq_done & ((seq_kind == K_FLAG) | (seq_kind == K_COPY))) begin
        ops_left <= ops_left - 5'd1;
      end
      if (other_take) begin
        copy_word <= '0;
        ops_left  <= flags_total;
      end
      if (seq_done & (seq_kind == K_COPY)) begin
        copy_word <= copy_word + 6'd2;
      end
    end
  end

  // BUFFER OWNERSHIP
  // A buffer still holding the deprecoder's symbol stays back, which covers a symbol that spans both blocks.
  assign hand_ok[0] = (buf_state[0] == B_HELD) & buf_copied[0] & buf_approved[0] & (buf_block[0] == next_block) & ~(dep_busy & ~dep_buf);
  assign hand_ok[1] = (buf_state[1] == B_HELD) & buf_copied[1] & buf_approved[1] & (buf_block[1] == next_block) & ~(dep_busy & dep_buf);
  assign cb_valid   = |hand_ok;
  assign hand_buf   = ~hand_ok[0];
  assign hand       = cb_valid & cb_ready;
  assign cb_block   = next_block;
  assign cb_job     = fjob;

  // VERDICT
  always_ff @(posedge clk) begin
    if (rst | job_take) begin
      verdict_known <= 1'b0;
      verdict_bad   <= 1'b0;
    end else if (end_valid) begin
      verdict_known <= 1'b1;
      verdict_bad   <= end_bad;
    end
  end

  // A malformed job's buffers are freed once its fill is over, and it never reaches a decoder.
  assign approve = fill_polar & verdict_known & ~verdict_bad;
  assign drop    = fill_polar & verdict_known & verdict_bad & ~fill_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        buf_state[b] <= B_FREE;
      end
      buf_block    <= '0;
      buf_copied   <= '0;
      buf_approved <= '0;
      dec_buf      <= 1'b0;
      next_block   <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (approve & ((buf_state[b] == B_FILL) | (buf_state[b] == B_HELD))) begin
          buf_approved[b] <= 1'b1;
        end
        if (job_take & (job.polar | job.format3) & (free_buf == 1'(b))) begin
          buf_state[b]    <= B_FILL;
          buf_block[b]    <= 1'b0;
          buf_approved[b] <= 1'b0;
        end
        if (other_take & (other_buf == 1'(b))) begin
          buf_state[b]    <= B_FILL;
          buf_block[b]    <= 1'b1;
          buf_approved[b] <= 1'b0;
        end
        if (drop & (buf_state[b] == B_HELD) & ~buf_approved[b]) begin
          buf_state[b] <= B_FREE;
        end
        if (block_end & (blk_buf[block] == 1'(b))) begin
          buf_state[b]  <= B_HELD;
          buf_copied[b] <= job_end;
        end
        if (copy_end & (blk_buf[0] == 1'(b))) begin
          buf_copied[b] <= 1'b1;
        end
        if ((rm_end | abort) & blk_valid[0] & (blk_buf[0] == 1'(b))) begin
          buf_state[b] <= B_FREE;
        end
        if (hand & (hand_buf == 1'(b))) begin
          buf_state[b] <= B_DECODE;
        end
        if (cb_release & (dec_buf == 1'(b)) & (buf_state[b] == B_DECODE)) begin
          buf_state[b] <= B_FREE;
        end
      end
      if (hand) begin
        dec_buf    <= hand_buf;
        next_block <= ~next_block & fjob.two_blocks;
      end
    end
  end

  // PENDING PAIR
  always_ff @(posedge clk) begin
    if (rst | abort) begin
      pend_valid <= 1'b0;
    end else if (polar_take) begin
      pend_valid <= 1'b1;
    end else if (pair_start) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (polar_take) begin
      pend_pos0 <= pos0;
      pend_pos1 <= pos1;
      pend_llr0 <= llr0;
      pend_llr1 <= llr1;
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst | abort) begin
      seq_busy <= 1'b0;
      seq_step <= '0;
    end else begin
      if (step_go) begin
        seq_step <= seq_step + 2'd1;
        if (seq_step == 2'd3) begin
          seq_busy <= 1'b0;
        end
      end
      if (flag_take | pair_start | copy_start) begin
        seq_busy <= 1'b1;
        seq_step <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flag_take) begin
      seq_kind  <= K_FLAG;
      word_a    <= {flags_taken[3:0], 1'b0};
      word_b    <= {flags_taken[3:0], 1'b1};
      same_word <= 1'b0;
      src_buf   <= blk_buf[0];
      dst_buf   <= blk_buf[0];
    end
    if (pair_start) begin
      seq_kind  <= K_RMW;
      word_a    <= pend_pos0[9:5];
      word_b    <= pend_pos1[9:5];
      field_a   <= pend_pos0[4:0];
      field_b   <= pend_pos1[4:0];
      llr_a     <= pend_llr0;
      llr_b     <= pend_llr1;
      same_word <= (pend_pos0[9:5] == pend_pos1[9:5]);
      src_buf   <= blk_buf[block];
      dst_buf   <= blk_buf[block];
    end
    if (copy_start) begin
      seq_kind  <= K_COPY;
      word_a    <= copy_word[4:0];
      word_b    <= copy_word[4:0] + 5'd1;
      same_word <= 1'b0;
      src_buf   <= blk_buf[0];
      dst_buf   <= blk_buf[1];
    end
  end

  // The mask of a word is formed in the cycle before its capture, so the word is set a step ahead.
  always_ff @(posedge clk) begin
    if (flag_take) begin
      short_word <= {flags_taken[3:0], 1'b0};
    end else if (copy_start) begin
      short_word <= copy_word[4:0];
    end else if (step_go & (seq_step == 2'd0)) begin
      short_word <= word_b;
    end
  end

  // SHORTENED FIELDS
  // Shortened positions J(n) with n >= E_r start at +63, 38.212 section 5.4.1.2. Position and E_r are both
  // scaled to ten bits, so the group's pattern entry is the upper half. The lower half of a field depends on
  // the job alone and is compared ahead. Without shortening no field can pass both comparisons.
  logic [9:0] short_from;

  assign short_from = 10'(fjob.e_r << (4'd10 - fjob.log2n));

  always_ff @(posedge clk) begin
    short_shift <= 3'(fjob.log2n - 4'd5);
    short_group <= (fjob.bit_sel == SEL_SHORTENING) ? short_from[9:5] : 5'd31;
    for (int k = 0; k < 32; k++) begin
      short_low[k] <= (fjob.bit_sel == SEL_SHORTENING) & (5'(k << (3'd5 - 3'(fjob.log2n - 4'd5))) >= short_from[4:0]);
    end
  end

  function automatic logic [31:0] shortened(input logic [4:0] word, input logic [2:0] shift, input logic [4:0] from,
                                            input logic [31:0] low);
    logic [9:0]  position;
    logic [4:0]  group;
    logic [4:0]  entry;
    logic [31:0] fields;
    for (int k = 0; k < 32; k++) begin
      position  = {word, 5'(k)};
      group     = 5'(position >> shift);
      entry     = PATTERN_INVERSE[5*group +: 5];
      fields[k] = (entry > from) | ((entry == from) & low[k]);
    end
    return fields;
  endfunction

  // CAPTURE STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= step_go & ~seq_step[1];
    end
  end

  always_ff @(posedge clk) begin
    cap_lane_b <= seq_step[0];
    cap_kind   <= seq_kind;
    cap_field  <= seq_step[0] ? field_b : field_a;
    cap_same   <= seq_step[0] & (seq_kind == K_RMW) & same_word;
    cap_short  <= shortened(short_word, short_shift, short_group, short_low);
  end

  // FIELD SUMS
  // The lower six bits of field and LLR are added as unsigned, and the two sign bits then decide between
  // the sum, the sum less 64 and a limit. The lowest three bits are added in the capture cycle, so only
  // the rest of the add is left in front of the macro.
  function automatic logic [7:0] field_start(input logic [6:0] value, input logic [5:0] llr);
    return {value[6:3], {1'b0, value[2:0]} + {1'b0, llr[2:0]}};
  endfunction

  function automatic logic [6:0] field_finish(input logic [7:0] started, input logic [5:0] llr);
    logic [3:0] high;
    logic [6:0] low;
    high = {1'b0, started[6:4]} + {1'b0, llr[5:3]} + {3'd0, started[3]};
    low  = {high, started[2:0]};
    case ({started[7], llr[5]})
      2'b00:   return low[6] ? 7'd63 : low;
      2'b11:   return (low <= 7'd64) ? 7'h41 : low;
      default: return (low == 7'd0) ? 7'h41 : {~low[6], low[5:0]};
    endcase
  endfunction

  logic [223:0] cap_initial;
  logic [223:0] cap_llrs;
  logic [7:0]   cap_old;
  logic [5:0]   cap_llr;
  logic [6:0]   sum_a;
  logic [6:0]   sum_b;

  assign sum_a   = field_finish(old_a, llr_a);
  assign sum_b   = field_finish(old_b, llr_b);
  assign cap_llr = cap_lane_b ? llr_b : llr_a;

  always_comb begin
    for (int f = 0; f < 32; f++) begin
      cap_initial[7*f +: 7] = cap_short[f] ? 7'd63 : 7'd0;
    end
  end

  // A second LLR in the same word reads the same stale word as the first, and lane A's sum is put in again
  // when lane B is written. Only a second LLR in the same field starts from lane A's sum.
  // The field is picked out of each macro's word before the buffer select, so read_buf drives 14
  // loads on this path instead of the whole word.
  assign read_field = read_buf ? ram_rdata[1][7*cap_field +: 7] : ram_rdata[0][7*cap_field +: 7];
  assign cap_old    = field_start((cap_same & (cap_field == field_a)) ? sum_a : read_field, cap_llr);
  assign cap_llrs = (cap_kind == K_RMW) ? read_data[223:0] : cap_initial;

  // Flag words take their flags straight from the beat, because the lanes are free when a beat is taken.
  always_ff @(posedge clk) begin
    if (flag_take) begin
      lane_a[255:224] <= flag_data[31:0];
      lane_b[255:224] <= flag_data[63:32];
    end else if (cap_valid & (cap_kind != K_FLAG)) begin
      if (cap_lane_b) begin
        lane_b[255:224] <= read_data[255:224];
      end else begin
        lane_a[255:224] <= read_data[255:224];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cap_valid & ~cap_lane_b) begin
      lane_a[223:0] <= cap_llrs;
      old_a         <= cap_old;
    end
    if (cap_valid & cap_lane_b) begin
      lane_b[223:0] <= cap_llrs;
      old_b         <= cap_old;
      b_has_a       <= cap_same;
    end
  end

  // WRITE DATA
  // The sums go into their fields on the way to the macro. Fields are written through a decoded loop, not a
  // variable part-select, which Yosys writes back in a form that Verilator reads as out of range.
  always_comb begin
    fill_wdata = seq_step[0] ? lane_b : lane_a;
    if (seq_kind == K_RMW) begin
      for (int f = 0; f < 32; f++) begin
        if (seq_step[0] & (field_b == 5'(f))) begin
          fill_wdata[7*f +: 7] = sum_b;
        end else if ((~seq_step[0] | b_has_a) & (field_a == 5'(f))) begin
          fill_wdata[7*f +: 7] = sum_a;
        end
      end
    end
  end

  // PORT ARBITRATION AND MACROS
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_bit <= 1'b0;
      read_buf  <= 1'b0;
    end else begin
      phase_bit <= ~phase_bit;
      if (front_ce) begin
        read_buf <= front_buf;
      end
    end
  end

  for (genvar copy = 0; copy < 8; copy++) begin : read_buf_copies
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        read_buf_copy[copy] <= 1'b0;
      end else if (front_ce) begin
        read_buf_copy[copy] <= front_buf;
      end
    end
  end

  // The write data select comes from flops alone, because the grant arrives too late to steer 256
  // macro pins. It takes the deprecoder's word during a write-back unless the fill writes outside the
  // deprecoder's phase, so it agrees with dep_gnt in every cycle that writes.
  assign dep_write_select = dep_we & buf_state[dep_buf][1] & (phase_bit | ~(seq_busy & seq_step[1]));

  assign front_ce    = dep_gnt | fill_gnt;
  assign front_we    = dep_gnt ? dep_we : fill_we;
  assign front_buf   = dep_gnt ? dep_buf : fill_buf;
  assign front_addr  = dep_gnt ? {1'b1, dep_addr} : {1'b0, fill_word};
  assign front_wdata = dep_write_select ? dep_wdata : fill_wdata;

  // The decoder only reads, so both macros share one write bus.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (buf_state[b] == B_DECODE) begin
        ram_ce[b]   = cb_rd_en;
        ram_we[b]   = 1'b0;
        ram_addr[b] = {1'b0, cb_rd_addr};
      end else begin
        ram_ce[b]   = front_ce & (front_buf == 1'(b));
        ram_we[b]   = front_we;
        ram_addr[b] = front_addr;
      end
    end
  end

  ram_64x256 u_chan_buf0 (
    .clk   (mem_clk[0]),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (front_wdata),
    .rdata (ram_rdata[0])
  );

  ram_64x256 u_chan_buf1 (
    .clk   (mem_clk[1]),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (front_wdata),
    .rdata (ram_rdata[1])
  );

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      read_data[32*q +: 32] = read_buf_copy[q] ? ram_rdata[1][32*q +: 32] : ram_rdata[0][32*q +: 32];
    end
  end

  assign dep_rdata  = read_data;
  assign cb_rd_data = ram_rdata[dec_buf];

  // RM ACCUMULATORS
  // The accumulators form a ring that turns by one pair per step, so the pair in hand always meets acc[0] and
  // acc[1]. After the last pair the ring turns on until accumulator 0 is back at the head. Until every
  // accumulator has passed the head once, the head counts as zero, which clears the ring.
  assign rm_drop    = rm_pending & ~fill_polar & verdict_known & verdict_bad;
  assign rm_release = (rm_valid & rm_ready) | rm_drop;
  assign rm_aligned = rm_lap & (rm_count == 4'd0);
  assign rm_step    = rm_take | (rm_pending & ~rm_aligned);

  // Saturating sum of an accumulator and an LLR. The upper half moves by at most one, so both neighbours are
  // formed beside the lower half's carry.
  function automatic logic [11:0] acc_saturate(input logic [11:0] value, input logic [5:0] llr, input logic lap);
    logic [11:0] base;
    logic [6:0]  low;
    logic [5:0]  high;
    logic [5:0]  high_up;
    logic [5:0]  high_down;
    logic        up;
    logic        down;
    logic        positive_over;
    logic        negative_over;
    base          = lap ? value : 12'd0;
    low           = {1'b0, base[5:0]} + {1'b0, llr};
    high_up       = base[11:6] + 6'd1;
    high_down     = base[11:6] - 6'd1;
    up            = low[6] & ~llr[5];
    down          = ~low[6] & llr[5];
    high          = up ? high_up : (down ? high_down : base[11:6]);
    positive_over = up & (base[11:6] == 6'b011111);
    negative_over = (base[11:6] == 6'b100000) & (down | (~up & (low[5:0] == 6'd0)));
    if (positive_over) begin
      return 12'h7ff;
    end else if (negative_over) begin
      return 12'h801;
    end else begin
      return {high, low[5:0]};
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rm_step) begin
      for (int i = 0; i < 30; i++) begin
        acc[i] <= acc[i + 2];
      end
      acc[30] <= rm_pending ? (acc[0] & {12{rm_lap}}) : acc_saturate(acc[0], llr0, rm_lap);
      acc[31] <= rm_pending ? (acc[1] & {12{rm_lap}}) : acc_saturate(acc[1], llr1, rm_lap);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | rm_release) begin
      rm_count <= '0;
      rm_lap   <= 1'b0;
    end else if (rm_step) begin
      rm_count <= rm_count + 4'd1;
      if (rm_count == 4'd15) begin
        rm_lap <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | rm_release) begin
      rm_pending  <= 1'b0;
      rm_approved <= 1'b0;
    end else begin
      if (rm_end) begin
        rm_pending <= 1'b1;
      end
      if (rm_pending & ~fill_polar & verdict_known & ~verdict_bad) begin
        rm_approved <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      rm_acc[12*i +: 12] = acc[i];
    end
  end

  assign rm_valid = rm_pending & rm_approved & rm_aligned;
  assign rm_k     = fill_k;

endmodule
