#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist and check each output bit."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16

CHAIN_HEADER = re.compile(r"^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$")
CHAIN_LINE = re.compile(r"^SCAN_SHIFT_CHAIN chain=(\d+) length=(\d+) checked=(\d+) mismatches=(\d+) "
                        r"unknown=(\d+) first_error=(-?\d+)$", re.MULTILINE)
RESULT_LINE = re.compile(r"^SCAN_SHIFT_RESULT chains=(\d+) cycles=(\d+) checked=(\d+) errors=(\d+)$",
                         re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
MODULE = re.compile(r"^(\s*module\s+\w+)_ASAP7_75t_R\b", re.MULTILINE)
PRIMITIVE = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b", re.MULTILINE | re.DOTALL)


class Failure(Exception):
    pass


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        header = CHAIN_HEADER.match(line)
        if header:
            if current is not None:
                raise Failure(f"{path}:{number}: chain {current['index']} has no end")
            index = int(header[1])
            if index in chains or not 0 <= index < CHAINS:
                raise Failure(f"{path}:{number}: chain number {index} repeated or out of range")
            current = {"index": index, "clock": header[2], "length": int(header[3]),
                       "in": header[4], "out": header[5], "flops": []}
            continue
        if current is None:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        if line == "end":
            if len(current["flops"]) != current["length"]:
                raise Failure(f"chain {current['index']}: {len(current['flops'])} flops listed, "
                              f"length {current['length']}")
            if current["in"] != f"test_scan_in[{current['index']}]" or \
                    current["out"] != f"test_scan_out[{current['index']}]":
                raise Failure(f"chain {current['index']}: ports {current['in']}, {current['out']}")
            chains[current["index"]] = current
            current = None
            continue
        if " " in line:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        current["flops"].append(line)
    if current is not None:
        raise Failure(f"{path}: chain {current['index']} has no end")
    missing = sorted(set(range(CHAINS)) - set(chains))
    if missing:
        raise Failure(f"{path}: no chain {', '.join(map(str, missing))}")
    return chains


def netlist_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[name.lstrip("\\")] = cell
    return instances


def check_flops(chains, instances):
    problems = []
    for chain in chains.values():
        for flop in chain["flops"]:
            cell = instances.get(flop)
            if cell is None:
                problems.append(f"chain {chain['index']}: {flop} is not in the netlist")
            elif not cell.startswith("SDFH"):
                problems.append(f"chain {chain['index']}: {flop} is a {cell}, not a scan flop")
        if len(problems) > 20:
            break
    return problems


def break_chain(text, chain):
    flop = chain["flops"][len(chain["flops"]) // 2]
    start = text.find(f"\\{flop} ")
    if start < 0:
        raise Failure(f"cannot find {flop} to break chain {chain['index']}")
    end = text.find(";", start)
    statement = text[start:end]
    broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", statement)
    if count != 1:
        raise Failure(f"{flop} has {count} SI connections")
    return text[:start] + broken + text[end:], flop


def flavour_models(models, folder):
    """Model files of the LVT and SLVT cells, renamed from the RVT ones."""
    written = []
    for flavour in ("L", "SL"):
        for model in models:
            text = PRIMITIVE.sub("", model.read_text())
            text, count = MODULE.subn(rf"\1_ASAP7_75t_{flavour}", text)
            if count == 0:
                continue
            path = folder / f"{model.stem}_{flavour}.v"
            path.write_text(text)
            written.append(path)
    return written


def run(command, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError as error:
            raise Failure(f"simulator not found: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"timed out after {timeout:.0f} s, log {log_path}")
    return status, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="chain file written at stitching")
    parser.add_argument("--testbench", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="simulator command, without the design files")
    parser.add_argument("--cell-models", nargs="+", required=True, type=Path, help="the kit's RVT cell models")
    parser.add_argument("--macro-models", nargs="*", default=[], type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--break-chain", type=int, help="tie the SI of the middle flop of this chain low")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1800.0)
    args = parser.parse_args()

    problems = []
    try:
        for path in [args.netlist, args.chains, args.testbench] + args.cell_models + args.macro_models:
            if not path.is_file():
                raise Failure(f"{path} is missing")
        args.out.mkdir(parents=True, exist_ok=True)

        chains = read_chains(args.chains)
        text = args.netlist.read_text()
        instances = netlist_instances(text)
        problems += check_flops(chains, instances)
        print(f"netlist {args.netlist}: {len(instances)} instances; chains {args.chains}: "
              f"{sum(chain['length'] for chain in chains.values())} flops in {len(chains)} chains")

        netlist = args.netlist
        if args.break_chain is not None:
            if args.break_chain not in chains:
                raise Failure(f"no chain {args.break_chain} to break")
            text, flop = break_chain(text, chains[args.break_chain])
            netlist = args.out / "broken_netlist.v"
            netlist.write_text(text)
            print(f"chain {args.break_chain} broken at {flop} (SI tied low) in {netlist}")
        del text

        flavours = flavour_models(args.cell_models, args.out)
        command = shlex.split(args.simulator)
        for model in args.cell_models + flavours + args.macro_models:
            command += ["-v", str(model)]
        command += [str(netlist), str(args.testbench), f"+seed={args.seed}"]
        command += [f"+length_{index}={chain['length']}" for index, chain in sorted(chains.items())]

        log_path = args.out / "simulation.log"
        status, seconds = run(command, log_path, args.timeout)
        log = log_path.read_text(errors="replace")
        for line in log.splitlines():
            if line.startswith("SCAN_SHIFT_ERROR"):
                print(line)

        results = RESULT_LINE.findall(log)
        rows = CHAIN_LINE.findall(log)
        if len(results) != 1 or len(rows) != CHAINS:
            raise Failure(f"{len(results)} result lines and {len(rows)} chain lines in {log_path} "
                          f"(exit {status})")
        for row in rows:
            index, length, checked, mismatches, unknown, first_error = map(int, row)
            chain = chains[index]
            passed = length == chain["length"] and checked > length and mismatches == 0 and unknown == 0
            if not passed:
                problems.append(f"chain {index}")
            detail = f"first error at cycle {first_error}" if first_error >= 0 else "no error"
            print(f"{'PASS' if passed else 'FAIL'}  chain {index:2d} {chain['clock']:4s} length {length:5d}: "
                  f"{checked} bits checked, {mismatches} wrong, {unknown} unknown, {detail}")
        chain_count, cycles, checked, errors = map(int, results[0])
        print(f"{cycles} shift cycles, {checked} output bits checked, {errors} errors, "
              f"simulation {seconds:.0f} s, log {log_path}")
        if status != 0:
            problems.append(f"simulator exit {status}")
    except Failure as failure:
        problems.append(str(failure))
    except Exception as error:
        problems.append(f"crash: {type(error).__name__}: {error}")

    for problem in problems:
        print(f"scan shift: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"SCAN_SHIFT {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
