module commit_sequencer
  import wdma_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [CHANNELS-1:0]                  drain_valid,
  input  logic [CHANNELS-1:0][TILE_SLOT_W-1:0] drain_slot,
  input  logic [CHANNELS-1:0]                  commit_done,
  output logic [CHANNELS-1:0]                  commit_valid
);

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    // crossing from the partition
    logic                   drain_valid_q;
    logic [TILE_SLOT_W-1:0] drain_slot_q;
    logic                   commit_done_q;

    // slot state
    logic [TILE_SLOTS-1:0]  drained_q;
    logic [TILE_SLOT_W-1:0] oldest_q;
    logic                   in_flight_q;
    logic                   commit_valid_q;

    logic [TILE_SLOTS-1:0]  drained_set;
    logic [TILE_SLOTS-1:0]  drained_clear;
    logic [TILE_SLOTS-1:0]  drained_next;
    logic [TILE_SLOT_W-1:0] oldest_next;
    logic                   done;
    logic                   issue;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_valid_q <= 1'b0;
        drain_slot_q <= '0;
        commit_done_q <= 1'b0;
      end else begin
        drain_valid_q <= drain_valid[c];
        drain_slot_q <= drain_slot[c];
        commit_done_q <= commit_done[c];
      end
    end

    // a pulse that arrives in this cycle is used at once
    always_comb begin
      done = commit_done_q && in_flight_q;
      drained_set = '0;
      if (drain_valid_q) begin
        drained_set[drain_slot_q] = 1'b1;
      end
      drained_clear = '0;
      if (done) begin
        drained_clear[oldest_q] = 1'b1;
      end
      drained_next = (drained_q | drained_set) & ~drained_clear;
      oldest_next = done ? oldest_q + 1'b1 : oldest_q;
      issue = (!in_flight_q || done) && drained_next[oldest_next];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drained_q <= '0;
        oldest_q <= '0;
        in_flight_q <= 1'b0;
        commit_valid_q <= 1'b0;
      end else begin
        drained_q <= drained_next;
        oldest_q <= oldest_next;
        in_flight_q <= issue || (in_flight_q && !done);
        commit_valid_q <= issue;
      end
    end

    assign commit_valid[c] = commit_valid_q;
  end

endmodule
