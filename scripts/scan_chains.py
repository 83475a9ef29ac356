#!/usr/bin/env python3
"""Scan chains of a level's final netlists: trace them, write the shift testbench, judge its log."""

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
COMPARE_BITS = 256
FIRST_NAMES = 5


class ChainError(Exception):
    pass


# Pin directions of the kit's cells
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        cell = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    directions.setdefault(cell, {})
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    directions[cell][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                    cell = pin = None
    return directions


# Synchronizer lists of the scan swap
def read_scan_exclude(path):
    with open(path) as setup:
        found = re.search(r"^\s*set\s+scan_exclude\s+\{([^}]*)\}", setup.read(), re.M)
    if not found:
        raise ChainError(f"{path} sets no scan_exclude list")
    return found.group(1).split()


def tcl_pattern(pattern):
    """Regular expression for a Tcl string match pattern."""
    parts = []
    at = 0
    while at < len(pattern):
        char = pattern[at]
        if char == "*":
            parts.append(".*")
        elif char == "?":
            parts.append(".")
        elif char == "\\" and at + 1 < len(pattern):
            at += 1
            parts.append(re.escape(pattern[at]))
        elif char == "[" and "]" in pattern[at + 1:]:
            end = pattern.index("]", at + 1)
            body = pattern[at + 1:end]
            members = []
            index = 0
            while index < len(body):
                if index + 2 < len(body) and body[index + 1] == "-":
                    low, high = sorted((body[index], body[index + 2]))
                    members.append(re.escape(low) + "-" + re.escape(high))
                    index += 3
                else:
                    members.append(re.escape(body[index]))
                    index += 1
            parts.append("[" + "".join(members) + "]" if members else "(?!)")
            at = end
        else:
            parts.append(re.escape(char))
        at += 1
    return re.compile("".join(parts) + r"\Z", re.S)


def scan_lists(entries):
    lists = {}
    for entry in entries:
        module, separator, path = entry.partition("=")
        if not separator:
            raise ChainError(f"--exclude wants MODULE=FILE, not {entry}")
        lists[module] = [(pattern, tcl_pattern(pattern)) for pattern in read_scan_exclude(path)]
    return lists


# Structural Verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}():;,.=]")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.width:
            high, low = self.width[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def parse_range(tokens, at):
    if tokens[at] != "[":
        return None, at
    high = int(tokens[at + 1])
    if tokens[at + 2] == ":":
        low = int(tokens[at + 3])
        return (high, low), at + 5
    return (high, high), at + 3


def parse_netlist(path, modules):
    with open(path) as netlist:
        tokens = tokens_of(netlist.read())
    at = 0
    module = None
    while at < len(tokens):
        word = tokens[at]
        if word == "module":
            module = Module(tokens[at + 1])
            modules[module.name] = module
            at = tokens.index(";", at) + 1
        elif word == "endmodule":
            module = None
            at += 1
        elif word in ("input", "output", "inout", "wire"):
            span, at = parse_range(tokens, at + 1)
            while tokens[at] != ";":
                if tokens[at] != ",":
                    name = tokens[at].lstrip("\\")
                    if span:
                        module.width[name] = span
                    if word != "wire":
                        module.direction[name] = "output" if word == "output" else "input"
                        module.ports.append(name)
                at += 1
            at += 1
        elif word == "assign":
            end = tokens.index(";", at)
            equals = tokens.index("=", at)
            module.assigns.append((tokens[at + 1:equals], tokens[equals + 1:end]))
            at = end + 1
        elif module is not None and re.match(r"[A-Za-z_\\]", word):
            cell = word
            name = tokens[at + 1].lstrip("\\")
            at += 2
            if tokens[at] != "(":
                raise ChainError(f"{path}: unparsed text near instance {name} of {cell}")
            pins = {}
            at += 1
            while tokens[at] != ")":
                if tokens[at] == ".":
                    pin = tokens[at + 1].lstrip("\\")
                    depth = 0
                    start = at + 3
                    end = start
                    while True:
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = tokens[start:end]
                    at = end + 1
                else:
                    at += 1
            module.instances.append((cell, name, pins))
            at += 2
        else:
            raise ChainError(f"{path}: unparsed token {word!r}")


def expression_bits(module, words):
    """Bits of a connection, most significant first; constants come back as None."""
    bits = []
    at = 0
    while at < len(words):
        word = words[at]
        if word in ("{", "}", ","):
            at += 1
        elif "'" in word:
            bits.extend([None] * int(word.split("'")[0]))
            at += 1
        else:
            name = word.lstrip("\\")
            if at + 1 < len(words) and words[at + 1] == "[":
                span, at = parse_range(words, at + 1)
                high, low = span
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                bits.extend(module.bits(name))
                at += 1
    return bits


class Level:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        self.loads = {}
        self.memo = {}

    def pin_bits(self, cell, pin):
        if cell in self.modules:
            if "[" in pin:
                return [pin]
            return self.modules[cell].bits(pin)
        known = self.directions.get(cell, {})
        if pin in known:
            return [pin]
        bus = [name for name in known if re.fullmatch(re.escape(pin) + r"\[\d+\]", name)]
        return sorted(bus, key=lambda name: -int(name[len(pin) + 1:-1]))

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin.split("[")[0])
        return self.directions.get(cell, {}).get(pin)

    def connections(self, module):
        """Driver of every bit net, and the instance pin bits of each instance."""
        if module.name in self.drivers:
            return self.drivers[module.name], self.loads[module.name]
        alias = {}
        for left, right in module.assigns:
            for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                alias[target] = source
        drivers = {}
        pin_nets = {}
        for name in module.ports:
            if module.direction[name] == "input":
                for bit in module.bits(name):
                    drivers[bit] = ("port", bit)
        for cell, name, pins in module.instances:
            for pin, words in pins.items():
                nets = expression_bits(module, words)
                pin_names = self.pin_bits(cell, pin)
                if len(nets) != len(pin_names):
                    raise ChainError(f"{module.name}: {name}.{pin} has {len(nets)} bits, {cell} wants {len(pin_names)}")
                for net, pin_bit in zip(nets, pin_names):
                    direction = self.pin_direction(cell, pin_bit if pin_bit in self.directions.get(cell, {}) else pin)
                    if direction is None:
                        raise ChainError(f"{module.name}: no direction known for pin {pin} of {cell}")
                    pin_nets[(name, pin_bit)] = net
                    if direction == "output" and net is not None:
                        drivers[net] = (name, pin_bit)
        for target, source in alias.items():
            drivers[target] = ("alias", source)
        self.drivers[module.name] = drivers
        self.loads[module.name] = pin_nets
        return drivers, pin_nets

    def walk_back(self, module_name, net):
        """Flops, inversions and the scan input reached from net, walking against the signal."""
        key = (module_name, net)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        drivers, pin_nets = self.connections(module)
        cells = {name: cell for cell, name, pins in module.instances}
        flops = []
        inversions = 0
        through = []
        visited = set()
        while True:
            if net is None:
                raise ChainError(f"{module_name}: the chain reaches a constant")
            if net in visited:
                raise ChainError(f"{module_name}: the chain loops at {net}")
            visited.add(net)
            if net not in drivers:
                raise ChainError(f"{module_name}: net {net} has no driver")
            source, pin = drivers[net]
            if source == "port":
                result = (flops, inversions, pin, through)
                break
            if source == "alias":
                net = pin
                continue
            cell = cells[source]
            if cell in self.modules:
                inner = self.walk_back(cell, pin)
                flops += [f"{source}/{name}" for name in inner[0]]
                inversions += inner[1]
                through.append(f"{source} ({cell} {inner[2]} to {pin}, {len(inner[0])} flops)")
                net = pin_nets[(source, inner[2])]
            elif SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(source)
                inversions += 1
                net = pin_nets.get((source, "SI"))
            elif BUFFER.match(cell) and pin == "Y":
                net = pin_nets.get((source, "A"))
            elif INVERTER.match(cell) and pin == "Y":
                inversions += 1
                net = pin_nets.get((source, "A"))
            else:
                raise ChainError(f"{module_name}: the chain passes {cell} {source}.{pin}")
        self.memo[key] = result
        return result

    def flip_flops(self, module_name, lists, path="", owner=None, local="", enclosing=()):
        """Sequential cells by full path, each with its level copy and the pattern that lists it."""
        owner = owner or (path.rstrip("/"), module_name)
        found = []
        for cell, name, pins in self.modules[module_name].instances:
            if cell in self.modules:
                if cell in lists:
                    found += self.flip_flops(cell, lists, f"{path}{name}/", (f"{path}{name}", cell))
                else:
                    found += self.flip_flops(cell, lists, f"{path}{name}/", owner, f"{local}{name}/",
                                             ((name, cell),) + enclosing)
            elif SEQUENTIAL.match(cell):
                module_path = "/".join(f"{instance}/{module}" for instance, module in enclosing)
                names = [local + name, module_path]
                listed = next((pattern for pattern, expression in lists.get(owner[1], [])
                               if any(expression.match(text) for text in names)), None)
                found.append((path + name, cell, owner, listed))
        return found


def trace(args):
    modules = {}
    for path in args.netlist:
        parse_netlist(path, modules)
    if args.level not in modules:
        raise ChainError(f"no module {args.level} in {' '.join(args.netlist)}")
    lists = scan_lists(args.exclude)
    for module in [args.level] + sorted(lists):
        if module not in modules or module not in lists:
            raise ChainError(f"the scan_exclude list of {module} and its netlist must both be given")
    level = Level(modules, read_lef_directions(args.lef))
    top = modules[args.level]
    if "scan_out" not in top.direction or "scan_in" not in top.direction:
        raise ChainError(f"{args.level} has no scan_in and scan_out ports")
    chains = []
    on_chains = {}
    for output in reversed(top.bits("scan_out")):
        flops, inversions, origin, through = level.walk_back(args.level, output)
        if not origin.startswith("scan_in"):
            raise ChainError(f"{output} starts at port {origin}, not at a scan input")
        chains.append({"out": output, "in": origin, "flops": len(flops),
                       "inversions": inversions, "through": through})
        for name in flops:
            on_chains.setdefault(name, []).append(output)
    inputs = [name for name in top.ports if top.direction[name] == "input"]

    # Every flip-flop, on the chains or off them
    copies = {}
    scan_flops = 0
    for path, cell, (copy, module), listed in level.flip_flops(args.level, lists):
        entry = copies.setdefault(copy, {"instance": copy or "--", "module": module, "flops": 0,
                                         "on_chains": 0, "listed": [], "unlisted": []})
        entry["flops"] += 1
        scan_flops += bool(SCAN_FLOP.match(cell))
        if path in on_chains:
            entry["on_chains"] += 1
        elif listed:
            entry["listed"].append([path, cell, listed])
        else:
            entry["unlisted"].append([path, cell])
    shared = sorted(f"{name} ({', '.join(outputs)})" for name, outputs in on_chains.items() if len(outputs) > 1)
    summary = {"level": args.level, "chains": chains, "scan_flops": scan_flops,
               "flip_flops": list(copies.values()), "shared": shared,
               "inputs": inputs, "widths": {name: top.width.get(name) for name in top.ports}}
    with open(args.json, "w") as out:
        json.dump(summary, out, indent=1)
    write_testbench(summary, args.testbench, args.clock)


def write_testbench(summary, path, clocks):
    chains = summary["chains"]
    index = lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0
    width = len(chains)
    longest = max(chain["flops"] for chain in chains)
    cycles = longest + COMPARE_BITS
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {width};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["flops"]) for c in chains) + "};")
    lines.append("  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(c["inversions"] % 2) for c in chains) + "};")
    lines.append("  localparam int SOURCE [CHAINS] = '{" + ", ".join(str(index(c["in"])) for c in chains) + "};")
    lines.append("  localparam int SINK [CHAINS] = '{" + ", ".join(str(index(c["out"])) for c in chains) + "};")
    lines += ["", "  logic clock = 0;"]
    connections = []
    for name in summary["inputs"]:
        span = summary["widths"].get(name)
        bits = abs(span[0] - span[1]) + 1 if span else 1
        if name in clocks:
            connections.append(f"    .{name}(clock)")
        elif name == "scan_en":
            connections.append(f"    .{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f"    .{name}(scan_in)")
        else:
            connections.append(f"    .{name}({bits}'d0)")
    connections.append("    .scan_out(scan_out)")
    lines += [f"  logic [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;",
              f"  logic sent [CHAINS][CYCLES];", "", f"  {summary['level']} dut (",
              ",\n".join(connections), "  );", "",
              "  always #5 clock = ~clock;", "",
              "  // Pattern per chain: a 16-bit LFSR seeded from the chain's index",
              "  function automatic logic [15:0] advance(logic [15:0] state);",
              "    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};",
              "  endfunction", "",
              "  initial begin",
              "    logic [15:0] state [CHAINS];",
              "    int mismatches [CHAINS];",
              "    int first [CHAINS];",
              "    logic seen [CHAINS];",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      state[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));",
              "      mismatches[chain] = 0;",
              "      first[chain] = -1;",
              "    end",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      @(negedge clock);",
              "      if (cycle > 0) begin",
              "        for (int chain = 0; chain < CHAINS; chain++) begin",
              "          int bit_cycle;",
              "          bit_cycle = cycle - 1 - LENGTH[chain] + 1;",
              "          if (bit_cycle < 0 || cycle - 1 >= LENGTH[chain] + " + str(COMPARE_BITS) + ") continue;",
              "          seen[chain] = scan_out[SINK[chain]];",
              "          if (seen[chain] !== (sent[chain][bit_cycle] ^ INVERT[chain])) begin",
              "            mismatches[chain]++;",
              "            if (first[chain] < 0) first[chain] = cycle - 1;",
              "          end",
              "        end",
              "      end",
              "      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        state[chain] = advance(state[chain]);",
              "        sent[chain][cycle] = state[chain][0];",
              "        scan_in[SOURCE[chain]] = state[chain][0];",
              "      end",
              "    end",
              "    for (int chain = 0; chain < CHAINS; chain++)",
              "      $display(\"SCAN chain %0d compared %0d mismatches %0d first %0d\", SINK[chain],",
              f"               {COMPARE_BITS}, mismatches[chain], first[chain]);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def judge(args):
    with open(args.json) as summary_file:
        summary = json.load(summary_file)
    results = {}
    with open(args.log) as log:
        for line in log:
            found = re.match(r"SCAN chain (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", line.strip())
            if found:
                results[int(found.group(1))] = [int(value) for value in found.groups()[1:]]
    failures = 0
    on_chains = 0
    print(f"Scan shift of {summary['level']}: {len(summary['chains'])} chains, "
          f"{summary['scan_flops']} scan flops in the netlists")
    print()
    print(f"{'chain':<14} {'from':<12} {'flops':>6} {'inversions':>10} {'compared':>9} {'mismatches':>10} verdict")
    for chain in summary["chains"]:
        sink = int(re.search(r"\[(\d+)\]", chain["out"]).group(1)) if "[" in chain["out"] else 0
        on_chains += chain["flops"]
        if sink not in results:
            verdict, compared, mismatches = "FAIL (no result in the log)", "-", "-"
            failures += 1
        else:
            compared, mismatches, first = results[sink]
            verdict = "pass" if mismatches == 0 and compared > 0 else f"FAIL (first at cycle {first})"
            failures += verdict != "pass"
        print(f"{chain['out']:<14} {chain['in']:<12} {chain['flops']:>6} {chain['inversions']:>10} "
              f"{compared:>9} {mismatches:>10} {verdict}")
        for step in chain["through"]:
            print(f"{'':<14} through {step}")
    off = summary["scan_flops"] - on_chains
    print()
    print(f"scan flops on chains {on_chains}, off chains {off}")
    if off != 0:
        print("FAIL: every scan flop must sit on a chain")
        failures += 1
    for name in summary["shared"]:
        print(f"FAIL: {name} is on more than one chain")
        failures += 1
    failures += judge_flip_flops(summary)
    if failures:
        print(f"FAIL scan chains of {summary['level']}")
        return 1
    print(f"PASS scan chains of {summary['level']}")
    return 0


def judge_flip_flops(summary):
    copies = summary["flip_flops"]
    print()
    print(f"Flip-flops of {summary['level']} (DFF, SDF, ASYNC, DHL and DLL cells)")
    print()
    print(f"{'instance':<14} {'module':<12} {'flip-flops':>10} {'on chains':>10} {'listed off':>11} {'unlisted off':>13}")
    totals = [0, 0, 0, 0]
    for copy in copies:
        figures = [copy["flops"], copy["on_chains"], len(copy["listed"]), len(copy["unlisted"])]
        totals = [total + figure for total, figure in zip(totals, figures)]
        print(f"{copy['instance']:<14} {copy['module']:<12} {figures[0]:>10} {figures[1]:>10} {figures[2]:>11} {figures[3]:>13}")
    print(f"{'total':<27} {totals[0]:>10} {totals[1]:>10} {totals[2]:>11} {totals[3]:>13}")

    listed = [entry for copy in copies for entry in copy["listed"]]
    if listed:
        print()
        print("Listed synchronizers off the chains")
        for path, cell, pattern in listed:
            print(f"  {path}  {cell}  ({pattern})")

    unlisted = [path for copy in copies for path, cell in copy["unlisted"]]
    print()
    if unlisted:
        print(f"FAIL: unlisted flip-flops off the chains: {len(unlisted)} "
              f"({', '.join(unlisted[:FIRST_NAMES])}{', ...' if len(unlisted) > FIRST_NAMES else ''})")
        return 1
    print("every flip-flop off the chains is a listed synchronizer")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace")
    tracer.add_argument("--level", required=True)
    tracer.add_argument("--netlist", nargs="+", required=True)
    tracer.add_argument("--lef", nargs="+", required=True)
    tracer.add_argument("--exclude", nargs="+", required=True, metavar="MODULE=SETUP",
                        help="a level's module and the flow setup file that holds its scan_exclude list")
    tracer.add_argument("--clock", nargs="+", default=["core_clk", "hclk"])
    tracer.add_argument("--json", required=True)
    tracer.add_argument("--testbench", required=True)
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--json", required=True)
    judge_parser.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        if args.command == "trace":
            trace(args)
            return 0
        return judge(args)
    except (ChainError, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan chains: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
