#!/usr/bin/env python3
"""SLVT share of the standard cells in the final netlists, top plus four slice copies."""

import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 28.0
SLICE_COPIES = 4

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
MACROS = re.compile(r"^(fakeram\w*|fakeregfile\w*|rtb_slice)$")
STD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DECLARATION = re.compile(r"^\s*(module|input|output|inout|wire|reg|assign|endmodule|supply0|supply1)\b")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def count_cells(path, module):
    """Masters of every instance in the netlist's one module, and the lines not understood."""
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    modules = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
    if modules != [module]:
        fail(f"{path} holds modules {modules}, expected only {module}")

    # One statement at a time: declarations, or an instance and its pins
    masters = Counter()
    unknown = Counter()
    body = re.sub(r"//[^\n]*", "", text)
    body = body[body.index(");") + 2:] if ");" in body else body
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            fail(f"{path}: statement not understood: {statement[:120]}")
        master = match.group(1)
        if STD_CELL.match(master) or MACROS.match(master):
            masters[master] += 1
        else:
            unknown[master] += 1
    return masters, unknown


def main():
    top_netlist = sys.argv[1] if len(sys.argv) > 1 else "build/rtb_top/6_final.v"
    slice_netlist = sys.argv[2] if len(sys.argv) > 2 else "build/rtb_slice/6_final.v"

    top, top_unknown = count_cells(top_netlist, "rtb_top")
    slice_cells, slice_unknown = count_cells(slice_netlist, "rtb_slice")

    failures = 0
    for name, unknown in ((top_netlist, top_unknown), (slice_netlist, slice_unknown)):
        if unknown:
            listed = ", ".join(f"{master} x{count}" for master, count in unknown.most_common(5))
            print(f"FAIL {name}: {sum(unknown.values())} instances of masters that are neither ASAP7 cells nor macros ({listed})")
            failures += 1

    if top.get("rtb_slice", 0) != SLICE_COPIES:
        print(f"FAIL {top_netlist} instantiates {top.get('rtb_slice', 0)} slices, expected {SLICE_COPIES}")
        failures += 1

    by_vt = Counter()
    by_level = {"top": Counter(), "slice": Counter()}
    for level, masters, copies in (("top", top, 1), ("slice", slice_cells, SLICE_COPIES)):
        for master, count in masters.items():
            match = STD_CELL.match(master)
            if match:
                by_level[level][match.group(1)] += count
                by_vt[match.group(1)] += count * copies

    total = sum(by_vt.values())
    if total == 0:
        fail("no standard cells found")
    for level, copies in (("top", 1), ("slice", SLICE_COPIES)):
        counts = by_level[level]
        cells = sum(counts.values())
        share = 100.0 * counts["SL"] / cells if cells else 0.0
        print(f"     {level:5} x{copies}: {cells:7d} cells, R {counts['R']}, L {counts['L']}, SL {counts['SL']} ({share:.1f}% SLVT)")
    print(f"     block: {total} cells, R {by_vt['R']}, L {by_vt['L']}, SL {by_vt['SL']}")

    share = 100.0 * by_vt["SL"] / total
    if share <= SLVT_LIMIT_PCT:
        print(f"PASS SLVT share {share:.2f}% of {total} standard cells (limit {SLVT_LIMIT_PCT:.0f}%)")
    else:
        print(f"FAIL SLVT share {share:.2f}% of {total} standard cells (limit {SLVT_LIMIT_PCT:.0f}%)")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:  # a crash is a failure, never a pass
        print(f"FAIL vt_share stopped: {error!r}")
        sys.exit(1)
