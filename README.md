# Dunnage-WDMA

Dunnage-WDMA is the four-channel write-back tensor DMA of one compute cluster in a shared-virtual-memory training accelerator. Each channel takes a 512-bit result stream from the compute array, walks a four-dimensional tile descriptor into 64-byte line addresses, translates them through a micro-TLB and a shared 256-entry translation cache, combines bytes per line in a 128-line buffer of SRAM macros, and writes the lines on its own AXI4 write port. A tile's commit flag is written after every byte of the tile has been acknowledged. The block is built in ASAP7 at 1.2 GHz, as a channel partition (`wdma_channel`, hardened once, placed four times) and a top (`wdma`) with 46 SRAM macros in all.

![Floorplan of the routed top: partitions, spine macros, keep-out and bumps](doc/wdma_layout.png)

**Status: release 1.5 is signed off (tag `v1.5`, commit 8d06d77): one `make signoff` gave SIGNOFF PASS at both levels, every own check passed and the run exited 0.** On the databases of one `make signoff JOBS=11 SIGNOFF_ARGS=--record` from an empty build folder on commit 8d06d77 (run `release-1.5` in [runs/runs.rst](runs/runs.rst), recorded in [runs/release_1.5.rst](runs/release_1.5.rst)), the partition gave SIGNOFF PASS (28 checks), the top gave SIGNOFF PASS (29 checks), and every own check passed. The top's sign-off was also run by hand on the same databases beside the partition's, to see it early; that run passed 28 checks and failed `levels`, which ran before the partition's run had ended, and `record`, which it did not write. Release 1.5 repairs two faults of the micro-TLB's miss engine that could hold a tile's commit past the interface's 12-cycle bound while its flag's page and its last line were translated (design review IM-21 and IM-22): pending commit flags now take the engine ahead of lookahead misses and buffer lines, the oldest tile's first. The last two phases of the bench's `deep` run fail on release 1.4 and pass now. In the partition's layout, hold repair may take setup slack, since padding a stream register's way from its pin took the setup slack of the other register that the same pin buffer feeds.

Since release 1.5 only the bench and the documents have changed: the `faults` run now also requires a channel stopped with four open tiles to take no fifth descriptor, so that the command link has taken exactly 36 of its descriptors (commit e5d30cf). The RTL, constraints and flow are those of 8d06d77, so the layout and every sign-off figure below are release 1.5's. On e5d30cf, `.ci/run` from a fresh clone passed, with the sign-off command's function checks (design, bench, coverage, mutants) at both levels on the new bench (run `ci-e5d30cf`); the whole sign-off has not been run again on it.

| target | limit | measured | check |
|---|---|---|---|
| setup at SS (0.63 V, 100 C), 5% OCV, extracted, both modes | ≥ 0 | partition +11.1 ps, top +5.4 ps, flat +3.7 ps | sign-off `slack`; `make flat` |
| hold at SS and FF, both modes | ≥ 0 | partition +7.5 ps, top +7.9 ps, flat +6.6 ps | sign-off `slack`; `make flat` |
| port budgets: streams 330 ps, fabric 375 ps, command and IOMMU 450 ps, ring 2 ns | met | met at both levels | sign-off `constrained`, `slack` |
| core reset to the handshake outputs, within one core period less the output budget | met | partition +27.5 ps, top +121.0 ps | `make reset-outputs` |
| SLVT share | ≤ 28% of cells | partition 15.5%, top 16.1% | `make checks` |
| partition utilization | 63% | 61.7% | sign-off `placement`, `make checks` |
| channels between partitions | ≤ 12 um | 10.35 um | `make checks` |
| outline | partition ≤ 31,540 um², top ≤ 162,200 um² | 30,865 um², 159,328 um² (467.96 x 340.47 um, 1.37:1) | sign-off `size` |
| scan chains balanced | within 5% | 33 chains of 2,923 to 2,949 flops (0.9%); every chain of the delivered netlists shifts | `make checks`, `make scanshift` |
| static IR drop, 1.25 x virus, from the bumps, per rail | ≤ 21 mV in total | 15.26 mV (VDD), 15.06 mV (VSS); partition 3.22 / 2.47 against its 4.38; top 15.26 / 15.06 against its 16.62 | `make ir` |
| static IR drop at the virus, sign-off | top 1.9%, partition 0.5% | top 0.98% (6.86 mV), partition 0.31% (2.17 mV) | sign-off `ir` |
| line rate at a round trip of `TRACKER_DEPTH` − 1 | ≥ 99.5% | 100% | sign-off `bench` (workload) |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| mutants killed | 85% of 30, 70% of 20 in control | the bars met at both levels; partition survivors 16, 20 and 100, each equivalent at the ports; top survivors 12, 28 and 92 equivalent, 94 not, and told apart by no run (verification plan) | sign-off `mutants` |
| coverage | the command's bars | the bars met at both levels | sign-off `coverage` |

The memories' timing and power views are typical only, so every figure that rests on them is an estimate. Placed instances, fill apart, are 104,959 in each partition and 36,020 at the top, 455,856 in all against the estimate of about 315,000 (1.45 times), from `make size`. Power at the virus window is 110.5 mW a partition and 51.8 mW for the top's own cells, 493.7 mW for the block (the sign-off command's power reports).

## What is signed off and what is open

Signed off: release 1.5 at both levels, by every check of the sign-off command at `wdma_channel` and `wdma` and by the project's own checks on the same databases: the floorplan and scan check, the flow gate, the feed point comparison, the hierarchy timed flat at both corners in both modes, the own IR check at 1.25 times the virus power (total and each level's share) and its self-test, the four-state reset check, the scan shift through all 33 chains of the delivered netlists, and the reset check of the handshake outputs. `signoff run --release` was not run. `runs/signoff.csv` and the sign-off excerpts hold this run's figures.

Open: the partition's flow setup on the stream inputs reads -16.9 ps against the 40 ps that the layout holds back from their budget (sign-off reads the specified budget and +11.1 ps), and global route leaves congested cells over its reserve at both levels, which detailed routing clears with no violation; these are the only rows of `signoff/pending`, all of the flow's own gate. Setup margins fell from release 1.4 (partition +23.0, top +19.4, flat +10.0 ps), since hold repair now takes slack from the stream inputs. One top-level mutant survives that is not equivalent: a deferred lookup's result applied to a lookahead slot that was popped and written again during the lookup, which moves only the time of one page lookup until the resume (verification plan, section Mutation). The power at the virus window stays above release 1.2's ([runs/closure_1.3.rst](runs/closure_1.3.rst)). The bench's twelve runs take about 58 s together, above the sign-off command's guide of 40 s.

The IR margin at 21 mV holds only for memories that draw the specification's 2.5 mW (the integration notes, section Known limits and open items). The sign-off command takes each memory at its Liberty power (6.6 to 6.9 mW a register file, 3.35 mW a spine macro), above the specification's 2.5 mW, which `make ir` keeps. How the two IR models differ, part by part, is in [runs/ir/compare/](runs/ir/compare). Findings of the design review and of the implementation, with the test or run for each, are in [doc/design_review.rst](doc/design_review.rst); the chip team's view of the block, with its limits, is in [doc/integration.rst](doc/integration.rst).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design description, testbench, coverage, mutants) on both levels beside the layout, builds both levels from synthesis to GDS, then runs the sign-off command's early checks on each placed level, the project's floorplan and scan check, the flow's gate, equivalence of each level's last netlist with the RTL, and the four-state reset check. `.ci/run` installs what it needs and calls it; from a fresh clone with an empty HOME it passed in 22 minutes at commit e5d30cf (run `ci-e5d30cf`), and in 35 minutes in the landing's CI at commit 8073e48.

`make signoff` rebuilds every level from an empty build folder to GDS and runs the sign-off command on the partition, then on the top, with the project's own checks beside them (`checks`, `flat`, `ir`, `ir-selftest`, `xcheck`, `scanshift` on the delivered netlists, `reset-outputs`, output in `build/own_checks.log`). The partition's sign-off alone took 192 minutes at `JOBS=11` for release 1.5, most of it in the partition's two single-threaded constraint audits ([runs/timing/audit_time.rst](runs/timing/audit_time.rst)). Other targets: `make reset-outputs` (the core reset through the synchronizers' clear to the handshake outputs), `make scan-links` and `make hold-compare` (what the scan links and the hold margins rest on), `make handoff` (GDS, LEF, Liberty per corner, netlists, SPEF and resolved SDC per mode of both levels under `build/handoff/`, then `handoff-check`), `make timing-reports` and `make timing-excerpts` (reports of both levels and of the flat hierarchy, excerpts in [runs/timing/](runs/timing)), `make ir-record` (IR maps and worst windows), `make size`, `make picture`, and `make model` (the protocol models, outside CI).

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
