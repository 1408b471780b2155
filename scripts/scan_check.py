#!/usr/bin/env python3
# Scan chain trace and simulation

import argparse
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SRAM_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
CELL_MODELS = [os.path.join(CELL_DIR, "sg13g2_stdcell.v"), os.path.join(CELL_DIR, "sg13g2_udp.v")]
SRAM_MODELS = [os.path.join(SRAM_DIR, name) for name in (
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
)]
TESTBENCH = os.path.join(ROOT, "tests/netlist/scan_tb.sv")
CASES = os.path.join(ROOT, "tests/cases")

# Q is delayed by this much in simulation, because the kit models update Q in the same time step
# as the clock, so a flop behind more clock buffers samples its neighbour's new value
Q_DELAY_NS = 0.1

FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[hl]")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
AND2 = re.compile(r"^sg13g2_and2_")
TOP_CHAINS = 4


class TraceError(Exception):
    pass


# Verilog reading

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            tokens.append(("esc", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif number is not None:
            tokens.append(("num", number))
        elif other is not None:
            tokens.append(("op", other))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return ["const" + bit for bit in format(value, "032b")]
    width, rest = text.split("'")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz":
                bits += digit * per_digit
            else:
                bits += format(int(digit, 16), "0%db" % per_digit)
    width = int(width)
    bits = bits[-width:].rjust(width, "0")
    return ["const" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        # An escaped name keeps its backslash, and a space before its bit select
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            gap = " " if name.startswith("\\") else ""
            return [f"{name}{gap}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        bits = []
        for port in self.ports:
            if direction is None or self.direction[port] == direction:
                bits.extend(self.bits_of(port))
        return bits


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("eof", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise TraceError(f"{self.path}: expected '{value}', found '{token[1]}' near token {self.position}")
        self.position += 1
        return token

    def number(self):
        kind, value = self.take()
        if kind != "num":
            raise TraceError(f"{self.path}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "num":
            self.take()
            return constant_bits(value)
        if kind in ("id", "esc"):
            self.take()
            name = value if kind == "id" else "\\" + value
            gap = "" if kind == "id" else " "
            if self.peek()[1] == "[":
                self.take("[")
                first = self.number()
                if self.peek()[1] == ":":
                    self.take(":")
                    second = self.number()
                    self.take("]")
                    step = -1 if first >= second else 1
                    return [f"{name}{gap}[{index}]" for index in range(first, second + step, step)]
                self.take("]")
                return [f"{name}{gap}[{first}]"]
            return module.bits_of(name)
        raise TraceError(f"{self.path}: cannot read the expression at '{value}'")

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            kind, value = self.take()
            if value != "module":
                raise TraceError(f"{self.path}: expected 'module', found '{value}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            kind, value = self.take()
            if kind in ("id", "esc"):
                module.ports.append(value if kind == "id" else "\\" + value)
        self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                declared = self.range()
                while True:
                    kind, name = self.take()
                    if kind == "esc":
                        name = "\\" + name
                    if declared is not None:
                        module.ranges[name] = declared
                    if value != "wire":
                        module.direction[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise TraceError(f"{self.path}: assign of {len(right)} bits to {len(left)} bits")
                module.assigns.extend(zip(left, right))
            elif kind == "id":
                if self.peek()[1] == "#":
                    raise TraceError(f"{self.path}: parameterized instance of {value} is not expected in a netlist")
                instance = Instance(value, self.take()[1])
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    instance.pins[pin] = bits
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)
            else:
                raise TraceError(f"{self.path}: unexpected '{value}'")


def read_netlist(path):
    if not os.path.isfile(path):
        raise TraceError(f"netlist {path} not found")
    with open(path) as handle:
        return Parser(tokenize(handle.read()), path).modules()


# Port directions of the kit cells and macros, read from their models in place
def read_library(paths):
    library = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
    for path in paths:
        if not os.path.isfile(path):
            raise TraceError(f"cell model {path} not found")
        with open(path) as handle:
            text = handle.read()

        # Drop comments first, since the kit's cell headers name the module in a comment
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for found in declaration.finditer(match.group(2)):
                direction, bus, msb, lsb, names = found.groups()
                for name in names.replace(" ", "").split(","):
                    pins[name] = (direction, (int(msb), int(lsb)) if bus else None)
            library[match.group(1)] = pins
    return library


def module_pins(module):
    return {port: (module.direction[port], module.ranges.get(port)) for port in module.ports}


def pin_bits(name, declared):
    if declared is None:
        return [name]
    msb, lsb = declared
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Connectivity of one module: every net bit with its driver and its loads
class Netlist:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        self.by_name = {}
        for bit in module.port_bits("input"):
            self.driver[bit] = ("port", bit)
        for instance in module.instances:
            if instance.cell not in cells:
                raise TraceError(f"{module.name}: no model for cell {instance.cell} of {instance.name}")
            self.by_name[instance.name] = instance
            pins = cells[instance.cell]
            nets = {}
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise TraceError(f"{module.name}: {instance.cell} has no pin {pin} ({instance.name})")
                direction, declared = pins[pin]
                names = pin_bits(pin, declared)
                if bits and len(bits) != len(names):
                    raise TraceError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits for {len(names)}")
                for name, net in zip(names, bits):
                    nets[name] = net
                    if direction == "output":
                        if net in self.driver:
                            raise TraceError(f"{module.name}: net {shown(net)} has two drivers")
                        self.driver[net] = ("cell", instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
            self.pin_net[id(instance)] = nets
        for left, right in module.assigns:
            if left in self.driver:
                raise TraceError(f"{module.name}: net {shown(left)} has two drivers")
            self.driver[left] = ("assign", right)
            self.loads.setdefault(right, []).append((None, left))

    def net(self, instance, pin):
        return self.pin_net[id(instance)].get(pin)


def shown(net):
    return net[1:] if net.startswith("\\") else net


def reference(name):
    # Write a net or instance name as a Verilog reference
    if name.startswith("\\"):
        return name if " [" in name else name + " "
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


class Design:
    def __init__(self, top_path, partition_path):
        self.library = read_library(CELL_MODELS + SRAM_MODELS)
        modules = read_netlist(top_path)
        if partition_path:
            modules.update(read_netlist(partition_path))
        if "hawfinch" not in modules:
            raise TraceError(f"{top_path} holds no module hawfinch")
        self.modules = modules
        cells = dict(self.library)
        for name, module in modules.items():
            cells[name] = module_pins(module)
        self.netlists = {name: Netlist(module, cells) for name, module in modules.items()}
        self.top = self.netlists["hawfinch"]
        for instance in self.top.module.instances:
            if instance.cell not in self.library and instance.cell not in modules:
                raise TraceError(f"no netlist for {instance.cell} ({instance.name})")

    def is_hierarchy(self, cell):
        return cell in self.netlists


# Chain tracing, backwards from each scan_out bit, since every net has exactly one driver

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = []
        self.gates = []
        self.partitions = []
        self.inverted = 0


def feeds_chain(design, netlist, net):
    # Follow a net back through buffers and say whether a chain element drives it
    for _ in range(10000):
        source = netlist.driver.get(net)
        if source is None:
            return False
        if source[0] == "port":
            return source[1].startswith("scan_in")
        if source[0] == "assign":
            net = source[1]
            continue
        instance, pin = source[1], source[2]
        if design.is_hierarchy(instance.cell):
            return True
        if FLOP.match(instance.cell) or LATCH.match(instance.cell):
            return True
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            net = netlist.net(instance, "A")
            continue
        return False
    return False


def trace_chain(design, index):
    chain = Chain(index)
    out_bit = f"scan_out[{index}]"
    netlist = design.top
    stack = []
    path = ""
    net = out_bit
    seen = set()
    for _ in range(10 ** 6):
        source = netlist.driver.get(net)
        if source is None:
            raise TraceError(f"chain {index}: net {path}{shown(net)} has no driver")
        if source[0] == "port":
            if not stack:
                if source[1] != f"scan_in[{index}]":
                    raise TraceError(f"chain {index}: starts at port {source[1]}, not scan_in[{index}]")
                break
            parent, instance, out_pin = stack.pop()
            in_pin = source[1]
            chain.partitions[-1] = (chain.partitions[-1][0], in_pin, out_pin)
            path = path[: -len(instance.name) - 1]
            net = parent.net(instance, in_pin)
            netlist = parent
            if net is None:
                raise TraceError(f"chain {index}: {path}{instance.name}.{in_pin} is unconnected")
            continue
        if source[0] == "assign":
            net = source[1]
            continue
        instance, pin = source[1], source[2]
        key = (path, instance.name, pin)
        if key in seen:
            raise TraceError(f"chain {index}: cycle through {path}{instance.name}")
        seen.add(key)
        full = path + instance.name
        if design.is_hierarchy(instance.cell):
            stack.append((netlist, instance, pin))
            chain.partitions.append((full, None, pin))
            netlist = design.netlists[instance.cell]
            path = full + "/"
            net = pin
            continue
        if BUFFER.match(instance.cell):
            net = netlist.net(instance, "A")
        elif INVERTER.match(instance.cell):
            chain.inverted ^= 1
            net = netlist.net(instance, "A")
        elif FLOP.match(instance.cell) and pin in ("Q", "Q_N"):
            if netlist.net(instance, "SCD") is None:
                raise TraceError(f"chain {index}: {full} ({instance.cell}) drives the chain but is no scan flop")
            chain.flops.append((full, instance.cell))
            if pin == "Q_N":
                chain.inverted ^= 1
            net = netlist.net(instance, "SCD")
        elif LATCH.match(instance.cell) and pin == "Q":
            chain.latches.append(full)
            net = netlist.net(instance, "D")
        elif AND2.match(instance.cell):
            inputs = [name for name in ("A", "B") if feeds_chain(design, netlist, netlist.net(instance, name))]
            if len(inputs) != 1:
                raise TraceError(f"chain {index}: cannot tell the chain input of {full}")
            chain.gates.append(full)
            net = netlist.net(instance, inputs[0])
        else:
            raise TraceError(f"chain {index}: broken at {full} ({instance.cell} pin {pin})")
        if net is None or net.startswith("const"):
            raise TraceError(f"chain {index}: {full} has its chain input tied or open")
    else:
        raise TraceError(f"chain {index}: no end found")
    chain.flops.reverse()
    chain.latches.reverse()
    chain.gates.reverse()
    chain.partitions.reverse()
    return chain


def sequential_cells(netlist):
    found = []
    for instance in netlist.module.instances:
        if FLOP.match(instance.cell) or LATCH.match(instance.cell):
            found.append(instance)
    return found


def trace(design, log):
    failures = []
    out_bits = design.top.module.bits_of("scan_out")
    in_bits = design.top.module.bits_of("scan_in")
    count = len(out_bits)
    if count == 0 or count != len(in_bits):
        raise TraceError(f"top has {len(in_bits)} scan_in and {count} scan_out bits")
    chains = []
    for index in range(count):
        try:
            chains.append(trace_chain(design, index))
        except TraceError as error:
            failures.append(str(error))
            chains.append(None)

    # Check each chain against its place in the interface
    for chain in chains:
        if chain is None:
            continue
        if chain.index < TOP_CHAINS:
            if chain.partitions:
                failures.append(f"chain {chain.index}: passes through {chain.partitions[0][0]}, expected the top only")
        else:
            part, local = divmod(chain.index - TOP_CHAINS, 4)
            expected = (f"u_fold{part}", f"scan_in[{local}]", f"scan_out[{local}]")
            if chain.partitions != [expected]:
                failures.append(f"chain {chain.index}: passes through {chain.partitions}, expected {expected}")
        if not chain.flops:
            failures.append(f"chain {chain.index}: holds no flop")

    # Check that every scan flop lies on exactly one chain
    placed = {}
    for chain in chains:
        if chain is None:
            continue
        for name, _ in chain.flops:
            if name in placed:
                failures.append(f"{name} lies on chains {placed[name]} and {chain.index}")
            placed[name] = chain.index
        for name in chain.latches:
            placed.setdefault(name, chain.index)
    summary = []
    groups = [("hawfinch", "", design.top)]
    for instance in design.top.module.instances:
        if design.is_hierarchy(instance.cell):
            groups.append((instance.cell, instance.name + "/", design.netlists[instance.cell]))
    for module, prefix, netlist in groups:
        cells = sequential_cells(netlist)
        flops = [cell for cell in cells if FLOP.match(cell.cell)]
        scan = [cell for cell in flops if "SCD" in design.library[cell.cell]]
        latches = [cell for cell in cells if LATCH.match(cell.cell)]
        on_chain = sum(1 for cell in scan if prefix + cell.name in placed)
        missing = [prefix + cell.name for cell in cells if prefix + cell.name not in placed]
        summary.append(f"{prefix.rstrip('/') or 'top'} ({module}): {on_chain} of {len(scan)} scan flops on chains, "
                       f"{len(flops) - len(scan)} other flops, {len(latches)} latches, {len(missing)} cells on no chain")
        for name in missing[:20]:
            failures.append(f"{name} is on no chain")
        if len(missing) > 20:
            failures.append(f"{len(missing) - 20} more cells of {prefix or 'the top'} are on no chain")

    log(f"{'chain':>5} {'flops':>6} {'inverted':>8}  path")
    for index, chain in enumerate(chains):
        if chain is None:
            log(f"{index:>5} {'broken':>6}")
            continue
        steps = [f"{name} {into} to {out}" for name, into, out in chain.partitions]
        steps += [f"lockup {name}" for name in chain.latches]
        steps += [f"gate {name}" for name in chain.gates]
        log(f"{chain.index:>5} {len(chain.flops):>6} {chain.inverted:>8}  {', '.join(steps) or 'top flops only'}")
    for line in summary:
        log(line)
    return chains, failures


def write_chain_list(chains, path, sources):
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/scan_check.py from {sources}\n")
        for chain in chains:
            if chain is None:
                continue
            handle.write(f"chain {chain.index} length {len(chain.flops)} inverted {chain.inverted}\n")
            for position, (name, cell) in enumerate(chain.flops):
                handle.write(f"  {position:5d} {cell} {name}\n")
            for name in chain.latches:
                handle.write(f"  lockup {name}\n")
            for name in chain.gates:
                handle.write(f"  gate {name}\n")


# Simulation sources, written into the run folder

def write_delay_cells(design, path, cells):
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_check.py: kit flops and latches with a delay on Q\n")
        handle.write("`timescale 1ns/10ps\n")
        for cell in sorted(cells):
            pins = design.library[cell]
            handle.write(f"\nmodule scan_delay_{cell} ({', '.join(pins)});\n")
            for pin, (direction, declared) in pins.items():
                handle.write(f"  {direction} {pin};\n")
            outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
            for pin in outputs:
                handle.write(f"  wire {pin}_cell;\n")
            connections = ", ".join(f".{pin}({pin}_cell)" if pin in outputs else f".{pin}({pin})" for pin in pins)
            handle.write(f"  {cell} kit_cell ({connections});\n")
            for pin in outputs:
                handle.write(f"  assign #{Q_DELAY_NS} {pin} = {pin}_cell;\n")
            handle.write("endmodule\n")


def write_sim_netlist(source, target, cells):
    pattern = re.compile(r"^(\s*)(" + "|".join(sorted(cells)) + r")(\s)", re.M)
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(f"// Generated by scripts/scan_check.py from {source}, with flops and latches wrapped\n")
        handle.write(pattern.sub(r"\1scan_delay_\2\3", text))


def write_header(design, chains, path, stuck_chains):
    top = design.top
    lines = ["// Generated by scripts/scan_check.py from the traced netlists", ""]
    count = len(chains)
    lengths = [len(chain.flops) for chain in chains]
    lines.append(f"localparam int CHAIN_COUNT = {count};")
    lines.append(f"localparam int MAX_LENGTH = {max(lengths)};")
    lines.append(f"localparam int TOP_MAX_LENGTH = {max(lengths[:TOP_CHAINS])};")
    lines.append("")
    lines.append("function automatic int chain_length(input int chain);")
    lines.append("  case (chain)")
    for chain in chains:
        lines.append(f"    {chain.index}: chain_length = {len(chain.flops)};")
    lines.append("    default: chain_length = 0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic bit chain_inverted(input int chain);")
    lines.append("  case (chain)")
    for chain in chains:
        lines.append(f"    {chain.index}: chain_inverted = 1'b{chain.inverted};")
    lines.append("    default: chain_inverted = 1'b0;")
    lines.append("  endcase")
    lines.append("endfunction")

    # Drive every partition output unknown from the top side
    lines.append("")
    lines.append("task automatic power_off_partitions;")
    forced = 0
    for instance in top.module.instances:
        if not design.is_hierarchy(instance.cell):
            continue
        for pin, bits in instance.pins.items():
            if design.modules[instance.cell].direction.get(re.sub(r"\[.*", "", pin)) != "output":
                continue
            for net in bits:
                if net.startswith("const"):
                    continue
                lines.append(f"  force dut.{reference(net)} = 1'bx;")
                forced += 1
    lines.append(f"  $display(\"capture: %0d partition output bits forced unknown\", {forced});")
    lines.append("endtask")

    # Force every clamp open, at the enable pin of each gate behind a partition output
    lines.append("")
    lines.append("task automatic open_clamps;")
    enables = clamp_enables(design)
    for net in sorted(enables):
        lines.append(f"  force dut.{reference(net)} = 1'b1;")
    lines.append(f"  $display(\"capture: %0d clamp enable nets forced open\", {len(enables)});")
    lines.append("endtask")

    # Count the top's flops and latches that hold an unknown
    lines.append("")
    lines.append("task automatic count_unknown_cells(output int unknown, input int shown);")
    lines.append("  unknown = 0;")
    cells = sequential_cells(top)
    for cell in cells:
        name = cell.name.replace("\\", "\\\\").replace('"', '\\"').replace("%", "%%")
        lines.append(f"  if ($isunknown(dut.{reference(cell.name)}.Q)) begin unknown++; "
                     f"if (unknown <= shown) $display(\"capture: unknown in {name}\"); end")
    lines.append("endtask")
    lines.append(f"localparam int TOP_CELL_COUNT = {len(cells)};")

    # Hold one flop of a chain at 0, to show that the shift check fails
    lines.append("")
    lines.append("task automatic stick_chain_flops;")
    for index in stuck_chains:
        chain = chains[index]
        name, _ = chain.flops[len(chain.flops) // 2]
        target = f"dut.{reference(name)}"
        if chain.partitions:
            instance = chain.partitions[0][0]
            target = f"dut.{instance}.{reference(name[len(instance) + 1:])}"
        lines.append(f"  force {target}.Q = 1'b0;")
        lines.append(f"  $display(\"shift: holding {name} of chain {index} at 0\");")
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def clamp_enables(design):
    # Walk forward from every partition output through buffers to the gates that clamp it
    top = design.top
    enables = set()
    for instance in top.module.instances:
        if not design.is_hierarchy(instance.cell):
            continue
        module = design.modules[instance.cell]
        for pin, bits in instance.pins.items():
            if module.direction.get(re.sub(r"\[.*", "", pin)) != "output":
                continue
            queue = [net for net in bits if not net.startswith("const")]
            while queue:
                net = queue.pop()
                for load, load_pin in top.loads.get(net, []):
                    if load is None:
                        queue.append(load_pin)
                    elif BUFFER.match(load.cell):
                        queue.append(top.net(load, "X"))
                    elif AND2.match(load.cell):
                        other = "B" if load_pin == "A" else "A"
                        enables.add(top.net(load, other))
    return enables


# Simulation

def run_simulation(design, chains, work, mode, args, log):
    os.makedirs(work, exist_ok=True)
    wrapped = set()
    for netlist in design.netlists.values():
        for cell in sequential_cells(netlist):
            wrapped.add(cell.cell)
    write_delay_cells(design, os.path.join(work, "delay_cells.v"), wrapped)
    sources = [os.path.join(work, "delay_cells.v")]
    for number, path in enumerate([args.top_netlist, args.partition_netlist]):
        target = os.path.join(work, f"netlist_{number}.v")
        write_sim_netlist(path, target, wrapped)
        sources.append(target)
    stuck = [0, TOP_CHAINS + 5] if args.bad == "stuck" else []
    write_header(design, chains, os.path.join(work, "scan_chains.svh"), stuck)

    for path in [TESTBENCH] + CELL_MODELS + SRAM_MODELS:
        if not os.path.isfile(path):
            raise TraceError(f"{path} not found")
    program = os.path.join(work, "scan_tb.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", program, "-s", "scan_tb", "-I", work,
               TESTBENCH] + sources + CELL_MODELS + SRAM_MODELS
    log("compile: " + " ".join(command))
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    noise = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")
    messages = [line for line in (result.stdout + result.stderr).splitlines() if line and not noise.search(line)]
    for line in messages[:40]:
        log("iverilog: " + line)
    if result.returncode != 0 or not os.path.isfile(program):
        raise TraceError(f"iverilog failed with code {result.returncode}")
    log(f"compile: {time.time() - started:.0f} s")

    plusargs = [f"+mode={mode}", f"+seed={args.seed}"]
    if args.bad != "none":
        plusargs.append(f"+bad={args.bad}")
    command = ["vvp", "-n", program] + plusargs
    log("simulate: " + " ".join(command))
    started = time.time()
    lines = []
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
    watchdog = threading.Timer(args.timeout, process.kill)
    watchdog.start()
    try:
        for line in process.stdout:
            line = line.rstrip()
            lines.append(line)
            log(line)
    finally:
        process.wait()
        watchdog.cancel()
    log(f"simulate: {time.time() - started:.0f} s, exit code {process.returncode}")
    if time.time() - started >= args.timeout:
        raise TraceError(f"simulation stopped after {args.timeout} s")
    if process.returncode != 0:
        raise TraceError(f"vvp exited with code {process.returncode}")
    marker = f"scan_tb: {mode} end"
    if marker not in lines or any("$finish" not in line for line in lines[lines.index(marker) + 1:]):
        raise TraceError("the simulation did not run to its end")
    return lines


def judge_shift(chains, lines):
    results = {}
    for line in lines:
        match = re.match(r"shift: chain (\d+) length (\d+) flush \d+/\d+ random \d+/\d+ (PASS|FAIL)", line)
        if match:
            index, length, verdict = match.groups()
            results[int(index)] = (int(length), verdict)
    failures = []
    for chain in chains:
        if chain.index not in results:
            failures.append(f"chain {chain.index}: no result from the simulation")
            continue
        length, verdict = results[chain.index]
        if length != len(chain.flops):
            failures.append(f"chain {chain.index}: simulated length {length}, traced {len(chain.flops)}")
        if verdict != "PASS":
            failures.append(f"chain {chain.index}: FAIL")
    return failures


def judge_capture(lines):
    cells = outputs = None
    for line in lines:
        match = re.match(r"capture: (\d+) of (\d+) top flops and latches unknown after capture", line)
        if match:
            cells = int(match.group(1))
        match = re.match(r"capture: (\d+) of (\d+) top output bits unknown after capture", line)
        if match:
            outputs = int(match.group(1))
    if cells is None or outputs is None:
        raise TraceError("the simulation printed no capture result")
    return cells, outputs


# Self-test of the trace on small netlists in tests/cases

SELFTEST = [
    ("scan_trace_good.v", None),
    ("scan_trace_broken.v", "broken at"),
    ("scan_trace_cycle.v", "cycle through"),
    ("scan_trace_unchained.v", "is on no chain"),
    ("scan_trace_swapped.v", "expected ('u_fold0', 'scan_in[0]', 'scan_out[0]')"),
]


def selftest():
    partition = os.path.join(CASES, "scan_trace_part.v")
    failed = 0
    for name, expected in SELFTEST:
        path = os.path.join(CASES, name)
        try:
            design = Design(path, partition)
            chains, failures = trace(design, lambda line: None)
        except TraceError as error:
            failures = [str(error)]
        if expected is None:
            ok = not failures
            detail = "traced clean" if ok else failures[0]
        else:
            ok = any(expected in failure for failure in failures)
            detail = failures[0] if failures else "no failure found"
        print(f"selftest {name}: {'PASS' if ok else 'FAIL'} ({detail})")
        failed += not ok
    print(f"scan-selftest: {'PASS' if not failed else 'FAIL'}, {len(SELFTEST) - failed} of {len(SELFTEST)} cases")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Trace and simulate the scan chains of the final netlists")
    parser.add_argument("step", choices=["trace", "shift", "capture", "selftest"])
    parser.add_argument("--top-netlist", default="build/hawfinch/results/6_final.v")
    parser.add_argument("--partition-netlist", default="build/fold_part/results/6_final.v")
    parser.add_argument("--work", default="build/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds before the simulation is stopped")
    parser.add_argument("--bad", choices=["none", "stuck", "clamp_open"], default="none",
                        help="break the run on purpose: two chain flops held at 0 (shift) or every clamp forced open (capture)")
    parser.add_argument("--expect-failure", action="store_true",
                        help="pass only if the check catches the broken run")
    args = parser.parse_args()

    if args.step == "selftest":
        return selftest()

    name = f"scan-{args.step}" + ("" if args.bad == "none" else f" ({args.bad})")
    run = args.step + ("" if args.bad == "none" else "_" + args.bad)
    work = os.path.abspath(os.path.join(args.work, run))
    os.makedirs(work, exist_ok=True)
    log_file = open(os.path.join(args.work, run + ".log"), "w")

    def log(line):
        print(line, flush=True)
        log_file.write(line + "\n")
        log_file.flush()

    started = time.time()
    try:
        log(f"{name}: tracing {args.top_netlist} with {args.partition_netlist}")
        design = Design(args.top_netlist, args.partition_netlist)
        chains, failures = trace(design, log)
        write_chain_list(chains, os.path.join(work, "chains.txt"), f"{args.top_netlist} and {args.partition_netlist}")
        log(f"{name}: chain list in {os.path.join(work, 'chains.txt')}")
        for failure in failures:
            log("trace: FAIL " + failure)
        if failures:
            log(f"{name}: FAIL, {len(failures)} trace problems")
            return 1
        if args.step == "trace":
            log(f"scan-trace: PASS, {len(chains)} chains")
            return 0

        lines = run_simulation(design, chains, work, args.step, args, log)
        if args.step == "shift":
            failures = judge_shift(chains, lines)
            if args.expect_failure:
                failed = sorted(int(re.match(r"chain (\d+)", item).group(1)) for item in failures)
                expected = [0, TOP_CHAINS + 5]
                ok = failed == expected
                log(f"{name}: {'PASS' if ok else 'FAIL'}, chains {failed} failed where {expected} were broken "
                    f"({time.time() - started:.0f} s)")
                return 0 if ok else 1
            for failure in failures:
                log("shift: FAIL " + failure)
            verdict = "PASS" if not failures else "FAIL"
            log(f"{name}: {verdict}, {len(chains)} chains, {len(failures)} failed ({time.time() - started:.0f} s)")
            return 0 if not failures else 1

        cells, outputs = judge_capture(lines)
        caught = cells > 0 or outputs > 0
        if args.expect_failure:
            log(f"{name}: {'PASS' if caught else 'FAIL'}, the broken run shows {cells} unknown flops and latches "
                f"and {outputs} unknown outputs ({time.time() - started:.0f} s)")
            return 0 if caught else 1
        log(f"{name}: {'FAIL' if caught else 'PASS'}, {cells} unknown flops and latches, {outputs} unknown outputs "
            f"({time.time() - started:.0f} s)")
        return 1 if caught else 0
    except TraceError as error:
        log(f"{name}: FAIL, {error}")
        return 2
    finally:
        log_file.close()


if __name__ == "__main__":
    sys.exit(main())
