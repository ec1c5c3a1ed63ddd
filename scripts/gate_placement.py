#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gate_placement.py  inferred clock gates against their registers
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import statistics
import sys

import power_breakdown as netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    cells = netlist.read_netlist(args.netlist)
    places = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read()).group(1))
    for match in pattern.finditer(open(args.def_file).read()):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)

    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if netlist.pin_direction(master, pin) == "in":
                for net in nets:
                    loads[net].append(name)

    # Registers below a gate, through the tree buffers under it
    def registers_below(net):
        found = []
        for load in loads[net]:
            master = cells[load][0]
            if netlist.is_register(master):
                found.append(load)
            elif netlist.is_buffer(master):
                found.extend(registers_below(cells[load][1]["Y"][0]))
        return found

    distances, spans, direct = [], [], 0
    for name, (master, pins) in cells.items():
        if not netlist.is_gate(master) or name.endswith("u_cell"):
            continue
        output = pins["GCLK"][0]
        if not any(netlist.is_buffer(cells[load][0]) for load in loads[output]):
            direct += 1
        registers = registers_below(output)
        if not registers:
            sys.exit(f"gate_placement: FAIL, gate {name} clocks no register")
        xs = [places[register][0] for register in registers]
        ys = [places[register][1] for register in registers]
        gate_x, gate_y = places[name]
        distances.append(abs(gate_x - sum(xs) / len(xs)) + abs(gate_y - sum(ys) / len(ys)))
        spans.append(max(xs) - min(xs) + max(ys) - min(ys))
    if not distances:
        sys.exit("gate_placement: FAIL, no inferred gate")

    def figures(values):
        values = sorted(values)
        return f"median {statistics.median(values):.1f}, 90% {values[int(0.9 * len(values))]:.1f}, most {values[-1]:.1f} um"

    print(f"inferred gates {len(distances)}, {direct} driving their registers directly, "
          f"{len(distances) - direct} through tree buffers")
    print(f"gate to the centre of its registers: {figures(distances)}")
    print(f"span of a gate's registers: {figures(spans)}")


if __name__ == "__main__":
    main()
