#!/usr/bin/env python3
"""Database digest"""

# Run as: openroad -python -no_init -exit scripts/db_digest.py DATABASE OUT [--against REFERENCE]
import hashlib
import sys

import odb


def say(text):
    print(f"db-digest: {text}", flush=True)


def digest(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    figures = {}

    # Instances with master, place, orientation and status
    instances = hashlib.sha256()
    count = 0
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        x, y = inst.getLocation()
        instances.update(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()} "
                         f"{inst.getPlacementStatus()}\n".encode())
        count += 1
    figures["instances"] = (count, instances.hexdigest())

    # Connections of every signal net
    connections = hashlib.sha256()
    wires = hashlib.sha256()
    special = hashlib.sha256()
    signal_nets = 0
    special_nets = 0
    for net in sorted(block.getNets(), key=lambda net: net.getName()):
        pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        pins += sorted(f"PIN/{bterm.getName()}" for bterm in net.getBTerms())
        connections.update(f"{net.getName()} {' '.join(pins)}\n".encode())
        if net.isSpecial():
            special_nets += 1
            for swire in net.getSWires():
                for box in swire.getWires():
                    special.update(f"{net.getName()} {box.getTechLayer().getName() if not box.isVia() else 'via'} "
                                   f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n".encode())
            continue
        signal_nets += 1

        # Each wire opcode by opcode, with its layer, points and vias. A patch
        # (RECT) is taken by its opcode and layer, since the decoder gives
        # Python no offsets.
        wire = net.getWire()
        if wire is None:
            wires.update(f"{net.getName()} none\n".encode())
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        wires.update(f"{net.getName()}\n".encode())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            fields = [str(opcode)]
            layer = decoder.getLayer()
            if layer is not None:
                fields.append(layer.getName())
            if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                fields.extend(str(value) for value in decoder.getPoint())
            elif opcode == odb.dbWireDecoder.VIA:
                fields.append(decoder.getVia().getName())
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                fields.append(decoder.getTechVia().getName())
            wires.update((" ".join(fields) + "\n").encode())
    figures["connections"] = (signal_nets + special_nets, connections.hexdigest())
    figures["signal_wires"] = (signal_nets, wires.hexdigest())
    figures["supply_wires"] = (special_nets, special.hexdigest())

    die = block.getDieArea()
    figures["die"] = (1, hashlib.sha256(f"{die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}".encode()).hexdigest())
    return figures


def main():
    arguments = sys.argv[1:]
    against = None
    if "--against" in arguments:
        index = arguments.index("--against")
        against = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) != 2:
        say("usage: db_digest.py DATABASE OUT [--against REFERENCE]")
        sys.exit(2)
    path, out = arguments
    say(f"reading {path}")
    figures = digest(path)
    lines = [f"{name} {count} {value}" for name, (count, value) in figures.items()]
    with open(out, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    if against is None:
        return
    try:
        reference = {}
        with open(against) as file:
            for line in file:
                if line.strip() and not line.startswith("#"):
                    name, count, value = line.split()
                    reference[name] = (int(count), value)
    except (OSError, ValueError) as error:
        say(f"cannot read {against}: {error}")
        sys.exit(2)
    if set(reference) != set(figures):
        say(f"{against} lists {sorted(reference)}, the digest gives {sorted(figures)}")
        sys.exit(2)
    differ = [name for name in figures if figures[name] != reference[name]]
    for name in differ:
        say(f"{name} differs: {figures[name][0]} against {reference[name][0]} in {against}")
    if differ:
        say("FAIL: the database is not the reference")
        sys.exit(1)
    say(f"PASS: instances, places, connections and wires equal {against}")


main()
