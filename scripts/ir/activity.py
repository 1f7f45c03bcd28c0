import argparse
import os
import re
import sys

import numpy

SCALES = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
RANGE = re.compile(r"^\[(-?\d+)(?::(-?\d+))?\]$")


def read_window(path):
    figures = {}
    marks = {}
    passed = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE" and words[1] in ("virus_from_ns", "virus_to_ns"):
                figures[words[1]] = float(words[2])
            elif words[:1] == ["ir_window"]:
                if len(words) != 7 or words[1] != "from_ns" or words[3] != "to_ns":
                    raise ValueError(f"{path}: cannot read the window line: {line.strip()}")
                marks = {"virus_from_ns": float(words[2]), "virus_to_ns": float(words[4])}
            elif line.strip() == "BENCH PASS":
                passed = True
    if not passed:
        raise ValueError(f"{path}: the workload run did not pass")

    # the testbench's own bounds win over the wrapper's
    if len(figures) == 2:
        return figures["virus_from_ns"], figures["virus_to_ns"], "testbench"
    if figures:
        raise ValueError(f"{path}: only one of the testbench's window bounds is printed")
    if len(marks) == 2:
        return marks["virus_from_ns"], marks["virus_to_ns"], "wrapper"
    raise ValueError(f"{path}: no window bounds")


def read_header(handle):
    scopes = []
    variables = {}
    scale = None
    text = []
    for raw in handle:
        line = raw.decode(errors="replace")
        text.append(line)
        if "$end" not in line:
            continue
        words = " ".join(text).split()
        text = []
        if not words:
            continue
        if words[0] == "$timescale":
            value = "".join(words[1:-1])
            match = re.match(r"^(\d+)([a-z]+)$", value)
            if not match or match.group(2) not in SCALES:
                raise ValueError(f"cannot read the time scale {value}")
            scale = int(match.group(1)) * SCALES[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            if kind in ("parameter", "real", "event"):
                continue
            bits = None
            if len(words) == 7:
                match = RANGE.match(words[5])
                if not match:
                    raise ValueError(f"cannot read the range of {name}: {words[5]}")
                msb = int(match.group(1))
                lsb = int(match.group(2)) if match.group(2) is not None else msb
                step = -1 if msb >= lsb else 1
                bits = list(range(msb, lsb + step, step))
                if len(bits) != width:
                    raise ValueError(f"{name}: range {words[5]} is not {width} bits")
            elif width != 1:
                raise ValueError(f"{name}: {width} bits without a range")
            variables.setdefault(code, []).append((".".join(scopes + [name]), width, bits))
        elif words[0] == "$enddefinitions":
            if scale is None:
                raise ValueError("the dump states no time scale")
            return variables, scale
    raise ValueError("the dump ends inside its header")


def read_changes(handle, variables, begin, end):
    current = {}
    changes = {}
    time = 0
    for raw in handle:
        head = raw[:1]
        if head == b"#":
            time = int(raw[1:])
            if time > end:
                break
            continue
        if head in (b"b", b"B"):
            value, code = raw[1:].split()
        elif head in (b"0", b"1", b"x", b"X", b"z", b"Z"):
            value, code = raw[:1], raw[1:].strip()
        elif head == b"$":
            # after $dumpoff every signal reads x, so a window that reaches it would lose its toggles
            if raw.startswith(b"$dumpoff") and time <= end:
                raise ValueError(f"the dump stops at {time}, inside the window that ends at {end}")
            continue
        elif head in (b"r", b"R") or not raw.strip():
            continue
        else:
            raise ValueError(f"cannot read the dump line {raw[:60]!r}")
        code = code.decode()
        if code not in variables:
            continue
        if time <= begin:
            current[code] = value
        else:
            changes.setdefault(code, []).append((time, value))
    if time < end:
        raise ValueError(f"the dump ends at {time} before the window's end at {end}")
    return current, changes


def bit_rows(values, width):
    rows = []
    for value in values:
        value = value.lower()
        if len(value) < width:
            fill = value[:1] if value[:1] in (b"x", b"z") else b"0"
            value = fill * (width - len(value)) + value
        rows.append(value[-width:])
    return numpy.frombuffer(b"".join(rows), dtype=numpy.uint8).reshape(len(rows), width)


def activity(start, changes, width, begin, end):
    values = [start] + [value for _, value in changes]
    times = numpy.array([begin] + [time for time, _ in changes] + [end], dtype=numpy.float64)
    rows = bit_rows(values, width)
    known = (rows == ord("0")) | (rows == ord("1"))
    flips = (rows[1:] != rows[:-1]) & known[1:] & known[:-1]
    high = (rows == ord("1")) * numpy.diff(times)[:, None]
    return flips.sum(axis=0), high.sum(axis=0) / (end - begin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("log")
    parser.add_argument("--design", required=True, help="scope of the design in the dump")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=SCOPE: a file NAME.tsv for the signals under SCOPE, relative to the design")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    begin_ns, end_ns, source = read_window(arguments.log)
    with open(arguments.dump, "rb") as handle:
        variables, scale = read_header(handle)
        begin = round(begin_ns * 1e3 / scale)
        end = round(end_ns * 1e3 / scale)
        current, changes = read_changes(handle, variables, begin, end)

    clock = f"{arguments.design}.{arguments.clock}"
    clock_codes = [code for code, entries in variables.items() if any(path == clock for path, _, _ in entries)]
    if len(clock_codes) != 1:
        raise ValueError(f"the dump has no single signal {clock}")
    edges = sum(1 for _, value in changes.get(clock_codes[0], []) if value == b"1")
    if edges < 100:
        raise ValueError(f"{clock} rises {edges} times in the window")

    levels = []
    for entry in arguments.level:
        name, _, scope = entry.partition("=")
        prefix = arguments.design + ("." + scope if scope else "") + "."
        levels.append((name, prefix, []))

    for code, entries in variables.items():
        width = entries[0][1]
        if code not in current and code not in changes:
            continue
        start = current.get(code, b"x")
        flips, duty = activity(start, changes.get(code, []), width, begin, end)
        for path, _, bits in entries:
            # a signal belongs to the innermost level whose scope holds it
            owners = [level for level in levels if path.startswith(level[1])]
            if not owners:
                continue
            name, prefix, rows = max(owners, key=lambda level: len(level[1]))
            local = path[len(prefix):]
            if bits is None:
                rows.append((local, flips[0] / edges, duty[0]))
            else:
                for index, bit in enumerate(bits):
                    rows.append((f"{local}[{bit}]", flips[index] / edges, duty[index]))

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "window.txt"), "w") as handle:
        handle.write(f"from_ns {begin_ns}\nto_ns {end_ns}\nsource {source}\ncycles {edges}\n")
    for name, prefix, rows in levels:
        if not rows:
            raise ValueError(f"no signal under {prefix}")
        with open(os.path.join(arguments.out, f"{name}.tsv"), "w") as handle:
            for local, rate, duty in sorted(rows):
                handle.write(f"{local}\t{rate:.6g}\t{duty:.6g}\n")
        mean = sum(rate for _, rate, _ in rows) / len(rows)
        print(f"activity {name}: {len(rows)} bits, mean {mean:.4f} transitions a cycle")
    print(f"activity window {begin_ns} to {end_ns} ns ({source}), {edges} cycles of {arguments.clock}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"activity: {error}", file=sys.stderr)
        sys.exit(1)
