#!/usr/bin/env python3
# ==========================================================================
# check_tile_targets.py : stage balance and Vt mix of a layout
# ==========================================================================

import os
import re
import sys

level = sys.argv[1]
report = sys.argv[2]
definition = sys.argv[3]

STAGE_SPREAD_PS = 60.0
SLVT_SHARE_PCT = 32.0

pending = set()
if os.path.exists("signoff/pending"):
    for line in open("signoff/pending"):
        words = line.split()
        if words and not words[0].startswith("#"):
            pending.add(words[0])

results = []


def judge(key, passed, detail):
    listed = key in pending
    if passed and listed:
        state = "FAIL"
        detail += ", but signoff/pending still lists it"
        results.append(False)
    elif not passed and listed:
        state = "open"
        results.append(True)
    else:
        state = "ok" if passed else "FAIL"
        results.append(passed)
    print("%-5s %-28s %s" % (state, key, detail))

# ==========================================================================
# Stage balance
# ==========================================================================


if level == "pst_tile":
    stages = {}
    for line in open(report):
        match = re.match(r"stage slack (stage\d) (-?[\d.]+) ps", line)
        if match:
            stages[match.group(1)] = float(match.group(2))
    if sorted(stages) != ["stage1", "stage2", "stage3", "stage4"]:
        raise SystemExit("FAIL: %s gives the slack of stages %s, not of all four" % (report, sorted(stages)))
    spread = max(stages.values()) - min(stages.values())
    detail = ", ".join("%s %.1f" % (name, stages[name]) for name in sorted(stages))
    judge("%s_stage_balance" % level, spread <= STAGE_SPREAD_PS,
          "worst setup slack by stage (ps): %s; spread %.1f ps (limit %.0f)" % (detail, spread, STAGE_SPREAD_PS))

# ==========================================================================
# Vt mix
# ==========================================================================

text = open(definition).read()
body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if body is None:
    raise SystemExit("FAIL: no components in %s" % definition)
masters = re.findall(r"^\s*- \S+ (\S+)", body.group(1), re.M)
cells = [master for master in masters if re.search(r"_ASAP7_75t_(R|L|SL)$", master)
         and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
if not cells:
    raise SystemExit("FAIL: no standard cells found in %s" % definition)
slvt = sum(1 for master in cells if master.endswith("_SL"))
share = 100.0 * slvt / len(cells)
judge("%s_slvt_share" % level, share <= SLVT_SHARE_PCT,
      "%d of %d cells SLVT, %.1f%% (limit %.0f%%)" % (slvt, len(cells), share, SLVT_SHARE_PCT))

failed = results.count(False)
print("%d passed, %d failed" % (len(results) - failed, failed))
sys.exit(1 if failed else 0)
