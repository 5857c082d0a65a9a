#!/usr/bin/env python3
"""Prints the figures that doc/integration.rst quotes, from one build folder.

    python3 scripts/integration_figures.py [BUILD]      (default: build)

It reads, and names beside each figure:
  signoff/btrx_top/report.json and signoff/btrx_part/report.json   sign-off figures
  btrx_top/flat_timing/{slow,fast}-func.log                       flat clock arrivals
  btrx_*/logs/6_9_ir_drop.log                                     own IR check
  btrx_*/logs/3_3_place_gp.log                                    scan stitch counts
  btrx_top/logs/*.log                                             diodes at the partitions' edges
  views/btrx_*/btrx_*.v                                           antenna cells in the final netlists
It writes nothing. A source that is missing, or a line it looks for and does not find, ends it
with exit status 1 after it has printed what it could; the notes are then not to be updated from it.
"""
import glob
import json
import os
import re
import sys

build = sys.argv[1] if len(sys.argv) > 1 else "build"
missing = []


def read(path):
    full = os.path.join(build, path)
    if not os.path.isfile(full):
        missing.append(path)
        return None
    with open(full, errors="replace") as handle:
        return handle.read()


def lines(path, pattern):
    text = read(path)
    if text is None:
        return []
    found = [line for line in text.splitlines() if re.search(pattern, line)]
    if not found:
        missing.append(f"{path}: no line matching {pattern!r}")
    return found


def report(level):
    text = read(f"signoff/{level}/report.json")
    return json.loads(text) if text else None


def section(title):
    print(f"\n{title}\n{'-' * len(title)}")


for level in ("btrx_top", "btrx_part"):
    data = report(level)
    section(f"{level}: signoff/{level}/report.json")
    if not data:
        continue
    fig = data["figures"]
    print(f"verdict {data['verdict']}, release {data['release']}, not run: {', '.join(data.get('not_run', [])) or 'none'}")
    for key in ("setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
                "clock_slew_ps", "power_mw", "clock_power_mw", "ir_drop_pct", "ir_drop_mv", "placed_cells",
                "cell_area_um2", "utilisation_pct", "wire_length_um", "router_violations", "drc_violations"):
        if key in fig:
            print(f"  {key} = {fig[key]:.6g}")
        else:
            missing.append(f"signoff/{level}/report.json: figure {key}")
    for key in sorted(fig):
        if key.startswith(("clock_arrival_", "wire_length_Metal", "wire_length_TopMetal",
                           "setup_slack_func", "hold_slack_func", "setup_slack_shift", "hold_slack_shift")):
            print(f"  {key} = {fig[key]:.6g}")

section("flat clock arrivals: btrx_top/flat_timing/*-func.log")
for corner in ("slow", "fast"):
    path = f"btrx_top/flat_timing/{corner}-func.log"
    for line in lines(path, r"^(top|u_part\d) |^clock |^CLOCK_|^FLAT_"):
        print(f"  {corner}: {line}")

section("own IR check: btrx_*/logs/6_9_ir_drop.log")
for level in ("btrx_part", "btrx_top"):
    for line in lines(f"{level}/logs/6_9_ir_drop.log", r"^IR_DROP_|^IR_CURRENT_VDD"):
        print(f"  {level}: {line}")

section("scan stitch: btrx_*/logs/3_3_place_gp.log")
for level in ("btrx_part", "btrx_top"):
    for line in lines(f"{level}/logs/3_3_place_gp.log", r"FLW-002[12]"):
        print(f"  {level}: {line.strip()}")

section("antenna cells")
top_logs = sorted(glob.glob(os.path.join(build, "btrx_top/logs/*.log")))
diodes = [line.strip() for log in top_logs for line in open(log, errors="replace") if "FLW-0080" in line]
if diodes:
    print(f"  btrx_top: {diodes[-1]}")
else:
    missing.append("btrx_top/logs/*.log: no FLW-0080 line")
for level in ("btrx_top", "btrx_part"):
    text = read(f"views/{level}/{level}.v")
    if text is not None:
        print(f"  {level}: {len(re.findall(r'^ *sg13g2_antennanp ', text, re.M))} sg13g2_antennanp in views/{level}/{level}.v")

if missing:
    print("\nINTEGRATION_FIGURES FAIL, not found:\n  " + "\n  ".join(missing))
    sys.exit(1)
print("\nINTEGRATION_FIGURES PASS every source read")
