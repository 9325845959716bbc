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
LEG_KINDS = ("leg_swap", "leg_invert", "leg_stuck")
KINDS = ("none", "stuck0", "stuck1", "coupling", "address", "bridge", "far_bridge", "bit_coupling", "retention",
         *LEG_KINDS)

# A case simulates 25.8 us, most of it the 20,516 cycles of BIST, which takes up to 2 min
# on the synthesized netlist and several on the routed one. Allow an hour for a loaded machine.
COMPILE_SECONDS = 900
RUN_SECONDS = 3600

KNOWN_LINE = re.compile(r"^(bist: .*|fault: \S+ in \S+|\S+: \$finish called at .*)$")


def wrapper_path(index):
    """The wrapper instance of BIST_FAIL bit index."""
    lane, kind = divmod(index, 3)
    unit = ["u_cdf_store.cdf_even", "u_cdf_store.cdf_odd", "u_tile_buffer.tile_buf"][kind]
    return f"g_lane[{lane}].u_lane.{unit}"


def macro_path(index):
    """The macro instance of BIST_FAIL bit index."""
    return f"{wrapper_path(index)}.u_macro"


def read_cases(path):
    """Cases as (name, kind, macro index, retention cycles, missed). A case that ends in
    'missed' plants its fault and expects BIST to pass all the same."""
    cases = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        missed = fields[-1] == "missed"
        if missed:
            fields.pop()
        if len(fields) not in (3, 4) or fields[1] not in KINDS:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        name, kind, macro = fields[:3]
        index = None if macro == "-" else int(macro)
        if (kind == "none") != (index is None) or (index is not None and not 0 <= index < 3 * LANES):
            raise ValueError(f"{path}:{number}: a fault needs a macro from 0 to {3 * LANES - 1}, a good case none")
        if (len(fields) == 4) != (kind == "retention"):
            raise ValueError(f"{path}:{number}: a retention fault, and only that, takes a time in cycles")
        if missed and kind == "none":
            raise ValueError(f"{path}:{number}: a good case has no fault to miss")
        retention = int(fields[3]) if len(fields) == 4 else None
        cases.append((name, kind, index, retention, missed))
    if not cases:
        raise ValueError(f"{path} holds no case")
    return cases


def design_sources(folder, rtl, design, via_yosys, netlist):
    if netlist:
        if not netlist.is_file():
            raise FileNotFoundError(f"netlist {netlist} is missing")
        if netlist.suffix == ".odb":
            netlist = netlist_of(netlist.resolve(), folder)
            say(f"check-bist-fault: wrote its netlist to {netlist}")
        return [netlist]
    sources = rtl or rtl_sources(ROOT, design)
    if via_yosys:
        say("check-bist-fault: flattening the RTL with yosys")
        sources = [elaborate(sources, folder / "elaborated")]
    return sources


# A fault on the BIST leg of the write-port select, planted in a copy of the wrapper.
# The copy leaves the RTL alone until +leg_macro names the instance and +leg_fault the fault.
LEG_SELECT = re.compile(r"^([ \t]*)assign\s+macro_wdata\s*=\s*bist_mode\s*\?\s*test_word\s*:\s*wdata\s*;", re.M)
TEST_WORD = re.compile(r"^\s*logic\s*\[(\d+):0\]\s*test_word\s*;", re.M)
LEG_FAULT = """{indent}// Planted BIST leg fault (bits 0 and 1 swapped, bit 0 inverted, or bit 2 held at 1)
    logic [{msb}:0] leg_word;
    int leg_kind = 0;
    string leg_path;
    string leg_target;
    string leg_fault;

    initial begin
        leg_path = $sformatf("%m");
        if ($value$plusargs("leg_macro=%s", leg_target) && $value$plusargs("leg_fault=%s", leg_fault)
            && leg_target.len() <= leg_path.len()
            && leg_path.substr(leg_path.len() - leg_target.len(), leg_path.len() - 1) == leg_target) begin
            if (leg_fault == "swap")
                leg_kind = 1;
            else if (leg_fault == "invert")
                leg_kind = 2;
            else if (leg_fault == "stuck")
                leg_kind = 3;
            else
                $display("bist: ERROR unknown leg fault %s", leg_fault);
            $display("fault: leg_%s in %s", leg_fault, leg_path);
        end
    end

    always_comb begin
        leg_word = test_word;
        if (leg_kind == 1) begin
            leg_word[0] = test_word[1];
            leg_word[1] = test_word[0];
        end
        if (leg_kind == 2)
            leg_word[0] = ~test_word[0];
        if (leg_kind == 3)
            leg_word[2] = 1'b1;
    end

{indent}assign macro_wdata = bist_mode ? leg_word : wdata;"""


def plant_leg_faults(sources, folder):
    """The sources with each SRAM wrapper replaced by a copy that can hold a leg fault."""
    folder.mkdir(parents=True, exist_ok=True)
    planted = []
    result = []
    for path in sources:
        text = Path(path).read_text()
        module = re.search(r"^\s*module\s+(mtgp_sram_\w+)", text, re.M)
        if not module:
            result.append(path)
            continue
        width = TEST_WORD.search(text)
        if len(LEG_SELECT.findall(text)) != 1 or not width:
            raise ValueError(f"{path} has no single test-word select on the write port to plant a leg fault in")
        copy = folder / Path(path).name
        text = LEG_SELECT.sub(lambda match: LEG_FAULT.format(msb=width.group(1), indent=match.group(1)), text)
        copy.write_text(text)
        planted.append(module.group(1))
        result.append(copy)
    if sorted(planted) != ["mtgp_sram_256x128", "mtgp_sram_256x64"]:
        raise ValueError(f"expected both SRAM wrappers among the sources, found {', '.join(planted) or 'none'}")
    say(f"check-bist-fault: planted the leg fault hooks in copies of {' and '.join(planted)}")
    return result


def compile_bench(folder, sources):
    folder.mkdir(parents=True, exist_ok=True)
    cells, _, _ = build(folder / "cells")
    sources = [str(path) for path in sources]
    say(f"check-bist-fault: compiling the bench in {folder} with iverilog")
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


def run_case(folder, bench, case):
    name, kind, index, retention, missed = case
    expected = 0 if index is None or missed else 1 << index
    leg = kind in LEG_KINDS
    faulty_path = None if index is None else wrapper_path(index) if leg else macro_path(index)
    command = ["vvp", "-n", str(bench / "bist_fault.vvp"), f"+expect_fail={expected:x}"]
    if leg:
        command += [f"+leg_fault={kind[len('leg_'):]}", f"+leg_macro={faulty_path}"]
    elif index is not None:
        command += [f"+fault_kind={kind}", f"+fault_macro={faulty_path}"]
    if retention is not None:
        command.append(f"+retention_cycles={retention}")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS, cwd=bench)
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
    if index is not None and (len(faults) != 1 or faulty_path not in faults[0]):
        problems.append(f"expected one fault in {faulty_path}, the models reported {len(faults)}")
    problems += [line for line in lines if line.startswith("bist: ERROR")]
    if result.returncode != 0:
        problems.append(f"vvp exited with {result.returncode}")
    if "bist: RESULT PASS" not in lines:
        problems.append("the bench did not pass")
    shown = [line for line in lines if line.startswith(("bist: STATUS", "bist: done"))]
    return name, not problems, shown + problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", nargs="+", default=[str(ROOT / "tests/cases/check_bist_fault_cases.txt")])
    parser.add_argument("--build", default=str(ROOT / "build/checks/bist"))
    parser.add_argument("--rtl", nargs="+", help="RTL files in place of design.json's list")
    parser.add_argument("--design", help="a design file whose RTL list replaces design.json's, such as the ECO's")
    parser.add_argument("--via-yosys", action="store_true",
                        help="flatten the RTL with yosys first, for constructs that iverilog cannot read")
    parser.add_argument("--netlist", help="a gate-level netlist, or an OpenROAD database, in place of the RTL")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    folder = Path(args.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    # Leg faults get a bench of their own, so that every other case runs on the design's own files.
    try:
        cases = []
        for path in args.cases:
            cases += read_cases(path)
            say(f"check-bist-fault: cases from {path}")
        names = [case[0] for case in cases]
        if len(set(names)) != len(names):
            raise ValueError("two cases share a name")
        leg_cases = [case for case in cases if case[1] in LEG_KINDS]
        if leg_cases and (args.netlist or args.via_yosys):
            raise ValueError("a leg fault is planted in a copy of the RTL wrappers, so it needs the RTL read by iverilog")
        sources = design_sources(folder, [Path(name) for name in args.rtl or []], args.design, args.via_yosys,
                                 Path(args.netlist) if args.netlist else None)
        say(f"check-bist-fault: {len(cases)} cases, {len(leg_cases)} of them on the select's BIST leg")
        benches = {}
        if len(leg_cases) < len(cases):
            compile_bench(folder, sources)
            benches[False] = folder
        if leg_cases:
            compile_bench(folder / "leg", plant_leg_faults(sources, folder / "leg" / "rtl"))
            benches[True] = folder / "leg"
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        say(f"check-bist-fault: {error}")
        say("check-bist-fault: FAIL (cannot run)")
        return CANNOT_RUN

    failed = []
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, ok, notes in pool.map(lambda case: run_case(folder, benches[case[1] in LEG_KINDS], case), cases):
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
