#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py : scan shift simulation of a routed level
# ==========================================================================

import argparse
import glob
import os
import random
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["tile", "top"])
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--top-netlist")
parser.add_argument("--sram-models", nargs="*", default=[])
parser.add_argument("--cell-models", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--damage", choices=["si", "se"])
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

# Simulator command, from make
simulator = shlex.split(os.environ.get("SCAN_SIMULATOR", ""))

PATTERN_SEED = 20251
WALK = 16
RANDOM_BITS = 96
FLUSH = 32
HALF_PERIOD = 2.5


def fail(message):
    print("FAIL: %s" % message)
    print("scan shift %s: FAIL" % arguments.level)
    sys.exit(1)


# ==========================================================================
# Netlist reading
# ==========================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    tokens = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ValueError("unparsed text '%s'" % gap.strip()[:40])
        position = match.end()
        word = match.group(0)
        tokens.append(word[1:] if word.startswith("\\") else word)
    if text[position:].strip():
        raise ValueError("unparsed text '%s'" % text[position:].strip()[:40])
    return tokens


def bits(module, tokens, index):
    """One expression as a list of net bits, MSB first."""
    word = tokens[index]
    if word == "{":
        result = []
        index += 1
        while True:
            part, index = bits(module, tokens, index)
            result += part
            if tokens[index] == ",":
                index += 1
            elif tokens[index] == "}":
                return result, index + 1
            else:
                raise ValueError("bad concatenation near %s" % tokens[index])
    if "'" in word:
        size, value = word.split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
        return ["1'b" + digit for digit in digits.zfill(int(size))[-int(size):]], index + 1
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        first = int(tokens[index + 1])
        if tokens[index + 2] == ":":
            last = int(tokens[index + 3])
            index += 5
            step = -1 if first >= last else 1
            return ["%s[%d]" % (word, bit) for bit in range(first, last + step, step)], index
        return ["%s[%d]" % (word, first)], index + 3
    if word in module.ranges:
        first, last = module.ranges[word]
        step = -1 if first >= last else 1
        return ["%s[%d]" % (word, bit) for bit in range(first, last + step, step)], index
    return [word], index


def expect(tokens, index, word):
    if tokens[index] != word:
        raise ValueError("expected '%s', found '%s' after %s" % (word, tokens[index], " ".join(tokens[index - 4:index])))
    return index + 1


def read_netlist(path):
    modules = {}
    tokens = tokens_of(open(path).read())
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            raise ValueError("expected module, found %s" % tokens[index])
        module = Module(tokens[index + 1])
        modules[module.name] = module
        index += 2
        if tokens[index] == "(":
            while tokens[index] != ")":
                index += 1
                if tokens[index] not in (",", ")"):
                    module.order.append(tokens[index])
                    index += 1
            index += 1
        index = expect(tokens, index, ";")
        while tokens[index] != "endmodule":
            statement = tokens[index]
            if statement in ("input", "output", "inout", "wire"):
                index += 1
                span = None
                if tokens[index] == "[":
                    span = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while True:
                    name = tokens[index]
                    if span:
                        module.ranges[name] = span
                    if statement != "wire":
                        module.ports[name] = statement
                    index += 1
                    if tokens[index] == ";":
                        break
                    index = expect(tokens, index, ",")
                index += 1
            elif statement == "assign":
                target, index = bits(module, tokens, index + 1)
                source, index = bits(module, tokens, expect(tokens, index, "="))
                module.assigns += list(zip(target, source))
                index = expect(tokens, index, ";")
            else:
                master, name = statement, tokens[index + 1]
                index = expect(tokens, index + 2, "(")
                pins = {}
                while tokens[index] != ")":
                    if pins:
                        index = expect(tokens, index, ",")
                    pin = tokens[index + 1]
                    index = expect(tokens, expect(tokens, index, ".") + 1, "(")
                    if tokens[index] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], index = bits(module, tokens, index)
                    index = expect(tokens, index, ")")
                module.instances[name] = (master, pins)
                index = expect(tokens, index + 1, ";")
        index += 1
    return modules


def read_cell_pins(paths):
    """Output pins of every cell model, by cell name."""
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\([^;]*\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.findall(r"^\s*output\s+([^;]*);", match.group(3), re.M):
                declaration = re.sub(r"\breg\b|\[[^\]]*\]", " ", declaration)
                names.update(word.strip() for word in declaration.split(","))
            outputs[match.group(1)] = names
    return outputs


def level_ports(module):
    return {name: (direction, module.ranges.get(name)) for name, direction in module.ports.items()}


# ==========================================================================
# Chain tracing
# ==========================================================================

def drivers(module, outputs):
    """The driving instance pin of every net bit."""
    result = {}
    for name, (master, pins) in module.instances.items():
        for pin, net_bits in pins.items():
            if pin not in outputs.get(master, ()):
                continue
            for position, net in enumerate(net_bits):
                result[net] = (name, pin, len(net_bits) - 1 - position)
    for target, source in module.assigns:
        result[target] = ("assign", source, 0)
    return result


def trace(module, driver, port_bit, tile_segments=None, limit=200000):
    """Walk back from a scan output port bit to its scan input port bit."""
    net = port_bit
    chain = {"flops": [], "latches": [], "tiles": [], "order": [], "length": 0, "inversions": 0, "source": None,
             "error": None}
    for _ in range(limit):
        if net.startswith("1'b"):
            chain["error"] = "tied to %s" % net
            return chain
        if net not in driver:
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match:
                chain["source"] = int(match.group(1))
            else:
                chain["error"] = "reaches undriven net %s" % net
            return chain
        name, pin, bit = driver[net]
        if name == "assign":
            net = pin
            continue
        master, pins = module.instances[name]
        if master.startswith("SDFH") and pin == "QN":
            chain["flops"].append(name)
            chain["order"].append("%s flop" % name)
            chain["length"] += 1
            chain["inversions"] += 1
            net = pins["SI"][0]
        elif re.match(r"(BUF|HB)\w*x", master):
            net = pins["A"][0]
        elif master.startswith("INV"):
            chain["inversions"] += 1
            net = pins["A"][0]
        elif master.startswith("DLL") or master.startswith("DHL"):
            chain["latches"].append(name)
            chain["order"].append("%s lockup latch" % name)
            net = pins["D"][0]
        elif tile_segments is not None and master == "pst_tile" and pin == "scan_out":
            segment = tile_segments[bit]
            if segment["source"] is None:
                chain["error"] = "passes a broken tile chain %d in %s" % (bit, name)
                return chain
            chain["tiles"].append((name, bit))
            chain["order"].append("%s scan_out[%d], tile chain of %d flops" % (name, bit, segment["length"]))
            chain["length"] += segment["length"]
            chain["inversions"] += segment["inversions"]
            net_bits = pins.get("scan_in", [])
            if len(net_bits) != len(tile_segments):
                chain["error"] = "scan_in of %s has %d bits" % (name, len(net_bits))
                return chain
            net = net_bits[len(net_bits) - 1 - segment["source"]]
        else:
            chain["error"] = "reaches %s.%s (%s)" % (name, pin, master)
            return chain
    chain["error"] = "longer than %d steps" % limit
    return chain


def chain_bits(ports, name):
    span = ports[name][1]
    if span is None:
        return 1
    return abs(span[0] - span[1]) + 1


# ==========================================================================
# Netlist copies and damage
# ==========================================================================

os.makedirs(arguments.work, exist_ok=True)
for stale in ("response.txt", "simulation.log"):
    if os.path.exists(os.path.join(arguments.work, stale)):
        os.remove(os.path.join(arguments.work, stale))

sources = [("pst_tile", arguments.tile_netlist)]
if arguments.level == "top":
    if not arguments.top_netlist:
        fail("--top-netlist not given")
    sources.append(("pst_top", arguments.top_netlist))
    if len(arguments.sram_models) == 0:
        fail("no SRAM models given")

copies = {}
for design, path in sources:
    if not os.path.isfile(path):
        fail("netlist %s missing" % path)
    copies[design] = os.path.join(arguments.work, "%s.v" % design)
    shutil.copyfile(path, copies[design])

for path in arguments.sram_models:
    if not os.path.isfile(path):
        fail("SRAM model %s missing" % path)

kit_models = sorted(glob.glob(os.path.join(arguments.cell_models, "asap7sc7p5t_*_RVT_*.v")))
if len(kit_models) != 5:
    fail("expected five RVT cell model files in %s, found %d" % (arguments.cell_models, len(kit_models)))

if not simulator:
    fail("no simulator command in SCAN_SIMULATOR")
if shutil.which(simulator[0]) is None:
    fail("simulator command %s not found" % simulator[0])

try:
    netlists = {design: read_netlist(path)[design] for design, path in copies.items()}
except (ValueError, IndexError, KeyError) as error:
    fail("netlist not read: %s" % error)

outputs = read_cell_pins(kit_models + arguments.sram_models)
FLAVOURS = ("L", "SL")
for name in list(outputs):
    if name.endswith("_ASAP7_75t_R"):
        for flavour in FLAVOURS:
            outputs[name[:-1] + flavour] = outputs[name]
tile = netlists["pst_tile"]
outputs["pst_tile"] = {name for name, direction in tile.ports.items() if direction == "output"}


def middle_flop(module, port_bit):
    chain = trace(module, drivers(module, outputs), port_bit)
    if chain["error"] or len(chain["flops"]) < 3:
        fail("chain at %s cannot be damaged: %s" % (port_bit, chain["error"]))
    return chain["flops"][len(chain["flops"]) // 2]


# The damage goes into the copy of the tile netlist. With "si" the middle
# flop of chain 0 reads its functional D net on SI, and with "se" its SE pin
# is left open, which the trace does not look at.
if arguments.damage:
    flop = middle_flop(tile, "scan_out[0]")
    master, pins = tile.instances[flop]
    text = open(copies["pst_tile"]).read()
    escaped = re.escape("\\" + flop + " ") if not re.fullmatch(r"\w+", flop) else re.escape(flop) + r"\s"
    match = re.search(escaped + r"\s*\((.*?)\);", text, re.S)
    if match is None:
        fail("flop %s not found in the netlist text" % flop)
    body = match.group(1)
    if arguments.damage == "si":
        data = re.search(r"\.D\(([^)]*)\)", body).group(1)
        damaged = re.sub(r"\.SI\([^)]*\)", lambda _: ".SI(%s)" % data, body)
    else:
        damaged = re.sub(r"\.SE\([^)]*\)", ".SE()", body)
    if damaged == body:
        fail("damage left %s unchanged" % flop)
    text = text[:match.start(1)] + damaged + text[match.end(1):]
    open(copies["pst_tile"], "w").write(text)
    print("damage: %s of %s (chain 0, middle flop)" % (arguments.damage.upper(), flop))
    try:
        tile = read_netlist(copies["pst_tile"])["pst_tile"]
    except (ValueError, IndexError, KeyError) as error:
        fail("damaged netlist not read: %s" % error)
    netlists["pst_tile"] = tile

# ==========================================================================
# Structural chains
# ==========================================================================

tile_ports = level_ports(tile)
tile_chains = chain_bits(tile_ports, "scan_out")
tile_driver = drivers(tile, outputs)
tile_segments = [trace(tile, tile_driver, "scan_out[%d]" % bit) for bit in range(tile_chains)]
tile_flops = sorted(name for name, (master, _) in tile.instances.items() if master.startswith("SDFH"))

problems = []


def cover(chains, flops, where):
    seen = {}
    for number, chain in enumerate(chains):
        for flop in chain["flops"]:
            if flop in seen:
                problems.append("%s flop %s is in chains %d and %d" % (where, flop, seen[flop], number))
            seen[flop] = number
    missing = [flop for flop in flops if flop not in seen]
    if missing:
        problems.append("%s: %d flops in no chain, first %s" % (where, len(missing), missing[0]))


cover(tile_segments, tile_flops, "tile")

if arguments.level == "tile":
    design = tile
    chains = tile_segments
    flop_count = len(tile_flops)
else:
    design = netlists["pst_top"]
    top_ports = level_ports(design)
    top_driver = drivers(design, outputs)
    chains = [trace(design, top_driver, "scan_out[%d]" % bit, tile_segments)
              for bit in range(chain_bits(top_ports, "scan_out"))]
    top_flops = sorted(name for name, (master, _) in design.instances.items() if master.startswith("SDFH"))
    tiles = sorted(name for name, (master, _) in design.instances.items() if master == "pst_tile")
    cover(chains, top_flops, "top")
    visits = {}
    for chain in chains:
        for name, bit in chain["tiles"]:
            visits.setdefault(name, []).append(bit)
    for name in tiles:
        if sorted(visits.get(name, [])) != list(range(tile_chains)):
            problems.append("tile %s chains visited %s" % (name, sorted(visits.get(name, []))))
    flop_count = len(top_flops) + len(tiles) * len(tile_flops)

if arguments.level == "tile":
    print("tile: %d chains, %d flops" % (tile_chains, flop_count))
else:
    print("top: %d chains, %d flops (%d in the top, %d tiles of %d), %d lockup latches" % (
        len(chains), flop_count, len(top_flops), len(tiles), len(tile_flops),
        sum(len(chain["latches"]) for chain in chains)))

for number, chain in enumerate(chains):
    if chain["error"] is None and chain["source"] != number:
        chain["error"] = "starts at scan_in[%d]" % chain["source"]
# Chain map for the hand-off, each chain from scan_in to scan_out
with open(os.path.join(arguments.work, "chain_map.txt"), "w") as out:
    out.write("# Scan chains of %s, written by scripts/scan_shift.py from %s\n"
              % (arguments.level, dict(sources)[design.name]))
    for number, chain in enumerate(chains):
        out.write("chain %d: %d flops, %d inversions (data leaves %s), %s\n"
                  % (number, chain["length"], chain["inversions"],
                     "inverted" if chain["inversions"] % 2 else "true", chain["error"] or "complete"))
        for position, element in enumerate(reversed(chain["order"])):
            out.write("  %6d %s\n" % (position, element))
length_sum = sum(chain["length"] for chain in chains)
if length_sum != flop_count:
    problems.append("chain lengths sum to %d, the level has %d flops" % (length_sum, flop_count))

# ==========================================================================
# Models, stimulus and testbench
# ==========================================================================

# The kit has RVT models only. The LVT and SLVT cells behave the same, so
# each is a renamed copy of its RVT twin. Physical cells get empty modules.
masters = set()
for module in netlists.values():
    masters.update(master for master, _ in module.instances.values())
lines = []
modelled = set()
for path in kit_models:
    text = open(path).read()
    for match in re.finditer(r"^\s*module\s+(\w+)_ASAP7_75t_R\b.*?^\s*endmodule", text, re.S | re.M):
        modelled.add(match.group(1) + "_ASAP7_75t_R")
        for flavour in FLAVOURS:
            twin = "%s_ASAP7_75t_%s" % (match.group(1), flavour)
            if twin in masters and twin not in modelled:
                modelled.add(twin)
                lines.append("`timescale 1ns/10ps")
                lines.append(match.group(0).replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour))
modelled.update(re.sub(r"\.v$", "", os.path.basename(path)) for path in arguments.sram_models)
for master in sorted(masters - modelled):
    if re.match(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(R|L|SL)$", master):
        lines.append("module %s;\nendmodule" % master)
    elif master not in ("pst_tile",):
        fail("no model for cell %s" % master)
models = os.path.join(arguments.work, "cells_extra.v")
open(models, "w").write("\n".join(lines) + "\n")

ports = level_ports(design)
chain_count = chain_bits(ports, "scan_out")
longest = max([chain["length"] for chain in chains if chain["error"] is None] or [flop_count])
if any(chain["error"] for chain in chains):
    longest = max(longest, flop_count)
cycles = longest + WALK * 2 + RANDOM_BITS + FLUSH

# Each chain gets its own stream, so that crossed chains cannot pass: a
# walking one, a walking zero, then pseudo-random bits to the end.
generator = random.Random(PATTERN_SEED)
streams = []
for number in range(chain_count):
    walk = [1 if bit == number % WALK else 0 for bit in range(WALK)]
    streams.append(walk + [1 - bit for bit in walk] +
                   [generator.getrandbits(1) for _ in range(cycles - 2 * WALK)])
stimulus = os.path.join(arguments.work, "stimulus.mem")
with open(stimulus, "w") as file:
    for cycle in range(cycles):
        file.write("".join(str(streams[number][cycle]) for number in reversed(range(chain_count))) + "\n")

connections = []
for name in design.order:
    direction, span = ports[name]
    width = 1 if span is None else abs(span[0] - span[1]) + 1
    if name in ("clk", "scan_en", "scan_in", "scan_out"):
        connections.append(".%s(%s)" % (name, name))
    elif name == "rst_n":
        connections.append(".rst_n(1'b1)")
    elif direction == "input":
        connections.append(".%s(%d'b0)" % (name, width))
    else:
        connections.append(".%s()" % name)

response = os.path.join(arguments.work, "response.txt")
testbench = os.path.join(arguments.work, "scan_shift_tb.sv")
open(testbench, "w").write("""`timescale 1ns/10ps
module scan_shift_tb;
  localparam CHAINS = %(chains)d;
  localparam CYCLES = %(cycles)d;

  reg clk = 1'b0;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] stimulus [0:CYCLES-1];
  integer cycle;
  integer file;

  %(design)s dut (
    %(connections)s
  );

  // scan_in changes while clk is low, and scan_out is read before the rise.
  initial begin
    $readmemb("%(stimulus)s", stimulus);
    file = $fopen("%(response)s", "w");
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #%(half)s;
      $fwrite(file, "%%b\\n", scan_out);
      clk = 1'b1;
      #%(half)s;
      clk = 1'b0;
    end
    $fwrite(file, "end %%0d\\n", CYCLES);
    $fclose(file);
    $finish;
  end
endmodule
""" % {"chains": chain_count, "cycles": cycles, "design": design.name, "half": HALF_PERIOD,
       "connections": ",\n    ".join(connections), "stimulus": os.path.abspath(stimulus),
       "response": os.path.abspath(response)})

file_list = os.path.join(arguments.work, "files.f")
with open(file_list, "w") as file:
    for path in kit_models + [models] + arguments.sram_models:
        file.write("-v %s\n" % os.path.abspath(path))
    for path in copies.values():
        file.write("%s\n" % os.path.abspath(path))
    file.write("%s\n" % os.path.abspath(testbench))

# ==========================================================================
# Simulation
# ==========================================================================

log_path = os.path.join(arguments.work, "simulation.log")
command = simulator + ["-f", os.path.abspath(file_list)]
start = time.time()
with open(log_path, "w") as log:
    log.write(" ".join(command) + "\n")
    log.flush()
    # The simulator runs in a group of its own, so that a time-out also ends
    # the processes it started.
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=arguments.work,
                               start_new_session=True)
    try:
        status = process.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        status = "time-out after %d s" % arguments.timeout
seconds = time.time() - start
print("simulation: %d cycles, %d chains, %.1f s, exit %s, log %s" % (cycles, chain_count, seconds, status, log_path))

if status != 0:
    problems.append("simulation exit %s" % status)
samples = []
if os.path.exists(response):
    samples = open(response).read().split("\n")
if len(samples) < cycles + 1 or samples[cycles] != "end %d" % cycles:
    problems.append("simulation ended early, %d of %d cycles recorded" % (max(0, len(samples) - 1), cycles))
    samples = []
elif any(len(line) != chain_count for line in samples[:cycles]):
    problems.append("response lines of the wrong width")
    samples = []

# ==========================================================================
# Judgement
# ==========================================================================

print("%-12s %7s %7s %7s %7s %6s  %s" % ("chain", "length", "shift", "parity", "latch", "tiles", "result"))
passed = not problems
for number, chain in enumerate(chains):
    seen = "".join(line[chain_count - 1 - number] for line in samples[:cycles])
    expected = chain["length"]
    parity = chain["inversions"] % 2
    sent = "".join(str(bit ^ parity) for bit in streams[number])
    head = sent[:2 * WALK + RANDOM_BITS]
    shift = seen.find(head)
    if shift < 0:
        head = "".join(str(bit ^ 1 ^ parity) for bit in streams[number][:2 * WALK + RANDOM_BITS])
        shift = seen.find(head)
        found_parity = "wrong" if shift >= 0 else "-"
    else:
        found_parity = str(parity)
    detail = []
    if chain["error"]:
        detail.append("trace " + chain["error"])
    if not samples:
        detail.append("no response")
    elif shift < 0:
        detail.append("pattern not seen at scan_out[%d]" % number)
    elif shift != expected or found_parity != str(parity):
        detail.append("pattern after %d shifts, parity %s" % (shift, found_parity))
    elif seen[shift:] != sent[:cycles - shift]:
        detail.append("stream differs after the head")
    ok = not detail
    passed = passed and ok
    print("%-12s %7d %7s %7s %7d %6d  %s" % (
        "scan_out[%d]" % number, expected, shift if shift >= 0 else "-", found_parity,
        len(chain["latches"]), len({name for name, _ in chain["tiles"]}), "pass" if ok else "FAIL " + ", ".join(detail)))

print("chain lengths %d, flops %d" % (length_sum, flop_count))
for problem in problems:
    print("FAIL: %s" % problem)
print("scan shift %s: %s" % (arguments.level, "PASS" if passed else "FAIL"))
sys.exit(0 if passed else 1)
