#!/usr/bin/env python3
# usage: hold_compare.py ALONE FLAT [--worst N]
# Sets a level's endpoint hold slack timed alone beside the worst of its copies timed flat.
import argparse
import math
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) < 2:
                sys.exit(f"hold_compare: unparsed line in {path}: {line.rstrip()}")
            try:
                value = min(float(value) for value in fields[1:])
            except ValueError:
                sys.exit(f"hold_compare: unparsed line in {path}: {line.rstrip()}")
            if math.isfinite(value):
                slacks[fields[0]] = value
    if not slacks:
        sys.exit(f"hold_compare: no endpoints in {path}")
    return slacks


def kind(name):
    pin = name.rsplit("/", 1)[-1]
    return "scan input" if pin == "SI" else "scan enable" if pin == "SE" else "other"


parser = argparse.ArgumentParser()
parser.add_argument("alone")
parser.add_argument("flat")
parser.add_argument("--worst", type=int, default=10)
args = parser.parse_args()
alone = read(args.alone)
flat = read(args.flat)
only_alone = sorted(set(alone) - set(flat))
only_flat = sorted(set(flat) - set(alone))
print(f"endpoints with a hold check alone only {len(only_alone)} {only_alone[:3]}, flat only {len(only_flat)} {only_flat[:3]}")

differences = sorted((flat[name] - alone[name], name) for name in alone if name in flat)
print(f"endpoints timed in both {len(differences)}")
for group in ("scan input", "scan enable", "other"):
    values = [difference for difference, name in differences if kind(name) == group]
    if not values:
        continue
    worse = [value for value in values if value < 0]
    print(f"{group}: {len(values)} endpoints, flat minus alone from {min(values):.1f} to {max(values):.1f} ps, "
          f"{len(worse)} worse flat, {sum(1 for value in values if value < -1)} by more than 1 ps, "
          f"{sum(1 for value in values if value < -3)} by more than 3 ps")
print("most worse flat (difference, alone, flat, endpoint):")
for difference, name in differences[: args.worst]:
    print(f"  {difference:6.1f} {alone[name]:7.1f} {flat[name]:7.1f}  {name}")
low = sorted((flat[name], name) for name in flat)
print("least hold slack flat (flat, alone, endpoint):")
for value, name in low[: args.worst]:
    print(f"  {value:7.1f} {alone[name]:7.1f}  {name}")
