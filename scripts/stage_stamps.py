#!/usr/bin/env python3
# ============================================================================
# stage_stamps.py : reuse flow stages whose inputs kept their content
# ============================================================================
"""The flow's make rules compare dates. A fresh checkout gives every source a
new date, so a kept build folder would be rebuilt from synthesis. This script
records a hash of each stage's inputs after a run ('save'), and before the
next run ('restore') dates the results of every leading stage whose inputs
hash the same, oldest stage first, so that make starts at the first stage
whose inputs changed."""

import hashlib
import os
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Inputs of each stage, on top of those of the stages before it
STAGES = [
    ("1", ["{rtl}", "constraints/{level}*.sdc", "flow/{level}/config.mk", "flow/Makefile",
           "flow/scripts/synth*.tcl", "flow/scripts/unit_report.tcl", "{views}"]),
    ("2", ["flow/{level}/*.tcl", "flow/scripts/scan_swap.tcl", "flow/scripts/floorplan*.tcl"]),
    ("3", ["flow/scripts/scan_stitch.tcl", "flow/scripts/place*.tcl", "flow/scripts/global_place*.tcl"]),
    ("4", ["flow/{level}/backend.mk", "flow/scripts/post_cts*.tcl", "flow/scripts/cts*.tcl"]),
    ("5", ["flow/scripts/route*.tcl", "flow/scripts/global_route*.tcl", "flow/scripts/detail_route*.tcl"]),
    ("6", ["{finals}", "flow/scripts/finish*.tcl", "flow/{level}/final.mk"]),
]

# The slice's last stage runs only the Vt swaps; the top's runs the route
# ECO, its route fix and the final report of its own as well
FINAL_SCRIPTS = {"rns_slice": "flow/scripts/final_eco.tcl", "rns_top": "flow/scripts/final*.tcl"}
OUTPUT_FOLDERS = ["results", "logs", "reports", "objects"]

# Results without a stage number that synthesis writes first
FIRST_OUTPUTS = ["clock_period.txt", "mem.json"]


def rtl_sources(level):
    """The RTL files that a level's synthesis reads: the slice reads those
    named in its VERILOG_FILES, the top every file in rtl/."""
    if level != "rns_slice":
        return sorted(ROOT.glob("rtl/*.sv"))
    config = (ROOT / "flow" / level / "config.mk").read_text()
    block = re.search(r"^export VERILOG_FILES\s*=(.*?)\)\s*$", config, re.S | re.M)
    if not block:
        sys.exit(f"stage_stamps: no VERILOG_FILES in flow/{level}/config.mk")
    names = re.findall(r"\b[\w]+\.sv\b", block.group(1))
    paths = [ROOT / "rtl" / name for name in names]
    missing = [str(path) for path in paths if not path.is_file()]
    if not names or missing:
        sys.exit(f"stage_stamps: RTL of {level} not found: {missing or 'empty list'}")
    return sorted(paths)


def digests(level):
    """Cumulative hash of each stage's inputs."""
    running = hashlib.sha256()
    found = []
    for stage, patterns in STAGES:
        for pattern in patterns:
            if pattern == "{rtl}":
                paths = rtl_sources(level)
            elif pattern == "{views}":
                # The top reads the slice's views; the slice has none
                paths = sorted(ROOT.glob("build/rns_slice/views/*.l*")) if level == "rns_top" else []
            else:
                paths = sorted(ROOT.glob(pattern.format(level=level, finals=FINAL_SCRIPTS[level])))
            for path in paths:
                running.update(str(path.relative_to(ROOT)).encode())
                running.update(path.read_bytes())
        found.append((stage, running.copy().hexdigest()))
    return found


def outputs(work, stage):
    """A stage's results in the order make builds them: numbered step by step."""
    first = []
    if stage == "1":
        first = sorted(path for name in FIRST_OUTPUTS for path in (work / "results").rglob(name))
    files = []
    for folder in OUTPUT_FOLDERS:
        base = work / folder
        if base.is_dir():
            files += [path for path in base.rglob(f"{stage}_*") if path.is_file()]
    return first + sorted(files, key=lambda path: (path.name, str(path)))


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("save", "restore"):
        sys.exit("usage: stage_stamps.py LEVEL save|restore")
    level, action = sys.argv[1], sys.argv[2]
    work = ROOT / "build" / level
    stamps = work / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)

    if action == "save":
        # A stage counts only while its results are newer than those before it
        newest = 0.0
        for stage, digest in digests(level):
            stamp = stamps / f"{stage}.sha256"
            files = outputs(work, stage)
            dates = [path.stat().st_mtime for path in files]
            # A failed stage leaves logs but no results
            has_results = any((work / "results") in path.parents for path in files)
            if has_results and min(dates) >= newest:
                stamp.write_text(digest + "\n")
                newest = max(dates)
            else:
                newest = float("inf")
                stamp.unlink(missing_ok=True)
        return

    # Dates after every source, in build order
    moment = time.time()
    for stage, digest in digests(level):
        stamp = stamps / f"{stage}.sha256"
        if not stamp.is_file() or stamp.read_text().strip() != digest:
            print(f"stage_stamps: {level} reruns from stage {stage}")
            return
        files = outputs(work, stage)
        if not files:
            print(f"stage_stamps: {level} reruns from stage {stage} (no results)")
            return
        for path in files:
            os.utime(path, (moment, moment))
            moment += 0.001
        moment += 1
    print(f"stage_stamps: {level} keeps every stage")


if __name__ == "__main__":
    main()
