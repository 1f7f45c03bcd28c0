module axi_write_port
  import wdma_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              data_valid,
  input  logic [ID_W-1:0]   data_id,
  input  logic [PA_W-1:0]   data_address,
  input  logic [DATA_W-1:0] data_data,
  input  logic [STRB_W-1:0] data_strb,
  output logic              data_take,
  input  logic              commit_valid,
  input  logic [PA_W-1:0]   commit_address,
  input  logic [DATA_W-1:0] commit_data,
  input  logic [STRB_W-1:0] commit_strb,
  output logic              commit_take,

  output logic              data_aw_fire,
  output logic              aw_done_valid,
  output logic [ID_W-1:0]   aw_done_id,
  output logic              b_valid,
  output logic [ID_W-1:0]   b_id,
  output logic [1:0]        b_resp,

  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [ID_W-1:0]   axi_awid,
  output logic [PA_W-1:0]   axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic [2:0]        axi_awsize,
  output logic [1:0]        axi_awburst,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  output logic [DATA_W-1:0] axi_wdata,
  output logic [STRB_W-1:0] axi_wstrb,
  output logic              axi_wlast,
  input  logic              axi_bvalid,
  output logic              axi_bready,
  input  logic [ID_W-1:0]   axi_bid,
  input  logic [1:0]        axi_bresp
);

  // room for one more pair in both skids
  logic              room_q;
  logic              push;
  logic [ID_W-1:0]   push_id;
  logic [PA_W-1:0]   push_address;
  logic [DATA_W-1:0] push_data;
  logic [STRB_W-1:0] push_strb;

  // the commit write goes first, so its path has a fixed length
  assign commit_take = commit_valid & room_q;
  assign data_take = data_valid & room_q & !commit_valid;
  assign push = commit_take | data_take;
  assign push_id = commit_valid ? COMMIT_ID : data_id;
  assign push_address = commit_valid ? commit_address : data_address;
  assign push_data = commit_valid ? commit_data : data_data;
  assign push_strb = commit_valid ? commit_strb : data_strb;

  // address channel
  logic              aw_valid_q;
  logic [ID_W-1:0]   aw_id_q;
  logic [PA_W-1:0]   aw_address_q;
  logic              aw_skid_valid_q;
  logic [ID_W-1:0]   aw_skid_id_q;
  logic [PA_W-1:0]   aw_skid_address_q;
  logic              aw_load;
  logic              aw_skid_valid_d;

  assign aw_load = !aw_valid_q | axi_awready;
  assign aw_skid_valid_d = aw_load ? 1'b0 : (aw_skid_valid_q | push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      aw_skid_valid_q <= 1'b0;
    end else begin
      if (aw_load) begin
        aw_valid_q <= aw_skid_valid_q | push;
      end
      aw_skid_valid_q <= aw_skid_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      if (aw_skid_valid_q) begin
        aw_id_q <= aw_skid_id_q;
        aw_address_q <= aw_skid_address_q;
      end else begin
        aw_id_q <= push_id;
        aw_address_q <= push_address;
      end
    end else if (push) begin
      aw_skid_id_q <= push_id;
      aw_skid_address_q <= push_address;
    end
  end

  // data channel
  logic              w_valid_q;
  logic [DATA_W-1:0] w_data_q;
  logic [STRB_W-1:0] w_strb_q;
  logic              w_skid_valid_q;
  logic [DATA_W-1:0] w_skid_data_q;
  logic [STRB_W-1:0] w_skid_strb_q;
  logic              w_load;
  logic              w_skid_valid_d;

  assign w_load = !w_valid_q | axi_wready;
  assign w_skid_valid_d = w_load ? 1'b0 : (w_skid_valid_q | push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
      w_skid_valid_q <= 1'b0;
    end else begin
      if (w_load) begin
        w_valid_q <= w_skid_valid_q | push;
      end
      w_skid_valid_q <= w_skid_valid_d;
    end
  end

  logic              w_clk;
  logic              w_skid_clk;

  clock_gate u_gate_wdata (
    .clk       (clk),
    .enable    (w_load & (w_skid_valid_q | push)),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  clock_gate u_gate_wskid (
    .clk       (clk),
    .enable    (!w_load & push),
    .scan_en   (scan_en),
    .gated_clk (w_skid_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data_q <= w_skid_valid_q ? w_skid_data_q : push_data;
    w_strb_q <= w_skid_valid_q ? w_skid_strb_q : push_strb;
  end

  always_ff @(posedge w_skid_clk) begin
    w_skid_data_q <= push_data;
    w_skid_strb_q <= push_strb;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b0;
    end else begin
      room_q <= !aw_skid_valid_d & !w_skid_valid_d;
    end
  end

  // response register
  logic              bready_q;
  logic              b_valid_q;
  logic [ID_W-1:0]   b_id_q;
  logic [1:0]        b_resp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      b_valid_q <= axi_bvalid & bready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid && bready_q) begin
      b_id_q <= axi_bid;
      b_resp_q <= axi_bresp;
    end
  end

  // address handshakes, registered for the tracker
  logic              aw_done_valid_q;
  logic [ID_W-1:0]   aw_done_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_done_valid_q <= 1'b0;
    end else begin
      aw_done_valid_q <= aw_valid_q & axi_awready;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_valid_q && axi_awready) begin
      aw_done_id_q <= aw_id_q;
    end
  end

  assign aw_done_valid = aw_done_valid_q;
  assign aw_done_id = aw_done_id_q;
  assign b_valid = b_valid_q;
  assign b_id = b_id_q;
  assign b_resp = b_resp_q;
  assign data_aw_fire = aw_valid_q & axi_awready & (aw_id_q != COMMIT_ID);

  assign axi_awvalid = aw_valid_q;
  assign axi_awid = aw_id_q;
  assign axi_awaddr = aw_address_q;
  assign axi_awlen = AXI_LEN_SINGLE;
  assign axi_awsize = AXI_SIZE_64B;
  assign axi_awburst = AXI_BURST_INCR;
  assign axi_wvalid = w_valid_q;
  assign axi_wdata = w_data_q;
  assign axi_wstrb = w_strb_q;
  assign axi_wlast = 1'b1;
  assign axi_bready = bready_q;

endmodule
