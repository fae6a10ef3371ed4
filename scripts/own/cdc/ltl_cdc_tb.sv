// Transmit FIFO with skewed read-pointer bits on their way into the core domain
`timescale 1ps/10fs

module ltl_cdc_tb;
  import ltl_pkg::*;

  parameter int DEPTH = 6;

  localparam int THRESHOLD = tx_start_threshold(DEPTH);
  localparam real CORE_PERIOD = 941.0;
  localparam real TX_PERIOD = 1204.7;
  localparam int RESET_CYCLES = 8;
  localparam int LAG_WORDS = 4;
  localparam int STALL_CYCLES = 200;
  localparam int SETTLE_CYCLES = 8;

  // run settings
  int    flits = 400;
  real   tx_phase = 317.0;
  real   bit_delay [4];
  string skew_text = "0,0,0,0";

  // clocks and resets
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_reset = 1'b1;
  logic tx_reset = 1'b1;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("flits=%d", flits));
    void'($value$plusargs("phase=%f", tx_phase));
    void'($value$plusargs("skew=%s", skew_text));
    if ($sscanf(skew_text, "%f,%f,%f,%f", bit_delay[0], bit_delay[1], bit_delay[2], bit_delay[3]) != 4) begin
      $display("FAIL cdc: +skew=%s does not give four delays in ps", skew_text);
      $finish;
    end
    #(tx_phase);
    forever #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_reset <= 1'b0;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge tx_clk);
    tx_reset <= 1'b0;
  end

  // device
  logic              write;
  logic [SLOT_W-1:0] write_data;
  logic [1:0]        reads_seen;
  logic              tx_valid;
  logic              tx_first;
  logic [SLOT_W-1:0] tx_data;

  ltl_cdc_fifo #(.DEPTH(DEPTH), .WIDTH(SLOT_W), .BURST(1'b1)) dut (
    .scan_en      (1'b0),
    .wr_clk       (core_clk),
    .wr_rst       (core_reset),
    .wr_en        (write),
    .wr_data      (write_data),
    .wr_reads_seen(reads_seen),
    .rd_clk       (tx_clk),
    .rd_rst       (tx_reset),
    .rd_ready     (1'b0),
    .rd_valid     (tx_valid),
    .rd_first     (tx_first),
    .rd_data      (tx_data)
  );

  // Each bit of the read pointer reaches the core-side synchronizer after its own
  // delay. The copies use transport delay, so no pointer step is swallowed.
  logic [3:0] pointer_skewed;

  for (genvar b = 0; b < 4; b++) begin : g_skew
    always @(dut.rd_gray[b]) begin
      pointer_skewed[b] <= #(bit_delay[b]) dut.rd_gray[b];
    end
  end

  // A continuous force from a delayed variable is updated by Verilator only at the next
  // clock event, so the force is applied again on every change of the copies.
  always @(pointer_skewed) begin
    force dut.u_rd_gray_sync.d = pointer_skewed;
  end

  // framer pacing
  int         in_flight;
  bit         active;
  int         offset;
  int         started;
  logic       start;
  logic       issue;
  logic [5:0] write_delay;
  int         written;
  longint     counted;
  int         two_steps;

  assign start = !core_reset && !active && started < flits && in_flight <= THRESHOLD;
  assign issue = start || (active && offset % 5 != 1);

  // A word is counted when it is issued and reaches the FIFO six cycles later, as in
  // the framer. The Partition document derives the threshold with that latency.
  assign write = write_delay[5];
  assign write_data = SLOT_W'(written);

  always @(posedge core_clk) begin
    if (core_reset) begin
      in_flight <= 0;
      active <= 1'b0;
      offset <= 0;
      started <= 0;
      write_delay <= '0;
      written <= 0;
      counted <= 0;
      two_steps <= 0;
    end else begin
      in_flight <= in_flight + int'(issue) - int'(reads_seen);
      counted <= counted + reads_seen;
      if (reads_seen == 2'd2) begin
        two_steps <= two_steps + 1;
      end
      write_delay <= {write_delay[4:0], issue};
      if (write) begin
        written <= written + 1;
      end
      if (start) begin
        active <= 1'b1;
        offset <= 1;
        started <= started + 1;
      end else if (active) begin
        offset <= offset + 1;
        if (offset == 19) begin
          active <= 1'b0;
        end
      end
    end
  end

  // reads on the tx side
  longint made;
  int     data_errors;

  always @(posedge tx_clk) begin
    if (tx_reset) begin
      made <= 0;
      data_errors <= 0;
    end else if (tx_valid) begin
      made <= made + 1;
      if (tx_data != SLOT_W'(made) || tx_first != (made % 16 == 0)) begin
        data_errors <= data_errors + 1;
        if (data_errors == 0) begin
          $display("cdc: at %0.0f ps the tx side read word %0d (first %0b) where word %0d was due", $realtime,
                   tx_data[31:0], tx_first, made);
        end
      end
    end
  end

  // The count may trail the reads by the crossing's latency, never lead them.
  int lag_errors;
  int largest_lag;
  int skewed_samples;

  always @(posedge core_clk) begin
    if (core_reset) begin
      lag_errors <= 0;
      largest_lag <= 0;
      skewed_samples <= 0;
    end else begin
      if (made - counted > largest_lag) begin
        largest_lag <= int'(made - counted);
      end
      if (dut.u_rd_gray_sync.d !== dut.rd_gray) begin
        skewed_samples <= skewed_samples + 1;
      end
      if (counted > made || made - counted > LAG_WORDS) begin
        lag_errors <= lag_errors + 1;
        if (lag_errors == 0) begin
          $display("cdc: at %0.0f ps the core side has counted %0d of %0d reads", $realtime, counted, made);
        end
      end
    end
  end

  // end of run
  string run_name;
  string reason;
  int    idle_cycles;

  initial begin
    run_name = $sformatf("depth %0d skew %s ps", DEPTH, skew_text);
    reason = "";
    idle_cycles = 0;
    wait (!core_reset && !tx_reset);
    while (made < 16 * flits && idle_cycles < STALL_CYCLES) begin
      @(posedge core_clk);
      idle_cycles = (write === 1'b1 || tx_valid === 1'b1) ? 0 : idle_cycles + 1;
    end
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    if (made < 16 * flits) begin
      reason = $sformatf("the writer stalled after %0d of %0d flits with %0d words in flight", started, flits,
                         in_flight);
    end else if (counted != made) begin
      reason = "the counts do not add up to the reads";
    end else if (lag_errors != 0) begin
      reason = $sformatf("the count was off by more than %0d words in %0d cycles", LAG_WORDS, lag_errors);
    end else if (data_errors != 0) begin
      reason = $sformatf("%0d words read out of order", data_errors);
    end else if (skewed_samples == 0 && bit_delay[0] + bit_delay[1] + bit_delay[2] + bit_delay[3] > 0.0) begin
      reason = "the skew never reached the synchronizer";
    end

    if (reason == "") begin
      $display("PASS cdc %s: %0d reads made, %0d counted, lag at most %0d words, %0d samples of two steps",
               run_name, made, counted, largest_lag, two_steps);
    end else begin
      $display("FAIL cdc %s: %0d reads made, %0d counted, %s", run_name, made, counted, reason);
    end
    $finish;
  end

endmodule
