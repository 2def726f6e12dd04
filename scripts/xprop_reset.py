#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

DESIGN = Path("designs/attn_engine.json")
BENCH = Path("tests/xprop_reset_tb.sv")
RESULTS = ["power_on_known", "ready_after_reset", "ahb_reads", "beat_pending", "stall_reset_valid_falls", "all_known"]


class CheckError(Exception):
    pass


def run(command, log, timeout, what, cwd=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise CheckError(f"{what}: {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what}: timed out after {timeout} s (log {log})")
    text = Path(log).read_text()
    if result.returncode != 0:
        tail = text.strip().splitlines()[-5:]
        raise CheckError(f"{what}: exit {result.returncode} (log {log})\n  " + "\n  ".join(tail))
    return text


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of attn_engine in Icarus.")
    parser.add_argument("--design", default=str(DESIGN), help="design description with the RTL files")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL first (negative tests)")
    parser.add_argument("--work", default="build/checks/xprop", help="scratch folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # SOURCES
    design_file = Path(arguments.design)
    if not design_file.is_file() or not BENCH.is_file():
        raise CheckError(f"{design_file} or {BENCH} not found")
    design = json.loads(design_file.read_text())
    sources = [Path(name) for name in design["files"]] + sorted(Path("sim").glob("*.sv"))
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        raise CheckError(f"missing sources: {', '.join(missing)}")
    if arguments.patch:
        copy = work / "src"
        shutil.rmtree(copy, ignore_errors=True)
        for source in sources:
            (copy / source).parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, copy / source)
        run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(Path(arguments.patch).resolve())],
            work / "patch.log", arguments.timeout, f"applying {arguments.patch}")
        sources = [copy / source for source in sources]

    # The expected ID is the stepping's own, taken from its register file.
    registers = [source for source in sources if source.name == "attn_ahb_regs.sv"]
    identifier = re.search(r"BLOCK_ID\s*=\s*32'h([0-9a-fA-F_]+)\s*;", registers[0].read_text()) if registers else None
    if identifier is None:
        raise CheckError("no BLOCK_ID in attn_ahb_regs.sv of the design")
    expected_id = identifier.group(1).replace("_", "")

    # SIMULATION
    run(["iverilog", "-g2012", f"-DEXPECTED_ID=32'h{expected_id}", "-s", "xprop_reset_tb", "-o", str(work / "xprop.vvp"), str(BENCH)]
        + [str(source) for source in sources], work / "compile.log", arguments.timeout, "compiling the reset bench")
    compile_text = (work / "compile.log").read_text()
    if re.search(r"\bsorry\b", compile_text, re.I):
        raise CheckError(f"Icarus left out part of the design (log {work / 'compile.log'})")
    text = run(["vvp", "-n", "xprop.vvp"], work / "xprop.log", arguments.timeout, "reset simulation", cwd=work)

    # RESULTS
    results = {}
    details = []
    finished = False
    for line in text.splitlines():
        match = re.fullmatch(r"RESULT (\S+) (PASS|FAIL) (.*)", line)
        if match:
            results[match.group(1)] = (match.group(2), match.group(3))
        elif line == "XPROP DONE":
            finished = True
        elif line.startswith(("UNKNOWN ", "STALE ")):
            details.append(line)
        elif not re.match(r".*\$finish called at \d+", line):
            raise CheckError(f"unparsed simulation line '{line}'")

    failed = False
    for name in RESULTS + [name for name in results if name not in RESULTS]:
        if name not in results:
            print(f"{name}: no result  FAIL")
            failed = True
            continue
        verdict, figure = results[name]
        print(f"{name}: {figure}  {verdict}")
        failed |= verdict != "PASS"
    for line in details:
        print(f"    {line}")
    if not finished:
        print("FAIL the simulation did not reach its end")
        failed = True
    print(f"XPROP RESET {'FAIL' if failed else 'PASS'}" + (f" with {arguments.patch}" if arguments.patch else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        print("XPROP RESET FAIL")
        sys.exit(1)
