# Picture of etu's clock trunks by layer, from a routed database
#
# NUM_CORES=1 openroad -python -no_init eco/trunk_picture.py DATABASE PNG
# M5 blue, M6 red, any other metal of a trunk black (a via stack at a pin, where the layout rules hold),
# macros grey, die outline black.

import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import eco_lib  # noqa: E402
from layout_picture import write_png  # noqa: E402

SCALE = 4
COLOURS = {"M5": (40, 90, 220), "M6": (220, 40, 40)}


def main(database, png_path):
    design, block = eco_lib.open_design(database)
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.xMax() * SCALE // units + 1
    height = die.yMax() * SCALE // units + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def box(x0, y0, x1, y1):
        left = x0 * SCALE // units
        right = max(left + 1, x1 * SCALE // units)
        bottom = y0 * SCALE // units
        top = max(bottom + 1, y1 * SCALE // units)
        return slice(height - top, height - bottom), slice(left, right)

    macros = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            bbox = inst.getBBox()
            image[box(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())] = (200, 200, 200)
            macros += 1

    trunks = eco_lib.trunk_names(design)
    counts = {}
    stacks = []
    for net in block.getNets():
        if net.getName() not in trunks:
            continue
        for layer, x0, y0, x1, y1 in eco_lib.net_shapes(net):
            if not layer.startswith("M"):
                continue
            if layer in COLOURS:
                image[box(x0, y0, x1, y1)] = COLOURS[layer]
                counts[layer] = counts.get(layer, 0) + 1
            else:
                stacks.append((x0, y0, x1, y1))
    # other layers last, each grown to a 3-pixel dot so that it shows
    for x0, y0, x1, y1 in stacks:
        rows, columns = box(x0, y0, x1, y1)
        image[max(0, rows.start - 1):rows.stop + 1, max(0, columns.start - 1):columns.stop + 1] = 0

    image[0, :] = 0
    image[-1, :] = 0
    image[:, 0] = 0
    image[:, -1] = 0
    write_png(png_path, image)
    print(f"wrote {png_path}: {len(trunks)} trunks, "
          + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(counts.items()))
          + f", {len(stacks)} shapes on other layers, {macros} macros")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
