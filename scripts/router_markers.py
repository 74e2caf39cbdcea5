#!/usr/bin/env python3
"""Markers of the detailed router's own check of etu, by group, rule and layer, with their nets.

A measurement, not a check. It reads a report of drt::check_drc (as eco/clear.sh's check step writes it,
build/flow/reports/<stage>_check.rpt) and prints:
  - each marker's group: one trunk alone, one other net alone, two other nets, a trunk and another net,
    or a net and a shape that is no net's wire (an obstruction or a pin of a cell);
  - counts by group, rule and layer;
  - the nets with the most markers in each group.

With DRC_DIR, the drc folder of a sign-off run of the same block (build/signoff/NAME/drc), it also
prints, for each group, rule and layer, how many markers lie in a window that the run's deck drew
(a window's extent is taken from the via shapes in its window*.gds, read with the klayout module) and
which rules of the deck marked within 30 nm of those markers (from the run's violations.txt). A marker
that lies in a drawn window with no deck marker near it is one that the kit's deck does not flag.
Several DRC_DIRs, such as the drc folders of runs with --seed 1 to 4 beside a run without, count as one
draw: a marker lies in a drawn window if it lies in a window of any of them, and the deck markers of all of
them count. It then also prints how many distinct windows were drawn in all, a window being known by its
via extent's centre on the 10 um grid.

Usage: router_markers.py REPORT TRUNKS [DRC_DIR ...]
  REPORT   the check's report
  TRUNKS   a file with the trunk nets' names, one a line (eco/clear.py's check step lists none, so give
           the clock-layer check's own list, or any list of the clock tree's nets above the leaf level)
  DRC_DIR  optional: a sign-off run's drc folder, or several (needs the klayout module: run with $PYTHON_EXE)
Exit 1 on a missing file, a line that the parser does not know, or a DRC_DIR without windows.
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


# V1 to V7 in the GDS layer map of the kit's deck; a window's via shapes give its extent
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75)
# Distance within which a deck marker counts as at a router marker (um)
NEAR = 0.03


def read_windows(drc_dir):
    """Extent (um) of each window that the deck drew, from the via shapes of its window*.gds, and the
    windows with no via (over a macro alone), whose extent is not known."""
    import glob
    import klayout.db as kdb
    windows = []
    bare = []
    for path in sorted(glob.glob(f"{drc_dir}/window*.gds")):
        layout = kdb.Layout()
        layout.read(path)
        box = kdb.Box()
        for layer in VIA_LAYERS:
            index = layout.find_layer(layer, 0)
            if index is not None:
                box += kdb.Region(layout.top_cell().begin_shapes_rec(index)).bbox()
        if box.empty():
            bare.append(path)
            continue
        windows.append(tuple(value * layout.dbu for value in (box.left, box.bottom, box.right, box.top)))
    if not windows:
        raise SystemExit(f"error: {drc_dir}: no window*.gds with a via")
    return windows, bare


def read_deck_markers(path):
    """Markers of the deck, each (rule, box in um), from a sign-off run's violations.txt."""
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 5:
                    raise ValueError
                markers.append((fields[0], tuple(float(value) for value in fields[1:])))
            except ValueError:
                raise SystemExit(f"error: {path}:{number}: unparsed line: {line.rstrip()}")
    return markers


def deck_view(markers, drc_dirs):
    """For each router marker, None if it lies in no drawn window, else the set of deck rules near it."""
    windows = []
    deck = []
    distinct = set()
    bare_all = 0
    for drc_dir in drc_dirs:
        drawn, bare = read_windows(drc_dir)
        found = read_deck_markers(f"{drc_dir}/violations.txt")
        windows += drawn
        deck += found
        bare_all += len(bare)
        for w0, v0, w1, v1 in drawn:
            distinct.add((int((w0 + w1) / 2 // 10), int((v0 + v1) / 2 // 10)))
        print(f"{len(drawn) + len(bare)} windows drawn in {drc_dir}; {len(bare)} of them hold no via (a macro "
              f"alone), and markers there count as outside the windows")
        rules = collections.Counter(rule for rule, _box in found)
        print(f"  {len(found)} deck markers in {len(rules)} rules: "
              + ", ".join(f"{r} {n}" for r, n in rules.most_common()))
    if len(drc_dirs) > 1:
        print(f"{len(distinct)} distinct windows with vias drawn in the {len(drc_dirs)} folders, "
              f"and {bare_all} draws of a window with no via")
    grid = collections.defaultdict(list)
    for rule, (x0, y0, x1, y1) in deck:
        for gx in range(int(x0), int(x1) + 1):
            for gy in range(int(y0), int(y1) + 1):
                grid[(gx, gy)].append((rule, x0, y0, x1, y1))
    views = []
    for _kind, _layer, (x0, y0, x1, y1), _sources in markers:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if not any(w0 <= x <= w1 and v0 <= y <= v1 for w0, v0, w1, v1 in windows):
            views.append(None)
            continue
        rules = set()
        for gx in range(int(x0 - NEAR), int(x1 + NEAR) + 1):
            for gy in range(int(y0 - NEAR), int(y1 + NEAR) + 1):
                for rule, d0, e0, d1, e1 in grid.get((gx, gy), ()):
                    if d0 <= x1 + NEAR and d1 >= x0 - NEAR and e0 <= y1 + NEAR and e1 >= y0 - NEAR:
                        rules.add(rule)
        views.append(rules)
    return views


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 1
    try:
        markers = read_markers(argv[1])
        with open(argv[2]) as handle:
            trunks = {line.strip() for line in handle if line.strip()}
        views = deck_view(markers, argv[3:]) if len(argv) > 3 else None
    except OSError as error:
        print(f"error: {error}")
        return 1
    if not trunks:
        print(f"error: {argv[2]} names no trunk")
        return 1
    by_kind = collections.Counter()
    by_group = collections.Counter()
    nets_by_group = collections.defaultdict(collections.Counter)
    in_windows = collections.Counter()
    deck_rules = collections.defaultdict(collections.Counter)
    for number, (kind, layer, box, sources) in enumerate(markers):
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
        if views is not None and views[number] is not None:
            in_windows[(group, kind, layer)] += 1
            for rule in sorted(views[number]) or ["none"]:
                deck_rules[(group, kind, layer)][rule] += 1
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
    if views is not None:
        print("\nin the deck's drawn windows: markers there, and the deck's rules that marked near them")
        for key, count in sorted(by_kind.items()):
            group, kind, layer = key
            rules = ", ".join(f"{rule} {n}" for rule, n in deck_rules[key].most_common())
            print(f"  {in_windows[key]:4d} of {count:5d}  {group:<28} {kind:<24} {layer:<3} deck: {rules or '-'}")
        print(f"  {sum(in_windows.values())} of {len(markers)} markers lie in drawn windows")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
