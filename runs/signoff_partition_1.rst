First sign-off of the routed partition: logic and timing
========================================================

The sign-off command ran its logic and timing groups on the first routed partition (``signoff run signoff/wdma_channel.toml -j 4 --only logic,timing``), from the database of run ``final`` in the runs table, before the port budgets, crossing entries and reset constraints of the configuration existed. The run was stopped by its own time limit after 90 minutes, with the checks clocks, sdc, constrained and exceptions still running: two single-threaded timing audits (func and shift at SS) had taken 55 minutes of processor time each and not finished. Those four checks have no result from this run.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what it said
   * - size
     - pass
     - 2 of 2
   * - structure
     - fail
     - the scan lockup latch ``scan_lockup_7_0`` is not listed under ``[[allow]]``
   * - crossings
     - fail
     - 3,506 crossings with no entry; 3,320 of them are the raw ``rst_n`` and ``ring_rst_n`` reaching registers, because synthesis merged each reset synchronizer's test-mode bypass into an AO222 that takes the raw reset in functional mode
   * - equiv, rtl
     - pass
     - 6 of 6 each, with ``scan_en`` at 0
   * - parasitics, corners
     - pass
     -
   * - electrical
     - fail
     - 143 ports meet logic with no buffer between (``axi_awready``, ``axi_bid[*]`` and more)
   * - slack
     - fail in shift only
     - hold −167 ps at SS on ``snap_ack_q`` into its synchronizer (24 endpoints), removal −52 ps on ``ring_rst_n`` into the ring reset synchronizer, output hold −33 ps on ``scan_out[7]``; every functional-mode item passed at SS, TT and FF

Fixes that followed: the configuration gained the lockup-latch allowance, the crossing entries (reset, synchroniser and qualified, for the ring node's two held-data handshakes and the core's up level) and the partition's derived port budgets; the constraints made both resets asynchronous inputs in functional mode (the early check's ``constrained:port_hold`` then passed). The merged bypass, the port buffers and the shift-mode hold are the layout's next work, and stand in the pending list through the sign-off runs that are still to come.

Not run: the function group (bench on netlists, coverage, mutants), layout and decks groups, and the four timing checks above. The time that a whole run takes on this partition is therefore not known yet; the audit alone needs more than 90 minutes here.
