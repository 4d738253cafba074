import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PARTITIONS = 4
# The 16-carrier levels carry the suffix 16, and the makefile exports LANES.
SUFFIX = "16" if os.environ.get("LANES") == "1" else ""


def session(tool, script, environment, log_path):
    env = dict(os.environ)
    env.update({key: str(value) for key, value in environment.items()})
    log = open(log_path, "w")
    return subprocess.Popen(shlex.split(tool) + [script], env=env, stdout=log, stderr=subprocess.STDOUT), log_path


def finish(started, what):
    texts = []
    for process, log_path in started:
        code = process.wait()
        text = Path(log_path).read_text()
        if code != 0:
            for other, _ in started:
                if other.poll() is None:
                    other.terminate()
            tail = "\n".join(line for line in text.splitlines()[-5:])
            sys.exit(f"FAIL {what}: a layout-tool session stopped (exit {code}), log {log_path}\n{tail}")
        texts.append(text)
    return texts


def records(text, key):
    return [line.split()[1:] for line in text.splitlines() if line.startswith(key + " ")]


def supply(text):
    found = re.search(r"^LOAD supply ([0-9.]+)", text, re.M)
    if not found:
        sys.exit("FAIL: no supply voltage in the session log")
    return float(found[1])


def parasitics(text):
    found = re.search(r"^LOAD level \S+ layout \S+ parasitics (.*)$", text, re.M)
    return found[1] if found else "unknown"


def verdict(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    return ok


# Fill, decap and tap cells have no function and only slow the simulator.
def simulation_netlist(source, work):
    text = Path(source).read_text()
    kept = re.sub(r"(?m)^\s*(FILLER\w*|DECAP\w*|TAPCELL\w*)\s+\S+\s*\(\s*\)\s*;\n", "", text)
    target = Path(work) / f"{Path(source).parent.name}_{Path(source).name}"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(kept)
    return str(target)
