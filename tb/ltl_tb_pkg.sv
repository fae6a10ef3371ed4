// Shared state, stimulus functions and scoreboard of the ltl_top testbench
package ltl_tb_pkg;

  localparam int PORTS = 8;
  localparam int VCS = 4;
  localparam int PKT_MAX = 16384;
  localparam int MC_MAX = 4096;
  localparam int EV_MAX = 64;
  localparam int ERROR_LIMIT = 20;

  // A packet may be missing only if it was taken within this many ns before
  // a link event starts, or before the event has settled.
  localparam real LOSS_HORIZON_NS = 3000.0;
  localparam real LOSS_SETTLE_NS = 1500.0;
  localparam real NEVER_NS = 1.0e12;

  typedef longint unsigned u64;

  // Error reporting

  int errors = 0;
  string first_error = "";

  function automatic void fail(string msg);
    if (errors >= ERROR_LIMIT)
      return;
    errors++;
    if (first_error == "")
      first_error = msg;
    $display("ERROR %0.3f ns: %s", $realtime, msg);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $finish;
    end
  endfunction

  bit verbose = 0;

  function automatic void note(string msg);
    if (verbose)
      $display("NOTE %0.3f ns: %s", $realtime, msg);
  endfunction

  // Random streams
  //
  // Own xorshift generator, one stream per agent, so that a run repeats
  // exactly whatever the simulator does with its own seeds.

  localparam int RNG_STREAMS = 64;
  u64 rng_state[RNG_STREAMS];

  function automatic u64 mix64(u64 x);
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic void rng_seed(int unsigned seed);
    for (int i = 0; i < RNG_STREAMS; i++)
      rng_state[i] = mix64(u64'(seed) * 64'h9E3779B97F4A7C15 + u64'(i) + 1);
  endfunction

  function automatic u64 rnd(int stream);
    u64 s;
    s = rng_state[stream];
    s ^= s >> 12;
    s ^= s << 25;
    s ^= s >> 27;
    rng_state[stream] = s;
    return s * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int urange(int stream, int lo, int hi);
    u64 r;
    r = rnd(stream) >> 11;
    return lo + int'(r % u64'(hi - lo + 1));
  endfunction

  // true with a probability of per_mille / 1000
  function automatic bit chance(int stream, int per_mille);
    if (per_mille <= 0)
      return 0;
    return urange(stream, 0, 999) < per_mille;
  endfunction

  localparam int RS_SOURCE = 0;
  localparam int RS_SINK = 8;
  localparam int RS_LINK = 16;
  localparam int RS_MCAST = 24;
  localparam int RS_MGMT = 25;
  localparam int RS_TEST = 26;
  localparam int RS_CLOCK = 27;

  // CRC-32 of the flit, IEEE 802.3 reflected, byte 0 of a word is [7:0]

  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [127:0] word);
    for (int i = 0; i < 128; i++)
      crc = (crc >> 1) ^ ((crc[0] ^ word[i]) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  // Flit header fields

  localparam logic [1:0] T_DATA = 2'd1;
  localparam logic [1:0] T_CONTROL = 2'd2;
  localparam logic [1:0] T_INIT = 2'd3;

  function automatic logic [1:0] h_type(logic [127:0] h);
    return h[1:0];
  endfunction

  function automatic logic [7:0] h_seq(logic [127:0] h);
    return h[15:8];
  endfunction

  function automatic logic [7:0] h_ack(logic [127:0] h);
    return h[23:16];
  endfunction

  function automatic logic h_nak(logic [127:0] h);
    return h[24];
  endfunction

  function automatic logic [3:0] h_epoch(logic [127:0] h);
    return h[31:28];
  endfunction

  function automatic logic [3:0] h_echo(logic [127:0] h);
    return h[35:32];
  endfunction

  function automatic logic h_echo_valid(logic [127:0] h);
    return h[36];
  endfunction

  function automatic logic [7:0] h_credit(logic [127:0] h, int vc);
    return h[40 + 8 * vc +: 8];
  endfunction

  // descriptor of slot s (1 to 14): bit 0 valid, bits 2:1 VC, bit 3 last
  function automatic logic [3:0] h_desc(logic [127:0] h, int s);
    return h[72 + 4 * (s - 1) +: 4];
  endfunction

  function automatic logic [127:0] h_reserved_mask();
    logic [127:0] m;
    m = '0;
    m[7:2] = '1;
    m[27:25] = '1;
    m[39:37] = '1;
    return m;
  endfunction

  // Slot payload
  //
  // Low half: kind, source port, VC, length - 1, slot index, packet number and
  // random filler (the multicast mask for multicast). High half: a hash of the
  // low half, so that any corrupted bit is seen.

  localparam logic [3:0] K_UNICAST = 4'hA;
  localparam logic [3:0] K_MCAST = 4'hC;

  function automatic logic [127:0] slot_make(logic [3:0] kind, int src, int vc, int len,
                                             int idx, int pkt, logic [19:0] filler);
    logic [63:0] low;
    low = {kind, 3'(src), 2'(vc), 5'(len - 1), 5'(idx), 25'(pkt), filler};
    return {mix64(low), low};
  endfunction

  function automatic logic [3:0] slot_kind(logic [127:0] s);
    return s[63:60];
  endfunction

  function automatic int slot_src(logic [127:0] s);
    return int'(s[59:57]);
  endfunction

  function automatic int slot_vc(logic [127:0] s);
    return int'(s[56:55]);
  endfunction

  function automatic int slot_len(logic [127:0] s);
    return int'(s[54:50]) + 1;
  endfunction

  function automatic int slot_idx(logic [127:0] s);
    return int'(s[49:45]);
  endfunction

  function automatic int slot_pkt(logic [127:0] s);
    return int'(s[44:20]);
  endfunction

  function automatic logic [7:0] slot_mask(logic [127:0] s);
    return s[19:12];
  endfunction

  function automatic bit slot_intact(logic [127:0] s);
    return s[127:64] == mix64(s[63:0]);
  endfunction

  function automatic int far_port(int p);
    return p ^ 1;
  endfunction

  // Run settings, written by the test sequence

  real core_period = 0.941;
  real tx_period[PORTS];
  real steady_from = NEVER_NS;
  real steady_to = NEVER_NS;

  bit src_on[PORTS];
  logic [3:0] src_vcs[PORTS];
  int src_rate[PORTS];
  int src_len_max = 20;
  bit src_finish[PORTS];
  // packets left to start, or -1 for no limit
  int src_budget[PORTS];

  int sink_buffer[PORTS];
  bit sink_hold[PORTS];
  int sink_delay_max = 6;

  bit mc_on = 0;
  logic [7:0] mc_mask = 8'hFF;
  logic [3:0] mc_vcs = 4'hF;
  int mc_rate = 1000;
  bit mc_finish = 0;
  bit mc_pause = 0;
  bit mc_mask_random = 0;
  int mc_len_min = 1;
  int mc_budget = -1;
  int mc_cur_taken = 0;
  int mc_cur_len = 0;
  int mc_cur_vc = 0;
  int mc_cur_pkt = 0;
  int mc_flood = 0;
  logic [7:0] mc_flood_mask = 8'hFF;
  longint mc_flooded = 0;
  // A packet starts no sooner than the cycle after mc_start_cycle. Its later
  // slots carry on mci_mask the packet's mask (0), an empty one (1) or a
  // random one (2).
  longint mc_start_cycle = 0;
  int mc_later_masks = 0;
  // cycles in which the last packet's first and last slots were taken
  longint mc_first_cycle = 0;
  longint mc_last_cycle = 0;

  // link model of the direction from port d
  int lm_corrupt[PORTS];
  int lm_drop[PORTS];
  int lm_corrupt_replay[PORTS];
  int lm_gap[PORTS];
  bit lm_cut[PORTS];
  bit lm_check_gap[PORTS];
  real lm_timeout_from[PORTS];
  real lm_timeout_lo[PORTS];
  real lm_timeout_hi[PORTS];
  real lm_timeout_until[PORTS];
  int lm_chop[PORTS];
  real lm_expect_init_after[PORTS];
  // line delay in ns, 0 for a word in the next cycle
  real lm_line_ns[PORTS];
  // reserved-type flits per mille; forged NAKs in the next control flits, of
  // type lm_forge_type; lone first words in idle cycles, as a count
  int lm_reserved[PORTS];
  int lm_forge[PORTS];
  logic [1:0] lm_forge_type[PORTS];
  int lm_flood[PORTS];
  // copies of the sender's last data flit still to be sent, each timed to
  // end while the far end sends a header for a credit that its sink returns
  // on lm_credit_release
  int lm_late_dup[PORTS];
  bit lm_credit_release[PORTS];
  // While lm_stale_init is set, init flits leave with epoch lm_stale_epoch
  // and no echo under a fresh CRC. lm_stale_sent counts them, and
  // lm_stale_first_at is the start of the first.
  // lm_first_data_loss 1: waiting for an init flit of port d; 2: after it,
  // flits of d that echo the far end are lost up to d's first data flit,
  // which reaches the far end with a bad CRC and sets lm_up_watch of the far
  // end; 3: then flits other than data flits are lost up to the next data
  // flit, which passes; 4: then every flit of d is lost until the far end
  // has sent its next data or control flit; 0: no loss of this kind.
  // lm_first_data_hit_at is when the damaged flit started.
  int lm_first_data_loss[PORTS] = '{default: 0};
  real lm_first_data_hit_at[PORTS] = '{default: NEVER_NS};
  bit lm_stale_init[PORTS] = '{default: 0};
  logic [3:0] lm_stale_epoch[PORTS] = '{default: 4'h0};
  longint lm_stale_sent[PORTS] = '{default: 0};
  real lm_stale_first_at[PORTS] = '{default: 0.0};

  // register model
  int reg_timeout[PORTS];
  int reg_timeout_before[PORTS];
  real reg_timeout_since[PORTS];
  int reg_limit[PORTS];
  int reg_keepalive[PORTS];
  real reg_keepalive_since[PORTS];

  // Core clock cycle, advanced with a nonblocking assignment, and the core
  // reset schedule in those cycles. Agents drive the cycle after cyc and
  // sample the one that ends at cyc.
  longint cyc = 0;
  longint reset_from = 0;
  longint reset_to = 24;

  // cycles after core_rst_n falls in which a registered output may still
  // show its last value
  localparam int RESET_GRACE = 4;

  function automatic bit core_reset_in(longint c);
    return c >= reset_from && c < reset_to;
  endfunction

  function automatic bit core_reset_settled(longint c);
    return c >= reset_from + RESET_GRACE && c < reset_to;
  endfunction

  function automatic void settings_default();
    for (int p = 0; p < PORTS; p++) begin
      src_on[p] = 0;
      src_vcs[p] = 4'hF;
      src_rate[p] = 1000;
      src_finish[p] = 0;
      src_budget[p] = -1;
      sink_buffer[p] = 160;
      sink_hold[p] = 0;
      lm_corrupt[p] = 0;
      lm_drop[p] = 0;
      lm_corrupt_replay[p] = 0;
      lm_gap[p] = 0;
      lm_cut[p] = 0;
      lm_check_gap[p] = 1;
      lm_check_idle[p] = 0;
      lm_due_head[p] = 0;
      lm_due_count[p] = 0;
      lm_credit_due_at[p] = NEVER_NS;
      lm_timeout_from[p] = NEVER_NS;
      lm_timeout_lo[p] = 0.0;
      lm_timeout_hi[p] = 0.0;
      lm_timeout_until[p] = 0.0;
      lm_chop[p] = 0;
      lm_expect_init_after[p] = NEVER_NS;
      lm_line_ns[p] = 0.0;
      lm_reserved[p] = 0;
      lm_forge[p] = 0;
      lm_forge_type[p] = T_CONTROL;
      lm_flood[p] = 0;
      lm_late_dup[p] = 0;
      lm_credit_release[p] = 0;
      reg_timeout[p] = 1024;
      reg_timeout_before[p] = 1024;
      reg_timeout_since[p] = 0.0;
      reg_limit[p] = 8;
      reg_keepalive[p] = 128;
      reg_keepalive_since[p] = 0.0;
    end
  endfunction

  // Link events
  //
  // Every reset, re-init or cut of a pair is logged with its start and the time
  // by which it has settled. Packets may be lost only across one of these.

  real ev_from[PORTS / 2][EV_MAX];
  real ev_to[PORTS / 2][EV_MAX];
  int ev_count[PORTS / 2];
  real port_event_at[PORTS];

  function automatic int event_open(int port);
    int pair;
    int n;
    pair = port / 2;
    n = ev_count[pair];
    if (n >= EV_MAX) begin
      fail("link event log full");
      return 0;
    end
    ev_from[pair][n] = $realtime;
    ev_to[pair][n] = NEVER_NS;
    ev_count[pair] = n + 1;
    port_event_at[port] = $realtime;
    port_event_at[port ^ 1] = $realtime;
    return n;
  endfunction

  function automatic void event_close(int port, int n, real settle);
    ev_to[port / 2][n] = $realtime + settle;
  endfunction

  // A packet can be lost if its first slot was taken before an event had
  // settled and its last slot (or the packet's end so far) not long before
  // the event started.
  function automatic bit loss_ok(int pair, real first, real last);
    for (int e = 0; e < ev_count[pair]; e++)
      if (last > ev_from[pair][e] - LOSS_HORIZON_NS && first < ev_to[pair][e])
        return 1;
    return 0;
  endfunction

  // Source records

  real uc_taken[PORTS][VCS][PKT_MAX];
  real uc_ended[PORTS][VCS][PKT_MAX];
  byte uc_len[PORTS][VCS][PKT_MAX];
  int uc_count[PORTS][VCS];
  int uc_done[PORTS][VCS];
  int uc_base[PORTS][VCS];

  real mc_taken[VCS][MC_MAX];
  real mc_ended[VCS][MC_MAX];
  byte mc_len[VCS][MC_MAX];
  logic [7:0] mc_masks[VCS][MC_MAX];
  int mc_count[VCS];
  int mc_done[VCS];
  int mc_base[VCS];

  // Sink state, per receiving port and VC

  bit sb_open[PORTS][VCS];
  bit sb_open_mc[PORTS][VCS];
  int sb_open_pkt[PORTS][VCS];
  int sb_open_len[PORTS][VCS];
  int sb_open_idx[PORTS][VCS];
  int sb_last_uc[PORTS][VCS];
  int sb_last_mc[PORTS][VCS];
  // first packet numbers of the far source and of multicast after the last
  // core reset, taken as it ends
  int sb_reset_uc[PORTS][VCS];
  int sb_reset_mc[PORTS][VCS];
  longint sb_slots[PORTS][VCS];
  longint sb_packets[PORTS][VCS];
  longint sb_mc_packets[PORTS][VCS];
  longint sb_aborts[PORTS][VCS];
  real sb_last_time[PORTS];

  // credits: granted includes the initial grant
  longint cr_granted[PORTS][VCS];
  longint cr_delivered[PORTS][VCS];

  function automatic void sb_reset_port(int dst);
    int src;
    src = far_port(dst);
    for (int v = 0; v < VCS; v++) begin
      sb_open[dst][v] = 0;
      sb_last_uc[dst][v] = uc_base[src][v] - 1;
      sb_last_mc[dst][v] = mc_base[v] - 1;
      cr_granted[dst][v] = 0;
      cr_delivered[dst][v] = 0;
    end
  endfunction

  // Missing packets between two numbers must each have a link event to
  // excuse them.
  function automatic string sb_check_gap(int dst, int vc, bit is_mc, int from_pkt, int to_pkt);
    int src;
    src = far_port(dst);
    for (int k = from_pkt; k < to_pkt; k++) begin
      if (is_mc) begin
        if (mc_masks[vc][k % MC_MAX][src] && !loss_ok(dst / 2, mc_taken[vc][k % MC_MAX], mc_ended[vc][k % MC_MAX]))
          return $sformatf("multicast packet %0d on VC %0d (taken at %0.1f ns) never delivered to port %0d",
                           k, vc, mc_taken[vc][k % MC_MAX], dst);
      end else begin
        if (!loss_ok(dst / 2, uc_taken[src][vc][k % PKT_MAX], uc_ended[src][vc][k % PKT_MAX]))
          return $sformatf("packet %0d of port %0d on VC %0d (taken at %0.1f ns) never delivered to port %0d",
                           k, src, vc, uc_taken[src][vc][k % PKT_MAX], dst);
      end
    end
    return "";
  endfunction

  function automatic string sb_slot(int dst, int vc, bit last, logic [127:0] s);
    logic [3:0] kind;
    bit is_mc;
    int src;
    int pkt;
    int idx;
    int len;
    int last_seen;
    int sent;
    logic [7:0] mask;
    string gap;
    if (!slot_intact(s))
      return $sformatf("port %0d VC %0d: corrupted slot %h", dst, vc, s);
    kind = slot_kind(s);
    if (kind != K_UNICAST && kind != K_MCAST)
      return $sformatf("port %0d VC %0d: slot of unknown kind %h", dst, vc, s);
    is_mc = kind == K_MCAST;
    src = far_port(dst);
    pkt = slot_pkt(s);
    idx = slot_idx(s);
    len = slot_len(s);
    if (slot_vc(s) != vc)
      return $sformatf("port %0d: slot sent on VC %0d delivered on VC %0d", dst, slot_vc(s), vc);
    if (!is_mc && slot_src(s) != src)
      return $sformatf("port %0d VC %0d: slot from port %0d, expected only port %0d", dst, vc, slot_src(s), src);
    mask = slot_mask(s);
    if (is_mc && !mask[src])
      return $sformatf("port %0d VC %0d: multicast packet %0d with mask %h came over port %0d",
                       dst, vc, pkt, slot_mask(s), src);

    if (sb_open[dst][vc]) begin
      if (is_mc != sb_open_mc[dst][vc] || pkt != sb_open_pkt[dst][vc] || idx != sb_open_idx[dst][vc])
        return $sformatf("port %0d VC %0d: expected slot %0d of %s packet %0d, got slot %0d of %s packet %0d",
                         dst, vc, sb_open_idx[dst][vc], sb_open_mc[dst][vc] ? "multicast" : "unicast",
                         sb_open_pkt[dst][vc], idx, is_mc ? "multicast" : "unicast", pkt);
    end else begin
      if (idx != 0)
        return $sformatf("port %0d VC %0d: %s packet %0d starts at slot %0d",
                         dst, vc, is_mc ? "multicast" : "unicast", pkt, idx);
      last_seen = is_mc ? sb_last_mc[dst][vc] : sb_last_uc[dst][vc];
      sent = is_mc ? mc_count[vc] : uc_count[src][vc];
      // the core reset clears every port, so nothing taken before it can arrive
      if (pkt < (is_mc ? sb_reset_mc[dst][vc] : sb_reset_uc[dst][vc]))
        return $sformatf("port %0d VC %0d: %s packet %0d was taken before the last core reset",
                         dst, vc, is_mc ? "multicast" : "unicast", pkt);
      if (pkt <= last_seen)
        return $sformatf("port %0d VC %0d: %s packet %0d after packet %0d (duplicate or reordered)",
                         dst, vc, is_mc ? "multicast" : "unicast", pkt, last_seen);
      if (pkt >= sent)
        return $sformatf("port %0d VC %0d: %s packet %0d was never sent", dst, vc,
                         is_mc ? "multicast" : "unicast", pkt);
      if (len != (is_mc ? int'(mc_len[vc][pkt % MC_MAX]) : int'(uc_len[src][vc][pkt % PKT_MAX])))
        return $sformatf("port %0d VC %0d: packet %0d has the wrong length", dst, vc, pkt);
      gap = sb_check_gap(dst, vc, is_mc, last_seen + 1, pkt);
      if (gap != "")
        return gap;
      sb_open[dst][vc] = 1;
      sb_open_mc[dst][vc] = is_mc;
      sb_open_pkt[dst][vc] = pkt;
      sb_open_len[dst][vc] = len;
      sb_open_idx[dst][vc] = 0;
      if (is_mc)
        sb_last_mc[dst][vc] = pkt;
      else
        sb_last_uc[dst][vc] = pkt;
    end

    if (last != (idx == len - 1))
      return $sformatf("port %0d VC %0d: slot %0d of %0d of packet %0d has last = %0d",
                       dst, vc, idx, len, pkt, last);
    sb_open_idx[dst][vc] = idx + 1;
    sb_slots[dst][vc]++;
    if (last) begin
      sb_open[dst][vc] = 0;
      sb_packets[dst][vc]++;
      if (is_mc)
        sb_mc_packets[dst][vc]++;
    end
    return "";
  endfunction

  function automatic string sb_abort(int dst, int vc);
    int pkt;
    real taken;
    real ended;
    if (!sb_open[dst][vc])
      return $sformatf("port %0d: xbe_abort[%0d] with no partly delivered packet", dst, vc);
    pkt = sb_open_pkt[dst][vc];
    taken = sb_open_mc[dst][vc] ? mc_taken[vc][pkt % MC_MAX] : uc_taken[far_port(dst)][vc][pkt % PKT_MAX];
    ended = sb_open_mc[dst][vc] ? mc_ended[vc][pkt % MC_MAX] : uc_ended[far_port(dst)][vc][pkt % PKT_MAX];
    sb_open[dst][vc] = 0;
    sb_aborts[dst][vc]++;
    if (!loss_ok(dst / 2, taken, ended))
      return $sformatf("port %0d: xbe_abort[%0d] of packet %0d with no link reset", dst, vc, pkt);
    return "";
  endfunction

  // End of run: nothing left open, nothing missing without an excuse
  function automatic string sb_final(int dst);
    int src;
    string gap;
    src = far_port(dst);
    for (int v = 0; v < VCS; v++) begin
      if (sb_open[dst][v])
        return $sformatf("port %0d VC %0d: packet %0d left partly delivered without xbe_abort",
                         dst, v, sb_open_pkt[dst][v]);
      gap = sb_check_gap(dst, v, 0, sb_last_uc[dst][v] + 1, uc_done[src][v]);
      if (gap != "")
        return gap;
      gap = sb_check_gap(dst, v, 1, sb_last_mc[dst][v] + 1, mc_done[v]);
      if (gap != "")
        return gap;
    end
    return "";
  endfunction

  function automatic void records_reset();
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < VCS; v++) begin
        uc_count[p][v] = 0;
        uc_done[p][v] = 0;
        uc_base[p][v] = 0;
        sb_slots[p][v] = 0;
        sb_packets[p][v] = 0;
        sb_mc_packets[p][v] = 0;
        sb_aborts[p][v] = 0;
        sb_reset_uc[p][v] = 0;
        sb_reset_mc[p][v] = 0;
      end
    for (int v = 0; v < VCS; v++) begin
      mc_count[v] = 0;
      mc_done[v] = 0;
      mc_base[v] = 0;
    end
    for (int q = 0; q < PORTS / 2; q++)
      ev_count[q] = 0;
    for (int p = 0; p < PORTS; p++) begin
      sb_reset_port(p);
      port_event_at[p] = -NEVER_NS;
      sb_last_time[p] = 0.0;
    end
  endfunction

  // Link model results, per direction (index: sending port)

  longint lm_flits_sent[PORTS];
  longint lm_data_new[PORTS];
  longint lm_session_new[PORTS];
  longint lm_session_max[PORTS];
  longint lm_replayed[PORTS];
  longint lm_gobacks[PORTS];
  longint lm_goback_in_replay[PORTS];
  longint lm_naks[PORTS];
  longint lm_inits[PORTS];
  longint lm_sessions[PORTS];
  longint lm_truncated[PORTS];
  longint lm_bad_delivered[PORTS];
  longint lm_cut_delivered[PORTS];
  longint lm_reserved_delivered[PORTS];
  longint lm_forged[PORTS];
  longint lm_flooded[PORTS];
  // late duplicates that arrived while the far end sent a header, and the
  // start of each port's last flit
  longint lm_late_busy[PORTS];
  real lm_header_at[PORTS];
  longint lm_good_data_rx[PORTS];
  longint lm_dropped[PORTS];
  longint lm_corrupted[PORTS];
  longint lm_timeouts_seen[PORTS];
  int lm_next_seq[PORTS];
  real lm_session_from[PORTS];
  real lm_echo_at[PORTS];
  // when each sequence number of a port's current link was first
  // acknowledged to it
  real lm_acked_at[PORTS][256];
  real lm_nak_at[PORTS];
  // a replay this soon after a NAK reached the port may be the NAK's
  localparam real NAK_REPLAY_NS = 400.0;
  int lm_ack_seen[PORTS];

  // idle-link checks: header updates come promptly and keepalives no sooner
  // than KEEPALIVE
  bit lm_check_idle[PORTS];
  real lm_credit_due_at[PORTS];
  localparam real UPDATE_NS = 250.0;
  // Data flits that reached a port and wait for a header that it started
  // after them, oldest first. A header that starts within ANSWER_NS of a
  // flit's last word can't have been built after it, and one that starts
  // within LATE_ANSWER_NS may still have been built before the port judged
  // it. The port judges a flit about 7 ns after its last word and starts a
  // header about 6 ns after building it.
  localparam int DUE_MAX = 64;
  localparam real ANSWER_NS = 10.0;
  localparam real LATE_ANSWER_NS = 15.0;
  real lm_due_time[PORTS][DUE_MAX];
  int lm_due_seq[PORTS][DUE_MAX];
  int lm_due_head[PORTS];
  int lm_due_count[PORTS];
  logic [3:0] lm_epoch[PORTS];
  bit lm_epoch_known[PORTS];
  bit lm_up[PORTS];
  // steady window at the receiving end, data flits only
  longint lm_win_count[PORTS];
  real lm_win_first[PORTS];
  real lm_win_last[PORTS];

  // Holds in the channel from port d. The next flit that carries a NAK, or
  // with lm_hold_epoch[d] set the next init flit of that epoch, waits at the
  // head of the channel until port d^1 is at word lm_hold_word[d] of the flit
  // it sends, for a flit time at most (-1: no hold). lm_held[d] counts the
  // holds, and lm_held_word[d] is the word of the last release, or -1 where
  // the hold ran out.
  int     lm_hold_word[PORTS] = '{default: -1};
  int     lm_hold_epoch[PORTS] = '{default: -1};
  longint lm_held[PORTS] = '{default: 0};
  int     lm_held_word[PORTS] = '{default: -1};
  // NAKs whose restart the link model saw, and links started without an init
  // flit, per sending port
  longint lm_nak_restarts[PORTS] = '{default: 0};
  longint lm_direct_links[PORTS] = '{default: 0};
  // While lm_up_watch is set, the next data or control flit of port d
  // clears it and leaves its header and start time here.
  bit lm_up_watch[PORTS] = '{default: 0};
  logic [127:0] lm_up_header[PORTS];
  real lm_up_header_at[PORTS] = '{default: NEVER_NS};

  // Good flits from port d as they reach port d^1, the last RX_LOG of them:
  // when d sent word 0, when the last word arrived, and the header
  localparam int RX_LOG = 256;
  real lm_rx_sent[PORTS][RX_LOG];
  real lm_rx_at[PORTS][RX_LOG];
  logic [127:0] lm_rx_header[PORTS][RX_LOG];
  longint lm_rx_count[PORTS];

  function automatic void lm_reset_stats();
    for (int d = 0; d < PORTS; d++) begin
      lm_flits_sent[d] = 0;
      lm_data_new[d] = 0;
      lm_session_new[d] = 0;
      lm_session_max[d] = 0;
      lm_replayed[d] = 0;
      lm_gobacks[d] = 0;
      lm_goback_in_replay[d] = 0;
      lm_naks[d] = 0;
      lm_inits[d] = 0;
      lm_sessions[d] = 0;
      lm_truncated[d] = 0;
      lm_bad_delivered[d] = 0;
      lm_cut_delivered[d] = 0;
      lm_reserved_delivered[d] = 0;
      lm_forged[d] = 0;
      lm_flooded[d] = 0;
      lm_late_busy[d] = 0;
      lm_header_at[d] = -NEVER_NS;
      lm_good_data_rx[d] = 0;
      lm_dropped[d] = 0;
      lm_corrupted[d] = 0;
      lm_timeouts_seen[d] = 0;
      lm_win_count[d] = 0;
      lm_next_seq[d] = 0;
      lm_session_from[d] = 0.0;
      lm_echo_at[d] = -NEVER_NS;
      lm_ack_seen[d] = 255;
      lm_nak_at[d] = -NEVER_NS;
      for (int q = 0; q < 256; q++)
        lm_acked_at[d][q] = NEVER_NS;
      lm_epoch[d] = 4'h0;
      lm_epoch_known[d] = 0;
      lm_up[d] = 0;
      lm_win_first[d] = 0.0;
      lm_win_last[d] = 0.0;
      lm_rx_count[d] = 0;
    end
  endfunction

endpackage
