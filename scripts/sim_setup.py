"""Simulation setup for the check scripts"""

import json
import os
import re
import subprocess
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
MODEL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MACRO_DIR = FLOW_HOME / "platforms/asap7/verilog"
MODEL_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
SUFFIXES = ["_R", "_L", "_SL", "_SRAM"]

# physical cells that the kit ships without a model
PORTLESS = ["DECAPx2b_ASAP7_75t", "TAPCELL_WITH_FILLER_ASAP7_75t"]

MODULE = re.compile(r"^module\s+(\w+)_R\b.*?^endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def build(folder):
    """Write the library into folder. Returns its path, the output pins of every cell, and
    the kind (buffer or inverter) of each cell with one input A and one output Y."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    primitives = {}
    modules = []
    for name in MODEL_FILES:
        path = MODEL_DIR / name
        if not path.is_file():
            raise FileNotFoundError(f"cell model {path} is missing")
        text = path.read_text()
        for primitive in PRIMITIVE.findall(text):
            primitives.setdefault(primitive.split("(", 1)[0].split()[1], primitive)
        for match in MODULE.finditer(text):
            body = match.group(0)
            # Delay flop and latch outputs by 10 ps, because clock buffers switch in zero time
            # and a zero-delay flop would race the flop after it.
            body = STORAGE_OUTPUT.sub(r"\1buf #(0.01) (\2, \3);", body)
            modules.append((match.group(1), body))
    if not modules:
        raise ValueError(f"no cell module found under {MODEL_DIR}")

    lines = ["`timescale 1ns/10ps", ""]
    lines += primitives.values()
    outputs = {}
    unary = {}
    for base, body in modules:
        outputs[base] = {pin for group in re.findall(r"^\s*output\s+([^;]+);", body, re.M)
                         for pin in re.split(r"\s*,\s*", group.strip())}
        if re.search(rf"^module {base}_R \(Y, A\);", body, re.M):
            if re.search(r"^\s*buf \(Y, A\);", body, re.M):
                unary[base] = "buffer"
            elif re.search(r"^\s*not \(Y, A\);", body, re.M):
                unary[base] = "inverter"
        for suffix in SUFFIXES:
            lines.append(body.replace(f"module {base}_R", f"module {base}{suffix}", 1))
    for base in PORTLESS:
        outputs[base] = set()
        for suffix in SUFFIXES:
            lines.append(f"module {base}{suffix};\nendmodule")
    target = folder / "asap7_cells.v"
    text = "\n\n".join(lines) + "\n"
    if not target.is_file() or target.read_text() != text:
        target.write_text(text)
    return target, outputs, unary


def base_name(master):
    """The cell name without its threshold-voltage suffix."""
    for suffix in SUFFIXES:
        if master.endswith(suffix):
            return master[: -len(suffix)]
    return master


def macro_model(name, folder):
    """A run-time copy of the kit's model of macro name, with writes that replace the word."""
    path = MACRO_DIR / f"{name}.v"
    if not path.is_file():
        raise FileNotFoundError(f"macro model {path} is missing")
    text = path.read_text()
    # The kit's model ORs each write into the old word, so a word that starts unknown never becomes known.
    fixed, count = re.subn(r"(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;", r"\1;", text)
    if count != 1:
        raise ValueError(f"{path} no longer has the write that the copy corrects")
    # Drop the timing placeholders, whose edge path iverilog cannot parse.
    fixed, count = re.subn(r"\n\s*specify\b.*?\bendspecify\b", "\n", fixed, flags=re.S)
    if count != 1:
        raise ValueError(f"{path} no longer has the specify block that the copy drops")
    target = Path(folder) / f"{name}.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    fixed = f'`line 1 "{path}" 0\n' + fixed
    if not target.is_file() or target.read_text() != fixed:
        target.write_text(fixed)
    return target


def rtl_sources(root, design=None):
    """The RTL files in the order of a design file, by default design.json, else every file under rtl/.
    The design file's paths are relative to root."""
    root = Path(root)
    if design is not None:
        design = Path(design)
        if not design.is_file():
            raise FileNotFoundError(f"design file {design} is missing")
    else:
        design = root / "design.json"
    if design.is_file():
        files = [root / name for name in json.loads(design.read_text())["files"]]
    else:
        files = sorted((root / "rtl").glob("*.sv"))
    if not files:
        raise FileNotFoundError("no RTL file found")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise FileNotFoundError(f"RTL files missing: {', '.join(missing)}")
    if not any(path.name == "mahogany_tgp.sv" for path in files):
        raise FileNotFoundError("the top mahogany_tgp.sv is not among the RTL files")
    return files


def say(text):
    print(text, flush=True)


# ports of the cells that the RTL instantiates, as yosys blackboxes
BLACKBOXES = """
(* blackbox *) module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in,
    input [127:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,
    input [63:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); endmodule
"""


def elaborate(files, folder, top="mahogany_tgp"):
    """Flatten the RTL with yosys into plain Verilog that iverilog reads, and return its path."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "blackboxes.v").write_text(BLACKBOXES)
    target = folder / f"{top}_elaborated.v"
    script = (f"read_verilog -lib {folder / 'blackboxes.v'}; "
              f"read_slang --top {top} {' '.join(str(path) for path in files)}; "
              f"hierarchy -top {top}; proc; opt_clean; write_verilog -noattr {target}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=900,
                            env={**os.environ, "TMPDIR": "/tmp"})
    (folder / "yosys.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not target.is_file():
        raise RuntimeError(f"yosys could not elaborate the RTL, see {folder / 'yosys.log'}")
    return target


def netlist_of(database, folder):
    """Write the Verilog netlist of an OpenROAD database."""
    target = folder / f"{database.stem}.v"
    script = folder / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {target}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True, timeout=1200)
    (folder / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not target.is_file():
        raise OSError(f"openroad could not write the netlist of {database}, see {folder / 'write_netlist.log'}")
    return target
