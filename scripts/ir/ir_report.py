import argparse
import csv
import math
import os
import sys
import tomllib

RAILS = ("VDD", "VSS")


def read_pairs(path):
    pairs = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2:
                pairs[words[0]] = words[1:] if len(words) > 2 else words[1]
    return pairs


def read_pins(path, rail, supply):
    pins = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            pins.append((float(row["X location"]), float(row["Y location"]), drop * 1e3, row["Instance"]))
    if not pins:
        raise ValueError(f"{path} holds no pins")
    return pins


def read_sources(path):
    sites = []
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = [float(value) for value in line.split(",")]
                sites.append((fields[0], fields[1], fields[2]))
    return sites


def windows(pins, rail, size):
    cells = {}
    for x, y, drop, instance in pins:
        key = (int(x // size), int(y // size))
        worst, total, count, name = cells.get(key, (-math.inf, 0.0, 0, ""))
        if drop > worst:
            worst, name = drop, instance
        cells[key] = (worst, total + drop, count + 1, name)
    return [
        (rail, column * size, row * size, worst, total / count, count, name)
        for (column, row), (worst, total, count, name) in cells.items()
    ]


def draw(path, maps, sources, die, title, limit_mv):
    os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
    import matplotlib

    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    import numpy

    figure, axes = plt.subplots(1, 2, figsize=(13, 5.2), constrained_layout=True)
    top = max(limit_mv, max(max(drop for _, _, drop, _ in pins) for pins in maps.values()))
    bin_size = max(die[0], die[1]) / 90
    columns = int(math.ceil(die[0] / bin_size))
    rows = int(math.ceil(die[1] / bin_size))
    for axis, rail in zip(axes, RAILS):
        grid = numpy.full((rows, columns), numpy.nan)
        for x, y, drop, _ in maps[rail]:
            column = min(columns - 1, max(0, int(x / bin_size)))
            row = min(rows - 1, max(0, int(y / bin_size)))
            if numpy.isnan(grid[row, column]) or drop > grid[row, column]:
                grid[row, column] = drop
        image = axis.imshow(grid, origin="lower", extent=(0, columns * bin_size, 0, rows * bin_size),
                            cmap="inferno", vmin=0, vmax=top, interpolation="nearest")
        for x, y, pad in sources.get(rail, []):
            axis.add_patch(plt.Rectangle((x - pad / 2, y - pad / 2), pad, pad, fill=False, edgecolor="cyan", linewidth=0.8))
        worst = max(drop for _, _, drop, _ in maps[rail])
        axis.set_title(f"{rail}: worst {worst:.2f} mV")
        axis.set_xlim(0, die[0])
        axis.set_ylim(0, die[1])
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
        figure.colorbar(image, ax=axis, label="static drop (mV)", shrink=0.85)
    figure.suptitle(title)
    figure.savefig(path, dpi=110)
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder of one run of ir.tcl")
    parser.add_argument("--limits", required=True, help="the level's limits file, for ir_drop_pct at the virus power")
    parser.add_argument("--window", type=float, default=10.0, help="window edge in um")
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()

    summary = read_pairs(os.path.join(arguments.out, "summary.txt"))
    power = read_pairs(os.path.join(arguments.out, "power.txt"))
    supply = float(summary["supply_v"])
    scale = float(summary["scale"])
    die = [float(value) for value in summary["die_um"]]
    with open(arguments.limits, "rb") as handle:
        limit_pct = float(tomllib.load(handle)["limits"]["ir_drop_pct"])

    # the limit holds at the virus power, and static drop scales with current
    limit_mv = limit_pct * scale * supply * 10
    maps = {}
    sources = {}
    for rail in RAILS:
        maps[rail] = read_pins(os.path.join(arguments.out, f"{rail}.voltage.csv"), rail, supply)
        sources[rail] = read_sources(os.path.join(arguments.out, f"{rail}.vsrc"))

    worst = {rail: max(maps[rail], key=lambda pin: pin[2]) for rail in RAILS}
    table = []
    for rail in RAILS:
        table += windows(maps[rail], rail, arguments.window)
    table.sort(key=lambda row: row[3], reverse=True)
    table = table[: arguments.count]

    if power["density_mw_mm2"] != "none":
        model = f"{power['density_mw_mm2']} mW/mm2 uniform"
    elif power["propagated"] == "1":
        model = f"activity {power['activity']} at the inputs"
    else:
        model = f"activity {power['activity']} on every net"
    lines = []
    lines.append(f"Level {summary['level']}, {summary['layout']}")
    lines.append(f"Virus power {float(power['virus_mw']):.1f} mW, analysed at {float(power['scaled_mw']):.1f} mW ({scale} times)")
    lines.append(f"Current model: {model}, each SRAM and partition at its own figure")
    lines.append(f"Limit {limit_pct}% at the virus power, so {limit_mv:.2f} mV ({limit_pct * scale:.3f}%) at {scale} times")
    lines.append("")
    lines.append(".. list-table:: Worst static drop per rail")
    lines.append("   :header-rows: 1")
    lines.append("")
    lines.append("   * - rail\n     - worst (mV)\n     - worst (%)\n     - at virus power (%)\n     - x, y (um)\n     - instance")
    for rail in RAILS:
        x, y, drop, instance = worst[rail]
        lines.append(f"   * - {rail}\n     - {drop:.2f}\n     - {drop / supply / 10:.3f}\n     - {drop / scale / supply / 10:.3f}\n"
                     f"     - {x:.1f}, {y:.1f}\n     - ``{instance}``")
    lines.append("")
    lines.append(f".. list-table:: Ten worst {arguments.window:g} x {arguments.window:g} um windows")
    lines.append("   :header-rows: 1")
    lines.append("")
    lines.append("   * - rail\n     - window (um)\n     - worst (mV)\n     - worst (%)\n     - mean (mV)\n     - pins\n     - worst instance")
    for rail, x, y, drop, mean, count, instance in table:
        lines.append(f"   * - {rail}\n     - {x:.0f}-{x + arguments.window:.0f}, {y:.0f}-{y + arguments.window:.0f}\n"
                     f"     - {drop:.2f}\n     - {drop / supply / 10:.3f}\n     - {mean:.2f}\n     - {count}\n     - ``{instance}``")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "ir_report.rst"), "w") as handle:
        handle.write(report)
    with open(os.path.join(arguments.out, "windows.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["rail", "x_um", "y_um", "worst_mv", "mean_mv", "pins", "worst_instance"])
        writer.writerows(table)

    title = f"{summary['level']}: static drop at {scale} times the virus power ({float(power['scaled_mw']):.0f} mW, {model})"
    draw(os.path.join(arguments.out, "ir_map.png"), maps, sources, die, title, limit_mv)
    print(report)

    failed = [rail for rail in RAILS if worst[rail][2] > limit_mv]
    for rail in RAILS:
        verdict = "FAIL" if rail in failed else "pass"
        print(f"ir {summary['level']} {rail}: {worst[rail][2]:.2f} mV, {worst[rail][2] / supply / 10:.3f}% "
              f"against {limit_mv:.2f} mV: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"ir: cannot read the result: {error}", file=sys.stderr)
        sys.exit(2)
