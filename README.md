# Dunnage-WDMA

Dunnage-WDMA is the four-channel write-back tensor DMA of one compute cluster in a shared-virtual-memory training accelerator. Each channel takes a 512-bit result stream from the compute array, walks a four-dimensional tile descriptor into 64-byte line addresses, translates them through a micro-TLB and a shared 256-entry translation cache, combines bytes per line in a 128-line buffer of SRAM macros, and writes the lines on its own AXI4 write port. A tile's commit flag is written after every byte of the tile has been acknowledged. The block is built in ASAP7 at 1.2 GHz, as a channel partition (`wdma_channel`, hardened once, placed four times) and a top (`wdma`) with 46 SRAM macros in all.

![Floorplan of the routed top: partitions, spine macros, keep-out and bumps](doc/wdma_layout.png)

**Status: release 1.4 sources: laid out with no router violation at either level, but not signed off: the top's sign-off fails `electrical` on three stream input pins of `u_channel3` (0.3147 ns of slew against the partition view's 0.3064 ns), and the partition's constraint audits had not finished when this was written.** Release 1.4 repairs two faults of the RTL: an IOMMU response is taken only as the answer of a request accepted in an earlier cycle, and a flag whose commit write is in flight is not translated again after a flush, so a late result can no longer land in a tile slot that the next tile has taken. The bench's `shared` and `flush` runs each end with a part that failed on the release 1.3 RTL. The scan shift now runs on the delivered netlists, and the core reset's paths through the synchronizers' clear to the handshake outputs are bounded and timed by the layout and by `make reset-outputs`. The partition's outline is frozen at release 1.3's, the strips before the register files' pins are kept half free in placement, and the top's global route keeps a smaller reserve on M5 and M6. The figures below come from `make signoff JOBS=12 SIGNOFF_ARGS=--record` from an empty build folder on commit c1630a7 (run `release-1.4` in [runs/runs.rst](runs/runs.rst), recorded in [runs/release_1.4.rst](runs/release_1.4.rst)): the layouts and the partition's sign-off ran in it, the top's sign-off and the own checks were run on the same databases beside it, and `make flat` again on 4c056c5, whose only change is the top's shift constraints. At the partition every check of the sign-off command that had finished passed, while its four constraint audits were still running after more than two hours. Every own check passed. The sign-off excerpts in [runs/signoff_excerpts/](runs/signoff_excerpts) and `runs/signoff.csv` are still release 1.3's, since the release 1.4 run had not ended; release 1.2 (tag `v1.2`, [doc/release_1.2.rst](doc/release_1.2.rst)) is the last tagged release, and release 1.3 was not tagged.

| target | limit | measured | check |
|---|---|---|---|
| setup at SS (0.63 V, 100 C), 5% OCV, extracted, both modes | ≥ 0 | partition +23.0 ps, top +20.1 ps, flat +10.0 ps | sign-off `slack`; `make flat` |
| hold at SS and FF, both modes | ≥ 0 | partition +7.2 ps, top +6.8 ps, flat +4.8 ps | sign-off `slack`; `make flat` |
| port budgets: streams 330 ps, fabric 375 ps, command and IOMMU 450 ps, ring 2 ns | met | met in both levels' `slack`; the `constrained` audits not finished | sign-off `constrained`, `slack` |
| core reset to the handshake outputs, within one core period less the output budget | met | partition +53.4 ps, top +128.8 ps | `make reset-outputs` |
| SLVT share | ≤ 28% of cells | partition 15.5%, top 15.7% | `make checks` |
| partition utilization | 63% | 61.7% | sign-off `placement`, `make checks` |
| channels between partitions | ≤ 12 um | 10.35 um | `make checks` |
| outline | partition ≤ 31,540 um², top ≤ 162,200 um² | 30,865 um², 159,328 um² (467.96 x 340.47 um, 1.37:1) | sign-off `size` |
| scan chains balanced | within 5% | 33 chains of 2,923 to 2,949 flops (0.9%); every chain of the delivered netlists shifts | `make checks`, `make scanshift` |
| static IR drop, 1.25 x virus, from the bumps, per rail | ≤ 21 mV in total | 15.83 mV (VDD), 15.29 mV (VSS); partition 2.39 / 2.73 against its 4.38; top 15.83 / 15.29 against its 16.62 | `make ir` |
| static IR drop at the virus, sign-off | top 1.9%, partition 0.5% | top 0.98% (6.84 mV), partition 0.31% (2.15 mV) | sign-off `ir` |
| line rate at a round trip of `TRACKER_DEPTH` − 1 | ≥ 99.5% | 100% | sign-off `bench` (workload) |
| DRC and LVS | clean | partition DRC and LVS clean; top LVS clean, its DRC not finished | sign-off `drc`, `lvs` |
| mutants killed | 85% of 30, 70% of 20 in control | partition: the bars met, 3 survivors (16, 20, 99); top: not finished | sign-off `mutants` |
| coverage | the command's bars | the bars met at both levels | sign-off `coverage` |

The memories' timing and power views are typical only, so every figure that rests on them is an estimate. Placed instances, fill apart, are 103,962 in each partition and 37,311 at the top, 453,159 in all against the estimate of about 315,000 (1.44 times), from `make size`. Power at the virus window is 109.5 mW a partition and about 490 mW for the block (the top's own 51.9 mW and four partitions, each the sum of its power report's instances) for the block.

## What is signed off and what is open

Nothing of release 1.4 is signed off yet. Passed by the sign-off command on the release 1.4 databases: at the partition lock, size, structure, design, placement, crossings, bench, grid, coverage, equivalence, LVS, RTL, macros, electrical, parasitics, slack (both modes, every corner), corners, DRC, gate simulation, routing, mutants, power and IR; at the top lock, size, structure, design, crossings, equivalence, RTL, bench, placement, grid, parasitics, slack, corners, coverage, gate simulation, macros, power, LVS, IR and routing. Passed besides on the same databases: the floorplan and scan check, the flow gate, the feed point comparison, the hierarchy timed flat at both corners in both modes, the own IR check at 1.25 times the virus power (total and each level's share) and its self-test, the four-state reset check, the scan shift through all 33 chains of the delivered netlists, and the reset check of the handshake outputs.

Open: the top's `electrical` check fails on three stream input pins of `u_channel3` at the end of the far streams' repeater chains (0.3147 ns of slew against the partition view's 0.3064 ns, listed in `signoff/pending`); a scripted ECO on those repeaters is the next work. Not finished when this was written: the partition's four constraint audits (`constrained`, `exceptions`, `clocks`, `sdc`), and the top's DRC, mutants, audits, `levels` and `record`; one whole `make signoff` that exits 0 on the final sources is still to be run. The three surviving mutants of the partition (a constant bit in the micro-TLB's flag state write, and the tracker's drain pick with `slot_open` stuck at 1 and a slot index bit stuck at 0) have no better test yet. The power at the virus window stays above release 1.2's ([runs/closure_1.3.rst](runs/closure_1.3.rst)). Also in `signoff/pending`: the flow's own gate, global-route overflow at both levels, which detailed routing clears with no violation, and the partition's flow setup on the stream inputs, against the 40 ps that the layout holds back from their budget.

The IR margin at 21 mV holds only for memories that draw the specification's 2.5 mW (the integration notes, section Known limits and open items). The sign-off command takes each memory at its Liberty power (6.6 to 6.9 mW a register file, 3.35 mW a spine macro), above the specification's 2.5 mW, which `make ir` keeps. How the two IR models differ, part by part, is in [runs/ir/compare/](runs/ir/compare). Findings of the design review and of the implementation, with the test or run for each, are in [doc/design_review.rst](doc/design_review.rst); the chip team's view of the block, with its limits, is in [doc/integration.rst](doc/integration.rst).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design description, testbench, coverage, mutants) on both levels beside the layout, builds both levels from synthesis to GDS, then runs the sign-off command's early checks on each placed level, the project's floorplan and scan check, the flow's gate, equivalence of each level's last netlist with the RTL, and the four-state reset check. `.ci/run` installs what it needs and calls it; from a fresh clone with an empty HOME it passed in 29 minutes on this machine at commit 0a143bc (release 1.2 sources), with other runs sharing the machine. On the release 1.4 sources it has not been run whole here: the layouts that it builds and its flow gate passed in the sign-off run below, while its early checks and its equivalence step were not run.

`make signoff` rebuilds every level from an empty build folder to GDS and runs the sign-off command on the partition, then on the top, then the project's own checks (`checks`, `flat`, `ir`, `ir-selftest`, `xcheck`, `scanshift` on the delivered netlists, `reset-outputs`). About 131 to 169 minutes at `JOBS=10` to 12, most of it in the partition's two single-threaded constraint audits ([runs/timing/audit_time.rst](runs/timing/audit_time.rst)). Other targets: `make reset-outputs` (the core reset through the synchronizers' clear to the handshake outputs), `make scan-links` and `make hold-compare` (what the scan links and the hold margins rest on), `make handoff` (GDS, LEF, Liberty per corner, netlists, SPEF and resolved SDC per mode of both levels under `build/handoff/`, then `handoff-check`), `make timing-reports` and `make timing-excerpts` (reports of both levels and of the flat hierarchy, excerpts in [runs/timing/](runs/timing)), `make ir-record` (IR maps and worst windows), `make size`, `make picture`, and `make model` (the protocol models, outside CI).

Required on the machine: the sign-off command `signoff` (version 1.6d here), which is the project's sign-off; OpenROAD and KLayout, with KLayout's Python module for the GDS merge; Python with matplotlib for `make ir-record` and `make picture`; Verilator; Debian's `rumur` for the models; and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which step each runs. `build/` may be a link to a folder elsewhere; every result is rebuilt from the repository.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (interface, channel, top, physical, power integrity, protocol models), verification plan, the project's own checks, design review, integration notes, release note |
| `rtl/`, `models/` | RTL, one module per file; the project's SRAM simulation models |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi protocol models |
| `constraints/`, `flow/` | SDC by level and mode; layout stages and settings |
| `scripts/` | the project's own checks: floorplan and scan, IR drop, flat timing, reset X check, scan shift, flow gate, hand-off views, size breakdown, floorplan picture |
| `signoff/` | sign-off configurations, the locked limits, pending items |
| `runs/` | runs table and run records, IR record, timing excerpts, sign-off excerpts |
| `tools/` | the tool layer |
