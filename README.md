# Dunnage-WDMA

Dunnage-WDMA is the four-channel write-back tensor DMA of one compute cluster in a shared-virtual-memory training accelerator. Each channel takes a 512-bit result stream from the compute array, walks a four-dimensional tile descriptor into 64-byte line addresses, translates them through a micro-TLB and a shared 256-entry translation cache, combines bytes per line in a 128-line buffer of SRAM macros, and writes the lines on its own AXI4 write port. A tile's commit flag is written after every byte of the tile has been acknowledged. The block is built in ASAP7 at 1.2 GHz, as a channel partition (`wdma_channel`, hardened once, placed four times) and a top (`wdma`) with 46 SRAM macros in all.

![Placed top level](doc/wdma_layout.png)

**Status: not signed off.** Both levels are placed at full size; clock tree, routing, GDS and the sign-off runs are the next work. The table gives every target against its latest measured figure, with the run that gave it.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | WNS ≥ 0 | partition +32.9 ps, top +29.0 ps, after placement with ideal clocks | runs table `place-1` |
| hold at SS and FF | ≥ 0 | not yet measured after a clock tree | |
| port budgets | streams 330 ps, fabric 375 ps, command and IOMMU 450 ps, ring 2 ns | in the SDC; timed only with ideal clocks | |
| SLVT share | ≤ 28% of cells | partition 5.6%, top 20.7% (placed) | floorplan check, `place-1` |
| partition utilization | 63% | 61.3% placed (63 ± 2 accepted) | floorplan check, `place-1` |
| channel between partitions | ≤ 12 um | 10.10 um | floorplan check, `place-1` |
| static IR drop, 1.25 × virus power, from the bumps | ≤ 21 mV per rail (top 1.9%, partition 0.5% at virus power) | top 118.6 / 107.8 mV, partition 44.1 / 33.1 mV (vectorless estimate, first-cut grid) | `runs/ir_early.rst` |
| scan chains balanced | within 5% | 33 chains, 1.1% spread | floorplan check, `place-1` |
| line rate, round trip `TRACKER_DEPTH` − 1 | ≥ 99.5% | 100% | bench `workload` |

## What is closed and what is open

Closed: the specification (doc/), the protocol models (`make model`), the RTL at full size, the testbench with its reference model, constraints for both levels and modes, synthesis, floorplan, power grid, scan insertion and placement of both levels.

Open: the clock tree, routing, GDS and hand-off views; the sign-off runs (`make signoff`); the IR drop, which the first-cut grid misses by a wide margin; the review findings listed as open in doc/design_review.rst. Each miss that CI meets stands in `signoff/pending` with its figure.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the sources of both levels (lock, design description, testbench), synthesizes and places both levels at full size, runs the sign-off command's early checks on each placed level, the project's floorplan and scan check, the flow's slack gate, equivalence of each synthesized netlist with the RTL, and the four-state reset check.

Other targets: `make model` (the protocol models, outside CI), `make bench`, `make place-wdma_channel`, `make place-wdma`, `make ir` (IR drop from the bumps), `make xcheck`, `make scanshift`.

Required on the machine: the sign-off command `signoff`, which is the project's sign-off; OpenROAD and KLayout; Verilator; and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which step each runs. `build/` may be a link to a folder elsewhere; every result is rebuilt from the repository.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (interface, channel, top, physical, power integrity, protocol models), verification plan, design review, integration notes |
| `rtl/`, `models/` | RTL, one module per file; the project's SRAM simulation models |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi protocol models |
| `constraints/`, `flow/` | SDC by level and mode; layout stages and settings |
| `scripts/` | the project's own checks: floorplan and scan, IR drop, reset X check, scan shift, flow gate, layout picture |
| `signoff/` | sign-off configurations, the locked limits, pending items |
| `runs/` | runs table and run records |
| `tools/` | the tool layer |
