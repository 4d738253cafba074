#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

LEVELS = ("tracker", "chest")
PARTITIONS = 4
STAGES = ("floorplan", "place", "cts_tree", "cts", "global_route", "route", "fill", "final")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^(fakeram|tracker$)")
TIE = re.compile(r"^TIE")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
CLOCK_INPUTS = {"CLK"}
ENABLED = re.compile(r"\$_S?DFFC?E_")     # a register with a load enable, as synthesis names it
TOLERANCE = 0.01

# Layout cells by name, in order of precedence
ADDED_KINDS = [
    ("clock tree", r"^(clkbuf|clknet)|_leaf\d*$|_match\d*$|^(clk|ring_clk)_port"),
    ("scan clock chains", r"^scan_clk\w*_(chain|port)"),
    ("scan lock-up latches", r"^scan_lockup"),
    ("port buffers", r"^(input|output)\d+$"),
    ("hold buffers", r"^(hold|eco_hold)"),
    ("timing rebuffering", r"^rebuffer"),
    ("slew and load repair", r"^(load_slew|max_cap|max_length|slew|wire\d|split)"),
    ("repair remapping", r"^remap"),
    ("repair buffers", r"^buf\d"),
]


def fail(message):
    sys.exit(f"FAIL power_breakdown: {message}")


def plain(name):
    return name.replace("\\", "").strip()


# INPUTS
def read_instances(path, components=None):
    if not path.is_file():
        fail(f"no instance table {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} does not start with the columns {' '.join(COLUMNS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                rows[fields[0]] = (fields[1], *map(float, fields[2:]))
            except ValueError:
                fail(f"{path} line {number} holds a value that is not a number")
    if components is not None and set(components) - set(rows):
        missing = sorted(set(components) - set(rows))
        fail(f"{path} lacks {len(missing)} of the layout's {len(components)} instances, such as {missing[0]}")
    return rows


def read_figures(path):
    if not path.is_file():
        fail(f"no sign-off report {path}")
    try:
        figures = json.loads(path.read_text())["checks"]["power"]["figures"]
        return {name: float(figures[name]["value"]) for name in FIGURES}
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{path} has no power figure {error}")


def read_components(path):
    if not path.is_file():
        return None
    cells = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[plain(match[1])] = match[2]
    return cells


def read_synthesized(path):
    if not path.is_file():
        fail(f"no synthesized netlist {path}")
    names = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[^\s(]+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match[1] not in ("module", "input", "output", "wire", "inout"):
            names[plain(match[2])] = match[1]
    return names


def read_directions(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN":
                pin = re.sub(r"\[.*", "", words[1])
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro:
                outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    """Instances as name to (cell, {pin: [nets]})."""
    if not path.is_file():
        fail(f"no routed netlist {path}")
    text = path.read_text()
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[^\s(]+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, value in connection.findall(body):
            nets = [plain(net) for net in value.strip("{}").split(",") if net.strip()]
            pins[pin] = [net for net in nets if net and "'b" not in net]
        instances[plain(name)] = (cell, pins)
    return instances


def read_activity(path):
    duty = {}
    if not path.is_file():
        fail(f"no sign-off activity {path}")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            duty[plain(match[1])] = (float(match[2]), float(match[3]))
    return duty


def read_saif_nets(path):
    """High time share of every net of the first scope."""
    if not path.is_file():
        fail(f"no idle activity {path}")
    text = path.read_text()
    duration = float(re.search(r"\(DURATION\s+(\d+)", text)[1])
    block = text[text.index("(NET"):]
    block = block[:block.find("(INSTANCE")] if "(INSTANCE" in block else block
    shares = {}
    for name, high in re.findall(r"\(\s*(\S+)\s+\(T0 \d+\)\s*\(T1 (\d+)\)", block):
        shares[plain(name)] = float(high) / duration
    return shares


# UNITS
def tracker_unit(name):
    if "." not in name:
        return "top stage"
    head = name.split(".")[0]
    if head.startswith("u_stage_"):
        return "delay lines"
    if head == "u_clock_gate":
        return "clocking"
    return head[2:]


def chest_unit(name):
    if "." not in name:
        return "scan" if name.startswith("scan_") else "top stage"
    head = name.split(".")[0]
    if head.startswith("u_tracker"):
        return None
    if head.startswith("u_skew"):
        return "skew"
    return head[2:]


class Level:
    def __init__(self, level, build, lefs):
        self.unit_of = tracker_unit if level == "tracker" else chest_unit
        self.instances = read_netlist(build / level / "final.v")
        self.outputs = read_directions(lefs)
        missing = {cell for cell, _ in self.instances.values() if cell not in self.outputs and not PHYSICAL.match(cell)}
        if missing:
            fail(f"no pin directions for {' '.join(sorted(missing)[:5])}")
        self.drivers = {}
        self.sinks = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in self.outputs[cell]:
                        self.drivers[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))

    def kind(self, name):
        cell = self.instances[name][0]
        if PHYSICAL.match(cell):
            return "physical"
        if MACRO.match(cell):
            return "macro"
        if GATE.match(cell):
            return "gate"
        if FLOP.match(cell):
            return "flop"
        return "logic"

    def fanout(self, name):
        cell, pins = self.instances[name]
        for pin, nets in pins.items():
            if pin in self.outputs[cell]:
                for net in nets:
                    yield from self.sinks.get(net, [])

    def buffer_tree(self, net):
        """Buffers and inverters that a net reaches through buffers and inverters alone."""
        tree, nets = set(), [net]
        while nets:
            for sink, pin in self.sinks.get(nets.pop(), []):
                cell, pins = self.instances[sink]
                if sink not in tree and re.match(r"^(BUF|INV|HB)", cell):
                    tree.add(sink)
                    nets += [net for pin, values in pins.items() if pin in self.outputs[cell] for net in values]
        return tree

    # CLOCK GATES
    def gated_flops(self):
        """Flops behind each clock gate, through clock buffers but not through another gate."""
        gated = {}
        for name in self.instances:
            if self.kind(name) != "gate":
                continue
            flops, stack, seen = [], [name], {name}
            while stack:
                for sink, pin in self.fanout(stack.pop()):
                    if sink in seen:
                        continue
                    seen.add(sink)
                    kind = self.kind(sink)
                    if kind == "flop" and pin in CLOCK_INPUTS:
                        flops.append(sink)
                    elif kind == "logic":
                        stack.append(sink)
            gated[name] = flops
        return gated

    # ATTRIBUTION
    def units(self, gated):
        unit = {}
        for name in self.instances:
            kind = self.kind(name)
            if kind in ("flop", "macro"):
                unit[name] = self.unit_of(name)
        for gate, flops in gated.items():
            if root_gate(gate):
                unit[gate] = self.unit_of(gate)
                continue
            votes = Counter(unit[flop] for flop in flops if unit.get(flop))
            unit[gate] = votes.most_common(1)[0][0] if votes else self.unit_of(gate)
        endpoints = [name for name in unit]
        names = sorted({value for value in unit.values() if value})
        masks = {value: 0 for value in names}
        bit = {}
        for index, name in enumerate(endpoints):
            bit[name] = 1 << index
            if unit[name]:
                masks[unit[name]] |= 1 << index

        # Endpoints reached from every logic cell, in one pass after its fanout
        reach = {}
        for start in self.instances:
            if self.kind(start) != "logic" or start in reach:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in reach and not expanded:
                    continue
                if expanded:
                    mask = 0
                    for sink, _ in self.fanout(name):
                        mask |= bit.get(sink, 0) or reach.get(sink, 0)
                    reach[name] = mask
                    continue
                reach[name] = 0    # a loop, if any, ends here
                stack.append((name, True))
                for sink, _ in self.fanout(name):
                    if sink not in reach and self.kind(sink) == "logic":
                        stack.append((sink, False))
        for name, mask in reach.items():
            if mask:
                counts = {value: (mask & masks[value]).bit_count() for value in names}
                best = max(counts, key=counts.get)
                if counts[best]:
                    unit[name] = best

        # Logic that feeds only ports takes the unit of its driver
        for name in reach:
            chain, current = [], name
            while current in reach and not unit.get(current) and current not in chain:
                chain.append(current)
                cell, pins = self.instances[current]
                inputs = [net for pin, nets in pins.items() if pin not in self.outputs[cell] for net in nets]
                drivers = [self.drivers[net][0] for net in inputs if net in self.drivers]
                current = drivers[0] if drivers else None
            found = unit.get(current) if current else None
            for link in chain:
                unit[link] = found or "ports"
        return unit


def root_gate(name):
    """Gates placed by hand in the RTL, in front of a whole clock domain."""
    return not name.startswith("clockgate$")


def added_kind(name):
    for kind, pattern in ADDED_KINDS:
        if re.search(pattern, name):
            return kind
    return "other: " + re.sub(r"[\d\[\]]+.*$", "", name)


# MULTIPLIER SWITCHING
def toggles(simulator, cells, work):
    """Bit changes of the lane multipliers in an RTL run of the workload, with and without an RE in the stage."""
    design = json.loads(Path("design.json").read_text())
    sources = [cells, *design["files"], *design["bench"]["files"], "scripts/multiplier_toggles.sv"]
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        fail(f"missing simulation input {' '.join(missing)}")
    work.mkdir(parents=True, exist_ok=True)
    (work / "files.f").write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    command = shlex.split(simulator.format(files=work / "files.f", top=design["bench"]["top"])) + ["+test=workload"]
    with open(work / "sim.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    text = (work / "sim.log").read_text()
    pattern = r"^TOGGLES (\S+) (\w+) re (\d) width (\d+) cycles (\d+) changed (\d+) bits (\d+)"
    counts = defaultdict(lambda: [0, 0, 0, 0])
    for scope, group, state, width, cycles, changed, bits in re.findall(pattern, text, re.M):
        entry = counts[(group, int(state))]
        entry[0] = int(width)
        entry[1] += int(cycles)
        entry[2] += int(changed)
        entry[3] += int(bits)
    if result.returncode != 0 or not counts:
        fail(f"the workload run with the multiplier monitor failed, see {work / 'sim.log'}")
    rows = []
    for group in dict.fromkeys(group for group, _ in counts):
        width = counts[(group, 1)][0]
        row = [group, width]
        for state in (1, 0):
            _, cycles, changed, bits = counts[(group, state)]
            row += [cycles, f"{100 * changed / max(cycles, 1):.2f}", f"{bits / max(cycles, 1) / width:.4f}"]
        rows.append(row)
    return table(["registers", "bits", "RE cycles", "changed %", "bit rate", "no-RE cycles", "changed %",
                  "bit rate"], rows)


# TABLES
def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule]) + "\n"


def mw(value):
    return f"{1e3 * value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Where the standard-cell power of a signed-off build goes.")
    parser.add_argument("build", type=Path, help="build folder with signoff/, own/ and the level folders")
    parser.add_argument("--sessions", type=Path, help="folder of the timing tool's instance tables")
    parser.add_argument("--out", type=Path, help="default: BUILD/power_breakdown")
    parser.add_argument("--simulator", required=True,
                        help="RTL simulator command with {files} and {top}, for the multiplier run")
    parser.add_argument("--cells", required=True, help="cell models for the multiplier run")
    args = parser.parse_args()
    build = args.build
    out = args.out or build / "power_breakdown"
    sessions = args.sessions or out
    out.mkdir(parents=True, exist_ok=True)
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [platform / "fakeram_256x64.lef", platform / "fakeram_256x128.lef", build / "tracker/tracker.lef"]
    sections = []

    report = {}
    for level in LEVELS:
        figures = read_figures(build / "signoff" / level / "report.json")
        components = read_components(build / level / "final.def")
        if components is None:
            fail(f"no routed layout {build / level / 'final.def'}")
        power = read_instances(build / "signoff" / level / "power/instances.tsv", components)
        standard = sum(row[4] for name, row in power.items() if not MACRO.match(row[0]))
        expected = (figures["power_mw"] - figures["macro_power_mw"]) / 1e3
        if abs(standard - expected) > TOLERANCE * expected:
            fail(f"{level}: the instances sum to {mw(standard)} mW of standard cells, "
                 f"the report to {mw(expected)} mW")
        report[level] = {"figures": figures, "power": power, "components": components}

    # LEVEL TOTALS
    rows = []
    for name in FIGURES:
        rows.append([name.replace("_mw", "").replace("_", " ")] +
                    [f"{report[level]['figures'][name]:.3f}" for level in LEVELS])
    rows.append(["standard cells"] + [f"{report[level]['figures']['power_mw'] - report[level]['figures']['macro_power_mw']:.3f}"
                                      for level in LEVELS])
    sections.append(("Level totals (mW, workload, TT)", table(["figure", *LEVELS], rows)))

    # MACROS
    rows = []
    for level in LEVELS:
        power = report[level]["power"]
        activity = read_activity(build / "signoff" / level / "activity/activity.tcl")
        listed = 0.0
        for name, (cell, internal, switching, leakage, total) in sorted(power.items()):
            if not MACRO.match(cell) or cell == "tracker":
                continue
            listed += total
            if f"{name}.ce_in" not in activity:
                fail(f"{level}: no activity at the chip enable of {name}")
            enable = activity[f"{name}.ce_in"][1]
            rows.append([level, name, mw(internal), mw(switching), mw(leakage), f"{enable:.4f}",
                         mw(internal * (1 - enable))])
        partitions = PARTITIONS * report["tracker"]["figures"]["power_mw"] / 1e3 if level == "chest" else 0.0
        rows.append([level, "fixed estimate", "", "", "", "",
                     mw(report[level]["figures"]["macro_power_mw"] / 1e3 - listed - partitions)])
    sections.append(("SRAM power (mW, workload, TT; the last column is the internal power of the cycles "
                     "without a chip enable)",
                     table(["level", "macro", "internal", "switching", "leakage", "enable duty", "idle-cycle internal"],
                           rows)))

    details = {}
    for level in LEVELS:
        power = report[level]["power"]
        netlist = Level(level, build, lefs)
        missing = set(netlist.instances) ^ set(report[level]["components"])
        if missing:
            fail(f"{level}: the routed netlist and layout differ in {len(missing)} instances")
        gated = netlist.gated_flops()
        unit = netlist.units(gated)
        synthesized = read_synthesized(build / level / "synth.v")
        stage_cells = {stage: read_components(build / level / f"{stage}.def") for stage in STAGES}

        # KINDS
        kind_of = {}
        stage_of = {}
        scan_enable = netlist.buffer_tree("scan_en")
        for name in netlist.instances:
            kind = netlist.kind(name)
            if kind in ("physical", "macro"):
                continue
            if name in synthesized:
                kind_of[name] = {"flop": "flops", "gate": "clock gates", "logic": "synthesized logic"}[kind]
                if kind == "logic" and re.match(r"^clkbuf", name):
                    kind_of[name] = "clock tree"
                continue
            if TIE.match(netlist.instances[name][0]):
                kind_of[name] = "tie cells"
            elif name in scan_enable:
                kind_of[name] = "scan-enable tree"
            else:
                kind_of[name] = added_kind(name)
            stage_of[name] = next((stage for stage in STAGES
                                   if stage_cells[stage] is not None and name in stage_cells[stage]), "final")
        synthesized = {name: cell for name, cell in synthesized.items() if not MACRO.match(cell)}
        removed = [name for name in synthesized if name not in netlist.instances]
        details[level] = {"netlist": netlist, "gated": gated, "unit": unit, "kind": kind_of, "stage": stage_of,
                          "synthesized": len(synthesized), "removed": len(removed)}

        # UNITS
        by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, kind in kind_of.items():
            entry = by_unit[unit.get(name) or "ports"]
            entry[0] += 1
            entry[1] += power[name][4]
            entry[2] += power[name][3]
            if kind in ("flops", "clock gates"):
                entry[3] += power[name][4]
        total = sum(entry[1] for entry in by_unit.values())
        rows = [[name, count, mw(watts), f"{100 * watts / total:.1f}", mw(leakage), mw(sequential)]
                for name, (count, watts, leakage, sequential) in sorted(by_unit.items(), key=lambda item: -item[1][1])]
        rows.append(["all", sum(entry[0] for entry in by_unit.values()), mw(total), "100.0",
                     mw(sum(entry[2] for entry in by_unit.values())), mw(sum(entry[3] for entry in by_unit.values()))])
        sections.append((f"Standard-cell power by unit, {level} (mW, workload, TT)",
                         table(["unit", "cells", "total", "%", "leakage", "flops and gates"], rows)))

        # KINDS TABLE
        by_kind = defaultdict(lambda: [0, 0.0, set()])
        for name, kind in kind_of.items():
            by_kind[kind][0] += 1
            by_kind[kind][1] += power[name][4]
            if name in stage_of:
                by_kind[kind][2].add(stage_of[name])
        rows = [[kind, count, mw(watts), f"{100 * watts / total:.1f}", " ".join(sorted(stages, key=STAGES.index)) or "synthesis"]
                for kind, (count, watts, stages) in sorted(by_kind.items(), key=lambda item: -item[1][1])]
        rows.append(["all", len(kind_of), mw(total), "100.0", ""])
        details[level]["by_kind"] = {kind: (count, watts) for kind, (count, watts, _) in by_kind.items()}
        sections.append((f"Standard-cell power by kind, {level} (mW, workload, TT; "
                         f"{len(synthesized)} cells synthesized, {len(removed)} of them removed by the layout)",
                         table(["kind", "cells", "total", "%", "added at"], rows)))

        # THRESHOLD VOLTAGE
        fast = read_instances(sessions / f"{level}_workload_fast.tsv", report[level]["components"])
        by_vt = defaultdict(lambda: [0, 0.0, 0.0])
        for name in kind_of:
            vt = VT.search(power[name][0])
            entry = by_vt[vt[1] if vt else "other"]
            entry[0] += 1
            entry[1] += power[name][3]
            entry[2] += fast[name][3]
        rows = [[vt, count, mw(typical), mw(fast_leakage)] for vt, (count, typical, fast_leakage) in sorted(by_vt.items())]
        rows.append(["all", len(kind_of), mw(sum(entry[1] for entry in by_vt.values())),
                     mw(sum(entry[2] for entry in by_vt.values()))])
        sections.append((f"Standard-cell leakage by threshold voltage, {level} (mW)",
                         table(["Vt", "cells", "TT", "FF"], rows)))

        # IDLE
        idle = read_instances(sessions / f"{level}_idle_typical.tsv", report[level]["components"])
        by_kind_idle = defaultdict(float)
        for name, kind in kind_of.items():
            by_kind_idle[kind] += idle[name][4]
        details[level]["idle"] = by_kind_idle
        own = read_instances(sessions / f"{level}_workload_typical.tsv", report[level]["components"])
        details[level]["own workload"] = sum(own[name][4] for name in kind_of)

    # ADDED CELLS OVER THE WHOLE DESIGN
    weights = {"tracker": PARTITIONS, "chest": 1}
    counts = defaultdict(lambda: [0, 0.0])
    for level in LEVELS:
        power = report[level]["power"]
        for name, stage in details[level]["stage"].items():
            entry = counts[(details[level]["kind"][name], stage)]
            entry[0] += weights[level]
            entry[1] += weights[level] * power[name][4]
    synthesized = sum(weights[level] * details[level]["synthesized"] for level in LEVELS)
    routed = sum(weights[level] * len(details[level]["kind"]) for level in LEVELS)
    removed = sum(weights[level] * details[level]["removed"] for level in LEVELS)
    rows = [[kind, stage, count, mw(watts)] for (kind, stage), (count, watts) in
            sorted(counts.items(), key=lambda item: -item[1][0])]
    rows.append(["all added", "", sum(entry[0] for entry in counts.values()),
                 mw(sum(entry[1] for entry in counts.values()))])
    sections.append((f"Cells added by the layout, whole design ({routed} routed against {synthesized} synthesized, "
                     f"{removed} synthesized cells removed; mW, workload, TT, each partition at its own run)",
                     table(["kind", "first stage", "cells", "total"], rows)))

    # CLOCK GATING
    for level in LEVELS:
        netlist, gated, unit = (details[level][key] for key in ("netlist", "gated", "unit"))
        activity = read_activity(build / "signoff" / level / "activity/activity.tcl")
        scope = "u_tracker0" if level == "tracker" else "chest"
        idle = read_saif_nets(build / "own/final/activity/idle" / f"{scope}.saif")
        rows = []
        sizes = Counter()
        by_unit = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
        for gate, flops in sorted(gated.items(), key=lambda item: -len(item[1])):
            enable = netlist.instances[gate][1].get("ENA", ["?"])[0]
            if f"{gate}.ENA" not in activity or enable not in idle:
                fail(f"{level}: no workload or idle activity at the enable of {gate}")
            rows.append([gate, unit.get(gate) or "", len(flops), f"{activity[f'{gate}.ENA'][1]:.3f}",
                         f"{idle[enable]:.3f}"])
            if not root_gate(gate):
                entry = by_unit[unit.get(gate) or ""]
                entry[0] += 1
                entry[1] += len(flops)
                entry[2] += len(flops) * activity[f"{gate}.ENA"][1]
                entry[3] += len(flops) * idle[enable]
                entry[4] += report[level]["power"][gate][4] + sum(report[level]["power"][flop][4] for flop in flops)
            size = len(flops)
            sizes["0" if size == 0 else "1-7" if size < 8 else "8-15" if size < 16 else "16-31" if size < 32
                  else "32-63" if size < 64 else "64-127" if size < 128 else "128 or more"] += 1
        sections.append((f"Largest clock gates, {level} (enable duty at workload and idle)",
                         table(["gate", "unit", "flops", "workload", "idle"], rows[:6])))
        rows = [[owner, gates, flops, f"{workload / flops:.3f}", f"{idle_duty / flops:.3f}", mw(watts)]
                for owner, (gates, flops, workload, idle_duty, watts) in sorted(by_unit.items(), key=lambda item: -item[1][1])]
        sections.append((f"Synthesized clock gates by unit, {level} (enable duty weighted by flops; power of the "
                         f"gates and their flops in mW, workload, TT)",
                         table(["unit", "gates", "flops", "workload duty", "idle duty", "total"], rows)))
        order = ["0", "1-7", "8-15", "16-31", "32-63", "64-127", "128 or more"]
        sections.append((f"Clock gates by number of flops, {level}",
                         table(["flops", "gates"], [[size, sizes[size]] for size in order if sizes[size]])))

        behind = {flop for gate, flops in gated.items() if not root_gate(gate) for flop in flops}
        groups = defaultdict(lambda: [0, 0, 0.0, "", 0.0])
        for name in netlist.instances:
            if netlist.kind(name) != "flop" or name in behind:
                continue
            register = re.sub(r"(\[\d+\])*\$.*$", "", name)
            entry = groups[register]
            entry[0] += 1
            entry[1] += bool(ENABLED.search(name))
            entry[2] += report[level]["power"][name][4]
            entry[4] += report[level]["power"][name][4] if ENABLED.search(name) else 0.0
            entry[3] = unit.get(name) or ""
        by_unit = defaultdict(lambda: [0, 0, 0.0, 0.0])
        for count, holding, watts, owner, enabled in groups.values():
            by_unit[owner][0] += count
            by_unit[owner][1] += holding
            by_unit[owner][2] += watts
            by_unit[owner][3] += enabled
        rows = [[owner, count, holding, count - holding, mw(watts), mw(enabled)]
                for owner, (count, holding, watts, enabled) in
                sorted(by_unit.items(), key=lambda item: -item[1][0])]
        sections.append((f"Flops on an ungated clock by unit, {level} (mW, workload, TT)",
                         table(["unit", "flops", "load enable", "loads every cycle", "total", "load-enable total"],
                               rows)))
        rows = [[register, owner, count, holding, mw(watts)] for register, (count, holding, watts, owner, _) in
                sorted(groups.items(), key=lambda item: -item[1][2])[:25]]
        sections.append((f"Largest ungated registers, {level}",
                         table(["register", "unit", "flops", "load enable", "total"], rows)))

    # WHOLE DESIGN
    def share(level, kind, idle=False):
        values = details[level]["idle"] if idle else {name: watts for name, (_, watts) in
                                                      details[level]["by_kind"].items()}
        return sum(values.values()) if kind == "all" else values.get(kind, 0.0)

    kinds = sorted(details["tracker"]["by_kind"].keys() | details["chest"]["by_kind"].keys(),
                   key=lambda kind: -sum(weights[level] * share(level, kind) for level in LEVELS))
    rows = []
    for kind in kinds + ["all"]:
        cells = sum(weights[level] * count for level in LEVELS
                    for name, (count, _) in details[level]["by_kind"].items() if kind in (name, "all"))
        row = [kind, cells]
        for idle in (False, True):
            row += [mw(share(level, kind, idle)) for level in LEVELS]
            row.append(mw(sum(weights[level] * share(level, kind, idle) for level in LEVELS)))
        rows.append(row)
    sections.append(("Standard-cell power by kind over the whole design, workload and idle (mW, TT; the whole "
                     "design counts four partitions and the top, and idle comes from the idle run's activity)",
                     table(["kind", "cells", "tracker", "chest", "whole", "tracker idle", "chest idle",
                            "whole idle"], rows)))
    rows = [[level, mw(report[level]["figures"]["power_mw"] / 1e3 - report[level]["figures"]["macro_power_mw"] / 1e3),
             mw(details[level]["own workload"])] for level in LEVELS]
    sections.append(("Standard cells at workload with the two activities (mW, TT)",
                     table(["level", "sign-off activity", "own gate-level activity"], rows)))

    sections.append(("Register bit changes at the lane multipliers, all partitions, RTL workload run "
                     "(bit rate: changed bits per bit and cycle)", toggles(args.simulator, args.cells, out / "toggles")))

    text = "".join(f"{title}\n\n{body}\n" for title, body in sections)
    (out / "tables.rst").write_text(text)
    print(text)


if __name__ == "__main__":
    main()
