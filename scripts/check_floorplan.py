#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
import tomllib
from fnmatch import fnmatch
from pathlib import Path

# TARGETS
# Figures of the specification and the plan. Utilization is held to the
# partition's target within 3 points, and the placed cell count to the plan
# within 25%. The partition is read at global placement, where its target is
# set and where CI stops. The top is read after legalization, because repair
# buffers of global placement may still sit in the keep-out. The SLVT share
# is judged again on the final database, after the tree and timing repair.
#
# A pin group takes the first row whose pattern matches. Its span is the
# whole edge, or the channel, where the pins stay in the mouth of the center
# channel between the partition columns.
UTILIZATION_TOLERANCE = 3.0
CELL_TOLERANCE = 0.25
SLVT_SHARE_MAX = 0.25
TARGETS = {
    "attn_head": {
        "database": "global_place.odb",
        "utilization": 52.0,
        "cells": 26000,
        "top_layer": "M6",
        "supply_top_layer": "M6",
        "chains": {"core_clk": 4},
    },
    "attn_engine": {
        "database": "placed.odb",
        "utilization": None,
        "cells": 15000,
        "top_layer": "M7",
        "supply_top_layer": "M9",
        "chains": {"core_clk": 4, "fabric_clk": 1},
        "orientations": {"u_head0": "R0", "u_head1": "MY", "u_head2": "MX", "u_head3": "R180"},
        "keepout": {"size": 14.0, "center_x": 0.40, "center_y": 0.55, "layers": ["M1", "M2", "M3", "M4"]},
        "channel_max": 10.0,
        "aspect": 1.2,
        "pins": [
            (["m_axis_tready"], "north", "channel"),
            (["s_axis_*"], "west", "edge"),
            (["m_axis_*"], "north", "edge"),
            (["ahb_*"], "south", "channel"),
            (["core_clk", "fabric_clk", "core_rst_n"], "south", "channel"),
            (["scan_en", "test_mode", "scan_in*", "scan_out*"], "south", "channel"),
        ],
    },
}
ASPECT_TOLERANCE = 0.05

# SPARE CELLS
# About 1% of the logic cells, in clusters within 25 um (center to center)
# of every logic cell. Each cluster of the grid holds one cell of every
# family below and its two tie cells. The channel clusters of the top hold
# buffers and inverters only.
SPARE_PREFIX = "spare_"
SPARE_SHARE = (0.008, 0.015)
SPARE_REACH = 25.0
SPARE_FAMILIES = {"inverter": "INV", "buffer": "BUF", "NAND2": "NAND2", "NOR2": "NOR2", "AOI22": "AOI22",
                  "OAI22": "OAI22", "mux (AO22)": "AO22", "scan flop": "SDFH"}
SPARE_CHANNEL_FAMILIES = {"inverter": "INV", "buffer": "BUF"}
SPARE_TIES = ("TIEHI", "TIELO")
SPARE_CHANNEL_CLUSTERS = {"attn_head": (), "attn_engine": ("north0", "south0")}   # at the mouths
SPARE_CHANNEL_CLUSTER = re.compile(r"(north|south)\d+")
SNAP = 0.005                            # um, rounding of boxes to the database grid
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")
SYNCHRONIZER = re.compile(r"_sync\.stage\d")
CHAIN_HEADER = re.compile(r"^chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")


class CheckError(Exception):
    pass


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"unknown layer {name}")
    return int(match.group(1))


def overlaps(a, b):
    return a[0] < b[2] - SNAP and b[0] < a[2] - SNAP and a[1] < b[3] - SNAP and b[1] < a[3] - SNAP


def contains(outer, inner):
    return (outer[0] <= inner[0] + SNAP and outer[1] <= inner[1] + SNAP
            and outer[2] >= inner[2] - SNAP and outer[3] >= inner[3] - SNAP)


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        middle_x = (x0 + x1) / 2
        spans = sorted((box[1], box[3]) for box in boxes if box[0] < middle_x < box[2])
        for y0, y1 in zip(ys, ys[1:]):
            middle_y = (y0 + y1) / 2
            if any(low < middle_y < high for low, high in spans):
                area += (x1 - x0) * (y1 - y0)
    return area


def side_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


# FACTS
def dump_facts(database, settings, path):
    for name in (database, settings):
        if not Path(name).is_file():
            raise CheckError(f"{name} not found")
    environment = dict(os.environ, FACTS_DB=str(database), FACTS_SETTINGS=str(settings))
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", "scripts/floorplan_facts.tcl"]
    try:
        with open(path, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=600)
    except FileNotFoundError:
        raise CheckError("openroad not found")
    except subprocess.TimeoutExpired:
        raise CheckError("the facts dump timed out")
    if result.returncode != 0:
        raise CheckError(f"the facts dump failed (log {path})")


def read_facts(path):
    facts = {"settings": {}, "rows": [], "insts": {}, "iterms": {}, "pins": [], "blockages": [],
             "obstructions": [], "swires": [], "spares": {}, "spare_pins": {}}
    finished = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "setting":
                facts["settings"][fields[1]] = fields[2:]
            elif kind == "level":
                facts["level"] = fields[1]
            elif kind in ("die", "core"):
                facts[kind] = tuple(float(value) for value in fields[1:5])
            elif kind == "row":
                facts["rows"].append(tuple(float(value) for value in fields[1:5]))
            elif kind == "inst":
                name = fields[1].replace("\\", "")
                facts["insts"][name] = {"master": fields[2], "type": fields[3], "orient": fields[4],
                                        "status": fields[5], "box": tuple(float(value) for value in fields[6:10])}
            elif kind == "iterm":
                facts["iterms"].setdefault(fields[1].replace("\\", ""), []).append(
                    (fields[2], tuple(float(value) for value in fields[3:7])))
            elif kind == "pin":
                box = None if fields[4] == "NONE" else tuple(float(value) for value in fields[5:9])
                facts["pins"].append({"name": fields[1], "type": fields[2], "layer": fields[4], "box": box})
            elif kind == "blockage":
                facts["blockages"].append((fields[1], tuple(float(value) for value in fields[2:6])))
            elif kind == "obstruction":
                facts["obstructions"].append((fields[1], tuple(float(value) for value in fields[2:6])))
            elif kind == "swire":
                facts["swires"].append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
            elif kind == "spare":
                facts["spares"][fields[1].replace("\\", "")] = {"dont_touch": int(fields[2])}
            elif kind == "spare_pin":
                facts["spare_pins"].setdefault(fields[1].replace("\\", ""), []).append(
                    {"pin": fields[2], "direction": fields[3], "net": fields[4], "driver": fields[5],
                     "loads": int(fields[6])})
            elif kind == "end":
                finished = True
            else:
                raise CheckError(f"{path}:{number}: unparsed line '{line[:80]}'")
            if kind in ("die", "core", "row", "inst", "iterm", "blockage", "obstruction", "swire", "spare",
                        "spare_pin") and \
                    len(fields) != {"die": 5, "core": 5, "row": 5, "inst": 10, "iterm": 7, "blockage": 6,
                                    "obstruction": 6, "swire": 7, "spare": 3, "spare_pin": 7}[kind]:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unparsed line '{line[:80]}'")
    for section in ("level", "die", "core"):
        if section not in facts:
            raise CheckError(f"{path} has no {section} line")
    if not finished or not facts["insts"] or not facts["pins"]:
        raise CheckError(f"{path} is incomplete")
    return facts


def read_chains(path):
    if not Path(path).is_file():
        raise CheckError(f"chain file {path} not found")
    chains = []
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        match = CHAIN_HEADER.match(lines[index])
        if not match:
            raise CheckError(f"{path}:{index + 1}: expected a chain header, found '{lines[index][:80]}'")
        length = int(match.group(5))
        flops = lines[index + 1:index + 1 + length]
        if len(flops) != length or any(not re.fullmatch(r"\S+", name) or CHAIN_HEADER.match(name) for name in flops):
            raise CheckError(f"{path}:{index + 1}: chain {match.group(1)} does not list {length} flop names")
        chains.append({"bit": int(match.group(1)), "clock": match.group(2), "flops": flops})
        index += 1 + length
    return chains


def setting(facts, name):
    if name not in facts["settings"]:
        raise CheckError(f"flow setting {name} not found")
    return facts["settings"][name]


# CHECKS
def logic_cells(insts):
    return {name: inst for name, inst in insts.items()
            if inst["type"] != "BLOCK" and not inst["type"].startswith(PHYSICAL_TYPES)}


def check_level(level, facts, final, chains, results):
    target = TARGETS[level]
    die = facts["die"]
    core = facts["core"]
    insts = facts["insts"]

    def result(name, figure, passed):
        verdict = "REPORT" if passed is None else ("PASS" if passed else "FAIL")
        results.append((name, figure, verdict))

    macros = {name: inst for name, inst in insts.items() if inst["type"] == "BLOCK"}
    cells = {name: inst for name, inst in insts.items() if inst["type"] != "BLOCK"}
    logic = logic_cells(insts)
    unplaced = [name for name, inst in insts.items() if inst["status"] in ("NONE", "UNPLACED")]
    result("placement", f"{len(unplaced)} of {len(insts)} instances unplaced", not unplaced)

    # UTILIZATION
    halo = float(setting(facts, "macro_halo")[0])
    cell_area = sum((inst["box"][2] - inst["box"][0]) * (inst["box"][3] - inst["box"][1])
                    for inst in cells.values() if not inst["type"].startswith("CORE_SPACER"))
    blocked = []
    for inst in macros.values():
        box = inst["box"]
        clipped = (max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                   min(core[2], box[2] + halo), min(core[3], box[3] + halo))
        if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
            blocked.append(clipped)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - union_area(blocked)
    utilization = 100 * cell_area / free_area
    figure = (f"{utilization:.1f}% ({cell_area:.0f} um2 of cells and taps over {free_area:.0f} um2, "
              f"core less {len(macros)} macros with {halo:g} um halos)")
    if target["utilization"] is None:
        result("utilization", figure, None)
    else:
        result("utilization", f"{figure}, target {target['utilization']:g}% +/- {UTILIZATION_TOLERANCE:g}",
               abs(utilization - target["utilization"]) <= UTILIZATION_TOLERANCE)
        planned = 100 * float(setting(facts, "target_utilization")[0])
        result("utilization setting", f"target_utilization {planned:g}%", abs(planned - target["utilization"]) < 1e-6)

    # SIZE AND VT
    count = len(logic)
    deviation = count / target["cells"] - 1
    result("cells", f"{count} placed against {target['cells']} planned ({100 * deviation:+.1f}%, limit "
           f"+/-{100 * CELL_TOLERANCE:.0f}%)", abs(deviation) <= CELL_TOLERANCE)
    for name, instances in (("slvt share", logic), ("slvt share final", final)):
        if instances is None:
            results.append((name, "not counted, no final database given", "NOT RUN"))
            continue
        slvt = sum(1 for inst in instances.values() if inst["master"].endswith("_SL"))
        share = slvt / len(instances) if instances else 1.0
        result(name, f"{slvt} of {len(instances)} cells ({100 * share:.1f}%, limit {100 * SLVT_SHARE_MAX:.0f}%)",
               bool(instances) and share <= SLVT_SHARE_MAX)

    # SCAN CHAINS
    counts = {}
    for chain in chains:
        counts[chain["clock"]] = counts.get(chain["clock"], 0) + 1
    figure = ", ".join(f"{counts.get(clock, 0)} {clock} (target {number})" for clock, number in target["chains"].items())
    extra = sorted(set(counts) - set(target["chains"]))
    result("scan chains", figure + (f", also {', '.join(extra)}" if extra else ""),
           counts == target["chains"])
    synchronizers = [flop for chain in chains for flop in chain["flops"] if SYNCHRONIZER.search(flop)]
    result("scan synchronizers", f"{len(synchronizers)} synchronizer flops in chains"
           + (f" ({', '.join(synchronizers[:3])})" if synchronizers else ""), not synchronizers)
    # Spare flops are scan cells left off the chains on purpose.
    scan_flops = {name for name, inst in logic.items() if inst["master"].startswith("SDF")}
    spare_flops = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
    plain_flops = {name for name, inst in logic.items() if re.match(r"(DFF|DHL|DLL)", inst["master"])}
    listed = [flop for chain in chains for flop in chain["flops"]]
    unknown = [flop for flop in listed if flop not in scan_flops]
    missing = scan_flops - spare_flops - set(listed)
    stitched = spare_flops & set(listed)
    repeated = len(listed) - len(set(listed))
    unscanned = sorted(flop for flop in plain_flops if not SYNCHRONIZER.search(flop))
    result("scan coverage", f"{len(listed)} flops in chains, {len(scan_flops)} scan flops placed "
           f"({len(spare_flops)} spares), {len(unknown)} listed but not placed, {len(missing)} placed but not listed"
           + (f" ({', '.join(sorted(missing)[:3])})" if missing else "")
           + f", {len(stitched)} spares listed, {repeated} listed twice, "
           f"{len(plain_flops) - len(unscanned)} synchronizer flops and {len(unscanned)} other flops without scan"
           + (f" ({', '.join(unscanned[:3])})" if unscanned else ""),
           not unknown and not missing and not stitched and not repeated and not unscanned)

    # LAYERS
    top = layer_number(target["top_layer"])
    for name in ("signal_layers", "clock_layers"):
        value = setting(facts, name)[0]
        match = re.fullmatch(r"M(\d+)-M(\d+)", value)
        result(f"{name} setting", f"{value} (target M1-{target['top_layer']})",
               bool(match) and int(match.group(1)) >= 1 and int(match.group(2)) <= top)
    signal_pins = [pin for pin in facts["pins"] if pin["type"] not in ("POWER", "GROUND")]
    unplaced_pins = [pin["name"] for pin in signal_pins if pin["box"] is None]
    pin_layers = sorted({pin["layer"] for pin in signal_pins if pin["box"] is not None}, key=layer_number)
    result("pin layers", f"{', '.join(pin_layers)}, {len(unplaced_pins)} pins unplaced",
           not unplaced_pins and all(layer_number(layer) <= top for layer in pin_layers))
    supply_layers = sorted({layer for _, layer, _ in facts["swires"]}, key=layer_number)
    result("supply layers", f"{', '.join(supply_layers) or 'none'} (limit {target['supply_top_layer']})",
           bool(supply_layers) and all(layer_number(layer) <= layer_number(target["supply_top_layer"])
                                       for layer in supply_layers))

    # PIN SIDES
    if level == "attn_head":
        sides = {}
        for pin in signal_pins:
            if pin["box"] is not None:
                side = side_of(pin["box"], die)
                sides[side] = sides.get(side, 0) + 1
        result("pin sides", f"{len(signal_pins)} signal pins: "
               + ", ".join(f"{side} {number}" for side, number in sorted(sides.items())) + " (target south, the spine)",
               set(sides) == {"south"} and not unplaced_pins)
    else:
        columns = {"west": [], "east": []}
        for name in target["orientations"]:
            if name in insts:
                box = insts[name]["box"]
                columns["west" if box[0] + box[2] < die[0] + die[2] else "east"].append(box)
        if not columns["west"] or not columns["east"]:
            raise CheckError("the partition columns are not placed, so the center channel is unknown")
        channel = (max(box[2] for box in columns["west"]), min(box[0] for box in columns["east"]))
        assigned = {}
        for pin in signal_pins:
            for index, (patterns, _, _) in enumerate(target["pins"]):
                if any(fnmatch(pin["name"], pattern) for pattern in patterns):
                    assigned.setdefault(index, []).append(pin)
                    break
        for index, (patterns, wanted, span) in enumerate(target["pins"]):
            members = assigned.get(index, [])
            sides = {}
            outside = []
            for pin in members:
                side = "unplaced" if pin["box"] is None else side_of(pin["box"], die)
                sides[side] = sides.get(side, 0) + 1
                if span == "channel" and pin["box"] is not None and \
                        (pin["box"][0] < channel[0] - SNAP or pin["box"][2] > channel[1] + SNAP):
                    outside.append(pin["name"])
            figure = f"{len(members)} pins" + "".join(f", {side} {number}" for side, number in sorted(sides.items()))
            if span == "channel" and members:
                figure += (f", {len(members) - len(outside)} within the channel mouth, x {channel[0]:.2f} to "
                           f"{channel[1]:.2f} um" + (f" ({', '.join(outside[:3])} outside)" if outside else ""))
            result(f"pin side {' '.join(patterns)}", figure + f" (target {wanted}" +
                   (", center channel)" if span == "channel" else ")"),
                   bool(members) and set(sides) == {wanted} and not outside)
        grouped = {pin["name"] for group in assigned.values() for pin in group}
        strays = sorted(pin["name"] for pin in signal_pins if pin["name"] not in grouped)
        result("pin side others", f"{len(strays)} ports in no interface" + (f" ({', '.join(strays[:4])})" if strays else ""),
               not strays)

    if level != "attn_engine":
        return

    # PARTITIONS
    plan = setting(facts, "partition_plan")
    if len(plan) % 4:
        raise CheckError("partition_plan is not a list of instance, orientation, column and row")
    planned = {plan[index]: plan[index + 1] for index in range(0, len(plan), 4)}
    for name, wanted in target["orientations"].items():
        inst = insts.get(name)
        placed = inst["orient"] if inst else "missing"
        result(f"orientation {name}", f"{placed} placed, {planned.get(name, 'missing')} in the settings (target {wanted})",
               placed == wanted and planned.get(name) == wanted)

    partitions = {name: insts[name] for name in target["orientations"] if name in insts}
    middle = (die[1] + die[3]) / 2
    for name, inst in sorted(partitions.items()):
        box = inst["box"]
        facing = "south" if (box[1] + box[3]) / 2 > middle else "north"
        sides = {}
        for _, pin_box in facts["iterms"].get(name, []):
            side = side_of(pin_box, box)
            sides[side] = sides.get(side, 0) + 1
        result(f"spine edge {name}", ", ".join(f"{side} {number}" for side, number in sorted(sides.items()))
               + f" signal pins (target {facing})", set(sides) == {facing})

    names = sorted(partitions)
    gaps = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a = partitions[first]["box"]
            b = partitions[second]["box"]
            if min(a[3], b[3]) - max(a[1], b[1]) > SNAP:
                gaps.append((f"{first}-{second}", max(a[0], b[0]) - min(a[2], b[2])))
    result("channels", ", ".join(f"{pair} {gap:.2f} um" for pair, gap in gaps)
           + f" (limit {target['channel_max']:g} um)",
           len(gaps) == 2 and all(0 <= gap <= target["channel_max"] + SNAP for _, gap in gaps))

    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    result("die aspect", f"{width:.2f} x {height:.2f} um, {aspect:.3f} (target {target['aspect']:g} +/- "
           f"{100 * ASPECT_TOLERANCE:.0f}%)", abs(aspect / target["aspect"] - 1) <= ASPECT_TOLERANCE)

    # KEEP-OUT
    keepout = target["keepout"]
    values = {name: float(setting(facts, f"keepout_{name}")[0]) for name in ("size", "center_x", "center_y")}
    result("keep-out setting", f"{values['size']:g} um at {100 * values['center_x']:g}% x {100 * values['center_y']:g}% "
           f"(target {keepout['size']:g} um at {100 * keepout['center_x']:g}% x {100 * keepout['center_y']:g}%)",
           all(abs(values[name] - keepout[name]) < 1e-9 for name in values))
    center_x = die[0] + keepout["center_x"] * width
    center_y = die[1] + keepout["center_y"] * height
    half = keepout["size"] / 2
    box = (center_x - half, center_y - half, center_x + half, center_y + half)
    figure = f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})"
    covering = [blockage for kind, blockage in facts["blockages"] if kind == "hard" and contains(blockage, box)]
    result("keep-out blockage", f"{len(covering)} hard placement blockages cover {figure}", bool(covering))
    layers = [layer for layer in keepout["layers"]
              if not any(name == layer and contains(obstruction, box) for name, obstruction in facts["obstructions"])]
    present = [layer for layer in keepout["layers"] if layer not in layers]
    result("keep-out routing", f"obstructions cover it on {', '.join(present) or 'no layer'}"
           + (f", missing on {', '.join(layers)}" if layers else ""), not layers)
    inside = sorted(name for name, inst in insts.items() if overlaps(inst["box"], box))
    rows = sum(1 for row in facts["rows"] if overlaps(row, box))
    rails = sum(1 for _, layer, wire in facts["swires"] if layer in keepout["layers"] and overlaps(wire, box))
    result("keep-out contents", f"{len(inside)} instances, {rows} rows and {rails} supply wires on "
           f"{keepout['layers'][0]}-{keepout['layers'][-1]} overlap it"
           + (f" ({', '.join(inside[:3])})" if inside else ""), not inside and not rows and not rails)


def check_spares(level, facts, source, results, figures_of):
    insts = facts["insts"]
    die = facts["die"]

    def result(name, figure, passed):
        results.append((name, figure, "PASS" if passed else "FAIL"))

    spares = {name: inst for name, inst in insts.items() if name.startswith(SPARE_PREFIX)}
    ties = {name: inst for name, inst in spares.items() if inst["master"].startswith(SPARE_TIES)}
    cells = {name: inst for name, inst in spares.items() if name not in ties}
    logic = {name: inst for name, inst in logic_cells(insts).items() if name not in spares}
    clusters = {}
    for name, inst in spares.items():
        clusters.setdefault(name[len(SPARE_PREFIX):].split("_")[0], {})[name] = inst
    channel_names = SPARE_CHANNEL_CLUSTERS[level]

    # COUNT AND MIX
    share = len(cells) / len(logic) if logic else 0.0
    result("spare count", f"{len(cells)} spare cells and {len(ties)} tie cells in {len(clusters)} clusters on {source}, "
           f"{100 * share:.2f}% of {len(logic)} logic cells (limit {100 * SPARE_SHARE[0]:g}% to "
           f"{100 * SPARE_SHARE[1]:g}%)", SPARE_SHARE[0] <= share <= SPARE_SHARE[1])
    wrong = []
    for cluster, members in sorted(clusters.items()):
        families = SPARE_CHANNEL_FAMILIES if SPARE_CHANNEL_CLUSTER.fullmatch(cluster) else SPARE_FAMILIES
        masters = [inst["master"] for inst in members.values()]
        absent = [family for family, prefix in families.items() if not any(m.startswith(prefix) for m in masters)]
        foreign = [m for m in masters if not m.startswith(tuple(families.values()) + SPARE_TIES)]
        tie_count = sum(1 for m in masters if m.startswith(SPARE_TIES))
        if absent or foreign or tie_count == 0:
            wrong.append(f"{cluster}: " + ", ".join(
                [f"no {family}" for family in absent] + [f"extra {m}" for m in foreign]
                + (["no tie cell"] if tie_count == 0 else [])))
    absent_channel = [name for name in channel_names if name not in clusters]
    sizes = sorted(len(members) - sum(1 for name in members if name in ties) for members in clusters.values())
    result("spare mix", f"{len(clusters) - len(wrong)} of {len(clusters)} clusters complete, "
           f"{sizes[0] if sizes else 0} to {sizes[-1] if sizes else 0} spare cells each"
           + (f", channel clusters {', '.join(channel_names)} required" if channel_names else "")
           + (f" ({'; '.join(wrong[:3])})" if wrong else "")
           + (f", {', '.join(absent_channel)} missing" if absent_channel else ""),
           bool(clusters) and not wrong and not absent_channel)
    other_vt = sorted(name for name, inst in spares.items() if not inst["master"].endswith("_L"))
    result("spare vt", f"{len(spares) - len(other_vt)} of {len(spares)} spare and tie cells LVT"
           + (f" ({', '.join(other_vt[:3])})" if other_vt else ""), bool(spares) and not other_vt)

    # REACH
    centers = []
    for members in clusters.values():
        boxes = [inst["box"] for inst in members.values()]
        centers.append((sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)), sum(b[1] + b[3] for b in boxes) / (2 * len(boxes))))
    farthest = 0.0
    far_cell = None
    for name, inst in logic.items():
        box = inst["box"]
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        nearest = min((math.hypot(cx - x, cy - y) for cx, cy in centers), default=float("inf"))
        if nearest > farthest:
            farthest = nearest
            far_cell = name
    result("spare reach", f"farthest logic cell {far_cell} at {farthest:.1f} um from a cluster "
           f"(limit {SPARE_REACH:g} um, center to center)", bool(centers) and farthest <= SPARE_REACH)
    figures_of[len(results) - 1] = round(farthest, 1)

    # CONNECTIONS
    pins = facts["spare_pins"]
    untied = []
    loaded = []
    for name in sorted(cells):
        if name not in pins:
            untied.append(f"{name} (no pins in the facts)")
            continue
        for pin in pins[name]:
            if pin["direction"] == "INPUT" and not pin["driver"].startswith(SPARE_TIES):
                untied.append(f"{name}/{pin['pin']} from {pin['driver']}")
            elif pin["direction"] == "OUTPUT" and pin["loads"] > 0:
                loaded.append(f"{name}/{pin['pin']} drives {pin['loads']}")
    result("spare ties", f"{len(untied)} spare inputs not on a tie cell" + (f" ({', '.join(untied[:3])})" if untied else ""),
           bool(cells) and not untied)
    result("spare outputs", f"{len(loaded)} spare outputs loaded" + (f" ({', '.join(loaded[:3])})" if loaded else ""),
           bool(cells) and not loaded)
    # A dont_touch flop stops the clock tree builder, so spare flops stay free.
    held = [name for name in spares if facts["spares"].get(name, {}).get("dont_touch") == 1]
    flops = [name for name, inst in spares.items() if inst["master"].startswith("SDF")]
    free = sorted(name for name in spares if name not in held and name not in flops)
    held_flops = [name for name in flops if name in held]
    result("spare dont_touch", f"{len(held)} of {len(spares) - len(flops)} spare and tie cells dont_touch, "
           f"{len(flops) - len(held_flops)} of {len(flops)} flops free"
           + (f" ({', '.join(free[:3])} free)" if free else "")
           + (f" ({', '.join(held_flops[:3])} held)" if held_flops else ""), bool(spares) and not free and not held_flops)

    # PLACE
    halo = float(setting(facts, "macro_halo")[0])
    side_halo = float(facts["settings"].get("partition_side_halo", [halo])[0])
    halos = []
    for name, inst in insts.items():
        if inst["type"] != "BLOCK":
            continue
        box = inst["box"]
        across = side_halo if inst["master"] in TARGETS else halo
        halos.append((name, (box[0] - across, box[1] - halo, box[2] + across, box[3] + halo)))
    inside = sorted(f"{name} in {macro}" for name, inst in spares.items() for macro, box in halos if overlaps(inst["box"], box))
    unplaced = sorted(name for name, inst in spares.items() if inst["status"] in ("NONE", "UNPLACED"))
    result("spare halos", f"{len(inside)} spare cells in a macro or its halo, {len(unplaced)} unplaced"
           + (f" ({', '.join((inside + unplaced)[:3])})" if inside or unplaced else ""), not inside and not unplaced)
    if level != "attn_engine":
        return

    keepout = TARGETS[level]["keepout"]
    center_x = die[0] + keepout["center_x"] * (die[2] - die[0])
    center_y = die[1] + keepout["center_y"] * (die[3] - die[1])
    half = keepout["size"] / 2
    box = (center_x - half, center_y - half, center_x + half, center_y + half)
    inside = sorted(name for name, inst in spares.items() if overlaps(inst["box"], box))
    result("spare keep-out", f"{len(inside)} spare cells in the keep-out"
           + (f" ({', '.join(inside[:3])})" if inside else ""), not inside)

    partitions = [inst["box"] for inst in insts.values() if inst["master"] in TARGETS]
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    west = [b for b in partitions if b[0] + b[2] < 2 * middle_x]
    east = [b for b in partitions if b[0] + b[2] >= 2 * middle_x]
    if not west or not east:
        raise CheckError("the partition columns are not placed, so the center channel is unknown")
    channel_x = (max(b[2] for b in west), min(b[0] for b in east))
    spine = (max(b[3] for b in partitions if b[1] + b[3] < 2 * middle_y),
             min(b[1] for b in partitions if b[1] + b[3] >= 2 * middle_y))
    core = facts["core"]
    figures = []
    stray = []
    for name, inst in sorted(spares.items()):
        cluster = name[len(SPARE_PREFIX):].split("_")[0]
        b = inst["box"]
        in_channel = b[0] >= channel_x[0] - SNAP and b[2] <= channel_x[1] + SNAP
        if cluster.startswith("north") and SPARE_CHANNEL_CLUSTER.fullmatch(cluster):
            good = in_channel and b[1] >= spine[1] - SNAP
        elif cluster.startswith("south") and SPARE_CHANNEL_CLUSTER.fullmatch(cluster):
            good = in_channel and b[3] <= spine[0] + SNAP
        else:
            good = spine[0] - SNAP <= b[1] and b[3] <= spine[1] + SNAP or not (b[2] > channel_x[0] and b[0] < channel_x[1])
        if not good:
            stray.append(name)
    for cluster, edge in (("north0", core[3]), ("south0", core[1])):
        members = clusters.get(cluster, {})
        if members:
            reach = max(abs((inst["box"][1] + inst["box"][3]) / 2 - edge) for inst in members.values())
            figures.append(f"{cluster} {len(members)} cells within {reach:.1f} um of the mouth")
    mouths = len(figures)
    inner = sorted(cluster for cluster in clusters if SPARE_CHANNEL_CLUSTER.fullmatch(cluster) and cluster not in channel_names)
    if inner:
        figures.append(f"{len(inner)} more up the channel ({', '.join(inner)})")
    result("spare channel", ", ".join(figures or ["no channel clusters"])
           + f", channel x {channel_x[0]:.2f} to {channel_x[1]:.2f} um, {len(stray)} spare cells out of place"
           + (f" ({', '.join(stray[:3])})" if stray else ""),
           mouths == len(channel_names) and not stray)


def main():
    build_root = Path(os.environ.get("BUILD_ROOT", "build"))
    parser = argparse.ArgumentParser(description="Floorplan, scan and size targets of a placed level.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--db", help="database (default global_place.odb of attn_head, placed.odb of attn_engine)")
    parser.add_argument("--final", help="final database, for the SLVT share after timing repair")
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL.tcl)")
    parser.add_argument("--chains", help="chain file (default BUILD_ROOT/LEVEL/scan_chains.txt)")
    parser.add_argument("--facts", help="facts already dumped, instead of reading the database")
    parser.add_argument("--final-facts", help="facts already dumped, instead of reading the final database")
    parser.add_argument("--work", default="build/checks", help="folder for the dumped facts")
    parser.add_argument("--misses", help="listed misses (scripts/misses.toml), reported as MISS while no worse than listed")
    arguments = parser.parse_args()
    level = arguments.level
    settings = Path(arguments.settings or f"flow/{level}.tcl")
    work = Path(arguments.work)

    if arguments.facts:
        facts_path = Path(arguments.facts)
        source = f"facts {facts_path}"
    else:
        database = Path(arguments.db or build_root / level / TARGETS[level]["database"])
        facts_path = work / f"floorplan_{level}.facts"
        work.mkdir(parents=True, exist_ok=True)
        dump_facts(database, settings, facts_path)
        source = f"{database}"
    facts = read_facts(facts_path)
    if facts["level"] != level:
        raise CheckError(f"{source} holds {facts['level']}, not {level}")

    # Spares are judged on the final database, else on the level's own if
    # it is read after legalization.
    final = None
    spare_facts = (facts, "the placed database") if TARGETS[level]["database"] == "placed.odb" else None
    if arguments.final_facts or arguments.final:
        if arguments.final_facts:
            final_path = Path(arguments.final_facts)
            source += f", final facts {final_path}"
        else:
            final_path = work / f"floorplan_{level}_final.facts"
            work.mkdir(parents=True, exist_ok=True)
            dump_facts(Path(arguments.final), settings, final_path)
            source += f", final {arguments.final}"
        final_facts = read_facts(final_path)
        if final_facts["level"] != level:
            raise CheckError(f"{final_path} holds {final_facts['level']}, not {level}")
        final = logic_cells(final_facts["insts"])
        spare_facts = (final_facts, "the final database")
    chains = read_chains(Path(arguments.chains or build_root / level / "scan_chains.txt"))

    results = []
    figures_of = {}
    check_level(level, facts, final, chains, results)
    if spare_facts is None:
        results.append(("spares", "not judged, no database after legalization given", "NOT RUN"))
    else:
        check_spares(level, *spare_facts, results, figures_of)
    misses = read_misses(Path(arguments.misses), level) if arguments.misses else {}
    problems = apply_misses(level, results, figures_of, misses)
    print(f"floorplan {level}: {source}" + (f", listed misses {arguments.misses}" if arguments.misses else ""))
    width = max(len(name) for name, _, _ in results)
    for name, figure, verdict in results:
        print(f"{name:{width}s}  {figure}  {verdict}")
    for problem in problems:
        print(f"FAIL {problem}")
    failed = [name for name, _, verdict in results if verdict == "FAIL"]
    missed = [name for name, _, verdict in results if verdict == "MISS"]
    for name in missed:
        miss = misses[name]
        print(f"LISTED MISS floorplan {level} {name}: {figures_of[results_index(results, name)]:g} {miss['unit']}, "
              f"limit {miss['limit']:g} {miss['unit']}, listed at {miss['figure']:g} {miss['unit']}")
    if failed or problems:
        verdict = f"FAIL {level} ({len(failed) + len(problems)} checks failed)"
    elif missed:
        verdict = f"OPEN {level} ({len(missed)} listed misses: {', '.join(missed)})"
    else:
        verdict = f"PASS {level}"
    print(f"FLOORPLAN {verdict}")
    return 1 if failed or problems else 0


def results_index(results, name):
    return next(index for index, (item, _, _) in enumerate(results) if item == name)


def read_misses(path, level):
    """The listed misses of this check and level, by item."""
    try:
        with open(path, "rb") as handle:
            listing = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"listed misses {path} cannot be read ({error})")
    unknown = set(listing) - {"miss"}
    if unknown:
        raise CheckError(f"listed misses {path}: unknown keys {sorted(unknown)}")
    misses = {}
    for entry in listing.get("miss", []):
        keys = {"check", "level", "item", "figure", "unit", "limit", "reason"}
        if set(entry) != keys:
            raise CheckError(f"listed misses {path}: an entry must have exactly the keys {sorted(keys)}, "
                             f"not {sorted(entry)}")
        if not isinstance(entry["figure"], (int, float)) or not isinstance(entry["limit"], (int, float)):
            raise CheckError(f"listed misses {path}: figure and limit of {entry['item']} must be numbers")
        if not entry["reason"].strip():
            raise CheckError(f"listed misses {path}: {entry['item']} has no reason")
        if entry["check"] == "floorplan" and entry["level"] == level:
            if entry["item"] in misses:
                raise CheckError(f"listed misses {path}: {entry['item']} is listed twice for {level}")
            misses[entry["item"]] = entry
    return misses


def apply_misses(level, results, figures_of, misses):
    """Marks each listed item that fails by no more than its listed figure
    as MISS, and returns what is wrong with the listing: an item that is
    not reported, has no figure, now passes, or is worse than listed."""
    problems = []
    for item, miss in misses.items():
        if not any(name == item for name, _, _ in results):
            problems.append(f"listed miss {item} of {level} is not an item of this check")
            continue
        index = results_index(results, item)
        name, figure, verdict = results[index]
        value = figures_of.get(index)
        if verdict == "PASS":
            problems.append(f"listed miss {item} of {level} now passes ({figure}); the listing is out of date")
        elif value is None:
            problems.append(f"listed miss {item} of {level} has no figure to compare")
        elif verdict != "FAIL":
            problems.append(f"listed miss {item} of {level} was {verdict}")
        elif value > miss["figure"]:
            problems.append(f"listed miss {item} of {level} is worse than listed: {value:g} {miss['unit']} "
                            f"against {miss['figure']:g} {miss['unit']}")
        else:
            results[index] = (name, figure, "MISS")
    return problems


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        print("FLOORPLAN FAIL")
        sys.exit(1)
