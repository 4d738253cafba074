#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

from own_checks import simulation_netlist

PARTITIONS = 4
WINDOWS = {"workload": "load", "idle": "idle"}    # test name to the prefix of its FIGURE lines


def figures(text):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)", text, re.M)}


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, Path(log_path).read_text()


def write_list(path, sources, defines=()):
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        sys.exit(f"activity: missing input {' '.join(missing)}")
    Path(path).write_text("".join(f"+define+{define}\n" for define in defines)
                          + "".join(f"{Path(source).resolve()}\n" for source in sources))


def main():
    parser = argparse.ArgumentParser(description="Gate-level activity of one bench run, by pin, for every level.")
    parser.add_argument("--run", required=True, help="plusargs of the run, as tb/runs.txt names it")
    parser.add_argument("--runs", default="tb/runs.txt")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--gate-simulator", required=True,
                        help="command with {files}, {top}, {activity}, {scope} and {from_ps}")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--tracker-netlist", required=True)
    parser.add_argument("--chest-netlist", required=True)
    parser.add_argument("--period-ns", help="default: the first clock of the design description")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    runs = [line.strip() for line in Path(args.runs).read_text().splitlines() if line.strip()]
    if args.run not in runs:
        sys.exit(f"activity: {args.run} is not a run of {args.runs}")
    test = re.search(r"\+test=(\w+)", args.run)
    if not test or test[1] not in WINDOWS:
        sys.exit(f"activity: no window is known for {args.run}")
    prefix = WINDOWS[test[1]]
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    if args.period_ns is None:
        args.period_ns = str(design["clocks"][0]["period_ns"])
    plusargs = shlex.split(args.run) + [f"+period_ns={args.period_ns}"]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # INPUTS
    # The run is long, so it is repeated only when an input has changed.
    inputs = [args.cells, args.tracker_netlist, args.chest_netlist, args.design, args.runs, *design["files"],
              *bench["files"], __file__, str(Path(__file__).parent / "saif_pins.py")]
    missing = [name for name in inputs if not Path(name).is_file()]
    if missing:
        sys.exit(f"activity: missing input {' '.join(missing)}")
    digest = hashlib.md5()
    for name in inputs:
        digest.update(Path(name).read_bytes())
    digest.update(" ".join([args.run, args.period_ns, args.rtl_simulator, args.gate_simulator]).encode())
    summary_path = work / "window.json"
    labels = ["chest"] + [f"u_tracker{p}" for p in range(PARTITIONS)]
    if summary_path.is_file() and all((work / f"{label}.saif").is_file() for label in labels):
        if json.loads(summary_path.read_text()).get("inputs") == digest.hexdigest():
            print(f"activity: {args.run} is up to date in {work}")
            return
    summary_path.unlink(missing_ok=True)

    # WINDOW
    # The RTL run gives the start of the window, because the activity file
    # must know it before the gate-level run begins.
    rtl_list = work / "rtl.f"
    defines = sorted(set(design.get("defines") or []) | set(bench.get("defines") or []))
    write_list(rtl_list, [args.cells, *design["files"], *bench["files"]], defines)
    command = shlex.split(args.rtl_simulator.format(files=rtl_list, top=bench["top"])) + plusargs
    code, text = run(command, work / "rtl.log")
    rtl_figures = figures(text)
    start = rtl_figures.get(f"{prefix}_from_ns")
    if code != 0 or "BENCH PASS" not in text or start is None:
        sys.exit(f"activity: the RTL run of {args.run} gave no window (exit {code}), log {work / 'rtl.log'}")

    # GATE-LEVEL RUN
    # Flops and SRAM outputs get a small clock-to-output delay, so the zero-delay
    # clock tree cannot race them.
    models = []
    for source in bench["files"]:
        if Path(source).name.startswith("fakeram"):
            delayed = work / Path(source).name
            delayed.write_text(re.sub(r"rd_out <= ", "rd_out <= #(0.01) ", Path(source).read_text()))
            models.append(str(delayed))
    others = [source for source in bench["files"] if not Path(source).name.startswith("fakeram")]
    package = [source for source in design["files"] if source.endswith("_pkg.sv")]
    gate_list = work / "gate.f"
    netlists = [simulation_netlist(netlist, work / "netlists") for netlist in (args.tracker_netlist, args.chest_netlist)]
    write_list(gate_list, [args.cells, *models, *netlists, *package, *others], defines)
    net_activity = work / "nets.saif"
    command = shlex.split(args.gate_simulator.format(files=gate_list, top=bench["top"], activity=net_activity,
                                                     scope=f"{bench['top']}.dut", from_ps=start * 1000))
    code, text = run(command + plusargs, work / "gate.log")
    gate_figures = figures(text)
    if code != 0 or "BENCH PASS" not in text or not net_activity.is_file():
        sys.exit(f"activity: the gate-level run of {args.run} failed (exit {code}), log {work / 'gate.log'}")
    if gate_figures.get(f"{prefix}_from_ns") != start:
        sys.exit(f"activity: the gate-level window starts at {gate_figures.get(f'{prefix}_from_ns')} ns, "
                 f"the RTL one at {start} ns")

    # PIN ACTIVITY
    targets = [("chest", f"{bench['top']}/dut", args.chest_netlist, "chest")]
    targets += [(f"u_tracker{p}", f"{bench['top']}/dut/u_tracker{p}", args.tracker_netlist, "tracker")
                for p in range(PARTITIONS)]
    for label, scope, netlist, module in targets:
        result = subprocess.run([sys.executable, str(Path(__file__).parent / "saif_pins.py"), "--saif", str(net_activity),
                                 "--scope", scope, "--netlist", netlist, "--module", module, str(work / f"{label}.saif")])
        if result.returncode != 0:
            sys.exit(f"activity: no pin activity for {label}")

    summary = {"run": args.run, "from_ns": start, "to_ns": gate_figures.get(f"{prefix}_to_ns"),
               "scopes": {label: scope for label, scope, _, _ in targets}, "inputs": digest.hexdigest()}
    summary_path.write_text(json.dumps(summary, indent=2) + "\n")
    print(f"activity: {args.run} from {start} ns, gate-level run passed, pin activity in {work}")


if __name__ == "__main__":
    main()
