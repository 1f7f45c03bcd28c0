Partition route: grid density against routing, and register file pin access
===========================================================================

The partition was taken through the clock tree, global and detailed routing with the grid that the
early IR estimate asked for: rails on M1 and M2, M5 straps of 0.216 um at a 1.08 um pair pitch and
M6 straps of 0.544 um at 5.4 um. The RTL was the working tree on 48ff07f with the uncommitted rtl/
edits of that hour.

Global routing overflowed the layers' adjusted capacity by 11,552 tracks, nearly all vertical, with M3
at 76% against M5 at 37%. The cause is the grid: each M2 rail reaches every M5 strap of its net through
a stack of V2, V3 and V4, so every 1.08 um each rail leaves an M3 and an M4 pad, and the router lost a
quarter of M3. Detailed routing then stopped after two rounds with 1,831 violations, 1,320 of them at
the pin edges of four register files and about 300 in the densest logic south of the macro row::

    (a message of the router, kept in the tool layer's log excerpts)
      26 at ( 70.24 136.90 ) - ( 70.34 138.22 ): pins or wires hemmed in by obstructions or supply wires

A soft placement blockage of 2.5 um in front of the pins left 1,658 violations, all at the same four
macros. Half of a register file's pins lie level with its M4 supply stripes, 0.024 um from their ends.
The four that failed are exactly those where an M5 track runs over the pins; the router then reaches
each pin from M5, and the via's M4 cover meets the stripe. At the other six the pins lie between M5
tracks, the router takes them on M4, and they routed clean.

Two changes cured both. M5 went to 0.216 um at a 2.16 um pair pitch, with a second set midway in each
pin channel, where the drivers of the register files crowd, so that the rails reach a strap within
0.54 um there and within 1.08 um elsewhere. A trial with 2.16 um throughout cut the overflow to 440
tracks and the violations away from the macros from 485 to 14. The floorplan now moves each register
file east by less than one M5 pitch until its pins fall midway between two M5 tracks.

.. list-table:: Partition, before and after
   :header-rows: 1

   * - run
     - overflow (tracks over adjusted capacity)
     - router violations
     - SS setup / hold (ps)
     - FF hold (ps)
   * - M5 at 1.08 um
     - 11,552
     - 1,831
     - +12.5 / +14.5
     - +5.6
   * - the same, 2.5 um kept clear before the pins
     - not recorded
     - 1,658
     - -7.2 / +12.2
     - +2.1
   * - M5 at 2.16 um (trial, macros as before)
     - 337
     - 1,212
     - +14.5 / +15.2
     - +4.6
   * - M5 at 2.16 um with channel sets, macros between M5 tracks
     - 1,122
     - 0
     - +19.3 / +21.1
     - +7.0

The last run's router log::

    (a message of the router, kept in the tool layer's log excerpts)
    corner SS: setup wns 19.3 ps tns 0.0 ps, hold wns 21.1 ps tns 0.0 ps
    corner FF: setup wns 155.9 ps tns 0.0 ps, hold wns 7.0 ps tns 0.0 ps

The partition was routed once more after the reset constraints changed (``rst_n`` now counts from the
clock's edge), on a netlist synthesized again from them. Setup came out at +5.0 ps and hold at +22.3 ps
(SS) and +7.7 ps (FF). The hold repair's routing left three violations at one net beside ``u_data5``'s
pins; the stage now strips the wires of the nets that the router's check names and routes them again,
twice at most, and the second round left none. The router still warns that at 12 register file pins no
wire ends half a width inside the pin::

    (a message of the router, kept in the tool layer's log excerpts)
    pin, so a merge of block and top may not join them (u_combine_buffer.u_data1.u_macro/rdata_out[26], ...)

The register files have no layout, so only a trace of the GDS to their pins (sign-off's lvs) can tell
whether those touch. It has not been run.

After the first clean route, FF hold stood at 1.4 ps on two micro-TLB registers. Hold repair on the
extracted wires with the block's 5 ps margin added 1,933 buffers (0.6% of area), and the router cleared
the 150 violations that they caused in six iterations. The partition's IR drop is in
``runs/pdn_rework.rst``. Not checked here: the sign-off decks and flat timing with the top.
