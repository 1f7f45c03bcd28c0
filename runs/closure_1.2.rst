Closure after release 1.1
=========================

Release 1.1 signed off both levels with the sign-off command, and left two of the project's own checks
failing: ``make flat`` by 0.3 ps on fabric inputs into a partition (func, SS), and ``make ir`` on the
top's own share of the drop (16.64 mV on VDD against 16.62 mV). Each run below started from the
release 1.1 databases and changed the top alone; the partition's databases were copied and its final
files came out byte for byte the same. Runs are named as in the runs table.

Flat timing at the fabric inputs
--------------------------------

The failing paths start at a fabric input port and end at a port register of a partition, for
example ``axi3_bvalid`` to ``u_channel3/u_axi_write_port.b_resp_q[1]``. At the top the input passes its
port buffer and two hold buffers (89 ps at SS), and inside the partition one more buffer, three gates
and two hold buffers. The top's buffers are there for the fast corner. At FF the hand-off reference
register is clocked at 260.5 ps and ``u_channel3``'s ``b_valid_q``, behind the same pin, at 305.4 ps,
so a 0 ps minimum input delay needs delay at the top before the partition's pin. With both hold
buffers the flat path keeps 24.2 ps of hold at FF::

    Startpoint: axi3_bvalid (input port clocked by clk)
    Endpoint: u_channel3/u_axi_write_port.b_valid_q$_SDFF_PP0_
      14.0  274.9 v input3787/Y (BUFx4_ASAP7_75t_L)
      11.9  286.8 v hold10469/Y (BUFx2_ASAP7_75t_R)
      11.8  298.6 v hold10470/Y (BUFx2_ASAP7_75t_R)
             24.2   slack (MET)

5. **Hold margin** (run ``hold-margin-10``). With the top's hold margin at 10 ps in place of 15, one
   hold buffer would have left about 12 ps of hold at FF. The repair still put two on each fabric
   input (``axi1_bvalid``: a ``BUFx2_ASAP7_75t_SL`` and a ``BUFx4_ASAP7_75t_R``, 58 ps at SS), and the
   flow's setup fell to +3.1 ps. ``make flat`` read -0.4 ps on ``axi1_bvalid`` into ``u_channel1``, with
   hold at FF down to +8.7 ps. The margin was set back to 15 ps.
6. **SLVT on the short paths after routing** (run ``vt-eco``). A stage of its own after detailed
   routing, ``8_eco`` (``flow/eco_vt.tcl``), finds the endpoints that the routed repair left within
   20 ps of setup slack (its 10 ps margin, and up to 10 ps for the distance between this session's
   reference register and the hand-off's), and gives each top-level gate on them the SLVT cell of the
   same footprint, which needs no new routing. A swap is taken back when the cell's hold slack falls
   below the 15 ps margin, or below its value before the swap where that was already less. On the
   release 1.1 layout with the edge straps it found 69 endpoints and swapped 64 cells (11 input
   port buffers, 49 hold buffers and four other gates); five swaps were taken back for hold. The
   list is written to ``reports/8_eco_swaps.txt``.

.. list-table:: ``make flat``, worst slack (ps)
   :header-rows: 1

   * - run
     - func SS setup
     - func FF hold
     - shift FF hold
     - flow's top setup at SS
   * - release 1.1
     - -0.3
     - +15.1
     - +15.1
     - +5.3
   * - hold-margin-10
     - -0.4
     - +8.7
     - +8.7
     - +3.1
   * - vt-eco
     - +7.4
     - +15.1
     - +15.1
     - +15.3

After the stage, the worst flat setup path lies inside ``u_channel2``
(``u_combine_buffer.head_line_q[3]`` to ``head_line_q[0]``, +7.4 ps), and the fabric inputs read +9.7 ps
and more. Hold at FF is unchanged, since no swap lowered a cell's hold slack below the margin.

IR drop in the north strip
--------------------------

The top's own drop on VDD peaked in the north strip above the north partitions' register file rows,
11 um north of the last bump row, where pdngen had drawn the outermost VDD strap on M8 at half width.
At full width the peak fell from 16.64 to 15.64 mV and the ``flat`` and flow timing did not move
(run ``edge-straps``, the IR record's entry ``runs/ir/edge_straps/``).

Not checked here
----------------

These runs were judged by the flow's reports, ``make flat``, ``make ir`` and, on the ``vt-eco`` layout,
sign-off's ``slack``, ``clocks``, ``electrical``, ``power``, ``ir`` and ``grid``. DRC, LVS and the
function checks on the new layout were left to the release run (``runs/release_1.2.rst``).
