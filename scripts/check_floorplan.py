#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py : floorplan and scan targets of a placed level
# ==========================================================================

import argparse
import glob
import os
import re
import sys

# ==========================================================================
# DEF and LEF reading
# ==========================================================================


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if match is None:
        raise SystemExit("FAIL: section %s missing" % name)
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place is None:
            raise SystemExit("FAIL: component %s is not placed" % words[1])
        components[words[1]] = (words[2], int(place.group(2)) / units,
                                int(place.group(3)) / units, place.group(4))

    pins = {}
    for entry in section(text, "PINS"):
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if layer is None or place is None:
            raise SystemExit("FAIL: pin %s has no placed shape" % name)
        pins[name] = (layer.group(1), int(place.group(2)) / units, int(place.group(3)) / units)

    nets = {}
    for entry in section(text, "NETS"):
        name = entry.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry)

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    return die, components, pins, nets, rows, units


def read_sizes():
    sizes = {}
    lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    for path in glob.glob(os.path.join(lef_folder, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# A configuration may source another's settings first, as the ECO sources
# the derivative's.
def read_settings(path):
    settings = {}
    for line in open(path):
        base = re.match(r"\s*source \[file dirname \[info script\]\]/([\w.]+)\s*$", line)
        if base:
            settings.update(read_settings(os.path.join(os.path.dirname(path), base.group(1))))
        match = re.match(r"\s*set settings\((\w+)\)\s+(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


# ==========================================================================
# Result collection
# ==========================================================================

results = []
pending = set()
if os.path.exists("signoff/pending"):
    for line in open("signoff/pending"):
        words = line.split()
        if words and not words[0].startswith("#"):
            pending.add(words[0])


# A failing item that signoff/pending lists is open; a passing one must not be listed.
def check(name, passed, detail):
    key = "%s_floorplan_%s" % (design_name, name.replace(" ", "_"))
    listed = key in pending
    if passed and listed:
        results.append((name, False))
        print("FAIL  %-28s %s, but signoff/pending still lists %s" % (name, detail, key))
    elif not passed and listed:
        results.append((name, True))
        print("open  %-28s %s (listed as %s)" % (name, detail, key))
    else:
        results.append((name, passed))
        print("%-5s %-28s %s" % ("ok" if passed else "FAIL", name, detail))


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))


# ==========================================================================
# Scan chains
# ==========================================================================


# Next chain element behind a net, through buffers that repair may have added.
def next_stop(net, chain, components, loads_of_net, driver_of_pin, extra_ports, depth):
    loads = loads_of_net.get(net, [])
    if ("PIN", "scan_out[%d]" % chain) in loads:
        return ("end", None, None)
    for instance, pin in loads:
        master = components.get(instance, ("",))[0]
        if pin == "SI" and master.startswith("SDF"):
            return ("flop", instance, pin)
        if pin == "D" and master.startswith("DLL"):
            return ("latch", instance, pin)
        if master in extra_ports and pin.startswith("scan_in"):
            return ("block", instance, pin)
    if depth >= 40:
        return None
    for instance, pin in loads:
        master = components.get(instance, ("",))[0]
        if pin == "A" and master.startswith(("BUF", "HB", "INV")):
            found = next_stop(driver_of_pin.get((instance, "Y")), chain, components, loads_of_net,
                              driver_of_pin, extra_ports, depth + 1)
            if found is not None:
                return found
    return None


def trace_chains(components, nets, chain_count, extra_ports=()):
    driver_of_pin = {}
    loads_of_net = {}
    for name, connections in nets.items():
        for instance, pin in connections:
            driver_of_pin[(instance, pin)] = name
        loads_of_net[name] = connections

    registers = {name for name, (master, *_rest) in components.items()
                 if is_register(master) and not master.startswith("DLL")}
    plain = sorted(name for name in registers if not components[name][0].startswith("SDF"))
    check("scan flops", not plain, "%d registers, %d not scan flops%s" % (
        len(registers), len(plain), (" (e.g. %s)" % plain[0]) if plain else ""))

    reached = set()
    lengths = []
    for chain in range(chain_count):
        net = driver_of_pin.get(("PIN", "scan_in[%d]" % chain))
        length = 0
        steps = 0
        while net is not None and steps < 200000:
            steps += 1
            found = next_stop(net, chain, components, loads_of_net, driver_of_pin, extra_ports, 0)
            if found is None:
                break
            kind, instance, pin = found
            if kind == "end":
                lengths.append(length)
                break
            if kind == "flop":
                reached.add(instance)
                length += 1
                net = driver_of_pin.get((instance, "QN"))
            elif kind == "latch":
                net = driver_of_pin.get((instance, "Q"))
            else:
                length += 1
                net = driver_of_pin.get((instance, pin.replace("scan_in", "scan_out")))
        if len(lengths) <= chain:
            lengths.append(-1)
    complete = all(length > 0 for length in lengths)
    check("scan chains", complete and len(lengths) == chain_count,
          "%d chains, lengths %s (-1: does not reach its scan_out)" % (chain_count, lengths))
    missing = registers - reached
    check("scan coverage", not missing, "%d of %d scan flops on a chain" % (len(reached), len(registers)))


# ==========================================================================
# Tile
# ==========================================================================


def check_tile(arguments):
    die, components, pins, nets, rows, _units = read_def(arguments.definition)
    settings = read_settings(arguments.settings)
    sizes = read_sizes()
    width = die[2] - die[0]
    height = die[3] - die[1]

    core_area = sum(int(count_x) * int(step_x) / 1000 * 0.27 for _x, _y, count_x, _count_y, step_x, _step_y in rows)
    cell_area = 0.0
    for name, (master, *_rest) in components.items():
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        size = sizes.get(master)
        if size is None:
            raise SystemExit("FAIL: no LEF size for %s" % master)
        cell_area += size[0] * size[1]
    utilization = 100.0 * cell_area / core_area
    check("utilization", 70.0 <= utilization <= 76.0,
          "%.1f%% of the core's rows (target 72%%, checked 70 to 76)" % utilization)
    check("aspect", 1.35 <= width / height <= 1.65, "%.1f x %.1f um, %.2f:1 (target 3:2)" % (width, height, width / height))

    chain_layers = settings.get("chain_layers", "").split()
    pairs = [("west_q_in", "east_q_out"), ("west_h_in", "east_h_out"), ("west_e_in", "east_e_out"),
             ("west_shadow_q_in", "east_shadow_q_out"), ("west_r_out", "east_r_in"),
             ("west_h_out", "east_h_in"), ("west_f_out", "east_f_in"),
             ("west_shadow_r_out", "east_shadow_r_in")]
    bad_side = []
    bad_offset = []
    for west, east in pairs:
        for name, (layer, x, y) in pins.items():
            if not name.startswith(west + "["):
                continue
            partner = east + name[len(west):]
            if partner not in pins:
                bad_offset.append(name)
                continue
            east_layer, east_x, east_y = pins[partner]
            if abs(x - die[0]) > 0.5 or abs(east_x - die[2]) > 0.5 or layer not in chain_layers \
                    or east_layer not in chain_layers or y - die[1] > 15.0:
                bad_side.append(name)
            if abs(y - east_y) > 0.001 or layer != east_layer:
                bad_offset.append(name)
    check("chain pin sides", not bad_side, "west_ on the west edge, east_ on the east edge, on %s, within 15 um of the south edge (%d off)"
          % ("/".join(chain_layers), len(bad_side)))
    check("chain pin offsets", not bad_offset, "each west_ pin at its east_ partner's height and layer (%d off)" % len(bad_offset))

    south = [name for name in pins if name.split("[")[0].startswith(("bcast_", "result_", "scan_")) or name in ("clk", "rst_n")]
    off_south = [name for name in south if abs(pins[name][2] - die[1]) > 0.5 or pins[name][0] != settings.get("south_layer", "M5")]
    check("south pins", not off_south and south, "%d broadcast, result, clock, reset and scan pins on the south edge (%d off)"
          % (len(south), len(off_south)))
    clock_x = pins.get("clk", ("", -1, -1))[1]
    check("clock pin", abs(clock_x - (die[0] + die[2]) / 2) <= 2.0, "clk at x = %.1f, tile centre %.1f" % (clock_x, (die[0] + die[2]) / 2))

    check("routing layers", settings.get("signal_layers") in ("M1-M6", "M2-M6"),
          "signal layers %s (limit M1 to M6)" % settings.get("signal_layers"))
    trace_chains(components, nets, int(settings.get("scan_chains", "2")))


# ==========================================================================
# Top
# ==========================================================================


def check_top(arguments):
    die, components, pins, nets, _rows, _units = read_def(arguments.definition)
    settings = read_settings(arguments.settings)
    settings.update(read_settings(arguments.config))
    for name in ("sram_orientation", "expected_srams", "expected_die"):
        if name not in settings:
            raise SystemExit("FAIL: %s sets no %s" % (arguments.config, name))
    tile_size = None
    for line in open(arguments.tile_lef):
        words = line.split()
        if words[:1] == ["SIZE"]:
            tile_size = (float(words[1]), float(words[3]))
    width = die[2] - die[0]
    height = die[3] - die[1]
    check("aspect", 3.5 <= width / height <= 4.5, "%.1f x %.1f um, %.2f:1 (target about 4:1)" % (width, height, width / height))
    expected_width, expected_height = (float(value) for value in settings["expected_die"].split())
    check("die", abs(width - expected_width) <= 0.01 and abs(height - expected_height) <= 0.01,
          "%.3f x %.3f um, %s expects %.3f x %.3f" % (width, height, design_name, expected_width, expected_height))

    tiles = {}
    for name, (master, x, y, orientation) in components.items():
        match = re.search(r"gen_tile\\?\[(\d+)\\?\]", name)
        if master == "pst_tile" and match:
            tiles[int(match.group(1))] = (x, y, orientation)
    check("tile count", sorted(tiles) == list(range(16)), "%d pst_tile instances" % len(tiles))
    if sorted(tiles) != list(range(16)):
        return
    row_a = [tiles[index] for index in range(8)]
    row_b = [tiles[index] for index in range(8, 16)]
    orientation_ok = all(tile[2] == "N" for tile in row_a) and all(tile[2] == "S" for tile in row_b)
    check("tile orientation", orientation_ok, "tiles 0 to 7 at R0, tiles 8 to 15 at R180")
    order_ok = all(row_a[index][0] < row_a[index + 1][0] for index in range(7)) \
        and all(row_b[index][0] > row_b[index + 1][0] for index in range(7)) \
        and min(tile[1] for tile in row_a) > max(tile[1] for tile in row_b)
    check("tile order", order_ok, "row A north, west to east; row B south, east to west")
    channels = []
    for row in (sorted(row_a), sorted(row_b)):
        for left, right in zip(row, row[1:]):
            channels.append(right[0] - left[0] - tile_size[0])
    check("channels", max(channels) <= 10.0 and min(channels) >= 0.0,
          "between tiles %.2f to %.2f um (limit 10)" % (min(channels), max(channels)))

    upright = ("N", "FN", "FS", "S")
    wanted = {"upright": upright, "split": upright, "turned": ("R90", "E", "W", "FE", "FW")}[settings["sram_orientation"]]
    words = settings["expected_srams"].split()
    expected = {master: int(count) for master, count in zip(words[0::2], words[1::2])}
    srams = [(master, orientation) for master, _x, _y, orientation in components.values() if master.startswith("fakeram")]
    placed = {}
    for master, _orientation in srams:
        placed[master] = placed.get(master, 0) + 1
    check("macros", placed == expected, "%s placed, %s expects %s" % (
        ", ".join("%d %s" % (count, master) for master, count in sorted(placed.items())) or "no SRAMs",
        design_name, ", ".join("%d %s" % (count, master) for master, count in sorted(expected.items()))))
    check("macro orientation", srams and all(orientation in wanted for _master, orientation in srams),
          "%d SRAMs, %s as the floorplan decided" % (len(srams), settings["sram_orientation"]))

    west = [name for name in pins if name.startswith("s_axis_") or name in ("clk", "rst_n")]
    east = [name for name in pins if name.startswith("m_axis_")]
    scan = [name for name in pins if name.startswith("scan_")]
    off = [name for name in west if abs(pins[name][1] - die[0]) > 0.5] \
        + [name for name in east if abs(pins[name][1] - die[2]) > 0.5] \
        + [name for name in scan if min(abs(pins[name][1] - die[0]), abs(pins[name][1] - die[2])) > 0.5]
    check("pin sides", not off and west and east,
          "%d stream, clock and reset pins on the west edge, %d on the east edge, %d scan pins on either end (%d off)"
          % (len(west), len(east), len(scan), len(off)))
    check("routing layers", settings.get("signal_layers", "").endswith("M7"), "signal layers %s (limit M1 to M7)" % settings.get("signal_layers"))
    trace_chains(components, nets, int(settings.get("scan_chains", "4")), extra_ports=("pst_tile",))


# ==========================================================================
# Main
# ==========================================================================


parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["tile", "top"])
parser.add_argument("definition")
parser.add_argument("settings")
parser.add_argument("--tile-lef")
parser.add_argument("--config", help="configuration of the top, flow/top/NAME.config.tcl")
arguments = parser.parse_args()

# Open items are keyed by the design, and at the top by its configuration.
if arguments.level == "tile":
    design_name = "pst_tile"
    check_tile(arguments)
elif arguments.config is None or not arguments.config.endswith(".config.tcl"):
    raise SystemExit("FAIL: the top needs --config NAME.config.tcl")
else:
    design_name = os.path.basename(arguments.config)[:-len(".config.tcl")]
    check_top(arguments)

failed = sum(1 for _name, passed in results if not passed)
print("%d passed, %d failed" % (len(results) - failed, failed))
sys.exit(1 if failed else 0)
