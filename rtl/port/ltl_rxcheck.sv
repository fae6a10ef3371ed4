// Receive checker
module ltl_rxcheck
  import ltl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   protocol_reset,
  input  logic                   word_valid,
  input  logic                   word_first,
  input  logic [SLOT_W-1:0]      word_data,
  output logic                   word_ready,
  input  logic [1:0]             link_state,
  input  logic [3:0]             own_epoch,
  input  logic [3:0]             far_epoch,
  input  logic                   far_held,
  output logic                   new_far,
  output logic [3:0]             new_far_epoch,
  output logic                   far_match,
  output logic                   ack_valid,
  output logic [7:0]             ack_seq,
  output logic                   ack_nak,
  output logic                   far_credit_valid,
  output logic [NUM_VC-1:0][7:0] far_credit,
  output logic [7:0]             last_good,
  output logic                   nak_pending,
  output logic                   ack_pending,
  input  logic                   header_sent,
  input  logic                   header_nak,
  output logic                   slot_write,
  output logic                   slot_buffer,
  output logic [3:0]             slot_index,
  output logic [SLOT_W-1:0]      slot_data,
  output logic                   flit_commit,
  output logic                   commit_buffer,
  output logic [DESC_W-1:0]      commit_desc,
  input  logic [1:0]             buffer_busy,
  output logic                   crc_error
);
  assign word_ready = 1'b1;
  always_ff @(posedge clk) begin
    new_far <= 1'b0;
    new_far_epoch <= 4'd0;
    far_match <= 1'b0;
    ack_valid <= 1'b0;
    ack_seq <= 8'd0;
    ack_nak <= 1'b0;
    far_credit_valid <= 1'b0;
    far_credit <= '0;
    last_good <= 8'd255;
    nak_pending <= 1'b0;
    ack_pending <= 1'b0;
    slot_write <= word_valid;
    slot_buffer <= 1'b0;
    slot_index <= 4'd0;
    slot_data <= word_data;
    flit_commit <= word_first;
    commit_buffer <= 1'b0;
    commit_desc <= '0;
    crc_error <= 1'b0;
  end
endmodule
