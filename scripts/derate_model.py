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
            port, kind, rf, plain, derated = words
            figures[port, kind, rf] = (number(plain), number(derated))
    if not figures:
        fail(f"{path} holds no figures")
    return figures


class Margins:
    def __init__(self, figures):
        self.figures = figures
        self.checks = {}
        self.clamped = []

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

    # The model's clock-to-output arc is the latest path without derates. The late library scales it to the
    # latest derated arrival and the early library to the earliest.
    def output(self, port, edge, rf):
        plain, _ = self.pair(port, "arrival_max", rf)
        if not plain:
            fail(f"{port} has a clock-to-output arc in the model but no arrival in the block")
        _, derated = self.pair(port, f"arrival_{'max' if edge == 'late' else 'min'}", rf)
        if derated is None:
            fail(f"{port} has no {edge} arrival with the derates")
        return derated / plain

    def tree(self, clock, side):
        plain, derated = self.pair(clock, f"tree_{side}", "rise")
        if not plain or derated is None:
            fail(f"no clock arrival for the {side} tree of {clock}")
        return derated / plain


def derate(lines, margins, edge, library, note):
    written = []
    pin = None
    timing_type = None
    table = None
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
        if re.match(r'\s*timing\(\)\s*\{', line):
            timing_type = None
        match = re.match(r'\s*timing_type\s*:\s*(\w+)\s*;', line)
        if match:
            timing_type = match.group(1)
            counts[timing_type] = counts.get(timing_type, 0) + 1
        match = re.match(r'\s*(\w+)\(\w+\)\s*\{', line)
        if match:
            table = match.group(1)
        match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line, re.S)
        if match and timing_type is not None:
            values = [float(value) for value in match.group(2).split(",")]
            rf = "rise" if table.startswith(("rise", "cell_rise")) else "fall"
            if timing_type in ("setup_rising", "hold_rising"):
                kind = timing_type.split("_")[0]
                margin = margins.check(pin, kind, rf)
                values = [value + margin for value in values]
            elif timing_type == "rising_edge" and table in ("cell_rise", "cell_fall"):
                factor = margins.output(pin, edge, rf)
                values = [value * factor for value in values]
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

    for path, written, counts in libraries:
        with open(path, "w") as handle:
            handle.writelines(written)
        print(f"derate_model: {path}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    for port, kind, rf, margin in margins.clamped:
        print(f"derate_model: {kind} margin of {port} {rf} was {margin:+.2f} ps, written as 0")


if __name__ == "__main__":
    main()
