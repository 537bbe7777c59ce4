#!/usr/bin/env python3
"""Drop per supply with its worst place, and SRAM power per macro kind, from a sign-off run."""
import csv
import sys
from pathlib import Path

run = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/iseo_dss")
volts = 0.7
failed = False


def fail(message):
    global failed
    print(f"power_figures: {message}")
    failed = True


for net in ("VDD", "VSS"):
    path = run / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"{path} is missing")
        continue
    worst = None
    with open(path) as table:
        for row in csv.DictReader(table):
            voltage = float(row["Voltage"])
            drop = volts - voltage if net == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"], row["Layer"])
    if worst is None:
        fail(f"{path} has no rows")
        continue
    drop, instance, x, y, layer = worst
    print(f"{net}: {100 * drop / volts:.2f}% ({1000 * drop:.1f} mV) at {instance} ({x}, {y}) on {layer}")

path = run / "power" / "instances.tsv"
macros = {}
if not path.is_file():
    fail(f"{path} is missing")
else:
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"].startswith("fakeram7_"):
                macros.setdefault(row["cell"], []).append(1000 * float(row["total_w"]))
    if not macros:
        fail(f"{path} lists no SRAM macro")
for cell, powers in sorted(macros.items()):
    print(f"{cell}: {len(powers)} macros, {min(powers):.2f} to {max(powers):.2f} mW each from Liberty, "
          f"{sum(powers):.2f} mW in all")

sys.exit(1 if failed else 0)
