#!/usr/bin/env python3
"""Clock insertion delay and skew of mclk and fclk, and the slew at every clock tree pin, one timing session a mode
and corner."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

INSERTION_LIMIT_PS = 380.0
SKEW_LIMIT_PS = 60.0

SCRIPT = Path(__file__).with_suffix(".tcl")
LIBERTY = re.compile(r"^asap7sc7p5t_([A-Z]+)_(R|L|SL)VT_(SS|TT|FF)_nldm_(\d+)\.lib(\.gz)?$")
TREE = re.compile(r"^TREE (.*)$", re.MULTILINE)
CLOCKS = re.compile(r"^CLOCKS (.*)$", re.MULTILINE)
CLOCK = re.compile(r"^CLOCK (.*)$", re.MULTILINE)
NOTE = re.compile(r"^(TREE_ERROR|TREE_OTHER|TREE_FOREIGN|CLOCK_SLEW) (.*)$", re.MULTILINE)
FIELDS = {"domain": str, "clock": str, "registers": int, "macros": int, "others": int, "foreign": int,
          "controller": float, "insertion_max": float, "insertion_min": float, "latest": str,
          "earliest": str}
CLOCK_FIELDS = {"clock": str, "pins": int, "sinks": int, "slew_max": float, "slew_pin": str, "slew_limit": str,
                "slew_over": int, "gate_pins": int, "gate_over": int}


class Failure(Exception):
    pass


def corner_libraries(folder, corner, macros):
    chosen = {}
    for path in sorted(folder.iterdir()):
        match = LIBERTY.match(path.name)
        if not match or match[3] != corner:
            continue
        key = (match[1], match[2])
        # the platform takes the first release of each family
        if key not in chosen:
            chosen[key] = path
    if len(chosen) < 3:
        raise Failure(f"no {corner} Liberty of the cells in {folder}")
    return [str(path) for _, path in sorted(chosen.items())] + [str(path) for path in macros]


def run_session(command, environment, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                       start_new_session=True)
        except FileNotFoundError as error:
            return None, f"timer not found: {error}", 0.0
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, f"timed out after {timeout:.0f} s", time.monotonic() - start
    return status, "", time.monotonic() - start


def parse_fields(line, types):
    fields = {}
    for item in line.split():
        if "=" not in item:
            raise Failure(f"unparsed field '{item}'")
        key, value = item.split("=", 1)
        if key not in types:
            raise Failure(f"unknown field '{key}'")
        try:
            fields[key] = types[key](value)
        except ValueError:
            raise Failure(f"unparsed value '{item}'")
    if set(fields) != set(types):
        raise Failure(f"missing fields {sorted(set(types) - set(fields))}")
    return fields


def judge(mode, corner, log, domains):
    text = log.read_text(errors="replace")
    results = []
    seen = set()
    notes = NOTE.findall(text)
    for kind, detail in notes:
        print(f"      {mode} {corner} {kind.lower()}: {detail}")
    errors = [detail for kind, detail in notes if kind == "TREE_ERROR"]
    for line in TREE.findall(text):
        fields = parse_fields(line, FIELDS)
        domain = fields["domain"]
        seen.add(domain)
        skew = fields["insertion_max"] - fields["insertion_min"]
        problems = []
        if fields["insertion_max"] > INSERTION_LIMIT_PS:
            problems.append("insertion")
        if skew > SKEW_LIMIT_PS:
            problems.append("skew")
        if fields["others"]:
            problems.append(f"{fields['others']} clock loads that are no register or macro clock pin")
        if fields["foreign"]:
            problems.append(f"{fields['foreign']} sinks with another clock")
        print(f"{'FAIL' if problems else 'PASS'}  {domain} {mode:7s} {corner}: "
              f"{fields['registers']} registers and {fields['macros']} macros on {fields['clock']}, "
              f"insertion {fields['insertion_max']:.1f} ps (limit {INSERTION_LIMIT_PS:.0f}; "
              f"{fields['controller']:.1f} to the controller output), "
              f"skew {skew:.1f} ps (limit {SKEW_LIMIT_PS:.0f})")
        print(f"      latest {fields['latest']}, earliest {fields['earliest']}")
        if problems:
            results.append(f"{domain} {mode} {corner}: {', '.join(problems)}")
    for domain in domains:
        if domain not in seen:
            results.append(f"{domain} {mode} {corner}: not measured")

    # slew of each clock's tree
    listed = CLOCKS.findall(text)
    clocks = listed[0].split() if len(listed) == 1 else []
    if not clocks:
        results.append(f"{mode} {corner}: no clocks listed")
    read = set()
    for line in CLOCK.findall(text):
        fields = parse_fields(line, CLOCK_FIELDS)
        clock = fields["clock"]
        read.add(clock)
        problems = []
        if fields["pins"] == 0 or fields["sinks"] == 0:
            problems.append("no tree read below the source")
        if fields["slew_limit"] == "none":
            problems.append("the SDC sets no clock-path slew limit")
            limit = "no limit"
        else:
            limit = f"limit {fields['slew_limit']}"
        if fields["slew_over"]:
            problems.append(f"{fields['slew_over']} pins over the slew limit")
        print(f"{'FAIL' if problems else 'PASS'}  {clock} {mode:7s} {corner}: "
              f"{fields['pins']} tree pins ({fields['sinks']} sinks, {fields['gate_pins']} clock gate pins, "
              f"{fields['gate_over']} of them over the limit), "
              f"slew max {fields['slew_max']:.1f} ps ({limit}) at {fields['slew_pin']}")
        if problems:
            results.append(f"{clock} {mode} {corner}: {', '.join(problems)}")
    for clock in clocks:
        if clock not in read:
            results.append(f"{clock} {mode} {corner}: slew not read")
    for clock in sorted(read - set(clocks)):
        results.append(f"{clock} {mode} {corner}: slew read but not listed")
    if "TREE_DONE" not in text:
        results.append(f"{mode} {corner}: the session did not finish")
    results += [f"{mode} {corner}: {error}" for error in errors]
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--lef", nargs="+", required=True, type=Path)
    parser.add_argument("--liberty-dir", required=True, type=Path, help="the kit's NLDM folder")
    parser.add_argument("--macro-liberty", nargs="*", default=[], type=Path)
    parser.add_argument("--mode", nargs="+", required=True, metavar="NAME=SDC")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--domains", nargs="+", default=["mclk", "fclk"])
    parser.add_argument("--spef", help="SPEF of the layout; {corner} stands for the corner's name")
    parser.add_argument("--rc-rules", type=Path, help="extract in the session with these rules")
    parser.add_argument("--layer-rc", type=Path, help="estimate from placement with this layer RC script")
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms" / "asap7")
    parser.add_argument("--timer", default="openroad -no_init -no_splash -threads 1 -exit")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1200.0)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    problems = []
    try:
        sources = [name for name in ("spef", "rc_rules", "layer_rc") if getattr(args, name)]
        if len(sources) != 1:
            raise Failure("give exactly one of --spef, --rc-rules and --layer-rc")
        modes = []
        for entry in args.mode:
            name, _, sdc = entry.partition("=")
            if not name or not sdc:
                raise Failure(f"unparsed mode '{entry}'")
            modes.append((name, Path(sdc)))
        inputs = [args.layout, SCRIPT] + args.lef + args.macro_liberty + [sdc for _, sdc in modes]
        inputs += [path for path in (args.rc_rules, args.layer_rc) if path]
        if args.spef:
            inputs += [Path(args.spef.format(corner=corner)) for corner in args.corners]
        for path in inputs:
            if not path.is_file():
                raise Failure(f"{path} is missing")
        args.out.mkdir(parents=True, exist_ok=True)

        sessions = []
        for corner in args.corners:
            libraries = corner_libraries(args.liberty_dir, corner, args.macro_liberty)
            for mode, sdc in modes:
                environment = dict(os.environ)
                environment.update({
                    "CHECK_DEF": str(args.layout.resolve()),
                    "CHECK_LEFS": " ".join(str(path.resolve()) for path in args.lef),
                    "CHECK_LIBS": " ".join(libraries),
                    "CHECK_SDC": str(sdc.resolve()),
                    "CHECK_MODE": mode,
                    "CHECK_DOMAINS": " ".join(args.domains),
                    "PLATFORM_DIR": str(args.platform),
                })
                if args.spef:
                    environment.update(CHECK_PARASITICS="spef", CHECK_SPEF=args.spef.format(corner=corner))
                elif args.rc_rules:
                    environment.update(CHECK_PARASITICS="extract", CHECK_RC_RULES=str(args.rc_rules))
                else:
                    environment.update(CHECK_PARASITICS="placement", CHECK_LAYER_RC=str(args.layer_rc))
                log = args.out / f"{mode}_{corner}.log"
                sessions.append((mode, corner, environment, log))

        command = shlex.split(args.timer) + [str(SCRIPT)]
        print(f"layout {args.layout}, parasitics {args.spef or args.rc_rules or args.layer_rc}, "
              f"{len(sessions)} sessions, logs in {args.out}")
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = [pool.submit(run_session, command, environment, log, args.timeout)
                    for _, _, environment, log in sessions]
            outcomes = [run.result() for run in runs]

        for (mode, corner, _, log), (status, failure, seconds) in zip(sessions, outcomes):
            if status is None:
                problems.append(f"{mode} {corner}: {failure}")
                continue
            try:
                problems += judge(mode, corner, log, args.domains)
            except Failure as failure:
                problems.append(f"{mode} {corner}: {failure} in {log}")
            if status != 0:
                problems.append(f"{mode} {corner}: timer exit {status}, log {log}")
    except Failure as failure:
        problems.append(str(failure))
    except Exception as error:
        problems.append(f"crash: {type(error).__name__}: {error}")

    for problem in problems:
        print(f"clock tree: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"CLOCK_TREE {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
