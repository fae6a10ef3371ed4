// Retry window pointers. next_seq is the flit the packer fills, send_seq the next one
// the framer sends and last_acked the newest flit freed by the far end. An ack is
// checked against the window in one cycle and applied in the next, which is safe
// because acks come at most once a received flit. A NAK or an expired timer moves
// send_seq back to last_acked+1; the framer always finishes the flit it has started,
// so the replay begins at the next flit boundary.
module ltl_retry (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_up,
  input  logic        flit_closed,
  input  logic        data_start,
  input  logic        ack_valid,
  input  logic [7:0]  ack_seq,
  input  logic        ack_nak,
  input  logic        far_alive,
  input  logic [15:0] timeout,
  input  logic [3:0]  replay_limit,
  input  logic [11:0] keepalive,
  output logic [7:0]  next_seq,
  output logic [7:0]  send_seq,
  output logic [7:0]  last_acked,
  output logic        window_open,
  output logic        data_ready,
  output logic        replay_start,
  output logic        replay_limit_hit,
  output logic        silence_hit
);

  // ack check: the ack must name a flit that has been filled
  logic [7:0] ack_distance;
  logic [7:0] filled_distance;
  logic       checked_valid;
  logic       checked_moves;
  logic       checked_nak;
  logic [7:0] checked_ack;
  logic [7:0] checked_next;

  assign ack_distance = ack_seq - last_acked;
  assign filled_distance = next_seq - last_acked;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= ack_valid && ack_distance < filled_distance;
    end
  end

  always_ff @(posedge clk) begin
    checked_moves <= ack_distance != 8'd0;
    checked_nak <= ack_nak;
    checked_ack <= ack_seq;
    checked_next <= ack_seq + 8'd1;
  end

  // ack apply
  logic       ack_progress;
  logic       nak_replay;
  logic       send_behind;

  assign ack_progress = checked_valid && checked_moves;
  assign nak_replay = checked_valid && checked_nak;
  // send_seq lies before the acked flit when the difference wraps negative
  assign send_behind = send_seq - checked_next >= 8'd128;

  // replay timer, counting down from TIMEOUT-1 since the last progress
  logic [15:0] timer;
  logic [3:0]  timeouts_in_row;
  logic        outstanding;
  logic        timer_expired;
  logic        limit_reached;
  logic        timeout_replay;

  assign outstanding = filled_distance != 8'd1;
  assign timer_expired = link_up && outstanding && timer == 16'd0;
  assign limit_reached = timeouts_in_row + 4'd1 >= replay_limit;
  assign timeout_replay = timer_expired && !ack_progress && !limit_reached;

  // pointers
  logic [7:0] next_seq_next;
  logic [7:0] send_seq_next;
  logic [7:0] window_used;

  assign next_seq_next = next_seq + {7'd0, flit_closed};
  assign window_used = next_seq - last_acked;

  always_comb begin
    send_seq_next = send_seq + {7'd0, data_start};
    if (nak_replay || (ack_progress && send_behind)) begin
      send_seq_next = checked_next;
    end else if (timeout_replay) begin
      send_seq_next = last_acked + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_seq <= 8'd0;
      send_seq <= 8'd0;
      last_acked <= 8'd255;
      window_open <= 1'b0;
      data_ready <= 1'b0;
      timer <= 16'd0;
      timeouts_in_row <= 4'd0;
      replay_start <= 1'b0;
      replay_limit_hit <= 1'b0;
    end else begin
      next_seq <= next_seq_next;
      send_seq <= send_seq_next;
      if (checked_valid) begin
        last_acked <= checked_ack;
      end

      // An ack only frees flits, so judging the window before this cycle's ack is safe.
      window_open <= flit_closed ? window_used <= 8'd31 : window_used <= 8'd32;
      data_ready <= send_seq_next != next_seq_next;
      replay_start <= nak_replay || timeout_replay;
      // one request per limit, even when a timeout of 1 expires again at once
      replay_limit_hit <= timer_expired && !ack_progress && limit_reached && !replay_limit_hit;
      if (ack_progress || nak_replay || timer_expired || !outstanding) begin
        timer <= timeout - 16'd1;
      end else if (link_up) begin
        timer <= timer - 16'd1;
      end
      if (ack_progress) begin
        timeouts_in_row <= 4'd0;
      end else if (timer_expired) begin
        timeouts_in_row <= timeouts_in_row + 4'd1;
      end
    end
  end

  // A far end that has gone quiet: no good flit of the far link for REPLAY_LIMIT
  // keepalive intervals while UP. The far end sends a header at least once an
  // interval.
  logic [11:0] quiet_cycles;
  logic [3:0]  quiet_intervals;
  logic        interval_done;

  assign interval_done = quiet_cycles + 12'd1 >= keepalive;

  always_ff @(posedge clk) begin
    if (rst || !link_up || far_alive) begin
      quiet_cycles <= 12'd0;
      quiet_intervals <= 4'd0;
      silence_hit <= 1'b0;
    end else begin
      silence_hit <= interval_done && quiet_intervals + 4'd1 >= replay_limit && !silence_hit;
      if (interval_done) begin
        quiet_cycles <= 12'd0;
        quiet_intervals <= quiet_intervals + {3'd0, quiet_intervals != 4'd15};
      end else begin
        quiet_cycles <= quiet_cycles + 12'd1;
      end
    end
  end

endmodule
