import struct
import sys
import zlib

import odb

BACKGROUND = (16, 16, 24)
DIE_EDGE = (110, 110, 120)
CORE_EDGE = (60, 60, 70)
MACRO_FILL = (70, 80, 110)
MACRO_EDGE = (170, 180, 220)
PARTITION_FILL = (55, 70, 60)
PARTITION_EDGE = (150, 200, 160)
BLOCKAGE_EDGE = (230, 60, 60)
PIN = (250, 220, 90)
CLOCK_WIRE = (245, 245, 245)
OTHER_CELLS = (120, 120, 120)
UNIT_COLORS = [
    (230, 120, 60),
    (80, 170, 230),
    (120, 210, 90),
    (220, 90, 170),
    (240, 200, 70),
    (150, 110, 230),
    (70, 210, 190),
    (230, 150, 150),
    (170, 170, 90),
    (100, 140, 200),
]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * width * height)

    def fill(self, x0, y0, x1, y1, color):
        x0 = max(0, min(self.width - 1, x0))
        x1 = max(0, min(self.width - 1, x1))
        y0 = max(0, min(self.height - 1, y0))
        y1 = max(0, min(self.height - 1, y1))
        span = bytes(color) * (x1 - x0 + 1)
        for y in range(y0, y1 + 1):
            start = 3 * (y * self.width + x0)
            self.pixels[start:start + len(span)] = span

    def outline(self, x0, y0, x1, y1, color):
        self.fill(x0, y0, x1, y0, color)
        self.fill(x0, y1, x1, y1, color)
        self.fill(x0, y0, x0, y1, color)
        self.fill(x1, y0, x1, y1, color)

    def write(self, path):
        rows = b"".join(
            b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
            for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            handle.write(chunk(b"IEND", b""))


def unit_of(name):
    # Cells that the flow added (buffers, taps) have no unit.
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") else None


def main():
    database_path, image_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = (width - 1) / die.dx()
    height = int(die.dy() * scale) + 1
    canvas = Canvas(width, height)

    def box(rect):
        return (int((rect.xMin() - die.xMin()) * scale), int((die.yMax() - rect.yMax()) * scale),
                int((rect.xMax() - die.xMin()) * scale), int((die.yMax() - rect.yMin()) * scale))

    # UNITS
    # Synthesis keeps the names of registers only. A gate takes the unit that
    # most of its neighbours on shared nets have, over a few passes.
    units = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and unit_of(inst.getName()):
            units[inst.getName()] = unit_of(inst.getName())
    nets = [net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getITermCount() < 64]
    for _ in range(4):
        found = {}
        for net in nets:
            names = [iterm.getInst().getName() for iterm in net.getITerms()]
            votes = [units[name] for name in names if name in units]
            if votes:
                for name in names:
                    if name not in units:
                        found.setdefault(name, []).extend(votes)
        for name, votes in found.items():
            units[name] = max(sorted(set(votes)), key=votes.count)

    counts = {}
    for unit in units.values():
        counts[unit] = counts.get(unit, 0) + 1
    # The largest units get colors in name order, so a unit keeps its color
    # from run to run.
    ranked = sorted(sorted(counts, key=lambda unit: -counts[unit])[:len(UNIT_COLORS)])
    colors = {unit: UNIT_COLORS[index] for index, unit in enumerate(ranked)}

    # MACROS, THEN CELLS
    canvas.outline(*box(block.getCoreArea()), CORE_EDGE)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            sram = master.getName().startswith("fakeram")
            canvas.fill(*box(inst.getBBox()), MACRO_FILL if sram else PARTITION_FILL)
            canvas.outline(*box(inst.getBBox()), MACRO_EDGE if sram else PARTITION_EDGE)
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced() or inst.getMaster().getType() == "CORE_SPACER":
            continue
        color = colors.get(units.get(inst.getName()), OTHER_CELLS)
        canvas.fill(*box(inst.getBBox()), color)

    # CLOCK ROUTES
    # Drawn once the design is routed, over the cells.
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                if not segment.shape.isVia():
                    canvas.fill(*box(segment.shape.getBox()), CLOCK_WIRE)

    # KEEP-OUTS AND PINS
    canvas.outline(0, 0, width - 1, height - 1, DIE_EDGE)
    for blockage in block.getBlockages():
        canvas.outline(*box(blockage.getBBox()), BLOCKAGE_EDGE)
    for term in block.getBTerms():
        if term.getSigType() != "SIGNAL":
            continue
        for pin in term.getBPins():
            x0, y0, x1, y1 = box(pin.getBBox())
            canvas.fill(x0 - 1, y0 - 1, x1 + 1, y1 + 1, PIN)

    canvas.write(image_path)
    for unit in ranked:
        print("%-20s %6d cells, color %s" % (unit, counts[unit], colors[unit]))
    print("wrote %s, %d x %d pixels" % (image_path, width, height))


if __name__ == "__main__":
    main()
