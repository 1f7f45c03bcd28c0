#!/bin/bash
# One top solution of the comparison in compare.rst. SCRIPT is scripts/ir/ir.tcl of commit 46250b3 with
# experiment.patch applied; TOP holds the top's 9_final.odb, final.spef and bumps.csv; RUNS is the folder
# of a make ir run, whose partition solutions (wdma_channel/channelN) and lib/ link are read; OUT is
# written. Run from the repository's root, with the window's activity under build/ir/virus/.
# The variant's settings go in the environment:
#   IR_EXP_POWER=FILE        every instance's power from FILE instead of the timer:
#   IR_EXP_POWER_KIND=own    FILE is an instances.tsv of the check (mW; the tiles are left out)
#   IR_EXP_POWER_KIND=signoff  FILE has a line 'instance<TAB>watts' per instance, partitions included
#   IR_EXP_UNIFORM=1         each copy's current spread evenly over its tiles, by area
#   IR_EXP_SCALE_MAP=1       each copy's own power map scaled to the copy's power from IR_EXP_POWER
#   IR_EXP_OHMS="M8 0.401 M9 0.401"  sheet resistances set over the check's own
#   IR_EXP_VSRC=PREFIX       feed points from PREFIX.VDD and PREFIX.VSS (lines 'x, y, size, volts')
#   IR_EXP_PLANE=M6          each copy's pins joined by a plane of that layer over its outline, per net
#   IR_EXP_STRIPES="M6 0.216 2.16"  vertical straps of that width and pitch (um) across each copy, per net
#   IR_EXP_NOTILES=1         each copy left as one block instance drawing its power
#   IR_EXP_EM=1, IR_EXP_SPICE=1  each wire piece's current (NET.current.csv), the network (NET.sp)
#   IR_SCALE=1.0             the factor on every current (the check's is 1.25)
set -e
script=$1; top=$2; runs=$3; out=$4
# the router that the make include names, unless ROUTER is set
router=${ROUTER:-$(sed -n 's/^ROUTER *?= *//p' tools/tools.mk)}
test -n "$router" || { echo "run_variant: no router in tools/tools.mk"; exit 1; }
mkdir -p "$out"
env BUILD="$runs/lib" IR_OUT="$out/" IR_THREADS=4 IR_LEVEL=wdma IR_LAYOUT="$top/9_final.odb" IR_SPEF="$top/final.spef" \
  IR_MODEL=virus IR_ACTIVITY=build/ir/virus/activity/wdma.tsv \
  IR_PARTITIONS="u_channel0=$runs/wdma_channel/channel0 u_channel1=$runs/wdma_channel/channel1 u_channel2=$runs/wdma_channel/channel2 u_channel3=$runs/wdma_channel/channel3" \
  "$router" -exit -no_splash "$script" > "$out/ir.log" 2>&1
grep -E 'power|Worstcase IR' "$out/ir.log" | grep -v '^\['
