# The south-east keep-out of an abstract LEF: cut it out of the obstructions, and check that it is open.
# Run as: python3 flow/handoff/lef_keepout.py cut LEF    (in place, then the check)
#         python3 flow/handoff/lef_keepout.py check LEF
# The abstract obstructs each layer over the whole outline, keep-out included, which would bar the chip's own
# wiring from a corner that the block leaves empty. The keep-out is the 60 by 60 um square at the south-east
# corner of the macro's SIZE (Kahoolawe-CDEQ specification, Floorplan), so it follows the outline. The cut
# turns each obstruction into its parts outside that square. The check fails unless every obstructed layer
# leaves exactly that square open: no obstruction reaches into it, and the rest of the outline is covered.

import re
import sys

KEEPOUT_UM = 60.0
EPSILON = 1e-6


def fail(message):
    sys.exit(f"lef_keepout: FAIL {message}")


def read(path):
    try:
        with open(path) as lef:
            return lef.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def outline(lines, path):
    sizes = [line for line in lines if re.match(r"\s*SIZE\s", line)]
    if len(sizes) != 1:
        fail(f"{path} has {len(sizes)} SIZE statements, not one")
    match = re.fullmatch(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;\s*", sizes[0])
    if not match:
        fail(f"{path}: cannot read {sizes[0].strip()}")
    width, height = (float(value) for value in match.groups())
    if width <= KEEPOUT_UM or height <= KEEPOUT_UM:
        fail(f"{path}: an outline of {width:g} x {height:g} um has no room for the keep-out")
    return width, height


def keepout(width):
    return (width - KEEPOUT_UM, 0.0, width, KEEPOUT_UM)


RECT = re.compile(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*")


def obstructions(lines, path):
    """Each OBS layer's rectangles; any other statement inside OBS fails"""
    layers, layer, in_obs = {}, None, False
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
            continue
        if not in_obs:
            continue
        if stripped == "END":
            in_obs = False
            continue
        match = re.fullmatch(r"LAYER\s+(\S+)\s*;", stripped)
        if match:
            layer = match.group(1)
            layers.setdefault(layer, [])
            continue
        match = RECT.fullmatch(line)
        if match and layer is not None:
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
            layers[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            continue
        if stripped:
            fail(f"{path}, line {number}: cannot read the obstruction {stripped}")
    if not layers:
        fail(f"{path} has no obstruction")
    return layers


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and a[2] > b[0] + EPSILON and a[1] < b[3] - EPSILON and a[3] > b[1] + EPSILON


def covered(rects, area):
    """Whether the rectangles cover the area: every cell of the grid that their edges cut is inside one"""
    xs = sorted({area[0], area[2]} | {x for r in rects for x in (r[0], r[2]) if area[0] < x < area[2]})
    ys = sorted({area[1], area[3]} | {y for r in rects for y in (r[1], r[3]) if area[1] < y < area[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False, (x, y)
    return True, None


def check(path):
    lines = read(path)
    width, height = outline(lines, path)
    keep = keepout(width)
    layers = obstructions(lines, path)
    for layer, rects in sorted(layers.items()):
        for rect in rects:
            if overlaps(rect, keep):
                fail(f"{path}: {layer} obstruction {rect} reaches into the keep-out {keep}")
        rest = [(0.0, 0.0, keep[0], height), (keep[0], keep[3], width, height)]
        for area in rest:
            ok, point = covered(rects, area)
            if not ok:
                fail(f"{path}: {layer} is open at ({point[0]:.3f}, {point[1]:.3f}) um, outside the keep-out "
                     f"{keep}, so the opening is not exactly {KEEPOUT_UM:g} by {KEEPOUT_UM:g} um")
    print(f"lef_keepout: pass {path}: each of {len(layers)} obstructed layers opens exactly "
          f"x {keep[0]:.3f} to {keep[2]:.3f}, y {keep[1]:g} to {keep[3]:g} um of the {width:g} x {height:g} um "
          f"outline")


def cut(path):
    lines = read(path)
    width, _ = outline(lines, path)
    kx0, ky0, kx1, ky1 = keepout(width)
    in_obs = False
    changed = 0
    out = []
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        match = RECT.fullmatch(line)
        if not in_obs or not match:
            out.append(line)
            continue
        indent = match.group(1)
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        if not overlaps((x0, y0, x1, y1), (kx0, ky0, kx1, ky1)):
            out.append(line)
            continue
        pieces = []
        if x0 < kx0:
            pieces.append((x0, y0, kx0, y1))
        if x1 > kx1:
            pieces.append((kx1, y0, x1, y1))
        middle_x0, middle_x1 = max(x0, kx0), min(x1, kx1)
        if y0 < ky0:
            pieces.append((middle_x0, y0, middle_x1, ky0))
        if y1 > ky1:
            pieces.append((middle_x0, ky1, middle_x1, y1))
        for piece in pieces:
            out.append(f"{indent}RECT  {piece[0]:g} {piece[1]:g} {piece[2]:g} {piece[3]:g} ;")
        changed += 1
    if changed == 0:
        fail(f"no obstruction of {path} overlaps the keep-out")
    with open(path, "w") as lef:
        lef.write("\n".join(out))
    print(f"lef_keepout: {changed} obstructions of {path} cut around x {kx0:.3f} to {kx1:.3f}, "
          f"y {ky0:g} to {ky1:g} um")
    check(path)


if len(sys.argv) != 3 or sys.argv[1] not in ("cut", "check"):
    sys.exit("usage: lef_keepout.py cut|check LEF")
{"cut": cut, "check": check}[sys.argv[1]](sys.argv[2])
