#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# insertion_table.py  core_clk insertion of the D0 layouts by stage
# ------------------------------------------------------------------------------

import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys

LIMIT = 350.0
SKEW_DEFAULT = 15.0
SLEW_DEFAULT = 60.0
PERIOD_DEFAULT = 888.9
HOLD_DEFAULT = 2.0


def fail(message):
    sys.exit(f"insertion_table: FAIL, {message}")


class Layout:
    def __init__(self, run, name, build, netlist, period, bound, aim, other, signoff, after):
        self.run, self.name, self.key = run, name, f"{run}/{name}"
        self.build, self.netlist, self.settings = build, netlist, SETTINGS[netlist]
        self.period, self.bound, self.aim = period, bound, aim
        self.other, self.signoff, self.after = other, signoff, after


# Netlists, and the settings file of their family, which the clock reports take
NETLISTS = [
    ("C0", "C0's synthesized netlist (release 1.6)"),
    ("D0-early", "D0 with the counters, timestamp, summary and configuration stages gated, 24 entry gates"),
    ("D0-72", "D0 with the counters gated and 72 entry gates of 11 registers"),
    ("D0-array", "D0 with the counters gated and 24 entry gates in the queue's array"),
    ("D0", "D0's final netlist (release 1.7)"),
    ("D0-lane", "D0 with the lane FIFO words gated"),
    ("D0G", "the 1.25 GHz grade of D0, synthesized at 800 ps"),
    ("D0H", "the 1.4 GHz grade of D0, synthesized at 714 ps"),
]
SETTINGS = {name: "flow/frp_d0.mk" for name, _ in NETLISTS}
SETTINGS.update({"C0": "flow/frp_c0.mk", "D0G": "flow/frp_d0_1g25.mk", "D0H": "flow/frp_d0_1g4.mk"})

# Release 1.10's settings, run d0h-8d's
D0H_FINAL = "macro_early_2,macro_delay_BUFx2_1,eco_hold_5,hold_round_ff,sdc_on_extraction,keep_trace_ready"

# Release layouts, which make signoff rebuilds with their sign-off runs, and
# so are measured from build/ every time. Each follows the kept rows of the
# run named last. Every other layout is a row of the kept file.
LAYOUTS = [Layout(*row) for row in [
    # run            layout         build          netlist  period  bound  aim  other                       sign-off run   after
    ("c0-1",        "release-1.6", "frp_c0",      "C0",     888.9,  15,    70,  "",                         "frp-c0",      ""),
    ("release-1.7", "final",       "frp_d0",      "D0",     888.9,  40,    80,  "",                         "frp-d0",      "d0-1"),
    ("release-1.8", "final",       "frp_d0_1g25", "D0G",    800,    40,    80,  "eco_hold_5,hold_round_ff", "frp-d0-1g25", "d0g-3"),
    ("release-1.10", "final",      "frp_d0_1g4",  "D0H",    714,    40,    80,  D0H_FINAL,                  "frp-d0-1g4",  "d0h-8"),
]]


def digest(path, length=12):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:length]


def number(text):
    return float(text) if text not in (None, "") else None


# ---- Settings ----------------------------------------------------------------

def read_settings(text):
    values = {}
    for line in text.splitlines():
        match = re.match(r"^(FRP_\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


# A settings file changed since the build is looked up by its SHA-256 among
# the committed versions of the same path.
def settings_from_history(sha, path):
    revisions = subprocess.run(["git", "rev-list", "--all", "--", path], capture_output=True, text=True)
    for revision in revisions.stdout.split():
        shown = subprocess.run(["git", "show", f"{revision}:{path}"], capture_output=True)
        if shown.returncode == 0 and hashlib.sha256(shown.stdout).hexdigest() == sha:
            return shown.stdout.decode()
    return None


# Each stage stamps the settings file that it read with its SHA-256. That
# file, on disk or committed, is read back, or None where neither is found.
def stamped_settings(folder, stage):
    stamp = os.path.join(folder, stage, "inputs.sha256")
    if not os.path.isfile(stamp):
        return "record", None
    recorded = None
    with open(stamp) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2 and parts[1].endswith(".mk") and not parts[1].startswith("tools/"):
                recorded = parts
    if recorded is None:
        return "record", None
    if os.path.isfile(recorded[1]) and digest(recorded[1], 64) == recorded[0]:
        with open(recorded[1]) as handle:
            return "file", read_settings(handle.read())
    text = settings_from_history(*recorded)
    return ("git", read_settings(text)) if text is not None else ("record", None)


# The macro clock arrangement that a tree stage's settings give, named as in
# other. A buffer named without a level count was hung one level up, which
# is how the tree stage of run d0h-4 read it. A bare level count is the
# scratch form of run d0h-3, which hung the gates on the upper net itself.
def macro_clock(values):
    early = values.get("FRP_MACRO_CLOCK_EARLY", "").split()
    if values.get("FRP_MACRO_CLOCK_GATE"):
        return "gate_direct"
    if early and early[0].startswith("BUF"):
        return f"macro_early_{early[1] if len(early) > 1 else 1}"
    return "gate_up" if early else None


# The delay buffers ahead of the gates' own buffer, as CELL_COUNT with the
# cell's name up to its library suffix
def macro_delay(values):
    delay = values.get("FRP_MACRO_CLOCK_DELAY", "").split()
    return f"{delay[0].split('_')[0]}_{delay[1]}" if len(delay) == 2 else None


def sdc_on_extraction(values):
    return "1" if values.get("FRP_ECO_SDC_ON_EXTRACTION", "") not in ("", "0") else None


def kept_inputs(values):
    return " ".join(sorted(values.get("FRP_ECO_SHIFT_KEEP_INPUTS", "").split())) or None


# The settings that a stage read must be the record's. The ECO stage is held
# to its hold settings wherever it ran, with the flow's defaults where the
# record names none.
def check_settings(layout, folder):
    span = re.search(r"span_([\d.]+)", layout.other)
    sink = re.search(r"sink_slew_([\d.]+)", layout.other)
    hold = re.search(r"eco_hold_([\d.]+)", layout.other)
    macro = re.search(r"(macro_early_\d+|gate_direct|gate_up)(?:,|$)", layout.other)
    delay = re.search(r"macro_delay_([A-Za-z0-9]+_\d+)(?:,|$)", layout.other)
    rounds = re.findall(r"hold_round_(\w+?)(?:,|$)", layout.other)
    keeps = re.findall(r"keep_(\w+?)(?:,|$)", layout.other)
    extraction = re.search(r"(?:^|,)sdc_on_extraction(?:,|$)", layout.other)
    checks = {
        "cts": {
            "period": (float(layout.period), "FRP_CORE_PERIOD", PERIOD_DEFAULT),
            "bound": (float(layout.bound), "FRP_CTS_MAX_SKEW", SKEW_DEFAULT),
            "aim": (None if layout.aim is None else float(layout.aim), "FRP_CTS_MAX_SLEW", SLEW_DEFAULT),
            "span": (float(span.group(1)) if span else None, "FRP_CTS_CLUSTER_DIAMETER", None),
            "sink slew": (float(sink.group(1)) if sink else None, "FRP_CTS_SINK_SLEW", None),
            "macro clock": (macro.group(1) if macro else None, macro_clock, None),
            "macro delay": (delay.group(1) if delay else None, macro_delay, None),
        },
    }
    if hold or rounds or keeps or extraction or os.path.isfile(os.path.join(folder, "eco", "inputs.sha256")):
        margin = float(hold.group(1)) if hold else HOLD_DEFAULT
        checks["eco"] = {
            "hold rounds": (" ".join(sorted(rounds)) or None, "FRP_ECO_HOLD_CORNERS", None),
            "hold margin": (margin, "FRP_ECO_HOLD_MARGIN", HOLD_DEFAULT),
            "SDC on extraction": ("1" if extraction else None, sdc_on_extraction, None),
            "shift kept inputs": (" ".join(sorted(keeps)) or None, kept_inputs, None),
        }

    sources = set()
    for stage, expected in checks.items():
        source, values = stamped_settings(folder, stage)
        sources.add(source)
        if values is None:
            continue
        for name, (value, variable, default) in expected.items():
            if callable(variable):
                found = variable(values)
            elif name == "hold rounds":
                found = " ".join(sorted(values.get(variable, "").split())) or default
            else:
                found = number(values.get(variable))
                found = default if found is None else found
            if name == "aim" and values.get("FRP_CTS_SINK_SLEW"):
                found = None
            if found != value:
                fail(f"{layout.key}: the {stage} stage of {folder} read {name} {found}, "
                     f"the record gives {value}")
    for source in ("record", "git", "file"):
        if source in sources:
            return source


# ---- Tree stage --------------------------------------------------------------

def tree_rows(lines):
    rows = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 7 and fields[0] == "core_clk" and fields[1] in ("ss", "ff"):
            rows.setdefault(fields[1], float(fields[3]))
    return rows


def tree_from_folder(layout, folder):
    report = os.path.join(folder, "cts", "clock_tree.rpt")
    placed = os.path.join(folder, "place", "frp_placed.odb")
    if not os.path.isfile(report):
        fail(f"{layout.key}: no tree stage report at {report}")
    if os.path.isfile(placed) and os.path.getmtime(report) < os.path.getmtime(placed):
        fail(f"{layout.key}: {report} is older than the placed database")
    with open(report) as handle:
        rows = tree_rows(handle)
    if set(rows) != {"ss", "ff"}:
        fail(f"{layout.key}: no core_clk rows at SS and FF in {report}")
    return {"ss": rows["ss"], "ff": rows["ff"]}


def tree_buffers(folder):
    report = os.path.join(folder, "cts", "cts.rpt")
    if not os.path.isfile(report):
        return None
    with open(report) as handle:
        match = re.search(r"Total number of Buffers Inserted: (\d+)", handle.read())
    return int(match.group(1)) if match else None


# Clock cells between the core clock mux and each core_clk register, read from
# the tree stage's DEF: buffers, inverters and clock gates.
def tree_levels(definition):
    masters = {}
    loads = collections.defaultdict(list)
    output_net = {}
    section = None
    pending = ""
    with open(definition) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+)", text)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "nets":
                pending += " " + text
                if text.endswith(";"):
                    match = re.match(r"\s*- (\S+)(.*)", pending)
                    pending = ""
                    if not match:
                        continue
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
                        loads[match.group(1)].append((instance, pin))
                        if pin in ("Y", "GCLK"):
                            output_net[instance] = match.group(1)

    roots = [net for net, pins in loads.items() if ("PIN", "core_clk") in pins]
    if len(roots) != 1:
        fail(f"no core_clk net in {definition}")
    depths = collections.Counter()
    buffers = set()
    stack = [(roots[0], 0)]
    seen = set()
    while stack:
        net, depth = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads[net]:
            master = masters.get(instance, "")
            if re.match(r"(BUF|INV|CKINV)", master) and pin == "A":
                buffers.add(instance)
                stack.append((output_net.get(instance), depth + 1))
            elif master.startswith("ICG") and pin == "CLK":
                stack.append((output_net.get(instance), depth + 1))
            elif master.startswith("AO22") and instance.endswith("u_select_gate"):
                stack.append((output_net.get(instance), depth))
            elif pin == "CLK" and instance != "PIN":
                depths[depth] += 1
    if not depths:
        fail(f"no core_clk register found in {definition}")
    return depths, len(buffers)


# ---- Clock reports -----------------------------------------------------------

def clock_report(arguments, tag, build, settings, environment):
    folder = os.path.join(arguments.work, tag)
    command = arguments.make.split() + ["--no-print-directory", "clock-report", f"BUILD={build}",
                                        f"GRADE_SETTINGS={settings}", f"REPORT_DIR={folder}",
                                        f"CHECK_DIR={folder}/checks"]
    env = {name: value for name, value in os.environ.items() if not name.startswith("FRP_")}
    env.update(environment)
    with open(os.path.join(arguments.work, f"{tag}.log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env)

    figures = {}
    for corner in ("ss", "ff"):
        report = os.path.join(folder, f"clock_report_func_{corner}.rpt")
        if not os.path.isfile(report):
            fail(f"no clock report at {report} (see {arguments.work}/{tag}.log)")
        with open(report) as handle:
            text = handle.read()
        row = re.search(rf"^func\s+{corner}\s+core_clk\s+\d+\s+\S+\s+\S+\s+(\S+)\s", text, re.M)
        database = re.search(r"^# database\s+\S+ \((\w+)\)", text, re.M)
        extraction = re.search(r"^# extraction (.*)$", text, re.M)
        if not row or not database or not extraction:
            fail(f"no core_clk insertion in {report} (see {folder}/checks)")
        figures[corner] = float(row.group(1))
        figures["stage"] = database.group(1)
        figures[f"extraction_{corner}"] = extraction.group(1)
        unannotated = re.search(r"(\d+) drivers unannotated", extraction.group(1))
        figures[f"unannotated_{corner}"] = int(unannotated.group(1)) if unannotated else None
    return figures


# The DEF's entry in the run's record, under whatever path the run named it
def recorded_hash(run, definition):
    record = os.path.join(run, "report.json")
    if not os.path.isfile(record):
        fail(f"the sign-off run {run} has no report.json (not finished?)")
    with open(record) as handle:
        inputs = json.load(handle).get("inputs", {})
    for name, sha in inputs.items():
        if os.path.abspath(name) == os.path.abspath(definition):
            return name, sha
    return None, None


def signoff_plan(arguments, layout, folder):
    run = os.path.join(arguments.signoff_dir, layout.signoff)
    if not os.path.isdir(run):
        fail(f"{layout.key}: no sign-off run {run} (make signoff writes it; "
             f"INSERTION_WITHOUT={layout.key} leaves the row out)")
    definition = f"{folder}/final/frp.def"
    if not os.path.isfile(definition):
        fail(f"{layout.key}: no final DEF at {definition}")
    read_as = f"{arguments.build_dir}/{layout.build}/final/frp.def"
    name, recorded = recorded_hash(run, read_as)
    if recorded is None:
        fail(f"{layout.key}: the sign-off run {run} records no SHA-256 of {read_as}")
    if recorded != digest(definition, 64):
        fail(f"{layout.key}: the sign-off run {run} read another {read_as} "
             f"({recorded[:12]}, not {digest(definition)} of {definition})")

    # The clock report holds the run to the DEF under the run's own path, so
    # BUILD is that path and the database is named beside the DEF read here.
    build = name[:-len("/final/frp.def")]
    database = {"FRP_CHECK_DB": f"{folder}/final/frp.odb", "FRP_CHECK_STAGE": "final"}
    parasitics = os.path.join(run, "parasitics")
    if os.path.isfile(f"{parasitics}/SS.spef") and os.path.isfile(f"{parasitics}/FF.spef"):
        return {"run": run, "build": build, "kind": "full",
                "environment": dict(database, FRP_CHECK_SIGNOFF=run),
                "expected": f"the sign-off command's, run {run} "}
    if os.path.isfile(f"{parasitics}/TT.spef"):
        # A power-only run writes its one extraction as TT.spef alone. It is
        # read at SS and FF, the DEF's hash having been held to the run above.
        return {"run": run, "build": build, "kind": "power",
                "environment": dict(database, FRP_CHECK_SPEF=f"{parasitics}/TT.spef"),
                "expected": f"named by FRP_CHECK_SPEF ({parasitics}/TT.spef)"}
    fail(f"{layout.key}: the sign-off run {run} holds no extraction")


def signoff_figures(arguments, layout, plan, cache):
    key = ("signoff", plan["run"])
    if key not in cache:
        tag = f"signoff_{os.path.basename(plan['run'])}"
        cache[key] = clock_report(arguments, tag, plan["build"], layout.settings, plan["environment"])
    figures = cache[key]
    for corner in ("ss", "ff"):
        if not figures[f"extraction_{corner}"].startswith(plan["expected"]):
            fail(f"{layout.key}: the {corner} report read {figures[f'extraction_{corner}']}")
    return dict(figures, kind=plan["kind"])


def flow_figures(arguments, layout, folder, cache):
    if not os.path.isfile(f"{folder}/route/frp_routed.odb"):
        fail(f"{layout.key}: no routed database in {folder}")
    key = ("flow", folder)
    if key not in cache:
        tag = f"flow_{os.path.basename(os.path.normpath(folder))}"
        cache[key] = clock_report(arguments, tag, folder, layout.settings, {})
    figures = cache[key]
    for corner in ("ss", "ff"):
        if not figures[f"extraction_{corner}"].startswith("the flow's own"):
            fail(f"{layout.key}: the flow report at {corner} read {figures[f'extraction_{corner}']}")
    return figures


# ---- Kept rows ---------------------------------------------------------------

# Figures of layouts that are no longer in build/, in the columns below and
# tab-separated, "-" where there is none
KEPT_COLUMNS = {
    "run": r"[\w.-]+",
    "layout": r"[\w.-]+",
    "build": r"[\w.-]+|-",
    "source": r"build|folder|snapshot|make log",
    "netlist": "|".join(re.escape(name) for name, _ in NETLISTS),
    "synthesis": r"[0-9a-f]{12}|-",
    "period": r"\d+(\.\d+)?",
    "bound": r"\d+(\.\d+)?",
    "aim": r"\d+(\.\d+)?|-",
    "other": r"[\w.,]+|-",
    "settings": r"file|git|record",
    "buffers": r"\d+|-",
    "core_buffers": r"\d+|-",
    "levels": r"\d+-\d+\(\d+\.\d%\)|-",
    "tree_def": r"[0-9a-f]{12}|-",
    "final_def": r"[0-9a-f]{12}|-",
    "tree_ss": r"\d+\.\d|-",
    "tree_ff": r"\d+\.\d|-",
    "flow_stage": r"\w+|-",
    "flow_ss": r"\d+\.\d|-",
    "flow_ff": r"\d+\.\d|-",
    "signoff_run": r"[\w.-]+|-",
    "kind": r"full|power|-",
    "signoff_ss": r"\d+\.\d|-",
    "signoff_ff": r"\d+\.\d|-",
    "unannotated": r"\d+-\d+|-",
    "note": r"[^\t]+",
}
FIGURES = ("period", "bound", "aim", "tree_ss", "tree_ff", "flow_ss", "flow_ff", "signoff_ss", "signoff_ff")
COUNTS = ("buffers", "core_buffers")


def read_kept(path):
    if not os.path.isfile(path):
        fail(f"no kept rows at {path}")
    rows = []
    header = None
    with open(path) as handle:
        for index, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("#") or not text.strip():
                continue
            fields = text.split("\t")
            where = f"{path} line {index}"
            if header is None:
                if fields != list(KEPT_COLUMNS):
                    fail(f"{where}: the columns are not " + " ".join(KEPT_COLUMNS))
                header = fields
                continue
            if len(fields) != len(header):
                fail(f"{where}: {len(fields)} fields where {len(header)} are named")
            row = {"line": where, "origin": "kept"}
            for column, field in zip(header, fields):
                if not re.fullmatch(KEPT_COLUMNS[column], field):
                    fail(f"{where}: {column} '{field}' is not understood")
                row[column] = None if field == "-" else field
            for column in FIGURES:
                row[column] = number(row[column])
            for column in COUNTS:
                row[column] = None if row[column] is None else int(row[column])
            if row["unannotated"]:
                row["unannotated"] = tuple(int(part) for part in row["unannotated"].split("-"))
            if (row["flow_ss"] is None) != (row["flow_stage"] is None):
                fail(f"{where}: flow figures need their stage, and a stage its figures")
            if (row["signoff_ss"] is None) != (row["kind"] is None) or (row["kind"] and not row["signoff_run"]):
                fail(f"{where}: sign-off figures need their run and kind")
            row["key"] = f"{row['run']}/{row['layout']}"
            if any(other["key"] == row["key"] for other in rows):
                fail(f"{where}: {row['key']} is kept twice")
            rows.append(row)
    if header is None or not rows:
        fail(f"{path} holds no kept rows")
    return rows


# ---- Kept rows measured -------------------------------------------------------

# Layouts to measure into kept rows while their builds are on disk, one a
# line and tab-separated. folder is "-" for build/<build>. stages names what
# is measured: tree, flow and signoff, comma-separated.
MEASURE_COLUMNS = ("run", "layout", "build", "folder", "source", "netlist", "period", "bound", "aim",
                   "other", "signoff_run", "stages", "note")


def read_measure(path):
    if not os.path.isfile(path):
        fail(f"no layouts to measure at {path}")
    layouts = []
    with open(path) as handle:
        for index, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("#") or not text.strip():
                continue
            fields = text.split("\t")
            where = f"{path} line {index}"
            if len(fields) != len(MEASURE_COLUMNS):
                fail(f"{where}: {len(fields)} fields where {len(MEASURE_COLUMNS)} are named")
            row = dict(zip(MEASURE_COLUMNS, fields))
            stages = set(row["stages"].split(","))
            if not stages or stages - {"tree", "flow", "signoff"}:
                fail(f"{where}: stages '{row['stages']}' is not understood")
            if row["netlist"] not in SETTINGS:
                fail(f"{where}: no netlist {row['netlist']}")
            if "signoff" in stages and row["signoff_run"] == "-":
                fail(f"{where}: a sign-off figure needs its run")
            layout = Layout(row["run"], row["layout"], row["build"], row["netlist"], row["period"], row["bound"],
                            None if row["aim"] == "-" else row["aim"],
                            "" if row["other"] == "-" else row["other"],
                            "" if row["signoff_run"] == "-" else row["signoff_run"], "")
            layouts.append((layout, row, stages))
    if not layouts:
        fail(f"{path} names no layout")
    return layouts


def measure_layouts(arguments, kept):
    synthesis = collections.defaultdict(set)
    for row in kept:
        if row["synthesis"]:
            synthesis[row["netlist"]].add(row["synthesis"])
    plans = []
    for layout, row, stages in read_measure(arguments.measure):
        folder = os.path.join(arguments.build_dir, layout.build) if row["folder"] == "-" else row["folder"]
        if not os.path.isdir(folder):
            fail(f"{layout.key}: no folder {folder}")
        plan = {"layout": layout, "row": row, "stages": stages, "folder": folder}
        netlist = os.path.join(folder, "synth", "frp.v")
        plan["synthesis"] = digest(netlist) if os.path.isfile(netlist) else None
        if plan["synthesis"]:
            synthesis[layout.netlist].add(plan["synthesis"])
        if len(synthesis[layout.netlist]) > 1:
            fail(f"{layout.key}: the layouts of netlist {layout.netlist} were synthesized from "
                 + ", ".join(sorted(synthesis[layout.netlist])))
        plan["settings"] = check_settings(layout, folder)
        if "signoff" in stages:
            plan["signoff_plan"] = signoff_plan(arguments, layout, folder)
        plans.append(plan)

    cache = {}
    for plan in plans:
        layout, folder, stages = plan["layout"], plan["folder"], plan["stages"]
        tree = tree_from_folder(layout, folder) if "tree" in stages else {"ss": None, "ff": None}
        definition = os.path.join(folder, "cts", "frp_cts.def")
        levels = core_buffers = tree_def = None
        if "tree" in stages and os.path.isfile(definition):
            tree_def = digest(definition)
            levels, core_buffers = tree_levels(definition)
        flow = flow_figures(arguments, layout, folder, cache) if "flow" in stages else None
        signoff = signoff_figures(arguments, layout, plan["signoff_plan"], cache) if "signoff" in stages else None
        final = os.path.join(folder, "final", "frp.def")
        counts = [figures[f"unannotated_{corner}"] for figures in (flow, signoff) if figures
                  for corner in ("ss", "ff") if figures[f"unannotated_{corner}"] is not None]
        row = plan["row"]
        fields = {
            "run": layout.run, "layout": layout.name, "build": layout.build, "source": row["source"],
            "netlist": layout.netlist, "synthesis": plan["synthesis"] or "-", "period": f"{float(layout.period):g}",
            "bound": f"{float(layout.bound):g}", "aim": row["aim"], "other": row["other"],
            "settings": plan["settings"], "buffers": value(tree_buffers(folder) if "tree" in stages else None, "{:d}"),
            "core_buffers": value(core_buffers, "{:d}"), "levels": level_text(levels) or "-",
            "tree_def": tree_def or "-",
            "final_def": digest(final) if flow and os.path.isfile(final) else "-",
            "tree_ss": value(tree["ss"]), "tree_ff": value(tree["ff"]),
            "flow_stage": flow["stage"] if flow else "-",
            "flow_ss": value(flow and flow["ss"]), "flow_ff": value(flow and flow["ff"]),
            "signoff_run": row["signoff_run"], "kind": signoff["kind"] if signoff else "-",
            "signoff_ss": value(signoff and signoff["ss"]), "signoff_ff": value(signoff and signoff["ff"]),
            "unannotated": f"{min(counts)}-{max(counts)}" if counts else "-", "note": row["note"],
        }
        print("\t".join(fields[column] for column in KEPT_COLUMNS))


# ---- Table -------------------------------------------------------------------

def value(figure, form="{:.1f}"):
    return "-" if figure is None else form.format(figure)


def level_text(levels):
    if not levels:
        return None
    deepest = max(levels)
    share = 100.0 * levels[deepest] / sum(levels.values())
    return f"{min(levels)}-{deepest}({share:.1f}%)"


def measured_row(plan):
    layout = plan["layout"]
    tree, flow, signoff = plan["tree"], plan["flow"], plan["signoff"]
    counts = [figures[f"unannotated_{corner}"] for figures in (flow, signoff) for corner in ("ss", "ff")
              if figures[f"unannotated_{corner}"] is not None]
    return {
        "key": layout.key, "run": layout.run, "layout": layout.name, "origin": "build",
        "build": layout.build, "source": plan["source"], "netlist": layout.netlist,
        "synthesis": plan["synthesis"], "period": float(layout.period), "bound": float(layout.bound),
        "aim": None if layout.aim is None else float(layout.aim), "other": layout.other or None,
        "settings": plan["settings"], "buffers": plan["buffers"], "core_buffers": plan["core_buffers"],
        "levels": level_text(plan["levels"]), "tree_def": plan["tree_def"], "final_def": plan["final_def"],
        "tree_ss": tree["ss"], "tree_ff": tree["ff"],
        "flow_stage": flow["stage"], "flow_ss": flow["ss"], "flow_ff": flow["ff"],
        "signoff_run": layout.signoff, "kind": signoff["kind"],
        "signoff_ss": signoff["ss"], "signoff_ff": signoff["ff"],
        "unannotated": (min(counts), max(counts)) if counts else None, "note": None,
    }


# Kept rows in the file's order, each release row after the last kept row
# of the run that it follows
def merged_rows(kept, measured, left_out):
    following = collections.defaultdict(list)
    for layout in LAYOUTS:
        following[layout.after].append(layout.key)
    rows = [measured[key] for key in following.pop("", []) if key not in left_out]
    for index, row in enumerate(kept):
        rows.append(row)
        if index + 1 == len(kept) or kept[index + 1]["run"] != row["run"]:
            rows += [measured[key] for key in following.pop(row["run"], []) if key not in left_out]
    for run, keys in following.items():
        fail(f"{', '.join(keys)} follows run {run}, which has no kept row")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder for the clock reports")
    parser.add_argument("--kept", required=True, help="the kept rows of layouts no longer in build/")
    parser.add_argument("--make", default="make")
    parser.add_argument("--build-dir", default="build")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--source", action="append", default=[], metavar="LAYOUT=FOLDER",
                        help="another build folder for a release layout")
    parser.add_argument("--signoff", action="append", default=[], metavar="LAYOUT=RUN",
                        help="another sign-off run for a release layout")
    parser.add_argument("--without", action="append", default=[], metavar="LAYOUT",
                        help="a release layout to leave out, named in the table")
    parser.add_argument("--measure", metavar="FILE", help="layouts to measure, printed as kept rows")
    arguments = parser.parse_args()

    kept = read_kept(arguments.kept)
    if arguments.measure:
        os.makedirs(arguments.work, exist_ok=True)
        measure_layouts(arguments, kept)
        return
    keys = {layout.key: layout for layout in LAYOUTS}
    for row in kept:
        if row["key"] in keys:
            fail(f"{row['line']}: {row['key']} is a release layout, measured from build/")
    left_out = []
    for key in arguments.without:
        if key not in keys:
            fail(f"--without {key}: no such release layout")
        left_out.append(key)
    sources = {}
    for item in arguments.source:
        key, _, path = item.partition("=")
        if key not in keys or not os.path.isdir(path):
            fail(f"--source {item}: no such release layout or folder")
        sources[key] = path
    for item in arguments.signoff:
        key, _, run = item.partition("=")
        if key not in keys:
            fail(f"--signoff {item}: no such release layout")
        keys[key].signoff = run
    os.makedirs(arguments.work, exist_ok=True)

    # Folders, settings and netlists are all checked before any report runs.
    # A release netlist must hash as the kept rows of the same name do.
    synthesis = collections.defaultdict(set)
    for row in kept:
        if row["synthesis"]:
            synthesis[row["netlist"]].add(row["synthesis"])
    plans = []
    for layout in LAYOUTS:
        if layout.key in left_out:
            continue
        folder = sources.get(layout.key, os.path.join(arguments.build_dir, layout.build))
        if not os.path.isdir(folder):
            fail(f"{layout.key}: no build folder {folder} (make signoff builds it; "
                 f"INSERTION_WITHOUT={layout.key} leaves the row out)")
        plan = {"layout": layout, "folder": folder, "source": "folder" if layout.key in sources else "build"}
        netlist = os.path.join(folder, "synth", "frp.v")
        plan["synthesis"] = digest(netlist) if os.path.isfile(netlist) else None
        if plan["synthesis"]:
            synthesis[layout.netlist].add(plan["synthesis"])
        if len(synthesis[layout.netlist]) > 1:
            fail(f"{layout.key}: the layouts of netlist {layout.netlist} were synthesized from "
                 + ", ".join(sorted(synthesis[layout.netlist])))
        plan["settings"] = check_settings(layout, folder)
        plan["signoff_plan"] = signoff_plan(arguments, layout, folder)
        plans.append(plan)

    cache = {}
    measured = {}
    for plan in plans:
        layout = plan["layout"]
        folder = plan["folder"]
        plan["tree"] = tree_from_folder(layout, folder)
        plan["buffers"] = tree_buffers(folder)
        plan["levels"] = plan["core_buffers"] = plan["tree_def"] = None
        definition = os.path.join(folder, "cts", "frp_cts.def")
        if os.path.isfile(definition):
            plan["tree_def"] = digest(definition)
            plan["levels"], plan["core_buffers"] = tree_levels(definition)
        plan["final_def"] = digest(os.path.join(folder, "final", "frp.def"))
        plan["flow"] = flow_figures(arguments, layout, folder, cache)
        plan["signoff"] = signoff_figures(arguments, layout, plan["signoff_plan"], cache)
        measured[layout.key] = measured_row(plan)

    write_table(merged_rows(kept, measured, left_out), arguments.kept, left_out)


TABLE_1 = """\
# Table 1 gives the build and settings of each layout. bound is the tree builder's skew bound and
# aim its slew aim, with other settings in other (span_N: sink clusters of at most N um,
# sink_slew_N: a slew aim of N ps at the sinks in place of aim, channels_N: hold channels of N um,
# B0_core: B0's outline, eco_hold_N: a hold margin of N ps in the ECO stage, hold_round_C: a hold
# round at corner C alone after the ECO stage's two-corner rounds, sdc_on_extraction: the SDC read
# on the extracted wires in every ECO round, keep_P: input P's fanout kept out of the shift round's
# hold repair). The macro clock pins are driven from the bank clock gates through a buffer below
# each gate unless other says otherwise: macro_early_N with the gates on a buffer of their own N
# tree levels up, gate_up with the gates hung on the net one level up, gate_direct with the macros
# driven from the gates alone, and macro_delay_C_N with N buffers of cell C ahead of the gates' own
# buffer. The settings listed are the run records'. settings tells whether they
# were also read back, and found equal, from the settings file that the tree and ECO stages stamped
# with its SHA-256: file (unchanged on disk), git (that version among the committed ones) or record
# (found in neither). The ECO stage is held to a margin of 2 ps and none of the other ECO settings,
# and the tree stage to a buffer below each bank gate, where other names none. source is the build
# folder, a snapshot of stages kept outside build/, or the make log of a build that a later build
# overwrote. A snapshot's build is the folder that its sign-off run read, which now holds a later
# layout. buffers are the tree stage's buffers of all five clocks and core_buffers those of
# core_clk. levels counts the buffers, inverters and clock gates between the core clock mux and each
# core_clk register: fewest to most, and the share of registers at the most. synthesis, tree_def and
# final_def are the first 12 digits of the SHA-256 of synth/frp.v, cts/frp_cts.def and
# final/frp.def."""

TABLE_2 = """\
# Table 2 gives core_clk insertion, the latest late rising-edge arrival at a core_clk sink (a
# register or macro clock pin) from the clock port. tree is the tree stage's report (cts/clock_tree.rpt) on wires estimated from
# placement. flow is the own clock report (make clock-report) on the latest stage, named in
# flow_stage, with the flow's own extraction. A snapshot may lack the stages before the tree, so
# its ECO stage and that stage's SPEF were named to the report. signoff is the own clock report on
# the extraction of the sign-off run named, whose report.json holds the SHA-256 of the same final
# DEF: SS.spef and FF.spef of a full run, or TT.spef of a power-only run at both corners. The
# sign-off command extracts once and writes that one extraction for every corner, so TT.spef is
# the extraction that SS.spef would be. margin is 350 ps less the SS figure named in basis."""


def write_table(rows, kept, left_out):
    out = sys.stdout
    print("# Generated by scripts/insertion_table.py (make insertion-table)", file=out)
    print("# core_clk insertion of every D0 layout, the two grades' and C0's release layout, from the", file=out)
    print("# tree stage to sign-off. Figures in ps. The limit is 350 ps at SS.", file=out)
    print("#", file=out)
    print("# origin tells where a row was read. Rows of origin build are the release layouts, which make", file=out)
    print("# signoff rebuilds, measured from build/ and their sign-off runs by this generator. Rows of", file=out)
    print(f"# origin kept are read from {kept}, which holds the figures of layouts no longer", file=out)
    print("# in build/ as this generator measured them while they were.", file=out)
    if left_out:
        print(f"# Left out on request (--without), so the table is incomplete: {', '.join(left_out)}", file=out)
    print("#", file=out)
    print("# Netlists:", file=out)
    for name, text in NETLISTS:
        print(f"#   {name:<9} {text}", file=out)
    print("#", file=out)
    print(TABLE_1, file=out)
    print("#", file=out)
    header = ("run", "layout", "origin", "build", "source", "netlist", "synthesis", "period", "bound", "aim",
              "other", "settings", "buffers", "core_buffers", "levels", "tree_def", "final_def")
    table = [header]
    for row in rows:
        table.append((row["run"], row["layout"], row["origin"], row["build"] or "-", row["source"],
                      row["netlist"], row["synthesis"] or "-", f"{row['period']:g}", f"{row['bound']:g}",
                      value(row["aim"], "{:g}"), row["other"] or "-", row["settings"],
                      value(row["buffers"], "{:d}"), value(row["core_buffers"], "{:d}"), row["levels"] or "-",
                      row["tree_def"] or "-", row["final_def"] or "-"))
    print_rows(table, out)

    print("#", file=out)
    print(TABLE_2, file=out)
    print("#", file=out)
    header = ("run", "layout", "origin", "tree_ss", "tree_ff", "flow_stage", "flow_ss", "flow_ff",
              "signoff_run", "kind", "signoff_ss", "signoff_ff", "margin", "basis")
    table = [header]
    unannotated = set()
    for row in rows:
        basis, figure = "-", None
        for name in ("signoff", "flow", "tree"):
            if row[f"{name}_ss"] is not None:
                basis, figure = name, row[f"{name}_ss"]
                break
        if row["unannotated"]:
            unannotated.update(row["unannotated"])
        table.append((row["run"], row["layout"], row["origin"], value(row["tree_ss"]), value(row["tree_ff"]),
                      row["flow_stage"] or "-", value(row["flow_ss"]), value(row["flow_ff"]),
                      row["signoff_run"] or "-", row["kind"] or "-", value(row["signoff_ss"]),
                      value(row["signoff_ff"]), value(None if figure is None else LIMIT - figure), basis))
    print_rows(table, out)
    print("#", file=out)
    for row in rows:
        if row["note"]:
            print(f"# {row['key']}: {row['note']}", file=out)
    if unannotated:
        print(f"# Every flow and sign-off report left {min(unannotated)} to {max(unannotated)} drivers "
              "unannotated.", file=out)


def print_rows(rows, out):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        cells = []
        for column, cell in enumerate(row):
            numeric = re.match(r"^-?[\d.]+$", str(cell)) is not None
            cells.append(str(cell).rjust(widths[column]) if numeric else str(cell).ljust(widths[column]))
        print("  ".join(cells).rstrip(), file=out)


if __name__ == "__main__":
    main()
