#!/usr/bin/env python3
# usage: floorplan_picture.py TOP_DEF PARTITION_DEF PARTITION_LEF LEF... --out PNG
import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

ORIENTS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def components(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit(f"floorplan_picture: no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    found = []
    pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        found.append((name, master, int(x) / scale, int(y) / scale, ORIENTS.get(orient, orient)))
    return [int(value) / scale for value in die.groups()], found


def place(x, y, orient, width, height, local_x, local_y, local_width, local_height):
    if orient in ("MY", "R180"):
        local_x = width - local_x - local_width
    if orient in ("MX", "R180"):
        local_y = height - local_y - local_height
    return x + local_x, y + local_y


def kind(name, master):
    if master.startswith("fake"):
        return "memory"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    if "port_buffer" in name or "repeater" in name or name.startswith(("input", "output")):
        return "port"
    if name.startswith(("clk", "clock_")):
        return "clock"
    if name.startswith("hold"):
        return "hold"
    return "logic"


COLOURS = {"logic": "#4c72b0", "hold": "#8c8c8c", "port": "#dd8452", "clock": "#c44e52"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("partition_def")
    parser.add_argument("partition_lef")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--partition", default="wdma_channel")
    parser.add_argument("--keepout", default="30,40")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs + [args.partition_lef])
    die, top = components(args.top_def)
    _, inner = components(args.partition_def)
    if args.partition not in sizes:
        sys.exit(f"floorplan_picture: {args.partition} has no SIZE in {args.partition_lef}")
    missing = {master for _, master, *_ in top + inner if master not in sizes}
    if missing:
        sys.exit(f"floorplan_picture: no LEF size for {sorted(missing)[:5]}")

    figure, axes = plt.subplots(figsize=(10, 10 * (die[3] - die[1]) / (die[2] - die[0]) + 0.6), dpi=110)
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, lw=1.2, color="black"))
    points = {key: ([], []) for key in COLOURS}

    for name, master, x, y, orient in top:
        width, height = sizes[master]
        if master == args.partition:
            axes.add_patch(Rectangle((x, y), width, height, facecolor="#f2f2f2", edgecolor="black", lw=1.0))
            axes.text(x + width / 2, y + height / 2, f"{name} ({orient})", ha="center", va="center", fontsize=11)
            for inner_name, inner_master, inner_x, inner_y, inner_orient in inner:
                inner_width, inner_height = sizes[inner_master]
                cell = kind(inner_name, inner_master)
                if cell is None:
                    continue
                left, bottom = place(x, y, orient, width, height, inner_x, inner_y, inner_width, inner_height)
                if cell == "memory":
                    axes.add_patch(Rectangle((left, bottom), inner_width, inner_height, facecolor="#55a868", edgecolor="black", lw=0.5))
                else:
                    points[cell][0].append(left + inner_width / 2)
                    points[cell][1].append(bottom + inner_height / 2)
            continue
        cell = kind(name, master)
        if cell is None:
            continue
        if cell == "memory":
            axes.add_patch(Rectangle((x, y), width, height, facecolor="#55a868", edgecolor="black", lw=0.6))
            if width > 15:
                axes.text(x + width / 2, y + height / 2, name.split(".")[1], ha="center", va="center", fontsize=7, rotation=90)
        else:
            points[cell][0].append(x + width / 2)
            points[cell][1].append(y + height / 2)

    for cell, (xs, ys) in points.items():
        axes.scatter(xs, ys, s=0.12, color=COLOURS[cell], label=f"{cell} cells", rasterized=True, linewidths=0)

    keepout_width, keepout_height = (float(value) for value in args.keepout.split(","))
    centre = (die[0] + die[2]) / 2
    axes.add_patch(Rectangle((centre - keepout_width / 2, die[1]), keepout_width, keepout_height, facecolor="none", edgecolor="magenta", hatch="//", lw=1.0))
    axes.text(centre, die[1] + keepout_height / 2, "monitor\nkeep-out", ha="center", va="center", fontsize=7, color="magenta")

    axes.set_xlim(die[0] - 2, die[2] + 2)
    axes.set_ylim(die[1] - 2, die[3] + 2)
    axes.set_aspect("equal")
    axes.set_title("wdma: partitions, spine macros and placed cells (fill and taps not drawn)", fontsize=10)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    handles = [Rectangle((0, 0), 1, 1, facecolor="#55a868", edgecolor="black")]
    labels = ["SRAMs and register files"]
    for cell, colour in COLOURS.items():
        handles.append(plt.Line2D([], [], marker="o", ls="", color=colour, markersize=5))
        labels.append(f"{cell} cells")
    axes.legend(handles, labels, loc="upper center", bbox_to_anchor=(0.5, -0.07), ncol=5, fontsize=8, frameon=False)
    figure.tight_layout()
    figure.savefig(args.out)
    print(f"floorplan_picture: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
