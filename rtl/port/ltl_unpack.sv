// Unpacker
module ltl_unpack
  import ltl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   protocol_reset,
  input  logic                   scan_en,
  input  logic                   slot_write,
  input  logic                   slot_buffer,
  input  logic [3:0]             slot_index,
  input  logic [SLOT_W-1:0]      slot_data,
  input  logic                   flit_commit,
  input  logic                   commit_buffer,
  input  logic [DESC_W-1:0]      commit_desc,
  output logic [1:0]             buffer_busy,
  input  logic [NUM_VC-1:0]      xbe_credit,
  output logic                   xbe_valid,
  output logic [1:0]             xbe_vc,
  output logic                   xbe_last,
  output logic [SLOT_W-1:0]      xbe_slot,
  output logic [NUM_VC-1:0]      xbe_abort,
  output logic [NUM_VC-1:0][7:0] advertised
);
  assign buffer_busy = 2'b00;
  always_ff @(posedge clk) begin
    xbe_valid <= 1'b0;
    xbe_vc <= 2'd0;
    xbe_last <= 1'b0;
    xbe_slot <= slot_data;
    xbe_abort <= '0;
    advertised <= '0;
  end
endmodule
