# Unbuffered form of the BIST compare ECO's edit plan
#
# Reads the edit plan that eco/netlist_edit.py derives and writes the same
# edit without its feed, root and lane buffers: one gate per test-word
# function that no existing net carries, each fed straight from the nets that
# the buffers read, and each moved compare input on the test word's own net.
# This is trial 1 of the release 1.2 ECO, which make signoff does not build;
# eco/unbuffered.sh runs it.
#
# Usage: python3 eco/unbuffered_plan.py EDIT_PLAN UNBUFFERED_PLAN
import json
import re
import sys

BUFFER = re.compile(r"eco_(feed|root|lane\d+)_\d+$")


def main():
    plan_path, out_path = sys.argv[1:3]
    with open(plan_path) as file:
        plan = json.load(file)

    # The net that each buffer repeats, followed to a net that no buffer drives
    repeats = {cell["output"]: cell["inputs"]["A"] for cell in plan["cells"] if BUFFER.match(cell["output"])}
    near_of = {cell["name"]: cell["near"] for cell in plan["cells"]}
    if not repeats:
        raise SystemExit(f"unbuffered plan: {plan_path} holds no buffers")

    def source(net):
        seen = set()
        while net in repeats:
            if net in seen:
                raise SystemExit(f"unbuffered plan: buffers repeat each other at {net}")
            seen.add(net)
            net = repeats[net]
        return net

    # Keep the test-word gates, on the buffers' inputs and beside their drivers
    cells = []
    for cell in plan["cells"]:
        if BUFFER.match(cell["output"]):
            continue
        if not cell["output"].startswith("eco_word_"):
            raise SystemExit(f"unbuffered plan: cannot read cell {cell['name']}")
        near = []
        for name in cell["near"]:
            near.extend(near_of[name] if BUFFER.match(name.removesuffix("_cell")) else [name])
        cells.append(dict(cell, inputs={pin: source(net) for pin, net in cell["inputs"].items()},
                          near=sorted(set(near))))

    rewires = [dict(rewire, new=source(rewire["new"])) for rewire in plan["rewires"]]
    for rewire in rewires:
        if BUFFER.match(rewire["new"]):
            raise SystemExit(f"unbuffered plan: {rewire['pin']} still reads a buffer")
    words = sorted({rewire["new"] for rewire in rewires})
    print(f"unbuffered plan: {len(plan['cells'])} cells in the ECO, {len(repeats)} buffers left out, "
          f"{len(cells)} gates kept, {len(rewires)} compare inputs on {len(words)} test-word nets")
    with open(out_path, "w") as file:
        json.dump(dict(plan, cells=cells, rewires=rewires, words=words), file, indent=1)


if __name__ == "__main__":
    main()
