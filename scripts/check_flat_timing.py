#!/usr/bin/env python3
# ==========================================================================
# check_flat_timing.py : summary and verdict of the flat timing runs
# ==========================================================================

import os
import re
import sys

TILES = 16
# Functional mode leaves the first scan flop of each tile's two chains
# unconstrained, behind the false path through the tiles' scan inputs. A
# timer that loses a clock leaves many more.
UNCONSTRAINED_ALLOWED = {"func": 2 * TILES, "shift": 0}
NUMBER = r"(-?\d+(?:\.\d+)?)"
LEVELS = ("tile", "strip", "flops", "srams", "inputs", "outputs")
PATH = r"worst %s %s slack " + NUMBER + r" from (\S+) to (\S+)$"

arguments = sys.argv[1:]
open_key = None
if arguments[:1] == ["--open-key"]:
    open_key = arguments[1]
    arguments = arguments[2:]
summary_file = arguments[0]
log_files = arguments[1:]
if not log_files:
    raise SystemExit("usage: check_flat_timing.py SUMMARY LOG...")


class Unread(Exception):
    pass


def line(text, pattern):
    found = re.search(pattern, text, re.MULTILINE)
    if not found:
        raise Unread("no line matching '%s'" % pattern)
    return found.groups()


def read_run(path):
    name = os.path.basename(path)
    expected = re.fullmatch(r"([a-z]+)_([A-Z]+)\.log", name)
    if not expected:
        raise Unread("log name is not MODE_CORNER.log")
    if not os.path.exists(path):
        raise Unread("log missing")
    text = open(path, errors="replace").read()

    run = {}
    (status,) = line(text, r"^exit status (\d+)$")
    if status != "0":
        raise Unread("run ended with exit status %s" % status)
    run["mode"], run["corner"] = line(text, r"^flat timing: mode (\w+), corner (\w+)$")
    if (run["mode"], run["corner"]) != expected.groups():
        raise Unread("log is of %s %s" % (run["mode"], run["corner"]))
    (run["timer"],) = line(text, r"^timer (.+)$")
    (seconds,) = line(text, r"^flat timing complete in " + NUMBER + " s$")
    run["seconds"] = float(seconds)
    (tiles,) = line(text, r"^tile parasitics read for (\d+) instances$")
    if int(tiles) != TILES:
        raise Unread("tile parasitics read for %s instances, not %d" % (tiles, TILES))
    run["unannotated"] = int(line(text, r"^Found (\d+) unannotated drivers")[0])
    run["unconstrained"] = int(line(text, r"^unconstrained endpoints (\d+)$")[0])
    run["clock"] = line(text, r"^clock arrival strip registers (%s) ps \(\d+\), tiles' registers (%s) ps \(\d+\), strip ([-+]\d+\.\d+) ps$"
                        % (NUMBER[1:-1], NUMBER[1:-1]))

    for side in ("max", "min"):
        section = text.split("section %s\n" % side, 1)
        if len(section) != 2:
            raise Unread("section %s missing" % side)
        body = section[1]
        worst = float(line(body, r"^worst slack %s " % side + NUMBER + "$")[0])
        total = float(line(body, r"^tns %s " % side + NUMBER + "$")[0])
        failing = int(line(body, r"^failing endpoints %s (\d+)$" % side)[0])
        slack, start, end = line(body, PATH % (side, "all"))
        if abs(float(slack) - worst) > 0.01:
            raise Unread("worst %s path %s against worst slack %.2f" % (side, slack, worst))
        if (failing > 0) != (worst < 0):
            raise Unread("%d failing %s endpoints at worst slack %.2f" % (failing, side, worst))
        run[side] = {"worst": worst, "total": total, "failing": failing, "start": start, "end": end}
        for level in LEVELS:
            slack, start, end = line(text, PATH % (side, level))
            run[side][level] = (float(slack), start, end)
    return run


# ==========================================================================
# Runs
# ==========================================================================

runs = []
problems = []
failed = set()
for path in log_files:
    try:
        run = read_run(path)
    except Unread as error:
        problems.append("%s: %s" % (path, error))
        failed.add(path)
        runs.append(None)
        continue
    runs.append(run)
    label = "%s %s" % (run["mode"], run["corner"])
    for side, check in (("max", "setup"), ("min", "hold")):
        if run[side]["worst"] < 0:
            problems.append("%s: %s slack %.2f ps, %d endpoints failing"
                            % (label, check, run[side]["worst"], run[side]["failing"]))
            failed.add(path)
    allowed = UNCONSTRAINED_ALLOWED.get(run["mode"], 0)
    if run["unconstrained"] > allowed:
        problems.append("%s: %d unconstrained endpoints, at most %d expected"
                        % (label, run["unconstrained"], allowed))
        failed.add(path)

# ==========================================================================
# Summary
# ==========================================================================

timers = sorted(set(run["timer"] for run in runs if run))
rows = ["Timer: %s" % (", ".join(timers) or "none read"), ""]
rows += ["%-6s %-6s %10s %11s %8s %10s %11s %8s %14s %9s"
         % ("Mode", "Corner", "WNS (ps)", "TNS (ps)", "Failing", "WHS (ps)", "THS (ps)", "Failing",
            "Unconstrained", "Time (s)")]
paths = []
for path, run in zip(log_files, runs):
    if run is None:
        rows.append("%-6s %s" % (os.path.basename(path), "unread"))
        continue
    setup, hold = run["max"], run["min"]
    rows.append("%-6s %-6s %10.2f %11.2f %8d %10.2f %11.2f %8d %14d %9.1f"
                % (run["mode"], run["corner"], setup["worst"], setup["total"], setup["failing"],
                   hold["worst"], hold["total"], hold["failing"], run["unconstrained"], run["seconds"]))
    paths.append("%s %s clock arrival: strip registers %s ps, tiles' registers %s ps, strip %s ps"
                 % ((run["mode"], run["corner"]) + tuple(run["clock"])))
    for side, check in (("max", "setup"), ("min", "hold")):
        paths.append("%s %s %s, worst %.2f ps: %s -> %s"
                     % (run["mode"], run["corner"], check, run[side]["worst"], run[side]["start"],
                        run[side]["end"]))
        for level in LEVELS:
            slack, start, end = run[side][level]
            paths.append("    %-7s %8.2f ps: %s -> %s" % (level, slack, start, end))

report = "\n".join(rows + [""] + paths + [""] + ["FAIL " + problem for problem in problems])
report += "\n%d passed, %d failed\n" % (len(log_files) - len(failed), len(failed))

# A miss that signoff/pending lists under the configuration's key is open;
# a key listed while everything passes is a failure of its own.
listed = False
if open_key and os.path.exists("signoff/pending"):
    listed = any(line.split()[:1] == [open_key] for line in open("signoff/pending"))
if problems and listed:
    report += "open  %s, listed in signoff/pending\n" % open_key
elif listed:
    report += "FAIL  nothing fails, but signoff/pending still lists %s\n" % open_key
with open(summary_file, "w") as out:
    out.write(report)
print(report, end="")
sys.exit(0 if (problems and listed) else 1 if (problems or listed) else 0)
