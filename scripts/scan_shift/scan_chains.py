#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

PASS_THROUGH = {  # master prefix: input pin, output pin, inverting
    "sg13g2_buf_": ("A", "X", False),
    "sg13g2_dlygate": ("A", "X", False),
    "sg13g2_inv_": ("A", "Y", True),
}
CLOCK_GATE_PREFIX = "sg13g2_slgcp_"
EXTRA_SHIFTS = 16
TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction, msb, lsb) in header order
        self.ranges = {}
        self.instances = {}      # name: (master, {pin bit: net bit})
        self.aliases = []        # (left, right) from assign statements

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # One expression as a list of net bits, most significant first.
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        name = plain(self.take())
        if "'" in name:
            width = int(name.split("'")[0])
            return [name] * width if width > 1 else [name]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(plain(self.take()))
        self.skip_statement()
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                span = self.range_()
                names = [plain(self.take())]
                while self.take() == ",":
                    names.append(plain(self.take()))
                for name in names:
                    if span is not None:
                        module.ranges[name] = span
                    if token != "wire":
                        module.ports.append((name, token, *(span or (None, None))))
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases += list(zip(left, right))
            else:
                master = plain(token)
                if self.peek() == "#":
                    raise ValueError(f"parameterised instance of {master} is not expected")
                name = plain(self.take())
                self.take("(")
                connections = []
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = self.expression(module)
                    self.take(")")
                    connections.append((pin, bits))
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[name] = (master, connections)


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(tokenize(Path(path).read_text()))
        while parser.peek() is not None:
            if parser.peek() == "module":
                module = parser.module()
                modules[module.name] = module
            else:
                parser.take()
    return modules


def cell_outputs(library):
    outputs = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", library, re.S):
        names = set()
        for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(3)):
            names.update(re.findall(r"\b\w+\b", re.sub(r"\[[^\]]*\]", "", declaration.group(1))))
        outputs[match.group(1)] = names
    return outputs


# CONNECTIVITY
class Level:
    """Pin and net maps of every module, with the pin bits of partition instances."""

    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.pins = {}    # module: {instance: {pin bit: net}}
        self.loads = {}   # module: {net: [(instance, pin bit)]}
        self.alias = {}
        for module in modules.values():
            self.index(module)

    def canonical(self, module, net):
        root = self.alias[module.name]
        while net in root and root[net] != net:
            net = root[net]
        return net

    def index(self, module):
        root = {}

        def find(net):
            while root.get(net, net) != net:
                net = root[net]
            return net

        # a port bit stays the name of every net that an assign joins to it
        port_bits = {bit for name, *_ in module.ports for bit in module.bits(name)}
        for left, right in module.aliases:
            a, b = find(left), find(right)
            if a in port_bits:
                a, b = b, a
            if a != b:
                root[a] = b
        self.alias[module.name] = root
        pins = {}
        loads = {}
        for name, (master, connections) in module.instances.items():
            bit_map = {}
            child = self.modules.get(master)
            for pin, bits in connections:
                if child is not None:
                    names = child.bits(pin)
                    if len(names) != len(bits):
                        raise ValueError(f"{module.name}/{name}: pin {pin} has {len(bits)} bits, "
                                         f"{master} declares {len(names)}")
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(names, bits):
                    net = find(net)
                    bit_map[pin_bit] = net
                    loads.setdefault(net, []).append((name, pin_bit))
            pins[name] = bit_map
        self.pins[module.name] = pins
        self.loads[module.name] = loads

    def is_output(self, master, pin_bit):
        if master in self.modules:
            base = pin_bit.split("[")[0]
            return any(name == base and direction == "output"
                       for name, direction, *_ in self.modules[master].ports)
        return pin_bit in self.outputs.get(master, ())


def pass_through(master):
    for prefix, rule in PASS_THROUGH.items():
        if master.startswith(prefix):
            return rule
    return None


# CHAIN TRACING
# A context is the instance path and the module it holds, ("", top) first.
def chain_loads(level, stack, net):
    """Scan inputs, partition scan inputs and scan_out ports reached from a net."""
    path, module = stack[-1]
    found = []
    seen = set()
    pending = [(net, False)]
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            found.append(("port", current, inverted))
        for instance, pin_bit in level.loads[module.name].get(current, []):
            master = module.instances[instance][0]
            if master in level.modules and pin_bit.startswith("scan_in["):
                found.append(("partition", (instance, pin_bit), inverted))
            elif pin_bit == "SCD":
                found.append(("flop", instance, inverted))
            else:
                rule = pass_through(master)
                if rule and pin_bit == rule[0]:
                    output = level.pins[module.name][instance].get(rule[1])
                    if output is not None:
                        pending.append((output, inverted ^ rule[2]))
    return found


def clock_of(level, stack, instance):
    """Top input port that clocks a flop, followed back through buffers and gates."""
    stack = list(stack)
    path, module = stack[-1]
    net = level.pins[module.name][instance].get("CLK")
    for _ in range(256):
        if net is None:
            return "none"
        if net.startswith("1'b"):
            return net
        path, module = stack[-1]
        port = next((p for p in module.ports if p[0] == net.split("[")[0] and p[1] == "input"), None)
        if port is not None:
            if len(stack) == 1:
                return net
            stack.pop()
            parent = stack[-1][1]
            net = level.pins[parent.name][path.split(".")[-1]].get(net)
            continue
        driver = None
        for name, pin_bit in level.loads[module.name].get(net, []):
            master = module.instances[name][0]
            if level.is_output(master, pin_bit):
                driver = (name, master, pin_bit)
                break
        if driver is None:
            return "undriven"
        name, master, _ = driver
        rule = pass_through(master)
        if rule:
            net = level.pins[module.name][name].get(rule[0])
        elif master.startswith(CLOCK_GATE_PREFIX):
            net = level.pins[module.name][name].get("CLK")
        else:
            return f"{master} {name}"
    return "too deep"


def trace(level, top, scan_in):
    stack = [("", top)]
    net = scan_in
    inverted = False
    flops = []
    visited = set()
    while True:
        found = chain_loads(level, stack, net)
        if len(found) != 1:
            reached = ", ".join(f"{kind} {item}" for kind, item, _ in found) or "nothing"
            return flops, inverted, None, f"{stack[-1][0] or top.name} net {net} reaches {reached}"
        kind, item, flip = found[0]
        inverted ^= flip
        path, module = stack[-1]
        if kind == "flop":
            name = f"{path}.{item}" if path else item
            if name in visited:
                return flops, inverted, None, f"loop at {name}"
            visited.add(name)
            flops.append((name, clock_of(level, stack, item)))
            net = level.pins[module.name][item].get("Q")
            if net is None:
                return flops, inverted, None, f"{name} has no Q net"
        elif kind == "partition":
            instance, pin_bit = item
            child = level.modules[module.instances[instance][0]]
            stack.append((f"{path}.{instance}" if path else instance, child))
            net = level.canonical(child, pin_bit)
        elif len(stack) > 1:
            child_path, _ = stack.pop()
            parent = stack[-1][1]
            net = level.pins[parent.name][child_path.split(".")[-1]].get(item)
            if net is None:
                return flops, inverted, None, f"{child_path} pin {item} is not connected"
        else:
            return flops, inverted, item, None


# SCAN REPORTS
def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(scan_in\[\d+\])\s+(\S+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)", line)
        if match:
            port, clock, length, first, last = match.groups()
            chains[port] = {"clock": clock, "length": int(length),
                            "first": first.replace("\\", ""), "last": last.replace("\\", "")}
    return chains


def reported_chain(level_name, index, top_report, partition_report):
    """Report entry of a top chain, the partition's own entry for chains 0 to 15."""
    port = f"scan_in[{index}]"
    if level_name == "thp_top" and port not in top_report:
        return partition_report.get(f"scan_in[{index % 4}]"), f"u_partition{index // 4}."
    return top_report.get(port), ""


# TESTBENCH
def port_declaration(name, msb, lsb):
    return f"  logic {f'[{msb}:{lsb}] ' if msb is not None else ''}{name};"


def write_testbench(path, top, chains, shifts):
    lines = ["// Generated by scripts/scan_shift/scan_chains.py; do not edit.",
             "`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int SHIFTS = {shifts};")
    lines.append("")
    lines.append("  // DEVICE")
    for name, direction, msb, lsb in top.ports:
        lines.append(port_declaration(name, msb, lsb))
    connections = ",\n".join(f"    .{name}({name})" for name, *_ in top.ports)
    lines += ["", f"  {top.name} dut (", connections, "  );", ""]

    def table(kind, name, values):
        return f"  {kind} {name} [CHAINS] = '{{{', '.join(str(v) for v in values)}}};"

    lines.append("  // CHAINS")
    lines.append(table("int", "scan_in_bit", [c["index"] for c in chains]))
    lines.append(table("int", "scan_out_bit", [c["out"] for c in chains]))
    lines.append(table("int", "length", [c["expected"] for c in chains]))
    lines.append(table("bit", "inverted", [int(c["inverted"]) for c in chains]))
    lines.append("")

    template = (Path(__file__).parent / "scan_shift_body.svh").read_text()
    inputs = [(name, msb) for name, direction, msb, _ in top.ports if direction == "input"]
    idle = []
    for name, msb in inputs:
        if name in ("clk", "hclk", "scan_in"):
            continue
        value = "1'b1" if name in ("rst_n", "hresetn", "scan_enable", "test_mode") else "'0"
        idle.append(f"    {name} = {value};")
    clocks = [f"  assign {name} = shift_clock;" for name, _ in inputs if name in ("clk", "hclk")]
    body = template.replace("// @IDLE@", "\n".join(idle)).replace("// @CLOCKS@", "\n".join(clocks))
    lines.append(body.rstrip("\n"))
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--report", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--partition-report", help="the partition's scan_chains.txt, for the top")
    parser.add_argument("--cells", required=True, help="the kit's standard cell models")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        modules = read_netlists(options.netlist)
        if options.level not in modules:
            raise ValueError(f"no module {options.level} in {' '.join(options.netlist)}")
        top = modules[options.level]
        level = Level(modules, cell_outputs(Path(options.cells).read_text()))
    except (ValueError, IndexError) as error:
        sys.exit(f"TRACE FAIL: netlist not read: {error}")
    top_report = read_report(options.report)
    partition_report = read_report(options.partition_report) if options.partition_report else {}

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = []
    faults = 0
    summary = []
    chain_count = len(top.bits("scan_in"))
    for index in range(chain_count):
        flops, inverted, end, problem = trace(level, top, f"scan_in[{index}]")
        reported, prefix = reported_chain(options.level, index, top_report, partition_report)
        clocks = sorted({clock for _, clock in flops})
        notes = []
        if problem:
            notes.append(f"trace stops: {problem}")
        elif end != f"scan_out[{index}]":
            notes.append(f"ends at {end}")
        if reported is None:
            notes.append("not in the scan report")
        else:
            if len(flops) != reported["length"]:
                notes.append(f"traced {len(flops)} flops, report {reported['length']}")
            elif flops and (flops[0][0] != prefix + reported["first"] or flops[-1][0] != prefix + reported["last"]):
                notes.append("first or last flop differs from the report")
            if clocks != [reported["clock"]]:
                notes.append(f"clocks {' '.join(clocks)}, report {reported['clock']}")
        faults += bool(notes)
        expected = reported["length"] if reported else max(len(flops), 1)
        chains.append({"index": index, "out": index, "expected": expected, "inverted": inverted})
        summary.append(f"TRACE scan_in[{index}] {' '.join(clocks) or '-'} traced {len(flops)} "
                       f"report {reported['length'] if reported else '-'}"
                       f"{' inverted' if inverted else ''}: {'; '.join(notes) or 'agrees'}")
        with open(out / "chains.txt", "a" if index else "w") as listing:
            listing.write(f"# scan_in[{index}]\n")
            listing.writelines(f"{name} {clock}\n" for name, clock in flops)

    print("\n".join(summary))
    # Twice the longest chain, so that every flop of every chain passes as
    # many checked bits as the chain is long.
    shifts = 2 * max(c["expected"] for c in chains) + EXTRA_SHIFTS
    write_testbench(out / "scan_shift_tb.sv", top, chains, shifts)
    if faults:
        print(f"TRACE FAIL: {faults} chains differ from the scan report")
        sys.exit(1)
    print(f"TRACE PASS: {len(chains)} chains agree with the scan report")


if __name__ == "__main__":
    main()
