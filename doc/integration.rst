Dunnage-WDMA integration notes
==============================

Dunnage-WDMA is delivered as one hardened block, ``wdma``, that contains four placed copies of the hardened channel partition ``wdma_channel``. Chip integration places sixteen copies, one in each compute cluster. This note lists what the cluster must provide and what it can rely on. Ports and registers are specified in the Dunnage-WDMA interface, and sizes and budgets in the Dunnage-WDMA specification.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/`` from the final databases of the
layout, and then runs ``make handoff-check``. The top's views stand for the block in the cluster, and
the partition's views are needed to time the top from its netlist.

.. list-table::
   :header-rows: 1

   * - file
     - use
     - make target
     - step
   * - ``wdma.gds``, ``wdma_channel.gds``
     - layout, the top's with the partition's merged in
     - ``final-<level>``
     - ``flow/gds_merge.py`` on ``final.def``
   * - ``wdma.lef``, ``wdma_channel.lef``
     - abstract for placement and routing
     - ``handoff``, the partition's ``views-wdma_channel``
     - ``flow/abstract.tcl`` on ``9_final``, in the SS session
   * - ``wdma_SS.lib``, ``wdma_TT.lib``, ``wdma_FF.lib``, and the same for ``wdma_channel``
     - timing model at each corner
     - ``handoff``, the partition's ``views-wdma_channel``
     - ``flow/abstract.tcl`` on ``9_final``, one session a corner
   * - ``wdma.v``, ``wdma_channel.v``
     - routed netlist with scan, for timing and equivalence
     - ``final-<level>``
     - ``flow/final.tcl``
   * - ``wdma.spef``, ``wdma_channel.spef``
     - parasitics of the routed netlist at every corner
     - ``final-<level>``
     - ``flow/final.tcl``
   * - ``wdma_func.sdc``, ``wdma_shift.sdc``, and the same for ``wdma_channel``
     - constraints of each mode for the routed netlist
     - ``handoff``
     - ``scripts/handoff_sdc.tcl`` on ``9_final``, in an SS session

ASAP7 has one set of extraction rules, so one SPEF of each level serves SS, TT and FF. The netlists
keep the filler and tap cells, which have no Liberty view and are read as empty cells. The top's
netlist instantiates ``wdma_channel``, which is timed by the partition's Liberty view or netlist.

The constraint files need no other file. They are written back from a session that applied the
level's constraints to its final database, so the port budgets name the register whose clock
arrival is nearest the mean at SS (``-reference_pin``), in place of the call to the sign-off helper.
That register is kept at every corner. At FF it can lie a few picoseconds from the mean, so hold at FF
is timed slightly lower from the hand-off files than at sign-off, which chooses again at each corner
(``runs/timing/timing.rst``).

``make handoff-check`` times every level, mode and corner in a session that reads only the hand-off
files and the kit's cell and memory libraries, and fails on a missing view, on a constraint file that
reads any other file, on a warning while the constraints are read, and on a port or pin that
``check_setup`` lists and that no ``set_max_delay`` of its own bounds. The resets are listed, since
they have no input delay, and pass on their bounds. The timing of both levels and of the flat
hierarchy from the same databases is reported by ``make timing-reports`` (``runs/timing/``).

Views are rebuilt from the repository, never committed. The README states which of them come from a database that has passed sign-off.

Clocks and resets
-----------------

The cluster supplies ``clk`` at 1.2 GHz and ``ring_clk`` at 200 MHz, asynchronous to each other. In scan shift both are driven by the tester at 100 MHz, in phase. ``clk`` enters on the south edge beside the monitor keep-out.

``rst_n`` must also reset the four AXI partners (it is their ARESETn), the IOMMU link partner, the command-link sender and the four stream senders. A core reset then ends every transfer on both sides at once, and the senders begin again at a descriptor and tile boundary. If a partner cannot be reset with the block, the cluster must hold the block in reset until that partner is idle. ``ring_rst_n`` resets only the ring, and can be applied while traffic runs.

Both resets may be asserted asynchronously. Each is released inside the block through two flops of its own clock, so the cluster need not synchronize them. In test mode the block takes them directly from the ports.

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget from the block's mean clock arrival
   * - compute streams 0 to 3
     - north
     - 330 ps
   * - AXI ports 0 and 2
     - west
     - 375 ps
   * - AXI ports 1 and 3
     - east
     - 375 ps
   * - command link
     - south, west of the monitor
     - 450 ps
   * - IOMMU link
     - south, east of the monitor
     - 450 ps
   * - register ring
     - south, east of the monitor
     - 2 ns
   * - test, clock and resets
     - south
     - 4 ns in scan shift

The budgets are the time left to the cluster outside the block, counted from the mean arrival of the clock at the block's registers, with a minimum of 0. The block's timing views assume that every input is driven by ``BUFx4_ASAP7_75t_L`` and every output sees 10 fF.

Power
-----

The block is fed from VDD and VSS bumps that alternate at a 50 um pitch over the whole outline. The two sites nearest the south-edge keep-out carry the process and thermal monitor's own supply, and the block's M8 and M9 grid stays clear of them. The keep-out (30 x 40 um, centred on the south edge) holds no cell of the block and no routing on M1 to M7. Signals of the block route up to M7; M8 and M9 carry only the block's supply.

Software sequence
-----------------

Software programs each channel's ``ASID`` over the ring, then sends descriptors on the command link. Each tile's commit flag, written after every byte of the tile has been acknowledged, tells software that the tile is in memory. After a fault, software reads ``STATUS`` and ``FAULT_VA``, repairs the mapping, and writes ``COMMAND.resume``. Before it reuses a page that it has remapped, software writes ``FLUSH`` and waits for ``FLUSH_STATUS.busy`` to fall. A ring write that comes back with ``ack`` 0 must be sent again.
