Equivalence of the routed netlists
==================================

``make equivalence-<level>`` now compares ``final.v``, the routed netlist with scan, with the RTL. The
reference is written from the RTL without ``scan_out``, the netlist's copy turns that port into a wire,
and ``scan_en`` and ``test_mode`` are held at 0.

The first job had no reset. On the routed partition it ended without an answer after 24.6 minutes on
six threads::

    diagnosis: suspect: u_axi_write_port.aw_address_q[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) net at its data
    diagnosis: no trace: runs made paired registers differ, but no port showed it
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset,
    which may be ring_rst_n=0, rst_n=0

The job now starts from both resets asserted and runs on four threads. The routed partition was then
proved in 28 seconds::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0, test_mode=0; the run
    starts from a reset, no tick of any clock counted: rst_n=0, ring_rst_n=0, all at once; ...
    boxes, compared at their pins alone: 10; instances dropped: 0 in the golden, 369259 in the candidate

The dropped instances are the fill cells, which ``final.v`` keeps. A pairing of registers by name was
tried on the top and ended without an answer on the lockup latch, which has no partner in the RTL.

.. list-table:: Runs (exit status and wall time)
   :header-rows: 1

   * - level
     - netlist
     - reset in the job
     - result
   * - ``wdma_channel``
     - previous routed layout
     - no
     - exit 2, 24 min 39 s
   * - ``wdma_channel``
     - layout of the second build from scratch
     - yes
     - exit 0, 28 s
   * - ``wdma_channel``
     - final layout in ``build/``
     - yes
     - exit 0, 20.9 s
   * - ``wdma``
     - previous routed layout
     - no
     - exit 0, 6.6 s
   * - ``wdma``
     - previous routed layout
     - yes
     - exit 0, 3.4 s

Glitches on clocks and resets are not looked for (``control_rule: off``, since the levels have two
clocks), and the shift mode is not compared.
