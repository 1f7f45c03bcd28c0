Release 1.3 run
===============

``make signoff JOBS=10 SIGNOFF_ARGS=--record`` ran once on commit e32342f, from a clean checkout with
``build/`` linked to an empty folder. Synthesis and the layout stages of both levels took 11 minutes,
the partition's sign-off 87 minutes, the top's 40. The partition gave SIGNOFF PASS and every own check
passed (``checks``, ``flat``, ``ir``, ``ir-selftest``, ``xcheck``, ``scanshift``), but the top's
sign-off stopped with an error in ``ir``: its configuration still listed the bump feed points of the
release 1.2 die (``power.sources: ['M9', 169.437, 19.0] lies on no wire of VDD``), so ``make signoff``
exited non-zero. Commit bcf2175 renewed the feed points from the grid stage's file and added a check
to ``make checks`` that compares the two, which failed on the stale list. The top's sign-off was then
run again with ``--record`` on the same databases (layouts and netlists are unchanged by that commit)
and gave SIGNOFF PASS. A whole ``make signoff`` on bcf2175 or later that exits 0 has not been run yet.

The layouts equal those of run J in ``runs/closure_1.3.rst`` byte for byte. This is run
``release-1.3`` in the runs table.

.. list-table:: Release 1.2 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - sign-off verdict, partition / top
     - PASS, 28 checks / PASS, 29
     - PASS, 28 checks / PASS, 29 (top run again, above)
   * - placed instances, fill apart: partition / top / block (``make size``)
     - 122,276 / 36,576 / 525,680
     - 104,918 / 34,765 / 454,437
   * - partition: hold buffers and delay cells / repair cells / scan-link delay cells
     - 19,882 / 11,699 / 17,735
     - 5,069 / 9,482 / 985
   * - top: hold buffers / repair cells
     - 4,979 / 3,425
     - 3,841 / 2,845
   * - cell area, sign-off (um2): partition / top
     - 16,965.9 / 3,472.2
     - 16,002.9 / 3,309.3
   * - partition utilization / outline
     - 63.9% / 197.64 x 159.57 um
     - 62.2% / 193.43 x 159.57 um
   * - die
     - 476.39 x 340.47 um
     - 467.96 x 340.47 um
   * - power at the virus window, sign-off: partition / top with partitions
     - 108.58 / 485.45 mW
     - 109.24 / 487.11 mW
   * - setup, sign-off: partition / top; ``make flat`` at SS
     - +17.1 / +14.1 ps; +7.4 ps
     - +17.8 / +13.2 ps; +11.3 ps
   * - hold, sign-off: partition / top; ``make flat`` at FF
     - +14.8 / +14.6 ps; +15.1 ps
     - +9.2 / +9.2 ps; +9.6 ps
   * - ``make ir`` total, VDD / VSS (limit 21 mV)
     - 15.64 / 16.08 mV
     - 15.53 / 16.37 mV
   * - ``make ir`` top share / partition share (limits 16.62 / 4.38 mV)
     - 15.64, 15.45 / 3.53, 3.49 mV
     - 15.53, 15.18 / 3.40, 3.80 mV
   * - sign-off IR: partition / top (limits 0.5% / 1.9%)
     - 0.40% / 1.19%
     - 0.39% / 1.24%

The block has 71,243 fewer placed instances (13.6%), 1.44 times the estimate against 1.67. Power at the
virus window is 0.6% higher in the partition and 0.3% higher at the top, so the power target of this
release is not met (``runs/closure_1.3.rst``, section Power at the virus window). Hold at FF is 9 ps at
both levels, from the 5 ps margin.

Sign-off excerpts are in ``runs/signoff_excerpts/`` (partition from the ``make signoff`` run, top from
its second run). ``signoff run signoff/wdma_channel.toml --release`` on the same databases, with the
recorded figures of this run, gave SIGNOFF PASS (29 checks, ``record`` 20 of 20;
``wdma_channel.release.txt``), and ``signoff run signoff/wdma.toml --release`` on the top's databases
and the configuration of bcf2175 gave SIGNOFF PASS (30 checks, ``record`` 20 of 20; ``wdma.release.txt``).
