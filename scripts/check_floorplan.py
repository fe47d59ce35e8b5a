import argparse
import bisect
import fnmatch
import os
import re
import shlex
import sys
import traceback

UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
# Below the target band the figure stands only as a pending row that states
# it, within half a point. Under the floor the netlist has lost logic.
UTILIZATION_FLOOR = 0.57
UTILIZATION_ROW_TOLERANCE = 0.005
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
CHANNEL_UM = 14.0
PAIR_COUNT = 5
SCAN_CHAINS = 16
SCAN_CLOCKS = ("mclk", "fclk", "pclk")
CONTROLLER_REACH_UM = 15
# The registers of the mesh control pins are kept in the write row's middle
# channel and up to 8 um under the row: 31 um of row and halos, 8 um, and
# 10 um across the pin group.
REGISTER_REACH_UM = 50
REGISTER_DEPTH = 8
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

EDGES = (
    (re.compile(r"^mesh_"), "north"),
    (re.compile(r"^fclk$"), "north"),
    (re.compile(r"^dfi_"), "south"),
    (re.compile(r"^mclk$"), "south"),
    (re.compile(r"^(apb_|test_)"), "west"),
    (re.compile(r"^(pclk|tclk|mclk_rst_n|fclk_rst_n|pclk_rst_n)$"), "west"),
)

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="placed_def", required=True, help="placed DEF")
parser.add_argument("--floorplan-def", required=True)
parser.add_argument("--settings", required=True, help="the flow's variables, as written at the floorplan")
parser.add_argument("--chains", required=True)
parser.add_argument("--pending", required=True, help="the pending list, for a utilization below the target")
args = parser.parse_args()

results = []


def item(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^export (\w+)=(.*)$", line.strip())
        if match:
            value = shlex.split(match.group(2))
            settings[match.group(1)] = value[0] if value else ""
    flow_home = settings.get("FLOW_HOME", "")
    if "${FLOW_HOME:-" in flow_home or not flow_home:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return {key: value.replace("${FLOW_HOME}", flow_home) for key, value in settings.items()}


def overlaps(low, high, other_low, other_high):
    return low < other_high and other_low < high


def main():
    for path in (args.placed_def, args.floorplan_def, args.settings, args.chains):
        if not os.path.isfile(path):
            item("inputs", False, f"{path} is missing")
            return
    settings = read_settings(args.settings)
    for key in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "CORE_AREA", "MAX_ROUTING_LAYER",
                "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MESH_TRACK_LAYER", "MESH_TRACK_PERIOD",
                "MESH_TRACK_PHASE", "SCAN_EXCLUDE"):
        if key not in settings:
            item("settings", False, f"{key} is not set")
            return
    item("inputs", True, f"{args.placed_def}, {args.floorplan_def}, {args.chains}")

    import odb
    from openroad import Design, Tech

    tech = Tech()
    for lef in [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.placed_def)
    block = design.getBlock()
    db = tech.getDB()
    dbu = block.getDbUnitsPerMicron()
    layers = db.getTech()

    def um(value):
        return value / dbu

    # outline
    die = block.getDieArea()
    core = [round(float(v) * dbu) for v in settings["CORE_AREA"].split()]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    item("outline", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE and die.dx() > die.dy(),
         f"core {um(core_width):.3f} x {um(core_height):.3f} um, {aspect:.3f}:1, "
         f"long side south (target {ASPECT}:1 within {ASPECT_TOLERANCE:.0%})")

    # utilization at the floorplan: cells after the scan swap and macros, taps aside
    masters = {}
    for library in db.getLibs():
        for master in library.getMasters():
            masters[master.getName()] = master.getWidth() * master.getHeight()
    area = 0
    components = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    in_components = False
    for line in open(args.floorplan_def):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = components.match(line)
            if match and not match.group(2).startswith(PHYSICAL_ONLY):
                area += masters[match.group(2)]
    utilization = area / (core_width * core_height)
    stated = None
    for line in open(args.pending):
        words = line.split("#", 1)[0].split()
        if words[:1] == ["floorplan-utilization"]:
            figure = re.match(r"^(\d+(?:\.\d+)?)%$", words[1] if len(words) > 1 else "")
            if not figure:
                item("utilization at the floorplan", False, f"pending row without a figure: {line.strip()}")
                figure = None
            stated = float(figure.group(1)) / 100 if figure else -1.0
    band = f"{UTILIZATION:.0%} within {UTILIZATION_TOLERANCE * 100:.0f} point"
    if abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE:
        item("utilization at the floorplan", stated is None,
             f"{utilization:.1%} ({band})" + ("" if stated is None else ", but listed in pending"))
    elif UTILIZATION_FLOOR <= utilization < UTILIZATION - UTILIZATION_TOLERANCE and stated is not None:
        held = abs(utilization - stated) <= UTILIZATION_ROW_TOLERANCE
        item("utilization at the floorplan", held,
             f"{utilization:.1%}, below {band}; the pending row states {stated:.1%}"
             + ("" if held else f", more than {UTILIZATION_ROW_TOLERANCE * 100:.1f} point away"))
    else:
        item("utilization at the floorplan", False,
             f"{utilization:.1%} (target {band}; at least {UTILIZATION_FLOOR:.0%} with a pending row "
             f"that states the figure)")

    # macros
    patterns = {
        "write": re.compile(r"^u_write_buffer\.g_macro\[(\d+)\]\.u_regfile\.u_macro$"),
        "read": re.compile(r"^u_read_buffer\.g_macro\[(\d+)\]\.u_regfile\.u_macro$"),
        "predictor": re.compile(r"^u_command_path\.u_row_predictor\.g_sram\[(\d+)\]\.u_sram\.u_macro$"),
    }
    macros = {kind: {} for kind in patterns}
    strays = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for kind, pattern in patterns.items():
            match = pattern.match(plain(inst.getName()))
            if match:
                macros[kind][int(match.group(1))] = inst
                break
        else:
            strays.append(plain(inst.getName()))
    counts = {kind: sorted(found) for kind, found in macros.items()}
    item("macros present", counts == {"write": list(range(10)), "read": list(range(10)),
                                      "predictor": list(range(4))} and not strays,
         f"{sum(map(len, counts.values()))} macros, unplanned {strays or 'none'}")
    if strays or any(len(found) != {"write": 10, "read": 10, "predictor": 4}[kind] for kind, found in macros.items()):
        return

    m4 = layers.findLayer("M4")
    m4_tracks = set(block.findTrackGrid(m4).getGridY())
    pitch = m4.getPitch()
    problems = []

    def box(inst):
        return inst.getBBox()

    for kind, north in (("write", True), ("read", False)):
        row = [box(macros[kind][k]) for k in range(10)]
        for pair in range(PAIR_COUNT):
            left, right = macros[kind][2 * pair], macros[kind][2 * pair + 1]
            if left.getOrient() != "MY" or right.getOrient() != "R0":
                problems.append(f"{kind} pair {pair} is {left.getOrient()}/{right.getOrient()}, not MY/R0")
            if box(right).xMin() - box(left).xMax() != round(CHANNEL_UM * dbu):
                problems.append(f"{kind} pair {pair} channel is {um(box(right).xMin() - box(left).xMax()):.3f} um")
            if pair and box(left).xMin() != row[2 * pair - 1].xMax():
                problems.append(f"{kind} pair {pair} does not abut pair {pair - 1}")
        if row[9].xMax() != core[2]:
            problems.append(f"{kind} row ends {um(core[2] - row[9].xMax()):.3f} um short of the east edge")
        for macro in row:
            gap = core[3] - macro.yMax() if north else macro.yMin() - core[1]
            if not 0 <= gap < pitch:
                problems.append(f"{kind} row stands {um(gap):.3f} um off the {'north' if north else 'south'} edge")
    for index, inst in macros["predictor"].items():
        north = index < 2
        gap = core[3] - box(inst).yMax() if north else box(inst).yMin() - core[1]
        if not 0 <= gap < pitch:
            problems.append(f"predictor {index} stands {um(gap):.3f} um off its edge")
        if inst.getOrient() != ("MY" if index % 2 == 0 else "R0"):
            problems.append(f"predictor {index} is {inst.getOrient()}")
    left, right = macros["predictor"][0], macros["predictor"][1]
    if box(left).xMin() != core[0] or box(right).xMin() - box(left).xMax() != round(CHANNEL_UM * dbu):
        problems.append("predictor pair is not a facing pair at the west edge")
    item("macro rows and facing pairs", not problems, "; ".join(problems) or
         "buffer rows on the north and south edges in five MY/R0 pairs with 14 um channels, "
         "predictor pairs at the west end")

    off_track = []
    for kind in macros:
        for inst in macros[kind].values():
            if inst.getPlacementStatus() not in ("FIRM", "FIXED", "LOCKED", "COVER"):
                off_track.append(f"{plain(inst.getName())} is {inst.getPlacementStatus()}")
            for iterm in inst.getITerms():
                if iterm.getSigType() != "SIGNAL":
                    continue
                pin = iterm.getBBox()
                if (pin.yMin() + pin.yMax()) // 2 not in m4_tracks:
                    off_track.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()} off the M4 tracks")
                    break
    item("macros on track and fixed", not off_track, "; ".join(off_track[:5]) or
         "every macro pin centre on an M4 track, coordinates on the 1 nm grid")

    # keep-outs
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
    zones = []
    for kind in macros:
        for inst in macros[kind].values():
            macro = box(inst)
            zones.append((macro.xMin() - halo_x, macro.yMin() - halo_y, macro.xMax() + halo_x,
                          macro.yMax() + halo_y, plain(inst.getName())))
    intruders = []
    unplaced = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            unplaced.append(plain(inst.getName()))
        if inst.getMaster().isBlock():
            continue
        cell = box(inst)
        for x1, y1, x2, y2, name in zones:
            if overlaps(cell.xMin(), cell.xMax(), x1, x2) and overlaps(cell.yMin(), cell.yMax(), y1, y2):
                intruders.append(f"{plain(inst.getName())} in the halo of {name}")
    for row in block.getRows():
        area = row.getBBox()
        for x1, y1, x2, y2, name in zones:
            if overlaps(area.xMin(), area.xMax(), x1, x2) and overlaps(area.yMin(), area.yMax(), y1, y2):
                intruders.append(f"row {row.getName()} in the halo of {name}")
    item("macro keep-outs", not intruders, "; ".join(intruders[:5]) or
         f"no row or cell within {um(halo_x):.2f} x {um(halo_y):.2f} um of a macro")
    item("every instance placed", not unplaced, ", ".join(unplaced[:5]) or
         f"{len(block.getInsts())} instances placed")

    # density by region, for the record: cells over the row area in each region
    write_row = [box(macros["write"][k]) for k in range(10)]
    read_row = [box(macros["read"][k]) for k in range(10)]
    predictors = [box(macros["predictor"][k]) for k in range(4)]
    regions = {}
    for kind, row in (("north", write_row), ("south", read_row)):
        for pair in range(PAIR_COUNT):
            regions[f"{kind} channel {pair}"] = (row[2 * pair].xMax(), row[0].yMin(), row[2 * pair + 1].xMin(), row[0].yMax())
    regions["north predictor channel"] = (predictors[0].xMax(), predictors[0].yMin(), predictors[1].xMin(), core[3])
    regions["south predictor channel"] = (predictors[2].xMax(), core[1], predictors[3].xMin(), predictors[2].yMax())
    regions["request path"] = (predictors[1].xMax(), write_row[0].yMin(), write_row[0].xMin(), core[3])
    regions["DFI command path"] = (predictors[3].xMax(), core[1], read_row[0].xMin(), read_row[0].yMax())
    third = core_width // 3
    for index, name in enumerate(("west", "centre", "east")):
        regions[f"middle band {name}"] = (core[0] + index * third, read_row[0].yMax(),
                                          core[0] + (index + 1) * third, write_row[0].yMin())
    row_area = {name: 0 for name in regions}
    cell_area = {name: 0 for name in regions}
    for row in block.getRows():
        area = row.getBBox()
        for name, (x1, y1, x2, y2) in regions.items():
            width = min(area.xMax(), x2) - max(area.xMin(), x1)
            height = min(area.yMax(), y2) - max(area.yMin(), y1)
            if width > 0 and height > 0:
                row_area[name] += width * height
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL_ONLY):
            continue
        cell = box(inst)
        x, y = (cell.xMin() + cell.xMax()) // 2, (cell.yMin() + cell.yMax()) // 2
        for name, (x1, y1, x2, y2) in regions.items():
            if x1 <= x < x2 and y1 <= y < y2:
                cell_area[name] += cell.getDX() * cell.getDY()
                break
    print("INFO  density by region: " + ", ".join(
        f"{name} {cell_area[name] / row_area[name]:.0%}" for name in regions if row_area[name]))

    # pins
    bad_pins = []
    horizontal = {"north": False, "south": False, "west": True}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next((edge for pattern, edge in EDGES if pattern.match(name)), None)
        shapes = [shape for pin in bterm.getBPins() for shape in pin.getBoxes()]
        if expected is None or not shapes:
            bad_pins.append(f"{name} has no planned edge" if expected is None else f"{name} has no pin")
            continue
        for shape in shapes:
            on_edge = {"north": shape.yMax() == die.yMax(), "south": shape.yMin() == die.yMin(),
                       "west": shape.xMin() == die.xMin()}[expected]
            direction = shape.getTechLayer().getDirection()
            if not on_edge or (direction == "HORIZONTAL") != horizontal[expected]:
                bad_pins.append(f"{name} off the {expected} edge")
                break
    item("pins on their edges", not bad_pins, "; ".join(bad_pins[:5]) or
         "mesh_* and fclk north, dfi_* and mclk south, apb_*, test_*, pclk, tclk and resets west")

    far = []
    for controller, clock in (("u_fclk_controller", "fclk"), ("u_mclk_controller", "mclk")):
        pin = block.findBTerm(clock).getBBox()
        pin_x, pin_y = (pin.xMin() + pin.xMax()) // 2, (pin.yMin() + pin.yMax()) // 2
        cells = [inst for inst in block.getInsts() if plain(inst.getName()).startswith(controller + ".")]
        distance = max((abs(box(cell).xMin() - pin_x) + abs(box(cell).yMin() - pin_y) for cell in cells), default=None)
        if distance is None or distance > CONTROLLER_REACH_UM * dbu:
            far.append(f"{controller} reaches {um(distance or 0):.1f} um from {clock}" if cells else f"no {controller}")
    item("clock controllers beside their pins", not far, "; ".join(far) or
         f"every named cell of u_fclk_controller and u_mclk_controller within {CONTROLLER_REACH_UM} um of its clock pin")

    row_west = box(macros["write"][0]).xMin()
    pair_width = box(macros["write"][1]).xMax() - row_west
    misplaced = []
    data = {"mesh_wdata_data": lambda b: (b % 160) // 32, "mesh_rret_data": lambda b: (b % 160) // 32,
            "dfi_wrdata": lambda b: b // 32, "dfi_rddata": lambda b: b // 32}
    checked = 0
    for bterm in block.getBTerms():
        match = re.match(r"^(\w+)\[(\d+)\]$", bterm.getName())
        if not match or match.group(1) not in data:
            continue
        pair = data[match.group(1)](int(match.group(2)))
        shape = bterm.getBBox()
        centre = (shape.xMin() + shape.xMax()) // 2
        low = row_west + pair * pair_width
        checked += 1
        if not low <= centre < low + pair_width:
            misplaced.append(f"{bterm.getName()} at x {um(centre):.3f}, pair {pair} spans "
                             f"{um(low):.3f} to {um(low + pair_width):.3f}")
    item("data pins over their macro pairs", not misplaced and checked == 960,
         "; ".join(misplaced[:3]) or f"{checked} data pins, bit positions 32p to 32p+31 over pair p")

    # mesh control pins: each input to the nearest register that it reaches,
    # each output from the nearest register that drives it
    def registers_reached(bterm):
        forward = bterm.getIoType() == "INPUT"
        frontier = [bterm.getNet()]
        seen = set()
        found = []
        for _ in range(REGISTER_DEPTH):
            following = []
            for net in frontier:
                if net is None or net.getName() in seen:
                    continue
                seen.add(net.getName())
                for iterm in net.getITerms():
                    if iterm.getSigType() in ("POWER", "GROUND"):
                        continue
                    if forward != iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    master = inst.getMaster()
                    if master.isBlock():
                        continue
                    if master.getName().startswith(("SDFH", "DFFHQN")):
                        found.append(inst)
                        continue
                    for other in inst.getITerms():
                        if other.getSigType() in ("POWER", "GROUND"):
                            continue
                        if other.isOutputSignal() if forward else other.isInputSignal():
                            following.append(other.getNet())
            frontier = following
        return found

    reach = []
    unreached = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        bus = re.sub(r"\[\d+\]$", "", name)
        if not name.startswith("mesh_") or bus in data:
            continue
        shape = bterm.getBBox()
        pin_x, pin_y = (shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2
        registers = registers_reached(bterm)
        if not registers:
            unreached.append(name)
            continue
        nearest = min(abs(box(inst).xMin() - pin_x) + abs(box(inst).yMin() - pin_y) for inst in registers)
        reach.append((nearest, name))
    reach.sort(reverse=True)
    far_pins = [f"{name} {um(distance):.1f} um" for distance, name in reach if distance > REGISTER_REACH_UM * dbu]
    item("mesh control pins beside their registers", bool(reach) and not far_pins,
         "; ".join(far_pins[:5]) + (f" ({len(far_pins)} pins)" if far_pins else "") or
         f"{len(reach)} pins, the farthest {reach[0][1]} {um(reach[0][0]):.1f} um from its nearest register "
         f"(at most {REGISTER_REACH_UM} um); {len(unreached)} pins reach no register")

    # routing layers
    top = settings["MAX_ROUTING_LAYER"]
    top_level = layers.findLayer(top).getRoutingLevel() if layers.findLayer(top) else 0
    high = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire:
            shapes = odb.dbWireShapeItr()
            shapes.begin(wire)
            shape = odb.dbShape()
            while shapes.next(shape):
                layer = shape.getTechLayer()
                if layer and layer.getRoutingLevel() > top_level:
                    high.append(net.getName())
                    break
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getRoutingLevel() > top_level:
                    high.append(bterm.getName())
    item("signal layers", top == "M7" and not high, f"MAX_ROUTING_LAYER {top}" +
         (f"; above it: {', '.join(high[:5])}" if high else ", no signal wire or pin above it"))

    # reserved mesh tracks
    mesh = layers.findLayer(settings["MESH_TRACK_LAYER"])
    period = int(settings["MESH_TRACK_PERIOD"])
    phase = int(settings["MESH_TRACK_PHASE"])
    grid = list(block.findTrackGrid(mesh).getGridX())
    reserved = [x for index, x in enumerate(grid) if index % period == phase]
    half = mesh.getWidth() // 2
    spacing = mesh.getSpacing()
    covered = set()
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.getTechLayer() != mesh or shape.yMin() > die.yMin() or shape.yMax() < die.yMax():
            continue
        first = bisect.bisect_left(reserved, shape.xMin() + half)
        last = bisect.bisect_right(reserved, shape.xMax() - half)
        covered.update(reserved[first:last])
    item("mesh tracks reserved", len(covered) == len(reserved) and len(reserved) > 0,
         f"{len(covered)} of {len(reserved)} reserved {mesh.getName()} tracks (every {period}, phase {phase}) "
         f"under full-height obstructions, of {len(grid)} tracks")

    # a mirrored copy (MY) must put the same tracks on the mesh, so the east
    # edge lies as far past the last track as the west edge lies before the
    # first, and the reserved set maps onto itself
    pitch = grid[1] - grid[0] if len(grid) > 1 else 0
    edge_gaps = (grid[0] - die.xMin(), die.xMax() - grid[-1]) if grid else (None, None)
    regular = pitch > 0 and all(b - a == pitch for a, b in zip(grid, grid[1:]))
    item("die on the mesh grid", regular and edge_gaps[0] == edge_gaps[1],
         f"die {um(die.dx()):.3f} um wide, {len(grid)} {mesh.getName()} tracks at {um(pitch) if pitch else 0:.3f} um, "
         f"{um(edge_gaps[0]) if grid else 0:.3f} and {um(edge_gaps[1]) if grid else 0:.3f} um from the west and east edges")
    mirrored = {die.xMin() + die.xMax() - x for x in reserved}
    item("reserved tracks symmetric", bool(reserved) and mirrored == set(reserved),
         f"{len(reserved)} reserved tracks, {len(mirrored & set(reserved))} of them also reserved in the mirrored copy")

    clashes = []

    def clash(x1, x2, owner):
        index = bisect.bisect_right(reserved, x1 - half - spacing)
        if index < len(reserved) and reserved[index] - half - spacing < x2:
            clashes.append(f"{owner} at x {um(x1):.3f} to {um(x2):.3f}")

    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getBlockVia() or shape.getTechVia()
                    origin_x = shape.getViaXY()[0]
                    for part in via.getBoxes():
                        if part.getTechLayer() == mesh:
                            shapes += 1
                            clash(origin_x + part.xMin(), origin_x + part.xMax(), net.getName())
                elif shape.getTechLayer() == mesh:
                    shapes += 1
                    clash(shape.xMin(), shape.xMax(), net.getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer() == mesh:
                    shapes += 1
                    clash(shape.xMin(), shape.xMax(), bterm.getName())
    item("nothing on a reserved track", not clashes, "; ".join(clashes[:5]) or
         f"{shapes} {mesh.getName()} shapes of the grid and pins keep {um(spacing):.3f} um from every reserved track")

    # scan chains
    instances = {plain(inst.getName()): inst for inst in block.getInsts()}
    excluded = settings["SCAN_EXCLUDE"].split()

    def is_excluded(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)

    clock_cache = {}

    def clock_ports(net):
        if net is None:
            return set()
        key = net.getName()
        if key in clock_cache:
            return clock_cache[key]
        clock_cache[key] = set()
        ports = {bterm.getName() for bterm in net.getBTerms()}
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            driver = iterm.getInst()
            clock_pin = driver.findITerm("CLK")
            inputs = [clock_pin] if clock_pin else [i for i in driver.getITerms() if i.isInputSignal()]
            for pin in inputs:
                ports |= clock_ports(pin.getNet())
        clock_cache[key] = ports
        return ports

    def source(net, depth=0):
        # the port or flop output behind buffers and inverters
        if net is None or depth > 64:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                inst = iterm.getInst()
                inputs = [i for i in inst.getITerms() if i.isInputSignal()]
                if inst.getMaster().getName().startswith(("SDFH", "DFFHQN")):
                    return plain(inst.getName())
                if len(inputs) == 1:
                    return source(inputs[0].getNet(), depth + 1)
                return f"cell {plain(inst.getName())}"
        return None

    chains = []
    current = None
    for line in open(args.chains):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            current = dict(zip(fields[0::2], fields[1::2]))
            current["flops"] = []
        elif fields[0] == "end":
            chains.append(current)
            current = None
        elif current is not None:
            current["flops"].append(fields[0])
    faults = []
    seen = set()
    for chain in chains:
        index = int(chain["chain"])
        domain = chain["clock"]
        if domain not in SCAN_CLOCKS:
            faults.append(f"chain {index} names clock {domain}")
        previous = f"test_scan_in[{index}]"
        for name in chain["flops"]:
            inst = instances.get(name)
            if inst is None or not inst.getMaster().getName().startswith("SDFH"):
                faults.append(f"chain {index}: {name} is no scan flop of the design")
                break
            if name in seen:
                faults.append(f"chain {index}: {name} is on two chains")
            seen.add(name)
            if is_excluded(name):
                faults.append(f"chain {index}: {name} is a synchronizer or clock-controller flop")
            ports = clock_ports(inst.findITerm("CLK").getNet()) & set(SCAN_CLOCKS)
            if ports != {domain}:
                faults.append(f"chain {index} ({domain}): {name} is clocked from {sorted(ports)}")
            if source(inst.findITerm("SI").getNet()) != previous:
                faults.append(f"chain {index}: SI of {name} comes from {source(inst.findITerm('SI').getNet())}, "
                              f"not {previous}")
            if source(inst.findITerm("SE").getNet()) != "test_scan_en":
                faults.append(f"chain {index}: SE of {name} is not on test_scan_en")
            previous = name
        scan_out = block.findBTerm(f"test_scan_out[{index}]")
        driver = None
        if scan_out:
            for iterm in scan_out.getNet().getITerms():
                if iterm.isOutputSignal():
                    inputs = [i for i in iterm.getInst().getITerms() if i.isInputSignal()]
                    driver = source(inputs[0].getNet()) if len(inputs) == 1 else None
        if driver != previous:
            faults.append(f"chain {index}: test_scan_out[{index}] comes from {driver}, not {previous}")
    indexes = sorted(int(chain["chain"]) for chain in chains)
    if indexes != list(range(SCAN_CHAINS)):
        faults.append(f"chains {indexes}, not 0 to {SCAN_CHAINS - 1}")
    for name, inst in instances.items():
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and name not in seen:
            faults.append(f"scan flop {name} is on no chain")
        if master.startswith("DFFHQN") and not is_excluded(name):
            faults.append(f"flop {name} was not swapped for a scan flop")
    lengths = ", ".join(f"{chain['chain']}:{chain['clock']}:{len(chain['flops'])}" for chain in chains)
    item("scan chains", not faults, "; ".join(faults[:5]) + (f" ({len(faults)} faults)" if faults else "") or
         f"{len(chains)} chains of one domain each, off the synchronizers, SE from test_scan_en ({lengths})")


try:
    main()
except Exception:
    traceback.print_exc()
    item("check", False, "the check stopped before its end")

passed = bool(results) and all(results)
print(f"FLOORPLAN CHECK {'PASS' if passed else 'FAIL'}")
sys.exit(0 if passed else 1)
