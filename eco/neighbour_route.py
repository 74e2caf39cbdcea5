# Nets beside the new clock trunks of etu, the trunks held

import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_lib  # noqa: E402

build = os.environ["ETU_BUILD"]
stage = os.environ["ETU_ECO_STAGE"]
# The database with the trunks routed: 7_2_trunks in the ECO, a stage of the flow where the flow routes its trunks first
source = os.environ.get("ETU_ECO_IN", "7_2_trunks")
# Trunk shapes on these layers are held grown by their layer's keep-out (eco_lib.KEEP_OUT), since the router keeps
# only its plain spacing from an obstruction, and the nets routed here must keep clear of the end-of-line and corner
# rules too: in run hold-1e39dd2, with the shapes held as they were, the router's check of the last ECO's held route
# found 149 markers between a trunk and another net, all on M4 and M5 but three on M2 (corner spacing 57,
# end-of-line keep-out 66, end-of-line spacing 19, metal spacing 7), and clearing them took two more routes of the
# whole block (eco/clear.sh). M2 and M3 keep their shapes as they are, since there the landing stacks lie beside
# other cells' pin access points, which the route reads from the database and cannot move.
KEEP_OUT_LAYERS = ("M4", "M5", "M6", "M7")
design, block = eco_lib.open_design(f"{build}/{source}.odb")
tech = block.getTech()
os.makedirs(f"{build}/reports", exist_ok=True)

trunks = eco_lib.trunk_names(design)
nets = [net for net in block.getNets() if not net.isSpecial()]
trunk_nets = [net for net in nets if net.getName() in trunks]
others = [net for net in nets if net.getName() not in trunks]

# The route holds the trunks and routes none of them, so every trunk must have its wire already
bare = [net.getName() for net in trunk_nets if net.getWire() is None]
if bare:
    raise SystemExit(f"eco: {len(bare)} trunks have no wire, {bare[0]} first")

# Index the trunk shapes, each grown by its layer's minimum spacing
cell = 2000
grid = collections.defaultdict(list)
trunk_shapes = []
for net in trunk_nets:
    for shape in eco_lib.net_shapes(net):
        trunk_shapes.append(shape)
        layer, x0, y0, x1, y1 = shape
        space = tech.findLayer(layer).getSpacing()
        grown = (x0 - space, y0 - space, x1 + space, y1 + space)
        for gx in range(grown[0] // cell, grown[2] // cell + 1):
            for gy in range(grown[1] // cell, grown[3] // cell + 1):
                grid[(layer, gx, gy)].append(grown)


def crowds(shape):
    layer, x0, y0, x1, y1 = shape
    for gx in range(x0 // cell, x1 // cell + 1):
        for gy in range(y0 // cell, y1 // cell + 1):
            for bx0, by0, bx1, by1 in grid.get((layer, gx, gy), ()):
                if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
                    return True
    return False


# Unroute every other net that a trunk shape now overlaps or crowds; the route gives it a new wire from its guides
moved = collections.Counter()
freed = []
for net in others:
    hits = {shape[0] for shape in eco_lib.net_shapes(net) if crowds(shape)}
    if hits:
        moved.update(hits)
        freed.append(net.getName())
        eco_lib.odb.dbWire.destroy(net.getWire())
print(f"eco: {len(freed)} nets beside the new trunks unrouted; by layer: "
      + ", ".join(f"{layer} {count}" for layer, count in sorted(moved.items())), flush=True)

# Unroute the nets of pins on which an earlier attempt stopped (DRT-1231)
listed = f"{build}/{stage}.unroute"
if os.path.exists(listed):
    with open(listed) as handle:
        pins = [line.strip() for line in handle if line.strip()]
    for pin in pins:
        inst_name, _, term = pin.rpartition("/")
        inst = block.findInst(inst_name)
        iterm = inst.findITerm(term) if inst else None
        if iterm is None or iterm.getNet() is None:
            raise SystemExit(f"eco: no net on listed pin {pin}")
        net = iterm.getNet()
        if net.getName() in trunks:
            raise SystemExit(f"eco: listed pin {pin} is on trunk {net.getName()}")
        if net.getWire() is not None:
            eco_lib.odb.dbWire.destroy(net.getWire())
            freed.append(net.getName())
        print(f"eco: {pin} on {net.getName()}: wire destroyed, routed again from its guides", flush=True)

# Nets of two or more pins without a wire before the route (a flow stage that has not routed them yet); the
# route must give each a wire
dbu = block.getDbUnitsPerMicron()
unwired = [net.getName() for net in others
           if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) >= 2]
print(f"eco: {len(unwired)} nets without a wire before the route", flush=True)

# Hold the trunks: their shapes as obstructions, grown by the keep-out on KEEP_OUT_LAYERS, and the nets out of the route
digest = eco_lib.wire_digest(trunk_nets)
held_shapes = []
grown_count = collections.Counter()
for layer, x0, y0, x1, y1 in trunk_shapes:
    keep = 0
    if layer in KEEP_OUT_LAYERS:
        keep = round(eco_lib.KEEP_OUT[layer] * dbu)
        grown_count[layer] += 1
    held_shapes.append((layer, x0 - keep, y0 - keep, x1 + keep, y1 + keep))
print("eco: trunk shapes held grown by their layer's keep-out: "
      + ", ".join(f"{layer} {grown_count[layer]} by {eco_lib.KEEP_OUT[layer]} um" for layer in KEEP_OUT_LAYERS), flush=True)
boxes = eco_lib.obstruct(block, held_shapes)
held = eco_lib.hold_out(trunk_nets)
print(f"eco: {len(trunk_nets)} trunk nets held, {len(boxes)} of their shapes as obstructions", flush=True)

# Route on M2 to M7 as the flow does, with the pin access points of the database
design.evalTclString("set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]")
design.evalTclString(f"detailed_route -output_drc {build}/reports/{stage}_drc.rpt -droute_end_iter 64 -no_pin_access -verbose 1")

# Release the trunks and check that the route left their wires alone
released = eco_lib.release(block, boxes)
restored = eco_lib.give_back(block, held)
print(f"eco: {released} obstructions released, {restored} guides restored on {len(trunk_nets)} trunk nets", flush=True)
if eco_lib.wire_digest(trunk_nets) != digest:
    raise SystemExit("eco: the neighbour route changed the trunk wires")
print("eco: the trunk wires are unchanged", flush=True)
unrouted = [name for name in sorted(set(freed) | set(unwired)) if block.findNet(name).getWire() is None]
if unrouted:
    raise SystemExit(f"eco: {len(unrouted)} freed or unwired nets left unrouted, {unrouted[0]} first")
design.evalTclString(f"write_db {build}/{stage}.odb")
print(f"eco: saved {build}/{stage}.odb", flush=True)
