#!/usr/bin/env python3
"""Write zero-delay Verilog models of the combinational cells, flops and
integrated clock gates of Liberty files."""

import argparse
import gzip
import re
import sys
from pathlib import Path

GROUP_HEAD = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;')
BRACE = re.compile(r"[{}]")
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")

GATE_ROLES = {
    "clock_gate_clock_pin": "clock",
    "clock_gate_enable_pin": "enable",
    "clock_gate_test_pin": "test",
    "clock_gate_out_pin": "out",
}


class Unsupported(Exception):
    pass


def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    return text.replace("\\\n", " ")


def group_end(text, start):
    depth = 0
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.start()
    raise ValueError("unbalanced braces")


def split_group(body):
    """The simple attributes and the groups directly inside a group."""
    groups = []
    flat = []
    position = 0
    while True:
        match = GROUP_HEAD.search(body, position)
        if not match:
            break
        flat.append(body[position:match.start()])
        end = group_end(body, match.end() - 1)
        arguments = [word.strip().strip('"') for word in match.group(2).split(",")]
        groups.append((match.group(1), arguments, body[match.end():end]))
        position = end + 1
    flat.append(body[position:])
    attributes = {name: value.strip('"') for name, value in ATTRIBUTE.findall("".join(flat))}
    return attributes, groups


# Liberty expressions: inversion first, then XOR, AND (also by juxtaposition) and OR
class Expression:
    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise Unsupported(f"expression '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.index = 0
        self.verilog = self.parse_or()
        if self.index != len(self.tokens):
            raise Unsupported(f"expression '{text}'")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                break
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return f"~{self.parse_unary()}"
        value = self.parse_primary()
        while self.peek() == "'":
            self.take()
            value = f"~{value}"
        return value

    def parse_primary(self):
        token = self.take()
        if token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise Unsupported("unbalanced parentheses")
            return value
        if token in ("0", "1"):
            return f"1'b{token}"
        if token is None or not re.fullmatch(r"[A-Za-z_]\w*", token):
            raise Unsupported(f"operand '{token}'")
        return token


def verilog(text):
    return Expression(text).verilog


def cell_model(name, attributes, groups):
    pins = {}
    for kind, arguments, body in groups:
        if kind == "pin":
            pins[arguments[0]] = split_group(body)
    inputs = [pin for pin, (pin_attributes, _) in pins.items() if pin_attributes.get("direction") == "input"]
    outputs = [pin for pin, (pin_attributes, _) in pins.items() if pin_attributes.get("direction") == "output"]
    if not outputs:
        raise Unsupported("no output")
    ports = ", ".join([f"output wire {pin}" for pin in outputs] + [f"input wire {pin}" for pin in inputs])
    kinds = [kind for kind, _, _ in groups]
    lines = [f"module {name} ({ports});"]

    if "clock_gating_integrated_cell" in attributes:
        if attributes["clock_gating_integrated_cell"] != "latch_posedge_precontrol":
            raise Unsupported(f"gating kind {attributes['clock_gating_integrated_cell']}")
        roles = {}
        for pin, (pin_attributes, _) in pins.items():
            for attribute, role in GATE_ROLES.items():
                if pin_attributes.get(attribute) == "true":
                    roles[role] = pin
        if len(roles) != len(GATE_ROLES):
            raise Unsupported("gate pins")
        clock, enable, test, out = (roles[role] for role in ("clock", "enable", "test", "out"))
        lines += [
            "  logic state;",
            "  always_latch",
            f"    if (~{clock} & ~{enable} & ~{test}) state = 1'b0;",
            f"    else if (~{clock} & ({enable} | {test})) state = 1'b1;",
            f"  assign {out} = {clock} & state;",
        ]
        return "\n".join(lines + ["endmodule", ""])

    if "latch" in kinds or "statetable" in kinds:
        raise Unsupported("latch")
    if "ff" in kinds:
        (arguments, body), = [(arguments, body) for kind, arguments, body in groups if kind == "ff"]
        ff_attributes, _ = split_group(body)
        if "clear" in ff_attributes or "preset" in ff_attributes:
            raise Unsupported("asynchronous clear or preset")
        clock = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", ff_attributes.get("clocked_on", ""))
        if not clock or "next_state" not in ff_attributes:
            raise Unsupported("flop clock")
        # A nonblocking update, so that flops on one clock never race, which
        # the kit's primitive tables do not give in every simulator.
        edge = "negedge" if clock.group(1) else "posedge"
        state, complement = arguments[0], arguments[1] if len(arguments) > 1 else None
        lines.append(f"  logic {state};")
        if complement:
            lines.append(f"  wire {complement} = ~{state};")
        lines.append(f"  always_ff @({edge} {clock.group(2)}) {state} <= {verilog(ff_attributes['next_state'])};")

    for pin in outputs:
        function = pins[pin][0].get("function")
        if function is None:
            raise Unsupported(f"no function on {pin}")
        lines.append(f"  assign {pin} = {verilog(function)};")
    return "\n".join(lines + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, type=Path, action="append")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    models = {}
    left_out = {}
    try:
        for path in arguments.liberty:
            _, libraries = split_group(read_liberty(path))
            for kind, _, library in libraries:
                if kind != "library":
                    continue
                for cell_kind, cell_arguments, cell_body in split_group(library)[1]:
                    if cell_kind != "cell":
                        continue
                    name = cell_arguments[0]
                    try:
                        models[name] = cell_model(name, *split_group(cell_body))
                    except Unsupported as reason:
                        left_out[name] = str(reason)
    except (OSError, ValueError) as error:
        print(f"cell models: {error}")
        return 1
    if not models:
        print("cell models: no cell modelled")
        return 1

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("`timescale 1ns/1ps\n\n" + "\n".join(models.values()))
    gates = sum("always_latch" in model for model in models.values())
    print(f"cell models: {len(models)} cells ({gates} clock gates) in {arguments.out}, "
          f"{len(left_out)} left out: {', '.join(sorted(left_out))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
