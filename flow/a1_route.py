import os
import re
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

flow_dir = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, flow_dir)
from a1_compare import compare, wire_record  # noqa: E402

# Run as: openroad -python -no_splash -exit -threads 4 flow/a1_route.py
# with A1_PATCHED (the edited database, its changed nets unrouted or not),
# A1_NETS (the changed nets, one a line) and A1_OUT (the database to write).
# The list of nets whose wiring changed is written beside it as
# NAME.rerouted.txt, and the routed scratch DEF and reports under NAME.work/.
# A result that fails a check after it is written is kept as NAME.rejected.odb.

started = time.time()


def stamp(text):
    print(f"a1_route [{time.time() - started:7.1f} s] {text}", flush=True)


def fail(text):
    print(f"a1_route: FAILED: {text}", flush=True)
    sys.exit(1)


def reject(text):
    """Fails after renaming the written database, which is kept to inspect."""
    os.replace(out_file, os.path.splitext(out_file)[0] + ".rejected.odb")
    fail(text)


# ROUNDS
# The router's checker misses corner spacing against the held nets' special
# wiring, which the check with every net regular then finds. Each such
# marker gets a keep-out over the changed net's own shape at it, and the
# changed nets are routed again, up to max_rounds times. The keep-outs live
# only in the scratch session.
max_rounds = 3
keep_out_margin = 20                    # dbu, around the offending shape
round_number = int(os.environ.get("A1_ROUND", "1"))

patched_file = os.environ["A1_PATCHED"]
nets_file = os.environ["A1_NETS"]
out_file = os.environ["A1_OUT"]
design_name = os.environ.get("DESIGN", "attn_engine")
partition_lef = os.environ.get("A1_PARTITION_LEF", "build/attn_head/attn_head.lef")
work_dir = os.path.splitext(out_file)[0] + ".work"
rerouted_file = os.path.splitext(out_file)[0] + ".rerouted.txt"
keep_out_file = os.path.splitext(out_file)[0] + ".keepout.txt"
if round_number == 1 and os.path.exists(keep_out_file):
    os.remove(keep_out_file)
os.makedirs(work_dir, exist_ok=True)
for path in (patched_file, nets_file, partition_lef):
    if not os.path.isfile(path):
        fail(f"{path} not found")

with open(nets_file) as handle:
    changed = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
if not changed or len(set(changed)) != len(changed):
    fail(f"{nets_file} is empty or names a net twice")
changed_set = set(changed)

# INPUT DATABASE
reference_db = odb.dbDatabase.create()
odb.read_db(reference_db, patched_file)
reference = reference_db.getChip().getBlock()
for name in changed:
    net = reference.findNet(name)
    if net is None:
        fail(f"{name} is not a net of {patched_file}")
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        fail(f"{name} is a special or supply net")
stamp(f"read {patched_file}: {len(reference.getNets())} nets, {len(changed)} to route")

# A net that the patch left without wires must be in the list, or it would
# be held as it is and stay open.
unlisted_open = [net.getName() for net in reference.getNets()
                 if not net.isSpecial() and net.getName() not in changed_set and net.getWire() is None
                 and len(net.getITerms()) + len(net.getBTerms()) > 1]
if unlisted_open:
    fail(f"{len(unlisted_open)} unrouted nets are not in {nets_file}: {' '.join(sorted(unlisted_open)[:10])}")


def wire_shapes(wire):
    """Segments and patches as (layer, box), vias as (via, point)."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                shapes.append((shape.getTechVia() or shape.getVia(), (piece.point.getX(), piece.point.getY())))
            else:
                shapes.append((shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))

    # The path iterator skips patches, so they are decoded here, each on the
    # layer where its path stands.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
        elif opcode == odb.dbWireDecoder.RECT:
            junction = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(junction + offset) for offset in range(4))
            shapes.append((layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))
    return shapes



# SCRATCH DEF
# The router runs on a database read from DEF, because holding nets as
# special wiring in a database read from .odb crashes it.
scratch_def = os.path.join(work_dir, "patched.def")
odb.write_def(reference, scratch_def)
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/libs.tcl")
for lef in design.evalTclString(f"concat $kit_tech_lef [kit_cell_lefs] [macro_lefs {design_name}]").split():
    tech.readLef(lef)
tech.readLef(partition_lef)
design.readDef(scratch_def)
scratch = design.getBlock()
stamp(f"read {scratch_def}")

# HELD NETS
# The changed nets lose any wire that the patch left them. Every other
# signal net becomes special, with its segments, vias and patches as
# special wiring of the same shapes, so that both routers take it as a
# fixed obstruction and neither moves it.
for name in changed:
    wire = scratch.findNet(name).getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)
held = 0
for net in scratch.getNets():
    if net.isSpecial() or net.getName() in changed_set:
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire.create(net, "FIXED")
        for owner, place in wire_shapes(wire):
            odb.dbSBox.create(swire, owner, *place, "NONE")
        odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
stamp(f"held {held} nets as special wiring")


def metal_boxes(wire):
    """Metal of a wire, one group of boxes per segment, via or patch."""
    groups = []
    for owner, place in wire_shapes(wire):
        if isinstance(owner, odb.dbTechLayer):
            groups.append([(owner.getName(), *place)])
        else:
            x, y = place
            groups.append([(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x,
                            box.yMax() + y) for box in owner.getBoxes()
                           if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING"])
    return groups


def open_pieces(net):
    """Pins and wire pieces of the net that are not joined to the rest."""
    if len(net.getITerms()) + len(net.getBTerms()) < 2:
        return []
    wire = net.getWire()
    if wire is None:
        return ["no wire"]
    groups = [(None, group) for group in metal_boxes(wire)]
    for iterm in net.getITerms():
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        groups.append((name, [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                              for layer, rect in iterm.getGeometries()]))
    for bterm in net.getBTerms():
        boxes = []
        for pin in bterm.getBPins():
            boxes += [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for box in pin.getBoxes()]
        groups.append((bterm.getName(), boxes))
    parent = list(range(len(groups)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(groups)):
        for second in range(first + 1, len(groups)):
            if root(first) == root(second):
                continue
            if any(a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
                   for a in groups[first][1] for b in groups[second][1]):
                parent[root(second)] = root(first)
    main = root(len(groups) - 1)
    return [name or "a wire piece" for index, (name, _) in enumerate(groups) if root(index) != main]


def splice(output):
    """Copies the changed nets' wires from the scratch block into output."""
    output_tech = output.getDb().getTech()
    for name in changed:
        source = scratch.findNet(name).getWire()
        net = output.findNet(name)
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        # A net that the patch left with one pin needs no wire.
        if source is None:
            continue
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire.create(net))
        decoder = odb.dbWireDecoder()
        decoder.begin(source)
        junctions = {}
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            junction = decoder.getJunctionId()
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = output_tech.findLayer(decoder.getLayer().getName())
                kind = decoder.getWireType()
                rule = ()
                if decoder.peek() == odb.dbWireDecoder.RULE:
                    decoder.next()
                    ndr = output.findNonDefaultRule(decoder.getRule().getNonDefaultRule().getName())
                    rule = (ndr.getLayerRule(layer),)
                if opcode == odb.dbWireDecoder.PATH:
                    encoder.newPath(layer, kind, *rule)
                elif opcode == odb.dbWireDecoder.JUNCTION:
                    encoder.newPath(junctions[decoder.getJunctionValue()], kind, *rule)
                elif opcode == odb.dbWireDecoder.SHORT:
                    encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, kind, *rule)
                else:
                    encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, kind, *rule)
            elif opcode == odb.dbWireDecoder.POINT:
                junctions[junction] = encoder.addPoint(*decoder.getPoint())
            elif opcode == odb.dbWireDecoder.POINT_EXT:
                junctions[junction] = encoder.addPoint(*decoder.getPoint_ext())
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                junctions[junction] = encoder.addTechVia(output_tech.findVia(decoder.getTechVia().getName()))
            elif opcode == odb.dbWireDecoder.VIA:
                via = output.findVia(decoder.getVia().getName())
                if via is None:
                    fail(f"the router's via {decoder.getVia().getName()} is not in {patched_file}")
                junctions[junction] = encoder.addVia(via)
            elif opcode == odb.dbWireDecoder.RECT:
                encoder.addRect(*(source.getData(junction + offset) for offset in range(4)))
            elif opcode == odb.dbWireDecoder.ITERM:
                iterm = decoder.getITerm()
                encoder.addITerm(output.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
            elif opcode == odb.dbWireDecoder.BTERM:
                encoder.addBTerm(output.findBTerm(decoder.getBTerm().getName()))
            else:
                fail(f"{name}: wire opcode {opcode} not handled")
        encoder.end()
        if wire_record(net) != wire_record(scratch.findNet(name)):
            fail(f"{name}: the spliced wire differs from the routed one")


def spacing_markers(odb_file, box):
    """Markers of the router's own checker in box, with all nets regular."""
    report = os.path.join(work_dir, "spliced_drc.rpt")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, A1_CHECK_ODB=odb_file, A1_CHECK_BOX=" ".join(map(str, box)),
                       A1_CHECK_REPORT=report)
    run = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", "-threads", "4",
                          os.path.join(flow_dir, "a1_drc.tcl")], env=environment, capture_output=True, text=True)
    counts = re.findall(r"^markers: (\d+)$", run.stdout, re.MULTILINE)
    if run.returncode != 0 or len(counts) != 1:
        fail(f"the spacing check of {odb_file} did not run:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    markers = []
    if int(counts[0]):
        with open(report) as handle:
            text = handle.read()
        for kind, sources, x1, y1, x2, y2, layer in re.findall(
                r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) "
                r"on Layer (\S+)", text):
            markers.append((kind, sources.split(), layer, [round(float(value) * dbu) for value in (x1, y1, x2, y2)]))
        if len(markers) != int(counts[0]):
            fail(f"{report}: {len(markers)} markers read of {counts[0]}")
    return markers


# KEEP-OUTS
# From the markers of earlier rounds, as LAYER X1 Y1 X2 Y2 in dbu.
keep_outs = []
if os.path.exists(keep_out_file):
    with open(keep_out_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                fail(f"{keep_out_file}: unparsed line '{line.rstrip()}'")
            layer = scratch.getDataBase().getTech().findLayer(fields[0])
            if layer is None:
                fail(f"{keep_out_file}: no layer {fields[0]}")
            odb.dbObstruction_create(scratch, layer, *(int(value) for value in fields[1:]))
            keep_outs.append(fields)
stamp(f"round {round_number}: {len(keep_outs)} keep-outs")

# GLOBAL ROUTE
# The project's layers and global-route adjustment. Only the changed nets
# are still regular, so both routers see nothing else to route.
# The adjustment is common.tcl's layer_adjustment, which can't be sourced
# here without the Liberty of every corner.
design.evalTclString(f"""
source flow/{design_name}.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
""")
design.evalTclString(f"global_route -congestion_report_file {work_dir}/congestion.rpt -allow_congestion -verbose")
stamp("global route done")

# DETAILED ROUTE
report_drc = os.path.join(work_dir, "route_drc.rpt")
design.evalTclString(f"detailed_route -output_drc {report_drc} -output_maze {work_dir}/maze.log -verbose 1")
design.evalTclString(f"write_def {work_dir}/routed.def")
stamp("detailed route done")

# ROUTER CHECKS
# Any marker fails, as does a changed net whose wiring leaves a pin or a
# piece unconnected.
if not os.path.exists(report_drc):
    fail(f"the router wrote no {report_drc}")
with open(report_drc) as handle:
    markers = sum(1 for line in handle if line.lstrip().startswith("violation type:"))
stamp(f"router violations: {markers}")
if markers:
    fail(f"{markers} router violations, see {report_drc}")

for name in changed:
    opens = open_pieces(scratch.findNet(name))
    if opens:
        fail(f"{name} is open: {', '.join(sorted(set(opens)))}")
stamp(f"{len(changed)} nets routed and connected")

# The kit's LEFs state no antenna rules, so this count is expected to be 0
# and is kept for the record.
antenna_nets = 0
for name in changed:
    answer = design.evalTclString(f"check_antennas -net {{{name}}}").strip()
    if not answer.isdigit():
        fail(f"check_antennas on {name} answered '{answer}'")
    antenna_nets += int(answer) > 0
stamp(f"nets with antenna violations: {antenna_nets}")
if antenna_nets:
    fail(f"{antenna_nets} changed nets break antenna rules")

# SPLICE
# The new wires are copied into the input database, opcode by opcode, with
# layers, vias, rules and terminals found by name.
output_db = odb.dbDatabase.create()
odb.read_db(output_db, patched_file)
splice(output_db.getChip().getBlock())
odb.write_db(output_db, out_file)
output_db.destroy(output_db)
stamp(f"spliced {len(changed)} wires, wrote {out_file}")

# COMPARISON WITH THE INPUT
# The written database is read back and compared with the input.
# A listed net that the patch left with one pin keeps no wire, so it reads
# as unchanged against the patched input.
single_pin = {name for name in changed_set
              if len(reference.findNet(name).getITerms()) + len(reference.findNet(name).getBTerms()) < 2
              and reference.findNet(name).getWire() is None}
problems, rerouted = compare(patched_file, out_file, changed_set - single_pin, rerouted_file)
stamp(f"wires compared: {len(rerouted)} nets changed, list in {rerouted_file}")
if problems:
    reject("\n  ".join(["the result differs from the input beyond the listed wires:"] + problems))
result_db = odb.dbDatabase.create()
odb.read_db(result_db, out_file)
result = result_db.getChip().getBlock()
for name in changed:
    opens = open_pieces(result.findNet(name))
    if opens:
        reject(f"{name} is open in {out_file}: {', '.join(sorted(set(opens)))}")

# SPACING CHECK
# The router's checker does not see corner spacing against special wiring,
# so the spliced result is checked again around the changed nets with
# every net regular.
dbu = scratch.getDbUnitsPerMicron()
area = None
for name in changed:
    if scratch.findNet(name).getWire() is None:
        continue
    for group in metal_boxes(scratch.findNet(name).getWire()):
        for _, x1, y1, x2, y2 in group:
            area = [x1, y1, x2, y2] if area is None else [min(area[0], x1), min(area[1], y1),
                                                          max(area[2], x2), max(area[3], y2)]
area = [area[0] - dbu, area[1] - dbu, area[2] + dbu, area[3] + dbu]
markers = spacing_markers(out_file, area)
own = [marker for marker in markers if any(source.split(":", 1)[-1] in changed_set for source in marker[1])]
for kind, sources, layer, box in markers:
    print(f"a1_route: {'' if (kind, sources, layer, box) in own else 'input '}marker {kind} on {layer} "
          f"{' '.join(sources)} at {box[0] / dbu:.3f} {box[1] / dbu:.3f} um")
stamp(f"spacing check: {len(own)} markers on changed nets, {len(markers) - len(own)} between other nets")
if own:
    # Each changed net's shapes on the marker's layer that touch the marker
    # get a keep-out for the next round.
    added = []
    for kind, sources, layer, box in own:
        for source in sources:
            name = source.split(":", 1)[-1]
            if name not in changed_set or scratch.findNet(name).getWire() is None:
                continue
            for group in metal_boxes(scratch.findNet(name).getWire()):
                for shape_layer, x1, y1, x2, y2 in group:
                    if shape_layer == layer and x1 <= box[2] + 1 and box[0] <= x2 + 1 and y1 <= box[3] + 1 and box[1] <= y2 + 1:
                        added.append(f"{layer} {x1 - keep_out_margin} {y1 - keep_out_margin} "
                                     f"{x2 + keep_out_margin} {y2 + keep_out_margin}")
    added = sorted(set(added))
    if not added or round_number >= max_rounds:
        reject(f"{len(own)} markers on changed nets after round {round_number}, see {work_dir}/spliced_drc.rpt")
    with open(keep_out_file, "a") as handle:
        handle.write("".join(line + "\n" for line in added))
    os.replace(out_file, os.path.splitext(out_file)[0] + f".round{round_number}.odb")
    stamp(f"round {round_number}: {len(own)} markers, {len(added)} keep-outs added; routing again")
    sys.stdout.flush()
    threads = os.environ.get("A1_THREADS", "8")
    os.execvpe("openroad", ["openroad", "-python", "-no_splash", "-exit", "-threads", threads,
                            os.path.abspath(__file__)], dict(os.environ, A1_ROUND=str(round_number + 1)))

result_def = os.path.splitext(out_file)[0] + ".def"
odb.write_def(result, result_def)
stamp(f"wrote {result_def}")
print(f"a1_route: PASSED: {len(changed)} nets routed with no router violation, "
      f"{len(result.getNets()) - len(rerouted)} nets unchanged, {out_file} written in {time.time() - started:.0f} s")
