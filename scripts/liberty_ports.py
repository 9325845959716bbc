#!/usr/bin/env python3
"""Port timing of the hand-off Liberty views against the routed block"""

import argparse
import csv
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("SS", "TT", "FF")
CANNOT_RUN = 2

# Port groups of the Interface document, by name and direction
GROUPS = [
    ("symbol inputs", r"sym_(valid|data)\[", "input"),
    ("symbol ready", r"sym_ready\[", "output"),
    ("retry outputs", r"retry_(valid|data)\[", "output"),
    ("retry ready", r"retry_ready\[", "input"),
    ("stream outputs", r"axis_(tvalid|tdata|tkeep|tlast)", "output"),
    ("stream ready", r"axis_tready$", "input"),
    ("ring inputs", r"ring_in_(valid|data)", "input"),
    ("ring outputs", r"ring_out_(valid|data)", "output"),
    ("ring node address", r"ring_node_id\[", "input"),
    ("scan inputs 0 to 6", r"scan_in\[[0-6]\]", "input"),
    ("scan input 7", r"scan_in\[7\]", "input"),
    ("scan outputs 0 to 6", r"scan_out\[[0-6]\]", "output"),
    ("scan output 7", r"scan_out\[7\]", "output"),
    ("core reset", r"rst_n$", "input"),
    ("ring reset", r"ring_rst_n$", "input"),
    ("test inputs", r"(test_mode|scan_en)$", "input"),
]


def say(text):
    print(f"liberty_ports: {text}", flush=True)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(text):
    """Liberty groups as (name, arguments, attributes, children)."""
    stream = tokens(text)
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes = {}
        children = []
        while stream[position] != "}":
            key = stream[position]
            position += 1
            if stream[position] == ":":
                position += 1
                value = []
                while stream[position] != ";":
                    value.append(stream[position])
                    position += 1
                position += 1
                attributes[key] = " ".join(value).strip('"')
            elif stream[position] == "(":
                position += 1
                values = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        values.append(stream[position].strip('"'))
                    position += 1
                position += 1
                if stream[position] == "{":
                    position += 1
                    children.append(group(key, values))
                    position += 1
                else:
                    if stream[position] == ";":
                        position += 1
                    attributes.setdefault(key, values)
            else:
                raise ValueError(f"unexpected '{stream[position]}' after '{key}'")
        return (name, arguments, attributes, children)

    name = stream[position]
    if stream[position + 1] != "(":
        raise ValueError("no library group")
    close = stream.index(")", position)
    arguments = [value.strip('"') for value in stream[position + 2:close] if value != ","]
    position = close + 2
    return group(name, arguments)


def numbers(values):
    return [float(value) for value in ",".join(values).replace('"', "").split(",") if value.strip()]


def table_at(table, load):
    """A one-axis table's value at a load, by linear interpolation or extrapolation."""
    _, _, attributes, _ = table
    values = numbers(attributes["values"])
    if "index_1" not in attributes:
        return values[0]
    index = numbers(attributes["index_1"])
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            fraction = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + fraction * (values[low + 1] - values[low])
    return values[0]


def read_view(path, loads):
    """Per pin: setup, hold and clock-to-output in ps, and the clock tree paths."""
    library = parse(path.read_text())
    cell = next(child for child in library[3] if child[0] == "cell")
    pins = {}
    tree = {}

    def visit(node):
        for child in node[3]:
            if child[0] == "bus":
                visit(child)
            if child[0] != "pin":
                continue
            name = child[1][0]
            entry = {"direction": child[2].get("direction")}
            for timing in (part for part in child[3] if part[0] == "timing"):
                kind = timing[2].get("timing_type")
                tables = {part[0]: part for part in timing[3]}
                if kind in ("setup_rising", "hold_rising"):
                    value = max(table_at(tables[edge], 0) for edge in ("rise_constraint", "fall_constraint") if edge in tables)
                    key = "setup" if kind == "setup_rising" else "hold"
                    entry[key] = max(entry.get(key, value), value)
                    entry["clock"] = timing[2].get("related_pin")
                elif kind == "rising_edge":
                    load = loads.get(name, 0.0)
                    value = max(table_at(tables[edge], load) for edge in ("cell_rise", "cell_fall") if edge in tables)
                    entry["clock_to_output"] = max(entry.get("clock_to_output", value), value)
                    entry["clock"] = timing[2].get("related_pin")
                elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    tree[(name, kind[:3])] = table_at(tables["cell_rise"], 0)
            pins[name] = entry

    visit(cell)
    return pins, tree


def sdc_loads(path, names):
    """Load of each output port from the constraints' set_load lines, in fF."""
    loads = {}
    pattern = re.compile(r"^set_load\s+([0-9.]+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]")
    for line in path.read_text().splitlines():
        match = pattern.match(line.strip())
        if not match:
            continue
        for glob in (match.group(2) or match.group(3)).split():
            expression = re.compile("^" + re.escape(glob).replace(r"\*", ".*") + "$")
            for name in names:
                if expression.match(name):
                    loads[name] = float(match.group(1))
    return loads


def read_routed(path):
    ports = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            entry = {}
            for key, column in (("setup", "setup_ps"), ("hold", "hold_ps"),
                                ("clock_to_output", "clock_to_output_max_ps"),
                                ("clock_to_output_min", "clock_to_output_min_ps")):
                if row[column] != "-":
                    entry[key] = float(row[column])
            entry["setup_end"] = row["worst_setup"]
            entry["hold_end"] = row["worst_hold"]
            ports[row["port"]] = entry
    return ports


def worst(entries, key, largest=True):
    found = [(entry[key], name) for name, entry in entries.items() if key in entry]
    if not found:
        return None
    return max(found) if largest else min(found)


def cell(value):
    return f"{'-':>8}" if value is None else f"{value[0]:8.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/flow/views", help="folder of mahogany_tgp_CORNER.lib")
    parser.add_argument("--routed", default="build/port_timing_{corner}.tsv",
                        help="port_timing.tcl output for each corner, with {corner} in its name")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "func.sdc"), help="constraints with the port loads")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--tolerance", type=float, default=3.0, help="difference in ps that counts as a few")
    args = parser.parse_args()

    for corner in args.corners:
        view = Path(args.views) / f"mahogany_tgp_{corner}.lib"
        say(f"reading {view}")
        try:
            names = re.findall(r'pin\("([^"]+)"\)', view.read_text())
            loads = sdc_loads(Path(args.sdc), names)
            pins, tree = read_view(view, loads)
        except (OSError, ValueError, StopIteration, KeyError, IndexError) as error:
            say(f"FAIL cannot read {view}: {error}")
            return CANNOT_RUN
        routed = None
        routed_path = Path(args.routed.format(corner=corner))
        if routed_path.exists():
            try:
                routed = read_routed(routed_path)
            except (OSError, KeyError, ValueError) as error:
                say(f"FAIL cannot read {routed_path}: {error}")
                return CANNOT_RUN
            say(f"comparing with {routed_path}")
        else:
            say(f"no {routed_path}, so the Liberty alone")

        # Print the clock tree paths
        for clock in ("clk", "ring_clk"):
            if (clock, "min") in tree:
                say(f"{corner} {clock}: clock tree path {tree[(clock, 'min')]:.1f} to {tree[(clock, 'max')]:.1f} ps (rise)")

        # Summarise each group, and compare
        say(f"{corner} {'group':<20} {'ports':>5} {'clock':>8} {'setup':>8} {'hold':>8} {'clk-out':>8}   routed: "
            f"{'setup':>8} {'hold':>8} {'clk-out':>8} {'earliest':>8}")
        differences = []
        compared = 0
        grouped = set()
        for label, pattern, direction in GROUPS:
            members = {name: entry for name, entry in pins.items()
                       if re.match(pattern, name) and entry["direction"] == direction}
            grouped.update(members)
            if not members:
                say(f"{corner} {label:<20} no such port in the view")
                continue
            clocks = sorted({entry.get("clock") for entry in members.values() if entry.get("clock")})
            line = (f"{corner} {label:<20} {len(members):>5} {','.join(clocks) or '-':>8} "
                    f"{cell(worst(members, 'setup'))} {cell(worst(members, 'hold'))} {cell(worst(members, 'clock_to_output'))}")
            if routed is not None:
                measured = {name: routed[name] for name in members if name in routed}
                line += (f"          {cell(worst(measured, 'setup'))} {cell(worst(measured, 'hold'))} "
                         f"{cell(worst(measured, 'clock_to_output'))} {cell(worst(measured, 'clock_to_output_min', False))}")
                for name in members:
                    for key in ("setup", "hold", "clock_to_output"):
                        model = members[name].get(key)
                        real = measured.get(name, {}).get(key)
                        compared += model is not None or real is not None
                        if (model is None) != (real is None):
                            differences.append((float("inf"), name, key, model, real))
                        elif model is not None and abs(model - real) > args.tolerance:
                            differences.append((abs(model - real), name, key, model, real))
            say(line)
        for name in sorted(set(pins) - grouped - {"clk", "ring_clk", "VDD", "VSS"}):
            say(f"{corner} port {name} is in no group")

        # List the largest differences
        if routed is not None:
            say(f"{corner}: {len(differences)} of {compared} arcs differ by more than {args.tolerance:g} ps")
            for gap, name, key, model, real in sorted(differences, key=lambda item: -item[0])[:8]:
                model_text = "none" if model is None else f"{model:.1f}"
                real_text = "none" if real is None else f"{real:.1f}"
                say(f"{corner}   {name} {key}: Liberty {model_text}, routed {real_text} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
