`timescale 1ns/1ps

module ir_virus_window;

  localparam int WINDOW_CYCLES = 4096;
  localparam int START_BEATS = 600;

  wdma_tb bench ();

  string dump_file;
  realtime from_ns;
  realtime to_ns;

  function automatic bit started();
    for (int c = 0; c < 4; c++)
      if (bench.stream_accepted[c] < START_BEATS) return 0;
    return 1;
  endfunction

  initial begin
    if (!$value$plusargs("ir_dump=%s", dump_file)) dump_file = "";
    if (dump_file != "") begin
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
    end
    // the window starts where run_workload starts measure_rate
    do @(posedge bench.clk); while (!started());
    from_ns = $realtime;
    repeat (WINDOW_CYCLES) @(posedge bench.clk);
    to_ns = $realtime;
    $display("ir_window from_ns %0.3f to_ns %0.3f cycles %0d", from_ns, to_ns, WINDOW_CYCLES);
  end

endmodule
