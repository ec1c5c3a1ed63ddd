#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# c0_trial_changes.py  change list of C0's trial metal-only change
# ------------------------------------------------------------------------------

import argparse
import math
import re
import sys

import power_breakdown as netlist

SPARE_FLOP = re.compile(r"spare_\d+_flop_\d+")
IDENT_CELL = "u_config.u_ident.gen_bit[{}]"
SPARE_QN = "c0_trial_spare_qn"


def fail(message):
    sys.exit(f"c0_trial_changes: FAIL, {message}")


# ---- Inputs ------------------------------------------------------------------

def read_def(path):
    text = open(path).read()
    if "UNITS DISTANCE MICRONS 1000 ;" not in text:
        fail(f"{path} is not in units of 1000 per micron")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        fail(f"{path} has no rectangular DIEAREA")
    x0, y0, x1, y1 = (int(value) / 1000 for value in die.groups())
    places, spelled = {}, {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
        spelled[name] = match.group(1)
    nets = text[text.index("\nNETS "):]
    for match in re.finditer(r"^\s*- (\S+)", nets, re.M):
        spelled[match.group(1).replace("\\", "")] = match.group(1)
    return ((x0 + x1) / 2, (y0 + y1) / 2), places, spelled


def read_chains(path):
    lines, header, members = [], [], {}
    for line in open(path):
        lines.append(line.rstrip("\n"))
        fields = line.split()
        if line.startswith("#") or not fields:
            continue
        if fields[0] == "chain" and len(fields) == 6:
            header.append(fields)
        elif len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
            chain, position = int(fields[0]), int(fields[1])
            if position != len(members.setdefault(chain, [])):
                fail(f"{path}: chain {chain} position {position} is out of order")
            members[chain].append(fields[2])
        else:
            fail(f"{path}: unparsed line '{line.strip()}'")
    for fields in header:
        if len(members.get(int(fields[1]), [])) != int(fields[5]):
            fail(f"{path}: chain {fields[1]} lists {len(members.get(int(fields[1]), []))} stages, not {fields[5]}")
    if not header:
        fail(f"{path} holds no chain")
    return lines, header, members


# ---- Netlist -----------------------------------------------------------------

class Design:
    def __init__(self, cells):
        self.cells = cells
        self.drivers, self.loads = {}, {}
        for name, (master, pins) in cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if netlist.pin_direction(master, pin) == "out":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def net(self, cell, pin):
        nets = self.cells[cell][1].get(pin, [])
        if len(nets) != 1:
            fail(f"{cell}/{pin} is on {len(nets)} nets")
        return nets[0]

    def root(self, net):
        """The first cell behind buffers and inverters, or the port's net."""
        while net in self.drivers:
            name, _ = self.drivers[net]
            if not netlist.is_buffer(self.cells[name][0]):
                return name
            net = self.net(name, "A")
        return None

    def port_behind(self, net):
        while net in self.drivers:
            name, _ = self.drivers[net]
            if not netlist.is_buffer(self.cells[name][0]):
                return None
            net = self.net(name, "A")
        return net

    def free_running(self, net, clock):
        """A core_clk branch reaches the clock mux through buffers alone, and
        the mux takes the clock port at one of its inputs."""
        mux = self.root(net)
        if mux is None or netlist.is_gate(self.cells[mux][0]) or netlist.is_register(self.cells[mux][0]):
            return False
        return any(self.port_behind(nets[0]) == clock for pin, nets in self.cells[mux][1].items()
                   if nets and netlist.pin_direction(self.cells[mux][0], pin) == "in")


# ---- Main --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--listing")
    parser.add_argument("--bit", type=int, default=0)
    args = parser.parse_args()

    cells = netlist.read_netlist(args.netlist)
    centre, places, spelled = read_def(args.def_file)
    design = Design(cells)
    rows = []

    def spell(name):
        return spelled.get(name, name)

    def connect(cell, pin, net, note):
        rows.append((f"connect {spell(cell)} {pin} {spell(net)}", note))

    def pin_places(net):
        pins = design.loads.get(net, []) + [design.drivers.get(net, (None, None))]
        return [places[name] for name, _ in pins if name in places]

    # IDENT bit: every read pin moves from the driving tie cell to the other
    prefix = IDENT_CELL.format(args.bit)
    tie_nets = {}
    for cell in (f"{prefix}.u_high", f"{prefix}.u_low"):
        if cell not in cells:
            fail(f"no identification cell {cell}")
        tie_nets[cell] = next(net for nets in cells[cell][1].values() for net in nets)
    driving = [cell for cell, net in tie_nets.items() if design.loads.get(net)]
    if len(driving) != 1:
        fail(f"IDENT bit {args.bit} has {len(driving)} driving tie cells")
    other = next(cell for cell in tie_nets if cell not in driving)
    for name, pin in sorted(design.loads[tie_nets[driving[0]]]):
        connect(name, pin, tie_nets[other], f"existing cell, IDENT bit {args.bit}")

    # Free-running core_clk leaves: leaf buffers with register loads outside
    # the lanes and the spares, and no clock gate up to the clock mux
    leaves = []
    for net, pins in design.loads.items():
        if net not in design.drivers or not design.drivers[net][0].startswith("clkbuf_leaf"):
            continue
        sinks = [name for name, pin in pins if pin == "CLK" and netlist.is_register(cells[name][0])]
        if sinks and not any(name.startswith(("gen_lane", "spare_")) for name in sinks) \
                and design.free_running(net, "core_clk"):
            leaves.append(net)
    if not leaves:
        fail("no free-running core_clk leaf")

    # Unused SDFH spare nearest the die centre
    flops = []
    for name, (master, pins) in cells.items():
        if SPARE_FLOP.fullmatch(name) and master.startswith("SDFH"):
            tie = f"{name}_tie"
            tie_net = next((net for nets in cells.get(tie, ("", {}))[1].values() for net in nets), None)
            if tie_net and all(nets == [tie_net] for pin, nets in pins.items()):
                flops.append(name)
    if not flops:
        fail("no unused SDFH spare flop")
    flop = min(flops, key=lambda name: (math.dist(places[name], centre), name))
    tie_net = f"{flop}_tied"
    if cells[flop][1].get("SE") != [tie_net]:
        fail(f"{flop}/SE is not on {tie_net}")

    leaf = min(leaves, key=lambda net: (math.dist(places[design.drivers[net][0]], places[flop]), net))

    # scan_en nets behind buffers and pairs of inverters. A tapped net is
    # routed again whole, so the distance counts with the half perimeter of
    # the net's pins.
    inverted, queue = {"scan_en": False}, ["scan_en"]
    while queue:
        net = queue.pop()
        for name, pin in design.loads.get(net, []):
            master = cells[name][0]
            if netlist.is_buffer(master) and pin == "A":
                output = design.net(name, "Y")
                if output not in inverted:
                    inverted[output] = inverted[net] != master.startswith(("INV", "CKINV"))
                    queue.append(output)
    enables = [net for net, odd in inverted.items() if not odd]

    def enable_cost(net):
        points = pin_places(net)
        if not points:
            return (math.inf, net)
        perimeter = sum(max(axis) - min(axis) for axis in zip(*points))
        return (min(math.dist(point, places[flop]) for point in points) + perimeter, net)

    enable = min(enables, key=enable_cost)

    # Chain link nearest the spare between stages k and k + 1 of a shortest
    # core_clk chain, both on free-running leaves. Stage k + 1 must take its
    # SI straight from stage k's QN net, so that no hold buffer is left
    # without a load when the SI moves.
    lines, header, members = read_chains(args.chains)
    clocks = {int(fields[1]): fields[2] for fields in header}
    shortest = min(len(names) for chain, names in members.items() if clocks[chain] == "core_clk")
    links = []
    for chain, names in members.items():
        if clocks[chain] != "core_clk" or len(names) != shortest:
            continue
        for position in range(len(names) - 1):
            stage, following = names[position: position + 2]
            if not all(design.free_running(design.net(name, "CLK"), "core_clk") for name in (stage, following)):
                continue
            if design.net(following, "SI") != design.net(stage, "QN"):
                continue
            middle = [(places[stage][axis] + places[following][axis]) / 2 for axis in (0, 1)]
            links.append((math.dist(middle, places[flop]), chain, position, stage, following))
    if not links:
        fail("no direct chain link between free-running stages")
    link_distance, chain, position, stage, following = min(links)
    stage_qn = design.net(stage, "QN")

    # Change list
    note = f"{flop}, chain {chain}"
    connect(flop, "CLK", leaf, f"{note}, clock leaf")
    connect(flop, "SE", enable, f"{note}, scan enable")
    connect(flop, "SI", stage_qn, f"{note}, after stage {position}")
    connect(flop, "QN", SPARE_QN, f"{note}, scan data out")
    connect(following, "SI", SPARE_QN, f"existing cell, chain {chain} stage {position + 1}")

    width = max(len(command) for command, _ in rows)
    out = [f"# Generated by scripts/c0_trial_changes.py from {args.netlist}, {args.def_file} and {args.chains}",
           f"# IDENT's metal part 8'h01, and spare {flop} on chain {chain} with its D held on its tie",
           "#",
           f"# IDENT bit {args.bit}             {driving[0]} to {other}",
           f"# spare flop              {flop} at ({places[flop][0]:.3f}, {places[flop][1]:.3f}),"
           f" die centre ({centre[0]:.3f}, {centre[1]:.3f})",
           f"# clock leaf              {leaf} ({design.drivers[leaf][0]})",
           f"# scan enable             {enable}",
           f"# chain {chain:<17} between positions {position} ({stage}) and {position + 1} ({following})",
           "",
           f"net {SPARE_QN}",
           ""]
    out += [f"{command:<{width}}  # {note}" for command, note in rows]
    with open(args.changes, "w") as handle:
        handle.write("\n".join(out) + "\n")

    # Chain listing with the spare in its place. Only the chain lengths, the
    # stages of the changed chain and the first comment line change.
    if args.listing:
        members[chain].insert(position + 1, flop)
        listing = [f"# Scan chains of frp, written by scripts/c0_trial_changes.py from {args.chains}"
                   f" with {flop} on chain {chain}. Every SDFH stage inverts (QN to SI)."]
        stages_written = False
        for line in lines[1:]:
            fields = line.split()
            if fields and fields[0] == "chain" and len(fields) == 6:
                number = int(fields[1])
                listing.append(f"chain {number:<3} {fields[2]:<9} {fields[3]:<12} {fields[4]:<13} "
                               f"{len(members[number])}")
            elif fields and fields[0].isdigit():
                if not stages_written:
                    for number in sorted(members):
                        listing += [f"{number} {index} {name}" for index, name in enumerate(members[number])]
                    stages_written = True
            else:
                listing.append(line)
        with open(args.listing, "w") as handle:
            handle.write("\n".join(listing) + "\n")

    distance = math.dist(places[design.drivers[leaf][0]], places[flop])
    print(f"c0_trial_changes: IDENT bit {args.bit} moves {len(design.loads[tie_nets[driving[0]]])} pins"
          f" from {driving[0]} to {other}")
    print(f"c0_trial_changes: {flop} at {math.dist(places[flop], centre):.1f} um from the die centre,"
          f" clocked from {design.drivers[leaf][0]} {distance:.1f} um away, of {len(leaves)} free-running"
          f" core_clk leaves")
    print(f"c0_trial_changes: SE on {enable} ({len(design.loads.get(enable, []))} loads) of {len(enables)}"
          f" scan_en nets; chain {chain} ({shortest} stages) after position {position}, {link_distance:.1f} um away")


if __name__ == "__main__":
    main()
