#!/usr/bin/env python3
"""Window activities from SAIF files that all start at time zero.

Each window is the difference of two runs of the same seed that stop at the
window's start and at its end. The output has one line a net bit below the
design instance: its name with levels joined by dots (as the netlists name
registers), then the density in transitions per ps and the duty of each
window in turn.
Usage: idle_power_activity.py SCOPE OUT START_A.saif END_A.saif [START_B.saif END_B.saif ...]
"""

import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")
ARRAY_BIT = re.compile(r"^(.*)\[(\d+)\]\[(\d+)\]$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_saif(path, scope):
    """{dotted name: (T1, TC)} for every net under the scope, and the duration."""
    try:
        with open(path) as saif:
            text = saif.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+1\s*ps\)", text)
    if not duration or not timescale:
        fail(f"{path}: no DURATION or a time scale other than 1 ps")

    nets = {}
    path_stack = []
    depth_stack = []
    depth = 0
    tokens = TOKEN.findall(text)
    index = 0
    scope_levels = scope.split("/")
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            depth += 1
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword == "INSTANCE":
                path_stack.append(tokens[index + 2].replace("\\", ""))
                depth_stack.append(depth)
                index += 3
                continue
            if keyword == "NET" or keyword in ("SAIFILE", "SAIFVERSION", "DIRECTION", "PROGRAM_NAME",
                                               "DIVIDER", "TIMESCALE", "DURATION"):
                index += 1
                continue
            # A net entry: name, then (T0 n) (T1 n) ... (TC n)
            name = keyword.replace("\\", "")
            values = {}
            index += 2
            while tokens[index] == "(":
                values[tokens[index + 1]] = int(tokens[index + 2])
                index += 4
            depth -= 1  # the net's closing parenthesis
            index += 1
            if path_stack[:len(scope_levels)] == scope_levels:
                below = path_stack[len(scope_levels):]
                nets[".".join(below + [name])] = (values.get("T1", 0), values.get("TC", 0),
                                                  values.get("TX", 0) + values.get("TZ", 0))
            continue
        if token == ")":
            if depth_stack and depth_stack[-1] == depth:
                depth_stack.pop()
                path_stack.pop()
            depth -= 1
        index += 1
    if not nets:
        fail(f"{path}: no nets under {scope}")
    return int(duration.group(1)), nets


def main():
    if len(sys.argv) < 5 or len(sys.argv) % 2 == 0:
        fail("usage: idle_power_activity.py SCOPE OUT START.saif END.saif [START.saif END.saif ...]")
    scope, out = sys.argv[1], sys.argv[2]
    runs = [read_saif(path, scope) for path in sys.argv[3:]]

    windows = []
    for (start, before), (end, after) in zip(runs[0::2], runs[1::2]):
        if end <= start:
            fail(f"window from {start} to {end} ps is empty")
        windows.append((end - start, before, after))

    names = sorted(set.intersection(*[set(after) for _, _, after in windows]))

    # Synthesis flattens an unpacked array of vectors that meets a port
    # (logic [W-1:0] x [N]) into one vector with element 0 in its top bits,
    # so x[e][b] is also known as x[(N-1-e)*W + b]
    shapes = {}
    for name in names:
        match = ARRAY_BIT.match(name)
        if match:
            base, element, bit = match.group(1), int(match.group(2)), int(match.group(3))
            elements, width = shapes.get(base, (0, 0))
            shapes[base] = (max(elements, element + 1), max(width, bit + 1))
    aliases = {}
    known = set(names)
    for name in names:
        match = ARRAY_BIT.match(name)
        if match:
            base, element, bit = match.group(1), int(match.group(2)), int(match.group(3))
            elements, width = shapes[base]
            alias = f"{base}[{(elements - 1 - element) * width + bit}]"
            if alias not in known:
                aliases[alias] = name
    unknown = 0
    lines = {}
    with open(out, "w") as table:
        for name in names:
            fields = []
            for length, before, after in windows:
                high_before, toggles_before, unknown_before = before.get(name, (0, 0, 0))
                high_after, toggles_after, unknown_after = after[name]
                if unknown_after - unknown_before > 0:
                    unknown += 1
                density = (toggles_after - toggles_before) / length
                duty = min(max((high_after - high_before) / length, 0.0), 1.0)
                fields.append(f"{density:.6e} {duty:.4f}")
            table.write(f"{name} {' '.join(fields)}\n")
            lines[name] = f"{' '.join(fields)}"
        for alias, name in sorted(aliases.items()):
            table.write(f"{alias} {lines[name]}\n")
    print(f"     {len(names)} net bits under {scope}, {unknown} of them unknown for part of a window, "
          f"{len(aliases)} flattened array names added")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL idle_power_activity stopped: {error!r}")
        sys.exit(1)
