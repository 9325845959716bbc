#!/usr/bin/env python3
"""Static IR drop over the bump offsets"""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_map  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CONFIG = "signoff/mahogany_tgp.toml"
BUMP_SCRIPT = "flow/bump_pins.tcl"
RAILS = ("VDD", "VSS")

# Bump array: 16 um squares on a 50 um checkerboard, VDD where i + j is even.
# One period of it against the block is x in [0, 100) and y in [0, 50) um.
BUMP_PITCH = 50.0
BUMP_SIZE = 16.0
PERIOD_X = 100.0
PERIOD_Y = 50.0
SIGNOFF_OFFSET = (25.0, 25.0)

# Offsets that leave two rows of bumps on the die, at both ends of that range
TWO_ROW_Y = (7.5, 41.5)
TWO_ROW_X = (0.0, 25.0, 50.0, 75.0)

SWEEP_STEP = 12.5
REFINE_STEPS = (2.5,)
REFINE_ROUNDS = 4
WORST_PLACES = 3
PLACE_SPACING = 25.0
SAME_OFFSET = 0.5

# Feed-model check: a VDD bump of the sign-off offset with all four
# neighbours of the other rail on the die
FEED_BUMP = (75.0, 75.0)
FEED_RADIUS = 25.0

SCALE = 1.25
LIMIT_PCT = 3.0

# Outputs of a run that no figure here needs, removed to keep each run near 250 MB
BULKY = ("final.odb", "signoff/layout/final.odb", "signoff/layout/final.v", "signoff/layout/final.pg.v",
         "signoff/parasitics/TT.spef", "signoff/activity", "signoff/placement/survey.tsv")

GROUPS = ("sign-off", "two rows", "hot spot", "feed model", "sweep", "refinement", "worst in table", "listed")

lock = threading.Lock()


def say(text):
    with lock:
        print(f"ir_offsets: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def reduce(x, y):
    """The VDD bump of the lattice through (x, y) that lies in the period."""
    x, y = round(x, 3), round(y, 3)
    rows = math.floor(y / BUMP_PITCH)
    return round((x - BUMP_PITCH * rows) % PERIOD_X, 3) % PERIOD_X, round(y - BUMP_PITCH * rows, 3)


def mirrored(x, y, width):
    """Chip offset of an MY instance whose block frame sees a VDD bump at (x, y), and back again."""
    return reduce(width - x, y)


def lattice(x0, y0, width, height):
    """Bumps (net, x, y) whose square lies within the die's height and reaches into its width."""
    half = BUMP_SIZE / 2
    bumps = []
    reach = int(max(width, height) / BUMP_PITCH) + 3
    for i in range(-reach, reach + 1):
        for j in range(-reach, reach + 1):
            x, y = x0 + BUMP_PITCH * i, y0 + BUMP_PITCH * j
            if y - half >= -1e-9 and y + half <= height + 1e-9 and x + half > 1e-9 and x - half < width - 1e-9:
                bumps.append(("VDD" if (i + j) % 2 == 0 else "VSS", x, y))
    return sorted(bumps)


def check_mirror(x, y, width, height):
    """Mirror the chip's bumps of an MY instance into the block frame and compare them with the mapped offset's."""
    chip_x, chip_y = mirrored(x, y, width)
    direct = sorted((net, width - bx, by) for net, bx, by in lattice(chip_x, chip_y, width, height))
    mapped = lattice(x, y, width, height)
    same = len(direct) == len(mapped) and all(
        a[0] == b[0] and abs(a[1] - b[1]) < 1e-6 and abs(a[2] - b[2]) < 1e-6 for a, b in zip(direct, mapped))
    if not same:
        raise RuntimeError(f"the MY instance at chip offset ({chip_x:.3f}, {chip_y:.3f}) does not see the bumps "
                           f"of block offset ({x:.3f}, {y:.3f}): {direct} against {mapped}")
    return chip_x, chip_y


class Offset:
    def __init__(self, x, y, group, why, skip=None):
        self.x, self.y = reduce(x, y)
        self.skip = skip
        self.groups = [group]
        self.why = [why]

    @property
    def name(self):
        name = f"x{self.x:.3f}_y{self.y:.3f}"
        if self.skip:
            name += f"_skip{self.skip[0]:.3f}-{self.skip[1]:.3f}"
        return name

    def near(self, other):
        if (self.skip is None) != (other.skip is None) or (self.skip and self.skip != other.skip):
            return False
        # A step of one row in y moves the checkerboard by half a period in x
        for rows in (-1, 0, 1):
            dx = (other.x - self.x + BUMP_PITCH * rows) % PERIOD_X
            dy = other.y - self.y + BUMP_PITCH * rows
            if min(dx, PERIOD_X - dx) < SAME_OFFSET and abs(dy) < SAME_OFFSET:
                return True
        return False


class Study:
    def __init__(self, args):
        self.args = args
        self.final = Path(args.final)
        self.build = Path(args.build)
        self.offsets = []
        self.futures = {}
        self.results = {}
        self.width = self.height = None
        self.pool = ThreadPoolExecutor(max_workers=args.jobs)
        self.source = {"database": sha256(self.final), "bump_pins": sha256(ROOT / BUMP_SCRIPT)}
        # Stamp only a configuration other than the release's, so that
        # finished runs under the release's are still reused
        if args.config != CONFIG:
            self.source["config"] = sha256(ROOT / args.config)

    # Queue an offset unless one within half a micron is queued already
    def add(self, offset):
        for known in self.offsets:
            if known.near(offset):
                for group, why in zip(offset.groups, offset.why):
                    if why not in known.why:
                        known.groups.append(group)
                        known.why.append(why)
                return known
        self.offsets.append(offset)
        self.futures[offset.name] = self.pool.submit(self.run, offset)
        say(f"queued {offset.name}: {offset.why[0]}")
        return offset

    def wait(self, offsets=None):
        for offset in offsets or list(self.offsets):
            self.futures[offset.name].result()

    def run(self, offset):
        try:
            result = self.judge(offset)
        except Exception as error:  # a run that cannot be judged is a failed row, never a skipped one
            result = {"status": "error", "error": str(error)}
        result["name"] = offset.name
        with lock:
            self.results[offset.name] = result
        self.report(offset, result)
        return result

    def produce(self, offset, folder, stamp):
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)

        # Move the supply pins to this offset's bump squares
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen", BUMP_IN=str(self.final),
                           BUMP_OUT=str(folder / "final.odb"), BUMP_X=f"{offset.x:.3f}", BUMP_Y=f"{offset.y:.3f}")
        if offset.skip:
            environment["BUMP_SKIP"] = f"{offset.skip[0]:.3f},{offset.skip[1]:.3f}"
        say(f"{offset.name}: moving the supply pins")
        with open(folder / "bump_pins.log", "w") as log:
            code = subprocess.run(["openroad", "-threads", "1", "-no_init", "-exit", BUMP_SCRIPT],
                                  cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
        if code != 0 or not (folder / "final.odb").exists():
            raise RuntimeError(f"flow/bump_pins.tcl failed (exit {code}), see {folder / 'bump_pins.log'}")
        (folder / "stamp.json").write_text(json.dumps(stamp))

        # Judge the copy with the sign-off command's own ir check
        say(f"{offset.name}: running the ir check")
        command = [self.args.signoff, "run", self.args.config, "--only", "ir", "-D", f"final={folder / 'final'}",
                   "--out", str(folder / "signoff"), "-j", str(self.args.signoff_jobs)]
        with open(folder / "signoff.log", "w") as log:
            code = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
        say(f"{offset.name}: signoff ended with exit code {code}")

    def judge(self, offset):
        folder = self.build / offset.name
        stamp = dict(self.source, x=offset.x, y=offset.y, skip=list(offset.skip) if offset.skip else None)
        run = folder / "signoff"
        report_file = run / "report.json"
        stamp_file = folder / "stamp.json"
        if stamp_file.exists() and json.loads(stamp_file.read_text()) == stamp and report_file.exists():
            say(f"{offset.name}: reading the finished run in {folder}")
            fresh = False
        else:
            self.produce(offset, folder, stamp)
            fresh = True
        if not report_file.exists():
            raise RuntimeError(f"signoff wrote no report, see {folder / 'signoff.log'}")
        report = json.loads(report_file.read_text())
        check = report.get("checks", {}).get("ir", {})
        if check.get("status") not in ("pass", "fail"):
            raise RuntimeError(f"the ir check ended '{check.get('status')}', see {folder / 'signoff.log'}")
        volts = ir_map.supply_volts(run)
        rails = {}
        for item in check.get("items", []):
            match = re.match(r"^([-+0-9.eE]+) % \(at most [^)]*\), [-+0-9.eE]+ mV at (\S+) "
                             r"\(([-+0-9.eE]+), ([-+0-9.eE]+)\)", item.get("text", ""))
            if item.get("name", "").startswith("drop/") and match:
                pct = float(match.group(1))
                rails[item["name"][5:]] = {"pct": pct, "mv": 10 * pct * volts, "instance": ir_map.plain(match.group(2)),
                                           "x": float(match.group(3)), "y": float(match.group(4))}
        if set(rails) != set(RAILS):
            raise RuntimeError(f"the ir check reports {sorted(rails) or 'no rail'}, not both rails")

        # Scale to 1.25 times the power
        scaled = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_ir_scaled.py"), str(report_file)],
                                cwd=ROOT, capture_output=True, text=True)
        (folder / "check_ir_scaled.log").write_text(scaled.stdout + scaled.stderr)
        for line in scaled.stdout.splitlines():
            fields = line.split()
            if len(fields) == 6 and fields[1] in rails:
                rails[fields[1]]["scaled_pct"] = float(fields[4])
                rails[fields[1]]["scaled_mv"] = 10 * float(fields[4]) * volts
        if scaled.returncode not in (0, 1) or any("scaled_pct" not in rail for rail in rails.values()):
            raise RuntimeError(f"check_ir_scaled.py could not judge the run (exit {scaled.returncode})")

        bumps = [line.split() for line in (folder / "final.bumps").read_text().splitlines() if line.strip()]
        for path in BULKY:
            target = folder / path
            if target.is_dir():
                shutil.rmtree(target)
            elif target.exists():
                target.unlink()
        result = {"status": "pass" if scaled.returncode == 0 else "fail", "stamp": stamp, "folder": str(folder),
                  "run": str(run), "verdict": report.get("verdict"), "ir_status": check["status"], "volts": volts,
                  "bumps": {rail: sum(1 for bump in bumps if bump[0] == rail) for rail in RAILS},
                  "pieces": {rail: sum(int(bump[3]) for bump in bumps if bump[0] == rail) for rail in RAILS},
                  "rails": rails, "fresh": fresh}
        (folder / "result.json").write_text(json.dumps(result, indent=1))
        return result

    def report(self, offset, result):
        if result["status"] == "error":
            line = f"{offset.name}: ERROR {result['error']}"
        else:
            parts = [f"{rail} {result['rails'][rail]['pct']:.4f} % ({result['rails'][rail]['mv']:.2f} mV), "
                     f"x{SCALE:g} {result['rails'][rail]['scaled_pct']:.4f} %" for rail in RAILS]
            line = (f"{offset.name}: bumps VDD {result['bumps']['VDD']} VSS {result['bumps']['VSS']}; "
                    + "; ".join(parts) + f"; check-ir-scaled {result['status'].upper()}")
        say(line)
        if self.args.log and result.get("fresh", True):
            with lock, open(self.args.log, "a") as file:
                file.write(f"- {', '.join(offset.groups)}: {line}\n")
        with lock:
            if self.width is not None:
                self.write_table()

    # Hot spots of the sign-off offset: the worst pin of each bank channel and
    # of the east strip, and the worst places of each rail
    def hot_spots(self, base):
        run = Path(base["run"])
        macros = read_macros(run)
        regions = []
        lanes = sorted({lane for lane, _, _ in macros if lane is not None})
        for lane in lanes:
            even = [box for index, role, box in macros if index == lane and role == "cdf_even"]
            odd = [box for index, role, box in macros if index == lane and role == "cdf_odd"]
            if len(even) != 1 or len(odd) != 1:
                raise RuntimeError(f"lane {lane} has no pair of CDF banks in the DEF")
            regions.append((f"in lane {lane}'s bank channel", even[0][2], odd[0][0],
                            min(even[0][1], odd[0][1]), max(even[0][3], odd[0][3])))
        regions.append(("in the east strip", max(box[2] for _, _, box in macros), self.width, 0.0, self.height))
        volts = ir_map.supply_volts(run)
        spots = []
        for rail in RAILS:
            pins = ir_map.read_pins(run, rail, volts)
            for label, x0, x1, y0, y1 in regions:
                inside = [pin for pin in pins if x0 <= pin[1] <= x1 and y0 <= pin[2] <= y1]
                if not inside:
                    raise RuntimeError(f"no {rail} pin lies {label}")
                spots.append((rail, f"{rail}'s worst pin {label}", max(inside, key=lambda pin: pin[3])))
            places = []
            for pin in sorted(pins, key=lambda pin: -pin[3]):
                if all(math.hypot(pin[1] - place[1], pin[2] - place[2]) >= PLACE_SPACING for place in places):
                    places.append(pin)
                    if len(places) == WORST_PLACES:
                        break
            for rank, pin in enumerate(places, 1):
                spots.append((rail, f"{rail}'s worst place {rank} of the die", pin))
        return spots

    def worst_offsets(self):
        """Worst finished offset of each rail, the feed-model run left out."""
        done = [(offset, self.results[offset.name]) for offset in self.offsets
                if offset.skip is None and self.results.get(offset.name, {}).get("status") in ("pass", "fail")]
        return {rail: max(done, key=lambda pair: pair[1]["rails"][rail]["pct"])[0] for rail in RAILS}

    def refine(self, step, centres):
        """Four neighbours at the step around each rail's worst offset."""
        added = []
        for rail, worst in centres.items():
            pct = self.results[worst.name]["rails"][rail]["pct"]
            say(f"refining {rail} around {worst.name} ({pct:.4f} %) at {step:g} um")
            for dx, dy in ((-step, 0.0), (step, 0.0), (0.0, -step), (0.0, step)):
                added.append(self.add(Offset(worst.x + dx, worst.y + dy, "refinement",
                                             f"refinement of {rail} at {step:g} um around "
                                             f"({worst.x:.3f}, {worst.y:.3f})")))
        return added

    def feed_check(self, base, skipped):
        """Worst VDD drop within the radius of the skipped bump, with its pins and without."""
        figures = []
        for result in (base, skipped):
            run = Path(result["run"])
            pins = ir_map.read_pins(run, "VDD", ir_map.supply_volts(run))
            near = [pin for pin in pins if math.hypot(pin[1] - FEED_BUMP[0], pin[2] - FEED_BUMP[1]) <= FEED_RADIUS]
            figures.append(max(near, key=lambda pin: pin[3]))
        return figures

    def rows(self):
        order = {group: index for index, group in enumerate(GROUPS)}
        rows = []
        for offset in sorted(self.offsets, key=lambda offset: (min(order[group] for group in offset.groups),
                                                               offset.x, offset.y)):
            result = self.results.get(offset.name)
            if result is None:
                continue
            my_x, my_y = check_mirror(offset.x, offset.y, self.width, self.height)
            rows.append((offset, result, (my_x, my_y)))
        return rows

    def write_table(self):
        out = Path(self.args.table)
        out.mkdir(parents=True, exist_ok=True)
        title = (f"Generated by scripts/ir_offsets.py from {self.final} (sha256 {self.source['database'][:16]}), "
                 f"sign-off ir check at each offset; do not edit")
        rows = self.rows()
        with open(out / "table.csv", "w", newline="") as file:
            file.write(f"# {title}\n")
            writer = csv.writer(file)
            header = ["group", "block_x_um", "block_y_um", "r0_chip_x_um", "r0_chip_y_um", "my_chip_x_um", "my_chip_y_um",
                      "bump_without_pins", "vdd_bumps", "vss_bumps"]
            for rail in ("vdd", "vss"):
                header += [f"{rail}_pct", f"{rail}_mv", f"{rail}_pct_x1.25", f"{rail}_mv_x1.25",
                           f"{rail}_instance", f"{rail}_x_um", f"{rail}_y_um"]
            writer.writerow(header + ["check_ir_scaled", "run"])
            for offset, result, (my_x, my_y) in rows:
                row = ["; ".join(offset.groups), f"{offset.x:.3f}", f"{offset.y:.3f}", f"{offset.x:.3f}", f"{offset.y:.3f}",
                       f"{my_x:.3f}", f"{my_y:.3f}", f"{offset.skip[0]:g},{offset.skip[1]:g}" if offset.skip else ""]
                if result["status"] == "error":
                    writer.writerow(row + [""] * 16 + ["ERROR " + result["error"], ""])
                    continue
                row += [result["bumps"]["VDD"], result["bumps"]["VSS"]]
                for rail in RAILS:
                    figure = result["rails"][rail]
                    row += [f"{figure['pct']:.4f}", f"{figure['mv']:.2f}", f"{figure['scaled_pct']:.4f}",
                            f"{figure['scaled_mv']:.2f}", figure["instance"], f"{figure['x']:.3f}", f"{figure['y']:.3f}"]
                writer.writerow(row + [result["status"].upper(), result["run"]])

        lines = [f".. {title}", "", ".. rubric:: Static drop over the bump offsets", "",
                 f"Each row is one sign-off ir check (``signoff run {self.args.config} --only ir``) on a copy of the final "
                 "database whose M9 supply pins lie under the bump squares of that offset. The offset is the centre "
                 "of a VDD bump in the block's own frame. An MY instance at the stated chip offset sees the same "
                 "bumps. The figures at 1.25 times the power come from ``scripts/check_ir_scaled.py`` on the same "
                 f"report, against the limit of {LIMIT_PCT:g} % per rail. The run is the offset's folder under "
                 f"``{self.build.name}``, with its database in ``{self.final}``.", "",
                 ".. list-table::", "   :header-rows: 1", ""]
        header = ["Offset (um)", "R0 chip", "MY chip", "Bumps VDD, VSS", "VDD %, mV", f"VDD x{SCALE:g}", "VDD worst pin",
                  "VSS %, mV", f"VSS x{SCALE:g}", "VSS worst pin", "x1.25 check", "Chosen as", "Run"]
        for index, cell in enumerate(header):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
        for offset, result, (my_x, my_y) in rows:
            cells = [f"({offset.x:.3f}, {offset.y:.3f})", f"({offset.x:.3f}, {offset.y:.3f})", f"({my_x:.3f}, {my_y:.3f})"]
            if result["status"] == "error":
                cells += ["", "", "", "", "", "", "", "ERROR: " + result["error"]]
            else:
                cells.append(f"{result['bumps']['VDD']}, {result['bumps']['VSS']}")
                for rail in RAILS:
                    figure = result["rails"][rail]
                    cells += [f"{figure['pct']:.3f}, {figure['mv']:.2f}", f"{figure['scaled_pct']:.3f}, {figure['scaled_mv']:.2f}",
                              f"``{figure['instance']}`` ({figure['x']:.3f}, {figure['y']:.3f})"]
                cells.append(result["status"].upper())
            why = "; ".join(offset.why)
            if offset.skip:
                why += f" (bump at ({offset.skip[0]:g}, {offset.skip[1]:g}) without pins)"
            cells += [why, f"``{Path(result.get('run', '')).parent.name}``"]
            for index, cell in enumerate(cells):
                lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
        if getattr(self, "feed", None):
            (with_pins, without_pins) = self.feed
            lines += ["", ".. rubric:: Feed model", "",
                      f"The VDD bump at ({FEED_BUMP[0]:g}, {FEED_BUMP[1]:g}) um of the sign-off offset loses its pins. "
                      f"The worst VDD drop within {FEED_RADIUS:g} um of its centre rises from "
                      f"{1e3 * with_pins[3]:.2f} mV at ``{ir_map.plain(with_pins[0])}`` ({with_pins[1]:.3f}, {with_pins[2]:.3f}) "
                      f"to {1e3 * without_pins[3]:.2f} mV at ``{ir_map.plain(without_pins[0])}`` "
                      f"({without_pins[1]:.3f}, {without_pins[2]:.3f})."]
        (out / "table.rst").write_text("\n".join(lines) + "\n")


def table_worst(path):
    """Worst offset of each rail in an earlier table.csv: {rail: (x, y, pct)}.

    Offsets that tie on a rail are told apart by the other rail's drop."""
    with open(path, newline="") as file:
        rows = list(csv.DictReader(line for line in file if not line.startswith("#")))
    judged = []
    for row in rows:
        if (row.get("bump_without_pins") or "").strip():
            continue
        if (row.get("check_ir_scaled") or "").strip() not in ("PASS", "FAIL"):
            raise RuntimeError(f"{path} has an offset that was not judged: "
                               f"({row.get('block_x_um')}, {row.get('block_y_um')}) {row.get('check_ir_scaled')}")
        try:
            judged.append((float(row["block_x_um"]), float(row["block_y_um"]),
                           {rail: float(row[f"{rail.lower()}_pct"]) for rail in RAILS}))
        except (KeyError, TypeError, ValueError) as error:
            raise RuntimeError(f"{path} has a row without its offset or drop figures: {error}")
    if not judged:
        raise RuntimeError(f"{path} holds no judged offset")
    worst = {}
    for rail in RAILS:
        other = "VSS" if rail == "VDD" else "VDD"
        x, y, figures = max(judged, key=lambda row: (row[2][rail], row[2][other]))
        worst[rail] = (x, y, figures[rail])
    return worst


def listed_offsets(args):
    """Offsets of --worst-of and --offsets, in that order."""
    offsets = []
    if args.worst_of:
        for rail, (x, y, pct) in table_worst(args.worst_of).items():
            say(f"{rail}'s worst offset in {args.worst_of}: ({x:g}, {y:g}) um at {pct:.4f} %")
            offsets.append(Offset(x, y, "worst in table", f"{rail}'s worst offset in {args.worst_of} ({pct:.4f} %)"))
    for text in (args.offsets or "").split():
        try:
            x, y = (float(value) for value in text.split(","))
        except ValueError:
            raise RuntimeError(f"cannot read the offset '{text}', give it as x,y in um")
        offsets.append(Offset(x, y, "listed", "listed offset"))
    return offsets


def read_macros(run):
    """Macros of the run's DEF: (lane or None, role, box in um)."""
    lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    component = re.compile(r"^\s*- (\S+) (fakeram\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;")
    sizes = {}
    macros = []
    units = 1000.0
    with open(run / "layout" / "final.def") as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("END COMPONENTS"):
                break
            match = component.match(line)
            if not match:
                continue
            name, master = match.group(1), match.group(2)
            if master not in sizes:
                text = (lef_dir / f"{master}.lef").read_text()
                sizes[master] = tuple(float(value) for value in re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text).groups())
            width, height = sizes[master]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            lane = re.search(r"g_lane\\?\[(\d+)\\?\]", name)
            role = re.search(r"\.(cdf_even|cdf_odd|tile_buf)\.", name)
            macros.append((int(lane.group(1)) if lane else None, role.group(1) if role else master, (x, y, x + width, y + height)))
    if not macros:
        raise RuntimeError("the run's DEF holds no macro")
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", default="build/flow/final.odb", help="final database to copy at each offset")
    parser.add_argument("--build", default="build/ir_offsets", help="folder of the runs")
    parser.add_argument("--jobs", type=int, default=3, help="sign-off runs side by side")
    parser.add_argument("--signoff-jobs", type=int, default=2, help="job count of each sign-off run")
    parser.add_argument("--signoff", default="signoff", help="sign-off command")
    parser.add_argument("--config", default=CONFIG, help="sign-off configuration whose ir check judges each offset")
    parser.add_argument("--table", default="runs/ir_offsets", help="folder of table.rst and table.csv")
    parser.add_argument("--picture", help="drop map at the worst offset, or '' for none; the whole study draws "
                        "doc/ir_map_worst.png unless told otherwise, listed offsets draw none")
    parser.add_argument("--offsets", help="run only these offsets, such as '87.5,2.5 75,5' (um), with no sweep")
    parser.add_argument("--worst-of", help="run only the worst offset of each rail in this earlier table.csv")
    parser.add_argument("--refine", default=",".join(f"{step:g}" for step in REFINE_STEPS),
                        help="refinement steps in um, each around the worst so far, or '' for none")
    parser.add_argument("--refine-rounds", type=int, default=REFINE_ROUNDS,
                        help="rounds at each step, each around the worst so far")
    parser.add_argument("--log", help="file to which each finished run's line is appended")
    args = parser.parse_args()
    if not Path(args.final).exists():
        say(f"FAIL no database {args.final}")
        return 2
    if not (ROOT / args.config).exists():
        say(f"FAIL no sign-off configuration {args.config}")
        return 2
    try:
        listed = listed_offsets(args)
    except (OSError, RuntimeError) as error:
        say(f"FAIL {error}")
        return 2
    if (args.offsets or args.worst_of) and not listed:
        say("FAIL no offset to run")
        return 2
    study = Study(args)
    say(f"database {args.final} (sha256 {study.source['database'][:16]}), configuration {args.config}, "
        f"runs in {args.build}, {args.jobs} side by side at -j {args.signoff_jobs}")
    if listed:
        return run_listed(study, listed)

    # Sign-off offset, then the offsets with two rows of bumps
    base = study.add(Offset(*SIGNOFF_OFFSET, "sign-off", "sign-off offset"))
    for y in TWO_ROW_Y:
        for x in TWO_ROW_X:
            study.add(Offset(x, y, "two rows", f"two rows of bumps on the die (y = {y:g} um)"))
    study.wait([base])
    base_result = study.results[base.name]
    if base_result["status"] == "error":
        say(f"FAIL the sign-off offset did not run: {base_result['error']}")
        return 1
    study.width, study.height = ir_map.die_size(Path(base_result["run"]))
    say(f"die {study.width:.3f} x {study.height:.3f} um")

    # Hot spots: a bump of the other rail over each, so that the rail's own
    # nearest bumps stand 50 um away or off the die
    for rail, label, (instance, x, y, drop) in study.hot_spots(base_result):
        other = "VSS" if rail == "VDD" else "VDD"
        bump_x = x if other == "VDD" else x + BUMP_PITCH
        study.add(Offset(bump_x, y, "hot spot", f"{other} bump over {label}, "
                         f"{ir_map.plain(instance)} ({x:.3f}, {y:.3f}) at {1e3 * drop:.2f} mV"))

    # Feed model: the sign-off offset with one VDD bump left without pins
    skipped = study.add(Offset(*SIGNOFF_OFFSET, "feed model", "feed-model check", skip=FEED_BUMP))

    # Coarse sweep over the period, both phases
    for i in range(int(PERIOD_X / SWEEP_STEP)):
        for j in range(int(PERIOD_Y / SWEEP_STEP)):
            study.add(Offset(i * SWEEP_STEP, j * SWEEP_STEP, "sweep", f"sweep at {SWEEP_STEP:g} um"))
    study.wait()

    # Refine around the worst of each rail, and again while the worst moves
    for step in [float(value) for value in args.refine.split(",") if value.strip()]:
        previous = None
        for _ in range(args.refine_rounds):
            centres = study.worst_offsets()
            if centres == previous:
                break
            study.wait(study.refine(step, centres))
            previous = centres
    study.wait()
    study.pool.shutdown()

    failed = False
    feed_result = study.results[skipped.name]
    if feed_result["status"] == "error":
        say(f"FAIL the feed-model run did not finish: {feed_result['error']}")
        failed = True
    else:
        study.feed = study.feed_check(base_result, feed_result)
        with_pins, without_pins = study.feed
        say(f"feed model: worst VDD drop within {FEED_RADIUS:g} um of ({FEED_BUMP[0]:g}, {FEED_BUMP[1]:g}) "
            f"{1e3 * with_pins[3]:.2f} mV with the bump's pins, {1e3 * without_pins[3]:.2f} mV without")
        if without_pins[3] <= with_pins[3]:
            say("FAIL the drop beside the bump did not rise without its pins, so the pins do not set the feed")
            failed = True
    picture = "doc/ir_map_worst.png" if args.picture is None else args.picture
    return finish(study, picture, failed)


def run_listed(study, listed):
    """Judge the listed offsets alone: no hot spots, feed model, sweep or refinement."""
    for offset in listed:
        study.add(offset)
    study.wait()
    study.pool.shutdown()
    finished = [study.results[offset.name] for offset in study.offsets
                if study.results[offset.name]["status"] != "error"]
    if not finished:
        for offset in study.offsets:
            say(f"FAIL {offset.name} was not judged: {study.results[offset.name]['error']}")
        say("FAIL")
        return 1
    study.width, study.height = ir_map.die_size(Path(finished[0]["run"]))
    say(f"die {study.width:.3f} x {study.height:.3f} um")
    return finish(study, study.args.picture or "", False)


def finish(study, picture, failed):
    """Write the table, draw the map if asked, and give the verdict over every offset."""
    args = study.args
    study.write_table()
    say(f"wrote {args.table}/table.rst and table.csv")

    # Draw the map at the worst offset
    judged = [(offset, result, (my_x, my_y)) for offset, result, (my_x, my_y) in study.rows()
              if result["status"] != "error" and offset.skip is None]
    if judged:
        worst, result, (my_x, my_y) = max(judged, key=lambda row: max(row[1]["rails"][rail]["pct"] for rail in RAILS))
        say(f"worst offset ({worst.x:.3f}, {worst.y:.3f}) um, MY chip offset ({my_x:.3f}, {my_y:.3f}): "
            + "; ".join(f"{rail} {result['rails'][rail]['pct']:.4f} %, x{SCALE:g} {result['rails'][rail]['scaled_pct']:.4f} %"
                        for rail in RAILS))
        if picture:
            label = f"bump offset ({worst.x:g}, {worst.y:g}) um"
            code = subprocess.run([sys.executable, str(ROOT / "scripts" / "ir_map.py"), result["run"],
                                   "--bumps", str(Path(result["folder"]) / "final.bumps"),
                                   "--picture", picture, "--label", label], cwd=ROOT).returncode
            if code != 0:
                say("FAIL the drop map could not be drawn")
                failed = True

    errors = [offset.name for offset, result, _ in study.rows() if result["status"] == "error"]
    misses = [offset.name for offset, result, _ in study.rows() if result["status"] == "fail"]
    say(f"{len(study.offsets)} runs: {len(study.offsets) - len(errors) - len(misses)} pass, "
        f"{len(misses)} above {LIMIT_PCT:g} % at x{SCALE:g}, {len(errors)} not judged")
    for name in errors:
        say(f"FAIL {name} was not judged: {study.results[name]['error']}")
    for name in misses:
        say(f"FAIL {name} is above {LIMIT_PCT:g} % at {SCALE:g} times the power")
    if errors or misses or failed:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
