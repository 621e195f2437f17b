# ==========================================================================
# split_banks.py : window-store banks as two 256 x 64 halves
# ==========================================================================

# Reads the top's netlist and writes a copy in which every fakeram_256x128
# is replaced by two fakeram_256x64 halves on the same address, enables and
# clock, the low half taking bits 63 to 0. The copy serves the split-bank
# floorplan trial only, because the RTL still holds one macro a bank.

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

instance = re.compile(r"^  fakeram_256x128 (\\\S+) \s*\((.*?)\n  \);\n", re.S | re.M)
connection = re.compile(r"\.(\w+)\((.*?)\)(?=,\n|\n)", re.S)


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",")]
    return [expression]


def halves(match):
    name, body = match.group(1), match.group(2)
    ports = {port: value for port, value in connection.findall(body + "\n")}
    base = name[: -len(".u_macro")] if name.endswith(".u_macro") else name
    if sorted(ports) != ["addr_in", "ce_in", "clk", "rd_out", "wd_in", "we_in"]:
        sys.exit(f"{name}: ports {sorted(ports)}")
    lines = []
    for half in (0, 1):
        pins = []
        for port, value in ports.items():
            if port in ("rd_out", "wd_in"):
                vector = bits(value)
                if len(vector) != 128:
                    sys.exit(f"{name}: {port} has {len(vector)} bits")
                # Concatenations list the top bit first.
                part = vector[:64] if half else vector[64:]
                value = "{ " + ", ".join(part) + " }"
            pins.append(f"    .{port}({value})")
        lines.append(f"  fakeram_256x64 {base}.g_half[{half}].u_macro  (\n" + ",\n".join(pins) + "\n  );\n")
    return "".join(lines)


text, count = instance.subn(halves, text)
if count != 8:
    sys.exit(f"expected 8 window-store banks, found {count}")
open(target, "w").write(text)
print(f"split {count} banks into {2 * count} halves: {target}")
