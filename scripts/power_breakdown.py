#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_breakdown.py  workload power by unit and by kind
# ------------------------------------------------------------------------------

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

UNITS = [
    ("lane receivers", r"gen_lane\["),
    ("align", r"u_align\."),
    ("VC tracker", r"u_vc_tracker\."),
    ("reader", r"u_reader\."),
    ("decoder", r"u_header_decoder\."),
    ("filters", r"gen_filter\["),
    ("trace packer", r"u_trace_packer\."),
    ("completion queue", r"u_completion_queue\."),
    ("buffer banks", r"u_reassembly_buffer\."),
    ("configuration", r"u_config\."),
]
MACRO_MASTER = "fakeregfile_128x64"
CLOCK_PORTS = {"core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "scan_clk"}


def fail(message):
    sys.exit(f"power_breakdown: FAIL, {message}")


# ---- Netlist -----------------------------------------------------------------

def read_netlist(path):
    """Cells as name -> (master, {pin: [nets]}), from a flat netlist."""
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    statement = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if not chunk or chunk.startswith(("wire", "input", "output", "inout", "assign", "endmodule", "//")):
            continue
        match = statement.match(chunk)
        if not match:
            if "(" in chunk:
                fail(f"unparsed netlist statement: {chunk[:120]}")
            continue
        master, name, pins_text = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, nets in re.findall(r"\.([A-Za-z0-9_]+)\s*\(([^()]*)\)", pins_text):
            nets = nets.strip().strip("{}")
            pins[pin] = [net.strip().lstrip("\\") for net in nets.split(",") if net.strip()]
        cells[name] = (master, pins)
    if not cells:
        fail(f"no cell read from {path}")
    return cells


def pin_direction(master, pin):
    if master.startswith(MACRO_MASTER):
        return "out" if pin.startswith("rdata") else "in"
    return "out" if pin in {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"} else "in"


def is_register(master):
    return master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF"))


def is_gate(master):
    return master.startswith("ICG")


def is_buffer(master):
    return master.startswith(("BUF", "INV", "HB", "CKINV"))


def vt_of(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return {"L": "LVT", "R": "RVT", "SL": "SLVT"}.get(match.group(1), "?") if match else "macro"


# ---- Power and activity ----------------------------------------------------------

def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed power line: {line.strip()}")
            power[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def read_groups(path):
    """Registers by the inferred gate in front of them, from a register record."""
    groups = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"unparsed register record line: {line.strip()}")
            match = re.match(r"behind the clock gate (\S+)$", fields[5])
            if match and not match.group(1).endswith("u_cell"):
                groups[match.group(1)].append(fields[2].lstrip("\\"))
    return groups


# ---- Sign-off figure and macro adders ---------------------------------------

def read_signoff_figure(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"no sign-off report readable at {path}: {error}")
    figure = report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw", {})
    value = figure.get("value") if isinstance(figure, dict) else None
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        fail(f"{path} gives no power_mw figure of the power check")
    return report.get("name"), float(value)


def read_configuration(path):
    """The run's name and [power] macro_mw, from a configuration and its includes."""
    def load(file):
        try:
            return tomllib.load(open(file, "rb"))
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"configuration {file} unreadable: {error}")

    top = load(path)
    name = top.get("name", os.path.splitext(os.path.basename(path))[0])
    for key, value in top.get("vars", {}).items():
        name = name.replace(f"${key}", str(value))
    adders = {}
    pending = [(path, top)]
    while pending:
        file, data = pending.pop(0)
        for master, milliwatts in data.get("power", {}).get("macro_mw", {}).items():
            if master in adders:
                fail(f"macro_mw of {master} given twice, the second time in {file}")
            adders[master] = (float(milliwatts), file)
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            pending.append((include, load(include)))
    return name, adders


# ---- Classification ----------------------------------------------------------

def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def classify(cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin_direction(master, pin) == "out":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    # Clock network: every buffer, inverter, mux and gate reached from a
    # clock port on the way to clock pins, with its stage below the muxes.
    # Stages ahead of a mux (the scan clock to the lanes) count as 0.
    clock_cells = {}
    registers = {}
    frontier = [(net, 0, False) for net in CLOCK_PORTS]
    seen = set()
    while frontier:
        net, level, below_mux = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in loads.get(net, []):
            master, pins = cells[load]
            output = None
            if "clock_mux" in load and not is_gate(master):
                output = pins.get("Y", [None])[0]
                clock_cells[load] = 0
                next_level, next_below = 0, True
            elif is_gate(master) and pin == "CLK":
                output = pins["GCLK"][0]
                clock_cells[load] = level + 1 if below_mux else 0
                next_level, next_below = clock_cells[load], below_mux
            elif is_buffer(master) and pin == "A":
                output = pins.get("Y", [None])[0]
                clock_cells[load] = level + 1 if below_mux else 0
                next_level, next_below = clock_cells[load], below_mux
            elif is_register(master) and pin == "CLK":
                source = drivers.get(net, ("port", None))[0]
                while source in cells and is_buffer(cells[source][0]):
                    source = drivers.get(cells[source][1]["A"][0], ("port", None))[0]
                registers[load] = source
            if output:
                frontier.append((output, next_level, next_below))
    return drivers, loads, clock_cells, registers


def assign_units(cells, drivers, loads):
    """Named cells take their name's unit; unnamed ones that of the cells they feed."""
    unit = {name: unit_of(name) for name in cells}
    queue = collections.deque(name for name, value in unit.items() if value)
    while queue:
        name = queue.popleft()
        master, pins = cells[name]
        for pin, nets in pins.items():
            if pin_direction(master, pin) != "in":
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver and unit[driver[0]] is None:
                    unit[driver[0]] = unit[name]
                    queue.append(driver[0])
    return unit


# ---- Report ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the power check")
    parser.add_argument("--activity", required=True, help="the workload's pin activity")
    parser.add_argument("--groups", required=True, help="register record of a synthesis with clock gating")
    parser.add_argument("--baseline", help="instances.tsv of a layout without the inferred gates")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run of the power table")
    parser.add_argument("--config", required=True, help="configuration of that run, for its macro_mw")
    parser.add_argument("--title", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    power = read_power(args.power)
    activity = read_activity(args.activity)
    groups = read_groups(args.groups)
    baseline = read_power(args.baseline) if args.baseline else None
    drivers, loads, clock_cells, registers = classify(cells)
    units = assign_units(cells, drivers, loads)

    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist cells have no power figure, such as {missing[0]}")

    def milliwatts(name, column=4):
        return power[name][column] * 1e3

    total = sum(milliwatts(name) for name in power)

    # Sign-off figure and macro adders
    run_name, signoff_total = read_signoff_figure(args.signoff)
    config_name, adders = read_configuration(args.config)
    if run_name != config_name:
        fail(f"{args.signoff} is a run of {run_name}, not of {args.config} ({config_name})")
    macro_count = collections.Counter(master for master, *_ in power.values() if master.startswith(MACRO_MASTER))
    for master in macro_count:
        if master not in adders:
            fail(f"no [power] macro_mw for {master} in {args.config} or its includes")
    added = sum(count * adders[master][0] for master, count in macro_count.items())
    difference = signoff_total - total
    if abs(difference - added) > 0.001:
        fail(f"the sign-off figure {signoff_total:.3f} mW is {difference:.3f} mW above the table's total "
             f"{total:.3f} mW, but the macros' adders come to {added:.3f} mW")
    adder_text = " and ".join(f"{adders[master][0]:g} mW for each of the {count} {master} macros"
                              for master, count in sorted(macro_count.items()))
    adder_files = ", ".join(sorted({adders[master][1] for master in macro_count}))

    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    leakage = collections.defaultdict(lambda: [0, 0.0, 0.0])
    grouped = {register for members in groups.values() for register in members}

    for name, (master, internal, switching, leak, cell_total) in power.items():
        if cell_total == 0.0 and master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        hold = re.match(r"hold[0-9]+$", name) or master.startswith("HB")
        if master.startswith(MACRO_MASTER):
            unit, kind = "macros", "macros"
        elif name in clock_cells or is_gate(master) or "clock_mux" in name:
            unit = "clock network"
            if is_gate(master):
                kind = "clock network, gates (%s)" % ("RTL" if name.endswith("u_cell") else "inferred")
            elif "clock_mux" in name:
                kind = "clock network, clock muxes"
            elif clock_cells.get(name, 0) == 0:
                kind = "clock network, buffers ahead of the muxes"
            else:
                kind = "clock network, buffers at stage %d" % clock_cells[name]
        elif hold:
            unit, kind = "hold buffers", "hold buffers"
        elif name.startswith("spare_"):
            unit = "spare cells"
            kind = "spare flops, unclocked" if is_register(master) else "spare gates and tie cells"
        elif is_register(master):
            unit = units.get(name) or "other logic"
            source = registers.get(name, "port")
            if is_gate(cells[source][0]) if source in cells else False:
                kind = "registers behind RTL gates" if source.endswith("u_cell") else "registers behind inferred gates"
            elif name in grouped:
                kind = "enable registers, not gated"
            elif "rx_clock_mux" in source:
                kind = "free-running registers, lane clocks"
            else:
                kind = "free-running registers, core_clk"
        else:
            unit = units.get(name) or "other logic"
            kind = "combinational and data buffers"
        row = by_unit[unit]
        row[0] += 1
        row[1] += internal * 1e3
        row[2] += switching * 1e3
        row[3] += leak * 1e3
        row[4] += cell_total * 1e3
        by_kind[kind][0] += 1
        by_kind[kind][1] += cell_total * 1e3
        leakage[vt_of(master)][0] += 1
        leakage[vt_of(master)][1] += leak * 1e3
        leakage[vt_of(master)][2] += cell_total * 1e3

    # Enable groups: width, share of cycles with the gate open, and the power
    # of their registers in this layout
    group_rows = []
    for gate, members in groups.items():
        present = [member for member in members if member in power]
        enable = activity.get(f"{gate}.ENA")
        share = enable[1] if enable else None
        register_power = sum(milliwatts(member) for member in present)
        gate_power = milliwatts(gate) if gate in power else None
        prefix = members[0]
        for member in members[1:]:
            while not member.startswith(prefix):
                prefix = prefix[:-1]
        ungated = sum(baseline[member][4] * 1e3 for member in members if member in baseline) if baseline else None
        group_rows.append((len(members), share, register_power, gate_power, gate, prefix.rstrip("[._") or members[0], ungated, unit_of(members[0])))

    lines = [
        "# Generated by scripts/power_breakdown.py (make power-report)",
        f"# {args.title}",
        f"# The instance table gives {total:.3f} mW on the workload over {len(power)} instances, the Liberty power of",
        "# cells and macros. The sign-off figure (power_mw) is "
        f"{signoff_total:.3f} mW, {difference:.3f} mW more, because the configuration",
        f"# adds {adder_text} (macro_mw in {adder_files}).",
        "# Shares are of the instance table.",
        "",
    ]
    lines.append("## Power by unit, mW")
    lines.append(f"{'unit':<24}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}{'share':>8}")
    for unit in [name for name, _ in UNITS] + ["other logic", "macros", "clock network", "hold buffers", "spare cells"]:
        if unit in by_unit:
            count, internal, switching, leak, cell_total = by_unit[unit]
            lines.append(f"{unit:<24}{count:>8}{internal:>10.3f}{switching:>11.3f}{leak:>9.3f}{cell_total:>9.3f}{cell_total / total:>8.1%}")
    lines.append("")
    lines.append("## Power by kind, mW")
    lines.append(f"{'kind':<46}{'cells':>8}{'total':>9}{'share':>8}")
    for kind in sorted(by_kind):
        count, cell_total = by_kind[kind]
        lines.append(f"{kind:<46}{count:>8}{cell_total:>9.3f}{cell_total / total:>8.1%}")
    lines.append("")
    lines.append("## Power and leakage by Vt, mW; shares of the cells and of the power outside the macros")
    lines.append(f"{'Vt':<22}{'cells':>8}{'share':>8}{'total':>9}{'share':>8}{'leakage':>9}")
    cell_count = sum(entry[0] for vt, entry in leakage.items() if vt != "macro")
    cell_power = sum(entry[2] for vt, entry in leakage.items() if vt != "macro")
    for vt in sorted(leakage):
        count, leak, vt_total = leakage[vt]
        if vt == "macro":
            lines.append(f"{vt:<22}{count:>8}{'-':>8}{vt_total:>9.3f}{'-':>8}{leak:>9.3f}")
        else:
            lines.append(f"{vt:<22}{count:>8}{count / cell_count:>8.2%}{vt_total:>9.3f}{vt_total / cell_power:>8.2%}{leak:>9.3f}")
    lines.append("")
    lines.append("## Enable groups by width: registers, gates, mean enable share, register and gate power in mW,")
    lines.append("## and the same registers' power in the layout without inferred gates")
    lines.append(f"{'width':<12}{'groups':>8}{'registers':>11}{'enable':>9}{'registers_mw':>14}{'gates_mw':>10}{'ungated_mw':>12}")
    bins = [(1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, 10 ** 6)]
    for low, high in bins:
        rows = [row for row in group_rows if low <= row[0] <= high]
        if not rows:
            continue
        shares = [row[1] for row in rows if row[1] is not None]
        mean_share = sum(share * row[0] for share, row in zip(shares, rows)) / sum(row[0] for row in rows) if len(shares) == len(rows) else None
        gate_power = [row[3] for row in rows if row[3] is not None]
        label = f"{low}" if low == high else f"{low}-{high}" if high < 10 ** 6 else f"{low}+"
        share_text = f"{mean_share:>9.3f}" if mean_share is not None else f"{'-':>9}"
        gates_text = f"{sum(gate_power):>10.3f}" if gate_power else f"{'-':>10}"
        ungated = [row[6] for row in rows if row[6] is not None]
        ungated_text = f"{sum(ungated):>12.3f}" if ungated else f"{'-':>12}"
        lines.append(f"{label:<12}{len(rows):>8}{sum(row[0] for row in rows):>11}{share_text}{sum(row[2] for row in rows):>14.3f}{gates_text}{ungated_text}")
    lines.append("")
    lines.append("## Enable groups by unit")
    lines.append(f"{'unit':<24}{'groups':>8}{'registers':>11}{'enable':>9}{'registers_mw':>14}{'gates_mw':>10}{'ungated_mw':>12}")
    by_group_unit = collections.defaultdict(list)
    for row in group_rows:
        by_group_unit[row[7] or "other logic"].append(row)
    for unit in [name for name, _ in UNITS] + ["other logic"]:
        rows = by_group_unit.get(unit)
        if not rows:
            continue
        registers = sum(row[0] for row in rows)
        known = [row for row in rows if row[1] is not None]
        share_text = f"{sum(row[1] * row[0] for row in known) / registers:>9.3f}" if len(known) == len(rows) else f"{'-':>9}"
        gate_power = [row[3] for row in rows if row[3] is not None]
        gates_text = f"{sum(gate_power):>10.3f}" if gate_power else f"{'-':>10}"
        ungated = [row[6] for row in rows if row[6] is not None]
        ungated_text = f"{sum(ungated):>12.3f}" if ungated else f"{'-':>12}"
        lines.append(f"{unit:<24}{len(rows):>8}{registers:>11}{share_text}{sum(row[2] for row in rows):>14.3f}{gates_text}{ungated_text}")
    lines.append("")
    lines.append("## Enable groups, widest first")
    lines.append(f"{'width':>6}{'enable':>9}{'registers_mw':>14}{'gate_mw':>9}  group")
    for width, share, register_power, gate_power, gate, prefix, _, _ in sorted(group_rows, key=lambda row: (-row[0], row[5])):
        share_text = f"{share:>9.3f}" if share is not None else f"{'-':>9}"
        gate_text = f"{gate_power:>9.4f}" if gate_power is not None else f"{'-':>9}"
        lines.append(f"{width:>6}{share_text}{register_power:>14.4f}{gate_text}  {prefix} ({gate})")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))


if __name__ == "__main__":
    main()
