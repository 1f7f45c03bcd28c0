Partition clock tree: register files on the tree, and the outline's growth
==========================================================================

The first tree put each register file's clock pins straight onto the leaf net of the nearest register
that had shared its net. Each register file has two clock pins of 25 fF, as much as some fifty register
pins, so those leaves slowed down, and the register files were clocked about 90 ps after the registers
around them::

    u_combine_buffer.u_data0.u_macro/wclk  (clk ^) r 306.42:355.21
    u_write_tracker.round_robin_q[4]/CLK   (clk ^) r 216.683:255.665     mean 239.5

Hold at the register files' data pins then failed by 161 ps before repair, and repair added 6,469 hold
buffers. Each register file now gets a leaf buffer of its own, of the same cell as that register's
leaf and fed from the same net, so it sees the clock as that register does. Hold before repair fell
to -59 ps and repair added 5,557 buffers.

With the placed growth of 1.20, utilization after the tree and hold repair was 65.3%, over the
specification's 63% +- 2. The growth from the synthesized cells to the layout is mostly hold buffers
(the register files want 50 ps of hold at every corner, and the scan chains join neighbours), so the
settings now allow 1.28. The routed partition measures 1.27 and 62.5%.

.. list-table:: Partition after the clock tree (SS and FF, estimated wires)
   :header-rows: 1

   * - run
     - utilization
     - hold buffers
     - SS setup / hold (ps)
     - FF hold (ps)
   * - growth 1.20, register files on register leaves
     - 65.3%
     - 6,469
     - +4.2 / +13.3
     - +5.7
   * - growth 1.28, register files on leaves of their own
     - 61.4%
     - 5,557
     - +2.3 / +19.4
     - +5.8

The tree itself (routed, SS)::

    (a message of the router, kept in the tool layer's log excerpts)
    (a message of the router, kept in the tool layer's log excerpts)

The slow view of the final partition gives an insertion delay of 298 ps at a sharp edge on ``clk``,
which the top balances against.
