// PCS clock-crossing FIFO. Entries are written in the write domain and read through a
// mux selected by the read pointer. Both pointers step through a cyclic Gray sequence
// of 2*DEPTH codes (the middle of the 4-bit reflected code), so every depth from 4 to 8
// crosses with single-bit changes. With BURST set the reader starts a flit once its
// first word is visible and then takes 16 words on consecutive cycles without looking
// at the level again; the sender's pacing guarantees that they are there.
module ltl_cdc_fifo #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 128,
  parameter bit BURST = 1'b0
) (
  input  logic             scan_en,

  // write side
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic [1:0]       wr_reads_seen,

  // read side
  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_ready,
  output logic             rd_valid,
  output logic             rd_first,
  output logic [WIDTH-1:0] rd_data
);

  localparam int OFFSET = 8 - DEPTH;

  function automatic logic [3:0] gray_of(logic lap, logic [2:0] index);
    logic [3:0] code_index;
    code_index = 4'(OFFSET) + (lap ? 4'(DEPTH) : 4'd0) + 4'(index);
    return code_index ^ (code_index >> 1);
  endfunction

  function automatic logic [3:0] position(logic lap, logic [2:0] index);
    return (lap ? 4'(DEPTH) : 4'd0) + 4'(index);
  endfunction

  // write pointer
  logic [2:0] wr_index;
  logic       wr_lap;
  logic [3:0] wr_gray;
  logic [2:0] wr_index_next;
  logic       wr_lap_next;

  assign wr_index_next = (wr_index == 3'(DEPTH - 1)) ? 3'd0 : wr_index + 3'd1;
  assign wr_lap_next = (wr_index == 3'(DEPTH - 1)) ? ~wr_lap : wr_lap;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_index <= 3'd0;
      wr_lap <= 1'b0;
      wr_gray <= gray_of(1'b0, 3'd0);
    end else if (wr_en) begin
      wr_index <= wr_index_next;
      wr_lap <= wr_lap_next;
      wr_gray <= gray_of(wr_lap_next, wr_index_next);
    end
  end

  // entries, each behind its own clock gate
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    ltl_icg u_icg (
      .clk      (wr_clk),
      .enable   (wr_en && wr_index == 3'(e)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= wr_data;
    end

    assign entry[e] = stored;
  end

  // read pointer
  logic [2:0] rd_index;
  logic       rd_lap;
  logic [3:0] rd_gray;
  logic [2:0] rd_index_next;
  logic       rd_lap_next;
  logic [3:0] wr_gray_synced;
  logic       empty;
  logic       do_read;
  logic [3:0] burst_word;

  ltl_sync #(.STAGES(2), .WIDTH(4)) u_wr_gray_sync (
    .clk(rd_clk),
    .d  (wr_gray),
    .q  (wr_gray_synced)
  );

  assign empty = wr_gray_synced == rd_gray;
  assign rd_index_next = (rd_index == 3'(DEPTH - 1)) ? 3'd0 : rd_index + 3'd1;
  assign rd_lap_next = (rd_index == 3'(DEPTH - 1)) ? ~rd_lap : rd_lap;

  if (BURST) begin : g_burst
    // the burst reader takes no ready
    /* verilator lint_off UNUSEDSIGNAL */
    logic ready_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    assign ready_unused = rd_ready;
    assign do_read = burst_word != 4'd0 || !empty;

    always_ff @(posedge rd_clk) begin
      if (rd_rst) begin
        burst_word <= 4'd0;
      end else if (do_read) begin
        burst_word <= burst_word + 4'd1;
      end
    end
  end else begin : g_stream
    assign do_read = rd_ready && !empty;
    assign burst_word = 4'd0;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_index <= 3'd0;
      rd_lap <= 1'b0;
      rd_gray <= gray_of(1'b0, 3'd0);
      rd_valid <= 1'b0;
      rd_first <= 1'b0;
    end else begin
      rd_valid <= do_read;
      rd_first <= do_read && burst_word == 4'd0;
      if (do_read) begin
        rd_index <= rd_index_next;
        rd_lap <= rd_lap_next;
        rd_gray <= gray_of(rd_lap_next, rd_index_next);
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (do_read) begin
      rd_data <= entry[rd_index];
    end
  end

  // Reads seen back in the write domain. One sample can take two Gray steps, so the
  // count is the distance the synchronized pointer moved, not a change flag.
  function automatic logic [3:0] position_of(logic [3:0] gray);
    logic [3:0] code_index;
    code_index = gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3);
    return code_index - 4'(OFFSET);
  endfunction

  logic [3:0] rd_gray_synced;
  logic [3:0] rd_position_seen;
  logic [4:0] read_steps;

  ltl_sync #(.STAGES(2), .WIDTH(4)) u_rd_gray_sync (
    .clk(wr_clk),
    .d  (rd_gray),
    .q  (rd_gray_synced)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      rd_position_seen <= 4'd0;
    end else begin
      rd_position_seen <= position_of(rd_gray_synced);
    end
  end

  assign read_steps = {1'b0, position_of(rd_gray_synced)} - {1'b0, rd_position_seen};
  assign wr_reads_seen = read_steps[4] ? 2'(read_steps + 5'(2 * DEPTH)) : 2'(read_steps);

  // The checks compare the two live pointers across the domains, which only a
  // simulation can do: no write into an unread entry, no burst read of an empty one.
  logic [4:0] pointer_gap;
  logic [4:0] occupancy;

  assign pointer_gap = {1'b0, position(wr_lap, wr_index)} - {1'b0, position(rd_lap, rd_index)};
  assign occupancy = pointer_gap[4] ? pointer_gap + 5'(2 * DEPTH) : pointer_gap;

  // The resets are flops themselves, so the checks wait until both sides have been
  // through one.
  bit wr_reset_seen = 1'b0;
  bit rd_reset_seen = 1'b0;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_reset_seen && rd_reset_seen && !wr_rst && !rd_rst && wr_en) begin
      assert (occupancy < 5'(DEPTH));
    end
  end

  always_ff @(posedge rd_clk) begin
    if (wr_reset_seen && rd_reset_seen && !wr_rst && !rd_rst && do_read) begin
      assert (occupancy != 5'd0);
    end
  end

endmodule
