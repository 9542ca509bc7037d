#!/usr/bin/env python3
import os
import re
import sys

ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[-0-9.]+\s+)?(?:[-0-9.]+\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])?\s*(\S.*)$")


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
        paths.append({"group": group.group(1), "start": start, "end": end.group(1),
                      "slack": float(slack.group(1)), "rows": rows, "capture": capture})
    if not paths:
        sys.exit(f"FAIL path_summary: no path in {path}")
    return paths


def describe(path):
    rows = path["rows"]
    launch = None
    external = None
    first = None
    for index, (delay, time, text) in enumerate(rows):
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
        words.append(f"launch clock {1000 * launch:.1f} ps")
    if path["capture"] is not None:
        words[-1] += f", capture clock {1000 * path['capture']:.1f} ps"
    else:
        words[-1] += ", captured at the port's output delay"
    words.append(f"{len(stages)} stages, data {1000 * (arrival - launch - (external or 0.0)):.1f} ps, "
                 f"largest {', '.join(f'{name} {1000 * delay:.1f}' for delay, name in largest)}")
    return words


def main():
    folder = sys.argv[1]
    print("worst path of each clock, from the sign-off timing reports in " + folder)
    for mode, corner, check in (("func", "SS", "setup"), ("shift", "SS", "setup"), ("func", "FF", "hold"), ("shift", "FF", "hold")):
        report = os.path.join(folder, mode, corner, check + ".rpt")
        if not os.path.exists(report):
            sys.exit(f"FAIL path_summary: no report {report}")
        seen = set()
        for path in parse_paths(report):
            if path["group"] in seen:
                continue
            seen.add(path["group"])
            words = describe(path)
            print(f"{check} {mode} {corner} {words[0]}")
            for word in words[1:]:
                print(f"    {word}")


if __name__ == "__main__":
    main()
