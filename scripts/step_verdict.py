#!/usr/bin/env python3
"""The verdict of each step of `make signoff`, read from the step's log.

Each log is a step's whole output with a last line `step exit status: N`,
as the signoff recipe writes it. A sign-off step takes the verdict line of
`signoff run` (PASS, OPEN or FAIL); `project-checks` reads OPEN when it
exits 0 with listed misses, each printed with its figure; every other step
passes or fails by its exit status. A log that is missing or has no exit
status line fails. The recipe's verdict is FAIL if any step fails, else
OPEN if any step is open, else PASS, and the script exits 1 on FAIL.
"""
import argparse
import os
import re
import sys

EXIT = re.compile(r"^step exit status: (\d+)$")
SIGNOFF = re.compile(r"^(SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b.*)$")


def verdict_of(path):
    """Returns (step, verdict, lines to show under it)."""
    step = os.path.basename(path)[:-len(".log")] if path.endswith(".log") else os.path.basename(path)
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return step, "FAIL", [f"no log ({error.strerror})"]
    status = None
    for line in reversed(lines):
        if line.strip():
            match = EXIT.match(line.strip())
            status = int(match.group(1)) if match else None
            break
    if status is None:
        return step, "FAIL", ["the log has no exit status line, so the step did not finish"]
    if step.startswith("signoff-"):
        found = [match.group(1) for match in map(SIGNOFF.match, lines) if match]
        if not found:
            return step, "FAIL", [f"exit status {status}, no SIGNOFF verdict line"]
        word = found[-1].split()[1]
        if status != 0 or word not in ("PASS", "OPEN"):
            return step, "FAIL", [found[-1]]
        return step, word, [found[-1]]
    if step == "project-checks":
        misses = list(dict.fromkeys(line.strip() for line in lines if line.startswith("  LISTED MISS ")))
        checks = [line for line in lines if re.match(r"^check \S+: (PASS|OPEN|FAIL)", line)]
        if status != 0:
            return step, "FAIL", [line for line in checks if ": FAIL" in line] or [f"exit status {status}"]
        if misses:
            return step, "OPEN", misses
        return step, "PASS", []
    return step, "PASS" if status == 0 else "FAIL", [] if status == 0 else [f"exit status {status}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--out", help="also write the verdicts here")
    arguments = parser.parse_args()
    rows = [verdict_of(path) for path in arguments.logs]
    words = [verdict for _, verdict, _ in rows]
    overall = "FAIL" if "FAIL" in words else "OPEN" if "OPEN" in words else "PASS"
    text = ["signoff recipe, every step:"]
    width = max(len(step) for step, _, _ in rows)
    for step, verdict, notes in rows:
        text.append(f"  {step:{width}s}  {verdict}")
        text.extend(f"  {'':{width}s}    {note}" for note in notes)
    failed = [step for step, verdict, _ in rows if verdict == "FAIL"]
    text.append(f"signoff recipe: {overall}" + (f" ({len(failed)} of {len(rows)} steps failed: {', '.join(failed)})"
                                                 if failed else f" ({len(rows)} steps)"))
    print("\n".join(text))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(text) + "\n")
    return 1 if overall == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
