"""Gate-level netlist graph"""
import hashlib
import json
import os
import re
import subprocess
import sys

FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
# Cells that pass a clock or scan bit on unchanged, with their input and output pins
REPEATERS = {
    re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$"): ("A", "X", False),
    re.compile(r"^sg13g2_inv_\d+$"): ("A", "Y", True),
}


def fail(message, status=2):
    print(message)
    sys.exit(status)


def repeater(cell_type):
    for pattern, pins in REPEATERS.items():
        if pattern.match(cell_type):
            return pins
    return None


class Netlist:
    """One module of a netlist, flattened to bits, with its cells' pin directions"""

    def __init__(self, data, top):
        if top not in data["modules"]:
            fail(f"netlist: module {top} not found")
        module = data["modules"][top]
        self.name = top
        self.ports = {name: (port["direction"], port["bits"]) for name, port in module["ports"].items()}
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        for name, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            self.cells[name] = cell
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    fail(f"netlist: {name} ({cell['type']}) pin {pin} has no direction; is its library read?")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    end = (name, pin, index)
                    if directions[pin] == "output":
                        self.drivers[bit] = end
                    else:
                        self.loads.setdefault(bit, []).append(end)
        for name, (direction, bits) in self.ports.items():
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if direction == "input":
                    self.drivers[bit] = ("", name, index)
                else:
                    self.loads.setdefault(bit, []).append(("", name, index))

    def type_of(self, name):
        return self.cells[name]["type"]

    def bit(self, name, pin, index=0):
        return self.cells[name]["connections"][pin][index]

    def port_bit(self, name, index=0):
        return self.ports[name][1][index]

    def port_width(self, name):
        return len(self.ports[name][1])

    def cells_of(self, pattern):
        return sorted(name for name, cell in self.cells.items() if pattern.match(cell["type"]))

    def tied_high(self, name, pin):
        bit = self.bit(name, pin)
        if isinstance(bit, str):
            return bit == "1"
        driver = self.drivers.get(bit)
        return bool(driver and driver[0] and self.type_of(driver[0]).startswith("sg13g2_tiehi"))

    def clock_root(self, name, pin="CLK"):
        """Follow a clock pin back through repeaters: (port or cell type, gate names on the way)"""
        bit = self.bit(name, pin)
        gates = []
        for _ in range(256):
            if isinstance(bit, str):
                return (f"constant {bit}", gates)
            driver = self.drivers.get(bit)
            if driver is None:
                return ("undriven", gates)
            cell, out_pin, _ = driver
            if cell == "":
                return (out_pin, gates)
            kind = self.type_of(cell)
            if CLOCK_GATE.match(kind):
                gates.append(cell)
                bit = self.bit(cell, "CLK")
                continue
            pins = repeater(kind)
            if pins is None:
                return (f"{kind} {cell}", gates)
            bit = self.bit(cell, pins[0])
        return ("loop", gates)

    def reach(self, bit):
        """Loads of a bit through repeaters: list of (cell, pin, index, inverted)"""
        found = []
        pending = [(bit, False)]
        seen = set()
        while pending:
            bit, inverted = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for cell, pin, index in self.loads.get(bit, []):
                pins = repeater(self.type_of(cell)) if cell else None
                if pins and pin == pins[0]:
                    pending.append((self.bit(cell, pins[1]), inverted != pins[2]))
                else:
                    found.append((cell, pin, index, inverted))
        return found


def load(netlist, top, libraries, boxes, cache_dir):
    """Read a netlist with yosys, library cells and boxes as black boxes, and cache it as JSON"""
    for path in [netlist, *libraries, *boxes]:
        if not os.path.isfile(path):
            fail(f"netlist: cannot run, {path} is missing")
    os.makedirs(cache_dir, exist_ok=True)
    # Key the cache on the netlist's path, since levels of different runs share file names
    key = hashlib.sha1(os.path.abspath(netlist).encode()).hexdigest()[:10]
    stem = os.path.join(cache_dir, f"{top}_{key}")
    json_path = stem + ".json"
    if not os.path.exists(json_path) or os.path.getmtime(json_path) < os.path.getmtime(netlist):
        commands = [f"read_liberty -lib {path}" for path in libraries]
        commands += [f"read_verilog -lib {path}" for path in boxes]
        commands += [f"read_verilog {netlist}", f"hierarchy -top {top}", f"write_json {json_path}.partial"]
        print(f"netlist: reading {netlist}")
        result = subprocess.run(["yosys", "-q", "-l", stem + ".log", "-p", "; ".join(commands)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"netlist: cannot run, yosys failed on {netlist}:\n{result.stderr[-2000:]}")
        os.replace(json_path + ".partial", json_path)
    with open(json_path) as handle:
        data = json.load(handle)
    return Netlist(data, top)
