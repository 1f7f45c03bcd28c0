Power integrity
===============

Dunnage-WDMA is fed from a checkerboard of VDD and VSS bumps at 50 um pitch through the top's M9, M8
and M7 straps, which reach the partitions' M6 supply pins and the spine's own lower grid. The
specification limits the static drop to 21 mV (3%) per rail at 1.25 times the power-virus power, and
shares it between the levels as given in the Dunnage-WDMA specification, physical design, section
Power grid: 1.9% for the top and 0.5% for the partition, both at the virus power. The limits stand as
``ir_drop_pct`` in each level's limits file. The project's own analysis runs at 1.25 times the virus
power, so it holds the top to 2.375% (16.6 mV) and the partition to 0.625% (4.4 mV) at that current.

The analysis is ``scripts/ir/ir.tcl``, run in the router on a database or DEF of one level.
``make ir`` runs it on both routed levels with the activity of the virus window and judges the
result, as the project's own checks describe (``doc/own_checks.rst``, section Static IR drop).

At the top each partition is replaced by tiles that carry its power map. The flow holds some nets under
``dont_touch`` until the final stage (the stream repeaters' among them), which stops a partition's
removal, so the analysis lifts that hold on the partitions' nets. It writes no layout.

Feed points
-----------

At the top, every bump site is a voltage source of its rail over a 16 um square pad, joined to each M9
strap of its net under the pad. The sites follow the specification's rule: columns at the die's
vertical centre line plus and minus 25 um and then every 50 um, rows from 25 um above the south edge
every 50 um, each site whose pad lies wholly on the die. VDD takes the sites whose column index from
the centre line (0 for the first site east of it, -1 for the first west of it) and row index add up to
an even number, VSS the others. The two sites at the centre line plus and minus 25 um in the first row
carry the monitor's supply and are left out. Every site must have an M9 strap of its own net under
its pad, and the sites must be those of the ``bumps.csv`` that the power grid stage writes beside the
database. A missing list or either fault stops the analysis.

The partition is fed at its supply pins, the M6 straps that the top reaches from M7, all at the supply
voltage. This is the partition's share of the budget: from its pins to its cells.

Current model
-------------

The virus keeps all four channels at full line rate, toggles every data bit, reads and writes every
buffer SRAM each cycle and looks up a translation every cycle. ``make ir`` takes its activity from the
workload run's steady window. The grids below were sized before that, with a vectorless model, which
``make ir`` still solves as an upper bound (``IR_MODEL=vectorless``):

- Cells draw their Liberty power at TT (0.7 V, 25 C), with every net but the clocks making one
  transition per ``clk`` cycle and each clock net two. Parasitics are estimated from the placement, or
  read from ``final.spef`` where the database is routed.
- Every SRAM draws 2.5 mW, whatever its Liberty says. The partition's power map spreads it over the
  SRAM's outline.
- Before the clock tree and repair, a net with more than 32 sinks has no buffers yet, so the switching
  power of its driver (an ICG or a clock root, most often) is shared out over its sinks.
- At the top, each partition copy draws the partition's own virus power, placed by the partition's
  power map in tiles of 5.4 um (its strap pitch), mirrored with the copy. The analyzer knows nothing
  of where inside a block the current is drawn and reports a block as one pin at its centre, so each
  copy is replaced by the tiles for the analysis. Each tile carries its piece of the partition's M6
  pins, so the top's vias land on it as on the partition, and the map then shows the drop over the
  partition's area.
- Every instance's power is then multiplied by 1.25.

The sign-off command's IR check does not share the memory figure. It takes each memory at its
typical-only Liberty power at the window's activity, 6.6 to 6.9 mW for a register file and 3.35 mW for
a spine macro, and the limits add nothing to it. It judges each level's share (1.9% at the top, 0.5%
in the partition) at the virus power itself. Its figures are therefore read beside this model, not in
place of it. Release 1.0's record gives this model's figures with every memory at 9.2 mW, the power
that the command took then, as a bound of what the memories' power can do to the drop.

The command's model also draws a hardened block's current as if all of its pin shapes were one node, so
a partition's current crosses the partition at no cost to the pins beside the bumps, where this
model draws it at the tiles of its power map. At the command's own currents and at equal scale,
the power map and the pins not joined account for 9.7 of the 9.9 mV (VDD) by which this model
reads the top above the command. ``runs/ir/compare/`` takes the two models apart, part by part, and
shows why this model is the more faithful of the two.

``IR_DENSITY_MW_MM2`` replaces the model by a uniform power density over every instance's outline,
for a floorplan without timing. The top grid sizing below used it.

The last column below set the activity on the inputs alone and let the timer carry it through the
logic. The global activity also toggles the nets that are constant in functional operation
(``scan_en``, ``test_mode``, the resets and their buffer trees), since it overrides case analysis. In
the placed partition their buffers drew 7.7 mW of 251.

.. list-table:: Virus power of the placed levels (vectorless)
   :header-rows: 1

   * - level
     - placed instances
     - cells
     - SRAMs
     - total
     - total with activity carried from the inputs
   * - partition (202.2 x 163.1 um)
     - 98,373
     - 226 mW
     - 25 mW
     - 251 mW (7.6 W/mm2)
     - 151 mW
   * - top (485.6 x 347.5 um)
     - 30,101 and four partitions
     - 58 mW
     - 15 mW
     - 1,077 mW (6.4 W/mm2)
     - 668 mW

Resistance
----------

Wires take the platform's per-length resistance (``setRC.tcl``) times the layer's minimum width, per
square. The platform gives M8 and M9 none, so they take the extraction rules' 8.4e-3 and 8.9e-3
kilohm/um, that is 0.336 and 0.356 ohm a square. Vias take the platform's resistance per cut.
``set_layer_rc`` reads its values in Liberty's resistance unit, so a Liberty file is read even for a
layout without timing. Without one, every layer read a thousandth of its value or less, so the
analysis stops if any of M1 to M9 reads under 0.01 or over 10 ohm a square.

On a lone M1 rail that joins one cell to an M5 strap 18.9 um away, the router's analysis reads
13.6 mV for 10 uA, which is the rail's and the via stack's resistance by hand. OpenROAD's own analyzer
reads 33.2 mV on the same DEF, so the script is run in the router.

Top grid sizing
---------------

The first estimate of the virus power comes from the placed partition: 226 mW of cells over 98,373
instances is 2.30 uW an instance at one transition a cycle.
The block's 315,000 instances then draw 724 mW, and its 46 SRAMs 115 mW, so 839 mW in all, or
5.8 W/mm2 on the first cut's die of 450 x 321 um. The placed top reads 6.4 W/mm2.

The top grid was sized on a scratch floorplan of that die, with the bumps as above and tiles that
draw a uniform current at M6 pins like the partitions'. Static drop scales with current, so each grid
is given by its worst drop per W/mm2 of die power at 1.25 times, and by the power density at which it
holds 16.6 mV.

.. list-table:: Top grid against a uniform current (scratch die of 450 x 321 um, 16 um pads)
   :header-rows: 1

   * - M7 (pair pitch)
     - M8 and M9 (pair pitch)
     - worst drop per W/mm2
     - density for 1.9%
   * - 0.544 um at 10.8 um
     - 2.0 um at 10 um
     - 9.4 mV
     - 1.8 W/mm2
   * - 0.544 um at 5.4 um
     - 2.0 um at 10 um
     - 8.1 mV
     - 2.0 W/mm2
   * - 0.544 um at 10.8 um
     - 2.0 um at 8.4 um
     - 8.2 mV
     - 2.0 W/mm2
   * - 0.544 um at 5.4 um
     - 2.0 um at 8.4 um
     - 7.1 mV
     - 2.3 W/mm2
   * - 0.544 um at 2.7 um
     - 2.0 um at 8.4 um
     - 6.0 mV
     - 2.8 W/mm2

M8 and M9 cannot be wider than 2.0 um, and the grid generator drops any strap of the second net that
lies 2.0 um or less from a strap of the first, so 2.0 um straps at an 8.4 um pair pitch (2.2 um
apart) are the most metal that it lays on either layer. A 24 um pad in place of 16 um lowers every
figure by about a quarter, because each bump's current enters the thin M9 only under its pad.

The top grid is therefore:

- M9: 2.0 um straps, VDD and VSS alternating 4.2 um apart (8.4 um pitch of each pair, 2.2 um gap),
  over the whole die, with each bump column midway between a VDD and a VSS strap. Each 16 um pad then
  covers two straps of its own net.
- M8: the same, with each bump row midway between a VDD and a VSS strap. The grid generator draws
  the outermost strap on the north and south edges at half width (1 um), and it is widened to 2.0 um
  toward the edge. North of the last bump row it carries the north strip's current and the register
  file rows' below it sideways from the bumps, and at full width the top's own drop on VDD there fell
  from 16.64 to 15.64 mV (``runs/ir/edge_straps/``).
- M7: 0.544 um straps, VDD and VSS alternating 2.7 um apart (5.4 um pitch of each pair) over the
  partitions and the spine, and 1.35 um apart where the top's M7 signals leave room.
- No cells of high current in the 20 um squares around the monitor's two bump sites, where M8 and M9
  are absent and the keep-out beside them holds no M1 to M7.

This grid does not hold 1.9% at the vectorless virus power. On the placed top it gives 24.4 mV (VDD)
and 27.2 mV (VSS) at the partitions' pins outside the 150 x 75 um around the monitor at 1.25 times,
and holds 1.9% there up to about 3.9 W/mm2, where the virus power from the workload run must then
lie. The bump pitch sets this floor: each rail has one bump per 5,000 um2, and at 6.4 W/mm2 each bump
carries 57 mA at 1.25 times.

.. list-table:: Worst drop of the placed top at 1.25 times the vectorless virus power (1,346 mW)
   :header-rows: 1

   * - grid
     - partition pins outside the 150 x 75 um around the monitor (VDD, VSS)
     - everywhere (VDD, VSS)
   * - first cut (M7 at 10.8 um, M8 and M9 1.6 um in pairs 0.8 um apart)
     - 90.9 mV, 68.7 mV
     - 118.6 mV, 107.8 mV
   * - M7 at 10.8 um, M8 and M9 2.0 um at 8.4 um
     - 27.6 mV, 31.2 mV
     - 49.8 mV, 65.9 mV
   * - M7 at 5.4 um, M8 and M9 2.0 um at 8.4 um
     - 24.4 mV, 27.2 mV
     - 40.5 mV, 51.2 mV
   * - M7 at 2.7 um, M8 and M9 2.0 um at 8.4 um
     - 21.3 mV, 23.3 mV
     - 36.2 mV, 41.6 mV
   * - M7 at 5.4 um, M8 and M9 2.0 um at 8.4 um, 24 um pads
     - 17.3 mV, 19.9 mV
     - 36.1 mV, 45.2 mV

In the first cut the grid generator dropped the second pair's VDD strap of every group, so VDD has one
M9 strap a column against two of VSS, and 19 M8 straps against 35. The worst drop everywhere lies at
the descriptor queue's SRAMs, which stand inside the hole in M8 and M9 around the west monitor site.

Partition grid
--------------

The partition draws 7.6 W/mm2 and reads 44.1 mV (VDD) and 33.1 mV (VSS) at 1.25 times with its first
grid, worst in the 10 um channels between the register file pairs, where the cells at the macros'
pins hang on one M5 strap of each net. Below the macro row it reads 14.1 and 14.5 mV.

.. list-table:: Partition grid at 1.25 times the vectorless virus power (314 mW)
   :header-rows: 1

   * - grid
     - worst (VDD, VSS)
     - below the macro row (VDD, VSS)
   * - first cut (M1 rails, M5 0.12 um at 5.4 um, M6 0.288 um at 5.4 um)
     - 44.1 mV, 33.1 mV
     - 14.1 mV, 14.5 mV
   * - M5 0.216 um at 2.7 um, M6 0.544 um at 5.4 um
     - 15.8 mV, 10.5 mV
     - 6.2 mV, 4.0 mV
   * - M1 and M2 rails, M5 0.216 um at 2.16 um, M6 0.544 um at 5.4 um
     - 5.3 mV, 7.6 mV
     - 2.4 mV, 2.3 mV
   * - M1 and M2 rails, M5 0.216 um at 1.08 um, M6 0.544 um at 5.4 um
     - 1.7 mV, 3.4 mV
     - 1.5 mV, 1.4 mV

The partition holds its 4.4 mV with rails on M1 and M2 and M5 straps of 0.216 um at a 1.08 um pair
pitch. At a 2.16 um pitch it holds it below the macro row, and the channels between the register
file pairs then need the 1.08 um pitch of their own.

What the analysis leaves out
----------------------------

The analysis is static and at TT. It leaves out the drop in the bumps and the package, dynamic drop
and decoupling, electromigration (the kit states no current limits, and ``-enable_em`` of the analyzer
gives the currents for a check of one's own), glitches, and the SS corner's higher leakage. The SRAM
power is the specification's figure, and their models are typical only, so every figure here is an
estimate.
Inside each 5.4 um tile at the top, the partition's current is taken at its pin pieces, and the tiles
join only through their M6 pin pieces and the top's grid: the partition's own grid below its pins,
which would spread the current of its busy rows, is left out. Straps across each copy that stand for
its M5 lower the top's drop by at most 0.7 mV at 2.5 mW a memory (``runs/ir/compare/``). The
monitor's own supply is not analysed. The sign-off's own ``ir`` check feeds the same bumps but draws
the workload's power, not 1.25 times the virus.
