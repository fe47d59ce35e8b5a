#!/usr/bin/env python3
"""Reduce the layout's SDF to the cells and wires of each clock controller cut out of the netlist."""

import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cut_clock_controller import DOMAIN_PORTS, model_name, read_outputs  # noqa: E402

CUT_INSTANCE = re.compile(r"^\s*(\w+)\s+\\(\S+)\s*\((.*)\);\s*$")
CUT_PIN = re.compile(r"\.(\w+)\(\s*([^\s)]+)\s*\)")
HEADER = re.compile(r"^ \((SDFVERSION|DESIGN|VENDOR|PROGRAM|VERSION|DIVIDER|VOLTAGE|PROCESS|TEMPERATURE|TIMESCALE) .*\)$")
TRIPLE = re.compile(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)")
INTERCONNECT = re.compile(r"^    \(INTERCONNECT (\S+) (\S+) (.*)\)$")
CELLTYPE = re.compile(r'^  \(CELLTYPE "(\w+)"\)$')
INSTANCE = re.compile(r"^  \(INSTANCE ?(\S*)\)$")
ESCAPE = re.compile(r"\\(.)")


class Failure(Exception):
    pass


def read_cut(path):
    cells = {}
    pins = {}
    for line in path.read_text().splitlines():
        match = CUT_INSTANCE.match(line)
        if match:
            cell, name, connections = match.groups()
            cells[name] = cell
            pins[name] = dict(CUT_PIN.findall(connections))
    if not cells:
        raise Failure(f"{path}: no cell instances")
    return cells, pins


def plain(name):
    return ESCAPE.sub(r"\1", name)


def split_pin(reference):
    # the divider is the last slash that is not escaped
    match = re.match(r"^(.*[^\\])/(\w+)$", reference)
    if not match:
        return None, reference
    return plain(match[1]), match[2]


def pick(values, which):
    # every reduced triple carries one value, so the simulator's choice of
    # minimum, typical or maximum does not matter
    def replace(match):
        low, typical, high = match.groups()
        value = {"min": low, "max": high}[which] or typical
        if value == "":
            raise Failure(f"empty triple in '{values}'")
        return f"({value}:{value}:{value})"
    return TRIPLE.sub(replace, values)


def read_sdf(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        lines = file.read().splitlines()
    if not lines or lines[0] != "(DELAYFILE" or lines[-1] != ")":
        raise Failure(f"{path}: not a delay file")
    header = []
    blocks = []
    index = 1
    while index < len(lines) - 1:
        line = lines[index]
        if HEADER.match(line):
            header.append(line)
            index += 1
            continue
        if line != " (CELL":
            raise Failure(f"{path}:{index + 1}: unparsed line '{line[:100]}'")
        end = index + 1
        while end < len(lines) - 1 and lines[end] != " )":
            end += 1
        if end == len(lines) - 1:
            raise Failure(f"{path}: cell at line {index + 1} has no end")
        blocks.append((index + 1, lines[index + 1:end]))
        index = end + 1
    return header, blocks


def reduce_block(body, which):
    # delays are kept, timing checks are dropped because the simulation runs
    # without them
    kept = []
    depth = 0
    skipping = False
    for line in body:
        stripped = line.strip()
        if stripped == "(TIMINGCHECK":
            skipping = True
        if skipping:
            depth += line.count("(") - line.count(")")
            skipping = depth > 0
            continue
        kept.append(pick(line, which) if "IOPATH" in line else line)
    return kept


def reduce(header, blocks, cells, pins, outputs, ports, which):
    top_seen = False
    interconnects = []
    cell_blocks = {}
    driven = set()
    for number, body in blocks:
        if len(body) < 2:
            raise Failure(f"cell at line {number} is empty")
        celltype = CELLTYPE.match(body[0])
        instance = INSTANCE.match(body[1])
        if not celltype or not instance:
            raise Failure(f"cell at line {number} has no type or instance")
        name = plain(instance[1])
        if name == "":
            top_seen = True
            for line in body[2:]:
                if line.strip() in ("(DELAY", "(ABSOLUTE", ")"):
                    continue
                match = INTERCONNECT.match(line)
                if not match:
                    raise Failure(f"top cell at line {number}: unparsed line '{line.strip()[:100]}'")
                source, sink, values = match.groups()
                sink_instance, sink_pin = split_pin(sink)
                if sink_instance not in cells:
                    continue
                source_instance, source_pin = split_pin(source)
                if source_instance is None:
                    source_port = plain(source_pin)
                    if source_port not in ports:
                        raise Failure(f"{sink}: driven from port {source_port}, which is not a controller input")
                    source_text = ports[source_port]
                elif source_instance in cells:
                    source_text = source
                else:
                    raise Failure(f"{sink}: driven from {source}, which is outside the cut")
                interconnects.append(f"    (INTERCONNECT {source_text} {sink} {pick(values, which)})")
                driven.add((sink_instance, sink_pin))
        elif name in cells:
            for line in body:
                if "IOPATH" in line and any(float(value) == 0 for value in re.findall(r"-?\d+\.\d+", line)):
                    raise Failure(f"{name}: zero delay in '{line.strip()}', an arc that the timer did not compute")
            if celltype[1] != cells[name]:
                raise Failure(f"{name}: {celltype[1]} in the delay file, {cells[name]} in the cut")
            if name in cell_blocks:
                raise Failure(f"{name}: two cells in the delay file")
            cell_blocks[name] = body
    if not top_seen:
        raise Failure("no top cell with the wire delays")

    problems = []
    for name, connections in pins.items():
        known = outputs.get(model_name(cells[name]))
        if known is None:
            raise Failure(f"{name}: no model for {cells[name]}")
        inputs = [pin for pin, net in connections.items() if pin not in known and not net.startswith("1'")]
        if inputs and name not in cell_blocks:
            problems.append(f"{name} ({cells[name]}) has no delays")
        problems += [f"{name}/{pin} has no wire delay" for pin in inputs if (name, pin) not in driven]
    if problems:
        raise Failure("; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else ""))

    lines = ["(DELAYFILE"]
    for line in header:
        if line.startswith(" (DESIGN "):
            line = ' (DESIGN "clock_controller")'
        lines.append(line)
    lines += [" (CELL", '  (CELLTYPE "clock_controller")', "  (INSTANCE)", "  (DELAY", "   (ABSOLUTE"]
    lines += interconnects
    lines += ["   )", "  )", " )"]
    for name in sorted(cell_blocks):
        lines.append(" (CELL")
        lines += reduce_block(cell_blocks[name], which)
        lines.append(" )")
    lines.append(")")
    return lines, len(cell_blocks), len(interconnects)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True, type=Path, help="delay file of the whole layout, gzip or plain")
    parser.add_argument("--cut", nargs=3, action="append", required=True, metavar=("DOMAIN", "NETLIST", "OUT"),
                        help="domain, its cut netlist and the reduced delay file to write")
    parser.add_argument("--cell-models", nargs="+", required=True, type=Path, help="the kit's RVT cell models")
    parser.add_argument("--value", choices=["min", "max"], default="max",
                        help="side of each min::max pair that the reduced file carries")
    args = parser.parse_args()

    try:
        for domain, netlist, _ in args.cut:
            if domain not in DOMAIN_PORTS:
                raise Failure(f"unknown domain {domain}")
            if not Path(netlist).is_file():
                raise Failure(f"{netlist} is missing")
        for path in [args.sdf] + args.cell_models:
            if not path.is_file():
                raise Failure(f"{path} is missing")
        outputs = read_outputs(args.cell_models)
        header, blocks = read_sdf(args.sdf)
        for domain, netlist, out in args.cut:
            cells, pins = read_cut(Path(netlist))
            lines, cell_count, wire_count = reduce(header, blocks, cells, pins, outputs, DOMAIN_PORTS[domain],
                                                  args.value)
            Path(out).parent.mkdir(parents=True, exist_ok=True)
            Path(out).write_text("\n".join(lines) + "\n")
            print(f"{domain}: {cell_count} cells and {wire_count} wires of {len(cells)} cut cells, "
                  f"{args.value} delays, {out}")
        print("CONTROLLER_SDF PASS")
        return 0
    except Failure as failure:
        print(f"controller delays: {failure}")
    except Exception as error:
        print(f"controller delays: crash: {type(error).__name__}: {error}")
    print("CONTROLLER_SDF FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
