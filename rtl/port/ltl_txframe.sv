// Transmit framer
module ltl_txframe
  import ltl_pkg::*;
#(
  parameter int FIFO_DEPTH = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   protocol_reset,
  input  logic                   scan_en,
  input  logic [1:0]             link_state,
  input  logic [3:0]             own_epoch,
  input  logic [3:0]             far_epoch,
  input  logic                   far_held,
  input  logic                   data_ready,
  input  logic [7:0]             send_seq,
  output logic                   data_start,
  input  logic [7:0]             last_good,
  input  logic                   nak_pending,
  input  logic                   ack_pending,
  output logic                   header_sent,
  output logic                   header_nak,
  input  logic [NUM_VC-1:0][7:0] advertised,
  input  logic [11:0]            keepalive,
  input  logic [SLOT_W-1:0]      win0_rdata,
  input  logic [SLOT_W-1:0]      win1_rdata,
  output logic                   claim_valid,
  output logic                   claim_bank,
  output logic [7:0]             claim_addr,
  output logic                   sender_wants,
  output logic                   fifo_write,
  output logic [SLOT_W-1:0]      fifo_data,
  input  logic                   fifo_read_seen
);
  always_ff @(posedge clk) begin
    data_start <= 1'b0;
    header_sent <= 1'b0;
    header_nak <= 1'b0;
    claim_valid <= 1'b0;
    claim_bank <= 1'b0;
    claim_addr <= 8'd0;
    sender_wants <= 1'b0;
    fifo_write <= 1'b0;
    fifo_data <= win0_rdata ^ win1_rdata;
  end
endmodule
