# Static IR-drop maps of one level and rail from sign-off's ir/NET.voltage.csv, drawn at one common scale

import argparse
import csv
import math
import os
import re
import sys

import matplotlib
import numpy
from matplotlib.figure import Figure
from matplotlib.patches import Rectangle
from matplotlib.ticker import MaxNLocator


def fail(message):
    sys.exit(f"ir_map: {message}")


def macro_sizes(paths):
    """MACRO name and SIZE w BY h (um) of each LEF"""
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) >= 2:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    try:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        fail(f"{path}: cannot read the size of {macro}: {line.strip()}")
                    macro = None
    if not sizes:
        fail(f"no macro size in {' '.join(paths)}")
    return sizes


def outline(path, sizes, labels):
    """Die, the macros' boxes and the placement blockages of a DEF, in um"""
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    units = die = None
    boxes, section = [], None
    number = r"(-?\d+)"
    point = rf"\(\s*{number}\s+{number}\s*\)"
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                corners = re.findall(point, line)
                if len(corners) != 2 or units is None:
                    fail(f"{path}: cannot read the die area: {line.strip()}")
                die = tuple(int(value) / units for value in corners[1])
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in sizes:
                found = re.search(rf"\+\s*(?:FIXED|PLACED|COVER)\s*{point}\s*(\w+)", line)
                if not found:
                    fail(f"{path}: cannot read the placement of {words[1]}: {line.strip()}")
                x, y = int(found.group(1)) / units, int(found.group(2)) / units
                width, height = sizes[words[2]]
                if found.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                instance = words[1].replace("\\", "")
                boxes.append((labels.get(instance, labels.get(words[2], instance)), x, y, x + width, y + height))
            elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
                corners = re.findall(point, line)
                if len(corners) != 2:
                    fail(f"{path}: cannot read a placement blockage: {line.strip()}")
                (x0, y0), (x1, y1) = ((int(a) / units, int(b) / units) for a, b in corners)
                boxes.append(("keep-out", x0, y0, x1, y1))
    if die is None:
        fail(f"{path}: no DIEAREA")
    return die, boxes


parser = argparse.ArgumentParser(description="Draw static IR-drop maps of one level and rail at one scale.")
parser.add_argument("--level", required=True, help="level name for the title, as cdeq_top")
parser.add_argument("--rail", required=True, help="supply net, as VDD; every row's Terminal must match")
parser.add_argument("--supply", type=float, default=0.7, help="supply in V (0.7)")
parser.add_argument("--def", dest="def_file", required=True,
                    help="the level's DEF, for its die, macros and placement blockages")
parser.add_argument("--lef", action="append", default=[],
                    help="a macro's LEF, for its size: its instances are outlined; repeat for more")
parser.add_argument("--label", action="append", default=[], metavar="NAME=LABEL",
                    help="label of a macro's or an instance's outlines in place of the instance name")
parser.add_argument("--map", action="append", nargs=3, metavar=("CSV", "LABEL", "PNG"), required=True,
                    help="a voltage table, its label in the title and the picture to write; repeat for more")
parser.add_argument("--max-mv", type=float, help="top of the colour scale in mV, else the worst of all maps")
parser.add_argument("--pixel", type=float, default=1.0, help="bin size in um (1.0)")
arguments = parser.parse_args()

labels = dict(text.partition("=")[::2] for text in arguments.label)
(die_width, die_height), outlines = outline(arguments.def_file, macro_sizes(arguments.lef) if arguments.lef else {},
                                            labels)
ground = arguments.rail == "VSS"
if arguments.max_mv is not None and arguments.max_mv <= 0:
    fail("--max-mv must be above zero")
if arguments.pixel <= 0:
    fail("--pixel must be above zero")


# Read every table before drawing any, for the common scale
def read(path):
    if not os.path.isfile(path):
        fail(f"no voltage table {path}")
    names, xs, ys, drops = [], [], [], []
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        columns = {"Instance", "Terminal", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None:
            fail(f"{path} is empty")
        if not columns <= set(reader.fieldnames):
            fail(f"{path}: the header lacks {sorted(columns - set(reader.fieldnames))}")
        for row in reader:
            where = f"{path}, line {reader.line_num}"
            if None in row or None in row.values():
                fields = sum(value is not None for key, value in row.items() if key is not None)
                fail(f"{where}: {fields + len(row.get(None, []))} fields, the header has {len(reader.fieldnames)}")
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{where}: cannot read the row {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{where}: a value is not finite")
            if row["Terminal"] != arguments.rail:
                fail(f"{where}: terminal {row['Terminal']}, not {arguments.rail}")
            if not (0 <= x <= die_width and 0 <= y <= die_height):
                fail(f"{where}: ({x}, {y}) lies outside the {die_width} x {die_height} um die")
            names.append(row["Instance"])
            xs.append(x)
            ys.append(y)
            drops.append(volts if ground else arguments.supply - volts)
    if not drops:
        fail(f"{path}: no rows")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops) * 1000.0


for _, _, out in arguments.map:
    if not os.path.isdir(os.path.dirname(out) or "."):
        fail(f"no folder for {out}")
tables = [(path, label, out, read(path)) for path, label, out in arguments.map]
worst_all = max(table[3][3].max() for table in tables)
scale = arguments.max_mv if arguments.max_mv is not None else worst_all
if scale <= 0:
    fail(f"the worst drop of all maps is {worst_all:.3f} mV, so there is no scale to draw")

# Picture size from the die: 10 in of plot across a wide die, 7 in across a square one, at 100 dpi
aspect = die_width / die_height
plot_width = 10.0 if aspect > 1.3 else 7.0
plot_height = plot_width / aspect
left, right, bottom, top = 0.8, 2.3, 0.65, 0.75
figure_width, figure_height = left + plot_width + right, bottom + plot_height + top

columns = int(math.ceil(die_width / arguments.pixel))
rows = int(math.ceil(die_height / arguments.pixel))
colours = matplotlib.colormaps["RdYlGn_r"].with_extremes(bad="#d0d0d0", over="#5a0010")

for path, label, out, (names, xs, ys, drops) in tables:

    # Worst drop of each bin
    column = numpy.minimum((xs / arguments.pixel).astype(int), columns - 1)
    row = numpy.minimum((ys / arguments.pixel).astype(int), rows - 1)
    grid = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(grid, (row, column), drops)
    filled = numpy.isfinite(grid)

    # A pin with no other within three bins is a macro's single analysis point, drawn as a disc
    padded = numpy.pad(filled, 3)
    neighbours = sum(padded[3 + dy:3 + dy + rows, 3 + dx:3 + dx + columns]
                     for dy in range(-3, 4) for dx in range(-3, 4))
    alone = filled & (neighbours == 1)

    # Empty bins between cells take the worst of their eight neighbours, once
    padded = numpy.pad(numpy.where(filled & ~alone, grid, -numpy.inf), 1, constant_values=-numpy.inf)
    near = numpy.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                      for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    shown = numpy.where(filled & ~alone, grid, near)
    shown = numpy.ma.masked_invalid(numpy.where(numpy.isfinite(shown), shown, numpy.nan))

    worst = int(numpy.argmax(drops))
    worst_mv = drops[worst]
    figure = Figure(figsize=(figure_width, figure_height), dpi=100)
    axes = figure.add_axes((left / figure_width, bottom / figure_height,
                            plot_width / figure_width, plot_height / figure_height))
    image = axes.imshow(shown, origin="lower", extent=(0, columns * arguments.pixel, 0, rows * arguments.pixel),
                        cmap=colours, vmin=0.0, vmax=scale, interpolation="nearest")
    points = numpy.flatnonzero(alone[row, column])
    axes.scatter(xs[points], ys[points], c=drops[points], cmap=colours, vmin=0.0, vmax=scale, s=70,
                 edgecolors="black", linewidths=0.8, zorder=3)
    for point in points:
        axes.annotate(f"{drops[point]:.1f}", (xs[point], ys[point]), xytext=(0, -11), textcoords="offset points",
                      fontsize=8, ha="center", va="top", zorder=5)
    axes.set_xlim(0, die_width)
    axes.set_ylim(0, die_height)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.xaxis.set_major_locator(MaxNLocator(nbins=12 if aspect > 1.3 else 7, steps=[1, 2, 2.5, 5, 10]))
    axes.yaxis.set_major_locator(MaxNLocator(nbins=8 if aspect > 1.3 else 7, steps=[1, 2, 2.5, 5, 10]))
    axes.tick_params(direction="out", labelsize=9)

    # Outlines
    for name, x0, y0, x1, y1 in outlines:
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="black", linewidth=1.2,
                                 zorder=4))
        axes.text(x0 + 0.012 * die_width, y1 - 0.012 * die_width, name, fontsize=8, va="top", ha="left", zorder=5,
                  bbox={"facecolor": "white", "edgecolor": "none", "alpha": 0.75, "pad": 1.5})

    # Worst point
    axes.plot(xs[worst], ys[worst], marker="o", markersize=18, markerfacecolor="none", markeredgecolor="black",
              markeredgewidth=1.6, zorder=6)

    percent = 100.0 * worst_mv / (1000.0 * arguments.supply)
    figure.text(left / figure_width, 1 - 0.22 / figure_height,
                f"{arguments.level} {arguments.rail}, {label}: worst drop {worst_mv:.2f} mV "
                f"({percent:.2f}% of {arguments.supply:g} V)", fontsize=12, weight="bold", va="top")
    figure.text(left / figure_width, 1 - 0.5 / figure_height,
                f"worst at {names[worst]} ({xs[worst]:.1f}, {ys[worst]:.1f}) um, circled;  "
                f"scale 0 to {scale:.2f} mV;  grey: no pin", fontsize=9, va="top")

    # Colour bar in mV, with % of the supply on its other side
    bar_axes = figure.add_axes(((left + plot_width + 0.9) / figure_width, bottom / figure_height,
                                0.22 / figure_width, plot_height / figure_height))
    bar = figure.colorbar(image, cax=bar_axes, extend="max" if worst_all > scale else "neither")
    bar.locator = MaxNLocator(nbins=8, steps=[1, 2, 2.5, 5, 10])
    bar.update_ticks()
    bar.set_label("IR drop (mV)", fontsize=10)
    bar_axes.tick_params(labelsize=9)
    share = bar_axes.secondary_yaxis("left", functions=(lambda mv: mv / (10.0 * arguments.supply),
                                                        lambda pct: pct * 10.0 * arguments.supply))
    share.yaxis.set_major_locator(MaxNLocator(nbins=6, steps=[1, 2, 2.5, 5, 10]))
    share.tick_params(labelsize=9)
    share.set_ylabel(f"% of {arguments.supply:g} V", fontsize=10)

    figure.savefig(out, dpi=100)
    print(f"{out}: {arguments.level} {arguments.rail} {label}, {len(drops)} pins from {path}, worst "
          f"{worst_mv:.2f} mV ({percent:.2f}%) at {names[worst]} ({xs[worst]:.3f}, {ys[worst]:.3f}), "
          f"scale 0 to {scale:.2f} mV")
