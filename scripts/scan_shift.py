#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

CLOCK_PERIOD_NS = 10
MARGIN_CYCLES = 160                     # stimulus beyond the longest chain
MINIMUM_OVERLAP = 64                    # bits compared for any trial delay
KNOWN_PATTERN = "01" * 16 + "0" * 8 + "1" + "0" * 8   # alternating, then a walking marker

LIBERTY_GROUPS = [
    ("SEQ", "220123", ""),
    ("INVBUF", "220122", ".gz"),
    ("SIMPLE", "211120", ".gz"),
    ("AO", "211120", ".gz"),
    ("OA", "211120", ".gz"),
]

SPARE_PREFIX = "spare_"                 # spare cells, never stitched

HEADER = re.compile(r"^chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")


class CheckError(Exception):
    pass


# CHAIN FILES
def read_chains(path):
    if not path.is_file():
        raise CheckError(f"chain file {path} not found")
    chains = []
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        match = HEADER.match(lines[index])
        if not match:
            raise CheckError(f"{path}:{index + 1}: expected a chain header, found '{lines[index]}'")
        bit, clock, scan_in, scan_out, length = match.groups()
        if not bit == scan_in == scan_out:
            raise CheckError(f"{path}:{index + 1}: chain {bit} uses scan_in[{scan_in}] and scan_out[{scan_out}]")
        length = int(length)
        flops = lines[index + 1:index + 1 + length]
        if len(flops) != length or any(not re.fullmatch(r"\S+", name) or name.startswith("chain ") for name in flops):
            raise CheckError(f"{path}:{index + 1}: chain {bit} does not list {length} flop names")
        chains.append({"bit": int(bit), "clock": clock, "length": length, "flops": flops})
        index += 1 + length
    if not chains:
        raise CheckError(f"{path} holds no chain")
    bits = [chain["bit"] for chain in chains]
    if len(set(bits)) != len(bits):
        raise CheckError(f"{path} lists a chain bit twice")
    return chains


# NETLIST READING
CONSTANT = re.compile(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s+(?:(?:wire|logic|reg)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)")


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(width, base, digits):
    digits = digits.replace("_", "")
    if base == "h":
        digits = "".join(format(int(digit, 16), "04b") for digit in digits)
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit}" for digit in digits]


def expression_bits(text, widths):
    text = text.strip()
    if text == "":
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise CheckError(f"unparsed concatenation '{text[:60]}'")
        bits = []
        for element in text[1:-1].split(","):
            bits.extend(expression_bits(element, widths))
        return bits
    match = CONSTANT.fullmatch(text)
    if match:
        return constant_bits(*match.groups())
    if text.startswith("\\"):
        if re.search(r"\s", text):
            raise CheckError(f"unparsed escaped name '{text}'")
        return [text]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", text)
    if match:
        return [f"{match.group(1)}[{index}]" for index in bit_range(int(match.group(2)), int(match.group(3)))]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)\]", text)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    if re.fullmatch(r"[A-Za-z_][\w$]*", text):
        if text in widths:
            return [f"{text}[{index}]" for index in bit_range(*widths[text])]
        return [text]
    raise CheckError(f"unparsed expression '{text[:60]}'")


def read_port_directions(path):
    directions = {}
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    for match in re.finditer(r"\bmodule\s+([A-Za-z_]\w*)(.*?)\bendmodule\b", text, re.S):
        ports = {}
        for declaration in PORT_DECLARATION.finditer(match.group(2)):
            direction, msb, lsb, name = declaration.groups()
            ports[name] = (direction, None if msb is None else (int(msb), int(lsb)))
        directions[match.group(1)] = ports
    return directions


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.raw = []
        self.pins = {}
        self.kind = "other"


class Netlist:
    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", Path(path).read_text()), flags=re.S)
        modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise CheckError(f"{path} holds {len(modules)} modules, expected one")
        statements = modules[0].split(";")
        header = re.fullmatch(r"\s*(\S+)\s*\((.*)\)\s*", statements[0], re.S)
        if not header:
            raise CheckError(f"{path}: unparsed module header")
        self.name = header.group(1)
        self.path = path
        self.widths = {}
        self.port_ranges = {}
        self.ports = {}
        self.assigns = []
        self.instances = {}
        pending = []
        for statement in statements[1:]:
            statement = statement.strip()
            if statement == "":
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in (name.strip() for name in names.split(",")):
                    if msb is not None:
                        self.widths[name] = (int(msb), int(lsb))
                    if kind == "wire":
                        continue
                    self.port_ranges[name] = None if msb is None else (int(msb), int(lsb))
                    bits = [name] if msb is None else [f"{name}[{index}]" for index in bit_range(int(msb), int(lsb))]
                    for bit in bits:
                        self.ports[bit] = kind
                continue
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if match:
                pending.append(("assign", match.groups()))
                continue
            match = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
            if match:
                pending.append(("instance", match.groups()))
                continue
            raise CheckError(f"{path}: unparsed statement '{statement[:80]}'")

        # Bit lists need every declared width, so statements are resolved last.
        for kind, fields in pending:
            if kind == "assign":
                left = expression_bits(fields[0], self.widths)
                right = expression_bits(fields[1], self.widths)
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of unequal widths '{fields[0]}'")
                self.assigns.extend(zip(left, right))
                continue
            master, name, body = fields
            instance = Instance(name.lstrip("\\"), master)
            connections = re.findall(r"\.(\w+)\s*\(([^()]*)\)", body, re.S)
            if re.sub(r"\.(\w+)\s*\(([^()]*)\)|[\s,]", "", body):
                raise CheckError(f"{path}: unparsed connections of {name}")
            instance.raw = [(pin, expression_bits(expression, self.widths)) for pin, expression in connections]
            self.instances[instance.name] = instance

    def bind(self, directions, partitions):
        unknown = set()
        for instance in self.instances.values():
            ports = directions.get(instance.master)
            if ports is None:
                unknown.add(instance.master)
                continue
            for pin, bits in instance.raw:
                if pin not in ports:
                    raise CheckError(f"{self.path}: {instance.master} has no pin {pin}")
                direction, widths = ports[pin]
                names = [pin] if widths is None else [f"{pin}[{index}]" for index in bit_range(*widths)]
                if len(names) != len(bits):
                    raise CheckError(f"{self.path}: {instance.name}.{pin} connects {len(bits)} bits to {len(names)}")
                for name, bit in zip(names, bits):
                    instance.pins[name] = (direction, bit)
            instance.kind = classify(instance, partitions)
        if unknown:
            raise CheckError(f"{self.path}: no model for {', '.join(sorted(unknown))}")

        # NET GRAPH
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in self.assigns:
            parent[find(left)] = find(right)
        self.net = find
        self.drivers = {}
        self.loads = {}
        for bit, direction in self.ports.items():
            table = self.drivers if direction == "input" else self.loads
            table.setdefault(find(bit), []).append((None, bit))
        for instance in self.instances.values():
            for pin, (direction, bit) in instance.pins.items():
                table = self.drivers if direction == "output" else self.loads
                table.setdefault(find(bit), []).append((instance, pin))
        for left, right in self.assigns:
            if right.startswith("1'b"):
                self.drivers.setdefault(find(right), []).append((None, right))

    def describe(self, source):
        instance, pin = source
        if instance is None:
            return f"port {pin}" if not pin.startswith("1'b") else f"constant {pin}"
        return f"{instance.name}/{pin} ({instance.master})"


def classify(instance, partitions):
    pins = {pin.split("[")[0] for pin, _ in instance.raw}
    master = instance.master
    if master in partitions:
        return "partition"
    # A spare flop's open output is left out of the written netlist.
    if "SI" in pins and "CLK" in pins and ("QN" in pins or "Q" in pins or master.startswith("SDF")):
        return "flop"
    if re.match(r"(BUF|HB\d|CKBUF)", master) and {"A", "Y"} <= pins:
        return "buffer"
    if re.match(r"(INV|CKINV)", master) and {"A", "Y"} <= pins:
        return "inverter"
    if master.startswith("ICG"):
        return "clock_gate"
    return "other"


# STRUCTURE
def follow(netlist, net, problems):
    """Chain elements reached from a net through buffers and inverters."""
    found = []
    stack = [(netlist.net(net), 0, ())]
    seen = set()
    while stack:
        net, inversions, path = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        path = path + (net,)
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                if pin.startswith("scan_out["):
                    found.append((("port", pin), inversions, path))
                continue
            if instance.kind == "flop" and pin == "SI":
                found.append((("flop", instance), inversions, path))
            elif instance.kind == "partition" and pin.startswith("scan_in["):
                found.append((("partition", instance, pin), inversions, path))
            elif instance.kind in ("buffer", "inverter") and pin == "A":
                output = netlist.net(instance.pins["Y"][1])
                stack.append((output, inversions + (instance.kind == "inverter"), path))
    if len(found) == 1:
        for path_net in found[0][2]:
            drivers = netlist.drivers.get(path_net, [])
            if len(drivers) != 1:
                problems.append(f"net {path_net} has {len(drivers)} drivers: "
                                + ", ".join(netlist.describe(driver) for driver in drivers))
    return found


def clock_root(netlist, net, cache):
    net = netlist.net(net)
    if net in cache:
        return cache[net]
    seen = []
    root = None
    while root is None:
        if net in seen:
            root = "a loop"
            break
        seen.append(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            root = f"{len(drivers)} drivers on {net}"
            break
        instance, pin = drivers[0]
        if instance is None:
            root = pin
        elif instance.kind in ("buffer", "inverter"):
            net = netlist.net(instance.pins["A"][1])
        elif instance.kind == "clock_gate":
            net = netlist.net(instance.pins["CLK"][1])
        else:
            root = f"{instance.master} {instance.name}"
    for visited in seen:
        cache[visited] = root
    return root


def trace_chain(netlist, bit, partitions, cache):
    problems = []
    flops = []
    clocks = set()
    inversions = 0
    net = f"scan_in[{bit}]"
    if net not in netlist.ports:
        return {"flops": [], "inversions": 0, "clocks": set(), "end": None, "problems": [f"no port {net}"]}
    end = None
    limit = len(netlist.instances) + 1
    while end is None and len(flops) < limit:
        found = follow(netlist, net, problems)
        if len(found) != 1:
            places = [element[0][1] if element[0][0] == "port" else element[0][1].name for element in found]
            problems.append(f"after {len(flops)} flops the chain reaches {len(found)} elements"
                            + (f": {', '.join(places[:4])}" if places else ""))
            break
        element, path_inversions, _ = found[0]
        inversions += path_inversions
        if element[0] == "port":
            end = element[1]
        elif element[0] == "flop":
            instance = element[1]
            flops.append(instance.name)
            clocks.add(clock_root(netlist, instance.pins["CLK"][1], cache))
            output = "QN" if "QN" in instance.pins else "Q"
            if output not in instance.pins:
                problems.append(f"{instance.name} has no output")
                break
            inversions += output == "QN"
            net = instance.pins[output][1]
        else:
            instance, pin = element[1], element[2]
            inner = partitions[instance.master]["traces"].get(int(pin[8:-1]))
            if inner is None or inner["end"] is None:
                problems.append(f"{instance.name}/{pin} leads to no chain of {instance.master}")
                break
            problems.extend(f"{instance.name}: {problem}" for problem in inner["problems"])
            flops.extend(f"{instance.name}/{name}" for name in inner["flops"])
            inversions += inner["inversions"]
            for clock in inner["clocks"]:
                if clock not in instance.pins:
                    clocks.add(f"{instance.name}/{clock}")
                else:
                    clocks.add(clock_root(netlist, instance.pins[clock][1], cache))
            net = instance.pins[inner["end"]][1]
    return {"flops": flops, "inversions": inversions, "clocks": clocks, "end": end, "problems": problems}


# TOOLS
def run(command, log, timeout, what):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{what}: {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what}: timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        tail = Path(log).read_text().strip().splitlines()[-5:]
        raise CheckError(f"{what}: exit {result.returncode} (log {log})\n  " + "\n  ".join(tail))


def write_netlist(database, netlist, work, timeout):
    if not Path(database).is_file():
        raise CheckError(f"database {database} not found")
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist))
    log = work / f"{netlist.stem}.log"
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", "scripts/scan_netlist.tcl"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=environment)
    except FileNotFoundError:
        raise CheckError("openroad not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"writing {netlist}: timed out")
    if result.returncode != 0 or not netlist.is_file() or netlist.stat().st_mtime < Path(database).stat().st_mtime:
        raise CheckError(f"writing {netlist} from {database} failed (log {log})")


def cell_models(work, timeout):
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    library = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for flavor in ("L", "R", "SL"):
        for group, date, suffix in LIBERTY_GROUPS:
            path = library / f"asap7sc7p5t_{group}_{flavor}VT_TT_nldm_{date}.lib{suffix}"
            if not path.is_file():
                raise CheckError(f"kit Liberty {path} not found")
            files.append(path)
    models = work / "cells.v"
    if not models.is_file():
        script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
        run(["yosys", "-q", "-p", f"{script}write_verilog -noattr {models}.part"], work / "cells.log", timeout,
            "cell models from Liberty")
        Path(f"{models}.part").rename(models)
    return models


def extra_models(masters, known, work):
    """Clock gates, which read_liberty leaves out, and cells without pins."""
    lines = []
    for master, pin_count in sorted(masters.items()):
        if master in known:
            continue
        if master.startswith("ICG"):
            lines += [
                f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                "  reg enable_latched;",
                "  always @* if (!CLK) enable_latched = ENA | SE;",
                "  assign GCLK = CLK & enable_latched;",
                "endmodule",
            ]
        elif pin_count == 0:
            lines += [f"module {master} ();", "endmodule"]
    path = work / "cells_extra.v"
    path.write_text("\n".join(lines) + "\n")
    return path


# SIMULATION
def stimulus_for(bit, cycles):
    generator = random.Random(7919 * (bit + 1))
    bits = KNOWN_PATTERN + "".join(generator.choice("01") for _ in range(cycles))
    return bits[:cycles]


def write_bench(netlist, width, cycles, path):
    connections = []
    for name, widths in netlist.port_ranges.items():
        direction = netlist.ports[name if widths is None else f"{name}[{widths[0]}]"]
        if direction == "output":
            connections.append(f".{name}({'scan_out' if name == 'scan_out' else ''})")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name.endswith("clk"):
            connections.append(f".{name}(clock)")
        elif name.endswith("rst_n") or name.endswith("resetn"):
            connections.append(f".{name}(reset_n)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)")
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stimulus [CYCLES];

  {netlist.name} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  initial begin
    $readmemb("stimulus.mem", stimulus);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      if (cycle == 2) reset_n = 1'b1;
      #{CLOCK_PERIOD_NS // 2 - 1} $display("SHIFT %0d %b", cycle, scan_out);
      #1 clock = 1'b1;
      #{CLOCK_PERIOD_NS // 2} clock = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""
    path.write_text(text)


def align(stimulus, observed, cycles):
    """Delays and polarities at which the observed stream repeats the stimulus."""
    matches = []
    inverse = stimulus.translate(str.maketrans("01", "10"))
    for delay in range(1, cycles - MINIMUM_OVERLAP + 1):
        window = observed[delay:]
        if window == stimulus[:cycles - delay]:
            matches.append((delay, 0))
        if window == inverse[:cycles - delay]:
            matches.append((delay, 1))
    return matches


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a placed level.")
    parser.add_argument("level", help="top module of the level (attn_head, attn_engine)")
    parser.add_argument("--db", help="stitched database (default build/LEVEL/placed.odb)")
    parser.add_argument("--netlist", help="netlist to use instead of writing one from --db")
    parser.add_argument("--chains", help="chain file (default build/LEVEL/scan_chains.txt)")
    parser.add_argument("--partition", action="append", default=[],
                        help="hardened level below this one, as NAME, NAME=DB or NAME=NETLIST (default build/NAME/placed.odb)")
    parser.add_argument("--work", help="scratch folder (default build/checks/scan_LEVEL)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    arguments = parser.parse_args()
    if arguments.level == "attn_engine" and not arguments.partition:
        arguments.partition = ["attn_head"]

    level = arguments.level
    work = Path(arguments.work or f"build/checks/scan_{level}")
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("shift.log", "stimulus.mem"):
        (work / stale).unlink(missing_ok=True)

    # NETLISTS
    netlist_path = Path(arguments.netlist) if arguments.netlist else work / f"{level}.v"
    if not arguments.netlist:
        write_netlist(Path(arguments.db or f"build/{level}/placed.odb"), netlist_path, work, arguments.timeout)
    elif not netlist_path.is_file():
        raise CheckError(f"netlist {netlist_path} not found")
    top = Netlist(netlist_path)
    if top.name != level:
        raise CheckError(f"{netlist_path} holds {top.name}, not {level}")
    chains = read_chains(Path(arguments.chains or f"build/{level}/scan_chains.txt"))

    partitions = {}
    for entry in arguments.partition:
        name, _, source = entry.partition("=")
        path = work / f"{name}.v"
        if source.endswith(".v"):
            if not Path(source).is_file():
                raise CheckError(f"netlist {source} not found")
            path.write_text(Path(source).read_text())
        else:
            write_netlist(Path(source or f"build/{name}/placed.odb"), path, work, arguments.timeout)
        partitions[name] = {"netlist": Netlist(path), "chains": read_chains(Path(f"build/{name}/scan_chains.txt"))}

    # MODELS
    models = [cell_models(work, arguments.timeout)]
    directions = read_port_directions(models[0])
    netlists = [top] + [partition["netlist"] for partition in partitions.values()]
    masters = {}
    for netlist in netlists:
        for instance in netlist.instances.values():
            masters[instance.master] = max(masters.get(instance.master, 0), len(instance.raw))
    for master in sorted(masters):
        source = Path("sim") / f"{master}.sv"
        if master not in directions and master not in partitions and source.is_file() and not master.startswith("ICG"):
            models.append(source)
            directions.update(read_port_directions(source))
    models.append(extra_models(masters, set(directions) | set(partitions), work))
    directions.update(read_port_directions(models[-1]))
    for name, partition in partitions.items():
        ports = partition["netlist"].ports
        directions[name] = {port: (ports[port if widths is None else f"{port}[{widths[0]}]"], widths)
                            for port, widths in partition["netlist"].port_ranges.items()}

    # EXPECTED CHAINS
    # A partition's chains pass through the level in instance order, so
    # u_head1 chain 2 is bit 6 at the top.
    expected = {}
    for chain in chains:
        expected[chain["bit"]] = dict(chain, source=level)
    for name, partition in partitions.items():
        partition["netlist"].bind(directions, {})
        cache = {}
        partition["traces"] = {chain["bit"]: trace_chain(partition["netlist"], chain["bit"], {}, cache)
                               for chain in partition["chains"]}
        instances = sorted(instance.name for instance in top.instances.values() if instance.master == name)
        count = len(partition["chains"])
        for position, instance in enumerate(instances):
            for chain in partition["chains"]:
                bit = position * count + chain["bit"]
                if bit in expected:
                    raise CheckError(f"chain {bit} is listed at {level} and passes through {instance}")
                expected[bit] = {"bit": bit, "clock": chain["clock"], "length": chain["length"],
                                 "flops": [f"{instance}/{flop}" for flop in chain["flops"]],
                                 "source": f"{instance} chain {chain['bit']}"}
    top.bind(directions, partitions)

    failures = []
    scan_bits = sorted(int(bit[8:-1]) for bit in top.ports if bit.startswith("scan_in["))
    out_bits = sorted(int(bit[9:-1]) for bit in top.ports if bit.startswith("scan_out["))
    if scan_bits != sorted(expected) or out_bits != sorted(expected):
        failures.append(f"chains {sorted(expected)} do not match ports scan_in {scan_bits} and scan_out {out_bits}")

    # STRUCTURAL TRACE
    cache = {}
    structure = {}
    traced = set()
    for bit in sorted(expected):
        chain = expected[bit]
        trace = trace_chain(top, bit, partitions, cache)
        traced.update(trace["flops"])
        problems = list(trace["problems"])
        if trace["end"] is not None and trace["end"] != f"scan_out[{bit}]":
            problems.append(f"ends at {trace['end']}")
        if trace["flops"] != chain["flops"]:
            first = next((index for index, (traced, listed) in enumerate(zip(trace["flops"], chain["flops"]))
                          if traced != listed), min(len(trace["flops"]), len(chain["flops"])))
            problems.append(f"netlist order differs from the chain file at flop {first} "
                            f"({len(trace['flops'])} traced, {chain['length']} listed)")
        if trace["inversions"] % 2 != chain["length"] % 2:
            problems.append(f"{trace['inversions']} inversions on the path, parity of {chain['length']} flops expected")
        if trace["clocks"] and trace["clocks"] != {chain["clock"]}:
            problems.append(f"flops clocked from {', '.join(sorted(trace['clocks']))}, listed as {chain['clock']}")
        structure[bit] = problems

    # COVERAGE
    # Every scan flop of the level and of its partitions is on a chain, but
    # the spares, which must be on none.
    scan_flops = [instance.name for instance in top.instances.values() if instance.kind == "flop"]
    for name, partition in partitions.items():
        inner = [instance.name for instance in partition["netlist"].instances.values() if instance.kind == "flop"]
        for instance in sorted(instance.name for instance in top.instances.values() if instance.master == name):
            scan_flops.extend(f"{instance}/{flop}" for flop in inner)
    spares = [flop for flop in scan_flops if flop.split("/")[-1].startswith(SPARE_PREFIX)]
    stitched_spares = sorted(flop for flop in spares if flop in traced)
    unstitched = sorted(flop for flop in scan_flops if flop not in traced and flop not in spares)
    coverage_problems = unstitched or stitched_spares

    # SHIFT SIMULATION
    width = max(expected) + 1
    cycles = max(chain["length"] for chain in expected.values()) + MARGIN_CYCLES
    stimuli = {bit: stimulus_for(bit, cycles) for bit in expected}
    with open(work / "stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(stimuli[bit][cycle] if bit in stimuli else "0"
                                 for bit in reversed(range(width))) + "\n")
    write_bench(top, width, cycles, work / "scan_shift_tb.sv")
    sources = [work / "scan_shift_tb.sv", netlist_path] + [work / f"{name}.v" for name in partitions] + models
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "shift.vvp")] + [str(source) for source in sources],
        work / "compile.log", arguments.timeout, "compiling the shift bench")
    log = work / "shift.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["vvp", "-n", "shift.vvp"], cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"shift simulation timed out after {arguments.timeout} s")
    observed = {bit: [] for bit in expected}
    finished = False
    for line in log.read_text().splitlines():
        if line == "SHIFT DONE":
            finished = True
        elif line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 3 or len(fields[2]) != width:
                raise CheckError(f"unparsed simulation line '{line}'")
            for bit in expected:
                observed[bit].append(fields[2][width - 1 - bit])
    if result.returncode != 0 or not finished or any(len(values) != cycles for values in observed.values()):
        raise CheckError(f"shift simulation did not finish (log {log})")

    # RESULTS
    flop_count = sum(chain["length"] for chain in expected.values())
    print(f"scan shift {level}: {len(expected)} chains, {flop_count} flops, {cycles} cycles of "
          f"{CLOCK_PERIOD_NS} ns in Icarus, netlist {netlist_path}"
          + "".join(f", {name} flattened from {work / (name + '.v')}" for name in partitions))
    for bit in sorted(expected):
        chain = expected[bit]
        stream = "".join(observed[bit]).lower()
        matches = align(stimuli[bit], stream, cycles)
        polarity = chain["length"] % 2
        problems = list(structure[bit])
        if matches == [(chain["length"], polarity)]:
            shift = f"emerges after {chain['length']} cycles {'inverted' if polarity else 'true'}"
        elif not matches:
            tail = stream[chain["length"]:]
            expected_tail = stimuli[bit][:cycles - chain["length"]]
            if polarity:
                expected_tail = expected_tail.translate(str.maketrans("01", "10"))
            wrong = sum(1 for seen, wanted in zip(tail, expected_tail) if seen != wanted)
            unknown = sum(1 for seen in tail if seen not in "01")
            shift = "pattern never emerges"
            problems.append(f"at {chain['length']} cycles {wrong} of {len(tail)} bits differ, {unknown} unknown")
        else:
            shift = "pattern emerges at " + ", ".join(
                f"{delay} cycles {'inverted' if inverted else 'true'}" for delay, inverted in matches)
            problems.append(f"expected exactly {chain['length']} cycles {'inverted' if polarity else 'true'}")
        verdict = "FAIL" if problems else "PASS"
        origin = "" if chain["source"] == level else f" ({chain['source']})"
        print(f"chain {bit:2d} {chain['clock']:10s} length {chain['length']:5d}{origin}: {shift}  {verdict}")
        for problem in problems:
            print(f"    {problem}")
        if problems:
            failures.append(f"chain {bit}")
    print(f"scan coverage {len(scan_flops)} scan flops, {len(traced)} on the chains, "
          f"{len(spares) - len(stitched_spares)} spare flops off the chains, {len(stitched_spares)} spare flops on a chain"
          + (f" ({', '.join(stitched_spares[:3])})" if stitched_spares else "")
          + f", {len(unstitched)} other scan flops off the chains"
          + (f" ({', '.join(unstitched[:3])})" if unstitched else "")
          + f"  {'FAIL' if coverage_problems else 'PASS'}")
    if coverage_problems:
        failures.append("scan coverage")
    for failure in failures:
        if not failure.startswith("chain ") and failure != "scan coverage":
            print(f"FAIL {failure}")
    print(f"SCAN SHIFT {'FAIL' if failures else 'PASS'} {level}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
