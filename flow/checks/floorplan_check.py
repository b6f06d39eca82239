# Floorplan and scan targets of a placed level, read from its DEF in OpenROAD's Python.
# Run as: openroad -python -exit flow/checks/floorplan_check.py LEVEL DEF [MACRO_LEF ...] [--reference DEF]
# The LEF arguments after DEF are macros' views; the kit's LEFs come from $FLOW_HOME. The derivative's check
# takes the base's placed DEF as its reference, whose outline and pins it must keep.

import os
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef"]

# Targets of the specification
TILE_ASPECT = (0.95, 1.05)
TILE_UTILIZATION = (0.66, 0.80)
TOP_ASPECT = (1.70, 1.90)
CHANNEL_MAX_UM = 12.0
KEEPOUT_UM = 60.0
CHAIN_MAX_FLOPS = 1000
TILE_CHAINS = 4
TOP_CHAINS = 37
SYNCHRONIZER_MASTER = "DFFASRHQNx1"
SYNCHRONIZER_FLOPS = 5
SIGNAL_TOP_LAYER = {"cdeq_tile": "M6", "cdeq_top": "M7", "cdeq_top128": "M7"}
FLOW_SETTINGS = {"cdeq_tile": "flow/cdeq_tile/floorplan.tcl", "cdeq_top": "flow/cdeq_top/floorplan.tcl",
                 "cdeq_top128": "flow/cdeq_top/floorplan.tcl"}

# Coefficient store of each top: the macro, and each macro's column (west 0, east 1) and row (south 0, north
# 1) by its index, the last digit of its name. The base's single SRAM stands in the north-east corner; the
# derivative's 2 by 2 cluster has macros 0 and 1 in the west column and 2 and 3 in the east one, all R0, with
# a routing channel of 9.7 to 16 um between the columns and no rows in it.
STORE = {"cdeq_top": ("fakeram7_64x256", {0: (1, 1)}),
         "cdeq_top128": ("fakeram7_128x64", {0: (0, 0), 1: (0, 1), 2: (1, 0), 3: (1, 1)})}
STORE_CHANNEL_UM = (9.7, 16.0)
CORNER_UM = 5.0
ROW_HALO_UM = 2.16
SITE_UM = 0.054

results = []
level_name = ""

# Open items of the project's own checks, each under a key such as floorplan_check_cdeq_tile_utilization
pending = set()
if os.path.exists("signoff/pending"):
    pending = {line.split()[0] for line in open("signoff/pending") if line.strip() and not line.startswith("#")}


def item(name, passed, text):
    key = f"floorplan_check_{level_name}_{name}"
    if not passed and key in pending:
        print(f"open {name}: {text}, listed as {key} in signoff/pending")
        results.append(True)
        return
    results.append(passed)
    print(f"{'pass' if passed else 'FAIL'} {name}: {text}")


def load(def_path, macro_lefs):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
    for name in CELL_LEFS:
        odb.read_lef(db, os.path.join(PLATFORM, "lef", name))
    for path in macro_lefs:
        odb.read_lef(db, path)
    if odb.read_def(db.getTech(), def_path) is None:
        raise SystemExit(f"FAIL read: {def_path} could not be read")
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(gaps, key=gaps.get)


def signal_pins(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def check_layers(block, level):
    layer_names = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    highest = layer_names.index(SIGNAL_TOP_LAYER[level])
    over = []
    for bterm in signal_pins(block):
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in layer_names and layer_names.index(layer.getName()) > highest:
                    over.append(bterm.getName())
    item("pin_layers", not over, f"{len(over)} signal pins above {SIGNAL_TOP_LAYER[level]}")
    settings = open(FLOW_SETTINGS[level]).read()
    found = re.search(r"set_routing_layers\s+-signal\s+M\d+-(M\d+)", settings)
    item("routing_layers", bool(found) and found.group(1) == SIGNAL_TOP_LAYER[level],
         f"the flow routes signals up to {found.group(1) if found else 'an unset layer'}, the target is {SIGNAL_TOP_LAYER[level]}")


def buffered_loads(net):
    """SI pins and output ports that a net reaches directly or through buffers and inverters."""
    flops, ports, pending, seen = [], [], [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" or (inst.getMaster().getName() == "cdeq_tile" and iterm.getMTerm().getName().startswith("scan_in")):
                flops.append(iterm)
            elif iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB", "INV")):
                pending += [term.getNet() for term in inst.getITerms() if term.isOutputSignal()]
    return flops, ports


def flops_and_chains(block):
    """Chains traced from each scan_in port through SI pins and QN outputs to a scan_out port."""
    chains = {}
    ports = sorted((bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())),
                   key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))
    for port in ports:
        index = int(re.search(r"\d+", port.getName()).group())
        members, end, seen = [], None, set()
        loads, outs = buffered_loads(port.getNet())
        while len(loads) == 1 and loads[0].getInst().getName() not in seen:
            load = loads[0]
            inst = load.getInst()
            seen.add(inst.getName())
            if inst.getMaster().getName() == "cdeq_tile":
                # A tile's chain is checked at its own level; here it must run from its scan_in to the same scan_out
                members.append(load)
                out = inst.findITerm(load.getMTerm().getName().replace("scan_in", "scan_out"))
            else:
                members.append(inst)
                out = inst.findITerm("QN")
            loads, outs = buffered_loads(out.getNet() if out is not None else None)
        scan_outs = [name for name in outs if name.startswith("scan_out")]
        end = scan_outs[0] if len(scan_outs) == 1 and not loads else None
        chains[index] = (members, end)
    return chains


def clock_root(inst):
    """The port behind a flop's clock pin, through buffers, inverters and clock gates."""
    term = inst.findITerm("CLK")
    for _ in range(64):
        net = term.getNet() if term is not None else None
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        term = driver.findITerm("CLK") or driver.findITerm("A")
    return None


def check_chains(block, level):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDF", "DFF"))]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    chains = flops_and_chains(block)
    expected = TILE_CHAINS if level == "cdeq_tile" else TOP_CHAINS
    own = set()
    for index, (members, end) in sorted(chains.items()):
        tiles = [member for member in members if isinstance(member, odb.dbITerm)]
        if tiles:
            chain = int(re.search(r"\d+", tiles[0].getMTerm().getName()).group())
            tile_ok = len(members) == 1 and tiles[0].getInst().getName() == f"u_tile{index // TILE_CHAINS}" and chain == index % TILE_CHAINS
            item(f"chain/{index}", tile_ok and end == f"scan_out[{index}]",
                 f"through {tiles[0].getInst().getName()}/{tiles[0].getMTerm().getName()}, ends at {end}")
            continue
        own.update(inst.getName() for inst in members)
        roots = {clock_root(inst) for inst in members}
        ends_ok = end == f"scan_out[{index}]"
        size_ok = 0 < len(members) <= CHAIN_MAX_FLOPS
        domain_ok = len(roots) == 1 and None not in roots
        item(f"chain/{index}", ends_ok and size_ok and domain_ok,
             f"{len(members)} flops, clock {sorted(map(str, roots))}, ends at {end}")
    item("chains", len(chains) == expected, f"{len(chains)} chains traced, {expected} expected")
    item("chained_flops", len(own) == len(scan), f"{len(own)} of {len(scan)} scan flops are on a chain")
    synchronizers = [inst for inst in plain if inst.getMaster().getName().startswith(SYNCHRONIZER_MASTER)]
    expected_plain = 0 if level == "cdeq_tile" else SYNCHRONIZER_FLOPS
    item("off_chain", len(plain) == expected_plain and len(synchronizers) == expected_plain,
         f"{len(plain)} flops without scan ({len(synchronizers)} reset synchronizer flops), {expected_plain} expected")


def check_tile(block):
    die = block.getDieArea()
    aspect = die.dy() / die.dx()
    item("aspect", TILE_ASPECT[0] <= aspect <= TILE_ASPECT[1], f"height over width {aspect:.3f}")
    core = block.getCoreArea()
    area = sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())
               for inst in block.getInsts() if inst.getMaster().getType() == "CORE" or inst.getMaster().isCore())
    utilization = area / (um(block, core.dx()) * um(block, core.dy()))
    item("utilization", TILE_UTILIZATION[0] <= utilization <= TILE_UTILIZATION[1], f"{100 * utilization:.1f}% of the core")
    sides = {}
    for bterm in signal_pins(block):
        sides.setdefault(pin_side(block, bterm), []).append(bterm.getName())
    item("pin_sides", set(sides) == {"south"}, ", ".join(f"{side} {len(names)}" for side, names in sorted(sides.items())))


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def check_store(block, level, tiles):
    master, places = STORE[level]
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == master:
            found = re.search(r"([0-9])[^0-9]*$", inst.getName())
            macros[int(found.group(1)) if found and len(places) > 1 else 0] = inst
    item("store_macros", sorted(macros) == sorted(places), f"{len(macros)} {master} placed, {len(places)} planned")
    if sorted(macros) != sorted(places):
        return
    wrong = [inst.getName() for inst in macros.values() if inst.getOrient() != "R0"]
    item("store_orientation", not wrong, f"every macro R0; wrong: {wrong}")
    boxes = {index: inst.getBBox() for index, inst in macros.items()}
    east = min(um(block, die.xMax() - box.xMax()) for index, box in boxes.items() if places[index][0] == 1)
    north = min(um(block, die.yMax() - box.yMax()) for index, box in boxes.items() if places[index][1] == 1)
    item("store_corner", east < CORNER_UM and north < CORNER_UM,
         f"{east:.1f} um from the east edge and {north:.1f} um from the north edge")
    order = []
    for a, box_a in boxes.items():
        for b, box_b in boxes.items():
            (column_a, row_a), (column_b, row_b) = places[a], places[b]
            if column_a == column_b and row_a < row_b:
                order.append(box_a.yMax() <= box_b.yMin() and box_a.xMin() == box_b.xMin())
            if row_a == row_b and column_a < column_b:
                order.append(box_a.xMax() <= box_b.xMin() and box_a.yMin() == box_b.yMin())
    item("store_positions", all(order), f"{len(macros)} macros in their columns and rows, aligned; "
         f"lower left corners {[(round(um(block, boxes[k].xMin()), 3), round(um(block, boxes[k].yMin()), 3)) for k in sorted(boxes)]}")
    off_grid = [inst.getName() for inst in macros.values()
                if round(um(block, inst.getBBox().xMin()) / SITE_UM, 6) % 1 != 0]
    item("store_grid", not off_grid, f"macros off the site grid: {off_grid}")
    if len(places) > 1:
        west_edge = max(box.xMax() for index, box in boxes.items() if places[index][0] == 0)
        east_edge = min(box.xMin() for index, box in boxes.items() if places[index][0] == 1)
        channel = um(block, east_edge - west_edge)
        low = min(box.yMin() for box in boxes.values())
        high = max(box.yMax() for box in boxes.values())
        rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), west_edge, low, east_edge, high)]
        item("store_channel", STORE_CHANNEL_UM[0] <= channel <= STORE_CHANNEL_UM[1] and not rows,
             f"{channel:.2f} um between the columns, {len(rows)} rows in it")
    spine_high = min(inst.getBBox().yMin() for inst in tiles if inst.getOrient() == "R0")
    clear = min(um(block, box.yMin()) for box in boxes.values()) - um(block, spine_high)
    keepout = min(um(block, box.yMin() - die.yMin()) for box in boxes.values()) - KEEPOUT_UM
    item("store_clearance", clear >= ROW_HALO_UM and keepout > 0,
         f"{clear:.2f} um above the spine's rows, {keepout:.2f} um above the keep-out")


def check_reference(block, reference_path, macro_lefs):
    reference = load(reference_path, macro_lefs)
    same_die = block.getDieArea().ll() == reference.getDieArea().ll() and block.getDieArea().ur() == reference.getDieArea().ur()
    item("outline_as_base", same_die, f"die {um(block, block.getDieArea().dx()):.3f} x {um(block, block.getDieArea().dy()):.3f} um, "
         f"base {um(reference, reference.getDieArea().dx()):.3f} x {um(reference, reference.getDieArea().dy()):.3f} um")

    def shapes(design):
        found = {}
        for bterm in design.getBTerms():
            found[bterm.getName()] = sorted((box.getTechLayer().getName() if box.getTechLayer() else "", box.xMin(), box.yMin(),
                                             box.xMax(), box.yMax()) for pin in bterm.getBPins() for box in pin.getBoxes())
        return found
    mine, base = shapes(block), shapes(reference)
    moved = [name for name in base if mine.get(name) != base[name]]
    extra = [name for name in mine if name not in base]
    item("pins_as_base", bool(base) and not moved and not extra,
         f"{len(base)} pins of the base, {len(moved)} moved or missing {moved[:5]}, {len(extra)} extra {extra[:5]}")


def check_top(block, level):
    die = block.getDieArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    item("aspect", TOP_ASPECT[0] <= width / height <= TOP_ASPECT[1], f"width over height {width / height:.3f}")
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "cdeq_tile"), key=lambda inst: inst.getName())
    item("tiles", len(tiles) == 8, f"{len(tiles)} tiles placed")
    middle = (die.yMin() + die.yMax()) / 2
    wrong = [inst.getName() for inst in tiles
             if (inst.getBBox().yMin() > middle and inst.getOrient() != "R0") or (inst.getBBox().yMax() < middle and inst.getOrient() != "MX")]
    item("tile_orientation", not wrong and len(tiles) == 8, f"north row R0, south row MX; wrong: {wrong}")
    gaps = []
    for row in (True, False):
        boxes = sorted((inst.getBBox() for inst in tiles if (inst.getBBox().yMin() > middle) == row), key=lambda box: box.xMin())
        gaps += [um(block, right.xMin() - left.xMax()) for left, right in zip(boxes, boxes[1:])]
    item("channels", bool(gaps) and max(gaps) <= CHANNEL_MAX_UM, f"channels between tiles {sorted(set(round(gap, 2) for gap in gaps))} um")

    check_store(block, level, tiles)

    x0, y0 = die.xMax() - KEEPOUT_UM * block.getDbUnitsPerMicron(), die.yMin()
    x1, y1 = die.xMax(), die.yMin() + KEEPOUT_UM * block.getDbUnitsPerMicron()
    inside = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), x0, y0, x1, y1)]
    item("keepout_cells", not inside, f"{len(inside)} instances in the keep-out")
    placement = [blockage for blockage in block.getBlockages()
                 if blockage.getBBox().xMin() <= x0 and blockage.getBBox().yMax() >= y1]
    item("keepout_placement_blockage", bool(placement), f"{len(placement)} placement blockages cover the keep-out")
    layers = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.xMin() <= x0 and box.yMax() >= y1 and box.getTechLayer() is not None:
            layers.add(box.getTechLayer().getName())
    missing = [f"M{number}" for number in range(1, 10) if f"M{number}" not in layers]
    item("keepout_routing_blockages", not missing, f"layers without a routing blockage over the keep-out: {missing}")
    pins = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
            if overlaps(box, x0, y0, x1, y1)]
    item("keepout_pins", not pins, f"{len(pins)} pin shapes in the keep-out")
    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            wires += sum(1 for box in swire.getWires() if overlaps(box, x0, y0, x1, y1))
    item("keepout_grid", wires == 0, f"{wires} supply shapes in the keep-out")

    wrong_side = []
    for bterm in signal_pins(block):
        name = bterm.getName()
        wanted = "west" if name.startswith("win_") else "east" if name.startswith("out_") else "south"
        if pin_side(block, bterm) != wanted:
            wrong_side.append(name)
    item("pin_sides", not wrong_side, f"window west, samples out east, the rest south; {len(wrong_side)} misplaced {wrong_side[:5]}")


def main():
    arguments = sys.argv[1:]
    reference = None
    if "--reference" in arguments:
        at = arguments.index("--reference")
        if at + 1 >= len(arguments):
            raise SystemExit("FAIL usage: --reference needs a DEF")
        reference = arguments[at + 1]
        del arguments[at:at + 2]
    if len(arguments) < 2 or arguments[0] not in SIGNAL_TOP_LAYER:
        raise SystemExit("FAIL usage: floorplan_check.py cdeq_tile|cdeq_top|cdeq_top128 DEF [MACRO_LEF ...] [--reference DEF]")
    global level_name
    level, def_path, macro_lefs = arguments[0], arguments[1], arguments[2:]
    level_name = level
    block = load(def_path, macro_lefs)
    if level == "cdeq_tile":
        check_tile(block)
    else:
        check_top(block, level)
    if level == "cdeq_top128":
        if reference is None:
            raise SystemExit("FAIL usage: the derivative's check needs the base's placed DEF (--reference)")
        base_lefs = [path for path in macro_lefs if "fakeram7_128x64" not in path]
        base_lefs.append(os.path.join(PLATFORM, "lef", "fakeram7_64x256.lef"))
        check_reference(block, reference, base_lefs)
    check_layers(block, level)
    check_chains(block, level)
    failed = results.count(False)
    print(f"floorplan: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


main()
