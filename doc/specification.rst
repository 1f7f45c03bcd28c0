Dunnage-WDMA specification
==========================

Dunnage-WDMA is the write-back tensor DMA of one compute cluster in a shared-virtual-memory training accelerator, which carries sixteen of them. Four identical channels each take a 512-bit result stream with 64 byte enables from the compute array, walk a four-dimensional tile descriptor into 64-byte line addresses, translate them through a 16-entry micro-TLB, combine bytes per line in a 128-line write-combining buffer, and write the lines to the fabric on their own AXI4 write port. The top holds the shared translation cache, the descriptor queue, the commit sequencer and the register ring's first node. The block is built in ASAP7 with a 1.2 GHz core clock.

The ports, registers and the outcome of every conflict are given in the Dunnage-WDMA interface. This document gives the structure, the sizes and the rules that the units follow. Its parts are the channel partition (Dunnage-WDMA specification, channel partition), the top (Dunnage-WDMA specification, top level), the floorplan, clocks and power (Dunnage-WDMA specification, physical implementation) and the protocol models (Dunnage-WDMA specification, protocol models).

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - units
   * - channel partition
     - ``wdma_channel``
     - ``u_channel0`` (north-west), ``u_channel1`` (north-east), ``u_channel2`` (south-west), ``u_channel3`` (south-east)
     - ``tile_walker``, ``micro_tlb``, ``stream_input``, ``combine_buffer``, ``write_tracker``, ``axi_write_port``, ``channel_ring_node``
   * - top
     - ``wdma``
     -
     - ``translation_cache``, ``descriptor_queue``, ``commit_sequencer``, ``flush_control``, ``top_ring_node``

The partition is hardened once and placed four times, R0 in the west column and mirrored about the vertical axis (MY) in the east column, so that each channel has its AXI port on the die's outer edge and its stream pins on its north edge. It is instantiated without parameter overrides, so every size is a constant of ``wdma_pkg``.

Sizing
------

``TRACKER_DEPTH`` is the number of writes that a channel can hold between the AW handshake and the B handshake at its pins. A channel sustains one line per cycle while the fabric round trip stays below it. The architects accept a depth from 16 to 112, set by trial synthesis to bring the partition nearest its estimate of 70,000 cells. The partition's trial syntheses gave the counts below, about 120 cells for each tracker entry, so no depth in the range reaches 70,000 and the depth is 16, the nearest.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_DEPTH``
     - cells
     - registers
   * - 96
     - 86,526
     - 29,684
   * - 48
     - 81,405
     - 25,988
   * - 16
     - 77,554
     - 23,524

The block as a whole was estimated at about 315,000 placed instances, 70,000 in each partition and
35,000 at the top. The laid-out sizes against these estimates are given in Dunnage-WDMA specification,
physical implementation, section Outline.

With a depth of 16 a channel keeps one line per cycle up to a fabric round trip of 15 cycles. At a longer round trip R the tracker's 20 entries allow 20 writes in R + 5 cycles (60.6% at R = 28, 20% at R = 95), as derived in the channel part of this specification. The tracker holds ``TRACKER_STAGE_ENTRIES`` (4) more entries than the depth, one for each cycle that a write ID is held by the tracker's own stages outside the AW-to-B window.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - scan shift mode
     - registers
   * - ``clk``
     - 0.833 ns
     - 10 ns
     - every data path
   * - ``ring_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns, in phase with ``clk``
     - the ring nodes

The core clock is set by one HBM3E channel's 76.8 GB/s at 64 bytes per cycle. Setup uncertainty is 25 ps and hold uncertainty 8 ps in every mode. The functional mode has ``test_mode`` and ``scan_en`` at 0, the scan shift mode both at 1. In shift both clocks come from the tester, so a chain may pass from one domain to the other through a lockup latch.

Each domain has its own asynchronous, active-low reset port, ``rst_n`` for ``clk`` and ``ring_rst_n`` for ``ring_clk``, at both levels, and each level synchronizes each reset itself. The synchronizer asserts its output at once and releases it after two edges, and with ``test_mode`` at 1 its output is replaced by the reset port. Every other register takes the synchronized reset synchronously, so every register but the synchronizers is a scan flop (the kit has no scan flop with an asynchronous reset). What a reset of one domain alone does is stated in the Dunnage-WDMA interface, section Clocks and resets.

Values cross between the domains only by request and acknowledge handshakes with held data: the source holds the data in a register while the request is pending, and the destination samples it only after the synchronized request. Each request and acknowledge passes a two-flop synchronizer, and a side that is reset alone drops its request or acknowledge, so the handshake starts again from idle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - wrapper
     - use
   * - ``fakeregfile_128x64``, two-port, bit-masked write
     - 40
     - ``sram_2p_128x64``
     - each channel: 8 data macros (byte-lane group k in macro k), the written-byte mask, the acknowledged-byte mask
   * - ``fakeram7_64x256``, single-port
     - 2
     - ``sram_1p_64x256``
     - translation cache tags and translations
   * - ``fakeram_32x46``, single-port
     - 4
     - ``sram_1p_32x46``
     - descriptor queue, one descriptor across one row of all four

Every macro, clock gate and synchronizer is instantiated through a wrapper of its own. The kit ships no simulation model for these macros, or one with other ports, so the project supplies its own. They read on the rising clock edge (registered output, old data when the same row is written in that cycle), write the two-port macro bit by bit under its mask, and let a single-port macro either read or write in a cycle. The kit's timing views of the macros are typical only, so their timing carries a 10% derate, and every figure that rests on them is an estimate.

Test
----

The design has full scan with the kit's SDFH flops, which have only an inverted output, so chains invert. Every register but the reset and data synchronizers is a scan flop. Clock gates (``ICGx1``) take ``scan_en`` on their test enable. Each partition has eight chains and the top one, stitched by location after the first global placement and balanced to within 5% of each other across both levels. ``scan_out`` is low while ``scan_en`` is 0.

Die
---

The die is 467.96 x 340.47 um (159,326 um2, 1.37:1). It follows from the partition's utilization of 63%. The partition's 13,116 um2 of synthesized cells grow by 1.25 with scan, repair, hold and port buffers, taps and the clock tree (1.224 measured, rounded up so that the core is sized for 62%), and with the ten register files (2,809 um2) that gives a core of 30,485 um2, or 192.35 x 158.49 um at the core's fixed height, and a partition of 193.43 x 159.57 um with its margin. Two partitions side by side with the 70 um spine and two 5 um edge strips give the width; two above each other with the 10 um channel and the strips give the height. Both are snapped up to the rows and sites and take a 0.54 um margin. The derivation is set out in Dunnage-WDMA specification, physical implementation, section Outline. The die area is the design's goal on ``die_area_um2``.

RTL freeze
----------

The RTL is frozen at commit 04b6956, whose sources every layout and sign-off result of the first full pass was built from. A later change to rtl/ needs a reason from a report, a review or a failing test, and its commit names it.
