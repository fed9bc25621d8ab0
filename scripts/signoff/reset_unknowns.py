#!/usr/bin/env python3
"""Unknown control outputs after reset"""
import argparse
import os
import sys

import netlist as nl
import simulation as sim

parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("MODULE", "NETLIST"),
                    help="each level, partitions first; the last is simulated with the others inside")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--macros", nargs="*", default=[])
parser.add_argument("--simulator", required=True)
parser.add_argument("--periods", default="clk=10,reg_clk=40")
parser.add_argument("--resets", default="rst_n=20,reg_rst_n=80",
                    help="each reset's minimum length in ns, from the interface specification")
parser.add_argument("--cycles", type=int, default=2000, help="clk cycles watched after reset")
parser.add_argument("--label", default="", help="speed grade named in the verdict")
parser.add_argument("--work", required=True)
arguments = parser.parse_args()
grade = f" at {arguments.label}" if arguments.label else ""

boxes = [path for _, path in arguments.level[:-1]]
module, path = arguments.level[-1]
design = nl.load(path, module, arguments.liberty, boxes, os.path.join(arguments.work, "netlists"))
controls = [name for name in sim.outputs_of(design) if sim.CONTROL.search(name)]
if not controls:
    print(f"reset_unknowns: FAIL cannot run, {module} has no valid, ready, credit or ack output")
    sys.exit(2)
print(f"reset_unknowns: {module}: watching {len(controls)} control outputs: {' '.join(controls)}")

# Functional mode: scan off, resets asserted, every other input low
periods = dict(entry.split("=") for entry in arguments.periods.split(","))
clocks = [name for name in sim.inputs_of(design) if name in periods]
lengths = {name: float(length) for name, length in (entry.split("=") for entry in arguments.resets.split(","))}
resets = [name for name in sim.inputs_of(design) if name in lengths]
if "clk" not in clocks or not resets:
    print(f"reset_unknowns: FAIL cannot run, {module} lacks clk or a reset")
    sys.exit(2)
unknown = [name for name in sim.inputs_of(design) if name.endswith("rst_n") and name not in lengths]
if unknown:
    print(f"reset_unknowns: FAIL cannot run, no minimum length for {' '.join(unknown)}")
    sys.exit(2)
settings = [f"    {name} = 1'b0;" for name in clocks]
settings += [f"    {name} = '0;" for name in sim.inputs_of(design) if name not in clocks]
clock_lines = "\n".join(f"  always #{float(periods[name]) / 2} {name} = ~{name};" for name in clocks)
reset_ns = max(lengths[name] for name in resets)
print(f"reset_unknowns: {module}{grade}: periods {', '.join(f'{name} {float(periods[name]):g} ns' for name in clocks)}, "
      f"resets held {', '.join(f'{name} {lengths[name]:g} ns' for name in resets)}")
releases = "\n".join(f"  initial #({lengths[name]}) {name} = 1'b1;" for name in resets)
watch = " || ".join(f"$isunknown({name})" for name in controls)
report = " ".join(f"{name}=%b" for name in controls)
values = ", ".join(controls)

bench = f"""// Reset bench, written by reset_unknowns.py
`timescale 1ns/1ps
module reset_unknowns_bench;
{sim.port_declarations(design)}
  int unknown_cycles = 0;
  int unknown_in_reset = 0;
  int watched = 0;
  bit in_reset = 1;
  bit watching = 0;

{sim.instance(design)}

{clock_lines}

  // Check every clk cycle after the release, and count unknowns in reset apart
  // The step of clk from unknown to 0 at time 0 is no cycle, so it is skipped.
  always @(negedge clk) begin
    if (in_reset && $time > 0 && ({watch}))
      unknown_in_reset++;
    if (watching) begin
      watched++;
      if ({watch}) begin
        unknown_cycles++;
        if (unknown_cycles <= 10)
          $display("reset_unknowns: cycle %0d after the release: {report}", watched, {values});
      end
    end
  end

  // Assert every reset from the start, and release each after its minimum length
  initial begin
{chr(10).join(settings)}
  end
{releases}

  initial begin
    #({reset_ns});
    in_reset = 0;
    watching = 1;
    $display("reset_unknowns: last reset released after {reset_ns:.0f} ns, %0d cycles in reset with an unknown control output", unknown_in_reset);
    repeat ({arguments.cycles}) @(posedge clk);
    $display("reset_unknowns: %0d cycles watched, %0d with an unknown control output", watched, unknown_cycles);
    if (unknown_cycles == 0)
      $display("reset_unknowns: RESET PASS");
    $finish;
  end
endmodule
"""
models = sim.kit_models(os.environ.get("PDK_ROOT", "/opt/pdk"), arguments.macros)
netlists = [path for _, path in arguments.level]
list_path = sim.write_files(arguments.work, f"reset_unknowns_{module}", bench, netlists, models)
status, log = sim.run(arguments.simulator, list_path, "reset_unknowns_bench",
                      os.path.join(arguments.work, f"reset_unknowns_{module}.log"), "reset_unknowns")
if status != 0 or "reset_unknowns: RESET PASS" not in log:
    print(f"reset_unknowns: FAIL {module}{grade}")
    sys.exit(1)
print(f"reset_unknowns: PASS {module}{grade}")
