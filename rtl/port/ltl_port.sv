// One link port: crossbar ingress and packer, retry window and transmit framer toward
// the PCS, receive checker and unpacker toward the crossbar egress, with the link state
// and the three-domain reset handshake. Every port is registered at the boundary.
module ltl_port
  import ltl_pkg::*;
#(
  parameter int PCS_FIFO_DEPTH = 6
) (
  input  logic              core_clk,
  input  logic              tx_clk,
  input  logic              rx_clk,
  input  logic              core_rst_n,
  input  logic              tx_rst_n,
  input  logic              rx_rst_n,

  // crossbar ingress
  input  logic              xbi_valid,
  input  logic [1:0]        xbi_vc,
  input  logic              xbi_last,
  input  logic [SLOT_W-1:0] xbi_slot,
  output logic [NUM_VC-1:0] xbi_ready,

  // crossbar egress
  output logic              xbe_valid,
  output logic [1:0]        xbe_vc,
  output logic              xbe_last,
  output logic [SLOT_W-1:0] xbe_slot,
  output logic [NUM_VC-1:0] xbe_abort,
  input  logic [NUM_VC-1:0] xbe_credit,

  // PCS transmit and receive
  output logic              ptx_valid,
  output logic              ptx_sof,
  output logic [SLOT_W-1:0] ptx_data,
  input  logic              prx_valid,
  input  logic              prx_sof,
  input  logic [SLOT_W-1:0] prx_data,

  // retry window banks
  output logic              win0_ce,
  output logic              win0_we,
  output logic [7:0]        win0_addr,
  output logic [SLOT_W-1:0] win0_wdata,
  input  logic [SLOT_W-1:0] win0_rdata,
  output logic              win1_ce,
  output logic              win1_we,
  output logic [7:0]        win1_addr,
  output logic [SLOT_W-1:0] win1_wdata,
  input  logic [SLOT_W-1:0] win1_rdata,

  // multicast
  input  logic              mc_valid,
  input  logic [1:0]        mc_vc,
  input  logic              mc_last,
  input  logic [SLOT_W-1:0] mc_slot,
  output logic              mc_ready,

  // configuration
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [3:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_rvalid,
  output logic [31:0]       cfg_rdata,

  output logic              link_up,

  // scan, stitched by the flow
  input  logic              scan_en,
  input  logic [5:0]        scan_in,
  output logic [5:0]        scan_out
);

  // The flow stitches the chains, so the RTL leaves scan_in unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] scan_chain_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_chain_in = scan_in;
  assign scan_out = 6'd0;

  // resets and link state
  logic       core_reset_early;
  logic       core_reset;
  logic       link_reset;
  logic       protocol_reset;
  logic       link_restart;
  logic       rx_read_reset;
  logic       tx_reset;
  logic       rx_reset;
  logic [1:0] link_state;
  logic       link_up_next;
  logic [3:0] own_epoch;
  logic [3:0] far_epoch;
  logic       far_held;
  logic       replay_limit_hit;
  logic       silence_hit;
  logic       reinit;
  logic       new_far;
  logic [3:0] new_far_epoch;
  logic       far_match;
  logic       far_alive;
  logic       rx_settle;
  logic [15:0] timeout;

  ltl_link u_link (
    .core_clk        (core_clk),
    .tx_clk          (tx_clk),
    .rx_clk          (rx_clk),
    .core_rst_n      (core_rst_n),
    .tx_rst_n        (tx_rst_n),
    .rx_rst_n        (rx_rst_n),
    .replay_limit_hit(replay_limit_hit || silence_hit),
    .reinit          (reinit),
    .timeout         (timeout),
    .new_far         (new_far),
    .new_far_epoch   (new_far_epoch),
    .far_match       (far_match),
    .core_reset_early(core_reset_early),
    .core_reset      (core_reset),
    .link_reset      (link_reset),
    .protocol_reset  (protocol_reset),
    .link_restart    (link_restart),
    .rx_read_reset   (rx_read_reset),
    .tx_reset        (tx_reset),
    .rx_reset        (rx_reset),
    .link_state      (link_state),
    .link_up_next    (link_up_next),
    .own_epoch       (own_epoch),
    .far_epoch       (far_epoch),
    .far_held        (far_held),
    .rx_settle       (rx_settle),
    .link_up         (link_up)
  );

  logic state_up;
  assign state_up = link_state == LINK_UP;

  // configuration
  logic [3:0]  replay_limit;
  logic [11:0] keepalive;
  logic [7:0]  next_seq;
  logic [7:0]  send_seq;
  logic [7:0]  last_acked;
  logic [7:0]  last_good;
  logic        crc_error;
  logic        replay_start;

  ltl_cfg u_cfg (
    .clk         (core_clk),
    .rst_early   (core_reset_early),
    .rst         (core_reset),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .timeout     (timeout),
    .replay_limit(replay_limit),
    .keepalive   (keepalive),
    .reinit      (reinit),
    .link_state  (link_state),
    .own_epoch   (own_epoch),
    .far_epoch   (far_epoch),
    .far_held    (far_held),
    .next_seq    (next_seq),
    .last_acked  (last_acked),
    .last_good   (last_good),
    .crc_error   (crc_error),
    .replay_start(replay_start),
    .link_restart(link_restart)
  );

  // ingress
  logic [NUM_VC-1:0]             head_valid;
  logic [NUM_VC-1:0]             head_last;
  logic [NUM_VC-1:0][SLOT_W-1:0] head_slot;
  logic [NUM_VC-1:0]             pop;

  ltl_xbi u_xbi (
    .clk       (core_clk),
    .rst       (core_reset),
    .link_hold (link_reset),
    .scan_en   (scan_en),
    .xbi_valid (xbi_valid),
    .xbi_vc    (xbi_vc),
    .xbi_last  (xbi_last),
    .xbi_slot  (xbi_slot),
    .xbi_ready (xbi_ready),
    .head_valid(head_valid),
    .head_last (head_last),
    .head_slot (head_slot),
    .pop       (pop)
  );

  // packer
  logic                   far_credit_valid;
  logic [NUM_VC-1:0][7:0] far_credit;
  logic                   window_open;
  logic                   data_ready;
  logic                   flit_closed;
  logic                   claim_valid;
  logic                   claim_bank;
  logic [7:0]             claim_addr;
  logic                   sender_wants;
  logic                   flit_pending;
  logic                   sender_reading;
  logic [4:0]             sender_entry;

  ltl_pack u_pack (
    .clk             (core_clk),
    .rst             (core_reset),
    .protocol_reset  (protocol_reset),
    .link_up         (state_up),
    .link_up_next    (link_up_next),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_last       (head_last),
    .head_slot       (head_slot),
    .pop             (pop),
    .mc_valid        (mc_valid),
    .mc_vc           (mc_vc),
    .mc_last         (mc_last),
    .mc_slot         (mc_slot),
    .mc_ready        (mc_ready),
    .far_credit_valid(far_credit_valid),
    .far_credit      (far_credit),
    .next_seq        (next_seq[4:1]),
    .window_open     (window_open),
    .flit_closed     (flit_closed),
    .flit_pending    (flit_pending),
    .claim_valid     (claim_valid),
    .claim_bank      (claim_bank),
    .claim_addr      (claim_addr),
    .sender_wants    (sender_wants),
    .sender_reading  (sender_reading),
    .sender_entry    (sender_entry),
    .win0_ce         (win0_ce),
    .win0_we         (win0_we),
    .win0_addr       (win0_addr),
    .win0_wdata      (win0_wdata),
    .win1_ce         (win1_ce),
    .win1_we         (win1_we),
    .win1_addr       (win1_addr),
    .win1_wdata      (win1_wdata)
  );

  // retry window
  logic       ack_valid;
  logic [7:0] ack_seq;
  logic       ack_nak;
  logic       data_start;

  ltl_retry u_retry (
    .clk             (core_clk),
    .rst             (protocol_reset),
    .link_up         (state_up),
    .flit_closed     (flit_closed),
    .data_start      (data_start),
    .ack_valid       (ack_valid),
    .ack_seq         (ack_seq),
    .ack_nak         (ack_nak),
    .far_alive       (far_alive),
    .timeout         (timeout),
    .replay_limit    (replay_limit),
    .keepalive       (keepalive),
    .next_seq        (next_seq),
    .send_seq        (send_seq),
    .last_acked      (last_acked),
    .window_open     (window_open),
    .data_ready      (data_ready),
    .replay_start    (replay_start),
    .replay_limit_hit(replay_limit_hit),
    .silence_hit     (silence_hit)
  );

  // transmit framer
  logic                   nak_pending;
  logic                   ack_pending;
  logic                   header_sent;
  logic                   header_nak;
  logic [NUM_VC-1:0][7:0] advertised;
  logic                   fifo_write;
  logic [SLOT_W-1:0]      fifo_data;
  logic [1:0]             fifo_reads_seen;

  ltl_txframe #(.FIFO_DEPTH(PCS_FIFO_DEPTH)) u_txframe (
    .clk           (core_clk),
    .rst           (link_reset),
    .protocol_reset(protocol_reset),
    .scan_en       (scan_en),
    .link_state    (link_state),
    .own_epoch     (own_epoch),
    .far_epoch     (far_epoch),
    .far_held      (far_held),
    .data_ready    (data_ready),
    .send_seq      (send_seq),
    .data_start    (data_start),
    .flit_pending  (flit_pending),
    .last_good     (last_good),
    .nak_pending   (nak_pending),
    .ack_pending   (ack_pending),
    .header_sent   (header_sent),
    .header_nak    (header_nak),
    .advertised    (advertised),
    .keepalive     (keepalive),
    .win0_rdata    (win0_rdata),
    .win1_rdata    (win1_rdata),
    .claim_valid   (claim_valid),
    .claim_bank    (claim_bank),
    .claim_addr    (claim_addr),
    .sender_wants  (sender_wants),
    .reading       (sender_reading),
    .reading_entry (sender_entry),
    .fifo_write    (fifo_write),
    .fifo_data     (fifo_data),
    .fifo_reads_seen(fifo_reads_seen)
  );

  // PCS transmit FIFO
  logic tx_unused_ready;
  assign tx_unused_ready = 1'b1;

  ltl_cdc_fifo #(.DEPTH(PCS_FIFO_DEPTH), .WIDTH(SLOT_W), .BURST(1'b1)) u_tx_fifo (
    .scan_en     (scan_en),
    .wr_clk      (core_clk),
    .wr_rst      (link_reset),
    .wr_en       (fifo_write),
    .wr_data     (fifo_data),
    .wr_reads_seen(fifo_reads_seen),
    .rd_clk      (tx_clk),
    .rd_rst      (tx_reset),
    .rd_ready    (tx_unused_ready),
    .rd_valid    (ptx_valid),
    .rd_first    (ptx_sof),
    .rd_data     (ptx_data)
  );

  // PCS receive port registers and FIFO
  logic              prx_valid_port;
  logic              prx_sof_port;
  logic [SLOT_W-1:0] prx_data_port;

  always_ff @(posedge rx_clk) begin
    prx_valid_port <= prx_valid;
    prx_sof_port <= prx_sof;
    prx_data_port <= prx_data;
  end

  logic              rx_word_valid;
  logic              rx_word_first;
  logic [SLOT_W-1:0] rx_word_data;
  logic              rx_word_ready;
  logic              rx_unused_first;
  logic [1:0]        rx_unused_seen;

  ltl_cdc_fifo #(.DEPTH(PCS_FIFO_DEPTH), .WIDTH(SLOT_W + 1), .BURST(1'b0)) u_rx_fifo (
    .scan_en     (scan_en),
    .wr_clk      (rx_clk),
    .wr_rst      (rx_reset),
    .wr_en       (prx_valid_port && !rx_reset),
    .wr_data     ({prx_sof_port, prx_data_port}),
    .wr_reads_seen(rx_unused_seen),
    .rd_clk      (core_clk),
    .rd_rst      (rx_read_reset),
    .rd_ready    (rx_word_ready),
    .rd_valid    (rx_word_valid),
    .rd_first    (rx_unused_first),
    .rd_data     ({rx_word_first, rx_word_data})
  );

  // receive checker
  logic              slot_write;
  logic              slot_buffer;
  logic [3:0]        slot_index;
  logic [SLOT_W-1:0] slot_data;
  logic              flit_commit;
  logic              commit_buffer;
  logic [DESC_W-1:0] commit_desc;
  logic [1:0]        buffer_busy;

  ltl_rxcheck u_rxcheck (
    .clk             (core_clk),
    .rst             (link_reset),
    .protocol_reset  (protocol_reset),
    .word_valid      (rx_word_valid),
    .word_first      (rx_word_first),
    .word_data       (rx_word_data),
    .word_ready      (rx_word_ready),
    .link_state      (link_state),
    .own_epoch       (own_epoch),
    .far_epoch       (far_epoch),
    .far_held        (far_held),
    .rx_settle       (rx_settle),
    .new_far         (new_far),
    .new_far_epoch   (new_far_epoch),
    .far_match       (far_match),
    .far_alive       (far_alive),
    .ack_valid       (ack_valid),
    .ack_seq         (ack_seq),
    .ack_nak         (ack_nak),
    .far_credit_valid(far_credit_valid),
    .far_credit      (far_credit),
    .last_good       (last_good),
    .nak_pending     (nak_pending),
    .ack_pending     (ack_pending),
    .header_sent     (header_sent),
    .header_nak      (header_nak),
    .slot_write      (slot_write),
    .slot_buffer     (slot_buffer),
    .slot_index      (slot_index),
    .slot_data       (slot_data),
    .flit_commit     (flit_commit),
    .commit_buffer   (commit_buffer),
    .commit_desc     (commit_desc),
    .buffer_busy     (buffer_busy),
    .crc_error       (crc_error)
  );

  // unpacker and egress
  ltl_unpack u_unpack (
    .clk           (core_clk),
    .rst           (core_reset),
    .protocol_reset(protocol_reset),
    .scan_en       (scan_en),
    .slot_write    (slot_write),
    .slot_buffer   (slot_buffer),
    .slot_index    (slot_index),
    .slot_data     (slot_data),
    .flit_commit   (flit_commit),
    .commit_buffer (commit_buffer),
    .commit_desc   (commit_desc),
    .buffer_busy   (buffer_busy),
    .xbe_credit    (xbe_credit),
    .xbe_valid     (xbe_valid),
    .xbe_vc        (xbe_vc),
    .xbe_last      (xbe_last),
    .xbe_slot      (xbe_slot),
    .xbe_abort     (xbe_abort),
    .advertised    (advertised)
  );

endmodule
