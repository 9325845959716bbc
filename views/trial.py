#!/usr/bin/env python3
"""Chip-level trial of the block's timing views"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from liberty_ports import GROUPS  # noqa: E402

FAILED = 1
CANNOT_RUN = 2
OPTIMISTIC_PS = 1.0
PESSIMISTIC_PS = 5.0
TRANSITION_RANGE_PS = (5.0, 80.0)

# Chip cells, all LVT. The launching flip-flops are strong enough to keep
# test_mode's wide net within the views' transition range.
LAUNCH_FLOP = "DFFHQNx3_ASAP7_75t_L"
CAPTURE_FLOP = "DFFHQNx1_ASAP7_75t_L"
LEAF_BUFFER = "BUFx4_ASAP7_75t_L"
ROOT_BUFFER = "BUFx12f_ASAP7_75t_L"
BLOCK_BUFFER = "BUFx12f_ASAP7_75t_L"
LEAF_FANOUT = 12
CLOCKS = ("clk", "ring_clk")
TEST_INPUTS = ("test_mode", "scan_en")
RING_PORT = re.compile(r"ring_|scan_(in|out)\[7\]$")


class CannotRun(Exception):
    pass


def say(text):
    print(f"trial: {text}", flush=True)


def block_ports(netlist):
    """(name, direction, bits) of each port of mahogany_tgp, bits from the left index."""
    text = netlist.read_text()
    start = re.search(r"\bmodule\s+mahogany_tgp\b", text)
    if not start:
        raise CannotRun(f"{netlist} has no module mahogany_tgp")
    body = text[start.end():text.find("endmodule", start.end())]
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, left, right, names in declaration.findall(body):
        if direction == "inout":
            raise CannotRun(f"inout ports ({names.strip()}) are not expected")
        for name in (part.strip() for part in names.split(",")):
            if left:
                step = -1 if int(left) >= int(right) else 1
                bits = [f"{name}[{index}]" for index in range(int(left), int(right) + step, step)]
            else:
                bits = [name]
            ports.append((name, direction, bits))
    if not ports:
        raise CannotRun(f"no port declarations in {netlist}")
    return ports


def write_chip(ports, folder):
    """The top netlist and its table of port bits, registers and timed pins."""
    names = {name: direction for name, direction, _ in ports}
    for name in CLOCKS + TEST_INPUTS:
        if names.get(name) != "input":
            raise CannotRun(f"the block has no input {name}")

    registers = {clock: [] for clock in CLOCKS}
    connections = []
    wires = []
    table = []
    for name, direction, bits in ports:
        if name in CLOCKS:
            connections.append(f".{name}({name}_block)")
            continue
        nets = []
        for bit in bits:
            label = bit.replace("[", "_").replace("]", "")
            clock = "ring_clk" if RING_PORT.match(bit) else "clk"
            if direction == "input":
                register = f"launch_{label}"
                net = f"to_block_{label}"
                data = name if name in TEST_INPUTS else ""
                registers[clock].append((LAUNCH_FLOP, register, data, net))
                pin = f"{register}/QN"
            else:
                register = f"capture_{label}"
                net = f"from_block_{label}"
                registers[clock].append((CAPTURE_FLOP, register, net, ""))
                pin = f"{register}/D"
            nets.append(net)
            group = next((label for label, pattern, group_direction in GROUPS
                          if re.match(pattern, bit) and group_direction == direction), "-")
            table.append((bit, direction, clock, register, pin, group))
        wires += nets
        if len(bits) > 1 or bits[0] != name:
            connections.append(f".{name}({{{', '.join(nets)}}})")
        else:
            connections.append(f".{name}({nets[0]})")

    lines = ["// Chip-level trial of the mahogany_tgp views",
             "module chip_trial (clk, ring_clk, test_mode, scan_en);",
             "  input clk;", "  input ring_clk;", "  input test_mode;", "  input scan_en;"]
    for clock in CLOCKS:
        wires += [f"{clock}_trunk", f"{clock}_block"]
        wires += [f"{clock}_leaf_{index}" for index in range((len(registers[clock]) + LEAF_FANOUT - 1) // LEAF_FANOUT)]
    lines += [f"  wire {wire};" for wire in wires]

    # Clock trees: a root buffer, one buffer for the block's pin, leaves of flip-flops
    for clock in CLOCKS:
        lines.append(f"  {ROOT_BUFFER} {clock}_root (.A({clock}), .Y({clock}_trunk));")
        lines.append(f"  {BLOCK_BUFFER} {clock}_block_buffer (.A({clock}_trunk), .Y({clock}_block));")
        for first in range(0, len(registers[clock]), LEAF_FANOUT):
            leaf = f"{clock}_leaf_{first // LEAF_FANOUT}"
            lines.append(f"  {LEAF_BUFFER} {leaf} (.A({clock}_trunk), .Y({leaf}));")
            for cell, register, data, output in registers[clock][first:first + LEAF_FANOUT]:
                lines.append(f"  {cell} {register} (.CLK({leaf}), .D({data}), .QN({output}));")
    lines.append("  mahogany_tgp u_block (" + ",\n    ".join(connections) + ");")
    lines.append("endmodule")

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "chip_trial.v").write_text("\n".join(lines) + "\n")
    with open(folder / "chip_trial_ports.tsv", "w") as file:
        for row in table:
            file.write("\t".join(row) + "\n")
    return table


def unescaped(name):
    return re.sub(r"\\(.)", r"\1", name)


def stitch_port_nets(spef, table, destination):
    """The block's port nets as nets of chip_trial, each joined to its chip pin.

    read_spef -path files a port net under the block's own net, but OpenSTA
    takes a driver's parasitics, and the loads they reach, from the top net
    that holds the driver. The chip would then see neither the port net's wire
    nor, on an output, its own load. Each port net is written again under its
    chip net, with the port node moved onto the chip pin.
    """
    chip = {}
    for bit, direction, clock, register, pin, group in table:
        label = bit.replace("[", "_").replace("]", "")
        net = f"to_block_{label}" if direction == "input" else f"from_block_{label}"
        chip[bit] = (direction, net, pin)
    for clock in CLOCKS:
        chip[clock] = ("input", f"{clock}_block", f"{clock}_block_buffer/Y")

    # Collect the name map and the port nets
    names = {}
    header = []
    delimiter = ":"
    port_nets = []
    with open(spef) as source:
        section = "header"
        block = []
        for line in source:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if section == "header" and keyword in ("*NAME_MAP", "*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS"):
                section = "body"
            if section == "header":
                if keyword == "*DESIGN":
                    line = '*DESIGN "chip_trial"\n'
                if keyword == "*DELIMITER":
                    delimiter = fields[1]
                header.append(line)
                continue
            if keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
                continue
            if keyword == "*D_NET":
                section = "net"
                block = [fields]
                continue
            if section == "*NAME_MAP" and keyword.startswith("*") and keyword[1:].isdigit():
                names[keyword] = fields[1]
                continue
            if section != "net":
                continue
            block.append(fields)
            if keyword == "*END":
                section = "body"
                if any(row[0] == "*P" for row in block):
                    port_nets.append(block)

    def expand(token):
        head, separator, tail = token.partition(delimiter)
        return names.get(head, head) + separator + tail

    # Give each port net and port node its chip name
    renamed = {}
    for block in port_nets:
        ports = [expand(row[1]) for row in block if row[0] == "*P"]
        if len(ports) > 1:
            raise CannotRun(f"{spef}: net {expand(block[0][1])} joins the ports {ports}")
        if unescaped(ports[0]) not in chip:
            raise CannotRun(f"{spef}: port {ports[0]} is not a port of chip_trial's block")
        renamed[expand(block[0][1])] = (ports[0], *chip[unescaped(ports[0])])
    pins = {unescaped(port): chip_pin.replace("/", delimiter) for port, _, _, chip_pin in renamed.values()}

    def node(token):
        name = expand(token)
        if unescaped(name) in pins:
            return pins[unescaped(name)]
        net, separator, index = name.rpartition(delimiter)
        if separator and net in renamed:
            return renamed[net][2] + separator + index
        return f"u_block/{name}"

    # Write them under the chip nets
    with open(destination, "w") as output:
        output.write("".join(header))
        for block in port_nets:
            port, direction, chip_net, chip_pin = renamed[expand(block[0][1])]
            output.write(f"\n*D_NET {chip_net} {block[0][2]}\n")
            part = None
            for row in block[1:]:
                if row[0] in ("*CONN", "*CAP", "*RES", "*END"):
                    part = row[0]
                    output.write(row[0] + "\n")
                elif part == "*CONN" and row[0] == "*P":
                    output.write(f"*I {pins[unescaped(port)]} {'O' if direction == 'input' else 'I'}\n")
                elif part == "*CONN" and row[0] == "*I":
                    output.write(" ".join(["*I", node(row[1])] + row[2:]) + "\n")
                elif part == "*CAP" and len(row) in (3, 4):
                    output.write(" ".join([row[0]] + [node(token) for token in row[1:-1]] + [row[-1]]) + "\n")
                elif part == "*RES" and len(row) == 4:
                    output.write(" ".join([row[0], node(row[1]), node(row[2]), row[3]]) + "\n")
                else:
                    raise CannotRun(f"{spef}: cannot read '{' '.join(row)}' in net {chip_net}")
    missing = sorted(set(chip) - {unescaped(port) for port, *_ in renamed.values()})
    if missing:
        raise CannotRun(f"{spef} has no net for the ports {', '.join(missing[:5])}"
                        f"{' and more' if len(missing) > 5 else ''}")
    return len(renamed)


def glob_pattern(glob):
    return re.compile("^" + re.escape(glob).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def read_list(path):
    """{(mode, check): [patterns]} from the list of ports without arcs."""
    listed = {}
    if not path.exists():
        raise CannotRun(f"no list of ports without arcs at {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "mode":
            continue
        if len(fields) != 4:
            raise CannotRun(f"{path} line {number} is not mode, ports, arcs and reason: {line!r}")
        checks = fields[2].split()
        if not checks or set(checks) - {"setup", "hold"}:
            raise CannotRun(f"{path} line {number} names arcs other than setup and hold: {fields[2]!r}")
        for check in checks:
            listed.setdefault((fields[0], check), []).extend(glob_pattern(glob) for glob in fields[1].split())
    return listed


def read_session(path):
    """Worst check slack and its port bit of each group and check over the passes, the same for bounds set by
    set_max_delay, and the session's other rows."""
    if not path.exists():
        raise CannotRun(f"{path} was not written")
    slacks = {}
    bounds = {}
    transitions = []
    notes = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack" and len(fields) == 7 and fields[6] in ("check", "path_delay"):
            _, _, group, check, value, bit, ending = fields
            found = slacks if ending == "check" else bounds
            found.setdefault((group, check), None)
            if value != "none":
                previous = found[(group, check)]
                if previous is None or float(value) < previous[0]:
                    found[(group, check)] = (float(value), bit)
        elif kind == "transition" and len(fields) == 5:
            transitions.append((fields[1], fields[2], float(fields[3]), float(fields[4])))
        elif kind in ("session", "derate", "load"):
            notes.append(" ".join(fields[1:]))
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            raise CannotRun(f"{path} line {number} cannot be read: {line!r}")
    if not ended:
        raise CannotRun(f"{path} has no end line")
    return slacks, bounds, transitions, notes


def compare(table, listed, mode, view, flat):
    """Rows of the group table and the list of failures."""
    rows = []
    failures = []
    grouped = set()
    for label, pattern, direction in GROUPS:
        members = [bit for bit, *_, group in table if group == label]
        grouped.update(members)
        if not members:
            failures.append(f"{label}: no such port on the block")
            continue
        row = [label]
        problems = []
        exempted = []
        for check in ("setup", "hold"):
            patterns = listed.get((mode, check), [])
            exempt = all(any(pattern.match(bit) for pattern in patterns) for bit in members)
            if (label, check) not in view or (label, check) not in flat:
                raise CannotRun(f"{label} {check} is missing from a session's results")
            from_views = view[(label, check)]
            from_flat = flat[(label, check)]
            if from_views is None and from_flat is None:
                row += ["-", "-", "-"]
                if exempt:
                    exempted.append(check)
                else:
                    problems.append(f"no {check} path")
                continue
            if from_views is None or from_flat is None:
                row += [f"{from_views[0]:.1f}" if from_views else "none",
                        f"{from_flat[0]:.1f}" if from_flat else "none", "-"]
                problems.append(f"{check} with {'flat timing' if from_views is None else 'the views'} only")
                continue
            difference = from_views[0] - from_flat[0]
            row += [f"{from_views[0]:.1f}", f"{from_flat[0]:.1f}", f"{difference:+.1f}"]
            if difference > OPTIMISTIC_PS or difference < -PESSIMISTIC_PS:
                kind = "optimistic" if difference > 0 else "pessimistic"
                problems.append(f"{check} {kind}")
                failures.append(f"{label}: {check} {difference:+.1f} ps {kind} (views {from_views[0]:.1f} at "
                                f"{from_views[1]}, flat {from_flat[0]:.1f} at {from_flat[1]})")
        failures += [f"{label}: {problem}" for problem in problems if "optimistic" not in problem
                     and "pessimistic" not in problem]
        if problems:
            row.append("FAIL: " + ", ".join(problems))
        elif exempted:
            row.append(f"pass, no {' or '.join(exempted)} (listed)")
        else:
            row.append("pass")
        rows.append(row)
    for bit, *_ in table:
        if bit not in grouped:
            failures.append(f"port {bit} is in no group")
    return rows, failures


def judge(prefix, sides, table, listed, mode):
    """Print one grade, mode and corner, and return its rows and failures."""
    view, view_bounds, view_transitions, view_notes = sides["views"]
    flat, flat_bounds, flat_transitions, flat_notes = sides["flat"]
    for side, notes in (("views", view_notes), ("flat", flat_notes)):
        for note in notes:
            say(f"{prefix} {side}: {note}")

    # Show the worst path under a set_max_delay bound of each group, which is not judged
    for group, check in sorted(set(view_bounds) | set(flat_bounds)):
        found = [bounds.get((group, check)) for bounds in (view_bounds, flat_bounds)]
        text = [f"{value[0]:.1f} at {value[1]}" if value else "none" for value in found]
        say(f"{prefix}: {group} {check} under set_max_delay, not judged: views {text[0]}, flat {text[1]}")
    for side, transitions in (("views", view_transitions), ("flat", flat_transitions)):
        for kind, name, smallest, largest in transitions:
            say(f"{prefix} {side}: {kind} transition at {name} {smallest:.1f} to {largest:.1f} ps")
    rows, failures = compare(table, listed, mode, view, flat)
    failures += check_transitions(view_transitions, "views") + check_transitions(flat_transitions, "flat")
    say(f"{prefix}: {'group':<20} {'setup':>8} {'flat':>8} {'diff':>6} {'hold':>8} {'flat':>8} {'diff':>6}  result")
    for row in rows:
        say(f"{prefix}: {row[0]:<20} {row[1]:>8} {row[2]:>8} {row[3]:>6} {row[4]:>8} {row[5]:>8} {row[6]:>6}  {row[7]}")
    for failure in failures:
        say(f"{prefix}: FAIL {failure}")
    return rows, failures


def check_transitions(transitions, label):
    failures = []
    low, high = TRANSITION_RANGE_PS
    for kind, name, smallest, largest in transitions:
        if smallest < low or largest > high:
            failures.append(f"{label}: {kind} transition at {name} is {smallest:.1f} to {largest:.1f} ps, "
                            f"outside {low:g} to {high:g} ps")
    return failures


def run_session(job, threads, timeout):
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(ROOT / "views" / "trial.tcl")]
    start = time.monotonic()
    try:
        with open(job["log"], "w") as log:
            result = subprocess.run(command, cwd=ROOT, env=job["env"], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = str(error)
    return job, status, time.monotonic() - start


def rst_table(title, rows):
    header = ["Mode", "Corner", "Group", "Setup, views", "Setup, flat", "Difference", "Hold, views", "Hold, flat",
              "Difference", "Result"]
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", nargs=4, action="append", required=True,
                        metavar=("LABEL", "BUILD", "FLAVOURS", "SDC_SUFFIX"),
                        help="a grade's label, build folder, threshold flavours and constraint suffix")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--late", default="views/ocv/mahogany_tgp_{mode}_{corner}_late.lib",
                        help="late view under the build folder")
    parser.add_argument("--early", default="views/ocv/mahogany_tgp_{mode}_{corner}_early.lib",
                        help="early view under the build folder")
    parser.add_argument("--list", default=str(ROOT / "views" / "ports_without_arcs.tsv"))
    parser.add_argument("--constraints", default=str(ROOT / "constraints"), help="folder of the modes' SDC files")
    parser.add_argument("--work", default="build/trial")
    parser.add_argument("--table", help="table file, WORK/trial.rst unless given")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    table_path = Path(args.table).resolve() if args.table else work / "trial.rst"

    # Write each grade's top netlist and queue its sessions
    jobs = []
    grades = []
    try:
        listed = read_list(Path(args.list).resolve())
        for label, build, flavours, suffix in args.grade:
            build = Path(build).resolve()
            folder = work / re.sub(r"[^A-Za-z0-9.]+", "_", label)
            table = write_chip(block_ports(build / "views" / "mahogany_tgp.v"), folder)
            say(f"{label}: chip_trial in {folder} with {len(table)} registers on the block's ports")
            grades.append((label, build, folder, table))
            for mode in args.modes:
                sdc = Path(args.constraints).resolve() / f"{mode}{suffix}.sdc"
                if not sdc.exists():
                    raise CannotRun(f"no {sdc}")
                for corner in args.corners:
                    views = {key: build / pattern.format(mode=mode, corner=corner)
                             for key, pattern in (("late", args.late), ("early", args.early))}
                    spef = build / "views" / f"mahogany_tgp_{corner}.spef"
                    for path in [spef, *views.values()]:
                        if not path.exists():
                            raise CannotRun(f"{path} is missing")
                    stitched = folder / f"port_nets_{corner}.spef"
                    if mode == args.modes[0]:
                        start = time.monotonic()
                        count = stitch_port_nets(spef, table, stitched)
                        say(f"{label}: {count} port nets of {spef.name} joined to chip_trial in "
                            f"{time.monotonic() - start:.0f} s")
                    for side in ("flat", "views"):
                        name = f"{mode}_{corner}_{side}"
                        env = dict(os.environ, MODE=mode, CORNER=corner, SIDE=side, VIEW_BUILD=str(build),
                                   VT_FLAVOURS=flavours, SDC=str(sdc), CHIP_DIR=str(folder),
                                   OUT=str(folder / f"{name}.tsv"), PORT_NETS=str(stitched),
                                   PORTS_WITHOUT_ARCS=str(Path(args.list).resolve()),
                                   VIEW_LATE=str(views["late"]), VIEW_EARLY=str(views["early"]))
                        (folder / f"{name}.tsv").unlink(missing_ok=True)
                        jobs.append({"grade": label, "mode": mode, "corner": corner, "side": side, "env": env,
                                     "log": folder / f"{name}.log", "out": folder / f"{name}.tsv"})
    except (CannotRun, OSError) as error:
        say(f"CANNOT RUN: {error}")
        return CANNOT_RUN

    # Run the sessions, flat ones first since they take longest
    jobs.sort(key=lambda job: job["side"] != "flat")
    say(f"{len(jobs)} sessions, {args.jobs} at a time, {args.threads} threads each")
    tables = {label: table for label, _, _, table in grades}
    finished = {}
    results = {}
    cannot_run = []
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, job, args.threads, args.timeout) for job in jobs]
        for future in concurrent.futures.as_completed(futures):
            job, status, elapsed = future.result()
            key = (job["grade"], job["mode"], job["corner"])
            prefix = " ".join(key)
            say(f"{prefix} {job['side']}: status {status}, {elapsed / 60:.1f} min, log {job['log']}")
            try:
                if status != 0:
                    raise CannotRun(f"{job['side']} session ended with status {status}, see {job['log']}")
                finished.setdefault(key, {})[job["side"]] = read_session(job["out"])
                if len(finished[key]) < 2:
                    continue
                rows, found = judge(prefix, finished[key], tables[key[0]], listed, key[1])
            except CannotRun as error:
                cannot_run.append(f"{prefix}: {error}")
                say(f"CANNOT RUN: {cannot_run[-1]}")
                continue
            results[key] = rows
            failures += [f"{prefix}: {failure}" for failure in found]

    # Write the tables
    text = []
    for label, build, _, _ in grades:
        rows = [[mode, corner] + row for mode in args.modes for corner in args.corners
                for row in results.get((label, mode, corner), [])]
        text.append(rst_table(f"{label} ({build}): worst chip register slack in ps", rows))
    table_path.parent.mkdir(parents=True, exist_ok=True)
    table_path.write_text("\n".join(text))
    say(f"wrote {table_path}")

    if cannot_run:
        say(f"CANNOT RUN: {len(cannot_run)} sessions")
        return CANNOT_RUN
    if failures:
        say(f"FAIL: {len(failures)} findings")
        return FAILED
    say("PASS: every group within +{:g} and -{:g} ps of flat timing".format(OPTIMISTIC_PS, PESSIMISTIC_PS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
