// Core reset stage and the matching stage on the egress credits

module ltl_rst (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [31:0] xbe_credit,
  output logic        rst_n,
  output logic [31:0] xbe_credit_q
);

  // The partitions register core_rst_n and xbe_credit alike at their
  // boundary, so both get exactly one stage here too. A credit pulse in the
  // first cycle after the reset ends then still reaches a port out of reset.
  always_ff @(posedge clk) begin
    rst_n        <= core_rst_n;
    xbe_credit_q <= xbe_credit;
  end

endmodule
