Simulation checks of the project
================================

Two short simulations cover what the sign-off command does not: a four-state reset check, in which no control output of ``wdma`` or ``wdma_channel`` may be unknown after reset, and a scan shift through every chain. Both run in the simulator in four states, on the RTL or on netlists with the kit's cell models, and write only under ``build/sim_checks/``. Netlists are read as they stand in ``build/``, so a check never starts the flow; a netlist that is missing fails the check.

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``make xcheck``
     - the reset check on the RTL of both levels and on the netlists of every stage in ``XCHECK_STAGES``
   * - ``make xcheck-selftest``
     - the reset check on a copy of the RTL with one reset removed, which must fail
   * - ``make scanshift``
     - the chain trace and the scan shift at both levels, on the netlists of ``SCAN_STAGE``
   * - ``make scanshift-selftest``
     - the trace and the shift on small hand-made chains, one good and six faulty

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``XCHECK_STAGES``
     - ``synth``
     - stages whose netlists ``build/LEVEL/STAGE.v`` take the reset check
   * - ``SCAN_STAGE``
     - ``5_dplace``
     - stage whose stitched netlists ``build/LEVEL/STAGE.v`` take the scan shift
   * - ``SIM_THREAD_ARGS``, ``SIM_NETLIST_ARGS``
     - set in ``tools/``
     - the simulator's thread limit (4), and its switch that runs the cell models without their timing

A netlist runs from a copy in which every Vt flavour of a cell is mapped onto the kit's RVT model and cells without pins (taps, fillers, decaps) are dropped, because the kit ships behavioural models for RVT only and the flavours share their function. The top runs with the partition's netlist of the same stage, and every SRAM and register file with its model in ``models/``.

Reset check
-----------

The testbench ``scripts/xcheck/xcheck_tb.sv`` instantiates ``wdma``, or ``wdma_channel`` when ``XCHECK_CHANNEL`` is defined. Both clocks run at their functional periods (0.833 ns and 5 ns). ``test_mode``, ``scan_en`` and ``scan_in`` are 0, every valid input is 0 and every ready input 1. Data inputs are unknown, since the Dunnage-WDMA interface has them ignored while their valid is low. Both resets are low from the start for 30 ns (36 ``clk`` cycles, six ``ring_clk`` cycles), ``ring_rst_n`` is released first, and the run goes on for 240 ``clk`` cycles after the release, during which one frame is sent on the ring.

.. list-table::
   :header-rows: 1

   * - check
     - outputs
     - when
   * - 0 or 1, never X or Z
     - every ready and valid output, ``scan_out``
     - every cycle of its clock from two ``ring_clk`` edges into the reset to the end
   * - 0 or 1, never X or Z
     - ``flush_done`` and ``commit_done`` of the partition
     - every ``clk`` cycle after the release
   * - low
     - every ready and valid output
     - during the reset, from two ``ring_clk`` edges after it starts
   * - high
     - ``axiN_bready``, ``cmd_ready``, ``iommu_resp_ready`` (partition: ``axi_bready``)
     - from the fourth ``clk`` edge after ``rst_n`` rises
   * - one frame returns
     - ``ring_out_valid``, ``ring_out_data``
     - a read of ``IDENT`` at hop 0 returns acknowledged with 0x57444D41; at the partition, an acknowledged frame passes unchanged

Outputs are sampled on the falling edge of their own clock. A failure names the output, its value and the time, and the simulator then exits with 1. ``make xcheck-selftest`` removes the reset of the stream credit counter in a copy of ``stream_input.sv``, and passes only if the check then fails on ``stream_ready``.

Scan shift
----------

``scripts/scanshift/trace_chains.tcl`` reads the netlists and follows each ``scan_out`` back to a ``scan_in``: through the output gate on its input other than ``scan_en``, buffers, inverters, lockup latches and the ``SI`` pin of each scan flop, and through a partition from its ``scan_out`` pin to its ``scan_in`` pin. A chain's length is its count of scan flops, and its parity the count of inversions, of which each flop gives one through ``QN``. The tracer fails on any of these:

* a chain that is broken, loops, passes another cell or starts at another chain's ``scan_in``
* an output gate that is not gated by ``scan_en`` alone
* a scan flop on no chain or on two
* a parity that differs from the flop count's
* chain lengths that spread more than 5% over every chain traced, the partition's and the top's together (Dunnage-WDMA specification, section Test)

It writes the lengths and parities for the testbench ``scripts/scanshift/scanshift_tb.sv``. The testbench holds ``test_mode`` at 1 and both resets high, and drives ``clk`` and ``ring_clk`` from one 100 MHz clock in phase, as in scan shift on the tester. It checks that ``scan_out`` is low while ``scan_en`` is low, before and after the shift. With ``scan_en`` high it shifts a pseudo-random bit into every chain on each of twice the longest chain plus 64 cycles, and each ``scan_out`` must return the bit presented exactly its chain's length of edges earlier, inverted when its parity is odd. A chain that fails is reported with any nearby length and parity that would fit its output. Other inputs of the design are left open, because with ``scan_en`` high no flop takes its functional input.

The self-test builds a partition with eight chains of 20 flops (21 on one, so that it inverts), with a lockup latch, a clock gate opened by ``scan_en`` alone and hold cells in the chains.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - rejected by
   * - ``good``
     - none
     - nothing; both pass
   * - ``broken``
     - one scan input tied low
     - the tracer
   * - ``long``
     - one chain two flops longer
     - the tracer (spread over 5%)
   * - ``invert``
     - one extra inverter in a chain
     - the tracer (parity)
   * - ``stuck_enable``
     - one flop with its scan enable tied low
     - the shift
   * - ``length``
     - expected length one too long
     - the shift
   * - ``parity``
     - expected parity inverted
     - the shift

Flat timing
-----------

``make flat`` times the whole hierarchy as one design at the slow and fast corners (``scripts/flat_timing.tcl``): the top's and the partition's routed netlists, linked under ``wdma``, the top's parasitics, and the partition's parasitics read once for each of the four copies. The top's functional constraints are read behind a built tree, so port budgets count from the mean clock arrival of every register of the hierarchy, partitions included. The check fails when setup or hold is negative at either corner, and writes the five worst paths of each group under ``build/flat/``. It has failed on its first run, on the routed design: setup at SS on the ring reset and the fabric outputs, and hold at both corners on the command link, as the pending list records.

Flow gate
---------

``scripts/flow_gate.tcl`` holds the last stage of each level to its own reports: setup and hold at the worst corner after the clock tree (setup with ideal clocks before it), congestion left by the global route, and the router's violations. A miss fails the gate unless the pending list names it under ``LEVEL_flow_KIND``, and a listed item that is met fails it too, so the list stays current. It was seen failing on a planted report of negative slack.

Not covered
-----------

* The reset check runs one reset of both domains with no traffic, from one seed. A core reset alone, a ring reset alone and a reset during traffic are left to the top-level testbench.
* Data outputs (``axiN_awaddr``, ``axiN_wdata`` and the like) may be unknown while their valid is low, and are not checked.
* The cell models run without timing, so neither check says anything about setup or hold in shift or in functional operation. Those belong to static timing in both modes.
* Lockup latches are counted but not proven. With both clocks in phase and no delays, a chain shifts correctly with or without them.
* Only the shift is simulated: no capture cycle, no test patterns and no fault coverage.
