Reset synchronizers' test-mode bypass
=====================================

Sign-off's crossing check found the raw resets reaching 3,320 registers in functional operation
(``rst_n`` 3,091, ``ring_rst_n`` 229). Synthesis had merged each synchronizer's bypass
(``test_mode ? rst_n_in : second_stage_q``) into the registers' reset logic, as an ``AO222`` or
``OA222`` that reads the raw reset beside ``test_mode``.

Holding the synchronizer's output net with ``set_dont_touch`` in synthesis keeps the bypass as a gate of
its own: the raw resets then reach only the two synchronizer flops and that gate. But the gate is
mapped with a redundant third term, (raw reset | synchronized reset), and case analysis of
``test_mode`` does not block that term, so the check still follows the raw reset to every register::

    fail unlisted/func: 3316 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
    u_channel_ring_node.write_req_q (ring_clk), rst_n (asynchronous) to writes_issued_q[9] (clk)

The held net gets no buffers in synthesis, and its 1,563 loads made the estimate miss the clock by
3.6 ns, which relaxes the whole clock (FLOW-042). Synthesis-only exceptions on its paths kept the clock
in reach (15 ps short) but gave the gate the redundant term each time.

.. list-table:: Synthesis trials on the partition
   :header-rows: 1

   * - held net, exceptions in synthesis
     - bypass gate
     - raw resets reach
     - estimate
   * - as before (none)
     - merged into the registers' logic
     - 3,320 registers
     - 56 ps short
   * - held, none
     - ``AO21`` and ``AND2`` of ``test_mode``, no redundant term
     - the synchronizers only
     - 3,606 ps short, FLOW-042
   * - held, false path from the synchronizers and ports
     - ``OA222`` with the redundant term
     - the synchronizers and the gate; the check still sees all
     - 15 ps short
   * - held, false path through the net
     - ``OA222``, and a copy that feeds 11 ring registers directly
     - 11 registers
     - 65 ps short
   * - held, multicycle or a 5 ns bound in place of the false path
     - ``AO222`` with the redundant term
     - the synchronizers and the gate
     - 3.2 to 3.4 ns short, FLOW-042

None of these passes the check without relaxing synthesis. The bypass needs a gate without the
redundant term, which synthesis does not offer here.

The bypass is now an ``AO21x1_ASAP7_75t_R`` instantiated in the synchronizer, with ``test_mode`` and the
raw reset on the AND inputs and the synchronized reset on the OR input. The synchronized reset is low
whenever the raw one is, so the cell gives the same output as the select in every state that the
flops can reach, and holding ``test_mode`` at 0 blocks the raw reset at the cell. Synthesis buffers the
cell's output like any other net, and its estimate is within reach of the clock again.

.. list-table:: Partition synthesis and crossings, before and after
   :header-rows: 1

   * - bypass
     - cells
     - area (um2)
     - estimate
     - crossings (sign-off, routed layout)
   * - select in the RTL
     - 77,992
     - 15,393
     - 56 ps short
     - 3,316 unlisted
   * - kit cell
     - 86,365
     - 15,873
     - 41 ps short
     - pass, 7 of 7 items

The cell count grew by 8,373, nearly all inverters after flops (``INVx1``, 6,500 more), since synthesis
can no longer fold the flops' inverted outputs into the reset gates that the select was merged into.
The crossing check ran on the routed partition of the same sources (``signoff run --only crossings``).
