module channel_ring_node
  import wdma_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,

  // core values
  input  logic [31:0]            status,
  input  logic [ASID_W-1:0]      asid,
  input  logic [LINE_ADDR_W-1:0] fault_line,
  input  logic [31:0]            tiles_committed,
  input  logic [31:0]            writes_issued,
  output logic                   asid_write,
  output logic [ASID_W-1:0]      asid_data,
  output logic                   resume_write
);

  localparam logic [7:0] ADDR_STATUS = 8'h00;
  localparam logic [7:0] ADDR_ASID = 8'h01;
  localparam logic [7:0] ADDR_COMMAND = 8'h02;
  localparam logic [7:0] ADDR_FAULT_VA_LOW = 8'h03;
  localparam logic [7:0] ADDR_FAULT_VA_HIGH = 8'h04;
  localparam logic [7:0] ADDR_TILES_COMMITTED = 8'h05;
  localparam logic [7:0] ADDR_WRITES_ISSUED = 8'h06;

  localparam int SNAP_W = 32 + ASID_W + LINE_ADDR_W + 32 + 32;

  // snapshot of the core registers, core to ring
  logic              snap_req_q;
  logic [SNAP_W-1:0] snap_data_q;
  logic              snap_ack_sync;
  logic              snap_req_sync;
  logic              snap_ack_q;
  logic [SNAP_W-1:0] ring_snap_q;

  sync_2ff u_sync_snap_ack (
    .clk      (clk),
    .async_in (snap_ack_q),
    .sync_out (snap_ack_sync)
  );

  // the first copy after a core reset waits 24 cycles, four ring cycles, so that a request
  // raised just before the reset has been captured on the ring side before the data changes
  logic [4:0]        snap_wait_q;
  logic              snap_load;

  assign snap_load = rst_n & (snap_wait_q == 5'd0) & !snap_req_q & !snap_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_wait_q <= 5'd24;
      snap_req_q <= 1'b0;
    end else begin
      if (snap_wait_q != 5'd0) begin
        snap_wait_q <= snap_wait_q - 1'b1;
      end
      if (snap_load) begin
        snap_req_q <= 1'b1;
      end else if (snap_req_q && snap_ack_sync) begin
        snap_req_q <= 1'b0;
      end
    end
  end

  // held data has no reset and is not loaded in reset, so a core reset cannot change it under a capture
  always_ff @(posedge clk) begin
    if (snap_load) begin
      snap_data_q <= {status, asid, fault_line, tiles_committed, writes_issued};
    end
  end

  sync_2ff u_sync_snap_req (
    .clk      (ring_clk),
    .async_in (snap_req_q),
    .sync_out (snap_req_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snap_ack_q <= 1'b0;
      ring_snap_q <= '0;
    end else if (snap_req_sync && !snap_ack_q) begin
      snap_ack_q <= 1'b1;
      ring_snap_q <= snap_data_q;
    end else if (!snap_req_sync && snap_ack_q) begin
      snap_ack_q <= 1'b0;
    end
  end

  logic [31:0]            ring_status;
  logic [ASID_W-1:0]      ring_asid;
  logic [LINE_ADDR_W-1:0] ring_fault_line;
  logic [31:0]            ring_tiles;
  logic [31:0]            ring_writes;

  assign {ring_status, ring_asid, ring_fault_line, ring_tiles, ring_writes} = ring_snap_q;

  // register writes, ring to core
  logic              write_req_q;
  logic              write_is_asid_q;
  logic [ASID_W-1:0] write_data_q;
  logic              write_ack_sync;
  logic              write_req_sync;
  logic              write_ack_q;
  logic              write_busy;

  sync_2ff u_sync_write_ack (
    .clk      (ring_clk),
    .async_in (write_ack_q),
    .sync_out (write_ack_sync)
  );

  sync_2ff u_sync_write_req (
    .clk      (clk),
    .async_in (write_req_q),
    .sync_out (write_req_sync)
  );

  assign write_busy = write_req_q | write_ack_sync;

  // core up, a level that is low while the core is in reset
  logic              core_up_q;
  logic              core_up_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= 1'b1;
    end
  end

  sync_2ff u_sync_core_up (
    .clk      (ring_clk),
    .async_in (core_up_q),
    .sync_out (core_up_sync)
  );

  // frame handling
  logic              frame_ack;
  logic [2:0]        frame_hop;
  logic              frame_write;
  logic [7:0]        frame_address;
  logic [ASID_W-1:0] frame_data;
  logic              frame_here;
  logic              core_write;
  logic              core_write_taken;
  logic [31:0]       read_value;
  logic [RING_W-1:0] frame_out;

  assign frame_ack = ring_in_data[RING_ACK_BIT];
  assign frame_hop = ring_in_data[RING_HOP_LSB +: 3];
  assign frame_write = ring_in_data[RING_WRITE_BIT];
  assign frame_address = ring_in_data[RING_ADDR_LSB +: 8];
  assign frame_data = ring_in_data[RING_DATA_LSB +: ASID_W];
  assign frame_here = ring_in_valid & !frame_ack & (frame_hop == 3'd0);
  assign core_write = frame_here & frame_write & ((frame_address == ADDR_ASID) | (frame_address == ADDR_COMMAND));
  assign core_write_taken = core_write & !write_busy & core_up_sync & ring_rst_n;

  always_comb begin
    case (frame_address)
      ADDR_STATUS: read_value = ring_status;
      ADDR_ASID: read_value = {{(32-ASID_W){1'b0}}, ring_asid};
      ADDR_FAULT_VA_LOW: read_value = {ring_fault_line[25:0], 6'd0};
      ADDR_FAULT_VA_HIGH: read_value = {16'd0, ring_fault_line[LINE_ADDR_W-1:26]};
      ADDR_TILES_COMMITTED: read_value = ring_tiles;
      ADDR_WRITES_ISSUED: read_value = ring_writes;
      default: read_value = '0;
    endcase
  end

  always_comb begin
    frame_out = ring_in_data;
    if (ring_in_valid && !frame_ack) begin
      if (frame_hop != 3'd0) begin
        frame_out[RING_HOP_LSB +: 3] = frame_hop - 3'd1;
      end else if (!frame_write) begin
        frame_out[RING_DATA_LSB +: 32] = read_value;
        frame_out[RING_ACK_BIT] = 1'b1;
      end else if (core_write && !core_write_taken) begin
        // a refused write leaves with hop 7, so no later node takes it as its own
        frame_out[RING_HOP_LSB +: 3] = 3'd7;
      end else begin
        frame_out[RING_ACK_BIT] = 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= ring_in_valid ? frame_out : '0;
    end
  end

  // a write not yet taken when the core goes into reset is dropped
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_req_q <= 1'b0;
    end else if (!core_up_sync) begin
      write_req_q <= 1'b0;
    end else if (core_write_taken) begin
      write_req_q <= 1'b1;
    end else if (write_req_q && write_ack_sync) begin
      write_req_q <= 1'b0;
    end
  end

  // held data has no reset, so a ring reset cannot change it under a capture on the core side
  always_ff @(posedge ring_clk) begin
    if (core_write_taken) begin
      write_is_asid_q <= frame_address == ADDR_ASID;
      write_data_q <= frame_data;
    end
  end

  // core side of the write crossing
  logic              asid_write_q;
  logic [ASID_W-1:0] asid_data_q;
  logic              resume_write_q;
  logic              write_take;

  assign write_take = write_req_sync & !write_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ack_q <= 1'b0;
      asid_write_q <= 1'b0;
      resume_write_q <= 1'b0;
    end else begin
      if (write_take) begin
        write_ack_q <= 1'b1;
      end else if (!write_req_sync && write_ack_q) begin
        write_ack_q <= 1'b0;
      end
      asid_write_q <= write_take & write_is_asid_q;
      resume_write_q <= write_take & !write_is_asid_q & write_data_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      asid_data_q <= write_data_q;
    end
  end

  assign asid_write = asid_write_q;
  assign asid_data = asid_data_q;
  assign resume_write = resume_write_q;

endmodule
