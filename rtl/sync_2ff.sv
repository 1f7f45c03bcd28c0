module sync_2ff (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage_q;
  logic second_stage_q;

  // no reset, so nothing but the foreign signal reaches the first stage
  always_ff @(posedge clk) begin
    first_stage_q <= async_in;
    second_stage_q <= first_stage_q;
  end

  assign sync_out = second_stage_q;

endmodule
