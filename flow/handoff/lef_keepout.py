# Cuts the keep-out out of the obstructions of an abstract LEF, in place.
# Run as: python3 flow/handoff/lef_keepout.py LEF X0 Y0 X1 Y1 (um)
# The abstract obstructs each layer over the whole outline, keep-out included, which would bar the chip's own
# wiring from a corner that the block leaves empty. Each such rectangle becomes the parts of it outside the
# keep-out.

import re
import sys

if len(sys.argv) != 6:
    raise SystemExit("usage: lef_keepout.py LEF X0 Y0 X1 Y1")
path = sys.argv[1]
keep = [float(value) for value in sys.argv[2:]]

with open(path) as lef:
    lines = lef.read().split("\n")

in_obs = False
changed = 0
out = []
for line in lines:
    stripped = line.strip()
    if stripped == "OBS":
        in_obs = True
    elif in_obs and stripped == "END":
        in_obs = False
    match = re.fullmatch(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    if not in_obs or not match:
        out.append(line)
        continue
    indent = match.group(1)
    x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
    kx0, ky0, kx1, ky1 = keep
    if x1 <= kx0 or x0 >= kx1 or y1 <= ky0 or y0 >= ky1:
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
    raise SystemExit(f"lef_keepout: no obstruction of {path} overlaps the keep-out")
with open(path, "w") as lef:
    lef.write("\n".join(out))
print(f"lef_keepout: {changed} obstructions of {path} cut around the keep-out")
