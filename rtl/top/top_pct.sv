// ----------------------------------------------------------------------------
// top_pct.sv                                  Pending-command table
// ----------------------------------------------------------------------------
module top_pct (
  input  logic          clk,
  input  logic          rst,

  // allocation requests, local command at push 0
  input  logic [8:0]    alloc_push,
  input  logic [512:0]  alloc_data,
  output logic [3:0]    alloc_count,
  output logic          alloc_overflow,
  output logic          alloc_pop,
  output logic [56:0]   alloc_entry,

  // snoop address reads
  input  logic          snoop_valid,
  input  logic [8:0]    snoop_head,
  input  logic [1:0]    snoop_out_count,
  output logic          snoop_take,
  output logic          snoop_out_push,
  output logic [47:0]   snoop_out_data,

  // completed lines
  input  logic [8:0]    line_push,
  input  logic [107:0]  line_data,
  output logic          line_overflow,
  output logic          lookup_idle,
  output logic          dest_valid,
  output logic [7:0]    dest_tag,
  output logic [2:0]    dest_rotation,
  output logic [3:0]    dest_port
);

  localparam logic [3:0] DEST_RING = 4'd8;

  // --- Allocation queue -----------------------------------------------------

  logic       alloc_valid;
  logic       alloc_write;

  top_queue #(.WIDTH(57), .DEPTH(8), .PUSHES(9)) u_alloc_queue (
    .clk        (clk),
    .rst        (rst),
    .flush      (1'b0),
    .push_valid (alloc_push),
    .push_data  (alloc_data),
    .pop        (alloc_write),
    .head_valid (alloc_valid),
    .head_data  (alloc_entry),
    .count      (alloc_count),
    .overflow   (alloc_overflow)
  );

  // --- Line lookup queue ----------------------------------------------------

  logic        line_valid;
  logic [11:0] line_head;
  logic [3:0]  line_count;
  logic        line_to_ring;
  logic        line_take;

  top_queue #(.WIDTH(12), .DEPTH(8), .PUSHES(9)) u_line_queue (
    .clk        (clk),
    .rst        (rst),
    .flush      (1'b0),
    .push_valid (line_push),
    .push_data  (line_data),
    .pop        (line_take),
    .head_valid (line_valid),
    .head_data  (line_head),
    .count      (line_count),
    .overflow   (line_overflow)
  );

  assign line_to_ring = line_head[11];

  // --- Access arbitration ---------------------------------------------------

  // The low half takes the allocation write of a remote command and the
  // snoop's address read. The high half takes every allocation write and the
  // line lookup. Lookup and allocation alternate when both wait.
  logic alloc_remote;
  logic lookup_read;
  logic lookup_first_q;
  logic snoop_read;
  logic snoop_read_q;
  logic lookup_read_q;
  logic [7:0] lookup_tag_q;
  logic [2:0] lookup_rot_q;
  logic       bypass_q;

  assign alloc_remote = alloc_valid && !alloc_entry[52];
  assign lookup_read  = line_valid && !line_to_ring && (!alloc_valid || lookup_first_q);
  assign alloc_write  = alloc_valid && !lookup_read;
  assign alloc_pop    = alloc_write;
  assign line_take    = lookup_read || (line_valid && line_to_ring);
  assign snoop_read   = snoop_valid && !(alloc_write && alloc_remote)
                        && 32'(snoop_out_count) + 32'(snoop_read_q) < 2;
  assign snoop_take   = snoop_read;
  assign lookup_idle  = line_count == 4'd0 && !lookup_read_q && !bypass_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_first_q <= 1'b0;
      snoop_read_q   <= 1'b0;
      lookup_read_q  <= 1'b0;
      bypass_q       <= 1'b0;
    end else begin
      if (alloc_valid && line_valid && !line_to_ring)
        lookup_first_q <= !lookup_first_q;
      snoop_read_q  <= snoop_read;
      lookup_read_q <= lookup_read;
      bypass_q      <= line_valid && line_to_ring;
    end
  end

  // --- Table ----------------------------------------------------------------

  logic [63:0] low_rdata;
  logic [63:0] high_rdata;
  logic [8:0]  snoop_head_q;

  sfl_sram_256x64 u_sram_low (
    .clk   (clk),
    .ce    ((alloc_write && alloc_remote) || snoop_read),
    .we    (alloc_write && alloc_remote),
    .addr  (alloc_write && alloc_remote ? alloc_entry[7:0] : snoop_head[7:0]),
    .wdata ({25'd0, alloc_entry[10:8], alloc_entry[46:11]}),
    .rdata (low_rdata)
  );

  sfl_sram_256x64 u_sram_high (
    .clk   (clk),
    .ce    (alloc_write || lookup_read),
    .we    (alloc_write),
    .addr  (alloc_write ? alloc_entry[7:0] : line_head[7:0]),
    .wdata ({50'd0, alloc_entry[52], alloc_entry[51:49], alloc_entry[48:47], alloc_entry[7:0]}),
    .rdata (high_rdata)
  );

  always_ff @(posedge clk) begin
    if (snoop_read)
      snoop_head_q <= snoop_head;
    lookup_tag_q <= line_head[7:0];
    lookup_rot_q <= line_head[10:8];
  end

  // --- Results --------------------------------------------------------------

  assign snoop_out_push = snoop_read_q;
  assign snoop_out_data = {low_rdata[35:0], low_rdata[38:36], snoop_head_q[8], snoop_head_q[7:0]};

  assign dest_valid     = lookup_read_q || bypass_q;
  assign dest_tag       = lookup_tag_q;
  assign dest_rotation  = lookup_rot_q;
  assign dest_port      = bypass_q ? DEST_RING : {1'b0, high_rdata[12:10]};

  // --- Checks ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(snoop_read && alloc_write && alloc_remote));
      assert (!(lookup_read && alloc_write));
    end
  end

endmodule
