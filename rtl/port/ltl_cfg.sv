// Configuration and status registers behind the cfg_ bus. A request passes the port
// register and a request register, is served at the second edge and answered from
// the output register, three cycles after it was at the port. The request register
// takes its valid only while the port register of the core reset is released, so a
// request in the first cycle after reset is served.
module ltl_cfg (
  input  logic        clk,
  input  logic        rst_early,
  input  logic        rst,

  // register bus
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  // No register has a field above bit 15, so the upper half of the write data is unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  // settings
  output logic [15:0] timeout,
  output logic [3:0]  replay_limit,
  output logic [11:0] keepalive,
  output logic        reinit,

  // status
  input  logic [1:0]  link_state,
  input  logic [3:0]  own_epoch,
  input  logic [3:0]  far_epoch,
  input  logic        far_held,
  input  logic [7:0]  next_seq,
  input  logic [7:0]  last_acked,
  input  logic [7:0]  last_good,
  input  logic        crc_error,
  input  logic        replay_start,
  input  logic        link_restart
);

  localparam logic [3:0] ADDR_CTRL = 4'd0;
  localparam logic [3:0] ADDR_TIMEOUT = 4'd1;
  localparam logic [3:0] ADDR_REPLAY_LIMIT = 4'd2;
  localparam logic [3:0] ADDR_KEEPALIVE = 4'd3;
  localparam logic [3:0] ADDR_STATUS = 4'd4;
  localparam logic [3:0] ADDR_CRC_ERRORS = 4'd5;
  localparam logic [3:0] ADDR_REPLAYS = 4'd6;
  localparam logic [3:0] ADDR_LINK_RESETS = 4'd7;
  localparam logic [3:0] ADDR_SEQ = 4'd8;

  // port and request registers
  logic        port_valid;
  logic        port_write;
  logic [3:0]  port_addr;
  logic [15:0] port_wdata;
  logic        request_valid;
  logic        request_write;
  logic [3:0]  request_addr;
  logic [15:0] request_wdata;

  always_ff @(posedge clk) begin
    port_valid <= cfg_valid;
    port_write <= cfg_write;
    port_addr <= cfg_addr;
    port_wdata <= cfg_wdata[15:0];
    request_valid <= port_valid && !rst_early;
    request_write <= port_write;
    request_addr <= port_addr;
    request_wdata <= port_wdata;
  end

  logic write_access;
  assign write_access = request_valid && request_write;

  // settings
  logic [15:0] timeout_field;
  logic [3:0]  replay_limit_field;
  logic [11:0] keepalive_field;

  always_ff @(posedge clk) begin
    if (rst) begin
      timeout_field <= 16'd1024;
      replay_limit_field <= 4'd8;
      keepalive_field <= 12'd128;
      reinit <= 1'b0;
    end else begin
      reinit <= write_access && request_addr == ADDR_CTRL && request_wdata[0];
      if (write_access && request_addr == ADDR_TIMEOUT) begin
        timeout_field <= request_wdata[15:0];
      end
      if (write_access && request_addr == ADDR_REPLAY_LIMIT) begin
        replay_limit_field <= request_wdata[3:0];
      end
      if (write_access && request_addr == ADDR_KEEPALIVE) begin
        keepalive_field <= request_wdata[11:0];
      end
    end
  end

  // zero acts as one
  assign timeout = (timeout_field == 16'd0) ? 16'd1 : timeout_field;
  assign replay_limit = (replay_limit_field == 4'd0) ? 4'd1 : replay_limit_field;
  assign keepalive = (keepalive_field == 12'd0) ? 12'd1 : keepalive_field;

  // event counters, saturating, cleared by a write
  logic [15:0] crc_errors;
  logic [15:0] replays;
  logic [15:0] link_resets;

  always_ff @(posedge clk) begin
    if (rst || (write_access && request_addr == ADDR_CRC_ERRORS)) begin
      crc_errors <= 16'd0;
    end else if (crc_error && crc_errors != 16'hFFFF) begin
      crc_errors <= crc_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (write_access && request_addr == ADDR_REPLAYS)) begin
      replays <= 16'd0;
    end else if (replay_start && replays != 16'hFFFF) begin
      replays <= replays + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (write_access && request_addr == ADDR_LINK_RESETS)) begin
      link_resets <= 16'd0;
    end else if (link_restart && link_resets != 16'hFFFF) begin
      link_resets <= link_resets + 16'd1;
    end
  end

  // answer
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (request_addr)
      ADDR_TIMEOUT: read_data = {16'd0, timeout_field};
      ADDR_REPLAY_LIMIT: read_data = {28'd0, replay_limit_field};
      ADDR_KEEPALIVE: read_data = {20'd0, keepalive_field};
      ADDR_STATUS: read_data = {19'd0, far_held, far_epoch, own_epoch, 2'd0, link_state};
      ADDR_CRC_ERRORS: read_data = {16'd0, crc_errors};
      ADDR_REPLAYS: read_data = {16'd0, replays};
      ADDR_LINK_RESETS: read_data = {16'd0, link_resets};
      ADDR_SEQ: read_data = {8'd0, last_good, last_acked, next_seq};
      default: read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rvalid <= request_valid;
      cfg_rdata <= (request_valid && !request_write) ? read_data : 32'd0;
    end
  end

endmodule
