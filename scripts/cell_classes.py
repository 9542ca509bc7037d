#!/usr/bin/env python3
import re
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
INVERTER = re.compile(r"^INVx")


def read_def(path):
    components = {}
    register_outputs = set()
    inverter_inputs = {}
    with open(path) as source:
        text = source.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section or not nets:
        sys.exit(f"FAIL cell_classes: {path} has no COMPONENTS or NETS section")
    for record in section.group(1).split(";"):
        fields = record.split()
        if len(fields) >= 3 and fields[0] == "-":
            components[fields[1]] = fields[2]
    for record in nets.group(1).split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
        drivers = [inst for inst, pin in pins if pin == "QN" and SEQUENTIAL.match(components.get(inst, ""))]
        if not drivers:
            continue
        for inst, pin in pins:
            if pin == "A" and INVERTER.match(components.get(inst, "")):
                register_outputs.add(inst)
    return components, register_outputs


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S | re.M):
            sizes[name] = float(width) * float(height)
    return sizes


def classify(name, master, register_outputs):
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("TAPCELL"):
        return "end cells" if name.startswith("PHY_EDGE") else "taps"
    if master.startswith("fake"):
        return "macros"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("clkbuf_") or name.startswith("clkload") or name.startswith("clock_"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"^(input|output)\d+$", name):
        return "port buffers"
    if re.match(r"^(rebuffer|load_slew|remap|split|wire|gate_clone)", name):
        return "timing and slew repair"
    if master.startswith("ICG"):
        return "clock gates"
    if SEQUENTIAL.match(master):
        return "registers"
    if name in register_outputs:
        return "register output inverters"
    return "logic"


def main():
    components, register_outputs = read_def(sys.argv[1])
    sizes = read_sizes(sys.argv[2:])
    counts = {}
    areas = {}
    for name, master in components.items():
        kind = classify(name, master, register_outputs)
        counts[kind] = counts.get(kind, 0) + 1
        if master not in sizes:
            sys.exit(f"FAIL cell_classes: no size for {master}")
        areas[kind] = areas.get(kind, 0.0) + sizes[master]
    order = ["registers", "clock gates", "register output inverters", "logic", "timing and slew repair", "clock tree",
             "hold buffers", "port buffers", "spare cells", "taps", "end cells", "macros", "fill"]
    placed = [kind for kind in order if kind not in ("taps", "end cells", "macros", "fill")]
    print(f"{'class':28} {'cells':>8} {'area_um2':>10}")
    for kind in order:
        print(f"{kind:28} {counts.get(kind, 0):8d} {areas.get(kind, 0.0):10.1f}")
    print(f"{'placed cells':28} {sum(counts.get(kind, 0) for kind in placed):8d} {sum(areas.get(kind, 0.0) for kind in placed):10.1f}")
    unknown = set(counts) - set(order)
    if unknown:
        sys.exit(f"FAIL cell_classes: unclassified {sorted(unknown)}")


if __name__ == "__main__":
    main()
