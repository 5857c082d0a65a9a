"""Rewrite each kit clock gate of a formal copy as a clock enable on the main clock.

The gate's latch holds GATE = enable | ~rst_n across the high phase, so a register behind it
takes its input exactly at the rising edges where that term is high. The copies hold scan_en
low, so the test enable is dropped.
"""
import re
import sys

GATE = re.compile(
    r"btrx_clock_gate\s+(\w+)\s*\(\s*"
    r"\.clk\s*\(\s*(\w+)\s*\)\s*,\s*"
    r"\.rst_n\s*\(\s*(\w+)\s*\)\s*,\s*"
    r"\.enable\s*\((.*?)\)\s*,\s*"
    r"\.test_enable\s*\(\s*\w+\s*\)\s*,\s*"
    r"\.gated_clk\s*\(\s*(\w+)\s*\)\s*\);",
    re.S,
)

for path in sys.argv[1:]:
    text = open(path).read()
    gates = GATE.findall(text)
    if not gates:
        sys.exit(f"{path}: no clock gate found")

    def enable(match):
        _, _, reset, term, gated = match.groups()
        return f"logic {gated}_enable;\n\n    assign {gated}_enable = ({term}) || !{reset};"

    text = GATE.sub(enable, text)

    for _, clock, _, _, gated in gates:
        flop = re.compile(r"always_ff @\(posedge " + gated + r"\) begin")
        text, count = flop.subn(f"always_ff @(posedge {clock}) if ({gated}_enable) begin", text)
        if count == 0:
            sys.exit(f"{path}: no register behind {gated}")

    open(path, "w").write(text)
    print(f"{path}: {len(gates)} clock gates as enables")
