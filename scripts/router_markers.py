#!/usr/bin/env python3
"""Markers of the detailed router's own check of etu, by group, rule and layer, with their nets.

A measurement, not a check. It reads a report of drt::check_drc (as eco/clear.sh's check step writes it,
build/flow/reports/<stage>_check.rpt) and prints:
  - each marker's group: one trunk alone, one other net alone, two other nets, a trunk and another net,
    or a net and a shape that is no net's wire (an obstruction or a pin of a cell);
  - counts by group, rule and layer;
  - the nets with the most markers in each group.

Usage: router_markers.py REPORT TRUNKS
  REPORT  the check's report
  TRUNKS  a file with the trunk nets' names, one a line (eco/clear.py's check step lists none, so give
          the clock-layer check's own list, or any list of the clock tree's nets above the leaf level)
Exit 1 on a missing file or a line that the parser does not know.
"""
import collections
import re
import sys


def read_markers(path):
    markers = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            match = re.fullmatch(r"violation type: (.+)", text)
            if match:
                current = {"type": match.group(1)}
                continue
            match = re.fullmatch(r"\s+srcs: (.*)", text)
            if match and current is not None and "sources" not in current:
                current["sources"] = match.group(1).split()
                continue
            match = re.fullmatch(r"\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
            if match and current is not None and "sources" in current:
                box = tuple(float(value) for value in match.groups()[:4])
                markers.append((current["type"], match.group(5), box, current["sources"]))
                current = None
                continue
            raise SystemExit(f"error: {path}:{number}: unparsed line: {text}")
    if current is not None:
        raise SystemExit(f"error: {path}: last marker incomplete")
    return markers


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 1
    try:
        markers = read_markers(argv[1])
        with open(argv[2]) as handle:
            trunks = {line.strip() for line in handle if line.strip()}
    except OSError as error:
        print(f"error: {error}")
        return 1
    if not trunks:
        print(f"error: {argv[2]} names no trunk")
        return 1
    by_kind = collections.Counter()
    by_group = collections.Counter()
    nets_by_group = collections.defaultdict(collections.Counter)
    for kind, layer, box, sources in markers:
        nets = sorted({item.split(":", 1)[1] for item in sources if item.startswith("net:")})
        fixed = [item for item in sources if not item.startswith("net:")]
        on_trunks = [name for name in nets if name in trunks]
        others = [name for name in nets if name not in trunks]
        if fixed:
            group = "a net and a shape of no net"
        elif on_trunks and others:
            group = "a trunk and another net"
        elif on_trunks:
            group = "one trunk alone"
        elif len(others) > 1:
            group = "two other nets"
        else:
            group = "one other net alone"
        by_group[group] += 1
        by_kind[(group, kind, layer)] += 1
        for name in nets:
            nets_by_group[group][name] += 1
    print(f"{len(markers)} markers in {argv[1]}")
    for group, count in sorted(by_group.items()):
        print(f"{group}: {count}")
    print("\nby group, rule and layer")
    for (group, kind, layer), count in sorted(by_kind.items()):
        print(f"  {count:6d}  {group:<28} {kind:<36} {layer}")
    print("\nnets with the most markers")
    for group in sorted(nets_by_group):
        top = ", ".join(f"{name} {count}" for name, count in nets_by_group[group].most_common(5))
        print(f"  {group}: {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
