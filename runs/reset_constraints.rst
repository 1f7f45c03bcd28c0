Reset constraints in functional mode
====================================

Sign-off's early check failed both levels on the resets::

    fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an asynchronous
    one a set_max_delay): ring_rst_n, rst_n

Both resets had an input delay against their clock as well as a bound that ignored clock latency, and
their hold was cut. They are now asynchronous inputs in the functional mode: no input delay, a
``set_max_delay -ignore_clock_latency`` from the port (833 ps for ``rst_n``, 3,033 ps in the partition
and 2,833 ps at the top for ``ring_rst_n``) and ``set_false_path -hold``. The shift mode is unchanged.

The partition's early run on the placed layout then ended ``SIGNOFF PARTIAL`` with nothing failed
(lock, placement, exceptions, constrained, sdc; 3 min 56 s). The ``[[timing.port]]`` entries of the
partition's configuration held as written.

The top's early run found two more faults. The partitions tie ``axi_awlen``, ``axi_awsize``,
``axi_awburst`` and ``axi_wlast``, and their views give those pins no arc, so 56 top ports had no path
at all (``endpoints/func`` and ``endpoints/shift``). The top's constraints now hold the partitions'
pins at their tied values by case analysis. And the scan ports had a functional budget in the SDC
(250 ps) but none in the configuration, which has since been given one. With both, the top's early run
ended ``SIGNOFF PARTIAL`` with nothing failed (1 min 22 s).

The first layout from scratch with these constraints stopped at the top's global route::

    (a message of the router, kept in the tool layer's log excerpts)
    (a message of the router, kept in the tool layer's log excerpts)

Without an input delay, a bound from the top's ``rst_n`` with no end point ran through the partitions'
views to the AXI outputs (``axi1_wvalid``: required 458 ps, arrival 510 ps after the tree), and repair
crowded the spine trying to meet it. Before, the same path had counted from the clock's edge against an
output delay from the registers' mean arrival, some 500 ps looser. The top's bounds now end at its own
registers and at the partitions' reset pins, since each partition bounds the resets inside it.

.. list-table:: Early runs on the placed layouts
   :header-rows: 1

   * - level
     - before
     - after
   * - ``wdma_channel``
     - FAIL: ``constrained`` (``port_hold``), ``sdc`` (no ``[[timing.port]]``)
     - PARTIAL, 5 passed
   * - ``wdma``
     - FAIL: ``constrained`` (56 unconstrained endpoints), ``sdc`` (scan ports)
     - PARTIAL, 5 passed

The early runs judge neither slack nor the paths through the partitions' views, so the bound's effect
on the top was seen only in the layout. On the final partition and the top placed against its views,
the early runs again ended ``SIGNOFF PARTIAL`` with nothing failed (4 min 45 s and 1 min 24 s).
