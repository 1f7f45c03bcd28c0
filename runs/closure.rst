Closure of the top: static IR drop and the far streams' setup
=============================================================

The first full pass (runs ``empty-3``, sources of commit 1b5eeba) left the top's sign-off with a
static drop of 30.6 mV on VDD and 27.9 mV on VSS against 1.9% (13.3 mV), and setup 2.9 ps short at SS
on two far-stream inputs. This record follows both to their causes and gives the runs that decided
each fix. The IR maps and the ten worst windows per rail of the routed databases are in ``runs/ir/``.

Static drop at the top
----------------------

Sign-off's analysis was repeated outside the command with OpenROAD's own analyzer on the empty-3 layout
read from its DEF, with the kit's layer resistances, the bump feed points of ``power_sources.toml`` and
each instance's power from the sign-off run's power table (the partitions at 128.4 mW each, every SRAM
with its 2.5 mW). It gave sign-off's 30.6 mV at the same port buffer, so grid changes could be judged
on that layout before any was laid out. Halving the resistance of one group of layers at a time showed
two causes.

1. The analysis takes a hardened block's current at the centre of each of its supply pin shapes. The
   partition's supply pins were its M6 straps, each across the whole partition, so its 183 mA entered
   the top's grid on each partition's vertical centre line, about 3 um from the nearest M7 via, and the
   current map showed M6 segments of 5.7 mA ending on that line. Halving M6 and V6 lowered the
   partitions' drop from 25.5 to 19 mV, and ideal M6 and V6 to 3.2 mV. The same straps written as
   abutting pieces one M7 pitch long (5.46 um) draw the current where the cells draw it.
2. The north strip's port buffers reached M7 through M1 rails and M5 straps 5.4 um apart, and the
   descriptor queue's four SRAMs (8.4 mA each) stood over the western monitor site, whose 20 um square
   has no M8 or M9, 32 um from the nearest VDD bump.

.. list-table:: Worst drop, sign-off's analysis repeated on the empty-3 layout and power (mV, VDD / VSS)
   :header-rows: 1

   * - grid
     - partitions
     - north strip
     - spine
   * - empty-3 as routed
     - 25.5 / 17.2
     - 30.6 / 27.4
     - 21.6 / 27.3
   * - partition pins in pieces
     - 3.6 / 3.2
     - 18.4 / 18.8
     - 21.3 / 24.5
   * - and M1 and M2 rails at the top
     - 3.6 / 3.2
     - 12.5 / 12.1
     - 21.2 / 24.4
   * - and M5 every 2.16 um, 0.544 um M6 pairs (no M2 rails)
     - 3.6 / 3.2
     - 8.1 / 7.6
     - 17.7 / 21.1
   * - and the queue centred between the bumps at 75 and 125 um
     - 3.6 / 3.2
     - 7.1 / 6.1
     - 17.5 / 16.8
   * - and the spine macros' M5 straps every 1.08 um
     - 3.6 / 3.2
     - 7.1 / 6.1
     - 14.2 / 13.3

The last row is what the flow now lays out (commits "Write the partition's M6 supply pins as pieces
one top M7 pitch long" and "Give the top's strips and spine the partition's rails and straps, and move
the queue between bumps"). M8 and M9 were left alone: the grid generator drops a strap of the second
net within 2.0 um of the first, so 2.0 um straps at an 8.33 um pair pitch are the most it lays, and
halving their resistance gained only 2 to 4 mV in the table above.

The project's own check, which now draws the current from the workload's virus window and spreads each
partition's power over 5.4 um tiles of its pins, does not share cause 1, so it shows cause 2 alone:

.. list-table:: The project's check at 1.25 times the virus power (mV, VDD / VSS, limit of the top 16.6, total 21.0)
   :header-rows: 1

   * - databases
     - top
     - total
     - record
   * - empty-3 (first grid)
     - 34.7 / 34.8
     - 34.7 / 34.8
     - ``runs/ir/empty3/``
   * - grid1 (the top's new grid and queue, pins whole)
     - 15.8 / 14.6
     - 15.8 / 15.7
     - ``runs/ir/grid1/``

The worst windows of grid1 are still in the north strip, at the far streams' SLVT port buffers, 11 um
north of the last bump row. They were kept in SLVT, since the far streams' setup at the partitions'
pins is the closest margin of the top (below).

Setup on the far streams
------------------------

.. list-table:: Far-stream setup at SS, sign-off's timing of the top (ps)
   :header-rows: 1

   * - change
     - worst setup
     - endpoints short
   * - empty-3
     - -2.9
     - 2
   * - partition minimum input delays 10, 20 and 40 ps, new top grid
     - -26.2
     - 45
   * - and the M7 runs three tracks wide
     - -89.5
     - 67
   * - hold repair behind the partition's port buffers, no wide rule (b2)
     - -17.5
     - 13
   * - and the stream inputs laid out against 520 ps (b3)
     - met
     - 0

The minimum input delays come from the hierarchy timed flat at FF and are stated in the partition's
port budgets (Dunnage-WDMA specification, physical implementation, section Port budgets). They did not
shorten the stream inputs' hold delay: hold repair still put 130 ps (SS) of delay cells between each
stream pin and its port buffer, and the partition's view then charged the far streams' slow edge
(220 to 245 ps at the pin, from 170 um of M7) to those delay cells, whose setup at the pin grew to
104 ps. A rule three tracks wide on the M7 runs made it worse: the neighbours came closer, the edge
rose to 378 ps, past the pins' 319 ps limit, and setup fell to -89.5 ps. A spacing rule had failed the
same way in the first pass, so the runs keep one track.

With the partition's input port nets held, hold repair put its delay behind the port buffer, which
takes the edge, and the view's setup at a 319 ps edge fell to 34 ps (stream_data[248]). The remaining
13 endpoints were short because hold repair overshot: stream_data[338] carried 72 ps (FF) of delay
cells for 49 ps of hold slack against the 20 ps margin, which the partition's budget of 480 ps allowed.

The partition is therefore laid out against 520 ps on its stream inputs, 40 ps more than the
specification's 480 ps, so that hold repair keeps off what the top needs, and the far streams then met
setup at the top (b3). Sign-off reads the specification's budgets: run b3 had read the 520 ps too and
found the partition's stream paths 11.4 ps short, a budget that the specification does not ask for.
The same margin was given to the fabric inputs (20 ps), where the top's flow read -1.4 ps on
``axi*_bvalid``, and to the test inputs in ``func`` (50 ps), where sign-off's top timing found
``scan_in[15]`` 5.5 ps short. Two IOMMU response ports had lost the buffers that global placement had
put at them, which the flow now holds as port buffers.

Queue spacing
-------------

Sign-off's analysis repeated on b3 with the virus window's power (each partition at its own run's
134 mW) read 14.0 mV (VDD) and 13.7 mV (VSS) at the descriptor queue's macros against 13.3 mV. With the
same layout and power, the queue's macros 6 um apart in place of 2 um gave 0.9 and 0.7 mV less, and
10 um apart 1.4 and 0.4 mV less, so the flow sets them 6 um apart. A set of wide M6 straps over the
spine macros was tried on the same layout and gave 0.8 and 1.1 mV more, since its straps cut the core
grid's M6 pairs there.

What was not checked
--------------------

The analysis outside the command used the sign-off run's instance power of an earlier layout, mapped
by name; 8,632 entries of the earlier layout, 6.4 mW in all, found no cell of that name in the new one,
and the new layout's cells of other names went without power. Each grid change was judged on the
routed empty-3 layout with the new grid merged into its DEF, not on a layout placed and routed with it;
the release run gives the figures of the layout that was.
