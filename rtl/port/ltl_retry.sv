// Retry window pointers
module ltl_retry (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_up,
  input  logic        flit_closed,
  input  logic        data_start,
  input  logic        ack_valid,
  input  logic [7:0]  ack_seq,
  input  logic        ack_nak,
  input  logic [15:0] timeout,
  input  logic [3:0]  replay_limit,
  output logic [7:0]  next_seq,
  output logic [7:0]  send_seq,
  output logic [7:0]  last_acked,
  output logic        window_open,
  output logic        data_ready,
  output logic        replay_start,
  output logic        replay_limit_hit
);
  always_ff @(posedge clk) begin
    if (rst) begin
      next_seq <= 8'd0;
      send_seq <= 8'd0;
      last_acked <= 8'd255;
      window_open <= 1'b0;
      data_ready <= 1'b0;
      replay_start <= 1'b0;
      replay_limit_hit <= 1'b0;
    end
  end
endmodule
