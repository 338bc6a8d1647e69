#!/usr/bin/env python3
"""Yildun-OCC router markers against the cells' local utilisation.

Reads the cell file that scripts/unit_picture.tcl writes (the die, then every placed cell with its box in um) and
a marker report of the detailed router (detailed_route -output_drc), counts the cells' area and the markers in
squares of the die, and prints the markers a square by the utilisation of the area that the macros leave free.

Usage: marker_density.py CELL_FILE DRC_REPORT [SQUARE_UM]

Every line of both files must parse; a line that does not, a report without markers or a cell file without a die
stops the script with an error.
"""

import collections
import re
import sys


def read_cells(path):
    die = None
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] == "die" and len(fields) == 5:
                die = tuple(float(value) for value in fields[1:])
            elif fields and fields[0] == "cell" and len(fields) == 9:
                kind = fields[2]
                box = tuple(float(value) for value in fields[5:9])
                cells.append((kind, box))
            elif fields and fields[0] == "net":
                continue
            else:
                sys.exit(f"{path}:{number}: unparsed line")
    if die is None:
        sys.exit(f"{path}: no die line")
    if not cells:
        sys.exit(f"{path}: no cells")
    return die, cells


MARKER = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_markers(path):
    markers = []
    with open(path) as handle:
        text = handle.read()
    blocks = text.split("violation type: ")
    if blocks[0].strip():
        sys.exit(f"{path}: text before the first marker")
    for block in blocks[1:]:
        kind = block.split("\n", 1)[0].strip()
        found = MARKER.search(block)
        if not found or "srcs:" not in block:
            sys.exit(f"{path}: unparsed marker {kind!r}")
        x0, y0, x1, y1 = (float(found.group(index)) for index in range(1, 5))
        markers.append((kind, (x0 + x1) / 2, (y0 + y1) / 2, found.group(5)))
    if not markers:
        sys.exit(f"{path}: no markers")
    return markers


def overlap(box, square):
    width = min(box[2], square[2]) - max(box[0], square[0])
    height = min(box[3], square[3]) - max(box[1], square[1])
    return width * height if width > 0 and height > 0 else 0.0


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    die, cells = read_cells(sys.argv[1])
    markers = read_markers(sys.argv[2])
    size = float(sys.argv[3]) if len(sys.argv) == 4 else 20.0

    cell_area = collections.Counter()
    macro_area = collections.Counter()
    for kind, box in cells:
        for column in range(int((box[0] - die[0]) // size), int((box[2] - die[0]) // size) + 1):
            for row in range(int((box[1] - die[1]) // size), int((box[3] - die[1]) // size) + 1):
                square = (die[0] + column * size, die[1] + row * size,
                          die[0] + (column + 1) * size, die[1] + (row + 1) * size)
                area = overlap(box, square)
                if kind == "macro":
                    macro_area[(column, row)] += area
                else:
                    cell_area[(column, row)] += area
    marker_count = collections.Counter()
    for _, x, y, _ in markers:
        marker_count[(int((x - die[0]) // size), int((y - die[1]) // size))] += 1

    # Squares with less than a quarter of their area free of macros are left out
    squares = []
    columns = int((die[2] - die[0]) // size) + 1
    rows = int((die[3] - die[1]) // size) + 1
    for column in range(columns):
        for row in range(rows):
            width = min(size, die[2] - die[0] - column * size)
            height = min(size, die[3] - die[1] - row * size)
            free = width * height - macro_area[(column, row)]
            if free < size * size / 4:
                continue
            squares.append((cell_area[(column, row)] / free, marker_count[(column, row)], column, row))

    print(f"{len(markers)} markers, {len(squares)} squares of {size:g} um with a quarter or more free of macros")
    print("utilisation  squares  markers  markers a square")
    bands = collections.defaultdict(lambda: [0, 0])
    for utilisation, count, _, _ in squares:
        band = min(int(utilisation * 20), 19)
        bands[band][0] += 1
        bands[band][1] += count
    for band in sorted(bands):
        number, count = bands[band]
        print(f"{band / 20:4.2f}-{(band + 1) / 20:4.2f}  {number:7d}  {count:7d}  {count / number:16.1f}")
    print("densest squares by markers (x, y in um):")
    for utilisation, count, column, row in sorted(squares, key=lambda item: -item[1])[:10]:
        print(f"  ({die[0] + column * size:6.1f}, {die[1] + row * size:6.1f})  utilisation {utilisation:4.2f}"
              f"  markers {count}")


if __name__ == "__main__":
    main()
