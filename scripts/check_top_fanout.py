#!/usr/bin/env python3
# ==========================================================================
# check_top_fanout.py : sinks of the strip's control registers
# ==========================================================================

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_loop_depth import CheckError, parse_netlist, port_bits, read_liberty  # noqa: E402


# Registers under the rule, by module instance and RTL name. A clone keeps
# the RTL name with a _clone suffix.
RULE = (
    ("configuration", "u_ingress.u_config", ("scoring", "full_threshold", "partial_threshold")),
    ("configuration", "u_feeder", ("waiting_scoring", "running_scoring")),
    ("phase and step", "u_feeder", ("active", "cycle_count", "select_q_live", "select_q_last", "select_q_index",
                                    "select_q_tail", "select_r_live", "select_r_last", "select_r_index",
                                    "select_r_prev_tail", "select_r_complement", "group_q_live", "group_q_last",
                                    "group_q_high", "group_r_live", "group_r_last", "group_r_high",
                                    "group_r_complement")),
    ("array control", "u_feeder", ("array_run", "array_swap", "array_drain", "array_shift", "array_phase",
                                   "array_match", "array_mismatch", "array_gap_open", "array_gap_extend")),
    ("array control", "u_broadcast", ("root", "group_value", "tile_value")),
    ("result control", "u_reduce", ("received", "complete", "count", "shown", "batch_result_valid")),
)

MODULES = ("u_ingress.u_config", "u_feeder", "u_broadcast", "u_reduce")

REGISTER_NAME = re.compile(r"^(%s)\.([A-Za-z]\w*?)(_clone\d*)?((\[\d+\])*)(\$.*)?$"
                           % "|".join(re.escape(module) for module in MODULES))

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


# ==========================================================================
# Netlist
# ==========================================================================

def pin_direction(cells, cell, pin):
    pins = cells[cell]["pins"]
    if pin in pins:
        return pins[pin]["direction"]
    bits = {facts["direction"] for name, facts in pins.items() if name.startswith(pin + "[")}
    if len(bits) != 1:
        raise CheckError("%s has no pin %s" % (cell, pin))
    return bits.pop()


def read_design(netlist, kit, tile_liberty):
    modules = parse_netlist(netlist)
    if "pst_top" not in modules:
        raise CheckError("no module pst_top in %s" % netlist)
    top = modules["pst_top"]

    # Pin directions of the standard cells come from the typical corner. The
    # tile and the SRAMs are leaves.
    liberty = sorted(glob.glob(os.path.join(kit, "*SEQ*.lib")))
    if not liberty:
        raise CheckError("no SEQ Liberty view in %s" % kit)
    liberty += sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_TT_nldm_2*.lib.gz")))
    liberty += sorted(glob.glob(os.path.join(kit, "fakeram_*.lib")))
    liberty.append(tile_liberty)
    wanted = {cell for _, cell, _ in top.instances}
    cells = read_liberty(liberty, wanted)
    if "pst_tile" not in cells:
        raise CheckError("no pst_tile cell in %s" % tile_liberty)

    loads = defaultdict(list)
    instances = {}
    for name, cell, connections in top.instances:
        if cell not in cells:
            if connections:
                raise CheckError("instance %s of %s: no Liberty view defines the cell" % (name, cell))
            continue
        instances[name] = (cell, connections)
        for pin, bits in connections.items():
            if pin_direction(cells, cell, pin) == "input":
                for bit in bits:
                    if bit is not None:
                        loads[bit].append((name, cell, pin))

    outputs = {bit for port in top.ports if top.directions[port] == "output" for bit in port_bits(top, port)}
    for left, right in top.assigns:
        if left in outputs and right is not None:
            loads[right].append((left, "port", left))
    return cells, instances, loads, outputs


# ==========================================================================
# Flat sinks
# ==========================================================================

# Buffers and inverters that repair added are followed, so the figure is that
# of the logic. Every other input pin, a tile pin or an output port is one sink.
def sinks(net, cells, instances, loads, outputs, seen):
    if net in seen:
        raise CheckError("net %s reached twice through buffers" % net)
    seen.add(net)
    kinds = Counter()
    if net in outputs:
        kinds["output ports"] += 1
    for name, cell, pin in loads.get(net, ()):
        if cell == "port":
            kinds["output ports"] += 1
        elif PASS_THROUGH.match(cell):
            for output_pin, bits in instances[name][1].items():
                if pin_direction(cells, cell, output_pin) == "output":
                    for bit in bits:
                        if bit is not None:
                            kinds += sinks(bit, cells, instances, loads, outputs, seen)
        elif cell == "pst_tile":
            kinds["tile pins"] += 1
        elif cells[cell]["sequential"]:
            kinds["register pins"] += 1
        else:
            kinds["gate pins"] += 1
    return kinds


def register_outputs(cells, cell, connections):
    nets = []
    for pin, bits in connections.items():
        if pin_direction(cells, cell, pin) == "output":
            nets.extend(bit for bit in bits if bit is not None)
    return nets


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="fan-out of the strip's control registers")
    parser.add_argument("netlist", help="routed netlist of pst_top")
    parser.add_argument("--tile-liberty", required=True, help="Liberty view of pst_tile")
    parser.add_argument("--kit", required=True, help="folder of the kit's Liberty views")
    parser.add_argument("--limit", type=int, default=32)
    parser.add_argument("--config", required=True, help="configuration of the top, which keys the open item")
    arguments = parser.parse_args()
    pending_key = "%s_fanout" % arguments.config

    cells, instances, loads, outputs = read_design(arguments.netlist, arguments.kit, arguments.tile_liberty)

    groups = {}
    for group, module, names in RULE:
        for name in names:
            groups[(module, name)] = group

    judged = defaultdict(list)
    others = defaultdict(list)
    parts = {}
    found = set()
    for name, (cell, connections) in sorted(instances.items()):
        if not cells[cell]["sequential"]:
            continue
        match = REGISTER_NAME.match(name)
        if match is None:
            continue
        module, base = match.group(1), match.group(2)
        nets = register_outputs(cells, cell, connections)
        if not nets:
            raise CheckError("register %s drives no net" % name)
        kinds = Counter()
        for net in nets:
            kinds += sinks(net, cells, instances, loads, outputs, set())
        count = sum(kinds.values())
        if (module, base) in groups:
            found.add((module, base))
            judged[groups[(module, base)]].append((count, name))
            parts[name] = ", ".join("%d %s" % (kinds[kind], kind) for kind in sorted(kinds))
        else:
            others[module].append((count, name))

    missing = sorted("%s.%s" % key for key in groups if key not in found)
    if missing:
        raise CheckError("registers not found in %s: %s" % (arguments.netlist, " ".join(missing)))

    # Report
    print("netlist %s: %d instances with pins, limit %d sinks" % (arguments.netlist, len(instances), arguments.limit))
    print("%-16s %9s %6s  %s" % ("group", "registers", "worst", "register"))
    over = []
    everything = []
    for group in dict.fromkeys(group for group, _, _ in RULE):
        rows = sorted(judged[group], reverse=True)
        everything.extend(rows)
        over.extend(row for row in rows if row[0] > arguments.limit)
        print("%-16s %9d %6d  %s" % (group, len(rows), rows[0][0], rows[0][1]))
    for count, name in sorted(over, reverse=True):
        print("over the limit: %s drives %d sinks (%s)" % (name, count, parts[name]))

    print("not under the rule, largest of each module:")
    for module in MODULES:
        if others[module]:
            count, name = max(others[module])
            print("  %-20s %6d  %s" % (module, count, name))

    pending = set()
    if os.path.exists("signoff/pending"):
        for line in open("signoff/pending"):
            words = line.split()
            if words and not words[0].startswith("#"):
                pending.add(words[0])

    worst = max(everything)
    passed = not over
    print("worst: %s, %d sinks (%s)" % (worst[1], worst[0], parts[worst[1]]))
    detail = "%d registers, largest %d sinks, limit %d, %d over" % (
        len(everything), worst[0], arguments.limit, len(over))
    if passed and pending_key in pending:
        print("FAIL  %s %s, but signoff/pending still lists it" % (pending_key, detail))
        return 1
    if not passed and pending_key in pending:
        print("open  %s %s" % (pending_key, detail))
        return 0
    print("%-5s %s %s" % ("ok" if passed else "FAIL", pending_key, detail))
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
