# Clock trunks of etu on M5 and M6

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_lib  # noqa: E402

start = os.environ["ETU_ECO_START"]
build = os.environ["ETU_BUILD"]
# The stage that this route saves: 7_1_trunks in the ECO, a stage of the flow where the flow routes its trunks first
out = os.environ.get("ETU_TRUNK_OUT", "7_1_trunks")
reach_um = float(os.environ.get("ETU_ECO_REACH", "0.32"))
design, block = eco_lib.open_design(start)
os.makedirs(f"{build}/reports", exist_ok=True)

trunks = eco_lib.trunk_names(design)
clock_layers = eco_lib.clock_layers(design)
low, high = clock_layers
nets = [net for net in block.getNets() if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")]
trunk_nets = [net for net in nets if net.getName() in trunks]
others = [net for net in nets if net.getName() not in trunks]
print(f"eco: {len(trunk_nets)} trunk nets, {len(others)} other nets", flush=True)

# Record the other nets' wires, to show at the end that this session left them alone
before = eco_lib.wire_digest(others)

# Hold the other nets' wires on the clock layers and the cuts next to them as obstructions.
# Below M5 the fence leaves the trunks only the pin windows, and the other nets' wires there
# are left to the neighbour route, which moves them off the trunks.
hold_layers = {"V4", low, "V5", high, "V6"}
held = []
for net in others:
    held.extend(shape for shape in eco_lib.net_shapes(net) if shape[0] in hold_layers)
boxes = eco_lib.obstruct(block, held)
stash = eco_lib.hold_out(others)
print(f"eco: {len(others)} other nets held out, {len(boxes)} of their shapes on {', '.join(sorted(hold_layers))} held as obstructions", flush=True)

# Fence M2 to M4 but for a window around each trunk pin, so that a trunk leaves M5 and M6
# only for a pin's own via stack, within the reach that the layout rules allow.
# A window reaches past the reach by the spacing that the router keeps from the fence, a wide shape
# (72 nm on M4 by its spacing table), and each window is cut back where it meets another pin's by a
# fence strip narrower than a wire, so that no wire below M5 joins two pins.
# The fence is cut into tiles of seven gcells, a router worker's box, to keep each obstruction local.
reach = round(reach_um * block.getDbUnitsPerMicron())
tech = block.getTech()
tile = 7 * block.getGCellTileSize()
pins = eco_lib.trunk_pins(trunk_nets)
for layer in ("M2", "M3", "M4"):
    narrow, wide, wide_width = eco_lib.fence_gaps(tech, layer)
    windows = eco_lib.split_windows([box for _, box in pins], reach, wide, narrow, wide_width)
    fence = eco_lib.fence(block, windows, tile)
    boxes += eco_lib.obstruct(block, [(layer, *rect) for rect in fence])
    print(f"eco: {len(windows)} pin windows on {layer}, {len(fence)} fence obstructions", flush=True)

# Route the trunks afresh from their guides, on M2 to M6
for net in trunk_nets:
    if net.getWire() is not None:
        eco_lib.odb.dbWire.destroy(net.getWire())
# Take the pin access points from the database, since with other nets held out as special nets the
# router crashed in its database update of the access points that it computed itself
design.evalTclString(f"set_routing_layers -signal M2-{high} -clock {low}-{high}")
if not os.environ.get("ETU_ECO_DRY"):
    design.evalTclString(f"detailed_route -output_drc {build}/reports/{out}_drc.rpt -droute_end_iter 15 -drc_report_iter_step 5 -no_pin_access -verbose 1")

# Give back the other nets and take the obstructions away
released = eco_lib.release(block, boxes)
restored = eco_lib.give_back(block, stash)
after = eco_lib.wire_digest(others)
print(f"eco: {released} obstructions released, {restored} guides restored on {len(stash['guides'])} nets", flush=True)
if after != before:
    raise SystemExit("eco: the trunk route changed the wires of other nets")
print("eco: the wires of every other net are unchanged", flush=True)
design.evalTclString(f"write_db {build}/{out}.odb")
print(f"eco: saved {build}/{out}.odb", flush=True)
