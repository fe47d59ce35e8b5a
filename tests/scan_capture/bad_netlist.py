#!/usr/bin/env python3
"""Write a faulty copy of a routed netlist for the scan capture simulation to
reject: clock controllers that pass a third capture pulse, or one chain cut
at its middle."""

import argparse
import re
import sys
from pathlib import Path

from run_scan_capture import Failure, find_statement, pin_net, read_chains


def three_pulses(text, domain):
    # The enable flop takes the NAND of its inverted D and the QN of
    # burst_q[1], so the functional gate stays open for a third cycle.
    controller = f"u_{domain}_controller"
    enable = f"{controller}.functional_enable_q$_DFF_P_"
    burst = f"{controller}.burst_q[1]$_DFF_P_"
    burst_n = pin_net(text, burst, "QN")
    enable_d = pin_net(text, enable, "D")
    start, end = find_statement(text, enable)
    statement = text[start:end]
    inverted = f"three_pulses_{domain}_d_n"
    widened = f"three_pulses_{domain}_d"
    patched, count = re.subn(r"\.D\([^)]*\)", f".D({widened})", statement)
    if count != 1:
        raise Failure(f"{enable} has {count} D connections")
    text = text[:start] + patched + text[end:]

    cells = (f" INVx1_ASAP7_75t_R three_pulses_{domain}_inverter (.A({enable_d}), .Y({inverted}));\n"
             f" NAND2xp5_ASAP7_75t_R three_pulses_{domain}_nand (.A({inverted}), .B({burst_n}), .Y({widened}));\n")
    wires = f" wire {inverted};\n wire {widened};\n"
    first_wire = re.search(r"^ wire ", text, re.MULTILINE)
    close = text.rfind("endmodule")
    if first_wire is None or close < 0:
        raise Failure("no wire declarations or no endmodule in the netlist")
    text = text[:close] + cells + text[close:]
    return text[:first_wire.start()] + wires + text[first_wire.start():], f"{enable} D = {enable_d} | ~{burst_n}"


def cut_chain(text, chain):
    flop = chain["flops"][len(chain["flops"]) // 2]
    start, end = find_statement(text, flop)
    statement = text[start:end]
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", statement)
    if count != 1:
        raise Failure(f"{flop} has {count} SI connections")
    return text[:start] + cut + text[end:], f"chain {chain['index']} cut at {flop}, scan input tied low"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--three-pulses", action="store_true", help="both fast clock controllers")
    fault.add_argument("--cut-chain", type=int, metavar="CHAIN")
    parser.add_argument("--chains", type=Path, help="chain file, for --cut-chain")
    args = parser.parse_args()

    try:
        if not args.netlist.is_file():
            raise Failure(f"{args.netlist} is missing")
        text = args.netlist.read_text()
        changes = []
        if args.three_pulses:
            for domain in ("mclk", "fclk"):
                text, change = three_pulses(text, domain)
                changes.append(change)
        else:
            if args.chains is None or not args.chains.is_file():
                raise Failure("--cut-chain needs the chain file")
            chains = read_chains(args.chains)
            if args.cut_chain not in chains:
                raise Failure(f"no chain {args.cut_chain}")
            text, change = cut_chain(text, chains[args.cut_chain])
            changes.append(change)
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    except Failure as failure:
        print(f"bad netlist: {failure}")
        return 1
    for change in changes:
        print(f"{args.out.name}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
