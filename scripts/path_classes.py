#!/usr/bin/env python3
"""Setup slack by path class, from the endpoints that flow/path_classes.tcl
writes for one stage. Each endpoint falls in the first class whose rule its
worst path meets; a line that does not parse stops the script."""
import sys

# (class, rule) in order of precedence
CLASSES = [
    ("clock gate enables", lambda p: p["end_cell"].startswith("ICG") or "_gate." in p["end"]),
    ("crossings", lambda p: p["start_clock"] != p["end_clock"] and "-" not in (p["start_clock"], p["end_clock"])
        and not p["start"].startswith("port:") and not p["end"].startswith("port:")),
    ("home agent inputs", lambda p: p["start"].startswith("port:ha_")),
    ("other ports", lambda p: p["start"].startswith("port:") or p["end"].startswith("port:")),
    ("SRAM addresses and enables", lambda p: p["end_cell"].startswith("fake")),
    ("I1 conflict check and allocation", lambda p: p["start"].startswith("u_core.u_intake.")
        or p["end"].startswith("u_core.u_intake.") or p["end"].startswith("u_core.u_dir.d1_")),
    ("D2 correction and tag compare", lambda p: p["start"].startswith("u_core.u_dir.d2_")
        or p["start_cell"].startswith("fake")),
    ("D3 merge and victim choice", lambda p: p["start"].startswith(("u_core.u_dir.d3_", "u_core.u_dir.history_",
                                                                    "u_core.u_dir.s1_"))),
    ("snoop pick", lambda p: p["start"].startswith("u_core.u_snoop.")),
    ("completion", lambda p: p["start"].startswith("u_core.u_completion.") or p["end"].startswith("u_core.u_completion.")),
    ("tracker", lambda p: p["start"].startswith("u_core.u_tracker.")),
    ("other", lambda p: True),
]

FIELDS = ["slack", "start_clock", "end_clock", "stages", "wire", "start", "start_cell", "end", "end_cell"]


def main():
    rows = []
    with open(sys.argv[1]) as handle:
        header = None
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                print(line.rstrip())
                continue
            parts = line.rstrip("\n").split("\t")
            if header is None:
                header = parts
                continue
            if len(parts) != len(FIELDS):
                sys.exit(f"path_classes: line {number} does not parse: {line!r}")
            row = dict(zip(FIELDS, parts))
            row["slack"] = float(row["slack"])
            row["wire"] = float(row["wire"])
            row["start"] = row["start"].split()[0]
            row["end"] = row["end"].split()[0]
            rows.append(row)
    if header is None:
        sys.exit("path_classes: no header line")
    table = {name: [] for name, _ in CLASSES}
    for row in rows:
        for name, rule in CLASSES:
            if rule(row):
                table[name].append(row)
                break
    print(f"{'class':34s} {'wns_ps':>8s} {'failing':>8s} {'tns_ps':>10s} {'ends':>6s}  worst path")
    for name, _ in CLASSES:
        ends = table[name]
        if not ends:
            print(f"{name:34s} {'-':>8s} {0:8d} {0.0:10.1f} {0:6d}  none within the margin")
            continue
        worst = min(ends, key=lambda r: r["slack"])
        failing = [r for r in ends if r["slack"] < 0]
        tns = sum(r["slack"] for r in failing)
        print(f"{name:34s} {worst['slack']:8.1f} {len(failing):8d} {tns:10.1f} {len(ends):6d}  "
              f"{worst['start']} -> {worst['end']} ({worst['stages']} stages, {worst['wire']:.0f} ps on wires, {worst['start_clock']} to {worst['end_clock']})")


if __name__ == "__main__":
    main()
