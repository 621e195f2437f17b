#!/usr/bin/env python3
# ==========================================================================
# damage_netlist.py : damaged netlist copies for failing check runs
# ==========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("damage", choices=["bypass", "insert"])
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--instance", required=True, action="append", help="repeated, for bypass")
parser.add_argument("--pin", help="bus pin of the instance, for insert")
parser.add_argument("--bit", type=int, help="bit of that pin, for insert")
parser.add_argument("--clock", default="clk")
arguments = parser.parse_args()

text = open(arguments.netlist).read()


def find(instance):
    pattern = re.compile(r"^ (\w+) %s +\((.*?)\);\n" % re.escape("\\" + instance), re.M | re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit("FAIL: instance %s found %d times in %s" % (instance, len(found), arguments.netlist))
    return found[0], dict(re.findall(r"\.(\w+)\(([^()]*)\)", found[0].group(2)))


# ==========================================================================
# Register replaced by a gate of the same polarity
# ==========================================================================

if arguments.damage == "bypass":
    for instance in arguments.instance:
        match, pins = find(instance)
        if "QN" in pins:
            gate = " INVx1_ASAP7_75t_R \\%s  (.A(%s),\n    .Y(%s));\n" % (instance, pins["D"], pins["QN"])
        elif "Q" in pins:
            gate = " BUFx2_ASAP7_75t_R \\%s  (.A(%s),\n    .Y(%s));\n" % (instance, pins["D"], pins["Q"])
        else:
            sys.exit("FAIL: %s has no D to Q path" % instance)
        text = text[:match.start()] + gate + text[match.end():]
        print("%s: register %s (%s) replaced by a gate from %s" % (arguments.output, instance, match.group(1), pins["D"]))

# ==========================================================================
# Extra register in front of one pin bit
# ==========================================================================

else:
    if len(arguments.instance) != 1:
        sys.exit("FAIL: insert takes one instance")
    arguments.instance = arguments.instance[0]
    match, pins = find(arguments.instance)
    bus = re.search(r"\.%s\(\{([^}]*)\}\)" % arguments.pin, match.group(0))
    if bus is None or arguments.bit is None:
        sys.exit("FAIL: no bus pin %s on %s" % (arguments.pin, arguments.instance))
    bits = [name.strip() for name in bus.group(1).split(",")]
    position = len(bits) - 1 - arguments.bit
    original = bits[position]
    bits[position] = "loop_extra_q"
    block = match.group(0).replace(bus.group(0), ".%s({%s})" % (arguments.pin, ",\n    ".join(bits)))
    text = text[:match.start()] + block + text[match.end():]

    # A flop and an inverter, so the value keeps its polarity
    first_wire = text.index("\n wire ")
    text = text[:first_wire] + "\n wire loop_extra_qn;\n wire loop_extra_q;" + text[first_wire:]
    extra = (" DFFHQNx1_ASAP7_75t_R loop_extra_flop (.CLK(%s),\n    .D(%s),\n    .QN(loop_extra_qn));\n"
             " INVx1_ASAP7_75t_R loop_extra_inverter (.A(loop_extra_qn),\n    .Y(loop_extra_q));\n"
             % (arguments.clock, original))
    end = text.rindex("endmodule")
    text = text[:end] + extra + text[end:]
    print("%s: register added between net %s and %s.%s[%d]" % (arguments.output, original, arguments.instance,
                                                               arguments.pin, arguments.bit))

open(arguments.output, "w").write(text)
