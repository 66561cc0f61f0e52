// Two-entry register slice for a stream boundary.
module axis_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,

  // PORT SIDE
  input  logic [WIDTH-1:0] s_data,
  input  logic             s_valid,
  output logic             s_ready,

  // CORE SIDE
  output logic [WIDTH-1:0] m_data,
  output logic             m_valid,
  input  logic             m_ready,

  // STATUS FOR THE PIPELINE ENABLE
  output logic             holds_beat,
  output logic             cannot_accept,
  output logic             holds_beat_next,   // values at the next edge
  output logic             cannot_accept_next
);

  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            write_here;     // entry at the write pointer, one-hot
  logic                  read_pointer;
  logic [1:0]            count;
  logic                  ready_q;
  logic                  take_in;
  logic                  take_out;
  logic [1:0]            count_next;

  assign take_in    = s_valid & ready_q;
  assign take_out   = m_ready & m_valid;
  assign count_next = count + 2'(take_in) - 2'(take_out);

  // ENTRIES
  // The free entry at the write pointer loads the port data in every cycle in which ready is high, so
  // neither the port valid nor the core-side pop reaches the data enables.
  for (genvar e = 0; e < 2; e++) begin : entries
    always_ff @(posedge clk) begin
      if (rst) begin
        entry[e] <= '0;
      end else if (ready_q && write_here[e]) begin
        entry[e] <= s_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_here <= 2'b01;
    end else if (take_in) begin
      write_here <= {write_here[0], write_here[1]};
    end
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 1'b0;
      count        <= 2'd0;
      m_valid      <= 1'b0;
    end else begin
      if (take_out) begin
        read_pointer <= ~read_pointer;
      end
      count   <= count_next;
      m_valid <= (count_next != 2'd0);
    end
  end

  // Ready is its own flop so that it stays low during reset and its first cycle after.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (count_next != 2'd2);
    end
  end

  assign m_data        = read_pointer ? entry[1] : entry[0];
  assign s_ready       = ready_q;
  assign holds_beat    = m_valid;
  assign cannot_accept = ~ready_q;

  assign holds_beat_next    = ~rst & (count_next != 2'd0);
  assign cannot_accept_next = rst | (count_next == 2'd2);

endmodule
