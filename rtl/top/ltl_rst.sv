// Core reset stage and the matching stage on the egress credits

module ltl_rst (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [31:0] xbe_credit,
  output logic        rst_n,
  output logic [7:0]  port_rst_n,
  output logic [31:0] xbe_credit_q
);

  // Each port and the top's own logic get their own copy of the stage, kept
  // apart in synthesis, so that each copy is placed near its loads. One flop
  // in the middle of the die could not reach the far partitions within their
  // reset input budget.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  for (genvar port = 0; port < 8; port++) begin : g_port
    (* keep *)
    always_ff @(posedge clk) begin
      port_rst_n[port] <= core_rst_n;
    end
  end

  // The partitions register core_rst_n and xbe_credit alike at their
  // boundary, so the credits get exactly one stage here too. A credit pulse in
  // the first cycle after the reset ends then still reaches a port out of
  // reset.
  always_ff @(posedge clk) begin
    xbe_credit_q <= xbe_credit;
  end

endmodule
