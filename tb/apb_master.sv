`timescale 1ns/1ps

module apb_master #(
  parameter real SKEW_NS = 1.0
) (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int unsigned accesses = 0;
  bit          busy = 0;
  logic [31:0] sampled_rdata;
  logic        sampled_ready;
  logic        sampled_error;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  // The response is sampled by a plain always block so that it holds the
  // values from just before the edge, whatever order the task resumes in.
  always @(posedge pclk) begin
    sampled_rdata = prdata;
    sampled_ready = pready;
    sampled_error = pslverr;
  end

  // A reset drops the access in progress at once.
  bit aborted = 0;

  always @(negedge presetn) begin
    psel    = 1'b0;
    penable = 1'b0;
    aborted = 1;
  end

  // Requests change SKEW_NS after an edge, never on it. Like a master in the same
  // reset domain, no access starts while presetn is low. The ready never falls,
  // but a few waits are allowed so that a broken pready fails instead of hanging.
  // A back-to-back access must be called as the access before it returns, and
  // its setup phase then follows that access phase with no idle cycle.
  task automatic access(input bit is_write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output logic error, output bit completed,
                        input bit back_to_back = 1'b0);
    int waits;
    wait (!busy);
    busy = 1;
    completed = 0;
    read_data = '0;
    error = 1'b0;
    if (!back_to_back || !presetn) begin
      do begin
        @(posedge pclk);
        #(SKEW_NS);
      end while (!presetn);
    end
    aborted = 0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = is_write;
    paddr   = address;
    pwdata  = is_write ? write_data : 32'h0;
    @(posedge pclk);
    #(SKEW_NS);
    if (!aborted) begin
      penable = 1'b1;
      waits = 0;
      do begin
        @(posedge pclk);
        #(SKEW_NS);
        waits++;
      end while (sampled_ready !== 1'b1 && waits < 16 && !aborted);
      completed = !aborted && (sampled_ready === 1'b1);
      read_data = sampled_rdata;
      error     = sampled_error;
    end
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    accesses++;
    busy = 0;
  endtask

endmodule
