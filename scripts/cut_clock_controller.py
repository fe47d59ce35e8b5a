#!/usr/bin/env python3
"""Cut one clock controller out of the flat layout netlist, as a module with the controller's own ports."""

import argparse
import re
import sys
from pathlib import Path

DOMAIN_PORTS = {
    "mclk": {"mclk": "functional_clock", "tclk": "test_clock", "test_mode": "test_mode",
             "test_scan_en": "scan_enable", "test_capture_mclk": "capture"},
    "fclk": {"fclk": "functional_clock", "tclk": "test_clock", "test_mode": "test_mode",
             "test_scan_en": "scan_enable", "test_capture_fclk": "capture"},
}

INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", re.DOTALL)
MODEL = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", re.MULTILINE)
PRIMITIVE = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b", re.MULTILINE | re.DOTALL)
MODULE_NAME = re.compile(r"^(\s*module\s+\w+)_ASAP7_75t_R\b", re.MULTILINE)
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)$")


class Failure(Exception):
    pass


def read_outputs(models):
    outputs = {}
    for model in models:
        for name, _, body in MODEL.findall(model.read_text()):
            pins = set()
            for group in OUTPUT.findall(body):
                pins.update(pin.strip() for pin in group.split(",") if pin.strip())
            outputs[name] = pins
    return outputs


def read_netlist(path):
    text = path.read_text()
    body_start = text.find(");", text.find("module "))
    if body_start < 0:
        raise Failure(f"{path}: no module header")
    instances = []
    assigns = []
    for statement in text[body_start + 2:].split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("input ", "output ", "wire ", "inout ")):
            continue
        if statement == "endmodule":
            break
        match = ASSIGN.match(statement)
        if match:
            assigns.append((match[1].strip(), match[2].strip()))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Failure(f"{path}: unparsed statement '{statement[:120]}'")
        cell, name, connections = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections + " ")}
        instances.append((cell, name.lstrip("\\"), pins))
    return instances, assigns


def model_name(cell):
    return FLAVOUR.sub("_ASAP7_75t_R", cell)


def cut(instances, assigns, outputs, prefix, ports):
    drivers = {}
    for index, (cell, name, pins) in enumerate(instances):
        known = outputs.get(model_name(cell))
        if known is None:
            continue
        for pin, net in pins.items():
            if pin in known and net:
                drivers[net] = index
    assigned = dict(assigns)

    seeds = [index for index, (_, name, _) in enumerate(instances) if name.startswith(prefix)]
    if not seeds:
        raise Failure(f"no instance under {prefix}")
    kept = set()
    reached_ports = set()
    pending = list(seeds)
    while pending:
        index = pending.pop()
        if index in kept:
            continue
        kept.add(index)
        cell, name, pins = instances[index]
        known = outputs.get(model_name(cell))
        if known is None:
            raise Failure(f"{name}: no model for {cell}")
        for pin, net in pins.items():
            if pin in known or not net or net.startswith(("1'b", "1'h")):
                continue
            while net in assigned:
                net = assigned[net]
            if net in ports:
                reached_ports.add(net)
            elif net in drivers:
                pending.append(drivers[net])
            else:
                raise Failure(f"{name}/{pin}: net {net} has no driver in the netlist")
    outside = {index for index in kept if not instances[index][1].startswith(prefix)}
    return sorted(kept), reached_ports, outside


def flavour_models(models, folder):
    written = []
    for flavour in ("L", "SL"):
        for model in models:
            text = PRIMITIVE.sub("", model.read_text())
            text, count = MODULE_NAME.subn(rf"\1_ASAP7_75t_{flavour}", text)
            if count:
                path = folder / f"{model.stem}_{flavour}.v"
                path.write_text(text)
                written.append(path)
    return written


def write_module(path, instances, kept, ports, assigned, clock_out):
    def rename(net):
        while net in assigned:
            net = assigned[net]
        return ports.get(net, net)

    lines = ["module clock_controller (functional_clock, test_clock, test_mode, scan_enable, capture, clock_out);",
             "  input functional_clock;", "  input test_clock;", "  input test_mode;", "  input scan_enable;",
             "  input capture;", "  output clock_out;", ""]
    nets = set()
    for index in kept:
        nets.update(rename(net) for net in instances[index][2].values() if net and not net.startswith("1'"))
    for net in sorted(nets - set(ports.values())):
        lines.append(f"  wire {net} ;" if net.startswith("\\") else f"  wire {net};")
    lines += ["", f"  assign clock_out = {rename(clock_out)} ;", ""]
    for index in kept:
        cell, name, pins = instances[index]
        connections = ", ".join(f".{pin}({rename(net)} )" for pin, net in pins.items())
        lines.append(f"  {cell} \\{name} ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--domain", required=True, choices=sorted(DOMAIN_PORTS))
    parser.add_argument("--cell-models", nargs="+", required=True, type=Path, help="the kit's RVT cell models")
    parser.add_argument("--out", required=True, type=Path, help="folder for the module and its file list")
    args = parser.parse_args()

    try:
        for path in [args.netlist] + args.cell_models:
            if not path.is_file():
                raise Failure(f"{path} is missing")
        args.out.mkdir(parents=True, exist_ok=True)
        outputs = read_outputs(args.cell_models)
        instances, assigns = read_netlist(args.netlist)
        prefix = f"u_{args.domain}_controller."
        ports = DOMAIN_PORTS[args.domain]
        kept, reached, outside = cut(instances, assigns, outputs, prefix, ports)

        combine = [pins for _, name, pins in instances if name == f"{prefix}u_combine.u_cell"]
        if len(combine) != 1 or "Y" not in combine[0]:
            raise Failure(f"no {prefix}u_combine.u_cell with an output Y")
        missing = set(ports) - reached
        if missing:
            raise Failure(f"the controller is not reached from {', '.join(sorted(missing))}")

        netlist = args.out / f"{args.domain}_clock_controller.v"
        write_module(netlist, instances, kept, ports, dict(assigns), combine[0]["Y"])
        flavours = flavour_models(args.cell_models, args.out)
        file_list = args.out / f"{args.domain}_clock_controller.f"
        file_list.write_text("".join(f"-v {path.resolve()}\n" for path in flavours) + f"{netlist.resolve()}\n")

        cells = {}
        for index in kept:
            cells[instances[index][0]] = cells.get(instances[index][0], 0) + 1
        print(f"{args.domain} controller: {len(kept)} cells, {len(kept) - len(outside)} under {prefix}, "
              f"{len(outside)} buffers and gates of its cone outside it")
        print("  " + ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items())))
        print(f"  file list {file_list}")
        print("CONTROLLER_CUT PASS")
        return 0
    except Failure as failure:
        print(f"clock controller cut: {failure}")
    except Exception as error:
        print(f"clock controller cut: crash: {type(error).__name__}: {error}")
    print("CONTROLLER_CUT FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
