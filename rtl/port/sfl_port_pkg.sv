// ----------------------------------------------------------------------------
// sfl_port_pkg.sv                             Flit fields, CRC-32 and merge
// ----------------------------------------------------------------------------
package sfl_port_pkg;

  // --------------------------------------------------------------------------
  // Flit layout
  // --------------------------------------------------------------------------
  localparam int PAYLOAD_BITS = 224;

  localparam int CMD_LSB      = 0;
  localparam int CMD_BITS     = 53;
  localparam int PRESP_LSB    = 53;
  localparam int PRESP_BITS   = 14;
  localparam int CRESP_LSB    = 67;
  localparam int CRESP_BITS   = 17;
  localparam int DATA_LSB     = 84;
  localparam int DATA_BITS    = 140;
  localparam int CRC_LSB      = 224;

  // data slot: valid, tag, beat, 128-bit beat
  localparam int BEAT_BITS    = 139;

  // response field inside the partial-response slot
  localparam int RESP_LSB     = 11;

  localparam logic [2:0] RESP_RETRY = 3'd3;

  // --------------------------------------------------------------------------
  // CRC-32 over bits 223..0, bit 223 first
  // --------------------------------------------------------------------------
  function automatic logic [31:0] crc32_serial (input logic [PAYLOAD_BITS-1:0] payload, input logic [31:0] init);
    logic [31:0] state;
    logic        feedback;
    state = init;
    for (int i = PAYLOAD_BITS - 1; i >= 0; i--) begin
      feedback = state[31] ^ payload[i];
      state    = {state[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
    end
    return state;
  endfunction

  // Flat mask vector: bit i*PAYLOAD_BITS + j is set when payload bit j
  // reaches CRC bit i. Icarus takes no packed-array parameter.
  function automatic logic [32*PAYLOAD_BITS-1:0] crc32_masks ();
    logic [32*PAYLOAD_BITS-1:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int j = 0; j < PAYLOAD_BITS; j++) begin
      column = crc32_serial(PAYLOAD_BITS'(1) << j, 32'h0);
      for (int i = 0; i < 32; i++)
        masks[i*PAYLOAD_BITS + j] = column[i];
    end
    return masks;
  endfunction

  localparam logic [32*PAYLOAD_BITS-1:0] CRC32_MASKS = crc32_masks();
  localparam logic [31:0] CRC32_INIT = crc32_serial('0, 32'hFFFF_FFFF);

  function automatic logic [31:0] crc32 (input logic [PAYLOAD_BITS-1:0] payload);
    logic [31:0] state;
    for (int i = 0; i < 32; i++)
      state[i] = ^(payload & CRC32_MASKS[i*PAYLOAD_BITS +: PAYLOAD_BITS]);
    return ~(state ^ CRC32_INIT);
  endfunction

  // --------------------------------------------------------------------------
  // Response merge, RETRY > MODIFIED > SHARED > NULL
  // --------------------------------------------------------------------------
  function automatic logic [2:0] resp_rank (input logic [2:0] code);
    return code[2] ? RESP_RETRY : code;
  endfunction

  function automatic logic [2:0] resp_merge (input logic [2:0] a, input logic [2:0] b);
    logic [2:0] rank_a;
    logic [2:0] rank_b;
    rank_a = resp_rank(a);
    rank_b = resp_rank(b);
    return (rank_a > rank_b) ? rank_a : rank_b;
  endfunction

  // --------------------------------------------------------------------------
  // Elastic-buffer pointers
  // --------------------------------------------------------------------------
  // A pointer counts 0 to 2*depth-1 and crosses as a 4-bit Gray code. The
  // count is offset into the middle of the reflected code, so the wrap from
  // the last value to the first also changes one bit for any even length.
  localparam int PTR_BITS = 4;

  typedef logic [PTR_BITS-1:0] ptr_t;
  typedef logic [PTR_BITS:0]   span_t;

  function automatic ptr_t ptr_offset (input span_t span);
    return ptr_t'((5'd16 - span) >> 1);
  endfunction

  function automatic ptr_t ptr_next (input ptr_t count, input span_t span);
    return (span_t'(count) == span - 1'b1) ? '0 : count + 1'b1;
  endfunction

  function automatic ptr_t ptr_to_gray (input ptr_t count, input span_t span);
    ptr_t shifted;
    shifted = count + ptr_offset(span);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic ptr_t ptr_from_gray (input ptr_t gray, input span_t span);
    ptr_t binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary - ptr_offset(span);
  endfunction

  function automatic ptr_t ptr_used (input ptr_t write, input ptr_t read, input span_t span);
    return (write >= read) ? write - read : ptr_t'(span_t'(write) + span - span_t'(read));
  endfunction

  function automatic logic ptr_lap (input ptr_t count, input span_t span);
    return span_t'(count) >= (span >> 1);
  endfunction

  function automatic ptr_t ptr_index (input ptr_t count, input span_t span);
    return ptr_lap(count, span) ? ptr_t'(span_t'(count) - (span >> 1)) : count;
  endfunction

endpackage
