#!/usr/bin/env python3
# ==========================================================================
# power_sources.py : bump feed points of a top configuration
# ==========================================================================

"""Writes the [power] sources of a top configuration from its outline.

VDD pads stand at (25 + 50i, 25 + 50j) um and VSS pads at (50i, 50j) um, 16
um square on M9, and only pads that lie wholly inside the die are kept. Each
VDD pad feeds the M9 straps at its centre and one mesh pitch either side, at
the pad's centre row and 6 um above and below it. A VSS pad whose centre
falls between two VSS straps (a half bump pitch that is an even number of
half mesh pitches, as at 6.25 um) feeds the two straps half a pitch either
side; one centred on a VSS strap (an odd number, as at 50/9 um) feeds three,
as a VDD pad does. The pitch, the pad and the mesh come from the top's
layout settings, the die and any own mesh pitch from the configuration's.
"""

import argparse
import os
import re
import sys

PAD = 16.0
ROW_OFFSETS = (-6.0, 0.0, 6.0)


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


def pads(first, pitch, extent):
    centre = first
    found = []
    while centre + PAD / 2 <= extent:
        if centre - PAD / 2 >= 0:
            found.append(centre)
        centre += pitch
    return found


def points(columns, rows, strap_offsets):
    found = []
    for x in columns:
        for y in rows:
            for dx in strap_offsets:
                for dy in ROW_OFFSETS:
                    found.append((x + dx, y + dy))
    return found


def rows_text(name, found):
    lines = ["sources.%s = [" % name]
    for start in range(0, len(found), 3):
        group = found[start:start + 3]
        lines.append("  " + ", ".join('["M9", %.3f, %.3f]' % point for point in group) + ",")
    lines.append("]")
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("configuration")
parser.add_argument("--settings", default="flow/top/settings.tcl")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

common = read_settings(arguments.settings)
own = read_settings("flow/top/%s.config.tcl" % arguments.configuration)
try:
    width, height = (float(value) for value in own["expected_die"].split())
    pitch = float(common["bump_pitch"])
    mesh = float(own.get("mesh_pitch", common["mesh_pitch"]))
except (KeyError, ValueError) as error:
    sys.exit("power_sources: settings incomplete: %s" % error)

# VDD straps at the pad's centre and one mesh pitch either side; VSS straps
# likewise where they are centred on the pad, else half a pitch either side.
half_steps = (pitch / 2) / (mesh / 2)
if abs(half_steps - round(half_steps)) > 1e-3:
    sys.exit("power_sources: a half bump pitch of %.3f um is no whole number of half mesh pitches" % (pitch / 2))
vss_centred = round(half_steps) % 2 == 1
vss_offsets = (-mesh, 0.0, mesh) if vss_centred else (-mesh / 2, mesh / 2)
vdd = points(pads(pitch / 2, pitch, width), pads(pitch / 2, pitch, height), (-mesh, 0.0, mesh))
vss = points(pads(pitch, pitch, width), pads(pitch, pitch, height), vss_offsets)
vdd_pads = len(vdd) // 9
vss_pads = len(vss) // (3 * len(vss_offsets))

lines = [
    "# " + "=" * 74,
    "# %s.power.toml : bump feed points of %s" % (arguments.configuration, arguments.configuration),
    "# " + "=" * 74,
    "",
    "# Written by scripts/power_sources.py from the die of %s (%.3f x %.3f um):"
    % (arguments.configuration, width, height),
    "# %d VDD pads at (25 + 50i, 25 + 50j) um and %d VSS pads at (50i, 50j) um, 16 um"
    % (vdd_pads, vss_pads),
    "# square, each fed at the M9 straps under it. Edit the generator, not this file.",
    "[power]",
]
lines += rows_text("VDD", vdd) + rows_text("VSS", vss)
with open(arguments.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print("%s: %d VDD pads (%d points), %d VSS pads (%d points)"
      % (arguments.output, vdd_pads, len(vdd), vss_pads, len(vss)))
