module top_ring_node
  import wdma_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 ring_in_valid,
  input  logic [RING_W-1:0]    ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_W-1:0]    ring_out_data,

  input  logic [5:0]           queue_count,
  input  logic                 flush_busy,
  input  logic [3:0]           flush_completed,
  output logic                 flush_write
);

  localparam logic [31:0] IDENT_VALUE = 32'h5744_4D41;
  localparam logic [7:0] ADDRESS_IDENT = 8'h00;
  localparam logic [7:0] ADDRESS_FLUSH = 8'h01;
  localparam logic [7:0] ADDRESS_FLUSH_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_QUEUE_STATUS = 8'h03;
  localparam int STATUS_W = 11;

  // ring domain
  logic                        frame_valid_q;
  logic [RING_W-1:0]           frame_q;
  logic [STATUS_W-1:0]         status_q;
  logic                        snapshot_ack_q;
  logic                        flush_request_q;
  logic                        snapshot_request_sync;
  logic                        flush_ack_sync;
  logic                        core_up_sync;

  // core domain
  logic                        snapshot_request_q;
  logic [STATUS_W-1:0]         snapshot_data_q;
  logic [4:0]                  snapshot_wait_q;
  logic                        snapshot_load;
  logic                        flush_ack_q;
  logic                        core_up_q;
  logic                        snapshot_ack_sync;
  logic                        flush_request_sync;

  // synchronizers
  sync_2ff u_sync_snapshot_request (
    .clk      (ring_clk),
    .async_in (snapshot_request_q),
    .sync_out (snapshot_request_sync)
  );

  sync_2ff u_sync_flush_ack (
    .clk      (ring_clk),
    .async_in (flush_ack_q),
    .sync_out (flush_ack_sync)
  );

  sync_2ff u_sync_core_up (
    .clk      (ring_clk),
    .async_in (core_up_q),
    .sync_out (core_up_sync)
  );

  sync_2ff u_sync_snapshot_ack (
    .clk      (clk),
    .async_in (snapshot_ack_q),
    .sync_out (snapshot_ack_sync)
  );

  sync_2ff u_sync_flush_request (
    .clk      (clk),
    .async_in (flush_request_q),
    .sync_out (flush_request_sync)
  );

  // frame fields
  logic                        frame_flush_bit;
  logic [7:0]                  frame_address;
  logic [2:0]                  frame_hop;
  logic                        frame_write;
  logic                        frame_ack;
  logic                        for_node;
  logic                        flush_blocked;
  logic                        flush_take;
  logic [31:0]                 read_value;

  always_comb begin
    frame_flush_bit = frame_q[RING_DATA_LSB];
    frame_address = frame_q[RING_ADDR_LSB +: 8];
    frame_hop = frame_q[RING_HOP_LSB +: 3];
    frame_write = frame_q[RING_WRITE_BIT];
    frame_ack = frame_q[RING_ACK_BIT];
    for_node = frame_valid_q && !frame_ack && (frame_hop == '0);
    flush_blocked = flush_request_q || flush_ack_sync || !core_up_sync;
    flush_take = for_node && frame_write && (frame_address == ADDRESS_FLUSH) && !flush_blocked;

    case (frame_address)
      ADDRESS_IDENT:        read_value = IDENT_VALUE;
      ADDRESS_FLUSH_STATUS: read_value = {20'b0, status_q[3:0], 7'b0, status_q[4]};
      ADDRESS_QUEUE_STATUS: read_value = {26'b0, status_q[10:5]};
      default:              read_value = '0;
    endcase

    // a frame for this node that is refused leaves with its hop wrapped to 7, so no later node takes it
    ring_out_valid = frame_valid_q;
    ring_out_data = frame_q;
    if (!frame_ack) begin
      ring_out_data[RING_HOP_LSB +: 3] = frame_hop - 1'b1;
    end
    if (for_node) begin
      if (!frame_write) begin
        ring_out_data[RING_DATA_LSB +: 32] = read_value;
        ring_out_data[RING_ACK_BIT] = 1'b1;
        ring_out_data[RING_HOP_LSB +: 3] = '0;
      end else if (frame_address != ADDRESS_FLUSH || !flush_blocked) begin
        ring_out_data[RING_ACK_BIT] = 1'b1;
        ring_out_data[RING_HOP_LSB +: 3] = '0;
      end
    end
  end

  // frame register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_valid_q <= 1'b0;
      frame_q <= '0;
    end else begin
      frame_valid_q <= ring_in_valid;
      frame_q <= ring_in_data;
    end
  end

  // status copy and flush request, ring side
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_ack_q <= 1'b0;
      status_q <= '0;
      flush_request_q <= 1'b0;
    end else begin
      snapshot_ack_q <= snapshot_request_sync;
      if (snapshot_request_sync && !snapshot_ack_q) begin
        status_q <= snapshot_data_q;
      end
      if (!core_up_sync || flush_ack_sync) begin
        flush_request_q <= 1'b0;
      end else if (flush_take && frame_flush_bit) begin
        flush_request_q <= 1'b1;
      end
    end
  end

  // the first copy after a core reset waits 24 cycles, four ring cycles, so that a request raised
  // just before the reset has been captured and its acknowledge has gone before the held copy changes
  assign snapshot_load = rst_n && (snapshot_wait_q == 5'd0) && !snapshot_request_q && !snapshot_ack_sync;

  // status copy and flush request, core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_wait_q <= 5'd24;
      snapshot_request_q <= 1'b0;
      flush_ack_q <= 1'b0;
      core_up_q <= 1'b0;
    end else begin
      if (snapshot_wait_q != 5'd0) begin
        snapshot_wait_q <= snapshot_wait_q - 1'b1;
      end
      if (snapshot_load) begin
        snapshot_request_q <= 1'b1;
      end else if (snapshot_request_q && snapshot_ack_sync) begin
        snapshot_request_q <= 1'b0;
      end
      flush_ack_q <= flush_request_sync;
      core_up_q <= 1'b1;
    end
  end

  // held copy has no reset and is not loaded in reset, so a core reset cannot change it under a capture
  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      snapshot_data_q <= {queue_count, flush_busy, flush_completed};
    end
  end

  assign flush_write = rst_n && flush_request_sync && !flush_ack_q;

endmodule
