#!/usr/bin/env python3
"""Clock-gate closing"""
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

import simulation as sim

# Closing rule of the specification (Clock gating)
GATE_CELL = "sg13g2_slgcp_1"
QUIET_CYCLES = 200
RESET_CYCLES = 1100
MESH_BUFFER_DEPTH = 5
TOP_GATES = 5
PARTITION_GATES = 4
PARTITIONS = 4
MESH_SIDES = "nesw"
ARRAYS = 4
REPORTS_PER_GATE = 3
IDLE_COVERAGE = 0.9
RESET_KINDS = ("rst_n", "reg_rst_n", "both")

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json, for the RTL and bench files and the runs")
parser.add_argument("--rtl-list", help="RTL files to take instead of design.json's, relative to this list's folder")
parser.add_argument("--rtl", action="store_true", help="run the RTL form")
parser.add_argument("--netlist-form", nargs=3, action="append", default=[], metavar=("NAME", "PARTITION", "TOP"),
                    help="a netlist form: its name, the partition's netlist and the top's")
parser.add_argument("--runs", nargs="*", help="test names of the runs, all of design.json's by default")
parser.add_argument("--netlist-runs", nargs="*", help="test names of the runs on netlist forms, --runs by default")
parser.add_argument("--reset-kinds", nargs="*", choices=RESET_KINDS, default=list(RESET_KINDS),
                    help="kinds of reset after which the rule must apply at least once in each form")
parser.add_argument("--macros", nargs="*", default=[])
parser.add_argument("--simulator", required=True)
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for one run")
parser.add_argument("--label", default="", help="name of the design variant in the report")
parser.add_argument("--period", type=float, help="clk period in ns of the bench runs, design.json's by default")
parser.add_argument("--work", required=True)
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)
started = time.time()
failures = []


def say(text):
    print(f"gate_closing: {text}", flush=True)


def fail(text):
    failures.append(text)
    say(f"FAIL {text}")


def cannot_run(text):
    say(f"FAIL cannot run, {text}")
    sys.exit(2)


with open(arguments.design) as handle:
    design = json.load(handle)
bench = design["bench"]
root = os.path.abspath(os.path.dirname(arguments.design))
period_ns = arguments.period or design["clocks"][0]["period_ns"]
say(f"clk period {period_ns:g} ns in every bench run{' (' + arguments.label + ')' if arguments.label else ''}")

# Name the runs by their test
runs = {}
for entry in bench["plusargs"]:
    found = re.search(r"\+test=(\w+)", entry)
    if not found:
        cannot_run(f"bench run '{entry}' has no +test=")
    runs[found.group(1)] = entry.split() + [f"+period_ns={period_ns}"]
for name in (arguments.runs or []) + (arguments.netlist_runs or []):
    if name not in runs:
        cannot_run(f"no bench run named {name} in {arguments.design}")
rtl_runs = arguments.runs or list(runs)
netlist_runs = arguments.netlist_runs or rtl_runs


# Read module bodies and their instances
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+\s|[A-Za-z_]\w*)\s*\(",
                      re.M)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = strip_comments(handle.read())
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[found.group(1)] = found.group(2)
    names = set(modules)
    instances = {}
    for name, body in modules.items():
        instances[name] = [(kind, label.strip()) for kind, label in INSTANCE.findall(body)
                           if kind in names or kind == GATE_CELL]
    return instances


def find_gates(instances, top):
    """Every gate cell under top, as its path of instance names"""
    gates = []

    def walk(module, path):
        for kind, label in instances.get(module, []):
            if kind == GATE_CELL:
                gates.append(path + [label])
            else:
                walk(kind, path + [label])

    walk(top, [])
    return gates


def logical(path):
    return ".".join(part.lstrip("\\") for part in path)


def reference(path):
    parts = [bench["top"], "dut"]
    for part in path:
        parts.append(part + " " if part.startswith("\\") else part)
    return ".".join(parts)


# Find the root gates of the RTL: the gate cell of each wrapper
rtl_files = [os.path.join(root, path) for path in design["files"]]
if arguments.rtl_list:
    with open(arguments.rtl_list) as handle:
        folder = os.path.dirname(os.path.abspath(arguments.rtl_list))
        rtl_files = [os.path.join(folder, line.strip()) for line in handle if line.strip()]
rtl_instances = read_modules(rtl_files)
wrappers = sorted(name for name, cells in rtl_instances.items()
                  if len(cells) == 1 and cells[0][0] == GATE_CELL)
cell_names = {rtl_instances[name][0][1] for name in wrappers}
if not wrappers or len(cell_names) != 1:
    cannot_run(f"expected clock gate wrappers that each hold one {GATE_CELL} of one name, found "
               f"{', '.join(wrappers) or 'none'} with cells {', '.join(sorted(cell_names)) or 'none'}")
wrapper = wrappers[0]
cell_name = cell_names.pop()
say(f"wrapper {', '.join(wrappers)}, cell {GATE_CELL} {cell_name}")
rtl_gates = find_gates(rtl_instances, design["top"])
expected = sorted(logical(path[:-1]) for path in rtl_gates)
partitions = sorted({name.split(".")[0] for name in expected if "." in name})
top_count = sum("." not in name for name in expected)
if (len(expected) != TOP_GATES + PARTITIONS * PARTITION_GATES or top_count != TOP_GATES
        or len(partitions) != PARTITIONS
        or any(sum(name.startswith(part + ".") for name in expected) != PARTITION_GATES for part in partitions)):
    fail(f"the RTL has {len(expected)} root gates ({top_count} at the top, partitions {partitions}), "
         f"the specification {TOP_GATES + PARTITIONS * PARTITION_GATES}")
say(f"{len(expected)} root gates in the RTL: {', '.join(expected)}")


def netlist_gates(form, paths):
    instances = read_modules(paths)
    gates = find_gates(instances, design["top"])
    names = {}
    for path in gates:
        name = logical(path)
        if not name.endswith("." + cell_name):
            fail(f"{form}: {GATE_CELL} {name} is not the cell of a {wrapper} wrapper")
            continue
        names[name[:-len(cell_name) - 1]] = path
    missing = sorted(set(expected) - set(names))
    extra = sorted(set(names) - set(expected))
    if missing:
        fail(f"{form}: root gates missing from the netlists: {', '.join(missing)}")
    if extra:
        fail(f"{form}: gates in the netlists that the RTL does not have: {', '.join(extra)}")
    say(f"{form}: {len(names)} {GATE_CELL} cells found in the netlists, {len(missing)} missing, {len(extra)} extra")
    return {name: path for name, path in names.items() if name in expected}


# Write the monitor for one form
def monitor_text(gates):
    names = sorted(gates)
    lines = ["// Clock-gate closing monitor", "module gate_closing_monitor;", ""]
    lines += [f"  localparam int GATES = {len(names)};",
              f"  localparam int QUIET_CYCLES = {QUIET_CYCLES};",
              f"  localparam int RESET_CYCLES = {RESET_CYCLES};",
              f"  localparam int CREDITS = {MESH_BUFFER_DEPTH};",
              f"  localparam int REPORTS = {REPORTS_PER_GATE};", ""]
    port = f"{bench['top']}.dut."
    lines += ["  // Ports of the cluster",
              f"  wire clk = {port}clk;",
              f"  wire rst_n = {port}rst_n;",
              f"  wire reg_rst_n = {port}reg_rst_n;",
              f"  wire scan_en = {port}scan_en;",
              f"  wire reg_req = {port}reg_req;",
              f"  wire reg_ack = {port}reg_ack;"]
    for signal, pattern in (("spike_valid", "array{}_spike_valid"), ("syn_valid", "array{}_syn_valid")):
        bits = ", ".join(port + pattern.format(index) for index in reversed(range(ARRAYS)))
        lines.append(f"  wire [{ARRAYS - 1}:0] {signal} = {{{bits}}};")
    for signal in ("in_valid", "in_credit", "out_valid", "out_credit"):
        bits = ", ".join(f"{port}mesh_{side}_{signal}" for side in reversed(MESH_SIDES))
        lines.append(f"  wire [{len(MESH_SIDES) - 1}:0] {signal} = {{{bits}}};")
    lines += ["", "  // Gated clocks, at each gate cell's output", "  wire [GATES-1:0] gated_clock;"]
    for index, name in enumerate(names):
        lines.append(f"  assign gated_clock[{index}] = {reference(gates[name])}.GCLK;")
    lines += ["  string gate_name [GATES];", "  initial begin"]
    for index, name in enumerate(names):
        lines.append(f"    gate_name[{index}] = \"{name}\";")
    lines += ["  end", ""]
    lines.append("""\
  // Count rising edges of each gated clock
  int rises [GATES];
  longint total_rises [GATES];
  realtime rise_time [GATES];
  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    always @(posedge gated_clock[gate]) begin
      rises[gate]++;
      total_rises[gate]++;
      rise_time[gate] = $realtime;
    end
  end

  // Count cycles since rst_n rose
  bit risen = 0;
  longint since_reset = 0;
  bit reset_at_edge = 0;
  realtime edge_time = 0;
  always @(posedge clk) begin
    edge_time = $realtime;
    reset_at_edge = rst_n !== 1'b1;
    if (risen && rst_n === 1'b1)
      since_reset++;
  end

  // Restart the count at each rise of rst_n
  always @(posedge rst_n) begin
    risen = 1;
    since_reset = 0;
  end
  always @(negedge rst_n)
    since_reset = 0;

  // Keep one record per reset, named by the resets that it held: rst_n, reg_rst_n or both
  int resets = 0;
  bit in_reset = 0;
  bit core_held = 0;
  bit register_held = 0;
  string reset_kind = "";
  realtime reset_rise = 0;
  longint reset_applied = 0;
  longint reset_longest_quiet = 0;
  longint reset_quiet_run = 0;
  longint reset_cycles = 0;
  bit reset_open = 0;
  function automatic void close_reset();
    if (reset_open)
      $display("GATE_CLOSING reset %0d %s %0.1f %0d %0d %0d", resets, reset_kind, reset_rise, reset_applied,
               reset_longest_quiet, reset_cycles);
    reset_open = 0;
  endfunction
  always @(rst_n or reg_rst_n)
    if (rst_n !== 1'b1 || reg_rst_n !== 1'b1) begin
      if (!in_reset) begin
        close_reset();
        in_reset = 1;
        core_held = 0;
        register_held = 0;
      end
      core_held |= rst_n !== 1'b1;
      register_held |= reg_rst_n !== 1'b1;
    end else if (in_reset) begin
      in_reset = 0;
      resets++;
      reset_kind = core_held && register_held ? "both" : core_held ? "rst_n" : "reg_rst_n";
      reset_rise = $realtime;
      reset_applied = 0;
      reset_longest_quiet = 0;
      reset_quiet_run = 0;
      reset_cycles = 0;
      reset_open = 1;
    end

  // Judge each cycle at the falling edge, once the bench has driven and the design settled
  int in_flits [4];
  int out_credits [4] = '{default: CREDITS};
  longint quiet_run = 0;
  longint longest_quiet = 0;
  longint applied = 0;
  longint cycles = 0;
  longint scan_cycles = 0;
  longint longest [GATES];
  int closing_faults [GATES];
  int reset_faults [GATES];
  bit reset_before = 0;
  bit window_open = 0;
  realtime window_start = 0;
  realtime window_end = 0;
  longint window_cycles = 0;
  bit quiet;
  bit applies;
  initial
    for (int gate = 0; gate < GATES; gate++)
      longest[gate] = -1;

  always @(negedge clk) begin
    cycles++;
    if (scan_en !== 1'b0)
      scan_cycles++;

    // Count flits and credits at the mesh ports, this cycle's pulses included
    for (int side = 0; side < 4; side++)
      if (rst_n !== 1'b1) begin
        in_flits[side] = 0;
        out_credits[side] = CREDITS;
      end else begin
        in_flits[side] += int'(in_valid[side] === 1'b1) - int'(in_credit[side] === 1'b1);
        out_credits[side] += int'(out_credit[side] === 1'b1) - int'(out_valid[side] === 1'b1);
      end

    // Decide whether the cycle is quiet and whether the rule holds in it
    quiet = spike_valid === '0 && syn_valid === '0 && in_valid === '0 && out_valid === '0
            && reg_req === 1'b0 && reg_ack === 1'b0;
    for (int side = 0; side < 4; side++)
      if (in_flits[side] != 0 || out_credits[side] != CREDITS)
        quiet = 0;
    applies = quiet && quiet_run >= QUIET_CYCLES && risen && rst_n === 1'b1 && since_reset > RESET_CYCLES
              && scan_en === 1'b0;
    if (quiet && risen && rst_n === 1'b1 && since_reset > RESET_CYCLES && scan_en === 1'b0
        && quiet_run + 1 > longest_quiet)
      longest_quiet = quiet_run + 1;

    // Check each gate
    for (int gate = 0; gate < GATES; gate++) begin
      if (rises[gate] > 0 && quiet && risen && rst_n === 1'b1 && since_reset > RESET_CYCLES && scan_en === 1'b0
          && quiet_run > longest[gate])
        longest[gate] = quiet_run;
      if (rises[gate] > 0 && applies) begin
        closing_faults[gate]++;
        if (closing_faults[gate] <= REPORTS)
          $display("GATE_CLOSING FAIL closing %s %0.1f %0d %0d", gate_name[gate], rise_time[gate], quiet_run,
                   since_reset);
      end
      if (rises[gate] == 0 && reset_at_edge && reset_before && scan_en === 1'b0) begin
        reset_faults[gate]++;
        if (reset_faults[gate] <= REPORTS)
          $display("GATE_CLOSING FAIL reset %s %0.1f", gate_name[gate], edge_time);
      end
      rises[gate] = 0;
    end
    reset_before = rst_n !== 1'b1;

    // Keep the stretches in which the rule held
    if (applies) begin
      applied++;
      if (!window_open)
        window_start = edge_time;
      window_open = 1;
      window_end = edge_time;
      window_cycles++;
    end else if (window_open) begin
      $display("GATE_CLOSING window %0.1f %0.1f %0d", window_start, window_end, window_cycles);
      window_open = 0;
      window_cycles = 0;
    end
    if (reset_open) begin
      reset_cycles++;
      if (applies)
        reset_applied++;
      reset_quiet_run = quiet ? reset_quiet_run + 1 : 0;
      if (reset_quiet_run > reset_longest_quiet)
        reset_longest_quiet = reset_quiet_run;
    end
    quiet_run = quiet ? quiet_run + 1 : 0;
  end

  // Report at the end of the run
  final begin
    if (window_open)
      $display("GATE_CLOSING window %0.1f %0.1f %0d", window_start, window_end, window_cycles);
    close_reset();
    for (int gate = 0; gate < GATES; gate++)
      $display("GATE_CLOSING gate %s %0d %0d %0d %0d", gate_name[gate], longest[gate], closing_faults[gate],
               reset_faults[gate], total_rises[gate]);
    $display("GATE_CLOSING summary %0d %0d %0d %0d %0d", GATES, cycles, applied, scan_cycles, longest_quiet);
  end
endmodule

// Place the monitor beside the design without editing the bench
bind BENCH_TOP gate_closing_monitor u_gate_closing ();
""".replace("BENCH_TOP", bench["top"]))
    return "\n".join(lines)


# Run one form and one run, and read its report
def simulate(form, run, list_path, command):
    log_path = os.path.join(arguments.work, form, f"{run}.log")
    began = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([*shlex.split(command), list_path, bench["top"], *runs[run]], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    with open(log_path, errors="replace") as log:
        text = log.read()
    return form, run, status, text, time.time() - began, log_path


def judge(form, run, status, text, seconds, log_path, gates):
    label = f"{form} {run}"
    lines = text.splitlines()
    summary = [line.split() for line in lines if line.startswith("GATE_CLOSING summary")]
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    result = {"form": form, "run": run, "seconds": round(seconds), "log": log_path, "status": str(status)}
    if not summary:
        fail(f"{label}: the monitor printed no summary (simulator exit {status}), see {log_path}")
        print("\n".join(lines[-15:]))
        result["verdict"] = "FAIL"
        return result
    _, _, count, cycles, applied, scan_cycles, longest_quiet = summary[-1]
    result.update(cycles=int(cycles), applied=int(applied), scan_cycles=int(scan_cycles),
                  longest_quiet=int(longest_quiet))
    if int(count) != len(gates):
        fail(f"{label}: the monitor watched {count} gates, expected {len(gates)}")
    if status != 0 or not passed:
        fail(f"{label}: the bench did not pass (simulator exit {status}), see {log_path}")
    bench_period = re.search(r"run [\w,]+, seed -?\d+, clk ([0-9.]+) ns", text)
    if not bench_period or abs(float(bench_period.group(1)) - period_ns) > 1e-6:
        fail(f"{label}: the bench ran clk at {bench_period.group(1) if bench_period else 'no stated'} ns, "
             f"not {period_ns:g} ns")

    # Failures as the monitor found them
    faults = []
    for line in lines:
        if line.startswith("GATE_CLOSING FAIL closing"):
            _, _, _, gate, at, quiet_run, since_reset = line.split()
            faults.append(gate)
            fail(f"{label}: {gate} open at {float(at):.1f} ns after {quiet_run} quiet cycles, {since_reset} cycles "
                 f"after rst_n rose (closing rule: closed after {QUIET_CYCLES} quiet cycles, from {RESET_CYCLES} "
                 f"cycles after rst_n)")
        elif line.startswith("GATE_CLOSING FAIL reset"):
            _, _, _, gate, at = line.split()
            faults.append(gate)
            fail(f"{label}: {gate} closed at {float(at):.1f} ns while rst_n was low (reset rule: every gate open "
                 f"during a reset of clk's domain)")

    # Margins and counts per gate
    result["gates"] = {}
    for line in lines:
        if line.startswith("GATE_CLOSING gate "):
            _, _, gate, longest, closing, reset, rises = line.split()
            result["gates"][gate] = {"longest": int(longest), "closing": int(closing), "reset": int(reset),
                                     "rises": int(rises)}
            if int(rises) == 0:
                fail(f"{label}: {gate} never opened, so its gated clock is not the one watched")
            if int(closing) > REPORTS_PER_GATE or int(reset) > REPORTS_PER_GATE:
                say(f"{label}: {gate} broke the rule in {closing} cycles (closing) and {reset} (reset), "
                    f"the first {REPORTS_PER_GATE} of each shown")
    if sorted(result["gates"]) != sorted(gates):
        fail(f"{label}: the monitor's gate list differs from the form's")

    # Stretches in which the rule held, and the workload's idle window
    windows = [tuple(float(value) for value in line.split()[2:4]) for line in lines
               if line.startswith("GATE_CLOSING window")]
    figures = dict(re.findall(r"^FIGURE (\w+) ([-0-9.]+)", text, re.M))
    if "idle_start_ns" in figures and "idle_end_ns" in figures:
        start, end = float(figures["idle_start_ns"]), float(figures["idle_end_ns"])
        covered = sum(max(0.0, min(end, high + period_ns) - max(start, low)) for low, high in windows)
        result["idle_window"] = [start, end, round(100 * covered / (end - start), 1)]
        say(f"{label}: idle window {start:.0f} to {end:.0f} ns, {100 * covered / (end - start):.1f} % under the rule")
        if covered < IDLE_COVERAGE * (end - start):
            fail(f"{label}: the rule held in only {100 * covered / (end - start):.1f} % of the idle window")
    elif run == "workload":
        fail(f"{label}: the workload printed no idle window")

    # Resets and whether the rule then applied
    result["resets"] = []
    for line in lines:
        if line.startswith("GATE_CLOSING reset "):
            _, _, index, kind, rise, applied_after, longest_quiet_after, cycles_after = line.split()
            result["resets"].append({"index": int(index), "kind": kind, "rise_ns": float(rise),
                                     "applied": int(applied_after), "longest_quiet": int(longest_quiet_after),
                                     "cycles": int(cycles_after)})
    for kind in RESET_KINDS:
        after = [entry for entry in result["resets"] if entry["kind"] == kind]
        if after:
            say(f"{label}: after {kind}: {sum(entry['applied'] > 0 for entry in after)} of {len(after)} resets "
                f"exercised, {sum(entry['applied'] for entry in after)} cycles under the rule")

    # A run without a long enough quiet stretch checks nothing, which is reported but is no failure
    margins = [entry["longest"] for entry in result["gates"].values()]
    if int(applied) == 0:
        say(f"{label}: not exercised, longest all-ports-quiet stretch {longest_quiet} cycles, "
            f"{QUIET_CYCLES} needed, {seconds:.0f} s")
    else:
        say(f"{label}: {applied} of {cycles} cycles under the rule, longest quiet run before an open gate "
            f"{max(margins) if margins else 'none'}, {seconds:.0f} s")
    if faults or status != 0 or not passed:
        result["verdict"] = "FAIL"
    else:
        result["verdict"] = "PASS" if int(applied) else "NOT_EXERCISED"
    return result


# Prepare each form
forms = []
models = sim.kit_models(os.environ.get("PDK_ROOT", "/opt/pdk"), arguments.macros)
bench_files = [os.path.join(root, path) for path in bench["files"]]
if arguments.rtl:
    forms.append(("rtl", rtl_files, {logical(path[:-1]): path for path in rtl_gates}, rtl_runs))
for name, partition, top in arguments.netlist_form:
    for path in (partition, top):
        if not os.path.isfile(path):
            cannot_run(f"{name}: netlist {path} is missing")
    # The bench imports the RTL's packages, which the netlists no longer hold
    packages = [path for path in rtl_files if path.endswith("_pkg.sv")]
    gates = netlist_gates(name, [partition, top])
    forms.append((name, packages + [os.path.abspath(partition), os.path.abspath(top)], gates, netlist_runs))
if not forms:
    cannot_run("no form given")

jobs = []
for name, sources, gates, form_runs in forms:
    work = os.path.join(arguments.work, name)
    os.makedirs(work, exist_ok=True)
    monitor = os.path.join(work, "gate_closing_monitor.sv")
    with open(monitor, "w") as handle:
        handle.write(monitor_text(gates))
    list_path = sim.write_files(work, "bench", None, sources, models)
    with open(list_path, "a") as handle:
        handle.write("\n".join(bench_files + [monitor]) + "\n")
    say(f"{name}: {len(gates)} gates watched, runs {' '.join(form_runs)}")
    for run in form_runs:
        jobs.append((name, run, list_path, gates))

# Run every job, two at a time
results = []
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    pending = {pool.submit(simulate, name, run, list_path, arguments.simulator): gates
               for name, run, list_path, gates in jobs}
    for done in concurrent.futures.as_completed(pending):
        form, run, status, text, seconds, log_path = done.result()
        say(f"{form} {run}: simulator exit {status} after {seconds:.0f} s")
        results.append(judge(form, run, status, text, seconds, log_path, pending[done]))

# Report per form
for name, _, gates, form_runs in forms:
    form_results = [entry for entry in results if entry["form"] == name]
    if not any("idle_window" in entry for entry in form_results):
        fail(f"{name}: no run gave the workload's idle window, so the idle power case is unchecked")
    say(f"{name}: margin per gate, the longest quiet run after which the gate was still seen open, "
        f"against {QUIET_CYCLES}")
    for gate in sorted(gates):
        values = [entry["gates"][gate]["longest"] for entry in form_results if gate in entry.get("gates", {})]
        worst = max(values) if values else None
        if worst is None:
            text = "no report"
        elif worst < 0:
            text = "never seen open under the rule's reset bound in a quiet cycle"
        else:
            text = f"{worst} quiet cycles, margin {QUIET_CYCLES - worst}"
        say(f"{name}: {gate:28s} {text}")

    # Each kind of reset must be followed by cycles under the rule somewhere in the form
    resets = [(entry["run"], reset) for entry in form_results for reset in entry.get("resets", [])]
    for kind in RESET_KINDS:
        after = [(run, reset) for run, reset in resets if reset["kind"] == kind]
        tested = [(run, reset) for run, reset in after if reset["applied"] > 0]
        where = " ".join(f"{run}:{reset['index']}:{reset['applied']}" for run, reset in tested)
        say(f"{name}: after {kind}: {len(tested)} of {len(after)} resets exercised"
            f"{' (run:reset:cycles ' + where + ')' if where else ''}")
        if kind in arguments.reset_kinds and not tested:
            fail(f"{name}: the rule was not exercised after any reset of {kind}")

# Tabulate the runs of each form
say("form    run             verdict        cycles  under rule  longest quiet  idle window  seconds")
for entry in sorted(results, key=lambda item: ([name for name, *_ in forms].index(item["form"]), item["run"])):
    window = f"{entry['idle_window'][2]:.1f} %" if "idle_window" in entry else "-"
    say(f"{entry['form']:7s} {entry['run']:15s} {entry['verdict']:13s} {entry.get('cycles', 0):7d}  "
        f"{entry.get('applied', 0):10d}  {entry.get('longest_quiet', 0):13d}  {window:>11s}  {entry['seconds']:7d}")
broken = sorted({f"{entry['form']} {entry['run']}" for entry in results
                 if any(gate["closing"] or gate["reset"] for gate in entry.get("gates", {}).values())})
unexercised = [sum(entry["form"] == name and entry["verdict"] == "NOT_EXERCISED" for entry in results)
               for name, *_ in forms]
say(f"runs that broke the rule: {len(broken)}{': ' + ', '.join(broken) if broken else ''}")
say(f"runs not exercised: {sum(unexercised)} ("
    f"{', '.join(f'{name} {count}' for (name, *_), count in zip(forms, unexercised))})")

report = os.path.join(arguments.work, "gate_closing.json")
with open(report, "w") as handle:
    json.dump({"label": arguments.label, "results": sorted(results, key=lambda entry: (entry["form"], entry["run"])),
               "failures": failures}, handle, indent=1)
say(f"report in {report}, {time.time() - started:.0f} s in all")
if failures:
    say(f"FAIL {len(failures)} failures{' in ' + arguments.label if arguments.label else ''}")
    sys.exit(1)
say("PASS")
