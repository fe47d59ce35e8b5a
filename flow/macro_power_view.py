"""Write a macro's Liberty without its power figures.

The specification takes each SRAM as 1.5 mW, which sign-off adds to every
instance. The kit's views of the placeholder macros carry internal power of
their own (about 7 mW for a regfile at 1.2 GHz), which would count twice.
Timing, pins and functions are copied unchanged.
"""
import argparse
import re


def strip_groups(text, name):
    pattern = re.compile(r"\b" + name + r"\s*\(\s*\)\s*\{")
    out = []
    position = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        out.append(text[position:match.start()])
        position = end + 1
    out.append(text[position:])
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()
    text = strip_groups(text, "internal_power")
    text = re.sub(r"(\bcell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0", text)
    if "internal_power" in text:
        raise SystemExit(f"{args.source}: internal power left after stripping")
    with open(args.target, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
