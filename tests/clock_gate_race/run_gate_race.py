#!/usr/bin/env python3
"""Run the clock gate race testbench in each simulator and print one verdict."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import read_liberty, split_group  # noqa: E402

VERDICT = re.compile(r"^RACE (PASS|FAIL) (\d+) cycles, (\d+) checks, (\d+) gated loads, (\d+) gated holds, "
                     r"(\d+) mismatches, (\d+) on the wrong edge$", re.MULTILINE)
WRONG_EDGE = re.compile(r"^RACE MISMATCH edge \d+ gated_a: .*took the wrong edge$", re.MULTILINE)
DESIGN_GATES = 2


def clock_gate_cells(liberty_files):
    cells = set()
    for path in liberty_files:
        for kind, _, library in split_group(read_liberty(path))[1]:
            if kind != "library":
                continue
            for cell_kind, arguments, body in split_group(library)[1]:
                if cell_kind == "cell" and "clock_gating_integrated_cell" in split_group(body)[0]:
                    cells.add(arguments[0])
    return cells


def count_gates(netlist, cells):
    instances = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", netlist.read_text(), re.MULTILINE)
    return sum(cell in cells for cell in instances)


def run(command, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(command + "\n")
        log.flush()
        process = subprocess.Popen(["bash", "-c", command], stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, time.monotonic() - start
    return status, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("NAME", "COMMAND"),
                        help="a name and the shell command that builds and runs the testbench")
    parser.add_argument("--out", required=True, type=Path, help="folder for the logs")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds a run")
    parser.add_argument("--netlist", type=Path, help="netlist that must hold the design's clock gates")
    parser.add_argument("--liberty", type=Path, action="append", default=[],
                        help="Liberty file that names the clock gate cells")
    parser.add_argument("--expect-race", action="store_true",
                        help="pass only when every run fails on a wrong-edge capture into gated_a")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    problems = []
    summaries = []
    completed = 0
    if arguments.netlist:
        try:
            cells = clock_gate_cells(arguments.liberty)
            gates = count_gates(arguments.netlist, cells) if cells else 0
        except (OSError, ValueError) as error:
            cells, gates = set(), 0
            problems.append(f"netlist check: {error}")
        if not cells:
            problems.append("no clock gate cell in the Liberty files")
        elif gates != DESIGN_GATES:
            problems.append(f"{arguments.netlist} holds {gates} clock gates, expected {DESIGN_GATES}")

    for name, command in arguments.run:
        if not command.strip():
            problems.append(f"{name}: no command")
            continue
        log_path = arguments.out / f"{name}.log"
        status, seconds = run(command, log_path, arguments.timeout)
        if status is None:
            problems.append(f"{name}: timed out after {arguments.timeout:.0f} s, log {log_path}")
            continue
        text = log_path.read_text(errors="replace")
        verdicts = VERDICT.findall(text)
        if len(verdicts) != 1:
            problems.append(f"{name}: {len(verdicts)} verdict lines, exit {status}, log {log_path}")
            continue
        verdict, cycles, checks, loads, holds, mismatches, wrong = verdicts[0]
        completed += 1
        counts = (f"{cycles} cycles, {checks} checks, {loads} gated loads, {holds} gated holds, "
                  f"{mismatches} mismatches, {wrong} on the wrong edge")
        summaries.append(f"{name}: RACE {verdict} {counts}, exit {status}, {seconds:.1f} s")

        if arguments.expect_race:
            wrong_edges = WRONG_EDGE.findall(text)
            if verdict != "FAIL" or status == 0 or not wrong_edges:
                problems.append(f"{name}: the racing design was not caught, log {log_path}")
            else:
                summaries.append(f"{name}: {wrong_edges[0]}")
        elif verdict != "PASS" or status != 0:
            for line in text.splitlines():
                if line.startswith("RACE MISMATCH"):
                    print(f"{name}: {line}")
            problems.append(f"{name}: RACE {verdict}, exit {status}, log {log_path}")
        elif min(int(checks), int(loads), int(holds)) == 0:
            problems.append(f"{name}: nothing checked, log {log_path}")

    label = "GATE_RACE_DEMO" if arguments.expect_race else "GATE_RACE"
    verdict = "FAIL" if problems or completed != len(arguments.run) else "PASS"
    lines = summaries + [f"clock gate race: {problem}" for problem in problems]
    lines.append(f"{label} {verdict} {completed} of {len(arguments.run)} runs")
    print("\n".join(lines))
    (arguments.out / "summary.log").write_text("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
