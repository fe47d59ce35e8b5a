#!/usr/bin/env python3
"""Build and run the Murphi models with rumur.

Every run of the FIXED rules must pass. Every run of a broken rule must fail
with the stated message, or the check has lost its power, so a variant that
passes is a failure of make model. A run that goes past the time limit, that
cannot be built or whose output cannot be read also fails.
"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
TIME_LIMIT = 300
THREADS = 2

ONE_LINE = dict(LINES=1, READ_ENTRIES=2, WRITE_ENTRIES=2, SLOTS=2, WRITE_HIGH=2, WRITE_LOW=1,
                READ_RETURN="false", STARVATION="true")
TWO_LINES = dict(ONE_LINE, LINES=2, READ_ENTRIES=1)
RETURN_PATH = dict(ONE_LINE, READ_ENTRIES=1, READ_RETURN="true", RETURN_BUFFERS=1)
ROW_STREAM = dict(ONE_LINE, LINES=2, WRITE_ENTRIES=1, SLOTS=1, WRITE_HIGH=1, WRITE_LOW=0)
READ_CHAIN = dict(ONE_LINE, READ_ENTRIES=3, WRITE_ENTRIES=1, SLOTS=1, WRITE_HIGH=1, WRITE_LOW=0)
FULL_BUFFER = dict(RETURN_PATH, LINES=2, RETURNS_AFTER_WRITES="true")
NO_STARVATION = dict(STARVATION="false")

# without the quiet rule a hung request shows as a deadlock, whose trace is the shortest
DEADLOCK = dict(QUIET="false")

LIVENESS = r"liveness property .* violated|deadlock"

# name, model, constants, expected failure (None for a pass), review case
RUNS = [
    ("return_path", "ordering_drain", RETURN_PATH, None, ""),
    ("one_line", "ordering_drain", ONE_LINE, None, ""),
    ("two_lines", "ordering_drain", TWO_LINES, None, ""),
    ("row_stream", "ordering_drain", ROW_STREAM, None, ""),
    ("one_line_no_starvation", "ordering_drain", dict(ONE_LINE, **NO_STARVATION), None, ""),
    ("two_lines_no_starvation", "ordering_drain", dict(TWO_LINES, **NO_STARVATION), None, ""),
    ("read_chain_no_starvation", "ordering_drain", dict(READ_CHAIN, **NO_STARVATION), None, ""),
    ("full_buffer", "ordering_drain", FULL_BUFFER, None, ""),
    ("full_buffer_no_starvation", "ordering_drain", dict(FULL_BUFFER, **NO_STARVATION), None, ""),
    ("no_idle_write", "ordering_drain", dict(ONE_LINE, VARIANT="NO_IDLE_WRITE", **NO_STARVATION),
     LIVENESS, "drain rules"),
    ("write_after_data", "ordering_drain", dict(ONE_LINE, VARIANT="WRITE_AFTER_DATA"),
     r"read returned data other than the last earlier write", "DR-8"),
    ("drain_end_watermark", "ordering_drain",
     dict(ONE_LINE, VARIANT="DRAIN_END_WATERMARK", **NO_STARVATION, **DEADLOCK), LIVENESS, "DR-7"),
    ("drain_end_any_read_age", "ordering_drain",
     dict(ONE_LINE, VARIANT="DRAIN_END_ANY_READ_AGE", **NO_STARVATION, **DEADLOCK), LIVENESS,
     "drain rules"),
    ("starve_none", "ordering_drain", dict(ROW_STREAM, VARIANT="STARVE_NONE"),
     r"command for an entry other than the kept starved entry", "row-hit starvation"),
    ("starve_column_only", "ordering_drain", dict(ROW_STREAM, VARIANT="STARVE_COLUMN_ONLY"),
     r"command for an entry other than the kept starved entry", "row-hit starvation"),
    ("starve_same_mode", "ordering_drain", dict(ROW_STREAM, VARIANT="STARVE_SAME_MODE", **DEADLOCK),
     LIVENESS, "row-hit starvation"),
    ("promote_direct_only", "ordering_drain",
     dict(READ_CHAIN, VARIANT="PROMOTE_DIRECT_ONLY", **NO_STARVATION, **DEADLOCK), LIVENESS, "read chain"),
    ("full_buffer_counts", "ordering_drain",
     dict(FULL_BUFFER, VARIANT="FULL_BUFFER_COUNTS", **NO_STARVATION, **DEADLOCK), LIVENESS, "full read buffer"),
    ("starve_full_buffer", "ordering_drain", dict(FULL_BUFFER, VARIANT="STARVE_FULL_BUFFER", **DEADLOCK),
     LIVENESS, "full read buffer"),
    ("sequence_unlatched", "ordering_drain",
     dict(TWO_LINES, VARIANT="SEQUENCE_UNLATCHED", **NO_STARVATION, **DEADLOCK), LIVENESS, "DR-8"),
    ("pipeline", "pick_pipeline", {}, None, ""),
    ("pipeline_two_reads", "pick_pipeline", dict(READ_ENTRIES=2), None, ""),
    ("mask_one_cycle", "pick_pipeline", dict(VARIANT="MASK_ONE_CYCLE"),
     r"closer to an earlier command than its timing allows|activate on an open bank", "DR-6"),
    ("no_grant_mask", "pick_pipeline", dict(VARIANT="NO_GRANT_MASK"), LIVENESS, "DR-9"),
    ("write_dependency_only", "pick_pipeline", dict(VARIANT="WRITE_DEPENDENCY_ONLY"),
     r"read returned data other than the last earlier write|ahead of an older request", "DR-10"),
    ("timer_load_short", "pick_pipeline", dict(VARIANT="TIMER_LOAD_SHORT"),
     r"closer to an earlier command than its timing allows", "DR-12"),
]


def set_constants(text, constants):
    for name, value in constants.items():
        text, count = re.subn(rf"^(  {name}: ).*;$", rf"\g<1>{value};", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"constant {name} not found exactly once")
    return text


def run_command(command, cwd, log, timeout=None):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                              timeout=timeout).returncode


def check(name, model, constants, expected, out_dir, time_limit):
    work = out_dir / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    source = (HERE / f"{model}.m").read_text()
    (work / f"{name}.m").write_text(set_constants(source, constants))

    # a broken rule runs on one thread, so that its trace is the same every time
    threads = THREADS if expected is None else 1
    # the idle state after the mesh stops sending is a stutter, so with that rule the
    # ordering model leaves deadlocks to its liveness property
    deadlock = "off" if model == "ordering_drain" and constants.get("QUIET") != "false" else "stuttering"
    if run_command(["rumur", "--threads", str(threads), "--pack-state", "off",
                    "--deadlock-detection", deadlock,
                    "--output", f"{name}.c", f"{name}.m"], work, work / "rumur.log") != 0:
        return False, "rumur failed", None
    if run_command(["gcc", "-O2", "-mcx16", "-o", name, f"{name}.c", "-lpthread"],
                   work, work / "gcc.log") != 0:
        return False, "C compile failed", None

    start = time.monotonic()
    try:
        run_command([f"./{name}"], work, work / "check.log", timeout=time_limit)
    except subprocess.TimeoutExpired:
        return False, f"ran past {time_limit} s", None
    seconds = time.monotonic() - start

    log = (work / "check.log").read_text(errors="replace")
    explored = re.search(r"(\d+) states, (\d+) rules fired", log)
    summary = f"{explored.group(1)} states, {seconds:.0f} s" if explored else f"{seconds:.0f} s"
    if "No error found." in log:
        if expected is None:
            return True, f"pass, {summary}", None
        return False, f"passed, but the broken rule must fail ({summary})", None

    if not re.search(r"\d+ error\(s\) found", log):
        return False, "output not understood", None
    found = re.search(r"The following is the error trace for the error:\s*\n\s*\n?\s*(.+)", log)
    if found:
        message = found.group(1).strip()
        end = log.find("End of the error trace.", found.start())
    else:
        found = re.search(r"^\s*(liveness property .* violated):", log, flags=re.M)
        if not found:
            return False, "output not understood", None
        message = found.group(1).strip()
        end = log.find("=====", found.start())
    trace = log[found.start():end if end > 0 else len(log)]
    (work / "trace.txt").write_text(trace)
    if expected is not None and re.search(expected, message):
        return True, f"fails as expected: {message} ({summary})", trace
    return False, f"error: {message} ({summary})", trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/model/murphi", help="work folder")
    parser.add_argument("--only", nargs="*", help="run only these names")
    parser.add_argument("--save-traces", metavar="DIR",
                        help="copy the trace of every expected failure into DIR")
    parser.add_argument("--time-limit", type=int, default=TIME_LIMIT)
    args = parser.parse_args()

    for tool in ("rumur", "gcc"):
        if shutil.which(tool) is None:
            print(f"{tool} not found (Debian package {tool})")
            print("0 passed, 1 failed")
            return 1

    out_dir = Path(args.out).resolve()
    runs = [run for run in RUNS if not args.only or run[0] in args.only]
    if args.only and len(runs) != len(args.only):
        raise SystemExit("unknown run name")
    passed = failed = 0
    for name, model, constants, expected, case in runs:
        ok, text, trace = check(name, model, constants, expected, out_dir, args.time_limit)
        label = f" [{case}]" if case else ""
        print(f"{'PASS' if ok else 'FAIL'} {model} {name}{label}: {text}", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
        if ok and trace and args.save_traces:
            target = Path(args.save_traces)
            target.mkdir(parents=True, exist_ok=True)
            (target / f"{name}.txt").write_text(trace)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
