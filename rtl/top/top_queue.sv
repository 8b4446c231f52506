// ----------------------------------------------------------------------------
// top_queue.sv                                FIFO with several writes a cycle
// ----------------------------------------------------------------------------
module top_queue #(
  parameter int WIDTH  = 8,
  parameter int DEPTH  = 8,
  parameter int PUSHES = 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    flush,
  input  logic [PUSHES-1:0]       push_valid,
  input  logic [PUSHES*WIDTH-1:0] push_data,
  input  logic                    pop,
  output logic                    head_valid,
  output logic [WIDTH-1:0]        head_data,
  output logic [$clog2(DEPTH):0]  count,
  output logic                    overflow
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0]  entry_q [DEPTH];
  logic [PW-1:0]     read_q;
  logic [PW-1:0]     write_q;
  logic [PW:0]       count_q;
  logic [PUSHES-1:0] accepted;
  logic [PW-1:0]     slot [PUSHES];
  logic [PW:0]       pushed;
  logic              popped;

  // --- Write slots ----------------------------------------------------------

  // A pop frees its entry for a push of the same cycle, so a full queue
  // that is drained once a cycle still takes one entry a cycle.
  assign popped = pop && (count_q != '0);

  always_comb begin
    pushed = '0;
    for (int k = 0; k < PUSHES; k++) begin
      slot[k]     = write_q + pushed[PW-1:0];
      accepted[k] = push_valid[k] && (32'(count_q) + 32'(pushed) < DEPTH + 32'(popped));
      if (accepted[k])
        pushed = pushed + 1'b1;
    end
  end

  assign overflow   = |(push_valid & ~accepted);
  assign head_valid = count_q != '0;
  assign head_data  = entry_q[read_q];
  assign count      = count_q;

  // --- Storage --------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int k = 0; k < PUSHES; k++) begin
        if (accepted[k] && slot[k] == PW'(e))
          entry_q[e] <= push_data[k*WIDTH +: WIDTH];
      end
    end
  end

  // --- Pointers -------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_q  <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      write_q <= write_q + pushed[PW-1:0];
      if (popped)
        read_q <= read_q + 1'b1;
      count_q <= count_q + pushed - {{PW{1'b0}}, popped};
    end
  end

  // --- Checks ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst)
      assert (32'(count_q) <= DEPTH);
  end

endmodule
