"""Gate-level benches"""
import os
import re
import subprocess
import time

CONTROL = re.compile(r"(valid|ready|credit|ack)$")


def port_declarations(design):
    """Bench signals for every port of a netlist's top, inputs as variables"""
    lines = []
    for name, (direction, bits) in sorted(design.ports.items()):
        width = f"[{len(bits) - 1}:0] " if len(bits) > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{name};")
    return "\n".join(lines)


def instance(design, name="dut"):
    connections = ",\n".join(f"    .{port}({port})" for port in sorted(design.ports))
    return f"  {design.name} {name} (\n{connections}\n  );"


def inputs_of(design):
    return sorted(name for name, (direction, _) in design.ports.items() if direction == "input")


def outputs_of(design):
    return sorted(name for name, (direction, _) in design.ports.items() if direction == "output")


def write_files(work, bench_name, bench_text, netlists, models):
    """Write the bench and its file list; the kit's cells are read as a library"""
    os.makedirs(work, exist_ok=True)
    bench_path = os.path.join(work, f"{bench_name}.sv")
    if bench_text:
        with open(bench_path, "w") as handle:
            handle.write(bench_text)
    list_path = os.path.join(work, f"{bench_name}.f")
    with open(list_path, "w") as handle:
        for path in models["macros"]:
            handle.write(f"{path}\n")
        for path in models["cells"]:
            handle.write(f"-v {path}\n")
        for path in netlists:
            handle.write(f"{os.path.abspath(path)}\n")
        if bench_text:
            handle.write(f"{bench_path}\n")
    return list_path


def run(command, list_path, top, log_path, prefix, extra=()):
    """Run the simulator, echo the bench's own lines and return the exit status and the log"""
    started = time.time()
    print(f"{prefix}: simulating {top}, log in {log_path}", flush=True)
    with open(log_path, "w") as log:
        result = subprocess.run([*command.split(), list_path, top, *extra], stdout=log, stderr=subprocess.STDOUT)
    with open(log_path, errors="replace") as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith(prefix):
            print(line)
    print(f"{prefix}: simulator exit {result.returncode} after {time.time() - started:.0f} s")
    return result.returncode, text


def kit_models(pdk_root, macros):
    cells = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    srams = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    paths = {
        "cells": [os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v")],
        "macros": [os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
                  + [os.path.join(srams, f"{macro}.v") for macro in macros],
    }
    for path in paths["cells"] + paths["macros"]:
        if not os.path.isfile(path):
            print(f"simulation: FAIL cannot run, {path} is missing")
            raise SystemExit(2)
    return paths
