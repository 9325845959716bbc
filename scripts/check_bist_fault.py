#!/usr/bin/env python3
"""Memory BIST against faulty RAM models"""

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_setup import build, elaborate, netlist_of, rtl_sources, say  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CANNOT_RUN = 2
LANES = 3
KINDS = ("none", "stuck0", "stuck1", "coupling", "address", "bridge", "far_bridge", "bit_coupling", "retention")

# A case simulates 25.8 us, most of it the 20,516 cycles of BIST, which takes up to 2 min
# on the synthesized netlist and several on the routed one. Allow an hour for a loaded machine.
COMPILE_SECONDS = 900
RUN_SECONDS = 3600

KNOWN_LINE = re.compile(r"^(bist: .*|fault: \S+ in \S+|\S+: \$finish called at .*)$")


def macro_path(index):
    """The wrapper instance of BIST_FAIL bit index."""
    lane, kind = divmod(index, 3)
    unit = ["u_cdf_store.cdf_even", "u_cdf_store.cdf_odd", "u_tile_buffer.tile_buf"][kind]
    return f"g_lane[{lane}].u_lane.{unit}.u_macro"


def read_cases(path):
    cases = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) not in (3, 4) or fields[1] not in KINDS:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        name, kind, macro = fields[:3]
        index = None if macro == "-" else int(macro)
        if (kind == "none") != (index is None) or (index is not None and not 0 <= index < 3 * LANES):
            raise ValueError(f"{path}:{number}: a fault needs a macro from 0 to {3 * LANES - 1}, a good case none")
        if (len(fields) == 4) != (kind == "retention"):
            raise ValueError(f"{path}:{number}: a retention fault, and only that, takes a time in cycles")
        retention = int(fields[3]) if len(fields) == 4 else None
        cases.append((name, kind, index, retention))
    if not cases:
        raise ValueError(f"{path} holds no case")
    return cases


def compile_bench(folder, rtl, via_yosys, netlist):
    cells, _, _ = build(folder / "cells")
    sources = rtl or rtl_sources(ROOT)
    if netlist:
        if not netlist.is_file():
            raise FileNotFoundError(f"netlist {netlist} is missing")
        if netlist.suffix == ".odb":
            netlist = netlist_of(netlist.resolve(), folder)
            say(f"check-bist-fault: wrote its netlist to {netlist}")
        sources = [netlist]
    elif via_yosys:
        say("check-bist-fault: flattening the RTL with yosys")
        sources = [elaborate(sources, folder / "elaborated")]
    sources = [str(path) for path in sources]
    say("check-bist-fault: compiling the bench with iverilog")
    models = [ROOT / "tests/cases/check_bist_fault_ram_256x128.v", ROOT / "tests/cases/check_bist_fault_ram_256x64.v"]
    command = ["iverilog", "-g2012", "-s", "bist_fault_tb", "-I", str(ROOT / "tests"), "-I", str(ROOT / "tests/cases"),
               "-o", str(folder / "bist_fault.vvp"), str(ROOT / "tests/bist_fault_tb.sv"), *sources,
               *map(str, models), str(cells)]
    (folder / "compile.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_SECONDS)
    (folder / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        say(result.stdout + result.stderr)
        raise RuntimeError(f"iverilog failed, see {folder / 'compile.log'}")


def run_case(folder, case):
    name, kind, index, retention = case
    expected = 0 if index is None else 1 << index
    command = ["vvp", "-n", str(folder / "bist_fault.vvp"), f"+expect_fail={expected:x}"]
    if index is not None:
        command += [f"+fault_kind={kind}", f"+fault_macro={macro_path(index)}"]
    if retention is not None:
        command.append(f"+retention_cycles={retention}")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS, cwd=folder)
    except subprocess.TimeoutExpired:
        return name, False, [f"timed out after {RUN_SECONDS} s"]
    except OSError as error:
        return name, False, [f"cannot run vvp: {error}"]
    output = result.stdout + result.stderr
    (folder / f"{name}.log").write_text(" ".join(command) + "\n" + output)
    lines = [line for line in output.splitlines() if line.strip()]
    problems = [f"memory control unknown while enabled: {line}" if line.startswith("warning: ce_in=1")
                else f"unparsed line: {line}" for line in lines if not KNOWN_LINE.match(line)]
    faults = [line for line in lines if line.startswith("fault: ")]
    if index is None and faults:
        problems.append(f"a fault was injected in the good case: {faults[0]}")
    if index is not None and (len(faults) != 1 or macro_path(index) not in faults[0]):
        problems.append(f"expected one fault in {macro_path(index)}, the models reported {len(faults)}")
    problems += [line for line in lines if line.startswith("bist: ERROR")]
    if result.returncode != 0:
        problems.append(f"vvp exited with {result.returncode}")
    if "bist: RESULT PASS" not in lines:
        problems.append("the bench did not pass")
    shown = [line for line in lines if line.startswith(("bist: STATUS", "bist: done"))]
    return name, not problems, shown + problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=str(ROOT / "tests/cases/check_bist_fault_cases.txt"))
    parser.add_argument("--build", default=str(ROOT / "build/checks/bist"))
    parser.add_argument("--rtl", nargs="+", help="RTL files in place of design.json's list")
    parser.add_argument("--via-yosys", action="store_true",
                        help="flatten the RTL with yosys first, for constructs that iverilog cannot read")
    parser.add_argument("--netlist", help="a gate-level netlist, or an OpenROAD database, in place of the RTL")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    folder = Path(args.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    try:
        cases = read_cases(args.cases)
        say(f"check-bist-fault: {len(cases)} cases from {args.cases}")
        compile_bench(folder, [Path(name) for name in args.rtl or []], args.via_yosys,
                      Path(args.netlist) if args.netlist else None)
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        say(f"check-bist-fault: {error}")
        say("check-bist-fault: FAIL (cannot run)")
        return CANNOT_RUN

    failed = []
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, ok, notes in pool.map(lambda case: run_case(folder, case), cases):
            say(f"check-bist-fault: {name}: {'pass' if ok else 'FAIL'}")
            for note in notes:
                say(f"    {note}")
            if not ok:
                failed.append(name)

    if failed:
        say(f"check-bist-fault: FAIL ({len(failed)} of {len(cases)} cases: {', '.join(failed)})")
        return 1
    say(f"check-bist-fault: PASS ({len(cases)} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
