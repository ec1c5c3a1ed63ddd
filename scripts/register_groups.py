#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# register_groups.py  registers by clock gate or free-running clock
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys


def fail(message):
    sys.exit(f"register_groups: FAIL, {message}")


def compress(names):
    """Bits of one register as name[low:high] runs, names kept in order."""
    bits = collections.OrderedDict()
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            bits.setdefault(name, [])
    parts = []
    for base, indices in bits.items():
        if not indices:
            parts.append(base)
            continue
        indices.sort()
        runs = []
        start = previous = indices[0]
        for index in indices[1:]:
            if index != previous + 1:
                runs.append((start, previous))
                start = index
            previous = index
        runs.append((start, previous))
        parts.append(base + "[" + ",".join(f"{a}" if a == b else f"{b}:{a}" for a, b in runs) + "]")
    return " ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="register record of the synthesis")
    parser.add_argument("--expect", type=int, required=True, help="register count of the reference build")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    groups = collections.OrderedDict()
    count = 0
    with open(args.registers) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"unparsed register record line: {line.strip()}")
            if fields[1] != "kept":
                fail(f"register {fields[0]} is {fields[1]}, not kept")
            count += 1
            match = re.match(r"behind the clock gate (\S+)$", fields[5])
            if match:
                gate = match.group(1)
                key = ("RTL gate" if gate.endswith("u_cell") else "inferred gate", gate)
            elif fields[5] == "-":
                lane = re.match(r"gen_lane\[(\d)\]\.", fields[0])
                key = ("free-running", f"rx_clk{lane.group(1)}" if lane else "core_clk")
            else:
                fail(f"register {fields[0]} has an unknown detail: {fields[5]}")
            groups.setdefault(key, []).append(fields[0])

    if count != args.expect:
        fail(f"{count} registers, where the reference build has {args.expect}")
    kinds = collections.Counter()
    for (kind, _), members in groups.items():
        kinds[kind] += len(members)

    lines = [f"# Registers by clock gate or free-running clock, from {args.registers}"]
    lines.append(f"# {count} registers, as many as the reference build: "
                 + ", ".join(f"{kinds[kind]} {kind}" for kind in ("inferred gate", "RTL gate", "free-running")))
    lines.append(f"# {sum(1 for key in groups if key[0] == 'inferred gate')} inferred gates and "
                 f"{sum(1 for key in groups if key[0] == 'RTL gate')} RTL gates with registers behind them "
                 "(the buffer banks' gates clock the macros alone)")
    for kind in ("inferred gate", "RTL gate", "free-running"):
        for (group_kind, name), members in groups.items():
            if group_kind == kind:
                lines.append(f"{kind}\t{name}\t{len(members)}\t{compress(members)}")
    lines.append("register_groups: PASS")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))


if __name__ == "__main__":
    main()
