#!/usr/bin/env python3
import argparse
import csv
import pathlib
import sys

LEVELS = ("wdma_channel", "wdma", "flat")
MODES = ("func", "shift")
CHECKS = ("SS_setup", "SS_hold", "FF_hold")


def section(lines, name):
    """The table under a section's name: its header and rows, up to the next blank line."""
    header = lines.index(name) + 1
    return lines[header:lines.index("", header)]


def summary_rows(table):
    rows = []
    for line in table[1:]:
        endpoints, violating, wns, tns = line[25:].split()
        rows.append((line[:14].strip(), line[15:25].strip(), int(endpoints), int(violating), float(wns), float(tns)))
    return rows


def worst_by_interface(table):
    """The header and, for each interface, its row of least slack."""
    worst = {}
    for line in table[1:]:
        interface, slack = line[:16].strip(), float(line[32:42])
        if interface not in worst or slack < worst[interface][0]:
            worst[interface] = (slack, line)
    return [table[0]] + [line for _, line in worst.values()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    missing = [f"{level}/{mode}_{check}.rpt" for level in LEVELS for mode in MODES for check in CHECKS
               if not (args.reports / level / f"{mode}_{check}.rpt").is_file()]
    if missing:
        sys.exit("timing excerpts: missing reports " + ", ".join(missing))

    args.out.mkdir(parents=True, exist_ok=True)
    figures = []
    for level in LEVELS:
        excerpt = []
        for mode in MODES:
            for check in CHECKS:
                lines = (args.reports / level / f"{mode}_{check}.rpt").read_text().splitlines()
                summary = section(lines, "summary")
                interfaces = section(lines, "interfaces")
                excerpt += [lines[0], ""] + summary + [""] + worst_by_interface(interfaces) + ["", ""]
                rows = summary_rows(summary)
                worst = min(rows, key=lambda row: row[4])
                corner, kind = check.split("_")
                figures.append({
                    "level": level, "mode": mode, "corner": corner, "check": kind,
                    "wns_ps": f"{worst[4]:.1f}", "group": worst[0],
                    "tns_ps": f"{sum(row[5] for row in rows):.1f}",
                    "violating": sum(row[3] for row in rows),
                    "endpoints": sum(row[2] for row in rows),
                })
        (args.out / f"{level}.txt").write_text("\n".join(excerpt).rstrip() + "\n")

    with open(args.out / "summary.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(figures[0]))
        writer.writeheader()
        writer.writerows(figures)
    print(f"timing excerpts: {len(figures)} reports cut into {args.out}")


if __name__ == "__main__":
    main()
