#!/usr/bin/env python3
# ==========================================================================
# reset_xcheck.py : four-state reset run of pst_top, RTL or netlist
# ==========================================================================

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("source", choices=["rtl", "netlist"])
parser.add_argument("--work", required=True)
parser.add_argument("--design", default="designs/pst_top.json")
parser.add_argument("--bench", default="tb/pst_reset_xcheck.sv")
parser.add_argument("--sram-models", nargs="+", required=True)
parser.add_argument("--top-netlist")
parser.add_argument("--tile-netlist")
parser.add_argument("--cell-models", required=True)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--plusargs", nargs="*", default=[])
parser.add_argument("--define", action="append", default=[], help="macro of the RTL, as the design defines it")
parser.add_argument("--watch-clocks", action="store_true", help="also watch every SRAM macro's clock pin after reset")
arguments = parser.parse_args()

BENCH_TOP = "pst_reset_xcheck"
FLAVOURS = ("L", "SL")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print("FAIL: %s" % message)
    print("reset xcheck %s: FAIL" % arguments.source)
    sys.exit(1)


simulator = shlex.split(os.environ.get("XCHECK_SIMULATOR", ""))
if not simulator:
    fail("no simulator command in XCHECK_SIMULATOR")
if shutil.which(simulator[0]) is None:
    fail("simulator command %s not found" % simulator[0])

os.makedirs(arguments.work, exist_ok=True)
for path in arguments.sram_models + [arguments.bench]:
    if not os.path.isfile(path):
        fail("%s missing" % path)

# ==========================================================================
# Sources
# ==========================================================================

library = []
sources = []

if arguments.source == "rtl":
    design = json.load(open(arguments.design))
    if design.get("inc"):
        fail("include folders of %s are not handled" % arguments.design)
    if sorted(design.get("defines", [])) != sorted(arguments.define):
        fail("%s defines %s, the run %s" % (arguments.design, " ".join(design.get("defines", [])) or "nothing",
                                            " ".join(arguments.define) or "nothing"))
    for path in design["files"]:
        if not os.path.isfile(path):
            fail("RTL file %s missing" % path)
    sources = list(design["files"])

    # The clock gate wrapper instantiates the kit's gate cell.
    library = glob.glob(os.path.join(arguments.cell_models, "asap7sc7p5t_SEQ_RVT_*.v"))
    if len(library) != 1:
        fail("expected one SEQ RVT cell model file in %s, found %d" % (arguments.cell_models, len(library)))
else:
    netlists = {"pst_top": arguments.top_netlist, "pst_tile": arguments.tile_netlist}
    if not all(netlists.values()):
        fail("the netlist run needs --top-netlist and --tile-netlist")

    # The layout folders are rebuilt meanwhile, so the run reads copies.
    for design, path in netlists.items():
        if not os.path.isfile(path):
            fail("netlist %s missing" % path)
        copy = os.path.join(arguments.work, design + ".v")
        shutil.copyfile(path, copy)
        sources.append(copy)

    kit = sorted(glob.glob(os.path.join(arguments.cell_models, "asap7sc7p5t_*_RVT_*.v")))
    if len(kit) != 5:
        fail("expected five RVT cell model files in %s, found %d" % (arguments.cell_models, len(kit)))

    # The kit models only the R flavour. The L and SL cells get renamed
    # copies of it, and cells without pins get empty modules.
    used = set()
    for path in sources:
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", open(path).read(), re.M))
    blocks = {}
    for path in kit:
        for match in re.finditer(r"^\s*module\s+(\w+)_ASAP7_75t_R\b.*?^\s*endmodule", open(path).read(), re.S | re.M):
            blocks[match.group(1)] = match.group(0)

    lines = []
    for cell in sorted(used):
        base, flavour = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell).groups()
        if PHYSICAL.match(cell):
            lines += ["module %s;" % cell, "endmodule"]
        elif base not in blocks:
            fail("no model for cell %s" % cell)
        elif flavour in FLAVOURS:
            lines += ["`timescale 1ns/10ps", "`celldefine",
                      blocks[base].replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour), "`endcelldefine"]
    twins = os.path.join(arguments.work, "cells_flavours.v")
    open(twins, "w").write("\n".join(lines) + "\n")
    library = kit + [twins]

# ==========================================================================
# Clock watch
# ==========================================================================

# The SRAM macros by their RTL path below the design, and each one's clock
# pin as the bench reaches it. In the netlist a macro keeps that path as one
# escaped name.
def rtl_macros():
    chain = ["u_decide.g_chain[%d].u_sram.u_macro" % bank for bank in range(2)]
    if "PST_SPLIT_BANKS" in arguments.define:
        store = ["u_ingress.u_window_store.g_bank[%d].g_half[%d].u_sram.u_macro" % (bank, half)
                 for bank in range(8) for half in range(2)]
    else:
        store = ["u_ingress.u_window_store.g_bank[%d].u_sram.u_macro" % bank for bank in range(8)]
    return [(name, "%s.dut.%s.clk" % (BENCH_TOP, name)) for name in store + chain]


def netlist_macros(path):
    macros = []
    for name in re.findall(r"^\s*fakeram_\w+\s+(\\\S+|\w+)\s*\(", open(path).read(), re.M):
        ending = " " if name.startswith("\\") else ""
        macros.append((name.lstrip("\\"), "%s.dut.%s%s.clk" % (BENCH_TOP, name, ending)))
    return macros


def watch_module(macros):
    lines = [
        "`timescale 1ns/1ps",
        "",
        "package pst_clock_watch_pkg;",
        "  int macros = 0;",
        "endpackage",
        "",
        "module pst_macro_tally;",
        "  initial pst_clock_watch_pkg::macros++;",
        "endmodule",
        "",
    ]
    for path in arguments.sram_models:
        lines.append("bind %s pst_macro_tally u_tally ();" % os.path.basename(path)[:-len(".v")])
    lines += [
        "",
        "module pst_clock_watch (",
        "  input logic clk,",
        "  input logic rst_n",
        ");",
        "",
        "  localparam int CLOCKS = %d;" % len(macros),
        "",
        "  string       names [CLOCKS] = '{",
        ",\n".join('    "%s"' % name for name, _pin in macros),
        "  };",
        "  wire         clocks [CLOCKS];",
        "  int          unknown [CLOCKS];",
        "  int          samples = 0;",
        "  int          edges = 0;",
        "  int          check_cycles;",
        "  real         period_ns;",
        "",
    ]
    lines += ["  assign clocks[%d] = %s;" % (index, pin) for index, (_name, pin) in enumerate(macros)]
    lines += [
        "",
        "  initial begin",
        "    foreach (unknown[k]) unknown[k] = 0;",
        '    if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 64;',
        '    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.74074;',
        "  end",
        "",
        "  // rst_n rises at the falling edge in the first cycle after reset, and the",
        "  // bench ends at the falling edge of its last checked cycle. Each phase is",
        "  // sampled a quarter period after its edge, once the gates have settled.",
        "  always @(clk) begin",
        "    if (rst_n === 1'b1 && edges < 2 * check_cycles) begin",
        "      edges++;",
        "      #(period_ns / 4.0);",
        "      samples++;",
        "      foreach (clocks[k]) if ($isunknown(clocks[k])) unknown[k]++;",
        "    end",
        "  end",
        "",
        "  final begin",
        '    $display("clock watch: %0d clocks, %0d SRAM macros, %0d samples each", CLOCKS,',
        "             pst_clock_watch_pkg::macros, samples);",
        "    foreach (unknown[k]) begin",
        '      if (unknown[k] > 0) $display("clock watch: %s clk unknown in %0d of %0d samples", names[k],',
        "                                   unknown[k], samples);",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
        "bind %s pst_clock_watch u_clock_watch (.clk (clk), .rst_n (rst_n));" % BENCH_TOP,
    ]
    return "\n".join(lines) + "\n"


watched = []
if arguments.watch_clocks:
    watched = rtl_macros() if arguments.source == "rtl" else netlist_macros(sources[0])
    if not watched:
        fail("no SRAM macro to watch")
    watch = os.path.join(arguments.work, "clock_watch.sv")
    open(watch, "w").write(watch_module(watched))

file_list = os.path.join(arguments.work, "files.f")
with open(file_list, "w") as file:
    for path in library:
        file.write("-v %s\n" % os.path.abspath(path))
    for path in sources + arguments.sram_models + [arguments.bench]:
        file.write("%s\n" % os.path.abspath(path))
    if watched:
        file.write("%s\n" % os.path.abspath(watch))

# ==========================================================================
# Simulation
# ==========================================================================

log_path = os.path.join(arguments.work, "simulation.log")
defines = [word for name in arguments.define for word in ("-D", name)]
command = simulator + defines + ["-f", os.path.abspath(file_list), "--top", BENCH_TOP] + arguments.plusargs
start = time.time()
with open(log_path, "w") as log:
    log.write(" ".join(command) + "\n")
    log.flush()
    # A group of its own, so that a time-out also ends what the simulator started
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=arguments.work,
                               start_new_session=True)
    try:
        status = process.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        status = "time-out after %d s" % arguments.timeout
seconds = time.time() - start

# ==========================================================================
# Result
# ==========================================================================

text = open(log_path, errors="replace").read()
for line in text.splitlines():
    if re.match(r"(reset held|cycle 1:|error in cycle|s_axis_tready rose|\d+ readbacks|PASS|FAIL|clock watch:)", line):
        print(line)
print("simulation: %.1f s, exit %s, log %s" % (seconds, status, log_path))

verdict = re.search(r"^(PASS|FAIL): (\d+) errors", text, re.M)
if status != 0:
    fail("simulator exit %s" % status)
if verdict is None:
    fail("the bench gave no verdict")
if verdict.group(1) != "PASS":
    fail("%s errors" % verdict.group(2))
if watched:
    summary = re.search(r"^clock watch: (\d+) clocks, (\d+) SRAM macros, (\d+) samples each", text, re.M)
    unknown = re.findall(r"^clock watch: (\S+) clk unknown in (\d+) of", text, re.M)
    if summary is None:
        fail("the clock watch gave no result")
    clocks, macros, samples = (int(value) for value in summary.groups())
    if clocks != len(watched) or macros != len(watched):
        fail("%d clocks watched of %d SRAM macros" % (clocks, macros))
    if samples == 0:
        fail("no clock sampled after reset")
    if unknown:
        fail("unknown SRAM clock at %s" % ", ".join(name for name, _count in unknown))
print("reset xcheck %s: PASS" % arguments.source)
