#!/usr/bin/env python3
# ==========================================================================
# check_route.py : router violations and flow slack of a level
# ==========================================================================

import os
import re
import sys

level = sys.argv[1]
folder = sys.argv[2]

# ==========================================================================
# Pending rows of the project's own checks
# ==========================================================================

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
    else:
        state = "ok" if passed else ("open" if listed else "FAIL")
    results.append(passed != listed or (not passed and listed))
    print("%-5s %-32s %s" % (state, key, detail))


def last_number(path, pattern):
    if not os.path.exists(path):
        raise SystemExit("FAIL: %s missing" % path)
    values = re.findall(pattern, open(path).read())
    if not values:
        raise SystemExit("FAIL: no line matching '%s' in %s" % (pattern, path))
    return float(values[-1])

# ==========================================================================
# Router and timing
# ==========================================================================


# The top's ECO stage routes again after detailed routing, so its log has
# the last count where it exists. The clock-gating ECO routes and reports
# in its own last stage.
route_log = os.path.join(folder, "clock_gate_route.log")
final_log = route_log
if not os.path.exists(route_log):
    route_log = os.path.join(folder, "eco.log")
    final_log = os.path.join(folder, "final.log")
if not os.path.exists(route_log):
    route_log = os.path.join(folder, "route_detail.log")
violations = last_number(route_log, r"Number of violations = (\d+)")
judge("%s_route_violations" % level, violations == 0, "%d violations after detailed routing" % violations)

setup = last_number(final_log, r"worst slack max (-?[\d.]+)")
hold = last_number(final_log, r"worst slack min (-?[\d.]+)")
judge("%s_flow_setup_slack" % level, setup >= 0, "worst setup slack %.1f ps at SS in the flow's final report" % setup)
judge("%s_flow_hold_slack" % level, hold >= 0, "worst hold slack %.1f ps in the flow's final report" % hold)

failed = results.count(False)
print("%d passed, %d failed" % (len(results) - failed, failed))
sys.exit(1 if failed else 0)
