// Slot packer
module ltl_pack
  import ltl_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          protocol_reset,
  input  logic                          link_up,
  input  logic                          scan_en,
  input  logic [NUM_VC-1:0]             head_valid,
  input  logic [NUM_VC-1:0]             head_last,
  input  logic [NUM_VC-1:0][SLOT_W-1:0] head_slot,
  output logic [NUM_VC-1:0]             pop,
  input  logic                          mc_valid,
  input  logic [1:0]                    mc_vc,
  input  logic                          mc_last,
  input  logic [SLOT_W-1:0]             mc_slot,
  output logic                          mc_ready,
  input  logic                          far_credit_valid,
  input  logic [NUM_VC-1:0][7:0]        far_credit,
  input  logic [7:0]                    next_seq,
  input  logic                          window_open,
  input  logic                          data_ready,
  output logic                          flit_closed,
  input  logic                          claim_valid,
  input  logic                          claim_bank,
  input  logic [7:0]                    claim_addr,
  input  logic                          sender_wants,
  output logic                          win0_ce,
  output logic                          win0_we,
  output logic [7:0]                    win0_addr,
  output logic [SLOT_W-1:0]             win0_wdata,
  output logic                          win1_ce,
  output logic                          win1_we,
  output logic [7:0]                    win1_addr,
  output logic [SLOT_W-1:0]             win1_wdata
);
  assign pop = '0;
  assign flit_closed = 1'b0;
  always_ff @(posedge clk) begin
    mc_ready <= 1'b0;
    win0_ce <= claim_valid && !claim_bank;
    win0_we <= 1'b0;
    win0_addr <= claim_addr;
    win0_wdata <= '0;
    win1_ce <= claim_valid && claim_bank;
    win1_we <= 1'b0;
    win1_addr <= claim_addr;
    win1_wdata <= '0;
  end
endmodule
