#!/usr/bin/env python3
"""Timing views against the routed block timed flat with the constraints' OCV"""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from liberty_ports import GROUPS, parse  # noqa: E402

FAILED = 1
CANNOT_RUN = 2
OPTIMISTIC_LIMIT = 1.0
PESSIMISTIC_LIMIT = 5.0
COMPARISON_LIMIT = 1.0
COMPARISON = ("20", "20", "sdc")
GRID_TRANSITIONS = ("5", "42.5", "80")
GRID_LOADS = ("0.72", "23.4", "46.08")
POINTS = [COMPARISON] + [(clock, data, load) for clock in GRID_TRANSITIONS
                         for data in GRID_TRANSITIONS for load in GRID_LOADS]
INPUT_KINDS = ("setup", "hold")
OUTPUT_KINDS = ("late", "early")


class CannotRun(Exception):
    pass


def say(text):
    print(f"views-check: {text}", flush=True)


def glob_pattern(glob):
    """A port glob as in the constraints: * and ? are wild, brackets are literal."""
    return re.compile("^" + "".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                    for char in glob) + "$")


def read_without_arcs(path, mode):
    """(glob, pattern, kinds, reason) of the mode's ports without arcs."""
    entries = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "mode":
            continue
        if len(fields) != 4 or fields[0] not in ("func", "shift") or not fields[3].strip():
            raise CannotRun(f"{path} line {number} is not 'mode, ports, arcs, reason': {line}")
        kinds = fields[2].split()
        if not kinds or any(kind not in INPUT_KINDS for kind in kinds):
            raise CannotRun(f"{path} line {number} names arcs '{fields[2]}', not setup or hold")
        if fields[0] == mode:
            entries.extend((glob, glob_pattern(glob), kinds, fields[3]) for glob in fields[1].split())
    return entries


def read_table(path, label):
    """Ports, rows, timed points and failures of a check_flat.tcl or check_view.tcl table."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read the {label} table {path}: {error}")
    ports = {}
    rows = {}
    points = set()
    failures = []
    ended = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if ended is not None:
            raise CannotRun(f"{path} line {number} follows its end line")
        if kind == "session":
            continue
        if kind == "port" and len(fields) == 3 and fields[2] in ("input", "output"):
            ports[fields[1]] = fields[2]
        elif kind == "row" and len(fields) == 10:
            _, clock_transition, data_transition, load, port, arc, edge, clock, value, _ = fields
            key = ((clock_transition, data_transition, load), port, arc, edge, clock)
            if arc not in INPUT_KINDS + OUTPUT_KINDS or edge not in ("rise", "fall") or port not in ports:
                raise CannotRun(f"{path} line {number} is not a row of a known port, arc and edge: {line}")
            if key in rows:
                raise CannotRun(f"{path} line {number} times {port} {arc} {edge} {clock} twice at one point")
            try:
                rows[key] = float(value)
            except ValueError:
                raise CannotRun(f"{path} line {number} has no value in ps: {line}")
        elif kind == "point" and len(fields) == 5:
            points.add((fields[1], tuple(fields[2:])))
        elif kind == "fail" and len(fields) == 2:
            failures.append(fields[1])
        elif kind == "end" and len(fields) == 2 and fields[1].isdigit():
            ended = int(fields[1])
        else:
            raise CannotRun(f"{path} line {number} is not understood: {line}")
    if ended is None:
        raise CannotRun(f"{path} has no end line, so its session did not finish")
    if ended != len(rows):
        raise CannotRun(f"{path} counts {ended} rows at its end and holds {len(rows)}")
    missing = [point for point in POINTS if ("all", point) not in points]
    if missing:
        raise CannotRun(f"{path} has no section for {len(missing)} points, the first {'/'.join(missing[0])}")
    return ports, rows, points, failures


def read_view(path):
    """Cell name, ports as (name, direction, range or None), and each bit pin's arcs."""
    try:
        library = parse(Path(path).read_text())
    except (OSError, ValueError, IndexError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    types = {}
    for group in library[3]:
        if group[0] == "type":
            attributes = group[2]
            try:
                types[group[1][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            except (KeyError, ValueError):
                raise CannotRun(f"{path}: bus type {group[1][0]} has no bit_from and bit_to")
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise CannotRun(f"{path} holds {len(cells)} cells, not one")
    cell = cells[0]
    ports = []
    arcs = {}

    def pin_arcs(pin):
        found = set()
        for timing in (child for child in pin[3] if child[0] == "timing"):
            tables = frozenset(child[0] for child in timing[3])
            found.add((timing[2].get("timing_type", "combinational"), timing[2].get("related_pin"), tables))
        arcs[pin[1][0]] = found

    for group in cell[3]:
        if group[0] == "pin":
            ports.append((group[1][0], group[2].get("direction"), None))
            pin_arcs(group)
        elif group[0] == "bus":
            bus_type = group[2].get("bus_type")
            if bus_type not in types:
                raise CannotRun(f"{path}: bus {group[1][0]} has no known bus_type")
            ports.append((group[1][0], group[2].get("direction"), types[bus_type]))
            for pin in (child for child in group[3] if child[0] == "pin"):
                pin_arcs(pin)
    for name, direction, _ in ports:
        if direction not in ("input", "output"):
            raise CannotRun(f"{path}: port {name} has direction {direction}")
    return cell[1][0], ports, arcs


def view_arc_failures(late_arcs, early_arcs, outputs):
    """Outputs need both their latest and earliest arcs, and both files the same checks."""
    failures = []
    for name in sorted(set(late_arcs) | set(early_arcs)):
        late = late_arcs.get(name, set())
        early = early_arcs.get(name, set())
        if name in outputs:
            for side, found in (("late", late), ("early", early)):
                edges = [tables for kind, _, tables in found if kind == "rising_edge"]
                if not any({"cell_rise", "cell_fall"} <= tables for tables in edges):
                    failures.append(f"{name}: the {side} view has no rising_edge arc with cell_rise and cell_fall")
        else:
            checks = {(kind, related) for kind, related, _ in late | early if kind in ("setup_rising", "hold_rising")}
            for kind, related in sorted(checks):
                sides = [side for side, found in (("late", late), ("early", early))
                         if not any(arc[:2] == (kind, related) for arc in found)]
                if sides:
                    failures.append(f"{name}: {kind} against {related} is missing from the {sides[0]} view")
    return failures


def write_wrapper(late, early, path):
    """A netlist with one instance of the view, every port straight to a top port, and the views' own failures."""
    cell, ports, late_arcs = read_view(late)
    early_cell, early_ports, early_arcs = read_view(early)
    if (cell, ports) != (early_cell, early_ports):
        raise CannotRun(f"{late} and {early} differ in their cell or ports")
    names = [name for name, _, _ in ports]
    lines = [f"module views_check_top ({', '.join(names)});"]
    for name, direction, bits in ports:
        width = "" if bits is None else f"[{bits[0]}:{bits[1]}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {cell} u_view ({connections});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    outputs = set()
    for name, direction, bits in ports:
        if direction == "output":
            outputs.update([name] if bits is None else
                           [f"{name}[{bit}]" for bit in range(min(bits), max(bits) + 1)])
    return view_arc_failures(late_arcs, early_arcs, outputs)


def run(command, environment, log, label):
    """Run one timing session; its table decides, so the exit code only goes to the log."""
    started = time.time()
    with open(log, "w") as file:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=file, stderr=subprocess.STDOUT,
                                cwd=ROOT)
    say(f"{label}: exit {result.returncode} after {time.time() - started:.0f} s, log {log}")
    return result.returncode


def optimism(kind, flat, view):
    """How far the view is optimistic against flat timing, in ps (negative: pessimistic)."""
    return view - flat if kind == "early" else flat - view


def group_of(port, direction):
    for label, pattern, group_direction in GROUPS:
        if re.match(pattern, port) and direction == group_direction:
            return label
    return "other ports"


def point_text(point):
    clock, data, load = point
    return "comparison" if point == COMPARISON else f"{clock}/{data} ps {load} fF"


def compare(case, flat_path, view_path, without_arcs):
    """Failures and per-group worst differences of one grade, mode and corner."""
    grade, mode, corner = case
    flat_ports, flat_rows, flat_points, flat_failures = read_table(flat_path, "flat")
    view_ports, view_rows, _, view_failures = read_table(view_path, "view")
    if mode == "shift":
        for name in ("scan_en", "test_mode"):
            labels = {label for label, _ in flat_points if label.startswith(f"{name}:")}
            missing = [(label, point) for label in labels for point in POINTS if (label, point) not in flat_points]
            if name in flat_ports and (not labels or missing):
                raise CannotRun(f"{flat_path} lacks passes of {name} with its case analysis removed")
    failures = [f"flat timing: {text}" for text in flat_failures] + [f"view: {text}" for text in view_failures]

    # Ports of the block against ports of the view
    for name in sorted(set(flat_ports) - set(view_ports)):
        failures.append(f"{name}: a port of the block that the view lacks")
    for name in sorted(set(view_ports) - set(flat_ports)):
        failures.append(f"{name}: a port of the view that the block lacks")
    for name in sorted(set(flat_ports) & set(view_ports)):
        if flat_ports[name] != view_ports[name]:
            failures.append(f"{name}: {flat_ports[name]} on the block, {view_ports[name]} in the view")

    # The list of ports without arcs
    def listed(port, kind):
        return [reason for _, pattern, kinds, reason in without_arcs if pattern.match(port) and kind in kinds]

    for glob, pattern, kinds, _ in without_arcs:
        if not any(pattern.match(name) for name in flat_ports):
            failures.append(f"the list of ports without arcs names {glob} in {mode}, which matches no port")
        elif not any(pattern.match(name) and flat_ports[name] == "input" for name in flat_ports):
            failures.append(f"the list of ports without arcs names {glob} in {mode}, which matches no input")

    # Every arc at every point
    per_arc = {}
    for key in sorted(set(flat_rows) | set(view_rows)):
        point, port, kind, edge, clock = key
        per_arc.setdefault((port, kind, edge, clock), {})[point] = (flat_rows.get(key), view_rows.get(key))
    worst = {}
    for (port, kind, edge, clock), values in per_arc.items():
        arc = f"{port} {kind} {edge} ({clock})"
        flat_only = [point for point, (flat, view) in values.items() if view is None]
        view_only = [point for point, (flat, view) in values.items() if flat is None]
        reasons = listed(port, kind)
        if view_only:
            if reasons:
                failures.append(f"{arc}: in the view at {len(view_only)} points, though listed without it ({reasons[0]})")
            else:
                failures.append(f"{arc}: in the view at {len(view_only)} points where flat timing has no such check")
        if flat_only:
            if reasons:
                failures.append(f"{arc}: flat timing has a register check at {len(flat_only)} points, though listed "
                                f"without the arc ({reasons[0]})")
            else:
                failures.append(f"{arc}: flat timing has it at {len(flat_only)} points and the view does not")
        group = group_of(port, flat_ports.get(port, view_ports.get(port)))
        compared = [(optimism(kind, flat, view), point, flat, view) for point, (flat, view) in values.items()
                    if flat is not None and view is not None]
        if not compared:
            continue
        most_optimistic = max(compared)
        most_pessimistic = min(compared)
        entry = worst.setdefault(group, {"arcs": 0, "optimistic": None, "pessimistic": None})
        entry["arcs"] += 1
        if entry["optimistic"] is None or most_optimistic[0] > entry["optimistic"][0]:
            entry["optimistic"] = (most_optimistic[0], arc, most_optimistic[1])
        if entry["pessimistic"] is None or -most_pessimistic[0] > entry["pessimistic"][0]:
            entry["pessimistic"] = (-most_pessimistic[0], arc, most_pessimistic[1])
        over = [item for item in compared if item[0] > OPTIMISTIC_LIMIT]
        if over:
            difference, point, flat, view = most_optimistic
            failures.append(f"{arc}: {difference:.2f} ps optimistic at {point_text(point)} (flat {flat:.2f}, "
                            f"view {view:.2f} ps), over {OPTIMISTIC_LIMIT:g} ps at {len(over)} of {len(compared)} points")
        over = [item for item in compared if -item[0] > PESSIMISTIC_LIMIT]
        if over:
            difference, point, flat, view = most_pessimistic
            failures.append(f"{arc}: {-difference:.2f} ps pessimistic at {point_text(point)} (flat {flat:.2f}, "
                            f"view {view:.2f} ps), over {PESSIMISTIC_LIMIT:g} ps at {len(over)} of {len(compared)} points")
        for difference, point, flat, view in compared:
            if point == COMPARISON and abs(difference) > COMPARISON_LIMIT:
                side = "optimistic" if difference > 0 else "pessimistic"
                failures.append(f"{arc}: {abs(difference):.2f} ps {side} at the comparison's point (flat {flat:.2f}, "
                                f"view {view:.2f} ps), over {COMPARISON_LIMIT:g} ps either way")

    # Every port's arcs in the view at the comparison's point
    present = {(port, kind, edge) for (point, port, kind, edge, _) in view_rows if point == COMPARISON}
    for name, direction in sorted(view_ports.items()):
        if direction == "output":
            for kind in OUTPUT_KINDS:
                for edge in ("rise", "fall"):
                    if (name, kind, edge) not in present:
                        failures.append(f"{name}: output without its {kind} {edge} arc")
            continue
        for kind in INPUT_KINDS:
            has_arc = any((name, kind, edge) in present for edge in ("rise", "fall"))
            reasons = listed(name, kind)
            if not has_arc and not reasons:
                failures.append(f"{name}: no {kind} arc, and the list of ports without arcs does not name it")
            elif has_arc and reasons:
                failures.append(f"{name}: has a {kind} arc, though listed without it ({reasons[0]})")
    return failures, worst


def table_lines(results):
    header = (f"{'grade':<6} {'mode':<5} {'corner':<6} {'group':<20} {'arcs':>5} {'optimistic':>10}  "
              f"{'where':<50} {'pessimistic':>11}  where")
    lines = [header, "-" * len(header)]
    for (grade, mode, corner), (failures, worst) in results:
        if failures is None:
            lines.append(f"{grade:<6} {mode:<5} {corner:<6} not run: {worst}")
            continue
        labels = [label for label, _, _ in GROUPS] + ["other ports"]
        for label in labels:
            if label not in worst:
                continue
            entry = worst[label]
            optimistic, arc, point = entry["optimistic"]
            pessimistic, arc_p, point_p = entry["pessimistic"]
            lines.append(f"{grade:<6} {mode:<5} {corner:<6} {label:<20} {entry['arcs']:>5} {optimistic:>10.2f}  "
                         f"{arc + ', ' + point_text(point):<50} {pessimistic:>11.2f}  {arc_p}, {point_text(point_p)}")
        lines.append(f"{grade:<6} {mode:<5} {corner:<6} {len(failures)} failures")
    lines.append("Differences in ps over every check point: optimistic is the view's optimism against flat timing "
                 f"(limit {OPTIMISTIC_LIMIT:g}), pessimistic its pessimism (limit {PESSIMISTIC_LIMIT:g}); "
                 f"within {COMPARISON_LIMIT:g} either way at the comparison's point. A point is given as its clock/data "
                 "transitions and the output load.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, help="label of the grade in the report, such as 1.2 or 1g")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--views", help="folder of mahogany_tgp_MODE_CORNER_late.lib and _early.lib")
    parser.add_argument("--late", default="{views}/mahogany_tgp_{mode}_{corner}_late.lib")
    parser.add_argument("--early", default="{views}/mahogany_tgp_{mode}_{corner}_early.lib")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "{mode}.sdc"), help="the mode's constraints")
    parser.add_argument("--database", help="routed database; without it the flat tables are read as they are")
    parser.add_argument("--spef", default="{build}/views/mahogany_tgp_{corner}.spef",
                        help="the corner's extraction, {build} being the database's folder")
    parser.add_argument("--flavours", default="LVT", help="threshold flavours of the cells, such as 'LVT SLVT'")
    parser.add_argument("--flat", default="{out}/flat_{mode}_{corner}.tsv", help="flat timing table, read or written")
    parser.add_argument("--without-arcs", default=str(ROOT / "views" / "ports_without_arcs.tsv"))
    parser.add_argument("--out", required=True, help="folder for the wrapper, tables and logs")
    parser.add_argument("--table", help="file for the summary table (default OUT/views_check.txt)")
    parser.add_argument("--jobs", type=int, default=1, help="flat timing sessions at a time")
    parser.add_argument("--threads", type=int, default=1, help="threads of each OpenROAD session")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cases = [(args.grade, mode, corner) for mode in args.modes for corner in args.corners]

    def path(template, mode, corner):
        build = str(Path(args.database).parent) if args.database else ""
        return template.format(views=args.views, mode=mode, corner=corner, out=out, build=build)

    # Time the block flat, a few sessions at a time
    def flat(case):
        _, mode, corner = case
        table = Path(path(args.flat, mode, corner))
        table.unlink(missing_ok=True)
        environment = {"ODB": args.database, "SPEF": path(args.spef, mode, corner), "CORNER": corner, "MODE": mode,
                       "SDC": path(args.sdc, mode, corner), "VT_FLAVOURS": args.flavours, "OUT": str(table),
                       "WITHOUT_ARCS": args.without_arcs}
        command = ["openroad", "-threads", str(args.threads), "-no_init", "-exit", str(ROOT / "views" / "check_flat.tcl")]
        return run(command, environment, out / f"flat_{mode}_{corner}.log", f"flat timing of {mode} at {corner}")

    if args.database:
        say(f"timing {args.database} flat in {len(cases)} sessions, {args.jobs} at a time")
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            list(pool.map(flat, cases))

    results = []
    status = 0
    for case in cases:
        grade, mode, corner = case
        say(f"{grade} {mode} {corner}")
        try:
            if args.views is None and "{views}" in args.late + args.early:
                raise CannotRun("give --views or both --late and --early")
            late, early = path(args.late, mode, corner), path(args.early, mode, corner)
            without_arcs = read_without_arcs(args.without_arcs, mode)
            wrapper = out / f"wrapper_{mode}_{corner}.v"
            structure = write_wrapper(late, early, wrapper)
            view_table = out / f"view_{mode}_{corner}.tsv"
            view_table.unlink(missing_ok=True)
            environment = {"LATE": late, "EARLY": early, "WRAPPER": str(wrapper), "TOP": "views_check_top",
                           "INSTANCE": "u_view", "SDC": path(args.sdc, mode, corner), "OUT": str(view_table)}
            run(["sta", "-no_init", "-exit", str(ROOT / "views" / "check_view.tcl")], environment,
                out / f"view_{mode}_{corner}.log", f"view timing of {mode} at {corner}")
            failures, worst = compare(case, path(args.flat, mode, corner), view_table, without_arcs)
            failures = [f"view: {text}" for text in structure] + failures
        except CannotRun as error:
            say(f"{grade} {mode} {corner}: CANNOT RUN {error}")
            results.append((case, (None, str(error))))
            status = CANNOT_RUN
            continue
        results.append((case, (failures, worst)))
        details = out / f"failures_{mode}_{corner}.txt"
        details.write_text("".join(f"{text}\n" for text in failures))
        for text in failures[:12]:
            say(f"{grade} {mode} {corner}: FAIL {text}")
        if len(failures) > 12:
            say(f"{grade} {mode} {corner}: {len(failures) - 12} more failures in {details}")
        if failures and status == 0:
            status = FAILED
        say(f"{grade} {mode} {corner}: {'FAIL' if failures else 'pass'}, {len(failures)} failures")

    lines = table_lines(results)
    table = Path(args.table) if args.table else out / "views_check.txt"
    table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"wrote {table}; {'PASS' if status == 0 else 'FAIL' if status == FAILED else 'CANNOT RUN'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
