#!/usr/bin/env python3
import re
import sys

LIMIT = 0.35
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fake(ram|regfile)_")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")


def read_components(path):
    components = []
    statement = ""
    declared = None
    with open(path) as design:
        for number, line in enumerate(design, 1):
            text = line.strip()
            if declared is None:
                header = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                if header:
                    declared = int(header.group(1))
                continue
            if text.startswith("END COMPONENTS"):
                if len(components) != declared:
                    raise ValueError(f"{path}: {len(components)} components read, {declared} declared")
                return components
            statement += " " + text
            if not statement.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            if not match:
                raise ValueError(f"{path}:{number}: unparsed component: {statement.strip()}")
            components.append((match.group(1), match.group(2), statement))
            statement = ""
    raise ValueError(f"{path}: no complete COMPONENTS section")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_slvt.py DESIGN.def")
    path = sys.argv[1]
    try:
        components = read_components(path)
    except (OSError, ValueError) as error:
        print(f"FAIL check_slvt: {error}")
        return 1

    counts = {name: 0 for name in FLAVOURS.values()}
    unplaced = 0
    for name, master, statement in components:
        if MACRO.match(master) or PHYSICAL.match(master):
            continue
        match = CELL.match(master)
        if not match:
            print(f"FAIL check_slvt: {name} has master {master}, which is neither a kit cell nor a macro")
            return 1
        if not re.search(r"\+\s+(PLACED|FIXED)\b", statement):
            unplaced += 1
        counts[FLAVOURS[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0 or unplaced:
        print(f"FAIL check_slvt: {total} standard cells, {unplaced} of them not placed, in {path}")
        return 1
    share = counts["SLVT"] / total
    print(f"{path}: {total} standard cells without taps, fillers and decaps")
    for flavour, count in counts.items():
        print(f"  {flavour:<5}{count:>8}{100 * count / total:>8.2f}%")
    if share > LIMIT:
        print(f"FAIL check_slvt: SLVT share {100 * share:.2f}% exceeds {100 * LIMIT:.0f}%")
        return 1
    print(f"PASS check_slvt: SLVT share {100 * share:.2f}%, limit {100 * LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
