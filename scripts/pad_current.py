#!/usr/bin/env python3
"""Current of each core supply pad's strap against the strap's DC limit."""

import argparse
import csv
import re
import sys
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    print(f"PAD CURRENT FAIL {message}")
    sys.exit(1)


def feed_boxes(ir_dir, net):
    """The boxes that sign-off's IR run made its pins, from its own script."""
    script = ir_dir / f"{net}.tcl"
    if not script.is_file():
        fail(f"{script} is missing")
    for line in script.read_text().splitlines():
        if line.startswith("set ::so::sources "):
            boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', line)
            if not boxes:
                fail(f"no source boxes in {script}")
            return [(layer, *(int(value) / 1000.0 for value in box))
                    for layer, *box in boxes]
    fail(f"{script} has no source line")


def dc_limits(lef):
    """DCCURRENTDENSITY AVERAGE of each routing layer, in mA per um of width."""
    limits = {}
    layer = None
    for line in Path(lef).read_text().splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;", line)
        if match and layer:
            limits[layer] = float(match.group(1))
    return limits


def inside(box, layer, x, y):
    box_layer, x0, y0, x1, y1 = box
    return layer == box_layer and x0 <= x <= x1 and y0 <= y <= y1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", type=Path)
    parser.add_argument("feeds", type=Path, help="2_pad_feeds.txt of the flow")
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    limits = dc_limits(args.lef)
    feeds = []
    if not args.feeds.is_file():
        fail(f"{args.feeds} is missing")
    for line in args.feeds.read_text().splitlines():
        fields = line.split()
        if len(fields) != 6:
            fail(f"unreadable feed line '{line}' in {args.feeds}")
        net, pad, layer = fields[:3]
        x, y, width = (float(value) for value in fields[3:])
        feeds.append({"net": net, "pad": pad, "layer": layer, "x": x, "y": y, "width": width})

    print(f"{'pad':<14} {'net':<4} {'strap':<10} {'width um':>9} {'mA':>8} {'limit mA':>9} {'share':>7}")
    worst = 0.0
    for net in sorted({feed["net"] for feed in feeds}):
        boxes = feed_boxes(args.ir_dir, net)
        table = args.ir_dir / f"{net}.current.csv"
        if not table.is_file():
            fail(f"{table} is missing")
        flows = [0.0] * len(boxes)
        crossings = [0] * len(boxes)
        with open(table, newline="") as handle:
            rows = csv.reader(handle)
            if next(rows, None) != HEADER:
                fail(f"{table} does not start with the expected header")
            for row in rows:
                if len(row) != 7:
                    fail(f"unparsed row {row} in {table}")
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1, current = map(float, (x0, y0, x1, y1, current))
                for index, box in enumerate(boxes):
                    if inside(box, layer0, x0, y0) != inside(box, layer1, x1, y1):
                        flows[index] += abs(current)
                        crossings[index] += 1
        for feed in (feed for feed in feeds if feed["net"] == net):
            hits = [index for index, box in enumerate(boxes)
                    if inside(box, feed["layer"], feed["x"], feed["y"])]
            if len(hits) != 1:
                fail(f"{feed['pad']}'s feed point lies in {len(hits)} of sign-off's source boxes")
            index = hits[0]
            if crossings[index] == 0:
                fail(f"no grid segment leaves {feed['pad']}'s source box")
            if feed["layer"] not in limits:
                fail(f"no DC current density for {feed['layer']} in {args.lef}")
            milliamps = flows[index] * 1000.0
            limit = feed["width"] * limits[feed["layer"]]
            share = milliamps / limit
            worst = max(worst, share)
            print(f"{feed['pad']:<14} {net:<4} {feed['layer']:<10} {feed['width']:>9.2f} "
                  f"{milliamps:>8.2f} {limit:>9.0f} {share:>7.4f}")
        print(f"{net} total {sum(flows) * 1000.0:.2f} mA over {len(boxes)} pads")

    if worst > 1.0:
        fail(f"a strap carries {worst:.2f} of its DC current limit")
    print(f"PAD CURRENT PASS worst strap at {worst:.4f} of its DC limit")


if __name__ == "__main__":
    main()
