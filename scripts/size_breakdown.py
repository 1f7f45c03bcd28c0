#!/usr/bin/env python3
# usage: size_breakdown.py BUILD LEF... [--out FILE]
import argparse
import collections
import re
import sys
from pathlib import Path

LEVELS = ("wdma_channel", "wdma")
PARTITION = "wdma_channel"
COPIES = 4

# estimates of placed instances, from the specification
ESTIMATES = {"wdma_channel": 70000, "wdma": 35000}

CLASSES = (
    ("function", "synthesized function cells"),
    ("scan", "scan additions"),
    ("hold", "hold buffers and delay cells"),
    ("repair", "timing and design repair"),
    ("clock", "clock tree"),
    ("port", "port buffers and stream repeaters"),
    ("tie", "tie cells"),
    ("tap", "tap and end cells"),
    ("other", "other"),
    ("fill", "fill and decap"),
)

# masters that say what a cell is, whoever placed it
MASTER_RULES = (
    ("fill", re.compile(r"^(FILLER|DECAP)")),
    ("tap", re.compile(r"^TAPCELL")),
    ("tie", re.compile(r"^TIE(HI|LO)")),
)

# names that the flow's own scripts and the router's commands give to what they insert
NAME_RULES = (
    ("scan", re.compile(r"^scan_(lockup|out_gate)_\d")),
    ("clock", re.compile(r"^(clkbuf_|clkload\d|ring_balance_|clock_(memory_\d|trunk_\d|junction$|branch_|tap_|registers_head$|balance_\d))")),
    ("port", re.compile(r"^(input|output)\d+$|_(port_buffer|repeater)$")),
    ("hold", re.compile(r"^(hold\d+|scan_link_delay_\d+)$")),
    ("repair", re.compile(r"^(rebuffer|remap|load_slew|max_length|max_cap|fanout|split|clone|gate_clone|wire|buffer)\d+$")),
)

BUFFER = re.compile(r"^(BUF|HB)")
DELAY = re.compile(r"^HB")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


def fail(message):
    sys.exit(f"size_breakdown: FAIL, {message}")


def read_lefs(paths):
    sizes = {}
    pins = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"cannot read {path}")
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
                pin = None
    return sizes, pins


def read_synthesis(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    cells = {}
    pattern = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    for line in open(path):
        match = pattern.match(line)
        if match:
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        fail(f"no instances in {path}")
    return cells


def read_def(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    components = {}
    ports = {}
    nets = {}
    section = None
    pending = ""
    net = None
    for line in open(path):
        stripped = line.strip()
        if section is None:
            for name in ("COMPONENTS", "PINS", "NETS"):
                if stripped.startswith(name + " "):
                    section = name
            continue
        if stripped.startswith("END "):
            section = None
            net = None
            continue
        if section == "COMPONENTS":
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = pending.split()
            pending = ""
            if words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
        elif section == "PINS":
            words = stripped.split()
            if words[:1] == ["-"]:
                port = words[1].replace("\\", "")
            if "DIRECTION" in words:
                ports[port] = words[words.index("DIRECTION") + 1]
        elif section == "NETS":
            # the connections come first, up to the first option or the end of the net
            if stripped.startswith("- "):
                name = stripped.split()[1]
                net = name.replace("\\", "")
                nets[net] = []
                stripped = stripped[2 + len(name):]
            if net is None:
                continue
            connections, option, _ = stripped.partition("+")
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections.split(";")[0]):
                nets[net].append((inst.replace("\\", ""), pin))
            if option or ";" in connections:
                net = None
    if not components:
        fail(f"no components in {path}")
    return components, ports, nets


def classify(name, master, synthesized, blocks):
    if master in blocks:
        return "block"
    for kind, pattern in MASTER_RULES:
        if pattern.match(master):
            return kind
    if name in synthesized:
        return "function"
    for kind, pattern in NAME_RULES:
        if pattern.search(name):
            return kind
    return "other"


def port_group(port):
    groups = (
        ("stream", r"^stream"),
        ("fabric", r"^axi"),
        ("spine", r"^(desc|xlat|flush|drain|commit)_"),
        ("command and IOMMU", r"^(cmd|iommu)_"),
        ("ring", r"^ring_"),
        ("test", r"^(scan_|test_mode)"),
        ("reset", r"rst_n$"),
    )
    for group, pattern in groups:
        if re.search(pattern, port):
            return group
    return "other port"


def chain_origins(components, ports, nets, pins, classes, selected):
    driver = {}
    loads = collections.defaultdict(list)
    input_net = {}
    output_net = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                if ports.get(pin) == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = components.get(inst, "")
            direction = pins.get(master, {}).get(pin)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
                output_net[inst] = net
            elif direction == "INPUT":
                loads[net].append((inst, pin))
                if BUFFER.match(master):
                    input_net[inst] = net

    def kind_of(inst, pin):
        if inst == "PIN":
            return port_group(pin) + " port"
        master = components[inst]
        if master.startswith("fake"):
            return "register file"
        if master == PARTITION:
            return "partition " + port_group(pin)
        if master.startswith("ICG"):
            return "clock gate"
        if REGISTER.match(master):
            return "register " + ("SI" if pin == "SI" else "D" if pin == "D" else pin)
        return "logic"

    # each hold buffer's or delay cell's chain, back through buffers to what drives it and on to what it feeds
    origins = collections.Counter()
    origin_ports = collections.defaultdict(set)
    sinks = collections.Counter()
    for inst, kind in classes.items():
        if not selected(inst, kind):
            continue
        origin = "unresolved"
        source = inst
        for _ in range(64):
            net = input_net.get(source)
            if net not in driver:
                break
            source, pin = driver[net]
            if source == "PIN" or not BUFFER.match(components[source]) or classes[source] not in ("hold", "repair", "port"):
                origin = kind_of(source, pin)
                if source == "PIN":
                    origin_ports[origin].add(pin)
                break
        origins[origin] += 1

        reached = set()
        frontier = [inst]
        for _ in range(64):
            following = []
            for cell in frontier:
                for load, pin in loads.get(output_net.get(cell), ()):
                    if load != "PIN" and BUFFER.match(components[load]) and classes[load] in ("hold", "repair", "port"):
                        following.append(load)
                    else:
                        reached.add(kind_of(load, pin))
            if not following:
                break
            frontier = following
        sinks[" and ".join(sorted(reached)) or "nothing"] += 1
    for origin, names in origin_ports.items():
        origins[f"{origin} ({len(names)} ports)"] = origins.pop(origin)
    return origins, sinks


def measure(build, level, sizes, pins):
    synthesized = read_synthesis(build / level / "synth.v")
    components, ports, nets = read_def(build / level / "final.def")
    missing = sorted({master for master in list(components.values()) + list(synthesized.values()) if master not in sizes})
    if missing:
        fail(f"{level}: no LEF size for {', '.join(missing[:5])}")
    blocks = {master for master in sizes if not re.match(r"^[A-Z]", master) or master == PARTITION}
    classes = {name: classify(name, master, synthesized, blocks) for name, master in components.items()}

    table = collections.OrderedDict((kind, [0, 0.0, collections.Counter(), []]) for kind, _ in CLASSES)
    macros = collections.Counter()
    steps = collections.Counter()
    for name, kind in classes.items():
        master = components[name]
        if kind == "block":
            macros[master] += 1
            continue
        entry = table[kind]
        entry[0] += 1
        entry[1] += sizes[master]
        entry[2][re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
        if kind == "repair":
            steps[re.sub(r"\d+$", "", name)] += 1
        if kind == "other" and len(entry[3]) < 10:
            entry[3].append(f"{name} ({master})")

    synth_cells = {name: master for name, master in synthesized.items() if master not in blocks}
    kept = sum(1 for name in synth_cells if name in components)
    removed = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", master)
                                  for name, master in synth_cells.items() if name not in components)
    result = {
        "level": level,
        "table": table,
        "macros": macros,
        "synth_count": len(synth_cells),
        "synth_area": sum(sizes[master] for master in synth_cells.values()),
        "synth_blocks": len(synthesized) - len(synth_cells),
        "kept": kept,
        "steps": steps,
        "removed": removed,
    }

    def hold_cell(inst, kind):
        return kind == "hold" or DELAY.match(components.get(inst, ""))

    def repair_buffer(inst, kind):
        master = components.get(inst, "")
        return kind == "repair" and BUFFER.match(master) and not DELAY.match(master)

    result["origins"], result["sinks"] = chain_origins(components, ports, nets, pins, classes, hold_cell)
    result["repair_origins"], result["repair_sinks"] = chain_origins(components, ports, nets, pins, classes, repair_buffer)
    return result


def report(results, out):
    def line(text=""):
        print(text, file=out)

    placed_total = 0
    for result in results:
        level = result["level"]
        table = result["table"]
        line(f"level {level}")
        line(f"  {'class':36} {'count':>9} {'area um2':>11}  masters")
        for kind, title in CLASSES:
            count, area, masters, examples = table[kind]
            common = ", ".join(f"{master} {number}" for master, number in masters.most_common(4))
            delay = sum(number for master, number in masters.items() if DELAY.match(master))
            if delay and kind != "hold":
                common += f"; {delay} delay cells"
            line(f"  {title:36} {count:9d} {area:11.1f}  {common}")
            if kind == "repair":
                line("    by name: " + ", ".join(f"{step} {number}" for step, number in result["steps"].most_common()))
            for example in examples:
                line(f"    e.g. {example}")
        macro_text = ", ".join(f"{number} {master}" for master, number in sorted(result["macros"].items()))
        line(f"  {'macros and partitions':36} {sum(result['macros'].values()):9d}              {macro_text}")
        cells = sum(table[kind][0] for kind, _ in CLASSES if kind != "fill")
        cell_area = sum(table[kind][1] for kind, _ in CLASSES if kind != "fill")
        own_macros = sum(number for master, number in result["macros"].items() if master != PARTITION)
        placed = cells + own_macros
        standard = cells - table["tap"][0]
        line(f"  placed instances, fill apart        {placed:9d}  (estimate {ESTIMATES[level]}, {placed / ESTIMATES[level]:.2f} of it)")
        line(f"  standard cells, taps and fill apart {standard:9d}")
        line(f"  synthesized standard cells          {result['synth_count']:9d} {result['synth_area']:11.1f}"
             f"  ({result['synth_blocks']} macros and partitions apart)")
        line(f"  synthesized cells in the layout     {result['kept']:9d}")
        removed = result["removed"]
        line(f"  synthesized cells not in the layout {sum(removed.values()):9d}  "
             + ", ".join(f"{master} {number}" for master, number in removed.most_common(6)))
        line(f"  growth over synthesis, cells        {standard / result['synth_count']:9.2f}")
        line(f"  growth over synthesis, area         {cell_area / result['synth_area']:9.2f}  (taps included)")
        line("  hold buffers and delay cells by what drives their chain: "
             + ", ".join(f"{origin} {number}" for origin, number in result["origins"].most_common()))
        line("  hold buffers and delay cells by what their chain feeds: "
             + ", ".join(f"{sink} {number}" for sink, number in result["sinks"].most_common()))
        line("  repair buffers (delay cells apart) by what drives their chain: "
             + ", ".join(f"{origin} {number}" for origin, number in result["repair_origins"].most_common()))
        line("  repair buffers (delay cells apart) by what their chain feeds: "
             + ", ".join(f"{sink} {number}" for sink, number in result["repair_sinks"].most_common(12)))
        line()
        copies = COPIES if level == PARTITION else 1
        placed_total += copies * placed

    estimate = COPIES * ESTIMATES[PARTITION] + ESTIMATES["wdma"]
    line(f"block: {COPIES} x {PARTITION} + wdma, placed instances, fill apart {placed_total} "
         f"(estimate {estimate}, {placed_total / estimate:.2f} of it)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--out")
    args = parser.parse_args()

    build = Path(args.build)
    sizes, pins = read_lefs(args.lefs)
    results = [measure(build, level, sizes, pins) for level in LEVELS]
    if args.out:
        with open(args.out, "w") as out:
            report(results, out)
    report(results, sys.stdout)


if __name__ == "__main__":
    main()
