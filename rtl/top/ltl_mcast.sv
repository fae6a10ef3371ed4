// The multicast fork takes slots from mci_ into a two-entry queue and shows
// the head slot on one bus to all ports, with a valid for each port that still
// has to take it, and pops the head once every such port has. A packet's ports
// come from its first slot. A port whose link is down while it still owes
// slots of the packet leaves it for good and counts a drop.
module ltl_mcast (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mci_valid,
  input  logic [7:0]   mci_mask,
  input  logic [1:0]   mci_vc,
  input  logic         mci_last,
  input  logic [127:0] mci_slot,
  output logic         mci_ready,

  output logic [7:0]   mc_valid,
  output logic [1:0]   mc_vc,
  output logic         mc_last,
  output logic [127:0] mc_slot,
  input  logic [7:0]   mc_ready,
  input  logic [7:0]   link_up,

  input  logic [7:0]   drop_clear,
  output logic [127:0] drop_count
);

  // queue
  logic [1:0]   entry_valid;
  logic [7:0]   entry_mask [2];
  logic [1:0]   entry_vc   [2];
  logic         entry_last [2];
  logic [127:0] entry_slot [2];
  logic         read_ptr;
  logic         write_ptr;
  logic         head_valid;
  logic         second_valid;

  assign head_valid   = entry_valid[read_ptr];
  assign second_valid = entry_valid[~read_ptr];

  assign mc_vc   = entry_vc[read_ptr];
  assign mc_last = entry_last[read_ptr];
  assign mc_slot = entry_slot[read_ptr];

  // head progress
  logic [7:0] offer;
  logic [7:0] member;
  logic       packet_open;
  logic [7:0] taken;
  logic [7:0] removed;
  logic [7:0] left;
  logic       pop;
  logic       push;

  assign taken   = offer & mc_ready;
  assign removed = member & ~link_up;
  assign left    = offer & ~taken & ~removed;
  assign pop     = head_valid & ~|left;
  assign push    = mci_valid & mci_ready;

  // next head
  logic       load;
  logic [7:0] load_mask;
  logic       load_last;

  assign load      = (pop | ~head_valid) & (second_valid | push);
  assign load_mask = second_valid ? entry_mask[~read_ptr] : mci_mask;
  assign load_last = second_valid ? entry_last[~read_ptr] : mci_last;

  // packet membership
  logic [7:0] member_next;

  always_comb begin
    member_next = member & ~removed & ~(taken & {8{mc_last}});
    if (load & ~packet_open) begin
      member_next = load_mask;
    end
  end

  // control
  logic [1:0] valid_next;

  always_comb begin
    valid_next = entry_valid;
    if (pop) begin
      valid_next[read_ptr] = 1'b0;
    end
    if (push) begin
      valid_next[write_ptr] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      read_ptr    <= 1'b0;
      write_ptr   <= 1'b0;
      mci_ready   <= 1'b0;
      offer       <= '0;
      member      <= '0;
      packet_open <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      read_ptr    <= read_ptr ^ pop;
      write_ptr   <= write_ptr ^ push;
      mci_ready   <= ~&valid_next;
      offer       <= load ? member_next : left;
      member      <= member_next;
      if (load) begin
        packet_open <= ~load_last;
      end
    end
  end

  assign mc_valid = offer;

  // slot data
  always_ff @(posedge clk) begin
    if (push) begin
      entry_mask[write_ptr] <= mci_mask;
      entry_vc[write_ptr]   <= mci_vc;
      entry_last[write_ptr] <= mci_last;
      entry_slot[write_ptr] <= mci_slot;
    end
  end

  // drop counters
  for (genvar port = 0; port < 8; port++) begin : g_drop
    logic [15:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n || drop_clear[port]) begin
        count <= '0;
      end else if (removed[port] && count != 16'hffff) begin
        count <= count + 16'd1;
      end
    end

    assign drop_count[16*port +: 16] = count;
  end

endmodule
