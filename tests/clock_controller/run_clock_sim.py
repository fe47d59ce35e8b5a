#!/usr/bin/env python3
"""Run the clock controller testbench for each fast domain and print one verdict."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

DOMAINS = [("mclk", 833), ("fclk", 714)]

COUNT_FIELDS = ["cases", "phases", "functional_pulses", "test_pulses", "requests"]
ERROR_FIELDS = ["runts", "malformed", "unknown", "count_errors", "settle_errors"]

RESULT_LINE = re.compile(r"^CLOCKSIM_RESULT (.*)$", re.MULTILINE)


def check_file_list(file_list, root):
    problems = []
    if not file_list.is_file():
        return [f"file list {file_list} not found"]
    entries = 0
    for line in file_list.read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line or line.startswith(("-", "+")):
            continue
        entries += 1
        if not (root / line).is_file():
            problems.append(f"{line} listed in {file_list} not found")
    if entries == 0:
        problems.append(f"file list {file_list} names no file")
    return problems


def run_domain(simulator, file_list, domain, period, log_path, timeout):
    command = shlex.split(simulator) + [
        "-f", str(file_list),
        f"+domain={domain}",
        f"+functional_period={period}",
    ]
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError as error:
            return None, f"simulator not found: {error}", 0.0
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # the simulator may have started a compiler of its own
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, f"timed out after {timeout} s", time.monotonic() - start
    return status, "", time.monotonic() - start


def parse_result(text):
    matches = RESULT_LINE.findall(text)
    if len(matches) != 1:
        return None, f"{len(matches)} result lines in the log, expected 1"
    fields = {}
    for item in matches[0].split():
        if "=" not in item:
            return None, f"unparsed result field '{item}'"
        key, value = item.split("=", 1)
        fields[key] = value
    for key in COUNT_FIELDS + ERROR_FIELDS + ["settle_cycles"]:
        if key not in fields:
            return None, f"result line has no {key}"
    try:
        for key in COUNT_FIELDS + ERROR_FIELDS:
            fields[key] = int(fields[key])
    except ValueError:
        return None, f"unparsed number in '{matches[0]}'"
    return fields, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command with the testbench and cell models")
    parser.add_argument("--files", required=True, type=Path,
                        help="file list of the design under test (RTL or netlist)")
    parser.add_argument("--out", required=True, type=Path, help="folder for the logs")
    parser.add_argument("--root", type=Path, default=Path.cwd(),
                        help="folder that the file list is relative to")
    parser.add_argument("--timeout", type=float, default=100.0, help="seconds per domain")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    file_list = arguments.files if arguments.files.is_absolute() else arguments.root / arguments.files

    problems = check_file_list(file_list, arguments.root)
    summaries = []
    if not problems:
        for domain, period in DOMAINS:
            log_path = arguments.out / f"{domain}.log"
            status, failure, seconds = run_domain(arguments.simulator, file_list, domain,
                                                  period, log_path, arguments.timeout)
            if status is None:
                problems.append(f"{domain}: {failure}")
                continue
            text = log_path.read_text(errors="replace")
            for line in text.splitlines():
                if line.startswith("CLOCKSIM_ERROR"):
                    print(line)
            fields, failure = parse_result(text)
            if fields is None:
                problems.append(f"{domain}: {failure} (exit {status}, log {log_path})")
                continue
            errors = sum(fields[key] for key in ERROR_FIELDS)
            if errors:
                problems.append(f"{domain}: {errors} failures, log {log_path}")
            elif status != 0:
                problems.append(f"{domain}: simulator exit {status}, log {log_path}")
            for key in ("cases", "phases", "requests"):
                if fields[key] == 0:
                    problems.append(f"{domain}: no {key} measured")
            summaries.append(
                f"{domain}: {fields['cases']} cases, {fields['phases']} phases, "
                f"{fields['requests']} capture requests, {fields['runts']} runts, "
                f"{fields['malformed']} malformed, {fields['unknown']} unknown, "
                f"{fields['count_errors']} count errors, {fields['settle_errors']} settle errors, "
                f"settled after {fields['settle_cycles']} cycles (func,shift,capture), {seconds:.1f} s")

    for problem in problems:
        print(f"clock simulation: {problem}")
    verdict = "FAIL" if problems or len(summaries) != len(DOMAINS) else "PASS"
    print(f"CLOCKSIM {verdict} " + "; ".join(summaries))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
