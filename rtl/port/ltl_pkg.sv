// Shared sizes, codes and the flit CRC of the link port
package ltl_pkg;

  localparam int SLOT_W = 128;
  localparam int NUM_VC = 4;
  localparam int FLIT_SLOTS = 14;

  // flit types
  localparam logic [1:0] TYPE_DATA = 2'd1;
  localparam logic [1:0] TYPE_CONTROL = 2'd2;
  localparam logic [1:0] TYPE_INIT = 2'd3;

  // link states as STATUS shows them
  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_INIT = 2'd1;
  localparam logic [1:0] LINK_UP = 2'd2;

  // header fields
  localparam int HDR_SEQ = 8;
  localparam int HDR_ACK = 16;
  localparam int HDR_NAK = 24;
  localparam int HDR_EPOCH = 28;
  localparam int HDR_ECHO = 32;
  localparam int HDR_ECHO_VALID = 36;
  localparam int HDR_CREDIT = 40;
  localparam int HDR_DESC = 72;
  localparam int DESC_W = 4 * FLIT_SLOTS;

  // Column masks of the CRC-32 (reflected 0xEDB88320) over one 128-bit word: bit j
  // of the next remainder is the parity of {data, remainder} under row j. They are
  // worked out once here from the bit-serial form, so the hardware is a plain XOR tree.
  localparam int CRC_IN_W = 32 + SLOT_W;

  function automatic logic [32*CRC_IN_W-1:0] crc_masks();
    logic [32*CRC_IN_W-1:0] masks;
    logic [31:0] remainder;
    logic feedback;
    masks = '0;
    for (int input_bit = 0; input_bit < CRC_IN_W; input_bit++) begin
      remainder = (input_bit < 32) ? (32'd1 << input_bit) : 32'd0;
      for (int step = 0; step < SLOT_W; step++) begin
        feedback = remainder[0] ^ ((input_bit - 32) == step);
        remainder = remainder >> 1;
        if (feedback) remainder = remainder ^ 32'hEDB88320;
      end
      for (int out_bit = 0; out_bit < 32; out_bit++) begin
        masks[out_bit * CRC_IN_W + input_bit] = remainder[out_bit];
      end
    end
    return masks;
  endfunction

  localparam logic [32*CRC_IN_W-1:0] CRC_MASK = crc_masks();

  function automatic logic [31:0] crc_step(logic [31:0] remainder, logic [SLOT_W-1:0] data);
    logic [31:0] next;
    for (int out_bit = 0; out_bit < 32; out_bit++) begin
      next[out_bit] = ^(CRC_MASK[out_bit * CRC_IN_W +: CRC_IN_W] & {data, remainder});
    end
    return next;
  endfunction

  // Start threshold of the transmit pacing, in words scheduled and not yet seen read
  // at the PCS side. 9 is the lowest that keeps the PCS stream gap-free, and depth 4
  // has no room for 10 (Partition ltl_port, Pacing of the transmit FIFO).
  function automatic int tx_start_threshold(int depth);
    return (depth == 4) ? 9 : 10;
  endfunction

endpackage
