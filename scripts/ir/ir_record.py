import argparse
import csv
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_report import RAILS, Run, copy_of, read_limit  # noqa: E402

WINDOW_UM = 10.0
COUNT = 10
WIDTH_PX = 1600
BUMP_COLOURS = {"VDD": "#d62728", "VSS": "#1f77b4", "monitor": "#2ca02c"}


def read_floorplan(path):
    plan = {"die": None, "partition": [], "macro": [], "blockage": [], "bump": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            kind = words[0] if words else ""
            try:
                if kind == "die":
                    plan["die"] = [float(value) for value in words[1:5]]
                elif kind in ("partition", "macro"):
                    plan[kind].append((words[1], words[2], words[3], [float(value) for value in words[4:8]]))
                elif kind == "blockage":
                    plan[kind].append([float(value) for value in words[1:5]])
                elif kind == "bump":
                    plan[kind].append((words[1], float(words[2]), float(words[3]), float(words[4])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'") from None
    if plan["die"] is None:
        raise ValueError(f"{path} gives no die")
    return plan


def read_instances(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader) != ["instance", "master", "x_um", "y_um", "mw"]:
            raise ValueError(f"{path}: unexpected header")
        for row in reader:
            rows.append((row[0], row[1], float(row[2]), float(row[3]), float(row[4])))
    return rows


def drop_grid(pins, die, step, passes):
    columns = int(math.ceil((die[2] - die[0]) / step))
    rows = int(math.ceil((die[3] - die[1]) / step))
    grid = numpy.full((rows, columns), numpy.nan)
    for _, x, y, drop in pins:
        column = min(columns - 1, max(0, int((x - die[0]) / step)))
        row = min(rows - 1, max(0, int((y - die[1]) / step)))
        if not drop <= grid[row, column]:
            grid[row, column] = drop

    # bins without a pin take their neighbours' worst, so that tiles and sparse rows read as areas
    for _ in range(passes):
        empty = numpy.isnan(grid)
        if not empty.any():
            break
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                                  for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        grid[empty] = numpy.nanmax(numpy.where(numpy.isnan(neighbours), -numpy.inf, neighbours), axis=0)[empty]
        grid[numpy.isinf(grid)] = numpy.nan
    return grid


def draw(path, title, pins, plan, limit_mv, step, passes):
    import matplotlib

    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.lines import Line2D
    from matplotlib.patches import Rectangle

    die = plan["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    grid = drop_grid(pins, die, step, passes)
    worst = max(drop for _, _, _, drop in pins)
    figure = plt.figure(figsize=(WIDTH_PX / 100, WIDTH_PX / 100 * height / width * 0.92 + 1.2), dpi=100)
    axis = figure.add_axes([0.05, 0.06, 0.80, 0.86])
    bar_axis = figure.add_axes([0.88, 0.06, 0.02, 0.86])
    image = axis.imshow(grid, origin="lower", extent=(die[0], die[0] + grid.shape[1] * step, die[1], die[1] + grid.shape[0] * step),
                        cmap="viridis", vmin=0, vmax=max(worst, limit_mv), interpolation="nearest")
    bar = figure.colorbar(image, cax=bar_axis)
    bar.set_label("static drop at 1.25 times the virus power (mV)")
    bar.ax.axhline(limit_mv, color="white", linewidth=2)
    top = max(worst, limit_mv)
    ticks = [tick for tick in bar.get_ticks() if 0 <= tick <= top and abs(tick - limit_mv) > 0.06 * top]
    bar.set_ticks(ticks + [limit_mv])
    bar.set_ticklabels([f"{tick:g}" for tick in ticks] + [f"limit {limit_mv:.1f}"])

    def box(bounds, colour, style="-", width=1.2):
        axis.add_patch(Rectangle((bounds[0], bounds[1]), bounds[2] - bounds[0], bounds[3] - bounds[1],
                                 fill=False, edgecolor=colour, linestyle=style, linewidth=width))

    box(die, "black", width=2)
    for name, _, orient, bounds in plan["partition"]:
        box(bounds, "white", "--", 1.5)
        axis.text(bounds[0] + 2, bounds[3] - 2, f"{name} ({orient})", color="white", va="top", fontsize=11)
    for name, master, _, bounds in plan["macro"]:
        box(bounds, "#ff7f0e", "-", 1.5)
        if len(plan["partition"]):
            axis.text(bounds[2] + 1, (bounds[1] + bounds[3]) / 2, re.sub(r"\.u_macro$", "", name).split(".")[-1],
                      color="#ff7f0e", fontsize=8, va="center")
    for bounds in plan["blockage"]:
        if bounds[1] <= die[1] + 0.01 and bounds[2] - bounds[0] >= 20:
            box(bounds, "magenta", "-", 2)
            axis.text((bounds[0] + bounds[2]) / 2, bounds[1] + 2, "monitor\nkeep-out", color="magenta", ha="center", fontsize=9)
    for net, x, y, pad in plan["bump"]:
        axis.add_patch(Rectangle((x - pad / 2, y - pad / 2), pad, pad, fill=False, edgecolor=BUMP_COLOURS[net], linewidth=1.6))
    worst_pin = max(pins, key=lambda pin: pin[3])
    axis.plot(worst_pin[1], worst_pin[2], marker="x", color="red", markersize=14, markeredgewidth=2.5)

    handles = [Line2D([], [], marker="s", linestyle="", markerfacecolor="none", markeredgecolor=colour, markersize=10,
                      label=f"{net} bump" if net != "monitor" else "monitor bump (not fed)")
               for net, colour in BUMP_COLOURS.items() if any(bump[0] == net for bump in plan["bump"])]
    handles.append(Line2D([], [], marker="x", linestyle="", color="red", markersize=10, label=f"worst {worst:.2f} mV"))
    axis.legend(handles=handles, loc="upper right", bbox_to_anchor=(1.0, -0.03), ncol=len(handles), fontsize=9, frameon=False)
    axis.set_xlim(die[0], die[2])
    axis.set_ylim(die[1], die[3])
    axis.set_xlabel("x (um)")
    axis.set_ylabel("y (um)")
    axis.set_title(title)
    figure.savefig(path, dpi=100)
    plt.close(figure)


def contents(instances, bounds):
    masters = {}
    best = None
    for name, master, x, y, mw in instances:
        if bounds[0] <= x < bounds[2] and bounds[1] <= y < bounds[3]:
            masters[master] = masters.get(master, 0.0) + mw
            if best is None or mw > best[1]:
                best = (name, mw)
    ranked = sorted(masters.items(), key=lambda item: -item[1])[:3]
    return ranked, best


def listing(ranked, best):
    cells = ", ".join(f"{master.replace('_ASAP7_75t', '')} {mw:.3f}" for master, mw in ranked)
    return f"{cells}; most: ``{best[0]}`` ({best[1] * 1e3:.0f} uW)"


def describe(bounds, instances, plan, channels):
    """The cells that draw the most current in a window; a partition's tiles stand for its own cells."""
    parts = []
    ranked, best = contents([row for row in instances if copy_of(row[0]) is None], bounds)
    if ranked:
        parts.append(listing(ranked, best))
    for name, _, orient, box in plan["partition"]:
        x0, y0 = max(bounds[0], box[0]), max(bounds[1], box[1])
        x1, y1 = min(bounds[2], box[2]), min(bounds[3], box[3])
        if x0 >= x1 or y0 >= y1:
            continue
        if orient == "MY":
            local = (box[2] - x1, y0 - box[1], box[2] - x0, y1 - box[1])
        elif orient == "R0":
            local = (x0 - box[0], y0 - box[1], x1 - box[0], y1 - box[1])
        else:
            raise ValueError(f"{name} has orientation {orient}")
        index = int(name.replace("u_channel", ""))
        ranked, best = contents(channels[index], local)
        if ranked:
            parts.append(f"{name}: {listing(ranked, best)}")
    return " | ".join(parts) if parts else "no cell that draws current"


def windows(pins):
    cells = {}
    for name, x, y, drop in pins:
        key = (int(x // WINDOW_UM), int(y // WINDOW_UM))
        worst, total, count = cells.get(key, (-math.inf, 0.0, 0))
        cells[key] = (max(worst, drop), total + drop, count + 1)
    ranked = sorted(cells.items(), key=lambda item: -item[1][0])[:COUNT]
    return [(column * WINDOW_UM, row * WINDOW_UM, worst, total / count) for (column, row), (worst, total, count) in ranked]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of one run of make ir")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-limits", default="signoff/wdma.limits.toml")
    parser.add_argument("--partition-limits", default="signoff/wdma_channel.limits.toml")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    channels = [Run(os.path.join(arguments.run, "wdma_channel", f"channel{index}"), "virus") for index in range(4)]
    busiest = max(range(4), key=lambda index: channels[index].power_mw)
    top = Run(os.path.join(arguments.run, "wdma", "virus"), "virus")
    channel_cells = [read_instances(os.path.join(run.folder, "instances.tsv")) for run in channels]
    levels = [
        ("top", top, read_limit(arguments.top_limits), 1.0, 4, read_instances(os.path.join(top.folder, "instances.tsv"))),
        ("partition", channels[busiest], read_limit(arguments.partition_limits), 0.25, 3, channel_cells[busiest]),
    ]

    table = []
    for level, run, pct, step, passes, instances in levels:
        plan = read_floorplan(os.path.join(run.folder, "floorplan.txt"))
        limit_mv = pct * run.scale * run.supply * 10
        for rail in RAILS:
            pins = run.pins[rail]
            where = "wdma" if level == "top" else f"wdma_channel, channel {busiest}'s activity"
            title = (f"{where}: {rail} static drop at {run.scale:g} times the virus power "
                     f"({run.power_mw * run.scale:.0f} mW), from the {'bumps' if level == 'top' else 'M6 supply pins'}")
            draw(os.path.join(arguments.out, f"{level}_{rail}.png"), title, pins, plan, limit_mv, step, passes)
            for x, y, worst, mean in windows(pins):
                if level == "top":
                    what = describe((x, y, x + WINDOW_UM, y + WINDOW_UM), instances, plan, channel_cells)
                else:
                    ranked, best = contents(instances, (x, y, x + WINDOW_UM, y + WINDOW_UM))
                    what = listing(ranked, best) if ranked else "no cell that draws current"
                table.append((level, rail, x, y, worst, mean, what))

    with open(os.path.join(arguments.out, "windows.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "rail", "x_um", "y_um", "worst_mv", "mean_mv", "contents_mw"])
        for row in table:
            writer.writerow([row[0], row[1], f"{row[2]:.0f}", f"{row[3]:.0f}", f"{row[4]:.2f}", f"{row[5]:.2f}", row[6]])
    lines = []
    for level, _, _, _, _, _ in levels:
        for rail in RAILS:
            lines += [f".. list-table:: Ten worst {WINDOW_UM:g} x {WINDOW_UM:g} um windows, {level}, {rail}", "   :header-rows: 1", "",
                      "   * - x, y (um)\n     - worst (mV)\n     - mean (mV)\n     - cells by current (mW at the virus), and the instance that draws most"]
            for row in table:
                if row[0] == level and row[1] == rail:
                    lines.append(f"   * - {row[2]:.0f}-{row[2] + WINDOW_UM:.0f}, {row[3]:.0f}-{row[3] + WINDOW_UM:.0f}\n"
                                 f"     - {row[4]:.2f}\n     - {row[5]:.2f}\n     - {row[6]}")
            lines.append("")
    with open(os.path.join(arguments.out, "windows.rst"), "w") as handle:
        handle.write("\n".join(lines))
    print(f"ir record: {len(levels) * len(RAILS)} maps and {len(table)} windows in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError, IndexError, StopIteration) as error:
        print(f"ir record: {error}", file=sys.stderr)
        sys.exit(1)
