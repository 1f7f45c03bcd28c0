# Dunnage-WDMA

Dunnage-WDMA is the four-channel write-back tensor DMA of one compute cluster in a shared-virtual-memory training accelerator. Each channel takes a 512-bit result stream from the compute array, walks a four-dimensional tile descriptor into 64-byte line addresses, translates them through a micro-TLB and a shared 256-entry translation cache, combines bytes per line in a 128-line buffer of SRAM macros, and writes the lines on its own AXI4 write port. A tile's commit flag is written after every byte of the tile has been acknowledged. The block is built in ASAP7 at 1.2 GHz, as a channel partition (`wdma_channel`, hardened once, placed four times) and a top (`wdma`) with 46 SRAM macros in all.

![Routed top level](doc/wdma_layout.png)

**Status: not signed off.** Both levels have been synthesized, placed, clock-tree built, routed with no router violation and streamed to GDS at full size (runs `final` and `top-route-6`). The repository does not yet reproduce that result from an empty build: the partition then routes with 19 to 47 router violations, and against its new views the top's global route stops on the far streams, so CI judges the top at the last stage it reaches. The sign-off command has run on the sources of both levels and on the partition's layout for logic and timing; its whole run at both levels, and the decks, are the next work. The layout figures below come from runs `final` (partition) and `top-route-6` (top), made from the sources of commit 318877a, before the reset constraints changed; the other figures are from this commit's sources. Runs are named as in [runs/runs.rst](runs/runs.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, extracted | WNS ≥ 0 | partition +5.0 ps; top −3.0 ps (one far-stream endpoint); flat hierarchy −627.8 ps (ring reset path) and −30.1 ps (fabric outputs) | flow `final`, `top-route-6`, `make flat` |
| hold at SS and FF | ≥ 0 | partition +22.3 / +7.7 ps; top +25.2 / +8.6 ps; flat −6.5 / −6.3 ps (command link); sign-off's shift mode −167 ps at the ring synchronizers | flow `final`, `make flat`, sign-off timing of the partition |
| port budgets | streams 330 ps, fabric 375 ps, command and IOMMU 450 ps, ring 2 ns | in the SDC from the mean clock arrival; the sign-off command's early check passes at both levels | early runs |
| SLVT share | ≤ 28% of cells | partition 11.8%, top 13.5% | floorplan check on `9_final` |
| partition utilization | 63% | 62.3% (63 ± 2 accepted) | floorplan check on `9_final` |
| channel between partitions | ≤ 12 um | 10.09 um | floorplan check |
| static IR drop at 1.25 × virus power, from the bumps | ≤ 21 mV per rail; at virus power 1.9% top, 0.5% partition | partition 3.42 / 3.51 mV (limit 4.38) met; top 32.4 / 37.2 mV (limit 16.6) missed, vectorless estimate | [runs/pdn_rework.rst](runs/pdn_rework.rst) |
| scan chains balanced | within 5% | 33 chains of 2,922 to 2,949 flops, 0.9% | floorplan check |
| line rate at a round trip of `TRACKER_DEPTH` − 1 | ≥ 99.5% | 100% | bench `workload` |
| router violations | 0 | 0 at both levels in runs `final` and `top-route-6`; 19 to 47 in the partition from an empty build | flow `final`, `runs/reset_constraints.rst` |
| mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 19 of 20; partition 19 of 30, 16 of 20 | sign-off mutants |

Placed instances: 97,632 in each partition and 28,325 at the top, 418,853 in all (the estimate of 315,000 counted synthesized cells; synthesis gives 77,992 for the partition).

## What is closed and what is open

Closed: the specification (doc/), the protocol models (`make model`), the RTL at full size, the testbench and reference model (every run passes), constraints for both levels and modes, synthesis, floorplan, power grid, scan, clock trees, routing and GDS at both levels, the partition's static IR drop, floorplan and scan targets, and equivalence of each level's routed netlist with the RTL.

Open, each in `signoff/pending` with its figure: a routed top from an empty build (global route stops on the far streams) and the partition's router violations from an empty build, the top's IR drop (the bump pitch sets the floor), the top's setup on the far streams and flat timing across the hierarchy, the global route's congestion before detailed routing, the partition's mutants, and the sign-off command's whole runs at both levels, where crossings (the synthesized reset bypass takes the raw reset), port buffers, shift-mode hold and the decks are known or unknown misses. The review findings left open are listed in doc/design_review.rst. RTL freeze has not been declared.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design description, testbench, mutants) on both levels beside the layout, builds both levels from synthesis to GDS, then runs the sign-off command's early checks on each placed level, the project's floorplan and scan check, the flow's slack gate, equivalence of each level's last netlist with the RTL, and the four-state reset check. From an empty folder it took 14 minutes on this machine (commit e5ca36e), and it passes with the misses that `signoff/pending` lists.

Other targets: `make model` (the protocol models, outside CI), `make signoff` (every level rebuilt, the sign-off command's whole run and the project's own checks), `make handoff` (GDS, LEF, Liberty, netlists, parasitics and SDC under `build/handoff/`), `make flat`, `make ir`, `make xcheck`, `make scanshift`, `make picture`.

Required on the machine: the sign-off command `signoff`, which is the project's sign-off; OpenROAD and KLayout; Verilator; Debian's `rumur` for the models; and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which step each runs. `build/` may be a link to a folder elsewhere; every result is rebuilt from the repository.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (interface, channel, top, physical, power integrity, protocol models), verification plan, the project's own checks, design review, integration notes |
| `rtl/`, `models/` | RTL, one module per file; the project's SRAM simulation models |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi protocol models |
| `constraints/`, `flow/` | SDC by level and mode; layout stages and settings |
| `scripts/` | the project's own checks: floorplan and scan, IR drop, flat timing, reset X check, scan shift, flow gate, layout picture |
| `signoff/` | sign-off configurations, the locked limits, pending items |
| `runs/` | runs table and run records |
| `tools/` | the tool layer |
