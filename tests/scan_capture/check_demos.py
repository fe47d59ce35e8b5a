#!/usr/bin/env python3
"""Check that the scan capture simulation rejected both faulty netlists, each
for its own fault."""

import argparse
import re
import sys
from pathlib import Path

CHAIN_VERDICT = re.compile(r"^(PASS|FAIL)  (\w+) chain +(\d+) \w+ +length +\d+: (\d+) loaded wrong, .*?"
                           r"(\d+) unloaded wrong", re.MULTILINE)
PULSES = re.compile(r"^(\w+)  root pulses in capture mode: mclk (\d+), fclk (\d+), pclk (\d+)$", re.MULTILINE)


def read(path):
    if not path.is_file():
        return None
    return path.read_text(errors="replace")


def three_pulses(log):
    problems = []
    if not re.search(r"^SCAN_CAPTURE FAIL$", log, re.MULTILINE):
        problems.append("the run did not fail")
    pulses = {domain: (int(mclk), int(fclk), int(pclk)) for domain, mclk, fclk, pclk in PULSES.findall(log)}
    for domain, expected in (("mclk", (3, 0, 0)), ("fclk", (0, 3, 0))):
        if pulses.get(domain) != expected:
            problems.append(f"{domain} capture: root pulses {pulses.get(domain)}, expected {expected}")
        if not re.search(rf"^SCAN_CAPTURE {domain} FAIL$", log, re.MULTILINE):
            problems.append(f"{domain} capture did not fail")
        if not re.search(rf"^FAIL  {domain} chain .* [1-9]\d* unloaded wrong", log, re.MULTILINE):
            problems.append(f"{domain} capture: no chain unloaded wrong")
    return problems


def cut_chain(log, chain):
    problems = []
    if not re.search(r"^SCAN_CAPTURE FAIL$", log, re.MULTILINE):
        problems.append("the run did not fail")
    verdicts = CHAIN_VERDICT.findall(log)
    if len(verdicts) != 16:
        problems.append(f"{len(verdicts)} chain lines")
    for verdict, domain, index, loaded, unloaded in verdicts:
        if int(index) == chain:
            if verdict != "FAIL" or int(loaded) == 0 or int(unloaded) == 0:
                problems.append(f"chain {index}: {verdict}, {loaded} loaded wrong, {unloaded} unloaded wrong")
        elif verdict != "PASS":
            problems.append(f"chain {index} failed too")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--three-pulses", required=True, type=Path, help="log of the three-pulse netlist")
    parser.add_argument("--cut-chain", required=True, type=Path, help="log of the netlist with a cut chain")
    parser.add_argument("--chain", required=True, type=int, help="the chain that was cut")
    args = parser.parse_args()

    failed = False
    for name, path, check in (("three pulses", args.three_pulses, three_pulses),
                              ("cut chain", args.cut_chain, lambda log: cut_chain(log, args.chain))):
        log = read(path)
        problems = [f"{path} is missing"] if log is None else check(log)
        for line in (log or "").splitlines():
            if line.startswith(("FAIL", "scan capture:")) or "root pulses" in line:
                print(f"{name}: {line}")
        for problem in problems:
            print(f"{name}: not failed as expected: {problem}")
        print(f"{name}: {'seen failing' if not problems else 'NOT SEEN FAILING'}, log {path}")
        failed |= bool(problems)
    print(f"SCAN_CAPTURE_DEMOS {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
