#!/usr/bin/env python3
"""Fail on negative slack in a flow timing report that signoff/pending does not list."""
import argparse
import re
import sys

ROW = re.compile(r"^(?P<group>\S+(?: > \S+)?)\s+(?P<wns>-?\d+(?:\.\d+)?)\s+(?P<tns>-?\d+(?:\.\d+)?)\s+(?P<failing>\d+)$")
HEADER = re.compile(r"^launch > capture\s+WNS \(ps\)\s+TNS \(ps\)\s+failing$")


def read_report(path):
    rows = {}
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report if line.strip()]
    if not lines or not HEADER.match(lines[0]):
        sys.exit(f"slack check FAIL: {path} has no table header")
    for line in lines[1:]:
        match = ROW.match(line.strip())
        if not match:
            sys.exit(f"slack check FAIL: unparsed line in {path}: {line}")
        group = match["group"].replace(" > ", "-")
        rows[group] = (float(match["wns"]), float(match["tns"]), int(match["failing"]))
    if not rows:
        sys.exit(f"slack check FAIL: {path} has no rows")
    return rows


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.split("#", 1)[0].strip()
            if line:
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--stage", required=True, help="key prefix, e.g. place")
    args = parser.parse_args()

    rows = read_report(args.report)
    listed = {key for key in read_pending(args.pending) if key.startswith(f"{args.stage}-setup-")}
    failed = False
    for group, (wns, tns, failing) in sorted(rows.items()):
        key = f"{args.stage}-setup-{group}"
        if wns < 0 and key not in listed:
            print(f"FAIL {key}: WNS {wns} ps, TNS {tns} ps, {failing} endpoints, not in pending")
            failed = True
        elif wns < 0:
            print(f"open {key}: WNS {wns} ps, listed in pending")
        else:
            print(f"pass {key}: WNS {wns} ps")
    for key in sorted(listed):
        group = key[len(f"{args.stage}-setup-"):]
        if group not in rows or rows[group][0] >= 0:
            print(f"FAIL {key}: listed in pending but nothing fails there")
            failed = True
    print("SLACK CHECK FAIL" if failed else "SLACK CHECK PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
