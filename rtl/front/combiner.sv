// Weight table and four-antenna complex multiply-accumulate.
module combiner
  import pucch_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // JOB START
  input  logic        job_valid,
  output logic        job_ready,
  input  job_t        job,
  output logic        job_busy,
  output logic        job_wgt_error,

  // SAMPLE BEATS
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [63:0] smp_data,

  // WEIGHT BEATS
  input  logic        wgt_valid,
  output logic        wgt_ready,
  input  logic [79:0] wgt_data,
  input  logic        wgt_last,
  output logic        weights_complete,
  output logic        weights_complete_next,   // value at the next edge of clk

  // COMBINED VALUES
  output logic [24:0] z_re,
  output logic [24:0] z_im,
  output logic        z_sym_end,
  output logic        dmp_valid,
  input  logic        dmp_ready,
  output logic        dep_valid,
  input  logic        dep_ready
);

  localparam int DEPTH = 4;

  // JOB REGISTERS
  logic       active;
  logic       format3;
  logic       hop;
  logic [4:0] mrb;
  logic [3:0] nsym;
  logic [3:0] nsym_hop1;

  // RESOURCE ELEMENT POSITION
  logic       half;
  logic [3:0] subcarrier;
  logic [4:0] prb;
  logic [3:0] sym;

  // WEIGHT LOADER
  logic [79:0] weight_ring [16];
  logic [3:0]  ring_head;           // PRB at weight_ring[0]
  logic [79:0] current;             // weights of the PRB of the next sample
  logic [4:0]  load_count;
  logic        last_seen;
  logic        table_full;
  logic        load_hop;
  logic        wgt_error;

  logic        job_take;
  logic        wgt_take;
  logic        load;
  logic        rotate;
  logic        prb_end;
  logic [4:0]  next_prb;
  logic        smp_take;
  logic        current_hop;
  logic [3:0]  hop_end;
  logic        release_hop;
  logic        re_last;
  logic        symbol_last;
  logic        count_error;
  logic        convert_error;

  logic        active_next;
  logic        table_full_next;
  logic        load_hop_next;
  logic [3:0]  sym_next;
  logic        hop_next;
  logic [3:0]  nsym_hop1_next;

  logic [2:0]  credits;
  logic        first_beat_take;

  assign job_ready = ~active;
  assign job_take  = job_valid & ~active;
  assign job_busy  = active;

  // Symbols from nsym_hop1 on use the second hop only when hopping is on.
  assign current_hop = hop & (sym >= nsym_hop1);
  assign hop_end     = (hop & ~load_hop) ? nsym_hop1 : nsym;
  assign release_hop = active & table_full & (sym >= hop_end);

  assign prb_end     = (subcarrier == (format3 ? 4'd11 : 4'd7));
  assign symbol_last = prb_end & (prb == mrb - 5'd1);
  assign re_last     = half & symbol_last;
  assign next_prb    = (prb == mrb - 5'd1) ? 5'd0 : prb + 5'd1;

  // Before its header is parsed a job gets one weight beat only, because the hop size is not known yet.
  assign wgt_ready   = ~table_full & ~job_take & (active | (load_count == 5'd0));
  assign wgt_take    = wgt_valid & wgt_ready;
  assign smp_ready   = active & table_full & (load_hop == current_hop) & (half | (credits != 3'd0));
  assign smp_take    = smp_valid & smp_ready;
  assign first_beat_take = smp_take & ~half;

  assign count_error   = wgt_take & active & (wgt_last != (load_count == mrb - 5'd1));
  assign convert_error = (load_count != 5'd0) & (last_seen != (job.mrb == 5'd1));

  // The pipeline enable needs the weight flag as a flop, so it is computed from next-state values.
  assign hop_next       = job_take ? job.hop : hop;
  assign nsym_hop1_next = job_take ? job.nsym_hop1 : nsym_hop1;

  // NEXT STATE OF THE LOADER AND JOB
  always_comb begin
    active_next     = active;
    table_full_next = table_full;
    load_hop_next   = load_hop;
    sym_next        = sym;
    if (smp_take & re_last) begin
      sym_next = sym + 4'd1;
    end
    if (job_take) begin
      active_next     = 1'b1;
      load_hop_next   = 1'b0;
      sym_next        = '0;
      table_full_next = (load_count >= job.mrb);
    end else if (release_hop) begin
      table_full_next = 1'b0;
      if (hop & ~load_hop) begin
        load_hop_next = 1'b1;
      end else begin
        load_hop_next = 1'b0;
        active_next   = 1'b0;
      end
    end else if (wgt_take & active) begin
      table_full_next = (load_count + 5'd1 >= mrb);
    end
  end

  assign weights_complete_next = ~rst & active_next & table_full_next &
                                 (load_hop_next == (hop_next & (sym_next >= nsym_hop1_next)));

  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      table_full <= 1'b0;
      load_hop   <= 1'b0;
      sym        <= '0;
    end else begin
      active     <= active_next;
      table_full <= table_full_next;
      load_hop   <= load_hop_next;
      sym        <= sym_next;
    end
    weights_complete <= weights_complete_next;
  end

  // JOB FIELDS
  // These and the position counters are loaded when a job is taken and read only while it is active.
  always_ff @(posedge clk) begin
    if (job_take) begin
      format3   <= job.format3;
      hop       <= job.hop;
      mrb       <= job.mrb;
      nsym      <= job.nsym;
      nsym_hop1 <= job.nsym_hop1;
    end
  end

  // LOAD COUNT AND ERRORS
  always_ff @(posedge clk) begin
    if (rst) begin
      load_count <= '0;
      last_seen  <= 1'b0;
      wgt_error  <= 1'b0;
    end else begin
      if (job_take) begin
        wgt_error <= convert_error;
      end else if (count_error) begin
        wgt_error <= 1'b1;
      end
      if (release_hop & ~job_take) begin
        load_count <= '0;
        last_seen  <= 1'b0;
      end else if (wgt_take) begin
        load_count <= load_count + 5'd1;
        last_seen  <= wgt_last;
      end
    end
  end

  // WEIGHT RING
  // A hop's weights enter at the tail in PRB order, and the ring then turns until the PRB after the current
  // one is at the head, where it is copied when the current PRB ends. The weights of the first PRB go
  // straight to the current register. The ring needs at most 15 steps after the hop's last weight or after a
  // copy, and the 16 or more beats of a PRB leave it 15 cycles, so samples are not checked against it.
  // Stalls hold the ring and the beats alike.
  assign load   = wgt_take & ~load_count[4];
  assign rotate = table_full & (ring_head != next_prb[3:0]);

  always_ff @(posedge clk) begin
    if (load | rotate) begin
      for (int i = 0; i < 15; i++) begin
        weight_ring[i] <= weight_ring[i + 1];
      end
      weight_ring[15] <= load ? wgt_data : weight_ring[0];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ring_head <= load_count[3:0] + 4'd1;
    end else if (rotate) begin
      ring_head <= ring_head + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load & (load_count == 5'd0)) begin
      current <= wgt_data;
    end else if (smp_take & half & prb_end) begin
      current <= weight_ring[0];
    end
  end

  assign job_wgt_error = wgt_error;

  // POSITION COUNTERS
  always_ff @(posedge clk) begin
    if (job_take) begin
      half       <= 1'b0;
      subcarrier <= '0;
      prb        <= '0;
    end else if (smp_take) begin
      half <= ~half;
      if (half) begin
        if (prb_end) begin
          subcarrier <= '0;
          prb        <= next_prb;
        end else begin
          subcarrier <= subcarrier + 4'd1;
        end
      end
    end
  end

  // MAC PIPELINE
  logic        t_valid;
  logic        t_half;
  logic        t_end;
  logic        t_format3;
  logic [63:0] t_sample;
  logic [39:0] t_weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= smp_take;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_take) begin
      t_half    <= half;
      t_end     <= symbol_last;
      t_format3 <= format3;
      t_sample  <= smp_data;
      t_weight  <= half ? current[79:40] : current[39:0];
    end
  end

  // Carry-save adder, sum in word 0 and carry in word 1
  function automatic logic [1:0][21:0] compress(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Radix-4 Booth partial products of a 12-bit sample and a 10-bit weight. Negative partial products are inverted
  // and their carry-in is added as one more operand. A carry-save tree reduces the six operands to a sum and a
  // carry word, and the product is their sum.
  function automatic logic [1:0][21:0] product_terms(input logic [11:0] sample, input logic [9:0] weight);
    logic [2:0]       digit;
    logic [12:0]      magnitude;
    logic [21:0]      partial [5];
    logic [21:0]      carries;
    logic [1:0][21:0] first;
    logic [1:0][21:0] second;
    logic [1:0][21:0] third;
    carries = '0;
    for (int i = 0; i < 5; i++) begin
      digit = {weight[2*i+1], weight[2*i], (i == 0) ? 1'b0 : weight[2*i-1]};
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {sample[11], sample};
        3'b011, 3'b100:                 magnitude = {sample, 1'b0};
        default:                        magnitude = '0;
      endcase
      if (digit[2] & ~(digit[1] & digit[0])) begin
        partial[i] = 22'(~{{9{magnitude[12]}}, magnitude}) << (2*i);
        carries[2*i] = 1'b1;
      end else begin
        partial[i] = 22'({{9{magnitude[12]}}, magnitude}) << (2*i);
      end
    end

    // Six operands to two in three levels
    first  = compress(partial[0], partial[1], partial[2]);
    second = compress(partial[3], partial[4], carries);
    third  = compress(first[0], first[1], second[0]);
    return compress(third[0], third[1], second[1]);
  endfunction

  // Carry-save words
  // The final add of each product waits for the next stage. Once placed, the sample and weight registers are far
  // apart, and the Booth select and the tree need the rest of the cycle for the wire between them.
  logic               c_valid;
  logic               c_half;
  logic               c_end;
  logic               c_format3;
  logic [1:0][21:0]   c_rr [2];
  logic [1:0][21:0]   c_ii [2];
  logic [1:0][21:0]   c_ri [2];
  logic [1:0][21:0]   c_ir [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= t_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_half    <= t_half;
    c_end     <= t_end;
    c_format3 <= t_format3;
    for (int a = 0; a < 2; a++) begin
      c_rr[a] <= product_terms(t_sample[32*a +: 12], t_weight[20*a +: 10]);
      c_ii[a] <= product_terms(t_sample[32*a+16 +: 12], t_weight[20*a+10 +: 10]);
      c_ri[a] <= product_terms(t_sample[32*a+16 +: 12], t_weight[20*a +: 10]);
      c_ir[a] <= product_terms(t_sample[32*a +: 12], t_weight[20*a+10 +: 10]);
    end
  end

  // Products
  logic               m_valid;
  logic               m_half;
  logic               m_end;
  logic               m_format3;
  logic signed [21:0] m_rr [2];
  logic signed [21:0] m_ii [2];
  logic signed [21:0] m_ri [2];
  logic signed [21:0] m_ir [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    m_half    <= c_half;
    m_end     <= c_end;
    m_format3 <= c_format3;
    for (int a = 0; a < 2; a++) begin
      m_rr[a] <= c_rr[a][0] + c_rr[a][1];
      m_ii[a] <= c_ii[a][0] + c_ii[a][1];
      m_ri[a] <= c_ri[a][0] + c_ri[a][1];
      m_ir[a] <= c_ir[a][0] + c_ir[a][1];
    end
  end

  // Sum of the beat's two antennas
  logic               s_valid;
  logic               s_half;
  logic               s_end;
  logic               s_format3;
  logic signed [23:0] s_re;
  logic signed [23:0] s_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    s_half    <= m_half;
    s_end     <= m_end;
    s_format3 <= m_format3;
    s_re      <= 24'(m_rr[0]) - 24'(m_ii[0]) + 24'(m_rr[1]) - 24'(m_ii[1]);
    s_im      <= 24'(m_ri[0]) + 24'(m_ir[0]) + 24'(m_ri[1]) + 24'(m_ir[1]);
  end

  // Sum of the two beats
  logic signed [23:0] partial_re;
  logic signed [23:0] partial_im;
  logic               push;

  assign push = s_valid & s_half;

  always_ff @(posedge clk) begin
    if (s_valid & ~s_half) begin
      partial_re <= s_re;
      partial_im <= s_im;
    end
  end

  // OUTPUT QUEUE
  logic [51:0] queue [DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        head_format3;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= {s_format3, s_end, 25'(s_im) + 25'(partial_im), 25'(s_re) + 25'(partial_re)};
    end
  end

  assign head_format3 = queue[queue_head][51];
  assign z_sym_end    = queue[queue_head][50];
  assign z_im         = queue[queue_head][49:25];
  assign z_re         = queue[queue_head][24:0];
  assign dmp_valid    = (queue_count != 3'd0) & ~head_format3;
  assign dep_valid    = (queue_count != 3'd0) & head_format3;
  assign queue_pop    = (dmp_valid & dmp_ready) | (dep_valid & dep_ready);

  // One credit is taken by the first beat of a resource element and returned when it leaves the queue. The
  // credit comes back seven cycles after the first beat at the earliest, so four entries keep one element every
  // two cycles with none to spare. Another pipeline stage would need a deeper queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      credits     <= 3'(DEPTH);
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(queue_pop);
      credits     <= credits - 3'(first_beat_take) + 3'(queue_pop);
    end
  end

endmodule
