import os
import sys

import odb

# Run as: openroad -python -no_splash -exit flow/a1_compare.py with
# A1_PATCHED (the edited input), A1_OUT (the routed result) and A1_NETS (the
# nets that may change), and optionally A1_REROUTED (the list to write).
# flow/a1_route.py ends with the same comparison.


def wire_record(net):
    """The net's wire, opcode by opcode, with objects by name."""
    wire = net.getWire()
    if wire is None:
        return ()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    record = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        junction = decoder.getJunctionId()
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            entry = (decoder.getLayer().getName(), decoder.getWireType())
            if opcode != odb.dbWireDecoder.PATH:
                entry += (decoder.getJunctionValue(),)
        elif opcode == odb.dbWireDecoder.POINT:
            entry = tuple(decoder.getPoint())
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            entry = tuple(decoder.getPoint_ext())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            entry = (decoder.getTechVia().getName(),)
        elif opcode == odb.dbWireDecoder.VIA:
            entry = (decoder.getVia().getName(),)
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder's getRect has no Python binding, so the offsets
            # are read from the wire's data.
            entry = tuple(wire.getData(junction + offset) for offset in range(4))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            entry = (iterm.getInst().getName(), iterm.getMTerm().getName())
        elif opcode == odb.dbWireDecoder.BTERM:
            entry = (decoder.getBTerm().getName(),)
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
            entry = (rule.getNonDefaultRule().getName() if rule.getNonDefaultRule() else "", rule.getLayer().getName())
        else:
            raise ValueError(f"{net.getName()}: wire opcode {opcode} not handled")
        record.append((opcode, junction) + entry)
    return tuple(record)


def swire_record(net):
    record = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                record.append((swire.getWireType(), "via", via.getName(), tuple(box.getViaXY()), box.getWireShapeType()))
            else:
                record.append((swire.getWireType(), box.getTechLayer().getName(), box.xMin(), box.yMin(),
                               box.xMax(), box.yMax(), box.getWireShapeType()))
    return tuple(record)


def swire_record(net):
    record = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                record.append((swire.getWireType(), "via", via.getName(), tuple(box.getViaXY()), box.getWireShapeType()))
            else:
                record.append((swire.getWireType(), box.getTechLayer().getName(), box.xMin(), box.yMin(),
                               box.xMax(), box.yMax(), box.getWireShapeType()))
    return tuple(record)


def net_facts(net):
    return (net.isSpecial(), net.getSigType(), net.getWireType(), net.isDoNotTouch(),
            net.getNonDefaultRule().getName() if net.getNonDefaultRule() else "",
            tuple(sorted((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms())),
            tuple(sorted(bterm.getName() for bterm in net.getBTerms())))


def inst_facts(inst):
    return (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(), inst.getPlacementStatus(),
            inst.isDoNotTouch(), inst.getSourceType(),
            inst.getRegion().getName() if inst.getRegion() else "", inst.getGroup().getName() if inst.getGroup() else "")


def bterm_facts(bterm):
    boxes = []
    for pin in bterm.getBPins():
        boxes += [(pin.getPlacementStatus(), box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for box in pin.getBoxes()]
    return (bterm.getNet().getName() if bterm.getNet() else "", bterm.getIoType(), bterm.getSigType(), tuple(boxes))


def box_list(boxes):
    return tuple(sorted((box.getTechLayer().getName() if box.getTechLayer() else "", box.xMin(), box.yMin(),
                         box.xMax(), box.yMax()) for box in boxes))


def block_facts(block):
    return {
        "die": tuple(block.getDieArea().ll()) + tuple(block.getDieArea().ur()),
        "core": tuple(block.getCoreArea().ll()) + tuple(block.getCoreArea().ur()),
        "rows": tuple((row.getName(), tuple(row.getOrigin()), row.getSiteCount()) for row in block.getRows()),
        "tracks": len(block.getTrackGrids()),
        "blockages": tuple(sorted((box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                  for box in (blockage.getBBox() for blockage in block.getBlockages()))),
        "obstructions": box_list(obstruction.getBBox() for obstruction in block.getObstructions()),
        "regions": tuple(sorted((region.getName(), region.getRegionType(), box_list(region.getBoundaries()))
                                for region in block.getRegions())),
        "groups": tuple(sorted((group.getName(), len(group.getInsts())) for group in block.getGroups())),
        "rules": tuple(sorted(rule.getName() for rule in block.getNonDefaultRules())),
        "vias": tuple(sorted(via.getName() for via in block.getVias())),
    }


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def compare(before_file, after_file, changed, rerouted_file):
    """Differences beyond the wires of the changed nets, and the rerouted nets.

    Every net's wire is compared opcode by opcode, and its special wiring,
    connections and settings too, with the cells, ports, rows, blockages,
    regions, groups, rules and vias of the block. The rerouted nets are
    written to rerouted_file, and must be exactly the changed ones.
    """
    before_db, before = read_block(before_file)
    after_db, after = read_block(after_file)
    problems = []
    before_facts = block_facts(before)
    after_facts = block_facts(after)
    for key in before_facts:
        if before_facts[key] != after_facts[key]:
            problems.append(f"{key} differ")

    before_insts = {inst.getName(): inst_facts(inst) for inst in before.getInsts()}
    after_insts = {inst.getName(): inst_facts(inst) for inst in after.getInsts()}
    if before_insts != after_insts:
        differing = sorted(name for name in before_insts.keys() | after_insts.keys()
                           if before_insts.get(name) != after_insts.get(name))
        problems.append(f"{len(differing)} instances differ, first {' '.join(differing[:5])}")
    before_bterms = {bterm.getName(): bterm_facts(bterm) for bterm in before.getBTerms()}
    after_bterms = {bterm.getName(): bterm_facts(bterm) for bterm in after.getBTerms()}
    if before_bterms != after_bterms:
        problems.append("ports or their pins differ")

    before_nets = {net.getName(): net for net in before.getNets()}
    after_nets = {net.getName(): net for net in after.getNets()}
    if before_nets.keys() != after_nets.keys():
        problems.append("the nets differ in name")
    rerouted = []
    for name in sorted(before_nets.keys() & after_nets.keys()):
        old, new = before_nets[name], after_nets[name]
        if net_facts(old) != net_facts(new):
            problems.append(f"{name}: connections or net settings differ")
        if swire_record(old) != swire_record(new):
            problems.append(f"{name}: special wiring differs")
        if wire_record(old) != wire_record(new):
            rerouted.append(name)
    with open(rerouted_file, "w") as handle:
        handle.write("".join(f"{name}\n" for name in rerouted))
    if set(rerouted) != set(changed):
        problems.append(f"rerouted nets differ from the list: not listed {sorted(set(rerouted) - set(changed))}, "
                        f"listed but unchanged {sorted(set(changed) - set(rerouted))}")
    before_db.destroy(before_db)
    after_db.destroy(after_db)
    return problems, rerouted


if __name__ == "__main__":
    with open(os.environ["A1_NETS"]) as handle:
        changed = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    out_file = os.environ["A1_OUT"]
    rerouted_file = os.environ.get("A1_REROUTED", os.path.splitext(out_file)[0] + ".rerouted.txt")
    problems, rerouted = compare(os.environ["A1_PATCHED"], out_file, changed, rerouted_file)
    print(f"a1_compare: {len(rerouted)} nets rerouted: {' '.join(rerouted[:20])}")
    if problems:
        print("a1_compare: FAILED:\n  " + "\n  ".join(problems))
        sys.exit(1)
    print(f"a1_compare: PASSED: the rerouted nets are exactly those of {os.environ['A1_NETS']}")
