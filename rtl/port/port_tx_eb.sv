// ----------------------------------------------------------------------------
// port_tx_eb.sv                               Transmit elastic buffer, fclk to pclk
// ----------------------------------------------------------------------------
module port_tx_eb
  import sfl_port_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic         fclk,
  input  logic         pclk,
  input  logic         scan_en,

  // fclk side
  input  logic         write_clear,
  input  logic         write_link,
  input  logic         packed_valid,
  input  logic [255:0] packed_data,
  input  logic         flit_valid,
  input  logic [255:0] flit_data,
  output logic         room,
  output logic         empty,

  // pclk side
  input  logic         read_rst,
  input  logic         read_clear,
  input  logic         read_link,
  output logic         phy_valid,
  output logic [255:0] phy_data
);

  localparam span_t SPAN  = span_t'(2 * DEPTH);
  localparam int    INDEX = $clog2(DEPTH);

  logic [255:0]          entries [DEPTH];
  ptr_t                  write_count;
  ptr_t                  write_gray;
  ptr_t                  write_seen_gray;
  ptr_t                  write_seen;
  ptr_t                  read_count;
  ptr_t                  read_gray;
  ptr_t                  read_seen_gray;
  ptr_t                  read_seen;
  ptr_t                  used;
  logic                  write;
  logic                  read;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  assign write = write_link & packed_valid;

  always_ff @(posedge fclk) begin
    if (write_clear) begin
      write_count <= '0;
      write_gray  <= ptr_to_gray('0, SPAN);
    end else if (write) begin
      write_count <= ptr_next(write_count, SPAN);
      write_gray  <= ptr_to_gray(ptr_next(write_count, SPAN), SPAN);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [255:0] stored;

    sfl_clkgate u_gate (
      .clk         (fclk),
      .enable      (write && ptr_index(write_count, SPAN) == ptr_t'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= packed_data;
    end

    assign entries[i] = stored;
  end

  assign used  = ptr_used(write_count, read_seen, SPAN);
  assign room  = used < ptr_t'(DEPTH);
  assign empty = used == '0;

  // --------------------------------------------------------------------------
  // Pointer crossings
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < PTR_BITS; b++) begin : g_sync
    sfl_sync u_write_sync (
      .clk (pclk),
      .d   (write_gray[b]),
      .q   (write_seen_gray[b])
    );

    sfl_sync u_read_sync (
      .clk (fclk),
      .d   (read_gray[b]),
      .q   (read_seen_gray[b])
    );
  end

  assign write_seen = ptr_from_gray(write_seen_gray, SPAN);
  assign read_seen  = ptr_from_gray(read_seen_gray, SPAN);

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  assign read = read_link & ~read_rst & (write_seen != read_count);

  always_ff @(posedge pclk) begin
    if (read_clear) begin
      read_count <= '0;
      read_gray  <= ptr_to_gray('0, SPAN);
    end else if (read) begin
      read_count <= ptr_next(read_count, SPAN);
      read_gray  <= ptr_to_gray(ptr_next(read_count, SPAN), SPAN);
    end
  end

  always_ff @(posedge pclk) begin
    if (!read_rst && read)
      assert (write_seen != read_count);
  end

  // --------------------------------------------------------------------------
  // Fabric-mode bypass
  // --------------------------------------------------------------------------
  // An empty buffer gives an idle flit.
  assign phy_valid = read_link ? read : flit_valid;
  assign phy_data  = read_link ? entries[INDEX'(ptr_index(read_count, SPAN))] : flit_data;

endmodule
