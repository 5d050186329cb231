#!/usr/bin/env python3
"""Checks of the hand-off views"""

import argparse
import re
import sys

# Largest difference in worst slack between the hand-off and the project's constraints (ns)
# The hand-off constraints refer each port budget to one register chosen at both corners, where the
# project's choose one at each corner. The two registers' clock arrivals differed by a fraction of a ps
# up to release 2.2 and by 1.4 ps in scan shift in release 3.0, whose tree has more leaf buffers.
SDC_TOLERANCE = 0.002

# Largest difference of a port's setup, hold or clock-to-output time between model and netlist (ns)
# A fifth of the 50 ps hold uncertainty of the constraints, so that a model error within it cannot hide
# a hold miss at chip level that the uncertainty would not cover.
MODEL_TOLERANCE = 0.010

# Edges of the ports, as the specification and the floorplan place them
EDGES = [
    (r"in_", "west"),
    (r"out_", "east"),
    (r"s_axi_|irq$|clk$|aclk$|rst_n$|aresetn$", "north"),
    (r"scan_in\[|scan_out\[|scan_en$|test_mode$", "south"),
]
CLOCKS = ("clk", "aclk")
CLOCK_WINDOW = 20.0

SIGNAL_OBSTRUCTIONS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
FREE_LAYERS = ("TopVia2", "TopMetal2")


def read_pairs(path):
    values = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 2:
                raise SystemExit(f"FAIL: unparsed line in {path}: {line.rstrip()}")
            values[words[0]] = float(words[1])
    for key in ("setup", "hold"):
        if key not in values:
            raise SystemExit(f"FAIL: no {key} slack in {path}")
    return values


def check_sdc(arguments):
    failures = 0

    # Look for sourced files and absolute paths
    with open(arguments.sdc) as file:
        lines = file.read().splitlines()
    if not lines:
        print(f"FAIL: {arguments.sdc} is empty")
        failures += 1
    for number, line in enumerate(lines, 1):
        if re.match(r"\s*source\b", line):
            print(f"FAIL: {arguments.sdc} line {number} sources a file")
            failures += 1
        if re.search(r"(^|[\s{\"\[])(/|~)[\w.]", line):
            print(f"FAIL: {arguments.sdc} line {number} holds an absolute path")
            failures += 1

    # Compare the worst slacks
    project = read_pairs(arguments.project)
    handoff = read_pairs(arguments.handoff)
    for key in ("setup", "hold"):
        difference = handoff[key] - project[key]
        verdict = "within" if abs(difference) <= SDC_TOLERANCE else "FAIL: outside"
        print(f"{arguments.label} {key}: project {project[key]:.4f} ns, hand-off {handoff[key]:.4f} ns, "
              f"difference {difference * 1000:+.1f} ps, {verdict} {SDC_TOLERANCE * 1000:.1f} ps")
        if abs(difference) > SDC_TOLERANCE:
            failures += 1
    return failures


def read_table(path):
    figures = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 4:
                raise SystemExit(f"FAIL: unparsed line in {path}: {line.rstrip()}")
            group, port, check, figure = words
            figures[(group, port, check)] = None if figure == "none" else float(figure)
    if not figures:
        raise SystemExit(f"FAIL: {path} holds no ports")
    return figures


def check_models(arguments):
    netlist = read_table(arguments.netlist)
    model = read_table(arguments.model)
    failures = 0
    if set(netlist) != set(model):
        print(f"FAIL: the model and the netlist time different ports: {sorted(set(netlist) ^ set(model))[:5]}")
        failures += 1

    # Compare each port and keep the worst of each group
    names = {"max": ("setup", "clock-to-output max"), "min": ("hold", "clock-to-output min")}
    groups = {}
    for key in sorted(set(netlist) & set(model)):
        group, port, check = key
        entry = groups.setdefault((group, check), {"ports": 0, "untimed": 0, "worst": 0.0, "port": "",
                                                   "netlist": None, "model": None})
        if (netlist[key] is None) != (model[key] is None):
            print(f"FAIL: {port} {check} is timed in only one of the model and the netlist")
            failures += 1
            continue
        if netlist[key] is None:
            entry["untimed"] += 1
            continue
        entry["ports"] += 1
        difference = model[key] - netlist[key]
        if abs(difference) >= abs(entry["worst"]):
            entry.update(worst=difference, port=port)
        largest = max if check == "max" else min
        if group.endswith("inputs") and check == "min":
            largest = max
        entry["netlist"] = netlist[key] if entry["netlist"] is None else largest(entry["netlist"], netlist[key])
        entry["model"] = model[key] if entry["model"] is None else largest(entry["model"], model[key])

    print(f"{'group':<14} {'figure':<20} {'ports':>5} {'netlist_ns':>10} {'model_ns':>9} {'worst_ps':>9}  port")
    for (group, check), entry in sorted(groups.items()):
        figure = names[check][0] if group.endswith("inputs") else names[check][1]
        if entry["ports"] == 0:
            print(f"FAIL: no timed port in {group} {figure}")
            failures += 1
            continue
        line = (f"{group:<14} {figure:<20} {entry['ports']:>5} {entry['netlist']:>10.4f} {entry['model']:>9.4f} "
                f"{entry['worst'] * 1000:>+9.1f}  {entry['port']}")
        if abs(entry["worst"]) > MODEL_TOLERANCE:
            line += f"  FAIL: outside {MODEL_TOLERANCE * 1000:.0f} ps"
            failures += 1
        print(line)
        if entry["untimed"]:
            print(f"{'':<14} {'':<20} {entry['untimed']:>5} ports reach no register in either")
    return failures


def read_abstract(path):
    with open(path) as file:
        text = file.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"FAIL: no SIZE in {path}")
    pins = {}
    obstructions = {}
    layer = None
    target = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            target = pins.setdefault(words[1], {})
            layer = None
        elif words[0] == "OBS":
            target = obstructions
            layer = None
        elif words[0] == "END" and len(words) == 1 and target is obstructions:
            target = None
        elif words[0] == "END" and len(words) == 2 and words[1] in pins:
            target = None
        elif words[0] == "LAYER" and target is not None:
            layer = words[1]
            target.setdefault(layer, [])
        elif words[0] == "RECT" and target is not None:
            if layer is None or len(words) != 6 or words[5] != ";":
                raise SystemExit(f"FAIL: unparsed line in {path}: {line.strip()}")
            target[layer].append(tuple(float(value) for value in words[1:5]))
        elif words[0] in ("POLYGON", "VIA") and target is not None:
            raise SystemExit(f"FAIL: {words[0]} shapes are not read by this check: {line.strip()}")
    return float(size.group(1)), float(size.group(2)), pins, obstructions


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width > 1e-6 and height > 1e-6


def check_abstract(arguments):
    width, height, pins, obstructions = read_abstract(arguments.lef)
    failures = 0
    print(f"Abstract {arguments.lef}: {width} x {height} um, {len(pins)} pins")

    # Check the edge of every signal pin
    on_edge = {"west": lambda box: box[0] == 0.0, "east": lambda box: box[2] == width,
               "north": lambda box: box[3] == height, "south": lambda box: box[1] == 0.0}
    counts = {}
    for name, layers in sorted(pins.items()):
        boxes = [box for shapes in layers.values() for box in shapes]
        if name in ("VDD", "VSS"):
            if set(layers) != {SUPPLY_LAYER} or not boxes:
                print(f"FAIL: supply pin {name} has shapes on {sorted(layers)}, not only on {SUPPLY_LAYER}")
                failures += 1
            continue
        edge = next((edge for pattern, edge in EDGES if re.match(pattern, name)), None)
        if edge is None:
            print(f"FAIL: pin {name} has no stated edge")
            failures += 1
            continue
        if not boxes or not all(on_edge[edge](box) for box in boxes):
            print(f"FAIL: pin {name} is not on the {edge} edge: {boxes}")
            failures += 1
            continue
        if name in CLOCKS and any(abs((box[0] + box[2]) / 2 - width / 2) > CLOCK_WINDOW for box in boxes):
            print(f"FAIL: clock pin {name} lies more than {CLOCK_WINDOW} um from the centre of the north edge")
            failures += 1
        counts[edge] = counts.get(edge, 0) + 1
    print("Pins by edge: " + ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in on_edge))

    # Check the obstruction layers
    outline = (0.0, 0.0, width, height)
    expected = SIGNAL_OBSTRUCTIONS + [SUPPLY_LAYER]
    if sorted(obstructions) != sorted(expected):
        print(f"FAIL: obstructions on {sorted(obstructions)}, expected {expected}")
        failures += 1
    for layer in SIGNAL_OBSTRUCTIONS:
        if obstructions.get(layer) != [outline]:
            print(f"FAIL: {layer} is not blocked over the whole block")
            failures += 1
    for name, layers in pins.items():
        for layer in FREE_LAYERS:
            if layer in layers:
                print(f"FAIL: pin {name} has a shape on {layer}, which is left to the chip")
                failures += 1

    # Check that TopMetal1 is blocked everywhere but on the supply pins
    supply = pins.get("VDD", {}).get(SUPPLY_LAYER, []) + pins.get("VSS", {}).get(SUPPLY_LAYER, [])
    blocked = obstructions.get(SUPPLY_LAYER, [])
    clashes = sum(1 for box in blocked for pin in supply if overlap(box, pin))
    if clashes:
        print(f"FAIL: {clashes} {SUPPLY_LAYER} blockages overlap a supply pin")
        failures += 1
    overlaps = sum(1 for index, box in enumerate(blocked) for other in blocked[index + 1:] if overlap(box, other))
    if overlaps:
        print(f"FAIL: {overlaps} pairs of {SUPPLY_LAYER} blockages overlap")
        failures += 1
    covered = sum(area(box) for box in blocked + supply)
    if abs(covered - area(outline)) > 1.0:
        print(f"FAIL: {SUPPLY_LAYER} blockages and supply pins cover {covered:.1f} um2 of {area(outline):.1f} um2")
        failures += 1
    print(f"{SUPPLY_LAYER}: {len(supply)} supply pin shapes and {len(blocked)} blockages cover "
          f"{covered:.1f} of {area(outline):.1f} um2")
    print(f"Obstructions on {', '.join(sorted(obstructions))}")
    return failures


def alter_model(arguments):
    # Add a delay to every value of the first table of one pin, to see the comparison fail
    with open(arguments.model) as file:
        lines = file.read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{arguments.pin}") {{'), None)
    if start is None:
        raise SystemExit(f"no pin {arguments.pin} in {arguments.model}")
    index = next(index for index in range(start, len(lines)) if "values(" in lines[index])
    while True:
        lines[index] = re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group()) + arguments.delay:.5f}",
                              lines[index])
        if lines[index].rstrip().endswith(";"):
            break
        index += 1
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"Added {arguments.delay} ns to the first table of {arguments.pin} in {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("label")
    sdc.add_argument("sdc")
    sdc.add_argument("project")
    sdc.add_argument("handoff")
    models = commands.add_parser("models")
    models.add_argument("label")
    models.add_argument("netlist")
    models.add_argument("model")
    abstract = commands.add_parser("abstract")
    abstract.add_argument("lef")
    alter = commands.add_parser("alter-model")
    alter.add_argument("model")
    alter.add_argument("pin")
    alter.add_argument("delay", type=float)
    alter.add_argument("output")
    arguments = parser.parse_args()

    if arguments.command == "alter-model":
        return alter_model(arguments)
    if arguments.command == "models":
        print(f"Timing model against the routed netlist, {arguments.label}")
    check = {"sdc": check_sdc, "models": check_models, "abstract": check_abstract}[arguments.command]
    failures = check(arguments)
    if failures:
        print(f"View check FAILED ({failures} failures)")
        return 1
    print("View check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
