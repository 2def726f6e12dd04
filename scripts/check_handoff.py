#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

MODES = ("func", "shift")
SPELLINGS = {"ss": "ss|slow|wc", "ff": "ff|fast|bc"}
SIGNED = (("ss", "max", "setup"), ("ff", "min", "hold"))     # corner, path side, check


def timer(level, mode, corner, views, partition_views, log):
    environment = dict(os.environ, LEVEL=level, MODE=mode, CORNER=corner, VIEWS=views, PARTITION_VIEWS=partition_views)
    try:
        run = subprocess.run([os.environ.get("STA", "sta"), "-no_splash", "-exit", "scripts/handoff_timing.tcl"],
                             env=environment, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or re.search(r"^Error", run.stdout + run.stderr, re.M):
        lines = [line for line in (run.stdout + run.stderr).splitlines() if "rror" in line]
        return None, f"sta stopped ({lines[-1] if lines else f'exit {run.returncode}'}), see {log}"
    figures = {"ports": {}}
    for line in run.stdout.splitlines():
        words = line.split()
        if not words or words[0] not in ("wns", "port"):
            continue
        if words[0] == "wns" and len(words) == 3:
            figures[("wns", words[1])] = float(words[2])
        elif words[0] == "port" and len(words) == 5:
            figures["ports"][(words[1], words[2], words[3])] = float(words[4])
        else:
            return None, f"unparsed line in {log}: {line}"
    if ("wns", "max") not in figures or ("wns", "min") not in figures:
        return None, f"no worst slack in {log}"
    return figures, ""


def signed_figures(report_path, mode, corner, check):
    """Sign-off's worst slack and worst output-port slack, in ps, at one mode and corner."""
    with open(report_path) as handle:
        report = json.load(handle)
    pattern = SPELLINGS[corner]
    figures = report.get("figures", {})
    worst = [value for name, value in figures.items()
             if re.fullmatch(rf"{check}_slack_{mode}_({pattern})_ns", name, re.I)]
    checks = report.get("checks", {})
    items = [item for entry in (checks.values() if isinstance(checks, dict) else checks) if isinstance(entry, dict)
             for item in entry.get("items", [])]
    outputs = [item for item in items if re.fullmatch(rf"output_{check}/{mode}/({pattern})", item.get("name", ""), re.I)]
    found = {}
    if len(worst) == 1:
        found["wns"] = 1000 * float(worst[0]["value"] if isinstance(worst[0], dict) else worst[0])
    if len(outputs) == 1 and (match := re.match(r"(-?[\d.e+-]+) ns", outputs[0].get("text", ""))):
        found["output"] = 1000 * float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description="Times the hand-off views alone and compares them with sign-off.")
    parser.add_argument("level")
    parser.add_argument("--views", help="hand-off folder, by default build/handoff/LEVEL")
    parser.add_argument("--partition-views", default="build/handoff/attn_head")
    parser.add_argument("--report", help="sign-off's report.json, by default build/signoff/LEVEL/report.json")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--work", default="build/handoff/check")
    arguments = parser.parse_args()
    views = arguments.views or f"build/handoff/{arguments.level}"
    report = arguments.report or f"build/signoff/{arguments.level}/report.json"
    os.makedirs(arguments.work, exist_ok=True)
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

    failures = 0
    print(f"{arguments.level}: hand-off views in {views} against {report}, tolerance {arguments.tolerance_ps:g} ps")
    print(f"{'mode':6} {'corner':6} {'check':6} {'figure':22} {'hand-off':>10} {'sign-off':>10} {'diff':>7}  verdict")
    if not os.path.isfile(report):
        print(f"FAIL: {report} is missing")
        sys.exit(1)
    for mode in MODES:
        for corner, side, check in SIGNED:
            log = os.path.join(arguments.work, f"{arguments.level}_{mode}_{corner}.log")
            figures, problem = timer(arguments.level, mode, corner, views, arguments.partition_views, log)
            if figures is None:
                print(f"{mode:6} {corner:6} {check:6} FAIL: {problem}")
                failures += 1
                continue
            try:
                signed = signed_figures(report, mode, corner, check)
            except (OSError, ValueError) as error:
                print(f"{mode:6} {corner:6} {check:6} FAIL: {report} cannot be read ({error})")
                failures += 1
                continue
            outputs = [slack for (direction, path_side, _), slack in figures["ports"].items()
                       if direction == "output" and path_side == side]
            inputs = [slack for (direction, path_side, _), slack in figures["ports"].items()
                      if direction == "input" and path_side == side]
            rows = [("worst slack", figures[("wns", side)], signed.get("wns")),
                    ("worst output port", min(outputs) if outputs else None, signed.get("output"))]
            for name, own, theirs in rows:
                if own is None or theirs is None:
                    print(f"{mode:6} {corner:6} {check:6} {name:22} {'-' if own is None else f'{own:10.2f}':>10} "
                          f"{'-' if theirs is None else f'{theirs:10.2f}':>10} {'':>7}  FAIL, not found")
                    failures += 1
                    continue
                difference = own - theirs
                verdict = "PASS" if abs(difference) <= arguments.tolerance_ps else "FAIL"
                failures += verdict == "FAIL"
                print(f"{mode:6} {corner:6} {check:6} {name:22} {own:10.2f} {theirs:10.2f} {difference:7.2f}  {verdict}")
            if inputs:
                print(f"{mode:6} {corner:6} {check:6} {'worst input port':22} {min(inputs):10.2f} {'':>10} {'':>7}  not in the report")
    print(f"{arguments.level}: {'PASS' if not failures else f'FAIL, {failures} figures'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
