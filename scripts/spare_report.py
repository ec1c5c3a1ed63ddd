#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_report.py  spare islands, their use, reach and identification pairs
# ------------------------------------------------------------------------------

import argparse
import bisect
import collections
import math
import os
import re
import statistics
import sys

import power_breakdown as netlist

KINDS = ["flop", "inv", "buf", "nand", "nor", "andor", "xor"]
SPARE = re.compile(r"^spare_(\d+|L\d+)_(" + "|".join(KINDS) + r")_(\d+)$")
IDENT_BITS = 16
IDENT_CELL = "u_config.u_ident.gen_bit[{bit}].u_{level}"
PAIR_LIMIT = 5.0
LOGIC_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}


def fail(message):
    sys.exit(f"spare_report: FAIL, {message}")


# ---- LEF ---------------------------------------------------------------------

def read_lef(paths):
    """Masters as name -> {class, width, height, pins: {pin: (direction, use)}}."""
    masters = {}
    for path in paths:
        name = macro = pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    if macro is not None:
                        fail(f"{path}:{number}: MACRO {words[1]} opens inside MACRO {name}")
                    name, macro, pin = words[1], {"class": None, "width": None, "height": None, "pins": {}}, None
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = ["", "SIGNAL"]
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:words.index(";")])
                elif words[0] == "SIZE" and pin is None:
                    macro["width"], macro["height"] = float(words[1]), float(words[3])
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin][0] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        if macro["class"] is None or macro["width"] is None:
                            fail(f"{path}: MACRO {name} has no CLASS or SIZE")
                        masters[name] = macro
                        name = macro = None
        if macro is not None:
            fail(f"{path}: MACRO {name} is not closed")
    if not masters:
        fail("no MACRO read from the LEF files")
    return masters


def signal_pins(master, direction):
    return [pin for pin, (pin_direction, use) in master["pins"].items()
            if pin_direction == direction and use not in ("POWER", "GROUND")]


# ---- DEF ---------------------------------------------------------------------

def read_components(path, masters):
    """Placed components as name -> (master, x0, y0, x1, y1, orientation) in um."""
    units = declared = None
    components = {}
    statement = ""
    placement = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;$")
    inside = closed = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not inside:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^COMPONENTS (\d+) ;$", line)
                if match:
                    declared, inside = int(match.group(1)), True
                continue
            if line == "END COMPONENTS":
                closed = True
                break
            statement = f"{statement} {line}".strip()
            if not statement.endswith(";"):
                continue
            match = placement.match(statement)
            if not match:
                fail(f"{path}: unplaced or unparsed component: {statement[:120]}")
            name, master_name, x, y, orient = match.groups()
            master = masters.get(master_name)
            if master is None:
                fail(f"{path}: component {name} of master {master_name}, which no LEF file holds")
            width, height = master["width"], master["height"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            components[name.replace("\\", "")] = (master_name, x0, y0, x0 + width, y0 + height, orient)
            statement = ""
    if units is None or not closed:
        fail(f"{path}: no UNITS or no whole COMPONENTS section")
    if len(components) != declared:
        fail(f"{path}: {len(components)} components read where the section declares {declared}")
    return components


# ---- Geometry ----------------------------------------------------------------

def centre(box):
    return (box[1] + box[3]) / 2, (box[2] + box[4]) / 2


class Nearest:
    """Nearest of a fixed set of points, searched outwards in x."""

    def __init__(self, named_points):
        self.points = sorted((x, y, name) for name, (x, y) in named_points.items())
        self.xs = [point[0] for point in self.points]

    def find(self, x, y):
        best, best_name = math.inf, None
        start = bisect.bisect_left(self.xs, x)
        for indices in (range(start, len(self.points)), range(start - 1, -1, -1)):
            for index in indices:
                px, py, name = self.points[index]
                if abs(px - x) >= best:
                    break
                distance = math.hypot(px - x, py - y)
                if distance < best:
                    best, best_name = distance, name
        return best, best_name


def spread(distances):
    """Median, 90th percentile (nearest rank) and largest of name -> (distance, target)."""
    values = sorted(value for value, _ in distances.values())
    farthest = max(distances, key=lambda name: distances[name][0])
    return statistics.median(values), values[math.ceil(0.9 * len(values)) - 1], values[-1], farthest


# ---- Checks ------------------------------------------------------------------

def net_pins_of(cells):
    net_pins = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                net_pins[net].append((name, pin))
    return net_pins


def tie_net_of(name, cells, masters):
    """The net that the spare's own tie cell drives, None for an open output,
    with False and a fault where there is no such tie cell."""
    tie = cells.get(f"{name}_tie")
    if tie is None or masters[tie[0]]["class"] != "CORE TIELOW":
        return False, f"spare {name} has no tie-low cell {name}_tie"
    tie_nets = [net for pin in signal_pins(masters[tie[0]], "OUTPUT") for net in tie[1].get(pin, [])]
    if len(tie_nets) > 1:
        return False, f"tie cell {name}_tie drives {len(tie_nets)} nets, not one"
    return True, tie_nets[0] if tie_nets else None


def used_spares(cells, masters, spares):
    """Spares with a signal pin on any net other than their own tie net."""
    used = set()
    for name in spares:
        found, tie_net = tie_net_of(name, cells, masters)
        if found and any(net != tie_net for nets in cells[name][1].values() for net in nets):
            used.add(name)
    return used


def check_spares(cells, masters, spares, faults, used=frozenset()):
    """An unused spare has every input on its own tie net and every output
    open. A used spare of a metal-only change may have left its tie, in
    part or whole, but must drive a load, and its tie net, where it still
    has one, holds no other pin."""
    net_pins = net_pins_of(cells)

    for name, (kind, island) in sorted(spares.items()):
        master_name, pins = cells[name]
        master = masters[master_name]
        for pin in pins:
            if pin not in master["pins"]:
                faults.append(f"spare {name} has pin {pin}, which {master_name} does not have")

        found, tie_net = tie_net_of(name, cells, masters)
        if not found:
            faults.append(tie_net)
            continue

        if name in used:
            loads = [f"{cell}/{load_pin}" for pin in signal_pins(master, "OUTPUT") for net in pins.get(pin, [])
                     for cell, load_pin in net_pins[net]
                     if cell != name and load_pin in signal_pins(masters[cells[cell][0]], "INPUT")]
            if not loads:
                faults.append(f"spare {name} is used but drives no input")
            for pin in signal_pins(master, "INPUT"):
                if not pins.get(pin):
                    faults.append(f"used spare {name} input {pin} is on no net")
        else:
            if tie_net is None:
                faults.append(f"tie cell {name}_tie drives 0 nets, not one")
                continue
            for pin in signal_pins(master, "OUTPUT"):
                if pins.get(pin):
                    faults.append(f"spare {name} output {pin} is connected to {' '.join(pins[pin])}")
            for pin in signal_pins(master, "INPUT"):
                if pins.get(pin) != [tie_net]:
                    faults.append(f"spare {name} input {pin} is on {' '.join(pins.get(pin, [])) or 'no net'}, "
                                  f"not on its own tie net {tie_net}")
            if kind == "flop":
                for pin, nets in pins.items():
                    if any(net != tie_net for net in nets):
                        faults.append(f"spare flop {name} pin {pin} is on {' '.join(nets)}, a scan chain "
                                      f"or other net than its tie")

        if tie_net is not None:
            strangers = [f"{cell}/{pin}" for cell, pin in net_pins[tie_net] if cell not in (name, f"{name}_tie")]
            if strangers:
                faults.append(f"tie net {tie_net} of {name} also has pins of {' '.join(strangers)}")


def compare_with_base(components, base_components, faults, shown=10):
    """Counts of cells added, removed, moved and resized against the base."""
    added = sorted(set(components) - set(base_components))
    removed = sorted(set(base_components) - set(components))
    moved, resized = [], []
    for name in sorted(set(components) & set(base_components)):
        master, x0, y0, _, _, orientation = components[name]
        base_master, base_x0, base_y0, _, _, base_orientation = base_components[name]
        if master != base_master:
            resized.append(f"{name} ({base_master} to {master})")
        if (round(x0, 4), round(y0, 4), orientation) != (round(base_x0, 4), round(base_y0, 4), base_orientation):
            moved.append(f"{name} ({base_x0:.3f} {base_y0:.3f} {base_orientation} to "
                         f"{x0:.3f} {y0:.3f} {orientation})")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        for name in names[:shown]:
            faults.append(f"cell {label} against the base: {name}")
        if len(names) > shown:
            faults.append(f"{len(names) - shown} more cells {label} against the base")
    return {"added": len(added), "removed": len(removed), "moved": len(moved), "resized": len(resized)}


# ---- Inputs ------------------------------------------------------------------

def read_layout(netlist_path, def_path, masters):
    """Placed components and netlist cells of one layout, held to each other."""
    components = read_components(def_path, masters)
    with open(netlist_path) as handle:
        if not re.search(r"^\s*endmodule\b", handle.read(), re.M):
            fail(f"{netlist_path}: no endmodule, so the netlist is cut short")
    try:
        cells = netlist.read_netlist(netlist_path)
    except SystemExit as error:
        fail(f"{netlist_path}: {error}")

    unplaced = [name for name in cells if name not in components]
    if unplaced:
        fail(f"{len(unplaced)} netlist cells have no place in {def_path}, such as {unplaced[0]}")
    unknown = [name for name, (master, _) in cells.items() if master not in masters]
    if unknown:
        fail(f"{len(unknown)} netlist cells have a master that no LEF file holds, such as {unknown[0]}")
    missing = [name for name, (master, *_) in components.items()
               if masters[master]["class"] in LOGIC_CLASSES and name not in cells]
    if missing:
        fail(f"{len(missing)} logic components of {def_path} are not in the netlist, such as {missing[0]}")
    return components, cells


def spares_of(cells, netlist_path):
    """Spares as name -> (kind, island) and tie cells as name -> island."""
    spares, ties = {}, {}
    for name in cells:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name.removesuffix("_tie"))
        if not match:
            fail(f"cell {name} does not follow the spare naming spare_II_KIND_N")
        if name.endswith("_tie"):
            ties[name] = match.group(1)
        else:
            spares[name] = (match.group(2), match.group(1))
    if not spares:
        fail(f"no spare cell in {netlist_path}")
    return spares, ties


def island_order(island):
    return island.startswith("L"), int(island.lstrip("L"))


# ---- Report ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="every LEF file of the masters, repeated")
    parser.add_argument("--report", required=True)
    parser.add_argument("--base-netlist", help="the base's netlist, for a metal-only change on it")
    parser.add_argument("--base-def", help="the base's DEF, for a metal-only change on it")
    parser.add_argument("--ident", help="the 16 metal-programmable IDENT bits expected, such as 0x1401")
    args = parser.parse_args()
    if (args.base_netlist is None) != (args.base_def is None):
        fail("--base-netlist and --base-def go together")
    changed = args.base_def is not None

    if os.path.exists(args.report):
        os.remove(args.report)

    # Inputs
    masters = read_lef(args.lef)
    components, cells = read_layout(args.netlist, args.def_file, masters)
    spares, ties = spares_of(cells, args.netlist)

    # A used spare is one with a pin off its own tie net. Only a metal-only
    # change on the base may use spares, and only those of the base's table.
    faults = []
    used = set()
    if changed:
        base_components, base_cells = read_layout(args.base_netlist, args.base_def, masters)
        base_spares, _ = spares_of(base_cells, args.base_netlist)
        base_used = used_spares(base_cells, masters, base_spares)
        if base_used:
            fail(f"the base uses {len(base_used)} spares already, such as {sorted(base_used)[0]}")
        used = used_spares(cells, masters, spares)
        for name in sorted(used):
            if spares[name] != base_spares.get(name):
                faults.append(f"used spare {name} is not in the base's island table")
        against_base = compare_with_base(components, base_components, faults)

    check_spares(cells, masters, spares, faults, used)
    for tie in ties:
        if tie.removesuffix("_tie") not in spares:
            faults.append(f"tie cell {tie} has no spare")

    def area(name):
        master = masters[cells[name][0]]
        return master["width"] * master["height"]

    islands = collections.defaultdict(lambda: {"cells": [], "kinds": collections.Counter(), "spare": 0.0, "tie": 0.0})
    by_master = collections.defaultdict(lambda: [0, 0.0])
    for name, (kind, island) in spares.items():
        islands[island]["cells"].append(name)
        islands[island]["kinds"][kind] += 1
        islands[island]["spare"] += area(name)
        by_master[(kind, cells[name][0])][0] += 1
        by_master[(kind, cells[name][0])][1] += area(name)
    for name, island in ties.items():
        islands[island]["cells"].append(name)
        islands[island]["tie"] += area(name)
        by_master[("tie", cells[name][0])][0] += 1
        by_master[("tie", cells[name][0])][1] += area(name)

    # Reach of the spares left
    free = {name: entry for name, entry in spares.items() if name not in used}
    spare_flops = {name: centre(components[name]) for name, (kind, _) in free.items() if kind == "flop"}
    if not spare_flops:
        fail("no spare flop left")
    nearest_flop = Nearest(spare_flops)
    nearest_spare = Nearest({name: centre(components[name]) for name in free})
    register_reach, cell_reach = {}, {}
    for name, (master, _) in cells.items():
        if name in spares or name in ties or masters[master]["class"] not in LOGIC_CLASSES:
            continue
        x, y = centre(components[name])
        cell_reach[name] = nearest_spare.find(x, y)
        if master.startswith(("SDF", "DFF")):
            register_reach[name] = nearest_flop.find(x, y)
    if not register_reach:
        fail("no register outside the spares")

    # Identification pairs
    loads = collections.Counter()
    for name, (master, pins) in cells.items():
        for pin in signal_pins(masters[master], "INPUT"):
            for net in pins.get(pin, []):
                loads[net] += 1
    pair_rows = []
    for bit in range(IDENT_BITS):
        row = [bit]
        for level in ("high", "low"):
            name = IDENT_CELL.format(bit=bit, level=level)
            if name not in cells:
                faults.append(f"identification bit {bit} has no cell {name}")
                break
            master = masters[cells[name][0]]
            nets = [net for pin in signal_pins(master, "OUTPUT") for net in cells[name][1].get(pin, [])]
            row.append((name, centre(components[name]), sum(loads[net] for net in nets)))
        else:
            (_, high_place, high_loads), (_, low_place, low_loads) = row[1:]
            distance = math.dist(high_place, low_place)
            drivers = [level for level, count in (("high", high_loads), ("low", low_loads)) if count]
            if len(drivers) != 1:
                faults.append(f"identification bit {bit} has {len(drivers)} driving tie cells, not one")
            if distance > PAIR_LIMIT:
                faults.append(f"identification bit {bit} cells are {distance:.3f} um apart, over {PAIR_LIMIT:g} um")
            pair_rows.append((bit, high_place, low_place, "/".join(drivers) or "none", distance, high_loads, low_loads))
    ident = None
    if len(pair_rows) == IDENT_BITS and all(row[3] in ("high", "low") for row in pair_rows):
        ident = sum(1 << row[0] for row in pair_rows if row[3] == "high")
    if args.ident is not None and ident != int(args.ident, 0):
        faults.append(f"identification bits read {'none' if ident is None else f'0x{ident:04x}'}, "
                      f"not {args.ident}")

    # Islands table
    lines = [f"# Spare islands of {args.def_file}", f"# netlist {args.netlist}"]
    if changed:
        lines.append(f"# base {args.base_def} and {args.base_netlist}")
    lines.append("")
    lines.append("## Islands")
    lines.append("Places are cell centres in um, the centre being the mean of the island's spare and tie cells")
    lines.append("and the box that of their outlines. Areas are in um2.")
    if any(island.startswith("L") for island in islands):
        lines.append("Islands L0 to L3 are those of the lane regions, one in each.")
    lines.append("")
    header = f"{'island':>6}{'centre_x':>10}{'centre_y':>10}{'box_x0':>9}{'box_y0':>9}{'box_x1':>9}{'box_y1':>9}"
    header += "".join(f"{kind:>6}" for kind in KINDS) + f"{'spare_um2':>11}{'tie_um2':>9}"
    lines.append(header)
    totals = collections.Counter()
    for island in sorted(islands, key=island_order):
        entry = islands[island]
        places = [centre(components[name]) for name in entry["cells"]]
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        box = [min(components[name][1] for name in entry["cells"]), min(components[name][2] for name in entry["cells"]),
               max(components[name][3] for name in entry["cells"]), max(components[name][4] for name in entry["cells"])]
        totals.update(entry["kinds"])
        lines.append(f"{island:>6}{x:>10.3f}{y:>10.3f}" + "".join(f"{value:>9.3f}" for value in box)
                     + "".join(f"{entry['kinds'][kind]:>6}" for kind in KINDS)
                     + f"{entry['spare']:>11.3f}{entry['tie']:>9.3f}")
    spare_area = sum(entry["spare"] for entry in islands.values())
    tie_area = sum(entry["tie"] for entry in islands.values())
    lines.append(f"{'all':>6}{'':>56}" + "".join(f"{totals[kind]:>6}" for kind in KINDS)
                 + f"{spare_area:>11.3f}{tie_area:>9.3f}")
    lines.append("")
    lines.append(f"islands {len(islands)}, spare cells {len(spares)}, tie cells {len(ties)}, "
                 f"spare area {spare_area:.3f} um2, tie area {tie_area:.3f} um2, "
                 f"together {spare_area + tie_area:.3f} um2")
    lines.append("")

    lines.append("## Spare cells by kind and master")
    lines.append(f"{'kind':<8}{'master':<26}{'cells':>7}{'area_um2':>10}")
    for kind, master in sorted(by_master, key=lambda key: ((KINDS + ["tie"]).index(key[0]), key[1])):
        count, total = by_master[(kind, master)]
        lines.append(f"{kind:<8}{master:<26}{count:>7}{total:>10.3f}")
    lines.append("")

    # Use of the spares
    if changed:
        lines.append("## Spares used")
        lines.append("Each used spare with the nets on its pins. A pin left on the spare's own tie net reads tie.")
        lines.append("")
        lines.append(f"{'island':>6}  {'spare':<20}{'kind':<7}{'master':<24}pins")
        for name in sorted(used, key=lambda name: (island_order(spares[name][1]), name)):
            kind, island = spares[name]
            _, tie_net = tie_net_of(name, cells, masters)
            pins = cells[name][1]
            text = " ".join(f"{pin}={'tie' if nets == [tie_net] else ','.join(nets) or '-'}"
                            for pin, nets in sorted(pins.items()))
            lines.append(f"{island:>6}  {name:<20}{kind:<7}{cells[name][0]:<24}{text}")
        lines.append("")

        lines.append("## Spares left by island")
        lines.append("Spares with every input on their own tie net and every output open, by island and kind.")
        lines.append("")
        lines.append(f"{'island':>6}" + "".join(f"{kind:>6}" for kind in KINDS) + f"{'used':>6}")
        left_totals = collections.Counter()
        for island in sorted(islands, key=island_order):
            members = [name for name in islands[island]["cells"] if name in spares]
            left = collections.Counter(spares[name][0] for name in members if name not in used)
            left_totals.update(left)
            lines.append(f"{island:>6}" + "".join(f"{left[kind]:>6}" for kind in KINDS)
                         + f"{sum(name in used for name in members):>6}")
        lines.append(f"{'all':>6}" + "".join(f"{left_totals[kind]:>6}" for kind in KINDS) + f"{len(used):>6}")
        lines.append("")

        lines.append("## Spares by kind")
        lines.append(f"{'kind':<8}{'base':>7}{'used':>7}{'left':>7}")
        used_kinds = collections.Counter(spares[name][0] for name in used)
        base_kinds = collections.Counter(kind for kind, _ in base_spares.values())
        for kind in KINDS:
            lines.append(f"{kind:<8}{base_kinds[kind]:>7}{used_kinds[kind]:>7}{totals[kind] - used_kinds[kind]:>7}")
        lines.append(f"{'all':<8}{len(base_spares):>7}{len(used):>7}{len(spares) - len(used):>7}")
        lines.append("")

        lines.append("## Cells against the base")
        lines.append("Every component of the DEF, fill and tap cells included, by name, master, place and")
        lines.append("orientation.")
        lines.append("")
        lines.append(f"{'components':<12}{'added':>7}{'removed':>9}{'moved':>7}{'resized':>9}")
        lines.append(f"{len(components):<12}{against_base['added']:>7}{against_base['removed']:>9}"
                     f"{against_base['moved']:>7}{against_base['resized']:>9}")
        lines.append("")

    # Reach
    lines.append("## Reach")
    lines.append("Euclidean distances between cell centres, in um. The 90th percentile is the nearest rank.")
    lines.append("Standard cells are all logic cells (not fill, decap, tap or macro) other than the spares and")
    lines.append("their tie cells." + (" Only the spares left are reached." if changed else ""))
    lines.append("")
    lines.append(f"{'from':<16}{'to':<20}{'cells':>7}{'median':>8}{'90%':>8}{'largest':>9}  farthest, and its nearest spare")
    for label, target, reach in (("register", "nearest spare flop", register_reach),
                                 ("standard cell", "nearest spare", cell_reach)):
        median, ninety, largest, farthest = spread(reach)
        lines.append(f"{label:<16}{target:<20}{len(reach):>7}{median:>8.2f}{ninety:>8.2f}{largest:>9.2f}  "
                     f"{farthest} to {reach[farthest][1]}")
    lines.append("")

    # Pairs
    lines.append("## Identification tie pairs")
    lines.append("Places are cell centres in um, and loads count the input pins on each cell's output net.")
    lines.append("")
    lines.append(f"{'bit':>3}{'high_x':>9}{'high_y':>9}{'low_x':>9}{'low_y':>9}{'drives':>10}{'apart_um':>10}"
                 f"{'high_loads':>12}{'low_loads':>11}")
    for bit, high, low, driver, distance, high_loads, low_loads in pair_rows:
        flag = "  over the limit" if distance > PAIR_LIMIT else ""
        lines.append(f"{bit:>3}{high[0]:>9.3f}{high[1]:>9.3f}{low[0]:>9.3f}{low[1]:>9.3f}{driver:>10}{distance:>10.3f}"
                     f"{high_loads:>12}{low_loads:>11}{flag}")
    if pair_rows:
        lines.append(f"pairs {len(pair_rows)} of {IDENT_BITS}, farthest apart {max(row[4] for row in pair_rows):.3f} um "
                     f"(limit {PAIR_LIMIT:g} um)")
    if ident is not None:
        lines.append(f"identification bits 15:0 read 0x{ident:04x}"
                     + (f", expected {args.ident}" if args.ident is not None else ""))
    lines.append("")

    # Verdict
    lines.append("## Checks")
    if changed:
        lines.append("Every unused spare with its inputs on its own tie net and its outputs open, every used")
        lines.append("spare of the base's table and driving a load, no other pin on a tie net, every component")
        lines.append("where the base has it, both cells of each identification bit with one driving, and at")
        lines.append(f"most {PAIR_LIMIT:g} um between them.")
    else:
        lines.append("Every spare input on its own tie net and every output open, no other pin on a tie net, spare")
        lines.append("flops on their tie alone, both cells of each identification bit with one driving, and at most")
        lines.append(f"{PAIR_LIMIT:g} um between them.")
    lines.append("")
    for fault in faults:
        lines.append(f"# fault: {fault}")
    if faults:
        lines.append(f"spare_report: {len(faults)} fault{'s' if len(faults) > 1 else ''}: FAIL")
    elif changed:
        lines.append(f"spare_report: {len(used)} spares used, {len(spares) - len(used)} left, "
                     f"no cell added, removed, moved or resized: PASS")
    else:
        lines.append("spare_report: PASS")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for fault in faults:
        print(f"spare_report: {fault}", file=sys.stderr)
    print(lines[-1])
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
