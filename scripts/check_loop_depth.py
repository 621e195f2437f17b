#!/usr/bin/env python3
# ==========================================================================
# check_loop_depth.py : registers on the array's link paths in a netlist
# ==========================================================================

import argparse
import bisect
import glob
import gzip
import os
import re
import sys
from collections import defaultdict, deque

EXPECTED_DEPTH = 4
CELLS_PER_TILE = 9
TILES = 16

# Stage 4 registers whose value goes to each neighbour
LINK_FIELDS = {"east": ("q", "h", "e"), "west": ("r", "h", "f")}

# Chain ports of pst_tile, by edge and direction
LINK_INPUTS = {"west": ("west_q_in", "west_h_in", "west_e_in"), "east": ("east_r_in", "east_h_in", "east_f_in")}
LINK_OUTPUTS = {"west": ("west_r_out", "west_h_out", "west_f_out"), "east": ("east_q_out", "east_h_out", "east_e_out")}

# Scan pins are no part of the functional link, and lockup latches sit on
# them alone.
IGNORED_PINS = {"SI", "SE"}

REGISTER_NAME = re.compile(r"^g_cell\[(\d+)\]\.u_cell\.stage([1-4])_([a-z_]+?)(\[\d+\])?(\$.*)?$")


class CheckError(Exception):
    pass


# ==========================================================================
# Liberty
# ==========================================================================

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\{)|(\})|(\w+)[ \t]*:[ \t]*"?([^;"\n{}]*)"?')
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def parse_cell(text):
    pins = {}
    sequential = False
    depth = 0
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, group_name, open_brace, close_brace, attribute, value = match.groups()
        value = value.strip() if value else value
        if group is not None:
            depth += 1
            if depth == 2 and group in ("pin", "bus"):
                pin = group_name.strip().strip('"')
                pins[pin] = {"direction": None, "clock": False}
            elif depth == 2 and group in ("ff", "ff_bank", "latch", "latch_bank", "statetable", "memory"):
                sequential = True
        elif open_brace:
            depth += 1
        elif close_brace:
            depth -= 1
            if depth == 1:
                pin = None
            if depth == 0:
                break
        elif attribute == "clock_gating_integrated_cell" and depth == 1:
            sequential = True
        elif pin is not None and depth == 2 and attribute == "direction":
            pins[pin]["direction"] = value
        elif pin is not None and depth == 2 and attribute == "clock" and value == "true":
            pins[pin]["clock"] = True
    return pins, sequential


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        if not starts:
            raise CheckError("no cell in Liberty file %s" % path)
        seq_file = "SEQ" in path.rsplit("/", 1)[-1]
        for index, (start, name) in enumerate(starts):
            if name in cells or (name not in wanted and not seq_file):
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            pins, sequential = parse_cell(text[start:end])
            for pin, facts in list(pins.items()):
                if facts["direction"] == "internal":
                    del pins[pin]
                elif facts["direction"] not in ("input", "output", "inout"):
                    raise CheckError("pin %s of %s has no direction in %s" % (pin, name, path))
            cells[name] = {"pins": pins, "sequential": sequential or seq_file}
    return cells


# ==========================================================================
# Structural Verilog
# ==========================================================================

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Tokens:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.newlines = [index for index, char in enumerate(self.text) if char == "\n"]
        self.items = []
        for match in VERILOG_TOKEN.finditer(self.text):
            escaped, word, constant, number, symbol = match.groups()
            if escaped is not None:
                self.items.append(("id", escaped, match.start()))
            elif word is not None:
                self.items.append(("id", word, match.start()))
            elif constant is not None:
                self.items.append(("const", constant, match.start()))
            elif number is not None:
                self.items.append(("num", number, match.start()))
            elif symbol is not None:
                self.items.append(("sym", symbol, match.start()))
        self.position = 0

    def line(self, offset):
        return bisect.bisect_left(self.newlines, offset) + 1

    def fail(self, message):
        offset = self.items[min(self.position, len(self.items) - 1)][2] if self.items else 0
        raise CheckError("unparsed netlist line %s:%d: %s" % (self.path, self.line(offset), message))

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", None, len(self.text))

    def take(self, kind=None, value=None):
        item = self.peek()
        if (kind and item[0] != kind) or (value and item[1] != value):
            self.fail("expected %s, found '%s'" % (value or kind, item[1]))
        self.position += 1
        return item[1]

    def accept(self, value):
        if self.peek()[0] == "sym" and self.peek()[1] == value:
            self.position += 1
            return True
        return False


def parse_range(tokens):
    if not tokens.accept("["):
        return None
    msb = int(tokens.take("num"))
    tokens.take("sym", ":")
    lsb = int(tokens.take("num"))
    tokens.take("sym", "]")
    return msb, lsb


def span(bounds):
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def parse_expression(tokens, module):
    if tokens.accept("{"):
        bits = []
        while True:
            bits.extend(parse_expression(tokens, module))
            if tokens.accept("}"):
                return bits
            tokens.take("sym", ",")
    kind, value, _ = tokens.peek()
    if kind == "const":
        tokens.take()
        width = int(value.split("'")[0])
        return [None] * width
    name = tokens.take("id")
    if tokens.accept("["):
        first = int(tokens.take("num"))
        if tokens.accept(":"):
            last = int(tokens.take("num"))
            tokens.take("sym", "]")
            return ["%s[%d]" % (name, index) for index in span((first, last))]
        tokens.take("sym", "]")
        return ["%s[%d]" % (name, first)]
    if name in module.ranges:
        return ["%s[%d]" % (name, index) for index in span(module.ranges[name])]
    return [name]


def parse_netlist(path):
    tokens = Tokens(path)
    modules = {}
    while tokens.peek()[0] != "end":
        tokens.take("id", "module")
        module = Module(tokens.take("id"))
        tokens.take("sym", "(")
        while not tokens.accept(")"):
            module.ports.append(tokens.take("id"))
            tokens.accept(",")
        tokens.take("sym", ";")

        while True:
            kind, word, _ = tokens.peek()
            if kind != "id":
                tokens.fail("statement expected")
            if word == "endmodule":
                tokens.take()
                break
            if word in ("input", "output", "inout", "wire"):
                tokens.take()
                bounds = parse_range(tokens)
                while True:
                    name = tokens.take("id")
                    if bounds:
                        module.ranges[name] = bounds
                    if word != "wire":
                        module.directions[name] = word
                    if tokens.accept(";"):
                        break
                    tokens.take("sym", ",")
            elif word == "assign":
                tokens.take()
                left = parse_expression(tokens, module)
                tokens.take("sym", "=")
                right = parse_expression(tokens, module)
                tokens.take("sym", ";")
                if len(left) != len(right):
                    tokens.fail("assign of unequal widths")
                module.assigns.extend(zip(left, right))
            else:
                cell = tokens.take("id")
                name = tokens.take("id")
                tokens.take("sym", "(")
                connections = {}
                while not tokens.accept(")"):
                    tokens.take("sym", ".")
                    pin = tokens.take("id")
                    tokens.take("sym", "(")
                    connections[pin] = [] if tokens.accept(")") else parse_expression(tokens, module)
                    if connections[pin]:
                        tokens.take("sym", ")")
                    tokens.accept(",")
                tokens.take("sym", ";")
                module.instances.append((name, cell, connections))

        missing = [port for port in module.ports if port not in module.directions]
        if missing:
            raise CheckError("ports without direction in %s: %s" % (module.name, " ".join(missing[:5])))
        modules[module.name] = module
    if not modules:
        raise CheckError("no module in %s" % path)
    return modules


def port_bits(module, port):
    if port in module.ranges:
        return ["%s[%d]" % (port, index) for index in span(module.ranges[port])]
    return [port]


# ==========================================================================
# Flat graph
# ==========================================================================

class Graph:
    def __init__(self):
        self.parent = []
        self.names = []
        self.instances = []
        self.register = []
        self.data_inputs = []
        self.outputs = []
        self.output_nets = set()
        self.stop_nets = set()

    def net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def add(self, name, sequential, inputs, outputs):
        self.instances.append(name)
        self.register.append(sequential)
        self.data_inputs.append(inputs)
        self.outputs.append(outputs)

    def finish(self):
        self.sinks = defaultdict(list)
        for index, inputs in enumerate(self.data_inputs):
            self.data_inputs[index] = [self.find(net) for net in inputs]
            for net in self.data_inputs[index]:
                self.sinks[net].append(index)
        self.outputs = [[self.find(net) for net in outputs] for outputs in self.outputs]
        self.output_nets = {self.find(net) for net in self.output_nets}
        self.stop_nets = {self.find(net) for net in self.stop_nets}
        self.fanout = {}

    def registers_after(self, nets):
        # Registers reached from nets through logic alone, and whether a
        # design output is reached.
        found = set()
        reaches_output = False
        seen = set(nets)
        queue = deque(nets)
        while queue:
            net = queue.popleft()
            if net in self.output_nets:
                reaches_output = True
            if net in self.stop_nets:
                continue
            for sink in self.sinks.get(net, ()):
                if self.register[sink]:
                    found.add(sink)
                    continue
                for output in self.outputs[sink]:
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        return found, reaches_output

    def successors(self, register):
        if register not in self.fanout:
            self.fanout[register] = self.registers_after(self.outputs[register])
        return self.fanout[register]


def add_module(graph, module, prefix, cells, modules, port_nets):
    nets = {}

    def net_of(name):
        if name is None:
            return graph.net("constant")
        if name not in nets:
            nets[name] = port_nets[name] if name in port_nets else graph.net(prefix + name)
        return nets[name]

    for left, right in module.assigns:
        graph.join(net_of(left), net_of(right))

    for name, cell, connections in module.instances:
        if cell in modules:
            child = modules[cell]
            child_ports = {}
            for pin, bits in connections.items():
                if pin not in child.directions:
                    raise CheckError("%s has no port %s (instance %s)" % (cell, pin, name))
                inner = port_bits(child, pin)
                if bits and len(bits) != len(inner):
                    raise CheckError("port %s of %s is %d bits, connected with %d" % (pin, name, len(inner), len(bits)))
                for inner_bit, outer_bit in zip(inner, bits):
                    child_ports[inner_bit] = net_of(outer_bit)
            add_module(graph, child, prefix + name + "/", cells, modules, child_ports)
            continue

        if cell not in cells:
            if connections:
                raise CheckError("instance %s%s of %s: no Liberty view defines the cell" % (prefix, name, cell))
            continue
        pins = cells[cell]["pins"]
        sequential = cells[cell]["sequential"]
        inputs, outputs = [], []
        for pin, bits in connections.items():
            if pin not in pins:
                raise CheckError("instance %s%s: %s has no pin %s" % (prefix, name, cell, pin))
            facts = pins[pin]
            wired = [net_of(bit) for bit in bits]
            if facts["direction"] == "output":
                outputs.extend(wired)
            elif facts["direction"] == "inout":
                raise CheckError("instance %s%s: inout pin %s" % (prefix, name, pin))
            elif not (sequential and (facts["clock"] or pin in IGNORED_PINS)):
                inputs.extend(wired)
        graph.add(prefix + name, sequential, inputs, outputs)
    return nets


# ==========================================================================
# Register groups
# ==========================================================================

class Cell:
    def __init__(self, prefix, index):
        self.name = "%sg_cell[%d].u_cell." % (prefix, index)
        self.stages = defaultdict(lambda: defaultdict(list))

    def link(self, direction):
        return [register for field in LINK_FIELDS[direction] for register in self.stages[4][field]]

    def outputs(self):
        return {register for registers in self.stages[4].values() for register in registers}


def array_cells(graph, prefix):
    cells = defaultdict(lambda: None)
    for index, name in enumerate(graph.instances):
        if not graph.register[index] or not name.startswith(prefix) or "/" in name[len(prefix):]:
            continue
        match = REGISTER_NAME.match(name[len(prefix):])
        if match:
            number = int(match.group(1))
            if cells[number] is None:
                cells[number] = Cell(prefix, number)
            cells[number].stages[int(match.group(2))][match.group(3)].append(index)
    found = sorted(number for number in cells if cells[number] is not None)
    if found != list(range(CELLS_PER_TILE)):
        raise CheckError("%sstage registers found in cells %s, not in cells 0 to %d"
                         % (prefix, found, CELLS_PER_TILE - 1))
    for number in found:
        missing = [stage for stage in (1, 2, 3, 4) if not cells[number].stages[stage]]
        if missing:
            raise CheckError("%s has no stage %s registers" % (cells[number].name, missing))
    return [cells[number] for number in found]


# ==========================================================================
# Path depth
# ==========================================================================

# Fewest and most registers from the start registers to a target, the target
# counted. Every other stage 4 register ends a path unreached.
def depth_to(graph, start, targets):
    blocked = graph.stage4 - targets

    # Registers between the start and a target
    reachable = set()
    queue = deque(register for register in start if register not in graph.stage4)
    reachable.update(queue)
    while queue:
        register = queue.popleft()
        for successor in graph.successors(register)[0]:
            if successor not in reachable and successor not in targets and successor not in blocked:
                reachable.add(successor)
                queue.append(successor)

    predecessors = defaultdict(set)
    useful = set()
    queue = deque()
    for register in reachable:
        for successor in graph.successors(register)[0]:
            if successor in reachable:
                predecessors[successor].add(register)
            elif successor in targets and register not in useful:
                useful.add(register)
                queue.append(register)
    while queue:
        register = queue.popleft()
        for predecessor in predecessors[register]:
            if predecessor not in useful:
                useful.add(predecessor)
                queue.append(predecessor)

    # Depth-first, children before parents; a loop fails the run.
    best = {}
    state = {}

    def span_of(registers):
        fewest, most = None, None
        for register in registers:
            if register in targets:
                low, high = 1, 1
            elif register in best:
                low, high = best[register][0] + 1, best[register][1] + 1
            else:
                continue
            fewest = low if fewest is None else min(fewest, low)
            most = high if most is None else max(most, high)
        return fewest, most

    for root in useful:
        if root in state:
            continue
        state[root] = "open"
        stack = [(root, iter(graph.successors(root)[0]))]
        while stack:
            node, children = stack[-1]
            for child in children:
                if child in useful and state.get(child) == "open":
                    raise CheckError("a loop of registers lies on a link path, through %s" % graph.instances[child])
                if child in useful and child not in state:
                    state[child] = "open"
                    stack.append((child, iter(graph.successors(child)[0])))
                    break
            else:
                stack.pop()
                state[node] = "done"
                best[node] = span_of(graph.successors(node)[0])

    fewest, most = span_of(start)
    return fewest, most, {graph.instances[register] for register in useful}


# ==========================================================================
# Crossings
# ==========================================================================

class Report:
    def __init__(self):
        self.rows = []

    def heading(self):
        print("%-5s %-50s %-5s %6s %4s %4s" % ("", "crossing", "dir", "links", "min", "max"))

    def add(self, name, direction, reached, total, fewest, most, expected, note=""):
        passed = fewest == expected and most == expected and reached == total
        print("%-5s %-50s %-5s %6s %4s %4s   %s" % ("ok" if passed else "FAIL", name, direction,
                                                    "%d/%d" % (reached, total), "-" if fewest is None else fewest,
                                                    "-" if most is None else most, note), flush=True)
        self.rows.append(passed)


def crossing(graph, report, source, target, direction, name, note=""):
    # Each link register of the source is followed on its own, so that one
    # cut bit shows as a missing path.
    targets = target.outputs()
    sources = source.link(direction)
    fewest, most, reached, between = None, None, 0, set()
    for register in sources:
        low, high, inside = depth_to(graph, graph.successors(register)[0], targets)
        if low is None:
            continue
        reached += 1
        fewest = low if fewest is None else min(fewest, low)
        most = high if most is None else max(most, high)
        between |= inside
    outside = sorted(register for register in between if not register.startswith(target.name))
    if outside:
        note = (note + ", " if note else "") + "registers outside the cell: %s" % " ".join(outside[:4])
    report.add(name, direction, reached, len(sources), fewest, most, EXPECTED_DEPTH, note)


def check_tile(graph, ports, report):
    cells = array_cells(graph, "")
    report.heading()
    for index in range(CELLS_PER_TILE - 1):
        crossing(graph, report, cells[index], cells[index + 1], "east", "g_cell[%d] -> g_cell[%d]" % (index, index + 1))
        crossing(graph, report, cells[index + 1], cells[index], "west", "g_cell[%d] -> g_cell[%d]" % (index + 1, index))

    # Tile edges: four registers from a chain input, none to a chain output.
    for edge, cell in (("west", cells[0]), ("east", cells[-1])):
        label = cell.name.rstrip(".").replace(".u_cell", "")
        nets = [net for port in LINK_INPUTS[edge] for net in ports[port]]
        fewest, most, reached = None, None, 0
        for net in nets:
            low, high, _ = depth_to(graph, graph.registers_after([net])[0], cell.outputs())
            if low is not None:
                reached += 1
                fewest = low if fewest is None else min(fewest, low)
                most = high if most is None else max(most, high)
        report.add("%s chain inputs -> %s" % (edge, label), "in", reached, len(nets), fewest, most, EXPECTED_DEPTH)

        sources = cell.link(edge)
        reached = sum(graph.successors(register)[1] for register in sources)
        report.add("%s -> %s chain outputs" % (label, edge), "out", reached, len(sources),
                   0 if reached else None, 0 if reached else None, 0, "through logic alone")


def check_top(graph, report):
    tiles = [array_cells(graph, "gen_tile[%d].u_tile/" % tile) for tile in range(TILES)]
    last = CELLS_PER_TILE - 1
    report.heading()
    for tile in range(TILES - 1):
        note = "turn between the rows" if tile == TILES // 2 - 1 else ""
        crossing(graph, report, tiles[tile][last], tiles[tile + 1][0], "east",
                 "gen_tile[%d] g_cell[%d] -> gen_tile[%d] g_cell[0]" % (tile, last, tile + 1), note)
        crossing(graph, report, tiles[tile + 1][0], tiles[tile][last], "west",
                 "gen_tile[%d] g_cell[0] -> gen_tile[%d] g_cell[%d]" % (tile + 1, tile, last), note)

    for tile in range(TILES):
        for index in range(last):
            crossing(graph, report, tiles[tile][index], tiles[tile][index + 1], "east",
                     "gen_tile[%d] g_cell[%d] -> g_cell[%d]" % (tile, index, index + 1))
            crossing(graph, report, tiles[tile][index + 1], tiles[tile][index], "west",
                     "gen_tile[%d] g_cell[%d] -> g_cell[%d]" % (tile, index + 1, index))


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="registers on the link paths of the alignment array")
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("netlist")
    parser.add_argument("--tile-netlist", help="netlist of pst_tile, for the top")
    parser.add_argument("--kit", required=True, help="folder of the kit's Liberty views")
    arguments = parser.parse_args()

    # Sequential cells are every cell of the SEQ views. Pin directions of the
    # other cells come from the typical corner, and the SRAMs are registers.
    liberty = sorted(glob.glob(os.path.join(arguments.kit, "*SEQ*.lib")))
    if not liberty:
        raise CheckError("no SEQ Liberty view in %s" % arguments.kit)
    liberty += sorted(glob.glob(os.path.join(arguments.kit, "asap7sc7p5t_*_TT_nldm_2*.lib.gz")))
    liberty += sorted(glob.glob(os.path.join(arguments.kit, "fakeram_*.lib")))

    modules = parse_netlist(arguments.netlist)
    if arguments.level == "top":
        if not arguments.tile_netlist:
            raise CheckError("the top needs --tile-netlist")
        if "pst_tile" in modules:
            raise CheckError("%s defines pst_tile itself" % arguments.netlist)
        modules.update(parse_netlist(arguments.tile_netlist))
        top = "pst_top"
    else:
        top = "pst_tile"
    if top not in modules or "pst_tile" not in modules:
        raise CheckError("module %s or pst_tile missing" % top)

    wanted = {cell for module in modules.values() for _, cell, _ in module.instances}
    cells = read_liberty(liberty, wanted)
    sequential = sorted(name for name, facts in cells.items() if facts["sequential"])
    if not any(name.startswith("SDFH") for name in sequential):
        raise CheckError("no scan flop in the Liberty files given")

    graph = Graph()
    module = modules[top]
    port_nets = {bit: graph.net(bit) for port in module.ports for bit in port_bits(module, port)}
    nets = add_module(graph, module, "", cells, modules, port_nets)
    if top == "pst_tile":
        graph.output_nets = {port_nets[bit] for edge in LINK_OUTPUTS.values() for port in edge
                             for bit in port_bits(module, port)}
    else:
        # The end cells' results leave through the result ports and come back
        # to the array only through the strip's control, which is no link.
        for name, cell, connections in module.instances:
            if cell == "pst_tile":
                for pin, bits in connections.items():
                    if pin.startswith("result_"):
                        graph.stop_nets.update(nets[bit] for bit in bits if bit is not None)
    graph.finish()
    graph.stage4 = set()
    for index, name in enumerate(graph.instances):
        match = REGISTER_NAME.match(name.rsplit("/", 1)[-1])
        if graph.register[index] and match and match.group(2) == "4":
            graph.stage4.add(index)

    used = {cell for cell in wanted if cell in cells}
    registers = sum(graph.register)
    print("netlist %s: %d instances with pins, %d registers, %d cell types (%d sequential), %d Liberty files"
          % (arguments.netlist, len(graph.instances), registers, len(used),
             len([cell for cell in used if cells[cell]["sequential"]]), len(liberty)))

    report = Report()
    if top == "pst_tile":
        ports = {port: [graph.find(port_nets[bit]) for bit in port_bits(module, port)] for port in module.ports}
        check_tile(graph, ports, report)
    else:
        check_top(graph, report)

    if not report.rows:
        raise CheckError("no link path checked")
    failed = report.rows.count(False)
    print("%d passed, %d failed" % (len(report.rows) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
