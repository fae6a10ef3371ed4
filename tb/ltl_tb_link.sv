// One direction of a link: port D's PCS transmit to port D^1's PCS receive
//
// The receiving end's rx_clk is the sender's tx_clk, so every word is passed
// on one cycle later in the same clock, or the first edge after the line
// delay that the run sets. The model checks what port D sends
// against the flit format and link protocol, then corrupts, drops, chops or
// cuts flits as the run asks, and counts what reaches the far end.
module ltl_tb_link #(
  parameter int D = 0
) (
  input  logic         clk,
  input  logic         tx_rst_n,
  input  logic         far_rx_rst_n,
  input  logic         tx_valid,
  input  logic         tx_sof,
  input  logic [127:0] tx_data,
  output logic         rx_valid,
  output logic         rx_sof,
  output logic [127:0] rx_data
);
  import ltl_tb_pkg::*;

  // The queue also holds the words in flight on a line of up to 120 ns
  // (lm_line_ns). A hold starts only while the words queued behind it fit in
  // HOLD_ROOM.
  localparam int QDEPTH = 192;
  localparam int HOLD_ROOM = 48;
  localparam int RS = RS_LINK + D;
  // The far end's sink returns a held credit as word 6 of a late duplicate
  // goes out. Its credit header then starts about 6 ns before the copy ends,
  // so the copy is judged while that header's flit is still being sent.
  localparam int RELEASE_WORD = 6;

  // Sender checks

  logic [127:0] words [16];
  int count = 0;
  bit cut_pending = 0;
  int reset_cycles = 0;
  real last_sof = -1.0;
  bit last_was_up = 0;

  bit up = 0;
  int next_new = 0;
  longint session_new = 0;
  int last_data = 255;
  logic [127:0] store [256][15];
  int ack_last = 255;
  longint ack_progress = 0;
  bit nak_seen = 0;
  real timeout_prev = -1.0;
  bit timeout_first = 1;
  real watch_from = NEVER_NS;
  logic [127:0] prev_header = '0;
  bit answer_again = 0;
  real first_sent [256];
  real sof_time = 0.0;

  function automatic void new_session();
    up = 0;
    next_new = 0;
    session_new = 0;
    last_data = 255;
    ack_last = 255;
    ack_progress = 0;
    nak_seen = 0;
    lm_sessions[D]++;
    lm_session_from[D] = $realtime;
    lm_ack_seen[D] = 255;
    for (int q = 0; q < 256; q++)
      lm_acked_at[D][q] = NEVER_NS;
    lm_session_new[D] = 0;
    lm_next_seq[D] = 0;
  endfunction

  function automatic void check_flit(real flit_time);
    logic [127:0] h;
    logic [31:0] crc;
    logic [1:0] kind;
    int seq;
    int valid_slots;
    bit ended;
    int distance;
    int ack;
    int delta;
    logic [3:0] desc;
    real limit;
    bit same;
    bit answered;
    bit again;
    bit nak_owed;
    bit done;
    int kept;
    int entry;
    int oldest;

    h = words[0];
    crc = 32'hFFFFFFFF;
    for (int w = 0; w < 15; w++)
      crc = crc_word(crc, words[w]);
    crc = ~crc;
    lm_flits_sent[D]++;
    if (words[15] != {96'h0, crc}) begin
      fail($sformatf("port %0d sent a flit with trailer %h, CRC should be %h", D, words[15], crc));
      return;
    end

    kind = h_type(h);
    seq = int'(h_seq(h));
    if (kind == 2'd0)
      fail($sformatf("port %0d sent a flit of the reserved type, header %h", D, h));
    if ((h & h_reserved_mask()) != '0)
      fail($sformatf("port %0d sent a header with reserved bits set: %h", D, h));
    if (kind != T_DATA && seq != 0)
      fail($sformatf("port %0d sent a type %0d flit with sequence number %0d", D, kind, seq));
    if (cut_pending && kind != T_INIT)
      fail($sformatf("port %0d cut a flit short and then sent a type %0d flit, not an init flit", D, kind));
    cut_pending = 0;
    if (flit_time > lm_expect_init_after[D]) begin
      if (kind != T_INIT)
        fail($sformatf("first flit of port %0d after its link reset is of type %0d, not init", D, kind));
      lm_expect_init_after[D] = NEVER_NS;
    end

    // slots and descriptors
    valid_slots = 0;
    ended = 0;
    for (int s = 1; s <= 14; s++) begin
      desc = h_desc(h, s);
      if (desc[0]) begin
        if (ended)
          fail($sformatf("port %0d sent slot %0d valid after an invalid one, header %h", D, s, h));
        valid_slots++;
      end else begin
        ended = 1;
        if (words[s] != '0)
          fail($sformatf("port %0d sent a non-zero slot %0d without a valid descriptor", D, s));
      end
    end
    if (kind != T_DATA && valid_slots != 0)
      fail($sformatf("port %0d sent a type %0d flit with %0d slots", D, kind, valid_slots));

    link_fields_check(h, kind);

    // epochs and sessions
    lm_epoch[D] = h_epoch(h);
    lm_epoch_known[D] = 1;
    if (kind == T_INIT) begin
      lm_inits[D]++;
      if (h_ack(h) != 8'd255 || h_nak(h))
        fail($sformatf("port %0d sent an init flit with ack %0d nak %0d", D, h_ack(h), h_nak(h)));
      if (up || lm_sessions[D] == 0) begin
        note($sformatf("port %0d sends init flits, epoch %0d echo %0d/%0d", D, h_epoch(h), h_echo_valid(h), h_echo(h)));
        new_session();
      end
      lm_up[D] = 0;
      last_sof = flit_time;
      last_was_up = 0;
      return;
    end

    // Data flits that reached this port before the header could have been
    // built. One that the header's ack covers was accepted or was a
    // duplicate, and either way is answered. One ahead of sequence is
    // answered by a NAK, and needs none while an earlier NAK has not been
    // followed by progress. A flit still waiting does not hold up those
    // behind it.
    answered = 0;
    again = 0;
    nak_owed = !(h_nak(h) || (nak_seen && ack_progress == 0 && int'(h_ack(h)) == ack_last));
    kept = 0;
    for (int i = 0; i < lm_due_count[D]; i++) begin
      entry = (lm_due_head[D] + i) % DUE_MAX;
      distance = (lm_due_seq[D][entry] - int'(h_ack(h)) + 256) % 256;
      done = 0;
      if (lm_due_time[D][entry] < flit_time - ANSWER_NS) begin
        if (distance == 0 || distance > 224) begin
          done = 1;
          // The port may have judged a duplicate just after it built this
          // header, and then answers it again with the next one.
          if (lm_due_time[D][entry] > flit_time - LATE_ANSWER_NS)
            again = 1;
        end else if (distance >= 2 && distance <= 32 && !nak_owed) begin
          done = 1;
        end
      end
      if (done) begin
        answered = 1;
      end else begin
        lm_due_time[D][(lm_due_head[D] + kept) % DUE_MAX] = lm_due_time[D][entry];
        lm_due_seq[D][(lm_due_head[D] + kept) % DUE_MAX] = lm_due_seq[D][entry];
        kept++;
      end
    end
    lm_due_count[D] = kept;

    // on an idle link, a control flit with nothing new that answers no data
    // flit is a keepalive and comes no sooner than KEEPALIVE after the last
    // header
    same = kind == T_CONTROL && h[71:16] == prev_header[71:16];
    if (lm_check_idle[D] && last_was_up && same && !answered && !answer_again && last_sof > reg_keepalive_since[D] &&
        flit_time - last_sof < real'(reg_keepalive[D]) * core_period - 40.0)
      fail($sformatf("port %0d sent a control flit with nothing new %0.1f ns after its last header, KEEPALIVE %0d",
                     D, flit_time - last_sof, reg_keepalive[D]));
    answer_again = again;
    if (h[71:40] != prev_header[71:40])
      lm_credit_due_at[D] = NEVER_NS;
    prev_header = h;

    // header gap while up
    if (last_was_up && lm_check_gap[D] && last_sof > reg_keepalive_since[D] && last_sof > port_event_at[D]) begin
      limit = real'(reg_keepalive[D] == 0 ? 1 : reg_keepalive[D]) * core_period + 32.0 * tx_period[D];
      if (flit_time - last_sof > limit)
        fail($sformatf("port %0d sent no header for %0.1f ns while up, KEEPALIVE %0d allows %0.1f ns",
                       D, flit_time - last_sof, reg_keepalive[D], limit));
    end
    last_sof = flit_time;
    last_was_up = 1;
    if (!up) begin
      note($sformatf("port %0d sends its first flit of type %0d after init, epoch %0d echo %0d", D, kind, h_epoch(h), h_echo(h)));
      // only an UP port sends data and control flits, and it goes UP only
      // on a good flit that echoes its own epoch
      if (lm_echo_at[D] < lm_session_from[D])
        fail($sformatf("port %0d sent a type %0d flit after its init before any flit echoing its epoch %0d reached it",
                       D, kind, h_epoch(h)));
    end
    up = 1;
    lm_up[D] = 1;
    if (lm_up_watch[D]) begin
      lm_up_watch[D] = 0;
      lm_up_header[D] = h;
      lm_up_header_at[D] = flit_time;
    end

    // acknowledges and NAKs sent by this port as a receiver
    ack = int'(h_ack(h));
    delta = (ack - ack_last + 256) % 256;
    if (delta > 32)
      fail($sformatf("port %0d acknowledge went from %0d to %0d", D, ack_last, ack));
    ack_progress += delta;
    ack_last = ack;

    // An acknowledge covers only flits that the far end has sent in its
    // current link. This holds when our link started after the far end's.
    if (lm_session_from[D] >= lm_session_from[D ^ 1] && lm_session_new[D ^ 1] < 200 &&
        ack != 255 && longint'(ack) >= lm_session_new[D ^ 1])
      fail($sformatf("port %0d acknowledged flit %0d, port %0d has sent %0d data flits since its init",
                     D, ack, D ^ 1, lm_session_new[D ^ 1]));
    if (h_nak(h)) begin
      lm_naks[D]++;
      if (nak_seen && ack_progress == 0)
        fail($sformatf("port %0d sent a second NAK (ack %0d) without accepting a data flit in between", D, ack));
      nak_seen = 1;
      ack_progress = 0;
    end

    restart_check(kind, seq, flit_time);
    if (kind != T_DATA)
      return;

    // sequence numbers, replays and timeouts
    if (seq == next_new) begin
      lm_acked_at[D][seq] = NEVER_NS;
      first_sent[seq] = flit_time;
      for (int w = 0; w < 15; w++)
        store[seq][w] = words[w];
      next_new = (next_new + 1) % 256;
      lm_next_seq[D] = next_new;
      session_new++;
      lm_data_new[D]++;
      lm_session_new[D] = session_new;
      if (session_new > lm_session_max[D])
        lm_session_max[D] = session_new;
      last_data = seq;
      return;
    end
    distance = (next_new - seq + 256) % 256;
    if (distance > 32 || longint'(distance) > session_new) begin
      fail($sformatf("port %0d sent data flit %0d, next new is %0d after %0d in this link",
                     D, seq, next_new, session_new));
      last_data = seq;
      return;
    end
    lm_replayed[D]++;
    // an acknowledged flit is freed, so a replay never reaches back to it
    if (flit_time > lm_acked_at[D][seq] + 150.0)
      fail($sformatf("port %0d replayed flit %0d, acknowledged to it %0.1f ns before", D, seq,
                     flit_time - lm_acked_at[D][seq]));
    if (words[0][127:72] != store[seq][0][127:72])
      fail($sformatf("port %0d replayed flit %0d with other slot descriptors", D, seq));
    for (int w = 1; w < 15; w++)
      if (words[w] != store[seq][w])
        fail($sformatf("port %0d replayed flit %0d with a different slot %0d", D, seq, w));
    if (seq != (last_data + 1) % 256) begin
      lm_gobacks[D]++;
      // with no NAK to explain it, a replay is a timeout, which cannot come
      // sooner than TIMEOUT after the oldest unacknowledged flit was sent
      oldest = (lm_ack_seen[D] + 1) % 256;
      limit = real'(reg_timeout[D] == 0 ? 1 : reg_timeout[D]);
      if (flit_time < reg_timeout_since[D] + 2000.0 && reg_timeout_before[D] < reg_timeout[D])
        limit = real'(reg_timeout_before[D] == 0 ? 1 : reg_timeout_before[D]);
      limit = limit * core_period - 60.0;
      if (flit_time - lm_nak_at[D] > NAK_REPLAY_NS && lm_acked_at[D][oldest] >= NEVER_NS &&
          (next_new - oldest + 256) % 256 <= longint'(session_new) &&
          flit_time - first_sent[oldest] < limit)
        fail($sformatf("port %0d replayed from flit %0d %0.1f ns after sending flit %0d, with no NAK and TIMEOUT %0d",
                       D, seq, flit_time - first_sent[oldest], oldest, reg_timeout[D]));
      if (last_data != (next_new + 255) % 256)
        lm_goback_in_replay[D]++;
      if (flit_time >= lm_timeout_from[D] && flit_time <= lm_timeout_until[D]) begin
        // A NAK that reached the port just before the cut explains an early
        // replay, and the replay restarts the timeout, so the window moves
        // to one TIMEOUT after it.
        limit = real'(reg_timeout[D] == 0 ? 1 : reg_timeout[D]) * core_period;
        if (timeout_first && flit_time < lm_timeout_lo[D] && flit_time - lm_nak_at[D] <= NAK_REPLAY_NS) begin
          lm_timeout_lo[D] = flit_time + limit - 60.0;
          lm_timeout_hi[D] = flit_time + limit + 100.0;
        end else if (timeout_first) begin
          if (flit_time < lm_timeout_lo[D] || flit_time > lm_timeout_hi[D])
            fail($sformatf("port %0d replayed at %0.1f ns, the timeout allows %0.1f to %0.1f ns",
                           D, flit_time, lm_timeout_lo[D], lm_timeout_hi[D]));
          timeout_first = 0;
        end else begin
          limit = real'(reg_timeout[D] == 0 ? 1 : reg_timeout[D]) * core_period;
          if (flit_time - timeout_prev < limit - 60.0 || flit_time - timeout_prev > limit + 100.0)
            fail($sformatf("port %0d replayed again %0.1f ns after the last replay, TIMEOUT is %0.1f ns",
                           D, flit_time - timeout_prev, limit));
        end
        timeout_prev = flit_time;
        lm_timeouts_seen[D]++;
      end
    end
    last_data = seq;
  endfunction

  // Restarts
  //
  // Every restart goes back to the oldest flit not yet acknowledged, so the
  // data flit before it must have been acknowledged to the port before the
  // restart started. After a NAK with ack a, the flit in progress and one
  // that starts in the cycle the NAK is applied may still go out, and then
  // a+1 must come. Acks that reach the port later may move it on.

  localparam int NAK_SLACK_FLITS = 2;

  real    nak_at = -NEVER_NS;
  int     nak_ack = 255;
  bit     nak_pending = 0;
  bit     nak_armed = 0;
  int     nak_target = 0;
  int     nak_flits = 0;
  longint nak_session = 0;

  // The ack of a NAK is the last ack delivered with it, since no other flit
  // can reach the port within one cycle of it.
  always @(posedge clk)
    if (lm_nak_at[D] != nak_at) begin
      nak_at = lm_nak_at[D];
      nak_ack = lm_ack_seen[D];
      nak_pending = 1;
    end

  function automatic void restart_check(logic [1:0] kind, int seq, real flit_time);
    int from;
    int sent;
    int reach;
    int prior;

    if (nak_pending && nak_at < flit_time) begin
      nak_pending = 0;
      from = (nak_ack + 1) % 256;
      sent = (next_new - from + 256) % 256;
      nak_armed = sent > 0 && sent <= 32 && longint'(sent) <= session_new;
      nak_target = from;
      nak_flits = 0;
      nak_session = lm_sessions[D];
    end
    if (nak_armed && (lm_sessions[D] != nak_session || (lm_ack_seen[D] + 1) % 256 == next_new))
      nak_armed = 0;
    if (nak_armed) begin
      reach = (lm_ack_seen[D] + 1 - nak_target + 256) % 256;
      if (kind == T_DATA && (seq - nak_target + 256) % 256 <= reach) begin
        nak_armed = 0;
        lm_nak_restarts[D]++;
      end else begin
        nak_flits++;
        if (nak_flits > NAK_SLACK_FLITS) begin
          fail($sformatf("port %0d sent %0d flits after a NAK with ack %0d reached it at %0.1f ns, none of them data flit %0d",
                         D, nak_flits, nak_ack, nak_at, nak_target));
          nak_armed = 0;
        end
      end
    end

    if (kind == T_DATA && seq != (last_data + 1) % 256) begin
      prior = (seq + 255) % 256;
      sent = (next_new - prior + 256) % 256;
      if (sent > 0 && sent <= 33 && longint'(sent) <= session_new && lm_acked_at[D][prior] >= flit_time)
        fail($sformatf("port %0d restarted at data flit %0d after flit %0d, and flit %0d had not been acknowledged to it when the restart started",
                       D, seq, last_data, prior));
    end
  endfunction

  // Link fields
  //
  // The data and control flits between two init flits belong to one link and
  // carry its epoch and echo. A re-init can also bring the port up on the far
  // end's init flit itself, if that flit already echoes the port. The next
  // flit then starts the new link without an init flit of its own, with ack
  // 255, no NAK and sequence 0.

  bit         fields_known = 0;
  logic [8:0] fields_held = '0;

  function automatic void link_fields_check(logic [127:0] h, logic [1:0] kind);
    logic [8:0] fields;
    fields = {h_epoch(h), h_echo_valid(h), h_echo(h)};
    if (kind == T_INIT) begin
      fields_known = 0;
      return;
    end
    if (fields_known && fields != fields_held) begin
      if (h_ack(h) == 8'd255 && !h_nak(h) && h_seq(h) == 8'd0) begin
        note($sformatf("port %0d starts a new link without an init flit, epoch %0d echo %0d", D, h_epoch(h), h_echo(h)));
        new_session();
        up = 1;
        lm_up[D] = 1;
        lm_direct_links[D]++;
      end else begin
        fail($sformatf("port %0d sent a type %0d flit (seq %0d, ack %0d) with epoch %0d echo %0d/%0d after flits with epoch %0d echo %0d/%0d and no init flit between",
                       D, kind, h_seq(h), h_ack(h), fields[8:5], fields[4], fields[3:0],
                       fields_held[8:5], fields_held[4], fields_held[3:0]));
      end
    end
    fields_held = fields;
    fields_known = 1;
  endfunction

  always @(posedge clk) begin
    // ptx_valid is low during a link reset
    if (!tx_rst_n) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 3 && tx_valid)
        fail($sformatf("port %0d ptx_valid high in tx reset", D));
    end else begin
      reset_cycles <= 0;
    end

    // header updates owed by this port on an idle link
    if (!lm_check_idle[D]) begin
      lm_due_count[D] = 0;
    end else if (lm_due_count[D] > 0 && $realtime > lm_due_time[D][lm_due_head[D]] + UPDATE_NS) begin
      fail($sformatf("port %0d started no header within %0.0f ns of receiving data flit %0d",
                     D, UPDATE_NS, lm_due_seq[D][lm_due_head[D]]));
      lm_due_count[D] = 0;
    end
    if (lm_check_idle[D] && $realtime > lm_credit_due_at[D] + UPDATE_NS) begin
      fail($sformatf("port %0d did not send its new credit count within %0.0f ns", D, UPDATE_NS));
      lm_credit_due_at[D] = NEVER_NS;
    end

    // timeout watch, armed by the test for one cut of acknowledges
    if (lm_timeout_from[D] != watch_from) begin
      watch_from = lm_timeout_from[D];
      timeout_first = 1;
    end
    if (watch_from < NEVER_NS && timeout_first && $realtime > lm_timeout_hi[D]) begin
      fail($sformatf("port %0d did not replay by %0.1f ns after its acknowledges stopped", D, lm_timeout_hi[D]));
      timeout_first = 0;
    end

    // The tx reset reaches ptx_valid through the port's own registers, so a
    // flit in progress can still end whole in the first three cycles of the
    // reset. It is checked and counted, since the far end will use it.
    if (!tx_rst_n && (reset_cycles >= 3 || count == 0 || !tx_valid || tx_sof)) begin
      count = 0;
    end else if (tx_valid) begin
      if (!tx_rst_n && count == 15)
        note($sformatf("port %0d ends a flit in cycle %0d of its tx reset", D, reset_cycles));
      if (tx_sof) begin
        if (count != 0) begin
          lm_truncated[D]++;
          cut_pending = 1;
        end
        words[0] = tx_data;
        sof_time = $realtime;
        count = 1;
      end else if (count == 0) begin
        fail($sformatf("port %0d sent a word outside a flit", D));
      end else begin
        words[count] = tx_data;
        count++;
      end
      if (count == 16) begin
        check_flit(sof_time);
        count = 0;
      end
    end else if (count != 0) begin
      lm_truncated[D]++;
      cut_pending = 1;
      count = 0;
    end
  end

  // Channel
  //
  // Words are applied to the far end at the falling edge, as every input of
  // the design is.

  logic         rx_valid_d = 1'b0;
  logic         rx_sof_d = 1'b0;
  logic [127:0] rx_data_d = '0;

  always @(negedge clk) begin
    rx_valid = rx_valid_d;
    rx_sof = rx_sof_d;
    rx_data = rx_data_d;
  end

  logic [128:0] queue [QDEPTH];
  real queue_at [QDEPTH];
  int qhead = 0;
  int qcount = 0;
  bit in_flit = 0;
  bit flit_drop = 0;
  bit flit_cut = 0;
  int corrupt_word = -1;
  int corrupt_bit = 0;
  int chop_at = 16;
  int word_index = 0;
  bit rewrite = 0;
  logic [1:0] rewrite_type = 2'd0;
  bit rewrite_nak = 0;
  logic [31:0] rewrite_crc = '0;
  int delivered_index = 0;
  logic [127:0] copy_words [16];
  bit copy_clean = 0;
  bit copy_ready = 0;
  int copy_left = 0;
  real copy_start = 0.0;
  real copy_end = NEVER_NS;

  // Init flits of the held epoch
  //
  // A port just out of a core reset is at epoch 0 and sends init flits
  // without an echo, while its far end may still hold epoch 0 for it. The run
  // makes that case from a REINIT of this port: each of its init flits gets
  // the epoch that the far end holds and no echo, and a fresh trailer.
  bit stale_flit = 0;
  logic [31:0] stale_crc = '0;

  function automatic logic [127:0] stale_init(int index, logic [127:0] word);
    if (index == 0) begin
      stale_flit = lm_stale_init[D] && h_type(word) == T_INIT;
      stale_crc = 32'hFFFFFFFF;
      if (stale_flit) begin
        word[31:28] = lm_stale_epoch[D];
        word[36:32] = '0;
        if (lm_stale_sent[D] == 0)
          lm_stale_first_at[D] = $realtime;
        lm_stale_sent[D]++;
      end
    end
    if (!stale_flit)
      return word;
    if (index < 15)
      stale_crc = crc_word(stale_crc, word);
    else if (index == 15)
      word = {96'h0, ~stale_crc};
    return word;
  endfunction

  always @(posedge clk) begin
    logic [127:0] data;
    bit keep;
    bit replay;
    data = tx_data;
    keep = 0;
    if (tx_valid) begin
      if (tx_sof) begin
        word_index = 0;
        replay = h_type(tx_data) == T_DATA && int'(h_seq(tx_data)) != next_new;
        flit_cut = lm_cut[D];
        flit_drop = !flit_cut && chance(RS, lm_drop[D]);
        corrupt_word = -1;
        if (!flit_cut && !flit_drop &&
            (chance(RS, lm_corrupt[D]) || (replay && chance(RS, lm_corrupt_replay[D])))) begin
          corrupt_word = urange(RS, 0, 15);
          corrupt_bit = corrupt_word == 15 ? urange(RS, 0, 31) : urange(RS, 0, 127);
        end
        if (lm_first_data_loss[D] == 1 && h_type(tx_data) == T_INIT) begin
          lm_first_data_loss[D] = 2;
        end else if (lm_first_data_loss[D] == 4) begin
          if (lm_up_watch[D ^ 1]) begin
            flit_drop = !flit_cut;
            corrupt_word = -1;
          end else begin
            lm_first_data_loss[D] = 0;
          end
        end else if (lm_first_data_loss[D] >= 2 && !flit_cut) begin
          if (h_type(tx_data) == T_DATA) begin
            flit_drop = 0;
            if (lm_first_data_loss[D] == 2) begin
              corrupt_word = 15;
              corrupt_bit = 0;
              lm_first_data_hit_at[D] = $realtime;
              lm_first_data_loss[D] = 3;
              lm_up_watch[D ^ 1] = 1;
              lm_up_header_at[D ^ 1] = NEVER_NS;
            end else begin
              corrupt_word = -1;
              lm_first_data_loss[D] = 4;
            end
          end else if (lm_first_data_loss[D] == 3 || h_echo_valid(tx_data)) begin
            flit_drop = 1;
            corrupt_word = -1;
          end
        end
        chop_at = (!flit_cut && !flit_drop && corrupt_word < 0 && chance(RS, lm_chop[D])) ?
                  urange(RS, 1, 15) : 16;
        if (flit_drop)
          lm_dropped[D]++;
        if (corrupt_word >= 0)
          lm_corrupted[D]++;

        // rewritten header with a fresh CRC: the reserved type, or a NAK forged into a control flit
        rewrite = 0;
        if (!flit_cut && !flit_drop && corrupt_word < 0 && chop_at == 16) begin
          if (lm_forge[D] > 0 && h_type(tx_data) == T_CONTROL) begin
            rewrite = 1;
            rewrite_type = lm_forge_type[D];
            rewrite_nak = 1;
            lm_forge[D]--;
            lm_forged[D]++;
          end else if (chance(RS, lm_reserved[D])) begin
            rewrite = 1;
            rewrite_type = 2'd0;
            rewrite_nak = h_nak(tx_data);
          end
        end
        rewrite_crc = 32'hFFFFFFFF;
        copy_clean = !flit_cut && !flit_drop && corrupt_word < 0 && chop_at == 16 && !rewrite;
        copy_ready = 0;
        lm_header_at[D] = $realtime;
      end else begin
        word_index++;
      end
      data = stale_init(word_index, data);
      if (word_index == corrupt_word)
        data[corrupt_bit] = ~data[corrupt_bit];
      if (rewrite) begin
        if (word_index == 0) begin
          data[1:0] = rewrite_type;
          data[24] = rewrite_nak;
        end
        if (word_index < 15)
          rewrite_crc = crc_word(rewrite_crc, data);
        else
          data = {96'h0, ~rewrite_crc};
      end
      keep = !flit_cut && !flit_drop && word_index < chop_at;
      if (keep && word_index < 16)
        copy_words[word_index] = data;
      if (keep && word_index == 15 && copy_clean)
        copy_ready = h_type(copy_words[0]) == T_DATA && !h_nak(copy_words[0]);
    end

    // A late duplicate is a copy of the last flit, which was a data flit and
    // still carries the sender's latest header fields, so the far end can't
    // tell it from a replay. It goes out only while both ends are quiet.
    if (lm_late_dup[D] > 0 && copy_ready && !tx_valid && qcount == 0 &&
        $realtime - lm_header_at[D] > 60.0 && $realtime - lm_header_at[D ^ 1] > 60.0) begin
      for (int w = 0; w < 16; w++) begin
        queue[(qhead + w) % QDEPTH] = {w == 0, copy_words[w]};
        queue_at[(qhead + w) % QDEPTH] = $realtime;
      end
      qcount = 16;
      copy_left = 16;
      copy_start = $realtime;
      lm_late_dup[D]--;
    end

    // The case is reached only if the far end started a header of its own
    // while the copy arrived, early enough that it can't answer the copy.
    if ($realtime > copy_end + ANSWER_NS) begin
      if (lm_header_at[D ^ 1] > copy_start)
        lm_late_busy[D]++;
      copy_end = NEVER_NS;
    end

    if (keep) begin
      if (qcount == QDEPTH)
        fail($sformatf("link model queue of port %0d overflowed", D));
      else begin
        queue[(qhead + qcount) % QDEPTH] = {tx_sof, data};
        queue_at[(qhead + qcount) % QDEPTH] = $realtime;
        qcount++;
      end
    end
    if (qcount > 0 && $realtime >= queue_at[qhead] + lm_line_ns[D] && !flit_held() &&
        !(qcount < 3 && chance(RS, lm_gap[D]))) begin
      if (copy_left > 0) begin
        if (copy_left == 16 - RELEASE_WORD)
          lm_credit_release[D ^ 1] = 1;
        copy_left--;
        if (copy_left == 0)
          copy_end = $realtime;
      end
      rx_valid_d <= 1'b1;
      rx_sof_d <= queue[qhead][128];
      rx_data_d <= queue[qhead][127:0];
      receive(queue[qhead][128], queue[qhead][127:0], queue_at[qhead]);
      delivered_index = queue[qhead][128] ? 1 : (delivered_index + 1) % 16;
      qhead = (qhead + 1) % QDEPTH;
      qcount--;
    end else if (lm_flood[D] > 0 && qcount == 0 && (delivered_index == 0 || !tx_rst_n)) begin
      // a lone first word in an idle cycle, which the next first word cuts short
      rx_valid_d <= 1'b1;
      rx_sof_d <= 1'b1;
      rx_data_d <= '0;
      receive(1'b1, '0, $realtime);
      lm_flood[D]--;
      lm_flooded[D]++;
    end else begin
      rx_valid_d <= 1'b0;
      rx_sof_d <= 1'b0;
      rx_data_d <= '0;
    end
  end

  // A flit that carries a NAK, or an init flit of a new epoch, can be held
  // at the head of the channel until the far end is at a chosen word of the
  // flit it is sending, so that it arrives at that phase of the far end's own
  // flits. A hold lasts a flit time at most, and the words queued behind it
  // drain again when the sender pauses.

  int hold_left = 0;

  function automatic bit flit_held();
    logic [127:0] head;
    real since;
    int word;
    head = queue[qhead][127:0];
    if (hold_left == 0 && lm_hold_word[D] >= 0 && qcount + 17 < HOLD_ROOM && queue[qhead][128] &&
        (lm_hold_epoch[D] < 0 ? h_type(head) != T_INIT && h_nak(head) :
                                h_type(head) == T_INIT && int'(h_epoch(head)) == lm_hold_epoch[D])) begin
      hold_left = 17;
      lm_held[D]++;
    end
    if (hold_left == 0)
      return 0;
    since = $realtime - lm_header_at[D ^ 1];
    word = since < 16.0 * tx_period[D ^ 1] ? int'($floor(since / tx_period[D ^ 1])) : -1;
    hold_left--;
    if (word == lm_hold_word[D] || hold_left == 0) begin
      lm_held_word[D] = word == lm_hold_word[D] ? word : -1;
      hold_left = 0;
      lm_hold_word[D] = -1;
      lm_hold_epoch[D] = -1;
      return 0;
    end
    return 1;
  endfunction

  // What the far end receives

  logic [127:0] rx_words [16];
  int rx_count = 0;
  real rx_sof_time = 0.0;
  real rx_sent_at = 0.0;

  function automatic void receive(logic sof, logic [127:0] data, real sent_at);
    logic [31:0] crc;
    int ack;
    int entry;
    // The far end drops what reaches it in its rx reset, and with it the flit
    // in progress. At power-up a netlist can send a few words before its tx
    // reset acts, and these must not be counted as a flit cut short.
    if (!far_rx_rst_n) begin
      rx_count = 0;
      return;
    end
    if (sof) begin
      if (rx_count != 0)
        lm_cut_delivered[D]++;
      rx_count = 0;
      rx_sof_time = $realtime;
      rx_sent_at = sent_at;
    end else if (rx_count == 0) begin
      return;
    end
    rx_words[rx_count] = data;
    rx_count++;
    if (rx_count < 16)
      return;
    rx_count = 0;
    crc = 32'hFFFFFFFF;
    for (int w = 0; w < 15; w++)
      crc = crc_word(crc, rx_words[w]);
    crc = ~crc;
    if (rx_words[15][31:0] != crc) begin
      lm_bad_delivered[D]++;
      return;
    end
    if (h_type(rx_words[0]) == 2'd0) begin
      lm_reserved_delivered[D]++;
      return;
    end
    entry = int'(lm_rx_count[D] % RX_LOG);
    lm_rx_sent[D][entry] = rx_sent_at;
    lm_rx_at[D][entry] = $realtime;
    lm_rx_header[D][entry] = rx_words[0];
    lm_rx_count[D]++;
    if (h_echo_valid(rx_words[0]) && h_echo(rx_words[0]) == lm_epoch[D ^ 1] && h_type(rx_words[0]) != 2'd0) begin
      lm_echo_at[D ^ 1] = $realtime;
      // acknowledges of the receiving port's current link
      if (h_type(rx_words[0]) != T_INIT && $realtime > lm_session_from[D ^ 1]) begin
        ack = int'(h_ack(rx_words[0]));
        if (ack != lm_ack_seen[D ^ 1] && (ack - lm_ack_seen[D ^ 1] + 256) % 256 <= 32) begin
          for (int q = (lm_ack_seen[D ^ 1] + 1) % 256; q != (ack + 1) % 256; q = (q + 1) % 256)
            if (lm_acked_at[D ^ 1][q] >= NEVER_NS)
              lm_acked_at[D ^ 1][q] = $realtime;
          lm_ack_seen[D ^ 1] = ack;
        end
        if (h_nak(rx_words[0]))
          lm_nak_at[D ^ 1] = $realtime;
      end
    end
    if (h_type(rx_words[0]) != T_DATA)
      return;
    if (lm_check_idle[D ^ 1]) begin
      if (lm_due_count[D ^ 1] == DUE_MAX) begin
        fail($sformatf("port %0d has %0d data flits waiting for a header", D ^ 1, DUE_MAX));
      end else begin
        lm_due_time[D ^ 1][(lm_due_head[D ^ 1] + lm_due_count[D ^ 1]) % DUE_MAX] = $realtime;
        lm_due_seq[D ^ 1][(lm_due_head[D ^ 1] + lm_due_count[D ^ 1]) % DUE_MAX] = int'(h_seq(rx_words[0]));
        lm_due_count[D ^ 1]++;
      end
    end
    lm_good_data_rx[D]++;
    if (rx_sof_time >= steady_from && rx_sof_time <= steady_to) begin
      if (lm_win_count[D] == 0)
        lm_win_first[D] = rx_sof_time;
      lm_win_last[D] = rx_sof_time;
      lm_win_count[D]++;
    end
  endfunction

  initial begin
    rx_valid = 1'b0;
    rx_sof = 1'b0;
    rx_data = '0;
  end

endmodule
