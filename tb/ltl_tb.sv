// Top-level testbench of ltl_top
module ltl_tb;
  import ltl_tb_pkg::*;

  localparam real TX_NOMINAL = 1.2047;
  localparam int R_CTRL = 0;
  localparam int R_TIMEOUT = 1;
  localparam int R_LIMIT = 2;
  localparam int R_KEEPALIVE = 3;
  localparam int R_STATUS = 4;
  localparam int R_CRC = 5;
  localparam int R_REPLAYS = 6;
  localparam int R_RESETS = 7;
  localparam int R_SEQ = 8;
  localparam int TOP = 8;

  // tx_clk offsets in ppm, one for each port
  localparam int PPM [8] = '{-180, 120, -60, 200, -200, 40, 150, -110};

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_clk [8];
  logic rx_clk [8];
  logic tx_rst_n [8];
  logic rx_rst_n [8];

  logic         xbi_valid [8];
  logic [1:0]   xbi_vc [8];
  logic         xbi_last [8];
  logic [127:0] xbi_slot [8];
  logic [3:0]   xbi_ready [8];
  logic         xbe_valid [8];
  logic [1:0]   xbe_vc [8];
  logic         xbe_last [8];
  logic [127:0] xbe_slot [8];
  logic [3:0]   xbe_abort [8];
  logic [3:0]   xbe_credit [8];
  logic         ptx_valid [8];
  logic         ptx_sof [8];
  logic [127:0] ptx_data [8];
  logic         prx_valid [8];
  logic         prx_sof [8];
  logic [127:0] prx_data [8];

  logic         mci_valid;
  logic [7:0]   mci_mask;
  logic [1:0]   mci_vc;
  logic         mci_last;
  logic [127:0] mci_slot;
  logic         mci_ready;
  logic         mgi_valid = 1'b0;
  logic [127:0] mgi_slot = '0;
  logic         mgi_ready;
  logic         mgo_valid;
  logic [127:0] mgo_slot;
  logic         mgo_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [51:0]  scan_in = '0;
  logic [51:0]  scan_out;

  string test_name = "workload";
  int unsigned seed = 1;
  real watchdog_ns = 20000.0;

  // Clocks
  //
  // Edges are placed from an exact running time, so each clock keeps its
  // period to the ppm although the simulator rounds every delay to 1 ps.

  initial begin
    real next;
    #0.001;
    next = real'(urange(RS_CLOCK, 0, 999)) * core_period / 1000.0 + 0.001;
    forever begin
      #(next - $realtime);
      core_clk = ~core_clk;
      next += core_period / 2.0;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_clock
    initial begin
      real next;
      tx_clk[p] = 1'b0;
      tx_period[p] = TX_NOMINAL * (1.0 + real'(PPM[p]) * 1.0e-6);
      #0.001;
      next = real'(urange(RS_CLOCK + 1 + p, 0, 999)) * tx_period[p] / 1000.0 + 0.001;
      forever begin
        #(next - $realtime);
        tx_clk[p] = ~tx_clk[p];
        next += tx_period[p] / 2.0;
      end
    end
    // CDR: the receive clock is the far end's transmit clock
    assign rx_clk[p] = tx_clk[p ^ 1];
  end

  // Resets
  //
  // core_rst_n follows the schedule in the package. A tx or rx reset is
  // requested with a length in its own cycles and, optionally, the word of a
  // flit at which it starts.

  // Every input of the design is computed at a rising edge and applied at the
  // falling edge that follows, so that no zero-delay clock path in the design
  // (a clock gate, a buffered tree in a netlist) can take it early.
  logic core_rst_n_d = 1'b0;
  logic mgo_ready_d = 1'b1;
  logic mgi_valid_d = 1'b0;
  logic [127:0] mgi_slot_d = '0;
  logic tx_rst_n_d [8] = '{default: 1'b0};
  logic rx_rst_n_d [8] = '{default: 1'b0};

  always @(negedge core_clk) begin
    core_rst_n = core_rst_n_d;
    mgo_ready = mgo_ready_d;
    mgi_valid = mgi_valid_d;
    mgi_slot = mgi_slot_d;
  end

  always @(posedge core_clk) begin
    cyc <= cyc + 1;
    core_rst_n_d <= !core_reset_in(cyc + 1);
  end

  // every tx and rx reset is held from time 0 until the test sets its length
  int  tx_req_len [8] = '{default: 0};
  int  tx_req_phase [8] = '{default: -1};
  bit  tx_hold [8] = '{default: 0};
  int  tx_left [8] = '{default: 100000};
  int  tx_word [8] = '{default: 0};
  real tx_started_at [8] = '{default: 0.0};
  real tx_released_at [8] = '{default: 0.0};
  int  rx_req_len [8] = '{default: 0};
  int  rx_req_phase [8] = '{default: -1};
  int  rx_left [8] = '{default: 100000};
  int  rx_word [8] = '{default: 0};
  real rx_started_at [8] = '{default: 0.0};
  real rx_released_at [8] = '{default: 0.0};

  for (genvar p = 0; p < 8; p++) begin : g_reset
    initial begin
      tx_rst_n[p] = 1'b0;
      rx_rst_n[p] = 1'b0;
    end

    always @(negedge tx_clk[p])
      tx_rst_n[p] = tx_rst_n_d[p];

    always @(negedge rx_clk[p])
      rx_rst_n[p] = rx_rst_n_d[p];

    always @(posedge tx_clk[p]) begin
      tx_word[p] = ptx_valid[p] ? (ptx_sof[p] ? 1 : tx_word[p] + 1) : 0;
      if (tx_left[p] > 0) begin
        tx_left[p]--;
        if (tx_left[p] == 0 && !tx_hold[p]) begin
          tx_rst_n_d[p] <= 1'b1;
          tx_released_at[p] = $realtime;
        end
      end else if (tx_hold[p]) begin
        tx_rst_n_d[p] <= 1'b0;
      end else if (!tx_rst_n[p]) begin
        tx_rst_n_d[p] <= 1'b1;
        tx_released_at[p] = $realtime;
      end else if (tx_req_len[p] > 0 && (tx_req_phase[p] < 0 || tx_word[p] == tx_req_phase[p])) begin
        tx_rst_n_d[p] <= 1'b0;
        tx_left[p] = tx_req_len[p];
        tx_req_len[p] = 0;
        tx_started_at[p] = $realtime;
      end
    end

    always @(posedge rx_clk[p]) begin
      rx_word[p] = prx_valid[p] ? (prx_sof[p] ? 1 : rx_word[p] + 1) : 0;
      if (rx_left[p] > 0) begin
        rx_left[p]--;
        if (rx_left[p] == 0) begin
          rx_rst_n_d[p] <= 1'b1;
          rx_released_at[p] = $realtime;
        end
      end else if (rx_req_len[p] > 0 && (rx_req_phase[p] < 0 || rx_word[p] == rx_req_phase[p])) begin
        rx_rst_n_d[p] <= 1'b0;
        rx_left[p] = rx_req_len[p];
        rx_req_len[p] = 0;
        rx_started_at[p] = $realtime;
      end
    end
  end

  // Design

  ltl_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .p0_tx_clk      (tx_clk[0]),
    .p0_tx_rst_n    (tx_rst_n[0]),
    .p0_rx_clk      (rx_clk[0]),
    .p0_rx_rst_n    (rx_rst_n[0]),
    .p0_xbi_valid   (xbi_valid[0]),
    .p0_xbi_vc      (xbi_vc[0]),
    .p0_xbi_last    (xbi_last[0]),
    .p0_xbi_slot    (xbi_slot[0]),
    .p0_xbi_ready   (xbi_ready[0]),
    .p0_ptx_valid   (ptx_valid[0]),
    .p0_ptx_sof     (ptx_sof[0]),
    .p0_ptx_data    (ptx_data[0]),
    .p0_prx_valid   (prx_valid[0]),
    .p0_prx_sof     (prx_sof[0]),
    .p0_prx_data    (prx_data[0]),
    .p0_xbe_valid   (xbe_valid[0]),
    .p0_xbe_vc      (xbe_vc[0]),
    .p0_xbe_last    (xbe_last[0]),
    .p0_xbe_slot    (xbe_slot[0]),
    .p0_xbe_abort   (xbe_abort[0]),
    .p0_xbe_credit  (xbe_credit[0]),
    .p1_tx_clk      (tx_clk[1]),
    .p1_tx_rst_n    (tx_rst_n[1]),
    .p1_rx_clk      (rx_clk[1]),
    .p1_rx_rst_n    (rx_rst_n[1]),
    .p1_xbi_valid   (xbi_valid[1]),
    .p1_xbi_vc      (xbi_vc[1]),
    .p1_xbi_last    (xbi_last[1]),
    .p1_xbi_slot    (xbi_slot[1]),
    .p1_xbi_ready   (xbi_ready[1]),
    .p1_ptx_valid   (ptx_valid[1]),
    .p1_ptx_sof     (ptx_sof[1]),
    .p1_ptx_data    (ptx_data[1]),
    .p1_prx_valid   (prx_valid[1]),
    .p1_prx_sof     (prx_sof[1]),
    .p1_prx_data    (prx_data[1]),
    .p1_xbe_valid   (xbe_valid[1]),
    .p1_xbe_vc      (xbe_vc[1]),
    .p1_xbe_last    (xbe_last[1]),
    .p1_xbe_slot    (xbe_slot[1]),
    .p1_xbe_abort   (xbe_abort[1]),
    .p1_xbe_credit  (xbe_credit[1]),
    .p2_tx_clk      (tx_clk[2]),
    .p2_tx_rst_n    (tx_rst_n[2]),
    .p2_rx_clk      (rx_clk[2]),
    .p2_rx_rst_n    (rx_rst_n[2]),
    .p2_xbi_valid   (xbi_valid[2]),
    .p2_xbi_vc      (xbi_vc[2]),
    .p2_xbi_last    (xbi_last[2]),
    .p2_xbi_slot    (xbi_slot[2]),
    .p2_xbi_ready   (xbi_ready[2]),
    .p2_ptx_valid   (ptx_valid[2]),
    .p2_ptx_sof     (ptx_sof[2]),
    .p2_ptx_data    (ptx_data[2]),
    .p2_prx_valid   (prx_valid[2]),
    .p2_prx_sof     (prx_sof[2]),
    .p2_prx_data    (prx_data[2]),
    .p2_xbe_valid   (xbe_valid[2]),
    .p2_xbe_vc      (xbe_vc[2]),
    .p2_xbe_last    (xbe_last[2]),
    .p2_xbe_slot    (xbe_slot[2]),
    .p2_xbe_abort   (xbe_abort[2]),
    .p2_xbe_credit  (xbe_credit[2]),
    .p3_tx_clk      (tx_clk[3]),
    .p3_tx_rst_n    (tx_rst_n[3]),
    .p3_rx_clk      (rx_clk[3]),
    .p3_rx_rst_n    (rx_rst_n[3]),
    .p3_xbi_valid   (xbi_valid[3]),
    .p3_xbi_vc      (xbi_vc[3]),
    .p3_xbi_last    (xbi_last[3]),
    .p3_xbi_slot    (xbi_slot[3]),
    .p3_xbi_ready   (xbi_ready[3]),
    .p3_ptx_valid   (ptx_valid[3]),
    .p3_ptx_sof     (ptx_sof[3]),
    .p3_ptx_data    (ptx_data[3]),
    .p3_prx_valid   (prx_valid[3]),
    .p3_prx_sof     (prx_sof[3]),
    .p3_prx_data    (prx_data[3]),
    .p3_xbe_valid   (xbe_valid[3]),
    .p3_xbe_vc      (xbe_vc[3]),
    .p3_xbe_last    (xbe_last[3]),
    .p3_xbe_slot    (xbe_slot[3]),
    .p3_xbe_abort   (xbe_abort[3]),
    .p3_xbe_credit  (xbe_credit[3]),
    .p4_tx_clk      (tx_clk[4]),
    .p4_tx_rst_n    (tx_rst_n[4]),
    .p4_rx_clk      (rx_clk[4]),
    .p4_rx_rst_n    (rx_rst_n[4]),
    .p4_xbi_valid   (xbi_valid[4]),
    .p4_xbi_vc      (xbi_vc[4]),
    .p4_xbi_last    (xbi_last[4]),
    .p4_xbi_slot    (xbi_slot[4]),
    .p4_xbi_ready   (xbi_ready[4]),
    .p4_ptx_valid   (ptx_valid[4]),
    .p4_ptx_sof     (ptx_sof[4]),
    .p4_ptx_data    (ptx_data[4]),
    .p4_prx_valid   (prx_valid[4]),
    .p4_prx_sof     (prx_sof[4]),
    .p4_prx_data    (prx_data[4]),
    .p4_xbe_valid   (xbe_valid[4]),
    .p4_xbe_vc      (xbe_vc[4]),
    .p4_xbe_last    (xbe_last[4]),
    .p4_xbe_slot    (xbe_slot[4]),
    .p4_xbe_abort   (xbe_abort[4]),
    .p4_xbe_credit  (xbe_credit[4]),
    .p5_tx_clk      (tx_clk[5]),
    .p5_tx_rst_n    (tx_rst_n[5]),
    .p5_rx_clk      (rx_clk[5]),
    .p5_rx_rst_n    (rx_rst_n[5]),
    .p5_xbi_valid   (xbi_valid[5]),
    .p5_xbi_vc      (xbi_vc[5]),
    .p5_xbi_last    (xbi_last[5]),
    .p5_xbi_slot    (xbi_slot[5]),
    .p5_xbi_ready   (xbi_ready[5]),
    .p5_ptx_valid   (ptx_valid[5]),
    .p5_ptx_sof     (ptx_sof[5]),
    .p5_ptx_data    (ptx_data[5]),
    .p5_prx_valid   (prx_valid[5]),
    .p5_prx_sof     (prx_sof[5]),
    .p5_prx_data    (prx_data[5]),
    .p5_xbe_valid   (xbe_valid[5]),
    .p5_xbe_vc      (xbe_vc[5]),
    .p5_xbe_last    (xbe_last[5]),
    .p5_xbe_slot    (xbe_slot[5]),
    .p5_xbe_abort   (xbe_abort[5]),
    .p5_xbe_credit  (xbe_credit[5]),
    .p6_tx_clk      (tx_clk[6]),
    .p6_tx_rst_n    (tx_rst_n[6]),
    .p6_rx_clk      (rx_clk[6]),
    .p6_rx_rst_n    (rx_rst_n[6]),
    .p6_xbi_valid   (xbi_valid[6]),
    .p6_xbi_vc      (xbi_vc[6]),
    .p6_xbi_last    (xbi_last[6]),
    .p6_xbi_slot    (xbi_slot[6]),
    .p6_xbi_ready   (xbi_ready[6]),
    .p6_ptx_valid   (ptx_valid[6]),
    .p6_ptx_sof     (ptx_sof[6]),
    .p6_ptx_data    (ptx_data[6]),
    .p6_prx_valid   (prx_valid[6]),
    .p6_prx_sof     (prx_sof[6]),
    .p6_prx_data    (prx_data[6]),
    .p6_xbe_valid   (xbe_valid[6]),
    .p6_xbe_vc      (xbe_vc[6]),
    .p6_xbe_last    (xbe_last[6]),
    .p6_xbe_slot    (xbe_slot[6]),
    .p6_xbe_abort   (xbe_abort[6]),
    .p6_xbe_credit  (xbe_credit[6]),
    .p7_tx_clk      (tx_clk[7]),
    .p7_tx_rst_n    (tx_rst_n[7]),
    .p7_rx_clk      (rx_clk[7]),
    .p7_rx_rst_n    (rx_rst_n[7]),
    .p7_xbi_valid   (xbi_valid[7]),
    .p7_xbi_vc      (xbi_vc[7]),
    .p7_xbi_last    (xbi_last[7]),
    .p7_xbi_slot    (xbi_slot[7]),
    .p7_xbi_ready   (xbi_ready[7]),
    .p7_ptx_valid   (ptx_valid[7]),
    .p7_ptx_sof     (ptx_sof[7]),
    .p7_ptx_data    (ptx_data[7]),
    .p7_prx_valid   (prx_valid[7]),
    .p7_prx_sof     (prx_sof[7]),
    .p7_prx_data    (prx_data[7]),
    .p7_xbe_valid   (xbe_valid[7]),
    .p7_xbe_vc      (xbe_vc[7]),
    .p7_xbe_last    (xbe_last[7]),
    .p7_xbe_slot    (xbe_slot[7]),
    .p7_xbe_abort   (xbe_abort[7]),
    .p7_xbe_credit  (xbe_credit[7]),
    .mci_valid      (mci_valid),
    .mci_mask       (mci_mask),
    .mci_vc         (mci_vc),
    .mci_last       (mci_last),
    .mci_slot       (mci_slot),
    .mci_ready      (mci_ready),
    .mgi_valid      (mgi_valid),
    .mgi_slot       (mgi_slot),
    .mgi_ready      (mgi_ready),
    .mgo_valid      (mgo_valid),
    .mgo_slot       (mgo_slot),
    .mgo_ready      (mgo_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Crossbar models and links

  for (genvar p = 0; p < 8; p++) begin : g_port
    ltl_tb_xbar #(.P(p)) u_xbar (
      .clk        (core_clk),
      .xbi_valid  (xbi_valid[p]),
      .xbi_vc     (xbi_vc[p]),
      .xbi_last   (xbi_last[p]),
      .xbi_slot   (xbi_slot[p]),
      .xbi_ready  (xbi_ready[p]),
      .xbe_valid  (xbe_valid[p]),
      .xbe_vc     (xbe_vc[p]),
      .xbe_last   (xbe_last[p]),
      .xbe_slot   (xbe_slot[p]),
      .xbe_abort  (xbe_abort[p]),
      .xbe_credit (xbe_credit[p])
    );

    ltl_tb_link #(.D(p)) u_link (
      .clk          (tx_clk[p]),
      .tx_rst_n     (tx_rst_n[p]),
      .far_rx_rst_n (rx_rst_n[p ^ 1]),
      .tx_valid     (ptx_valid[p]),
      .tx_sof       (ptx_sof[p]),
      .tx_data      (ptx_data[p]),
      .rx_valid     (prx_valid[p ^ 1]),
      .rx_sof       (prx_sof[p ^ 1]),
      .rx_data      (prx_data[p ^ 1])
    );
  end

  ltl_tb_mcast u_mcast (
    .clk       (core_clk),
    .mci_valid (mci_valid),
    .mci_mask  (mci_mask),
    .mci_vc    (mci_vc),
    .mci_last  (mci_last),
    .mci_slot  (mci_slot),
    .mci_ready (mci_ready)
  );

  // Management
  //
  // One request at a time through mg(); several test processes share it
  // through mg_busy. The request itself is driven from a clocked block,
  // because Verilator lets a nonblocking write from a suspended task reach
  // the design at the same edge. The monitor checks that a response holds
  // until it is taken and that none comes unasked.

  bit mg_busy = 0;
  bit mg_backpressure = 0;
  int mg_outstanding = 0;
  bit mg_pending = 0;
  logic [127:0] mg_request = '0;
  longint mg_start = 0;
  longint mg_taken = 0;
  longint mg_responses = 0;
  logic [127:0] mg_response = '0;
  bit mgo_stalled = 0;
  logic [127:0] mgo_held = '0;
  int tag_next = 2;

  always @(posedge core_clk) begin
    if (core_reset_settled(cyc) && (mgi_ready || mgo_valid))
      fail("management interface active in core reset");
    if (core_reset_in(cyc)) begin
      mg_outstanding = 0;
      mgo_stalled = 0;
    end else begin
      if (mgi_valid && mgi_ready) begin
        mg_pending = 0;
        mg_outstanding++;
        mg_taken++;
      end
      if (mgo_stalled && (!mgo_valid || mgo_slot != mgo_held))
        fail("mgo_ response changed before mgo_ready took it");
      if (mgo_valid && mgo_ready) begin
        if (mg_outstanding == 0)
          fail($sformatf("management response %h with no request outstanding", mgo_slot));
        else
          mg_outstanding--;
        mg_response = mgo_slot;
        mg_responses++;
      end
      mgo_stalled = mgo_valid && !mgo_ready;
      mgo_held = mgo_slot;
    end
    mgo_ready_d <= mg_backpressure ? chance(RS_MGMT, 600) : 1'b1;
    if (mg_pending && cyc + 1 >= mg_start) begin
      mgi_valid_d <= 1'b1;
      mgi_slot_d <= mg_request;
    end else begin
      mgi_valid_d <= 1'b0;
      mgi_slot_d <= '0;
    end
  end

  // Sends one request from cycle start_cycle on and waits for its response
  task automatic mg_at(input longint start_cycle, input int op, input int target, input int addr,
                       input logic [31:0] wdata, output logic [31:0] rdata, output bit err);
    logic [127:0] request;
    logic [127:0] response;
    logic [127:0] expected;
    int tag;
    longint count;
    longint limit;
    bit bad;

    while (mg_busy)
      @(posedge core_clk);
    mg_busy = 1;
    tag = tag_next;
    tag_next = (tag_next + 37) % 256;
    request = '0;
    request[3:0] = 4'(op);
    request[7:4] = 4'(target);
    request[11:8] = 4'(addr);
    request[23:16] = 8'(tag);
    request[63:32] = wdata;
    bad = op != 1 && op != 2 || target > 8;
    rdata = '0;
    err = 0;

    count = mg_responses;
    mg_request = request;
    mg_start = start_cycle;
    mg_pending = 1;
    limit = cyc + 4000;
    while (mg_pending) begin
      @(posedge core_clk);
      if (cyc > limit) begin
        fail($sformatf("management request %h never taken", request));
        mg_pending = 0;
        mg_busy = 0;
        return;
      end
    end
    limit = cyc + 4000;
    while (mg_responses == count) begin
      @(posedge core_clk);
      if (cyc > limit) begin
        fail($sformatf("management request %h never answered", request));
        mg_busy = 0;
        return;
      end
    end
    response = mg_response;
    mg_busy = 0;

    err = response[12];
    rdata = response[63:32];
    expected = '0;
    expected[3:0] = 4'(op);
    expected[7:4] = 4'(target);
    expected[11:8] = 4'(addr);
    expected[23:16] = 8'(tag);
    expected[12] = bad;
    if (response[127:64] != '0 || response[31:0] != expected[31:0])
      fail($sformatf("management response %h to request %h, expected fields %h", response, request,
                     expected[31:0]));
    if ((op != 2 || bad) && response[63:32] != '0)
      fail($sformatf("management response %h carries data for a write or an error", response));
  endtask

  task automatic mg(input int op, input int target, input int addr, input logic [31:0] wdata,
                    output logic [31:0] rdata, output bit err);
    mg_at(0, op, target, addr, wdata, rdata, err);
  endtask

  task automatic reg_read(input int target, input int addr, output logic [31:0] value);
    bit err;
    mg(2, target, addr, 32'h0, value, err);
  endtask

  task automatic reg_expect(input int target, input int addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(target, addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %0d of target %0d reads %h, expected %h", what, addr, target, value, expected));
  endtask

  // Writes keep the register model up to date; REINIT is logged as a link event.
  task automatic reg_write(input int target, input int addr, input logic [31:0] value);
    logic [31:0] unused;
    bit err;
    int n;
    if (target < 8 && addr == R_CTRL && value[0])
      n = event_open(target);
    mg(1, target, addr, value, unused, err);
    if (target < 8) begin
      case (addr)
        R_CTRL:
          if (value[0]) begin
            lm_expect_init_after[target] = $realtime + 40.0;
            event_close(target, n, LOSS_SETTLE_NS);
          end
        R_TIMEOUT: begin
          reg_timeout_before[target] = reg_timeout[target];
          reg_timeout_since[target] = $realtime;
          reg_timeout[target] = int'(value[15:0]);
        end
        R_LIMIT: reg_limit[target] = int'(value[3:0]);
        R_KEEPALIVE: begin
          reg_keepalive[target] = int'(value[11:0]);
          reg_keepalive_since[target] = $realtime + 200.0;
        end
        default: ;
      endcase
    end
  endtask

  function automatic void reg_model_defaults();
    for (int p = 0; p < 8; p++) begin
      reg_timeout[p] = 1024;
      reg_limit[p] = 8;
      reg_keepalive[p] = 128;
      reg_keepalive_since[p] = $realtime + 200.0;
    end
  endfunction

  // Watchdog

  always @(posedge core_clk)
    if ($realtime > watchdog_ns) begin
      $display("BENCH FAIL watchdog: test %s still running at %0.1f ns", test_name, $realtime);
      $finish;
    end

  // Port monitors

  bit     ready_must_be_low [8] = '{default: 0};
  real    ready_low_at [8] = '{default: -1.0};
  bit     fall_armed [8] = '{default: 0};
  longint fall_cycle [8] = '{default: -1};

  always @(posedge core_clk)
    for (int p = 0; p < 8; p++) begin
      if (fall_armed[p] && xbi_ready[p] == 4'b0) begin
        fall_cycle[p] = cyc;
        fall_armed[p] = 0;
      end
      if (xbi_ready[p] == 4'b0)
        ready_low_at[p] = $realtime;
      else if (ready_must_be_low[p] && !core_reset_in(cyc))
        fail($sformatf("port %0d xbi_ready %b while its link is held in reset", p, xbi_ready[p]));
    end

  // Link reset handshake
  //
  // A copy of the handshake of the Interface document (Resets, End of a link
  // reset), clocked and reset like the port. It starts a link reset only on
  // the core, tx and rx resets. REINIT, the replay limit and the silence rule
  // can only start or lengthen one, so xbi_ready must never be high while the
  // copy holds the link in reset. Where a run sets hs_exact, the port's
  // ingress queues are empty and xbi_ready must follow the copy exactly.

  localparam int HS_ASSERT = 0;
  localparam int HS_DRAIN = 1;
  localparam int HS_OUT = 2;

  bit     hs_exact [8] = '{default: 0};
  longint hs_compared [8] = '{default: 0};

  for (genvar p = 0; p < 8; p++) begin : g_handshake
    logic       tx_port;
    logic       rx_port;
    logic [1:0] tx_request;
    logic [1:0] rx_request;
    logic       tx_side;
    logic       rx_side;
    logic [2:0] core_stage;
    logic [3:0] seen_first;
    logic [3:0] seen;
    int         state;
    int         assert_cycles;
    logic       request;
    logic       held;
    logic       ready;

    always @(posedge tx_clk[p]) begin
      tx_port <= !tx_rst_n[p];
      tx_request <= {tx_request[0], request};
      tx_side <= tx_port || tx_request[1];
    end

    always @(posedge rx_clk[p]) begin
      rx_port <= !rx_rst_n[p];
      rx_request <= {rx_request[0], request};
      rx_side <= rx_port || rx_request[1];
    end

    // seen: tx reset input, rx reset input, tx side in reset, rx side in reset
    always @(posedge core_clk) begin
      int next;
      core_stage <= {core_stage[1:0], !core_rst_n};
      seen_first <= {tx_port, rx_port, tx_side, rx_side};
      seen <= seen_first;
      next = state;
      if (state == HS_ASSERT && seen == 4'b0011 && assert_cycles == 8)
        next = HS_DRAIN;
      else if (state == HS_DRAIN && seen[1:0] == 2'b00)
        next = HS_OUT;
      if (seen[3:2] != 2'b00)
        next = HS_ASSERT;
      if (core_stage[2]) begin
        state <= HS_ASSERT;
        assert_cycles <= 0;
        request <= 1'b1;
        held <= 1'b1;
      end else begin
        state <= next;
        if (next != HS_ASSERT || state != HS_ASSERT)
          assert_cycles <= 0;
        else if (assert_cycles != 8)
          assert_cycles <= assert_cycles + 1;
        request <= next == HS_ASSERT;
        held <= next != HS_OUT;
      end
      ready <= !core_stage[2] && !held;
    end

    always @(posedge core_clk)
      if (!core_reset_in(cyc)) begin
        if (xbi_ready[p] != 4'b0 && !ready)
          fail($sformatf("port %0d xbi_ready %b before its link reset has ended", p, xbi_ready[p]));
        else if (hs_exact[p] && ready && xbi_ready[p] != 4'hF)
          fail($sformatf("port %0d xbi_ready %b with its ingress queues empty, after its link reset has ended",
                         p, xbi_ready[p]));
        if (hs_exact[p])
          hs_compared[p]++;
      end
  end

  // Egress payload in the steady window, counted between the first slots of
  // delivery bursts so that a partial burst at either end does not count

  real    pl_first [8];
  real    pl_last [8];
  longint pl_slots [8];
  longint pl_at_last [8];
  int     pl_idle [8];
  real    pl_any_first [8];
  real    pl_any_last [8];
  longint pl_any [8];

  function automatic void payload_clear();
    for (int p = 0; p < 8; p++) begin
      pl_first[p] = -1.0;
      pl_last[p] = -1.0;
      pl_slots[p] = 0;
      pl_at_last[p] = 0;
      pl_idle[p] = 0;
      pl_any_first[p] = -1.0;
      pl_any_last[p] = -1.0;
      pl_any[p] = 0;
    end
  endfunction

  always @(posedge core_clk)
    for (int p = 0; p < 8; p++) begin
      if (xbe_valid[p] && !core_reset_in(cyc)) begin
        if ($realtime >= steady_from && $realtime <= steady_to && pl_idle[p] >= 2) begin
          if (pl_first[p] < 0.0) begin
            pl_first[p] = $realtime;
            pl_slots[p] = 0;
          end
          pl_last[p] = $realtime;
          pl_at_last[p] = pl_slots[p];
        end
        if (pl_first[p] >= 0.0 && $realtime <= steady_to)
          pl_slots[p]++;
        if ($realtime >= steady_from && $realtime <= steady_to) begin
          if (pl_any_first[p] < 0.0)
            pl_any_first[p] = $realtime;
          pl_any_last[p] = $realtime;
          pl_any[p]++;
        end
        pl_idle[p] = 0;
      end else begin
        pl_idle[p]++;
      end
    end

  // A steady stream with no gaps between bursts is counted slot to slot.
  function automatic real payload_gbps(int p);
    if (pl_first[p] >= 0.0 && pl_last[p] - pl_first[p] > 0.5 * (steady_to - steady_from))
      return real'(pl_at_last[p]) * 128.0 / (pl_last[p] - pl_first[p]);
    if (pl_any[p] < 2)
      return 0.0;
    return real'(pl_any[p] - 1) * 128.0 / (pl_any_last[p] - pl_any_first[p]);
  endfunction

  function automatic real link_gbps(int d);
    if (lm_win_count[d] < 2)
      return 0.0;
    return real'(lm_win_count[d] - 1) * 2048.0 / (lm_win_last[d] - lm_win_first[d]);
  endfunction

  // Burst intake: longest pause among the first slots taken, and what the
  // port's sender was doing when the first slot was taken

  localparam int BURST_SLOTS = 17;
  localparam int BURST_PAUSE_MAX = 2;

  // The framer is busy for 20 core cycles from the cycle in which it decides
  // a flit. Word 0 is written 7 cycles after the decision and read on the tx
  // side 2409 to 4783 ps later (Partition ltl_port, Pacing of the transmit
  // FIFO), and the bench samples ptx_sof one tx cycle after that read. So a
  // flit's sof is seen 10.2 to 12.6 ns after its decision cycle begins, and we
  // allow 0.1 ns either side.
  localparam real SOF_LAG_MIN = 10.1;
  localparam real SOF_LAG_MAX = 12.7;
  localparam int FLIT_CYCLES = 20;

  localparam int SENDER_IDLE = 0;
  localparam int SENDER_CONTROL = 1;
  localparam int SENDER_DATA = 2;
  localparam int SENDER_UNSURE = 3;

  bit     burst_watch [8] = '{default: 0};
  int     burst_taken [8];
  longint burst_last [8];
  longint burst_pause [8];
  real    burst_first_at [8];
  bit     burst_busy [8];
  bit     burst_near [8];
  logic [1:0] burst_kind [8];
  int     burst_cases [4] = '{default: 0};
  real    sof_last_at [8] = '{default: -NEVER_NS};
  logic [1:0] sof_last_kind [8];

  // The first slot is taken in the cycle that ends at T. A flit whose sof
  // falls in the busy span had the framer busy in that cycle, whatever its lag,
  // and one in the near span may have. A burst with neither found the sender
  // idle. The burst's own first flit is decided after T and falls past both.
  function automatic void burst_sof(int p, real sof_at, logic [1:0] kind);
    real lead;
    real flit_ns;
    lead = sof_at - burst_first_at[p];
    flit_ns = real'(FLIT_CYCLES) * core_period;
    if (lead >= SOF_LAG_MAX - flit_ns && lead <= SOF_LAG_MIN - core_period) begin
      burst_busy[p] = 1;
      burst_kind[p] = kind;
    end
    if (lead >= SOF_LAG_MIN - flit_ns && lead <= SOF_LAG_MAX - core_period)
      burst_near[p] = 1;
  endfunction

  function automatic int burst_sender(int p);
    if (burst_busy[p])
      return burst_kind[p] == T_CONTROL ? SENDER_CONTROL : SENDER_DATA;
    return burst_near[p] ? SENDER_UNSURE : SENDER_IDLE;
  endfunction

  always @(posedge core_clk)
    for (int p = 0; p < 8; p++)
      if (burst_watch[p] && !core_reset_in(cyc) && xbi_valid[p] && xbi_ready[p][xbi_vc[p]] &&
          burst_taken[p] < BURST_SLOTS) begin
        if (burst_taken[p] > 0 && cyc - burst_last[p] - 1 > burst_pause[p])
          burst_pause[p] = cyc - burst_last[p] - 1;
        if (burst_taken[p] == 0) begin
          burst_first_at[p] = $realtime;
          burst_sof(p, sof_last_at[p], sof_last_kind[p]);
        end
        burst_last[p] = cyc;
        burst_taken[p]++;
      end

  for (genvar p = 0; p < 8; p++) begin : g_sender
    always @(posedge tx_clk[p])
      if (ptx_valid[p] && ptx_sof[p]) begin
        sof_last_at[p] = $realtime;
        sof_last_kind[p] = h_type(ptx_data[p]);
        if (burst_watch[p] && burst_taken[p] > 0)
          burst_sof(p, $realtime, sof_last_kind[p]);
      end
  end

  function automatic void burst_arm(int p);
    burst_taken[p] = 0;
    burst_pause[p] = 0;
    burst_busy[p] = 0;
    burst_near[p] = 0;
    burst_watch[p] = 1;
  endfunction

  // Ends the watch on the listed ports and judges their bursts
  function automatic longint burst_judge(logic [7:0] ports);
    longint worst;
    worst = 0;
    for (int p = 0; p < 8; p++)
      if (ports[p]) begin
        burst_watch[p] = 0;
        if (burst_taken[p] < BURST_SLOTS)
          fail($sformatf("port %0d took %0d slots of its burst, expected at least %0d", p, burst_taken[p], BURST_SLOTS));
        else if (burst_pause[p] > BURST_PAUSE_MAX)
          fail($sformatf("port %0d paused %0d cycles within the first %0d slots of a burst into an empty window, at most %0d",
                         p, burst_pause[p], BURST_SLOTS, BURST_PAUSE_MAX));
        if (burst_taken[p] > 0)
          burst_cases[burst_sender(p)]++;
        if (burst_pause[p] > worst)
          worst = burst_pause[p];
      end
    return worst;
  endfunction

  // First echo after init
  //
  // Once armed, the start of a port's first init flit, and of the first flit
  // after it that carries an echo, which is the first header that the port
  // built while holding the new far epoch

  bit  rejoin_armed [8] = '{default: 0};
  real rejoin_init_at [8] = '{default: NEVER_NS};
  real rejoin_echo_at [8] = '{default: NEVER_NS};

  for (genvar p = 0; p < 8; p++) begin : g_rejoin
    always @(posedge tx_clk[p])
      if (rejoin_armed[p] && ptx_valid[p] && ptx_sof[p]) begin
        if (rejoin_init_at[p] < NEVER_NS && h_echo_valid(ptx_data[p])) begin
          rejoin_echo_at[p] = $realtime;
          rejoin_armed[p] = 0;
        end else if (rejoin_init_at[p] >= NEVER_NS && h_type(ptx_data[p]) == T_INIT) begin
          rejoin_init_at[p] = $realtime;
        end
      end
  end

  function automatic void rejoin_arm(int p);
    rejoin_init_at[p] = NEVER_NS;
    rejoin_echo_at[p] = NEVER_NS;
    rejoin_armed[p] = 1;
  endfunction

  // Link bring-ups on the wire
  //
  // The start of each port's last WIRE_LOG init flits, and of the first flit
  // after each run of init flits, which a port sends only once it is UP

  localparam int WIRE_LOG = 64;
  real    wire_init [8][WIRE_LOG];
  longint wire_inits [8] = '{default: 0};
  real    wire_up [8][WIRE_LOG];
  longint wire_ups [8] = '{default: 0};
  bit     wire_in_init [8] = '{default: 0};

  for (genvar p = 0; p < 8; p++) begin : g_wire
    always @(posedge tx_clk[p])
      if (ptx_valid[p] && ptx_sof[p]) begin
        if (h_type(ptx_data[p]) == T_INIT) begin
          wire_init[p][wire_inits[p] % WIRE_LOG] = $realtime;
          wire_inits[p]++;
          wire_in_init[p] = 1;
        end else if (wire_in_init[p]) begin
          wire_up[p][wire_ups[p] % WIRE_LOG] = $realtime;
          wire_ups[p]++;
          wire_in_init[p] = 0;
        end
      end
  end

  // first logged start after t, NEVER_NS if none
  function automatic real wire_after(bit up, int p, real t);
    real found;
    real at;
    longint n;
    found = NEVER_NS;
    n = up ? wire_ups[p] : wire_inits[p];
    for (longint k = n - 1; k >= 0 && k >= n - WIRE_LOG; k--) begin
      at = up ? wire_up[p][k % WIRE_LOG] : wire_init[p][k % WIRE_LOG];
      if (at <= t)
        break;
      found = at;
    end
    return found;
  endfunction

  // Common steps

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_ns(input real t);
    real deadline;
    deadline = $realtime + t;
    while ($realtime < deadline)
      @(posedge core_clk);
  endtask

  task automatic power_up();
    reset_from = 0;
    reset_to = urange(RS_TEST, 16, 40);
    for (int p = 0; p < 8; p++) begin
      tx_left[p] = urange(RS_TEST, 8, 48);
      rx_left[p] = urange(RS_TEST, 8, 48);
    end
    reg_model_defaults();
    while (core_reset_in(cyc))
      @(posedge core_clk);
  endtask

  task automatic power_up_links();
    power_up();
    wait_all_up(8'hFF, 4000.0);
  endtask

  task automatic power_up_traffic();
    for (int p = 0; p < 8; p++)
      src_on[p] = 1;
    power_up_links();
  endtask

  // The port and its far end are both up again after anything that took the
  // link down. The port goes up only on a flit that echoes its new epoch, so
  // the far end has re-initialised by then.
  task automatic wait_up(input int p, input real timeout_ns);
    logic [31:0] status;
    real limit;
    limit = $realtime + timeout_ns;
    forever begin
      reg_read(p, R_STATUS, status);
      if (status[1:0] == 2'd2) begin
        reg_read(p ^ 1, R_STATUS, status);
        if (status[1:0] == 2'd2)
          return;
      end
      if ($realtime > limit) begin
        fail($sformatf("link of port %0d not up after %0.1f ns (STATUS %h)", p, timeout_ns, status));
        return;
      end
      wait_ns(40.0);
    end
  endtask

  task automatic wait_all_up(input logic [7:0] ports, input real timeout_ns);
    for (int q = 0; q < 4; q++)
      if (ports[2 * q] || ports[2 * q + 1])
        wait_up(2 * q, timeout_ns);
  endtask

  // Waits on every VC of the ports in a mask
  //
  // A wait polls one of these conditions until no VC holds it up any more or
  // its time limit has passed.

  typedef enum {
    UNTIL_OFFERED,
    UNTIL_CREDITS_USED,
    UNTIL_DELIVERED,
    UNTIL_MULTICAST_TAKEN,
    UNTIL_FIRST_PACKET,
    UNTIL_LATE_DUPLICATE_SENT,
    UNTIL_EGRESS_QUIET
  } until_t;

  longint delivered_base [8][4];
  logic [3:0] delivered_vcs;
  int delivered_more;

  function automatic bit holds_up(until_t what, int p, int v);
    case (what)
      UNTIL_OFFERED: return uc_done[p][v] != uc_count[p][v];
      UNTIL_CREDITS_USED: return cr_granted[p][v] != cr_delivered[p][v];
      UNTIL_DELIVERED: return delivered_vcs[v] && sb_packets[p][v] < delivered_base[p][v] + delivered_more;
      UNTIL_MULTICAST_TAKEN: return mc_done[v] != mc_count[v];
      UNTIL_FIRST_PACKET: return sb_packets[p][0] == 0;
      UNTIL_LATE_DUPLICATE_SENT: return lm_late_dup[p] != 0;
      UNTIL_EGRESS_QUIET: return sb_last_time[p] > $realtime - 800.0;
    endcase
  endfunction

  function automatic bit reached(until_t what, logic [7:0] ports);
    for (int p = 0; p < 8; p++)
      for (int v = 0; v < 4; v++)
        if (ports[p] && holds_up(what, p, v))
          return 0;
    return 1;
  endfunction

  task automatic wait_until(input until_t what, input logic [7:0] ports, input real step_ns,
                            input real timeout_ns, output bit done);
    real limit;
    limit = $realtime + timeout_ns;
    do begin
      wait_ns(step_ns);
      done = reached(what, ports);
    end while (!done && $realtime < limit);
  endtask

  // Every listed VC of every listed port delivers n more packets
  task automatic wait_traffic(input logic [7:0] ports, input logic [3:0] vcs, input int n,
                              input real timeout_ns, input string what);
    bit done;
    for (int p = 0; p < 8; p++)
      for (int v = 0; v < 4; v++)
        delivered_base[p][v] = sb_packets[p][v];
    delivered_vcs = vcs;
    delivered_more = n;
    wait_until(UNTIL_DELIVERED, ports, 20.0, timeout_ns, done);
    if (!done)
      for (int p = 0; p < 8; p++)
        for (int v = 0; v < 4; v++)
          if (ports[p] && holds_up(UNTIL_DELIVERED, p, v))
            fail($sformatf("%s: port %0d VC %0d delivered %0d packets in %0.1f ns, expected %0d",
                           what, p, v, sb_packets[p][v] - delivered_base[p][v], timeout_ns, n));
  endtask

  task automatic mcast_idle(input real timeout_ns);
    bit done;
    mc_finish = 1;
    wait_until(UNTIL_MULTICAST_TAKEN, 8'h01, 10.0, timeout_ns, done);
    if (!done)
      fail("multicast packet not taken whole by mci_");
    mc_on = 0;
    mc_finish = 0;
  endtask

  // One multicast packet, offered and taken whole
  task automatic mcast_one();
    mc_budget = 1;
    mc_on = 1;
    while (mc_budget != 0)
      @(posedge core_clk);
    mcast_idle(3000.0);
  endtask

  task automatic wait_sources(input real timeout_ns);
    bit done;
    wait_until(UNTIL_OFFERED, 8'hFF, 20.0, timeout_ns, done);
    if (!done)
      fail($sformatf("sources still had packets to offer after %0.1f ns", timeout_ns));
  endtask

  // No port sends a data flit for quiet_ns. A window can hold 32 flits that
  // are packed and not yet sent, so a port may stream for about 600 ns after
  // its source has stopped.
  task automatic wait_data_quiet(input real quiet_ns, input real timeout_ns);
    longint sent;
    longint earlier;
    real limit;
    limit = $realtime + timeout_ns;
    sent = 0;
    for (int d = 0; d < 8; d++)
      sent += lm_data_new[d] + lm_replayed[d];
    do begin
      earlier = sent;
      wait_ns(quiet_ns);
      sent = 0;
      for (int d = 0; d < 8; d++)
        sent += lm_data_new[d] + lm_replayed[d];
    end while (sent != earlier && $realtime < limit);
    if (sent != earlier)
      fail($sformatf("ports still sent data flits %0.1f ns after their sources stopped", timeout_ns));
  endtask

  // Port p's source has finished its packets and SEQ shows every flit that
  // it packed acknowledged
  task automatic window_empty(input int p, input real timeout_ns);
    logic [31:0] value;
    real limit;
    bit done;
    limit = $realtime + timeout_ns;
    do begin
      done = 1;
      for (int v = 0; v < 4; v++)
        if (uc_done[p][v] != uc_count[p][v])
          done = 0;
      if (done) begin
        wait_ns(300.0);
        reg_read(p, R_SEQ, value);
        done = value[15:8] == value[7:0] - 8'd1;
      end else begin
        wait_ns(50.0);
      end
    end while (!done && $realtime < limit);
    if (!done)
      fail($sformatf("port %0d still had flits unacknowledged after %0.1f ns without new packets", p, timeout_ns));
  endtask

  // Credit audit
  //
  // The sinks stop returning credits while every source keeps offering on
  // every VC. A port that kept its credit balance exactly hands every credit
  // on to the far transmitter, which then uses all of them: each VC must end
  // with as many slots delivered as credits given.
  task automatic audit(input logic [7:0] ports);
    bit done;
    for (int p = 0; p < 8; p++)
      if (ports[p]) begin
        src_on[p] = 1;
        src_vcs[p] = 4'hF;
        src_rate[p] = 1000;
        src_finish[p] = 0;
        sink_hold[p] = 1;
      end
    wait_until(UNTIL_CREDITS_USED, ports, 20.0, 6000.0, done);
    if (!done)
      for (int p = 0; p < 8; p++)
        for (int v = 0; v < 4; v++)
          if (ports[p] && holds_up(UNTIL_CREDITS_USED, p, v))
            fail($sformatf("credit audit: port %0d VC %0d was given %0d credits and delivered %0d slots",
                           p, v, cr_granted[p][v], cr_delivered[p][v]));
    for (int p = 0; p < 8; p++)
      sink_hold[p] = 0;
  endtask

  // Sources finish their packets, then everything in flight is delivered
  task automatic drain(input logic [7:0] live);
    bit done;
    for (int p = 0; p < 8; p++)
      src_finish[p] = 1;
    wait_until(UNTIL_OFFERED, live, 20.0, 4000.0, done);
    if (!done)
      fail("sources could not finish their packets");
    wait_until(UNTIL_EGRESS_QUIET, 8'hFF, 50.0, 6000.0, done);
    for (int p = 0; p < 8; p++) begin
      src_on[p] = 0;
      src_finish[p] = 0;
    end
  endtask

  task automatic close_run(input logic [7:0] live);
    string msg;
    mcast_idle(4000.0);
    audit(live);
    drain(live);
    for (int p = 0; p < 8; p++) begin
      msg = sb_final(p);
      if (msg != "")
        fail(msg);
    end
  endtask

  task automatic summary();
    for (int p = 0; p < 8; p++)
      $display("port %0d egress: %0d/%0d/%0d/%0d packets on VC 0-3, %0d multicast, %0d slots, %0d aborts",
               p, sb_packets[p][0], sb_packets[p][1], sb_packets[p][2], sb_packets[p][3],
               sb_mc_packets[p][0] + sb_mc_packets[p][1] + sb_mc_packets[p][2] + sb_mc_packets[p][3],
               sb_slots[p][0] + sb_slots[p][1] + sb_slots[p][2] + sb_slots[p][3],
               sb_aborts[p][0] + sb_aborts[p][1] + sb_aborts[p][2] + sb_aborts[p][3]);
    for (int d = 0; d < 8; d++)
      $display("link %0d>%0d: %0d flits, %0d new data, %0d replayed, %0d go-backs (%0d in a replay), %0d NAKs, %0d inits, %0d cut short; channel %0d corrupted, %0d dropped, %0d bad and %0d cut short at the far end",
               d, d ^ 1, lm_flits_sent[d], lm_data_new[d], lm_replayed[d], lm_gobacks[d], lm_goback_in_replay[d],
               lm_naks[d], lm_inits[d], lm_truncated[d], lm_corrupted[d], lm_dropped[d], lm_bad_delivered[d], lm_cut_delivered[d]);
  endtask

  task automatic verdict();
    summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  // Core reset of exactly 16 cycles from cycle start. A management read is
  // offered in the first cycle after it, and the sinks give their first credit
  // in that cycle too.
  task automatic core_reset(input longint start);
    int n [4];
    real t;
    logic [31:0] value;
    bit err;
    int target;
    reset_from = start;
    reset_to = start + 16;
    while (cyc + 1 < start)
      @(posedge core_clk);
    t = $realtime;
    for (int q = 0; q < 4; q++)
      n[q] = event_open(2 * q);
    for (int p = 0; p < 8; p++)
      lm_expect_init_after[p] = t + 30.0;
    reg_model_defaults();
    target = urange(RS_TEST, 0, 7);
    mg_at(reset_to, 2, target, R_TIMEOUT, 32'h0, value, err);
    if (value != 32'd1024)
      fail($sformatf("TIMEOUT of port %0d reads %0d in the first cycle after core reset", target, value));
    for (int q = 0; q < 4; q++)
      event_close(2 * q, n[q], LOSS_SETTLE_NS + 2000.0);
  endtask

  task automatic check_defaults(input string what);
    for (int p = 0; p < 8; p++) begin
      reg_expect(p, R_CTRL, 32'd0, what);
      reg_expect(p, R_TIMEOUT, 32'd1024, what);
      reg_expect(p, R_LIMIT, 32'd8, what);
      reg_expect(p, R_KEEPALIVE, 32'd128, what);
      reg_expect(p, R_CRC, 32'd0, what);
      reg_expect(p, R_REPLAYS, 32'd0, what);
    end
  endtask

  task automatic report_figures(input string prefix, input bit links);
    real low;
    real rate;
    if (links) begin
      low = 1.0e9;
      for (int d = 0; d < 8; d++) begin
        rate = link_gbps(d);
        if (lm_win_count[d] < 2)
          fail($sformatf("no data flit from port %0d reached port %0d in the steady window", d, d ^ 1));
        $display("port %0d to port %0d: %0d data flits in the window, %0.3f Gb/s", d, d ^ 1, lm_win_count[d], rate);
        if (rate < low)
          low = rate;
      end
      $display("FIGURE link_gbps %0.2f", low);
    end
    low = 1.0e9;
    for (int p = 0; p < 8; p++) begin
      rate = payload_gbps(p);
      if (pl_any[p] < 2)
        fail($sformatf("port %0d delivered no payload in the steady window", p));
      $display("port %0d egress: %0d slots in the window, %0.3f Gb/s", p, pl_any[p], rate);
      if (rate < low)
        low = rate;
    end
    $display("FIGURE %s %0.2f", prefix, low);
  endtask

  // Runs

  // A setting that a plusarg of the same name overrides
  function automatic int plusarg_or(string name, int fallback);
    int value;
    if (!$value$plusargs({name, "=%d"}, value))
      value = fallback;
    return value;
  endfunction

  task automatic test_workload();
    watchdog_ns = 12000.0;
    power_up_traffic();
    wait_ns(1200.0);
    payload_clear();
    steady_from = $realtime;
    steady_to = steady_from + 4000.0;
    $display("FIGURE steady_from_ns %0.1f", steady_from);
    $display("FIGURE steady_to_ns %0.1f", steady_to);
    wait_ns(4050.0);
    report_figures("payload_gbps", 1);
    for (int p = 0; p < 8; p++) begin
      reg_expect(p, R_CRC, 32'd0, "sustained workload");
      reg_expect(p, R_REPLAYS, 32'd0, "sustained workload");
    end
    close_run(8'hFF);
    verdict();
  endtask

  // Corrupted, dropped and chopped flits, NAK and timeout replays, replays hit
  // again during a replay, and enough traffic for every 8-bit count to wrap
  task automatic test_errors();
    logic [31:0] resets [8];
    logic [31:0] value;
    real cut;
    real timeout;
    longint total;
    int corrupt;
    int drop;
    int corrupt_replay;
    int chop;
    int gap;
    int reserved;
    int b;
    watchdog_ns = 24000.0;
    // per mille of flits, or of words for gaps
    corrupt = plusarg_or("corrupt", 10);
    drop = plusarg_or("drop", 6);
    corrupt_replay = plusarg_or("corrupt_replay", 80);
    chop = plusarg_or("chop", 5);
    gap = plusarg_or("gap", 150);
    reserved = plusarg_or("reserved", 8);
    power_up_traffic();
    for (int p = 0; p < 8; p++) begin
      reg_write(p, R_TIMEOUT, 32'd300);
      reg_read(p, R_RESETS, resets[p]);
    end
    mc_mask = 8'hFF;
    mc_mask_random = 1;
    mc_rate = 300;
    mc_on = 1;

    for (int d = 0; d < 8; d++) begin
      lm_corrupt[d] = corrupt;
      lm_drop[d] = drop;
      lm_corrupt_replay[d] = corrupt_replay;
      lm_chop[d] = d % 2 == 1 ? chop : 0;
      lm_gap[d] = d < 4 ? gap : 0;
      lm_reserved[d] = reserved;
    end
    wait_ns(2000.0);

    // acknowledges to port 0 cut for 2.5 timeouts, after a clean stretch
    lm_corrupt[0] = 0;
    lm_drop[0] = 0;
    lm_chop[0] = 0;
    lm_corrupt[1] = 0;
    lm_drop[1] = 0;
    lm_chop[1] = 0;
    wait_ns(1000.0);
    timeout = 300.0 * core_period;
    cut = $realtime;
    lm_timeout_lo[0] = cut + timeout - 60.0;
    lm_timeout_hi[0] = cut + timeout + 200.0;
    lm_timeout_until[0] = cut + 2.5 * timeout;
    lm_timeout_from[0] = cut;
    lm_cut[1] = 1;
    wait_ns(2.5 * timeout);
    lm_cut[1] = 0;
    lm_timeout_from[0] = NEVER_NS;
    lm_corrupt[0] = corrupt;
    lm_drop[0] = drop;
    lm_corrupt[1] = corrupt;
    lm_drop[1] = drop;
    lm_chop[1] = chop;

    // until the sequence numbers have wrapped on every link
    do begin
      wait_ns(100.0);
      total = 1000000;
      for (int d = 0; d < 8; d++)
        if (lm_session_new[d] < total)
          total = lm_session_new[d];
    end while (total < 300 && $realtime < 15000.0);
    for (int d = 0; d < 8; d++) begin
      lm_corrupt[d] = 0;
      lm_drop[d] = 0;
      lm_corrupt_replay[d] = 0;
      lm_chop[d] = 0;
      lm_reserved[d] = 0;
    end
    wait_ns(1000.0);
    nak_phase_sweep();
    // each case is a REINIT of b and a re-init of its far end
    up_on_ahead_flit(0, b);
    resets[0] = resets[0] + 32'd1;
    resets[b] = resets[b] + 32'd1;
    up_on_ahead_flit(5, b);
    resets[5] = resets[5] + 32'd1;
    resets[b] = resets[b] + 32'd1;

    close_run(8'hFF);

    for (int p = 0; p < 8; p++) begin
      reg_expect(p, R_RESETS, resets[p], "no link reset below the replay limit");
      // every bad and every cut-short flit, and no flit of the reserved type
      reg_read(p, R_CRC, value);
      if (longint'(value) != lm_bad_delivered[p ^ 1] + lm_cut_delivered[p ^ 1])
        fail($sformatf("CRC_ERRORS of port %0d is %0d, the link delivered %0d bad, %0d cut-short and %0d reserved flits",
                       p, value, lm_bad_delivered[p ^ 1], lm_cut_delivered[p ^ 1], lm_reserved_delivered[p ^ 1]));
      reg_read(p, R_REPLAYS, value);
      if (longint'(value) < lm_gobacks[p])
        fail($sformatf("REPLAYS of port %0d is %0d, %0d replays were seen on its link", p, value, lm_gobacks[p]));
    end

    // what the run had to go through
    for (int d = 0; d < 8; d++) begin
      if (lm_session_max[d] < 256)
        fail($sformatf("link %0d sent %0d data flits, short of a sequence wrap", d, lm_session_max[d]));
      if (lm_gobacks[d] == 0 || lm_naks[d ^ 1] == 0)
        fail($sformatf("link %0d saw no NAK replay", d));
      for (int v = 0; v < 4; v++)
        if (sb_slots[d][v] < 256)
          fail($sformatf("port %0d VC %0d moved %0d slots, short of a credit count wrap", d, v, sb_slots[d][v]));
    end
    total = 0;
    for (int d = 0; d < 8; d++)
      total += lm_goback_in_replay[d];
    if (total == 0)
      fail("no replay was restarted during a replay");
    total = 0;
    for (int d = 0; d < 8; d++)
      total += lm_reserved_delivered[d];
    if (reserved > 0 && total == 0)
      fail("no flit of the reserved type reached a port");
    if (lm_timeouts_seen[0] < 2)
      fail($sformatf("port 0 made %0d timeout replays while its acknowledges were cut, expected 2", lm_timeouts_seen[0]));
    verdict();
  endtask

  // A data flit ahead of sequence that brings a port UP
  //
  // Port b, the far end of port x, takes a REINIT while data streams both
  // ways. x re-initialises on b's init flits, which carry no echo, and x's
  // init flits, which echo b, bring b UP. The link model then loses b's
  // flits that echo x up to b's first data flit, which reaches x with a bad
  // CRC, and b's flits other than data flits after it, up to b's next data
  // flit, and then every flit of b until x has sent a header. x, still in
  // INIT, drops the bad flit without a NAK and goes UP on the next one, two
  // ahead of its last good number 255. x's first header after that flit must
  // carry a NAK with ack 255 and start within the header update time, and b
  // must start again at flit 0.
  task automatic up_on_ahead_flit(input int x, output int b);
    int n;
    longint restarts;
    longint scanned;
    int entry;
    logic [127:0] h;
    real arrived;
    real limit;
    bit x_up;
    logic [31:0] unused;
    bit err;
    b = x ^ 1;
    while (mg_busy)
      @(posedge core_clk);
    n = event_open(b);
    restarts = lm_nak_restarts[b];
    lm_first_data_hit_at[b] = NEVER_NS;
    lm_first_data_loss[b] = 1;
    mg(1, b, R_CTRL, 32'd1, unused, err);
    lm_expect_init_after[b] = $realtime + 40.0;

    // the damaged flit
    limit = $realtime + 3000.0;
    while (lm_first_data_loss[b] != 0 && lm_first_data_loss[b] < 3 && $realtime < limit)
      @(posedge core_clk);
    x_up = lm_up[x];

    // the first good flit from b that left after it
    scanned = lm_rx_count[b];
    arrived = NEVER_NS;
    while (arrived >= NEVER_NS && $realtime < limit) begin
      @(posedge core_clk);
      for (; scanned < lm_rx_count[b]; scanned++) begin
        entry = int'(scanned % RX_LOG);
        if (arrived >= NEVER_NS && lm_rx_sent[b][entry] > lm_first_data_hit_at[b]) begin
          arrived = lm_rx_at[b][entry];
          h = lm_rx_header[b][entry];
        end
      end
    end
    if (lm_first_data_hit_at[b] >= NEVER_NS || arrived >= NEVER_NS) begin
      fail($sformatf("port %0d sent no data flit to port %0d within 3000 ns of its REINIT, so the case went untested", b, x));
    end else if (x_up || h_type(h) != T_DATA || h_seq(h) != 8'd1) begin
      fail($sformatf("port %0d was %s and the flit after the damaged one was type %0d seq %0d, so the case went untested",
                     x, x_up ? "UP" : "in INIT", h_type(h), h_seq(h)));
    end else begin
      while (lm_up_watch[x] && $realtime < arrived + UPDATE_NS + 100.0)
        @(posedge core_clk);
      h = lm_up_header[x];
      if (lm_up_watch[x] || lm_up_header_at[x] > arrived + UPDATE_NS)
        fail($sformatf("port %0d went UP on data flit 1 ahead of sequence at %0.1f ns and started no header within %0.0f ns",
                       x, arrived, UPDATE_NS));
      else if (!h_nak(h) || h_ack(h) != 8'd255)
        fail($sformatf("port %0d went UP on data flit 1 ahead of sequence at %0.1f ns and its next header carries nak %0d ack %0d, not a NAK with ack 255",
                       x, arrived, h_nak(h), h_ack(h)));
      else
        $display("port %0d went UP on data flit 1 of port %0d ahead of sequence and sent a NAK with ack 255 %0.1f ns later",
                 x, b, lm_up_header_at[x] - arrived);
      limit = $realtime + 1000.0;
      while (lm_nak_restarts[b] == restarts && $realtime < limit)
        @(posedge core_clk);
      if (lm_nak_restarts[b] == restarts)
        fail($sformatf("port %0d did not start again at flit 0 within 1000 ns of port %0d's NAK", b, x));
    end
    lm_first_data_loss[b] = 0;
    lm_up_watch[x] = 0;
    event_close(b, n, LOSS_SETTLE_NS);
    wait_up(b, 4000.0);
  endtask

  // NAKs at every word of the sender's flit
  //
  // Both ports of every pair send a burst of about 18 flits, and the link
  // model damages one data flit of each. The far end's NAK is held in the
  // channel until the sender is at a chosen word of the flit it is sending,
  // while it decides its next flits. The words step by 5 from round to round
  // and by 2 from port to port, so that every word is reached in a run, and
  // the seed shifts them, so that the two runs of the errors test reach each
  // word three times between them. The link model checks each restart. One
  // side's flit is damaged only after its own NAK for the other side has
  // arrived, so that no NAK is lost in a damaged flit.
  task automatic nak_phase_sweep();
    localparam int ROUNDS = 3;
    localparam int BURST_PACKETS = 24;
    int gaps [8];
    longint data_base [8];
    longint corrupted [8];
    longint held [8];
    longint restarts [8];
    real nak_base [8];
    bit damaged [8];
    bit due;
    bit reached [16];
    int count;
    bit done;

    watchdog_ns += 3000.0;
    mcast_idle(3000.0);
    for (int p = 0; p < 8; p++) begin
      src_on[p] = 0;
      gaps[p] = lm_gap[p];
      lm_gap[p] = 0;
    end
    wait_sources(2000.0);
    wait_data_quiet(100.0, 2000.0);
    for (int w = 0; w < 16; w++)
      reached[w] = 0;

    for (int round = 0; round < ROUNDS; round++) begin
      for (int p = 0; p < 8; p++) begin
        data_base[p] = lm_data_new[p];
        corrupted[p] = lm_corrupted[p];
        held[p ^ 1] = lm_held[p ^ 1];
        restarts[p] = lm_nak_restarts[p];
        nak_base[p] = lm_nak_at[p];
        damaged[p] = 0;
        lm_hold_word[p ^ 1] = (2 * p + 5 * round + int'(seed)) % 16;
        src_budget[p] = BURST_PACKETS;
        src_on[p] = 1;
      end

      // one damaged data flit in each burst, the second side's after the
      // first side's NAK has arrived
      do begin
        @(posedge core_clk);
        done = 1;
        for (int p = 0; p < 8; p++) begin
          if (p % 2 == round % 2)
            due = lm_data_new[p] - data_base[p] >= 2;
          else
            due = lm_nak_at[p ^ 1] != nak_base[p ^ 1];
          if (!damaged[p] && lm_corrupted[p] != corrupted[p]) begin
            lm_corrupt[p] = 0;
            damaged[p] = 1;
          end else if (!damaged[p] && due) begin
            lm_corrupt[p] = 1000;
          end
          done = done && damaged[p];
        end
      end while (!done && $realtime < watchdog_ns);
      wait_sources(1000.0);
      wait_data_quiet(60.0, 1000.0);

      for (int p = 0; p < 8; p++) begin
        if (lm_held[p ^ 1] == held[p ^ 1])
          fail($sformatf("NAK sweep round %0d: no NAK from port %0d was held for port %0d", round, p ^ 1, p));
        else if (lm_nak_restarts[p] == restarts[p])
          fail($sformatf("NAK sweep round %0d: port %0d made no restart that the link model could check", round, p));
        else if (lm_held_word[p ^ 1] >= 0)
          reached[lm_held_word[p ^ 1]] = 1;
        lm_hold_word[p ^ 1] = -1;
        src_budget[p] = -1;
        src_on[p] = 0;
      end
    end

    count = 0;
    for (int w = 0; w < 16; w++)
      count += reached[w];
    $display("NAK sweep: NAKs reached the senders at %0d of 16 words of their flits", count);
    if (count < 16)
      fail($sformatf("NAK sweep reached only %0d of the 16 words of a flit", count));
    for (int p = 0; p < 8; p++) begin
      lm_gap[p] = gaps[p];
      src_on[p] = 1;
    end
  endtask

  // Payload of every egress over 2.5 us from now
  task automatic payload_window(input string figure);
    payload_clear();
    steady_from = $realtime;
    steady_to = steady_from + 2500.0;
    wait_ns(2550.0);
    report_figures(figure, 0);
  endtask

  task automatic burst_window_empty(input int p);
    logic [31:0] value;
    reg_read(p, R_SEQ, value);
    if (value[15:8] != value[7:0] - 8'd1)
      fail($sformatf("SEQ of port %0d is %h before its burst, the window should be empty", p, value));
  endtask

  // Bursts into empty windows while the sender is busy. One side of every
  // pair streams first, so that each port of the other side receives a data
  // flit about every 20 cycles and answers it with a control flit carrying
  // the acknowledge and credit returns. Each of those ports then starts its
  // burst at its own random cycle, which lands at a random point of the
  // control flit being sent.
  task automatic busy_bursts();
    longint start [8];
    longint last;
    longint worst;
    longint round_worst;
    logic [7:0] ports;
    worst = 0;
    for (int round = 0; round < 4; round++) begin
      ports = (round % 2 == 0) ? 8'h55 : 8'hAA;
      for (int p = 0; p < 8; p++)
        src_on[p] = 0;
      wait_sources(2000.0);
      wait_ns(500.0);
      for (int p = 0; p < 8; p++)
        if (ports[p]) begin
          burst_window_empty(p);
          burst_arm(p);
        end
      for (int p = 0; p < 8; p++)
        if (!ports[p])
          src_on[p] = 1;
      wait_ns(400.0);
      last = 0;
      for (int p = 0; p < 8; p++)
        if (ports[p]) begin
          start[p] = cyc + longint'(urange(RS_TEST, 1, 2 * FLIT_CYCLES));
          if (start[p] > last)
            last = start[p];
        end
      while (cyc <= last) begin
        for (int p = 0; p < 8; p++)
          if (ports[p] && cyc == start[p])
            src_on[p] = 1;
        @(posedge core_clk);
      end
      wait_ns(400.0);
      round_worst = burst_judge(ports);
      if (round_worst > worst)
        worst = round_worst;
    end
    $display("burst intake with the far end streaming: longest pause %0d cycles within the first %0d slots at any port",
             worst, BURST_SLOTS);
  endtask

  // Multicast alone, then one VC alone at full rate on each pair. Multicast
  // goes first, so that the last slot each packer granted before its crossbar
  // VC starts is a multicast one.
  task automatic test_onevc();
    longint worst;
    watchdog_ns = 22000.0;
    for (int p = 0; p < 8; p++) begin
      src_vcs[p] = 4'(1 << (p / 2));
      sink_buffer[p] = 255;
    end
    power_up_links();

    mc_mask = 8'hFF;
    mc_vcs = 4'b0100;
    mc_on = 1;
    wait_ns(1200.0);
    payload_window("mcast_payload_gbps");
    for (int p = 0; p < 8; p++)
      if (payload_gbps(p) < 92.0)
        fail($sformatf("port %0d carries %0.2f Gb/s of multicast payload, below 92.0", p, payload_gbps(p)));
    mcast_idle(3000.0);
    wait_ns(500.0);

    // bursts into empty windows, a slot offered in every cycle
    for (int p = 0; p < 8; p++) begin
      burst_window_empty(p);
      burst_arm(p);
    end
    for (int p = 0; p < 8; p++)
      src_on[p] = 1;
    wait_ns(1200.0);
    worst = burst_judge(8'hFF);
    $display("burst intake: longest pause %0d cycles within the first %0d slots at any port", worst, BURST_SLOTS);

    payload_window("onevc_payload_gbps");
    for (int p = 0; p < 8; p++)
      if (payload_gbps(p) < 92.0)
        fail($sformatf("port %0d carries %0.2f Gb/s of payload on VC %0d alone, below 92.0",
                       p, payload_gbps(p), p / 2));

    busy_bursts();
    $display("burst intake: %0d bursts found the sender idle, %0d sending a control flit, %0d sending a data flit, %0d too close to a flit's edge to tell",
             burst_cases[SENDER_IDLE], burst_cases[SENDER_CONTROL], burst_cases[SENDER_DATA], burst_cases[SENDER_UNSURE]);
    if (burst_cases[SENDER_IDLE] == 0)
      fail("no burst started while the sender was idle");
    if (burst_cases[SENDER_CONTROL] == 0)
      fail("no burst started while the sender was sending a control flit");
    close_run(8'hFF);
    verdict();
  endtask

  // Link resets against every cycle of a multicast packet
  //
  // Each trial sends one multicast packet, of three slots or of one, to four
  // ports, one in each pair. Three of them take a link reset, one each by tx
  // reset, rx reset and REINIT, timed so that link_up falls at a chosen cycle
  // against the packet. The bench sees that cycle as the one before xbi_ready falls. The
  // fork is empty, so the last slot is offered two cycles after mci_ takes it,
  // and a port whose link_up falls by then can't have taken it and must be
  // counted in MC_DROPS. A port whose link_up falls later has taken a one-slot
  // packet and is not counted. After three slots it may be either, since the
  // port may have held back the last one. The fourth port must take the packet
  // whole. Offsets count from the last slot's offer, and each kind of reset
  // must meet each slot of a three-slot packet (-2 to 0) and a one-slot packet
  // one cycle before, at and after its slot (-1 to 1).
  task automatic mcast_link_reset_sweep();
    localparam int KINDS = 3;
    localparam int TRIALS = 32;
    string kind_name [KINDS] = '{"tx reset", "rx reset", "REINIT"};
    // cycles from a request to link_up falling, corrected after every trial
    int lead [KINDS] = '{7, 7, 6};
    bit covered [2][KINDS][4];
    int target [KINDS];
    int port [KINDS];
    longint request [KINDS];
    logic [31:0] drops [8];
    logic [31:0] value;
    longint delivered;
    longint start;
    longint offered;
    int size;
    int len;
    int other;
    int flip;
    int offset;
    bit done;

    for (int p = 0; p < 8; p++)
      reg_read(TOP, p, drops[p]);

    for (int t = 0; t < TRIALS; t++) begin
      done = 1;
      for (int z = 0; z < 2; z++)
        for (int k = 0; k < KINDS; k++)
          for (int o = z; o < z + 3; o++)
            if (!covered[z][k][o])
              done = 0;
      if (done)
        break;

      // three-slot and one-slot packets in turn, roles moving round the pairs
      size = t % 2;
      len = size == 0 ? 3 : 1;
      flip = (t / 4) % 2;
      for (int k = 0; k < KINDS; k++) begin
        port[k] = 2 * ((t + k) % 4) + flip;
        target[k] = size - 2;
        for (int o = size + 2; o >= size; o--)
          if (!covered[size][k][o])
            target[k] = o - 2;
      end
      other = 2 * ((t + 3) % 4) + (flip ^ 1);
      delivered = 0;
      for (int v = 0; v < 4; v++)
        delivered += sb_mc_packets[other ^ 1][v];

      start = cyc + 30;
      offered = start + len + 2;
      mc_mask = 8'(1 << port[0] | 1 << port[1] | 1 << port[2] | 1 << other);
      mc_len_min = len;
      src_len_max = len;
      mc_start_cycle = start;
      mc_budget = 1;
      mc_on = 1;
      for (int k = 0; k < KINDS; k++) begin
        request[k] = offered + target[k] - lead[k];
        fall_armed[port[k]] = 1;
      end
      hs_exact[port[2]] = 0;
      fork
        begin
          while (cyc < request[0])
            @(posedge core_clk);
          link_reset(port[0], 0, 8, -1);
        end
        begin
          while (cyc < request[1])
            @(posedge core_clk);
          link_reset(port[1], 1, 8, -1);
        end
        begin
          int n;
          bit err;
          n = event_open(port[2]);
          mg_at(request[2], 1, port[2], R_CTRL, 32'd1, value, err);
          lm_expect_init_after[port[2]] = $realtime + 40.0;
          event_close(port[2], n, LOSS_SETTLE_NS);
        end
      join
      while (mc_budget != 0 || mc_done[mc_cur_vc] != mc_count[mc_cur_vc])
        @(posedge core_clk);
      if (mc_first_cycle != start + 1 || mc_last_cycle != start + len)
        fail($sformatf("mci_ took the %0d-slot packet in cycles %0d to %0d, expected %0d to %0d",
                       len, mc_first_cycle, mc_last_cycle, start + 1, start + len));
      wait_all_up(8'hFF, 4000.0);
      hs_exact[port[2]] = 1;

      for (int k = 0; k < KINDS; k++) begin
        if (fall_armed[port[k]]) begin
          fail($sformatf("port %0d xbi_ready never fell after its %s", port[k], kind_name[k]));
          fall_armed[port[k]] = 0;
          continue;
        end
        offset = int'(fall_cycle[port[k]] - 1 - offered);
        lead[k] += offset - target[k];
        if (offset >= size - 2 && offset <= size)
          covered[size][k][offset + 2] = 1;
        reg_read(TOP, port[k], value);
        note($sformatf("%s of port %0d: link_up fell %0d cycles from the last slot of %0d, MC_DROPS +%0d",
                       kind_name[k], port[k], offset, len, value - drops[port[k]]));
        if (offset <= 0 && value != drops[port[k]] + 1)
          fail($sformatf("%s of port %0d: link_up fell %0d cycles from the offer of the last of %0d slots, MC_DROPS went from %0d to %0d",
                         kind_name[k], port[k], offset, len, drops[port[k]], value));
        else if (offset > 0 && len == 1 && value != drops[port[k]])
          fail($sformatf("%s of port %0d: link_up fell %0d cycles after the offer of a one-slot packet, MC_DROPS went from %0d to %0d",
                         kind_name[k], port[k], offset, drops[port[k]], value));
        else if (offset > 0 && value != drops[port[k]] && value != drops[port[k]] + 1)
          fail($sformatf("%s of port %0d: MC_DROPS went from %0d to %0d for one packet",
                         kind_name[k], port[k], drops[port[k]], value));
        drops[port[k]] = value;
      end
      for (int p = 0; p < 8; p++)
        if (p != port[0] && p != port[1] && p != port[2])
          reg_expect(TOP, p, drops[p], "MC_DROPS of a port that took the packet or was not in it");
      for (int v = 0; v < 4; v++)
        delivered -= sb_mc_packets[other ^ 1][v];
      if (delivered != -1)
        fail($sformatf("port %0d delivered %0d multicast packets of trial %0d, expected 1", other ^ 1, -delivered, t));
    end

    for (int z = 0; z < 2; z++)
      for (int k = 0; k < KINDS; k++)
        for (int o = z; o < z + 3; o++)
          if (!covered[z][k][o])
            fail($sformatf("no %s made link_up fall %0d cycles from the last slot of a %0d-slot packet",
                           kind_name[k], o - 2, z == 0 ? 3 : 1));
    mc_start_cycle = 0;
    mc_budget = -1;
    mc_on = 0;
  endtask

  // Core resets against every cycle of a five-slot multicast packet. The
  // fork's own reset comes one cycle after core_rst_n and the ports' three
  // cycles after, so a core reset from each of the cycles T0+1 to T0+5 (T0
  // being the cycle in which mci_ takes the first slot) meets the packet at
  // the fork while its slots are taken or offered. MC_DROPS must read 0, and
  // the next packet must reach every port whole.
  task automatic mcast_core_reset_sweep();
    longint delivered [8];
    longint start;
    for (int k = 1; k <= 5; k++) begin
      start = cyc + 30;
      mc_mask = 8'hFF;
      mc_len_min = 5;
      src_len_max = 5;
      mc_start_cycle = start;
      mc_budget = 1;
      mc_on = 1;
      core_reset(start + 1 + k);
      if (mc_first_cycle != start + 1)
        fail($sformatf("mci_ took the first slot in cycle %0d, expected %0d", mc_first_cycle, start + 1));
      for (int p = 0; p < 8; p++)
        reg_expect(TOP, p, 32'd0, "MC_DROPS after a core reset in a multicast packet");
      wait_all_up(8'hFF, 4000.0);
    end

    for (int p = 0; p < 8; p++) begin
      delivered[p] = 0;
      for (int v = 0; v < 4; v++)
        delivered[p] += sb_mc_packets[p][v];
    end
    mc_start_cycle = 0;
    mcast_one();
    wait_ns(400.0);
    for (int p = 0; p < 8; p++) begin
      for (int v = 0; v < 4; v++)
        delivered[p] -= sb_mc_packets[p][v];
      if (delivered[p] != -1)
        fail($sformatf("port %0d delivered %0d multicast packets after the core resets, expected 1", p, -delivered[p]));
    end
    for (int p = 0; p < 8; p++)
      reg_expect(TOP, p, 32'd0, "MC_DROPS after a packet with every link up");
    mc_budget = -1;
  endtask

  // Multicast with port 3 held in tx reset and port 5 reset mid-packet, then
  // link and core resets against every cycle of a packet
  task automatic test_mcast();
    int held;
    int expected [8];
    int pkt;
    longint delivered_before;
    logic [31:0] value;
    watchdog_ns = 24000.0;
    held = event_open(3);
    tx_hold[3] = 1;
    for (int p = 0; p < 8; p++) begin
      src_on[p] = 1;
      src_rate[p] = 300;
    end
    power_up();
    ready_must_be_low[3] = 1;
    wait_up(0, 4000.0);
    wait_up(4, 4000.0);
    wait_up(6, 4000.0);

    // later slots with empty masks, then random ones, which the fork must not use
    mc_mask = 8'hFF;
    mc_mask_random = 1;
    mc_later_masks = 1;
    mc_on = 1;
    wait_ns(1250.0);
    mc_later_masks = 2;
    wait_ns(1250.0);
    mcast_idle(3000.0);
    mc_later_masks = 0;

    // a long packet to ports 0, 1 and 5 on VC 1, held after its sixth slot
    mc_mask_random = 0;
    mc_mask = 8'h23;
    mc_vcs = 4'b0010;
    mc_len_min = 16;
    mc_on = 1;
    while (mc_cur_len == 0 || mc_cur_taken < 6)
      @(posedge core_clk);
    mc_pause = 1;
    pkt = mc_cur_pkt;
    wait_ns(30.0);
    link_reset(5, 0, 8, -1);
    wait_up(5, 4000.0);
    mc_pause = 0;
    mcast_idle(3000.0);

    // the next multicast packet on VC 1 reaches port 5's far end whole
    delivered_before = sb_mc_packets[4][1];
    mc_len_min = 1;
    mcast_one();
    wait_ns(800.0);
    // a crossbar packet may be open on the same VC at this time
    if (sb_mc_packets[4][1] != delivered_before + 1 || sb_last_mc[4][1] != pkt + 1 ||
        (sb_open[4][1] && sb_open_mc[4][1]))
      fail($sformatf("multicast packet %0d after the cut did not reach port 4 whole (last %0d, %0d packets)",
                     pkt + 1, sb_last_mc[4][1], sb_mc_packets[4][1] - delivered_before));
    mc_budget = -1;

    // drop counts: ports 2 and 3 were never up, port 5 went down once
    for (int p = 0; p < 8; p++)
      expected[p] = 0;
    for (int v = 0; v < 4; v++)
      for (int k = 0; k < mc_count[v]; k++) begin
        if (mc_masks[v][k % MC_MAX][2])
          expected[2]++;
        if (mc_masks[v][k % MC_MAX][3])
          expected[3]++;
      end
    expected[5] = 1;
    for (int p = 0; p < 8; p++)
      reg_expect(TOP, p, 32'(expected[p]), "MC_DROPS");

    // addresses 8 to 15 of the top read 0 and ignore writes, with no error
    for (int a = 8; a < 16; a++)
      reg_write(TOP, a, 32'hFFFF_FFFF);
    for (int a = 8; a < 16; a++)
      reg_expect(TOP, a, 32'd0, "top address 8 to 15");
    for (int p = 0; p < 8; p++)
      reg_expect(TOP, p, 32'(expected[p]), "MC_DROPS after writes to top addresses 8 to 15");
    reg_write(TOP, 3, 32'hFFFF_FFFF);
    reg_expect(TOP, 3, 32'd0, "MC_DROPS after a write");
    reg_expect(TOP, 2, 32'(expected[2]), "MC_DROPS of another port after a write");

    // every link up, the sources stopped and their queues empty
    for (int p = 0; p < 8; p++)
      src_on[p] = 0;
    tx_hold[3] = 0;
    ready_must_be_low[3] = 0;
    wait_all_up(8'hFF, 4000.0);
    event_close(3, held, LOSS_SETTLE_NS);
    wait_sources(3000.0);
    wait_ns(400.0);

    for (int p = 0; p < 8; p++)
      hs_exact[p] = 1;
    mcast_link_reset_sweep();
    mcast_core_reset_sweep();
    for (int p = 0; p < 8; p++)
      hs_exact[p] = 0;
    if (hs_compared[0] == 0)
      fail("xbi_ready was never compared with the link reset handshake");
    mc_len_min = 1;
    src_len_max = 20;

    close_run(8'hFF);
    verdict();
  endtask

  // Idle links that have carried no data flit (every ack is 255) and then
  // exactly one each way (every ack is 0). The two values differ in every
  // bit, and at both a port must send a header with nothing new no sooner
  // than KEEPALIVE after the last one.
  task automatic idle_ack_ends();
    logic [31:0] value;
    bit done;
    for (int p = 0; p < 8; p++)
      lm_check_idle[p] = 1;
    wait_ns(600.0);
    for (int p = 0; p < 8; p++) begin
      reg_read(p, R_SEQ, value);
      if (value != 32'h00FF_FF00)
        fail($sformatf("SEQ of port %0d is %h on a new link with no data, expected 00ffff00", p, value));
    end

    src_len_max = 1;
    for (int p = 0; p < 8; p++) begin
      src_budget[p] = 1;
      src_on[p] = 1;
    end
    wait_until(UNTIL_FIRST_PACKET, 8'hFF, 20.0, 1000.0, done);
    wait_ns(600.0);
    for (int p = 0; p < 8; p++) begin
      if (lm_data_new[p] != 1)
        fail($sformatf("port %0d sent %0d data flits for one slot, expected 1", p, lm_data_new[p]));
      reg_read(p, R_SEQ, value);
      if (value != 32'h0000_0001)
        fail($sformatf("SEQ of port %0d is %h after one data flit each way, expected 00000001", p, value));
    end

    for (int p = 0; p < 8; p++) begin
      lm_check_idle[p] = 0;
      src_on[p] = 0;
      src_budget[p] = -1;
    end
    src_len_max = 20;
  endtask

  // Duplicates on an idle link. Port A's output is cut while its far end B
  // sends a short burst, which A takes but whose acknowledges are lost. B then
  // times out and sends the burst again back to back, and A must answer every
  // duplicate with a fresh acknowledge, also one that arrives while it is
  // still sending the answer to the one before. A sends no data meanwhile, so
  // no flit of A is lost to the cut. Half the ports are A at a time.
  task automatic duplicate_bursts();
    bit done;
    int a;
    for (int half = 0; half < 2; half++) begin
      for (int q = 0; q < 4; q++)
        src_on[2 * q + half] = 0;
      wait_until(UNTIL_OFFERED, 8'h55 << half, 20.0, 1000.0, done);
      wait_ns(300.0);
      for (int q = 0; q < 4; q++) begin
        a = 2 * q + half;
        lm_cut[a] = 1;
        src_budget[a ^ 1] = 2 + q;
        src_rate[a ^ 1] = 1000;
      end
      wait_ns(420.0);
      for (int q = 0; q < 4; q++) begin
        a = 2 * q + half;
        lm_cut[a] = 0;
        src_budget[a ^ 1] = -1;
        src_rate[a ^ 1] = 3;
        src_on[a] = 1;
      end
      wait_ns(600.0);
    end
  endtask

  // Late duplicates. Half the ports at a time send one data flit of one slot,
  // whose credit the far end's sink holds back. The link model then sends a
  // copy of that flit and has the sink return the credit before the copy
  // ends, so the far end is sending its credit header when it judges the
  // copy. It must still answer the copy with a header of its own once that
  // flit is done, well within the 250 ns of the idle-link check.
  task automatic late_duplicates();
    bit done;
    int b;
    for (int p = 0; p < 8; p++) begin
      src_on[p] = 0;
      src_rate[p] = 1000;
    end
    wait_until(UNTIL_OFFERED, 8'hFF, 20.0, 1000.0, done);
    wait_ns(400.0);
    src_len_max = 1;
    for (int p = 0; p < 8; p++)
      sink_hold[p] = 1;

    for (int half = 0; half < 2; half++) begin
      for (int q = 0; q < 4; q++) begin
        b = 2 * q + half;
        src_budget[b] = 1;
        src_on[b] = 1;
      end
      wait_ns(200.0);
      for (int q = 0; q < 4; q++) begin
        b = 2 * q + half;
        lm_late_dup[b] = 1;
        lm_late_busy[b] = 0;
      end
      wait_until(UNTIL_LATE_DUPLICATE_SENT, 8'h55 << half, 20.0, 1500.0, done);
      for (int q = 0; q < 4; q++) begin
        b = 2 * q + half;
        if (lm_late_dup[b] != 0)
          fail($sformatf("the link from port %0d found no quiet time for a late duplicate", b));
        lm_late_dup[b] = 0;
        src_on[b] = 0;
        src_budget[b] = -1;
      end
      wait_ns(400.0);
      for (int q = 0; q < 4; q++)
        if (lm_late_busy[2 * q + half] != 1)
          fail($sformatf("port %0d sent no header of its own while a late duplicate reached it",
                         (2 * q + half) ^ 1));
    end

    for (int p = 0; p < 8; p++)
      sink_hold[p] = 0;
    src_len_max = 20;
  endtask

  // Every register of every port and of the top
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] status [8];
    logic [31:0] resets [8];
    logic [31:0] other;
    logic [31:0] next;
    logic [31:0] replays;
    logic [31:0] crc;
    bit err;
    longint corrupted;
    longint naks;
    longint forged;
    real t;
    watchdog_ns = 22000.0;
    mg_backpressure = 1;
    power_up_links();
    idle_ack_ends();
    for (int p = 0; p < 8; p++) begin
      src_on[p] = 1;
      src_rate[p] = 150;
    end

    // values after reset, and the read-only registers
    check_defaults("after reset");
    for (int p = 0; p < 8; p++) begin
      reg_read(p, R_STATUS, status[p]);
      reg_read(p, R_RESETS, resets[p]);
      if (status[p][1:0] != 2'd2 || !status[p][12] || status[p][31:13] != '0 || status[p][3:2] != '0)
        fail($sformatf("STATUS of port %0d is %h while up", p, status[p]));
      if (status[p][7:4] != lm_epoch[p])
        fail($sformatf("STATUS of port %0d gives epoch %0d, its flits carry %0d", p, status[p][7:4], lm_epoch[p]));
      reg_read(p, R_SEQ, value);
      if (value[31:24] != '0)
        fail($sformatf("SEQ of port %0d is %h", p, value));
      for (int a = 9; a < 16; a++)
        reg_expect(p, a, 32'd0, "unused address");
    end
    for (int p = 0; p < 8; p++)
      if (status[p][11:8] != status[p ^ 1][7:4])
        fail($sformatf("port %0d holds far epoch %0d, port %0d has epoch %0d", p, status[p][11:8], p ^ 1, status[p ^ 1][7:4]));
    for (int a = 0; a < 16; a++)
      reg_expect(TOP, a, 32'd0, "top register after reset");

    // writes with every bit set above the fields, different for each port
    for (int p = 0; p < 8; p++) begin
      reg_write(p, R_TIMEOUT, {16'hA5A5, 16'(200 + 37 * p)});
      reg_write(p, R_LIMIT, {28'hFFFFFFF, 4'(3 + p % 5)});
      reg_write(p, R_KEEPALIVE, {20'hFFFFF, 12'(100 + 9 * (p / 2))});
      reg_write(p, R_CTRL, 32'hFFFF_FFFE);
      reg_write(p, R_STATUS, 32'hFFFF_FFFF);
      for (int a = 9; a < 16; a++)
        reg_write(p, a, 32'hFFFF_FFFF);
    end
    for (int p = 0; p < 8; p++) begin
      reg_expect(p, R_CTRL, 32'd0, "CTRL after a write");
      reg_expect(p, R_TIMEOUT, 32'(200 + 37 * p), "TIMEOUT after a write");
      reg_expect(p, R_LIMIT, 32'(3 + p % 5), "REPLAY_LIMIT after a write");
      reg_expect(p, R_KEEPALIVE, 32'(100 + 9 * (p / 2)), "KEEPALIVE after a write");
      reg_expect(p, R_STATUS, status[p], "STATUS after a write");
      for (int a = 9; a < 16; a++)
        reg_expect(p, a, 32'd0, "unused address after a write");
    end
    for (int a = 8; a < 16; a++)
      reg_write(TOP, a, 32'hFFFF_FFFF);
    for (int a = 0; a < 16; a++)
      reg_expect(TOP, a, 32'd0, "top register after a write");

    // unknown operations and targets
    for (int op = 0; op < 16; op++)
      if (op != 1 && op != 2)
        mg(op, op % 9, op, 32'hDEAD_BEEF, value, err);
    for (int target = 9; target < 16; target++) begin
      mg(2, target, 1, 32'h0, value, err);
      mg(1, target, 1, 32'h1234_5678, value, err);
    end
    reg_expect(1, R_TIMEOUT, 32'(200 + 37), "TIMEOUT after requests with errors");

    // one corrupted flit from port 6 to port 7
    wait_ns(300.0);
    corrupted = lm_corrupted[6];
    lm_corrupt[6] = 1000;
    while (lm_corrupted[6] == corrupted)
      @(posedge core_clk);
    lm_corrupt[6] = 0;
    wait_ns(600.0);
    reg_expect(7, R_CRC, 32'(lm_bad_delivered[6]), "CRC_ERRORS after one bad flit");
    reg_read(6, R_REPLAYS, value);
    if (value == 0)
      fail("REPLAYS of port 6 did not count the replay after a NAK");
    reg_write(7, R_CRC, 32'd0);
    reg_expect(7, R_CRC, 32'd0, "CRC_ERRORS after a write");
    reg_write(6, R_REPLAYS, 32'h5);
    reg_expect(6, R_REPLAYS, 32'd0, "REPLAYS after a write");
    reg_expect(6, R_CRC, 32'd0, "CRC_ERRORS of the sender");

    // A NAK forged into a flit of the reserved type, with a good CRC, must be
    // dropped: no replay, no CRC error and no NAK in answer. The same NAK in
    // a control flit starts one replay.
    wait_ns(300.0);
    for (int forge = 0; forge < 2; forge++) begin
      reg_read(7, R_REPLAYS, replays);
      reg_read(7, R_CRC, crc);
      naks = lm_naks[7];
      forged = lm_forged[6];
      lm_forge_type[6] = forge == 0 ? 2'd0 : T_CONTROL;
      lm_forge[6] = 1;
      t = $realtime;
      while (lm_forged[6] == forged && $realtime < t + 3000.0)
        @(posedge core_clk);
      if (lm_forged[6] == forged)
        fail("port 6 sent no control flit in which to forge a NAK");
      wait_ns(600.0);
      reg_expect(7, R_REPLAYS, replays + forge, forge == 0 ? "REPLAYS after a NAK in a flit of the reserved type" :
                 "REPLAYS after a NAK forged into a control flit");
      reg_expect(7, R_CRC, crc, "CRC_ERRORS after a forged flit with a good CRC");
      if (forge == 0 && lm_naks[7] != naks)
        fail("port 7 answered a flit of the reserved type with a NAK");
    end
    if (lm_reserved_delivered[6] != 1)
      fail($sformatf("%0d flits of the reserved type reached port 7, expected 1", lm_reserved_delivered[6]));

    // A short keepalive on an idle link, checked on the wire, and a short
    // timeout there: with nothing unacknowledged it must never fire. Both
    // ends must have the same keepalive.
    src_on[2] = 0;
    src_on[3] = 0;
    wait_ns(400.0);
    reg_read(2, R_RESETS, resets[2]);
    reg_read(3, R_RESETS, resets[3]);
    reg_write(2, R_KEEPALIVE, 32'd24);
    reg_write(3, R_KEEPALIVE, 32'd24);
    reg_write(2, R_REPLAYS, 32'd0);
    reg_write(3, R_REPLAYS, 32'd0);
    reg_write(2, R_TIMEOUT, 32'd40);
    reg_write(3, R_TIMEOUT, 32'd40);
    wait_ns(800.0);
    for (int p = 2; p < 4; p++) begin
      reg_expect(p, R_REPLAYS, 32'd0, "REPLAYS of an idle link with a short TIMEOUT");
      reg_expect(p, R_RESETS, resets[p], "LINK_RESETS of an idle link with a short TIMEOUT");
      reg_write(p, R_TIMEOUT, 32'(200 + 37 * p));
    end
    reg_write(2, R_KEEPALIVE, 32'd118);
    reg_write(3, R_KEEPALIVE, 32'd118);
    src_on[2] = 1;
    src_on[3] = 1;

    // Idle links with a trickle of packets: an acknowledge or a new credit
    // count goes out promptly, and a keepalive with nothing new no sooner
    // than KEEPALIVE
    for (int p = 0; p < 8; p++) begin
      reg_write(p, R_TIMEOUT, 32'd300);
      reg_write(p, R_KEEPALIVE, 32'd1000);
      src_rate[p] = 3;
    end
    wait_ns(300.0);
    for (int p = 0; p < 8; p++)
      lm_check_idle[p] = 1;
    wait_ns(1000.0);
    duplicate_bursts();
    late_duplicates();
    for (int p = 0; p < 8; p++) begin
      src_on[p] = 1;
      lm_check_idle[p] = 0;
      src_rate[p] = 150;
      reg_write(p, R_TIMEOUT, 32'(200 + 37 * p));
      reg_write(p, R_KEEPALIVE, 32'(100 + 9 * (p / 2)));
    end

    // REINIT from UP, then twice in a row
    reg_read(5, R_STATUS, other);
    reg_write(4, R_CTRL, 32'd1);
    wait_up(4, 4000.0);
    reg_read(4, R_STATUS, value);
    if (value[7:4] != status[4][7:4] + 4'd1)
      fail($sformatf("REINIT moved the epoch of port 4 from %0d to %0d", status[4][7:4], value[7:4]));
    reg_expect(4, R_RESETS, resets[4] + 1, "LINK_RESETS after REINIT");
    reg_expect(5, R_RESETS, resets[5] + 1, "LINK_RESETS of the far end after REINIT");
    reg_read(5, R_STATUS, next);
    if (next[11:8] != value[7:4] || next[7:4] != other[7:4])
      fail($sformatf("port 5 STATUS %h after port 4 re-initialised with epoch %0d", next, value[7:4]));
    reg_expect(4, R_TIMEOUT, 32'(200 + 37 * 4), "TIMEOUT after REINIT");
    reg_expect(4, R_KEEPALIVE, 32'(100 + 9 * 2), "KEEPALIVE after REINIT");

    reg_write(6, R_CTRL, 32'd1);
    reg_write(6, R_CTRL, 32'd1);
    wait_up(6, 4000.0);
    reg_read(6, R_STATUS, value);
    if (value[7:4] != status[6][7:4] + 4'd2)
      fail($sformatf("two REINITs moved the epoch of port 6 from %0d to %0d", status[6][7:4], value[7:4]));
    reg_expect(6, R_RESETS, resets[6] + 2, "LINK_RESETS after two REINITs");
    wait_traffic(8'hF0, 4'hF, 1, 3000.0, "traffic after REINIT");

    // sequence numbers once everything is acknowledged
    for (int p = 0; p < 8; p++)
      src_on[p] = 0;
    drain(8'hFF);
    wait_ns(400.0);
    for (int p = 0; p < 8; p++) begin
      reg_read(p, R_SEQ, value);
      if (value[7:0] != 8'(lm_next_seq[p]) || value[15:8] != 8'(lm_next_seq[p] - 1) ||
          value[23:16] != 8'(lm_next_seq[p ^ 1] - 1) || value[31:24] != '0)
        fail($sformatf("SEQ of port %0d is %h, the link carried next %0d and the far end's next %0d",
                       p, value, lm_next_seq[p], lm_next_seq[p ^ 1]));
    end
    reg_write(0, R_SEQ, 32'hFFFF_FFFF);
    reg_read(0, R_SEQ, value);
    if (value[7:0] != 8'(lm_next_seq[0]))
      fail("a write changed SEQ");

    saturation();
    close_run(8'hFF);
    verdict();
  endtask

  // Floods run out, or the run fails
  task automatic wait_floods(input real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while ((mc_flood > 0 || lm_flood[1] > 0 || lm_flood[3] > 0 || lm_flood[5] > 0 || lm_flood[7] > 0) &&
           $realtime < limit)
      wait_ns(50.0);
    if (mc_flood > 0 || lm_flood[1] > 0 || lm_flood[3] > 0 || lm_flood[5] > 0 || lm_flood[7] > 0)
      fail($sformatf("floods not done after %0.1f ns: %0d multicast packets and %0d/%0d/%0d/%0d words left",
                     timeout_ns, mc_flood, lm_flood[1], lm_flood[3], lm_flood[5], lm_flood[7]));
    for (int d = 0; d < 8; d++)
      lm_flood[d] = 0;
    mc_flood = 0;
    wait_ns(100.0);
  endtask

  // Counters at saturation
  //
  // The odd ports are held in tx reset and the even ones re-initialised, so
  // every link_up is low and the even ports wait in INIT. Lone first words
  // fill the idle cycles of every link, each one a flit cut short by the
  // next, and a one-slot multicast packet to every port is offered in each
  // cycle. The even ports count the cut flits. The odd ports drop what
  // arrives in their own link reset and count nothing. The init flits of the
  // even ports are cut, because they would leave no idle cycle.
  task automatic saturation();
    localparam int COUNT_MAX = 65535;
    localparam int MORE = 100;
    int n [4];
    logic [31:0] value;
    longint cut_base [8];
    longint flooded_base [8];
    watchdog_ns = $realtime + 100000.0;
    for (int q = 0; q < 4; q++)
      n[q] = event_open(2 * q);
    for (int p = 1; p < 8; p += 2)
      tx_hold[p] = 1;
    for (int p = 0; p < 8; p += 2)
      reg_write(p, R_CTRL, 32'd1);
    wait_ns(300.0);
    for (int p = 0; p < 8; p++) begin
      reg_read(p, R_STATUS, value);
      if (value[1:0] != (p % 2 == 0 ? 2'd1 : 2'd0))
        fail($sformatf("port %0d is in link state %0d before the floods", p, value[1:0]));
      reg_write(p, R_CRC, 32'd0);
      reg_write(TOP, p, 32'd0);
    end
    for (int d = 0; d < 8; d++) begin
      cut_base[d] = lm_cut_delivered[d];
      flooded_base[d] = lm_flooded[d];
      lm_flood[d] = d % 2 == 1 ? COUNT_MAX + 64 : 1000000;
      lm_cut[d] = d % 2 == 0;
    end
    mc_flood_mask = 8'hFF;
    mc_flood = COUNT_MAX + 64;
    wait_floods(90000.0);

    for (int p = 0; p < 8; p++) begin
      if (p % 2 == 0) begin
        if (lm_cut_delivered[p ^ 1] - cut_base[p ^ 1] < COUNT_MAX)
          fail($sformatf("only %0d cut-short flits reached port %0d", lm_cut_delivered[p ^ 1] - cut_base[p ^ 1], p));
        reg_expect(p, R_CRC, 32'hFFFF, "CRC_ERRORS at saturation");
      end else begin
        if (lm_flooded[p ^ 1] - flooded_base[p ^ 1] < 1000)
          fail($sformatf("only %0d lone first words reached port %0d in link reset", lm_flooded[p ^ 1] - flooded_base[p ^ 1], p));
        reg_expect(p, R_CRC, 32'd0, "CRC_ERRORS of a port in link reset");
      end
      reg_expect(TOP, p, 32'hFFFF, "MC_DROPS at saturation");
    end
    for (int a = 8; a < 16; a++)
      reg_write(TOP, a, 32'hFFFF_FFFF);
    for (int p = 0; p < 8; p++)
      reg_expect(TOP, p, 32'hFFFF, "MC_DROPS at saturation after writes to top addresses 8 to 15");

    // cleared counters count again from zero
    reg_write(0, R_CRC, 32'hFFFF_FFFF);
    reg_write(TOP, 1, 32'd0);
    reg_write(TOP, 6, 32'hFFFF_FFFF);
    reg_expect(0, R_CRC, 32'd0, "CRC_ERRORS cleared at saturation");
    cut_base[1] = lm_cut_delivered[1];
    lm_flood[1] = MORE;
    mc_flood = MORE;
    wait_floods(1000.0);
    reg_expect(0, R_CRC, 32'(lm_cut_delivered[1] - cut_base[1]), "CRC_ERRORS counting again after a clear");
    if (lm_cut_delivered[1] - cut_base[1] != MORE)
      fail($sformatf("%0d cut-short flits reached port 0 after the clear, expected %0d", lm_cut_delivered[1] - cut_base[1], MORE));
    reg_expect(2, R_CRC, 32'hFFFF, "CRC_ERRORS of another port after a clear");
    for (int p = 0; p < 8; p++)
      reg_expect(TOP, p, p == 1 || p == 6 ? 32'(MORE) : 32'hFFFF, "MC_DROPS counting again after a clear");

    for (int p = 0; p < 8; p++) begin
      lm_cut[p] = 0;
      tx_hold[p] = 0;
    end
    wait_all_up(8'hFF, 4000.0);
    for (int q = 0; q < 4; q++)
      event_close(2 * q, n[q], LOSS_SETTLE_NS);
  endtask

  // tx or rx reset of port p at its minimum length, at a word of a flit
  task automatic link_reset(input int p, input bit rx, input int length, input int phase);
    int n;
    real t;
    real release_at;
    n = event_open(p);
    if (rx) begin
      rx_req_phase[p] = phase;
      rx_req_len[p] = length;
      while (rx_req_len[p] != 0)
        @(posedge core_clk);
      t = rx_started_at[p];
      release_at = t + real'(length) * tx_period[p ^ 1];
      lm_expect_init_after[p] = t + 30.0;
    end else begin
      tx_req_phase[p] = phase;
      tx_req_len[p] = length;
      while (tx_req_len[p] != 0)
        @(posedge core_clk);
      t = tx_started_at[p];
      release_at = t + real'(length) * tx_period[p];
      lm_expect_init_after[p] = t + 4.0 * tx_period[p];
    end
    while ($realtime < release_at)
      @(posedge core_clk);
    event_close(p, n, LOSS_SETTLE_NS);
  endtask

  // One link reset in mid-traffic on one VC, with management requests to the
  // port across its end, then the checks of what the reset must keep
  task automatic episode(input int p, input bit rx, input int vc, input int phase, input real delay);
    int f;
    logic [31:0] status_p;
    logic [31:0] status_f;
    logic [31:0] resets_p;
    logic [31:0] resets_f;
    logic [31:0] crc_p;
    logic [31:0] crc_f;
    longint cut_p;
    longint cut_f;
    logic [31:0] value;
    real t;
    f = p ^ 1;
    wait_ns(delay);
    src_vcs[p] = 4'(1 << vc);
    src_vcs[f] = 4'(1 << vc);
    wait_ns(600.0);
    reg_read(p, R_STATUS, status_p);
    reg_read(f, R_STATUS, status_f);
    reg_read(p, R_RESETS, resets_p);
    reg_read(f, R_RESETS, resets_f);
    reg_read(p, R_CRC, crc_p);
    reg_read(f, R_CRC, crc_f);
    cut_p = lm_cut_delivered[p] + lm_bad_delivered[p];
    cut_f = lm_cut_delivered[f] + lm_bad_delivered[f];
    t = $realtime;
    fork
      link_reset(p, rx, 8, phase);
      begin
        wait_ns(4.0);
        while ($realtime < t + 60.0) begin
          reg_expect(p, R_TIMEOUT, 32'(reg_timeout[p]), "TIMEOUT across a link reset");
          reg_write(p, R_KEEPALIVE, 32'(reg_keepalive[p]));
        end
      end
    join
    if (ready_low_at[p] < t)
      fail($sformatf("port %0d xbi_ready never fell during its %s reset", p, rx ? "rx" : "tx"));
    wait_up(p, 4000.0);
    reg_read(p, R_STATUS, value);
    if (value[7:4] != status_p[7:4] + 4'd1 || value[11:8] != status_f[7:4])
      fail($sformatf("port %0d STATUS %h after its reset, before %h", p, value, status_p));
    reg_read(f, R_STATUS, value);
    if (value[7:4] != status_f[7:4] || value[11:8] != status_p[7:4] + 4'd1)
      fail($sformatf("port %0d STATUS %h after the far end's reset, before %h", f, value, status_f));
    reg_expect(p, R_RESETS, resets_p + 1, "LINK_RESETS after a link reset");
    reg_expect(f, R_RESETS, resets_f + 1, "LINK_RESETS of the far end after a link reset");

    // The far end counts the flit that the reset cut short on the wire. The
    // port itself drops what arrives in its own link reset and counts nothing.
    reg_expect(f, R_CRC, crc_f + 32'(lm_cut_delivered[p] + lm_bad_delivered[p] - cut_p),
               "CRC_ERRORS of the far end after a link reset");
    reg_expect(p, R_CRC, crc_p + 32'(lm_cut_delivered[f] + lm_bad_delivered[f] - cut_f),
               "CRC_ERRORS after its own link reset");
    reg_expect(p, R_KEEPALIVE, 32'(reg_keepalive[p]), "KEEPALIVE written during a link reset");
    reg_expect(p, R_LIMIT, 32'(reg_limit[p]), "REPLAY_LIMIT after a link reset");
    src_vcs[p] = 4'hF;
    src_vcs[f] = 4'hF;
    wait_traffic(8'(3 << (p & 6)), 4'hF, 2, 3000.0, "traffic after a link reset");
  endtask

  task automatic test_link_resets(input bit rx);
    longint aborts;
    longint cuts;
    watchdog_ns = 16000.0;
    for (int p = 0; p < 8; p++)
      sink_buffer[p] = 24;
    power_up_traffic();
    for (int p = 0; p < 8; p++) begin
      reg_write(p, R_TIMEOUT, 32'(900 + p));
      reg_write(p, R_LIMIT, 32'd6);
      reg_write(p, R_KEEPALIVE, 32'(100 + p / 2));
    end
    mc_mask = 8'hFF;
    mc_mask_random = 1;
    mc_rate = 300;
    mc_on = 1;
    fork
      episode(0, rx, 0, 0, 0.0);
      episode(3, rx, 1, 5, 250.0);
      episode(4, rx, 2, 10, 500.0);
      episode(7, rx, 3, 15, 750.0);
    join
    fork
      episode(1, rx, 2, 2, 0.0);
      episode(2, rx, 3, 7, 250.0);
      episode(5, rx, 0, 12, 500.0);
      episode(6, rx, 1, 3, 750.0);
    join
    aborts = 0;
    for (int p = 0; p < 8; p++)
      for (int v = 0; v < 4; v++)
        aborts += sb_aborts[p][v];
    if (aborts == 0)
      fail("no partly delivered packet was cut by a link reset, so xbe_abort went untested");
    cuts = 0;
    for (int d = 0; d < 8; d++)
      cuts += lm_cut_delivered[d];
    if (cuts == 0)
      fail("no link reset cut a flit short on the wire, so its count in CRC_ERRORS went untested");
    close_run(8'hFF);
    verdict();
  endtask

  // REINIT written n times in a row to port p. Each one is a new local link
  // reset with a new epoch, also while the link is still DOWN, so LINK_RESETS
  // must count exactly n (2050 takes it past bit 11).
  task automatic reinit_burst(input int p, input int n);
    int event_number;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] unused;
    bit err;
    reg_read(p, R_STATUS, status);
    reg_read(p, R_RESETS, value);
    event_number = event_open(p);
    for (int k = 0; k < n; k++)
      mg(1, p, R_CTRL, 32'd1, unused, err);
    lm_expect_init_after[p] = $realtime + 40.0;
    event_close(p, event_number, LOSS_SETTLE_NS);
    reg_expect(p, R_RESETS, value + 32'(n), "LINK_RESETS after REINITs in a row");
    reg_read(p, R_STATUS, value);
    if (value[7:4] != status[7:4] + 4'(n))
      fail($sformatf("%0d REINITs moved the epoch of port %0d from %0d to %0d", n, p, status[7:4], value[7:4]));
    wait_up(p, 4000.0);
  endtask

  // REINIT at one port of a pair and then at the other, 0 to 220 cycles later,
  // while data streams both ways. The first init flit of each new epoch is
  // held in the channel until the far end is at a chosen word of the flit it
  // is sending, and each pair steps that word through the 16 words of a flit
  // at each end. The first REINIT thus
  // reaches the far end as a re-init at a known phase of its flits, and the
  // second one finds the link coming up or up again. The link model checks
  // that every flit keeps the epochs of its own link. A trial ends once both
  // ends have sent init flits after the second REINIT (or started a link
  // without one) and then data again.
  task automatic reinit_pair(input int q, input int trials, output int held);
    int a;
    int b;
    int n;
    int delta;
    longint start;
    longint inits_a;
    longint inits_b;
    longint direct_a;
    longint held_a;
    longint held_b;
    real limit;
    logic [31:0] unused;
    bit err;
    a = 2 * q + q % 2;
    b = a ^ 1;
    held = 0;
    for (int t = 0; t < trials; t++) begin
      delta = t * 220 / (trials - 1);
      while (mg_busy)
        @(posedge core_clk);
      start = cyc + 2;
      n = event_open(a);
      held_a = lm_held[a];
      held_b = lm_held[b];
      lm_hold_epoch[a] = (int'(lm_epoch[a]) + 1) % 16;
      lm_hold_word[a] = (5 * t + 4 * q) % 16;
      mg_at(start, 1, a, R_CTRL, 32'd1, unused, err);
      lm_expect_init_after[a] = $realtime + 40.0;
      lm_hold_epoch[b] = (int'(lm_epoch[b]) + 1) % 16;
      lm_hold_word[b] = (5 * t + 4 * q + 8) % 16;
      mg_at(start + delta, 1, b, R_CTRL, 32'd1, unused, err);
      lm_expect_init_after[b] = $realtime + 40.0;
      inits_a = lm_inits[a];
      inits_b = lm_inits[b];
      direct_a = lm_direct_links[a];
      limit = $realtime + 3000.0;
      while (!(lm_inits[b] != inits_b && (lm_inits[a] != inits_a || lm_direct_links[a] != direct_a)) &&
             $realtime < limit)
        @(posedge core_clk);
      while (!(lm_up[a] && lm_up[b] && lm_session_new[a] >= 2 && lm_session_new[b] >= 2) && $realtime < limit)
        @(posedge core_clk);
      if ($realtime >= limit)
        fail($sformatf("pair %0d carried no data within 3000 ns of REINITs %0d cycles apart", q, delta));
      event_close(a, n, LOSS_SETTLE_NS);
      held += int'(lm_held[a] - held_a + lm_held[b] - held_b);
      lm_hold_word[a] = -1;
      lm_hold_word[b] = -1;
    end
  endtask

  task automatic reinit_pairs();
    localparam int TRIALS = 16;
    int held [4];
    longint direct;
    wait_traffic(8'hFF, 4'hF, 1, 3000.0, "traffic before the REINIT pairs");
    fork
      reinit_pair(0, TRIALS, held[0]);
      begin
        wait_ns(90.0);
        reinit_pair(1, TRIALS, held[1]);
      end
      begin
        wait_ns(180.0);
        reinit_pair(2, TRIALS, held[2]);
      end
      begin
        wait_ns(270.0);
        reinit_pair(3, TRIALS, held[3]);
      end
    join
    direct = 0;
    for (int p = 0; p < 8; p++)
      direct += lm_direct_links[p];
    $display("REINIT pairs: %0d trials, %0d init flits held, %0d links started without an init flit",
             4 * TRIALS, held[0] + held[1] + held[2] + held[3], direct);
    wait_all_up(8'hFF, 4000.0);
  endtask

  task automatic test_core_reset();
    watchdog_ns = 60000.0;
    for (int p = 0; p < 8; p++)
      sink_buffer[p] = 48;
    power_up_traffic();
    mc_mask = 8'hFF;
    mc_mask_random = 1;
    mc_rate = 200;
    mc_on = 1;
    for (int p = 0; p < 8; p++) begin
      reg_write(p, R_TIMEOUT, 32'd777);
      reg_write(p, R_KEEPALIVE, 32'd99);
    end
    wait_ns(600.0);
    mc_on = 0;

    // in full traffic
    core_reset(cyc + longint'(urange(RS_TEST, 10, 200)));
    for (int p = 0; p < 8; p++)
      reg_expect(TOP, p, 32'd0, "MC_DROPS after core reset");
    wait_all_up(8'hFF, 4000.0);
    wait_traffic(8'hFF, 4'hF, 2, 3000.0, "traffic after core reset");
    check_defaults("after core reset");
    // bringing the links up after a core reset alone is no link reset
    for (int p = 0; p < 8; p++)
      reg_expect(p, R_RESETS, 32'd0, "LINK_RESETS after a core reset");
    held_epoch_init(2);
    // with the sources stopped, since the burst takes about 18 us
    for (int p = 0; p < 8; p++)
      src_on[p] = 0;
    reinit_burst(0, 2050);
    reinit_wrap(5);
    for (int p = 0; p < 8; p++)
      src_on[p] = 1;
    reinit_pairs();

    // again while the links are coming up
    mc_on = 1;
    core_reset(cyc + longint'(urange(RS_TEST, 100, 600)));
    mc_on = 0;
    wait_all_up(8'hFF, 4000.0);
    mc_on = 1;
    wait_traffic(8'hFF, 4'hF, 2, 3000.0, "traffic after a core reset during link init");
    reuse_sweep();
    close_run(8'hFF);
    verdict();
  endtask

  // A port just out of a core reset is at epoch 0 and sends init flits
  // without an echo, and its far end may still be UP holding epoch 0 for it.
  // Both ends of a pair share the core reset, so the link model makes the
  // case: after a REINIT of port d, every init flit of d reaches the far end
  // with the epoch that the far end holds and no echo. The far end must take
  // them as a new far link and send init flits of its own while they last.
  // Once they stop, the real epoch of d reaches it and the link comes up.
  task automatic held_epoch_init(input int d);
    localparam real HOLD_NS = 1000.0;
    logic [31:0] status_d;
    logic [31:0] status_f;
    int f;
    int n;
    real t;
    f = d ^ 1;
    reg_read(d, R_STATUS, status_d);
    reg_read(f, R_STATUS, status_f);
    if (status_f[1:0] != 2'd2 || !status_f[12] || status_f[11:8] != status_d[7:4])
      fail($sformatf("port %0d STATUS %h before init flits of its held epoch, port %0d STATUS %h", f, status_f, d, status_d));

    n = event_open(d);
    lm_stale_epoch[d] = status_f[11:8];
    lm_stale_sent[d] = 0;
    lm_stale_init[d] = 1;
    rejoin_arm(f);
    reg_write(d, R_CTRL, 32'd1);
    t = $realtime;
    while (rejoin_init_at[f] >= NEVER_NS && $realtime < t + HOLD_NS)
      @(posedge core_clk);
    // a few more reach the far end in INIT, where they repeat its held epoch
    wait_ns(100.0);
    lm_stale_init[d] = 0;
    rejoin_armed[f] = 0;
    if (rejoin_init_at[f] >= NEVER_NS)
      fail($sformatf("port %0d stayed UP through %0d init flits of the epoch %0d that it holds, without echo, from port %0d",
                     f, lm_stale_sent[d], status_f[11:8], d));
    else
      $display("init flits of the held epoch: port %0d sent an init flit %0.1f ns after the first of them left port %0d",
               f, rejoin_init_at[f] - lm_stale_first_at[d], d);

    wait_up(d, 4000.0);
    event_close(d, n, LOSS_SETTLE_NS);
    wait_traffic(8'(3 << (d & 6)), 4'hF, 2, 3000.0, "traffic after init flits of the held epoch");
  endtask

  // Sixteen REINITs of port p in a row, each within the handshake of the one
  // before, so no init flit leaves in between and the 4-bit epoch comes back
  // to the one that the far end holds. The far end must take the first init
  // flit, which carries no echo, as a new far link and re-initialise exactly
  // once.
  task automatic reinit_wrap(input int p);
    logic [31:0] resets_f;
    reg_read(p ^ 1, R_RESETS, resets_f);
    reinit_burst(p, 16);
    reg_expect(p ^ 1, R_RESETS, resets_f + 1, "LINK_RESETS of the far end after 16 REINITs");
  endtask

  // core, tx and rx resets of every port at once, at their minimum lengths
  task automatic all_resets(input int delay);
    longint start;
    start = cyc + longint'(delay);
    fork
      core_reset(start);
      begin
        while (cyc + 1 < start)
          @(posedge core_clk);
        for (int p = 0; p < 8; p++) begin
          tx_req_phase[p] = -1;
          tx_req_len[p] = 8;
          rx_req_phase[p] = -1;
          rx_req_len[p] = 8;
        end
      end
    join
  endtask

  task automatic test_all_resets();
    watchdog_ns = 14000.0;
    for (int p = 0; p < 8; p++)
      sink_buffer[p] = 32;
    power_up_traffic();
    for (int p = 0; p < 8; p++)
      reg_write(p, R_TIMEOUT, 32'd500);
    mc_mask = 8'hFF;
    mc_mask_random = 1;
    mc_rate = 300;
    mc_on = 1;
    wait_ns(real'(urange(RS_TEST, 200, 800)));
    all_resets(urange(RS_TEST, 3, 40));
    wait_ns(real'(urange(RS_TEST, 50, 400)));
    all_resets(urange(RS_TEST, 3, 40));
    wait_all_up(8'hFF, 4000.0);
    check_defaults("after all resets");
    wait_traffic(8'hFF, 4'hF, 2, 3000.0, "traffic after all resets");
    wait_ns(real'(urange(RS_TEST, 100, 600)));
    all_resets(urange(RS_TEST, 3, 40));
    wait_all_up(8'hFF, 4000.0);
    wait_traffic(8'hFF, 4'hF, 2, 3000.0, "traffic after all resets");
    close_run(8'hFF);
    verdict();
  endtask

  // Timeouts in the middle of a replay
  //
  // Both directions of every link are cut, so no acknowledge arrives and
  // each port's timer expires every TIMEOUT cycles while it replays its
  // window. TIMEOUT differs by one cycle from port to port and round to round
  // over more than a flit time, which moves the expiry across the cycles in
  // which a flit starts. REPLAY_LIMIT 15 keeps the links up through the cut.
  task automatic timeout_phase_sweep();
    localparam int ROUNDS = 3;
    localparam int FIRST = 96;
    localparam int TIMEOUTS = 7;
    longint gobacks [8];
    for (int p = 0; p < 8; p++)
      reg_write(p, R_LIMIT, 32'd15);
    for (int round = 0; round < ROUNDS; round++) begin
      for (int p = 0; p < 8; p++)
        reg_write(p, R_TIMEOUT, 32'(FIRST + 8 * round + p));
      wait_ns(100.0);
      for (int p = 0; p < 8; p++) begin
        gobacks[p] = lm_gobacks[p];
        lm_cut[p] = 1;
      end
      wait_ns(real'(TIMEOUTS * (FIRST + 8 * round + 8)) * core_period);
      for (int p = 0; p < 8; p++)
        lm_cut[p] = 0;
      wait_ns(300.0);
      for (int p = 0; p < 8; p++)
        if (lm_gobacks[p] - gobacks[p] < TIMEOUTS - 1)
          fail($sformatf("port %0d made %0d replays in %0d timeouts of %0d cycles with its acknowledges cut",
                         p, lm_gobacks[p] - gobacks[p], TIMEOUTS, FIRST + 8 * round + p));
    end
    for (int p = 0; p < 8; p++) begin
      reg_write(p, R_TIMEOUT, 32'd1024);
      reg_write(p, R_LIMIT, 32'd8);
    end
  endtask

  // An acknowledge that arrives as the timeout fires
  //
  // Every port sends one data flit of one slot into an empty window. TIMEOUT
  // steps one cycle at a time across the round trip of the flit's
  // acknowledge, so that in some trials the timeout moves the send pointer
  // back to the flit just as its acknowledge arrives. After the flit and its
  // replay the port may send only a new data flit, which the link model
  // checks. The sweep must contain trials with a replay and trials without.
  task automatic ack_timeout_race();
    localparam int ROUNDS = 4;
    localparam int FIRST = 50;
    longint gobacks [8];
    int replayed;
    int quiet;
    src_len_max = 1;
    for (int p = 0; p < 8; p++)
      src_on[p] = 0;
    wait_sources(2000.0);
    wait_data_quiet(100.0, 2000.0);
    replayed = 0;
    quiet = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int p = 0; p < 8; p++)
        reg_write(p, R_TIMEOUT, 32'(FIRST + 8 * round + p));
      wait_ns(50.0);
      for (int p = 0; p < 8; p++) begin
        gobacks[p] = lm_gobacks[p];
        src_budget[p] = 1;
        src_on[p] = 1;
      end
      wait_ns(200.0);
      for (int p = 0; p < 8; p++) begin
        if (lm_gobacks[p] != gobacks[p])
          replayed++;
        else
          quiet++;
        src_on[p] = 0;
        src_budget[p] = -1;
      end
    end
    if (replayed == 0 || quiet == 0)
      fail($sformatf("TIMEOUT from %0d to %0d cycles gave %0d trials with a replay and %0d without, so it missed the round trip of an acknowledge",
                     FIRST, FIRST + 8 * ROUNDS - 1, replayed, quiet));
    for (int p = 0; p < 8; p++) begin
      reg_write(p, R_TIMEOUT, 32'd1024);
      src_on[p] = 1;
    end
    src_len_max = 20;
  endtask

  // KEEPALIVE 0 acts as 1, so a port that hears nothing takes its link reset
  // REPLAY_LIMIT cycles into the silence. It must take exactly one, then wait
  // in INIT while its far end stays silent. Half the ports listen at a time.
  task automatic silence_keepalive_zero();
    int events [4];
    logic [31:0] status [8];
    logic [31:0] resets [8];
    logic [31:0] value;
    int p;
    for (int half = 0; half < 2; half++) begin
      for (int q = 0; q < 8; q++) begin
        reg_read(q, R_STATUS, status[q]);
        reg_read(q, R_RESETS, resets[q]);
      end
      for (int q = 0; q < 4; q++) begin
        events[q] = event_open(2 * q);
        lm_cut[2 * q + 1 - half] = 1;
      end
      for (int q = 0; q < 4; q++)
        reg_write(2 * q + half, R_KEEPALIVE, 32'd0);
      wait_ns(400.0);
      for (int q = 0; q < 4; q++) begin
        p = 2 * q + half;
        reg_read(p, R_STATUS, value);
        if (value[1:0] != 2'd1 || value[7:4] != status[p][7:4] + 4'd1 || value[12])
          fail($sformatf("port %0d STATUS %h after a silence at KEEPALIVE 0, before %h", p, value, status[p]));
        reg_expect(p, R_RESETS, resets[p] + 1, "LINK_RESETS after a silence at KEEPALIVE 0");
        reg_write(p, R_KEEPALIVE, 32'd128);
      end
      for (int q = 0; q < 4; q++)
        lm_cut[2 * q + 1 - half] = 0;
      wait_all_up(8'hFF, 4000.0);
      for (int q = 0; q < 4; q++)
        event_close(2 * q, events[q], LOSS_SETTLE_NS);
      for (int q = 0; q < 8; q++)
        reg_expect(q, R_RESETS, resets[q] + 1, "LINK_RESETS at both ends after a silence at KEEPALIVE 0");
    end
  endtask

  // Going UP makes a header update due, so that the far end gets its echo
  // without waiting for a keepalive. Both ends of every pair are idle at
  // KEEPALIVE 3000 when one of them takes REINIT. Its init flits carry no
  // echo, and the far end answers the first with an init flit that echoes
  // the new epoch. The port goes UP on that flit, after the header of its own
  // init flit in progress was built, and must start a flit that echoes the
  // far end within UPDATE_NS of the arrival.
  task automatic reinit_first_header();
    localparam int KEEPALIVE_LONG = 3000;
    localparam real WATCH_NS = 1500.0;
    int ports [4] = '{0, 3, 4, 7};
    logic [31:0] status [8];
    bit new_seen [8];
    real new_at [8];
    real up_at [8];
    real worst;
    real t;
    bit done;
    bit late;
    int p;

    for (int q = 0; q < 8; q++)
      src_on[q] = 0;
    wait_sources(2000.0);
    wait_ns(600.0);
    for (int q = 0; q < 8; q++)
      reg_write(q, R_KEEPALIVE, 32'(KEEPALIVE_LONG));
    for (int k = 0; k < 4; k++) begin
      p = ports[k];
      reg_read(p, R_STATUS, status[p]);
      new_seen[p] = 0;
      up_at[p] = NEVER_NS;
      rejoin_arm(p);
    end
    for (int k = 0; k < 4; k++)
      reg_write(ports[k], R_CTRL, 32'd1);

    // A flit that echoes the new epoch reaches the port only after its first
    // init flit of that epoch, which the link model has seen by then.
    t = $realtime;
    do begin
      @(posedge core_clk);
      done = 1;
      for (int k = 0; k < 4; k++) begin
        p = ports[k];
        if (!new_seen[p] && lm_epoch[p] == status[p][7:4] + 4'd1) begin
          new_seen[p] = 1;
          new_at[p] = $realtime;
        end
        if (new_seen[p] && up_at[p] >= NEVER_NS && lm_echo_at[p] > new_at[p])
          up_at[p] = lm_echo_at[p];
        if (rejoin_echo_at[p] >= NEVER_NS)
          done = 0;
      end
    end while (!done && $realtime < t + WATCH_NS);

    worst = 0.0;
    late = 0;
    for (int k = 0; k < 4; k++) begin
      p = ports[k];
      rejoin_armed[p] = 0;
      if (up_at[p] >= NEVER_NS) begin
        fail($sformatf("port %0d received no flit echoing its epoch within %0.0f ns of its REINIT", p, WATCH_NS));
        late = 1;
      end else if (rejoin_echo_at[p] - up_at[p] > UPDATE_NS) begin
        fail($sformatf("port %0d went UP at %0.1f ns and started no flit echoing its far end within %0.0f ns, KEEPALIVE %0d",
                       p, up_at[p], UPDATE_NS, KEEPALIVE_LONG));
        late = 1;
      end else if (rejoin_echo_at[p] - up_at[p] > worst) begin
        worst = rejoin_echo_at[p] - up_at[p];
      end
    end
    if (!late)
      $display("first echo after REINIT at KEEPALIVE %0d: at most %0.1f ns after the flit that brought the port up",
               KEEPALIVE_LONG, worst);

    wait_all_up(8'hFF, 4000.0);
    for (int q = 0; q < 8; q++) begin
      reg_write(q, R_KEEPALIVE, 32'd128);
      src_on[q] = 1;
    end
  endtask

  // Port 2's PCS output cut for good while both ends have data in flight:
  // port 3 must time out REPLAY_LIMIT times, leave UP, and multicast to the
  // other ports goes on. KEEPALIVE is set long, so that the silence rule
  // comes too late to act first. Then port 6's output is cut for a while with
  // REPLAY_LIMIT 0, which acts as 1, and a short KEEPALIVE: port 7 must take
  // its link reset after one keepalive interval of silence, well before its
  // first timeout. The interval is below the round trip of bringing the link
  // up (about 120 cycles), so the link comes back only because the far end's
  // repeated init flits count as well. Last, TIMEOUT 0 on port 4.
  task automatic test_dead_link();
    int n;
    real t;
    real timeout;
    real silence;
    longint inits;
    longint gobacks;
    logic [31:0] value;
    logic [31:0] replays;
    logic [31:0] resets [8];
    int events [4];
    real seen [4];
    longint quiet_inits [4];
    watchdog_ns = 30000.0;
    for (int p = 0; p < 8; p++)
      src_rate[p] = 700;
    power_up_traffic();
    reinit_first_header();
    silence_keepalive_zero();

    // Silence rule on every port, with KEEPALIVE 200 and REPLAY_LIMIT 3 (600
    // cycles). A cut of 300 cycles, shorter than that and than TIMEOUT, must
    // pass with no link reset and no lost packet. A cut of 900 cycles must
    // take the silent end down after 600 cycles, and the link comes back.
    for (int p = 0; p < 8; p++) begin
      reg_write(p, R_KEEPALIVE, 32'd200);
      reg_write(p, R_LIMIT, 32'd3);
    end
    silence = 600.0 * core_period;
    for (int half = 0; half < 2; half++) begin
      for (int p = 0; p < 8; p++)
        reg_read(p, R_RESETS, resets[p]);
      for (int q = 0; q < 4; q++)
        lm_cut[2 * q + half] = 1;
      wait_ns(300.0 * core_period);
      for (int q = 0; q < 4; q++)
        lm_cut[2 * q + half] = 0;
      wait_ns(600.0);
      for (int p = 0; p < 8; p++)
        reg_expect(p, R_RESETS, resets[p], "LINK_RESETS after a cut shorter than REPLAY_LIMIT keepalives");

      for (int q = 0; q < 4; q++) begin
        events[q] = event_open(2 * q);
        seen[q] = -1.0;
        quiet_inits[q] = lm_inits[2 * q + 1 - half];
      end
      t = $realtime;
      for (int q = 0; q < 4; q++)
        lm_cut[2 * q + half] = 1;
      while ($realtime < t + silence + 300.0) begin
        @(posedge core_clk);
        for (int q = 0; q < 4; q++)
          if (seen[q] < 0.0 && lm_inits[2 * q + 1 - half] != quiet_inits[q])
            seen[q] = $realtime;
      end
      for (int q = 0; q < 4; q++) begin
        lm_cut[2 * q + half] = 0;
        if (seen[q] < 0.0)
          fail($sformatf("port %0d took no link reset after %0.1f ns of silence", 2 * q + 1 - half, silence));
        else if (seen[q] < t + silence - 60.0)
          fail($sformatf("port %0d took its link reset %0.1f ns into a silence, REPLAY_LIMIT x KEEPALIVE is %0.1f ns",
                         2 * q + 1 - half, seen[q] - t, silence));
      end
      wait_all_up(8'hFF, 4000.0);
      for (int q = 0; q < 4; q++)
        event_close(2 * q, events[q], LOSS_SETTLE_NS);
      // one link reset at the silent end, one re-init at the other
      for (int p = 0; p < 8; p++)
        reg_expect(p, R_RESETS, resets[p] + 1, "LINK_RESETS after a silence");
      wait_traffic(8'hFF, 4'hF, 1, 3000.0, "traffic after a silence");
    end

    for (int p = 0; p < 8; p++) begin
      reg_write(p, R_KEEPALIVE, 32'd128);
      reg_write(p, R_LIMIT, 32'd8);
    end
    timeout_phase_sweep();
    ack_timeout_race();

    for (int p = 2; p < 4; p++) begin
      reg_write(p, R_TIMEOUT, 32'd300);
      reg_write(p, R_KEEPALIVE, 32'd1000);
      reg_write(p, R_LIMIT, 32'd3);
    end
    for (int p = 6; p < 8; p++) begin
      reg_write(p, R_KEEPALIVE, 32'd100);
      reg_write(p, R_LIMIT, 32'd0);
    end
    timeout = 300.0 * core_period;
    silence = 100.0 * core_period;
    mc_mask = 8'hFF;
    mc_rate = 500;
    mc_on = 1;
    wait_ns(800.0);

    reg_read(3, R_REPLAYS, replays);
    n = event_open(2);
    inits = lm_inits[3];
    gobacks = lm_gobacks[3];
    t = $realtime;
    lm_cut[2] = 1;
    while (lm_inits[3] == inits && $realtime < t + 4.0 * timeout + 400.0)
      @(posedge core_clk);
    if (lm_inits[3] == inits)
      fail("port 3 did not take a link reset after REPLAY_LIMIT timeouts");
    else if ($realtime < t + 3.0 * timeout - 100.0)
      fail($sformatf("port 3 took a link reset %0.1f ns after its acknowledges stopped, before 3 timeouts",
                     $realtime - t));
    // the timeout that reaches the limit starts no replay
    if (lm_gobacks[3] - gobacks != 2)
      fail($sformatf("port 3 replayed %0d times before its link reset, REPLAY_LIMIT 3 allows exactly 2",
                     lm_gobacks[3] - gobacks));
    wait_ns(1000.0);
    reg_expect(3, R_REPLAYS, replays + 2, "REPLAYS up to the link reset at REPLAY_LIMIT 3");
    reg_read(2, R_STATUS, value);
    if (value[1:0] == 2'd2)
      fail("port 2 is still UP with a dead transmit side");
    reg_read(3, R_STATUS, value);
    if (value[1:0] == 2'd2)
      fail("port 3 is still UP with a dead far end");
    wait_traffic(8'h33, 4'hF, 2, 3000.0, "multicast and traffic with one link dead");
    for (int p = 0; p < 8; p++)
      if (p == 0 || p == 1 || p == 4 || p == 5)
        reg_expect(TOP, p, 32'd0, "MC_DROPS of a port that stayed up");
    reg_read(TOP, 2, value);
    if (value == 0)
      fail("MC_DROPS of port 2 did not count");
    reg_read(TOP, 3, value);
    if (value == 0)
      fail("MC_DROPS of port 3 did not count");

    n = event_open(6);
    inits = lm_inits[7];
    gobacks = lm_gobacks[7];
    t = $realtime;
    lm_cut[6] = 1;
    while (lm_inits[7] == inits && $realtime < t + silence + 300.0)
      @(posedge core_clk);
    if (lm_inits[7] == inits)
      fail("port 7 with REPLAY_LIMIT 0 did not take a link reset after one keepalive interval of silence");
    else if ($realtime < t + silence - 60.0)
      fail($sformatf("port 7 took a link reset %0.1f ns after the far end fell silent, KEEPALIVE is %0.1f ns",
                     $realtime - t, silence));
    if (lm_gobacks[7] != gobacks)
      fail("port 7 replayed before the silence of its far end took the link down");
    wait_ns(300.0);
    lm_cut[6] = 0;
    wait_up(6, 4000.0);
    event_close(6, n, LOSS_SETTLE_NS);
    wait_traffic(8'hC0, 4'hF, 2, 3000.0, "traffic after the cut link came back");

    // TIMEOUT 0 acts as 1. Port 4 is idle with everything acknowledged when
    // its acknowledges are cut and its source starts again. Its first flit
    // then times out in every cycle, so it must start exactly REPLAY_LIMIT - 1
    // replays and take its link reset long before the 1000-cycle silence rule.
    // Multicast is stopped first, since any flit of port 4 still unacknowledged
    // when TIMEOUT 0 lands would start the replays early.
    mcast_idle(3000.0);
    src_on[4] = 0;
    for (int p = 4; p < 6; p++)
      reg_write(p, R_KEEPALIVE, 32'd1000);
    reg_write(4, R_LIMIT, 32'd4);
    window_empty(4, 3000.0);
    reg_read(4, R_REPLAYS, replays);
    reg_read(4, R_RESETS, resets[4]);
    n = event_open(4);
    reg_write(4, R_TIMEOUT, 32'd0);
    inits = lm_inits[4];
    lm_cut[5] = 1;
    wait_ns(40.0);
    t = $realtime;
    src_on[4] = 1;
    while (lm_inits[4] == inits && $realtime < t + 1000.0)
      @(posedge core_clk);
    if (lm_inits[4] == inits)
      fail("port 4 with TIMEOUT 0 took no link reset within 1000 ns of sending with its acknowledges cut");
    else if ($realtime > t + 300.0)
      fail($sformatf("port 4 with TIMEOUT 0 took its link reset %0.1f ns after it started sending", $realtime - t));
    reg_write(4, R_TIMEOUT, 32'd1024);
    reg_write(4, R_LIMIT, 32'd8);
    lm_cut[5] = 0;
    wait_up(4, 4000.0);
    event_close(4, n, LOSS_SETTLE_NS);
    reg_expect(4, R_REPLAYS, replays + 3, "REPLAYS at TIMEOUT 0 and REPLAY_LIMIT 4");
    reg_expect(4, R_RESETS, resets[4] + 1, "LINK_RESETS at TIMEOUT 0 and REPLAY_LIMIT 4");
    for (int p = 4; p < 6; p++)
      reg_write(p, R_KEEPALIVE, 32'd128);
    wait_traffic(8'h30, 4'hF, 2, 3000.0, "traffic after TIMEOUT 0");
    close_run(8'hF3);
    verdict();
  endtask

  // Flits in flight across a reset
  //
  // Pairs 0 to 3 get lines of 20, 50, 83 and 120 ns each way. A port out of
  // a core reset is at epoch 0 again, and sixteen REINITs bring its epoch
  // back too, so flits that the far end sent to the old link may echo the
  // new one. Each event is placed a part of a round trip after a port of the
  // pair came up, while the far end may still be sending init flits that
  // echo it. The event is over once both ends have come up on flits sent
  // after they could have seen the new link, and from then on no packet may
  // go missing.

  localparam real REUSE_LINE [4] = '{20.0, 50.0, 83.0, 120.0};

  int    reuse_event [4] = '{default: -1};
  int    reuse_taker [4];
  real   reuse_from [4];
  string reuse_what [4];
  real   reuse_reset_end = 0.0;
  int    reuse_trials [2] = '{default: 0};
  int    reuse_stale_trials [2] = '{default: 0};

  // from a flit's close to its acknowledge: the line both ways and about
  // 100 ns in the two ports
  function automatic real reuse_round_trip(int q);
    return 2.0 * REUSE_LINE[q] + 100.0;
  endfunction

  // When the first init flit that port a started after t had reached its
  // far end whole
  function automatic real reuse_seen_at(int a, real t);
    real init_at;
    init_at = wire_after(0, a, t);
    if (init_at >= NEVER_NS)
      return NEVER_NS;
    return init_at + lm_line_ns[a] + 17.0 * tx_period[a];
  endfunction

  // Stale flits at port x after an event that ended at t: good flits of the
  // far end that echo the epoch x has now, which the far end started before
  // the first init flit of x after t had reached it. Only those that arrive
  // more than 20 ns after t count, since the port may still be in its link
  // reset before that. Counts the init flits and the data flits that came
  // after the first of them.
  function automatic void reuse_stale(input int x, input real t, inout int inits, inout int data);
    int f;
    int entry;
    longint k;
    real seen;
    real first;
    logic [127:0] h;
    f = x ^ 1;
    seen = reuse_seen_at(x, t);
    first = NEVER_NS;
    k = lm_rx_count[f] - RX_LOG;
    if (k < 0)
      k = 0;
    for (; k < lm_rx_count[f]; k++) begin
      entry = int'(k % RX_LOG);
      h = lm_rx_header[f][entry];
      if (lm_rx_at[f][entry] > t + 20.0 && lm_rx_sent[f][entry] < seen && h_echo_valid(h) &&
          h_echo(h) == lm_epoch[x]) begin
        if (h_type(h) == T_INIT) begin
          inits++;
          if (first >= NEVER_NS)
            first = lm_rx_at[f][entry];
        end else if (h_type(h) == T_DATA && lm_rx_at[f][entry] > first) begin
          data++;
        end
      end
    end
  endfunction

  function automatic void reuse_close(int q, real over);
    int stale_init;
    int stale_data;
    int kind;
    ev_to[q][reuse_event[q]] = over;
    reuse_event[q] = -1;
    if (reuse_what[q] == "")
      return;
    stale_init = 0;
    stale_data = 0;
    for (int x = 2 * q; x < 2 * q + 2; x++)
      if (reuse_taker[q] < 0 || reuse_taker[q] == x)
        reuse_stale(x, reuse_from[q], stale_init, stale_data);
    kind = reuse_taker[q] < 0 ? 0 : 1;
    reuse_trials[kind]++;
    if (stale_init > 0 && stale_data > 0)
      reuse_stale_trials[kind]++;
    if (over >= NEVER_NS)
      $display("reuse: %s, pair %0d, line %0.0f ns: not up again before the next core reset, %0d stale init flits and %0d stale data flits after them",
               reuse_what[q], q, REUSE_LINE[q], stale_init, stale_data);
    else
      $display("reuse: %s, pair %0d, line %0.0f ns: up again %0.1f ns later, %0d stale init flits and %0d stale data flits after them",
               reuse_what[q], q, REUSE_LINE[q], over - reuse_from[q], stale_init, stale_data);
  endfunction

  function automatic void reuse_open(int q, int n, int taker, string what);
    reuse_event[q] = n;
    reuse_taker[q] = taker;
    reuse_from[q] = $realtime;
    reuse_what[q] = what;
  endfunction

  // After a core reset each port comes up for good on its first flit that
  // echoes it. After REINITs the far end may still come up on a flit of the
  // old link, but only until the first init flit of the new one reaches it.
  // We take its first flit after init that starts 30 ns after that init flit
  // arrived, since a port judges a flit about 7 ns after its last word and
  // starts a flit 10 to 13 ns after deciding it.
  function automatic void reuse_update(int q);
    int a;
    int b;
    real up_a;
    real up_b;
    real seen;
    if (reuse_event[q] < 0)
      return;
    a = reuse_taker[q] < 0 ? 2 * q : reuse_taker[q];
    b = a ^ 1;
    up_a = wire_after(1, a, reuse_from[q]);
    if (reuse_taker[q] < 0) begin
      up_b = wire_after(1, b, reuse_from[q]);
    end else begin
      seen = reuse_seen_at(a, reuse_from[q]);
      up_b = seen >= NEVER_NS ? NEVER_NS : wire_after(1, b, seen + 30.0);
    end
    if (up_a < NEVER_NS && up_b < NEVER_NS)
      reuse_close(q, up_a > up_b ? up_a : up_b);
  endfunction

  task automatic reuse_cycle();
    @(posedge core_clk);
    for (int q = 0; q < 4; q++)
      reuse_update(q);
  endtask

  // first port of pair q up after t, -1 if neither
  function automatic int reuse_first_up(int q, real t);
    real up_0;
    real up_1;
    up_0 = wire_after(1, 2 * q, t);
    up_1 = wire_after(1, 2 * q + 1, t);
    if (up_0 >= NEVER_NS && up_1 >= NEVER_NS)
      return -1;
    return up_0 <= up_1 ? 2 * q : 2 * q + 1;
  endfunction

  // Core reset number t, a part of pair q's round trip after the first port
  // of the pair came up. With q negative it comes at once and is not
  // reported, which starts the sweep.
  task automatic reuse_core_reset(input int t, input int q, input real part);
    int a;
    int x;
    real limit;
    longint start;
    int n [4];
    string what [4];

    start = cyc + 2;
    if (q >= 0) begin
      limit = $realtime + 4000.0;
      while (reuse_first_up(q, reuse_reset_end) < 0 && $realtime < limit)
        reuse_cycle();
      a = reuse_first_up(q, reuse_reset_end);
      if (a < 0) begin
        fail($sformatf("pair %0d not up within 4000 ns of a core reset", q));
        return;
      end
      start = cyc + 2 + longint'($floor((wire_after(1, a, reuse_reset_end) + part * reuse_round_trip(q) -
                                         $realtime) / core_period));
    end
    reset_from = start;
    reset_to = start + 16;
    while (cyc + 1 < start)
      reuse_cycle();

    for (int p = 0; p < 4; p++) begin
      n[p] = event_open(2 * p);
      x = reuse_first_up(p, reuse_reset_end);
      if (q < 0)
        what[p] = "";
      else if (x < 0)
        what[p] = $sformatf("core reset %0d while the link comes up", t);
      else
        what[p] = $sformatf("core reset %0d %0.1f ns after port %0d came up", t,
                            $realtime - wire_after(1, x, reuse_reset_end), x);
      if (reuse_event[p] >= 0)
        reuse_close(p, NEVER_NS);
    end
    for (int p = 0; p < 8; p++)
      lm_expect_init_after[p] = $realtime + 30.0;
    reg_model_defaults();
    while (core_reset_in(cyc))
      reuse_cycle();
    reuse_reset_end = $realtime;
    for (int p = 0; p < 4; p++)
      reuse_open(p, n[p], -1, what[p]);
  endtask

  // One REINIT of port a, so that its link has just come up, then sixteen
  // in a row a part of the pair's round trip after port a came up
  task automatic reuse_reinit(input int a, input real part);
    int q;
    int n;
    real up;
    real limit;
    real t;
    logic [31:0] unused;
    bit err;
    q = a / 2;

    n = event_open(a);
    mg(1, a, R_CTRL, 32'd1, unused, err);
    lm_expect_init_after[a] = $realtime + 40.0;
    reuse_open(q, n, a, "");
    limit = $realtime + 4000.0;
    while (wire_after(1, a, reuse_from[q]) >= NEVER_NS && $realtime < limit)
      reuse_cycle();
    up = wire_after(1, a, reuse_from[q]);
    if (up >= NEVER_NS) begin
      fail($sformatf("port %0d not up within 4000 ns of its REINIT", a));
      reuse_close(q, $realtime);
      return;
    end
    while ($realtime < up + part * reuse_round_trip(q))
      reuse_cycle();
    if (reuse_event[q] >= 0)
      reuse_close(q, $realtime);

    t = $realtime;
    n = event_open(a);
    for (int k = 0; k < 16; k++)
      mg(1, a, R_CTRL, 32'd1, unused, err);
    lm_expect_init_after[a] = $realtime + 40.0;
    reuse_open(q, n, a, $sformatf("16 REINITs of port %0d %0.1f ns after it came up (%0.1f ns long)", a, t - up,
                                  $realtime - t));
    limit = $realtime + 4000.0;
    while (reuse_event[q] >= 0 && $realtime < limit)
      reuse_cycle();
    if (reuse_event[q] >= 0) begin
      fail($sformatf("pair %0d not up again within 4000 ns of 16 REINITs of port %0d", q, a));
      reuse_close(q, $realtime);
    end
  endtask

  // The sweep, with traffic on every port. Core reset t comes a part of pair
  // REUSE_CORE_PAIR[t]'s round trip after that pair came up, and the other
  // pairs take it wherever they are. The REINIT bursts go to the two long
  // lines, where stale flits can outlast sixteen REINITs (about 135 ns).
  // Trial k alone runs with +case=k, and +fraction_pct sets the part of the
  // round trip for every trial.
  localparam int  REUSE_CORE_TRIALS = 6;
  localparam int  REUSE_CORE_PAIR [6] = '{0, 1, 2, 3, 2, 3};
  localparam real REUSE_CORE_PART [6] = '{0.1, 0.1, 0.1, 0.1, 0.4, 0.4};
  localparam int  REUSE_REINIT_TRIALS = 4;
  localparam int  REUSE_REINIT_PORT [4] = '{4, 5, 6, 7};
  localparam real REUSE_REINIT_PART [4] = '{0.05, 0.15, 0.3, 0.1};

  task automatic reuse_sweep();
    int only;
    int fraction_pct;
    real part;
    real limit;
    bit open;

    only = plusarg_or("case", -1);
    fraction_pct = plusarg_or("fraction_pct", -1);
    mcast_idle(4000.0);
    for (int q = 0; q < 4; q++) begin
      lm_line_ns[2 * q] = REUSE_LINE[q];
      lm_line_ns[2 * q + 1] = REUSE_LINE[q];
    end
    for (int p = 0; p < 8; p++)
      src_on[p] = 1;
    reuse_core_reset(0, -1, 0.0);

    for (int t = 0; t < REUSE_CORE_TRIALS; t++)
      if (only < 0 || only == t) begin
        part = REUSE_CORE_PART[t];
        if (fraction_pct >= 0)
          part = real'(fraction_pct) / 100.0;
        reuse_core_reset(t, REUSE_CORE_PAIR[t], part);
      end
    limit = $realtime + 4000.0;
    do begin
      reuse_cycle();
      open = 0;
      for (int q = 0; q < 4; q++)
        if (reuse_event[q] >= 0)
          open = 1;
    end while (open && $realtime < limit);
    for (int q = 0; q < 4; q++)
      if (reuse_event[q] >= 0) begin
        fail($sformatf("pair %0d not up again within 4000 ns of the last core reset", q));
        reuse_close(q, $realtime);
      end
    wait_traffic(8'hFF, 4'hF, 2, 3000.0, "traffic after the core resets");

    // TIMEOUT above the round trip, as in the errors run, plus the line both ways
    for (int p = 0; p < 8; p++)
      reg_write(p, R_TIMEOUT, 32'(300 + int'(2.0 * REUSE_LINE[p / 2] / core_period)));
    for (int t = 0; t < REUSE_REINIT_TRIALS; t++)
      if (only < 0 || only == REUSE_CORE_TRIALS + t) begin
        part = REUSE_REINIT_PART[t];
        if (fraction_pct >= 0)
          part = real'(fraction_pct) / 100.0;
        reuse_reinit(REUSE_REINIT_PORT[t], part);
      end
    wait_traffic(8'hFF, 4'hF, 2, 3000.0, "traffic after the REINITs");

    $display("reuse: stale init and data flits reached a port in %0d of %0d pairs at a core reset and %0d of %0d REINIT bursts",
             reuse_stale_trials[0], reuse_trials[0], reuse_stale_trials[1], reuse_trials[1]);
    if (only < 0 && (reuse_stale_trials[0] == 0 || reuse_stale_trials[1] == 0))
      fail("stale flits reached no port after a core reset or after a REINIT burst, so the case went untested");
  endtask

  task automatic test_reuse_in_flight();
    watchdog_ns = 40000.0;
    power_up();
    reuse_sweep();
    close_run(8'hFF);
    verdict();
  endtask

  // Test selection

  initial begin
    string name;
    int value;
    if ($value$plusargs("test=%s", name))
      test_name = name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    rng_seed(seed);
    settings_default();
    records_reset();
    lm_reset_stats();
    payload_clear();
    $display("RUN test=%s seed=%0d core_clk %0.4f ns", test_name, seed, core_period);
    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "onevc": test_onevc();
      "mcast": test_mcast();
      "regs": test_regs();
      "reset_core": test_core_reset();
      "reset_tx": test_link_resets(0);
      "reset_rx": test_link_resets(1);
      "reset_all": test_all_resets();
      "deadlink": test_dead_link();
      "reuse_in_flight": test_reuse_in_flight();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
