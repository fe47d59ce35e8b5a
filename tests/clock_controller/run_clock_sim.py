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
TIMING_LINE = re.compile(r"^CLOCKSIM_TIMING (.*)$", re.MULTILINE)
TIMING_FIELDS = ["functional_rise", "functional_fall", "functional_high", "test_rise", "test_fall", "test_high"]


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


def run_domain(simulator, file_list, domain, period, log_path, timeout, sdf):
    command = shlex.split(simulator) + [
        "-f", str(file_list),
        f"+domain={domain}",
        f"+functional_period={period}",
    ]
    if sdf:
        command.append(f"+sdf={sdf}")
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


def parse_timing(text):
    matches = TIMING_LINE.findall(text)
    if len(matches) != 1:
        return None, f"{len(matches)} timing lines in the log, expected 1"
    fields = dict(item.split("=", 1) for item in matches[0].split() if "=" in item)
    timing = {}
    for key in TIMING_FIELDS:
        value = fields.get(key, "")
        if not re.fullmatch(r"-?\d+\.\d:-?\d+\.\d", value):
            return None, f"{key} not measured ('{value}')"
        low, high = value.split(":")
        timing[key] = low if low == high else f"{low} to {high}"
    return timing, ""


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
    parser.add_argument("--domain", choices=[name for name, _ in DOMAINS], action="append",
                        help="run this domain only; default every domain")
    parser.add_argument("--sdf", type=Path, help="delay file that the testbench annotates")
    parser.add_argument("--reject", action="append", default=[],
                        help="a log line that contains this text fails the run")
    parser.add_argument("--expect-delays", action="store_true",
                        help="fail unless every edge at the root lags the pin that drives it")
    arguments = parser.parse_args()
    domains = [(name, period) for name, period in DOMAINS if not arguments.domain or name in arguments.domain]

    arguments.out.mkdir(parents=True, exist_ok=True)
    file_list = arguments.files if arguments.files.is_absolute() else arguments.root / arguments.files

    problems = check_file_list(file_list, arguments.root)
    if arguments.sdf and not arguments.sdf.is_file():
        problems.append(f"delay file {arguments.sdf} not found")
    summaries = []
    if not problems:
        for domain, period in domains:
            log_path = arguments.out / f"{domain}.log"
            status, failure, seconds = run_domain(arguments.simulator, file_list, domain,
                                                  period, log_path, arguments.timeout, arguments.sdf)
            if status is None:
                problems.append(f"{domain}: {failure}")
                continue
            text = log_path.read_text(errors="replace")
            for line in text.splitlines():
                if line.startswith("CLOCKSIM_ERROR"):
                    print(line)
                rejected = f"{domain}: '{line.strip()}' in {log_path}"
                if any(reject in line for reject in arguments.reject) and rejected not in problems:
                    problems.append(rejected)
            timing, failure = parse_timing(text)
            if timing is None:
                problems.append(f"{domain}: {failure} (log {log_path})")
            elif arguments.expect_delays:
                for key in ("functional_rise", "functional_fall", "test_rise", "test_fall"):
                    if float(timing[key].split()[0]) <= 0:
                        problems.append(f"{domain}: {key} is {timing[key]} ps, so the delays were not annotated")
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
            if timing:
                print(f"CLOCKSIM_ROOT {domain} functional rise {timing['functional_rise']} fall "
                      f"{timing['functional_fall']} high {timing['functional_high']} "
                      f"test rise {timing['test_rise']} fall {timing['test_fall']} high {timing['test_high']} (ps)")

    for problem in problems:
        print(f"clock simulation: {problem}")
    verdict = "FAIL" if problems or len(summaries) != len(domains) else "PASS"
    print(f"CLOCKSIM {verdict} " + "; ".join(summaries))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
