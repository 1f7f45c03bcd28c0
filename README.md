# Dunnage-WDMA

Dunnage-WDMA is the four-channel write-back tensor DMA of one compute cluster in a shared-virtual-memory training accelerator. Each channel takes a 512-bit result stream from the compute array, walks a four-dimensional tile descriptor into 64-byte line addresses, translates them through a micro-TLB and a shared 256-entry translation cache, combines bytes per line in a 128-line buffer of SRAM macros, and writes the lines on its own AXI4 write port. A tile's commit flag is written after every byte of the tile has been acknowledged. The block is built in ASAP7 at 1.2 GHz, as a channel partition (`wdma_channel`, hardened once, placed four times) and a top (`wdma`) with 46 SRAM macros in all.

![Routed top level](doc/wdma_layout.png)

**Status: not signed off.** Both levels are built from an empty build folder to GDS at full size, routed with no router violation, and the sign-off command has run whole at both levels in both modes. The partition's run ends SIGNOFF PASS (27 checks). The top's run misses setup by 2.9 ps on two far-stream inputs, the static IR drop and two DRC rules, each listed in `signoff/pending` with its figure. RTL freeze is declared at commit 04b6956 (Dunnage-WDMA specification, section RTL freeze). The figures below come from the sources of commit 1b5eeba, built from empty on this machine, and the sign-off verdicts are excerpted in [runs/signoff_excerpts/](runs/signoff_excerpts); runs are named as in [runs/runs.rst](runs/runs.rst), and [runs/first_full_pass.rst](runs/first_full_pass.rst) records the faults that the sign-off runs found and how each was fixed.

| target | limit | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, extracted | WNS ≥ 0 | partition +28.7 ps at sign-off (+17.7 ps in the flow); top −2.9 ps on two far-stream inputs at sign-off (+7.2 ps in the flow); whole hierarchy timed flat +10.7 ps | sign-off runs of `empty-3`, `make flat` |
| hold at SS and FF, both modes | ≥ 0 | partition +1.9 ps at sign-off; top +12.0 ps at sign-off; flat +26.1 / +14.7 ps | sign-off runs, `make flat` |
| port budgets | streams 330 ps, fabric 375 ps, command and IOMMU 450 ps, ring 2 ns; tester 4 ns in shift | in the SDC from the mean clock arrival, judged by the sign-off command's constrained and slack checks | sign-off runs |
| die | about 1.4:1 at 63% partition utilization | 476.39 x 340.47 um, 1.40:1, 162,196 um2 | floorplan |
| partition utilization | 63% | 63.9% (63 ± 2 accepted) | floorplan check on `9_final` |
| SLVT share | ≤ 28% of cells | partition 15.4%, top 13.8% | floorplan check on `9_final` |
| channel between partitions | ≤ 12 um | 10.35 um | floorplan check |
| scan chains balanced | within 5% | 33 chains of 2,922 to 2,949 flops, 0.9%; every chain shifts in simulation | floorplan check, `make scanshift` |
| static IR drop at 1.25 × virus power, from the bumps | ≤ 21 mV per rail; at virus power 1.9% top, 0.5% partition | partition 3.82 / 3.61 mV (limit 4.38) met; top 33.4 / 32.1 mV (limit 16.6) missed, vectorless estimate; sign-off's own static analysis at the top 30.6 mV on VDD and 27.9 mV on VSS against 1.9% (13.3 mV) missed | `make ir`, sign-off run |
| line rate at a round trip of `TRACKER_DEPTH` − 1 | ≥ 99.5% | 100% | bench `workload` |
| router violations and sign-off DRC, LVS | 0 | 0 router violations at both levels; sign-off DRC and LVS: partition pass, top LVS passes, DRC leaves 3,711 M4.W.3 markers inside the partitions' register files (a limit of the command, see below) and 88 V1.S.3 markers in the spine | flow, sign-off runs |
| mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 19 of 20; partition 26 of 30 and 16 of 20 | sign-off runs |

Standard cells, fill and taps apart (floorplan check on `9_final`): 116,699 in each partition and 25,710 at the top, 492,506 in all; synthesis gives 86,227 for the partition and 13,095 for the top.

## What is closed and what is open

Closed: the specification (doc/) with the die outline, the protocol models (`make model`), the RTL at full size and its freeze, the testbench and reference model (every run passes at both levels), coverage, constraints for both levels and modes, synthesis, floorplan, power grid, scan, clock trees, routing and GDS at both levels from an empty build, the partition's views one corner a session, the hand-off views (`make handoff`), timing of the whole hierarchy flat at SS and FF, the four-state reset check on RTL and netlists, the scan shift through all 33 chains, the partition's static IR drop, the floorplan and scan targets, and equivalence of each level's routed netlist with the RTL.

Open, each in `signoff/pending` with its figure: setup on two far-stream inputs of the top at sign-off, where the extraction that sign-off reads lumps each M7 run's coupling at its far end and the partition's hold buffers on its stream inputs add to its setup at the pins; the top's static IR drop, by the project's check and by sign-off's; the top's DRC, where 88 V1.S.3 markers beside the translation cache are not yet traced and 3,711 M4.W.3 markers lie inside the partitions' register files, whose pins the command's deck leaves out at the top although the partition's own run includes them (a 'tool:' row, with no own check standing in yet); and the global route's congestion before detailed routing at both levels, which detailed routing clears. The review findings left open are listed in doc/design_review.rst.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design description, testbench, coverage, mutants) on both levels beside the layout, builds both levels from synthesis to GDS, then runs the sign-off command's early checks on each placed level, the project's floorplan and scan check, the flow's slack gate, equivalence of each level's last netlist with the RTL, and the four-state reset check. From an empty clone with an empty HOME, `.ci/run` passed in 19 minutes on this machine (commit 1b5eeba), beside a whole sign-off run, with the misses that `signoff/pending` lists.

Other targets: `make model` (the protocol models, outside CI), `make signoff` (every level rebuilt, the sign-off command's whole run and the project's own checks), `make handoff` (GDS, LEF, Liberty, netlists, parasitics and SDC under `build/handoff/`), `make flat`, `make ir`, `make xcheck`, `make scanshift`, `make size` (placed instances of each level by class against the estimates), `make picture`.

Required on the machine: the sign-off command `signoff`, which is the project's sign-off; OpenROAD and KLayout, with KLayout's Python module for the GDS merge; Python with matplotlib for `make ir`; Verilator; Debian's `rumur` for the models; and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which step each runs. `build/` may be a link to a folder elsewhere; every result is rebuilt from the repository.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (interface, channel, top, physical, power integrity, protocol models), verification plan, the project's own checks, design review, integration notes |
| `rtl/`, `models/` | RTL, one module per file; the project's SRAM simulation models |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi protocol models |
| `constraints/`, `flow/` | SDC by level and mode; layout stages and settings |
| `scripts/` | the project's own checks: floorplan and scan, IR drop, flat timing, reset X check, scan shift, flow gate, size breakdown, layout picture |
| `signoff/` | sign-off configurations, the locked limits, pending items |
| `runs/` | runs table and run records |
| `tools/` | the tool layer |
