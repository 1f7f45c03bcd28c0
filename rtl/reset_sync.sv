module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage_q;
  logic second_stage_q;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage_q <= 1'b0;
      second_stage_q <= 1'b0;
    end else begin
      first_stage_q <= 1'b1;
      second_stage_q <= first_stage_q;
    end
  end

  // The tester drives the reset directly in test mode. The bypass is a kit cell, so that synthesis
  // cannot fold the raw reset into the registers' logic past test_mode. The synchronized reset is low
  // whenever the raw one is, so an OR serves as the select.
  AO21x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B  (second_stage_q),
    .Y  (rst_n_out)
  );

endmodule
