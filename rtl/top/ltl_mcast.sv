// Multicast fork. A slot from mci_ enters the head register, or the skid
// register behind it while the head is busy, and the head is shown on one bus
// to all ports with a valid for each port that still has to take it. The head
// moves on once every such port has taken it. A packet's ports come from its
// first slot, and a port whose link is down while it still owes slots of the
// packet leaves it for good and counts one drop.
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

  logic         skid_valid;
  logic [7:0]   skid_mask;
  logic [1:0]   skid_vc;
  logic         skid_last;
  logic [127:0] skid_slot;

  logic [7:0]   offer;
  logic [7:0]   member;
  logic         packet_open;

  // head progress
  logic [7:0] taken;
  logic [7:0] removed;
  logic [7:0] left;
  logic       head_free;

  assign taken     = offer & mc_ready;
  assign removed   = member & ~link_up;
  assign left      = offer & ~taken & ~removed;
  assign head_free = ~|left;

  // queue moves
  logic       push;
  logic       load;
  logic       skid_next;
  logic [7:0] load_mask;
  logic       load_last;

  assign push      = mci_valid & mci_ready;
  assign load      = head_free & (skid_valid | push);
  assign skid_next = ~head_free & (skid_valid | push);
  assign load_mask = skid_valid ? skid_mask : mci_mask;
  assign load_last = skid_valid ? skid_last : mci_last;

  // packet membership
  logic [7:0] member_next;

  always_comb begin
    member_next = member & ~removed & ~(taken & {8{mc_last}});
    if (load & ~packet_open) begin
      member_next = load_mask;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mci_ready   <= 1'b0;
      skid_valid  <= 1'b0;
      offer       <= '0;
      member      <= '0;
      packet_open <= 1'b0;
    end else begin
      mci_ready   <= ~skid_next;
      skid_valid  <= skid_next;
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
      skid_mask <= mci_mask;
      skid_vc   <= mci_vc;
      skid_last <= mci_last;
      skid_slot <= mci_slot;
    end
    if (load) begin
      mc_vc   <= skid_valid ? skid_vc : mci_vc;
      mc_last <= load_last;
      mc_slot <= skid_valid ? skid_slot : mci_slot;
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
