`timescale 1ns/1ps

module stream_source #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  output logic [WIDTH-1:0] data,
  output logic             valid,
  input  logic             ready,
  output logic             last
);

  logic [WIDTH:0] queue[$];     // {last, data}
  int unsigned    stall_pct = 0;
  bit             hold = 0;     // present no new beat while set
  bit [31:0]      rng_state = 32'h1234_5678;
  longint         cycle = 0;
  longint         last_cycles[$];       // cycle of every tlast taken
  int unsigned    beats_taken = 0;
  int unsigned    lasts_taken = 0;
  bit             flush_request = 0;
  bit             record = 0;           // keep the cycle of every beat taken
  longint         taken_cycles[$];

  initial begin
    data  = '0;
    valid = 1'b0;
    last  = 1'b0;
  end

  // CONTROL
  task automatic push(input logic [WIDTH-1:0] beat_data, input logic beat_last);
    queue.push_back({beat_last, beat_data});
  endtask

  task automatic configure(input int unsigned seed, input int unsigned percent);
    rng_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng_state == 0)
      rng_state = 1;
    stall_pct = percent;
  endtask

  // Drops the queue and the beat on offer, as a source must after a core reset.
  task automatic flush();
    queue.delete();
    flush_request = 1;
  endtask

  function automatic bit idle();
    return queue.size() == 0 && !valid;
  endfunction

  function automatic int unsigned pending();
    return queue.size() + (valid ? 1 : 0);
  endfunction

  function automatic bit stall_now();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return (rng_state % 100) < stall_pct;
  endfunction

  // HANDSHAKE
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (valid && ready) begin
      beats_taken++;
      if (record)
        taken_cycles.push_back(cycle);
      if (last) begin
        lasts_taken++;
        last_cycles.push_back(cycle);
      end
    end

    if (flush_request) begin
      flush_request = 0;
      valid <= 1'b0;
      last  <= 1'b0;
    end else if (!valid || ready) begin
      if (queue.size() > 0 && !hold && !stall_now()) begin
        logic [WIDTH:0] beat;
        beat = queue.pop_front();
        data  <= beat[WIDTH-1:0];
        last  <= beat[WIDTH];
        valid <= 1'b1;
      end else begin
        valid <= 1'b0;
      end
    end
  end

endmodule
