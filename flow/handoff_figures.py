import argparse
import csv
import re
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--pins", required=True)
parser.add_argument("--macros", required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--sdc", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

CORNERS = ["SS", "TT", "FF"]


def rows(path):
    with open(path, newline="") as file:
        found = list(csv.DictReader(file, delimiter="\t"))
    if not found:
        raise SystemExit(f"{path} holds no rows")
    return found


def table(title, header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    text = [title, ""]
    for line in [header, ["-" * width for width in widths], *lines]:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    return "\n".join(text) + "\n\n"


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def interface(port):
    if port in ("mclk", "fclk", "pclk", "tclk"):
        return "clock " + port
    if port.endswith("_rst_n"):
        return "reset"
    return port.split("_")[0]


# port delays as the timer wrote them: {mode: {port: {(kind, side): (clock, delay, reference)}}}
delay_line = re.compile(
    r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]( -clock_fall)? -(min|max) -add_delay"
    r"(?: -reference_pin \[get_pins \{(\S+)\}\])? (.*)$"
)
delays = {}
for path in args.sdc:
    mode = re.search(r"_([a-z]+)\.sdc$", path).group(1)
    text = Path(path).read_text().replace("\\\n", " ")
    found = defaultdict(dict)
    for line in text.splitlines():
        match = delay_line.match(line)
        if not match:
            continue
        kind, delay, clock, _, side, reference, targets = match.groups()
        for port in re.findall(r"get_ports \{([^}]+)\}", targets):
            found[port][(kind, side)] = (clock, float(delay), reference or "-")
    if not found:
        raise SystemExit(f"{path} sets no port delay")
    delays[mode] = found
modes = [mode for mode in ("func", "shift", "capture") if mode in delays]

pins = rows(args.pins)
groups = defaultdict(list)
for pin in pins:
    groups[(bus(pin["port"]), pin["direction"], pin["layer"], pin["side"])].append(pin)


def along(pin):
    return float(pin["x"] if pin["side"] in ("north", "south", "top") else pin["y"])


def budget(ports, mode):
    words = set()
    for port in ports:
        for (kind, side), (clock, delay, _) in delays[mode].get(port, {}).items():
            if side == "max":
                words.add(f"{clock} {kind} {delay:g}")
    return ", ".join(sorted(words)) or "-"


lines = []
for (name, direction, layer, side), members in sorted(groups.items(), key=lambda item: (item[0][3], min(map(along, item[1])))):
    ports = sorted({pin["port"] for pin in members})
    positions = sorted(map(along, members))
    extent = f"{positions[0]:.3f}" if positions[0] == positions[-1] else f"{positions[0]:.3f} - {positions[-1]:.3f}"
    lines.append([name.replace("\\", ""), direction, len(ports), side, layer, extent] + [budget(ports, mode) for mode in modes])
report = table(
    "Pins by bus (position along the edge in um: x on north and south, y on west; budget: clock, "
    "in or out, -max delay in ps against the register nearest the mean clock arrival)",
    ["bus", "direction", "pins", "side", "layer", "position"] + [f"{mode} budget" for mode in modes],
    lines,
)

summary = defaultdict(list)
for pin in pins:
    summary[(interface(pin["port"]), pin["side"], pin["layer"])].append(pin)
lines = []
for (name, side, layer), members in sorted(summary.items(), key=lambda item: (item[0][1], min(map(along, item[1])))):
    positions = sorted(map(along, members))
    lines.append([name, side, layer, len({pin["port"] for pin in members}), f"{positions[0]:.3f}", f"{positions[-1]:.3f}"])
report += table("Pins by interface", ["interface", "side", "layer", "pins", "from um", "to um"], lines)

clocks = [row for path in args.clocks for row in rows(path)]
lines = []
for mode in modes:
    for clock in sorted({row["clock"] for row in clocks if row["mode"] == mode}):
        line = [mode, clock]
        for corner in CORNERS:
            match = [row for row in clocks if (row["mode"], row["clock"], row["corner"]) == (mode, clock, corner)]
            if not match or match[0]["early"] == "-":
                line.append("-")
            else:
                row = match[0]
                line.append(f"{row['early']} / {row['mean']} / {row['late']} ({row['registers']})")
        lines.append(line)
report += table(
    "Clock insertion from the clock pin to the registers, ps: early / mean / late (registers); "
    "early and late are derated, the mean is midway between them",
    ["mode", "clock"] + CORNERS,
    lines,
)

lines = []
for mode in modes:
    boundary = defaultdict(set)
    for port, entries in delays[mode].items():
        for (kind, side), (clock, delay, reference) in entries.items():
            boundary[(interface(port), kind, clock, reference)].add((side, delay))
    for (name, kind, clock, reference), values in sorted(boundary.items()):
        values = dict(values)
        means = []
        for corner in CORNERS:
            match = [row for row in clocks if (row["mode"], row["clock"], row["corner"]) == (mode, clock, corner)]
            means.append(match[0]["mean"] if match else "-")
        lines.append([mode, name, kind, clock, f"{values.get('min', 0):g}", f"{values.get('max', 0):g}", *means, reference])
report += table(
    "Boundary timing: port delays (ps) against the reference register, whose clock arrives at the mean "
    "insertion (ps) at each corner",
    ["mode", "interface", "kind", "clock", "min", "max"] + [f"mean {corner}" for corner in CORNERS] + ["reference"],
    lines,
)

lines = [
    [row["macro"].replace("\\", ""), row["master"], row["orient"], row["x0"], row["y0"], row["x1"], row["y1"],
     row["west"], row["east"], row["south"], row["north"]]
    for row in rows(args.macros)
]
report += table(
    "Macros (um) and the distance from each side to the nearest row, macro or core edge",
    ["macro", "master", "orient", "x0", "y0", "x1", "y1", "west", "east", "south", "north"],
    lines,
)

Path(args.out).write_text(report)
