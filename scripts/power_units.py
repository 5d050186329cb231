#!/usr/bin/env python3
"""Power by unit

Reads the power check's instance table, the workload's pin activity and the final netlist from one
sign-off report folder, and prints per unit its power, registers, clocking and loads, and per clock
gate its enable duty. Usage: power_units.py REPORT_DIR [--json FILE]
"""

import json
import re
import sys
from collections import defaultdict

CLOCK_HZ = {"clk": 144e6, "aclk": 72e6}
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def unit_of(name):
    # Take the instance path up to its first level
    if name.startswith("u_") and "." in name:
        return name.split(".")[0]
    return None


def read_netlist(path):
    # Collect each cell's type and pin connections
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
        kind, name, pins = match.group(1), match.group(2), match.group(3)
        name = name.lstrip("\\")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            connections[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[name] = (kind, connections)
    return cells


def read_activity(path):
    # Keep the toggle rate and the share of time high of each pin
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if not match:
            continue
        pin = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
        activity[pin] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_power(path):
    power = {}
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[5]))
    return power


def main():
    folder = sys.argv[1]
    cells = read_netlist(f"{folder}/layout/final.v")
    activity = read_activity(f"{folder}/activity/activity.tcl")
    power = read_power(f"{folder}/power/instances.tsv")
    print(f"read {len(cells)} cells, {len(activity)} pin activities, {len(power)} instance powers", file=sys.stderr)

    # Map every net to its driving cell and output pin
    driver = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Q", "Y", "X", "GCLK", "Q_N", "L_HI", "L_LO") or pin.startswith("A_DOUT"):
                driver[net] = (name, pin)

    # Trace a clock net back through the tree to a gate or a port
    def clock_source(net):
        gates = []
        while net in driver:
            name, pin = driver[net]
            kind, pins = cells[name]
            if kind == "sg13g2_slgcp_1":
                gates.append(name)
                net = pins["CLK"]
            elif "A" in pins and len(pins) == 2:
                net = pins["A"]
            else:
                return net, gates, "unresolved"
        return net, gates, "port"

    registers = defaultdict(list)
    gate_loads = defaultdict(int)
    for name, (kind, pins) in cells.items():
        if not kind.startswith("sg13g2_sdfr"):
            continue
        root, gates, how = clock_source(pins["CLK"])
        if how != "port" or root not in CLOCK_HZ:
            sys.exit(f"error: clock of {name} traces to {root} ({how})")
        hertz = CLOCK_HZ[root]
        clocked = activity.get(f"{name}.CLK")
        changed = activity.get(f"{name}.Q")
        if clocked is None or changed is None:
            sys.exit(f"error: no activity for {name}")
        unit = unit_of(name) or "top"
        registers[unit].append({
            "gated": bool(gates),
            "clock_share": clocked[0] / 2 / hertz,
            "load_share": changed[0] / hertz,
            "power": power[name][1],
        })
        if gates:
            gate_loads[gates[0]] += 1

    # Sum the power of each unit and part
    unit_power = defaultdict(float)
    unit_sram = defaultdict(float)
    parts = defaultdict(float)
    for name, (cell, watts) in power.items():
        unit = unit_of(name)
        if cell == SRAM:
            parts["SRAMs"] += watts
            unit_sram[unit] += watts
        elif name.startswith("clkbuf") or name.startswith("clkload") or cell == "sg13g2_slgcp_1":
            parts["clock tree and gates"] += watts
            unit = None
        elif cell.startswith("sg13g2_sdfr"):
            parts["flip-flops"] += watts
        else:
            parts["other cells"] += watts
        if unit:
            unit_power[unit] += watts
        elif not (name.startswith("clkbuf") or name.startswith("clkload") or cell == "sg13g2_slgcp_1"):
            unit_power["(cells without a unit name)"] += watts
    unit_power["(clock tree and gates)"] = parts["clock tree and gates"]

    total = sum(watts for _, watts in power.values())
    rows = []
    for unit in sorted(unit_power, key=lambda key: -unit_power[key]):
        flops = registers.get(unit, [])
        count = len(flops)
        row = {
            "unit": unit,
            "mw": unit_power[unit] * 1e3,
            "sram_mw": unit_sram[unit] * 1e3,
            "registers": count,
            "register_mw": sum(flop["power"] for flop in flops) * 1e3,
            "gated_pct": 100.0 * sum(flop["gated"] for flop in flops) / count if count else None,
            "clocked_pct": 100.0 * sum(flop["clock_share"] for flop in flops) / count if count else None,
            "load_pct": 100.0 * sum(flop["load_share"] for flop in flops) / count if count else None,
        }
        rows.append(row)

    gates = []
    for name, (kind, pins) in sorted(cells.items()):
        if kind != "sg13g2_slgcp_1":
            continue
        duty = activity.get(f"{name}.GATE", (None, None))[1]
        gates.append({"gate": name.replace(".u_cell", ""), "registers": gate_loads[name], "enable_pct": None if duty is None else 100 * duty,
                      "mw": power[name][1] * 1e3})

    all_flops = [flop for flops in registers.values() for flop in flops]
    summary = {
        "total_mw": total * 1e3,
        "parts_mw": {part: watts * 1e3 for part, watts in parts.items()},
        "registers": len(all_flops),
        "gated_registers": sum(flop["gated"] for flop in all_flops),
        "units": rows,
        "gates": gates,
    }

    # Print the tables
    print(f"total {summary['total_mw']:.2f} mW")
    for part, mw in summary["parts_mw"].items():
        print(f"  {part:28s} {mw:7.2f} mW")
    print(f"registers {summary['registers']}, behind a gate {summary['gated_registers']} "
          f"({100 * summary['gated_registers'] / summary['registers']:.1f}%)")
    print(f"{'unit':32s} {'mW':>7s} {'SRAM mW':>8s} {'regs':>6s} {'reg mW':>7s} {'gated%':>7s} {'clocked%':>9s} {'loads%':>7s}")
    for row in rows:
        def show(value, width):
            return f"{value:{width}.1f}" if value is not None else " " * (width - 1) + "-"
        print(f"{row['unit']:32s} {row['mw']:7.2f} {row['sram_mw']:8.2f} {row['registers']:6d} {row['register_mw']:7.2f} "
              f"{show(row['gated_pct'], 7)} {show(row['clocked_pct'], 9)} {show(row['load_pct'], 7)}")
    print(f"{'gate':40s} {'regs':>5s} {'enable%':>8s} {'mW':>6s}")
    for gate in gates:
        print(f"{gate['gate']:40s} {gate['registers']:5d} {gate['enable_pct']:8.2f} {gate['mw']:6.3f}")
    if len(sys.argv) > 3 and sys.argv[2] == "--json":
        json.dump(summary, open(sys.argv[3], "w"), indent=1)


main()
