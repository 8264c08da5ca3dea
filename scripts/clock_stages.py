"""A report, not a check: compare two files of scripts/clock_arrivals.tcl, one at SS and one at FF.

python3 scripts/clock_stages.py SS_FILE FF_FILE [SINK ...]

Prints the spread of each sink kind at FF and SS (register, latch and SRAM clock pins of both clocks; the
clock tree's dummy loads, CKINV cells with no output, are left out), the spread of each branch (the free
core_clk tree, the lane gates, the bank gates and cfg_clk), and for each SINK named (or the earliest and latest
at FF) its path back to the root, stage by stage, with the wire delay in front of each pin.
"""
import sys


def load(path):
    pins = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 8:
            sys.exit(f"clock_stages: {path}:{number}: expected 8 fields, got {len(fields)}")
        net, driver, pin, master, direction, arrival, x, y = fields
        pins[pin] = dict(net=net, driver=driver, master=master, direction=direction,
                         arrival=None if arrival == "none" else float(arrival), x=float(x), y=float(y))
    if not pins:
        sys.exit(f"clock_stages: {path} is empty")
    return pins


def is_sink(pin):
    return pin["direction"] == "in" and not pin["master"].startswith(("BUF", "INV", "CKINV", "ICG"))


def stages(ss, ff, name):
    rows = []
    while name in ss:
        pin = ss[name]
        driver = pin["driver"]
        wire_ss = pin["arrival"] - ss[driver]["arrival"] if driver in ss else None
        wire_ff = ff[name]["arrival"] - ff[driver]["arrival"] if driver in ff else None
        rows.append((name, pin["master"], pin["x"], pin["y"], pin["arrival"], ff[name]["arrival"], wire_ss, wire_ff))
        inst = driver.rsplit("/", 1)[0]
        inputs = [inst + "/" + port for port in ("A", "CLK") if inst + "/" + port in ss]
        if driver == "-" or not inputs:
            break
        name = inputs[0]
    return rows


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    ss, ff = load(sys.argv[1]), load(sys.argv[2])
    sinks = sorted((ff[name]["arrival"], ss[name]["arrival"], name) for name, pin in ss.items()
                   if is_sink(pin) and name in ff and pin["arrival"] is not None and ff[name]["arrival"] is not None)
    if not sinks:
        sys.exit("clock_stages: no sink with an arrival at both corners")
    kinds = {}
    for arrival_ff, arrival_ss, name in sinks:
        kinds.setdefault(ss[name]["master"], []).append((arrival_ff, arrival_ss))
    for kind, values in sorted(kinds.items()):
        print(f"{kind:24s} {len(values):6d} sinks  FF {min(v[0] for v in values):7.1f} to {max(v[0] for v in values):7.1f}"
              f"  SS {min(v[1] for v in values):7.1f} to {max(v[1] for v in values):7.1f}")
    branches = {}
    for arrival_ff, arrival_ss, name in sinks:
        nets = [ss[row[0]]["net"] for row in stages(ss, ff, name)]
        branch = next((label for label, part in (("lane gates", "lane/gated_clk"), ("bank gates", "bank_clk"),
                                                  ("cfg_clk", "cfg_clk")) if any(part in net.replace("\\", "") for net in nets)),
                      "free tree")
        branches.setdefault(branch, []).append((arrival_ff, arrival_ss))
    for branch, values in sorted(branches.items()):
        print(f"{branch:24s} {len(values):6d} sinks  FF {min(v[0] for v in values):7.1f} to {max(v[0] for v in values):7.1f}"
              f"  SS {min(v[1] for v in values):7.1f} to {max(v[1] for v in values):7.1f}")
    for label, members in (("core_clk", ("free tree", "lane gates", "bank gates")),
                           ("core_clk registers", ("free tree", "lane gates"))):
        values = [v for branch in members for v in branches.get(branch, [])]
        if values:
            print(f"{label:24s} {len(values):6d} sinks  FF spread {max(v[0] for v in values) - min(v[0] for v in values):5.1f}"
                  f"  SS spread {max(v[1] for v in values) - min(v[1] for v in values):5.1f}")
    names = sys.argv[3:] or [sinks[0][2], sinks[-1][2]]
    for name in names:
        if name not in ss:
            sys.exit(f"clock_stages: no pin {name}")
        print(name)
        for pin, master, x, y, a_ss, a_ff, w_ss, w_ff in stages(ss, ff, name):
            wires = "" if w_ss is None else f"  wire SS {w_ss:5.1f} FF {w_ff:5.1f}"
            print(f"  {pin[-56:]:56s} {master[:22]:22s} ({x:6.1f},{y:6.1f})  SS {a_ss:6.1f}  FF {a_ff:6.1f}{wires}")


main()
