#!/usr/bin/env python3
"""Four-state run for unknown control outputs after reset"""

import argparse
import re
import subprocess
import sys
import threading
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_setup import build, elaborate, macro_model, netlist_of, rtl_sources, say  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CANNOT_RUN = 2
COMPILE_SECONDS = 900
RUN_SECONDS = 1800

KNOWN_LINE = re.compile(r"^(xprop: .*|\S+: \$finish called at .*|warning: ce_in=1, .*)$")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
FLOP_CELL = re.compile(r"^(DFFHQNx[0-9]|SDFHx[0-9])_ASAP7_75t_(L|R|SL)$")
CELL_MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\s*$", re.M | re.S)
# Yosys names each flip-flop after its cell type, so a register that the RTL leaves
# without a reset ends in $_DFF_P_ or $_DFFE_PP_, and one with a reset in $_SDFF...
UNRESET_FLOP = re.compile(r"\$_DFFE?_[PN]{1,2}_\s*$")


def sources(args, folder):
    """The design files, with a case file standing in for the RTL file of each module that it holds."""
    if args.netlist:
        netlist = Path(args.netlist)
        if not netlist.is_file():
            raise FileNotFoundError(f"netlist {netlist} is missing")
        if netlist.suffix == ".odb":
            netlist = netlist_of(netlist.resolve(), folder)
            say(f"check-xprop: wrote its netlist to {netlist}")
        design = [netlist]
    else:
        design = [Path(name) for name in args.rtl] if args.rtl else rtl_sources(ROOT, args.design)
    if args.case:
        case = Path(args.case)
        replaced = set(MODULE.findall(case.read_text()))
        kept = [path for path in design if not replaced & set(MODULE.findall(path.read_text()))]
        if len(kept) == len(design):
            raise ValueError(f"{case} replaces no design file")
        say(f"check-xprop: {case} stands in for {', '.join(sorted(replaced))}")
        design = kept + [case]
    if args.via_yosys and not args.netlist:
        say("check-xprop: flattening the RTL with yosys")
        design = [elaborate(design, folder / "elaborated")]
    models = [macro_model(name, folder / "models") for name in ("fakeram_256x128", "fakeram_256x64")]
    cells, _, _ = build(folder / "cells")
    if args.netlist:
        cells = unreset_starts(cells, design[0], folder / "cells")
    return design, models, cells


def flop_model(name):
    """A flip-flop cell that starts at a random value where the RTL gave it no reset."""
    scan = name.startswith("SDFH")
    ports = "QN, D, SE, SI, CLK" if scan else "QN, D, CLK"
    inputs = "D, SE, SI, CLK" if scan else "D, CLK"
    data = "SE ? SI : D" if scan else "D"
    return f"""module {name} ({ports});
	output QN;
	input {inputs};
	reg state;
	function automatic bit unreset(input string path);
		for (int i = 0; i + 8 <= path.len(); i++)
			if (path.substr(i, i + 7) == "$_DFF_P_" || path.substr(i, i + 7) == "$_DFF_N_" ||
			    (i + 10 <= path.len() && path.substr(i, i + 5) == "$_DFFE" && path.substr(i + 9, i + 9) == "_"))
				return 1;
		return 0;
	endfunction
	initial begin
		state = 1'bx;
		if (unreset($sformatf("%m")))
			state = $urandom % 2;
	end
	always @(posedge CLK)
		state <= {data};
	assign #0.01 QN = ~state;
endmodule
"""


def unreset_starts(cells, netlist, folder):
    """Replace the flip-flop cells with models that start unknown, except that a
    register which the RTL leaves without a reset starts at a random value, as in
    silicon. Gate-level pessimism otherwise carries the unknown start of such a
    register through reconverging logic that the RTL masks."""
    text = Path(cells).read_text()
    replaced = []

    def swap(match):
        if FLOP_CELL.match(match.group(1)):
            replaced.append(match.group(1))
            return flop_model(match.group(1))
        return match.group(0)

    text = CELL_MODULE.sub(swap, text)
    if not replaced:
        raise ValueError(f"{cells} holds no flip-flop cell to replace")
    target = Path(folder) / "cells_xprop.v"
    target.write_text(text)
    names = re.findall(r"^\s*(?:DFFHQNx[0-9]|SDFHx[0-9])_ASAP7_75t_\w+\s+(\\\S+|\S+)", Path(netlist).read_text(), re.M)
    unreset = sum(1 for name in names if UNRESET_FLOP.search(name))
    if not names:
        raise ValueError(f"{netlist} holds no flip-flop")
    say(f"check-xprop: {len(names)} flip-flops; the {unreset} that the RTL leaves without a reset start at random"
        " values, the rest unknown")
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="a gate-level netlist, or an OpenROAD database, in place of the RTL")
    parser.add_argument("--rtl", nargs="+", help="RTL files in place of design.json's list")
    parser.add_argument("--design", help="a design file whose RTL list replaces design.json's, such as the ECO's")
    parser.add_argument("--via-yosys", action="store_true",
                        help="flatten the RTL with yosys first, for constructs that iverilog cannot read")
    parser.add_argument("--case", help="a file whose modules replace the design's")
    parser.add_argument("--build", default=str(ROOT / "build/checks/xprop"))
    args = parser.parse_args()
    folder = Path(args.build).resolve() / ("netlist" if args.netlist else "rtl")
    folder.mkdir(parents=True, exist_ok=True)
    what = f"netlist {args.netlist}" if args.netlist else "RTL flattened by yosys" if args.via_yosys else "RTL"
    if args.design and not args.netlist:
        what += f" of {args.design}"

    # compile
    try:
        design, models, cells = sources(args, folder)
        say(f"check-xprop: compiling the {what} with iverilog ({len(design)} design files)")
        command = ["iverilog", "-g2012", "-s", "xprop_tb", "-I", str(ROOT / "tests"), "-o", str(folder / "xprop.vvp"),
                   str(ROOT / "tests/xprop_tb.sv"), *map(str, design), *map(str, models), str(cells)]
        (folder / "compile.cmd").write_text(" ".join(command) + "\n")
        result = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_SECONDS)
        (folder / "compile.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            say((result.stdout + result.stderr)[-4000:])
            raise RuntimeError(f"iverilog failed, see {folder / 'compile.log'}")
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        say(f"check-xprop: {error}")
        say("check-xprop: FAIL (cannot run)")
        return CANNOT_RUN

    # simulate
    say("check-xprop: simulating")
    command = ["vvp", "-n", str(folder / "xprop.vvp")]
    try:
        run = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=folder)
    except OSError as error:
        say(f"check-xprop: {error}")
        say("check-xprop: FAIL (cannot run)")
        return CANNOT_RUN
    timer = threading.Timer(RUN_SECONDS, run.kill)
    timer.start()
    problems = []
    released = False
    result_line = None
    with open(folder / "run.log", "w") as log:
        for line in run.stdout:
            log.write(line)
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if not KNOWN_LINE.match(line):
                problems.append(f"unparsed line: {line}")
                continue
            if line.startswith("warning: ce_in=1"):
                # A macro that sees an unknown address or write enable while enabled loses its contents.
                if released:
                    problems.append(f"macro control unknown while enabled: {line}")
                continue
            if line.startswith("xprop: core reset released"):
                released = True
            if line.startswith("xprop: RESULT"):
                result_line = line
            if line.startswith(("xprop: unknown", "xprop: ERROR")):
                problems.append(line[len("xprop: "):])
            if line.startswith("xprop:") and not line.startswith("xprop: unknown"):
                say("    " + line[len("xprop: "):])
    code = run.wait()
    if not timer.is_alive():
        problems.append(f"the simulation was stopped after {RUN_SECONDS} s")
    timer.cancel()
    if code != 0:
        problems.append(f"vvp exited with {code}")
    if result_line is None:
        problems.append("the bench gave no result")
    elif result_line != "xprop: RESULT PASS":
        problems.append(result_line[len("xprop: "):])

    for problem in problems[:30]:
        say(f"check-xprop: {problem}")
    if len(problems) > 30:
        say(f"check-xprop: and {len(problems) - 30} more, see {folder / 'run.log'}")
    if problems:
        say(f"check-xprop: FAIL ({what})")
        return 1
    say(f"check-xprop: PASS ({what})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
