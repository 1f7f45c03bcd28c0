module flush_control
  import wdma_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 flush_write,
  input  logic [CHANNELS-1:0]                  flush_done,
  input  logic                                 old_request_pending,

  output logic                                 flush_start,
  output logic [EPOCH_W-1:0]                   epoch,
  output logic [CHANNELS-1:0]                  flush_valid,
  output logic [CHANNELS-1:0][EPOCH_W-1:0]     flush_epoch,

  output logic                                 busy,
  output logic [3:0]                           completed
);

  // flush_done of a channel is ignored for this many cycles after the pulse
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  logic [CHANNELS-1:0]         flush_done_q;
  logic                        pending_q;
  logic                        busy_q;
  logic [3:0]                  settle_q;
  logic [EPOCH_W-1:0]          epoch_q;
  logic [3:0]                  completed_q;
  logic [CHANNELS-1:0]         flush_valid_q;
  logic [EPOCH_W-1:0]          flush_epoch_q [CHANNELS];
  logic                        finish;

  always_comb begin
    flush_start = pending_q && !busy_q;
    finish = busy_q && (settle_q == '0) && (&flush_done_q) && !old_request_pending;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done_q <= '0;
      pending_q <= 1'b0;
      busy_q <= 1'b0;
      settle_q <= '0;
      epoch_q <= '0;
      completed_q <= '0;
      flush_valid_q <= '0;
    end else begin
      flush_done_q <= flush_done;
      pending_q <= flush_write || (pending_q && !flush_start);
      busy_q <= flush_start || (busy_q && !finish);
      if (flush_start) begin
        settle_q <= SETTLE_CYCLES;
      end else if (settle_q != '0) begin
        settle_q <= settle_q - 1'b1;
      end
      epoch_q <= epoch_q + EPOCH_W'(flush_start);
      completed_q <= completed_q + 4'(finish);
      flush_valid_q <= {CHANNELS{flush_start}};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        flush_epoch_q[c] <= '0;
      end else if (flush_start) begin
        flush_epoch_q[c] <= epoch_q + 1'b1;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      flush_epoch[c] = flush_epoch_q[c];
    end
  end

  assign epoch = epoch_q;
  assign flush_valid = flush_valid_q;
  assign busy = busy_q || pending_q;
  assign completed = completed_q;

endmodule
