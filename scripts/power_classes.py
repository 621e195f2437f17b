#!/usr/bin/env python3
"""Power of sign-off runs by class and by unit, as a reStructuredText table.

Reads, for each run folder given (a sign-off run that judged power):
report.json (the power figures), power/instances.tsv (each instance's
internal, switching and leakage power) and power/clocks.log (the instances
that the power check counts as the clock network, its GROUP clock lines).

Classes are the power check's own: SRAMs and tiles (its macro figure),
clock network, registers (its sequential figure) and combinational cells;
leakage is given beside them as the part of the total that it is. The
macro figure is split into the SRAMs' Liberty power, the power that the
limits' power.macro_mw adds to each SRAM (read from the configuration's
limits file), and the tiles' power from their own run (the rest). Units are
the top-level instances (u_*) that the cells' names begin with; the clock
network and the macros are rows of their own.

    power_classes.py LABEL=RUN_FOLDER=LIMITS_FILE [LABEL=RUN_FOLDER=LIMITS_FILE ...]

Any missing file, figure or unread line stops the script with an error.
"""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "leakage_power_mw", "workload_ns")


def read_run(folder: Path, limits: Path) -> dict:
    macro_mw = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        sys.exit(f"{limits}: no [power.macro_mw]")
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"{folder}: report.json has no figure {', '.join(missing)}")
    run = {name: float(figures[name]) for name in FIGURES}

    clock_cells = set()
    clock_lines = 0
    for line in (folder / "power" / "clocks.log").read_text().splitlines():
        match = re.match(r"GROUP clock (\S+)$", line)
        if match:
            clock_cells.add(match.group(1))
            clock_lines += 1
    if not clock_lines:
        sys.exit(f"{folder}: power/clocks.log names no clock-network instance")

    units = {}
    sram_liberty = sram_leakage = sram_added = tile_rows = leakage = 0.0
    srams = tiles = 0
    with open(folder / "power" / "instances.tsv", newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if set(rows.fieldnames or ()) != expected:
            sys.exit(f"{folder}: power/instances.tsv has columns {rows.fieldnames}")
        for row in rows:
            total = float(row["total_w"]) * 1e3
            leak = float(row["leakage_w"]) * 1e3
            leakage += leak
            name, cell = row["instance"], row["cell"]
            if cell.startswith("fakeram"):
                if cell not in macro_mw:
                    sys.exit(f"{limits}: no power.macro_mw for {cell}")
                srams += 1
                sram_added += float(macro_mw[cell])
                sram_liberty += total
                sram_leakage += leak
                continue
            if cell == "pst_tile":
                tiles += 1
                tile_rows += total
                continue
            if name in clock_cells:
                unit = "clock network"
            else:
                match = re.match(r"(u_[a-z_]+)\.", name)
                unit = match.group(1) if match else "no unit in the name"
            power, leaks, count = units.get(unit, (0.0, 0.0, 0))
            units[unit] = (power + total, leaks + leak, count + 1)

    run.update(srams=srams, tiles=tiles, sram_liberty=sram_liberty, sram_leakage=sram_leakage,
               sram_added=sram_added, units=units, cell_leakage=leakage)
    run["tile_power"] = run["macro_power_mw"] - sram_liberty - sram_added
    if run["tile_power"] < -0.01:
        sys.exit(f"{folder}: macro power {run['macro_power_mw']:.3f} mW is less than the SRAMs' "
                 f"{sram_liberty + sram_added:.3f} mW")
    if tile_rows > 0.001:
        sys.exit(f"{folder}: tiles carry {tile_rows:.3f} mW in instances.tsv, which this split does not expect")
    parts = run["clock_power_mw"] + run["sequential_power_mw"] + run["combinational_power_mw"] + run["macro_power_mw"]
    if abs(parts - run["power_mw"]) > 0.01:
        sys.exit(f"{folder}: classes sum to {parts:.3f} mW, not the total {run['power_mw']:.3f} mW")
    return run


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER=LIMITS of a sign-off run that judged power")
    args = parser.parse_args()

    labels, runs = [], []
    for item in args.runs:
        parts = item.split("=")
        if len(parts) != 3:
            sys.exit(f"{item}: give LABEL=FOLDER=LIMITS")
        labels.append(parts[0])
        runs.append(read_run(Path(parts[1]), Path(parts[2])))

    def mw(value):
        text = f"{value:.2f}"
        return "0.00" if text == "-0.00" else text

    def delta(values):
        return [mw(values[-1] - values[0])] if len(values) > 1 else []

    header = ["Class (mW)"] + labels + (["difference"] if len(runs) > 1 else [])
    rows = []
    for label, key in (("SRAMs, Liberty power (estimate)", "sram_liberty"),
                       ("SRAMs, power.macro_mw added (estimate)", "sram_added"),
                       ("tiles, from the tile's run", "tile_power"),
                       ("clock network", "clock_power_mw"),
                       ("registers", "sequential_power_mw"),
                       ("combinational", "combinational_power_mw"),
                       ("total (estimate)", "power_mw"),
                       ("of which leakage", "leakage_power_mw")):
        values = [run[key] for run in runs]
        rows.append([label] + [mw(value) for value in values] + delta(values))
    rows.append(["SRAMs / tiles"] + [f"{run['srams']} / {run['tiles']}" for run in runs] + ([""] if len(runs) > 1 else []))
    rows.append(["workload (ns)"] + [f"{run['workload_ns']:.0f}" for run in runs] + ([""] if len(runs) > 1 else []))
    print(table(header, rows))
    print()

    names = sorted({unit for run in runs for unit in run["units"]},
                   key=lambda unit: (unit in ("clock network", "no unit in the name"), unit))
    header = ["Cells by unit (mW)"] + labels + (["difference"] if len(runs) > 1 else [])
    rows = []
    for unit in names:
        values = [run["units"].get(unit, (0.0, 0.0, 0))[0] for run in runs]
        rows.append([unit] + [mw(value) for value in values] + delta(values))
    values = [sum(power for power, _, _ in run["units"].values()) for run in runs]
    rows.append(["cells, total"] + [mw(value) for value in values] + delta(values))
    print(table(header, rows))


if __name__ == "__main__":
    main()
