"""Hand-off views: their README, the withdrawn SRAM check, the comparison with sign-off and the
accuracy of the partitions' abstracts at the top."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]*)\}\]")


def spef_scale(path):
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                return line.split()[1]
    return "?"


def reference_pins(path):
    return sorted(set(REFERENCE.findall(Path(path).read_text())))


def readme(args):
    directory = Path(args.dir)
    level = args.level
    liberty = dict(args.liberty)
    files = [
        (f"{level}.v", "netlist of the routed level with its antenna diodes, fill and taps left out"),
        (f"{level}.gds, {level}.lef", "layout and abstract"),
        (f"{level}_CORNER.lib", "timing view of the level as a block"),
        (f"{level}_CORNER.spef", "parasitics of the routed level"),
        (f"{level}_MODE_CORNER.sdc", "constraints, for MODE func or shift"),
    ]
    width = max(len(name) for name, _ in files) + 2
    lines = [f"{level} hand-off views", ""]
    lines += ["Every file here can be read without the flow or the sign-off installation.", "", "Files", ""]
    lines += [f"  {name:{width}}{text}" for name, text in files]
    lines += [
        "",
        "Corners",
        "",
        f"  {'corner':8}{'SPEF':24}{'*C_UNIT':10}Liberty read with it",
    ]
    for corner in CORNERS:
        spef = f"{level}_{corner}.spef"
        lines.append(f"  {corner:8}{spef:24}{spef_scale(directory / spef) + ' PF':10}{liberty[corner]}")
    lines += [
        "",
        "The three SPEFs hold one extraction of the routed database and differ only in their",
        "*C_UNIT line. Sign-off takes maximum RC at the slow corner and minimum RC at the fast one,",
        "so every capacitance is scaled by 1.12 at slow and by 0.88 at fast, and by 1 at typ.",
        "Resistance is not scaled.",
        "",
        "Modes",
        "",
        "  func    scan_en and scan_mode held at 0, functional clock periods",
        "  shift   scan_en and scan_mode held at 1, clocks of 40 ns from the tester",
        "",
        "Each SDC is written by a timing session that read the routed database, the corner's SPEF",
        "and the flow's constraints in that mode, so every value is resolved. Clocks are",
        "propagated. Port delays count from the clock arrival at one register (-reference_pin),",
        "the one nearest the mean arrival of the clock's registers at that corner:",
        "",
    ]
    for mode in MODES:
        pins = {corner: reference_pins(directory / f"{level}_{mode}_{corner}.sdc") for corner in CORNERS}
        for corner in CORNERS:
            lines.append(f"  {level}_{mode}_{corner}.sdc: {', '.join(pins[corner]) or 'none'}")
        texts = [REFERENCE.sub("", (directory / f"{level}_{mode}_{corner}.sdc").read_text()) for corner in CORNERS]
        same = all(text == texts[0] for text in texts)
        lines.append(f"  The {mode} files {'differ only in these pins' if same else 'differ in more than these pins'}.")
        lines.append("")
    lines += [
        "Reading them",
        "",
        "Read the corner's Liberty files, the netlist, the mode's SDC for the corner and then the",
        "corner's SPEF. Sign-off times recovery, removal and clock-gating checks with setup and",
        "hold. OpenSTA does so by default (sta_recovery_removal_checks_enabled and",
        "sta_gated_clock_checks_enabled), and another timer may need them switched on.",
        "make views-check times every view so and compares its worst setup and hold slack with",
        "the sign-off run's.",
        "",
        "The netlist keeps the antenna diodes, which the flow's own netlist (6_final.v) leaves",
        "out with the other physical-only cells. The SPEFs name their pins, and a reader that",
        "misses them drops those nodes with the wire behind them.",
    ]
    (directory / "README.txt").write_text("\n".join(lines) + "\n")
    print(f"{level}: README.txt written")
    return 0


def sram(args):
    netlists = [Path(name) for name in args.netlists]
    if args.plant:
        target = [path for path in netlists if path.stem == args.plant]
        if not target:
            print(f"VIEWS_SRAM FAIL: no netlist of {args.plant} to plant into")
            return 1
        scratch = Path(args.scratch)
        scratch.mkdir(parents=True, exist_ok=True)
        copy = scratch / target[0].name
        shutil.copyfile(target[0], copy)
        text = copy.read_text()
        # One instance of the first withdrawn macro, placed ahead of the last endmodule.
        at = text.rindex("endmodule")
        text = text[:at] + f" {args.withdrawn[0]} planted_sram ();\n" + text[at:]
        copy.write_text(text)
        netlists = [copy if path == target[0] else path for path in netlists]
        print(f"planted one {args.withdrawn[0]} in {copy}")
    pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, args.withdrawn)) + r")\s+(\S+)")
    found = 0
    for path in netlists:
        module = ""
        with open(path) as netlist:
            for number, line in enumerate(netlist, 1):
                if line.startswith("module "):
                    module = line.split()[1].split("(")[0]
                match = pattern.match(line)
                if match:
                    print(f"VIEWS_SRAM FAIL {path}:{number}: {module} holds {match.group(2)} of {match.group(1)}")
                    found += 1
    if found:
        return 1
    print(f"VIEWS_SRAM PASS: no {', '.join(args.withdrawn)} in {len(netlists)} netlists")
    return 0


def slacks(logs):
    found = {}
    for log in Path(logs).glob("*.log"):
        for line in log.read_text().splitlines():
            fields = line.split()
            if fields and fields[0] == "VIEW_SLACK":
                level, mode, corner, check, slack = fields[1:6]
                found[(level, mode, corner, check)] = float(slack)
    return found


def compare(args):
    found = slacks(args.logs)
    reports = {level: json.loads(Path(path).read_text())["figures"] for level, path in args.report}
    tolerance = args.tolerance_ps
    print(f"{'level':10}{'mode':7}{'corner':7}{'check':7}{'sign-off ns':>13}{'views ns':>11}{'diff ps':>9}")
    failures = 0
    for level, figures in reports.items():
        for mode in MODES:
            for corner, name in CORNERS.items():
                for check in ("setup", "hold"):
                    expected = figures.get(f"{check}_slack_{mode}_{name}_ns")
                    measured = found.get((level, mode, corner, check))
                    if expected is None or measured is None:
                        print(f"{level:10}{mode:7}{corner:7}{check:7}{'missing':>13}")
                        failures += 1
                        continue
                    difference = (measured - expected) * 1000
                    mark = "" if abs(difference) <= tolerance else "  over"
                    failures += bool(mark)
                    print(f"{level:10}{mode:7}{corner:7}{check:7}{expected:13.6f}{measured:11.6f}{difference:9.2f}{mark}")
    print(f"views against sign-off: {failures} of {len(reports) * 12} figures missing or over {tolerance} ps")
    return 1 if failures else 0


KINDS = ("abstract", "flat", "flat_views_sdc")
FLAT_LINE = re.compile(r"^FLAT_(SETUP|HOLD) \S+ (\w+) (\w+): WNS (\S+) ns")


def accuracy_lines(logs):
    found = {}
    for log in Path(logs).glob("*.log"):
        for line in log.read_text().splitlines():
            fields = line.split()
            if len(fields) >= 8 and fields[0] == "ACCURACY":
                kind, mode, corner, where, direction, check, slack = fields[1:8]
                ends = fields[8:10] if len(fields) >= 10 else ["", ""]
                value = None if slack == "none" else float(slack)
                found[(kind, mode, corner, where, direction, check)] = (value, *ends)
    return found


def accuracy(args):
    found = accuracy_lines(args.logs)
    figures = json.loads(Path(args.report).read_text())["figures"]
    flat_logs = {}
    for log in Path(args.flat_logs).glob("*.log"):
        for line in log.read_text().splitlines():
            match = FLAT_LINE.match(line)
            if match:
                check, corner, mode, wns = match.groups()
                flat_logs[(mode, corner, check.lower())] = float(wns)

    def show(value, digits=4):
        return "-" if value is None else f"{value:.{digits}f}"

    def slack(kind, mode, corner, where, direction, check):
        return found.get((kind, mode, corner, where, direction, check), (None, "", ""))

    print("Worst slack (ns). sign-off: its report. abstract: the top's views with the partitions'")
    print("Liberty. flat: the partition's netlist in every u_partN, with the flow's SDC (flat) or the")
    print("top's view SDC (view SDC). flat run: make btrx_top-flat-timing of the build, on 6_final.v.")
    print(f"{'mode':7}{'corner':7}{'check':7}{'sign-off':>10}{'abstract':>10}{'flat':>10}{'view SDC':>10}{'flat run':>10}")
    missing = 0
    for mode in MODES:
        for corner, name in CORNERS.items():
            for check in ("setup", "hold"):
                values = [slack(kind, mode, corner, "all", "-", check)[0] for kind in KINDS]
                missing += values.count(None)
                print(f"{mode:7}{corner:7}{check:7}{show(figures.get(f'{check}_slack_{mode}_{name}_ns')):>10}"
                      + "".join(f"{show(value):>10}" for value in values)
                      + f"{show(flat_logs.get((mode, corner, check)), 3):>10}")

    print()
    print("Paths through each partition's data pins: worst slack (ns), and the view SDC's flat figure")
    print("less the abstract's (ps)")
    print(f"{'mode':7}{'corner':7}{'part':9}{'pins':8}{'check':7}{'abstract':>10}{'flat':>10}{'view SDC':>10}{'diff':>8}"
          "  abstract path; view SDC path")
    worst = {}
    partitions = sorted({key[3] for key in found if key[3] != "all"})
    for mode in MODES:
        for corner in CORNERS:
            for partition in partitions:
                for direction in ("input", "output"):
                    for check in ("setup", "hold"):
                        abstract, flat, same = (slack(kind, mode, corner, partition, direction, check) for kind in KINDS)
                        difference = None
                        if abstract[0] is not None and same[0] is not None:
                            difference = (same[0] - abstract[0]) * 1000
                            key = (direction, check)
                            if key not in worst or abs(difference) > abs(worst[key][0]):
                                worst[key] = (difference, mode, corner, partition)
                        print(f"{mode:7}{corner:7}{partition:9}{direction:8}{check:7}{show(abstract[0]):>10}"
                              f"{show(flat[0]):>10}{show(same[0]):>10}{show(difference, 1):>8}"
                              f"  {abstract[1]} -> {abstract[2]}; {same[1]} -> {same[2]}")
    print()
    for (direction, check), (difference, mode, corner, partition) in sorted(worst.items()):
        print(f"largest difference, {direction} {check}: {difference:.1f} ps ({mode} {corner} {partition})")
    if missing:
        print(f"{missing} worst-slack figures missing")
    return 1 if missing else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("readme")
    command.add_argument("--level", required=True)
    command.add_argument("--dir", required=True)
    command.add_argument("--liberty", nargs=2, action="append", required=True, metavar=("CORNER", "FILES"))
    command.set_defaults(run=readme)

    command = commands.add_parser("sram")
    command.add_argument("--withdrawn", action="append", required=True)
    command.add_argument("--plant")
    command.add_argument("--scratch")
    command.add_argument("netlists", nargs="+")
    command.set_defaults(run=sram)

    command = commands.add_parser("compare")
    command.add_argument("--logs", required=True)
    command.add_argument("--report", nargs=2, action="append", required=True, metavar=("LEVEL", "JSON"))
    command.add_argument("--tolerance-ps", type=float, default=3.0)
    command.set_defaults(run=compare)

    command = commands.add_parser("accuracy")
    command.add_argument("--logs", required=True)
    command.add_argument("--flat-logs", required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=accuracy)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
