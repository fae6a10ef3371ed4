// Window bank: the bank register in front of one window SRAM

module ltl_win_bank (
  input  logic         clk,
  input  logic         win_ce,
  input  logic         win_we,
  input  logic [7:0]   win_addr,
  input  logic [127:0] win_wdata,
  output logic [127:0] win_rdata
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;

  // The register follows the partition's request flops, whose ce is low in
  // core reset, so it needs no reset of its own.
  always_ff @(posedge clk) begin
    ce_q    <= win_ce;
    we_q    <= win_we;
    addr_q  <= win_addr;
    wdata_q <= win_wdata;
  end

  ltl_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (win_rdata)
  );

endmodule
