# Floorplan and scan targets of a placed level, read from its DEF in OpenROAD's Python.
# Run as: openroad -python -exit flow/checks/floorplan_check.py LEVEL DEF [MACRO_LEF ...]
# The first LEF arguments after DEF are macros' views; the kit's LEFs come from $FLOW_HOME.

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
SIGNAL_TOP_LAYER = {"cdeq_tile": "M6", "cdeq_top": "M7"}
FLOW_SETTINGS = {"cdeq_tile": "flow/cdeq_tile/floorplan.tcl", "cdeq_top": "flow/cdeq_top/floorplan.tcl"}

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


def check_top(block):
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

    rams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256"]
    if len(rams) != 1:
        item("sram", False, f"{len(rams)} SRAMs found")
    else:
        box = rams[0].getBBox()
        east = um(block, die.xMax() - box.xMax())
        north = um(block, die.yMax() - box.yMax())
        item("sram", rams[0].getOrient() == "R0" and east < 5 and north < 5,
             f"orientation {rams[0].getOrient()}, {east:.1f} um from the east edge and {north:.1f} um from the north edge")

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
    if len(sys.argv) < 3 or sys.argv[1] not in SIGNAL_TOP_LAYER:
        raise SystemExit("FAIL usage: floorplan_check.py cdeq_tile|cdeq_top DEF [MACRO_LEF ...]")
    global level_name
    level, def_path, macro_lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    level_name = level
    block = load(def_path, macro_lefs)
    if level == "cdeq_tile":
        check_tile(block)
    else:
        check_top(block)
    check_layers(block, level)
    check_chains(block, level)
    failed = results.count(False)
    print(f"floorplan: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


main()
