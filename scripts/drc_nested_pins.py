#!/usr/bin/env python3
# usage: drc_nested_pins.py VIOLATIONS TOP_DEF PARTITION_DEF PARTITION_LEF MACRO_LEF [--rule M4.W.3]
import argparse
import re
import sys

TOLERANCE = 0.001
ORIENTS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


def lef_macro(path, name):
    text = open(path).read()
    match = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not match:
        sys.exit(f"drc_nested_pins: FAIL, {name} is not in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        sys.exit(f"drc_nested_pins: FAIL, {name} has no SIZE in {path}")
    pins = []
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        if not re.search(r"USE (POWER|GROUND) ;", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M4":
                pins.append(tuple(float(value) for value in words[1:5]))
    if not pins:
        sys.exit(f"drc_nested_pins: FAIL, {name} has no M4 supply pin shapes in {path}")
    return float(size.group(1)), float(size.group(2)), pins


def def_placements(path, master):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"drc_nested_pins: FAIL, no UNITS in {path}")
    scale = float(units.group(1))
    found = []
    pattern = r"^\s*- (\S+) %s \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;" % re.escape(master)
    for name, x, y, orient in re.findall(pattern, text, re.M):
        if orient not in ORIENTS:
            sys.exit(f"drc_nested_pins: FAIL, {name} is placed {orient}, which this check does not take")
        found.append((name, int(x) / scale, int(y) / scale, ORIENTS[orient]))
    if not found:
        sys.exit(f"drc_nested_pins: FAIL, no {master} is placed in {path}")
    return found


def to_local(x, y, origin_x, origin_y, orient, width, height):
    local_x, local_y = x - origin_x, y - origin_y
    if orient in ("MY", "R180"):
        local_x = width - local_x
    if orient in ("MX", "R180"):
        local_y = height - local_y
    return local_x, local_y


def inside(x, y, box):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("violations")
    parser.add_argument("top_def")
    parser.add_argument("partition_def")
    parser.add_argument("partition_lef")
    parser.add_argument("macro_lef")
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--partition", default="wdma_channel")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    args = parser.parse_args()

    text = open(args.partition_lef).read()
    size = re.search(r"^MACRO %s\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;" % re.escape(args.partition), text, re.S | re.M)
    if not size:
        sys.exit(f"drc_nested_pins: FAIL, {args.partition} has no SIZE in {args.partition_lef}")
    partition_width, partition_height = float(size.group(1)), float(size.group(2))
    macro_width, macro_height, pins = lef_macro(args.macro_lef, args.macro)
    copies = def_placements(args.top_def, args.partition)
    macros = def_placements(args.partition_def, args.macro)

    markers = []
    for number, line in enumerate(open(args.violations), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            sys.exit(f"drc_nested_pins: FAIL, line {number} of {args.violations} is not 'RULE x1 y1 x2 y2'")
        if words[0] == args.rule:
            markers.append(tuple(float(value) for value in words[1:]))

    counts = {"on a supply pin": 0, "in a register file, off its pins": 0, "outside every register file": 0}
    examples = []
    for marker in markers:
        verdict = "outside every register file"
        for copy, copy_x, copy_y, copy_orient in copies:
            ends = [to_local(marker[0], marker[1], copy_x, copy_y, copy_orient, partition_width, partition_height),
                    to_local(marker[2], marker[3], copy_x, copy_y, copy_orient, partition_width, partition_height)]
            for macro, macro_x, macro_y, macro_orient in macros:
                local = [to_local(x, y, macro_x, macro_y, macro_orient, macro_width, macro_height) for x, y in ends]
                if not all(inside(x, y, (0, 0, macro_width, macro_height)) for x, y in local):
                    continue
                on_pin = any(all(inside(x, y, pin) for x, y in local) for pin in pins)
                verdict = "on a supply pin" if on_pin else "in a register file, off its pins"
                break
            if verdict != "outside every register file":
                break
        counts[verdict] += 1
        if verdict != "on a supply pin" and len(examples) < 10:
            examples.append((verdict, marker))

    print(f"drc_nested_pins: {len(markers)} {args.rule} markers in {args.violations}")
    for verdict, count in counts.items():
        print(f"drc_nested_pins: {count} {verdict}")
    for verdict, marker in examples:
        print(f"drc_nested_pins: {verdict}: {args.rule} at {marker}")
    if counts["on a supply pin"] != len(markers):
        print("drc_nested_pins: FAIL")
        return 1
    print("drc_nested_pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
