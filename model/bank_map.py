#!/usr/bin/env python3
import argparse
import functools
import re
import sys
import time
from dataclasses import dataclass
from pathlib import Path

CTU_SIZE = 128
MIN_SIDE = 8
MAX_RATIO = 4
BANKS = 8
BANK_WORDS = 256
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "bank_map_pkg.sv"


# split options and state enumeration

def legal(child):
    width, height = child[2], child[3]
    short, long = min(width, height), max(width, height)
    return short >= MIN_SIDE and long <= MAX_RATIO * short


def split_options(state):
    x, y, width, height, quad = state
    half_w, half_h = width // 2, height // 2
    quarter_w, quarter_h = width // 4, height // 4
    options = {}
    if quad and width == height and width >= 16:
        options["QT"] = ((x, y, half_w, half_h, 1),
                         (x + half_w, y, half_w, half_h, 1),
                         (x, y + half_h, half_w, half_h, 1),
                         (x + half_w, y + half_h, half_w, half_h, 1))
    if height >= 16:
        options["BT_H"] = ((x, y, width, half_h, 0),
                           (x, y + half_h, width, half_h, 0))
    if width >= 16:
        options["BT_V"] = ((x, y, half_w, height, 0),
                           (x + half_w, y, half_w, height, 0))
    if height >= 32:
        options["TT_H"] = ((x, y, width, quarter_h, 0),
                           (x, y + quarter_h, width, half_h, 0),
                           (x, y + 3 * quarter_h, width, quarter_h, 0))
    if width >= 32:
        options["TT_V"] = ((x, y, quarter_w, height, 0),
                           (x + quarter_w, y, half_w, height, 0),
                           (x + 3 * quarter_w, y, quarter_w, height, 0))
    return {name: kids for name, kids in options.items() if all(legal(kid) for kid in kids)}


def children(state):
    union = []
    for kids in split_options(state).values():
        for kid in kids:
            if kid not in union:
                union.append(kid)
    return union


def reachable_states():
    root = (0, 0, CTU_SIZE, CTU_SIZE, 1)
    seen = {root}
    stack = [root]
    while stack:
        for kid in children(stack.pop()):
            if kid not in seen:
                seen.add(kid)
                stack.append(kid)
    return sorted(seen)


def shape_of(state):
    return (state[2], state[3], state[4])


# shape grids and address layout

@dataclass
class ShapeGrid:
    shape: tuple
    x_step: int     # log2 of the x grid step, in units of 8 samples
    y_step: int
    x_count: int
    y_count: int
    x_pivot: int    # low grid-index bits that select the bank
    y_pivot: int


def shape_grids(states):
    grids = {}
    for shape in sorted({shape_of(s) for s in states}):
        xs = sorted({s[0] // 8 for s in states if shape_of(s) == shape})
        ys = sorted({s[1] // 8 for s in states if shape_of(s) == shape})
        x_step = (xs[1] - xs[0]).bit_length() - 1 if len(xs) > 1 else 4
        y_step = (ys[1] - ys[0]).bit_length() - 1 if len(ys) > 1 else 4
        assert xs == [k << x_step for k in range(len(xs))]
        assert ys == [k << y_step for k in range(len(ys))]
        x_bits = (len(xs) - 1).bit_length()
        y_bits = (len(ys) - 1).bit_length()
        rank = min(3, x_bits + y_bits)
        best = None
        for x_pivot in range(min(x_bits, rank) + 1):
            y_pivot = rank - x_pivot
            if y_pivot > y_bits:
                continue
            words = ceil_shift(len(xs), x_pivot) * ceil_shift(len(ys), y_pivot)
            if best is None or words < best[0]:
                best = (words, x_pivot, y_pivot)
        grids[shape] = ShapeGrid(shape, x_step, y_step, len(xs), len(ys), best[1], best[2])
    return grids


def ceil_shift(count, bits):
    return -(-count // (1 << bits))


def position_bits(grid):
    # absolute bit numbers: 0..3 are x[3:0], 4..7 are y[3:0]
    x_bits = (grid.x_count - 1).bit_length()
    y_bits = (grid.y_count - 1).bit_length()
    varying = [grid.x_step + b for b in range(x_bits)] + [4 + grid.y_step + b for b in range(y_bits)]
    pivot = [grid.x_step + b for b in range(grid.x_pivot)] + [4 + grid.y_step + b for b in range(grid.y_pivot)]
    return varying, pivot


@dataclass
class ShapeEntry:
    shape: tuple
    offset: int
    x_weight: list   # weight of x[b], b = 0..3
    y_weight: list
    base: int
    x_drop: int
    x_lift: int
    y_drop: int
    y_lift: int


def address_layout(grids):
    layout = {}
    base = 0
    for shape, grid in grids.items():
        x_high = ceil_shift(grid.x_count, grid.x_pivot)
        y_high = ceil_shift(grid.y_count, grid.y_pivot)

        # the dimension whose high part has a power-of-two count goes in the low address bits
        if y_high & (y_high - 1) == 0:
            x_lift, y_lift = (y_high - 1).bit_length(), 0
        elif x_high & (x_high - 1) == 0:
            x_lift, y_lift = 0, (x_high - 1).bit_length()
        else:
            raise ValueError(f"no power-of-two side for shape {shape}")
        layout[shape] = (base, grid.x_step + grid.x_pivot, x_lift, grid.y_step + grid.y_pivot, y_lift)
        base += x_high * y_high
    if base > BANK_WORDS:
        raise ValueError(f"layout needs {base} words per bank")
    return layout


# bank search

class BankProblem:
    def __init__(self, states, grids):
        from pysat.formula import IDPool
        self.pool = IDPool()
        self.clauses = []
        self.true = self.pool.id("true")
        self.clauses.append([self.true])
        self.gates = {}
        self.grids = grids
        self.shapes = list(grids)
        self.offset = {}
        self.weight = {}
        self.base_weight = {b: self.bits(("base", b)) for b in range(8)}
        self.overrides = []
        for shape in self.shapes:
            varying, _ = position_bits(grids[shape])
            self.offset[shape] = self.bits(("offset", shape))
            for b in varying:
                self.weight[shape, b] = self.bits(("weight", shape, b))
                override = self.pool.id(("override", shape, b))
                self.overrides.append(override)
                for i in range(3):
                    self.clauses.append([override, -self.weight[shape, b][i], self.base_weight[b][i]])
                    self.clauses.append([override, self.weight[shape, b][i], -self.base_weight[b][i]])

        sums = {}
        self.bank = {}
        for state in states:
            shape = shape_of(state)
            varying, _ = position_bits(grids[shape])
            position = (state[0] // 8) | ((state[1] // 8) << 4)
            total = self.offset[shape]
            key = (shape,)
            for b in varying:
                if position >> b & 1:
                    key += (b,)
                    if key not in sums:
                        sums[key] = self.add(total, self.weight[shape, b])
                    total = sums[key]
            self.bank[state] = total

        # the pivot bits must reach distinct banks, or the address would not be one to one
        for shape in self.shapes:
            _, pivot = position_bits(grids[shape])
            subset_sums = []
            for subset in range(1 << len(pivot)):
                total = (-self.true,) * 3
                for j, b in enumerate(pivot):
                    if subset >> j & 1:
                        total = self.add(total, self.weight[shape, b])
                subset_sums.append(total)
            for a in range(len(subset_sums)):
                for b in range(a + 1, len(subset_sums)):
                    self.differ(subset_sums[a], subset_sums[b])

        from pysat.card import CardEnc, EncType
        for state in states:
            kids = children(state)
            if len(kids) <= BANKS:
                for a in range(len(kids)):
                    for b in range(a + 1, len(kids)):
                        self.differ(self.bank[kids[a]], self.bank[kids[b]])
                continue
            for value in range(BANKS):
                hits = []
                for kid in kids:
                    hit = self.pool.id(("hit", kid, value))
                    match = [self.bank[kid][i] if value >> i & 1 else -self.bank[kid][i] for i in range(3)]
                    self.clauses.append([hit] + [-lit for lit in match])
                    hits.append(hit)
                limit = CardEnc.atmost(lits=hits, bound=2, vpool=self.pool, encoding=EncType.seqcounter)
                self.clauses.extend(limit.clauses)

    def bits(self, name):
        return tuple(self.pool.id(name + (i,)) for i in range(3))

    def gate(self, kind, a, b):
        key = (kind,) + tuple(sorted((a, b)))
        if key not in self.gates:
            out = self.pool.id(key)
            if kind == "xor":
                self.clauses.extend([[-a, -b, -out], [a, b, -out], [a, -b, out], [-a, b, out]])
            else:
                self.clauses.extend([[-out, a], [-out, b], [out, -a, -b]])
            self.gates[key] = out
        return self.gates[key]

    def xor(self, a, b):
        if a == -self.true:
            return b
        if b == -self.true:
            return a
        return self.gate("xor", a, b)

    def conj(self, a, b):
        if a == -self.true or b == -self.true:
            return -self.true
        return self.gate("and", a, b)

    def add(self, u, v):
        carry0 = self.conj(u[0], v[0])
        half1 = self.xor(u[1], v[1])
        carry1 = -self.conj(-self.conj(u[1], v[1]), -self.conj(half1, carry0))
        return (self.xor(u[0], v[0]), self.xor(half1, carry0), self.xor(self.xor(u[2], v[2]), carry1))

    def differ(self, u, v):
        self.clauses.append([self.xor(u[i], v[i]) for i in range(3)])

    def solve(self, max_overrides, prove_minimum):
        from pysat.card import ITotalizer
        from pysat.solvers import Cadical153
        counter = ITotalizer(lits=self.overrides, ubound=len(self.overrides), top_id=self.pool.top)
        with Cadical153(bootstrap_with=self.clauses + counter.cnf.clauses) as solver:
            assume = [-counter.rhs[max_overrides]] if max_overrides < len(self.overrides) else []
            if not solver.solve(assumptions=assume):
                return None, None
            model = set(lit for lit in solver.get_model() if lit > 0)
            minimum = None
            if prove_minimum:
                used = sum(1 for lit in self.overrides if lit in model)
                minimum = used if used == 0 or not solver.solve(assumptions=[-counter.rhs[used - 1]]) else None
        value = lambda lits: sum((lits[i] in model) << i for i in range(3))
        table = {}
        for shape in self.shapes:
            varying, _ = position_bits(self.grids[shape])
            # a bit that never varies for this shape takes the common weight, which keeps the logic shared
            weights = [value(self.weight[shape, b] if b in varying else self.base_weight[b]) for b in range(8)]
            table[shape] = (value(self.offset[shape]), weights[:4], weights[4:])
        return table, minimum


def build_table(max_overrides, prove_minimum=False):
    states = reachable_states()
    grids = shape_grids(states)
    layout = address_layout(grids)
    problem = BankProblem(states, grids)
    banks, minimum = problem.solve(max_overrides, prove_minimum)
    if banks is None:
        return None, None
    table = {}
    for shape in grids:
        offset, x_weight, y_weight = banks[shape]
        table[shape] = ShapeEntry(shape, offset, x_weight, y_weight, *layout[shape])
    return table, minimum


# the map

def bank_slot(state, table):
    entry = table[shape_of(state)]
    x, y = state[0] // 8, state[1] // 8
    bank = entry.offset
    for b in range(4):
        bank += entry.x_weight[b] * (x >> b & 1) + entry.y_weight[b] * (y >> b & 1)
    address = entry.base + (((x >> entry.x_drop) << entry.x_lift) | ((y >> entry.y_drop) << entry.y_lift))
    return bank % BANKS, address


@functools.lru_cache(maxsize=None)
def package_table(path=PACKAGE):
    table = read_package(path)
    if not table:
        raise ValueError(f"no shape rows in {path}")
    return table


def location(x, y, width, height, quad):
    # bank and address of a state, from the committed package
    return bank_slot((x, y, width, height, quad), package_table())


# package file

ROW = re.compile(r"^\s*\{1'b([01]), 3'd(\d), 3'd(\d)\}:\s*row = \{3'd(\d), 12'o([0-7]{4}), 12'o([0-7]{4}), "
                 r"8'd(\d+), 3'd(\d), 3'd(\d), 3'd(\d), 3'd(\d)\};\s*$")


def octal_weights(weights):
    return "".join(str(w) for w in reversed(weights))


def write_package(path, table):
    lines = [
        "// generated by model/bank_map.py, do not edit",
        "// regenerate with: python3 model/bank_map.py --output rtl/bank_map_pkg.sv",
        "// check with: python3 model/check_bank_map.py",
        "",
        "package bank_map_pkg;",
        "",
        "  typedef struct packed {",
        "    logic [2:0] bank;",
        "    logic [7:0] address;",
        "  } bank_slot_t;",
        "",
        "  // x and y in units of 8 samples, sides as log2 (3 is 8, 7 is 128)",
        "  function automatic bank_slot_t bank_slot(",
        "    input logic [3:0] x,",
        "    input logic [3:0] y,",
        "    input logic [2:0] log_width,",
        "    input logic [2:0] log_height,",
        "    input logic       quad",
        "  );",
        "    logic [46:0] row;",
        "    logic [2:0]  offset;",
        "    logic [11:0] x_weight;",
        "    logic [11:0] y_weight;",
        "    logic [7:0]  base;",
        "    logic [2:0]  x_drop;",
        "    logic [2:0]  x_lift;",
        "    logic [2:0]  y_drop;",
        "    logic [2:0]  y_lift;",
        "    logic [4:0]  x_part;",
        "    logic [4:0]  y_part;",
        "    bank_slot_t  slot;",
        "",
        "    // one row per shape: bank offset, weights of x[3:0] and y[3:0] (one octal digit each),",
        "    // address base, then right and left shift of x and of y",
        "    case ({quad, log_width, log_height})",
    ]
    for shape, entry in sorted(table.items(), key=lambda item: item[1].base):
        width, height, quad = shape
        lines.append(
            f"      {{1'b{quad}, 3'd{width.bit_length() - 1}, 3'd{height.bit_length() - 1}}}: "
            f"row = {{3'd{entry.offset}, 12'o{octal_weights(entry.x_weight)}, 12'o{octal_weights(entry.y_weight)}, "
            f"8'd{entry.base}, 3'd{entry.x_drop}, 3'd{entry.x_lift}, 3'd{entry.y_drop}, 3'd{entry.y_lift}}};")
    lines += [
        "      default: row = '0;",
        "    endcase",
        "    {offset, x_weight, y_weight, base, x_drop, x_lift, y_drop, y_lift} = row;",
        "",
        "    // bank: offset plus the weight of every set position bit, mod 8",
        "    slot.bank = offset;",
        "    for (int b = 0; b < 4; b++) begin",
        "      if (x[b]) slot.bank = slot.bank + x_weight[3*b +: 3];",
        "      if (y[b]) slot.bank = slot.bank + y_weight[3*b +: 3];",
        "    end",
        "",
        "    // address: shape base plus the grid index bits that the bank does not resolve, which never overlap",
        "    x_part = 5'(x >> x_drop) << x_lift;",
        "    y_part = 5'(y >> y_drop) << y_lift;",
        "    slot.address = base + {3'b000, x_part | y_part};",
        "    return slot;",
        "  endfunction",
        "",
        "endpackage",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def read_package(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        match = ROW.match(line)
        if not match:
            continue
        quad, log_width, log_height, offset, x_octal, y_octal, base, x_drop, x_lift, y_drop, y_lift = match.groups()
        shape = (1 << int(log_width), 1 << int(log_height), int(quad))
        table[shape] = ShapeEntry(shape, int(offset),
                                  [int(d) for d in reversed(x_octal)], [int(d) for d in reversed(y_octal)],
                                  int(base), int(x_drop), int(x_lift), int(y_drop), int(y_lift))
    return table


def main():
    parser = argparse.ArgumentParser(description="Search the cost-bank map and write its SystemVerilog package.")
    parser.add_argument("--output", default="rtl/bank_map_pkg.sv")
    parser.add_argument("--overrides", type=int, default=8,
                        help="largest number of per-shape weights that may differ from the common weights")
    parser.add_argument("--prove-minimum", action="store_true",
                        help="also show that one override fewer has no solution")
    args = parser.parse_args()

    start = time.time()
    table, minimum = build_table(args.overrides, args.prove_minimum)
    if table is None:
        print(f"no map with at most {args.overrides} weight overrides")
        return 1
    write_package(args.output, table)
    print(f"wrote {args.output} ({len(table)} shapes, {time.time() - start:.0f} s)")
    if args.prove_minimum:
        print("override count is minimal" if minimum is not None else "override count not shown minimal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
