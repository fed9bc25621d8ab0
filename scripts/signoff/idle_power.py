#!/usr/bin/env python3
"""Idle standard-cell power"""
import argparse
import json
import os
import re
import subprocess
import sys
import time

import simulation as sim

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json, for the bench files")
parser.add_argument("--netlists", nargs="+", required=True, help="final netlists of the levels that replace RTL")
parser.add_argument("--rtl", nargs="*", default=[], help="RTL files of levels that have no netlist yet")
parser.add_argument("--macros", nargs="*", default=[])
parser.add_argument("--run", default="+test=workload")
parser.add_argument("--simulator", required=True)
parser.add_argument("--router", required=True, help="command that runs power_window.tcl")
parser.add_argument("--scope", required=True, help="dump scope of the design whose power is taken")
parser.add_argument("--limit", type=float, default=15.0)
parser.add_argument("--vcd", help="reuse a dump and the log beside it instead of simulating")
parser.add_argument("--figures", help="take the windows from this log")
parser.add_argument("--period", type=float, default=10.0, help="clk period of the workload run in ns")
parser.add_argument("--label", default="", help="speed grade named in every line")
parser.add_argument("--work", required=True)
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)
prefix = f"idle_power: {arguments.label}: " if arguments.label else "idle_power: "


def say(text):
    print(f"{prefix}{text}", flush=True)


say(f"clk period {arguments.period:g} ns")

# Run the workload on the netlists with a dump
with open(arguments.design) as handle:
    design = json.load(handle)
bench = design["bench"]
log_path = os.path.join(arguments.work, "workload.log")
dump = arguments.vcd or os.path.join(arguments.work, "workload.vcd")
if not arguments.vcd:
    models = sim.kit_models(os.environ.get("PDK_ROOT", "/opt/pdk"), arguments.macros)
    # The bench imports the RTL's packages, which the netlists no longer hold
    packages = [path for path in design["files"] if path.endswith("_pkg.sv") and path not in arguments.rtl]
    sources = [os.path.abspath(path) for path in packages + arguments.rtl + bench["files"]]
    list_path = sim.write_files(arguments.work, "workload", None, arguments.netlists, models)
    with open(list_path, "a") as handle:
        handle.write("\n".join(sources) + "\n")
    os.environ["GATE_SIM_VCD"] = dump
    status, text = sim.run(arguments.simulator, list_path, bench["top"], log_path, "FIGURE",
                           arguments.run.split() + [f"+period_ns={arguments.period}"])
    if status != 0 or "BENCH PASS" not in text:
        say(f"FAIL the workload did not pass on the netlists (exit {status}), see {log_path}")
        sys.exit(1)
elif not os.path.isfile(os.path.join(os.path.dirname(arguments.vcd), "workload.log")):
    say(f"FAIL cannot run, no workload.log beside {arguments.vcd}")
    sys.exit(2)

# Check the period that the bench ran at
with open(os.path.join(os.path.dirname(dump), "workload.log"), errors="replace") as handle:
    bench_period = re.search(r"run \w+, seed -?\d+, clk ([0-9.]+) ns", handle.read())
if not bench_period:
    say("FAIL cannot run, the workload log states no clk period")
    sys.exit(2)
say(f"the workload ran clk at {float(bench_period.group(1)):g} ns")
if abs(float(bench_period.group(1)) - arguments.period) > 1e-6:
    say(f"FAIL cannot run, the workload ran at {bench_period.group(1)} ns, not {arguments.period:g} ns")
    sys.exit(2)

if arguments.figures:
    log_path = arguments.figures
elif arguments.vcd:
    log_path = os.path.join(os.path.dirname(arguments.vcd), "workload.log")
with open(log_path, errors="replace") as handle:
    figures = dict(re.findall(r"^FIGURE (\w+) ([-0-9.]+)", handle.read(), re.M))
windows = {}
for name in ("busy", "idle"):
    if f"{name}_start_ns" not in figures or f"{name}_end_ns" not in figures:
        say(f"FAIL cannot run, the workload printed no {name} window")
        sys.exit(2)
    windows[name] = (float(figures[f"{name}_start_ns"]), float(figures[f"{name}_end_ns"]))
    say(f"{name} window {windows[name][0]:.0f} to {windows[name][1]:.0f} ns")

# Find the dump's time unit at its head
with open(dump, errors="replace") as handle:
    head = "".join(line for _, line in zip(range(200), handle))
unit = re.search(r"\$timescale\s*(\d+)\s*(fs|ps|ns|us)", head)
if not unit:
    say(f"FAIL cannot run, no timescale at the head of {dump}")
    sys.exit(2)
steps_per_ns = {"fs": 1e6, "ps": 1e3, "ns": 1.0, "us": 1e-3}[unit.group(2)] / int(unit.group(1))

# Take standard-cell power in each window
power = {}
for name, (start, end) in windows.items():
    environment = dict(os.environ, POWER_VCD=dump, POWER_SCOPE=arguments.scope,
                       POWER_BEGIN=str(int(start * steps_per_ns)), POWER_END=str(int(end * steps_per_ns)),
                       POWER_REPORT=os.path.join(arguments.work, f"power_{name}.json"))
    started = time.time()
    result = subprocess.run([*arguments.router.split(), os.path.join(os.path.dirname(__file__), "power_window.tcl")],
                            env=environment, capture_output=True, text=True)
    with open(os.path.join(arguments.work, f"power_{name}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("flat: clk period"):
            say(f"{name} power read {line[6:]}")
    found = re.search(r"power_window: CELLS ([-0-9.eE+]+)", result.stdout)
    if result.returncode != 0 or not found:
        say(f"FAIL cannot run, the {name} power report failed (exit {result.returncode})")
        print("\n".join(result.stdout.splitlines()[-10:]))
        sys.exit(2)
    power[name] = float(found.group(1))
    say(f"{name} standard-cell power {power[name] * 1e3:.3f} mW ({time.time() - started:.0f} s)")

if power["busy"] <= 0:
    say("FAIL the workload window shows no power")
    sys.exit(1)
ratio = 100 * power["idle"] / power["busy"]
say(f"idle over workload {ratio:.1f} %, limit {arguments.limit:.0f} %")
if ratio > arguments.limit:
    say("FAIL idle power is over the limit")
    sys.exit(1)
say("PASS")
