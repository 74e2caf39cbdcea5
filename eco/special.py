# Holding routed nets as special nets with special wires, for the neighbour route of the clock-layer ECO

import odb


def _wire_items(net):
    """A net's routed wire as special-wire items: ("rect", layer, x0, y0, x1, y1) for each segment or patch and
    ("via", via, x, y) for each via at its origin."""
    items = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                bbox = via.getBBox()
                items.append(("via", via, shape.xMin() - bbox.xMin(), shape.yMin() - bbox.yMin()))
            else:
                items.append(("rect", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return items


def hold_as_special(nets):
    """Hold nets in a route as the supply grid is held: each net special, its wire detached, and its shapes
    copied into special wires, so that the router keeps every rule of the layers from them (it reads
    obstructions without the end-of-line and corner rules) and moves only other nets. A rectangle odd in both
    sides grows by 1 nm, since the router reads a special rectangle as a path of even width."""
    held = {"wires": {}, "guides": {}}
    for net in nets:
        wire = net.getWire()
        if wire is None:
            raise RuntimeError(f"eco: held net {net.getName()} has no wire")
        items = _wire_items(net)
        guides = []
        for guide in net.getGuides():
            box = guide.getBox()
            via_layer = guide.getViaLayer() or guide.getLayer()
            guides.append([guide.getLayer().getName(), via_layer.getName(),
                           box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                           bool(guide.isCongested()), bool(guide.isConnectedToTerm())])
        held["guides"][net.getName()] = guides
        net.clearGuides()
        wire.detach()
        held["wires"][net.getName()] = wire
        net.setSpecial()
        swire = odb.dbSWire.create(net, "ROUTED")
        for item in items:
            if item[0] == "via":
                odb.dbSBox.create(swire, item[1], item[2], item[3], "NONE")
            else:
                _, layer, x0, y0, x1, y1 = item
                if (x1 - x0) % 2 and (y1 - y0) % 2:
                    x1 += 1
                odb.dbSBox.create(swire, layer, x0, y0, x1, y1, "NONE")
    return held


def give_back_special(block, held):
    """Undo hold_as_special: destroy the special wires, and give each net back its wire and guides."""
    tech = block.getTech()
    for name, wire in held["wires"].items():
        net = block.findNet(name)
        for swire in list(net.getSWires()):
            odb.dbSWire.destroy(swire)
        net.clearSpecial()
        if net.getWire() is not None:
            raise RuntimeError(f"eco: held net {name} has a wire of its own after the route")
        wire.attach(net)
        for layer, via_layer, x0, y0, x1, y1, congested, to_term in held["guides"][name]:
            guide = odb.dbGuide.create(net, tech.findLayer(layer), tech.findLayer(via_layer),
                                       odb.Rect(x0, y0, x1, y1), congested)
            if to_term:
                guide.setIsConnectedToTerm(True)
    return len(held["wires"])
