#!/usr/bin/env python3
# usage: scan_links_summary.py LINKS...
# Counts the scan links of each file by whether they join flops on one clock leaf, and the links that
# would need delay at each hold margin with their delay cells taken out.
import sys

MARGINS = (0, 5, 10, 20)
GROUPS = (("1", "same leaf"), ("0", "different leaves"), ("-", "from other cells"))


def read(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"scan_links_summary: unparsed line in {path}: {line.rstrip()}")
            rows.append(fields)
    if not rows:
        sys.exit(f"scan_links_summary: no links in {path}")
    return rows


for path in sys.argv[1:]:
    rows = read(path)
    with open(path) as handle:
        print(handle.readline().lstrip("# ").rstrip())
    timed = [row for row in rows if row[4] != "-"]
    unread = [row for row in rows if row[4] == "unread"]
    if unread:
        sys.exit(f"scan_links_summary: {len(unread)} links in {path} have no slack")
    ports = len(rows) - len(timed)
    print(f"  links {len(rows)}, from a scan input port {ports}, delay cells {sum(int(row[3]) for row in rows)}")
    print(f"  {'links':<22}{'count':>7}{'cells':>7}{'least slack':>13}{'without cells':>15}"
          + "".join(f"{'< ' + str(margin):>8}" for margin in MARGINS))
    for key, name in GROUPS:
        group = [row for row in timed if row[2] == key]
        if not group:
            continue
        without = [float(row[5]) for row in group]
        print(f"  {name:<22}{len(group):>7}{sum(int(row[3]) for row in group):>7}"
              f"{min(float(row[4]) for row in group):>13.1f}{min(without):>15.1f}"
              + "".join(f"{sum(1 for value in without if value < margin):>8}" for margin in MARGINS))
