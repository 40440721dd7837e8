#!/usr/bin/env python3
"""Rebalance clk_core's routed tree by cell swaps on the routed database.

Reads the clock sinks that flow/eco_clock.tcl writes (one line a register or
macro clock pin: clock, kind, pin, arrival at SS and FF in ps, schedule
group, scheduled offset at SS and FF, and the tree cells above it from the
sink up) and writes one line a tree cell to change: instance and new master.

The moves keep each cell's nets as they are routed:
  - a threshold-voltage swap (same footprint, no new routing),
  - a delay pad (BUFx2) swapped up to BUFx6f in SLVT, which moves its two
    nets' pins only (left out with --swaps-only, for a database whose
    route is final).
Each move shifts the arrival of every sink below the cell by a fixed delay
per cell family and corner, measured on the routed database of run route-16
with its extraction (run clock-04). The search is greedy over the cells,
lowest cost first, and repeats until no move lowers the cost.

The cost counts, with the weights below:
  - every sink at SS later than the insertion goal,
  - the span at SS and FF of each sink's arrival less its scheduled offset,
    beyond the skew goal,
  - every scheduled sink whose arrival less the registers' mean is more than
    the offset goal from its schedule, at SS and FF,
  - each move, so that a move that gains nothing is left out.
"""
import argparse
import collections
import sys

import numpy as np

# Shift of every sink below a cell, in ps at (SS, FF), for each master
# against the family's present master. Measured by swapping one cell of each
# family on the routed database of run route-16 (run clock-04).
FAMILIES = {
    "BUFx2": {"BUFx2_ASAP7_75t_SL": (-7.8, -3.2), "BUFx2_ASAP7_75t_L": (0.0, 0.0),
              "BUFx2_ASAP7_75t_R": (13.0, 6.6), "BUFx6f_ASAP7_75t_SL": (-16.0, -7.0)},
    "BUFx12f": {"BUFx12f_ASAP7_75t_SL": (0.0, 0.0), "BUFx12f_ASAP7_75t_L": (5.5, 2.0),
                "BUFx12f_ASAP7_75t_R": (14.9, 6.6)},
    "BUFx16f": {"BUFx16f_ASAP7_75t_SL": (0.0, 0.0), "BUFx16f_ASAP7_75t_L": (7.7, 2.6),
                "BUFx16f_ASAP7_75t_R": (20.9, 7.9)},
    "ICGx8DC": {"ICGx8DC_ASAP7_75t_L": (0.0, 0.0), "ICGx8DC_ASAP7_75t_R": (11.6, 3.4)},
    "ICGx4": {"ICGx4_ASAP7_75t_L": (0.0, 0.0), "ICGx4_ASAP7_75t_R": (10.1, 3.5)},
    "AO21x2": {"AO21x2_ASAP7_75t_L": (0.0, 0.0), "AO21x2_ASAP7_75t_SL": (-8.1, -2.8)},
}

# Cost of a move: a swap of footprint moves pins, so it costs more
SWAP_COST = 0.5
RESIZE_COST = 3.0


def family_of(master):
    for family, masters in FAMILIES.items():
        if master in masters:
            return family
    return None


def read_sinks(path, clock):
    sinks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                sys.exit(f"clock_balance: {path} line {number}: {len(fields)} fields, 9 expected")
            name, kind, pin, ss, ff, group, off_ss, off_ff, chain = fields
            if name != clock:
                continue
            cells = []
            for entry in chain.split():
                parts = entry.split(":")
                if len(parts) != 2:
                    sys.exit(f"clock_balance: {path} line {number}: bad tree cell {entry}")
                cells.append(parts)
            sinks.append(dict(kind=kind, pin=pin, ss=float(ss), ff=float(ff), group=group,
                              off_ss=float(off_ss), off_ff=float(off_ff), cells=cells))
    if not sinks:
        sys.exit(f"clock_balance: {path} holds no sink of {clock}")
    return sinks


class Balance:
    def __init__(self, sinks, args):
        self.args = args
        self.ss = np.array([s["ss"] for s in sinks])
        self.ff = np.array([s["ff"] for s in sinks])
        self.off_ss = np.array([s["off_ss"] for s in sinks])
        self.off_ff = np.array([s["off_ff"] for s in sinks])
        self.register = np.array([s["kind"] == "register" for s in sinks])
        self.scheduled = np.array([s["group"] != "-" for s in sinks])
        below = collections.defaultdict(list)
        self.master = {}
        for index, sink in enumerate(sinks):
            for name, master in sink["cells"]:
                below[name].append(index)
                self.master[name] = master
        # Cells whose family has other masters; the root buffers are left
        # alone, since they feed every sink alike
        self.cells = sorted(name for name, master in self.master.items()
                            if family_of(master) and not name.startswith("clock_root"))
        self.below = {name: np.array(below[name]) for name in self.cells}
        self.present = {name: self.master[name] for name in self.cells}
        self.moves = 0.0

    def cost(self):
        a = self.args
        total = a.insertion_weight * np.maximum(0.0, self.ss - a.insertion).sum()
        for arrival, offset in ((self.ss, self.off_ss), (self.ff, self.off_ff)):
            corrected = arrival - offset
            total += a.skew_weight * max(0.0, corrected.max() - corrected.min() - a.skew)
            mean = arrival[self.register].mean()
            miss = np.abs(arrival[self.scheduled] - mean - offset[self.scheduled])
            total += a.offset_weight * np.maximum(0.0, miss - a.offset).sum()
        return total + self.moves

    def figures(self):
        figures = {"insertion_ss": self.ss.max()}
        for corner, arrival, offset in (("ss", self.ss, self.off_ss), ("ff", self.ff, self.off_ff)):
            corrected = arrival - offset
            figures[f"skew_{corner}"] = corrected.max() - corrected.min()
            mean = arrival[self.register].mean()
            miss = np.abs(arrival[self.scheduled] - mean - offset[self.scheduled])
            figures[f"offset_{corner}"] = miss.max() if miss.size else 0.0
        return figures

    def shift(self, name, old, new):
        original = self.master[name]
        self.moves += move_cost(original, new) - move_cost(original, old)
        family = FAMILIES[family_of(old)]
        d_ss = family[new][0] - family[old][0]
        d_ff = family[new][1] - family[old][1]
        self.ss[self.below[name]] += d_ss
        self.ff[self.below[name]] += d_ff

    def search(self, sweeps):
        current = self.cost()
        for sweep in range(sweeps):
            changed = 0
            for name in self.cells:
                old = self.present[name]
                best = None
                for new in FAMILIES[family_of(old)]:
                    if new == old:
                        continue
                    if self.args.swaps_only and move_cost(self.master[name], new) == RESIZE_COST:
                        continue
                    self.shift(name, old, new)
                    cost = self.cost()
                    self.shift(name, new, old)
                    if cost < current - 1e-6 and (best is None or cost < best[0]):
                        best = (cost, new)
                if best:
                    current, new = best
                    self.shift(name, old, new)
                    self.present[name] = new
                    changed += 1
            figures = self.figures()
            print("clock_balance: sweep %d: cost %.1f, %d cells changed; insertion %.1f ps, skew %.1f/%.1f ps, "
                  "worst offset miss %.1f/%.1f ps (SS/FF)" % (
                      sweep, current, changed, figures["insertion_ss"], figures["skew_ss"],
                      figures["skew_ff"], figures["offset_ss"], figures["offset_ff"]))
            if not changed:
                break


def move_cost(old, new):
    if old == new:
        return 0.0
    if old.split("_")[0] != new.split("_")[0]:
        return RESIZE_COST
    return SWAP_COST


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("sinks")
    parser.add_argument("moves")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--insertion", type=float, required=True, help="goal for the latest sink at SS, ps")
    parser.add_argument("--skew", type=float, required=True, help="goal for the span outside offsets, ps")
    parser.add_argument("--offset", type=float, required=True, help="goal for an offset's miss, ps")
    parser.add_argument("--insertion-weight", type=float, default=10.0)
    parser.add_argument("--skew-weight", type=float, default=1000.0)
    parser.add_argument("--offset-weight", type=float, default=3.0)
    parser.add_argument("--sweeps", type=int, default=8)
    parser.add_argument("--swaps-only", action="store_true", help="keep every cell's footprint")
    args = parser.parse_args()

    balance = Balance(read_sinks(args.sinks, args.clock), args)
    figures = balance.figures()
    print("clock_balance: %d sinks, %d cells that can change; insertion %.1f ps, skew %.1f/%.1f ps, "
          "worst offset miss %.1f/%.1f ps (SS/FF)" % (
              len(balance.ss), len(balance.cells), figures["insertion_ss"], figures["skew_ss"],
              figures["skew_ff"], figures["offset_ss"], figures["offset_ff"]))
    balance.search(args.sweeps)
    moves = [(name, balance.present[name]) for name in balance.cells
             if balance.present[name] != balance.master[name]]
    with open(args.moves, "w") as handle:
        for name, master in moves:
            handle.write(f"{name} {master}\n")
    counts = collections.Counter((balance.master[n], m) for n, m in moves)
    for (old, new), count in sorted(counts.items()):
        print(f"clock_balance: {count} x {old} -> {new}")


if __name__ == "__main__":
    main()
