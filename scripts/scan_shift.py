#!/usr/bin/env python3
"""Scan chain trace and shift simulation of a placed or final netlist."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIB_FLAVORS = ("LVT", "RVT", "SLVT")

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SYNC_STAGE = re.compile(r"(^|[/.])u_stage([12])$")
SCAN_IN_PORT = "scan_in"
SCAN_OUT_PORT = "scan_out"
SHIFT_PERIOD_NS = 10


class NetlistError(Exception):
    pass


# Netlist reader
#
# Reads the structural Verilog that OpenROAD and Yosys write: port and wire
# declarations, assigns of single bits and instances with named connections.

TOKEN = re.compile(
    r"(\s+|//[^\n]*|/\*.*?\*/)"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|(.)",
    re.S,
)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            continue
        if match.group(2) is not None:
            name = match.group(2)[1:]
            if not SIMPLE_NAME.match(name):
                name = "\\" + name
            tokens.append(("id", name, match.start(), match.end()))
        elif match.group(3) is not None:
            tokens.append(("id", match.group(3), match.start(), match.end()))
        elif match.group(4) is not None:
            tokens.append(("const", match.group(4), match.start(), match.end()))
        elif match.group(5) is not None:
            tokens.append(("num", match.group(5), match.start(), match.end()))
        else:
            tokens.append(("op", match.group(6), match.start(), match.end()))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return ["%" + bit.lower() for bit in bits]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.connections = {}
        self.spans = {}


class Parser:
    def __init__(self, text, path):
        self.tokens = tokenize(text)
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "", 0, 0)

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise NetlistError("%s: expected '%s', found '%s' at offset %d" % (self.path, expected, token[1], token[2]))
        self.position += 1
        return token

    def modules(self):
        found = []
        while self.peek()[0] != "eof":
            token = self.take()
            if token[1] == "module":
                found.append(self.module())
        return found

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take()[1], self.path)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] in ("input", "output", "inout", "wire", "logic", "reg"):
                    continue
                if token[0] == "id":
                    module.ports.append(token[1])
            self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token[0] == "eof":
                raise NetlistError("%s: module %s has no endmodule" % (self.path, module.name))
            word = token[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.take()
                width = self.range()
                while True:
                    name = self.take()[1]
                    if width is not None:
                        module.ranges[name] = width
                    if word in ("input", "output", "inout"):
                        module.direction[name] = word
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("%s: assign of %d bits to %d in %s" % (self.path, len(right), len(left), module.name))
                module.assigns.extend(zip(left, right))
            elif token[0] == "id":
                self.instance(module)
            else:
                raise NetlistError("%s: unexpected '%s' in %s at offset %d" % (self.path, word, module.name, token[2]))

    def instance(self, module):
        cell_token = self.take()
        if self.peek()[1] == "#":
            depth = 0
            self.take("#")
            while True:
                token = self.take()
                if token[1] == "(":
                    depth += 1
                elif token[1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
        name_token = self.take()
        instance = Instance(cell_token[1], name_token[1].lstrip("\\"))
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            start = self.peek()[2]
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression(module)
            end = self.peek()[2]
            self.take(")")
            instance.connections[pin] = bits
            instance.spans[pin] = (start, end)
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if token[0] == "const":
            self.take()
            return constant_bits(token[1])
        if token[0] == "num":
            self.take()
            return ["%" + bit for bit in format(int(token[1]), "032b")]
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, msb)]
        return module.bits(name)


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    return {module.name: module for module in Parser(text, path).modules()}


# Connectivity of one module

class Graph:
    def __init__(self, module, library, modules):
        self.module = module
        parent = {}

        def find(bit):
            root = bit
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(bit, bit) != root:
                parent[bit], bit = root, parent[bit]
            return root

        for left, right in module.assigns:
            left_root, right_root = find(left), find(right)
            if left_root != right_root:
                # constants stay roots, so a tied net is recognised by its name
                if left_root.startswith("%"):
                    parent[right_root] = left_root
                else:
                    parent[left_root] = right_root
        self.net = find

        self.loads = {}
        self.port_of = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.port_of.setdefault(find(bit), []).append((bit, module.direction.get(port)))

        for index, instance in enumerate(module.instances):
            if instance.cell in modules:
                master = modules[instance.cell]
                directions = {}
                for port in master.ports:
                    for bit_index, bit in enumerate(master.bits(port)):
                        directions[(port, bit_index)] = (bit, master.direction.get(port))
            elif instance.cell in library:
                directions = None
            else:
                raise NetlistError("no model for cell %s (instance %s in %s)" % (instance.cell, instance.name, module.name))
            for pin, bits in instance.connections.items():
                for bit_index, bit in enumerate(bits):
                    if directions is None:
                        pin_bit = pin
                        direction = library[instance.cell].get(pin)
                    else:
                        pin_bit, direction = directions.get((pin, bit_index), (None, None))
                    if direction is None:
                        raise NetlistError("pin %s of %s (%s) is not on its model" % (pin, instance.name, instance.cell))
                    if direction == "input":
                        self.loads.setdefault(find(bit), []).append((index, pin_bit))

    def output_net(self, instance, pin):
        bits = instance.connections.get(pin) or []
        return self.net(bits[0]) if bits else None


def library_pins(path):
    """Pin directions of the cell models, which are behavioural, so only their headers are read."""
    pins = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
        directions = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]*);", match.group(3)):
            for name in declaration.group(3).split(","):
                directions[name.strip()] = declaration.group(1)
        pins[match.group(1)] = directions
    return pins


# Chain trace
#
# From a scan input, every step follows buffers and inverters to the scan
# data pins that the net reaches. Exactly one must be reached: the SI pin of
# the next flop, the scan input of a partition or a scan output port.

class Design:
    def __init__(self, top, modules, library):
        self.top = top
        self.modules = modules
        self.library = library
        self.graphs = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.library, self.modules)
        return self.graphs[name]

    def is_scan_flop(self, cell):
        pins = self.library.get(cell, {})
        return "SI" in pins and ("QN" in pins or "Q" in pins)

    def scan_flops(self, name, prefix=""):
        flops = []
        module = self.modules[name]
        for instance in module.instances:
            if instance.cell in self.modules:
                flops.extend(self.scan_flops(instance.cell, prefix + instance.name + "/"))
            elif self.is_scan_flop(instance.cell):
                flops.append(prefix + instance.name)
        return flops

    def plain_flops(self, name, prefix=""):
        flops = []
        for instance in self.modules[name].instances:
            if instance.cell in self.modules:
                flops.extend(self.plain_flops(instance.cell, prefix + instance.name + "/"))
            elif instance.cell.startswith(("DFF", "DHL", "DLL")) and not self.is_scan_flop(instance.cell):
                flops.append(prefix + instance.name)
        return flops

    def reach(self, graph, net):
        """Scan endpoints reached from a net through buffers and inverters."""
        found = []
        seen = set()
        pending = [(net, 0)]
        module = graph.module
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for bit, direction in graph.port_of.get(current, []):
                if direction == "output" and bit.startswith(SCAN_OUT_PORT + "["):
                    found.append(("port", bit, inversions))
            for index, pin in graph.loads.get(current, []):
                instance = module.instances[index]
                if instance.cell in self.modules:
                    if pin.startswith(SCAN_IN_PORT + "["):
                        found.append(("enter", (index, pin), inversions))
                    continue
                if pin == "SI" and self.is_scan_flop(instance.cell):
                    found.append(("flop", index, inversions))
                elif pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                    output = graph.output_net(instance, "Y")
                    if output is not None:
                        pending.append((output, inversions + (1 if INVERTER.match(instance.cell) else 0)))
        return found

    def trace(self, port_bit):
        """Follow one chain from a top-level scan input bit."""
        graph = self.graph(self.top)
        net = graph.net(port_bit)
        stack = []
        prefix = ""
        flops = []
        inversions = 0
        visited = set()
        while True:
            found = self.reach(graph, net)
            if len(found) != 1:
                where = flops[-1] if flops else port_bit
                if not found:
                    return flops, inversions, None, "broken after %s: its output reaches no scan input" % where
                names = []
                for kind, item, _ in found[:3]:
                    if kind == "flop":
                        names.append(prefix + graph.module.instances[item].name)
                    elif kind == "enter":
                        names.append(prefix + graph.module.instances[item[0]].name + "/" + item[1])
                    else:
                        names.append(prefix + item)
                return flops, inversions, None, "forks after %s into %d scan inputs (%s)" % (where, len(found), ", ".join(names))
            kind, item, path_inversions = found[0]
            inversions += path_inversions

            if kind == "flop":
                instance = graph.module.instances[item]
                name = prefix + instance.name
                if name in visited:
                    return flops, inversions, None, "loops back to %s" % name
                visited.add(name)
                flops.append(name)
                pins = self.library[instance.cell]
                pin = "QN" if "QN" in pins else "Q"
                inversions += 1 if pin == "QN" else 0
                net = graph.output_net(instance, pin)
                if net is None:
                    return flops, inversions, None, "broken at %s: %s is open" % (name, pin)
            elif kind == "enter":
                index, pin_bit = item
                instance = graph.module.instances[index]
                stack.append((graph, instance, prefix))
                prefix = prefix + instance.name + "/"
                graph = self.graph(instance.cell)
                net = graph.net(pin_bit)
            else:
                if not stack:
                    return flops, inversions, item, None
                parent, instance, prefix = stack.pop()
                master = self.modules[instance.cell]
                index = None
                for port in master.ports:
                    bits = master.bits(port)
                    if item in bits:
                        index = bits.index(item)
                        connected = instance.connections.get(port, [])
                        break
                if index is None or index >= len(connected):
                    return flops, inversions, None, "%s of %s is not connected" % (item, prefix + instance.name)
                graph = parent
                net = graph.net(connected[index])


# Cell models

ICG_MODEL = """
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""

SRAM_STUB = """
module {name} (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;
  assign rd_out = 64'b0;
endmodule
"""


def write_cell_models(work, cells_used, log):
    libraries = []
    for group in LIB_GROUPS:
        for flavor in LIB_FLAVORS:
            matches = sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_%s_%s_TT_nldm_2*.lib*" % (group, flavor))))
            if not matches:
                raise NetlistError("no Liberty file for %s %s under %s" % (group, flavor, LIB_DIR))
            libraries.append(matches[-1])
    cells = os.path.join(work, "cells.v")
    script = " ".join("read_liberty -ignore_miss_func %s;" % path for path in libraries)
    run(["yosys", "-q", "-p", script + " write_verilog -noattr " + cells], log, "yosys read_liberty")
    library = library_pins(cells)

    # Clock gates, SRAMs and physical cells that read_liberty leaves out
    extra = []
    for cell, pins in sorted(cells_used.items()):
        if cell in library:
            continue
        if cell.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=cell))
        elif cell.startswith("fakeram"):
            extra.append(SRAM_STUB.format(name=cell))
        elif not pins:
            extra.append("\nmodule %s;\nendmodule\n" % cell)
    extras = os.path.join(work, "cells_extra.v")
    with open(extras, "w") as handle:
        handle.write("".join(extra))
    library.update(library_pins(extras))
    return [cells, extras], library


def run(command, log, what, timeout=None, cwd=None):
    with open(log, "a") as handle:
        handle.write("$ %s\n" % " ".join(command))
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except FileNotFoundError:
            raise NetlistError("%s: %s is not installed" % (what, command[0]))
        except subprocess.TimeoutExpired:
            raise NetlistError("%s timed out after %d s" % (what, timeout))
    if result.returncode != 0:
        raise NetlistError("%s failed (exit %d), see %s" % (what, result.returncode, log))


# Netlists from odb

def netlist_from_odb(odb, work, log):
    name = os.path.splitext(os.path.basename(odb))[0]
    level = os.path.basename(os.path.dirname(os.path.dirname(odb))) or "design"
    verilog = os.path.join(work, "%s_%s.v" % (level, name))
    script = os.path.join(work, "write_%s_%s.tcl" % (level, name))
    with open(script, "w") as handle:
        handle.write("read_db %s\nwrite_verilog %s\n" % (odb, verilog))
    run(["openroad", "-no_init", "-exit", script], log, "write_verilog of " + odb, timeout=600)
    return verilog


# Bad input: one link of one chain cut or swapped

def damage(design, chains, mode, work):
    first = chains[0]
    flops = first["flops"]
    if len(flops) < 4:
        raise NetlistError("chain %d is too short to damage" % first["index"])
    target = flops[len(flops) // 2]
    owner, local = locate(design, target)
    module = design.modules[owner]
    instance = next(i for i in module.instances if i.name == local)

    with open(module.path) as handle:
        text = handle.read()
    edits = []
    if mode == "cut":
        edits.append((instance.spans["SI"], "1'b0"))
        note = "SI of %s (chain %d, flop %d of %d) tied low" % (target, first["index"], len(flops) // 2 + 1, len(flops))
    else:
        second = next((c for c in chains[1:] if c["flops"]), None)
        if second is None:
            raise NetlistError("a swap needs two chains")
        other_name = second["flops"][len(second["flops"]) // 2]
        other_owner, other_local = locate(design, other_name)
        if other_owner != owner:
            raise NetlistError("the two flops to swap lie in different modules")
        other = next(i for i in module.instances if i.name == other_local)
        span_a, span_b = instance.spans["SI"], other.spans["SI"]
        edits.append((span_a, text[span_b[0]:span_b[1]]))
        edits.append((span_b, text[span_a[0]:span_a[1]]))
        note = "SI of %s (chain %d) and %s (chain %d) swapped" % (target, first["index"], other_name, second["index"])
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    damaged = os.path.join(work, "damaged_" + os.path.basename(module.path))
    with open(damaged, "w") as handle:
        handle.write(text)
    return module.path, damaged, note


def locate(design, name):
    """Module and local name of a flop given by its hierarchical name."""
    module = design.top
    parts = name.split("/")
    position = 0
    while True:
        children = {i.name: i for i in design.modules[module].instances if i.cell in design.modules}
        matched = None
        for end in range(position + 1, len(parts)):
            candidate = "/".join(parts[position:end])
            if candidate in children:
                matched = (candidate, end)
                break
        if matched is None:
            return module, "/".join(parts[position:])
        module = children[matched[0]].cell
        position = matched[1]


# Shift simulation

TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
{declarations}
  {top} dut (
{connections}
  );

  logic [63:0] pattern = 64'h9e3779b97f4a7c15;
  integer cycle;
  integer trace;

  initial begin
    trace = $fopen("{trace}", "w");
{settings}
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 7);
      pattern = pattern ^ (pattern << 17);
      {scan_in} = pattern[{width}-1:0];
      #1;
      $fwrite(trace, "%0d %h %h\\n", cycle, {scan_in}, {scan_out});
      #{rise};
{rise_clocks}
      #{fall};
{fall_clocks}
    end
    $fclose(trace);
    $finish;
  end
endmodule
"""


def write_testbench(design, cycles, path, trace):
    module = design.modules[design.top]
    declarations = []
    connections = []
    settings = []
    clocks = []
    for port in module.ports:
        direction = module.direction.get(port)
        width = module.ranges.get(port)
        vector = " [%d:%d]" % width if width else ""
        if direction == "input":
            declarations.append("  logic%s %s;" % (vector, port))
            if port.endswith("clk"):
                clocks.append(port)
                settings.append("    %s = 1'b0;" % port)
            elif port in ("scan_en", "test_mode") or "rst" in port:
                settings.append("    %s = '1;" % port)
            elif port != SCAN_IN_PORT:
                settings.append("    %s = '0;" % port)
        else:
            declarations.append("  wire%s %s;" % (vector, port))
        connections.append("    .%s(%s)" % (port, port))
    width = len(module.bits(SCAN_IN_PORT))
    half = SHIFT_PERIOD_NS // 2
    text = TESTBENCH.format(
        declarations="\n".join(declarations),
        top=design.top,
        connections=",\n".join(connections),
        trace=trace,
        settings="\n".join(settings),
        cycles=cycles,
        scan_in=SCAN_IN_PORT,
        scan_out=SCAN_OUT_PORT,
        width=width,
        rise=half - 1,
        fall=half,
        rise_clocks="\n".join("      %s = 1'b1;" % clock for clock in clocks),
        fall_clocks="\n".join("      %s = 1'b0;" % clock for clock in clocks),
    )
    with open(path, "w") as handle:
        handle.write(text)
    return clocks


def simulate(files, testbench, work, threads, log):
    build = os.path.join(work, "verilator")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
               "-Wno-COMBDLY", "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-CFLAGS", "-O1", "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-Mdir", build] + files + [testbench]
    started = time.time()
    run(command, log, "verilator build", timeout=3600)
    built = time.time() - started
    started = time.time()
    run([os.path.join(build, "Vscan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+11"],
        log, "shift simulation", timeout=3600, cwd=work)
    return built, time.time() - started


def read_trace(path, width):
    inputs = [[] for _ in range(width)]
    outputs = [[] for _ in range(width)]
    with open(path) as handle:
        for line in handle:
            _, applied, seen = line.split()
            applied = int(applied, 16)
            for k in range(width):
                inputs[k].append((applied >> k) & 1)
                outputs[k].append(None if any(c in seen.lower() for c in "xz") else (int(seen, 16) >> k) & 1)
    return inputs, outputs


def shift_delay(inputs, outputs, delay, invert):
    for cycle in range(delay, len(outputs)):
        if outputs[cycle] is None or outputs[cycle] != inputs[cycle - delay] ^ invert:
            return False
    return True


def measured_delay(inputs, outputs, compare):
    for delay in range(0, len(outputs) - compare):
        for invert in (0, 1):
            if shift_delay(inputs, outputs, delay, invert):
                return delay, invert
    return None


def read_stitch_report(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                continue
            if line.startswith("  "):
                if current is not None:
                    chains[current].append(line.split()[0].replace("\\", ""))
            elif line.strip():
                current = int(line.split()[0])
                chains[current] = []
    return chains


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist (.v) or database (.odb); repeat for the partitions")
    parser.add_argument("--out", required=True, help="work and report folder")
    parser.add_argument("--damage", choices=("cut", "swap"), help="simulate a copy with one chain link damaged")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--compare", type=int, default=256, help="cycles compared after the longest chain fills")
    parser.add_argument("--stitch-report", help="scan_chains.txt of the stitch step, to compare the order of the level's own chains")
    parser.add_argument("--trace-only", action="store_true")
    options = parser.parse_args()

    work = os.path.abspath(options.out)
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "scan_shift.log")
    open(log, "w").close()
    report_path = os.path.join(work, "report.txt")
    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    try:
        # Netlists
        netlists = []
        for path in options.netlist:
            if not os.path.exists(path):
                raise NetlistError("missing input %s" % path)
            if path.endswith(".odb"):
                netlists.append(netlist_from_odb(os.path.abspath(path), work, log))
            else:
                netlists.append(os.path.abspath(path))

        modules = {}
        for path in netlists:
            modules.update(read_modules(path))
        if options.top not in modules:
            raise NetlistError("module %s is in none of the netlists" % options.top)
        cells_used = {}
        for module in modules.values():
            for instance in module.instances:
                if instance.cell not in modules:
                    cells_used.setdefault(instance.cell, set()).update(instance.connections)
        models, library = write_cell_models(work, cells_used, log)
        design = Design(options.top, modules, library)

        # Bad input made from the good netlist
        if options.damage:
            chains = trace_all(design)
            original, damaged, note = damage(design, chains, options.damage, work)
            say("DAMAGE %s: %s" % (options.damage, note))
            netlists = [damaged if path == original else path for path in netlists]
            modules = {}
            for path in netlists:
                modules.update(read_modules(path))
            design = Design(options.top, modules, library)

        for path in netlists:
            say("NETLIST %s" % path)

        # Trace
        chains = trace_all(design)
        all_flops = design.scan_flops(options.top)
        on_chain = {}
        for chain in chains:
            for flop in chain["flops"]:
                on_chain[flop] = on_chain.get(flop, 0) + 1
        missing = [flop for flop in all_flops if flop not in on_chain]
        repeated = [flop for flop, count in on_chain.items() if count > 1]
        plain = design.plain_flops(options.top)
        unscanned = [flop for flop in plain if not SYNC_STAGE.search(flop)]
        say("SCAN FLOPS %d, on chains %d, on no chain %d, on two chains %d; flops without scan %d"
            % (len(all_flops), len(on_chain), len(missing), len(repeated), len(plain)))
        for flop in missing[:5]:
            say("  on no chain: %s" % flop)
        for flop in unscanned[:5]:
            say("  not a scan flop: %s" % flop)

        stitched = None
        if options.stitch_report:
            if not os.path.exists(options.stitch_report):
                raise NetlistError("missing stitch report %s" % options.stitch_report)
            stitched = read_stitch_report(options.stitch_report)
            say("STITCH REPORT %s: chains %s" % (options.stitch_report, " ".join(str(k) for k in sorted(stitched))))

        # Shift
        longest = max((len(c["flops"]) for c in chains), default=0)
        cycles = longest + options.compare + 8
        simulated = False
        if not options.trace_only:
            testbench = os.path.join(work, "scan_shift_tb.sv")
            trace_file = os.path.join(work, "shift_trace.txt")
            clocks = write_testbench(design, cycles, testbench, trace_file)
            built, ran = simulate(netlists + models, testbench, work, options.threads, log)
            say("SHIFT %d cycles of %d ns on %s, scan_en and test_mode high: build %.0f s, run %.0f s"
                % (cycles, SHIFT_PERIOD_NS, " and ".join(clocks), built, ran))
            inputs, outputs = read_trace(trace_file, len(chains))
            if len(inputs[0]) != cycles:
                raise NetlistError("shift trace has %d of %d cycles" % (len(inputs[0]), cycles))
            simulated = True

        # Per-chain results
        say()
        say("%-5s %-12s %-13s %7s %10s  %-6s %-6s  %s" % ("chain", "from", "to", "length", "inversion", "trace", "shift", "note"))
        failures = 0
        for chain in chains:
            notes = []
            trace_ok = chain["error"] is None and chain["end"] == chain["expected_end"]
            if chain["error"]:
                notes.append(chain["error"])
            elif chain["end"] != chain["expected_end"]:
                notes.append("ends at %s" % chain["end"])
            for position, flop in enumerate(chain["flops"]):
                stage = SYNC_STAGE.search(flop)
                if stage and stage.group(2) == "1" and position == len(chain["flops"]) - 1:
                    notes.append("ends on the synchronizer's first stage %s" % flop)
                    trace_ok = False
                elif stage:
                    notes.append("passes through the synchronizer stage %s" % flop)
                    trace_ok = False
            if stitched is not None and chain["index"] in stitched:
                expected = stitched[chain["index"]]
                if chain["flops"] != expected:
                    position = next((i for i, (a, b) in enumerate(zip(chain["flops"], expected)) if a != b),
                                    min(len(chain["flops"]), len(expected)))
                    notes.append("differs from the stitch report at flop %d" % (position + 1))
                    trace_ok = False
            length = len(chain["flops"])
            invert = chain["inversions"] % 2
            shift = "-"
            if simulated:
                k = chain["index"]
                if trace_ok and shift_delay(inputs[k], outputs[k], length, invert):
                    shift = "PASS"
                else:
                    shift = "FAIL"
                    found = measured_delay(inputs[k], outputs[k], options.compare)
                    if found is None:
                        notes.append("%s[%d] follows %s[%d] at no fixed delay" % (SCAN_OUT_PORT, k, SCAN_IN_PORT, k))
                    else:
                        notes.append("%s[%d] follows %s[%d] after %d cycles%s" % (SCAN_OUT_PORT, k, SCAN_IN_PORT, k,
                                                                                  found[0], ", inverted" if found[1] else ""))
            passed = trace_ok and (shift == "PASS" or not simulated)
            failures += 0 if passed else 1
            say("%-5d %-12s %-13s %7d %10s  %-6s %-6s  %s" % (
                chain["index"], chain["start"], chain["end"] or "-", length,
                "%d%s" % (chain["inversions"], " odd" if invert else " even"),
                "PASS" if trace_ok else "FAIL", shift, "; ".join(notes)))
        say()
        if missing or repeated or unscanned:
            failures += 1
        verdict = "PASS" if failures == 0 else "FAIL"
        if options.trace_only:
            verdict += " (trace only, no shift simulation)"
        say("SCAN SHIFT %s: %s, %d chains, %d scan flops" % (options.top, verdict, len(chains), len(all_flops)))
        status = 0 if failures == 0 else 1
    except NetlistError as error:
        say("SCAN SHIFT %s: FAIL, %s" % (options.top, error))
        status = 1

    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return status


def trace_all(design):
    module = design.modules[design.top]
    if SCAN_IN_PORT not in module.ports or SCAN_OUT_PORT not in module.ports:
        raise NetlistError("%s has no %s or %s port" % (design.top, SCAN_IN_PORT, SCAN_OUT_PORT))
    chains = []
    for bit in module.bits(SCAN_IN_PORT):
        index = int(re.search(r"\[(\d+)\]$", bit).group(1)) if "[" in bit else 0
        flops, inversions, end, error = design.trace(bit)
        chains.append({
            "index": index,
            "start": bit,
            "expected_end": "%s[%d]" % (SCAN_OUT_PORT, index),
            "flops": flops,
            "inversions": inversions,
            "end": end,
            "error": error,
        })
    return sorted(chains, key=lambda chain: chain["index"])


if __name__ == "__main__":
    sys.exit(main())
