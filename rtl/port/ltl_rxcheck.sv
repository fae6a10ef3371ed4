// Receive checker. Words from the receive FIFO are framed by sof, their CRC runs word
// by word, and the slots go straight into the unpack buffer that is being filled. One
// cycle after the trailer the flit is judged against the link state: init flits
// move the link, used flits hand their ack and credits to the transmit side, and an
// in-sequence data flit commits its buffer for delivery.
module ltl_rxcheck
  import ltl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   protocol_reset,

  // receive FIFO
  input  logic                   word_valid,
  input  logic                   word_first,
  input  logic [SLOT_W-1:0]      word_data,
  output logic                   word_ready,

  // link state
  input  logic [1:0]             link_state,
  input  logic [3:0]             own_epoch,
  input  logic [3:0]             far_epoch,
  input  logic                   far_held,
  input  logic                   rx_settle,
  output logic                   new_far,
  output logic [3:0]             new_far_epoch,
  output logic                   far_match,
  output logic                   far_alive,

  // transmit side
  output logic                   ack_valid,
  output logic [7:0]             ack_seq,
  output logic                   ack_nak,
  output logic                   far_credit_valid,
  output logic [NUM_VC-1:0][7:0] far_credit,
  output logic [7:0]             last_good,
  output logic                   nak_pending,
  output logic                   ack_pending,
  input  logic                   header_sent,
  input  logic                   header_nak,

  // unpack buffers
  output logic                   slot_write,
  output logic                   slot_buffer,
  output logic [3:0]             slot_index,
  output logic [SLOT_W-1:0]      slot_data,
  output logic                   flit_commit,
  output logic                   commit_buffer,
  output logic [DESC_W-1:0]      commit_desc,
  input  logic [1:0]             buffer_busy,

  output logic                   crc_error
);

  // framing
  logic       in_flit;
  logic [3:0] index;
  logic       fill_buffer;
  logic       word_taken;
  logic [3:0] word_index;
  logic       truncated;
  logic       trailer;

  assign word_taken = word_valid && (word_first || in_flit);
  assign word_index = word_first ? 4'd0 : index;
  assign truncated = word_valid && word_first && in_flit;
  assign trailer = word_taken && word_index == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flit <= 1'b0;
      index <= 4'd0;
    end else if (word_taken) begin
      in_flit <= word_index != 4'd15;
      index <= word_index + 4'd1;
    end
  end

  // The next buffer is free long before a flit can fill it, since delivery takes at
  // most 14 cycles and a flit takes 16 PCS words. The ready is kept as a guard.
  assign word_ready = !buffer_busy[fill_buffer];

  assign slot_write = word_taken && word_index != 4'd0 && word_index != 4'd15;
  assign slot_buffer = fill_buffer;
  assign slot_index = word_index;
  assign slot_data = word_data;

  // CRC
  logic [31:0] crc;

  always_ff @(posedge clk) begin
    if (word_taken && word_index != 4'd15) begin
      crc <= crc_step(word_first ? 32'hFFFFFFFF : crc, word_data);
    end
  end

  // header
  logic [1:0]             hdr_type;
  logic [7:0]             hdr_seq;
  logic [7:0]             hdr_ack;
  logic                   hdr_nak;
  logic [3:0]             hdr_epoch;
  logic [3:0]             hdr_echo;
  logic                   hdr_echo_valid;
  logic [NUM_VC-1:0][7:0] hdr_credit;
  logic [DESC_W-1:0]      hdr_desc;

  always_ff @(posedge clk) begin
    if (word_taken && word_first) begin
      hdr_type <= word_data[1:0];
      hdr_seq <= word_data[HDR_SEQ +: 8];
      hdr_ack <= word_data[HDR_ACK +: 8];
      hdr_nak <= word_data[HDR_NAK];
      hdr_epoch <= word_data[HDR_EPOCH +: 4];
      hdr_echo <= word_data[HDR_ECHO +: 4];
      hdr_echo_valid <= word_data[HDR_ECHO_VALID];
      hdr_credit <= word_data[HDR_CREDIT +: 32];
      hdr_desc <= word_data[HDR_DESC +: DESC_W];
    end
  end

  // end of flit
  logic end_valid;
  logic end_crc_ok;
  logic end_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
      end_bad <= 1'b0;
    end else begin
      end_valid <= trailer;
      end_bad <= truncated;
    end
  end

  always_ff @(posedge clk) begin
    end_crc_ok <= ~crc == word_data[31:0];
  end

  // judgement
  logic       good;
  logic       bad;
  logic       is_init;
  logic       is_data;
  logic       state_init;
  logic       state_up;
  logic       echo_ok;
  logic       announce;
  logic       match;
  logic       used;
  logic [7:0] seq_distance;
  logic       in_sequence;
  logic       ahead;
  logic       duplicate;
  logic       accept;
  logic       nak_armed;

  // While the link settles after a reused epoch no flit counts as good (bad ones
  // are still counted).
  assign good = end_valid && end_crc_ok && hdr_type != 2'd0 && !rx_settle;
  assign bad = end_bad || (end_valid && !end_crc_ok);
  assign is_init = hdr_type == TYPE_INIT;
  assign is_data = hdr_type == TYPE_DATA;
  assign state_init = link_state == LINK_INIT;
  assign state_up = link_state == LINK_UP;
  assign echo_ok = hdr_echo_valid && hdr_echo == own_epoch;
  // An init flit without echo while UP starts a new far link even when its epoch
  // repeats the held one, since the far end's current link sends none.
  assign announce = good && is_init && (!far_held || hdr_epoch != far_epoch || (state_up && !hdr_echo_valid)) &&
                    (state_init || state_up);
  assign match = good && echo_ok && (announce || (far_held && hdr_epoch == far_epoch));
  assign used = match && (state_init || (state_up && !is_init && !announce));
  assign seq_distance = hdr_seq - last_good;
  assign in_sequence = seq_distance == 8'd1;
  assign ahead = !seq_distance[7] && seq_distance > 8'd1;
  assign duplicate = !in_sequence && !ahead;
  assign accept = used && is_data && in_sequence;

  logic       commit_desc_valid;
  assign commit_desc_valid = hdr_desc[0];

  always_ff @(posedge clk) begin
    if (rst || protocol_reset) begin
      new_far <= 1'b0;
      far_match <= 1'b0;
      far_alive <= 1'b0;
      ack_valid <= 1'b0;
      far_credit_valid <= 1'b0;
      flit_commit <= 1'b0;
      crc_error <= 1'b0;
      last_good <= 8'd255;
      nak_pending <= 1'b0;
      ack_pending <= 1'b0;
      nak_armed <= 1'b1;
      fill_buffer <= 1'b0;
    end else begin
      new_far <= announce;
      far_match <= match && state_init;

      // Any good flit of the held far link shows that the far end is alive, also
      // the init flits it repeats while it comes up after us.
      far_alive <= good && far_held && hdr_epoch == far_epoch;
      ack_valid <= used;
      far_credit_valid <= used;
      flit_commit <= accept && commit_desc_valid;
      crc_error <= bad;
      if (accept) begin
        last_good <= hdr_seq;
        nak_armed <= 1'b1;
        nak_pending <= 1'b0;
      // A bad flit draws a NAK only while UP. A used data flit ahead of sequence
      // draws one in any state, also the one that brings the link UP from INIT.
      end else if (nak_armed && ((state_up && bad) || (used && is_data && ahead))) begin
        nak_armed <= 1'b0;
        nak_pending <= 1'b1;
      end else if (header_nak) begin
        nak_pending <= 1'b0;
      end
      if (used && is_data && duplicate) begin
        ack_pending <= 1'b1;
      end else if (header_sent) begin
        ack_pending <= 1'b0;
      end
      if (accept && commit_desc_valid) begin
        fill_buffer <= ~fill_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    new_far_epoch <= hdr_epoch;
    ack_seq <= hdr_ack;
    ack_nak <= hdr_nak;
    far_credit <= hdr_credit;
    commit_buffer <= fill_buffer;
    commit_desc <= hdr_desc;
  end

endmodule
