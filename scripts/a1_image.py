import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
arguments = sys.argv[1:]
from layout_image import Canvas  # noqa: E402

# Run as: openroad -python -exit scripts/a1_image.py FINAL.odb CHANGED_NETS.txt SPARES.rpt OUT.png
# The stepping's change: cells in grey, the spare cells that it uses in
# yellow, every other wire dim, and the changed nets' wires by layer.
database_path, nets_path, spares_path, image_path = arguments
SCALE = 16                              # pixels per um
MARGIN = 4.0                            # um around the changed wires
CELL = (70, 70, 80)
SPARE_USED = (250, 220, 90)
HELD_WIRE = (45, 45, 60)
LAYER_COLORS = {"M1": (200, 200, 200), "M2": (80, 170, 230), "M3": (230, 120, 60), "M4": (120, 210, 90),
                "M5": (220, 90, 170), "M6": (150, 110, 230), "M7": (70, 210, 190)}

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
changed = [line.strip() for line in open(nets_path) if line.strip()]
used = set()
for line in open(spares_path):
    fields = line.split()
    if fields and fields[0].startswith("spare_") and len(fields) > 1 and "_ASAP7_" in fields[1]:
        used.add(fields[0])


def wire_boxes(net):
    boxes = []
    if net.getWire() is None:
        return boxes
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            if not segment.shape.isVia():
                boxes.append((segment.shape.getTechLayer().getName(), segment.shape.getBox()))
    return boxes


# WINDOW
changed_boxes = []
for name in changed:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"a1_image: no net {name}")
    changed_boxes += wire_boxes(net)
if not changed_boxes:
    sys.exit("a1_image: the changed nets have no wires")
x0 = min(box.xMin() for _, box in changed_boxes) - MARGIN * dbu
y0 = min(box.yMin() for _, box in changed_boxes) - MARGIN * dbu
x1 = max(box.xMax() for _, box in changed_boxes) + MARGIN * dbu
y1 = max(box.yMax() for _, box in changed_boxes) + MARGIN * dbu
width = int((x1 - x0) / dbu * SCALE) + 1
height = int((y1 - y0) / dbu * SCALE) + 1
canvas = Canvas(width, height)


def pixels(rect):
    return (int((rect.xMin() - x0) / dbu * SCALE), height - 1 - int((rect.yMax() - y0) / dbu * SCALE),
            int((rect.xMax() - x0) / dbu * SCALE), height - 1 - int((rect.yMin() - y0) / dbu * SCALE))


def inside(rect):
    return rect.xMax() > x0 and rect.xMin() < x1 and rect.yMax() > y0 and rect.yMin() < y1


# HELD WIRES AND CELLS
for net in block.getNets():
    if net.getName() in changed or net.getSigType() in ("POWER", "GROUND"):
        continue
    for _, rect in wire_boxes(net):
        if inside(rect):
            canvas.fill(*pixels(rect), HELD_WIRE)
for instance in block.getInsts():
    rect = instance.getBBox()
    if inside(rect) and not instance.getMaster().getName().startswith("FILLER"):
        canvas.outline(*pixels(rect), CELL)
for instance in block.getInsts():
    if instance.getName() in used:
        left, top, right, bottom = pixels(instance.getBBox())
        for grow in range(3):
            canvas.outline(left - grow, top - grow, right + grow, bottom + grow, SPARE_USED)

# CHANGED WIRES
for layer in sorted(LAYER_COLORS):
    for name, rect in changed_boxes:
        if name == layer:
            canvas.fill(*pixels(rect), LAYER_COLORS[layer])

canvas.write(image_path)
print(f"wrote {image_path}, {width} x {height} pixels, {len(changed)} changed nets, {len(used)} spare cells")
