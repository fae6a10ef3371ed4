// Crossbar ingress. Each VC has a queue of two entries, and the entries capture the
// port directly, so they are the boundary registers. xbi_ready[v] is registered from
// the occupancy that follows this cycle's push and pop, which lets one VC take a slot
// in every cycle while the packer drains it.
module ltl_xbi
  import ltl_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           link_hold,
  input  logic                           scan_en,

  // crossbar port
  input  logic                           xbi_valid,
  input  logic [1:0]                     xbi_vc,
  input  logic                           xbi_last,
  input  logic [SLOT_W-1:0]              xbi_slot,
  output logic [NUM_VC-1:0]              xbi_ready,

  // queue heads to the packer
  output logic [NUM_VC-1:0]              head_valid,
  output logic [NUM_VC-1:0]              head_last,
  output logic [NUM_VC-1:0][SLOT_W-1:0]  head_slot,
  input  logic [NUM_VC-1:0]              pop
);

  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
    logic [1:0]             count;
    logic [1:0]             count_next;
    logic                   write_select;
    logic                   read_select;
    logic                   push;
    logic [1:0][SLOT_W:0]   entry;

    assign push = xbi_valid && xbi_vc == 2'(v) && xbi_ready[v];
    assign count_next = count + {1'b0, push} - {1'b0, pop[v]};

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 2'd0;
        write_select <= 1'b0;
        read_select <= 1'b0;
        xbi_ready[v] <= 1'b0;
      end else begin
        count <= count_next;
        if (push) begin
          write_select <= ~write_select;
        end
        if (pop[v]) begin
          read_select <= ~read_select;
        end
        xbi_ready[v] <= !link_hold && count_next != 2'd2;
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic            entry_clk;
      logic [SLOT_W:0] stored;

      ltl_icg u_icg (
        .clk      (clk),
        .enable   (push && write_select == 1'(e)),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= {xbi_last, xbi_slot};
      end

      assign entry[e] = stored;
    end

    assign head_valid[v] = count != 2'd0;
    assign {head_last[v], head_slot[v]} = read_select ? entry[1] : entry[0];
  end

endmodule
