#!/usr/bin/env python3
"""Read the integration guide's clock and hold figures from a set of hand-off views.

Usage: integration_figures.py HANDOFF_DIR VIEW_LOG_DIR TRIAL_LOG_DIR

HANDOFF_DIR holds etu_ss.lib, etu_tt.lib and etu_ff.lib (mode func), VIEW_LOG_DIR the logs
7_lib_<corner>.log of the sessions that wrote them, and TRIAL_LOG_DIR the logs of make handoff-trial
(netlist_func_<corner>.log). It prints the two tables of the guide's sections on clocks and on
ports and timing as reStructuredText list-table rows:

* each clock's insertion delay in the model (the rising min and max clock-tree path), the arrival
  at the reference register with the SDC's clock buffer (from the writing session's log), and the
  routed netlist's mean arrival (from the trial's netlist session);
* the largest input hold arc of each port group at each corner, with the port that sets it.

Any missing file, missing line or port outside the known groups stops it with an error.
"""

import re
import sys

CORNERS = ["ss", "tt", "ff"]
CLOCKS = ["tclk", "pclk"]
# Port groups of the guide's hold table, in its order, with the clock they belong to
GROUPS = [
    ("``link0_`` to ``link3_``", "tclk", lambda p: re.match(r"link[0-3]_", p)),
    ("``fab_``", "tclk", lambda p: p.startswith("fab_")),
    ("``scan_in`` of chains 0 to 14", "tclk", lambda p: re.fullmatch(r"scan_in\[([0-9]|1[0-4])\]", p)),
    ("``apb_``", "pclk", lambda p: p.startswith("apb_")),
    ("``scan_in[15]``", "pclk", lambda p: p == "scan_in[15]"),
]
# Inputs that have no hold arc by design: clocks, resets under a max_delay, and static controls
NO_GROUP = re.compile(r"^(tclk|pclk|tclk_rst_n|pclk_rst_n|test_mode|scan_en)$")


def fail(message):
    sys.exit(f"integration_figures: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def parse_lib(path):
    """Return {pin: {timing_type: {related: [values]}}} of the scalar arcs, and the clock-tree paths."""
    text = read(path)
    arcs = {}
    pin = None
    timing = None
    for number, line in enumerate(text.splitlines(), 1):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*timing\(\) \{", line):
            timing = {"type": None, "related": None, "values": []}
            arcs.setdefault(pin, []).append(timing)
            continue
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match and timing is not None:
            timing["type"] = match.group(1)
            continue
        match = re.match(r'\s*related_pin : "(\w+)";', line)
        if match and timing is not None:
            timing["related"] = match.group(1)
            continue
        match = re.match(r'\s*values\("([^"]+)"\);', line)
        if match and timing is not None and timing["type"] in (
                "hold_rising", "min_clock_tree_path", "max_clock_tree_path"):
            values = match.group(1).split(",")
            if len(values) != 1:
                fail(f"{path}:{number}: a {timing['type']} arc with a table, not a scalar")
            timing["values"].append(float(values[0]))
    return arcs


def insertion(arcs, clock, path):
    """Rising min and max clock-tree path of a clock pin: the first value of each arc is cell_rise."""
    found = {}
    for timing in arcs.get(clock, []):
        if timing["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
            if len(timing["values"]) != 2:
                fail(f"{path}: {clock} {timing['type']} has {len(timing['values'])} values, not 2")
            found[timing["type"][:3]] = timing["values"][0]
    if set(found) != {"min", "max"}:
        fail(f"{path}: no min and max clock-tree path on {clock}")
    return found["min"], found["max"]


def hold_by_group(arcs, path):
    worst = {}
    for pin, timings in arcs.items():
        holds = [t for t in timings if t["type"] == "hold_rising"]
        if not holds:
            continue
        if NO_GROUP.match(pin):
            fail(f"{path}: {pin} has a hold arc, which the guide does not expect")
        groups = [g for g in GROUPS if g[2](pin)]
        if len(groups) != 1:
            fail(f"{path}: input {pin} is in {len(groups)} port groups")
        name, clock, _ = groups[0]
        for timing in holds:
            if timing["related"] != clock:
                fail(f"{path}: {pin} holds against {timing['related']}, not {clock}")
            if len(timing["values"]) != 2:
                fail(f"{path}: {pin} hold arc has {len(timing['values'])} values, not 2")
            value = max(timing["values"])
            if name not in worst or value > worst[name][0]:
                worst[name] = (value, pin)
    return worst


def log_value(path, pattern):
    match = re.search(pattern, read(path), re.M)
    if not match:
        fail(f"{path}: no line matching {pattern}")
    return match.groups()


def main():
    if len(sys.argv) != 4:
        fail("usage: integration_figures.py HANDOFF_DIR VIEW_LOG_DIR TRIAL_LOG_DIR")
    handoff, view_logs, trial_logs = sys.argv[1:]
    holds = {}
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            lib = f"{handoff}/etu_{corner}.lib"
            arcs = parse_lib(lib)
            early, late = insertion(arcs, clock, lib)
            ref_early, ref_late = log_value(
                f"{view_logs}/7_lib_{corner}.log",
                rf"^views: {clock} arrives ([-0-9.]+) to ([-0-9.]+) ps at ")
            model_line = log_value(
                f"{view_logs}/7_lib_{corner}.log",
                rf"^views: {clock} insertion ([-0-9.]+) to ([-0-9.]+) ps from the model's clock pin")
            if abs(float(model_line[0]) - early) > 0.05 or abs(float(model_line[1]) - late) > 0.05:
                fail(f"{lib}: {clock} insertion {early:.1f} to {late:.1f} differs from its log's {model_line}")
            (mean,) = log_value(f"{trial_logs}/netlist_func_{corner}.log",
                                rf"^handoff-trial: netlist mean arrival of {clock} ([-0-9.]+) ps")
            rows.append((clock, corner, early, late, float(ref_early), float(ref_late), float(mean)))
            if clock == CLOCKS[0]:
                holds[corner] = hold_by_group(arcs, lib)

    print(".. list-table:: Insertion delay in ps")
    print("   :header-rows: 1\n")
    for head in ("Clock", "Corner", "Model, early to late", "Reference register, early to late",
                 "Netlist, mean arrival"):
        print(f"   {'*' if head == 'Clock' else ' '} - {head}")
    for clock, corner, early, late, ref_early, ref_late, mean in rows:
        print(f"   * - ``{clock}``\n     - {corner.upper()}\n     - {early:.1f} to {late:.1f}"
              f"\n     - {ref_early:.1f} to {ref_late:.1f}\n     - {mean:.1f}")
    spreads = [f"{clock} {ref_late - ref_early:.1f}" for clock, corner, _, _, ref_early, ref_late, _ in rows
               if corner == "ss"]
    print(f"\nreference register spread at SS: {', '.join(spreads)} ps\n")

    print(".. list-table:: Largest input hold requirement at the clock pin in ps")
    print("   :header-rows: 1\n")
    print("   * - Ports\n     - Clock\n     - SS\n     - TT\n     - FF")
    for name, clock, _ in GROUPS:
        print(f"   * - {name}\n     - ``{clock}``")
        for corner in CORNERS:
            if name in holds[corner]:
                value, pin = holds[corner][name]
                print(f"     - {value:.1f} (``{pin}``)")
            else:
                print("     - none")


if __name__ == "__main__":
    main()
