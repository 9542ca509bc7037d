#!/usr/bin/env python3
import sys

INSERTION_LIMIT_PS = {"clk_core": 350.0, "clk_div2": 420.0, "clk_div4": 420.0}
SKEW_LIMIT_PS = 80.0
# release 2.0's own target, half the limit
CORE_SKEW_TARGET_PS = 40.0
TARGET_KEY = "clock_core_skew"
CROSSING_LIMIT_PS = 80.0
CORNERS = ("ss", "ff")
DIVIDED = ("clk_div2", "clk_div4")


def read_table(path, clocks, crossings, spares, notes, problems):
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                notes.append(line.strip("# \n"))
            elif words[0] == "clock" and len(words) == 7:
                corner, clock = words[1], words[2]
                clocks[corner, clock] = (int(words[3]), *map(float, words[4:7]))
            elif words[0] == "crossing" and len(words) == 8:
                corner, divided, side = words[1], words[2], words[3]
                crossings[corner, divided, side] = (int(words[4]), *map(float, words[5:8]))
            elif words[0] == "spares" and len(words) == 4 and words[2] == "tied" and words[3].isdigit():
                spares["tied", words[1]] = int(words[3])
            elif words[0] == "spare" and len(words) == 5:
                corner, inst = words[1], words[2]
                spares.setdefault(("clocked", corner), {})[inst] = (words[3], words[4])
            elif words[0] == "unclocked":
                problems.append(f"clock sink with no single clock: {' '.join(words[1:])}")
            else:
                problems.append(f"{path}:{number}: unparsed line: {line.strip()}")


# flops among the spares that a change order used: name master role pin=net ...
def used_spare_flops(path, problems):
    flops = set()
    with open(path) as used:
        for number, line in enumerate(used, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 4 or not all("=" in word for word in words[3:]):
                problems.append(f"{path}:{number}: unparsed line: {line.strip()}")
            elif words[1].startswith("DFF"):
                flops.add(words[0])
    return flops


# a miss whose key stands in tb/pending is open, not failed
def listed(key):
    try:
        with open("tb/pending") as pending:
            return any(line.split()[:1] == [key] for line in pending)
    except OSError:
        return False


def main():
    arguments = sys.argv[1:]
    target = "-f checks.mk check_clocks"
    spares_used = None
    while len(arguments) > 3 and arguments[0] in ("--target", "--spares"):
        if arguments[0] == "--target":
            target = arguments[1]
        else:
            spares_used = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 3:
        sys.exit("usage: clock_report.py [--target MAKE_TARGET] [--spares USED_SPARES] SS_TABLE FF_TABLE REPORT")
    ss_table, ff_table, report_path = arguments
    clocks, crossings, spares, notes, problems = {}, {}, {}, [], []
    used_flops = set()
    try:
        for path in (ss_table, ff_table):
            read_table(path, clocks, crossings, spares, notes, problems)
        if spares_used is not None:
            used_flops = used_spare_flops(spares_used, problems)
    except OSError as error:
        print(f"FAIL check_clocks: {error}")
        return 1

    rows = []
    for corner in CORNERS:
        for clock in ("clk_core",) + DIVIDED:
            if (corner, clock) not in clocks:
                problems.append(f"no figures for {clock} at {corner}")
                continue
            sinks, low, mean, high = clocks[corner, clock]
            skew = high - low
            verdict = "met"
            if skew > SKEW_LIMIT_PS:
                verdict = "MISSED"
                problems.append(f"{clock} skew {skew:.1f} ps at {corner} exceeds {SKEW_LIMIT_PS:.0f} ps")
            if corner == "ss" and high > INSERTION_LIMIT_PS[clock]:
                verdict = "MISSED"
                problems.append(f"{clock} insertion delay {high:.1f} ps at ss exceeds {INSERTION_LIMIT_PS[clock]:.0f} ps")
            rows.append((clock, corner, sinks, low, mean, high, skew, INSERTION_LIMIT_PS[clock], verdict))

    crossing_rows = []
    for corner in CORNERS:
        for divided in DIVIDED:
            core = crossings.get((corner, divided, "clk_core"))
            other = crossings.get((corner, divided, divided))
            if core is None or other is None:
                problems.append(f"no crossing figures for clk_core and {divided} at {corner}")
                continue
            low = min(core[1], other[1])
            high = max(core[3], other[3])
            skew = high - low
            verdict = "met"
            if skew > CROSSING_LIMIT_PS:
                verdict = "MISSED"
                problems.append(f"crossing skew clk_core to {divided} {skew:.1f} ps at {corner} exceeds {CROSSING_LIMIT_PS:.0f} ps")
            crossing_rows.append((divided, corner, core, other, low, high, skew, verdict))

    lines = [f"Clock insertion delay and crossing skew of sf_slice, written by scripts/clock_report.py (make {target})", ""]
    lines += notes
    lines += [
        "",
        "Latencies are clock arrivals at the register and macro clock pins, from the",
        "clk_core port, without the on-chip variation derate. The divider flops are",
        "left out of clk_core. The insertion limit is judged at ss, skew at both corners.",
        "",
        "Insertion delay and skew within each clock (ps)",
        "",
        f"{'clock':<10}{'corner':<8}{'sinks':>7}{'min':>9}{'mean':>9}{'max':>9}{'skew':>8}{'cap':>7}  result",
    ]
    for clock, corner, sinks, low, mean, high, skew, cap, verdict in rows:
        lines.append(f"{clock:<10}{corner:<8}{sinks:>7}{low:>9.1f}{mean:>9.1f}{high:>9.1f}{skew:>8.1f}{cap:>7.0f}  {verdict}")
    lines += [
        "",
        "Skew at the crossing registers (ps)",
        "",
        "Registers are those at either end of a timed path between clk_core and the",
        "divided clock. Skew is the latest arrival less the earliest over both sides.",
        "",
        f"{'clocks':<20}{'corner':<8}{'core regs':>10}{'core mean':>11}{'div regs':>10}{'div mean':>10}"
        f"{'min':>9}{'max':>9}{'skew':>8}  result",
    ]
    for divided, corner, core, other, low, high, skew, verdict in crossing_rows:
        lines.append(f"{'clk_core/' + divided:<20}{corner:<8}{core[0]:>10}{core[2]:>11.1f}{other[0]:>10}{other[2]:>10.1f}"
                     f"{low:>9.1f}{high:>9.1f}{skew:>8.1f}  {verdict}")
    lines.append("")

    # spare flops: those still tied are left out, those clocked are registers
    spare_rows = []
    for corner in CORNERS:
        if ("tied", corner) not in spares:
            problems.append(f"no count of tied spare flops at {corner}")
        clocked = spares.get(("clocked", corner), {})
        for inst in sorted(used_flops - set(clocked)):
            problems.append(f"spare flop {inst}, which {spares_used} lists, is left out at {corner} as still tied")
        for inst, (clock, crossing) in sorted(clocked.items()):
            verdict = "counted"
            if clock not in ("clk_core",) + DIVIDED:
                verdict = "MISSED"
                problems.append(f"spare flop {inst} is off its tie but clocked by {clock} at {corner}")
            elif spares_used is not None and inst not in used_flops:
                verdict = "MISSED"
                problems.append(f"spare flop {inst} is off its tie, but {spares_used} does not list it")
            spare_rows.append((inst, corner, clock, crossing, verdict))
    if spare_rows or spares_used is not None:
        tied = ", ".join(f"{spares.get(('tied', corner), 'none')} at {corner}" for corner in CORNERS)
        lines += [
            "Spare flops",
            "",
            f"Spare flops whose clock pin is on their cluster's tie are left out ({tied}).",
            "The others are registers of their clock above, and of the crossings they",
            "launch or capture.",
            "",
            f"{'spare':<20}{'corner':<8}{'clock':<10}{'crossings':<32}  result",
        ]
        for inst, corner, clock, crossing, verdict in spare_rows:
            lines.append(f"{inst:<20}{corner:<8}{clock:<10}{crossing:<32}  {verdict}")
        lines.append("")
    open_items = []
    if ("ss", "clk_core") in clocks:
        sinks, low, mean, high = clocks["ss", "clk_core"]
        skew = high - low
        verdict = "met"
        if skew > CORE_SKEW_TARGET_PS:
            text = f"clk_core skew {skew:.1f} ps at ss exceeds the release target of {CORE_SKEW_TARGET_PS:.0f} ps"
            if listed(TARGET_KEY):
                verdict = f"open, listed in tb/pending as {TARGET_KEY}"
                open_items.append(text)
            else:
                verdict = "MISSED"
                problems.append(text)
        lines += [f"Release target: clk_core skew at ss at most {CORE_SKEW_TARGET_PS:.0f} ps, "
                  f"{skew:.1f} ps, {verdict}", ""]
    if problems:
        lines += ["Misses", ""] + [f"- {problem}" for problem in problems] + [""]
    with open(report_path, "w") as report:
        report.write("\n".join(lines))

    print("\n".join(lines[8:]))
    if problems:
        print(f"FAIL check_clocks: {len(problems)} miss(es), see {report_path}")
        return 1
    for item in open_items:
        print(f"OPEN {item} (listed in tb/pending as {TARGET_KEY})")
    print(f"PASS check_clocks: insertion, skew and crossing skew within limits, see {report_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
