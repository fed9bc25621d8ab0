#!/usr/bin/env python3
"""Equivalence proofs of surviving mutants"""
import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TEMPLATES = os.path.join(ROOT, "scripts", "signoff", "mutant_proofs")

# Inputs that the environment drives; every other input is free in every step
ENVIRONMENT_INPUTS = {"clk", "rst_n", "reg_clk", "reg_rst_n", "test_mode"}

parser = argparse.ArgumentParser()
parser.add_argument("--cases", required=True, help="TOML file of mutants, each with its edits and units")
parser.add_argument("--work", required=True)
parser.add_argument("--only", nargs="*", type=int, default=[], help="mutant numbers to run, default all")
parser.add_argument("--jobs", type=int, default=4, help="proofs run at once, one thread each")
parser.add_argument("--timeout", type=int, default=300, help="seconds for each unit's proof")
arguments = parser.parse_args()
arguments.work = os.path.abspath(arguments.work)


class CannotRun(Exception):
    pass


def sources():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)["files"]


# Copy the RTL and apply the mutant's edits
def mutate(mutant, folder):
    copy = os.path.join(folder, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    files = sources()

    # Give one instance its own copy of a shared module
    for variant in mutant.get("variant", []):
        original = os.path.join(ROOT, variant["file"])
        target = os.path.join(folder, os.path.dirname(variant["file"]), variant["name"] + ".sv")
        with open(original) as handle:
            text = handle.read()
        declaration = f"module {variant['module']} ("
        if text.count(declaration) != 1:
            raise CannotRun(f"'{declaration}' is not found exactly once in {variant['file']}")
        with open(target, "w") as handle:
            handle.write(text.replace(declaration, f"module {variant['name']} ("))
        files.append(os.path.relpath(target, folder))
        substitute(folder, variant["instance_file"], variant["instance_line"], variant["instance"],
                   variant["instance"].replace(variant["module"], variant["name"], 1))

    for edit in mutant["edit"]:
        substitute(folder, edit["file"], edit["line"], edit["original"], edit["mutated"])
    return files


def substitute(folder, path, number, original, mutated):
    target = os.path.join(folder, path)
    if not os.path.exists(target):
        raise CannotRun(f"{path} does not exist")
    with open(target) as handle:
        lines = handle.read().split("\n")
    if not 1 <= number <= len(lines):
        raise CannotRun(f"{path} has no line {number}")
    found = lines[number - 1].count(original)
    if found != 1:
        raise CannotRun(f"{path}:{number}: '{original}' found {found} times, not once")
    lines[number - 1] = lines[number - 1].replace(original, mutated)
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


def yosys(script, folder, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], cwd=folder,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise CannotRun(f"Yosys failed, see {log}")


# List the instances that the unit drops
def instances(unit, files, folder):
    listing = os.path.join(folder, "instances.txt")
    script = os.path.join(folder, "instances.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang --keep-hierarchy {' '.join(files)} --top {unit['top']}\n")
        handle.write(f"hierarchy -top {unit['top']}\n")
        handle.write(f"tee -q -o {listing} select -list {unit['top']}/c:*\n")
    yosys(script, folder, os.path.join(folder, "instances.log"))
    with open(listing) as handle:
        names = [line.split("/", 1)[1].strip() for line in handle if "/" in line]
    names = [name for name in names if not name.startswith("$")]
    if "keep" not in unit:
        return []
    missing = [name for name in unit["keep"] if name not in names]
    if missing:
        raise CannotRun(f"unit {unit['name']}: no instance {' '.join(missing)} in {unit['top']}")
    return [name for name in names if name not in unit["keep"]]


# Flatten one side of the miter, without the dropped instances
def side(name, unit, files, cut, folder):
    script = os.path.join(folder, f"{name}.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang --keep-hierarchy {' '.join(files)} --top {unit['top']}\n")
        handle.write(f"hierarchy -top {unit['top']}\n")
        handle.write("proc\n")
        if cut:
            handle.write(f"expose -evert {' '.join(unit['top'] + '/c:' + cell for cell in cut)}\n")
        handle.write("flatten\n")
        if "hold" in unit:
            wires = sorted({wire for group in hold_groups(unit) for wire in group["active"]})
            handle.write(f"expose {' '.join(unit['top'] + '/w:' + wire for wire in wires)}\n")
        handle.write("memory -nomap\n")
        handle.write("memory_map\n")
        handle.write("opt_clean\n")
        if "hold" in unit:
            patterns = sorted({pattern for group in hold_groups(unit) for pattern in group["registers"]})
            handle.write(f"expose -dff {' '.join(unit['top'] + '/w:' + pattern for pattern in patterns)}\n")
        handle.write(f"rename {unit['top']} {name}\n")
        handle.write(f"write_rtlil {name}.il\n")
        handle.write(f"write_json {name}.json\n")
    yosys(script, folder, os.path.join(folder, f"{name}.log"))
    with open(os.path.join(folder, f"{name}.json")) as handle:
        module = json.load(handle)["modules"][name]
    return {port: (value["direction"], len(value["bits"])) for port, value in module["ports"].items()}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


# Hold the cut ports to the protocols that the specification gives them
def monitor_lines(monitors, free, outputs, side_name):
    if not monitors:
        return []

    def signal(port):
        if port == "clk":
            return "clk"
        if port in free:
            return f"in_{free.index(port)}"
        if port in outputs:
            return f"{side_name}_{outputs.index(port)}"
        raise CannotRun(f"monitor port {port} is not a port of the unit")

    lines = []
    for number, monitor in enumerate(monitors if isinstance(monitors, list) else [monitors]):
        connections = [f"    .{name}({{{', '.join(signal(port) for port in group)}}})"
                       for name, group in monitor["ports"].items()]
        lines += [f"  {monitor['module']} u_monitor_{number} (", "    .clk(clk),", ",\n".join(connections), "  );", ""]
    return lines


# Write the miter: both sides on shared inputs, every output compared in every step
def miter(ports, ignore, monitor, folder):
    free = [port for port, (direction, _) in ports.items() if direction == "input" and port not in ENVIRONMENT_INPUTS]
    outputs = [port for port, (direction, _) in ports.items() if direction == "output"]
    compared = [port for port in outputs if not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignore)]
    if not compared:
        raise CannotRun("the unit has no output to compare")
    if "clk" not in ports:
        raise CannotRun("the unit has no clk")
    lines = ["// Miter, written by mutant_proofs.py", "module proof ("]
    lines += [f"  input wire [{ports[port][1] - 1}:0] in_{index}," for index, port in enumerate(free)]
    lines += ["  input wire rst_n,", "  input wire reg_clk,", "  input wire reg_rst_n", ");", "", "  wire clk;"]
    for index, port in enumerate(outputs):
        width = ports[port][1]
        lines.append(f"  wire [{width - 1}:0] gold_{index};")
        lines.append(f"  wire [{width - 1}:0] gate_{index};")
    lines += ["", "  proof_environment u_environment (", "    .rst_n     (rst_n),", "    .reg_clk   (reg_clk),",
              "    .reg_rst_n (reg_rst_n),", "    .clk       (clk)", "  );", ""]
    for name in ("gold", "gate"):
        connections = []
        for port, (direction, _) in ports.items():
            if direction == "input":
                value = {"test_mode": "1'b0"}.get(port, port if port in ENVIRONMENT_INPUTS else None)
                if value is None:
                    value = f"in_{free.index(port)}"
            else:
                value = f"{name}_{outputs.index(port)}"
            connections.append(f"    .{escaped(port)}({value})")
        lines += [f"  {name} u_{name} (", ",\n".join(connections), "  );", ""]
    lines += monitor_lines(monitor, free, outputs, "gold")

    lines.append("  always @* begin")
    for index, port in enumerate(outputs):
        if port in compared:
            lines.append(f"    assert (gold_{index} == gate_{index});  // {port}")
    lines += ["  end", "", "endmodule", ""]
    with open(os.path.join(folder, "proof.sv"), "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(folder, "outputs.txt"), "w") as handle:
        handle.write("\n".join(f"{index} {port}{'' if port in compared else ' not compared'}"
                               for index, port in enumerate(outputs)) + "\n")
    return len(free), len(compared), len(outputs) - len(compared)


# Write the hold check: at every clk edge after a cycle in which a group's activity is 0 out of reset, every
# register of the group keeps its value, in the mutated unit
def hold_groups(unit):
    hold = unit["hold"]
    return hold if isinstance(hold, list) else [hold]


def hold_check(ports, groups, monitor, folder):
    free = [port for port, (direction, _) in ports.items() if direction == "input" and port not in ENVIRONMENT_INPUTS]
    outputs = [port for port, (direction, _) in ports.items() if direction == "output"]
    lines = ["// Hold check, written by mutant_proofs.py", "module proof ("]
    lines += [f"  input wire [{ports[port][1] - 1}:0] in_{index}," for index, port in enumerate(free)]
    lines += ["  input wire rst_n,", "  input wire reg_clk,", "  input wire reg_rst_n", ");", "", "  wire clk;"]
    lines += [f"  wire [{ports[port][1] - 1}:0] gate_{index};" for index, port in enumerate(outputs)]
    lines += ["", "  proof_environment u_environment (", "    .rst_n     (rst_n),", "    .reg_clk   (reg_clk),",
              "    .reg_rst_n (reg_rst_n),", "    .clk       (clk)", "  );", ""]
    connections = []
    for port, (direction, _) in ports.items():
        if direction == "input":
            value = {"test_mode": "1'b0"}.get(port, port if port in ENVIRONMENT_INPUTS else None)
            value = value if value is not None else f"in_{free.index(port)}"
        else:
            value = f"gate_{outputs.index(port)}"
        connections.append(f"    .{escaped(port)}({value})")
    lines += ["  gate u_gate (", ",\n".join(connections), "  );", ""]
    lines += monitor_lines(monitor, free, outputs, "gate")

    # Sample each group's activity and registers one step back
    held = set()
    lines += ["  reg clk_last = 1'b0;", "  reg rst_n_last = 1'b0;"]
    checks = []
    for number, group in enumerate(groups):
        registers = [port for port in outputs
                     if any(fnmatch.fnmatchcase(port, pattern) for pattern in group["registers"])]
        missing = [wire for wire in group["active"] if wire not in outputs]
        if missing or not registers:
            raise CannotRun(f"hold group {number}: no register or no activity wire {' '.join(missing)}")
        held.update(registers)
        active = " | ".join(f"(|gate_{outputs.index(wire)})" for wire in group["active"])
        lines.append(f"  reg active_last_{number} = 1'b1;")
        lines.append(f"  always @($global_clock) active_last_{number} <= {active};")
        checks.append(f"    if (clk && !clk_last && rst_n && rst_n_last && !active_last_{number}) begin")
        checks += [f"      assert (gate_{outputs.index(port)} == last_{outputs.index(port)});  // {port}"
                   for port in registers]
        checks.append("    end")
        if group.get("active_in_reset"):
            checks += ["    if (!rst_n) begin", f"      assert ({active});", "    end"]
    lines += [f"  reg [{ports[port][1] - 1}:0] last_{index};" for index, port in enumerate(outputs) if port in held]
    lines += ["", "  always @($global_clock) begin", "    clk_last <= clk;", "    rst_n_last <= rst_n;"]
    lines += [f"    last_{index} <= gate_{index};" for index, port in enumerate(outputs) if port in held]
    lines += ["  end", "", "  always @* begin"] + checks + ["  end", "", "endmodule", ""]
    with open(os.path.join(folder, "proof.sv"), "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(folder, "outputs.txt"), "w") as handle:
        handle.write("\n".join(f"{index} {port}{' held' if port in held else ''}"
                               for index, port in enumerate(outputs)) + "\n")
    return len(free), len(held)


def sby_file(folder, name, depth, hold=False):
    text = f"""[options]
mode bmc
depth {depth}
multiclock on
aigsmt z3

[engines]
abc bmc3

[script]
{"" if hold else "read_rtlil gold.il"}
read_rtlil gate.il
read_verilog -formal environment.sv
read_verilog -formal proof.sv
prep -top proof
setundef -zero -init

[files]
{"" if hold else "gold.il"}
gate.il
{os.path.join(TEMPLATES, 'environment.sv')}
proof.sv
"""
    with open(os.path.join(folder, f"{name}.sby"), "w") as handle:
        handle.write(text)


def sby(folder, name):
    subprocess.run(["sby", "-f", f"{name}.sby"], cwd=folder, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    status_file = os.path.join(folder, name, "status")
    if not os.path.exists(status_file):
        raise CannotRun(f"no status from {name}.sby, see {folder}/{name}/logfile.txt")
    with open(status_file) as handle:
        words = handle.read().split()
    return words[0] if words else "ERROR"


# Turn the solver's counterexample into a waveform of the miter
def replay(folder):
    witness = os.path.join(folder, "trace.aiw")
    if not os.path.exists(witness):
        return f"no counterexample written, see {folder}/prove.log"
    model = os.path.join(folder, "model", "model")
    steps = [["yosys-witness", "aiw2yw", witness, os.path.join(model, "design_aiger.ywa"), "trace.yw"],
             ["yosys-smtbmc", "-s", "z3", "--noprogress", "--dump-vcd", "trace.vcd", "--yw", "trace.yw",
              os.path.join(model, "design_smt2.smt2")]]
    with open(os.path.join(folder, "replay.log"), "w") as log:
        for step in steps:
            subprocess.run(step, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    trace = os.path.join(folder, "trace.vcd")
    return f"counterexample {trace}" if os.path.exists(trace) else f"counterexample {witness} (no waveform)"


def trace_of(folder, name):
    traces = [os.path.join(base, file) for base, _, files in os.walk(os.path.join(folder, name))
              for file in files if file.endswith(".vcd")]
    return traces[0] if traces else "no trace written"


# Prove one unit of one mutant
def prove(mutant, unit, gold_files, gate_files, folder):
    start = time.monotonic()
    os.makedirs(folder, exist_ok=True)
    try:
        models = os.path.join(TEMPLATES, "models.sv")
        gold_paths = [os.path.join(ROOT, path) for path in gold_files] + [models]
        gate_paths = [os.path.join(os.path.dirname(folder), path) for path in gate_files] + [models]
        cut = instances(unit, gold_paths, folder)
        hold = "hold" in unit
        if hold:
            gate_ports = side("gate", unit, gate_paths, cut, folder)
            inputs, held = hold_check(gate_ports, hold_groups(unit), unit.get("monitor"), folder)
            print(f"mutant_proofs: {mutant['number']} {unit['name']}: {inputs} free inputs, {held} registers held "
                  f"while idle, {len(cut)} instances cut, proving", flush=True)
        else:
            gold_ports = side("gold", unit, gold_paths, cut, folder)
            gate_ports = side("gate", unit, gate_paths, cut, folder)
            if gold_ports != gate_ports:
                raise CannotRun("the mutated unit has other ports")
            inputs, compared, ignored = miter(gold_ports, unit.get("ignore", []), unit.get("monitor"), folder)
            print(f"mutant_proofs: {mutant['number']} {unit['name']}: {inputs} free inputs, {compared} outputs "
                  f"compared" + (f", {ignored} not compared" if ignored else "") + f", {len(cut)} instances cut, "
                  f"proving", flush=True)

        # Build the model, and look for a difference in the first steps
        sby_file(folder, "model", 4, hold)
        status = sby(folder, "model")
        if status == "FAIL":
            return "FAILED", f"counterexample {trace_of(folder, 'model')}", time.monotonic() - start
        if status != "PASS":
            raise CannotRun(f"model check status {status}, see {folder}/model/logfile.txt")

        # Prove every assertion in every reachable state: bounded check, signal correspondence, then PDR
        model = os.path.join(folder, "model", "model", "design_aiger.aig")
        limit = unit.get("timeout", arguments.timeout)
        command = f"read_aiger {model}; fold; strash; dprove -T {limit}; write_cex -a trace.aiw"
        with open(os.path.join(folder, "prove.log"), "w") as log:
            try:
                subprocess.run(["yosys-abc", "-c", command], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                               timeout=limit)
            except subprocess.TimeoutExpired:
                return "UNDECIDED", "time limit", time.monotonic() - start
        with open(os.path.join(folder, "prove.log")) as handle:
            text = handle.read()
        if "Networks are equivalent" in text:
            return "PROVED", "", time.monotonic() - start
        failed = re.search(r"asserted in frame (\d+)", text)
        if "Networks are not equivalent" in text or "Networks are NOT EQUIVALENT" in text or failed:
            return "FAILED", replay(folder), time.monotonic() - start
        if "UNDECIDED" in text:
            return "UNDECIDED", "solver undecided", time.monotonic() - start
        raise CannotRun(f"no verdict in {folder}/prove.log")
    except CannotRun as error:
        return "ERROR", str(error), time.monotonic() - start


def run_mutant(mutant):
    folder = os.path.join(arguments.work, str(mutant["number"]))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    try:
        gate_files = mutate(mutant, folder)
    except CannotRun as error:
        return [(unit["name"], "ERROR", str(error), 0.0) for unit in mutant["unit"]]
    jobs = []
    for unit in mutant["unit"]:
        jobs.append((unit, os.path.join(folder, unit["name"])))
    return jobs, sources(), gate_files


# Read the cases
with open(arguments.cases, "rb") as handle:
    cases = tomllib.load(handle)
mutants = [mutant for mutant in cases.get("mutant", []) if not arguments.only or mutant["number"] in arguments.only]

# Leave out the mutants that an own check is seen to catch, unless asked for by number
caught = [mutant for mutant in mutants if "caught" in mutant and not arguments.only]
for mutant in caught:
    print(f"mutant {mutant['number']:>3} ({mutant['draw']}): CAUGHT by {mutant['caught']}, not proved")
mutants = [mutant for mutant in mutants if mutant not in caught]
if not mutants:
    print("mutant_proofs: FAIL no mutant to prove")
    sys.exit(1)
os.makedirs(arguments.work, exist_ok=True)
print(f"mutant_proofs: {len(mutants)} mutants from {arguments.cases}, {arguments.jobs} proofs at once, "
      f"{arguments.timeout} s each", flush=True)

# Prepare every mutant, then run its units in parallel
tasks = []
results = {}
for mutant in mutants:
    prepared = run_mutant(mutant)
    if isinstance(prepared, list):
        results[mutant["number"]] = prepared
        continue
    jobs, gold_files, gate_files = prepared
    for unit, folder in jobs:
        tasks.append((mutant, unit, gold_files, gate_files, folder))


def task(entry):
    mutant, unit, gold_files, gate_files, folder = entry
    verdict, detail, elapsed = prove(mutant, unit, gold_files, gate_files, folder)
    print(f"mutant_proofs: {mutant['number']} {unit['name']}: {verdict} in {elapsed:.0f} s"
          + (f", {detail}" if detail else ""), flush=True)
    return mutant["number"], (unit["name"], verdict, detail, elapsed)


with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    for number, outcome in pool.map(task, tasks):
        results.setdefault(number, []).append(outcome)

# One line per mutant: proved only when every unit is proved
print()
counts = {}
for mutant in mutants:
    outcomes = results.get(mutant["number"], [])
    verdicts = [verdict for _, verdict, _, _ in outcomes]
    for verdict in ("ERROR", "FAILED", "UNDECIDED", "PROVED"):
        if verdict in verdicts:
            overall = verdict
            break
    seconds = sum(elapsed for _, _, _, elapsed in outcomes)
    units = ", ".join(f"{name} {verdict}" for name, verdict, _, _ in outcomes)
    print(f"mutant {mutant['number']:>3} ({mutant['draw']}): {overall:<9} {seconds:6.0f} s  {units}")
    counts[overall] = counts.get(overall, 0) + 1

summary = ", ".join(f"{counts[verdict]} {verdict}" for verdict in ("PROVED", "FAILED", "UNDECIDED", "ERROR")
                    if verdict in counts)
if caught:
    summary += f", {len(caught)} CAUGHT"
if counts.get("PROVED", 0) == len(mutants):
    print(f"mutant_proofs: PASS {summary}")
    sys.exit(0)
print(f"mutant_proofs: FAIL {summary}")
sys.exit(1)
