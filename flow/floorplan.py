import argparse
import collections
import json
import math
import re
import sys

from openroad import Design, Tech

UTILIZATION = 0.62
ASPECT = 2.0
CORE_MARGIN = 2.16
CHANNEL = 14.0
PAIRS = 5
PIN_PITCH_TRACKS = 2
WEST_PIN_PITCH_TRACKS = 4
CONTROLLER_REGION = (6.48, 4.32)
PORT_REGISTER_DROP = 8.0

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="hooghly_mcs")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--tracks", required=True, help="the platform's make_tracks script")
parser.add_argument("--halo", type=float, nargs=2, default=[1.0, 1.0])
parser.add_argument("--mesh", nargs=2, required=True, metavar=("LAYER", "PERIOD"), help="the mesh's track layer and period")
parser.add_argument("--plan", required=True, help="Tcl plan that the flow sources")
parser.add_argument("--outline", required=True, help="make include with the die and core")
parser.add_argument("--report", required=True, help="JSON record of the plan")
parser.add_argument("--core-size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                    help="a fixed core in um, in place of the one the cell area gives")
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


def snap(value, origin, pitch, direction):
    steps = (value - origin) / pitch
    steps = math.floor(steps + 1e-9) if direction < 0 else math.ceil(steps - 1e-9)
    return round(origin + steps * pitch, 3)


# design
tech = Tech()
for lef in args.lef:
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(args.netlist)
design.link(args.top)
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()

tracks = {}
for line in open(args.tracks):
    fields = line.split()
    if len(fields) >= 10 and fields[0] == "make_tracks":
        values = dict(zip(fields[2::2], map(float, fields[3::2])))
        tracks.setdefault(fields[1], values)

site = None
for library in db.getLibs():
    for candidate in library.getSites():
        if candidate.getClass() == "CORE" and site is None:
            site = candidate
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu


# macros, by the wrapper instances that hold them
macro_patterns = {
    "write": re.compile(r"^u_write_buffer[./]g_macro\[(\d+)\][./]u_regfile[./]u_macro$"),
    "read": re.compile(r"^u_read_buffer[./]g_macro\[(\d+)\][./]u_regfile[./]u_macro$"),
    "predictor": re.compile(r"^u_command_path[./]u_row_predictor[./]g_sram\[(\d+)\][./]u_sram[./]u_macro$"),
}
macros = {kind: {} for kind in macro_patterns}
unknown = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = plain(inst.getName())
    for kind, pattern in macro_patterns.items():
        match = pattern.match(name)
        if match:
            macros[kind][int(match.group(1))] = inst
            break
    else:
        unknown.append(name)
expected = {"write": 10, "read": 10, "predictor": 4}
for kind, count in expected.items():
    if sorted(macros[kind]) != list(range(count)):
        sys.exit(f"floorplan: found {kind} macros {sorted(macros[kind])}, expected 0..{count - 1}")
if unknown:
    sys.exit(f"floorplan: macros that the plan does not place: {unknown}")


# outline from the area after the scan swap
def size(master):
    return master.getWidth() / dbu, master.getHeight() / dbu


scan_twin = {}
for library in db.getLibs():
    for master in library.getMasters():
        match = re.match(r"^DFFHQNx(\d)(_ASAP7_75t_\w+)$", master.getName())
        if match:
            twin = db.findMaster(f"SDFHx{match.group(1)}{match.group(2)}")
            if twin:
                scan_twin[master.getName()] = twin

cell_area = 0.0
macro_area = 0.0
flops = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        width, height = size(master)
        macro_area += width * height
        continue
    if master.getName() in scan_twin:
        master = scan_twin[master.getName()]
        flops += 1
    width, height = size(master)
    cell_area += width * height

core_area = (cell_area + macro_area) / UTILIZATION
core_height = snap(math.sqrt(core_area / ASPECT), 0, row_height, +1)
core_width = snap(core_area / core_height, 0, 2 * site_width, +1)
if args.core_size:
    core_width = snap(args.core_size[0], 0, 2 * site_width, +1)
    core_height = snap(args.core_size[1], 0, row_height, +1)
core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)

# The die width is rounded up so that the east edge lies as far past the last
# mesh track as the west edge lies before the first, and the reserved phase is
# chosen so that a mirrored copy reserves the same tracks. The extra width
# goes to the east margin.
mesh = tracks[args.mesh[0]]
mesh_period = int(args.mesh[1])
mesh_pitches = math.ceil((core[2] + CORE_MARGIN - 2 * mesh["-x_offset"]) / mesh["-x_pitch"] - 1e-9)
while mesh_pitches % 2 and mesh_period % 2 == 0:
    mesh_pitches += 1
mesh_phase = next(phase for phase in range(mesh_period) if (2 * phase - mesh_pitches) % mesh_period == 0)
die_width = round(2 * mesh["-x_offset"] + mesh_pitches * mesh["-x_pitch"], 3)
die = (0.0, 0.0, die_width, round(core[3] + CORE_MARGIN, 3))


# macro rows
regfile_width, regfile_height = size(macros["write"][0].getMaster())
sram_width, sram_height = size(macros["predictor"][0].getMaster())
pair_width = 2 * regfile_width + CHANNEL
row_width = PAIRS * pair_width
row_west = round(core[2] - row_width, 3)
predictor_east = core[0] + 2 * sram_width + CHANNEL
if row_west - predictor_east < 20.0 or core_height < sram_height * 2 + 10.0:
    sys.exit(f"floorplan: core {core_width} x {core_height} too small for the macro rows")

# macro pins lie on M4, so each macro's y keeps them on M4 tracks
m4 = tracks["M4"]


def track_origin(master):
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                centre = (box.yMin() + box.yMax()) / 2 / dbu
                return (m4["-y_offset"] - centre) % m4["-y_pitch"]
    sys.exit(f"floorplan: {master.getName()} has no signal pin")


def macro_y(master, north):
    origin = track_origin(master)
    if north:
        return snap(core[3] - size(master)[1], origin, m4["-y_pitch"], -1)
    return snap(core[1], origin, m4["-y_pitch"], +1)


placements = []


def place(inst, orient, x, y):
    placements.append({"name": plain(inst.getName()), "master": inst.getMaster().getName(),
                       "orient": orient, "x": round(x, 3), "y": round(y, 3)})


for kind, north in (("write", True), ("read", False)):
    y = macro_y(macros[kind][0].getMaster(), north)
    for pair in range(PAIRS):
        left = row_west + pair * pair_width
        place(macros[kind][2 * pair], "MY", left, y)
        place(macros[kind][2 * pair + 1], "R0", left + regfile_width + CHANNEL, y)

for index, inst in macros["predictor"].items():
    left = core[0] if index % 2 == 0 else core[0] + sram_width + CHANNEL
    orient = "MY" if index % 2 == 0 else "R0"
    place(inst, orient, left, macro_y(inst.getMaster(), north=index < 2))


def channel_centre(pair):
    return row_west + pair * pair_width + regfile_width + CHANNEL / 2


# data flow: from each data port to the buffer macros within a few cells
macro_pair = {}
for kind in ("write", "read"):
    for index, inst in macros[kind].items():
        macro_pair[inst.getName()] = index // 2

FANOUT_LIMIT = 48
DEPTH_LIMIT = 6


def trace(bterm, levels, ending):
    """Cells reached from a port through the logic, a list for each level.
    ending(inst) is True for a cell that ends the walk and is kept, None for
    one that ends it unkept, and False for one that the walk passes."""
    forward = bterm.getIoType() != "OUTPUT"
    frontier = [bterm.getNet()]
    seen = set()
    reached = []
    for _ in range(levels):
        found = []
        following = []
        for net in frontier:
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            iterms = list(net.getITerms())
            if len(iterms) > FANOUT_LIMIT:
                continue
            for iterm in iterms:
                if iterm.getSigType() in ("POWER", "GROUND") or forward == iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                end = ending(inst)
                if end:
                    found.append(inst)
                if end is not False:
                    continue
                for other in inst.getITerms():
                    if other.getSigType() not in ("POWER", "GROUND") and \
                            (other.isOutputSignal() if forward else other.isInputSignal()):
                        following.append(other.getNet())
        reached.append(found)
        frontier = following
    return reached


def reached_pairs(bterm):
    levels = trace(bterm, DEPTH_LIMIT, lambda inst: inst.getName() in macro_pair)
    return collections.Counter(macro_pair[inst.getName()] for level in levels for inst in level)


def port_bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


data_buses = {
    "mesh_wdata_data": lambda bit: (bit % 160) // 32,
    "mesh_rret_data": lambda bit: (bit % 160) // 32,
    "dfi_wrdata": lambda bit: bit // 32,
    "dfi_rddata": lambda bit: bit // 32,
}

west_gap = (predictor_east, row_west)
# The fclk logic lies along the write-buffer row, whose write ports it drives,
# so the mesh control pins and fclk stand over the row's middle channel.
request_x = channel_centre(PAIRS // 2)
traced = 0
by_rule = 0
disagree = []
pins = {"north": [], "south": [], "west": []}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    bus, bit = port_bit(name)
    if bus in data_buses:
        rule = data_buses[bus](bit)
        found = reached_pairs(bterm)
        if found:
            pair = found.most_common(1)[0][0]
            traced += 1
            if pair != rule:
                disagree.append(name)
        else:
            pair = rule
            by_rule += 1
        edge = "north" if bus.startswith("mesh_") else "south"
        pins[edge].append((channel_centre(pair), name))
    elif name.startswith("mesh_") or name == "fclk":
        pins["north"].append((request_x, name))
    elif name.startswith("dfi_") or name == "mclk":
        pins["south"].append((sum(west_gap) / 2, name))
    else:
        pins["west"].append((0.0, name))


# pins: each group spread around its target, kept in port order on free tracks
def spread(entries, low, high, origin, pitch):
    slots = {}
    groups = collections.defaultdict(list)
    for target, name in entries:
        groups[round(target, 3)].append(name)
    result = []
    for target in sorted(groups):
        names = sorted(groups[target], key=lambda n: (port_bit(n)[0], port_bit(n)[1] or 0))
        # fclk stands in the middle of the mesh control pins, over its controller
        if "fclk" in names:
            names.remove("fclk")
            names.insert(len(names) // 2, "fclk")
        first = snap(target - len(names) * pitch / 2, origin, pitch, +1)
        first = min(max(first, snap(low, origin, pitch, +1)), snap(high - len(names) * pitch, origin, pitch, -1))
        position = first
        for name in names:
            while round(position, 3) in slots:
                position += pitch
            if position > high:
                sys.exit(f"floorplan: no room for pin {name}")
            slots[round(position, 3)] = name
            result.append((name, round(position, 3)))
    return result


m5 = tracks["M5"]
vertical_pitch = m5["-x_pitch"] * PIN_PITCH_TRACKS
horizontal_pitch = m4["-y_pitch"] * WEST_PIN_PITCH_TRACKS
pin_records = []
for edge in ("north", "south"):
    y = die[3] if edge == "north" else die[1]
    for name, x in spread(pins[edge], core[0], core[2], m5["-x_offset"], vertical_pitch):
        pin_records.append({"name": name, "edge": edge, "layer": "M5", "x": x, "y": y})


def west_group(name):
    if name.startswith("test_") or name in ("tclk", "fclk_rst_n"):
        return 0
    if name == "mclk_rst_n":
        return 2
    return 1


west = sorted(pins["west"], key=lambda entry: (west_group(entry[1]), port_bit(entry[1])[0],
                                               port_bit(entry[1])[1] or 0))
band_low = core[1] + sram_height + args.halo[1]
band_high = core[3] - sram_height - args.halo[1]
count = len(west)
first = snap((band_low + band_high) / 2 + count * horizontal_pitch / 2, m4["-y_offset"], horizontal_pitch, -1)
for position, (_, name) in enumerate(west):
    y = round(first - position * horizontal_pitch, 3)
    if y < band_low:
        sys.exit("floorplan: west pins do not fit beside the predictor macros")
    pin_records.append({"name": name, "edge": "west", "layer": "M4", "x": die[0], "y": y})


# clock controllers in small regions against the edge, under their clock pins
regions = []
for controller, clock in (("u_fclk_controller", "fclk"), ("u_mclk_controller", "mclk")):
    pin = next(record for record in pin_records if record["name"] == clock)
    north = pin["edge"] == "north"
    low_x = snap(pin["x"] - CONTROLLER_REGION[0] / 2, core[0], site_width, -1)
    high_x = snap(pin["x"] + CONTROLLER_REGION[0] / 2, core[0], site_width, +1)
    height = CONTROLLER_REGION[1]
    low_y = round(core[3] - height, 3) if north else core[1]
    if north and not (channel_centre(PAIRS // 2) - CHANNEL / 2 + args.halo[0] <= low_x
                      and high_x <= channel_centre(PAIRS // 2) + CHANNEL / 2 - args.halo[0]):
        sys.exit(f"floorplan: {controller} region {low_x} to {high_x} leaves the middle channel")
    regions.append({"name": controller, "box": (low_x, low_y, high_x, round(low_y + height, 3))})


# registers of the mesh control pins, kept in the middle channel under them
def register_or_macro(inst):
    master = inst.getMaster()
    return None if master.isBlock() else master.getName().startswith("DFF")


def first_registers(bterm):
    for level in trace(bterm, DEPTH_LIMIT + 2, register_or_macro):
        if level:
            return {plain(inst.getName()) for inst in level}
    return set()


pin_x = {pin["name"]: pin["x"] for pin in pin_records}
port_registers = {}
for bterm in block.getBTerms():
    bus = port_bit(bterm.getName())[0]
    if bus.startswith("mesh_") and bus not in data_buses:
        for name in first_registers(bterm):
            port_registers.setdefault(name, []).append(pin_x[bterm.getName()])
write_bottom = macro_y(macros["write"][0].getMaster(), True)
# below the fclk controller's region, since regions may not overlap
port_box = (round(channel_centre(PAIRS // 2) - CHANNEL / 2 + args.halo[0], 3),
            round(write_bottom - PORT_REGISTER_DROP, 3),
            round(channel_centre(PAIRS // 2) + CHANNEL / 2 - args.halo[0], 3),
            round(core[3] - CONTROLLER_REGION[1], 3))
if not port_registers:
    sys.exit("floorplan: the mesh control pins reach no register")

# The pins spread 20 um along the edge, wider than the channel, so each
# register keeps to the half of the box on the side of its pins. A register
# anywhere in the whole box could lie 54 um from an outer pin.
port_middle = round((port_box[0] + port_box[2]) / 2, 3)
port_halves = [(port_box[0], port_box[1], port_middle, port_box[3]), (port_middle, port_box[1], port_box[2], port_box[3])]
port_sides = [[], []]
for name, xs in sorted(port_registers.items()):
    port_sides[int(sum(xs) / len(xs) >= port_middle)].append(name)


# outputs
with open(args.outline, "w") as outline:
    outline.write(f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n")
    outline.write(f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")
    outline.write(f"export MESH_TRACK_PHASE = {mesh_phase}\n")

with open(args.plan, "w") as plan:
    plan.write("set floorplan_macros {\n")
    for macro in placements:
        plan.write(f"  {{{macro['name']} {macro['orient']} {macro['x']:.3f} {macro['y']:.3f}}}\n")
    plan.write("}\n\nset floorplan_pins {\n")
    for pin in pin_records:
        plan.write(f"  {{{pin['name']} {pin['layer']} {pin['x']:.3f} {pin['y']:.3f}}}\n")
    plan.write("}\n\nset floorplan_regions {\n")
    for region in regions:
        plan.write(f"  {{{region['name']} {' '.join(f'{v:.3f}' for v in region['box'])}}}\n")
    plan.write("}\n\nset floorplan_port_registers {\n")
    for half, members in zip(port_halves, port_sides):
        plan.write(f"  {{{' '.join(f'{v:.3f}' for v in half)}}}\n  {{\n")
        for name in members:
            plan.write(f"    {{{name}}}\n")
        plan.write("  }\n")
    plan.write("}\n")

record = {
    "die": die, "core": core, "cell_area_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
    "scan_flops": flops, "utilization": round((cell_area + macro_area) / (core_width * core_height), 4),
    "channel_um": CHANNEL, "row_west_um": row_west, "macros": placements, "pins": pin_records, "regions": regions,
    "port_register_box": port_box, "port_register_halves": port_halves, "port_registers": port_sides,
    "data_pins_traced": traced, "data_pins_by_rule": by_rule, "data_pins_against_rule": disagree,
}
with open(args.report, "w") as report:
    json.dump(record, report, indent=1)

print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um, cells {cell_area:.0f} um2 with {flops} scan flops, "
      f"macros {macro_area:.0f} um2, utilization {record['utilization']:.3f}")
print(f"floorplan: data pins placed by trace {traced}, by rule {by_rule}, trace against rule {len(disagree)}")
print(f"floorplan: {len(port_registers)} registers of the mesh control pins kept in "
      f"({port_box[0]} {port_box[1]}) ({port_box[2]} {port_box[3]}), {len(port_sides[0])} west of "
      f"{port_middle} and {len(port_sides[1])} east")
