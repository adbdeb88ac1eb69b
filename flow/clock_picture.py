import importlib.util
import os
import re
import sys

import numpy
import odb

SCALE = 0.3  # pixels an um
MARGIN = 12
TITLE = 18
BACKGROUND = (255, 255, 255)
MACRO_FILL = (215, 215, 215)
BUILDER = (175, 175, 175)
LEVELS = [  # drawn in this order, the trunk last
    (re.compile(r"clk_(tap|leaf|pad|fan|near)"), (60, 160, 80), "tap and leaf stages"),
    (re.compile(r"clk_(branch|feed)"), (50, 110, 210), "branches and feed padding"),
    (re.compile(r"clk_(column|riser)"), (235, 140, 20), "columns and risers"),
    (re.compile(r"clk_(root|spine)"), (210, 30, 30), "root and spine"),
]

spec = importlib.util.spec_from_file_location("congestion_map", os.path.join(os.path.dirname(__file__),
                                                                             "congestion_map.py"))
shared = importlib.util.module_from_spec(spec)
spec.loader.exec_module(shared)


def refuse(message):
    print(f"FAIL clock picture: {message}")
    sys.exit(2)


def line(image, start, end, colour, width=1):
    steps = int(max(abs(end[0] - start[0]), abs(end[1] - start[1]))) + 1
    xs = numpy.linspace(start[0], end[0], steps).round().astype(int)
    ys = numpy.linspace(start[1], end[1], steps).round().astype(int)
    for offset in range(width):
        image[numpy.clip(ys + offset, 0, image.shape[0] - 1), numpy.clip(xs, 0, image.shape[1] - 1)] = colour


def main():
    if len(sys.argv) != 3:
        refuse("usage: clock_picture.py TREE.odb OUT.png")
    database, out_path = sys.argv[1:]
    if not os.path.isfile(database):
        refuse(f"{database} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        refuse(f"{database} has no block")
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int((die.xMax() - die.xMin()) / unit * SCALE) + 2 * MARGIN
    height = int((die.yMax() - die.yMin()) / unit * SCALE) + 2 * MARGIN + TITLE + 4 * 14
    top = MARGIN + TITLE
    panel_height = int((die.yMax() - die.yMin()) / unit * SCALE)

    def point(x, y):
        return (MARGIN + (x - die.xMin()) / unit * SCALE, top + panel_height - (y - die.yMin()) / unit * SCALE)

    image = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)

    # MACROS
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            x0, y1 = point(box.xMin(), box.yMin())
            x1, y0 = point(box.xMax(), box.yMax())
            image[int(y0):int(y1), int(x0):int(x1)] = MACRO_FILL
            shared.draw_box(image, int(x0), int(y0), int(x1), int(y1))

    # CLOCK NETS
    # Each net is drawn as a star from its driver to its loads.
    classes = [[] for _ in LEVELS]
    builder = []
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        driver = None
        loads = []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if not found:
                continue
            if iterm.isOutputSignal():
                driver = (x, y)
            elif iterm.isInputSignal():
                loads.append((x, y))
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            driver = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        if driver is None or not loads:
            continue
        target = builder
        for index, (pattern, colour, label) in enumerate(LEVELS):
            if pattern.match(net.getName()):
                target = classes[index]
        if net.getBTerms():
            target = classes[-1]
        target.append((driver, loads))
    if not any(classes):
        refuse(f"{database} has no clock nets of the own tree (clk_root, clk_spine and so on)")

    for driver, loads in builder:
        for load in loads:
            line(image, point(*driver), point(*load), BUILDER)
    for (pattern, colour, label), nets in zip(LEVELS, classes):
        for driver, loads in nets:
            for load in loads:
                line(image, point(*driver), point(*load), colour, 2 if "root" in label or "column" in label else 1)

    # TITLE AND KEY
    shared.draw_box(image, MARGIN - 1, top - 1, width - MARGIN, top + panel_height)
    counts = ", ".join(f"{len(nets)} {label}" for (pattern, colour, label), nets in zip(LEVELS, classes))
    shared.draw_text(image, "clock tree over the floorplan, builder nets in grey", MARGIN, 4)
    key_top = top + panel_height + 8
    for (pattern, colour, label), nets in zip(reversed(LEVELS), reversed(classes)):
        image[key_top:key_top + 8, MARGIN:MARGIN + 30] = colour
        shared.draw_text(image, f"{label} {len(nets)} nets", MARGIN + 40, key_top)
        key_top += 14
    shared.write_png(out_path, image)
    print(f"clock picture of {database}: {counts}, {len(builder)} tree builder nets")
    print(f"written to {out_path}")


if __name__ == "__main__":
    main()
