// CRC-aided list-8 successive-cancellation polar decoder with lazy path copy.
module polar_decoder
  import pucch_pkg::*;
#(
  parameter int POLAR_PE = 8
) (
  input  logic         clk,
  input  logic [3:0]   llr_clk,          // LLR memories, gated like clk
  input  logic [1:0]   psum_clk,         // partial-sum memories, gated like clk
  input  logic         rst,

  // BLOCK HAND-OVER FROM RATE RECOVERY
  input  logic         blk_valid,
  output logic         blk_ready,
  input  job_t         blk_job,
  input  logic         blk_index,

  // CHANNEL BUFFER READ PORT
  output logic         cb_rd_en,
  output logic [4:0]   cb_rd_addr,
  input  logic [255:0] cb_rd_data,
  output logic         cb_release,

  // HISTORY WRITE PORT
  output logic         hist_we,
  output logic [7:0]   hist_addr,
  output logic [127:0] hist_wdata,

  // RESULTS TO CRC_OUT
  output logic         pol_valid,
  input  logic         pol_ready,        // traceback finished
  output logic [127:0] pol_metric,       // slot k in bits 16k+15:16k
  output logic [7:0]   pol_crc_ok,
  output logic [7:0]   pol_active,
  output logic         pol_block,

  output logic         busy
);

  typedef enum logic [4:0] {
    S_IDLE,
    S_MEM,
    S_WAIT4,
    S_RATE0_SUM,
    S_RATE0_APPLY,
    S_READ4_WAIT,
    S_REG,
    S_LEAF,
    S_SORT,
    S_LAND,
    S_V4,
    S_CHAIN,
    S_CHAIN_WAIT,
    S_FLUSH,
    S_FLUSH_WAIT,
    S_RESULT
  } state_e;

  // One 16-output group in flight through read, capture, f/g and write.
  typedef struct packed {
    logic       valid;
    logic       root;
    logic       g;
    logic       beta_lane;
    logic [3:0] stage;
    logic [5:0] group;
  } group_tag_t;

  // One partial-sum byte between its read and its write-back.
  typedef struct packed {
    logic       valid;
    logic       high;
    logic       first;
    logic       writeback;
    logic [6:0] byte_index;
    logic       e_macro;
    logic       r_macro;
    logic [2:0] e_stage;
  } psum_tag_t;

  localparam logic [2:0] PE_IDLE = 3'd0;
  localparam logic [2:0] PE_LOW  = 3'd1;
  localparam logic [2:0] PE_HIGH = 3'd2;
  localparam logic [2:0] PE_REG3 = 3'd3;
  localparam logic [2:0] PE_REG2 = 3'd4;
  localparam logic [2:0] PE_REG1 = 3'd5;

  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_A    = 2'd1;
  localparam logic [1:0] READ_B    = 2'd2;
  localparam logic [1:0] READ_FLAG = 2'd3;

  state_e      state;
  state_e      state_next;

  // JOB
  logic [3:0]  log2n;
  logic        crc_long;
  logic [1:0]  npc;
  logic [9:0]  pc0;
  logic [9:0]  pc1;
  logic [9:0]  pc2;
  logic        history_free;
  logic [10:0] leaf;            // next leaf to decide
  logic [3:0]  node_stage;      // trailing zeros of leaf
  logic [10:0] next_leaf;
  logic        advance;
  logic [3:0]  top_stage;

  assign top_stage = log2n - 4'd1;

  // OPERATION REGISTERS
  logic [3:0]  op_stage;
  logic        op_g;
  logic        op_root;
  logic        op_beta_lane;
  logic [5:0]  op_group;
  logic        op_first;
  logic        op_seamless;
  logic [2:0]  since_issue;
  logic [1:0]  reg_stage;
  logic        reg_g;
  logic        reg_from_y;
  logic [1:0]  reg_stage_next;
  logic        reg_g_next;
  logic        reg_from_y_next;
  logic [3:0]  chain_stage;
  logic [5:0]  chain_byte;
  logic [3:0]  chain_stage_next;
  logic [5:0]  chain_byte_next;
  logic [3:0]  target_stage;    // stage of the g that follows the partial-sum chain

  group_tag_t  root_hold;       // a root group waits here one cycle for its second channel word
  group_tag_t  pipe1;
  group_tag_t  pipe2;
  group_tag_t  pipe3;
  group_tag_t  pipe4;
  group_tag_t  pipe5;
  group_tag_t  issue_tag;
  logic        pipe_busy;
  logic        issue;
  logic        read4;

  psum_tag_t   psum_issue;
  psum_tag_t   psum1;
  psum_tag_t   psum2;

  // FROZEN FLAGS
  logic [31:0] flag_word;
  logic        flags_ready;
  logic        leaf_frozen;
  logic        leaf_parity;
  logic        rate0_node;

  // READ TAGS
  logic [2:0]  llr_read_stage;
  logic [2:0]  read_stage_next;
  logic [1:0]  cb_read_kind;
  logic        cb_read_half;

  // MACRO PORTS
  logic         llr_ce;
  logic         llr_we;
  logic [5:0]   llr_addr;
  logic [1023:0] llr_wdata;
  logic [1023:0] llr_rdata;
  logic [1023:0] llr_path_words;  // read data in path order, 128 bits a path
  logic [1023:0] llr_lane;
  logic [1:0]   psum_wen;
  logic [6:0]   psum_waddr [2];
  logic [63:0]  psum_wdata [2];
  logic [1:0]   psum_ren;
  logic [6:0]   psum_raddr [2];
  logic [63:0]  psum_rdata [2];
  logic [63:0]  psum_e_lane [2];

  // LANE CONTROL
  logic [2:0]   pe_mode_next [8];
  logic         pe_g_next [8];
  logic         beta_lane_next [8];
  logic [1:0]   read_kind_next;
  logic [3:0]   position_next;
  logic         rate0_sum_next;
  logic [127:0] root_a;          // channel LLRs of a root group's first word
  logic [127:0] root_b;          // and of its second word

  // PATH CONTROL
  logic         init;
  logic         leaf_update;
  logic         cand_load;
  logic         sort_enable;
  logic         land;
  logic         rate0_sum;
  logic         history_flush;
  logic         llr_own;
  logic [2:0]   llr_own_stage;
  logic         psum_own;
  logic [2:0]   psum_own_stage;
  logic         land_next;
  logic [31:0]  select_next;
  logic [7:0]   select_valid_next;
  logic [7:0]   parity_bit;
  logic [127:0] slot_metric;
  logic [127:0] penalized_metric;
  logic [7:0]   slot_crc_ok;
  logic [7:0]   slot_active;
  logic [95:0]  llr_select;
  logic [23:0]  psum_select;

  // LANE OUTPUTS
  logic [55:0]  leaf_magnitude;
  logic [7:0]   leaf_hard;
  logic [959:0] peer_state;
  logic [127:0] peer_bytes;
  logic [87:0]  rate0_penalty;
  logic [1023:0] y_words;
  logic [63:0]  v4_low;
  logic [63:0]  v4_high;
  logic [63:0]  beta_low_q;
  logic [63:0]  beta_high_q;

  // ADDRESS HELPERS
  function automatic logic [5:0] group_count(input logic [3:0] stage);
    return 6'(1) << (stage - 4'd4);
  endfunction

  function automatic logic parity7(input logic [6:0] value);
    return ^value;
  endfunction

  function automatic logic [3:0] trailing_zeros(input logic [10:0] value);
    logic [3:0] count;
    count = 4'd10;
    for (int b = 9; b >= 0; b--) begin
      if (value[b]) begin
        count = 4'(b);
      end
    end
    return count;
  endfunction

  function automatic logic parity_leaf(input logic [9:0] position, input logic [1:0] count,
                                        input logic [9:0] first, input logic [9:0] second,
                                        input logic [9:0] third);
    return ((count != 2'd0) && (position == first))
        || ((count >= 2'd2) && (position == second))
        || ((count == 2'd3) && (position == third));
  endfunction

  // FLAGS OF THE CURRENT LEAF
  // flag_word is kept shifted so that bit 0 belongs to the current leaf. A word is fetched only
  // when the leaf enters a new block of 32, at its bit 0, and never while the previous fetch is
  // still arriving, so a fetch never meets an advance.
  assign leaf_frozen = flag_word[0];
  assign rate0_node  = &flag_word[15:0];

  // GROUP ISSUE
  assign pipe_busy = root_hold.valid || pipe1.valid || pipe2.valid || pipe3.valid || pipe4.valid
                  || pipe5.valid;

  always_comb begin
    issue = 1'b0;
    if (state == S_MEM) begin
      if (op_first) begin
        if (op_stage == 4'd4 && !flags_ready) begin
          issue = 1'b0;
        end else if (op_seamless) begin
          issue = (since_issue == 3'd3) || !pipe_busy;
        end else begin
          issue = !pipe_busy;
        end
      end else begin
        issue = since_issue == (op_root ? 3'd2 : 3'd3);
      end
    end
  end

  assign issue_tag.valid     = issue;
  assign issue_tag.root      = op_root;
  assign issue_tag.g         = op_g;
  assign issue_tag.beta_lane = op_beta_lane;
  assign issue_tag.stage     = op_stage;
  assign issue_tag.group     = op_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      root_hold <= '0;
      pipe1 <= '0;
      pipe2 <= '0;
      pipe3 <= '0;
      pipe4 <= '0;
      pipe5 <= '0;
      since_issue <= 3'd7;
    end else begin
      root_hold <= (issue && op_root) ? issue_tag : '0;
      pipe1     <= (issue && !op_root) ? issue_tag : root_hold;
      pipe2 <= pipe1;
      pipe3 <= pipe2;
      pipe4 <= pipe3;
      pipe5 <= pipe4;
      if (issue) begin
        since_issue <= 3'd1;
      end else if (since_issue != 3'd7) begin
        since_issue <= since_issue + 3'd1;
      end
    end
  end

  // LLR MEMORY PORT
  // A group reads its first word at issue and its second one cycle later, and writes its result
  // five cycles after issue. Groups of one pass are three cycles apart, so a write never meets a
  // read. The stage-4 word for the g at stage 3 is read in the cycle that decides leaf 7 of the
  // node, and the crossbar takes the landed pointers one cycle later.
  logic [5:0] issue_groups;
  logic [5:0] pipe1_groups;
  logic [5:0] pipe5_groups;

  assign issue_groups = group_count(op_stage);
  assign pipe1_groups = group_count(pipe1.stage);
  assign pipe5_groups = group_count(pipe5.stage);

  always_comb begin
    llr_ce   = 1'b0;
    llr_we   = 1'b0;
    llr_addr = '0;
    if (pipe5.valid) begin
      llr_ce   = 1'b1;
      llr_we   = 1'b1;
      llr_addr = pipe5_groups - 6'd1 + pipe5.group;
    end else if (issue && !op_root) begin
      llr_ce   = 1'b1;
      llr_addr = 6'(2 * issue_groups) - 6'd1 + op_group;
    end else if (pipe1.valid && !pipe1.root) begin
      llr_ce   = 1'b1;
      llr_addr = 6'(3 * pipe1_groups) - 6'd1 + pipe1.group;
    end else if (read4) begin
      llr_ce   = 1'b1;
      llr_addr = 6'd0;
    end
  end

  always_comb begin
    read_kind_next = READ_NONE;
    if (pipe5.valid) begin
      read_kind_next = READ_NONE;
    end else if (issue && !op_root) begin
      read_kind_next = READ_A;
    end else if (pipe1.valid && !pipe1.root) begin
      read_kind_next = READ_B;
    end else if (read4) begin
      read_kind_next = READ_A;
    end
  end

  // The stage of the next read is one of four, all known from registers. The pointer table looks
  // up all four and the read decision picks one at the end.
  logic [11:0] read_stages;
  logic [1:0]  read_choice;

  assign read_stages = {3'd0,
                        pipe1.root ? 3'd0 : 3'(pipe1.stage - 4'd3),
                        op_root ? 3'd0 : 3'(op_stage - 4'd3),
                        llr_read_stage};

  always_comb begin
    read_choice = 2'd0;
    if (rst) begin
      read_choice = 2'd3;
    end else if (!pipe5.valid) begin
      if (issue && !op_root) begin
        read_choice = 2'd1;
      end else if (pipe1.valid && !pipe1.root) begin
        read_choice = 2'd2;
      end else if (read4) begin
        read_choice = 2'd3;
      end
    end
  end

  assign read_stage_next = read_stages[3*read_choice +: 3];

  always_ff @(posedge clk) begin
    llr_read_stage <= read_stage_next;
  end

  // Macro m holds quarter m (bits 32m to 32m+31) of every physical path's word, path p at bits
  // 32p to 32p+31 of the macro word. Each 32-bit chunk of the crossbar, which has its own copy of
  // the selects, then reads one macro, and each read-data bit's eight crossbar inputs can stand
  // beside that macro instead of in eight lanes about 250 um apart (runs/flow-pass14.rst).
  for (genvar m = 0; m < 4; m++) begin : g_llr_mem
    for (genvar p = 0; p < 8; p++) begin : g_path
      assign llr_wdata[256*m + 32*p +: 32]  = y_words[128*p + 32*m +: 32];
      assign llr_path_words[128*p + 32*m +: 32] = llr_rdata[256*m + 32*p +: 32];
    end
  end

  ram_64x256 u_llr_mem0 (
    .clk   (llr_clk[0]),
    .ce    (llr_ce),
    .we    (llr_we),
    .addr  (llr_addr),
    .wdata (llr_wdata[255:0]),
    .rdata (llr_rdata[255:0])
  );

  ram_64x256 u_llr_mem1 (
    .clk   (llr_clk[1]),
    .ce    (llr_ce),
    .we    (llr_we),
    .addr  (llr_addr),
    .wdata (llr_wdata[511:256]),
    .rdata (llr_rdata[511:256])
  );

  ram_64x256 u_llr_mem2 (
    .clk   (llr_clk[2]),
    .ce    (llr_ce),
    .we    (llr_we),
    .addr  (llr_addr),
    .wdata (llr_wdata[767:512]),
    .rdata (llr_rdata[767:512])
  );

  ram_64x256 u_llr_mem3 (
    .clk   (llr_clk[3]),
    .ce    (llr_ce),
    .we    (llr_we),
    .addr  (llr_addr),
    .wdata (llr_wdata[1023:768]),
    .rdata (llr_rdata[1023:768])
  );

  polar_xbar #(
    .WIDTH  (128),
    .CHUNKS (4)
  ) u_llr_xbar (
    .in_slices  (llr_path_words),
    .select     (llr_select),
    .out_slices (llr_lane)
  );

  // CHANNEL BUFFER PORT
  logic [9:0] root_position_a;
  logic [9:0] root_position_b;
  logic       decoding;
  logic       flag_fetch;

  assign root_position_a = {op_group[5:0], 4'b0};
  assign root_position_b = {root_hold.group[5:0], 4'b0} + (10'd1 << (log2n - 4'd1));
  assign decoding        = (state != S_IDLE) && (state != S_FLUSH) && (state != S_FLUSH_WAIT)
                        && (state != S_RESULT);
  assign flag_fetch      = decoding && !flags_ready && (cb_read_kind != READ_FLAG)
                        && !(issue && op_root) && !root_hold.valid;

  always_comb begin
    cb_rd_en   = 1'b0;
    cb_rd_addr = '0;
    if (issue && op_root) begin
      cb_rd_en   = 1'b1;
      cb_rd_addr = root_position_a[9:5];
    end else if (root_hold.valid) begin
      cb_rd_en   = 1'b1;
      cb_rd_addr = root_position_b[9:5];
    end else if (flag_fetch) begin
      cb_rd_en   = 1'b1;
      cb_rd_addr = leaf[9:5];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cb_read_kind <= READ_NONE;
      cb_read_half <= 1'b0;
    end else if (issue && op_root) begin
      cb_read_kind <= READ_A;
      cb_read_half <= root_position_a[4];
    end else if (root_hold.valid) begin
      cb_read_kind <= READ_B;
      cb_read_half <= root_position_b[4];
    end else if (flag_fetch) begin
      cb_read_kind <= READ_FLAG;
      cb_read_half <= 1'b0;
    end else begin
      cb_read_kind <= READ_NONE;
    end
  end

  logic [127:0] cb_half_llrs;

  for (genvar e = 0; e < 16; e++) begin : g_cb_llr
    logic [6:0] channel_llr;

    assign channel_llr = cb_read_half ? cb_rd_data[7*(16 + e) +: 7] : cb_rd_data[7*e +: 7];
    assign cb_half_llrs[8*e +: 8] = {channel_llr[6], channel_llr};
  end

  // A root group's words wait here until the lanes load them into their operand registers, one
  // cycle after the second word arrives.
  always_ff @(posedge clk) begin
    if (cb_read_kind == READ_A) begin
      root_a <= cb_half_llrs;
    end
    if (cb_read_kind == READ_B) begin
      root_b <= cb_half_llrs;
    end
  end

  // PARTIAL-SUM BYTE OPERATIONS
  // Node partial sums of 16 leaves and more sit in the two register files, byte b of a path
  // in macro parity(b) at address b/2, so the two halves of every node fall in different macros.
  typedef struct packed {
    psum_tag_t  tag;
    logic [6:0] r_byte;   // byte read from the right half, or the byte itself
  } psum_request_t;

  function automatic psum_request_t byte_request(input logic [6:0] leaf_node, input logic [3:0] stage,
                                                 input logic [5:0] number, input logic high,
                                                 input logic chain);
    psum_request_t request;
    logic [6:0]    half;
    logic [6:0]    base;
    half                       = 7'(1) << (stage - 4'd4);
    base                       = leaf_node - (7'(1) << (stage - 4'd3));
    request.tag.valid          = 1'b1;
    request.tag.high           = high;
    request.tag.first          = chain || (7'(number) < half);
    request.tag.writeback      = request.tag.first;
    request.tag.byte_index     = base + 7'(number);
    request.tag.e_macro        = parity7(request.tag.byte_index);
    request.r_byte             = request.tag.first ? (request.tag.byte_index + half)
                                                   : request.tag.byte_index;
    request.tag.r_macro        = parity7(request.r_byte);
    request.tag.e_stage        = 3'(stage - 4'd5);
    return request;
  endfunction

  // The address arithmetic runs for every source in parallel, and the issue decision picks one
  // request after it. The high byte of a group is worked out at issue and held for one cycle. A
  // root group holds its low byte for one cycle and its high byte for two, to match its later
  // operands.
  psum_request_t chain_request;  // byte of this chain cycle, worked out in the cycle before
  psum_request_t low_request;    // low byte of the next group, from the previous cycle's registers
  psum_request_t high_request;
  psum_request_t low_held;
  psum_request_t high_held;
  psum_request_t root_high_held;
  psum_request_t psum_request;
  logic [6:0]    psum_r_byte;
  logic          psum_group;
  logic [3:0]    low_stage;
  logic [5:0]    low_group;

  assign high_request  = byte_request(leaf[9:3], op_stage, {op_group[4:0], 1'b1}, 1'b1, 1'b0);
  assign psum_group    = issue && op_g && !op_beta_lane;

  // Issues are at least two cycles apart, and a new pass issues at once only from S_V4 or
  // S_CHAIN_WAIT, where the stage of the g that may start is already in node_stage or
  // target_stage. A low byte one cycle old is therefore never stale at issue.
  always_comb begin
    low_stage = op_stage;
    low_group = op_group;
    if (state == S_V4) begin
      low_stage = node_stage;
      low_group = '0;
    end else if (state == S_CHAIN_WAIT) begin
      low_stage = target_stage;
      low_group = '0;
    end
  end

  always_ff @(posedge clk) begin
    low_request   <= byte_request(leaf[9:3], low_stage, {low_group[4:0], 1'b0}, 1'b0, 1'b0);
    chain_request <= byte_request(leaf[9:3], chain_stage_next, chain_byte_next, 1'b0, 1'b1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_held       <= '0;
      high_held      <= '0;
      root_high_held <= '0;
    end else begin
      low_held       <= (psum_group && op_root) ? low_request : '0;
      root_high_held <= (psum_group && op_root) ? high_request : '0;
      high_held      <= (psum_group && !op_root) ? high_request : root_high_held;
    end
  end

  always_comb begin
    psum_request = '0;
    if (state == S_CHAIN) begin
      psum_request = chain_request;
    end else if (low_held.tag.valid) begin
      psum_request = low_held;
    end else if (high_held.tag.valid) begin
      psum_request = high_held;
    end else if (psum_group && !op_root) begin
      psum_request = low_request;
    end
  end

  assign psum_issue  = psum_request.tag;
  assign psum_r_byte = psum_request.r_byte;

  always_comb begin
    psum_ren      = '0;
    psum_raddr[0] = '0;
    psum_raddr[1] = '0;
    if (psum_issue.valid) begin
      psum_ren[psum_issue.r_macro]   = 1'b1;
      psum_raddr[psum_issue.r_macro] = {1'b0, psum_r_byte[6:1]};
      if (psum_issue.first) begin
        psum_ren[psum_issue.e_macro]   = 1'b1;
        psum_raddr[psum_issue.e_macro] = {1'b0, psum_issue.byte_index[6:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      psum1 <= '0;
      psum2 <= '0;
    end else begin
      psum1 <= psum_issue;
      psum2 <= psum1;
    end
  end

  // Both macros go through their own crossbar, and each lane picks the macro with its own copy of
  // the choice.
  polar_xbar #(
    .WIDTH (8)
  ) u_psum_xbar0 (
    .in_slices  (psum_rdata[0]),
    .select     (psum_select),
    .out_slices (psum_e_lane[0])
  );

  polar_xbar #(
    .WIDTH (8)
  ) u_psum_xbar1 (
    .in_slices  (psum_rdata[1]),
    .select     (psum_select),
    .out_slices (psum_e_lane[1])
  );

  // WRITE-BACK AND FINISHED 16-LEAF NODES
  logic [6:0] v4_node;

  assign v4_node = 7'(leaf[10:4]) - 7'd1;

  always_comb begin
    psum_wen      = '0;
    psum_waddr[0] = '0;
    psum_waddr[1] = '0;
    psum_wdata[0] = '0;
    psum_wdata[1] = '0;
    if (state == S_V4) begin
      psum_wen                    = 2'b11;
      psum_waddr[0]               = {1'b0, v4_node[5:0]};
      psum_waddr[1]               = {1'b0, v4_node[5:0]};
      psum_wdata[parity7(v4_node)]  = v4_low;
      psum_wdata[!parity7(v4_node)] = v4_high;
    end else if (psum2.valid && psum2.writeback) begin
      psum_wen[parity7(psum2.byte_index)]   = 1'b1;
      psum_waddr[parity7(psum2.byte_index)] = {1'b0, psum2.byte_index[6:1]};
      psum_wdata[parity7(psum2.byte_index)] = psum2.high ? beta_high_q : beta_low_q;
    end
  end

  regfile_128x64 u_psum_mem0 (
    .clk   (psum_clk[0]),
    .wen   (psum_wen[0]),
    .waddr (psum_waddr[0]),
    .wdata (psum_wdata[0]),
    .wmask ({64{1'b1}}),
    .ren   (psum_ren[0]),
    .raddr (psum_raddr[0]),
    .rdata (psum_rdata[0])
  );

  regfile_128x64 u_psum_mem1 (
    .clk   (psum_clk[1]),
    .wen   (psum_wen[1]),
    .waddr (psum_waddr[1]),
    .wdata (psum_wdata[1]),
    .wmask ({64{1'b1}}),
    .ren   (psum_ren[1]),
    .raddr (psum_raddr[1]),
    .rdata (psum_rdata[1])
  );

  // LANE CONTROL
  // The lanes take their controls one cycle ahead and register them beside the f/g units. Each
  // lane decodes its mode from its own copy of pipe2 and pipe3, so that synthesis cannot share one
  // decode between all lanes and no decoded control drives more than one lane's registers.
  typedef struct packed {
    logic valid;
    logic g;
    logic beta_lane;
  } unit_tag_t;

  unit_tag_t [7:0] lane_pipe2;
  unit_tag_t [7:0] lane_pipe3;
  logic            reg_pass_next;

  // The register pass is decoded apart from state_next, so that the chain compare and the issue
  // logic stay off the lane controls.
  assign reg_pass_next = (advance && !next_leaf[0] && (next_leaf[1] || next_leaf[2]))
                      || (state == S_WAIT4 && pipe4.valid && !rate0_node)
                      || (state == S_READ4_WAIT)
                      || (state == S_REG && reg_stage != 2'd1);

  for (genvar k = 0; k < 8; k++) begin : g_lane_control
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        lane_pipe2[k] <= '0;
        lane_pipe3[k] <= '0;
      end else begin
        lane_pipe2[k] <= {pipe1.valid, pipe1.g, pipe1.beta_lane};
        lane_pipe3[k] <= lane_pipe2[k];
      end
    end

    always_comb begin
      pe_mode_next[k]   = PE_IDLE;
      pe_g_next[k]      = 1'b0;
      beta_lane_next[k] = 1'b0;
      if (lane_pipe2[k].valid) begin
        pe_mode_next[k]   = PE_LOW;
        pe_g_next[k]      = lane_pipe2[k].g;
        beta_lane_next[k] = lane_pipe2[k].beta_lane;
      end else if (lane_pipe3[k].valid) begin
        pe_mode_next[k]   = PE_HIGH;
        pe_g_next[k]      = lane_pipe3[k].g;
        beta_lane_next[k] = lane_pipe3[k].beta_lane;
      end else if (reg_pass_next) begin
        pe_g_next[k] = reg_g_next;
        case (reg_stage_next)
          2'd3:    pe_mode_next[k] = PE_REG3;
          2'd2:    pe_mode_next[k] = PE_REG2;
          default: pe_mode_next[k] = PE_REG1;
        endcase
      end
    end
  end

  // Only eight f/g units per path are built, so any other value stops elaboration here.
  if (POLAR_PE != 8) begin : g_pe_check
    polar_pe_count_unsupported u_pe_check ();
  end

  // LANES
  for (genvar k = 0; k < 8; k++) begin : g_lane
    polar_lane u_lane (
      .clk               (clk),
      .llr_in            (llr_lane[128*k +: 128]),
      .capture_a_next    (read_kind_next == READ_A),
      .capture_b_next    (read_kind_next == READ_B),
      .capture_root_next (pipe1.valid && pipe1.root),
      .root_a            (root_a),
      .root_b            (root_b),
      .psum_e            ({psum_e_lane[1][8*k +: 8], psum_e_lane[0][8*k +: 8]}),
      .psum_r            ({psum_rdata[1][8*k +: 8], psum_rdata[0][8*k +: 8]}),
      .psum_e_macro_next (psum_issue.e_macro),
      .psum_r_macro_next (psum_issue.r_macro),
      .psum_first_next   (psum_issue.first),
      .beta_low_next     (psum_issue.valid && !psum_issue.high),
      .beta_high_next    (psum_issue.valid && psum_issue.high),
      .pe_mode_next      (pe_mode_next[k]),
      .pe_g_next         (pe_g_next[k]),
      .beta_lane_next    (beta_lane_next[k]),
      .reg3_from_y_next  (reg_from_y_next),
      .position_next     (position_next),
      .leaf_magnitude    (leaf_magnitude[7*k +: 7]),
      .leaf_hard         (leaf_hard[k]),
      .leaf_update       (leaf_update),
      .leaf_bit          (leaf_parity && parity_bit[k]),
      .land_next         (land_next),
      .parent_next       (select_next[4*k + 1 +: 3]),
      .parent_bit_next   (select_next[4*k]),
      .peer_state        (peer_state),
      .peer_bytes        (peer_bytes),
      .state_out         (peer_state[120*k +: 120]),
      .byte_out          (peer_bytes[16*k +: 16]),
      .rate0_sum_next    (rate0_sum_next),
      .rate0_penalty     (rate0_penalty[11*k +: 11]),
      .y_word            (y_words[128*k +: 128]),
      .v4_low            (v4_low[8*k +: 8]),
      .v4_high           (v4_high[8*k +: 8]),
      .beta_low_q        (beta_low_q[8*k +: 8]),
      .beta_high_q       (beta_high_q[8*k +: 8])
    );
  end

  // PATH STATE, SELECTION, POINTERS, HISTORY
  // Every unit registers the landing selects itself, one cycle after the sort.
  assign land_next      = sort_enable;
  assign rate0_sum_next = (state == S_WAIT4) && pipe4.valid && rate0_node;

  polar_paths u_paths (
    .clk               (clk),
    .rst               (rst),
    .init              (init),
    .crc_long          (crc_long),
    .leaf_magnitude    (leaf_magnitude),
    .leaf_hard         (leaf_hard),
    .leaf_update       (leaf_update),
    .leaf_parity       (leaf_parity),
    .rate0_update_next (rate0_sum),
    .rate0_penalty     (rate0_penalty),
    .penalized         (penalized_metric),
    .land_next         (land_next),
    .select_next       (select_next),
    .select_valid_next (select_valid_next),
    .parity_bit        (parity_bit),
    .metric            (slot_metric),
    .crc_ok            (slot_crc_ok),
    .active            (slot_active)
  );

  // RESULT COPIES
  // The results settle two cycles before pol_valid, so crc_out reads a copy of its own.
  always_ff @(posedge clk) begin
    pol_metric <= slot_metric;
    pol_crc_ok <= slot_crc_ok;
    pol_active <= slot_active;
  end

  polar_sort u_sort (
    .clk            (clk),
    .metric         (slot_metric),
    .active         (slot_active),
    .leaf_magnitude (leaf_magnitude),
    .leaf_hard      (leaf_hard),
    .penalized      (penalized_metric),
    .select         (select_next),
    .select_valid   (select_valid_next)
  );

  polar_pointers u_pointers (
    .clk            (clk),
    .rst            (rst),
    .init           (init),
    .land_next      (land_next),
    .select_next    (select_next),
    .llr_own        (llr_own),
    .llr_own_stage  (llr_own_stage),
    .psum_own       (psum_own),
    .psum_own_stage (psum_own_stage),
    .llr_stages     (read_stages),
    .llr_choice     (read_choice),
    .llr_select     (llr_select),
    .psum_stage     (psum_issue.e_stage),
    .psum_select    (psum_select)
  );

  polar_history u_history (
    .clk          (clk),
    .rst          (rst),
    .init         (init),
    .land_next         (land_next),
    .select_next       (select_next),
    .select_valid_next (select_valid_next),
    .flush        (history_flush),
    .hist_we      (hist_we),
    .hist_addr    (hist_addr),
    .hist_wdata   (hist_wdata)
  );

  // SEQUENCER
  logic        start_op;
  logic [3:0]  start_stage;
  logic        start_g;
  logic        start_seamless;

  // The lanes keep their own copies of the low leaf bits.
  always_comb begin
    if (init) begin
      position_next = '0;
    end else if (advance) begin
      position_next = next_leaf[3:0];
    end else begin
      position_next = leaf[3:0];
    end
  end
  assign read4      = advance && (state != S_RATE0_APPLY) && (leaf[3:0] == 4'd7);

  always_comb begin
    init           = 1'b0;
    leaf_update    = 1'b0;
    cand_load      = 1'b0;
    sort_enable    = 1'b0;
    land           = 1'b0;
    rate0_sum      = 1'b0;
    history_flush  = 1'b0;
    cb_release     = 1'b0;
    psum_own       = 1'b0;
    psum_own_stage = '0;
    advance        = 1'b0;
    next_leaf      = leaf + 11'd1;
    start_op       = 1'b0;
    start_stage    = op_stage;
    start_g        = 1'b0;
    start_seamless = 1'b0;
    case (state)
      S_IDLE: begin
        init = blk_valid && history_free;
      end
      S_MEM: begin
        if (issue && op_group == issue_groups - 6'd1 && op_stage != 4'd4) begin
          start_op       = 1'b1;
          start_stage    = op_stage - 4'd1;
          start_seamless = !op_root && (issue_groups >= 6'd4);
        end
      end
      S_RATE0_SUM: begin
        rate0_sum = 1'b1;
      end
      S_RATE0_APPLY: begin
        advance     = 1'b1;
        next_leaf   = leaf + 11'd16;
      end
      S_LEAF: begin
        if (flags_ready) begin
          if (leaf_frozen || leaf_parity) begin
            leaf_update = 1'b1;
            advance     = 1'b1;
          end else begin
            cand_load = 1'b1;
          end
        end
      end
      S_SORT: begin
        sort_enable = 1'b1;
      end
      S_LAND: begin
        land    = 1'b1;
        advance = 1'b1;
      end
      S_V4: begin
        if (node_stage == 4'd4) begin
          psum_own       = 1'b1;
          psum_own_stage = 3'd0;
        end
        if (node_stage <= 4'd5) begin
          start_op    = 1'b1;
          start_stage = node_stage;
          start_g     = 1'b1;
        end
      end
      S_CHAIN_WAIT: begin
        if (!psum1.valid && chain_stage + 4'd1 == target_stage) begin
          start_op    = 1'b1;
          start_stage = target_stage;
          start_g     = 1'b1;
        end
      end
      S_FLUSH: begin
        history_flush = 1'b1;
        cb_release    = 1'b1;
      end
      default: begin
      end
    endcase
    if (start_op && start_g && start_stage >= 4'd5) begin
      psum_own       = 1'b1;
      psum_own_stage = 3'(start_stage - 4'd4);
    end
  end

  assign llr_own       = start_op || init;
  assign llr_own_stage = init ? 3'(top_stage - 4'd4) : 3'(start_stage - 4'd4);

  // LEAF FLAGS
  // The flags and the parity-check match of the current leaf are registered as the leaf
  // advances, so that the leaf decision starts from registers. A name on a frozen leaf is no
  // match. The shifted word holds 0 past the end of its block, so the match of a leaf that starts
  // a new block is cleared when that block's word arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_word   <= '0;
      flags_ready <= 1'b0;
      leaf_parity <= 1'b0;
    end else if (init) begin
      flag_word   <= '0;
      flags_ready <= 1'b0;
      leaf_parity <= parity_leaf(10'd0, blk_job.npc, blk_job.pc0, blk_job.pc1, blk_job.pc2);
    end else if (cb_read_kind == READ_FLAG) begin
      flag_word   <= cb_rd_data[255:224];
      flags_ready <= 1'b1;
      leaf_parity <= leaf_parity && !cb_rd_data[224];
    end else if (advance) begin
      flag_word   <= (state == S_RATE0_APPLY) ? (flag_word >> 16) : (flag_word >> 1);
      leaf_parity <= parity_leaf(next_leaf[9:0], npc, pc0, pc1, pc2)
                  && !((state == S_RATE0_APPLY) ? flag_word[16] : flag_word[1]);
      if (next_leaf[4:0] == 5'd0) begin
        flags_ready <= 1'b0;
      end
    end
  end

  // NEXT STATE
  // The lanes register their controls one cycle ahead, so the state and the register-pass
  // fields are computed here before they are registered.
  always_comb begin
    state_next      = state;
    reg_stage_next  = reg_stage;
    reg_g_next      = reg_g;
    reg_from_y_next = reg_from_y;
    // The lowest set bit of the next leaf picks the step, so the end-of-block compare is needed
    // only on a boundary of 16 leaves.
    if (advance) begin
      if (next_leaf[0]) begin
        state_next = S_LEAF;
      end else if (next_leaf[1]) begin
        state_next     = S_REG;
        reg_stage_next = 2'd1;
        reg_g_next     = 1'b1;
      end else if (next_leaf[2]) begin
        state_next     = S_REG;
        reg_stage_next = 2'd2;
        reg_g_next     = 1'b1;
      end else if (next_leaf[3]) begin
        state_next = S_READ4_WAIT;
      end else if (next_leaf == (11'd1 << log2n)) begin
        state_next = S_FLUSH;
      end else begin
        state_next = S_V4;
      end
    end
    case (state)
      S_IDLE: begin
        if (init) begin
          state_next = S_MEM;
        end
      end
      S_MEM: begin
        if (issue && op_group == issue_groups - 6'd1 && op_stage == 4'd4) begin
          state_next = S_WAIT4;
        end
      end
      S_WAIT4: begin
        if (pipe4.valid) begin
          if (rate0_node) begin
            state_next = S_RATE0_SUM;
          end else begin
            state_next      = S_REG;
            reg_stage_next  = 2'd3;
            reg_g_next      = 1'b0;
            reg_from_y_next = 1'b1;
          end
        end
      end
      S_RATE0_SUM: begin
        state_next = S_RATE0_APPLY;
      end
      S_READ4_WAIT: begin
        state_next      = S_REG;
        reg_stage_next  = 2'd3;
        reg_g_next      = 1'b1;
        reg_from_y_next = 1'b0;
      end
      S_REG: begin
        reg_g_next = 1'b0;
        if (reg_stage == 2'd1) begin
          state_next = S_LEAF;
        end else begin
          reg_stage_next = reg_stage - 2'd1;
        end
      end
      S_LEAF: begin
        if (cand_load) begin
          state_next = S_SORT;
        end
      end
      S_SORT: begin
        state_next = S_LAND;
      end
      S_V4: begin
        if (node_stage <= 4'd5) begin
          state_next = S_MEM;
        end else begin
          state_next = S_CHAIN;
        end
      end
      S_CHAIN: begin
        if (7'(chain_byte) == (7'(1) << (chain_stage - 4'd4)) - 7'd1) begin
          state_next = S_CHAIN_WAIT;
        end
      end
      S_CHAIN_WAIT: begin
        if (!psum1.valid) begin
          state_next = start_op ? S_MEM : S_CHAIN;
        end
      end
      S_FLUSH: begin
        state_next = S_FLUSH_WAIT;
      end
      S_FLUSH_WAIT: begin
        state_next = S_RESULT;
      end
      S_RESULT: begin
        if (pol_ready) begin
          state_next = S_IDLE;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= S_IDLE;
      log2n        <= 4'd5;
      crc_long     <= 1'b0;
      npc          <= '0;
      pc0          <= '0;
      pc1          <= '0;
      pc2          <= '0;
      pol_block    <= 1'b0;
      history_free <= 1'b1;
      leaf         <= '0;
      node_stage   <= 4'd10;
      op_stage     <= 4'd4;
      op_g         <= 1'b0;
      op_root      <= 1'b0;
      op_beta_lane <= 1'b0;
      op_group     <= '0;
      op_first     <= 1'b0;
      op_seamless  <= 1'b0;
      reg_stage    <= 2'd3;
      reg_g        <= 1'b0;
      reg_from_y   <= 1'b0;
      chain_stage  <= 4'd5;
      chain_byte   <= '0;
      target_stage <= 4'd5;
    end else begin
      state      <= state_next;
      reg_stage  <= reg_stage_next;
      reg_g      <= reg_g_next;
      reg_from_y <= reg_from_y_next;

      if (pol_valid && pol_ready) begin
        history_free <= 1'b1;
      end

      if (start_op) begin
        op_stage     <= start_stage;
        op_g         <= start_g;
        op_root      <= (start_stage == top_stage);
        op_beta_lane <= (start_stage == 4'd4);
        op_group     <= '0;
        op_first     <= 1'b1;
        op_seamless  <= start_seamless;
      end else if (issue) begin
        op_group <= op_group + 6'd1;
        op_first <= 1'b0;
      end

      if (advance) begin
        leaf       <= next_leaf;
        node_stage <= trailing_zeros(next_leaf);
      end

      case (state)
        S_IDLE: begin
          if (init) begin
            log2n        <= blk_job.log2n;
            crc_long     <= (blk_job.crc == 2'd2);
            npc          <= blk_job.npc;
            pc0          <= blk_job.pc0;
            pc1          <= blk_job.pc1;
            pc2          <= blk_job.pc2;
            pol_block    <= blk_index;
            history_free <= 1'b0;
            leaf         <= '0;
            node_stage   <= 4'd10;
            op_stage     <= blk_job.log2n - 4'd1;
            op_g         <= 1'b0;
            op_root      <= 1'b1;
            op_beta_lane <= (blk_job.log2n == 4'd5);
            op_group     <= '0;
            op_first     <= 1'b1;
            op_seamless  <= 1'b0;
          end
        end
        S_V4: begin
          target_stage <= node_stage;
        end
        default: begin
        end
      endcase
      chain_stage <= chain_stage_next;
      chain_byte  <= chain_byte_next;
    end
  end

  // CHAIN POSITION
  always_comb begin
    chain_stage_next = chain_stage;
    chain_byte_next  = chain_byte;
    case (state)
      S_V4: begin
        if (node_stage > 4'd5) begin
          chain_stage_next = 4'd5;
          chain_byte_next  = '0;
        end
      end
      S_CHAIN: begin
        if (7'(chain_byte) != (7'(1) << (chain_stage - 4'd4)) - 7'd1) begin
          chain_byte_next = chain_byte + 6'd1;
        end
      end
      S_CHAIN_WAIT: begin
        if (!psum1.valid && chain_stage + 4'd1 != target_stage) begin
          chain_stage_next = chain_stage + 4'd1;
          chain_byte_next  = '0;
        end
      end
      default: begin
      end
    endcase
  end

  assign blk_ready = (state == S_IDLE) && history_free;
  assign pol_valid = (state == S_RESULT);
  assign busy      = (state != S_IDLE);

endmodule
