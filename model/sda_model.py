#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bank_map import reachable_states, split_options

COST_MAX = (1 << 24) - 1
LEAF, QT, BT_H, BT_V, TT_H, TT_V = range(6)
CODE = {"QT": QT, "BT_H": BT_H, "BT_V": BT_V, "TT_H": TT_H, "TT_V": TT_V}
END_CODE = 7
CODES_PER_BEAT = 21
SIDES = (8, 16, 32, 64, 128)
HADAMARD = ((1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1))


def sat(value):
    return min(value, COST_MAX)


# configuration slot, reset values of the registers

@dataclass(frozen=True)
class Config:
    early_term: int = 0
    lam: int = 16
    rate: tuple = (1, 2, 3, 3, 4, 4)       # leaf, QT, BT_H, BT_V, TT_H, TT_V
    penalty_shift: int = 2
    qt_min: int = 16
    bt_min: int = 16
    tt_min: int = 32
    var_threshold: tuple = (16, 16, 16, 16, 16)    # sides 8 to 128
    grad_threshold: tuple = (4, 4, 4, 4, 4)

    @classmethod
    def from_registers(cls, registers):
        def reg(address):
            return registers.get(address, 0)
        split, ternary, depth = reg(0x03), reg(0x04), reg(0x06)
        return cls(early_term=reg(0x01) & 1,
                   lam=reg(0x02) & 0xFFFF,
                   rate=(split & 0xFF, split >> 8 & 0xFF, split >> 16 & 0xFF, split >> 24 & 0xFF,
                         ternary & 0xFF, ternary >> 8 & 0xFF),
                   penalty_shift=reg(0x05) & 0x1F,
                   qt_min=depth & 0xFF, bt_min=depth >> 8 & 0xFF, tt_min=depth >> 16 & 0xFF,
                   var_threshold=tuple(reg(0x08 + i) & 0x3FFFF for i in range(5)),
                   grad_threshold=tuple(reg(0x10 + i) & 0xFFF for i in range(5)))

    def registers(self):
        rate = self.rate
        return {0x01: self.early_term, 0x02: self.lam,
                0x03: rate[0] | rate[1] << 8 | rate[2] << 16 | rate[3] << 24,
                0x04: rate[4] | rate[5] << 8,
                0x05: self.penalty_shift,
                0x06: self.qt_min | self.bt_min << 8 | self.tt_min << 16,
                **{0x08 + i: v for i, v in enumerate(self.var_threshold)},
                **{0x10 + i: v for i, v in enumerate(self.grad_threshold)}}

    def option_rate(self, code):
        return self.lam * self.rate[code]


# stimulus

class Xorshift32:
    def __init__(self, seed):
        self.state = (seed & 0xFFFFFFFF) or 0x9E3779B9

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def below(self, bound):
        return self.next() % bound


def z_position(index):
    x8 = sum((index >> (2 * b) & 1) << b for b in range(4))
    y8 = sum((index >> (2 * b + 1) & 1) << b for b in range(4))
    return x8, y8


def z_index(x8, y8):
    return sum((x8 >> b & 1) << (2 * b) | (y8 >> b & 1) << (2 * b + 1) for b in range(4))


TEXTURES = ("noise", "flat", "smooth", "bars", "half_flat_left", "half_flat_top", "flat_quadrants", "step", "mixed")


def texture_sample(texture, x, y, random):
    noise = random.below(1024)
    fine = random.below(4)
    if texture == "noise":
        return noise
    if texture == "flat":
        return 512 + fine
    if texture == "smooth":
        return min(1023, 100 + 3 * x + 2 * y + fine)
    if texture == "bars":
        return 300 + fine if (x // 8) % 2 == 0 else 700 + fine
    if texture == "half_flat_left":
        return 400 + fine if x < 64 else noise
    if texture == "half_flat_top":
        return 600 + fine if y < 64 else noise
    if texture == "flat_quadrants":
        return 200 + fine if (x < 64) == (y < 64) else noise
    if texture == "step":
        # one 8x8 at (32, 32) with a step between its quadrants, the rest flat
        if 32 <= x < 40 and 32 <= y < 40:
            return 800 + fine if (x < 36) == (y < 36) else 100 + fine
        return 450 + fine
    if texture == "mixed":
        region = (x // 32 + 4 * (y // 32)) % 4
        return (noise, 512 + fine, min(1023, 50 + 4 * x + fine), 300 + 400 * ((y // 16) % 2) + fine)[region]
    raise ValueError(f"unknown texture {texture}")


def make_ctu(texture, candidates, seed):
    random = Xorshift32(seed)
    picture = [[texture_sample(texture, x, y, random) for x in range(128)] for y in range(128)]

    # one candidate is close over a rectangle of 8 to 64 samples a side, so that uniform leaves appear
    region_w = 1 << random.below(4)
    region_h = 1 << random.below(4)
    originals, predictions = [], []
    for index in range(256):
        x8, y8 = z_position(index)
        block = [picture[8 * y8 + r][8 * x8 + c] for r in range(8) for c in range(8)]
        originals.append(block)

        count = candidates if candidates > 0 else 1 + random.below(8)
        close = (x8 // region_w + 3 * (y8 // region_h)) % count
        group = []
        for k in range(count):
            spread = 1 + random.below(4) if k == close else 4 + random.below(16 + 16 * k)
            group.append([max(0, min(1023, s + random.below(2 * spread + 1) - spread)) for s in block])
        predictions.append(group)
    return originals, predictions


def block_hex(block):
    return f"{sum(s << (10 * i) for i, s in enumerate(block)):0160x}"


def hex_block(text):
    value = int(text, 16)
    return [value >> (10 * i) & 0x3FF for i in range(64)]


def write_stimulus(path, ctus):
    # one CTU after each "ctu" line; data words as on orig_data and pred_data
    lines = ["# generated by model/sda_model.py --write-input"]
    for number, config, originals, predictions in ctus:
        lines.append(f"ctu {number}")
        lines += [f"register 0x{address:02x} 0x{value:08x}" for address, value in sorted(config.registers().items())]
        for block, group in zip(originals, predictions):
            lines.append(f"orig {block_hex(block)}")
            lines += [f"pred {block_hex(prediction)}" for prediction in group]
    Path(path).write_text("\n".join(lines) + "\n")


def read_stimulus(path):
    ctus = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "ctu" and len(fields) == 2:
            ctus.append([int(fields[1], 0), {}, [], []])
        elif ctus and fields[0] == "register" and len(fields) == 3:
            ctus[-1][1][int(fields[1], 0)] = int(fields[2], 0)
        elif ctus and fields[0] == "orig" and len(fields) == 2:
            ctus[-1][2].append(hex_block(fields[1]))
            ctus[-1][3].append([])
        elif ctus and ctus[-1][2] and fields[0] == "pred" and len(fields) == 2 and len(ctus[-1][3][-1]) < 8:
            ctus[-1][3][-1].append(hex_block(fields[1]))
        else:
            raise ValueError(f"{path}:{number}: line not understood")
    for number, registers, originals, predictions in ctus:
        if len(originals) != 256 or not all(predictions):
            raise ValueError(f"{path}: CTU {number} needs 256 originals with 1 to 8 candidates each")
    defaults = Config().registers()
    return [(number, Config.from_registers({**defaults, **registers}), originals, predictions)
            for number, registers, originals, predictions in ctus]


# SATD and statistics

def satd4(original, prediction, row, column):
    residual = [[original[8 * (row + r) + column + c] - prediction[8 * (row + r) + column + c] for c in range(4)]
                for r in range(4)]
    left = [[sum(HADAMARD[i][k] * residual[k][j] for k in range(4)) for j in range(4)] for i in range(4)]
    total = sum(abs(sum(left[i][k] * HADAMARD[k][j] for k in range(4))) for i in range(4) for j in range(4))
    return (total + 1) >> 1


def satd8(original, prediction):
    return sum(satd4(original, prediction, row, column) for row in (0, 4) for column in (0, 4))


@dataclass
class BlockStats:
    satd: int
    candidate: int
    total: int
    squares: int
    grad_h: int
    grad_v: int
    flat: int

    def word(self):
        return (self.satd | self.candidate << 20 | self.total << 23 | self.squares << 39
                | self.grad_h << 65 | self.grad_v << 81 | self.flat << 97)


def own_flat(config, side, total, squares, gradient):
    k = 2 * (side.bit_length() - 1)
    level = SIDES.index(side)
    variance = (1 << k) * squares - total * total
    return int((variance >> (2 * k)) <= config.var_threshold[level] and (gradient >> k) <= config.grad_threshold[level])


def block_stats(original, group, config):
    costs = [satd8(original, prediction) for prediction in group]
    best = min(range(len(costs)), key=lambda k: (costs[k], k))
    sample = lambda r, c: original[8 * r + c]
    total = sum(original)
    squares = sum(s * s for s in original)
    grad_h = sum(abs(sample(r, c + 1) - sample(r, c)) for r in range(8) for c in range(7))
    grad_v = sum(abs(sample(r + 1, c) - sample(r, c)) for r in range(7) for c in range(8))
    flat = own_flat(config, 8, total, squares, grad_h + grad_v)
    return BlockStats(costs[best], best, total, squares, grad_h, grad_v, flat)


class FlatMap:
    def __init__(self, stats, config):
        # own-flat bit of every aligned square, keyed by (side, x, y) in samples
        self.own = {}
        for side in SIDES:
            per = side // 8
            for y in range(0, 128, side):
                for x in range(0, 128, side):
                    blocks = [stats[z_index(x // 8 + i, y // 8 + j)] for j in range(per) for i in range(per)]
                    self.own[side, x, y] = own_flat(config, side, sum(b.total for b in blocks),
                                                    sum(b.squares for b in blocks),
                                                    sum(b.grad_h + b.grad_v for b in blocks))

    def square_flat(self, side, x, y):
        return int(any(self.own[s, x // s * s, y // s * s] for s in SIDES if s >= side))

    def state_flat(self, state):
        x, y, w, h, _ = state
        side = next(s for s in SIDES if x // s == (x + w - 1) // s and y // s == (y + h - 1) // s)
        return self.square_flat(side, x // side * side, y // side * side)


# cost model

@dataclass(frozen=True)
class Record:
    value: int
    code: int
    candidate: int = 0
    uniform: int = 0
    penalty: int = 0

    def word(self):
        return self.value | self.code << 24 | self.candidate << 27 | self.uniform << 30 | self.penalty << 31


def canonical_code(state):
    _, _, w, h, q = state
    if q:
        return QT
    return BT_H if h > w else BT_V


def option_children(state):
    return {CODE[name]: kids for name, kids in split_options(state).items()}


def allowed(state, code, config):
    _, _, w, h, _ = state
    side, limit = {QT: (w, config.qt_min), BT_H: (h, config.bt_min), BT_V: (w, config.bt_min),
                   TT_H: (h, config.tt_min), TT_V: (w, config.tt_min)}[code]
    return side >= limit


class Ctu:
    def __init__(self, originals, predictions, config, number=0):
        self.config = config
        self.number = number
        self.stats = [block_stats(originals[i], predictions[i], config) for i in range(256)]
        self.flat = FlatMap(self.stats, config)

    def evaluated_splits(self, state):
        if state[2] == 8 and state[3] == 8:
            return {}
        options = option_children(state)
        codes = [code for code in options if allowed(state, code, self.config)]
        if self.terminates_early(state):
            codes = [code for code in codes if code == canonical_code(state)]
        return {code: options[code] for code in codes}

    def terminates_early(self, state):
        return bool(self.config.early_term and self.flat.state_flat(state))

    def walked_children(self, state):
        if state[2] == 8 and state[3] == 8:
            return []
        options = option_children(state)
        walked = list(options[canonical_code(state)])
        for kids in self.evaluated_splits(state).values():
            walked += [kid for kid in kids if kid not in walked]
        return walked

    def child_cost(self, record):
        if record.code != LEAF:
            return record.value
        extra = record.value >> self.config.penalty_shift if record.penalty else 0
        return sat(record.value + extra + self.config.option_rate(LEAF))

    def evaluate(self, state, records):
        x, y, w, h, _ = state
        if w == 8 and h == 8:
            block = self.stats[z_index(x // 8, y // 8)]
            return Record(block.satd, LEAF, block.candidate, 1, 0)

        config = self.config
        trials = []
        leaf = None
        canonical = [records[kid] for kid in option_children(state)[canonical_code(state)]]
        if all(kid.code == LEAF for kid in canonical):
            distortion = sat(sum(kid.value for kid in canonical))
            uniform = int(all(kid.uniform for kid in canonical)
                          and len({kid.candidate for kid in canonical}) == 1)
            penalty = int(not uniform and not self.flat.state_flat(state))
            extra = distortion >> config.penalty_shift if penalty else 0
            leaf = Record(distortion, LEAF, canonical[0].candidate, uniform, penalty)
            trials.append((sat(distortion + extra + config.option_rate(LEAF)), LEAF))
        for code, kids in self.evaluated_splits(state).items():
            trials.append((sat(sum(self.child_cost(records[kid]) for kid in kids) + config.option_rate(code)), code))
        if not trials:
            raise AssertionError(f"state {state} has no option")
        cost, code = min(trials)
        return leaf if code == LEAF else Record(cost, code)


# walks

ROOT = (0, 0, 128, 128, 1)


class BankStore(dict):

    def __missing__(self, state):
        raise AssertionError(f"record of {state} read before it was written")


def walk_depth_first(ctu, reverse=False, shuffle=None):
    records = BankStore()
    order = []
    stack = [(ROOT, None)]
    while stack:
        state, pending = stack[-1]
        if pending is None:
            pending = list(ctu.walked_children(state))
            if reverse:
                pending.reverse()
            if shuffle is not None:
                for i in range(len(pending) - 1, 0, -1):
                    j = shuffle.below(i + 1)
                    pending[i], pending[j] = pending[j], pending[i]
            stack[-1] = (state, pending)
        while pending and pending[0] in records:
            pending.pop(0)
        if pending:
            stack.append((pending.pop(0), None))
            continue
        stack.pop()
        if state not in records:
            records[state] = ctu.evaluate(state, records)
            order.append(state)
    return records, order


def walk_bottom_up(ctu):
    # every reachable state, smallest area first, then keep those that a walk visits
    every = {}
    for state in sorted(reachable_states(), key=lambda s: (s[2] * s[3], s[4], s[1], s[0], s[2])):
        every[state] = ctu.evaluate(state, every)
    visited = {ROOT}
    frontier = [ROOT]
    while frontier:
        for kid in ctu.walked_children(frontier.pop()):
            if kid not in visited:
                visited.add(kid)
                frontier.append(kid)
    return {state: every[state] for state in visited}


# tree output

def tree_codes(records):
    codes = []
    stack = [ROOT]
    while stack:
        state = stack.pop()
        record = records[state]
        codes.append(record.code)
        if record.code != LEAF:
            stack.extend(reversed(option_children(state)[record.code]))
    return codes


def tree_beats(ctu, records):
    root_cost = ctu.child_cost(records[ROOT])
    beats = [(1, 0, root_cost | (ctu.number & 0xFFFF) << 24)]
    codes = tree_codes(records)
    for start in range(0, len(codes), CODES_PER_BEAT):
        chunk = codes[start:start + CODES_PER_BEAT]
        chunk += [END_CODE] * (CODES_PER_BEAT - len(chunk))
        data = sum(code << (3 * m) for m, code in enumerate(chunk))
        beats.append((0, int(start + CODES_PER_BEAT >= len(codes)), data))
    return beats


@dataclass
class Result:
    ctu: Ctu
    records: dict
    codes: list
    beats: list
    order: list = field(default_factory=list)


def run_ctu(originals, predictions, config, number=0):
    ctu = Ctu(originals, predictions, config, number)
    records, order = walk_depth_first(ctu)
    return Result(ctu, records, tree_codes(records), tree_beats(ctu, records), order)


# command line

def parse_settings(text):
    settings = {}
    for item in text:
        name, _, value = item.partition("=")
        if name in ("rate", "var_threshold", "grad_threshold"):
            settings[name] = tuple(int(v, 0) for v in value.split(","))
        else:
            settings[name] = int(value, 0)
    return settings


def main():
    parser = argparse.ArgumentParser(description="Reference model of the split decision of one CTU.")
    parser.add_argument("--texture", choices=TEXTURES, default="noise")
    parser.add_argument("--candidates", type=int, default=8, help="candidates per original, 0 for 1 to 8 at random")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ctu", type=int, default=0, help="CTU number for the header")
    parser.add_argument("--set", nargs="*", default=[], metavar="NAME=VALUE",
                        help="configuration fields, for example early_term=1 lam=200 rate=1,2,3,3,4,4")
    parser.add_argument("--show", nargs="*", default=["beats"],
                        choices=["beats", "tree", "stats", "flat", "records", "config"])
    parser.add_argument("--input", help="read CTUs from a stimulus file instead of generating one")
    parser.add_argument("--write-input", help="write the generated CTU as a stimulus file")
    args = parser.parse_args()

    if args.input:
        try:
            ctus = read_stimulus(args.input)
        except (OSError, ValueError) as error:
            print(f"error: {error}", file=sys.stderr)
            return 1
    else:
        config = replace(Config(), **parse_settings(args.set))
        originals, predictions = make_ctu(args.texture, args.candidates, args.seed)
        ctus = [(args.ctu, config, originals, predictions)]
        if args.write_input:
            write_stimulus(args.write_input, ctus)
    for number, config, originals, predictions in ctus:
        show(run_ctu(originals, predictions, config, number), args.show)
    return 0


def show(result, items):
    ctu = result.ctu
    config = ctu.config

    if "config" in items:
        for address, value in sorted(config.registers().items()):
            print(f"register 0x{address:02x} 0x{value:08x}")
    if "stats" in items:
        for index, block in enumerate(ctu.stats):
            print(f"stats {index:3d} {block.word():032x}")
    if "flat" in items:
        for (side, x, y), bit in sorted(ctu.flat.own.items(), key=lambda item: (-item[0][0], item[0][2], item[0][1])):
            print(f"flat {side:3d} x {x:3d} y {y:3d} own {bit} flat {ctu.flat.square_flat(side, x, y)}")
    if "records" in items:
        from bank_map import location
        for state in result.order:
            bank, address = location(*state)
            x, y, w, h, q = state
            print(f"record x {x:3d} y {y:3d} w {w:3d} h {h:3d} q {q} bank {bank} address {address:3d} "
                  f"word {result.records[state].word():08x}")
    if "tree" in items:
        print("tree " + "".join(str(code) for code in result.codes))
    if "beats" in items:
        for first, last, data in result.beats:
            print(f"beat first {first} last {last} data {data:016x}")


if __name__ == "__main__":
    sys.exit(main())
