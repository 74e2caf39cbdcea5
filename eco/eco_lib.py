# Shared steps of the clock-layer ECO

import hashlib
import os

import odb
from openroad import Design, Tech


# Keep-out around a trunk shape for the nets beside it, by layer (um): the largest distance of the end-of-line
# keep-out and corner rules of the kit's technology LEF on that layer, rounded up. The detailed router keeps only
# its plain spacing from an obstruction, so a held trunk shape grown by this keeps its neighbours clear of those rules.
KEEP_OUT = {"M2": 0.035, "M3": 0.035, "M4": 0.05, "M5": 0.05, "M6": 0.05, "M7": 0.05}

# The Tech object must outlive the session, since its destructor frees the database
_sessions = []


def open_design(database):
    tech = Tech()
    design = Design(tech)
    design.evalTclString("source flow/lib.tcl")
    for lef in design.evalTclString("lef_files").split():
        tech.readLef(lef)
    design.readDb(database)
    design.evalTclString("source flow/trunks.tcl")
    design.evalTclString(f"set_thread_count {int(os.environ['NUM_CORES'])}")
    _sessions.append((tech, design))
    print(f"eco: read {database}", flush=True)
    return design, design.getBlock()


def tcl_list(design, script):
    return design.evalTclString(script).split()


def trunk_names(design):
    return set(tcl_list(design, "join [lmap net [clock_trunk_nets] {$net getName}] { }"))


def clock_layers(design):
    return tcl_list(design, "set clock_layers")


# Via geometry, cached by via name: each box as an offset from the via's bounding box
_via_boxes = {}


def _via_shapes(shape):
    via = shape.getTechVia() or shape.getVia()
    name = via.getName()
    if name not in _via_boxes:
        bbox = via.getBBox()
        _via_boxes[name] = (bbox.xMin(), bbox.yMin(),
                            [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                             for box in via.getBoxes()])
    x_ref, y_ref, boxes = _via_boxes[name]
    dx = shape.xMin() - x_ref
    dy = shape.yMin() - y_ref
    return [(layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy) for layer, x0, y0, x1, y1 in boxes]


def net_shapes(net):
    """Every routed shape of a net as (layer, x0, y0, x1, y1); a via gives its cut and both enclosures."""
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                shapes.extend(_via_shapes(shape))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def wire_digest(nets):
    """A digest of the routed shapes of the named nets, to show that a session left them alone."""
    digest = hashlib.sha256()
    for net in sorted(nets, key=lambda item: item.getName()):
        digest.update(net.getName().encode())
        for shape in sorted(net_shapes(net)):
            digest.update(repr(shape).encode())
    return digest.hexdigest()


def hold_out(nets):
    """Keep nets out of a route: mark them special, so that the router neither routes nor reads them,
    stash their guides, and detach their wires, since the router's database update destroys the wires
    of special nets."""
    stash = {}
    wires = {}
    for net in nets:
        guides = []
        for guide in net.getGuides():
            box = guide.getBox()
            via_layer = guide.getViaLayer() or guide.getLayer()
            guides.append([guide.getLayer().getName(), via_layer.getName(),
                           box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                           bool(guide.isCongested()), bool(guide.isConnectedToTerm())])
        stash[net.getName()] = guides
        wire = net.getWire()
        if wire is not None:
            wire.detach()
            wires[net.getName()] = wire
        net.clearGuides()
        net.setSpecial()
    return {"guides": stash, "wires": wires}


def give_back(block, held):
    tech = block.getTech()
    restored = 0
    for name, guides in held["guides"].items():
        net = block.findNet(name)
        net.clearSpecial()
        if net.getWire() is not None:
            raise RuntimeError(f"eco: held net {name} has a wire of its own after the route")
        if name in held["wires"]:
            held["wires"][name].attach(net)
        for layer, via_layer, x0, y0, x1, y1, congested, to_term in guides:
            guide = odb.dbGuide.create(net, tech.findLayer(layer), tech.findLayer(via_layer),
                                       odb.Rect(x0, y0, x1, y1), congested)
            if to_term:
                guide.setIsConnectedToTerm(True)
            restored += 1
    return restored


def obstruct(block, shapes):
    """Obstructions over shapes, (layer, x0, y0, x1, y1) each; returns their boxes for a later release."""
    tech = block.getTech()
    layers = {}
    boxes = []
    for layer, x0, y0, x1, y1 in shapes:
        if layer not in layers:
            layers[layer] = tech.findLayer(layer)
        odb.dbObstruction.create(block, layers[layer], x0, y0, x1, y1)
        boxes.append([layer, x0, y0, x1, y1])
    return boxes


def release(block, boxes):
    """Destroy the obstructions that obstruct() made, matched by layer and box, and fail on any left unmatched."""
    wanted = {}
    for box in boxes:
        key = tuple(box)
        wanted[key] = wanted.get(key, 0) + 1
    doomed = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        key = (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if wanted.get(key, 0) > 0:
            wanted[key] -= 1
            doomed.append(obstruction)
    missing = sum(wanted.values())
    if missing:
        raise RuntimeError(f"eco: {missing} obstructions of this ECO not found")
    for obstruction in doomed:
        odb.dbObstruction.destroy(obstruction)
    return len(doomed)


def pin_windows(block, nets, reach):
    """Each pin of the nets, grown by reach and kept inside the die."""
    die = block.getDieArea()
    windows = []
    for net in nets:
        boxes = [term.getBBox() for term in net.getITerms()] + [term.getBBox() for term in net.getBTerms()]
        for box in boxes:
            windows.append((max(die.xMin(), box.xMin() - reach), max(die.yMin(), box.yMin() - reach),
                            min(die.xMax(), box.xMax() + reach), min(die.yMax(), box.yMax() + reach)))
    return windows


def outside(area, windows):
    """An area (x0, y0, x1, y1) less the union of the windows, as rectangles: slabs between window edges in y, gaps in x."""
    ax0, ay0, ax1, ay1 = area
    windows = [(max(ax0, w[0]), max(ay0, w[1]), min(ax1, w[2]), min(ay1, w[3])) for w in windows]
    windows = [w for w in windows if w[0] < w[2] and w[1] < w[3]]
    ys = sorted({ay0, ay1} | {w[1] for w in windows} | {w[3] for w in windows})
    pending = sorted(windows, key=lambda w: w[1])
    active = []
    index = 0
    rects = []
    for y0, y1 in zip(ys, ys[1:]):
        while index < len(pending) and pending[index][1] <= y0:
            active.append(pending[index])
            index += 1
        active = [w for w in active if w[3] > y0]
        x = ax0
        for w in sorted(active):
            if w[0] > x:
                rects.append([x, y0, w[0], y1])
            x = max(x, w[2])
        if x < ax1:
            rects.append([x, y0, ax1, y1])

    # join each rectangle with the one of the same x span directly below it
    open_rects = {}
    merged = []
    for rect in rects:
        x0, y0, x1, y1 = rect
        key = (x0, x1, y0)
        if key in open_rects:
            index = open_rects.pop(key)
            merged[index][3] = y1
        else:
            index = len(merged)
            merged.append(rect)
        open_rects[(x0, x1, y1)] = index
    return merged


def fence(block, windows, tile):
    """The die less the windows, in tiles of pitch tile, so that the router's checks read only nearby pieces."""
    die = block.getDieArea()
    by_tile = {}
    for w in windows:
        for gx in range(w[0] // tile, (w[2] - 1) // tile + 1):
            for gy in range(w[1] // tile, (w[3] - 1) // tile + 1):
                by_tile.setdefault((gx, gy), []).append(w)
    rects = []
    for gx in range(die.xMin() // tile, (die.xMax() - 1) // tile + 1):
        for gy in range(die.yMin() // tile, (die.yMax() - 1) // tile + 1):
            area = (max(die.xMin(), gx * tile), max(die.yMin(), gy * tile),
                    min(die.xMax(), (gx + 1) * tile), min(die.yMax(), (gy + 1) * tile))
            if (gx, gy) in by_tile:
                rects.extend(outside(area, by_tile[(gx, gy)]))
            else:
                rects.append(list(area))
    return rects


def split_windows(pins, reach, wide_gap, gap, wide_width, strip=2):
    """Pin windows for the fence: each pin grown by reach and wide_gap, the spacing that the router keeps from a
    wide shape such as the fence, so that a wire can run to the full reach and no farther.
    Where two windows overlap, or leave between them a fence narrower than wide_width, from which the router
    keeps only gap, they are cut back across the axis in which the two pins lie farther apart, so that no wire
    below M5 joins two windows and every wire stays within reach of its own pin:
    - reach lines (pin + reach + gap) that leave a narrow gap between them: that gap is the fence;
    - reach lines that overlap: a fence strip of the given width, narrower than a wire, gap past the short pin's
      reach where one pin is at least twice as long as the other on that axis and keeps half its length for its
      own stack (a cell's output beside its input), else midway between the pins;
    - reach lines too far apart for a narrow fence but too near for a wide one: a fence of wide_width, next to
      the long pin's reach as above, else midway, where the short pin, or both, lose a little reach."""
    grow = reach + wide_gap
    windows = [[x0 - grow, y0 - grow, x1 + grow, y1 + grow] for x0, y0, x1, y1 in pins]
    near_limit = grow + wide_width
    cell = 4 * near_limit
    grid = {}
    for index, (x0, y0, x1, y1) in enumerate(pins):
        for gx in range((x0 - near_limit) // cell, (x1 + near_limit) // cell + 1):
            for gy in range((y0 - near_limit) // cell, (y1 + near_limit) // cell + 1):
                grid.setdefault((gx, gy), []).append(index)

    def cut(low_start, low_end, high_start, high_end):
        """The window edges of a pin spanning low_start..low_end and one further on spanning high_start..high_end,
        and whether an edge may lie inside a long pin's span."""
        low_line = low_end + reach + gap
        high_line = high_start - reach - gap
        if (high_start - grow) - (low_end + grow) >= wide_width:
            return low_end + grow, high_start - grow, False
        if 0 < high_line - low_line < wide_width:
            return low_line, high_line, False
        low_length = low_end - low_start
        high_length = high_end - high_start
        high_long = high_length >= 2 * low_length
        low_long = low_length >= 2 * high_length
        if high_line <= low_line:
            if high_long and low_line + strip + gap <= high_end - high_length // 2:
                return low_line, low_line + strip, True
            if low_long and high_line - strip - gap >= low_start + low_length // 2:
                return high_line - strip, high_line, True
            middle = (low_end + high_start) // 2 - strip // 2
            return middle, middle + strip, False
        # reach lines wide_width or more apart: a wide fence, from which wires keep wide_gap
        if high_long and low_line + (wide_gap - gap) + wide_width + wide_gap <= high_end - high_length // 2:
            edge = low_line + (wide_gap - gap)
            return edge, edge + wide_width, True
        if low_long and high_line - (wide_gap - gap) - wide_width - wide_gap >= low_start + low_length // 2:
            edge = high_line - (wide_gap - gap)
            return edge - wide_width, edge, True
        middle = (low_end + high_start) // 2 - wide_width // 2
        return middle, middle + wide_width, False

    for index, (ax0, ay0, ax1, ay1) in enumerate(pins):
        near = set()
        for gx in range((ax0 - 3 * near_limit) // cell, (ax1 + 3 * near_limit) // cell + 1):
            for gy in range((ay0 - 3 * near_limit) // cell, (ay1 + 3 * near_limit) // cell + 1):
                near.update(grid.get((gx, gy), ()))
        for other in near:
            if other == index:
                continue
            bx0, by0, bx1, by1 = pins[other]
            # windows that overlap, or lie closer than wide_width, on both axes
            if not (ax0 - near_limit < bx1 + grow and ax1 + near_limit > bx0 - grow
                    and ay0 - near_limit < by1 + grow and ay1 + near_limit > by0 - grow):
                continue
            window = windows[index]
            # A strip inside a long pin's span leaves that pin's window short of its near end; a midway cut
            # never cuts into a pin
            if max(bx0 - ax1, ax0 - bx1) >= max(by0 - ay1, ay0 - by1):
                if bx0 + bx1 > ax0 + ax1:
                    edge, _, inside = cut(ax0, ax1, bx0, bx1)
                    window[2] = min(window[2], edge if inside else max(ax1, edge))
                else:
                    _, edge, inside = cut(bx0, bx1, ax0, ax1)
                    window[0] = max(window[0], edge if inside else min(ax0, edge))
            else:
                if by0 + by1 > ay0 + ay1:
                    edge, _, inside = cut(ay0, ay1, by0, by1)
                    window[3] = min(window[3], edge if inside else max(ay1, edge))
                else:
                    _, edge, inside = cut(by0, by1, ay0, ay1)
                    window[1] = max(window[1], edge if inside else min(ay0, edge))
    return [tuple(window) for window in windows]


def fence_gaps(tech, layer):
    """The spacing that the router keeps on a layer from a narrow shape and from a wide one, such as the fence,
    and the narrowest wide shape: one wider than the layer's width, by its spacing table."""
    tech_layer = tech.findLayer(layer)
    return tech_layer.getSpacing(), tech_layer.getSpacing(1000 * tech_layer.getWidth()), tech_layer.getWidth() + 1


def trunk_pins(nets):
    """The pin boxes of the nets, cell pins and ports, with the name of each pin's net."""
    pins = []
    for net in nets:
        for term in list(net.getITerms()) + list(net.getBTerms()):
            box = term.getBBox()
            pins.append((net.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return pins
