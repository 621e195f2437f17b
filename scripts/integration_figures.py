#!/usr/bin/env python3
# ==========================================================================
# integration_figures.py : figures of the Integration Notes from the views
# ==========================================================================

import argparse
import collections
import csv
import json
import pathlib
import re
import sys


def lef_pins(path):
    text = path.read_text()
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+)", text).groups())
    groups = collections.defaultdict(list)
    for name, body in re.findall(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
        for layer, rects in re.findall(r"LAYER (\w+) ;\s*((?:RECT[^;]*;\s*)+)", body):
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", rects):
                x0, y0, x1, y1 = map(float, rect)
                if x0 == 0:
                    edge = "west"
                elif abs(x1 - width) < 1e-6:
                    edge = "east"
                elif y0 == 0:
                    edge = "south"
                elif abs(y1 - height) < 1e-6:
                    edge = "north"
                else:
                    edge = "inside"
                bus = re.sub(r"\[\d+\]$", "", name)
                groups[(edge, bus, layer)].append((x0, y0, x1, y1))
    obstructed = re.findall(r"LAYER (M\d) ;", text.split("OBS")[-1])
    return width, height, groups, obstructed


def print_lef(label, path):
    width, height, groups, obstructed = lef_pins(path)
    print(f"== {label} LEF {path}")
    print(f"size {width:.3f} x {height:.3f} um, aspect {width / height:.2f}:1, obstruction {' '.join(obstructed)}")
    for (edge, bus, layer), rects in sorted(groups.items()):
        along = [v for r in rects for v in ((r[1], r[3]) if edge in ("west", "east") else (r[0], r[2]))]
        axis = "y" if edge in ("west", "east") else "x"
        if edge == "inside":
            print(f"{edge:6s} {bus:20s} {layer:3s} {len(rects):4d}"
                  f"  x {min(r[0] for r in rects):.3f} to {max(r[2] for r in rects):.3f}"
                  f"  y {min(r[1] for r in rects):.3f} to {max(r[3] for r in rects):.3f}"
                  f"  first {rects[0][2] - rects[0][0]:.3f} x {rects[0][3] - rects[0][1]:.3f}")
            continue
        print(f"{edge:6s} {bus:20s} {layer:3s} {len(rects):4d}  {axis} {min(along):.3f} to {max(along):.3f}")


def print_liberty(folder, design):
    print(f"== {design} Liberty, clk pin")
    for corner in ("SS", "TT", "FF"):
        path = folder / f"{design}_{corner}.lib"
        if not path.exists():
            print(f"{corner} missing {path}")
            continue
        text = path.read_text()
        pin = text[text.index('pin("clk")'):]
        capacitance = re.search(r"\bcapacitance : (\S+);", pin).group(1)
        paths = {kind: re.search(kind + r".*?cell_rise\(\w+\) \{\s*values\(\"([^\"]*)\"", pin, re.S).group(1).split(",")
                 for kind in ("min_clock_tree_path", "max_clock_tree_path")}
        print(f"{corner} capacitance {capacitance} fF, clock tree path rise at 0 ps slew "
              f"{paths['min_clock_tree_path'][0]} to {paths['max_clock_tree_path'][0]} ps")


def print_report(label, folder, items):
    path = folder / "report.json"
    print(f"== {label} sign-off {path}")
    if not path.exists():
        print("missing")
        return
    report = json.loads(path.read_text())
    figures = report["figures"]
    print(f"verdict {report['verdict']}")
    for name in ("die_width_um", "die_height_um", "die_area_um2", "power_mw", "workload_ns", "workload_energy_nj",
                 "ir_drop_pct", "clock_slew_ps", "port_skew_ns", "setup_slack_ns", "hold_slack_ns",
                 "setup_slack_shift_SS_ns", "hold_slack_shift_SS_ns", "bench_cycles_per_subread",
                 "bench_latency_cycles", "mutants_percent", "control_mutants_percent"):
        if name in figures:
            print(f"{name:28s} {figures[name]}")
    for corner in ("SS", "TT", "FF"):
        name = f"clock_arrival_clk_func_{corner}_ns"
        if name in figures:
            print(f"{name:28s} {figures[name]}")
    for check, item_prefixes in items.items():
        for item in report["checks"].get(check, {}).get("items", []):
            if any(item["name"].startswith(prefix) for prefix in item_prefixes):
                print(f"{check}/{item['name']}: {item['status']}: {item['text']}")


def print_power(folder):
    path = folder / "power" / "instances.tsv"
    if not path.exists():
        return
    totals = collections.defaultdict(float)
    with path.open() as table:
        for row in csv.DictReader(table, delimiter="\t"):
            cell = row["cell"]
            kind = cell if cell.startswith("fakeram") or cell == "pst_tile" else "strip cells"
            totals[kind] += float(row["total_w"]) * 1000
    print("== power by kind from the instance list, mW (tiles count with their own run, the SRAMs also with power.macro_mw)")
    for kind, value in sorted(totals.items()):
        print(f"{kind:20s} {value:.2f}")


def print_bench(folder):
    logs = sorted((folder / "bench").glob("run.*.log"))
    print(f"== bench logs {folder / 'bench'}, {len(logs)} runs")
    outputs = records = readbacks = 0
    ready = collections.Counter()
    for log in logs:
        for line in log.read_text().splitlines():
            found = re.search(r"(\d+) outputs checked \((\d+) records, (\d+) readbacks\)", line)
            if line.startswith("SUMMARY test") and found:
                outputs += int(found.group(1))
                records += int(found.group(2))
                readbacks += int(found.group(3))
            if line.startswith("CHECK s_axis_tready high"):
                ready[line] += 1
    print(f"outputs compared {outputs}, records {records}, readbacks {readbacks}")
    for line, count in ready.items():
        print(f"{count} x {line}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-views", type=pathlib.Path, default=pathlib.Path("build/pst_top/views"))
    parser.add_argument("--tile-build", type=pathlib.Path, default=pathlib.Path("build/pst_tile"))
    parser.add_argument("--top-signoff", type=pathlib.Path, required=True)
    parser.add_argument("--tile-signoff", type=pathlib.Path, required=True)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    arguments = parser.parse_args()

    print_lef("pst_top", arguments.top_views / "pst_top.lef")
    print_lef("pst_tile", arguments.tile_build / "pst_tile.lef")
    print_liberty(arguments.top_views, "pst_top")
    print_report("pst_top", arguments.top_signoff,
                 {"clocks": ["port_skew/func", "slew/func", "tree/func"], "ir": ["drop/"], "power": ["total"],
                  "slack": ["setup/func", "hold/func", "output_setup/func", "output_hold/func", "setup/shift/SS",
                            "hold/shift"],
                  "drc": ["deck"], "bench": ["run/"], "gatesim": ["final/"]})
    print_power(arguments.top_signoff)
    print_bench(arguments.top_signoff)
    print_report("pst_tile", arguments.tile_signoff, {"ir": ["drop/"], "power": ["total"]})

    print(f"== open items {arguments.pending}")
    for line in arguments.pending.read_text().splitlines():
        if line and not line.startswith("#"):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
