import csv
import re
import sys

# python3 scripts/drop_worst.py NET.voltage.csv NET SOLVER.log
# one line: run, net, worst drop in percent, its node, and the payload
# macro's drop; the solver's own figure must agree with the file's
path, net, log = sys.argv[1:4]
supply = 0.7
run = re.sub(r"_(VDD|VSS)\.voltage\.csv$", "", path.split("/")[-1])
rows = list(csv.DictReader(open(path)))
if not rows:
    sys.exit(f"drop_worst: {path} is empty")


def drop(row):
    volts = float(row["Voltage"])
    return (supply - volts if net == "VDD" else volts) / supply * 100


worst = max(rows, key=drop)
payload = [drop(row) for row in rows if row["Instance"].startswith("u_core.u_payload.g_rows32.u_macro")]
if not payload:
    sys.exit(f"drop_worst: {path} has no node of the payload macro")
stated = re.search(r"Percentage drop\s*:\s*([0-9.]+) %", open(log).read())
if not stated:
    sys.exit(f"drop_worst: {log} gives no drop")
if abs(float(stated.group(1)) - drop(worst)) > 0.01:
    sys.exit(f"drop_worst: {log} gives {stated.group(1)}%, the file {drop(worst):.2f}%")
print(f"{run:<14} {net} {drop(worst):5.2f} {worst['Instance']} ({float(worst['X location']):.1f}, "
      f"{float(worst['Y location']):.1f}) payload {max(payload):.2f}")
