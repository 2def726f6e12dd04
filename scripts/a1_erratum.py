#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

DESIGN = Path("designs/attn_engine.json")
TB_PATCH = Path("eco/a1_tb.patch")
TESTS = ["+test=status_reset +seed=21", "+test=status_bus_reset +seed=22"]
MORE_TESTS = ["+test=reset_latency +seed=23"]

# Lines of the A1 bench that show A0's erratum, by test. Each must be in the
# failing run's log, so a run that fails for another reason does not count.
ERRATUM = {
    "status_reset": [
        r"ERROR: .*STATUS read 0 [\d.]+ cycles after core_rst_n rose, then INIT_BUSY read 1",
        r"ERROR: .*BIAS write [\d.]+ cycles after core_rst_n rose, in the cycle after STATUS read 0, got ERROR",
        r"^status_reset: \d+ release phases tried .*, [1-9]\d* saw STATUS read 0 during the bias clear",
    ],
    "status_bus_reset": [
        r"ERROR: bus reset in mid-clear: STATUS in fabric cycle 1 after ahb_hresetn rose: "
        r"read of 0x004 returned 00000000, expected 00000002",
        r"ERROR: bus reset with a chunk active: STATUS in fabric cycle 1 after ahb_hresetn rose: "
        r"read of 0x004 returned 00000000, expected 00000004",
    ],
}
KEEP = re.compile(r"ERROR: |STATUS read 0 during the bias clear|BENCH (PASS|FAIL)")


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
    return result.returncode, Path(log).read_text(errors="replace")


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def verdict(text):
    lines = [line for line in text.splitlines() if line.strip()]
    passed = any(line == "BENCH PASS" for line in lines) and not any(line.startswith("BENCH FAIL") for line in lines)
    # Verilator's closing report follows the bench's own last line.
    bench_lines = [line for line in lines if not line.startswith("- ")]
    return passed and bool(bench_lines) and bench_lines[-1] == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description="Stepping A1's bench on a copy of the RTL, for A0's erratum.")
    parser.add_argument("--rtl-patch", help="patch applied to rtl/ in the copy (eco/a1_rtl.patch for stepping A1)")
    parser.add_argument("--expect", choices=["erratum", "pass"], default="erratum",
                        help="erratum: every new test fails with the erratum's lines; pass: every run passes")
    parser.add_argument("--bench-runs", action="store_true", help="also run the design's bench list")
    parser.add_argument("--run", action="append", default=[], help="more plusargs to run, such as chained tests")
    parser.add_argument("--work", default="build/attn_engine_a1/erratum", help="scratch folder")
    parser.add_argument("--log", default="build/attn_engine_a1/erratum.log", help="erratum lines and verdicts")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool run")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # SOURCES
    if not DESIGN.is_file() or not TB_PATCH.is_file():
        raise CheckError(f"{DESIGN} or {TB_PATCH} not found")
    design = json.loads(DESIGN.read_text())
    bench = design["bench"]
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    copy = work / "src"
    for folder in ["rtl", "tb", "sim"] + bench["data"]:
        if not Path(folder).is_dir():
            raise CheckError(f"{folder} not found")
        shutil.copytree(folder, copy / folder)
    patches = [TB_PATCH] + ([Path(arguments.rtl_patch)] if arguments.rtl_patch else [])
    for patch in patches:
        code, text = run(["patch", "-p0", "--batch", "--forward", "-i", str(patch.resolve())], work / "patch.log",
                         arguments.timeout, f"applying {patch}", cwd=copy)
        if code != 0:
            raise CheckError(f"{patch} does not apply: {text.strip().splitlines()[-1:]}")

    # BUILD
    sources = sorted(str(path.relative_to(copy)) for path in (copy / "sim").glob("*.sv"))
    sources += design["files"] + bench["files"]
    code, text = run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                      "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                      "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
                      "-j", "4", "--Mdir", "obj", "--top-module", bench["top"], "-o", "bench", "-Itb", "-Irtl"]
                     + sources, work / "build.log", arguments.timeout, "building the bench", cwd=copy)
    if code != 0 or not (copy / "obj" / "bench").is_file():
        raise CheckError(f"the bench did not build (log {work / 'build.log'})")

    # RUNS
    runs = list(TESTS)
    if arguments.expect == "pass":
        runs += MORE_TESTS
    if arguments.bench_runs:
        runs += bench["plusargs"]
    runs += arguments.run
    failed = False
    kept = []
    for plusargs in runs:
        name = run_name(plusargs)
        test = re.search(r"\+test=(\S+)", plusargs).group(1)
        log = work / f"run.{name}.log"
        code, text = run(["obj/bench", "+verilator+seed+1"] + plusargs.split() + [period], log, arguments.timeout,
                         f"run {name}", cwd=copy)
        passed = code == 0 and verdict(text)
        kept.append(f"== {name}: {'BENCH PASS' if passed else 'BENCH FAIL'} (log {log})")
        kept += [line for line in text.splitlines() if KEEP.search(line)]
        if arguments.expect == "pass":
            print(f"{name}: {'PASS' if passed else 'FAIL'}")
            failed |= not passed
            continue
        if test not in ERRATUM:
            continue
        missing = [pattern for pattern in ERRATUM[test] if not re.search(pattern, text, re.M)]
        if passed:
            print(f"{name}: passed on this RTL, where the erratum must fail it  FAIL")
            failed = True
        elif not re.search(r"^BENCH FAIL: ", text, re.M):
            print(f"{name}: ended without the bench's verdict (exit {code})  FAIL")
            failed = True
        elif missing:
            print(f"{name}: failed without the erratum's lines  FAIL")
            for pattern in missing:
                print(f"    missing: {pattern}")
            failed = True
        else:
            phases = re.search(r"^status_reset: .*", text, re.M)
            print(f"{name}: failed with the erratum's lines" + (f" ({phases.group(0)})" if phases else ""))

    Path(arguments.log).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.log).write_text("\n".join(kept) + "\n")
    what = "A1 BENCH" if arguments.expect == "pass" else "A0 ERRATUM"
    print(f"{what} {'FAIL' if failed else 'PASS'}" + (f" with {arguments.rtl_patch}" if arguments.rtl_patch else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        print("A1 BENCH CHECK FAIL")
        sys.exit(1)
