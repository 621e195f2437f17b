#!/usr/bin/env python3
# ==========================================================================
# check_slvt.py : Vt mix of the whole block
# ==========================================================================

import argparse
import os
import re
import sys
from collections import Counter

FLAVOURS = ("R", "L", "SL")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
STANDARD_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")


class CheckError(Exception):
    pass


# Placed cells of one DEF by master. Tap, filler and decap cells carry no
# logic and are left out, as the tile's own Vt check does.
def read_components(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    body = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if design is None or body is None:
        raise CheckError("no design name or no components in %s" % path)
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise CheckError("%s ends before END DESIGN" % path)
    entries = re.findall(r"^\s*- (\S+) (\S+)([^;]*);", body.group(2), re.M)
    if len(entries) != int(body.group(1)):
        raise CheckError("%s lists %s components and holds %d" % (path, body.group(1), len(entries)))

    masters = Counter()
    for name, master, rest in entries:
        if not re.search(r"\+ (PLACED|FIXED|COVER) ", rest):
            raise CheckError("component %s of %s is not placed" % (name, path))
        masters[master] += 1
    return design.group(1), masters


def flavours(masters, path):
    counts = Counter()
    macros = Counter()
    for master, count in masters.items():
        match = STANDARD_CELL.search(master)
        if match is None:
            macros[master] += count
        elif master.startswith(PHYSICAL):
            continue
        elif match.group(1) in FLAVOURS:
            counts[match.group(1)] += count
        else:
            raise CheckError("cell %s of %s has no known Vt flavour" % (master, path))
    if not counts:
        raise CheckError("no standard cells in %s" % path)
    return counts, macros


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the top and its tiles")
    parser.add_argument("top_def", help="routed DEF of pst_top")
    parser.add_argument("--tile-def", required=True, help="routed DEF of pst_tile")
    parser.add_argument("--tiles", type=int, default=16, help="tile instances the top must hold")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, percent")
    parser.add_argument("--config", required=True, help="configuration of the top, which keys the open item")
    arguments = parser.parse_args()
    pending_key = "%s_slvt_share" % arguments.config

    top_design, top_masters = read_components(arguments.top_def)
    tile_design, tile_masters = read_components(arguments.tile_def)
    if top_design != "pst_top" or tile_design != "pst_tile":
        raise CheckError("designs %s and %s, not pst_top and pst_tile" % (top_design, tile_design))
    top, top_macros = flavours(top_masters, arguments.top_def)
    tile, tile_macros = flavours(tile_masters, arguments.tile_def)
    if tile_macros:
        raise CheckError("the tile holds macros: %s" % " ".join(sorted(tile_macros)))
    tiles = top_macros.pop("pst_tile", 0)
    if tiles != arguments.tiles:
        raise CheckError("%s places %d pst_tile instances, not %d" % (arguments.top_def, tiles, arguments.tiles))

    block = Counter()
    for flavour in FLAVOURS:
        block[flavour] = top[flavour] + tiles * tile[flavour]

    # Report
    print("%-22s %9s %9s %9s %9s %7s" % ("level", "cells", "R", "L", "SL", "SLVT"))
    for label, counts in (("pst_tile, one", tile), ("pst_top, strip", top), ("block, %d tiles" % tiles, block)):
        total = sum(counts.values())
        print("%-22s %9d %9d %9d %9d %6.1f%%" % (label, total, counts["R"], counts["L"], counts["SL"],
                                                 100.0 * counts["SL"] / total))
    print("macros not counted: %s" % ", ".join("%s %d" % item for item in sorted(top_macros.items())))

    pending = set()
    if os.path.exists("signoff/pending"):
        for line in open("signoff/pending"):
            words = line.split()
            if words and not words[0].startswith("#"):
                pending.add(words[0])

    share = 100.0 * block["SL"] / sum(block.values())
    passed = share <= arguments.limit
    detail = "%d of %d cells SLVT, %.1f%% (limit %.0f%%)" % (block["SL"], sum(block.values()), share, arguments.limit)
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
