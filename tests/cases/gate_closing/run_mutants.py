#!/usr/bin/env python3
"""Closing check on mutated RTL"""
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

parser = argparse.ArgumentParser()
parser.add_argument("--cases", required=True, help="TOML file of mutants, each with its variants and edits")
parser.add_argument("--check", required=True, help="closing check command, given --rtl-list, --label and --work")
parser.add_argument("--work", required=True)
parser.add_argument("--only", nargs="*", type=int, default=[], help="mutant numbers to run, default all")
arguments = parser.parse_args()
arguments.work = os.path.abspath(arguments.work)


class CannotRun(Exception):
    pass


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


# Copy the RTL and apply the mutant's variants and edits
def mutate(mutant, folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    for variant in mutant.get("variant", []):
        with open(os.path.join(folder, variant["file"])) as handle:
            text = handle.read()
        declaration = re.compile(rf"\bmodule\s+{variant['module']}\b")
        if len(declaration.findall(text)) != 1:
            raise CannotRun(f"module {variant['module']} is not declared exactly once in {variant['file']}")
        target = os.path.join(os.path.dirname(variant["file"]), variant["name"] + ".sv")
        with open(os.path.join(folder, target), "w") as handle:
            handle.write(declaration.sub(f"module {variant['name']}", text))
        files.append(target)
        substitute(folder, variant["instance_file"], variant["instance_line"], variant["instance"],
                   variant["instance"].replace(variant["module"], variant["name"], 1))
    for edit in mutant["edit"]:
        substitute(folder, edit["file"], edit["line"], edit["original"], edit["mutated"])
    list_path = os.path.join(folder, "files.txt")
    with open(list_path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return list_path


with open(arguments.cases, "rb") as handle:
    mutants = tomllib.load(handle)["mutant"]
if arguments.only:
    mutants = [mutant for mutant in mutants if mutant["number"] in arguments.only]
if not mutants:
    print("gate_closing-bad: FAIL cannot run, no mutant selected")
    sys.exit(2)

# Run the check on each mutant
rows = []
status = 0
for mutant in mutants:
    number = mutant["number"]
    label = f"mutant {number} ({mutant['draw']})"
    folder = os.path.join(arguments.work, f"mutant_{number}")
    print(f"gate_closing-bad: {label}: {mutant['csv']}", flush=True)
    try:
        list_path = mutate(mutant, folder)
    except CannotRun as error:
        print(f"gate_closing-bad: FAIL cannot run {label}, {error}")
        rows.append((number, mutant["draw"], mutant.get("gate", ""), "cannot run", 0))
        status = 1
        continue
    log_path = os.path.join(folder, "check.log")
    began = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run([*shlex.split(arguments.check), "--rtl-list", list_path, "--label", label,
                                 "--work", os.path.join(folder, "check")], stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - began
    with open(log_path, errors="replace") as log:
        text = log.read()
    named = sorted(set(re.findall(r"^gate_closing: FAIL \S+ \S+: (\S+) (?:open|closed) at", text, re.M)))
    for line in text.splitlines():
        if line.startswith("gate_closing: FAIL"):
            print(f"  {line}")
    caught = result.returncode == 1 and bool(named)
    verdict = "caught" if caught else ("not caught" if result.returncode == 0 else f"exit {result.returncode}")
    print(f"gate_closing-bad: {label}: {verdict}, gates named: {', '.join(named) or 'none'}, {seconds:.0f} s, "
          f"see {log_path}", flush=True)
    if "gate" in mutant:
        if caught and mutant["gate"] in named:
            print(f"gate_closing-bad: {label}: the check failed at {mutant['gate']}, as it must")
        else:
            print(f"gate_closing-bad: FAIL {label}: the check did not fail at {mutant['gate']}")
            status = 1
    elif result.returncode not in (0, 1) or (result.returncode == 1 and not named):
        print(f"gate_closing-bad: FAIL {label}: the check could not judge it (exit {result.returncode})")
        status = 1
    rows.append((number, mutant["draw"], mutant.get("gate", "any"), verdict, round(seconds)))

# Summarize
print("gate_closing-bad: mutant  draw     expected gate           verdict")
for number, draw, gate, verdict, seconds in rows:
    print(f"gate_closing-bad: {number:6d}  {draw:7s}  {gate:22s}  {verdict} ({seconds} s)")
if status:
    print("gate_closing-bad: FAIL")
else:
    print("gate_closing-bad: every mutant that must fail the check did so")
sys.exit(status)
