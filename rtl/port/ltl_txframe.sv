// Transmit framer. Every flit, new or replayed, is read back from the window and sent
// at four words in five core cycles, which is a little faster than the PCS takes
// them. A flit starts only while the words scheduled and not yet seen read at the
// PCS side are at or below a threshold for the FIFO depth, so the tx side always
// finds the next flit in time and never finds the FIFO full. The header is built fresh
// at send time and the CRC runs over the words as they go to the FIFO.
module ltl_txframe
  import ltl_pkg::*;
#(
  parameter int FIFO_DEPTH = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   protocol_reset,
  input  logic                   scan_en,

  // link state
  input  logic [1:0]             link_state,
  input  logic [3:0]             own_epoch,
  input  logic [3:0]             far_epoch,
  input  logic                   far_held,

  // retry window
  input  logic                   data_ready,
  input  logic [7:0]             send_seq,
  output logic                   data_start,
  input  logic                   flit_pending,

  // header contents
  input  logic [7:0]             last_good,
  input  logic                   nak_pending,
  input  logic                   ack_pending,
  output logic                   header_sent,
  output logic                   header_nak,
  input  logic [NUM_VC-1:0][7:0] advertised,
  input  logic [11:0]            keepalive,

  // window reads
  input  logic [SLOT_W-1:0]      win0_rdata,
  input  logic [SLOT_W-1:0]      win1_rdata,
  output logic                   claim_valid,
  output logic                   claim_bank,
  output logic [7:0]             claim_addr,
  output logic                   sender_wants,
  output logic                   reading,
  output logic [4:0]             reading_entry,

  // transmit FIFO
  output logic                   fifo_write,
  output logic [SLOT_W-1:0]      fifo_data,
  input  logic [1:0]             fifo_reads_seen
);

  localparam int THRESHOLD = tx_start_threshold(FIFO_DEPTH);

  // words scheduled and not yet seen read on the tx side
  logic [5:0] in_flight;
  logic       token;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 6'd0;
    end else begin
      in_flight <= in_flight + {5'd0, token} - {4'd0, fifo_reads_seen};
    end
  end

  // header update and keepalive
  logic [7:0]             sent_ack;
  logic [NUM_VC-1:0][7:0] sent_credit;
  logic [11:0]            quiet_cycles;
  logic                   update_due;
  logic                   keepalive_due;
  logic                   was_up;
  logic                   up_update;

  assign update_due = last_good != sent_ack || advertised != sent_credit || nak_pending || ack_pending || up_update;
  // Keepalive headers go out four cycles early, so that the far end sees one within
  // every KEEPALIVE cycles even with the jitter of the two clock crossings.
  assign keepalive_due = 13'(quiet_cycles) + 13'd5 >= 13'(keepalive);

  // flit start
  logic       active;
  logic [4:0] offset;
  logic [3:0] word;
  logic [1:0] flit_type;
  logic [7:0] flit_seq;
  logic       start;
  logic [1:0] start_type;
  logic       room;

  assign room = !active && in_flight <= 6'(THRESHOLD);

  always_comb begin
    start = 1'b0;
    start_type = TYPE_INIT;
    if (room && link_state == LINK_INIT) begin
      start = 1'b1;
    end else if (room && link_state == LINK_UP) begin
      if (data_ready) begin
        start = 1'b1;
        start_type = TYPE_DATA;
      end else if (!flit_pending && (update_due || keepalive_due)) begin
        start = 1'b1;
        start_type = TYPE_CONTROL;
      end
    end
  end

  // The send pointer steps in the start's own cycle, so that a restart or an ack
  // move decided in that cycle wins over the step.
  assign data_start = start && start_type == TYPE_DATA;

  // Pacing: four words in every five cycles, 20 cycles a flit. The idle cycle is the
  // second of each five, which keeps the words closest to the PCS rate over the flit.
  // Depth 4 needs that (Partition ltl_port, Pacing of the transmit FIFO).
  assign token = start || (active && offset != 5'd1 && offset != 5'd6 && offset != 5'd11 && offset != 5'd16);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      offset <= 5'd0;
      word <= 4'd0;
      flit_type <= TYPE_INIT;
      flit_seq <= 8'd0;
      sender_wants <= 1'b0;
      quiet_cycles <= 12'd0;
    end else begin
      sender_wants <= room && link_state == LINK_UP && !data_ready;
      quiet_cycles <= start ? 12'd0 : quiet_cycles + {11'd0, !keepalive_due};
      if (start) begin
        active <= 1'b1;
        offset <= 5'd1;
        word <= 4'd1;
        flit_type <= start_type;
        flit_seq <= (start_type == TYPE_DATA) ? send_seq : 8'd0;
      end else if (active) begin
        offset <= offset + 5'd1;
        if (token) begin
          word <= word + 4'd1;
        end
        if (offset == 5'd19) begin
          active <= 1'b0;
        end
      end
    end
  end

  // The entry of a data flit being sent stays out of the packer's reach until the
  // flit is done, even when an ack frees it during a replay.
  assign reading = active && flit_type == TYPE_DATA;
  assign reading_entry = flit_seq[4:0];

  // schedule stage: the window claim goes to the packer a cycle ahead of the request
  logic [3:0] token_word;
  logic [1:0] token_type;
  logic [4:0] token_seq;
  logic       token_read;

  assign token_word = start ? 4'd0 : word;
  assign token_type = start ? start_type : flit_type;
  assign token_seq = start ? send_seq[4:0] : flit_seq[4:0];
  assign token_read = token && token_type == TYPE_DATA && token_word != 4'd15;

  // tags that follow the window read: schedule, request, bank register, SRAM, read data
  logic [4:0]       tag_valid;
  logic [4:0][3:0]  tag_word;
  logic [4:0][1:0]  tag_type;
  logic [4:0]       tag_bank;
  logic [3:0]       tag_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_read <= '0;
      claim_valid <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[3:0], token};
      tag_read <= {tag_read[2:0], token_read};
      claim_valid <= token_read;
    end
  end

  always_ff @(posedge clk) begin
    tag_word <= {tag_word[3:0], token_word};
    tag_type <= {tag_type[3:0], token_type};
    tag_bank <= {tag_bank[3:0], token_seq[0]};
    claim_bank <= token_seq[0];
    claim_addr <= {token_seq[4:1], token_word};
  end

  // window read data registers, clocked only when a read returns
  logic [1:0]             rdata_enable;
  logic [1:0][SLOT_W-1:0] rdata;

  assign rdata_enable[0] = tag_read[3] && !tag_bank[3];
  assign rdata_enable[1] = tag_read[3] && tag_bank[3];

  for (genvar b = 0; b < 2; b++) begin : g_rdata
    logic              rdata_clk;
    logic [SLOT_W-1:0] stored;

    ltl_icg u_icg (
      .clk      (clk),
      .enable   (rdata_enable[b]),
      .scan_en  (scan_en),
      .gated_clk(rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      stored <= (b == 0) ? win0_rdata : win1_rdata;
    end

    assign rdata[b] = stored;
  end

  // word assembly
  logic [SLOT_W-1:0]  read_word;
  logic [FLIT_SLOTS:1] flit_valid;
  logic [DESC_W-1:0]  word_desc;
  logic [SLOT_W-1:0]  header;
  logic [SLOT_W-1:0]  assembled;
  logic               is_data;
  logic               is_init;
  logic               header_nak_bit;
  logic [7:0]         header_ack;
  logic [7:0]         header_seq;

  assign read_word = rdata[tag_bank[4]];
  // A re-init between a flit's start and its header turns the flit into an init
  // flit, so that nothing built for the old link goes out under the new header.
  logic       flit_void;
  logic [1:0] header_type;

  always_ff @(posedge clk) begin
    if (rst || protocol_reset) begin
      flit_void <= 1'b1;
    end else if (start) begin
      flit_void <= 1'b0;
    end
  end

  // The far epoch reaches the header a cycle late, together with the protocol reset
  // of a far re-init, so that no header mixes the old link and the new one.
  logic [3:0] header_far_epoch;
  logic       header_far_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_far_held <= 1'b0;
    end else begin
      header_far_held <= far_held;
    end
  end

  always_ff @(posedge clk) begin
    header_far_epoch <= far_epoch;
  end

  assign header_type = flit_void ? TYPE_INIT : tag_type[4];
  assign is_data = header_type == TYPE_DATA;
  assign is_init = header_type == TYPE_INIT;
  assign word_desc = is_data ? read_word[SLOT_W-1:HDR_DESC] : '0;
  assign header_nak_bit = !is_init && nak_pending;
  assign header_ack = is_init ? 8'd255 : last_good;
  // the header is assembled five cycles into its flit, while flit_seq still holds it
  assign header_seq = is_data ? flit_seq : 8'd0;

  assign header = {word_desc, advertised[3], advertised[2], advertised[1], advertised[0],
                   3'd0, header_far_held, header_far_epoch, own_epoch, 3'd0, header_nak_bit,
                   header_ack, header_seq, 6'd0, header_type};


  always_comb begin
    assembled = '0;
    if (tag_word[4] == 4'd0) begin
      assembled = header;
    end else if (tag_type[4] == TYPE_DATA && tag_word[4] != 4'd15 && flit_valid[tag_word[4]]) begin
      assembled = read_word;
    end
  end

  // header bookkeeping
  logic header_now;
  assign header_now = tag_valid[4] && tag_word[4] == 4'd0;

  // Going UP owes the far end a header with its echo, which the init flit in
  // progress may have been built without.
  always_ff @(posedge clk) begin
    if (rst || protocol_reset) begin
      was_up <= 1'b0;
      up_update <= 1'b0;
    end else begin
      was_up <= link_state == LINK_UP;
      if (link_state == LINK_UP && !was_up) begin
        up_update <= 1'b1;
      end else if (header_now) begin
        up_update <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || protocol_reset) begin
      header_sent <= 1'b0;
      header_nak <= 1'b0;
      sent_ack <= 8'd255;
      sent_credit <= advertised;
    end else begin
      header_sent <= header_now;
      header_nak <= header_now && header_nak_bit;
      if (header_now) begin
        sent_ack <= header_ack;
        sent_credit <= advertised;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_now) begin
      for (int s = 1; s <= FLIT_SLOTS; s++) begin
        flit_valid[s] <= word_desc[4 * (s - 1)];
      end
    end
  end

  // word register, then the FIFO write with the trailer taken from the CRC
  logic              word_valid;
  logic [3:0]        word_index;
  logic [SLOT_W-1:0] word_data;
  logic [31:0]       crc;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= tag_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    word_index <= tag_word[4];
    word_data <= assembled;
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_index != 4'd15) begin
      crc <= crc_step((word_index == 4'd0) ? 32'hFFFFFFFF : crc, word_data);
    end
  end

  assign fifo_write = word_valid;
  assign fifo_data = (word_index == 4'd15) ? {96'd0, ~crc} : word_data;

endmodule
