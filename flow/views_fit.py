"""Yildun-OCC timing view fit

Generates the late and early Liberty views of one corner from the timing model that OpenSTA's
write_timing_model wrote. That model carries no derates and one table an arc, so each table is moved by the
difference between the block's own derated timing and the model's, both timed from an ideal clock edge at the
pin and ideal input drivers, with the specification's output load. A clock-to-output table moves to the block's
latest arrival in the late view and to its earliest in the early view; setup tables move to the block's latest
required time and hold tables to its earliest, in both views. The clock tree arcs take the block's own
earliest and latest clock arrival at its registers and macros. Each value is rounded to the safe side.
"""

import argparse
import math
import re
import sys


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"FAIL: {path} line {number} is not 'port clock edge figure value': {line.strip()}")
            port, clock, edge, figure, value = fields
            figures[(port, clock, edge, figure)] = float(value)
    if not figures:
        sys.exit(f"FAIL: {path} holds no figures")
    return figures


def unquote(text):
    return text.strip().strip('"')


# Arc kinds: (timing_type, table) -> (port edge, figure, sign of the move)
# A later required time means a smaller setup value, and a later earliest required time a larger hold value.
TABLES = {
    ("rising_edge", "cell_rise"): ("rise", "arrival", 1),
    ("rising_edge", "cell_fall"): ("fall", "arrival", 1),
    ("setup_rising", "rise_constraint"): ("rise", "required_max", -1),
    ("setup_rising", "fall_constraint"): ("fall", "required_max", -1),
    ("hold_rising", "rise_constraint"): ("rise", "required_min", 1),
    ("hold_rising", "fall_constraint"): ("fall", "required_min", 1),
}
UNCHANGED = {"rise_transition", "fall_transition"}

# Clock tree arcs take the block's earliest and latest clock arrival at its registers and macros
CLOCK_TREE = {
    ("max_clock_tree_path", "cell_rise"): ("rise", "clock_max"),
    ("max_clock_tree_path", "cell_fall"): ("fall", "clock_max"),
    ("min_clock_tree_path", "cell_rise"): ("rise", "clock_min"),
    ("min_clock_tree_path", "cell_fall"): ("fall", "clock_min"),
}


def fit(model_lines, block, model, view, bias):
    """Return the view's lines and the moves made, as (port, clock, edge, figure, move in ps)."""
    output = []
    moves = []
    stack = []
    pin = None
    timing = {}
    table = None
    in_values = False
    for number, line in enumerate(model_lines, 1):
        text = line.strip()
        head = re.match(r"(\w+)\s*\((.*)\)\s*\{$", text)

        # Rename the library
        if head and head.group(1) == "library":
            output.append(re.sub(r"\((.*)\)", lambda match: f"({unquote(match.group(1))}_{view})", line, count=1))
            stack.append("library")
            continue

        if head:
            group = head.group(1)
            stack.append(group)
            if group == "pin":
                pin = unquote(head.group(2))
            elif group == "timing":
                timing = {}
            elif stack[-2:-1] == ["timing"]:
                if (timing.get("timing_type"), group) in TABLES or (timing.get("timing_type"), group) in CLOCK_TREE:
                    table = group
                elif group not in UNCHANGED:
                    sys.exit(f"FAIL: model line {number}: no rule for table {group} of a "
                             f"{timing.get('timing_type')} arc of pin {pin}")
            output.append(line)
            continue
        if text == "}":
            group = stack.pop()
            if group == "pin":
                pin = None
            elif stack[-1:] == ["timing"]:
                table = None
            output.append(line)
            continue

        # Remember the arc's attributes
        attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;$", text)
        if attribute and stack[-1:] == ["timing"]:
            timing[attribute.group(1)] = unquote(attribute.group(2))
            known = {kind for kind, _ in TABLES} | {kind for kind, _ in CLOCK_TREE}
            if attribute.group(1) == "timing_type" and timing["timing_type"] not in known:
                sys.exit(f"FAIL: model line {number}: no rule for a {timing['timing_type']} arc of pin {pin}")
            output.append(line)
            continue

        # Set a clock tree arc to the block's figure
        if table and (timing["timing_type"], table) in CLOCK_TREE and text.startswith("values"):
            edge, figure = CLOCK_TREE[(timing["timing_type"], table)]
            key = (pin, pin, edge, figure)
            if key not in block:
                sys.exit(f"FAIL: the block timing has no {figure} figure for clock {pin}, edge {edge}")
            value = block[key] * 1e4
            value = (math.ceil(value - 1e-6) if figure == "clock_max" else math.floor(value + 1e-6)) / 1e4
            moves.append((*key, block[key] - float(re.search(r'"([^"]*)"', text).group(1))))
            output.append(re.sub(r'"[^"]*"', f'"{value:.4f}"', line, count=1))
            continue

        # Move the values of a table that has a rule
        if table and (text.startswith("values") or in_values):
            in_values = not text.rstrip("\\").rstrip().endswith(");")
            edge, figure, sign = TABLES[(timing["timing_type"], table)]
            if figure == "arrival":
                figure = "arrival_max" if view == "late" else "arrival_min"
            # An input checked against one clock only has its required times for any capturing clock
            key = (pin, timing.get("related_pin"), edge, figure)
            if (key not in block or key not in model) and figure.startswith("required"):
                key = (pin, "*", edge, figure)
            for source, name in ((block, "block"), (model, "model")):
                if key not in source:
                    sys.exit(f"FAIL: the {name} timing has no {figure} figure for pin {pin}, clock {key[1]}, "
                             f"port edge {edge}, which the model's {table} table needs")
            move = block[key] - model[key] + bias.get(pin, 0.0)
            if text.startswith("values"):
                moves.append((*key, move))

            # Setup and hold values and late delays round up, early delays down
            round_up = not (figure == "arrival_min")
            shift = sign * move

            def moved(match):
                value = float(match.group(0)) + shift
                scaled = value * 1e4
                value = (math.ceil(scaled - 1e-6) if round_up else math.floor(scaled + 1e-6)) / 1e4
                return f"{value:.4f}"

            prefix, _, rest = line.partition("(") if text.startswith("values") else ("", "", line)
            rest = re.sub(r"-?\d+(\.\d*)?([eE][-+]?\d+)?", moved, rest)
            output.append(prefix + ("(" if prefix else "") + rest)
            continue
        output.append(line)
    if stack:
        sys.exit("FAIL: the model ends inside a group")
    return output, moves


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model", help="Liberty written by write_timing_model")
    parser.add_argument("block", help="port figures of the block, from scripts/port_timing.tcl")
    parser.add_argument("model_figures", help="port figures of the model in a top, from scripts/port_timing.tcl")
    parser.add_argument("late", help="late view to write")
    parser.add_argument("early", help="early view to write")
    parser.add_argument("--bias", action="append", default=[], metavar="PIN=PS",
                        help="take the block as PS later at PIN, to make a bad view for the read-back's test")
    arguments = parser.parse_args()

    with open(arguments.model) as stream:
        model_lines = stream.read().split("\n")
    if not any(re.search(r'time_unit\s*:\s*"1ps"', line) for line in model_lines):
        sys.exit(f"FAIL: {arguments.model} does not give times in ps")
    block = read_figures(arguments.block)
    model = read_figures(arguments.model_figures)
    bias = {}
    for item in arguments.bias:
        pin, _, value = item.partition("=")
        bias[pin] = float(value)

    for view, path in (("late", arguments.late), ("early", arguments.early)):
        lines, moves = fit(model_lines, block, model, view, bias)
        if not moves:
            sys.exit(f"FAIL: no table of {arguments.model} was moved")
        with open(path, "w") as stream:
            stream.write("\n".join(lines))
        largest = max(moves, key=lambda item: abs(item[4]))
        print(f"Wrote {path}: {len(moves)} tables moved, the largest by {largest[4]:+.1f} ps "
              f"({largest[0]}, {largest[1]}, {largest[2]}, {largest[3]})")
        for figure in ("arrival_max", "arrival_min", "required_max", "required_min", "clock_max", "clock_min"):
            chosen = [item[4] for item in moves if item[3] == figure]
            if chosen:
                print(f"  {figure:13s} {len(chosen):5d} tables, moved {min(chosen):+8.1f} to {max(chosen):+8.1f} ps")


if __name__ == "__main__":
    main()
