Dunnage-WDMA integration notes
==============================

Dunnage-WDMA is delivered as one hardened block, ``wdma``, that contains four placed copies of the hardened channel partition ``wdma_channel``. Chip integration places sixteen copies, one in each compute cluster. This note lists what the cluster must provide and what it can rely on. Ports and registers are specified in the Dunnage-WDMA interface, and sizes and budgets in the Dunnage-WDMA specification.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - file
   * - layout
     - ``make handoff``
     - ``build/handoff/wdma.gds``, ``build/handoff/wdma_channel.gds``
   * - abstract
     - ``make handoff``
     - ``build/handoff/wdma.lef``
   * - timing, one file for each corner
     - ``make handoff``
     - ``build/handoff/wdma_SS.lib``, ``wdma_TT.lib``, ``wdma_FF.lib``
   * - netlist
     - ``make handoff``
     - ``build/handoff/wdma.v``, ``build/handoff/wdma_channel.v``
   * - parasitics
     - ``make handoff``
     - ``build/handoff/wdma_SS.spef`` and the partition's
   * - constraints
     - ``make handoff``
     - ``build/handoff/wdma_func.sdc``, ``build/handoff/wdma_shift.sdc``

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
