#!/usr/bin/env python3
import re
import sys


def read_used(path):
    used = {}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if words:
                used[words[0]] = (words[1], dict(word.split("=", 1) for word in words[3:]))
    return used


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("loose", "swapped"):
        sys.exit("usage: spare_fault.py loose|swapped USED_SPARES DEF OUTPUT")
    mode, listing, source, output = sys.argv[1:]
    used = read_used(listing)
    nand = next((name for name, (master, pins) in used.items()
                 if master.startswith("NAND2") and {"A", "B"} <= set(pins)), None)
    if nand is None:
        sys.exit(f"spare_fault.py: {listing} lists no NAND2 spare with both inputs")
    with open(source) as layout:
        text = layout.read()

    # loose: the input of an unused spare inverter leaves its tie for the
    # function net on the listed NAND2's input A
    # swapped: the listed NAND2's inputs change places, which keeps its
    # function but not the nets that the list gives
    if mode == "loose":
        inverters = re.findall(r"^\s*- (spare_\d+_inv0) ", text, re.MULTILINE)
        spare = next((name for name in inverters if name not in used), None)
        if spare is None:
            sys.exit(f"spare_fault.py: every spare inverter of {source} is used")
        moved = f"( {spare} A )"
        anchor = f"( {nand} A )"
        if text.count(moved) != 1 or text.count(anchor) != 1:
            sys.exit(f"spare_fault.py: {moved} or {anchor} is not on exactly one net")
        text = text.replace(" " + moved, "").replace(anchor, f"{anchor} {moved}")
        print(f"fault: {spare}/A joined to {used[nand][1]['A']}, the net of {nand}/A")
    else:
        pins = [f"( {nand} A )", f"( {nand} B )"]
        if text.count(pins[0]) != 1 or text.count(pins[1]) != 1:
            sys.exit(f"spare_fault.py: {nand} inputs are not on exactly one net each")
        text = text.replace(pins[0], "( swapped )").replace(pins[1], pins[0]).replace("( swapped )", pins[1])
        print(f"fault: {nand}/A and {nand}/B change places")

    with open(output, "w") as layout:
        layout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
