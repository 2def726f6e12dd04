#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib


# Each input's slew is the larger of the two modes, because a port that one
# mode holds by case analysis has its slew timed in the other only.
def measured(paths):
    slews, leakages = {}, []
    for path in paths:
        leakage = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == "slew":
                    slews[words[1]] = max(float(words[2]), slews.get(words[1], 0.0))
                elif words and words[0] == "leakage":
                    leakage = float(words[1])
        if leakage is None:
            sys.exit(f"{path} gives no leakage")
        leakages.append(leakage)
    if not slews or max(slews.values()) <= 0:
        sys.exit(f"{', '.join(paths)} give no input slew")
    if zero := [name for name, slew in slews.items() if slew <= 0]:
        sys.exit(f"no slew was measured at {', '.join(zero[:5])}")
    return slews, leakages[0]


def port_entries(path):
    with open(path, "rb") as handle:
        configuration = tomllib.load(handle)
    included = configuration.get("include", [])
    entries = []
    for name in [included] if isinstance(included, str) else included:
        entries += port_entries(name)
    return entries + configuration.get("timing", {}).get("port", [])


# The load that sign-off put on every output, from the entry for all ports.
def signed_load(path):
    loads = [entry["load_ff"] for entry in port_entries(path) if entry.get("name") == "*" and "load_ff" in entry]
    if not loads:
        sys.exit(f"{path} gives no load_ff for all ports")
    return float(loads[0])


def unit(text, pattern, expected, path):
    match = re.search(pattern, text)
    if not match or match.group(1).replace(" ", "") != expected:
        sys.exit(f"{path}: expected {expected} from {pattern}")


def main():
    parser = argparse.ArgumentParser(description="Adds supplies, port limits and leakage to a timing view.")
    parser.add_argument("library")
    parser.add_argument("--measured", nargs="+", required=True, help="the corner's figures from scripts/handoff_measure.tcl, one file a mode")
    parser.add_argument("--signoff", required=True, help="the level's sign-off configuration, for the output load")
    parser.add_argument("--source", required=True, help="what wrote the view, for its title line")
    arguments = parser.parse_args()

    slews, leakage = measured(arguments.measured)
    load = signed_load(arguments.signoff)
    with open(arguments.library) as handle:
        text = handle.read()
    text = re.sub(r"\A/\*.*?\*/\n", "", text)

    # UNITS
    unit(text, r"time_unit\s*:\s*\"?([^\";]+)", "1ps", arguments.library)
    unit(text, r"capacitive_load_unit\s*\(([^)]*)\)", "1,fF", arguments.library)
    unit(text, r"leakage_power_unit\s*:\s*\"?([^\";]+)", "1pW", arguments.library)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not voltage:
        sys.exit(f"{arguments.library} has no nom_voltage")

    # SUPPLIES
    text, count = re.subn(r"(\n(\s*)nom_voltage\s*:[^\n]*\n)",
                          lambda m: f"{m.group(1)}{m.group(2)}voltage_map (VDD, {voltage.group(1)});\n"
                                    f"{m.group(2)}voltage_map (VSS, 0.0);\n", text, count=1)
    text, removed = re.subn(r"\n\s*pin\(\"(?:VDD|VSS)\"\) \{\n[^{}]*\}", "", text)
    if count != 1 or removed != 2:
        sys.exit(f"{arguments.library}: nom_voltage or the VDD and VSS pins not found")
    supplies = (f"    cell_leakage_power : {1e12 * leakage:.6g};\n"
                "    pg_pin (\"VDD\") {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }\n"
                "    pg_pin (\"VSS\") {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }\n")
    text, count = re.subn(r"(\n    is_macro_cell : true;\n)", lambda m: m.group(1) + supplies, text, count=1)
    if count != 1:
        sys.exit(f"{arguments.library}: no macro cell found")

    # PORT LIMITS
    # Each input's limit is the slew that sign-off's port driver gave it at
    # this corner, raised by at least 0.5 ps to a whole picosecond. The same
    # driver into the view's lumped pin capacitance gives up to 0.3 ps more
    # than into the extracted port net, and must still pass. Each output's
    # limit is the load that sign-off put on it plus the pin's own
    # capacitance, because the timer counts the driving pin into the load
    # that it holds to the limit.
    inputs = []

    def limits(match):
        name, indent, direction = match.group(1), match.group(2), match.group(3)
        lines = [f"{indent}related_power_pin : VDD;", f"{indent}related_ground_pin : VSS;"]
        if direction == "input":
            inputs.append(name)
            lines.append(f"{indent}max_transition : {math.ceil(slews.get(name, 0) + 0.5):.1f};")
        else:
            own = re.match(r"\s*capacitance : ([\d.]+);", text[match.end():])
            if not own:
                sys.exit(f"{arguments.library}: output {name} has no capacitance")
            lines.append(f"{indent}max_capacitance : {math.ceil(100 * (load + float(own.group(1)))) / 100:.2f};")
        return match.group(0) + "\n".join(lines) + "\n"

    text = re.sub(r"pin\(\"([^\"]+)\"\) \{\n(\s*)direction : (input|output);\n", limits, text)
    if set(inputs) != set(slews):
        odd = sorted(set(inputs) ^ set(slews))
        sys.exit(f"{arguments.library}: the view's inputs and the measured ones differ: {', '.join(odd[:5])}")

    with open(arguments.library, "w") as handle:
        handle.write(f"/* Generated by {arguments.source} and scripts/handoff_liberty.py. */\n")
        handle.write(text)
    print(f"wrote {arguments.library}: {len(slews)} input limits, leakage {1e12 * leakage:.6g} pW")


if __name__ == "__main__":
    main()
