Static IR drop: the project's check against the sign-off command's model
========================================================================

``make ir`` read the top's drop at 28.9 mV at 1.25 times the virus with every memory at 9.2 mW
(``runs/ir/sram_signoff/``). The sign-off command's ``ir`` check read 13.51 mV (VDD) and 13.34 mV
(VSS) at the virus (602.2 mW), or 16.9 mV scaled by 1.25. This run compares the two models part by
part on the top database that the command analysed, the release layout's ``build/wdma/9_final.odb``
(md5 ``fef5f830``), copied before the build folder was rebuilt. The sign-off side's figures are read from the command's
generated scripts and outputs in ``build/signoff/wdma/ir/`` and ``power/``. Its checks were not run
again.

The method is to run the project's solver, ``scripts/ir/ir.tcl`` in the router with the options of
``experiment.patch`` (``run_variant.sh``), on the command's inputs: its power for each instance
(``::so::watts`` of ``ir/VDD.tcl``), its sheet resistances (``::so::ohms``) and its feed points
(``[power] sources``). One part at a time is then replaced by the project's own. All drops below are
the top's worst over any cell or partition pin.

Cause
-----

The two models place the partitions' current differently, and that accounts for the difference.

``make ir`` draws each partition's current where the partition's power map puts it, in 5.4 um tiles
that carry the pieces of its M6 pins. Much of a partition's power lies in the top 35 um of its
160 um: 49% with memories at 2.5 mW, and 73% with the register files at 9.2 mW. In the two north
copies that band lies under the die's north edge, beyond the last bump row.

The sign-off model draws a hardened block's current as if all of its pin shapes were one node. Its
voltage file gives each copy a single voltage at its centre. Its current through the M6-to-M7 vias
of each pin row follows the bump rows (1.1 to 21.4 mA a row) and not the cells. So the current of
the whole 198 x 160 um partition crosses it at no cost to the pins beside the bumps.

The project's solver reproduces the command's map once each copy's pins are joined by an M6 plane:
on average it lies within 0.6 mV (VDD) and 0.7 mV (VSS) of the command's map per 40 um window
(``windows.csv``). Without the plane it lies 2.3 to 2.4 mV above on average, and up to 8.5 mV above
beside the monitor's keep-out at the south edge.

The own check is the more faithful of the two. A partition's grid below its pins is not an ideal
conductor. Straps like the partition's M5 across each copy (0.216 um every 2.16 um, joined to the
pin rows without via resistance, so better than the real M5) lower the top by only 0.7 mV at
2.5 mW and by 1.6 to 2.5 mV at 9.2 mW. Joining the pins lowers it by 5.3 to 8.3 mV.

One fault was found and corrected: the timer carries no activity through a block, so the cells that
a memory or a partition drives stood still. The 6,321 output port and hold buffers on the partitions'
output nets drew 0.01 mW at the virus in place of 12.9 mW. This raises the top by 0.33 mV.

Resistance per layer
--------------------

``resistance.csv`` gives each layer. Both models use the platform's ``setRC.tcl`` values for M1 to
M7 (per um times the layer's minimum width) and for every via (per cut). They differ on M8 and M9,
for which the platform gives no value. The own check takes the extraction rules' 8.4e-3 and
8.9e-3 kilohm/um at 0.040 um. The command carries M7's 0.401 ohm upward. The solver's network
(``write_pg_spice``) holds what the own check sets: for example, 0.178 ohm/um on a 2.0 um M9 strap
and 0.737 ohm/um on a 0.544 um M7 strap.

.. list-table:: Sheet resistance where the models differ (ohm a square), and its effect (chain steps 2 and 3)
   :header-rows: 1

   * - layer
     - own check
     - sign-off
     - top drop at sign-off's currents, VDD / VSS
   * - M1 to M7, V1 to V8
     - 1.268, 0.832, 0.654, 0.487, 0.463, 0.380, 0.401; 17.2, 17.2, 17.2, 11.8, 11.8, 8.2, 8.2, 6.3 per cut
     - the same
     -
   * - M8
     - 0.336
     - 0.401
     - own 15.07 / 15.02 mV, sign-off's 15.94 / 16.12 mV
   * - M9
     - 0.356
     - 0.401
     - (together with M8)

Feed points at the bumps
------------------------

.. list-table:: Feed points (chain steps 3 and 4)
   :header-rows: 1

   * - 
     - own check
     - sign-off
   * - sites
     - 34 VDD and 34 VSS, from the specification's rule, checked against ``bumps.csv``
     - the same 68 sites, 6 points each in ``power_sources.toml`` and ``signoff/wdma.toml``
   * - where the source is applied
     - a 16 um square pad held at the supply over every M9 node of its net inside it: 24 nodes a
       bump, 12 on each of the two straps of the net (2.1 and 6.25 um from the centre), at the pad's
       edges and at the via rows of the M8 straps under it
     - a 2 x 2 um pin box on each of the same two straps at y - 6, y and y + 6 um: 6 points a bump,
       204 a rail
   * - top drop at sign-off's currents, VDD / VSS
     - 14.70 / 14.65 mV
     - 15.07 / 15.02 mV

Where each partition's current enters the top
---------------------------------------------

.. list-table:: Partition current entry (VDD; ``pin_rows.csv``)
   :header-rows: 1

   * - 
     - own check (after)
     - own solver, sign-off's inputs, pins not joined
     - sign-off
   * - model of a copy
     - 1,044 tiles of 5.4 um, each with its share of the copy's power map on its M6 pin pieces
     - the same tiles, each with an even share
     - drawn as from one node over its 1,080 VDD pin pieces (one voltage a copy, at its centre)
   * - M6-to-M7 current per pin row, ``u_channel3`` (30 rows)
     - 0.8 to 10.6 mA, highest in the rows at 137 to 153 um (the busy band)
     - 5.0 to 6.7 mA
     - 1.4 to 21.4 mA, highest at 23, 72 to 83 and 131 um (the bump rows at 25, 75 and 125 um)
   * - the same, ``u_channel1`` (north)
     - 1.5 to 10.7 mA, highest at 307 to 323 um, under the north edge
     - 5.1 to 6.7 mA
     - 1.1 to 19.4 mA, highest at 182, 231, 280 and 323 um (bump rows)
   * - top drop at sign-off's currents, VDD / VSS
     - 22.58 / 21.86 mV (maps at 9.2 mW), 18.47 / 17.32 mV (at 2.5 mW)
     - 15.94 / 16.12 mV (6 feed points, sign-off's M8 and M9)
     - 14.13 / 13.62 mV with the pins joined (same inputs); 13.51 / 13.34 mV as reported

Current of each instance
------------------------

.. list-table:: Power at the virus, mW (``currents.csv``); the own check analyses 1.25 times it
   :header-rows: 1

   * - instance
     - own, before (release databases)
     - own, after (main build)
     - own, after, memories at 9.2 mW
     - sign-off
   * - top cells
     - 20.71
     - 32.94
     - 33.54
     - 33.39
   * - each of the six spine memories
     - 2.50
     - 2.50
     - 9.20
     - 5.85 (Liberty 3.35 plus 2.5)
   * - ``u_channel0``, ``1``, ``2``, ``3``
     - 71.49, 71.49, 72.02, 71.67
     - 73.36, 73.36, 73.90, 73.54
     - 140.36, 140.36, 140.90, 140.54
     - 133.41 each (the command's partition run)
   * - total
     - 322.39
     - 342.11
     - 650.91
     - 602.17

The partition's cells draw 48.9 mW in the own check (busiest channel) against 40.9 mW in the
command's partition run. The rest of a partition is its ten register files: 25 mW at the
specification's 2.5 mW, 92 mW at 9.2 mW, and 92.5 mW in the command.

From the command's figure to the own check
------------------------------------------

Each step changes one part (``chain.csv``). Steps 1 to 6 are at the virus power (factor 1.0).

.. list-table:: Top's worst drop, mV
   :header-rows: 1

   * - step
     - model
     - VDD
     - VSS
   * - 0
     - sign-off ``ir``, as reported (descriptor queue macros)
     - 13.51
     - 13.34
   * - 1
     - own solver, all of sign-off's inputs, each copy's pins joined by an M6 plane
     - 14.13
     - 13.62
   * - 2
     - as 1, pins not joined (each pin piece its share)
     - 15.94
     - 16.12
   * - 3
     - as 2, own M8 and M9 resistance
     - 15.07
     - 15.02
   * - 4
     - as 3, own 16 um pads
     - 14.70
     - 14.65
   * - 5
     - as 4, each copy's own power map (memories at 9.2 mW), scaled to 133.41 mW
     - 22.58
     - 21.86
   * - 6
     - as 5, the own check's currents at 9.2 mW (650.9 mW)
     - 23.39
     - 22.89
   * - 7
     - own check after the fix at 9.2 mW: step 6 times 1.25 (north strip, north copies' band)
     - 29.24
     - 28.62
   * - 7j, 7s
     - as 7, pins joined; as 7, M5-like straps across each copy
     - 23.94; 27.66
     - 22.24; 26.16
   * - 8
     - own check after the fix at 2.5 mW (342.7 mW)
     - 16.34
     - 15.02
   * - 8j, 8s
     - as 8, pins joined; as 8, M5-like straps across each copy
     - 8.03; 15.66
     - 9.07; 14.37

At equal scale, the 9.88 mV (VDD) between steps 0 and 6 is made up as follows: +7.88 from the power
maps, +1.81 from the joined pins, +0.81 from the currents and +0.62 left to the two solvers. The
resistances give -0.87 and the pads -0.37. On VSS the 9.55 mV is +7.21, +2.50, +1.03 and +0.28,
with -1.10 and -0.37. The factor of 1.25 then adds the last 5.85 (VDD) and 5.73 mV (VSS).

The own check before and after
------------------------------

The release databases were rebuilt during the comparison with the change that draws the register
files' M4 landings 72 nm tall (runs/closure_1.1.rst). Before the rebuild, the unchanged check
reproduced the release figures exactly on them.

Each pair of rows below is run on the same databases. The figures in brackets are those of the
partition solved with the same channel. The check was pointed at the databases with ``IR_TOP_DB`` and ``IR_PARTITION_DB`` and
an output folder of its own, so that make would not bring the build folder up to date. The window,
simulated again, gives byte-identical activity tables.

.. list-table:: ``make ir`` figures, mV (VDD / VSS)
   :header-rows: 1

   * - databases
     - check
     - partition
     - top
     - total
     - power at the virus
   * - release (last entry of the record, ``runs/ir/release/``)
     - before
     - 3.54 / 3.07
     - 16.02 / 14.69
     - 16.02 / 15.20
     - 322.4 mW
   * - main build as rebuilt (top ``0e07bf45``, partition ``f6e2602b``)
     - before
     - 3.53 / 3.49
     - 15.98 / 14.84
     - 15.98 / 15.59
     - 322.7 mW
   * - the same
     - after
     - 3.53 / 3.49
     - 16.31 / 15.17
     - 16.31 / 15.94
     - 342.1 mW
   * - release top with the rebuilt partition
     - before / after
     - 3.53 / 3.49
     - 16.00 / 14.68; 16.34 / 15.02
     - 16.00 / 15.62; 16.34 / 15.98
     - 322.7; 342.7 mW
   * - the same, every memory at 9.2 mW (``IR_SRAM_MW=9.2``)
     - before / after
     - 6.83 / 3.49
     - 28.91 / 28.28; 29.24 / 28.62
     - 33.63 / 31.77; 33.98 / 32.11
     - 630.9; 650.9 mW

All rows at 2.5 mW pass. The top's VDD keeps 0.31 mV of its 16.62 mV after the fix. The partition's
VSS rises from 3.07 to 3.49 mV with the rebuilt partition, under both scripts, and not with the fix.
``make ir-selftest`` passes after the fix with its fourth case: channel 0's activity without the
register files' ``rdata_out`` must stop the run. The maps after the fix are ``top_VDD_after.png`` and
``top_VSS_after.png``.

What was not checked
--------------------

- The two solvers themselves: with the same inputs and joined pins, the router reads 0.62 mV (VDD)
  and 0.28 mV (VSS) above the command. The plane is M6 at its own sheet resistance, not an ideal
  node, and the two solvers' meshing was not compared.
- The partition's own lateral conduction below its pins, which the own check leaves out. It is
  bounded here by straps that overstate M5 (steps 7s and 8s), not by a flat analysis.
- The difference of 8 mW in the partition's cell power (probabilistic activity inside the logic
  against the command's gate-level activity), and the spine memories' current inside their outlines.
- The bumps, the package, and dynamic drop: neither model has them.
- The vectorless bound is unchanged: its global activity already reaches block outputs.
