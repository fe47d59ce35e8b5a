#!/usr/bin/env python3
"""Copy of a gate netlist for the equivalence check, with the named outputs made inner wires and no tap or fill cells."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")


def without_port(text, port):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"no port {port} in the module header")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3) or ''} {port};", text)
    if count != 1:
        sys.exit(f"found {count} output declarations of {port}")
    return text


def without_physical_cells(text):
    kept = []
    dropped = 0
    for statement in re.split(r"(?<=;)", text):
        cell = re.match(r"\s*(\w+)\s+\S+\s*\(", statement)
        if cell and PHYSICAL.match(cell.group(1)):
            dropped += 1
            continue
        kept.append(statement)
    return "".join(kept), dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--remove-port", action="append", default=[])
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        text = source.read()
    for port in arguments.remove_port:
        text = without_port(text, port)
    text, dropped = without_physical_cells(text)
    with open(arguments.copy, "w") as copy:
        copy.write(text)
    print(f"{arguments.copy}: {len(arguments.remove_port)} ports made inner wires, {dropped} physical cells dropped")


if __name__ == "__main__":
    main()
