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
     - ``final``
     - netlists ``build/LEVEL/STAGE.v`` that take the scan shift, by default the delivered ones, with the partition's chains as stitched by clock leaf and their delay cells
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

``make flat`` times the whole hierarchy as one design at the slow and fast corners (``scripts/flat_timing.tcl``): the top's and the partition's routed netlists, linked under ``wdma``, the top's parasitics, and the partition's parasitics read once for each of the four copies. The top's hand-off constraints of each mode are read (``make handoff`` writes them), so the port budgets count from the reference register that they name, as the chip will time the block, and the loads are set before the parasitics are read. The check fails when setup or hold is negative at either corner, and writes the five worst paths of each group under ``build/flat/``. It failed on its first run, on the routed design: setup at SS on the ring reset and the fabric outputs, and hold at both corners on the command link. Until release 1.1 it read the top's source constraints, whose reference it chose over every register of the hierarchy, and in release 1.0 it failed on two link outputs and on six shift crossings (Dunnage-WDMA design review, findings IM-6 and IM-10). It was seen failing on purpose with ``PERIOD_SCALE=0.9``.

Reset to the handshake outputs
------------------------------

``make reset-outputs`` times ``rst_n`` to the handshake outputs that the core reset drops directly, at each level on its routed database at SS with its own functional constraints and extracted parasitics (``scripts/reset_outputs.tcl``): ``cmd_ready``, ``iommu_req_valid`` and ``iommu_resp_ready`` at the top, ``stream_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` in the partition. Each of these paths passes through the asynchronous clear of a reset synchronizer, and the timer follows preset and clear arcs only when told (``sta_preset_clear_arcs_enabled``), which the script and the layout's own timing do and the sign-off command's timing does not show. Each path is held to the constraints' bound on ``rst_n`` (one core period, less the output's budget). The check fails on a negative slack and on an output that no timed path from ``rst_n`` reaches. It was seen failing with ``BOUND_SCALE=0.2``, and on the partition's layouts before the layout timed these arcs (up to 112 ps short at ``stream_ready``).

Flow gate
---------

``scripts/flow_gate.tcl`` holds the last stage of each level to its own reports: setup and hold at the worst corner after the clock tree (setup with ideal clocks before it), congestion left by the global route, and the router's violations. A miss fails the gate unless the pending list names it under ``LEVEL_flow_KIND``, and a listed item that is met fails it too, so the list stays current. It was seen failing on a planted report of negative slack.

Static IR drop
--------------

``make ir`` solves the static drop of both rails of both levels at 1.25 times the virus power, and
judges the top, the partition and their sum against the shares of power integrity
(``doc/power_integrity.rst``). By default it reads the build's own routed databases
(``build/wdma/9_final.odb`` and ``build/wdma_channel/9_final.odb``), which make brings up to date
first. ``IR_RUN=NAME`` reads a kept run instead, laid out as ``IR_KEEP/NAME/9_final.odb`` and
``IR_KEEP/NAME/channel/9_final.odb``, and writes to ``build/ir/NAME/``. Nothing is written beside
the databases.

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``make ir``
     - the virus window, five partition solutions, two top solutions, and the verdict
   * - ``make ir-record``
     - the same, then the maps and the worst windows into ``build/ir/record/NAME/``
   * - ``make ir-selftest``
     - the partition check on four faulty inputs, each of which must fail

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``IR_RUN``
     - empty
     - a kept run under ``IR_KEEP`` (``/var/cache/wdma-keep``), instead of ``build/``
   * - ``IR_TOP_DB``, ``IR_PARTITION_DB``
     - ``9_final.odb`` of each level
     - the databases; either can be named on its own
   * - ``IR_TOP_SPEF``, ``IR_PARTITION_SPEF``
     - ``final.spef`` beside each database
     - parasitics for the power
   * - ``IR_VIEWS``
     - ``views/`` beside the partition's database
     - the partition's LEF and Liberty, which the top reads
   * - ``IR_STAGE``
     - ``9_final``
     - another stage's database, whose parasitics are then estimated from the placement
   * - ``IR_THREADS``
     - 3
     - threads of the router and the simulator

Current model
~~~~~~~~~~~~~

The virus is the testbench's ``workload`` run (seed 1) in its steady four-channel window. The
simulator runs it on the RTL under ``scripts/ir/virus_window.sv``, which dumps the design with its
arrays. The window starts at the first ``clk`` edge at which every channel has 600 accepted beats and
lasts 4096 cycles, as the line-rate measurement of ``run_workload`` does. Where the testbench prints
``FIGURE virus_from_ns`` and ``FIGURE virus_to_ns``, those bounds are taken instead. In this window
every channel takes a beat each cycle and every stream data bit toggles each cycle.

``scripts/ir/activity.py`` counts each bit's transitions between 0 and 1 inside the window, divides
them by the ``clk`` cycles in it, and takes the share of the time at 1 as its duty. It writes one
table for the top and one for each ``u_channelN``. The router then sets these on the netlist:

- Each register's ``Q`` or ``QN`` takes the rate and duty of the RTL bit of its name, with the
  synthesis suffix (``$_DFF_P_`` and the like) taken off. ``QN`` takes the duty inverted.
- Each clock gate's ``GCLK`` takes the rate of the RTL gate's own ``GCLK``.
- Each input port takes the rate of its port. The clocks keep the rate of their SDC period.
- Each output of a memory takes the rate of its RTL pin (``u_macro.rdata_out[3]`` and the like),
  and each output of a partition copy at the top the rate of its port in the table of the channel
  that the copy's own partition run read. The timer carries no activity through a block, so without
  this the cells that a block drives stayed still: at the top the 6,321 output port and hold buffers
  on the partitions' output nets drew 0.01 mW at the virus in place of 12.9 mW
  (``runs/ir/compare/``).
- The timer carries these through the logic to every other net.

At least 95% of the registers must find their bit, and every input and every block output its
rate, or the run stops.
Cells then draw their Liberty power at TT (0.7 V, 25 C) with the parasitics of ``final.spef``, and
every SRAM and register file draws 2.5 mW whatever its Liberty says. Every current is multiplied by
1.25.

The partition is solved once with each channel's activity (``wdma_channel/channelN/``). At the top,
each partition copy is replaced by 5.4 um tiles that carry its own channel's power map and the
pieces of its M6 pins, as described in power integrity, so each copy draws its own channel's
current where its cells stand.

The vectorless model is solved beside it as an upper bound, with every net making one transition
per ``clk`` cycle (each clock net two) and the same parasitics, SRAM figure and factor of 1.25. It
is reported on lines of its own and never judged.

Feed points
~~~~~~~~~~~

The top is fed at its bumps and the partition at its M6 supply pins, as power integrity describes
under Feed points. The top's sites must agree with the ``bumps.csv`` beside its database, and every
site needs an M9 strap of its net under its pad.

Verdict
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure, per rail
     - what is taken
     - limit at 1.25 times the virus
   * - partition
     - the worst drop at any cell pin of the partition, in the solution with the busiest channel's
       activity (the highest power)
     - the partition's ``ir_drop_pct`` times 1.25
   * - top
     - the worst drop at any top cell pin or partition tile pin, from the bumps
     - the top's ``ir_drop_pct`` times 1.25
   * - total
     - the larger of the top's worst drop at its own cells and, over the four copies, the top's worst
       drop at a copy's pins plus the worst drop of the partition solved with that copy's channel
     - the sum of both ``ir_drop_pct`` times 1.25, that is 3%

Adding the two worst drops of a copy is an upper bound of the drop at any one cell, because the
top's worst pin and the partition's worst cell need not lie on one path. ``scripts/ir/ir_report.py``
prints one line for each figure and rail, ending in ``PASS`` or ``FAIL``, then the worst copy's sum,
the vectorless bound, the power of each solution, and ``ir: PASS`` or ``ir: FAIL``. It exits with 1
when a figure is over its limit and with 2 when any result is missing, comes from another model, or
holds a line that it cannot read. A router run stops without a summary when an input is missing
(a database, parasitics, the activity, the bump list, a partition solution) or one of the rules above
fails, and make then stops before the verdict, so a check that cannot run never passes.

Results
~~~~~~~

``build/ir/virus/`` holds the window's simulation and its activity tables. Each solution's folder
under ``build/ir/NAME/`` (``build/ir/build/`` for the build's own databases) (``wdma_channel/channel0`` to ``3``, ``wdma_channel/vectorless``,
``wdma/virus``, ``wdma/vectorless``) holds ``summary.txt``, ``power.txt``, ``activity.txt`` (matched
registers and any left over), ``instances.tsv`` (each instance's power at the virus, before the
factor), ``floorplan.txt``, ``VDD.voltage.csv`` and ``VSS.voltage.csv`` (each pin's voltage), and
``ir.log``. The verdict goes to ``verdict.txt`` and the figures to ``figures.csv``.

``make ir-record`` writes four maps (``top_VDD.png``, ``top_VSS.png``, ``partition_VDD.png``,
``partition_VSS.png``, 1600 pixels wide) of the worst drop in each bin of 1 um at the top and
0.25 um in the partition, over the die outline, the partitions, the spine SRAMs, the monitor's
keep-out and the bump sites, with a scale in mV that marks the limit. The partition's maps are of the
busiest channel. ``windows.rst`` and ``windows.csv`` list the ten worst 10 x 10 um windows of each
level and rail, on a grid from the die's corner, with the worst and mean drop of the pins in each,
the three cell types that draw the most current there and the instance that draws most. Over a
partition copy, a window of the top lists the copy's own cells at that place, mirrored for the copies
placed MY.

Self-test
~~~~~~~~~

``make ir-selftest`` first requires the unchanged partition to pass, since a fault that is caught
only proves something against a clean result. It then runs these cases under
``build/ir/NAME/selftest/``:

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - must end in
   * - ``double``
     - every current of the four partition solutions doubled (``IR_CURRENT_FACTOR=2``)
     - ``FAIL`` on the partition's VDD line, exit 1
   * - ``strap``
     - the partition's M5 straps taken out, their vias left (``IR_REMOVE_LAYER=M5``)
     - no summary (the analyzer finds the rails unconnected), so no verdict
   * - ``still``
     - channel 0's activity without its register files' ``rdata_out`` bits
     - no summary (the run stops on 640 block outputs without a rate), so no verdict
   * - ``garbled``
     - one voltage of a copied result made unreadable
     - exit 2

Limits of the method
~~~~~~~~~~~~~~~~~~~~

- The rates are the RTL's, so glitches are left out, and inside the logic the timer estimates rates
  from its inputs as if they were independent. Registers that synthesis merged or renamed take the
  rate that the timer carries to them.
- One window of one seed is the virus. Its traffic keeps the buffers full, but the SRAMs and register
  files draw the specification's 2.5 mW, not what the window asks of them.
- The testbench's clock resolves to 0.834 ns, so the rates are counted per cycle and the power is at
  the SDC's 0.833 ns.
- The analysis is static at TT. The bumps, the package, dynamic drop, decoupling, electromigration and
  the SS corner's leakage are left out, as power integrity states.
- At the top, each 5.4 um tile takes the partition's current at its pins, and each copy's partition
  drop comes from a solution fed at ideal pins, so the total is a sum and not one solution. The
  partition's grid below its pins does not join the tiles, which leaves the top's figure high by at
  most 0.7 mV at 2.5 mW a memory (``runs/ir/compare/``).
- To read another checkout's databases, name them with ``IR_TOP_DB`` and ``IR_PARTITION_DB`` and
  give ``IR_DIR``; with ``BUILD`` pointed at that checkout's build, make would bring its stamps and
  databases up to date from this checkout's flow and simulate the window into it.
- The partition's verdict is that of the busiest channel, and the total takes each copy's own
  channel.

Hand-off abstract
-----------------

The abstract writer obstructs every layer of the top over its whole outline. ``make handoff`` writes the
top's hand-off LEF through ``scripts/handoff_lef.py``, which reads the routing blockages of the final
DEF (the monitor's keep-out on M1 to M7 and its two bump squares on M8 and M9), checks in the merged
GDS that the block has no shape of that layer inside each of them, and cuts each layer's obstruction
around them. It fails when the DEF has no routing blockage, when a blockage holds a shape of the block,
and when the abstract has no obstruction on a blocked layer. ``make handoff-lef-selftest`` adds an
opening over the M9 strap under the VDD bump at (213.19, 75 um), and passes only when the check then
fails; ``make handoff`` runs it every time.

Not covered
-----------

* The reset check runs one reset of both domains with no traffic, from one seed. A core reset alone, a ring reset alone and a reset during traffic are left to the top-level testbench.
* Data outputs (``axiN_awaddr``, ``axiN_wdata`` and the like) may be unknown while their valid is low, and are not checked.
* The cell models run without timing, so neither check says anything about setup or hold in shift or in functional operation. Those belong to static timing in both modes.
* Lockup latches are counted but not proven. With both clocks in phase and no delays, a chain shifts correctly with or without them.
* Only the shift is simulated: no capture cycle, no test patterns and no fault coverage.
