# Clear the routing markers between the new clock trunks of etu and their neighbours
#
# The neighbour route holds the trunks as obstructions, and the detailed router keeps only the plain
# spacing from an obstruction: it does not apply the end-of-line keep-out, end-of-line spacing and
# corner rules against one. So a neighbour can end up too close to a trunk by those rules.
# ETU_CLEAR_STEP=check: the router's own check of the whole block, every net a normal net, so that every
#   rule applies between a trunk and its neighbours; the markers with a trunk and another net are written
#   to reports/<out>.json for the route step. ETU_CLEAR_REPORT=<file> reads an earlier check's report instead.
# ETU_CLEAR_STEP=route: the other net of each such marker is unrouted and routed again, the trunks held as
#   in the neighbour route, and each trunk shape next to a marker held grown by a keep-out that covers
#   those rules (end-of-line keep-out 48 nm ahead and 24 nm aside on M4 to M6, corner spacing 40 nm), so
#   that the router, which keeps its spacing from the grown shape, leaves the neighbour clear of them.

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_lib  # noqa: E402

build = os.environ["ETU_BUILD"]
step = os.environ["ETU_CLEAR_STEP"]
source = os.environ["ETU_CLEAR_IN"]
out = os.environ["ETU_CLEAR_OUT"]
design, block = eco_lib.open_design(f"{build}/{source}.odb")
os.makedirs(f"{build}/reports", exist_ok=True)
trunks = eco_lib.trunk_names(design)
dbu = block.getDbUnitsPerMicron()

# Keep-out around a trunk shape next to a marker, by layer (eco_lib.KEEP_OUT)
KEEP_OUT = eco_lib.KEEP_OUT
# Trunk shapes within this distance of a marker are grown (um)
NEAR = 0.2


def read_markers(path):
    """Markers of the router's check report, each (type, layer, box in DBU, sources); any line that the
    parser does not know stops the step."""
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
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in match.groups()[:4])
                markers.append((current["type"], match.group(5), (x0, y0, x1, y1), current["sources"]))
                current = None
                continue
            raise SystemExit(f"eco: {path}:{number}: unparsed line: {text}")
    if current is not None:
        raise SystemExit(f"eco: {path}: last marker incomplete")
    return markers


if step == "check":
    # ETU_CLEAR_REPORT names a report of an earlier check to read in place of a new check
    report = os.environ.get("ETU_CLEAR_REPORT", "")
    if not report:
        report = f"{build}/reports/{out}.rpt"
        if os.path.exists(report):
            os.remove(report)
        design.evalTclString(f"drt::check_drc -output_file {report}")
    if not os.path.exists(report):
        raise SystemExit(f"eco: no check report {report}")
    markers = read_markers(report)
    trunk_markers = []
    kinds = {}
    for kind, layer, box, sources in markers:
        nets = [item.split(":", 1)[1] for item in sources if item.startswith("net:")]
        on_trunks = sorted({name for name in nets if name in trunks})
        others = sorted({name for name in nets if name not in trunks})
        fixed = [item for item in sources if not item.startswith("net:")]
        if on_trunks and (others or fixed):
            trunk_markers.append({"type": kind, "layer": layer, "box": box, "trunks": on_trunks,
                                  "others": others, "fixed": fixed})
            group = "trunk and other"
        elif on_trunks:
            group = "one trunk alone"
        elif len(set(nets)) > 1:
            group = "two other nets"
        else:
            group = "one other net alone"
        kinds[group] = kinds.get(group, 0) + 1
    print(f"eco: check of {source}: {len(markers)} markers; "
          + ", ".join(f"{group} {count}" for group, count in sorted(kinds.items())), flush=True)
    for marker in trunk_markers:
        x0, y0, x1, y1 = marker["box"]
        print(f"eco:   {marker['type']}/{marker['layer']}: {' '.join(marker['trunks'])} and "
              f"{' '.join(marker['others'] + marker['fixed'])} at {x0 / dbu:.3f} {y0 / dbu:.3f} um", flush=True)
    with open(f"{build}/reports/{out}.json", "w") as handle:
        json.dump(trunk_markers, handle, indent=1)
    print(f"eco: {len(trunk_markers)} markers between a trunk and another net", flush=True)

elif step == "route":
    with open(f"{build}/reports/{os.environ['ETU_CLEAR_MARKERS']}.json") as handle:
        trunk_markers = json.load(handle)
    fixed = [marker for marker in trunk_markers if marker["fixed"] or not marker["others"]]
    if fixed:
        raise SystemExit(f"eco: {len(fixed)} markers between a trunk and a shape that is no net's wire, "
                         f"{fixed[0]['type']}/{fixed[0]['layer']} first: not cleared by moving neighbours")
    nets = [net for net in block.getNets() if not net.isSpecial()]
    trunk_nets = [net for net in nets if net.getName() in trunks]

    # Unroute the other net of each marker, and the nets of pins on which an earlier attempt stopped
    freed = sorted({name for marker in trunk_markers for name in marker["others"]})
    listed = os.environ.get("ETU_CLEAR_UNROUTE", "")
    if listed and os.path.exists(listed):
        with open(listed) as handle:
            for pin in (line.strip() for line in handle):
                if not pin:
                    continue
                inst_name, _, term = pin.rpartition("/")
                inst = block.findInst(inst_name)
                iterm = inst.findITerm(term) if inst else None
                if iterm is None or iterm.getNet() is None:
                    raise SystemExit(f"eco: no net on listed pin {pin}")
                if iterm.getNet().getName() in trunks:
                    raise SystemExit(f"eco: listed pin {pin} is on a trunk")
                freed = sorted(set(freed) | {iterm.getNet().getName()})
                print(f"eco: {pin}: its net routed again from its guides", flush=True)
    for name in freed:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            raise SystemExit(f"eco: marker net {name} has no wire")
        eco_lib.odb.dbWire.destroy(net.getWire())
    print(f"eco: {len(freed)} nets unrouted: {' '.join(freed)}", flush=True)

    # The trunk shapes, and those next to a marker grown by the keep-out of their layer
    shapes = {net.getName(): eco_lib.net_shapes(net) for net in trunk_nets}
    trunk_shapes = [shape for net_shapes in shapes.values() for shape in net_shapes]
    near = round(NEAR * dbu)
    grown = set()
    for marker in trunk_markers:
        layer = marker["layer"]
        if layer not in KEEP_OUT:
            raise SystemExit(f"eco: no keep-out for a marker on {layer}")
        keep = round(KEEP_OUT[layer] * dbu)
        mx0, my0, mx1, my1 = marker["box"]
        for name in marker["trunks"]:
            for shape_layer, x0, y0, x1, y1 in shapes[name]:
                if shape_layer == layer and x0 < mx1 + near and x1 > mx0 - near and y0 < my1 + near and y1 > my0 - near:
                    grown.add((layer, x0 - keep, y0 - keep, x1 + keep, y1 + keep))
    print(f"eco: {len(grown)} trunk shapes next to {len(trunk_markers)} markers held grown by their layer's keep-out", flush=True)

    digest = eco_lib.wire_digest(trunk_nets)
    boxes = eco_lib.obstruct(block, trunk_shapes + sorted(grown))
    held = eco_lib.hold_out(trunk_nets)
    print(f"eco: {len(trunk_nets)} trunk nets held, {len(boxes)} obstructions", flush=True)
    design.evalTclString("set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]")
    design.evalTclString(f"detailed_route -output_drc {build}/reports/{out}_drc.rpt -droute_end_iter 64 -no_pin_access -verbose 1")

    released = eco_lib.release(block, boxes)
    restored = eco_lib.give_back(block, held)
    print(f"eco: {released} obstructions released, {restored} guides restored on {len(trunk_nets)} trunk nets", flush=True)
    if eco_lib.wire_digest(trunk_nets) != digest:
        raise SystemExit("eco: the route changed the trunk wires")
    print("eco: the trunk wires are unchanged", flush=True)
    unrouted = [name for name in freed if block.findNet(name).getWire() is None]
    if unrouted:
        raise SystemExit(f"eco: {len(unrouted)} unrouted nets left, {unrouted[0]} first")
    design.evalTclString(f"write_db {build}/{out}.odb")
    print(f"eco: saved {build}/{out}.odb", flush=True)

else:
    raise SystemExit(f"eco: unknown step {step}")
