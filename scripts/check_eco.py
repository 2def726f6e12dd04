#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from fnmatch import fnmatch
from pathlib import Path

# TARGETS
# The revision's budgets in the functional mode, as percent of the clock
# period, its pin layers and its edit budget against the base's own cells.
BUDGETS = [("s_axis_*", 52.0), ("m_axis_*", 50.0), ("ahb_*", 45.0)]
BUDGET_TOLERANCE = 0.01                 # percent
EAST_LAYERS = {"M4", "M6"}
EDIT_SHARE_MAX = 0.10
# A resized cell that legalization then moved is counted in both figures, so
# their sum is an upper bound on the cells touched.
EDIT_FIGURES = ("cells_added", "cells_resized", "cells_moved")
SNAP = 0.005                            # um
WORD = [f"m_axis_tdata[{bit}]" for bit in range(256)] + ["m_axis_tlast"]


class CheckError(Exception):
    pass


# FACTS
def dump_facts(database, work, path):
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, DESIGN="attn_engine_eco", CORNERS="ss", MODE="func",
                       FACTS_DB=str(database), FACTS_WORK=str(work))
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", "scripts/eco_facts.tcl"]
    try:
        with open(path, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=900)
    except FileNotFoundError:
        raise CheckError("openroad not found")
    except subprocess.TimeoutExpired:
        raise CheckError("openroad timed out reading the database")
    if result.returncode != 0:
        raise CheckError(f"openroad failed on {database}, see {path}")


def read_facts(path):
    facts = {"die": None, "partitions": {}, "pins": {}, "registers": {}, "clocks": {}, "delays": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "die":
                facts["die"] = [float(value) for value in words[1:5]]
            elif kind == "partition":
                facts["partitions"][words[1]] = [float(value) for value in words[2:6]]
            elif kind == "pin":
                facts["pins"].setdefault(words[1], []).append((words[2], [float(value) for value in words[3:7]]))
            elif kind == "register":
                facts["registers"][words[1]] = (float(words[3]), float(words[4]))
            elif kind == "clock":
                facts["clocks"][words[1]] = float(words[2])
            elif kind == "delay":
                facts["delays"][(words[1], words[2])] = (words[3], float(words[4]))
    if facts["die"] is None:
        raise CheckError(f"{path} has no die line")
    return facts


def spine(facts):
    die = facts["die"]
    middle = (die[1] + die[3]) / 2
    low = [box[3] for box in facts["partitions"].values() if box[3] < middle]
    high = [box[1] for box in facts["partitions"].values() if box[1] > middle]
    if not low or not high:
        raise CheckError("no partition rows to bound the spine")
    return max(low), min(high)


# CHECKS
def check_budget(report, base_report, result):
    figures = json.loads(Path(report).read_text()).get("figures", {})
    base_figures = json.loads(Path(base_report).read_text()).get("figures", {})
    missing = [name for name in EDIT_FIGURES if name not in figures]
    if missing or "placed_cells" not in base_figures:
        result("instance budget", f"figures missing: {' '.join(missing + (['placed_cells'] if 'placed_cells' not in base_figures else []))}", False)
        return
    edits = sum(int(figures[name]) for name in EDIT_FIGURES)
    limit = EDIT_SHARE_MAX * float(base_figures["placed_cells"])
    detail = ", ".join(f"{int(figures[name])} {name[6:]}" for name in EDIT_FIGURES)
    result("instance budget", f"{edits} ({detail}) of at most {limit:.0f}", edits <= limit)


def check_sdc(facts, config, result):
    settings = tomllib.loads(Path(config).read_text())
    entries = [entry for entry in settings.get("timing", {}).get("port", []) if "func" in entry.get("modes", ["func"])]
    for pattern, percent in BUDGETS:
        stated = [entry for entry in entries if entry.get("name") == pattern]
        for key in ("input_pct", "output_pct"):
            values = [entry[key][1] for entry in stated if key in entry]
            passed = len(values) == 1 and abs(values[0] - percent) < BUDGET_TOLERANCE
            result(f"configuration {pattern} {key}", " ".join(str(value) for value in values) or "none", passed)

        ports = sorted({port for (direction, port) in facts["delays"] if fnmatch(port, pattern)})
        if not ports:
            result(f"constraints {pattern}", "no port delay read", False)
            continue
        worst = None
        for (direction, port), (clock, delay) in facts["delays"].items():
            if not fnmatch(port, pattern):
                continue
            if clock not in facts["clocks"]:
                worst = (port, math.inf)
                break
            share = 100.0 * delay / facts["clocks"][clock]
            error = abs(share - percent)
            if worst is None or error > worst[1]:
                worst = (f"{direction} {port} {share:.2f}%", error)
        result(f"constraints {pattern}", f"{len(ports)} ports, worst {worst[0]}", worst[1] < BUDGET_TOLERANCE)


def check_pins(facts, result):
    die = facts["die"]
    spine_y0, spine_y1 = spine(facts)
    names = [name for name in facts["pins"] if name.startswith("m_axis_")]
    if len(names) != len(WORD) + 2:
        result("east pins", f"{len(names)} m_axis_ pins, expected {len(WORD) + 2}", False)
        return

    misplaced = []
    for name in sorted(names):
        for layer, box in facts["pins"][name]:
            if abs(box[2] - die[2]) > SNAP:
                misplaced.append(f"{name} not on the east edge")
            elif box[1] < spine_y0 - SNAP or box[3] > spine_y1 + SNAP:
                misplaced.append(f"{name} outside the spine at {box[1]:.3f}")
            elif layer not in EAST_LAYERS:
                misplaced.append(f"{name} on {layer}")
    result("east pins", f"{len(names)} pins, {len(misplaced)} misplaced" + (f": {misplaced[0]}" if misplaced else ""),
           not misplaced)

    # The word's pins must stand in bit order, in the sense in which the
    # registers' angles, seen from the middle of the pin column, follow it.
    missing = [name for name in WORD if name not in facts["registers"]]
    if missing:
        result("east pin order", f"no register traced for {missing[0]}", False)
        return
    centre = (spine_y0 + spine_y1) / 2
    angles = [math.atan2(facts["registers"][name][1] - centre, die[2] - facts["registers"][name][0]) for name in WORD]
    mean_bit = (len(WORD) - 1) / 2
    mean_angle = sum(angles) / len(angles)
    covariance = sum((bit - mean_bit) * (angle - mean_angle) for bit, angle in enumerate(angles))
    heights = [(facts["pins"][name][0][1][1] + facts["pins"][name][0][1][3]) / 2 for name in WORD]
    rising = all(b > a for a, b in zip(heights, heights[1:]))
    falling = all(b < a for a, b in zip(heights, heights[1:]))
    wanted = "rising" if covariance >= 0 else "falling"
    found = "rising" if rising else "falling" if falling else "unordered"
    result("east pin order", f"bit order {found} to the north, registers give {wanted}", found == wanted)


def main():
    parser = argparse.ArgumentParser(description="Targets of the I/O ECO: edit budget, stream budgets, east pins.")
    parser.add_argument("--db", default="build/attn_engine_eco/final.odb")
    parser.add_argument("--config", default="signoff/attn_engine_eco.toml")
    parser.add_argument("--report", default="build/signoff/attn_engine_eco/report.json",
                        help="sign-off report with the frozen figures")
    parser.add_argument("--base-report", default="build/signoff/attn_engine/report.json",
                        help="sign-off report of the base, for its placed cell count")
    parser.add_argument("--facts", help="facts already dumped, instead of reading the database")
    parser.add_argument("--work", default="build/checks/eco")
    arguments = parser.parse_args()

    failures = 0

    def result(name, figure, passed):
        nonlocal failures
        failures += 0 if passed else 1
        print(f"{name:<36} {figure:<60} {'PASS' if passed else 'FAIL'}")

    steps = [("instance budget", lambda: check_budget(arguments.report, arguments.base_report, result))]
    facts = {}

    def load():
        path = arguments.facts
        if path is None:
            path = Path(arguments.work) / "eco.facts"
            dump_facts(arguments.db, Path(arguments.work), path)
        facts.update(read_facts(path))

    steps.append(("facts", load))
    steps.append(("constraints", lambda: check_sdc(facts, arguments.config, result)))
    steps.append(("east pins", lambda: check_pins(facts, result)))
    for name, step in steps:
        try:
            step()
        except (CheckError, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
            result(name, f"could not run: {error}", False)
            if name == "facts":
                break
    print(f"check_eco: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
