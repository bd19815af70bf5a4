#!/usr/bin/env python3

import argparse
import csv
import sys
from collections import Counter

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"pin_order: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise ValueError(f"expected a point at '{' '.join(tokens[at:at + 4])}'")
    return int(tokens[at + 1]), int(tokens[at + 2]), at + 4


def read_def(path):
    """Units, die box and the PINS statements of a DEF, each as a list of words."""
    units = die = None
    declared = None
    statements = []
    words = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if declared is None:
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(fields[3])
                elif fields[0] == "DIEAREA":
                    numbers = [int(field) for field in fields if field.lstrip("-").isdigit()]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif fields[0] == "PINS":
                    declared = int(fields[1])
                continue
            if fields[:2] == ["END", "PINS"]:
                break
            for field in fields:
                if field == ";":
                    statements.append(words)
                    words = []
                elif field.endswith(";"):
                    words.append(field[:-1])
                    statements.append(words)
                    words = []
                else:
                    words.append(field)
        else:
            fail(f"{path} has no complete PINS section")
    if units is None or die is None:
        fail(f"{path} gives no units or no die area ahead of its pins")
    if len(statements) != declared:
        fail(f"{path} declares {declared} pins and lists {len(statements)}")
    return units, die, statements


def parse_pin(words):
    """Name, direction, use and the placed shapes (layer, box) of one pin."""
    if words[0] != "-":
        raise ValueError("a pin does not begin with '-'")
    name = words[1].replace("\\", "")
    direction = use = None
    shapes = []
    placed = []
    at = 2
    while at < len(words):
        word = words[at]
        if word == "DIRECTION":
            direction = words[at + 1]
            at += 2
        elif word == "USE":
            use = words[at + 1]
            at += 2
        elif word == "LAYER":
            layer = words[at + 1]
            at += 2
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            x1, y1, at = point(words, at)
            x2, y2, at = point(words, at)
            shapes.append((layer, x1, y1, x2, y2))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, at = point(words, at + 1)
            orientation = words[at]
            if orientation not in ORIENTATIONS:
                raise ValueError(f"unknown orientation {orientation}")
            placed.append((x, y, orientation, len(shapes)))
            at += 1
        else:
            at += 1
    if not shapes or not placed:
        raise ValueError("no shape or no placement")

    # each placement moves the shapes of its own port, which are listed ahead of it
    boxes = []
    start = 0
    for x, y, orientation, end in placed:
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in shapes[start:end]:
            (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
            boxes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
        start = end
    return name, direction, use, boxes


def edge_of(box, die):
    _, x1, y1, x2, y2 = box
    edges = []
    if x1 == die[0]:
        edges.append("west")
    if x2 == die[2]:
        edges.append("east")
    if y1 == die[1]:
        edges.append("south")
    if y2 == die[3]:
        edges.append("north")
    return edges


def main():
    parser = argparse.ArgumentParser(description="Pin order of a block from its DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, statements = read_def(args.def_file)
    rows = []
    supplies = 0
    for words in statements:
        try:
            name, direction, use, boxes = parse_pin(words)
        except (ValueError, IndexError) as error:
            fail(f"pin '{' '.join(words[:2])}': {error}")
        if use in ("POWER", "GROUND"):
            supplies += 1
            continue
        if len(boxes) != 1:
            fail(f"pin {name} has {len(boxes)} shapes, where one is expected")
        edges = edge_of(boxes[0], die)
        if len(edges) != 1:
            fail(f"pin {name} lies on {len(edges)} edges of the die")
        layer, x1, y1, x2, y2 = boxes[0]
        rows.append({"edge": edges[0], "pin": name, "direction": (direction or "").lower(), "layer": layer,
                     "x": (x1 + x2) / 2 / units, "y": (y1 + y2) / 2 / units})

    # south to north on the west and east edges, west to east on the north and south edges
    order = []
    for edge in ("west", "east", "north", "south"):
        along = "y" if edge in ("west", "east") else "x"
        pins = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row[along], row["layer"]))
        for number, row in enumerate(pins, 1):
            order.append(dict(row, order=number))
    places = Counter((row["layer"], row["x"], row["y"]) for row in order)
    stacked = [place for place, count in places.items() if count > 1]
    if stacked:
        fail(f"{len(stacked)} places hold more than one pin, the first {stacked[0]}")

    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["edge", "order", "pin", "direction", "layer", "x_um", "y_um"])
        for row in order:
            writer.writerow([row["edge"], row["order"], row["pin"], row["direction"], row["layer"],
                             f"{row['x']:.3f}", f"{row['y']:.3f}"])

    counts = Counter((row["edge"], row["layer"]) for row in order)
    for edge in ("west", "east", "north", "south"):
        layers = ", ".join(f"{count} on {layer}" for (side, layer), count in sorted(counts.items()) if side == edge)
        print(f"{edge}: {sum(1 for row in order if row['edge'] == edge)} pins ({layers})")
    print(f"pin order: {len(order)} signal pins, {supplies} supply pins left to the abstract")


if __name__ == "__main__":
    main()
