#!/usr/bin/env python3
"""Common clock insertion of the same-cycle loops, for each grade and corner"""

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CANNOT_RUN = 2
MATCH_PS = 0.1
COLUMNS = ["pair", "output", "launch", "input", "capture", "common", "edge", "late_ps", "early_ps", "credit_ps",
           "depth", "least_credit_ps", "least_launch", "least_capture", "least_common", "launches", "captures"]


def say(text):
    print(f"loops: {text}", flush=True)


def run_session(job, threads, timeout):
    command = ["openroad", "-threads", str(threads), "-no_init", "-exit", str(ROOT / "views" / "loops.tcl")]
    start = time.monotonic()
    try:
        with open(job["log"], "w") as log:
            result = subprocess.run(command, cwd=ROOT, env=job["env"], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = str(error)
    return job, status, time.monotonic() - start


def read_table(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows or list(rows[0]) != COLUMNS:
        raise ValueError(f"{path} does not have the columns {' '.join(COLUMNS)}")
    return {row["pair"]: row for row in rows}


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", nargs=4, action="append", required=True,
                        metavar=("LABEL", "BUILD", "FLAVOURS", "SDC_SUFFIX"),
                        help="a grade's label, build folder, threshold flavours and constraint suffix")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--work", default="build/loops")
    parser.add_argument("--table", help="table file, WORK/loops.rst unless given")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    table_path = Path(args.table).resolve() if args.table else work / "loops.rst"

    # Queue one session a grade and corner
    jobs = []
    for label, build, flavours, suffix in args.grade:
        build = Path(build).resolve()
        for corner in args.corners:
            for path in (build / "final.odb", build / "views" / f"mahogany_tgp_{corner}.spef",
                         ROOT / "constraints" / f"func{suffix}.sdc"):
                if not path.exists():
                    say(f"CANNOT RUN: {path} is missing")
                    return CANNOT_RUN
            name = f"{re.sub(r'[^A-Za-z0-9.]+', '_', label)}_{corner}"
            out = work / f"{name}.tsv"
            out.unlink(missing_ok=True)
            env = dict(os.environ, CORNER=corner, VIEW_BUILD=str(build), OUT=str(out), VT_FLAVOURS=flavours,
                       SDC_SUFFIX=suffix)
            jobs.append({"grade": label, "corner": corner, "env": env, "out": out, "log": work / f"{name}.log"})

    # Run them
    say(f"{len(jobs)} sessions, {args.jobs} at a time, {args.threads} threads each")
    tables = {}
    cannot_run = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for future in concurrent.futures.as_completed([pool.submit(run_session, job, args.threads, args.timeout)
                                                       for job in jobs]):
            job, status, elapsed = future.result()
            say(f"{job['grade']} {job['corner']}: status {status}, {elapsed / 60:.1f} min, log {job['log']}")
            try:
                if status != 0:
                    raise ValueError(f"the session ended with status {status}")
                tables[(job["grade"], job["corner"])] = read_table(job["out"])
            except (OSError, ValueError) as error:
                cannot_run.append(f"{job['grade']} {job['corner']}: {error}")
                say(f"CANNOT RUN: {cannot_run[-1]}")
                continue
            for pair, row in tables[(job["grade"], job["corner"])].items():
                say(f"{job['grade']} {job['corner']}: {pair}: common {row['common']}, {row['late_ps']} late, "
                    f"{row['early_ps']} early, credit {row['credit_ps']} ps (least {row['least_credit_ps']} ps "
                    f"over {row['launches']} x {row['captures']} registers)")
    if cannot_run:
        say(f"CANNOT RUN: {len(cannot_run)} sessions")
        return CANNOT_RUN

    # Compare the grades, whose clock tree is the same, corner by corner
    labels = [label for label, *_ in args.grade]
    notes = []
    for corner in args.corners:
        first = tables[(labels[0], corner)]
        for label in labels[1:]:
            other = tables[(label, corner)]
            for pair, row in first.items():
                if pair not in other:
                    notes.append(f"{corner} {pair}: missing for {label}")
                    continue
                differences = [key for key in ("credit_ps", "least_credit_ps")
                               if abs(float(row[key]) - float(other[pair][key])) > MATCH_PS]
                differences += [key for key in ("common", "launch", "capture") if row[key] != other[pair][key]]
                if differences:
                    notes.append(f"{corner} {pair}: {labels[0]} and {label} differ in {', '.join(differences)} "
                                 f"(credit {row['credit_ps']} and {other[pair]['credit_ps']} ps)")
    for note in notes:
        say(note)
    if len(labels) > 1 and not notes:
        say(f"every pair has the same common pin and credit within {MATCH_PS} ps in {' and '.join(labels)}")

    # Write the table
    header = ["Pair", "Grade", "Corner", "Latest output", "Worst input", "Common pin", "Late, ps", "Early, ps",
              "Credit, ps", "Least credit, ps"]
    rows = []
    for pair in tables[(labels[0], args.corners[0])]:
        for corner in args.corners:
            for label in labels:
                row = tables[(label, corner)].get(pair)
                if row is None:
                    continue
                rows.append([pair, label, corner, row["output"], row["input"], f"``{row['common']}``", row["late_ps"],
                             row["early_ps"], row["credit_ps"],
                             f"{row['least_credit_ps']} ({row['launches']} x {row['captures']} registers)"])
    text = rst_table("Common clock insertion of each loop pair", header, rows)
    if len(labels) > 1:
        text += "\n" + ("\n".join(notes) if notes else
                        f"Every pair has the same common pin and credit within {MATCH_PS} ps in each grade.") + "\n"
    table_path.write_text(text)
    say(f"wrote {table_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
