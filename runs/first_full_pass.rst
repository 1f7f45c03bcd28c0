First full pass: sign-off of both levels
========================================

Both levels were built from an empty build folder on this machine and judged by the sign-off command
in every check. The partition was hardened first, its views written one corner a session, and the top
then built against them. Each fault below was found by a sign-off run, traced in its reports, and
fixed in the flow or the constraints before the next build.

Faults and fixes
----------------

The partition's first whole run failed slack in scan shift alone::

    fail output_setup/shift/SS: -0.32644 ns (at least 0), rst_n to axi_wvalid; 5 of 752 endpoints miss

In shift the resets were given the tester's input delay, so removal was judged against the tester's
clock, and the bound that replaced it covered the way from ``rst_n`` past the core synchronizer (in
test mode) to the fabric outputs, which left nothing of the output's budget. The bound now ends at the
registers, at both levels. The partition's hold margin also rose from 5 to 20 ps, since an earlier run
had found the stream inputs 4.5 ps short of hold at FF.

The top's first timing checks found its 32 partition scan outputs unconstrained in both modes. The
partition's views had been written with ``scan_en`` held at 0, so they had no arc to ``scan_out`` and
no chain through a partition was timed in shift. The views now leave ``scan_en`` free, as the layout
does, and in functional mode the top holds the partitions' ``scan_out`` pins at 0 by case analysis,
since each partition gates them with ``scan_en``. The static crossing entry for those pins then matched
nothing and was removed.

Electrical found every top port without a buffer. The top now places a held ``BUFx4`` at each port
that switches and has none. In SLVT those 4,031 buffers took the top's SLVT share to 27.98% against the
limit of 28%, so they are LVT.

The top's first whole run then failed four checks.

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause
     - fix
   * - slack
     - setup −14.9 ps at SS on ``stream3_data[335]``, 7 far-stream endpoints, −38.6 ps in all
     - the extraction that sign-off reads puts the runs' coupling (about 40 fF, to the neighbouring runs)
       at the far end of the 2.1 kOhm M7 run, so the edge at the partition's pin is 253 ps, against
       148 ps in the flow's own extraction, and the partition's setup at its pin rises with it
     - the far streams' port buffers in SLVT (``BUFx12f``): 15 ps on the worst path when timed on
       sign-off's parasitics
   * - electrical
     - 8 pins over the 320 ps slew limit, 464 ps at worst
     - four ``HB1xp67`` delay cells, which hold repair had made of slew buffers, each driving an 82 um
       net in the spine; the flow's timer gave 42 ps at the far end, where the cell's table gives
       over 400 ps at that load
     - ``HB1xp67`` left out at the top
   * - lvs
     - a short of VDD, VSS and two signals on M4 at (238.63, 255.12) um
     - the GDS merge read the partition's layout over the top's, and the partition's via cell
       ``VIA45_1_2_58_58`` (M4 enclosure 96 nm tall) replaced the top's of the same name (24 nm tall)
     - the merge renames a block's via cells before it reads the block
   * - crossings
     - the static entry for the partitions' ``scan_out`` matched nothing
     - the case analysis above
     - entry removed

A spacing rule of three times the least spacing on the far streams' M7 runs was tried first against the
slack finding. The router then took the runs round one another: setup at global route fell to −244 ps
and at the end to −96.6 ps on the far streams, so the rule was dropped.

With the SLVT buffers, ``HB1xp67`` left out and the merge mended, the top's timing checks passed setup
(+2.5 ps) and found hold at FF 3.4 ps short on ``axi2_awready`` into ``u_channel2``, where the flow had
seen +8.3 ps. The top's hold margin rose from 5 to 15 ps; that path has over 30 ps of setup at SS on
sign-off's parasitics. That build passed hold, but ``HB2xp67`` now broke the slew limit by 4 ps on a
66 um net, so every hold buffer (``HB*``) is left out at the top. In the build that followed, electrical,
LVS and hold passed, and setup missed by 2.9 ps on ``stream2_data[208]`` and one input of ``u_channel3``.

The far streams' margin is small because of the partition as well. Inside it each stream input passes
two hold buffers (135 ps at SS) before its register, since its specified minimum input delay is 0 and its
hold margin is 20 ps, and that delay enters the partition's setup at its pins. Hold repair with a
smaller margin on the stream inputs alone is the next step.

Results
-------

.. list-table:: Flow figures of the final databases (SS setup, hold at SS / FF, in ps)
   :header-rows: 1

   * - level
     - setup
     - hold
     - router violations
     - global route
   * - ``wdma_channel``
     - +17.7
     - +29.0 / +11.5
     - 0
     - 1,124 edges over the 25% reserve by 1,328 tracks, all with free tracks
   * - ``wdma``
     - +7.2
     - +35.1 / +15.1
     - 0
     - 27 edges over by 27 tracks, all with free tracks

Not checked here: the top's IR drop is judged by the sign-off run and stays open (signoff/pending).

Sign-off of the final databases
-------------------------------

.. list-table:: Whole runs of the sign-off command on the empty-3 databases
   :header-rows: 1

   * - level
     - verdict
     - open or failed
   * - ``wdma_channel``
     - PASS, 27 checks passed (an earlier run on the same database had failed only the mutants' item
       that asked for the stale pending row to go)
     - none
   * - ``wdma``
     - FAIL: 25 passed
     - slack (setup −2.9 ps at SS, two far streams), ir (30.6 mV VDD, 27.9 mV VSS against 1.9%), drc
       (M4.W.3 and V1.S.3), levels (the partition's report then said FAIL; a run of levels alone
       after the partition's PASS passed)

The top's remaining DRC markers are of two kinds. All 3,711 M4.W.3 markers lie inside the partitions'
register files, each the 96 nm M4 enclosure of the partition's macro-grid vias. The partition's own
run takes the register files as their LEF pins and passes; the top's deck does so only for its own
black boxes, not for those nested in the partition's layout. The 88 V1.S.3 markers stand in the spine
beside the translation cache, were there in the top's first whole run as well, and are not yet traced.
With the SLVT far-stream buffers the top's worst VDD drop moved to them, in the north strip.

``runs/signoff_excerpts/`` holds the verdict lines of both whole runs as the sign-off command printed
them (``signoff run signoff/NAME.toml --record``), filtered to the check, fail, note, figures and
verdict lines, with the build folder's path shortened to ``build/``. ``runs/signoff.csv`` holds the
figures that those runs recorded.
