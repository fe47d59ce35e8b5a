#!/usr/bin/env python3
"""Fail on detailed-router DRC violations that signoff/pending does not list."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        sys.exit(f"ROUTER DRC FAIL: {error}")
    violations = re.findall(r"^\s*violation type:\s*(\S.*)$", text, re.MULTILINE)
    if text.strip() and not violations:
        sys.exit(f"ROUTER DRC FAIL: {args.report} is not empty but no violation line was read")

    with open(args.pending) as pending:
        listed = any(line.split()[:1] == ["route-drc"] for line in pending)
    print(f"router DRC violations: {len(violations)}")
    for kind in sorted(set(violations)):
        print(f"  {violations.count(kind)} x {kind}")
    if violations and not listed:
        print("ROUTER DRC FAIL")
        sys.exit(1)
    if listed and not violations:
        print("ROUTER DRC FAIL: route-drc is listed in pending but nothing fails")
        sys.exit(1)
    print("ROUTER DRC OPEN" if violations else "ROUTER DRC PASS")


if __name__ == "__main__":
    main()
