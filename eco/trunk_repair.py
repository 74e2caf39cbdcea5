# One more route of the trunks that leave M5 and M6 beyond the reach of their own pins

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_lib  # noqa: E402

build = os.environ["ETU_BUILD"]
reach_um = float(os.environ.get("ETU_ECO_REACH", "0.32"))
round_number = int(os.environ["ETU_ECO_ROUND"])
last_round = int(os.environ["ETU_ECO_ROUNDS"])
# The first route's stage and this stage: 7_1_trunks and 7_2_trunks in the ECO
first = os.environ.get("ETU_TRUNK_FIRST", "7_1_trunks")
out = os.environ.get("ETU_TRUNK_OUT", "7_2_trunks")
start = first if round_number == 1 else f"{out}_{round_number - 1}"
design, block = eco_lib.open_design(f"{build}/{start}.odb")
tech = block.getTech()
os.makedirs(f"{build}/reports", exist_ok=True)

trunks = eco_lib.trunk_names(design)
clock_layers = eco_lib.clock_layers(design)
low, high = clock_layers
reach = round(reach_um * block.getDbUnitsPerMicron())
tile = 7 * block.getGCellTileSize()
hold_layers = {"V4", low, "V5", high, "V6"}


def pin_boxes(net):
    boxes = [term.getBBox() for term in net.getITerms()] + [term.getBBox() for term in net.getBTerms()]
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]


def strays(net):
    """Shapes off the clock layers that lie beyond the reach of every pin of the net itself, as the layout check counts them."""
    pins = pin_boxes(net)
    found = []
    for shape in eco_lib.net_shapes(net):
        layer, x0, y0, x1, y1 = shape
        if not layer.startswith("M") or layer in clock_layers:
            continue
        if not any(x0 >= px0 - reach and y0 >= py0 - reach and x1 <= px1 + reach and y1 <= py1 + reach
                   for px0, py0, px1, py1 in pins):
            found.append(shape)
    return found


def marked(report):
    if not os.path.exists(report):
        return set()
    with open(report) as handle:
        names = set(re.findall(r"net:(\S+)", handle.read()))
    supplies = {net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    unknown = names - trunks - supplies
    if unknown:
        raise SystemExit(f"eco: markers on nets that are neither trunks nor supplies: {sorted(unknown)[:5]}")
    return names & trunks


# Each round is a session of its own, since a second route in one session reuses the router's view of the
# first, in which the nets held then are special, and its database update destroys their wires
nets = [net for net in block.getNets() if not net.isSpecial()]
trunk_nets = [net for net in nets if net.getName() in trunks]
unrouted = [net.getName() for net in trunk_nets if net.getWire() is None]
if unrouted:
    raise SystemExit(f"eco: {len(unrouted)} trunks have no wire, {unrouted[0]} first")
names = marked(f"{build}/reports/{start}_drc.rpt")
strayed = {net.getName() for net in trunk_nets if strays(net)}
failing = [net for net in trunk_nets if net.getName() in names or net.getName() in strayed]
print(f"eco: round {round_number}: {len(failing)} trunks with markers or wire beyond their own pins' reach", flush=True)
if not failing or round_number > last_round:
    if failing:
        print(f"eco: {len(failing)} trunks still fail after {last_round} rounds: "
              + " ".join(sorted(net.getName() for net in failing)), flush=True)
    design.evalTclString(f"write_db {build}/{out}.odb")
    print(f"eco: saved {build}/{out}.odb", flush=True)


def route_round():
    """Route the failing trunks again and save the round's database."""
    # Route the failing trunks again, with only their own windows open below M5.
    # Each window is cut back where it meets another trunk pin's window, so that no wire below M5 joins two pins.
    retried = failing
    retried_names = {net.getName() for net in retried}
    held_nets = [net for net in nets if net.getName() not in retried_names]
    before = eco_lib.wire_digest(held_nets)
    windows = eco_lib.pin_windows(block, retried, reach)


    def inside(shape):
        layer, x0, y0, x1, y1 = shape
        return any(x0 < w[2] and x1 > w[0] and y0 < w[3] and y1 > w[1] for w in windows)


    # Hold every other trunk whole, and the other nets on the clock layers but inside the retried trunks'
    # windows, whose wires there are left to the neighbour route
    held = []
    for net in held_nets:
        for shape in eco_lib.net_shapes(net):
            if net.getName() in trunks or (shape[0] in hold_layers and not inside(shape)):
                held.append(shape)
    boxes = eco_lib.obstruct(block, held)
    stash = eco_lib.hold_out(held_nets)
    # From the second round on, a trunk that left wire past the reach in the round before gets windows a wire's
    # width (24 nm) smaller for each further round, up to two: the router has taken 69 nm from the fence where the
    # M4 spacing table asks 72, and left an M4 landing 3 nm past the reach
    step = round(float(os.environ.get("ETU_ECO_SHRINK", "0.024")) * block.getDbUnitsPerMicron())
    shrink = min(round_number - 1, 2) * step
    pins = eco_lib.trunk_pins(trunk_nets)
    for layer in ("M2", "M3", "M4"):
        narrow, wide, wide_width = eco_lib.fence_gaps(tech, layer)
        windows_all = eco_lib.split_windows([box for _, box in pins], reach, wide, narrow, wide_width)
        limit = reach - shrink + wide
        open_windows = []
        for (name, (px0, py0, px1, py1)), window in zip(pins, windows_all):
            if name not in retried_names:
                continue
            if name in strayed:
                window = (max(window[0], px0 - limit), max(window[1], py0 - limit),
                          min(window[2], px1 + limit), min(window[3], py1 + limit))
            open_windows.append(window)
        fence = eco_lib.fence(block, open_windows, tile)
        boxes += eco_lib.obstruct(block, [(layer, *rect) for rect in fence])
    print(f"eco: round {round_number}: {len(retried)} trunks routed again: {' '.join(sorted(retried_names))}", flush=True)
    if shrink and strayed:
        print(f"eco: round {round_number}: windows {shrink} nm inside the reach for {' '.join(sorted(strayed))}", flush=True)

    for net in retried:
        if net.getWire() is not None:
            eco_lib.odb.dbWire.destroy(net.getWire())

    # Take the pin access points from the database, as the first route does
    design.evalTclString(f"set_routing_layers -signal M2-{high} -clock {low}-{high}")
    design.evalTclString(f"detailed_route -output_drc {build}/reports/{out}_{round_number}_drc.rpt "
                         "-droute_end_iter 8 -no_pin_access -verbose 1")

    released = eco_lib.release(block, boxes)
    restored = eco_lib.give_back(block, stash)
    print(f"eco: {released} obstructions released, {restored} guides restored on {len(stash['guides'])} nets", flush=True)
    if eco_lib.wire_digest(held_nets) != before:
        raise SystemExit("eco: the trunk route changed the wires of other nets")
    unrouted = [net.getName() for net in retried if net.getWire() is None]
    if unrouted:
        raise SystemExit(f"eco: {len(unrouted)} retried trunks have no wire, {unrouted[0]} first")
    design.evalTclString(f"write_db {build}/{out}_{round_number}.odb")
    print(f"eco: saved {build}/{out}_{round_number}.odb", flush=True)


if failing and round_number <= last_round:
    route_round()
