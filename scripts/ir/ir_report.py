import argparse
import csv
import os
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
CHANNELS = 4
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
TILE = re.compile(r"^(u_channel\d+)\.ir_tile_\d+_\d+$")


def read_pairs(path):
    pairs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            pairs[words[0]] = words[1:] if len(words) > 2 else words[1]
    return pairs


def read_limit(path):
    with open(path, "rb") as handle:
        return float(tomllib.load(handle)["limits"]["ir_drop_pct"])


def read_drops(path, rail, supply):
    pins = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 6:
                    raise ValueError
                volts = float(row[5])
                x, y = float(row[3]), float(row[4])
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read {row}") from None
            drop = supply - volts if rail == "VDD" else volts
            pins.append((row[0].replace("\\", ""), x, y, drop * 1e3))
    if not pins:
        raise ValueError(f"{path} holds no pins")
    return pins


class Run:
    """One solution of one level: its settings, power and drop per rail."""

    def __init__(self, folder, model):
        self.folder = folder
        self.summary = read_pairs(os.path.join(folder, "summary.txt"))
        self.power = read_pairs(os.path.join(folder, "power.txt"))
        if self.power["model"] != model or self.summary["model"] != model:
            raise ValueError(f"{folder} is a run of the {self.power['model']} model, not {model}")
        self.supply = float(self.summary["supply_v"])
        self.scale = float(self.summary["scale"])
        self.power_mw = float(self.power["power_mw"])
        self.pins = {rail: read_drops(os.path.join(folder, f"{rail}.voltage.csv"), rail, self.supply) for rail in RAILS}

    def worst(self, rail, keep=lambda name: True):
        chosen = [pin for pin in self.pins[rail] if keep(pin[0])]
        if not chosen:
            raise ValueError(f"{self.folder}: no pin of that kind on {rail}")
        return max(chosen, key=lambda pin: pin[3])


def copy_of(name):
    match = TILE.match(name)
    return match.group(1) if match else None


def judge(partitions, top, scale_check):
    """Each level's worst drop per rail, and the total over each partition copy."""
    busiest = max(range(len(partitions)), key=lambda index: partitions[index].power_mw)
    figures = {"busiest": busiest}
    for rail in RAILS:
        part = [run.worst(rail) for run in partitions]
        figures[("partition", rail)] = (part[busiest], busiest)
        figures[("partition_max", rail)] = max(part, key=lambda pin: pin[3])
        if top is None:
            continue
        figures[("top", rail)] = top.worst(rail)
        totals = []
        for index in range(len(partitions)):
            copy = f"u_channel{index}"
            pins = top.worst(rail, lambda name: copy_of(name) == copy)
            totals.append((pins[3] + part[index][3], copy, pins, part[index]))
        cells = top.worst(rail, lambda name: copy_of(name) is None)
        totals.append((cells[3], "top cells", cells, None))
        figures[("copies", rail)] = totals
        figures[("total", rail)] = max(totals, key=lambda entry: entry[0])
    scale_check(partitions + ([top] if top else []))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of one run of make ir")
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--partition-limits", required=True)
    parser.add_argument("--partition-only", action="store_true", help="judge the partition alone")
    arguments = parser.parse_args()

    top_pct = read_limit(arguments.top_limits)
    partition_pct = read_limit(arguments.partition_limits)

    def same_scale(runs):
        scales = {(run.scale, run.supply) for run in runs}
        if len(scales) != 1:
            raise ValueError(f"the runs differ in scale or supply: {sorted(scales)}")

    partitions = [Run(os.path.join(arguments.run, "wdma_channel", f"channel{index}"), "virus") for index in range(CHANNELS)]
    top = None if arguments.partition_only else Run(os.path.join(arguments.run, "wdma", "virus"), "virus")
    figures = judge(partitions, top, same_scale)
    bound = None
    if not arguments.partition_only:
        bound_partition = Run(os.path.join(arguments.run, "wdma_channel", "vectorless"), "vectorless")
        bound_top = Run(os.path.join(arguments.run, "wdma", "vectorless"), "vectorless")
        bound = judge([bound_partition] * CHANNELS, bound_top, same_scale)

    # limits at the check's current: each share holds at the virus power, and static drop scales with current
    scale = partitions[0].scale
    supply = partitions[0].supply
    limits = {
        "top": top_pct * scale * supply * 10,
        "partition": partition_pct * scale * supply * 10,
        "total": (top_pct + partition_pct) * scale * supply * 10,
    }
    shares = {"top": top_pct, "partition": partition_pct, "total": top_pct + partition_pct}

    lines = []
    verdicts = []

    def verdict(level, rail, drop, where):
        failed = drop > limits[level]
        verdicts.append(failed)
        lines.append(f"ir {level} {rail}: {drop:.2f} mV {where}, against {limits[level]:.2f} mV "
                     f"({shares[level]:g}% of {supply:g} V at the virus, times {scale:g}): {'FAIL' if failed else 'PASS'}")

    busiest = figures["busiest"]
    for rail in RAILS:
        pin, index = figures[("partition", rail)]
        verdict("partition", rail, pin[3], f"at {pin[0]} (channel {index}, the busiest)")
    if top is not None:
        for rail in RAILS:
            pin = figures[("top", rail)]
            verdict("top", rail, pin[3], f"at {pin[0]} ({pin[1]:.1f}, {pin[2]:.1f})")
        for rail in RAILS:
            total, where, top_pin, part_pin = figures[("total", rail)]
            detail = f"top {top_pin[3]:.2f} + partition {part_pin[3]:.2f}" if part_pin else "top alone"
            verdict("total", rail, total, f"at {where} ({detail})")
            copies = [entry for entry in figures[("copies", rail)] if entry[3] is not None]
            worst = max(copies, key=lambda entry: entry[0])
            lines.append(f"ir total {rail} over the copies: worst {worst[1]}, top {worst[2][3]:.2f} at its pins "
                         f"+ partition {worst[3][3]:.2f} = {worst[0]:.2f} mV")
        for rail in RAILS:
            total = bound[("total", rail)]
            lines.append(f"ir bound {rail} (vectorless, not judged): top {bound[('top', rail)][3]:.2f} mV, "
                         f"partition {bound[('partition', rail)][0][3]:.2f} mV, total {total[0]:.2f} mV")

    power = [f"channel{index} {run.power_mw:.1f} mW" for index, run in enumerate(partitions)]
    lines.append(f"ir power at the virus: {', '.join(power)} (busiest channel{busiest})"
                 + (f", top {top.power_mw:.1f} mW with its partitions" if top else "")
                 + (f"; vectorless: partition {bound_partition.power_mw:.1f} mW, top {bound_top.power_mw:.1f} mW" if bound else ""))
    failed = any(verdicts)
    lines.append(f"ir: {'FAIL' if failed else 'PASS'}")

    with open(os.path.join(arguments.run, "verdict.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.run, "figures.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["model", "level", "rail", "where", "drop_mv", "limit_mv"])
        for model, source in (("virus", figures), ("vectorless", bound)):
            if source is None:
                continue
            for rail in RAILS:
                pin, index = source[("partition", rail)]
                label = f"channel{index}" if model == "virus" else "every copy"
                writer.writerow([model, "partition", rail, f"{label} {pin[0]}", f"{pin[3]:.3f}", f"{limits['partition']:.3f}"])
                if ("top", rail) not in source:
                    continue
                pin = source[("top", rail)]
                writer.writerow([model, "top", rail, pin[0], f"{pin[3]:.3f}", f"{limits['top']:.3f}"])
                for total, where, top_pin, part_pin in source[("copies", rail)]:
                    writer.writerow([model, "total", rail, where, f"{total:.3f}", f"{limits['total']:.3f}"])
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, StopIteration, tomllib.TOMLDecodeError) as error:
        print(f"ir: FAIL, cannot read the result: {error}", file=sys.stderr)
        sys.exit(2)
