#!/usr/bin/env python3
import os
import re
import sys

ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[-0-9.]+\s+)?(?:[-0-9.]+\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])?\s*(\S.*)$")
SCAN_PORT = re.compile(r"scan_(in|out|en|mode)\b")
SCAN_PINS = ("SI", "SE")


def parse_paths(path):
    with open(path) as report:
        text = report.read()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split(" (")[0].strip()
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not group or not end or not slack:
            sys.exit(f"FAIL path_summary: unparsed path in {path}")
        rows = []
        required = []
        target = rows
        for line in lines:
            match = ROW.match(line)
            if match and not line.strip().startswith("Fanout"):
                target.append((float(match.group(1)), float(match.group(2)), match.group(4).strip()))
            if "data arrival time" in line:
                target = required
        capture = None
        for delay, time, text in required:
            if text.startswith("clock ") and text.endswith("edge)"):
                edge = time
            if text.startswith(end.group(1) + "/"):
                capture = time - edge
        if not rows:
            sys.exit(f"FAIL path_summary: no arrival rows for {end.group(1)} in {path}")
        paths.append({"group": group.group(1), "start": start, "end": end.group(1), "pin": rows[-1][2].split(" (")[0],
                      "slack": float(slack.group(1)), "rows": rows, "capture": capture})
    if not paths:
        sys.exit(f"FAIL path_summary: no path in {path}")
    return paths


def describe(path):
    rows = path["rows"]
    edge = 0.0
    launch = None
    external = None
    first = None
    for index, (delay, time, text) in enumerate(rows):
        if text.startswith("clock ") and text.endswith("edge)"):
            edge = time
        if text == "input external delay":
            external = delay
            launch = time - delay
            first = index + 1
            break
        if text.startswith(path["start"] + "/"):
            launch = time
            first = index + 1
            break
    if first is None:
        sys.exit(f"FAIL path_summary: no launch point for {path['start']}")
    stages = []
    for delay, time, text in rows[first:]:
        cell = re.search(r"\((\w+?)_ASAP7_75t_\w+\)|\((fake\w+)\)", text)
        if cell and delay > 0:
            stages.append((delay, cell.group(1) or cell.group(2)))
    arrival = rows[-1][1] if rows else 0.0
    largest = sorted(stages, reverse=True)[:3]
    words = [f"{path['group']} slack {1000 * path['slack']:.1f} ps",
             f"from {path['start']} to {path['end']}"]
    if external is not None:
        words.append(f"input delay {1000 * external:.1f} ps")
    else:
        words.append(f"launch clock {1000 * (launch - edge):.1f} ps")
    if path["capture"] is not None:
        words[-1] += f", capture clock {1000 * path['capture']:.1f} ps"
    else:
        words[-1] += ", captured at the port's output delay"
    words.append(f"{len(stages)} stages, data {1000 * (arrival - launch - (external or 0.0)):.1f} ps, "
                 f"largest {', '.join(f'{name} {1000 * delay:.1f}' for delay, name in largest)}")
    return words


def clocks(folder):
    constraints = os.path.join(folder, "effective.sdc")
    if not os.path.exists(constraints):
        sys.exit(f"FAIL path_summary: no constraints {constraints}")
    with open(constraints) as sdc:
        names = re.findall(r"^create_(?:generated_)?clock\s.*?-name\s+(\S+)", sdc.read(), re.M)
    if not names:
        sys.exit(f"FAIL path_summary: no clock in {constraints}")
    return names


# In func mode the scan ports are budgeted on clk_core, so their paths can stand ahead of a clock's functional ones.
# The report keeps one path per endpoint, so a scan port that reaches a functional pin would hide that pin's own paths.
def functional(paths, label, report):
    for path in paths:
        if SCAN_PORT.match(path["end"]) or path["pin"].rsplit("/", 1)[-1] in SCAN_PINS:
            continue
        if SCAN_PORT.match(path["start"]):
            sys.exit(f"FAIL path_summary: {label} path from {path['start']} to {path['pin']} hides the functional paths to that pin in {report}")
        return path
    sys.exit(f"FAIL path_summary: {label} has no functional path among the {len(paths)} paths of {report}")


def main():
    folder = sys.argv[1]
    print("worst path of each clock, from the sign-off timing reports in " + folder)
    for mode, corner, check in (("func", "SS", "setup"), ("shift", "SS", "setup"), ("func", "FF", "hold"), ("shift", "FF", "hold")):
        report = os.path.join(folder, mode, corner, check + ".rpt")
        if not os.path.exists(report):
            sys.exit(f"FAIL path_summary: no report {report}")
        groups = {}
        for path in parse_paths(report):
            groups.setdefault(path["group"], []).append(path)
        for clock in clocks(os.path.dirname(report)):
            if clock not in groups:
                sys.exit(f"FAIL path_summary: no {check} path of {clock} in {report}")
        for group, paths in groups.items():
            label = f"{check} {mode} {corner}"
            words = describe(paths[0])
            print(f"{label} {words[0]}")
            for word in words[1:]:
                print(f"    {word}")
            if (mode, check) != ("func", "setup"):
                continue
            path = functional(paths, f"{label} {group}", report)
            words = describe(path)
            print(f"{label} {group} functional slack {1000 * path['slack']:.1f} ps")
            if path is paths[0]:
                print("    the path above")
                continue
            for word in words[1:]:
                print(f"    {word}")


if __name__ == "__main__":
    main()
