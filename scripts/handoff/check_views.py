#!/usr/bin/env python3
"""Checks of a level's hand-off views against its pin table"""

import argparse
import csv
import pathlib
import re
import sys

CORNERS = (("slow", "SS"), ("typ", "TT"), ("fast", "FF"))

parser = argparse.ArgumentParser()
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("level")
args = parser.parse_args()
folder, level = args.folder, args.level
problems = []


def check(condition, message):
    if not condition:
        problems.append(message)
    return condition


def read(name):
    path = folder / name
    if not check(path.is_file() and path.stat().st_size > 0, f"no file {path}"):
        return ""
    return path.read_text(errors="replace")


# Read the pin table
pins = list(csv.DictReader(read(f"{level}.pins.csv").splitlines()))
check(pins, f"no pins in {level}.pins.csv")
signals = [pin["pin"] for pin in pins if pin["use"] not in ("power", "ground")]
supplies = {pin["pin"]: pin["use"] for pin in pins if pin["use"] in ("power", "ground")}
check("power" in supplies.values() and "ground" in supplies.values(), "the pin table has no power and ground pin")

# Check the abstract: every pin with a shape, the supplies with their use, obstructions
lef = read(f"{level}.lef")
check(re.search(rf"^MACRO {re.escape(level)}$", lef, re.M), f"{level}.lef: no MACRO {level}")
for pin in pins:
    name = pin["pin"]
    block = re.search(rf"^  PIN {re.escape(name)}\n(.*?)^  END {re.escape(name)}$", lef, re.M | re.S)
    if not check(block, f"{level}.lef: no PIN {name}"):
        continue
    check(re.search(r"PORT\s.*?RECT", block.group(1), re.S), f"{level}.lef: PIN {name} has no shape")
    if name in supplies:
        check(f"USE {supplies[name].upper()} ;" in block.group(1), f"{level}.lef: PIN {name} is not USE {supplies[name].upper()}")
obstructions = re.search(r"^  OBS\n(.*?)^  END$", lef, re.M | re.S)
if check(obstructions, f"{level}.lef: no obstructions"):
    check(re.search(r"LAYER M\d ;", obstructions.group(1)), f"{level}.lef: no metal obstruction")

# Check the timing models
# The fast view must have the fast clock-to-output: a view written with
# several corners loaded has the slow one.
clock_to_output = {}
for corner, _ in CORNERS:
    name = f"{level}_{corner}.lib"
    lib = read(name)
    if not lib:
        continue
    check(re.search(rf"^library \({re.escape(level)}_{corner}\)", lib, re.M), f"{name}: library is not {level}_{corner}")
    check(f'cell ("{level}")' in lib, f"{name}: no cell {level}")
    found = set(re.findall(r'pin\("([^"]+)"\)', lib))
    missing = [pin for pin in signals if pin not in found]
    check(not missing, f"{name}: {len(missing)} pins missing, such as {missing[:3]}")
    for kind in ("setup_rising", "hold_rising", "rising_edge"):
        check(f"timing_type : {kind};" in lib, f"{name}: no {kind} arc")
    arc = re.search(r'related_pin : "clk";\s*timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("([0-9.]+)', lib)
    if check(arc, f"{name}: no clock-to-output table on clk"):
        clock_to_output[corner] = float(arc.group(1))
if len(clock_to_output) == 3:
    check(clock_to_output["fast"] < clock_to_output["typ"] < clock_to_output["slow"],
          f"clock-to-output not ordered fast < typ < slow: {clock_to_output}")

# Check the parasitics: the design, and the corner in the name and the header
for _, corner in CORNERS:
    name = f"{level}.{corner}.spef"
    path = folder / name
    if not check(path.is_file() and path.stat().st_size > 0, f"no file {path}"):
        continue
    with open(path, errors="replace") as stream:
        head = [stream.readline() for _ in range(20)]
    check(any(line.startswith(f'*DESIGN "{level}"') for line in head), f"{name}: not a SPEF of {level}")
    check(any(line.startswith(f"// Extraction corner {corner} ") for line in head), f"{name}: the header does not name corner {corner}")

# Check the netlists
netlist = read(f"{level}.v")
check(re.search(rf"^module {re.escape(level)} ", netlist, re.M), f"{level}.v: no module {level}")
check(not re.search(r"^\s*inout VDD;", netlist, re.M), f"{level}.v: has supply ports")
powered = read(f"{level}.pg.v")
for supply in supplies:
    check(re.search(rf"^\s*inout {supply};", powered, re.M), f"{level}.pg.v: no supply port {supply}")

if problems:
    for problem in problems:
        print(f"handoff: check_views: {level}: FAIL {problem}")
    sys.exit(1)
print(f"handoff: check_views: {level}: abstract, {len(clock_to_output)} models, parasitics and netlists agree with "
      f"{len(pins)} pins; clock-to-output " + ", ".join(f"{corner} {value:.1f} ps" for corner, value in clock_to_output.items()))
