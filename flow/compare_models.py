import argparse
import re
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
args = parser.parse_args()


def arcs(path):
    text = open(path).read()
    found = {}
    for pin_match in re.finditer(r'\n    pin\("?([^")]+)"?\) \{(.*?)\n    \}', text, re.S):
        pin, body = pin_match.groups()
        for arc in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            arc = arc.group(1)
            related = re.search(r'related_pin : "?([^";]+)"?;', arc)
            kind = re.search(r"timing_type : (\w+);", arc)
            tables = " ".join(re.findall(r'values\("([^;]*)\);', arc, re.S)).replace("\\", " ")
            values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", tables)]
            found[(pin, related.group(1) if related else "-", kind.group(1) if kind else "combinational")] = values
    if not found:
        raise SystemExit(f"{path} holds no timing arc")
    return found


first = arcs(args.first)
second = arcs(args.second)
only_first = sorted(set(first) - set(second))
only_second = sorted(set(second) - set(first))
# the tolerance of the committed views: 1% or 0.5 ps
changed = sorted(
    key for key in set(first) & set(second)
    if len(first[key]) != len(second[key])
    or any(abs(a - b) > max(0.5, 0.01 * abs(a)) for a, b in zip(first[key], second[key]))
)


def ports(keys):
    return ", ".join(f"{name} ({count})" for name, count in sorted(Counter(re.sub(r"\[\d+\]$", "", key[0]) for key in keys).items()))


print(f"{len(first)} and {len(second)} arcs")
print(f"only in {args.first}: {len(only_first)} on {ports(only_first) or '-'}")
print(f"only in {args.second}: {len(only_second)} on {ports(only_second) or '-'}")
print(f"different: {len(changed)} on {ports(changed) or '-'}")
