module stream_input
  import wdma_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              stream_valid,
  output logic              stream_ready,
  input  logic [DATA_W-1:0] stream_data,
  input  logic [STRB_W-1:0] stream_strb,

  input  logic              walker_busy,
  input  logic              line_emitted,

  output logic              beat_valid,
  output logic [DATA_W-1:0] beat_data,
  output logic [STRB_W-1:0] beat_strb,
  input  logic              beat_take
);

  logic              main_valid_q;
  logic [DATA_W-1:0] main_data_q;
  logic [STRB_W-1:0] main_strb_q;
  logic              skid_valid_q;
  logic [DATA_W-1:0] skid_data_q;
  logic [STRB_W-1:0] skid_strb_q;
  logic              ready_q;
  logic              accepted_q;
  logic signed [5:0] credit_q;

  logic              accept;
  logic              main_load;
  logic              main_valid_d;
  logic              skid_valid_d;
  logic signed [5:0] credit_d;
  logic              beats_expected;

  assign accept = stream_valid & ready_q;
  assign main_load = beat_take | !main_valid_q;

  // skid pair
  always_comb begin
    if (main_load) begin
      main_valid_d = skid_valid_q | accept;
      skid_valid_d = 1'b0;
    end else begin
      main_valid_d = 1'b1;
      skid_valid_d = skid_valid_q | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      main_valid_q <= main_valid_d;
      skid_valid_q <= skid_valid_d;
    end
  end

  // beat registers
  logic main_clk;
  logic skid_clk;

  clock_gate u_gate_main (
    .clk       (clk),
    .enable    (main_load & (skid_valid_q | accept)),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  clock_gate u_gate_skid (
    .clk       (clk),
    .enable    (!main_load & accept),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data_q <= skid_valid_q ? skid_data_q : stream_data;
    main_strb_q <= skid_valid_q ? skid_strb_q : stream_strb;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= stream_data;
    skid_strb_q <= stream_strb;
  end

  // lines emitted minus beats accepted
  // the accepted count lags by a cycle, so a beat taken in this cycle is
  // removed from the credit before ready is decided
  assign credit_d = credit_q + (line_emitted ? 6'sd1 : 6'sd0) - (accepted_q ? 6'sd1 : 6'sd0);
  assign beats_expected = walker_busy | (credit_d > (accept ? 6'sd1 : 6'sd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      accepted_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      credit_q <= credit_d;
      accepted_q <= accept;
      ready_q <= !skid_valid_d & beats_expected;
    end
  end

  assign stream_ready = ready_q;
  assign beat_valid = main_valid_q;
  assign beat_data = main_data_q;
  assign beat_strb = main_strb_q;

endmodule
