// Link state and the reset handshake between the three clock domains. The core side
// holds the link-facing logic in reset and raises a request that the tx and rx sides
// synchronize; it lets go only once both sides report that they are in reset and no
// source asks for reset any more, and it releases its own side only after both sides
// have left reset. Both halves of each clock-crossing FIFO therefore start from
// empty together. Init flits seen by the receive checker move the link to UP.
module ltl_link
  import ltl_pkg::*;
(
  input  logic       core_clk,
  input  logic       tx_clk,
  input  logic       rx_clk,
  input  logic       core_rst_n,
  input  logic       tx_rst_n,
  input  logic       rx_rst_n,

  // local reset sources
  input  logic       replay_limit_hit,
  input  logic       reinit,
  input  logic [15:0] timeout,

  // receive checker events
  input  logic       new_far,
  input  logic [3:0] new_far_epoch,
  input  logic       far_match,

  // resets
  output logic       core_reset_early,
  output logic       core_reset,
  output logic       link_reset,
  output logic       protocol_reset,
  output logic       link_restart,
  output logic       rx_read_reset,
  output logic       tx_reset,
  output logic       rx_reset,

  // state
  output logic [1:0] link_state,
  output logic       link_up_next,
  output logic [3:0] own_epoch,
  output logic [3:0] far_epoch,
  output logic       far_held,
  output logic       rx_settle,
  output logic       link_up
);

  // core reset pipeline
  always_ff @(posedge core_clk) begin
    core_reset_early <= !core_rst_n;
    core_reset <= core_reset_early;
  end

  // tx and rx sides
  logic tx_port_reset;
  logic rx_port_reset;
  logic request_to_sides;
  logic tx_request_synced;
  logic rx_request_synced;

  always_ff @(posedge tx_clk) begin
    tx_port_reset <= !tx_rst_n;
    tx_reset <= tx_port_reset || tx_request_synced;
  end

  always_ff @(posedge rx_clk) begin
    rx_port_reset <= !rx_rst_n;
    rx_reset <= rx_port_reset || rx_request_synced;
  end

  ltl_sync #(.STAGES(2)) u_request_tx_sync (
    .clk(tx_clk),
    .d  (request_to_sides),
    .q  (tx_request_synced)
  );

  ltl_sync #(.STAGES(2)) u_request_rx_sync (
    .clk(rx_clk),
    .d  (request_to_sides),
    .q  (rx_request_synced)
  );

  // side resets and their acknowledges seen in the core domain
  logic tx_source;
  logic rx_source;
  logic tx_acknowledge;
  logic rx_acknowledge;
  logic tx_source_seen;
  logic rx_source_seen;

  ltl_sync #(.STAGES(2), .WIDTH(4)) u_side_sync (
    .clk(core_clk),
    .d  ({tx_port_reset, rx_port_reset, tx_reset, rx_reset}),
    .q  ({tx_source, rx_source, tx_acknowledge, rx_acknowledge})
  );

  always_ff @(posedge core_clk) begin
    tx_source_seen <= tx_source;
    rx_source_seen <= rx_source;
  end

  // A new local link reset is a rising tx or rx reset, the replay limit (or a silent
  // far end) or REINIT. Each one takes a new epoch, even while an earlier one is
  // still in progress.
  logic local_reset;
  assign local_reset = (tx_source && !tx_source_seen) || (rx_source && !rx_source_seen) || replay_limit_hit || reinit;

  // handshake and link state
  localparam logic [2:0] STATE_ASSERT = 3'd0;
  localparam logic [2:0] STATE_DRAIN = 3'd1;
  localparam logic [2:0] STATE_INIT = 3'd2;
  localparam logic [2:0] STATE_UP = 3'd3;

  logic [2:0] state;
  logic [2:0] state_next;
  logic       reinit_far;
  logic [3:0] assert_cycles;
  logic [1:0] drain_cycles;
  logic       sides_held;

  assign reinit_far = new_far && state == STATE_UP;

  // An acknowledge counts only after ASSERT has lasted a full round trip through the
  // synchronizers (three tx periods in, three core cycles back), so a stale one from
  // before the request can't end the reset early.
  assign sides_held = assert_cycles == 4'd8 && tx_acknowledge && rx_acknowledge;

  always_comb begin
    state_next = state;
    case (state)
      STATE_ASSERT: begin
        if (!tx_source && !rx_source && sides_held) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (!tx_acknowledge && !rx_acknowledge) begin
          state_next = STATE_INIT;
        end
      end
      STATE_INIT: begin
        if (far_match) begin
          state_next = STATE_UP;
        end
      end
      default: begin
        if (reinit_far) begin
          state_next = STATE_INIT;
        end
      end
    endcase
    if (local_reset || tx_source || rx_source) begin
      state_next = STATE_ASSERT;
    end
  end

  assign link_up_next = state_next == STATE_UP;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= STATE_ASSERT;
      assert_cycles <= 4'd0;
      drain_cycles <= 2'd0;
      rx_read_reset <= 1'b1;
      request_to_sides <= 1'b1;
      link_reset <= 1'b1;
      protocol_reset <= 1'b1;
      link_restart <= 1'b0;
      link_up <= 1'b0;
      own_epoch <= 4'd0;
      far_epoch <= 4'd0;
      far_held <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next != STATE_ASSERT || state != STATE_ASSERT) begin
        assert_cycles <= 4'd0;
      end else if (assert_cycles != 4'd8) begin
        assert_cycles <= assert_cycles + 4'd1;
      end
      if (state != STATE_DRAIN) begin
        drain_cycles <= 2'd0;
      end else if (drain_cycles != 2'd3) begin
        drain_cycles <= drain_cycles + 2'd1;
      end

      // The core half of the receive FIFO starts shortly into DRAIN, before the rx
      // half can leave reset, because the rx writer never waits. The delay lets the
      // reset write pointer reach the core through its synchronizer first.
      rx_read_reset <= state_next == STATE_ASSERT || (state_next == STATE_DRAIN && drain_cycles < 2'd2);
      request_to_sides <= state_next == STATE_ASSERT;
      link_reset <= state_next == STATE_ASSERT || state_next == STATE_DRAIN;
      protocol_reset <= state_next == STATE_ASSERT || state_next == STATE_DRAIN || reinit_far;
      link_restart <= local_reset || reinit_far;
      link_up <= state_next == STATE_UP;
      if (local_reset) begin
        own_epoch <= own_epoch + 4'd1;
      end
      if (local_reset || state == STATE_ASSERT) begin
        far_held <= 1'b0;
      end else if (new_far) begin
        far_held <= 1'b1;
        far_epoch <= new_far_epoch;
      end
    end
  end

  // Settling. After a core reset, or a local link reset that takes epoch 0 again,
  // the epoch may be one that the far end's flits still on the line echo. Every
  // received flit is then dropped until TIMEOUT + 20 cycles after INIT is entered:
  // the first init flit starts on entry and is written whole 20 cycles later, and
  // TIMEOUT exceeds the round trip from a flit's close to the far end's answer, so
  // whatever the far end sent before it saw that init flit has arrived by then.
  // A further link reset while settling starts the count again at its INIT, so the
  // epochs that follow an epoch 0 are covered up to the next completed settle, and
  // an epoch comes back only after passing 0 again.
  logic [16:0] settle_cycles;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rx_settle <= 1'b1;
      settle_cycles <= 17'd0;
    end else begin
      if (state != STATE_INIT) begin
        settle_cycles <= {1'b0, timeout} + 17'd20;
      end else if (settle_cycles != 17'd0) begin
        settle_cycles <= settle_cycles - 17'd1;
      end
      if (local_reset && own_epoch == 4'd15) begin
        rx_settle <= 1'b1;
      end else if (state == STATE_INIT && settle_cycles == 17'd0) begin
        rx_settle <= 1'b0;
      end
    end
  end

  always_comb begin
    case (state)
      STATE_INIT: link_state = LINK_INIT;
      STATE_UP: link_state = LINK_UP;
      default: link_state = LINK_DOWN;
    endcase
  end

endmodule
