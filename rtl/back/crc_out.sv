// Path choice, traceback and decoded-stream words in job order.
module crc_out (
  input  logic         clk,
  input  logic         hist_clk,         // history memory, gated like clk
  input  logic         rst,

  // JOB DESCRIPTORS
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic         desc_polar,
  input  logic         desc_two_blocks,
  input  logic [9:0]   desc_a_r,
  input  logic         desc_filler,
  input  logic         desc_malformed,
  input  logic         desc_wgt_error,

  // RM RESULTS
  input  logic         rm_valid,
  output logic         rm_ready,
  input  logic [10:0]  rm_payload,
  input  logic [15:0]  rm_metric,

  // POLAR RESULTS
  input  logic         pol_valid,
  output logic         pol_ready,          // traceback done, history free
  input  logic [127:0] pol_metric,         // slot k in bits 16k+15:16k
  input  logic [7:0]   pol_crc_ok,
  input  logic [7:0]   pol_active,

  // HISTORY WRITE PORT
  input  logic         hist_we,
  input  logic [7:0]   hist_addr,
  input  logic [127:0] hist_wdata,

  // DECODED STREAM
  output logic         out_valid,
  input  logic         out_ready,
  output logic [31:0]  out_data,
  output logic         out_last,

  // COUNTER EVENTS
  output logic         event_job,
  output logic         event_crc_fail,
  output logic [1:0]   event_errors
);

  // DESCRIPTOR QUEUE
  typedef struct packed {
    logic        polar;
    logic        two_blocks;
    logic [9:0]  a_r;
    logic        filler;
    logic        malformed;
    logic        wgt_error;
  } descriptor_t;

  localparam int QUEUE_DEPTH = 4;

  descriptor_t queue [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_pop;
  descriptor_t head;

  assign desc_ready = (queue_count != 3'(QUEUE_DEPTH));
  assign head       = queue[queue_read];

  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      queue[queue_write] <= '{
        polar:      desc_polar,
        two_blocks: desc_two_blocks,
        a_r:        desc_a_r,
        filler:     desc_filler,
        malformed:  desc_malformed,
        wgt_error:  desc_wgt_error
      };
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (desc_valid && desc_ready) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(desc_valid && desc_ready) - 3'(queue_pop);
    end
  end

  // CRC LENGTH
  // The descriptor carries no CRC length, so it is found from A = C * A_r - filler. The header
  // checks give every polar job of 20 bits and up CRC-11, two-block jobs included.
  logic [10:0] payload_bits;       // A of the whole job
  logic        crc_long;

  assign payload_bits = head.two_blocks ? ({head.a_r, 1'b0} - 11'(head.filler)) : 11'(head.a_r);
  assign crc_long     = (payload_bits >= 11'd20);

  // JOB SEQUENCE
  typedef enum logic [3:0] {
    IDLE,
    RM_WAIT,
    POLAR_WAIT,
    KEYS,
    PICK,
    CHOOSE,
    TRACE,
    PAYLOAD,
    STATUS
  } state_e;

  state_e      state;
  logic        block;
  logic [15:0] metric;
  logic        crc_ok;
  logic [5:0]  word_count;         // payload words still to send
  logic [9:0]  bits_left;           // payload bits still to send
  logic        skip_filler;
  logic [10:0] last_entry;         // K_r - 1
  logic        beat;
  logic        trace_end;
  logic [2:0]  chosen_slot;
  logic [15:0] chosen_metric;
  logic        chosen_crc_ok;
  logic        last_block;
  logic        word_full;          // a payload word waits in word_data
  logic [31:0] word_data;
  logic        fetch_valid;
  logic [4:0]  fetch_data_group;
  logic [31:0] fetch_data;

  assign beat       = out_valid && out_ready;
  assign last_block = !head.polar || !head.two_blocks || block || head.malformed;
  assign queue_pop  = (state == STATUS) && beat && last_block;
  assign rm_ready   = (state == RM_WAIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      block       <= 1'b0;
      metric      <= '0;
      crc_ok      <= 1'b0;
      word_count  <= '0;
      bits_left   <= '0;
      skip_filler <= 1'b0;
      last_entry  <= '0;
    end else begin
      case (state)
        IDLE: begin
          block <= 1'b0;
          metric <= '0;
          crc_ok <= 1'b0;
          if (queue_count != 3'd0) begin
            if (head.malformed) begin
              state <= STATUS;
            end else if (head.polar) begin
              state <= POLAR_WAIT;
            end else begin
              state <= RM_WAIT;
            end
          end
        end
        RM_WAIT: begin
          if (rm_valid) begin
            state      <= PAYLOAD;
            metric     <= rm_metric;
            crc_ok     <= 1'b1;
            word_count <= 6'd1;
            bits_left  <= 10'd11;
          end
        end
        POLAR_WAIT: begin
          skip_filler <= head.filler && !block;
          bits_left   <= head.a_r - 10'(head.filler && !block);
          last_entry  <= 11'(head.a_r) + (crc_long ? 11'd10 : 11'd5);
          if (pol_valid) begin
            state <= KEYS;
          end
        end
        KEYS: begin
          state <= PICK;
        end
        PICK: begin
          state      <= CHOOSE;
          word_count <= 6'((11'(bits_left) + 11'd31) >> 5);
        end
        CHOOSE: begin
          state  <= TRACE;
          metric <= chosen_metric;
          crc_ok <= chosen_crc_ok;
        end
        TRACE: begin
          if (trace_end) begin
            state <= PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (beat) begin
            word_count <= word_count - 6'd1;
            bits_left  <= (bits_left > 10'd32) ? bits_left - 10'd32 : 10'd0;
            if (word_count == 6'd1) begin
              state <= STATUS;
            end
          end
        end
        STATUS: begin
          if (beat) begin
            if (last_block) begin
              state <= IDLE;
            end else begin
              state <= POLAR_WAIT;
              block <= 1'b1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // PAYLOAD WORD
  // With the filler bit skipped, payload word j is bits 32j+1 to 32j+32 of the block, so it also
  // takes bit 0 of the group of 32 decided bits after its own.
  logic [31:0] previous_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_full <= 1'b0;
    end else begin
      if ((state == RM_WAIT) && rm_valid) begin
        word_full <= 1'b1;
      end else if (fetch_valid && !(skip_filler && (fetch_data_group == 5'd0))) begin
        word_full <= 1'b1;
      end else if ((state == PAYLOAD) && beat) begin
        word_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == RM_WAIT) && rm_valid) begin
      word_data <= {21'd0, rm_payload};
    end else if (fetch_valid) begin
      word_data <= skip_filler ? {fetch_data[0], previous_group[31:1]} : fetch_data;
    end
    if (fetch_valid) begin
      previous_group <= fetch_data;
    end
  end

  // PATH CHOICE
  // Key order is active first, then CRC pass, then metric, and ties keep the lower slot.
  typedef struct packed {
    logic        inactive;
    logic        crc_fail;
    logic [15:0] metric;
    logic [2:0]  slot;
  } path_key_t;

  path_key_t slot_key [8];
  path_key_t slot_held [8];
  path_key_t pair_key [4];
  path_key_t quad_key [2];
  path_key_t best_key;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot_key[k] = '{
        inactive: !pol_active[k],
        crc_fail: !pol_crc_ok[k],
        metric:   pol_metric[16*k +: 16],
        slot:     3'(k)
      };
    end
  end

  // The keys are registered before the first compare, because the metrics come from the far side of
  // the polar decoder. The decoder holds them until the traceback has finished.
  always_ff @(posedge clk) begin
    slot_held <= slot_key;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (slot_held[2*j+1][20:3] < slot_held[2*j][20:3]) begin
        pair_key[j] <= slot_held[2*j+1];
      end else begin
        pair_key[j] <= slot_held[2*j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (pair_key[2*j+1][20:3] < pair_key[2*j][20:3]) begin
        quad_key[j] <= pair_key[2*j+1];
      end else begin
        quad_key[j] <= pair_key[2*j];
      end
    end
  end

  always_comb begin
    if (quad_key[1][20:3] < quad_key[0][20:3]) begin
      best_key = quad_key[1];
    end else begin
      best_key = quad_key[0];
    end
  end

  assign chosen_slot   = best_key.slot;
  assign chosen_metric = best_key.metric;
  assign chosen_crc_ok = !best_key.crc_fail;

  // TRACEBACK
  // Reads run one word a cycle from the last entry down. The read data is registered before the
  // slot chain, which resolves four entries a cycle, because the macro's clock to output is too
  // slow for both in one cycle.
  // Each group of 32 decided bits is written back over the lowest history word that held it, in
  // a cycle taken from the reads, so the payload words can then be read in order.
  logic         trace_issue;
  logic [7:0]   trace_addr;
  logic         trace_read;
  logic         trace_read_valid;
  logic [7:0]   trace_read_addr;
  logic         trace_data_valid;
  logic [7:0]   trace_data_addr;
  logic         trace_first;
  logic [1:0]   first_entries;     // entries used in the first word, minus one
  logic [2:0]   trace_slot;
  logic [127:0] hist_rdata;
  logic [127:0] hist_data;
  logic [3:0]   decided;
  logic [2:0]   next_slot;
  logic [31:0]  group;
  logic         group_write;
  logic [7:0]   group_addr;

  assign trace_read = trace_issue && !group_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      trace_issue      <= 1'b0;
      trace_addr       <= '0;
      trace_read_valid <= 1'b0;
      trace_read_addr  <= '0;
      trace_data_valid <= 1'b0;
      trace_data_addr  <= '0;
      trace_first      <= 1'b0;
      first_entries    <= '0;
      trace_slot       <= '0;
      group_write      <= 1'b0;
      group_addr       <= '0;
    end else begin
      if (state == CHOOSE) begin
        trace_issue   <= 1'b1;
        trace_addr    <= 8'(last_entry >> 2);
        first_entries <= last_entry[1:0];
        trace_slot    <= chosen_slot;
        trace_first   <= 1'b1;
      end else if (trace_read) begin
        trace_addr <= trace_addr - 8'd1;
        if (trace_addr == 8'd0) begin
          trace_issue <= 1'b0;
        end
      end
      trace_read_valid <= trace_read;
      trace_read_addr  <= trace_addr;
      trace_data_valid <= trace_read_valid;
      trace_data_addr  <= trace_read_addr;
      if (trace_data_valid) begin
        trace_slot <= next_slot;
      end
      if (trace_read_valid) begin
        trace_first <= 1'b0;
      end
      group_write <= trace_data_valid && (trace_data_addr[2:0] == 3'd0);
      group_addr  <= trace_data_addr;
    end
  end

  assign trace_end = group_write && (group_addr == 8'd0);

  always_comb begin
    logic [2:0] slot;
    slot = trace_slot;
    decided = '0;
    for (int e = 3; e >= 0; e--) begin
      decided[e] = hist_data[32*e + 4*slot + 3];
      slot       = hist_data[32*e + 4*slot +: 3];
    end
    next_slot = slot;
  end

  // Entries past K_r - 1 in the first word are replaced on capture by ones that keep every slot
  // and decide 0, which keeps the check out of the slot chain.
  localparam logic [31:0] KEEP_SLOT = 32'h7654_3210;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (trace_first && (2'(e) > first_entries)) begin
        hist_data[32*e +: 32] <= KEEP_SLOT;
      end else begin
        hist_data[32*e +: 32] <= hist_rdata[32*e +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHOOSE) begin
      group <= '0;
    end else if (trace_data_valid) begin
      group <= {group[27:0], decided};
    end
  end

  // PAYLOAD READS
  // A group is read when the payload word register will be free for its data, and a skipped
  // filler bit needs one group more.
  logic [4:0] fetch_group;
  logic [4:0] fetch_last;
  logic       fetch_issue;
  logic       fetch_done;

  assign fetch_issue = (state == PAYLOAD) && head.polar && !fetch_done && !fetch_valid && (!word_full || beat);
  assign fetch_data  = hist_rdata[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_group      <= '0;
      fetch_last       <= '0;
      fetch_data_group <= '0;
      fetch_valid      <= 1'b0;
      fetch_done       <= 1'b0;
    end else begin
      if (state == CHOOSE) begin
        fetch_group <= '0;
        fetch_last  <= 5'((bits_left - 10'd1) >> 5) + 5'(skip_filler);
        fetch_done  <= 1'b0;
      end else if (fetch_issue) begin
        fetch_group <= fetch_group + 5'd1;
        if (fetch_group == fetch_last) begin
          fetch_done <= 1'b1;
        end
      end
      fetch_valid      <= fetch_issue;
      fetch_data_group <= fetch_group;
    end
  end

  assign pol_ready = fetch_valid && fetch_done;

  // HISTORY MEMORY
  // A written-back group needs only the low 32 bits, so the rest of the word keeps the decoder's data.
  logic       hist_read;
  logic [7:0] read_addr;

  assign hist_read = trace_read || fetch_issue;
  assign read_addr = trace_issue ? trace_addr : {fetch_group, 3'd0};

  ram_256x128 u_hist_mem (
    .clk   (hist_clk),
    .ce    (hist_we || group_write || hist_read),
    .we    (hist_we || group_write),
    .addr  (hist_we ? hist_addr : (group_write ? group_addr : read_addr)),
    .wdata ({hist_wdata[127:32], group_write ? group : hist_wdata[31:0]}),
    .rdata (hist_rdata)
  );

  // OUTPUT WORDS
  logic [31:0] payload_mask;
  logic [31:0] status_word;

  assign payload_mask = (bits_left >= 10'd32) ? 32'hFFFF_FFFF : ((32'd1 << bits_left[4:0]) - 32'd1);

  assign status_word = {
    11'd0,
    head.polar,
    head.wgt_error,
    head.malformed,
    block,
    crc_ok,
    metric
  };

  assign out_valid = ((state == PAYLOAD) && word_full) || (state == STATUS);
  assign out_data  = (state == STATUS) ? status_word : (word_data & payload_mask);
  assign out_last  = (state == STATUS) && last_block;

  // COUNTER EVENTS
  assign event_job      = queue_pop;
  assign event_crc_fail = (state == STATUS) && beat && head.polar && !head.malformed && !crc_ok;
  assign event_errors   = queue_pop ? (2'(head.malformed) + 2'(head.wgt_error)) : 2'd0;

endmodule
