#!/usr/bin/env python3
"""Power of etu by class, from the per-instance table of a sign-off power run.

A measurement, not a check. It reads the instance table that the signoff command's power check
writes (instances.tsv: instance, cell, internal, switching, leakage, total in W) and the run's
report.json, and prints the power of each class in mW:

  macros       the SRAM macros (their Liberty power in the table)
  macro fixed  the macro power that the configuration adds for each macro (the run's power figure
               less the table's sum)
  clock tree   clock buffers and dummy loads of the tree (clkbuf_*, clkload*)
  hold fix     hold-fix buffers (hold*)
  flops        flip-flops
  other logic  every other cell; fill, decap and tap cells are listed apart

Usage: power_classes.py POWER_DIR [REPORT_JSON]
  POWER_DIR    the power folder of a sign-off run (build/signoff/NAME/power)
  REPORT_JSON  default POWER_DIR/../report.json
Exit 1 on a missing file, an unparsed line or a missing figure.
"""
import json
import re
import sys
from pathlib import Path

CLASSES = ["macros", "clock tree", "hold fix", "flops", "other logic", "fill, decap, tap"]


def classify(instance, cell):
    leaf = instance.split("/")[-1]
    if cell.startswith("fakeram"):
        return "macros"
    if re.fullmatch(r"hold[0-9]+", leaf):
        return "hold fix"
    if leaf.startswith("clkbuf_") or re.fullmatch(r"clkload[0-9]+", leaf):
        return "clock tree"
    if re.match(r"(DECAP|FILL|TAP)", cell):
        return "fill, decap, tap"
    if re.match(r"(DFF|SDF)", cell):
        return "flops"
    return "other logic"


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__)
        return 1
    power_dir = Path(argv[1])
    report = Path(argv[2]) if len(argv) == 3 else power_dir.parent / "report.json"
    table = power_dir / "instances.tsv"
    for path in (table, report):
        if not path.is_file():
            print(f"error: {path} cannot be read")
            return 1
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    with table.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            print(f"error: {table} has an unknown header: {header}")
            return 1
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
            except ValueError:
                print(f"error: {table} line {number} cannot be parsed: {line.strip()}")
                return 1
            entry = sums[classify(fields[0], fields[1])]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value * 1e3
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        print(f"error: {report} has no power_mw figure")
        return 1
    table_total = sum(entry[4] for entry in sums.values())
    fixed = figures["power_mw"] - table_total
    print(f"power by class from {table} (power_mw {figures['power_mw']:.3f} in {report})")
    print(f"{'class':<18} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
    for name in CLASSES:
        count, internal, switching, leakage, total = sums[name]
        print(f"{name:<18} {count:>7} {internal:>9.3f} {switching:>9.3f} {leakage:>8.3f} {total:>9.3f}")
    print(f"{'macro fixed':<18} {'':>7} {'':>9} {'':>9} {'':>8} {fixed:>9.3f}")
    print(f"{'total':<18} {sum(e[0] for e in sums.values()):>7} {'':>9} {'':>9} {'':>8} {figures['power_mw']:>9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
