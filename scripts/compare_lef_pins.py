#!/usr/bin/env python3
"""Pins of two LEF macros"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

DIFFERENT = 1
CANNOT_RUN = 2
SHOWN = 40


class LefError(Exception):
    pass


def statements(text):
    """The LEF's statements as word lists, comments dropped."""
    text = re.sub(r"#[^\n]*", "", text)
    found = []
    for line in text.splitlines():
        words = line.split()
        if words:
            found.append(words)
    return found


def read_port(lines, start, where):
    """One PORT body as a sorted tuple of shapes, and the line after its END."""
    shapes = []
    layer = None
    index = start
    while index < len(lines):
        words = lines[index]
        keyword = words[0]
        if keyword == "END":
            return tuple(sorted(shapes)), index + 1
        if keyword == "LAYER":
            layer = " ".join(words[1:]).rstrip(" ;")
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{where}: {keyword} before any LAYER")
            values = [word for word in words[1:] if word != ";"]
            mask = ()
            if values and values[0] == "MASK":
                mask = ("MASK", values[1])
                values = values[2:]
            try:
                numbers = tuple(round(float(value), 4) for value in values)
            except ValueError:
                raise LefError(f"{where}: cannot read '{' '.join(words)}'") from None
            if keyword == "RECT" and len(numbers) != 4 or keyword == "POLYGON" and len(numbers) % 2:
                raise LefError(f"{where}: cannot read '{' '.join(words)}'")
            shapes.append((layer, keyword, *mask, *numbers))
        elif keyword in ("VIA", "CLASS", "WIDTH"):
            shapes.append((layer or "", " ".join(words).rstrip(" ;")))
        else:
            raise LefError(f"{where}: unexpected '{' '.join(words)}' in a PORT")
        index += 1
    raise LefError(f"{where}: PORT without END")


def read_pin(lines, start, name):
    """A PIN's attributes and ports, and the line after its END."""
    pin = {"attributes": {}, "ports": []}
    index = start
    while index < len(lines):
        words = lines[index]
        keyword = words[0]
        if keyword == "END":
            if words[1:] != [name]:
                raise LefError(f"pin {name}: closed by '{' '.join(words)}'")
            return pin, index + 1
        if keyword == "PORT":
            port, index = read_port(lines, index + 1, f"pin {name}")
            pin["ports"].append(port)
            continue
        pin["attributes"].setdefault(keyword, []).append(" ".join(words[1:]).rstrip(" ;").strip())
        index += 1
    raise LefError(f"pin {name} has no END")


def read_macro(path, wanted):
    """The pins of one MACRO, by name."""
    try:
        lines = statements(path.read_text())
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}") from None
    macros = {}
    index = 0
    while index < len(lines):
        words = lines[index]
        if words[0] != "MACRO" or len(words) < 2:
            index += 1
            continue
        name = words[1]
        pins = {}
        index += 1
        while index < len(lines) and lines[index] != ["END", name]:
            words = lines[index]
            if words[0] == "PIN" and len(words) == 2:
                if words[1] in pins:
                    raise LefError(f"{path}: macro {name} has pin {words[1]} twice")
                pins[words[1]], index = read_pin(lines, index + 1, words[1])
                continue
            if words[0] == "OBS":
                while index < len(lines) and lines[index] != ["END"]:
                    index += 1
            index += 1
        if index >= len(lines):
            raise LefError(f"{path}: macro {name} has no END")
        macros[name] = pins
        index += 1
    if not macros:
        raise LefError(f"{path} holds no MACRO")
    if wanted is None:
        if len(macros) > 1:
            raise LefError(f"{path} holds macros {', '.join(macros)}; name one with --macro")
        wanted = next(iter(macros))
    if wanted not in macros:
        raise LefError(f"{path} has no macro {wanted}")
    if not macros[wanted]:
        raise LefError(f"{path}: macro {wanted} has no PIN")
    return wanted, macros[wanted]


def describe(port):
    return "; ".join(" ".join(str(value) for value in shape) for shape in port)


def compare(base, other):
    """Every difference between the two macros' pins, as text."""
    differences = []
    for name in sorted(set(base) - set(other)):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(other) - set(base)):
        differences.append(f"pin {name} is new")
    for name in sorted(set(base) & set(other)):
        was = base[name]
        now = other[name]
        for key in sorted(set(was["attributes"]) | set(now["attributes"])):
            before = ", ".join(sorted(was["attributes"].get(key, ["none"])))
            after = ", ".join(sorted(now["attributes"].get(key, ["none"])))
            if before != after:
                differences.append(f"pin {name} {key} {before} became {after}")
        before = Counter(was["ports"])
        after = Counter(now["ports"])
        for port in sorted((before - after).elements()):
            differences.append(f"pin {name} lost the port {describe(port)}")
        for port in sorted((after - before).elements()):
            differences.append(f"pin {name} gained the port {describe(port)}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=Path, help="the LEF compared against")
    parser.add_argument("other", type=Path)
    parser.add_argument("--macro", help="the macro's name, when a LEF holds more than one")
    args = parser.parse_args()

    macros = []
    for path in (args.base, args.other):
        print(f"compare_lef_pins: reading {path}", flush=True)
        try:
            name, pins = read_macro(path, args.macro)
        except LefError as error:
            print(f"compare_lef_pins: cannot run, {error}")
            return CANNOT_RUN
        ports = sum(len(pin["ports"]) for pin in pins.values())
        shapes = sum(len(port) for pin in pins.values() for port in pin["ports"])
        print(f"compare_lef_pins: macro {name}, {len(pins)} pins, {ports} ports, {shapes} shapes")
        macros.append((name, pins))

    if macros[0][0] != macros[1][0]:
        print(f"compare_lef_pins: the macros are named {macros[0][0]} and {macros[1][0]}; comparing their pins")
    differences = compare(macros[0][1], macros[1][1])
    for line in differences[:SHOWN]:
        print(f"compare_lef_pins: {line}")
    if len(differences) > SHOWN:
        print(f"compare_lef_pins: and {len(differences) - SHOWN} more")
    if differences:
        print(f"compare_lef_pins: FAIL {len(differences)} differences between {args.base} and {args.other}")
        return DIFFERENT
    print(f"compare_lef_pins: PASS every pin of {args.other} matches {args.base}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
