# Dunnage-WDMA

Dunnage-WDMA is the four-channel write-back tensor DMA of one compute cluster in a shared-virtual-memory training accelerator. Each channel takes a 512-bit result stream from the compute array, walks a four-dimensional tile descriptor into 64-byte line addresses, translates them through a micro-TLB and a shared 256-entry translation cache, combines bytes per line in a 128-line buffer of SRAM macros, and writes the lines on its own AXI4 write port. A tile's commit flag is written after every byte of the tile has been acknowledged. The block is built in ASAP7 at 1.2 GHz, as a channel partition (`wdma_channel`, hardened once, placed four times) and a top (`wdma`) with 46 SRAM macros in all.

![Floorplan of the routed top: partitions, spine macros, keep-out and bumps](doc/wdma_layout.png)

**Status: release 1.0, not signed off.** The partition `wdma_channel` is signed off: the sign-off command gives SIGNOFF PASS. The top `wdma` is not: its sign-off run ends SIGNOFF OPEN (27 checks pass, `ir` and `drc` open), with the static IR drop at 1.93% on VDD and 1.91% on VSS against 1.9% and 3,600 M4.W.3 markers of the DRC deck, both 'tool:' rows. The project's own checks pass except the hierarchy timed flat (`make flat`), which misses on two top output ports in functional mode and six shift crossings at FF. Every miss stands in `signoff/pending` with its figure and cause. The figures below come from one run of `make signoff JOBS=12 SIGNOFF_ARGS=--record` from an empty build folder on commit d6834b0 (run `release-1.0` in [runs/runs.rst](runs/runs.rst)), recorded in [runs/release_1.0.rst](runs/release_1.0.rst) with the sign-off excerpts in [runs/signoff_excerpts/](runs/signoff_excerpts). `signoff run signoff/NAME.toml --release` on the same databases then gave SIGNOFF PASS at the partition and SIGNOFF FAIL at the top, on the same two checks, since the release bars allow nothing open. The release note is [doc/release_1.0.rst](doc/release_1.0.rst).

| target | limit | measured | check |
|---|---|---|---|
| setup at SS (0.63 V, 100 C), 5% OCV, extracted, both modes | ≥ 0 | partition +14.9 ps, top +18.1 ps; flat −37.6 ps on two top output ports (func) | sign-off `slack`; `make flat` |
| hold at SS and FF, both modes | ≥ 0 | partition +18.5 ps, top +9.0 ps; flat −2.1 ps on six `ring_clk` to `clk` crossings (shift, FF) | sign-off `slack`; `make flat` |
| port budgets: streams 330 ps, fabric 375 ps, command and IOMMU 450 ps, ring 2 ns | met | met at both levels | sign-off `constrained`, `slack` |
| SLVT share | ≤ 28% of cells | partition 15.5%, top 11.3% | `make checks` |
| partition utilization | 63% | 64.4% | sign-off `placement`, `make checks` |
| channels between partitions | ≤ 12 um | 10.35 um | `make checks` |
| outline | partition ≤ 31,540 um², top ≤ 162,200 um² | 31,537 um², 162,196 um² (476.39 x 340.47 um, 1.40:1) | sign-off `size` |
| scan chains balanced | within 5% | 33 chains of 2,922 to 2,949 flops (0.9%); every chain shifts | `make checks`, `make scanshift` |
| static IR drop, 1.25 x virus, from the bumps, per rail | ≤ 21 mV in total | 16.02 mV (VDD), 15.20 mV (VSS); top 16.02 / 14.69 against its 16.62, partition 3.54 / 3.07 against its 4.38 | `make ir` |
| static IR drop at the virus, sign-off | top 1.9%, partition 0.5% | partition 0.42% (2.93 mV); top 1.93% (13.5 mV) on VDD and 1.91% (13.3 mV) on VSS, missed | sign-off `ir` |
| line rate at a round trip of `TRACKER_DEPTH` − 1 | ≥ 99.5% | 100% | sign-off `bench` (workload) |
| DRC and LVS | clean | partition clean; top LVS clean, DRC 3,600 M4.W.3 markers in the deck's 336 windows, every one on a register file's supply stripe inside a partition (`make drc-nested`) | sign-off `drc`, `lvs`; `make drc-nested` |
| mutants killed | 85% of 30, 70% of 20 in control | partition 28 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | sign-off `mutants` |
| coverage | the command's bars | partition 99.60% of lines and 99.13% of branches; top 99.59% and 98.73% | sign-off `coverage` |

The memories' timing and power views are typical only, so every figure that rests on them is an estimate. Placed instances, fill apart, are 124,901 in each partition and 41,363 at the top, 540,967 in all against the estimate of about 315,000 ([runs/size_breakdown.rst](runs/size_breakdown.rst), `make size`).

## What is signed off and what is open

Signed off: the partition `wdma_channel`, by the sign-off command, with its own IR share, DRC, LVS, equivalence, crossings, mutants and coverage.

Done at the top and for the hierarchy: layout to GDS with no router violation, timing of the top alone in both modes at every corner (sign-off `slack` passes), equivalence, LVS, the own IR check of the total drop at 1.25 times the virus power, the floorplan and scan targets, the scan shift through all 33 chains, the four-state reset check and the hand-off views (`make handoff`, checked by `make handoff-check`).

Open, each in `signoff/pending` with its figure and cause:

- Static IR drop at the top by the sign-off command: 1.93% (13.5 mV) on VDD and 1.91% (13.3 mV) on VSS against 1.9%, at the descriptor queue's macros at the spine's south end. Three recorded grid and placement changes brought it down from 4.38% ([runs/closure.rst](runs/closure.rst), [runs/ir/](runs/ir)). The command takes each memory at its Liberty power plus the 2.5 mW that the locked limits give under `[power] macro_mw`, which it adds: 5.85 mW for a descriptor-queue macro and 9.1 to 9.4 mW for a register file, where the specification takes each SRAM at 2.5 mW for IR analysis, and no setting of the command takes a memory at a total of its own. The pending row is therefore a 'tool:' row, and the project's check `make ir`, at 2.5 mW a memory, stands in: the top 16.02 mV against its 16.62 mV at 1.25 times the virus. With every memory at 9.2 mW that check reads 33.6 mV on VDD in total against 21 mV ([runs/ir/sram_signoff/](runs/ir/sram_signoff)), so the block's IR margin rests on memories that draw what the specification states.
- M4.W.3 at the top (a 'tool:' row, tried again with sign-off 1.6d, which still reports it): 3,600 markers in the windows that the deck ran, each the M4 enclosure of a via over a register file's supply stripe inside a partition. The top's deck takes the partition's nested register files without their LEF pins, where the partition's own run takes them and passes. `make drc-nested` stands in and passes: every marker lies on a register file's LEF supply pin shape, and `make drc-nested-selftest` shows it failing on a marker in the spine.
- The hierarchy timed flat (`make flat`, row `flat_timing`): −37.6 ps at SS on `cmd_ready` and `iommu_req_asid[3]`, whose budgets the flat run counts from a register chosen over the whole die, while the top's own timing meets them; and −2.1 ps of hold at FF in shift on six `ring_clk` to `clk` crossings inside the partitions, where the top's trees bring the two clocks about 35 ps apart ([runs/timing/timing.rst](runs/timing/timing.rst), design review IM-6).
- The flow's own gate: global routing leaves edges over its 25% reserve at both levels, which detailed routing clears, and the partition's layout slack reads −18.5 ps against the layout's tighter internal budgets.

Findings of the design review and of the implementation, with the test or run for each, are in [doc/design_review.rst](doc/design_review.rst); the chip team's view of the block, with its limits, is in [doc/integration.rst](doc/integration.rst).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design description, testbench, coverage, mutants) on both levels beside the layout, builds both levels from synthesis to GDS, then runs the sign-off command's early checks on each placed level, the project's floorplan and scan check, the flow's gate, equivalence of each level's last netlist with the RTL, and the four-state reset check. `.ci/run` installs what it needs and calls it; from a fresh clone with an empty HOME it passed in 20 minutes on this machine at the release tag `v1.0` (commit d56cd6b), and in 19 minutes at commit d6834b0, whose sources the release run measured.

`make signoff` rebuilds every level from an empty build folder to GDS and runs the sign-off command on the partition, then on the top, then the project's own checks (`checks`, `flat`, `ir`, `ir-selftest`, `xcheck`, `scanshift`, `drc-nested`, `drc-nested-selftest`). About 134 minutes at `JOBS=12`. Other targets: `make handoff` (GDS, LEF, Liberty per corner, netlists, SPEF and resolved SDC per mode of both levels under `build/handoff/`, then `handoff-check`), `make timing-reports` and `make timing-excerpts` (reports of both levels and of the flat hierarchy, excerpts in [runs/timing/](runs/timing)), `make ir-record` (IR maps and worst windows), `make size`, `make picture`, and `make model` (the protocol models, outside CI).

Required on the machine: the sign-off command `signoff` (version 1.6d here), which is the project's sign-off; OpenROAD and KLayout, with KLayout's Python module for the GDS merge; Python with matplotlib for `make ir-record` and `make picture`; Verilator; Debian's `rumur` for the models; and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which step each runs. `build/` may be a link to a folder elsewhere; every result is rebuilt from the repository.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (interface, channel, top, physical, power integrity, protocol models), verification plan, the project's own checks, design review, integration notes, release note |
| `rtl/`, `models/` | RTL, one module per file; the project's SRAM simulation models |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi protocol models |
| `constraints/`, `flow/` | SDC by level and mode; layout stages and settings |
| `scripts/` | the project's own checks: floorplan and scan, IR drop, flat timing, reset X check, scan shift, flow gate, nested DRC markers, hand-off views, size breakdown, floorplan picture |
| `signoff/` | sign-off configurations, the locked limits, pending items |
| `runs/` | runs table and run records, IR record, timing excerpts, sign-off excerpts |
| `tools/` | the tool layer |
