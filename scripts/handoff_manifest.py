#!/usr/bin/env python3
# ==========================================================================
# handoff_manifest.py : checksums and origin of the hand-off views
# ==========================================================================

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


# A sign-off run judges the DEF and GDS that the final stage writes beside
# its database, so a report older than the database judged an earlier one.
def signoff_run(report, database):
    if not os.path.exists(report):
        return "not judged (no %s)" % report
    with open(report) as stream:
        data = json.load(stream)
    verdict = data.get("verdict", "no verdict")
    when = None
    for key in ("finished", "time", "started", "date"):
        if isinstance(data.get(key), str):
            when = data[key]
            break
    if when is None:
        when = stamp(os.path.getmtime(report)) + " (file time)"
    text = "%s, %s (%s)" % (verdict, when, report)
    if os.path.getmtime(report) < os.path.getmtime(database):
        text += ", judged before the database was last written"
    return text


def check_result(path):
    if not os.path.exists(path):
        return "not run"
    with open(path) as stream:
        lines = stream.read().splitlines()
    gaps = [line.split("gap")[1].split("ps")[0].strip() for line in lines
            if line.startswith("ok   worst setup ") or line.startswith("ok   worst hold ")]
    verdict = lines[-1] if lines else "empty log"
    return "%s, setup and hold gaps %s ps" % (verdict, " / ".join(gaps))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "DATABASE", "REPORT"), required=True)
    parser.add_argument("--checks", nargs="*", default=[])
    arguments = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain")
    lines = [
        "LEYTE-PST hand-off views",
        "",
        "written   %s" % stamp(datetime.datetime.now().timestamp()),
        "commit    %s (%s)" % (commit, "clean work tree" if not changed else "work tree with uncommitted changes"),
        "",
    ]

    for name, database, report in arguments.level:
        folder = os.path.join(arguments.handoff, name)
        if not os.path.isdir(folder):
            sys.exit("no folder %s" % folder)
        lines += [
            "%s" % name,
            "  database  %s, %s, sha256 %s" % (database, stamp(os.path.getmtime(database)), sha256(database)),
            "  sign-off  %s" % signoff_run(report, database),
            "",
            "  %-28s %12s  %s" % ("view", "bytes", "sha256"),
        ]
        for view in sorted(os.listdir(folder)):
            path = os.path.join(folder, view)
            lines.append("  %-28s %12d  %s" % (view, os.path.getsize(path), sha256(path)))
        lines.append("")
        # A check belongs to the level in whose build folder it lies; both
        # top configurations name their files pst_top_*.
        checks = [path for path in arguments.checks if name in os.path.normpath(path).split(os.sep)[:-1]]
        if checks:
            lines.append("  standalone SDC read alone in OpenSTA, against the router on the working SDC")
            for path in checks:
                lines.append("  %-28s %s" % (os.path.basename(path).replace(".check", ".sdc"), check_result(path)))
            lines.append("")

    manifest = os.path.join(arguments.handoff, "MANIFEST.txt")
    with open(manifest, "w") as stream:
        stream.write("\n".join(lines))
    print("wrote %s" % manifest)


if __name__ == "__main__":
    main()
