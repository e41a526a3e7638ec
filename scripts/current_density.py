#!/usr/bin/env python3
"""DC current density of the supply grid against the technology LEF's limits."""

import argparse
import collections
import csv
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 20.0
TOLERANCE_UM = 0.001

# The solver moves a via's nodes onto nearby nodes of each layer, so a row can
# end outside its via's outline (up to 3.4 um on the floorplan's grid).
VIA_REACH_UM = 5.0

# Supply shapes of the layout, in um: wires, ports, the metal of every via,
# pin shapes of every cell (the solver joins a cell's supply pin to its rail by a
# short slanted segment; run r06 had 56,937 such rows), macros, pads and bond
# pads, and each via with its layers and cut count.
SHAPES_TCL = r"""
if {[file extension $::env(CURRENT_DENSITY_LAYOUT)] eq ".def"} {
  read_lef $::env(CURRENT_DENSITY_LEF)
  read_def $::env(CURRENT_DENSITY_LAYOUT)
} else {
  read_db $::env(CURRENT_DENSITY_LAYOUT)
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CURRENT_DENSITY_SHAPES) w]

proc line {args} {
  puts $::out [join $args \t]
}

proc um {values} {
  lmap value $values { expr {$value / $::units} }
}

foreach name $::env(CURRENT_DENSITY_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    line missing $name
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![$box isVia]} {
        line wire $name [[$box getTechLayer] getName] {*}[um $rect]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
        } else {
          line wire $name [$layer getName] {*}[um [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]]
        }
      }
      line via $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}[um $rect] $cuts
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set place [list [$inst getOrient] {*}[um [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [$master getWidth] \
      [$master getHeight]]]]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          line pin $name [$layer getName] {*}$place {*}[um [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        line wire $name [[$box getTechLayer] getName] {*}[um [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
}
close $out
"""


def fail(message):
    sys.stdout.flush()
    print(f"current_density: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_limits(lef):
    """Layers in stack order, each with its type and DCCURRENTDENSITY AVERAGE."""
    if not lef.is_file():
        fail(f"technology LEF {lef} not found")
    layers = {}
    order = []
    current = None
    for number, line in enumerate(lef.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if match := re.match(r"LAYER\s+(\S+)\s*$", line):
            current = match.group(1)
            layers[current] = {"type": None, "limit": None}
            order.append(current)
        elif current and (match := re.match(r"TYPE\s+(\S+)\s*;", line)):
            layers[current]["type"] = match.group(1)
        elif current and line.startswith("DCCURRENTDENSITY"):
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$", line)
            if not match:
                fail(f"{lef}:{number}: only a single AVERAGE value is understood, not '{line}'")
            layers[current]["limit"] = float(match.group(1))
        elif current and re.match(rf"END\s+{re.escape(current)}\s*$", line):
            current = None
    stack = [name for name in order if layers[name]["type"] in ("ROUTING", "CUT")]
    if not any(layers[name]["limit"] for name in stack):
        fail(f"{lef} has no DCCURRENTDENSITY")
    return layers, stack


def cut_between(stack, layers, bottom, top):
    """The cut layer that lies between two routing layers in the LEF's order."""
    if bottom not in stack or top not in stack:
        return None
    between = stack[stack.index(bottom) + 1:stack.index(top)]
    cuts = [name for name in between if layers[name]["type"] == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


def read_currents(path):
    if not path.is_file():
        fail(f"{path} not found")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path}: unknown column layout {header}")
        for row in reader:
            if len(row) != len(HEADER):
                fail(f"{path}:{reader.line_num}: {len(row)} fields in '{','.join(row)}'")
            try:
                x0, y0, x1, y1, amperes = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                fail(f"{path}:{reader.line_num}: unparsed line '{','.join(row)}'")
            if not all(map(math.isfinite, (x0, y0, x1, y1, amperes))):
                fail(f"{path}:{reader.line_num}: not a finite number in '{','.join(row)}'")
            rows.append((row[0], x0, y0, row[3], x1, y1, abs(amperes), reader.line_num))
    if not rows:
        fail(f"{path} holds no segment")
    return rows


def read_shapes(layout, lef, nets, work):
    """Runs OpenROAD on the layout and returns wires and vias by net."""
    if not layout.is_file():
        fail(f"layout {layout} not found")
    work.mkdir(parents=True, exist_ok=True)
    script = work / "shapes.tcl"
    shapes = work / "shapes.tsv"
    script.write_text(SHAPES_TCL)
    shapes.unlink(missing_ok=True)
    environment = dict(os.environ, CURRENT_DENSITY_LAYOUT=str(layout), CURRENT_DENSITY_LEF=str(lef),
                       CURRENT_DENSITY_NETS=" ".join(nets), CURRENT_DENSITY_SHAPES=str(shapes))
    try:
        result = subprocess.run(["openroad", "-exit", "-no_splash", str(script)], env=environment,
                                capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        fail("openroad not found")
    except subprocess.TimeoutExpired:
        fail(f"openroad did not read {layout} within 30 minutes")
    (work / "shapes.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not shapes.is_file():
        fail(f"openroad could not read the supply shapes of {layout} (see {work / 'shapes.log'})")

    wires = {net: collections.defaultdict(lambda: collections.defaultdict(list)) for net in nets}
    vias = {net: collections.defaultdict(lambda: collections.defaultdict(list)) for net in nets}
    for number, line in enumerate(shapes.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "missing":
            fail(f"net {fields[1]} is not in {layout}")
        if fields[0] == "wire" and len(fields) == 7:
            net, layer = fields[1:3]
            box = tuple(map(float, fields[3:7]))
            for key in bins(box):
                wires[net][layer][key].append(box)
        elif fields[0] == "pin" and len(fields) == 12:
            net, layer, orient = fields[1:4]
            box = placed(orient, *map(float, fields[4:12]))
            if box is None:
                fail(f"{shapes}:{number}: unknown orientation {orient}")
            for key in bins(box):
                wires[net][layer][key].append(box)
        elif fields[0] == "via" and len(fields) == 9:
            net, bottom, top = fields[1:4]
            box = tuple(map(float, fields[4:8]))
            via = {"box": box, "cuts": int(fields[8]), "amperes": 0.0}
            vias[net][(bottom, top)]["all"].append(via)
            for key in bins(box):
                vias[net][(bottom, top)][key].append(via)
        else:
            fail(f"{shapes}:{number}: unparsed line '{line}'")
    return wires, vias


def placed(orient, left, bottom, width, height, x0, y0, x1, y1):
    """A master's shape on the die, for an instance whose outline starts at left, bottom."""
    corners = {
        "R0": lambda x, y: (x, y),
        "R90": lambda x, y: (height - y, x),
        "R180": lambda x, y: (width - x, height - y),
        "R270": lambda x, y: (y, width - x),
        "MY": lambda x, y: (width - x, y),
        "MX": lambda x, y: (x, height - y),
        "MXR90": lambda x, y: (y, x),
        "MYR90": lambda x, y: (height - y, width - x),
    }
    if orient not in corners:
        return None
    (xa, ya), (xb, yb) = corners[orient](x0, y0), corners[orient](x1, y1)
    return (left + min(xa, xb), bottom + min(ya, yb), left + max(xa, xb), bottom + max(ya, yb))


def bins(box):
    for x in range(math.floor(box[0] / BIN_UM), math.floor(box[2] / BIN_UM) + 1):
        for y in range(math.floor(box[1] / BIN_UM), math.floor(box[3] / BIN_UM) + 1):
            yield (x, y)


def holds(box, x, y):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
            and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


def segment_width(layer_bins, x0, y0, x1, y1):
    """Narrowest width along the segment, where each point takes the widest
    shape across it. A segment can run over abutting shapes, such as a bond
    pad and its pad cell's pin."""
    horizontal = abs(y1 - y0) <= TOLERANCE_UM
    if not horizontal and abs(x1 - x0) > TOLERANCE_UM:
        return slanted_width(layer_bins, x0, y0, x1, y1)
    line, start, end = (y0, min(x0, x1), max(x0, x1)) if horizontal else (x0, min(y0, y1), max(y0, y1))
    boxes = set()
    for key in bins((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))):
        boxes.update(layer_bins.get(key, ()))
    spans = []
    for box in boxes:
        low, high, across_low, across_high = (box[0], box[2], box[1], box[3]) if horizontal else \
            (box[1], box[3], box[0], box[2])
        if across_low - TOLERANCE_UM <= line <= across_high + TOLERANCE_UM and high >= start - TOLERANCE_UM \
                and low <= end + TOLERANCE_UM:
            spans.append((low, high, across_high - across_low))
    if not spans:
        return None
    if end - start <= TOLERANCE_UM:
        return max((width for low, high, width in spans if low - TOLERANCE_UM <= start <= high + TOLERANCE_UM),
                   default=None)
    edges = sorted({start, end, *(low for low, _, _ in spans if start < low < end),
                    *(high for _, high, _ in spans if start < high < end)})
    narrowest = None
    for left, right in zip(edges, edges[1:]):
        if right - left <= TOLERANCE_UM:
            continue
        covering = [width for low, high, width in spans if low - TOLERANCE_UM <= left and right <= high + TOLERANCE_UM]
        if not covering:
            return None
        narrowest = max(covering) if narrowest is None else min(narrowest, max(covering))
    return narrowest


def slanted_width(layer_bins, x0, y0, x1, y1):
    """The solver also joins nodes that are not in line. Such a segment takes
    the widest shape that holds both ends, across its main direction, or the
    narrower end where no shape holds both."""
    across = 1 if abs(x1 - x0) >= abs(y1 - y0) else 0
    ends = []
    for x, y in ((x0, y0), (x1, y1)):
        key = (math.floor(x / BIN_UM), math.floor(y / BIN_UM))
        ends.append({box for box in layer_bins.get(key, ()) if holds(box, x, y)})
    if not ends[0] or not ends[1]:
        return None
    both = ends[0] & ends[1]
    if both:
        return max(box[across + 2] - box[across] for box in both)
    return min(max(box[across + 2] - box[across] for box in end) for end in ends)


def find_via(via_bins, x0, y0, x1, y1):
    """The via nearest to either node."""
    candidates = []
    for x, y in ((x0, y0), (x1, y1)):
        for key in bins((x - VIA_REACH_UM, y - VIA_REACH_UM, x + VIA_REACH_UM, y + VIA_REACH_UM)):
            candidates.extend(via_bins.get(key, ()))
    found = [(min(gap(via["box"], x0, y0), gap(via["box"], x1, y1)), index, via)
             for index, via in enumerate(candidates)]
    found = [entry for entry in found if entry[0] <= VIA_REACH_UM]
    return min(found)[2] if found else None


def gap(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="build/signoff/woodchuck/ir",
                        help="signoff's ir folder with NET.current.csv")
    parser.add_argument("--layout", help="layout that the currents belong to (.odb, or .def with --lef); "
                                         "default: the run's layout/final.odb")
    parser.add_argument("--lef", help="technology LEF; default: the platform's sg13g2_tech.lef")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--work", default="build/checks/current_density")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    layout = Path(arguments.layout) if arguments.layout else folder.parent / "layout" / "final.odb"
    if arguments.lef:
        lef = Path(arguments.lef)
    elif "FLOW_HOME" in os.environ:
        lef = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    else:
        fail("FLOW_HOME is not set and no --lef was given")

    layers, stack = read_limits(lef)
    currents = {net: read_currents(folder / f"{net}.current.csv") for net in arguments.nets}
    wires, vias = read_shapes(layout, lef, arguments.nets, Path(arguments.work))

    # Wire segments
    # Routing layers give their limit in mA per um of width, cut layers in mA
    # per cut, and the file gives amperes.
    worst = {}
    unmatched = []
    for net, rows in currents.items():
        via_rows = collections.defaultdict(list)
        for layer0, x0, y0, layer1, x1, y1, amperes, line in rows:
            if layer0 != layer1:
                if layer0 in stack and layer1 in stack and stack.index(layer0) > stack.index(layer1):
                    layer0, x0, y0, layer1, x1, y1 = layer1, x1, y1, layer0, x0, y0
                via_rows[(layer0, layer1)].append((x0, y0, x1, y1, amperes, line))
                continue
            if layers.get(layer0, {}).get("limit") is None:
                fail(f"{net}.current.csv:{line}: layer {layer0} has no DCCURRENTDENSITY in {lef}")
            width = segment_width(wires[net][layer0], x0, y0, x1, y1)
            if width is None or width <= 0:
                unmatched.append(f"{net}.current.csv:{line} ({layer0} {x0:g},{y0:g} to {x1:g},{y1:g})")
                continue
            ratio = amperes * 1e3 / width / layers[layer0]["limit"]
            if ratio > worst.get(layer0, (-1,))[0]:
                worst[layer0] = (ratio, amperes * 1e3 / width, "mA/um", net, f"{x0:g},{y0:g} to {x1:g},{y1:g}",
                                 f"{width:g} um wide")

        # A row of the file can stand for part of an array, and the file does
        # not say how many cuts, so every via is judged by its mean current
        # per cut over all of its rows.
        for (bottom, top), entries in via_rows.items():
            cut = cut_between(stack, layers, bottom, top)
            if cut is None or layers[cut]["limit"] is None:
                fail(f"{net}: no cut layer with a DCCURRENTDENSITY between {bottom} and {top} in {lef}")
            for x0, y0, x1, y1, amperes, line in entries:
                via = find_via(vias[net].get((bottom, top), {}), x0, y0, x1, y1)
                if via is None:
                    unmatched.append(f"{net}.current.csv:{line} ({bottom} {x0:g},{y0:g} to {top} {x1:g},{y1:g})")
                    continue
                via["amperes"] += amperes
            for via in vias[net].get((bottom, top), {}).get("all", ()):
                if via["amperes"] == 0.0:
                    continue
                if via["cuts"] <= 0:
                    fail(f"{net}: via at {via['box'][0]:g},{via['box'][1]:g} has no cut")
                per_cut = via["amperes"] * 1e3 / via["cuts"]
                ratio = per_cut / layers[cut]["limit"]
                if ratio > worst.get(cut, (-1,))[0]:
                    middle = ((via["box"][0] + via["box"][2]) / 2, (via["box"][1] + via["box"][3]) / 2)
                    worst[cut] = (ratio, per_cut, "mA/cut", net, f"{middle[0]:g},{middle[1]:g}",
                                  f"{via['cuts']} cuts")

    # Report
    print(f"{'layer':<10} {'limit':>8} {'worst':>10} {'unit':<7} {'ratio':>7}  net  place")
    for layer in stack:
        if layer in worst:
            ratio, density, unit, net, place, size = worst[layer]
            print(f"{layer:<10} {layers[layer]['limit']:>8g} {density:>10.4g} {unit:<7} {ratio:>7.3f}  {net:<4} "
                  f"{place} ({size})")
    if unmatched:
        fail(f"{len(unmatched)} rows lie on no supply shape of {layout}, among them: " + "; ".join(unmatched[:5]))
    if not worst or all(row[6] == 0.0 for rows in currents.values() for row in rows):
        fail("no segment carries current")
    over = [layer for layer, entry in worst.items() if entry[0] > 1.0]
    if over:
        fail("over the DC current density limit on " + ", ".join(over))
    print(f"current_density: PASS, worst ratio {max(entry[0] for entry in worst.values()):.3f}")


if __name__ == "__main__":
    main()
