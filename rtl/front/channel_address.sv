// Codeword positions of received polar bits, in the order they arrive.
module channel_address
  import pucch_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // BLOCK START
  input  logic        start,
  input  logic [12:0] e_r,
  input  logic [3:0]  log2n,
  input  bit_sel_e    bit_sel,

  // POSITION PAIRS
  output logic        pair_valid,
  input  logic        pair_take,
  output logic [9:0]  pos0,
  output logic [9:0]  pos1
);

  // SUB-BLOCK INTERLEAVER PATTERN, 38.212 TABLE 5.4.1.1-1
  localparam logic [5*32-1:0] PATTERN = {
    5'd31, 5'd30, 5'd29, 5'd27, 5'd28, 5'd26, 5'd25, 5'd24,
    5'd23, 5'd15, 5'd22, 5'd14, 5'd21, 5'd13, 5'd20, 5'd12,
    5'd19, 5'd11, 5'd18, 5'd10, 5'd17, 5'd9,  5'd16, 5'd8,
    5'd7,  5'd6,  5'd5,  5'd3,  5'd4,  5'd2,  5'd1,  5'd0
  };

  typedef enum logic [1:0] {
    A_IDLE,
    A_SEARCH,
    A_WALK
  } state_e;

  state_e      state;
  logic [2:0]  search_bit;
  logic        search_half;        // the candidate's area is ready
  logic [6:0]  side;               // triangle side T, then the largest side still short of E_r during the search
  logic [13:0] side_area;
  logic [13:0] side_scaled;        // side << search_bit
  logic [13:0] candidate_area;
  logic [6:0]  candidate;
  logic [6:0]  column_next;        // column + 1
  logic [6:0]  stride;             // side - row, the step to the next row of the column
  logic [12:0] index;
  logic [12:0] left;               // positions still to emit
  logic [9:0]  offset;
  logic [9:0]  mask;
  logic        step;
  logic        emit;
  logic        last_row;

  logic        stage_valid;
  logic [9:0]  stage_coded;

  logic [9:0]  queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;

  // The area T(T+1)/2 of side | 2^b is the area of side plus (side << b) + 2^(b-1) (2^b + 1). The bits of side
  // below b+1 are zero, so the last two terms share no bit and an OR adds them.
  function automatic logic [13:0] triangle(input logic [2:0] b);
    case (b)
      3'd0:    return 14'd1;
      3'd1:    return 14'd3;
      3'd2:    return 14'd10;
      3'd3:    return 14'd36;
      3'd4:    return 14'd136;
      3'd5:    return 14'd528;
      default: return 14'd2080;
    endcase
  endfunction

  assign candidate = side | (7'd1 << search_bit);

  assign step     = (state == A_WALK) & (queue_count + 3'(stage_valid) < 3'd4);
  assign emit     = step & (index < e_r);
  assign last_row = (stride <= column_next);

  // TRIANGLE WALK, 38.212 SECTION 5.4.1.3
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= A_IDLE;
    end else if (start) begin
      state <= A_SEARCH;
    end else begin
      case (state)
        A_SEARCH: begin
          if (search_half & (search_bit == 3'd0)) begin
            state <= A_WALK;
          end
        end
        A_WALK: begin
          if (emit & (left == 13'd1)) begin
            state <= A_IDLE;
          end
        end
        default: begin
          state <= A_IDLE;
        end
      endcase
    end
  end

  // The search and walk registers are all loaded at the start, so they need no reset.
  always_ff @(posedge clk) begin
    if (start) begin
      search_bit  <= 3'd6;
      search_half <= 1'b0;
      side        <= '0;
      side_area   <= '0;
      side_scaled <= '0;
      column_next <= 7'd1;
      index       <= '0;
      left        <= e_r;
      offset      <= (bit_sel == SEL_PUNCTURING) ? 10'((11'd1 << log2n) - 11'(e_r)) : 10'd0;
      mask        <= 10'((11'd1 << log2n) - 11'd1);
    end else begin
      case (state)
        A_SEARCH: begin
          search_half <= ~search_half;
          if (search_half) begin
            if (candidate_area < 14'(e_r)) begin
              side        <= candidate;
              side_area   <= candidate_area;
              side_scaled <= (side_scaled | (14'd1 << {search_bit, 1'b0})) >> 1;
            end else begin
              side_scaled <= side_scaled >> 1;
            end
            search_bit <= search_bit - 3'd1;
            if (search_bit == 3'd0) begin
              side   <= ((candidate_area < 14'(e_r)) ? candidate : side) + 7'd1;
              stride <= ((candidate_area < 14'(e_r)) ? candidate : side) + 7'd1;
            end
          end
        end
        A_WALK: begin
          if (step) begin
            if (last_row) begin
              column_next <= column_next + 7'd1;
              index       <= 13'(column_next);
              stride      <= side;
            end else begin
              stride <= stride - 7'd1;
              index  <= index + 13'(stride);
            end
            if (emit) begin
              left <= left - 13'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The candidate's area is added in two halves, the upper half both with and without the carry.
  logic [13:0] area_step;
  logic [7:0]  area_low;
  logic [6:0]  area_high;
  logic [6:0]  area_high_carry;

  assign area_step       = side_scaled | triangle(search_bit);
  assign area_low        = {1'b0, side_area[6:0]} + {1'b0, area_step[6:0]};
  assign area_high       = side_area[13:7] + area_step[13:7];
  assign area_high_carry = side_area[13:7] + area_step[13:7] + 7'd1;

  always_ff @(posedge clk) begin
    candidate_area <= {area_low[7] ? area_high_carry : area_high, area_low[6:0]};
  end

  // BIT SELECTION
  // Repetition takes the index modulo N and puncturing adds N - E_r. Shortening keeps the index.
  always_ff @(posedge clk) begin
    if (rst | start) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    stage_coded <= (index[9:0] + offset) & mask;
  end

  // SUB-BLOCK INTERLEAVER
  logic [2:0]  group_shift;
  logic [4:0]  group;
  logic [4:0]  group_moved;
  logic [9:0]  position;

  assign group_shift = 3'(log2n - 4'd5);

  always_comb begin
    group       = 5'(stage_coded >> group_shift);
    group_moved = PATTERN[5*group +: 5];
    position    = (10'(group_moved) << group_shift) | (stage_coded & 10'((11'd1 << group_shift) - 11'd1));
  end

  // POSITION QUEUE
  always_ff @(posedge clk) begin
    if (stage_valid) begin
      queue[queue_tail] <= position;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (stage_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pair_take) begin
        queue_head <= queue_head + 2'd2;
      end
      queue_count <= queue_count + 3'(stage_valid) - (pair_take ? 3'd2 : 3'd0);
    end
  end

  assign pair_valid = (queue_count >= 3'd2);
  assign pos0       = queue[queue_head];
  assign pos1       = queue[queue_head + 2'd1];

endmodule
