#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# register_groups.py  registers by clock gate and traced clock port
# ------------------------------------------------------------------------------

import argparse
import collections
import hashlib
import re
import sys

BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")
MUX_INSTANCE = re.compile(r"clock_mux\.u_select_gate$")
MUX_MASTER = re.compile(r"^AO22")


def fail(message):
    sys.exit(f"register_groups: FAIL, {message}")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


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


# ---- Cell pins ---------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = pin = None
    return directions


# ---- Netlist -----------------------------------------------------------------

def net_names(text):
    """Nets of one pin connection: a name, an escaped name or a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        return [name for part in text[1:-1].split(",") for name in net_names(part)]
    if text.startswith("\\"):
        return [text[1:].strip()]
    return [text] if text else []


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = re.findall(r"^\s*module\s", text, flags=re.M)
    if len(modules) != 1:
        fail(f"{path} has {len(modules)} modules, where a flat netlist has one")

    inputs = set()
    cells = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword == "input":
            inputs.update(name.strip().lstrip("\\") for name in
                          re.sub(r"^input\s*(\[[^]]*\])?", "", statement).split(","))
            continue
        if keyword in ("module", "output", "inout", "wire", "endmodule"):
            continue
        if keyword == "assign":
            fail(f"{path} has an assign statement, which this reader does not follow: {statement[:80]}")
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            fail(f"unparsed netlist statement: {statement[:80]}")
        master, name, body = match.groups()
        pins = {pin: net_names(net) for pin, net in connection.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
    return inputs, cells


# ---- Clock trace -------------------------------------------------------------

class Tracer:
    """Walks a clock pin's net back to an input port, through buffers and
    inverters, clock gates (from GCLK to CLK) and clock muxes (to the
    functional input A1, which the mux selects outside scan)."""

    def __init__(self, inputs, cells, directions):
        self.inputs = inputs
        self.cells = cells
        self.drivers = {}
        unknown = sorted({master for master, _ in cells.values() if master not in directions})
        if unknown:
            fail(f"no LEF view of the masters {' '.join(unknown[:5])}")
        for name, (master, pins) in cells.items():
            for pin, nets in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    for net in nets:
                        if net in self.drivers:
                            fail(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                        self.drivers[net] = (name, pin)
        self.cache = {}

    def single(self, name, pin):
        nets = self.cells[name][1].get(pin, [])
        if len(nets) != 1:
            fail(f"pin {name}/{pin} is not connected to one net")
        return nets[0]

    def trace(self, net):
        """Clock port, clock gates nearest first, and clock muxes of a net."""
        start = net
        if start in self.cache:
            return self.cache[start]
        steps = 0
        gates = []
        muxes = []
        while net not in self.inputs:
            if net not in self.drivers:
                fail(f"clock net {net} has no driver and is no input port")
            name, pin = self.drivers[net]
            master = self.cells[name][0]
            if BUFFER.match(master):
                upstream = self.single(name, "A")
            elif GATE.match(master) and pin == "GCLK":
                gates.append(name)
                upstream = self.single(name, "CLK")
            elif MUX_MASTER.match(master) and MUX_INSTANCE.search(name):
                muxes.append(name)
                upstream = self.single(name, "A1")
            else:
                fail(f"clock net {net} is driven by {name} ({master}), "
                     "which is no buffer, inverter, clock gate or clock mux")
            net = upstream
            steps += 1
            if steps > 200:
                fail(f"clock net {start} loops")
        self.cache[start] = (net, tuple(gates), tuple(muxes))
        return self.cache[start]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="register record of the synthesis")
    parser.add_argument("--netlist", required=True, help="flat layout netlist of the same synthesis")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every master in the netlist")
    parser.add_argument("--expect", type=int, required=True, help="register count of the reference build")
    parser.add_argument("--reference", default="the reference build",
                        help="what the expected count is, as the report names it")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    records = []
    with open(args.registers) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"unparsed register record line: {line.strip()}")
            if fields[1] != "kept":
                fail(f"register {fields[0]} is {fields[1]}, not kept")
            records.append(fields)
    if len(records) != args.expect:
        fail(f"{len(records)} registers, where {args.reference} has {args.expect}")

    inputs, cells = read_netlist(args.netlist)
    tracer = Tracer(inputs, cells, read_directions(args.lef))

    # ---- Registers of the netlist against the record ----

    # Spare flops of a base are left out. They hold every pin on their own
    # tie net until a metal-only change uses them, and synthesis never saw them.
    recorded = {fields[2] for fields in records}
    spares = {name for name, (master, pins) in cells.items() if "CLK" in pins and name.startswith("spare_")}
    clocked = {name for name, (master, pins) in cells.items()
               if "CLK" in pins and not GATE.match(master) and name not in spares}
    missing = sorted(recorded - clocked)
    if missing:
        fail(f"{len(missing)} recorded registers are no clocked cell of the netlist, {missing[0]} first")
    unrecorded = sorted(clocked - recorded)
    if unrecorded:
        fail(f"{len(unrecorded)} clocked cells of the netlist are not in the record, {unrecorded[0]} first")

    # ---- Group by gate and clock port ----

    groups = collections.OrderedDict()
    muxes_used = set()
    for fields in records:
        source, instance, detail = fields[0], fields[2], fields[5]
        clock, gates, muxes = tracer.trace(tracer.single(instance, "CLK"))
        muxes_used.update(muxes)
        match = re.match(r"behind the clock gate (\S+)$", detail)
        if match:
            gate = match.group(1)
            if not gates or gates[0] != gate:
                found = gates[0] if gates else "no gate"
                fail(f"register {source} traces to {found}, where the record puts it behind {gate}")
            key = ("RTL gate" if gate.endswith("u_cell") else "inferred gate", gate, clock)
        elif detail == "-":
            if gates:
                fail(f"register {source} traces to the clock gate {gates[0]}, where the record has none")
            key = ("free-running", "-", clock)
        else:
            fail(f"register {source} has an unknown detail: {detail}")
        groups.setdefault(key, []).append(source)

    # Every mux's scan input must come from scan_clk, or the mux was not
    # read as the project's clock mux.
    for mux in sorted(muxes_used):
        scan_clock = tracer.trace(tracer.single(mux, "B1"))[0]
        if scan_clock != "scan_clk":
            fail(f"clock mux {mux} selects {scan_clock} in shift, not scan_clk")

    # ---- Report ----

    kinds = collections.Counter()
    ports = collections.Counter()
    lanes = collections.defaultdict(collections.Counter)
    for (kind, _, clock), members in groups.items():
        kinds[kind] += len(members)
        ports[clock] += len(members)
        for member in members:
            lane = re.match(r"(gen_lane\[\d+\])\.", member)
            if lane:
                lanes[lane.group(1)][clock] += 1

    lines = [f"# Generated by scripts/register_groups.py from {args.registers} (SHA-256 {digest(args.registers)}) "
             f"and {args.netlist} (SHA-256 {digest(args.netlist)})"]
    lines.append("# Registers by clock gate, and by the clock port that the clock pin traces to through buffers, "
                 "gates and the clock muxes' functional input")
    lines.append(f"# {len(records)} registers, as many as {args.reference}: "
                 + ", ".join(f"{kinds[kind]} {kind}" for kind in ("inferred gate", "RTL gate", "free-running")))
    lines.append(f"# {len({key[1] for key in groups if key[0] == 'inferred gate'})} inferred gates and "
                 f"{len({key[1] for key in groups if key[0] == 'RTL gate'})} RTL gates with registers behind them "
                 "(the buffer banks' gates clock the macros alone)")
    if spares:
        lines.append(f"# {len(spares)} spare flops (cells spare_*) not counted as registers")
    lines.append("# clock ports: " + ", ".join(f"{clock} {count}" for clock, count in sorted(ports.items())))
    for lane, counts in sorted(lanes.items()):
        lines.append(f"# {lane}: " + ", ".join(f"{count} on {clock}" for clock, count in sorted(counts.items())))
    lines.append(f"# clock muxes passed on their functional input: {len(muxes_used)}")
    lines.append("kind\tgate\tclock\tregisters\tmembers")
    for kind in ("inferred gate", "RTL gate", "free-running"):
        for (group_kind, gate, clock), members in sorted(groups.items(), key=lambda item: item[0][2]):
            if group_kind == kind:
                lines.append(f"{kind}\t{gate}\t{clock}\t{len(members)}\t{compress(members)}")
    lines.append("register_groups: PASS")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith("#")))


if __name__ == "__main__":
    main()
