// Four-state reset check of ltl_top: no control output is unknown after reset
`timescale 1ns/10fs

module ltl_xreset;

  // reset lengths, the Interface document's minimums
  localparam int CORE_RESET_CYCLES = 16;
  localparam int LINK_RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 512;

  localparam real CORE_HALF_NS = 0.941 / 2.0;
  localparam real TX_HALF_NS = 1.2047 / 2.0;
  localparam real RX_HALF_NS = 1.2044 / 2.0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

`define LTL_PORT_SIGNALS(n) \
  logic         p``n``_tx_clk = 1'b0; \
  logic         p``n``_rx_clk = 1'b0; \
  logic         p``n``_tx_rst_n = 1'b0; \
  logic         p``n``_rx_rst_n = 1'b0; \
  logic         p``n``_xbi_valid = 1'b0; \
  logic [1:0]   p``n``_xbi_vc = '0; \
  logic         p``n``_xbi_last = 1'b0; \
  logic [127:0] p``n``_xbi_slot = '0; \
  logic [3:0]   p``n``_xbi_ready; \
  logic         p``n``_xbe_valid; \
  logic [1:0]   p``n``_xbe_vc; \
  logic         p``n``_xbe_last; \
  logic [127:0] p``n``_xbe_slot; \
  logic [3:0]   p``n``_xbe_abort; \
  logic [3:0]   p``n``_xbe_credit = '0; \
  logic         p``n``_ptx_valid; \
  logic         p``n``_ptx_sof; \
  logic [127:0] p``n``_ptx_data; \
  logic         p``n``_prx_valid = 1'b0; \
  logic         p``n``_prx_sof = 1'b0; \
  logic [127:0] p``n``_prx_data = '0;

  `LTL_PORT_SIGNALS(0)
  `LTL_PORT_SIGNALS(1)
  `LTL_PORT_SIGNALS(2)
  `LTL_PORT_SIGNALS(3)
  `LTL_PORT_SIGNALS(4)
  `LTL_PORT_SIGNALS(5)
  `LTL_PORT_SIGNALS(6)
  `LTL_PORT_SIGNALS(7)

  logic         mci_valid = 1'b0;
  logic [7:0]   mci_mask = '0;
  logic [1:0]   mci_vc = '0;
  logic         mci_last = 1'b0;
  logic [127:0] mci_slot = '0;
  logic         mci_ready;
  logic         mgi_valid = 1'b0;
  logic [127:0] mgi_slot = '0;
  logic         mgi_ready;
  logic         mgo_valid;
  logic [127:0] mgo_slot;
  logic         mgo_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic [51:0]  scan_in = '0;
  logic [51:0]  scan_out;

  ltl_top dut (.*);

  // clocks
  // The PHY clocks of each port start at a different phase against core_clk.
  always #(CORE_HALF_NS) core_clk = ~core_clk;

`define LTL_PORT_CLOCKS(n) \
  initial begin \
    #(0.113 * (n + 1)); \
    forever #(TX_HALF_NS) p``n``_tx_clk = ~p``n``_tx_clk; \
  end \
  initial begin \
    #(0.071 * (n + 1) + 0.3); \
    forever #(RX_HALF_NS) p``n``_rx_clk = ~p``n``_rx_clk; \
  end

  `LTL_PORT_CLOCKS(0)
  `LTL_PORT_CLOCKS(1)
  `LTL_PORT_CLOCKS(2)
  `LTL_PORT_CLOCKS(3)
  `LTL_PORT_CLOCKS(4)
  `LTL_PORT_CLOCKS(5)
  `LTL_PORT_CLOCKS(6)
  `LTL_PORT_CLOCKS(7)

  // resets
  // Each reset is released just after an edge of its own clock. +reset_cycles=N
  // replaces every minimum by N, which makes the bad input of the self-test.
  function automatic int reset_length(input int minimum);
    int cycles;
    if ($value$plusargs("reset_cycles=%d", cycles)) begin
      return cycles;
    end
    return minimum;
  endfunction

  int core_cycles = reset_length(CORE_RESET_CYCLES);
  int link_cycles = reset_length(LINK_RESET_CYCLES);
  int released = 0;

  initial begin
    if (core_cycles > 0) begin
      repeat (core_cycles) @(posedge core_clk);
      #0.05;
    end
    core_rst_n = 1'b1;
    released++;
  end

`define LTL_PORT_RESET(n, kind) \
  initial begin \
    if (link_cycles > 0) begin \
      repeat (link_cycles) @(posedge p``n``_``kind``_clk); \
      #0.05; \
    end \
    p``n``_``kind``_rst_n = 1'b1; \
    released++; \
  end

`define LTL_PORT_RESETS(n) \
  `LTL_PORT_RESET(n, tx) \
  `LTL_PORT_RESET(n, rx)

  `LTL_PORT_RESETS(0)
  `LTL_PORT_RESETS(1)
  `LTL_PORT_RESETS(2)
  `LTL_PORT_RESETS(3)
  `LTL_PORT_RESETS(4)
  `LTL_PORT_RESETS(5)
  `LTL_PORT_RESETS(6)
  `LTL_PORT_RESETS(7)

  // control outputs
  // Every 1-bit output and every ready, valid and abort vector. Slot, data and VC
  // buses are qualified by their valid and may stay unknown.
  string unknown[$];
  string reported[$];

  task automatic watch(input string name, input logic [3:0] value, input int cycle);
    if ($isunknown(value)) begin
      foreach (reported[i]) begin
        if (reported[i] == name) return;
      end
      reported.push_back(name);
      unknown.push_back($sformatf("%s=%b (cycle %0d)", name, value, cycle));
    end
  endtask

`define LTL_PORT_WATCH(n) \
  watch(`"p``n``_xbi_ready`", p``n``_xbi_ready, cycle); \
  watch(`"p``n``_xbe_valid`", {3'b0, p``n``_xbe_valid}, cycle); \
  watch(`"p``n``_xbe_last`", {3'b0, p``n``_xbe_last}, cycle); \
  watch(`"p``n``_xbe_abort`", p``n``_xbe_abort, cycle); \
  watch(`"p``n``_ptx_valid`", {3'b0, p``n``_ptx_valid}, cycle); \
  watch(`"p``n``_ptx_sof`", {3'b0, p``n``_ptx_sof}, cycle);

  localparam int WATCHED = 8 * 6 + 3;

  initial begin
    int cycle;
    wait (released == 17);
    @(posedge core_clk);
    for (cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin
      @(negedge core_clk);
      `LTL_PORT_WATCH(0)
      `LTL_PORT_WATCH(1)
      `LTL_PORT_WATCH(2)
      `LTL_PORT_WATCH(3)
      `LTL_PORT_WATCH(4)
      `LTL_PORT_WATCH(5)
      `LTL_PORT_WATCH(6)
      `LTL_PORT_WATCH(7)
      watch("mci_ready", {3'b0, mci_ready}, cycle);
      watch("mgi_ready", {3'b0, mgi_ready}, cycle);
      watch("mgo_valid", {3'b0, mgo_valid}, cycle);
    end

    $display("xreset: resets %0d core_clk and %0d tx_clk/rx_clk cycles, %0d outputs watched for %0d core_clk cycles",
             core_cycles, link_cycles, WATCHED, WATCH_CYCLES);
    $display("FIGURE xreset_unknown_outputs %0d", unknown.size());
    if (unknown.size() == 0) begin
      $display("PASS xreset: no control output unknown after reset");
      $finish;
    end
    foreach (unknown[i]) begin
      $display("xreset: unknown %s", unknown[i]);
    end
    $display("FAIL xreset: %0d control outputs unknown after reset, first %s", unknown.size(), unknown[0]);
    $fatal(1);
  end

  // A run that never releases its resets must not hang.
  initial begin
    #(100000.0);
    $display("FAIL xreset: time-out before the watch window ended");
    $fatal(1);
  end

endmodule
