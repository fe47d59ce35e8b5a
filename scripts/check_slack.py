#!/usr/bin/env python3
"""Fail on negative slack in the flow's timing reports that signoff/pending does not list."""
import argparse
import fnmatch
import re
import sys

CHECKS = ("setup", "hold")
HEADER = re.compile(r"^check\s+group\s+WNS \(ps\)\s+TNS \(ps\)\s+failing\s+endpoints$")
ROW = re.compile(r"^(?P<check>setup|hold)\s+(?P<group>\S.*?)\s+(?P<wns>-?\d+\.\d)\s+(?P<tns>-?\d+\.\d)"
                 r"\s+(?P<failing>\d+)\s+(?P<count>\d+)$")
FIELDS = ("stage", "mode", "corner", "database", "clocks", "parasitics")


class ReportError(Exception):
    pass


def read_report(path):
    try:
        lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    except OSError as error:
        raise ReportError(str(error))
    fields = {}
    rows = []
    table = False
    for line in lines:
        if not table:
            if HEADER.match(line):
                table = True
                continue
            name, _, value = line.partition(" ")
            if name not in FIELDS or not value.strip():
                raise ReportError(f"unparsed line in {path}: {line}")
            fields[name] = value.strip()
            continue
        match = ROW.match(line)
        if not match:
            raise ReportError(f"unparsed line in {path}: {line}")
        group = re.sub(r"\s*>\s*", "-", match["group"]).replace(" ", "-")
        rows.append((match["check"], group, float(match["wns"]), float(match["tns"]),
                     int(match["failing"]), int(match["count"])))
    missing = [name for name in FIELDS if name not in fields]
    if not table or missing:
        raise ReportError(f"{path} has no table" if not table else f"{path} lacks {', '.join(missing)}")
    for check in CHECKS:
        if not any(row[0] == check for row in rows):
            raise ReportError(f"{path} has no {check} rows")
    return fields, rows


def read_pending(path, stage):
    patterns = set()
    with open(path) as pending:
        for line in pending:
            words = line.split("#", 1)[0].split()
            if words and re.match(rf"^{re.escape(stage)}-({'|'.join(CHECKS)})-", words[0]):
                patterns.add(words[0])
    return patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs="+", required=True, help="one report a mode and corner")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--stage", required=True, help="key prefix, e.g. place")
    parser.add_argument("--gate", nargs="+", choices=CHECKS, required=True, help="checks whose misses fail")
    args = parser.parse_args()

    reports = []
    problems = []
    for path in args.report:
        try:
            fields, rows = read_report(path)
        except ReportError as error:
            problems.append(str(error))
            continue
        if fields["stage"] != args.stage:
            problems.append(f"{path} is of stage {fields['stage']}, not {args.stage}")
            continue
        reports.append((fields, rows))
    patterns = read_pending(args.pending, args.stage)

    if reports:
        first = reports[0][0]
        print(f"{args.stage} timing: clocks {first['clocks']}, parasitics {first['parasitics']}")
        print(f"{'mode':8} {'corner':6} {'setup WNS (ps)':>15}  {'worst setup group':24} "
              f"{'hold WNS (ps)':>14}  worst hold group")
    for fields, rows in reports:
        worst = {}
        for check in CHECKS:
            worst[check] = min((row for row in rows if row[0] == check), key=lambda row: row[2])
        print(f"{fields['mode']:8} {fields['corner']:6} {worst['setup'][2]:15.1f}  {worst['setup'][1]:24} "
              f"{worst['hold'][2]:14.1f}  {worst['hold'][1]}")

    failed = bool(problems)
    for problem in problems:
        print(f"FAIL {problem}")
    matched = set()
    for fields, rows in reports:
        for check, group, wns, tns, failing, count in rows:
            if wns >= 0:
                continue
            key = f"{args.stage}-{check}-{fields['mode']}-{fields['corner']}-{group}"
            figures = f"WNS {wns} ps, TNS {tns} ps, {failing} of {count} endpoints"
            if check not in args.gate:
                print(f"note {key}: {figures}, not gated at this stage")
                continue
            listed = [pattern for pattern in patterns if fnmatch.fnmatchcase(key, pattern)]
            matched.update(listed)
            if listed:
                print(f"open {key}: {figures}, listed in pending")
            else:
                print(f"FAIL {key}: {figures}, not in pending")
                failed = True
    if not problems:
        for pattern in sorted(patterns - matched):
            print(f"FAIL {pattern}: listed in pending but nothing fails there")
            failed = True
    print("SLACK CHECK FAIL" if failed else "SLACK CHECK PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
