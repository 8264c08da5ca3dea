#!/usr/bin/env python3
import argparse
import re
import sys

GENERATOR = "scripts/derate_model.py"


def fail(message):
    sys.exit(f"derate_model: {message}")


def number(text):
    if text in ("none", "INF", "-INF"):
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed figure {text!r}")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                fail(f"{path}: unparsed line {line.rstrip()!r}")
            port, kind, rf, first, second = words
            if kind.startswith("loaded_"):
                figures.setdefault((port, kind, rf), []).append((number(first), number(second)))
            else:
                figures[port, kind, rf] = (number(first), number(second))
    if not figures:
        fail(f"{path} holds no figures")
    return figures


class Margins:
    def __init__(self, figures):
        self.figures = figures
        self.checks = {}
        self.clamped = []
        self.pinned = []

    def pair(self, port, kind, rf):
        if (port, kind, rf) not in self.figures:
            fail(f"no {kind} {rf} figure for {port}")
        return self.figures[port, kind, rf]

    def shift(self, port, kind, rf):
        plain, derated = self.pair(port, kind, rf)
        if plain is None and derated is None:
            return 0.0
        if plain is None or derated is None:
            fail(f"{port} has a {kind} {rf} with the derates or without them, not both")
        return derated - plain

    def slack_loss(self, port, side, rf):
        plain, derated = self.pair(port, f"slack_{side}", rf)
        if plain is None or derated is None:
            fail(f"{port} has a check arc in the model but no {side} slack in the block")
        return plain - derated

    # A check arc holds the data path less the capture clock, so it moves by the loss of slack at its port,
    # less the part that the port's own arrival took (the reference register's derate, which the top owns).
    def check(self, port, kind, rf):
        if (port, kind, rf) not in self.checks:
            self.checks[port, kind, rf] = self.check_margin(port, kind, rf)
        return self.checks[port, kind, rf]

    def check_margin(self, port, kind, rf):
        if kind == "setup":
            margin = self.slack_loss(port, "max", rf) - self.shift(port, "arrival_max", rf)
        else:
            margin = self.slack_loss(port, "min", rf) + self.shift(port, "arrival_min", rf)
        if margin < 0:
            self.clamped.append((port, kind, rf, margin))
            margin = 0.0
        return margin

    def value(self, port, kind, rf, position):
        figure = self.pair(port, kind, rf)[position]
        if figure is None:
            fail(f"{port} has a clock-to-output arc in the model but no {kind} {rf} in the block")
        return figure

    # The model's clock-to-output tables stand a few ps off the block's own arrival, and their slope across the
    # load differs from the block's, by more than a factor of two at a pin of large capacitance (evict_addr[6]
    # at FF, 13.0 fF). A shifted table would then be optimistic at other loads, so each table is pinned to the
    # block's derated arrival at every load the session measured and keeps its own shape only in between. A
    # timer adds the pin's capacitance to the load, so the block's arrival at a load is set where the table is
    # read for it.
    def output(self, port, edge, rf, index, values, capacitance):
        side = "max" if edge == "late" else "min"
        load = self.value(port, "load", "all", 1)
        measured = {load: self.value(port, f"arrival_{side}", rf, 1)}
        for point, arrival in self.pair(port, f"loaded_{side}", rf):
            if point is None or arrival is None:
                fail(f"{port} has no {side} {rf} arrival at one of the loads")
            measured[point] = arrival
        if set(index) - set(measured):
            fail(f"{port} has no {side} {rf} arrival at {min(set(index) - set(measured)):.2f} fF")
        pins = [(interpolate(index, values, point + capacitance), measured[point]) for point in sorted(measured)]
        if len(pins) < 3 or any(low[0] >= high[0] for low, high in zip(pins, pins[1:])):
            fail(f"{port} {rf}: the model's table doesn't grow across the {len(pins)} measured loads")
        written = [warp(value, pins) for value in values]

        # The timer reads between the table's own loads, not the measured ones, so the table is moved until it
        # is nowhere optimistic at a measured load: no earlier than the block in the late library and no later
        # in the early one.
        sign = 1 if edge == "late" else -1
        gaps = {point: sign * (interpolate(index, written, point + capacitance) - arrival)
                for point, arrival in measured.items()}
        move = -sign * min(gaps.values())
        written = [value + move for value in written]

        near_table = interpolate(index, values, load + capacitance)
        near = measured[load]
        optimism = max(sign * (arrival - near - interpolate(index, values, point + capacitance) + near_table)
                       for point, arrival in measured.items())
        plain = self.value(port, "arrival_max", rf, 0)
        self.pinned.append((edge, near_table - plain, near - near_table, gaps[load] - min(gaps.values()),
                            optimism))
        return written

    def tree(self, clock, side):
        plain, derated = self.pair(clock, f"tree_{side}", "rise")
        if not plain or derated is None:
            fail(f"no clock arrival for the {side} tree of {clock}")
        return derated / plain


# linear between the indices and beyond the ends, as a timer reads a table
def interpolate(index, values, load):
    if len(index) != len(values) or len(index) < 2:
        fail(f"a table of {len(values)} values on {len(index)} loads")
    position = 1
    while position < len(index) - 1 and index[position] < load:
        position += 1
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


# the block's arrival at each measured load, and the table's own shape between them and beyond the ends
def warp(value, pins):
    position = 1
    while position < len(pins) - 1 and pins[position][0] < value:
        position += 1
    (table_low, block_low), (table_high, block_high) = pins[position - 1], pins[position]
    return block_low + (block_high - block_low) * (value - table_low) / (table_high - table_low)


def derate(lines, margins, edge, library, note):
    written = []
    pin = None
    capacitance = None
    timing_type = None
    table = None
    index = None
    counts = {}
    for line in lines:
        match = re.match(r'\s*library\s*\((\S+)\)\s*\{', line)
        if match:
            line = line.replace(match.group(1), library, 1)
        if re.match(r'\s*comment\s*:', line):
            line = re.sub(r'"[^"]*"', f'"{note}"', line, count=1)
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            capacitance = None
        match = re.match(r'\s*capacitance\s*:\s*([-+.\dEe]+)\s*;', line)
        if match:
            capacitance = float(match.group(1))
        if re.match(r'\s*timing\(\)\s*\{', line):
            timing_type = None
        match = re.match(r'\s*timing_type\s*:\s*(\w+)\s*;', line)
        if match:
            timing_type = match.group(1)
            counts[timing_type] = counts.get(timing_type, 0) + 1
        match = re.match(r'\s*(\w+)\(\w+\)\s*\{', line)
        if match:
            table = match.group(1)
            index = None
        match = re.match(r'\s*index_1\("([^"]*)"\);', line)
        if match:
            index = [float(value) for value in match.group(1).split(",")]
        match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line, re.S)
        if match and timing_type is not None:
            values = [float(value) for value in match.group(2).split(",")]
            rf = "rise" if table.startswith(("rise", "cell_rise")) else "fall"
            if timing_type in ("setup_rising", "hold_rising"):
                kind = timing_type.split("_")[0]
                margin = margins.check(pin, kind, rf)
                values = [value + margin for value in values]
            elif timing_type == "rising_edge" and table in ("cell_rise", "cell_fall"):
                if index is None or capacitance is None:
                    fail(f"{pin}: a clock-to-output table without its load index or the pin's capacitance")
                values = margins.output(pin, edge, rf, index, values, capacitance)
            elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                factor = margins.tree(pin, timing_type[:3])
                values = [value * factor for value in values]
            elif timing_type != "rising_edge":
                fail(f"{pin}: no derate for a {timing_type} arc")
            line = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
        written.append(line)
    if not counts:
        fail("the model holds no timing arcs")
    return written, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="the model as write_timing_model wrote it")
    parser.add_argument("figures", help="the port figures of the liberty session")
    parser.add_argument("late", help="the late library, for max analysis")
    parser.add_argument("early", help="the early library, for min analysis")
    args = parser.parse_args()

    with open(args.model) as handle:
        lines = handle.readlines()
    match = re.search(r'library\s*\((\S+)\)', "".join(lines[:5]))
    if not match:
        fail(f"{args.model} has no library line")
    name = match.group(1)
    margins = Margins(read_figures(args.figures))

    libraries = []
    for edge, path, library in (("late", args.late, name), ("early", args.early, f"{name}_early")):
        note = (f"derated by {GENERATOR} from the write_timing_model output, with {edge} clock-to-output arcs, "
                f"to be read with read_liberty -{'max' if edge == 'late' else 'min'}")
        written, counts = derate(lines, margins, edge, library, note)
        libraries.append((path, [f"/* {note} */\n"] + written, counts))

    summary = []
    for edge in ("late", "early"):
        pinned = [figures for figures in margins.pinned if figures[0] == edge]
        if not pinned:
            fail("the model holds no clock-to-output tables")
        offsets, shifts, margins_at_load, optimism = (sorted(column) for column in list(zip(*pinned))[1:])
        summary.append(f"derate_model: {edge} clock-to-output tables, {len(pinned)}: the model {offsets[0]:+.2f} "
                       f"to {offsets[-1]:+.2f} ps off the block's latest arrival without derates, moved "
                       f"{shifts[0]:+.2f} to {shifts[-1]:+.2f} ps at the port's load and read there "
                       f"{margins_at_load[0]:.2f} to {margins_at_load[-1]:.2f} ps on the safe side of the block; "
                       f"a plain shift would have been up to {optimism[-1]:.2f} ps optimistic at another load")

    for path, written, counts in libraries:
        with open(path, "w") as handle:
            handle.writelines(written)
        print(f"derate_model: {path}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    for port, kind, rf, margin in margins.clamped:
        print(f"derate_model: {kind} margin of {port} {rf} was {margin:+.2f} ps, written as 0")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
