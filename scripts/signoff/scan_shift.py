#!/usr/bin/env python3
"""Scan shift simulation"""
import argparse
import json
import os
import sys

import netlist as nl
import simulation as sim

parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("MODULE", "NETLIST"),
                    help="each level, partitions first; the last is simulated with the others inside")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--chains", required=True, help="chain lengths from scan_chains.py")
parser.add_argument("--macros", nargs="*", default=[])
parser.add_argument("--simulator", required=True)
parser.add_argument("--period", type=float, default=40.0)
parser.add_argument("--extra", type=int, default=256, help="cycles shifted beyond the longest chain")
parser.add_argument("--work", required=True)
arguments = parser.parse_args()

# Read the design and the traced chains
boxes = [path for _, path in arguments.level[:-1]]
module, path = arguments.level[-1]
design = nl.load(path, module, arguments.liberty, boxes, os.path.join(arguments.work, "netlists"))
with open(arguments.chains) as handle:
    traced = json.load(handle)
if module not in traced or None in traced[module] or not traced[module]:
    print(f"scan_shift: FAIL cannot run, {arguments.chains} has no whole trace of {module}")
    sys.exit(2)
chains = traced[module]
if len(chains) != design.port_width("scan_in"):
    print(f"scan_shift: FAIL {module} has {design.port_width('scan_in')} scan inputs and {len(chains)} traced chains")
    sys.exit(1)
lengths = ", ".join(str(chain["length"]) for chain in chains)
inverted = ", ".join(str(int(chain["inverted"])) for chain in chains)
cycles = max(chain["length"] for chain in chains) + arguments.extra
print(f"scan_shift: {module}: {len(chains)} chains of {lengths} flops, {cycles} shift cycles")

# Hold the shift mode: scan and test enables high, resets released, other inputs low
settings = []
clocks = []
for name in sim.inputs_of(design):
    if name in ("clk", "reg_clk"):
        clocks.append(name)
        settings.append(f"    {name} = 1'b0;")
    elif name in ("scan_en", "test_mode") or name.endswith("rst_n"):
        settings.append(f"    {name} = '1;")
    elif name != "scan_in":
        settings.append(f"    {name} = '0;")
if "clk" not in clocks:
    print(f"scan_shift: FAIL cannot run, {module} has no clk port")
    sys.exit(2)
half = arguments.period / 2
clock_lines = "\n".join(f"  always #{half} {name} = ~{name};" for name in clocks)

# Shift random bits in at the falling edge, and check each chain's output after its length
bench = f"""// Scan shift bench, written by scan_shift.py
`timescale 1ns/1ps
module scan_shift_bench;
  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
{sim.port_declarations(design)}
  logic [CHAINS-1:0] history [CYCLES];
  int errors = 0;
  int checked = 0;

{sim.instance(design)}

{clock_lines}

  initial begin
{chr(10).join(settings)}
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      history[cycle] = CHAINS'($urandom());
      scan_in = history[cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          checked++;
          if (scan_out[chain] !== (history[cycle - LENGTH[chain] + 1][chain] ^ INVERTED[chain])) begin
            errors++;
            if (errors <= 10)
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], history[cycle - LENGTH[chain] + 1][chain] ^ INVERTED[chain]);
          end
        end
      end
    end
    $display("scan_shift: %0d bits compared at scan_out, %0d wrong", checked, errors);
    if (errors == 0)
      $display("scan_shift: SHIFT PASS");
    $finish;
  end
endmodule
"""
models = sim.kit_models(os.environ.get("PDK_ROOT", "/opt/pdk"), arguments.macros)
netlists = [path for _, path in arguments.level]
list_path = sim.write_files(arguments.work, f"scan_shift_{module}", bench, netlists, models)
status, log = sim.run(arguments.simulator, list_path, "scan_shift_bench",
                      os.path.join(arguments.work, f"scan_shift_{module}.log"), "scan_shift")
if status != 0 or "scan_shift: SHIFT PASS" not in log:
    print(f"scan_shift: FAIL {module}")
    sys.exit(1)
print(f"scan_shift: PASS {module}")
