#!/usr/bin/env python3
"""Copy of a timing view with one table of one pin made optimistic"""

import argparse
import re
import sys
from pathlib import Path

CANNOT_RUN = 2


def say(text):
    print(f"move_arc: {text}", flush=True)


def group_end(text, start):
    """Index just past the brace that closes the group whose '{' is at or after start."""
    opening = text.index("{", start)
    depth = 0
    position = opening
    while position < len(text):
        char = text[position]
        if char == '"':
            position = text.index('"', position + 1)
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise ValueError(f"the group at offset {start} is not closed")


def groups(text, pattern, start, end):
    """(start, end) of each group in text[start:end] whose header matches pattern."""
    found = []
    for match in re.compile(pattern).finditer(text, start, end):
        found.append((match.start(), group_end(text, match.end())))
    return found


def only(found, what):
    if len(found) != 1:
        raise ValueError(f"{len(found)} {what}, not one")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="Liberty view to copy")
    parser.add_argument("output", help="copy to write")
    parser.add_argument("--pin", required=True, help="bit pin, such as 'sym_data[5]'")
    parser.add_argument("--timing-type", required=True, choices=["setup_rising", "hold_rising", "rising_edge"])
    parser.add_argument("--table", required=True,
                        help="rise_constraint or fall_constraint for a check, cell_rise or cell_fall for an output")
    parser.add_argument("--side", choices=["late", "early"],
                        help="the view's side, by default from the end of its library name")
    parser.add_argument("--by", type=float, default=2.0, help="ps to move every value by")
    args = parser.parse_args()

    try:
        text = Path(args.source).read_text()
        side = args.side
        if side is None:
            library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)", text, re.M)
            side = library and re.search(r"_(late|early)$", library.group(1))
            if not side:
                raise ValueError("the library name ends in neither _late nor _early; give --side")
            side = side.group(1)

        # A check or the latest output is optimistic when smaller, the earliest output when larger
        if args.timing_type == "rising_edge" and side == "early":
            delta = args.by
        else:
            delta = -args.by

        pin_start, pin_end = only(groups(text, r"\bpin\s*\(\s*\"?" + re.escape(args.pin) + r"\"?\s*\)", 0, len(text)),
                                  f"pins named {args.pin}")
        timings = [(start, end) for start, end in groups(text, r"\btiming\s*\(\s*\)", pin_start, pin_end)
                   if re.search(r"timing_type\s*:\s*\"?" + args.timing_type + r"\b", text[start:end])]
        timing_start, timing_end = only(timings, f"{args.timing_type} timing groups on {args.pin}")
        table_start, table_end = only(groups(text, r"\b" + re.escape(args.table) + r"\s*\(", timing_start, timing_end),
                                      f"{args.table} tables in that group")
        values = re.compile(r"\bvalues\s*\((.*?)\)\s*;", re.S).search(text, table_start, table_end)
        if not values:
            raise ValueError(f"the {args.table} table of {args.pin} has no values")
        count = 0

        def moved(match):
            nonlocal count
            count += 1
            return f"{float(match.group(0)) + delta:.4f}"

        body = re.sub(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", moved, values.group(1))
        text = text[:values.start(1)] + body + text[values.end(1):]
        Path(args.output).write_text(text)
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        return CANNOT_RUN
    say(f"{args.pin} {args.timing_type} {args.table}: {count} values moved by {delta:+g} ps ({side} view) into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
