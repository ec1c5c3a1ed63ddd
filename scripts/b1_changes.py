#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# b1_changes.py  change list of B1, the lost flag from spares
# ------------------------------------------------------------------------------

# Reads base B0's final netlist, DEF and chain listing, finds the nets that
# the lost flag joins, takes spares from the islands by distance, and writes
# the change list for flow/metal_eco.tcl and B1's chain listing.

import argparse
import gzip
import math
import re
import sys

import power_breakdown as netlist

STATUS_ADDRESS = 0x001
ADDRESS_BITS = 12
KINDS = {"flop": "DFFHQNx1", "andor": "AO22x1", "nor": "NOR2x1", "nand": "NAND2x1",
         "inv": "INVx2", "buf": "BUFx2"}


def fail(message):
    sys.exit(f"b1_changes: FAIL, {message}")


# ---- Inputs ------------------------------------------------------------------

def read_def(path):
    text = open(path).read()
    places, spelled = {}, {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
        spelled[name] = match.group(1)
    if "UNITS DISTANCE MICRONS 1000 ;" not in text:
        fail(f"{path} is not in units of 1000 per micron")
    nets = text[text.index("\nNETS "):]
    for match in re.finditer(r"^\s*- (\S+)", nets, re.M):
        spelled[match.group(1).replace("\\", "")] = match.group(1)
    return places, spelled


def read_chains(path):
    header, members = [], {}
    clocks = {}
    for line in open(path):
        fields = line.split()
        if line.startswith("#") or not fields:
            continue
        if fields[0] == "chain":
            clocks[int(fields[1])] = fields[2]
            header.append(fields)
        elif len(fields) == 3:
            members.setdefault(int(fields[0]), []).append(fields[2])
        else:
            fail(f"{path}: unparsed line '{line.strip()}'")
    return header, clocks, members


def read_functions(paths):
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)
    if not functions:
        fail("no cell function read from the Liberty files")
    return functions


# ---- Netlist helpers ---------------------------------------------------------

class Design:
    def __init__(self, cells, places):
        self.cells = cells
        self.places = places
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

    def register(self, pattern):
        found = [name for name, (master, _) in self.cells.items()
                 if netlist.is_register(master) and re.fullmatch(pattern, name)]
        if len(found) != 1:
            fail(f"{len(found)} registers match {pattern}")
        return found[0]

    def polarity_tree(self, net):
        """Nets reached from net through buffers and inverters, with their polarity."""
        found, queue = {net: True}, [net]
        while queue:
            current = queue.pop()
            for name, pin in self.loads.get(current, []):
                master = self.cells[name][0]
                if not netlist.is_buffer(master) or name.startswith("spare_"):
                    continue
                output = self.net(name, "Y")
                if output not in found:
                    found[output] = found[current] != master.startswith(("INV", "CKINV"))
                    queue.append(output)
        return found

    def source(self, net):
        """The net behind buffers and inverters, and whether the polarity is kept."""
        kept = True
        while net in self.drivers:
            name, _ = self.drivers[net]
            master = self.cells[name][0]
            if not netlist.is_buffer(master):
                break
            kept = kept != master.startswith(("INV", "CKINV"))
            net = self.net(name, "A")
        return net, kept

    def place_of_net(self, net):
        points = []
        if net in self.drivers:
            points.append(self.places[self.drivers[net][0]])
        points += [self.places[name] for name, _ in self.loads.get(net, []) if name in self.places]
        return points


# ---- Decode of the STATUS address --------------------------------------------

def decode_nets(design, functions, address_nets):
    """Nets whose function over the compare address registers implies a
    STATUS miss, with the exact miss function for comparison."""
    count = 1 << len(address_nets)
    full = (1 << count) - 1
    values = {}
    for index, net in enumerate(address_nets):
        # The register's QN is the inverted address bit.
        values[net] = sum(1 << vector for vector in range(count) if not (vector >> index) & 1)
    miss = sum(1 << vector for vector in range(count) if vector != STATUS_ADDRESS)

    def value(net, depth=0):
        if net in values:
            return values[net]
        values[net] = None
        if net not in design.drivers or depth > 12:
            return None
        name, pin = design.drivers[net]
        master, pins = design.cells[name]
        expression = functions.get(master, {}).get(pin)
        if netlist.is_register(master) or expression is None:
            return None
        inputs = {}
        for input_pin in set(re.findall(r"[A-Za-z_]\w*", expression)):
            input_value = value(design.net(name, input_pin), depth + 1)
            if input_value is None:
                return None
            inputs[input_pin] = input_value
        python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        values[net] = eval(python, {}, inputs) & full
        return values[net]

    found = {}
    for address_net in address_nets:
        queue = [address_net]
        seen = set()
        while queue:
            current = queue.pop()
            for name, _ in design.loads.get(current, []):
                master, pins = design.cells[name]
                if netlist.is_register(master):
                    continue
                for pin, nets in pins.items():
                    if netlist.pin_direction(master, pin) != "out" or not nets or nets[0] in seen:
                        continue
                    seen.add(nets[0])
                    result = value(nets[0])
                    if result is not None:
                        queue.append(nets[0])
                        if result & ~miss & full == 0 and result:
                            found[nets[0]] = result
    return found, miss


# ---- Main --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--listing")
    args = parser.parse_args()

    cells = netlist.read_netlist(args.netlist)
    places, spelled = read_def(args.def_file)
    design = Design(cells, places)
    functions = read_functions(args.liberty)

    # Existing nets
    overflow = design.register(r"u_vc_tracker\.overflow_pending\$\S*")
    overflow_n = design.net(overflow, "QN")

    def gate_enable(counter):
        clock, _ = design.source(design.net(design.register(rf"u_trace_packer\.{counter}\[0\]\$\S*"), "CLK"))
        name, pin = design.drivers.get(clock, (None, None))
        if name is None or not netlist.is_gate(cells[name][0]) or pin != "GCLK":
            fail(f"{counter} is not clocked through a clock gate")
        return name, design.net(name, "ENA")

    trace_gate, trace_enable = gate_enable("trace_drops")
    response_gate, response_enable = gate_enable("response_drops")

    reset_sync = design.register(r"u_core_reset_sync\.stage2_q\$\S*")
    reset_nets = [net for net, kept in design.polarity_tree(design.net(reset_sync, "QN")).items() if kept]

    scan_enable = [net for net, kept in design.polarity_tree("scan_en").items() if kept]

    count_value = design.register(r"u_config\.count_value\[1\]\$\S*")
    mux = design.drivers[design.net(count_value, "D")][0]
    if not cells[mux][0].startswith("OAI22"):
        fail(f"count_value[1] is driven by {cells[mux][0]}, not an OAI22")
    compare_write = design.register(r"u_config\.compare_write\$\S*")
    select, select_kept = design.source(design.net(mux, "A1"))
    other, other_kept = design.source(design.net(mux, "B2"))
    data, data_kept = design.source(design.net(mux, "B1"))
    compare_write_n = design.net(compare_write, "QN")
    if (select, other, select_kept, other_kept) != (compare_write_n, compare_write_n, False, True) \
            or data != design.net(design.register(r"u_config\.compare_value\[1\]\$\S*"), "QN") or not data_kept:
        fail(f"{mux} is not the compare_write multiplexer of count_value[1]")
    read_data_n = design.net(mux, "A2")

    # The flag joins the OR of read data bit 1 ahead of its last NOR2, on the
    # input with more setup slack at B0 (237.4 against 164.8 ps at SS on the
    # sign-off extraction), so the critical input keeps its path.
    read_nor = design.drivers[read_data_n][0]
    if not cells[read_nor][0].startswith("NOR2"):
        fail(f"read data bit 1 is driven by {cells[read_nor][0]}, not a NOR2")
    read_term = design.net(read_nor, "A")

    address_nets = [design.net(design.register(rf"u_config\.compare_address\[{bit}\]\$\S*"), "QN")
                    for bit in range(ADDRESS_BITS)]
    decodes, miss = decode_nets(design, functions, address_nets)
    single = [net for net, value in decodes.items() if value == miss]
    target = places[mux]
    if single:
        miss_nets = [min(single, key=lambda net: math.dist(places[design.drivers[net][0]], target))]
    else:
        pairs = [(first, second) for first in decodes for second in decodes
                 if first < second and decodes[first] | decodes[second] == miss]
        if not pairs:
            fail("no net or pair of nets decodes a miss of the STATUS address")
        miss_nets = list(min(pairs, key=lambda pair: sum(
            math.dist(places[design.drivers[net][0]], target) for net in pair)))

    # Spares by island
    free = {}
    for name in cells:
        match = re.fullmatch(r"spare_(\d+)_([a-z]+)_(\d+)", name)
        if match and match.group(2) in KINDS:
            if not cells[name][0].startswith(KINDS[match.group(2)]):
                fail(f"{name} is a {cells[name][0]}")
            free.setdefault(match.group(2), []).append(name)
    taken = {}

    def take(kind, role, points):
        if not points:
            fail(f"no place to aim the {role} at")
        aim = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        spare = min(free[kind], key=lambda name: (math.dist(places[name], aim), name))
        free[kind].remove(spare)
        taken[role] = spare
        return spare

    def where(*items):
        points = []
        for item in items:
            if item in taken:
                points.append(places[taken[item]])
            elif item in places:
                points.append(places[item])
            elif item in design.drivers:
                points.append(places[design.drivers[item][0]])
            else:
                fail(f"no place for {item}")
        return points

    take("andor", "read merge", where(read_term, read_nor))
    if len(miss_nets) == 2:
        take("andor", "status miss", where(*miss_nets, "read merge"))
    take("andor", "drop or reset", where(trace_enable, response_enable))
    take("nand", "lost or overflow", where(overflow_n))
    take("flop", "flag", where("lost or overflow", "read merge"))
    take("nor", "lost status", where("status miss" if len(miss_nets) == 2 else miss_nets[0], "flag"))
    take("nor", "no event", where("lost or overflow", "drop or reset"))
    take("nor", "next state", where("no event"))
    take("andor", "scan multiplexer", where("next state", "flag"))
    take("inv", "scan enable inverter", where("scan multiplexer"))

    # Reset, scan enable and clock branches nearest their cells
    # A tapped branch is routed again whole, so the distance counts with the
    # half perimeter of the branch's pins.
    def nearest(nets, role):
        def cost(net):
            points = design.place_of_net(net)
            if not points:
                return (math.inf, net)
            xs, ys = [x for x, _ in points], [y for _, y in points]
            span = max(xs) - min(xs) + max(ys) - min(ys)
            return (min(math.dist(point, places[taken[role]]) for point in points) + span, net)
        return min(nets, key=cost)

    reset = nearest(reset_nets, "next state")
    enable = nearest(scan_enable, "scan multiplexer")

    def free_running(net):
        while net in design.drivers:
            name, _ = design.drivers[net]
            master = cells[name][0]
            if netlist.is_gate(master):
                return False
            if not netlist.is_buffer(master):
                return True
            net = design.net(name, "A")
        return True

    leaves = []
    for net, pins in design.loads.items():
        if net not in design.drivers or not design.drivers[net][0].startswith("clkbuf_leaf"):
            continue
        sinks = [name for name, pin in pins if pin == "CLK" and netlist.is_register(cells[name][0])]
        if sinks and not any(name.startswith(("gen_lane", "spare_")) for name in sinks) and free_running(net):
            leaves.append(net)
    flag = taken["flag"]
    leaf = min(leaves, key=lambda net: (math.dist(places[design.drivers[net][0]], places[flag]), net))

    # Chain link nearest the flag between stages k and k + 1 of a shortest
    # core_clk chain, both on free-running leaves, so that the chains stay
    # balanced and the new links' hold doesn't rest on a gated branch
    header, clocks, members = read_chains(args.chains)
    shortest = min(len(names) for chain, names in members.items() if clocks[chain] == "core_clk")
    links = []
    for chain, names in members.items():
        if clocks[chain] != "core_clk" or len(names) != shortest:
            continue
        for position in range(len(names) - 1):
            stages = names[position: position + 2]
            if all(free_running(design.net(name, "CLK")) for name in stages):
                middle = [sum(places[name][axis] for name in stages) / 2 for axis in (0, 1)]
                links.append((math.dist(middle, places[flag]), chain, position, stages[1]))
    if not links:
        fail("no chain link between free-running stages")
    _, chain, position, following = min(links)
    scan_data = design.net(following, "SI")

    # Change list
    def spell(name):
        return spelled.get(name, name)

    rows = []

    def connect(role_or_cell, pin, net):
        cell = taken.get(role_or_cell, role_or_cell)
        island = re.match(r"spare_(\d+)_", cell)
        note = f"island {island.group(1)}, {role_or_cell}" if island else "existing cell"
        rows.append((f"connect {spell(cell)} {pin} {spell(net)}", note))

    new_nets = ["b1_lost_n", "b1_lost_d", "b1_lost_next", "b1_no_event", "b1_lost_or_overflow",
                "b1_drop_or_reset", "b1_scan_en_n", "b1_lost_status", "b1_read_term"]
    if len(miss_nets) == 2:
        new_nets.append("b1_status_miss")
    status_miss = "b1_status_miss" if len(miss_nets) == 2 else miss_nets[0]

    connect("flag", "CLK", leaf)
    connect("flag", "D", "b1_lost_d")
    connect("flag", "QN", "b1_lost_n")
    connect("lost or overflow", "A", "b1_lost_n")
    connect("lost or overflow", "B", overflow_n)
    connect("lost or overflow", "Y", "b1_lost_or_overflow")
    for pin, net in (("A1", trace_enable), ("A2", trace_enable), ("B1", response_enable), ("B2", response_enable)):
        connect("drop or reset", pin, net)
    connect("drop or reset", "Y", "b1_drop_or_reset")
    connect("no event", "A", "b1_lost_or_overflow")
    connect("no event", "B", "b1_drop_or_reset")
    connect("no event", "Y", "b1_no_event")
    connect("next state", "A", reset)
    connect("next state", "B", "b1_no_event")
    connect("next state", "Y", "b1_lost_next")
    connect("scan enable inverter", "A", enable)
    connect("scan enable inverter", "Y", "b1_scan_en_n")
    for pin, net in (("A1", "b1_lost_next"), ("A2", "b1_scan_en_n"), ("B1", scan_data), ("B2", enable)):
        connect("scan multiplexer", pin, net)
    connect("scan multiplexer", "Y", "b1_lost_d")
    connect(following, "SI", "b1_lost_n")
    if len(miss_nets) == 2:
        for pin, net in (("A1", miss_nets[0]), ("A2", miss_nets[0]), ("B1", miss_nets[1]), ("B2", miss_nets[1])):
            connect("status miss", pin, net)
        connect("status miss", "Y", "b1_status_miss")
    connect("lost status", "A", status_miss)
    connect("lost status", "B", "b1_lost_n")
    connect("lost status", "Y", "b1_lost_status")
    for pin, net in (("A1", read_term), ("A2", read_term), ("B1", "b1_lost_status"), ("B2", "b1_lost_status")):
        connect("read merge", pin, net)
    connect("read merge", "Y", "b1_read_term")
    connect(read_nor, "A", "b1_read_term")

    # IDENT bit 0 of the metal part moves to its TIEHI
    prefix = "u_config.u_ident.gen_bit[0]"
    tie_nets = {cell: next(iter(cells[cell][1].values()))[0] for cell in (f"{prefix}.u_high", f"{prefix}.u_low")}
    if design.loads.get(tie_nets[f"{prefix}.u_high"]) or not design.loads.get(tie_nets[f"{prefix}.u_low"]):
        fail("IDENT bit 0 is not read from its TIELO")
    for name, pin in sorted(design.loads[tie_nets[f"{prefix}.u_low"]]):
        rows.append((f"connect {spell(name)} {pin} {spell(tie_nets[prefix + '.u_high'])}",
                     "existing cell, IDENT bit 0"))

    width = max(len(command) for command, _ in rows)
    lines = [f"# Generated by scripts/b1_changes.py from {args.netlist}, {args.def_file} and {args.chains}",
             "# Lost flag of STATUS bit 1 from base B0's spares, and IDENT's metal part 8'h01",
             "#",
             f"# overflow event         {overflow}/QN ({overflow_n}), inverted",
             f"# trace drop or reset    {trace_gate}/ENA ({trace_enable})",
             f"# response drop or reset {response_gate}/ENA ({response_enable})",
             f"# core reset, high       {reset}",
             f"# scan enable            {enable}",
             f"# STATUS miss            {' | '.join(miss_nets)}",
             f"# read data bit 1, low   {read_nor}/Y ({read_data_n}), term {read_nor}/A ({read_term})",
             f"# clock leaf             {leaf} ({design.drivers[leaf][0]})",
             f"# chain {chain}, between positions {position} and {position + 1} ({following})",
             ""]
    lines += [f"net {name}" for name in new_nets]
    lines.append("")
    lines += [f"{command:<{width}}  # {note}" for command, note in rows]
    with open(args.changes, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Chain listing with the flag inserted
    if args.listing:
        members[chain].insert(position + 1, flag)
        out = ["# Scan chains of frp B1, written by scripts/b1_changes.py from base B0's listing.",
               f"# The spare flop {flag} on chain {chain} takes its scan data through an AO22 and inverts at QN, as an SDFH stage does.",
               "# chain clock     scan_in      scan_out      length"]
        for fields in header:
            number = int(fields[1])
            out.append(f"chain {number:<3} {fields[2]:<9} {fields[3]:<12} {fields[4]:<13} {len(members[number])}")
        out.append("# chain position instance")
        for number in sorted(members):
            out += [f"{number} {index} {name}" for index, name in enumerate(members[number])]
        with open(args.listing, "w") as handle:
            handle.write("\n".join(out) + "\n")

    for role, spare in taken.items():
        print(f"b1_changes: {role:<22} {spare:<22} ({places[spare][0]:.2f}, {places[spare][1]:.2f})")
    print(f"b1_changes: clock leaf {leaf}, {math.dist(places[design.drivers[leaf][0]], places[flag]):.1f} um"
          f" from the flag; chain {chain} after position {position}; {len(rows)} connections, {len(new_nets)} new nets")


if __name__ == "__main__":
    main()
