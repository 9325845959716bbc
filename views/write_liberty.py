#!/usr/bin/env python3
"""Liberty timing views from the block's flat port timing"""

import argparse
import re
import sys
from pathlib import Path

CANNOT_RUN = 2
CLOCK_PORTS = ("clk", "ring_clk")

# Operating point of each corner, as the kit's cell libraries state it
CORNERS = {
    "SS": (0.63, 100),
    "TT": (0.70, 25),
    "FF": (0.77, 0),
}

# The stated range, which bounds the chip's use of the tables
MAX_TRANSITION = 80
MAX_CAPACITANCE = 46.08


def say(text):
    print(f"write-liberty: {text}", flush=True)


def fail(text):
    say(f"cannot run: {text}")
    sys.exit(CANNOT_RUN)


def read_table(path):
    """Arcs, capacitances and the session line of one measure.tcl table."""
    arcs = {}
    capacitance = {}
    session = None
    missing = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "session" and len(fields) == 6:
            session = fields[1:]
        elif kind == "capacitance" and len(fields) == 3:
            capacitance[fields[1]] = float(fields[2])
        elif kind == "arc" and len(fields) in (8, 9):
            port, arc, edge, clock = fields[1:5]
            first, second, value = (float(field) for field in fields[5:8])
            slew = float(fields[8]) if len(fields) == 9 else None
            entry = arcs.setdefault((port, arc, clock), {"clock": clock, "points": {}})
            entry["points"][(edge, first, second)] = (value, slew)
        elif kind in ("clock", "path") or (kind == "none" and len(fields) >= 5):
            if kind == "none":
                missing.append(fields[1:])
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if session is None:
        fail(f"{path} has no session line")
    return session, arcs, capacitance, missing


def grid(arc, edge, rows, columns, clock_first=True):
    """One table of an arc, rows by columns, or None where a point is missing.
    The measured points are keyed by the clock transition first; a constraint
    table has the data transition on its rows."""
    values = []
    for row in rows:
        line = []
        for column in columns:
            key = (edge, row, column) if clock_first else (edge, column, row)
            point = arc["points"].get(key)
            if point is None:
                return None
            line.append(point)
        values.append(line)
    return values


def format_values(values, pick, indent):
    rows = [", ".join(f"{pick(point):.3f}" for point in row) for row in values]
    joined = f'", \\\n{indent}  "'.join(rows)
    return f'{indent}values ( \\\n{indent}  "{joined}");\n'


def table(name, template, values, pick, indent):
    return (f"{indent}{name} ({template}) {{\n" + format_values(values, pick, indent + "  ") + f"{indent}}}\n")


def axes(arcs):
    """The transitions and loads of the measured points."""
    transitions = set()
    loads = set()
    for (port, arc, clock), entry in arcs.items():
        for edge, first, second in entry["points"]:
            transitions.add(first)
            (transitions if arc in ("setup", "hold") else loads).add(second)
    return sorted(transitions), sorted(loads)


def pin_group(port, direction, arcs, capacitance, side, transitions, loads, indent):
    text = f"{indent}pin ({port}) {{\n"
    inner = indent + "  "
    text += f"{inner}direction : {direction};\n"
    if port in CLOCK_PORTS:
        text += f"{inner}clock : true;\n"
    if direction == "input":
        if port not in capacitance:
            fail(f"no capacitance for {port}")
        text += f"{inner}capacitance : {capacitance[port]:.4f};\n"
        text += f"{inner}max_transition : {MAX_TRANSITION};\n"
        for (name, arc, clock), entry in sorted(arcs.items()):
            if name != port or arc not in ("setup", "hold"):
                continue
            timing_type = f"{arc}_rising"
            text += f"{inner}timing () {{\n"
            text += f'{inner}  related_pin : "{entry["clock"]}";\n'
            text += f"{inner}  timing_type : {timing_type};\n"
            for edge in ("rise", "fall"):
                values = grid(entry, edge, transitions, transitions, clock_first=False)
                if values is None:
                    fail(f"{port} has no complete {arc} table for a {edge}")
                text += table(f"{edge}_constraint", "view_constraint", values, lambda point: point[0], inner + "  ")
            text += f"{inner}}}\n"
    else:
        text += f"{inner}max_capacitance : {MAX_CAPACITANCE};\n"
        entries = [entry for (name, arc, clock), entry in arcs.items() if name == port and arc == side]
        if len(entries) != 1:
            fail(f"{port} has {len(entries)} {side} arcs, not one")
        entry = entries[0]
        arc = side
        text += f"{inner}timing () {{\n"
        text += f'{inner}  related_pin : "{entry["clock"]}";\n'
        text += f"{inner}  timing_type : rising_edge;\n"
        for edge in ("rise", "fall"):
            values = grid(entry, edge, transitions, loads)
            if values is None:
                fail(f"{port} has no complete {arc} table for a {edge}")
            text += table(f"cell_{edge}", "view_delay", values, lambda point: point[0], inner + "  ")
            text += table(f"{edge}_transition", "view_delay", values, lambda point: point[1], inner + "  ")
        text += f"{inner}}}\n"
    return text + f"{indent}}}\n"


def bit_key(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def write_view(path, name, mode, corner, side, session, arcs, capacitance, ports, area):
    transitions, loads = axes(arcs)
    voltage, temperature = CORNERS[corner]
    text = (
        f"/* Timing view of mahogany_tgp, {mode} mode, {corner}, {side} arcs. Written by\n"
        f"   views/write_liberty.py from views/measure.tcl's flat timing of the routed\n"
        f"   block in {session[0]} with the {mode} constraints' OCV. */\n"
        f"library ({name}) {{\n"
        "  delay_model : table_lookup;\n"
        "  capacitive_load_unit (1,ff);\n"
        '  current_unit : "1mA";\n'
        '  leakage_power_unit : "1pW";\n'
        '  pulling_resistance_unit : "1kohm";\n'
        '  time_unit : "1ps";\n'
        '  voltage_unit : "1V";\n'
        f"  nom_process : 1;\n  nom_temperature : {temperature};\n  nom_voltage : {voltage};\n"
        "  input_threshold_pct_fall : 50;\n  input_threshold_pct_rise : 50;\n"
        "  output_threshold_pct_fall : 50;\n  output_threshold_pct_rise : 50;\n"
        "  slew_derate_from_library : 1;\n"
        "  slew_lower_threshold_pct_fall : 10;\n  slew_lower_threshold_pct_rise : 10;\n"
        "  slew_upper_threshold_pct_fall : 90;\n  slew_upper_threshold_pct_rise : 90;\n"
        "  lu_table_template (view_constraint) {\n"
        "    variable_1 : constrained_pin_transition;\n"
        "    variable_2 : related_pin_transition;\n"
        f'    index_1 ("{", ".join(f"{value:g}" for value in transitions)}");\n'
        f'    index_2 ("{", ".join(f"{value:g}" for value in transitions)}");\n'
        "  }\n"
        "  lu_table_template (view_delay) {\n"
        "    variable_1 : input_net_transition;\n"
        "    variable_2 : total_output_net_capacitance;\n"
        f'    index_1 ("{", ".join(f"{value:g}" for value in transitions)}");\n'
        f'    index_2 ("{", ".join(f"{value:g}" for value in loads)}");\n'
        "  }\n"
    )

    # Group the bits of each bus
    buses = {}
    for port in ports:
        base, bit = bit_key(port)
        if bit is not None:
            buses.setdefault(base, []).append(bit)
    for base, bits in sorted(buses.items()):
        if sorted(bits) != list(range(len(bits))):
            fail(f"bus {base} has bits {sorted(bits)}")
        text += (f"  type (bus_{base}) {{\n    base_type : array;\n    data_type : bit;\n"
                 f"    bit_width : {len(bits)};\n    bit_from : {len(bits) - 1};\n    bit_to : 0;\n"
                 "    downto : true;\n  }\n")

    text += "  cell (mahogany_tgp) {\n"
    text += f"    area : {area};\n    interface_timing : true;\n    dont_use : true;\n    dont_touch : true;\n"
    written = set()
    for port in ports:
        base, bit = bit_key(port)
        direction = ports[port]
        if bit is None:
            text += pin_group(port, direction, arcs, capacitance, side, transitions, loads, "    ")
            continue
        if base in written:
            continue
        written.add(base)
        text += f"    bus ({base}) {{\n      bus_type : bus_{base};\n      direction : {direction};\n"
        for index in sorted(buses[base], reverse=True):
            text += pin_group(f"{base}[{index}]", direction, arcs, capacitance, side, transitions, loads, "      ")
        text += "    }\n"
    text += "  }\n}\n"
    path.write_text(text)
    say(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=Path, help="port timing table of views/measure.tcl")
    parser.add_argument("--mode", required=True, choices=("func", "shift"))
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--ports", type=Path, required=True, help="netlist whose top module names the ports")
    parser.add_argument("--area", type=float, required=True, help="die area in um2")
    parser.add_argument("--out", type=Path, required=True, help="folder of the two views")
    arguments = parser.parse_args()

    session, arcs, capacitance, missing = read_table(arguments.table)

    # Take every port and its direction from the netlist's top module
    try:
        netlist = arguments.ports.read_text()
    except OSError as error:
        fail(f"{arguments.ports}: {error.strerror}")
    module = re.search(r"module\s+mahogany_tgp\s*\((.*?)\);(.*?)endmodule", netlist, re.S)
    if module is None:
        fail(f"{arguments.ports} has no module mahogany_tgp")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        fail(f"no ports in {arguments.ports}")
    unknown = {port for port, arc, clock in arcs} - set(ports)
    if unknown:
        fail(f"arcs on ports that the netlist lacks: {sorted(unknown)[:5]}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    for side in ("late", "early"):
        name = f"mahogany_tgp_{arguments.mode}_{arguments.corner}_{side}"
        write_view(arguments.out / f"{name}.lib", name, arguments.mode, arguments.corner, side, session, arcs,
                   capacitance, ports, arguments.area)
    timed = {(port, arc) for port, arc, clock in arcs}
    without = sorted({(fields[0], fields[1]) for fields in missing} - timed)
    say(f"{len(ports)} ports, {len(arcs)} arcs, {len(without)} port arcs left out where flat timing has no check")


if __name__ == "__main__":
    main()
