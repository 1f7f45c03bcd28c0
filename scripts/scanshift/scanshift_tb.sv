`timescale 1ns/1ps

module tb;
  `include "chains.svh"

  localparam real SHIFT_HALF = 5.0;
  localparam int MARGIN = 64;
  localparam int CYCLES = 2 * LONGEST + MARGIN;
  localparam int NEARBY = 8;

  logic shift_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic observed [CHAINS][CYCLES];

  always #(SHIFT_HALF) shift_clk = ~shift_clk;

  // both clocks come from the tester in phase, resets are held off through test_mode
`ifdef SCANSHIFT_CHANNEL
  wdma_channel dut (
`else
  wdma dut (
`endif
    .clk        (shift_clk),
    .ring_clk   (shift_clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // a pseudo-random bit for every chain and cycle
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mixed;
    mixed = 32'(cycle) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[31];
  endfunction

  // cycles on which an output matches the input delayed by length and inverted by parity
  function automatic int fitting_bits(int chain, int length, bit parity);
    int count = 0;
    for (int cycle = length - 1; cycle < CYCLES; cycle++)
      if (observed[chain][cycle] === (pattern(chain, cycle - length + 1) ^ parity))
        count++;
    return count;
  endfunction

  int failures = 0;

  initial begin
    $timeformat(-9, 3, " ns", 10);

    // scan_out is held low while scan_en is low
    repeat (4) @(negedge shift_clk);
    if (scan_out !== '0) begin
      $error("scanshift: scan_out is %b with scan_en low", scan_out);
      failures++;
    end

    scan_en = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
    end

    // after edge n the last flop holds the bit presented before edge n - length + 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int wanted = CYCLES - length + 1;
      automatic int found = fitting_bits(chain, length, CHAIN_INVERTS[chain]);
      if (found != wanted) begin
        automatic string seen = "";
        failures++;
        for (int other = (length > NEARBY ? length - NEARBY : 1); other <= length + NEARBY; other++)
          for (int parity = 0; parity < 2; parity++)
            if (other < CYCLES && fitting_bits(chain, other, parity) == CYCLES - other + 1)
              seen = {seen, $sformatf(" length %0d %s", other, parity ? "inverting" : "not inverting")};
        $error("scanshift: chain %0d, %0d of %0d bits wrong for length %0d %s; output fits%s",
               chain, wanted - found, wanted, length, CHAIN_INVERTS[chain] ? "inverting" : "not inverting",
               seen == "" ? " nothing nearby" : seen);
      end
    end

    scan_en = 1'b0;
    @(negedge shift_clk);
    if (scan_out !== '0) begin
      $error("scanshift: scan_out is %b after scan_en fell", scan_out);
      failures++;
    end

    if (failures == 0)
      $display("scanshift: PASS, %0d chains of up to %0d flops, at least %0d bits through each", CHAINS,
               LONGEST, LONGEST + MARGIN + 1);
    else
      $display("scanshift: FAIL, %0d chains wrong or scan_out not held", failures);
    $finish;
  end

endmodule
