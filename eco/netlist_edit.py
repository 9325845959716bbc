# BIST compare ECO on the routed database
import glob
import gzip
import os
import re
import sys

import odb

ALL = (1 << 32) - 1


# Read each cell's output function from the kit's Liberty
def liberty_functions(lib_dir):
    functions = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            end = text.find("\n  cell", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
                found = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                if found and re.search(r'direction\s*:\s*output', pin.group(2)):
                    functions.setdefault(name, {})[pin.group(1)] = found.group(1)
    return functions


# Ternary values are pairs of masks over 32 patterns: (can be 0, can be 1)
def t_not(a):
    return (a[1], a[0])


def t_and(a, b):
    return (a[0] | b[0], a[1] & b[1])


def t_or(a, b):
    return (a[0] & b[0], a[1] | b[1])


def t_xor(a, b):
    return ((a[0] & b[0]) | (a[1] & b[1]), (a[0] & b[1]) | (a[1] & b[0]))


def parse_function(text):
    tokens = re.findall(r"\w+|[!()*+^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            return lambda values: t_not(inner(values))
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"cannot read '{text}'")
            node = inner
        elif token in ("0", "1"):
            constant = (0, ALL) if token == "1" else (ALL, 0)
            node = lambda values: constant
        else:
            node = lambda values, name=token: values[name]
        while peek() == "'":
            take()
            node = (lambda inner: lambda values: t_not(inner(values)))(node)
        return node

    def term():
        node = primary()
        while peek() in ("*",) or (peek() is not None and peek() not in ("+", "^", ")")):
            if peek() == "*":
                take()
            right = primary()
            node = (lambda left, right: lambda values: t_and(left(values), right(values)))(node, right)
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            right = term()
            node = (lambda left, right: lambda values: t_xor(left(values), right(values)))(node, right)
        return node

    def expression():
        node = xor_term()
        while peek() == "+":
            take()
            right = xor_term()
            node = (lambda left, right: lambda values: t_or(left(values), right(values)))(node, right)
        return node

    node = expression()
    if position != len(tokens):
        raise ValueError(f"cannot read '{text}'")
    return node


class Design:
    def __init__(self, block, functions):
        self.block = block
        self.functions = functions
        self.compiled = {}
        self.memo = {}
        self.variables = {}

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            self.compiled[key] = parse_function(text) if text else None
        return self.compiled[key]

    def is_buffer(self, inst):
        master = inst.getMaster().getName()
        outputs = self.functions.get(master, {})
        return len(outputs) == 1 and list(outputs.values())[0].strip("() ") == "A"

    # Evaluate a net over the 32 patterns of the BIST registers, X elsewhere
    def value(self, net, depth=40):
        name = net.getName()
        if name in self.memo:
            return self.memo[name]
        result = (ALL, ALL)
        driver = self.driver(net)
        if driver is not None and depth > 0:
            inst = driver.getInst()
            master = inst.getMaster()
            pin = driver.getMTerm().getName()
            if master.isSequential():
                for prefix, mask in self.variables.items():
                    if inst.getName().replace("\\", "").startswith(prefix):
                        state = (ALL ^ mask, mask)
                        result = t_not(state) if pin == "QN" else state
            elif not master.isBlock():
                node = self.function(master.getName(), pin)
                if node is not None:
                    values = {}
                    for iterm in inst.getITerms():
                        if iterm.isInputSignal():
                            source = iterm.getNet()
                            values[iterm.getMTerm().getName()] = (
                                self.value(source, depth - 1) if source is not None else (ALL, ALL))
                    result = node(values)
        self.memo[name] = result
        return result

    # Follow a net forward through buffers, giving the nets and the other sinks
    def buffer_tree(self, net):
        nets, sinks, stack = [], [], [net]
        while stack:
            current = stack.pop()
            nets.append(current)
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                if self.is_buffer(inst):
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            stack.append(output.getNet())
                else:
                    sinks.append(iterm)
        return nets, sinks

    def source_through_buffers(self, net):
        while True:
            driver = self.driver(net)
            if driver is None or not self.is_buffer(driver.getInst()):
                return net
            for iterm in driver.getInst().getITerms():
                if iterm.isInputSignal():
                    net = iterm.getNet()


    # Cells in the combinational fan-in of a set of pins
    def fanin_cells(self, iterms):
        cells, stack, seen = set(), list(iterms), set()
        while stack:
            net = stack.pop().getNet()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            driver = self.driver(net)
            if driver is None:
                continue
            inst = driver.getInst()
            if inst.getMaster().isSequential() or inst.getMaster().isBlock():
                continue
            cells.add(inst.getName())
            stack.extend(source for source in inst.getITerms() if source.isInputSignal())
        return cells


def pattern_mask(bit):
    return sum(1 << pattern for pattern in range(32) if (pattern >> bit) & 1)


MODE = pattern_mask(0)


def is_known(value, where=ALL):
    return (value[0] & value[1] & where) == 0


def table(value, where=ALL):
    return tuple((value[1] >> pattern) & 1 for pattern in range(32) if (where >> pattern) & 1)


def invert(bits):
    return tuple(1 - bit for bit in bits)


def say(text):
    print(f"eco edit: {text}", flush=True)


def main():
    import json
    start, plan_path, lib_dir = sys.argv[1:4]
    database = odb.dbDatabase.create()
    odb.read_db(database, start)
    block = database.getChip().getBlock()
    design = Design(block, liberty_functions(lib_dir))

    # Name the BIST registers that the test word is built from, as the RTL does
    design.variables = {
        "bist_mode$": pattern_mask(0),
        "bist_data$": pattern_mask(1),
        "bist_background[0]$": pattern_mask(2),
        "bist_background[1]$": pattern_mask(3),
        "bist_background[2]$": pattern_mask(4),
    }
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    fails = sorted((inst for inst in block.getInsts() if "bist_fail$" in inst.getName()), key=lambda inst: inst.getName())
    if len(macros) != 9 or len(fails) != 9:
        raise SystemExit(f"eco edit: expected 9 macros and 9 fail flags, found {len(macros)} and {len(fails)}")

    # Trace the write-port select of each macro bit back through its buffers.
    # With bist_mode set, its value is the test word of that bit.
    write_pins = []
    select_nets = {}
    select_values = {}
    for macro in macros:
        for iterm in macro.getITerms():
            pin = iterm.getMTerm().getName()
            if not pin.startswith("wd_in["):
                continue
            bit = int(pin[6:-1])
            write_pins.append(iterm)
            source = design.source_through_buffers(iterm.getNet())
            value = design.value(source)
            if not is_known(value, MODE):
                raise SystemExit(f"eco edit: {macro.getName()} bit {bit}: the select is not the test word in BIST mode")
            select_values[(macro.getName(), bit)] = value
            nets, _ = design.buffer_tree(source)
            for net in nets:
                select_nets.setdefault(net.getName(), set()).add((macro.getName(), bit))
    select_cells = design.fanin_cells(write_pins)
    say(f"{len(write_pins)} write-data pins, {len(select_cells)} cells on the select side")

    # Find the test-word nets that already exist, in either polarity
    words = {}
    for key, value in select_values.items():
        words[key] = table(value, MODE)
    existing = {}
    for name, value in design.memo.items():
        if not is_known(value):
            continue
        full = table(value)
        if any(full[pattern] != full[pattern ^ 1] for pattern in range(32)):
            continue
        existing.setdefault(table(value, MODE), []).append(name)

    # Pair each fail flag with the macro whose read data its compare reads
    rewires = []
    kept = []
    for fail in fails:
        cone = design.fanin_cells([fail.findITerm("D")])
        compare = cone - select_cells
        boundary = []
        for name in sorted(compare):
            inst = block.findInst(name)
            for iterm in inst.getITerms():
                if not iterm.isInputSignal() or iterm.getNet() is None:
                    continue
                net = iterm.getNet()
                driver = design.driver(net)
                if driver is not None and driver.getInst().getName() in compare:
                    continue
                boundary.append(iterm)
        read_macros = set()
        for name in compare:
            for iterm in block.findInst(name).getITerms():
                driver = design.driver(iterm.getNet()) if iterm.isInputSignal() and iterm.getNet() else None
                if driver is not None and driver.getInst().getMaster().isBlock():
                    read_macros.add(driver.getInst().getName())
        if len(read_macros) != 1:
            raise SystemExit(f"eco edit: {fail.getName()} compares the read data of {len(read_macros)} macros")
        macro = read_macros.pop()
        width = 128 if "256x128" in block.findInst(macro).getMaster().getName() else 64

        # Tables of this macro's select outputs, where they are known outright
        known = {}
        for bit in range(width):
            value = select_values[(macro, bit)]
            if is_known(value):
                known.setdefault(table(value), []).append(bit)

        for iterm in boundary:
            net = iterm.getNet()
            driver = design.driver(net)
            inst = driver.getInst() if driver else None
            pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
            if inst is not None and (inst.getMaster().isBlock() or inst.getMaster().isSequential()):
                kept.append((fail.getName(), pin, net.getName(), "register or read data"))
                continue
            bits = sorted(bit for name, bit in select_nets.get(net.getName(), ()) if name == macro)
            polarity = 1
            if not bits:
                # A complement of the select, ahead of an inverter
                complements, _ = design.buffer_tree(design.source_through_buffers(net))
                for load in (load for copy in complements for load in copy.getITerms()):
                    function = design.functions.get(load.getInst().getMaster().getName(), {}).get("Y", "")
                    if load.isInputSignal() and function.replace(" ", "") in ("!A", "(!A)"):
                        output = load.getInst().findITerm("Y").getNet()
                        copies, _ = design.buffer_tree(output) if output is not None else ([], [])
                        bits = sorted({bit for copy in copies for name, bit in select_nets.get(copy.getName(), ())
                                       if name == macro})
                        if bits:
                            polarity = 0
                            break
            if not bits:
                value = design.value(net)
                if is_known(value):
                    bits = known.get(table(value), [])
                    if not bits:
                        bits = known.get(invert(table(value)), [])
                        polarity = 0
            if len(bits) > 1:
                raise SystemExit(f"eco edit: {pin} reads a net that stands for bits {bits} of {macro}")
            if not bits:
                kept.append((fail.getName(), pin, net.getName(), "not a select output"))
                continue
            word = words[(macro, bits[0])]
            rewires.append({"pin": pin, "inst": iterm.getInst().getName(), "term": iterm.getMTerm().getName(),
                            "old": net.getName(), "macro": macro, "bit": bits[0],
                            "function": "".join(map(str, word if polarity else invert(word)))})
    # A pin in the cones of two flags is moved once
    unique = {}
    for rewire in rewires:
        seen = unique.setdefault(rewire["pin"], rewire)
        if seen["function"] != rewire["function"]:
            raise SystemExit(f"eco edit: {rewire['pin']} stands for two test-word functions")
    rewires = list(unique.values())
    say(f"{len(rewires)} compare inputs read the select, {len(kept)} other compare inputs stay")

    # Choose a source for each function the compare now needs
    sources = {}
    cells = []
    for function in sorted({rewire["function"] for rewire in rewires}):
        bits = tuple(int(char) for char in function)
        if bits in existing:
            sources[function] = {"net": sorted(existing[bits], key=lambda name: len(block.findNet(name).getITerms()))[0]}
        elif invert(bits) in existing:
            name = f"eco_word_{len(cells)}"
            source = sorted(existing[invert(bits)], key=lambda net: len(block.findNet(net).getITerms()))[0]
            cells.append({"name": name, "master": "INVx2_ASAP7_75t_L", "inputs": {"A": source}, "output": name})
            sources[function] = {"net": name, "new": True}
        else:
            found = None
            for first in sorted(existing):
                for second in sorted(existing):
                    joined = tuple(a ^ b for a, b in zip(first, second))
                    if joined == bits:
                        found = (first, second, "XOR2x2_ASAP7_75t_L")
                    elif invert(joined) == bits:
                        found = (first, second, "XNOR2x2_ASAP7_75t_L")
                    if found:
                        break
                if found:
                    break
            if found is None:
                raise SystemExit(f"eco edit: no two nets give the test-word function {function}")
            name = f"eco_word_{len(cells)}"
            pick = lambda bits: sorted(existing[bits], key=lambda net: len(block.findNet(net).getITerms()))[0]
            cells.append({"name": name, "master": found[2], "inputs": {"A": pick(found[0]), "B": pick(found[1])},
                          "output": name})
            sources[function] = {"net": name, "new": True}
    exact = sum(1 for source in sources.values() if "new" not in source)
    say(f"{len(sources)} test-word functions: {exact} carried by existing nets, {len(cells)} need a new cell")
    # Feed the new cells through one buffer on each net that more than two
    # of them read, so that the net carries one more load
    uses = {}
    for cell in cells:
        for net in cell["inputs"].values():
            uses[net] = uses.get(net, 0) + 1
    feeds = []
    for net, count in sorted(uses.items()):
        if count > 2:
            name = f"eco_feed_{len(feeds)}"
            feeds.append({"name": name, "master": "BUFx12f_ASAP7_75t_L", "inputs": {"A": net}, "output": name,
                          "near": [design.driver(block.findNet(net)).getInst().getName()]})
            for cell in cells:
                cell["inputs"] = {pin: name if source == net else source for pin, source in cell["inputs"].items()}
    for cell in cells:
        cell["near"] = sorted({design.driver(block.findNet(net)).getInst().getName()
                               for net in cell["inputs"].values() if not net.startswith("eco_feed_")}
                              | {net for net in cell["inputs"].values() if net.startswith("eco_feed_")})
    cells = feeds + cells
    say(f"{len(feeds)} buffers feed the new cells")

    # Buffer each test word into the lanes: one buffer beside its driver, so
    # that an existing net carries one more load, and in each lane a buffer
    # among the compare inputs it feeds
    buffers = 0
    for number, function in enumerate(sorted(sources)):
        source = sources[function]["net"]
        root = f"eco_root_{number}"
        driver = source if sources[function].get("new") else design.driver(block.findNet(source)).getInst().getName()
        cells.append({"name": root, "master": "BUFx6f_ASAP7_75t_L", "inputs": {"A": source}, "output": root,
                      "near": [driver]})
        source = root
        buffers += 1
        lanes = {}
        for rewire in rewires:
            if rewire["function"] == function:
                lane = re.match(r"g_lane\\?\[(\d+)\\?\]", rewire["macro"]).group(1)
                lanes.setdefault(lane, []).append(rewire)
        for lane, group in sorted(lanes.items()):
            name = f"eco_lane{lane}_{number}"
            cells.append({"name": name, "master": "BUFx4f_ASAP7_75t_L", "inputs": {"A": source}, "output": name,
                          "near": sorted({rewire["inst"] for rewire in group})})
            for rewire in group:
                rewire["new"] = name
            buffers += 1
    say(f"{buffers} buffers carry the test words into the lanes")

    # Name each new cell after its output net, with a suffix, since a netlist
    # cannot give a cell and a net one name
    for cell in cells:
        cell["name"] = f"{cell['output']}_cell"
        cell["near"] = [f"{near}_cell" if near.startswith("eco_") else near for near in cell["near"]]
    # Every net that loses a compare input must still drive a load
    moved = {(rewire["inst"], rewire["term"]) for rewire in rewires}
    for name in sorted({rewire["old"] for rewire in rewires}):
        net = block.findNet(name)
        loads = [iterm for iterm in net.getITerms()
                 if iterm.isInputSignal() and (iterm.getInst().getName(), iterm.getMTerm().getName()) not in moved]
        if not loads and not list(net.getBTerms()):
            raise SystemExit(f"eco edit: the edit would leave {name} without a load")
    say(f"{len({rewire['old'] for rewire in rewires})} select-side nets lose a compare input and keep other loads")
    per_macro = {}
    for rewire in rewires:
        per_macro[rewire["macro"]] = per_macro.get(rewire["macro"], 0) + 1
    for macro, count in sorted(per_macro.items()):
        say(f"{macro.replace(chr(92), '')}: {count} compare inputs")
    with open(plan_path, "w") as file:
        json.dump({"start": start, "rewires": rewires, "cells": cells, "kept": kept}, file, indent=1)
    say(f"wrote {plan_path}")


if __name__ == "__main__":
    main()
