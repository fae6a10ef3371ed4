// Unpacker and egress. Two flit buffers of 14 slots take turns: the receive checker
// fills one while the other is delivered to the crossbar, a slot a cycle. The credit
// balance per VC (credits taken minus slots delivered) survives link resets, and the
// advertised counts restart from it whenever the link is reset or re-initialised.
module ltl_unpack
  import ltl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   protocol_reset,
  input  logic                   scan_en,

  // receive checker
  input  logic                   slot_write,
  input  logic                   slot_buffer,
  input  logic [3:0]             slot_index,
  input  logic [SLOT_W-1:0]      slot_data,
  input  logic                   flit_commit,
  input  logic                   commit_buffer,
  input  logic [DESC_W-1:0]      commit_desc,
  output logic [1:0]             buffer_busy,

  // crossbar egress
  input  logic [NUM_VC-1:0]      xbe_credit,
  output logic                   xbe_valid,
  output logic [1:0]             xbe_vc,
  output logic                   xbe_last,
  output logic [SLOT_W-1:0]      xbe_slot,
  output logic [NUM_VC-1:0]      xbe_abort,

  output logic [NUM_VC-1:0][7:0] advertised
);

  // Slot buffers, one clock gate per slot. Buffer b, slot s sits at index 16b+s of
  // the flat vectors, so the delivery select is a plain mux on {buffer, slot}.
  logic [32*SLOT_W-1:0] slots;
  logic [32*3-1:0]      slot_info;
  logic [2*4-1:0]       slot_count;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar s = 1; s <= FLIT_SLOTS; s++) begin : g_slot
      logic              slot_clk;
      logic [SLOT_W-1:0] stored;

      ltl_icg u_icg (
        .clk      (clk),
        .enable   (slot_write && slot_buffer == 1'(b) && slot_index == 4'(s)),
        .scan_en  (scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= slot_data;
      end

      assign slots[(16 * b + s) * SLOT_W +: SLOT_W] = stored;
    end
  end

  // committed flits: valid slots come first, so the last valid one ends the buffer
  logic [1:0] full;
  logic [3:0] commit_count;

  always_comb begin
    commit_count = 4'd0;
    for (int s = 1; s <= FLIT_SLOTS; s++) begin
      if (commit_desc[4 * (s - 1)]) begin
        commit_count = 4'(s);
      end
    end
  end

  // delivery
  logic       read_buffer;
  logic [3:0] read_slot;
  logic       deliver;
  logic       buffer_done;
  logic [2:0] info;
  logic [3:0] last_slot;

  assign deliver = full[read_buffer] && !protocol_reset;
  assign buffer_done = deliver && read_slot == last_slot;

  always_ff @(posedge clk) begin
    if (rst || protocol_reset) begin
      full <= 2'b00;
      read_buffer <= 1'b0;
      read_slot <= 4'd1;
    end else begin
      if (flit_commit) begin
        full[commit_buffer] <= 1'b1;
      end
      if (buffer_done) begin
        full[read_buffer] <= 1'b0;
        read_buffer <= ~read_buffer;
        read_slot <= 4'd1;
      end else if (deliver) begin
        read_slot <= read_slot + 4'd1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_info
    always_ff @(posedge clk) begin
      if (flit_commit && commit_buffer == 1'(b)) begin
        slot_count[4 * b +: 4] <= commit_count;
      end
    end

    for (genvar s = 0; s < 16; s++) begin : g_slot_info
      if (s >= 1 && s <= FLIT_SLOTS) begin : g_used
        always_ff @(posedge clk) begin
          if (flit_commit && commit_buffer == 1'(b)) begin
            slot_info[(16 * b + s) * 3 +: 3] <= commit_desc[4 * (s - 1) + 1 +: 3];
          end
        end
      end else begin : g_unused
        assign slot_info[(16 * b + s) * 3 +: 3] = 3'd0;
        assign slots[(16 * b + s) * SLOT_W +: SLOT_W] = '0;
      end
    end
  end

  assign buffer_busy = full;

  // egress registers
  logic [SLOT_W-1:0] slot_out;

  assign info = slot_info[{read_buffer, read_slot} * 3 +: 3];
  assign slot_out = slots[{read_buffer, read_slot} * SLOT_W +: SLOT_W];
  assign last_slot = slot_count[{read_buffer, 2'd0} +: 4];

  always_ff @(posedge clk) begin
    if (rst || protocol_reset) begin
      xbe_valid <= 1'b0;
    end else begin
      xbe_valid <= deliver;
    end
  end

  // vc and last are reset because the crossbar may decode them without valid
  always_ff @(posedge clk) begin
    if (rst) begin
      xbe_vc <= '0;
      xbe_last <= 1'b0;
    end else if (deliver) begin
      xbe_vc <= info[1:0];
      xbe_last <= info[2];
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      xbe_slot <= slot_out;
    end
  end

  // A packet cut by a link reset after some of its slots went out is ended by an
  // abort on its VC.
  logic [NUM_VC-1:0] partial;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial <= '0;
      xbe_abort <= '0;
    end else begin
      xbe_abort <= protocol_reset ? partial : '0;
      for (int v = 0; v < NUM_VC; v++) begin
        if (protocol_reset) begin
          partial[v] <= 1'b0;
        end else if (deliver && info[1:0] == 2'(v)) begin
          partial[v] <= !info[2];
        end
      end
    end
  end

  // credit balance and advertised counts; the credit input passes as many registers
  // as the core reset
  logic [NUM_VC-1:0]      credit_port;
  logic [NUM_VC-1:0]      credit_taken;
  logic [NUM_VC-1:0][7:0] balance;

  always_ff @(posedge clk) begin
    credit_port <= xbe_credit;
    credit_taken <= credit_port;
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : g_balance
    logic       delivered;
    logic [7:0] balance_next;

    assign delivered = deliver && info[1:0] == 2'(v);
    assign balance_next = balance[v] + {7'd0, credit_taken[v]} - {7'd0, delivered};

    always_ff @(posedge clk) begin
      if (rst) begin
        balance[v] <= 8'd0;
        advertised[v] <= 8'd0;
      end else begin
        balance[v] <= balance_next;
        if (protocol_reset) begin
          advertised[v] <= balance_next;
        end else begin
          advertised[v] <= advertised[v] + {7'd0, credit_taken[v]};
        end
      end
    end
  end

endmodule
