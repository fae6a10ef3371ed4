// Crossbar side of one port: ingress packet source and egress sink with credits
module ltl_tb_xbar #(
  parameter int P = 0
) (
  input  logic         clk,
  output logic         xbi_valid,
  output logic [1:0]   xbi_vc,
  output logic         xbi_last,
  output logic [127:0] xbi_slot,
  input  logic [3:0]   xbi_ready,
  input  logic         xbe_valid,
  input  logic [1:0]   xbe_vc,
  input  logic         xbe_last,
  input  logic [127:0] xbe_slot,
  input  logic [3:0]   xbe_abort,
  output logic [3:0]   xbe_credit
);
  import ltl_tb_pkg::*;

  localparam int RS_IN = RS_SOURCE + P;
  localparam int RS_OUT = RS_SINK + P;

  // Inputs of the design are computed at the rising edge and applied at the
  // falling one, so that no zero-delay clock path in the design can take them
  // at the edge where they were computed.
  logic         xbi_valid_d = 1'b0;
  logic [1:0]   xbi_vc_d = 2'd0;
  logic         xbi_last_d = 1'b0;
  logic [127:0] xbi_slot_d = '0;
  logic [3:0]   xbe_credit_d = 4'b0;

  always @(negedge clk) begin
    xbi_valid = xbi_valid_d;
    xbi_vc = xbi_vc_d;
    xbi_last = xbi_last_d;
    xbi_slot = xbi_slot_d;
    xbe_credit = xbe_credit_d;
  end

  // Source

  bit active [VCS];
  int pkt [VCS];
  int len [VCS];
  int idx [VCS];

  task automatic source_clear();
    for (int v = 0; v < VCS; v++) begin
      active[v] = 0;
      uc_base[P][v] = uc_count[P][v];
      uc_done[P][v] = uc_count[P][v];
    end
  endtask

  always @(posedge clk) begin
    int v;
    int ready_count;
    int pick;
    bit offer;
    bit any;

    // slot taken in the cycle that ends now
    if (core_reset_settled(cyc) && xbi_ready != 4'b0)
      fail($sformatf("port %0d xbi_ready %b in core reset", P, xbi_ready));
    if (!core_reset_in(cyc) && xbi_valid && xbi_ready[xbi_vc]) begin
      v = int'(xbi_vc);
      if (!active[v])
        fail($sformatf("port %0d source state lost on VC %0d", P, v));
      if (idx[v] == 0)
        uc_taken[P][v][pkt[v] % PKT_MAX] = $realtime;
      uc_ended[P][v][pkt[v] % PKT_MAX] = $realtime;
      idx[v]++;
      if (idx[v] == len[v]) begin
        active[v] = 0;
        uc_done[P][v] = pkt[v] + 1;
      end
    end

    if (cyc + 1 == reset_from)
      source_clear();

    // new packets
    for (int w = 0; w < VCS; w++)
      if (!active[w] && src_on[P] && !src_finish[P] && src_vcs[P][w] && src_budget[P] != 0) begin
        if (src_budget[P] > 0)
          src_budget[P]--;
        if (uc_count[P][w] - uc_base[P][w] >= PKT_MAX)
          fail($sformatf("port %0d VC %0d packet record full", P, w));
        active[w] = 1;
        pkt[w] = uc_count[P][w];
        len[w] = urange(RS_IN, 1, src_len_max);
        idx[w] = 0;
        uc_len[P][w][pkt[w] % PKT_MAX] = byte'(len[w]);
        uc_count[P][w]++;
      end

    // offer a slot, on a VC that was ready if there is one
    any = 0;
    ready_count = 0;
    for (int w = 0; w < VCS; w++)
      if (active[w]) begin
        any = 1;
        if (xbi_ready[w])
          ready_count++;
      end
    offer = any && chance(RS_IN, src_rate[P]);
    pick = 0;
    if (offer) begin
      if (ready_count > 0) begin
        pick = urange(RS_IN, 0, ready_count - 1);
        for (int w = 0; w < VCS; w++)
          if (active[w] && xbi_ready[w]) begin
            if (pick == 0)
              v = w;
            pick--;
          end
      end else begin
        pick = urange(RS_IN, 0, VCS - 1);
        v = -1;
        for (int k = 0; k < VCS; k++)
          if (v < 0 && active[(pick + k) % VCS])
            v = (pick + k) % VCS;
      end
      xbi_valid_d <= 1'b1;
      xbi_vc_d <= 2'(v);
      xbi_last_d <= idx[v] == len[v] - 1;
      xbi_slot_d <= slot_make(K_UNICAST, P, v, len[v], idx[v], pkt[v], 20'(rnd(RS_IN)));
    end else begin
      xbi_valid_d <= 1'b0;
      xbi_vc_d <= 2'(urange(RS_IN, 0, 3));
      xbi_last_d <= 1'b0;
      xbi_slot_d <= '0;
    end
  end

  // Sink and credits

  localparam int RQ = 256;
  longint due [VCS][RQ];
  int rq_head [VCS];
  int rq_count [VCS];
  int grant_left [VCS];

  task automatic sink_clear();
    sb_reset_port(P);
    for (int v = 0; v < VCS; v++) begin
      rq_head[v] = 0;
      rq_count[v] = 0;
      grant_left[v] = 0;
    end
  endtask

  always @(posedge clk) begin
    int v;
    string msg;
    logic [3:0] credit;
    int release_vc;

    if (core_reset_settled(cyc) && (xbe_valid || xbe_abort != 4'b0))
      fail($sformatf("port %0d egress active in core reset", P));
    if (!core_reset_in(cyc)) begin
      for (int w = 0; w < VCS; w++)
        if (xbe_abort[w]) begin
          msg = sb_abort(P, w);
          if (msg != "")
            fail(msg);
        end
      if (xbe_valid) begin
        v = int'(xbe_vc);
        // a credit given in the same cycle cannot have paid for this slot
        if (cr_granted[P][v] - longint'(xbe_credit[v]) - cr_delivered[P][v] <= 0)
          fail($sformatf("port %0d delivered a slot on VC %0d without a credit", P, v));
        cr_delivered[P][v]++;
        sb_last_time[P] = $realtime;
        msg = sb_slot(P, v, xbe_last, xbe_slot);
        if (msg != "")
          fail(msg);
        if (rq_count[v] == RQ)
          fail($sformatf("port %0d credit return queue full on VC %0d", P, v));
        else begin
          due[v][(rq_head[v] + rq_count[v]) % RQ] = cyc + longint'(urange(RS_OUT, 1, sink_delay_max));
          rq_count[v]++;
        end
      end
    end

    if (cyc + 1 == reset_from)
      sink_clear();
    if (cyc + 1 == reset_to)
      for (int w = 0; w < VCS; w++) begin
        grant_left[w] = sink_buffer[P];
        sb_reset_uc[P][w] = uc_base[far_port(P)][w];
        sb_reset_mc[P][w] = mc_base[w];
      end

    // one held credit returned at once when the link model asks for it
    release_vc = -1;
    if (lm_credit_release[P]) begin
      lm_credit_release[P] = 0;
      for (int w = VCS - 1; w >= 0; w--)
        if (rq_count[w] > 0)
          release_vc = w;
    end

    credit = 4'b0;
    if (!core_reset_in(cyc + 1))
      for (int w = 0; w < VCS; w++) begin
        if (grant_left[w] > 0) begin
          credit[w] = 1'b1;
          grant_left[w]--;
        end else if (rq_count[w] > 0 && ((!sink_hold[P] && due[w][rq_head[w]] <= cyc) || w == release_vc)) begin
          credit[w] = 1'b1;
          rq_head[w] = (rq_head[w] + 1) % RQ;
          rq_count[w]--;
        end
        if (credit[w]) begin
          cr_granted[P][w]++;
          if (lm_check_idle[P] && lm_credit_due_at[P] >= NEVER_NS)
            lm_credit_due_at[P] = $realtime;
        end
      end
    xbe_credit_d <= credit;
  end

  initial begin
    xbi_valid = 1'b0;
    xbi_vc = 2'd0;
    xbi_last = 1'b0;
    xbi_slot = '0;
    xbe_credit = 4'b0;
    for (int v = 0; v < VCS; v++) begin
      active[v] = 0;
      rq_head[v] = 0;
      rq_count[v] = 0;
      grant_left[v] = 0;
    end
  end

endmodule
