#!/usr/bin/env python3
"""Load every scan chain of a netlist, capture one fast domain through its
clock controller, unload, and compare with a reference copy of the netlist
given two functional edges in that domain."""

import argparse
import re
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))
from run_scan_shift import (CHAINS, Failure, check_flops, flavour_models, netlist_instances,  # noqa: E402
                            read_chains, run)

DOMAINS = ("mclk", "fclk")

ROOT_CELLS = {
    "mclk": "u_mclk_controller.u_combine.u_cell",
    "fclk": "u_fclk_controller.u_combine.u_cell",
    "pclk": "u_pclk_mux.u_cell",
}

# macro model, its words, and the registers written before the capture
MACROS = {
    "fakeram7_256x32": {"width": 32, "words": 256, "array": "mem", "outputs": ["rd_out"], "clear": []},
    "fakeregfile_64x64": {"width": 64, "words": 64, "array": "memory", "outputs": ["read_word"],
                          "clear": ["read_collision", "write_collision"]},
}

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")

CHAIN_LINE = re.compile(r"^SCAN_CAPTURE_CHAIN chain=(\d+) clock=(\w+) length=(\d+) load_errors=(\d+) "
                        r"changed=(\d+) masked=(\d+) capture_errors=(\d+) unload_errors=(\d+) "
                        r"first_unload_error=(-?\d+)$", re.MULTILINE)
PULSE_LINE = re.compile(r"^SCAN_CAPTURE_PULSES mclk=(\d+) fclk=(\d+) pclk=(\d+)$", re.MULTILINE)
ERROR_FLOP = re.compile(r"chain (\d+) .*flop (\d+)")
RESULT_LINE = re.compile(r"^SCAN_CAPTURE_RESULT domain=(\w+) seed=(\d+) chains=(\d+) unloaded=(\d+) "
                         r"errors=(\d+)$", re.MULTILINE)


def escaped(name):
    return name if name.startswith("\\") else f"\\{name} "


def find_statement(text, instance):
    start = text.find(f"\\{instance} ")
    if start < 0:
        raise Failure(f"{instance} is not in the netlist")
    return start, text.find(";", start)


def pin_net(text, instance, pin):
    start, end = find_statement(text, instance)
    match = re.search(rf"\.{pin}\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", text[start:end])
    if not match:
        raise Failure(f"{instance} has no {pin} connection")
    return match[1].strip()


def net_reference(scope, net):
    if net.startswith("\\"):
        return f"{scope}.{net} "
    if "[" in net:
        raise Failure(f"root net {net} is a bus bit")
    return f"{scope}.{net}"


def write_include(path, chains, text, instances):
    lines = []
    longest = max(chain["length"] for chain in chains.values())
    order = [chains[index] for index in range(CHAINS)]
    lines.append(f"localparam int LONGEST = {longest};")
    lines.append("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in order) + "};")
    lines.append("localparam string CLOCK [CHAINS] = '{" + ", ".join(f'"{c["clock"]}"' for c in order) + "};")
    lines.append("")

    roots = {domain: pin_net(text, cell, "Y") for domain, cell in ROOT_CELLS.items()}
    for domain, net in roots.items():
        lines.append(f"wire dut_{domain}_root = {net_reference('u_dut', net)};")
    lines.append("")
    lines.append("logic [LONGEST-1:0] dut_state [CHAINS];")
    lines.append("logic [LONGEST-1:0] reference_state [CHAINS];")
    lines.append("")

    for copy in ("dut", "reference"):
        lines.append(f"task sample_{copy}();")
        for chain in order:
            lines.append(f"  {copy}_state[{chain['index']}] = '0;")
            for position, flop in enumerate(chain["flops"]):
                lines.append(f"  {copy}_state[{chain['index']}][{position}] = u_{copy}.{escaped(flop)}.QN;")
        lines.append("endtask")
        lines.append("")

    lines.append("task force_reference_roots();")
    for domain, net in roots.items():
        lines.append(f"  force {net_reference('u_reference', net)} = reference_{domain}_root;")
    lines.append("endtask")
    lines.append("")

    unknown = sorted({cell for cell in instances.values() if cell not in MACROS and not KIT_CELL.match(cell)})
    if unknown:
        raise Failure(f"no contents known for the macros {', '.join(unknown)}")
    macros = sorted(name for name, cell in instances.items() if cell in MACROS)
    lines.append("task fill_memories();")
    for number, name in enumerate(macros):
        model = MACROS[instances[name]]
        width = model["width"]
        lines.append(f"  for (int word = 0; word < {model['words']}; word++) begin")
        for copy in ("u_dut", "u_reference"):
            lines.append(f"    {copy}.{escaped(name)}.{model['array']}[word] = {width}'(memory_word({number}, word));")
        lines.append("  end")
        for copy in ("u_dut", "u_reference"):
            for register in model["outputs"]:
                lines.append(f"  {copy}.{escaped(name)}.{register} = {width}'(memory_word({number}, -1));")
            for register in model["clear"]:
                lines.append(f"  {copy}.{escaped(name)}.{register} = '0;")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")
    return roots, macros


def judge(domain, log_path, status, seconds, chains, max_masked):
    problems = []
    log = log_path.read_text(errors="replace")
    for line in log.splitlines():
        if line.startswith("SCAN_CAPTURE_ERROR"):
            flop = ERROR_FLOP.search(line)
            name = ""
            if flop and int(flop[1]) in chains and int(flop[2]) < chains[int(flop[1])]["length"]:
                name = f" {chains[int(flop[1])]['flops'][int(flop[2])]}"
            print(f"{domain}  {line}{name}")
    rows = CHAIN_LINE.findall(log)
    pulses = PULSE_LINE.findall(log)
    results = RESULT_LINE.findall(log)
    if len(rows) != CHAINS or len(pulses) != 1 or len(results) != 1:
        return [f"{domain}: {len(rows)} chain lines, {len(pulses)} pulse lines and {len(results)} result lines "
                f"in {log_path} (exit {status})"]

    changed_in_domain = 0
    masked_total = 0
    for row in rows:
        index, clock = int(row[0]), row[1]
        length, load, changed, masked, capture, unload, first = map(int, row[2:])
        chain = chains.get(index)
        if chain is None or clock != chain["clock"] or length != chain["length"]:
            problems.append(f"{domain}: chain {index} reported as {clock}, length {length}")
            continue
        if clock == domain:
            changed_in_domain += changed - masked
        masked_total += masked
        passed = load == 0 and capture == 0 and unload == 0 and (clock == domain or changed == 0)
        if not passed:
            problems.append(f"{domain}: chain {index}")
        where = f", first wrong unload bit {first}" if first >= 0 else ""
        print(f"{'PASS' if passed else 'FAIL'}  {domain} chain {index:2d} {clock:4s} length {length:5d}: "
              f"{load} loaded wrong, {changed} changed by the capture ({masked} to X), {capture} captured wrong, "
              f"{unload} unloaded wrong{where}")

    mclk_pulses, fclk_pulses, pclk_pulses = map(int, pulses[0])
    counts = {"mclk": mclk_pulses, "fclk": fclk_pulses, "pclk": pclk_pulses}
    expected = {name: 2 if name == domain else 0 for name in counts}
    print(f"{domain}  root pulses in capture mode: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    if counts != expected:
        problems.append(f"{domain}: root pulses " + ", ".join(f"{name} {count}" for name, count in counts.items())
                        + f", expected {domain} 2 and none elsewhere")
    if changed_in_domain == 0:
        problems.append(f"{domain}: the reference changed no flop of its domain to a known value")
    if masked_total > max_masked * sum(chain["length"] for chain in chains.values()):
        problems.append(f"{domain}: {masked_total} flops unknown in the reference, more than {max_masked:.0%}")

    result_domain, seed, _, unloaded, errors = results[0]
    total = sum(chain["length"] for chain in chains.values())
    print(f"{domain}  seed {seed}, {unloaded} bits unloaded of {total}, {masked_total} masked, {errors} errors, "
          f"simulation {seconds:.0f} s, log {log_path}")
    if result_domain != domain or int(unloaded) != total or int(errors) != 0:
        problems.append(f"{domain}: {errors} errors, {unloaded} of {total} bits unloaded")
    if status != 0:
        problems.append(f"{domain}: simulator exit {status}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="chain file written at stitching")
    parser.add_argument("--testbench", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="simulator command, without the design files")
    parser.add_argument("--cell-models", nargs="+", required=True, type=Path, help="the kit's RVT cell models")
    parser.add_argument("--macro-models", nargs="+", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--domains", nargs="+", default=list(DOMAINS), choices=DOMAINS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1800.0)
    parser.add_argument("--max-masked", type=float, default=0.02,
                        help="share of flops that the reference may leave unknown")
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
        flop_problems = check_flops(chains, instances)
        if flop_problems:
            raise Failure("; ".join(flop_problems[:5]))
        roots, macros = write_include(args.out / "scan_capture_netlist.svh", chains, text, instances)
        del text
        print(f"netlist {args.netlist}: {len(instances)} instances, {len(macros)} macros, roots "
              + ", ".join(f"{domain} {net}" for domain, net in roots.items()))
        print(f"chains {args.chains}: {sum(chain['length'] for chain in chains.values())} flops in "
              f"{len(chains)} chains")

        flavours = flavour_models(args.cell_models, args.out)
        command = shlex.split(args.simulator)
        for model in args.cell_models + flavours + args.macro_models:
            command += ["-v", str(model)]
        command += [f"+incdir+{args.out}", str(args.netlist), str(args.testbench), f"+seed={args.seed}"]

        for domain in args.domains:
            log_path = args.out / f"{domain}.log"
            try:
                status, seconds = run(command + [f"+domain={domain}"], log_path, args.timeout)
            except Failure as failure:
                problems.append(f"{domain}: {failure}")
                print(f"SCAN_CAPTURE {domain} FAIL")
                continue
            domain_problems = judge(domain, log_path, status, seconds, chains, args.max_masked)
            problems += domain_problems
            print(f"SCAN_CAPTURE {domain} {'FAIL' if domain_problems else 'PASS'}")
    except Failure as failure:
        problems.append(str(failure))
    except Exception as error:
        problems.append(f"crash: {type(error).__name__}: {error}")

    for problem in problems:
        print(f"scan capture: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"SCAN_CAPTURE {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
