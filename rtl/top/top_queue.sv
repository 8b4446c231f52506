// ----------------------------------------------------------------------------
// top_queue.sv                                FIFO with several writes a cycle
// ----------------------------------------------------------------------------
module top_queue #(
  parameter int WIDTH  = 8,
  parameter int DEPTH  = 8,
  parameter int PUSHES = 1,
  parameter bit LOOKAHEAD = 1'b0,
  parameter int NEXT_BITS = 1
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
  output logic                    overflow,
  output logic                    next_kept,
  output logic [NEXT_BITS-1:0]    next_head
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

  // The accepted pushes are the first ones up to the free room, so each slot
  // follows from the count of valid pushes below it, and acceptance needs no
  // chain through the earlier pushes. A pop frees its entry for a push of
  // the same cycle, so a full queue that is drained once a cycle still takes
  // one entry a cycle.
  logic [PW:0]       room;
  logic [PW:0]       below [PUSHES];

  assign popped = pop && (count_q != '0);
  assign room   = (PW+1)'(DEPTH) - count_q + {{PW{1'b0}}, popped};

  always_comb begin
    for (int k = 0; k < PUSHES; k++) begin
      below[k] = '0;
      for (int j = 0; j < k; j++)
        below[k] = below[k] + {{PW{1'b0}}, push_valid[j]};
      slot[k]     = write_q + below[k][PW-1:0];
      accepted[k] = push_valid[k] && below[k] < room;
    end
    pushed = '0;
    for (int k = 0; k < PUSHES; k++)
      pushed = pushed + {{PW{1'b0}}, accepted[k]};
  end

  assign overflow   = |(push_valid & ~accepted);
  assign head_valid = count_q != '0;
  assign head_data  = entry_q[read_q];
  assign count      = count_q;

  // --- Storage --------------------------------------------------------------

  // The write slots of one cycle differ, so each entry takes an AND-OR of
  // the pushes aimed at it rather than a priority chain over all pushes.
  logic [PUSHES-1:0] aimed      [DEPTH];
  logic [WIDTH-1:0]  entry_next [DEPTH];

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_next[e] = '0;
      for (int k = 0; k < PUSHES; k++) begin
        aimed[e][k]   = accepted[k] && slot[k] == PW'(e);
        entry_next[e] = entry_next[e] | (aimed[e][k] ? push_data[k*WIDTH +: WIDTH] : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (aimed[e] != '0)
        entry_q[e] <= entry_next[e];
    end
  end

  // --- Next head ------------------------------------------------------------

  // The low bits of the head of the next cycle when it is an entry held
  // now, for a unit that looks a value up from them one cycle ahead. The
  // pushes stay out of it, because their valids arrive late.
  if (LOOKAHEAD) begin : g_next
    logic [PW-1:0] next_read;

    assign next_read = read_q + PW'(popped);
    assign next_kept = count_q != (PW+1)'(popped);
    assign next_head = entry_q[next_read][NEXT_BITS-1:0];
  end else begin : g_no_next
    assign next_kept = 1'b0;
    assign next_head = '0;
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
