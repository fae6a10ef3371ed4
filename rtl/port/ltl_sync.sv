// Synchronizer chain for signals entering a clock domain
module ltl_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] chain;

  always_ff @(posedge clk) begin
    chain[0] <= d;
    for (int stage = 1; stage < STAGES; stage++) begin
      chain[stage] <= chain[stage-1];
    end
  end

  assign q = chain[STAGES-1];

endmodule
