#!/usr/bin/env python3
import csv
import fnmatch
import re
import sys
import tomllib

# the periods of the functional clocks, from the configuration's limits
PERIOD_PS = {}
GROUPS = (
    ("ha", r"ha_", "clk_core"),
    ("ccix0", r"ccix0_", "clk_div2"),
    ("ccix1", r"ccix1_", "clk_div2"),
    ("ccix2", r"ccix2_", "clk_div2"),
    ("ccix3", r"ccix3_", "clk_div2"),
    ("axi", r"axi_", "clk_div2"),
    ("ras", r"ras_", "clk_div4"),
    ("rst", r"rst_", "clk_core"),
    ("phase", r"div[24]_phase$", "clk_core"),
)
CORNERS = ("ss", "ff")
DIFFERENCE_PS = 5.0


def group_of(port):
    for name, pattern, clock in GROUPS:
        if re.match(pattern, port):
            return name, clock
    return None, None


# the allowances may stand in an included configuration
def unread_inputs(config):
    with open(config, "rb") as source:
        settings = tomllib.load(source)
    names = []
    for entry in settings.get("allow", []):
        if entry.get("what") == "unread_input":
            names += entry.get("names", [])
    included = settings.get("include", [])
    if isinstance(included, str):
        included = [included]
    for path in included:
        names += unread_inputs(path)
    return names


def clock_periods(config):
    with open(config, "rb") as source:
        settings = tomllib.load(source)
    periods = {}
    for clock in settings.get("timing", {}).get("clock", []):
        for name in clock["name"]:
            periods[name] = round(clock["period_ns"] * 1000)
    included = settings.get("include", [])
    if isinstance(included, str):
        included = [included]
    for path in included:
        periods.update(clock_periods(path))
    return periods


# the configuration's names are globs in which brackets stand for themselves,
# and a bus name covers its bits
def allowed_unread(port, names):
    base = port.split("[")[0]
    for name in names:
        pattern = name.replace("[", "[[]")
        if fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(base, pattern):
            return True
    return False


def read_top(path, corner, allowed, worst, problems, notes):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        problems.append(f"{path} holds no port")
    for row in rows:
        port = row["port"]
        if port == "exception":
            notes.append(f"{corner}: the top leaves out the slice's {row['direction']}")
            continue
        group, clock = group_of(port)
        if group is None:
            continue
        key = (group, row["direction"], corner)
        worst.setdefault(key, [None, None, 0])
        if row["arcs"] == "0":
            if not allowed_unread(port, allowed):
                problems.append(f"{group}: {port} has no arc in the {corner} model")
            continue
        if row["setup_ps"] == "untimed":
            problems.append(f"{group}: {port} is untimed at {corner}")
            continue
        outside = row["launch"] if row["direction"] == "input" else row["capture"]
        if outside != f"neighbour_{clock}":
            problems.append(f"{group}: {port} is timed against {outside} at {corner}, not neighbour_{clock}")
        if int(row["setup_relation_ps"]) != PERIOD_PS[clock] or int(row["hold_relation_ps"]) != 0:
            problems.append(f"{group}: {port} has a setup window of {row['setup_relation_ps']} ps and a hold window of "
                            f"{row['hold_relation_ps']} ps at {corner}, not one {clock} period of {PERIOD_PS[clock]} ps and 0")
        entry = worst[key]
        for index, column in ((0, "setup_ps"), (1, "hold_ps")):
            value = float(row[column])
            entry[index] = value if entry[index] is None else min(entry[index], value)
        entry[2] += 1


def read_flat(path, corner, flat):
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["setup_ps"] != "untimed":
                flat[row["group"], row["direction"], corner] = (float(row["setup_ps"]), float(row["hold_ps"]))


def main():
    arguments = sys.argv[1:]
    if len(arguments) not in (4, 6):
        sys.exit("usage: top_report.py CONFIG SS_TOP FF_TOP REPORT [SS_FLAT FF_FLAT]")
    config, ss_top, ff_top, report_path = arguments[:4]
    worst, flat, problems, notes = {}, {}, [], []
    try:
        allowed = unread_inputs(config)
        PERIOD_PS.update(clock_periods(config))
        missing = [clock for clock in ("clk_core", "clk_div2", "clk_div4") if clock not in PERIOD_PS]
        if missing:
            print(f"FAIL top_timing: {config} gives no period of {', '.join(missing)}")
            return 1
        for corner, path in zip(CORNERS, (ss_top, ff_top)):
            read_top(path, corner, allowed, worst, problems, notes)
        if len(arguments) == 6:
            for corner, path in zip(CORNERS, arguments[4:]):
                read_flat(path, corner, flat)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL top_timing: {error}")
        return 1

    lines = ["Port timing of sf_slice at a top that reads only its timing model, written by "
             "scripts/top_report.py (make -f checks.mk check_top_timing)", ""]
    lines += [
        "Worst slack in ps of each port group through the model and the top's constraints.",
        "Where the flat figures are given, they are the block's sign-off timing of the same",
        "layout, and the difference is the top's figure less the flat one.",
        "",
        f"{'group':<8}{'dir':<5}{'corner':<8}{'ports':>6}{'setup':>9}{'hold':>9}{'flat setup':>12}{'flat hold':>11}"
        f"{'diff setup':>12}{'diff hold':>11}",
    ]
    differences = []
    for corner in CORNERS:
        for name, _, _ in GROUPS:
            for direction in ("input", "output"):
                key = (name, direction, corner)
                if key not in worst:
                    continue
                setup, hold, ports = worst[key]
                if not ports:
                    problems.append(f"{name}: no {direction} of the group is timed at {corner}")
                    continue
                for value, check in ((setup, "setup"), (hold, "hold")):
                    if value < 0:
                        problems.append(f"{name} {direction}s miss {check} by {-value:.1f} ps at {corner}")
                row = f"{name:<8}{direction[:3]:<5}{corner:<8}{ports:>6}{setup:>9.1f}{hold:>9.1f}"
                if key in flat:
                    flat_setup, flat_hold = flat[key]
                    row += f"{flat_setup:>12.1f}{flat_hold:>11.1f}{setup - flat_setup:>12.1f}{hold - flat_hold:>11.1f}"
                    for value, check in ((setup - flat_setup, "setup"), (hold - flat_hold, "hold")):
                        if abs(value) > DIFFERENCE_PS:
                            differences.append(f"{name} {direction}s, {check} at {corner}: {value:+.1f} ps")
                lines.append(row)
    if flat:
        lines += ["", f"Differences over {DIFFERENCE_PS:.0f} ps", ""] + [f"- {item}" for item in differences or ["none"]]
    if notes:
        lines += ["", "Notes", ""] + [f"- {note}" for note in sorted(set(notes))]
    if problems:
        lines += ["", "Misses", ""] + [f"- {problem}" for problem in problems]
    lines.append("")
    with open(report_path, "w") as report:
        report.write("\n".join(lines))

    print("\n".join(lines[2:]))
    if problems:
        print(f"FAIL top_timing: {len(problems)} miss(es), see {report_path}")
        return 1
    print(f"PASS top_timing: every port group is timed on its own clock and met at ss and ff, see {report_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
