#!/usr/bin/env python3
import argparse
import sys
from collections import Counter, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bank_map import location

FIFO_DEPTH = 2
WINDOW = 8
WRITE_BUFFER = 10
LEAF_QUEUE = 2
FORWARD_DISTANCE = 3
PIPE_DEPTH = 8
SETUP_CYCLES = 9
FINISH_CYCLES = 2
CODES_PER_BEAT = 21
ROOT = (0, 0, 128, 128, 1)

# the 14 child lanes of a state: QT 0-3, BT_H 4-5, BT_V 6-7, TT_H 8-10, TT_V 11-13
OPTION_LANES = {1: range(0, 4), 2: range(4, 6), 3: range(6, 8), 4: range(8, 11), 5: range(11, 14)}


def lanes(state):
    x, y, w, h, q = state
    splits = {}
    if q and w == h and w >= 16:
        half = w // 2
        splits[1] = [(x, y, half, half, 1), (x + half, y, half, half, 1),
                     (x, y + half, half, half, 1), (x + half, y + half, half, half, 1)]
    if h >= 16:
        splits[2] = [(x, y, w, h // 2, 0), (x, y + h // 2, w, h // 2, 0)]
    if w >= 16:
        splits[3] = [(x, y, w // 2, h, 0), (x + w // 2, y, w // 2, h, 0)]
    if h >= 32:
        splits[4] = [(x, y, w, h // 4, 0), (x, y + h // 4, w, h // 2, 0), (x, y + 3 * h // 4, w, h // 4, 0)]
    if w >= 32:
        splits[5] = [(x, y, w // 4, h, 0), (x + w // 4, y, w // 2, h, 0), (x + 3 * w // 4, y, w // 4, h, 0)]
    result = [None] * 14
    for code, kids in splits.items():
        if all(min(k[2], k[3]) >= 8 and max(k[2], k[3]) <= 4 * min(k[2], k[3]) for k in kids):
            for lane, kid in zip(OPTION_LANES[code], kids):
                result[lane] = kid
    return result


def is_leaf(state):
    return state[2] == 8 and state[3] == 8


def bank(state):
    return location(*state)[0]


def z_index(x8, y8):
    return sum((x8 >> b & 1) << (2 * b) | (y8 >> b & 1) << (2 * b + 1) for b in range(4))


def last_leaf(state):
    x, y, w, h, _ = state
    return z_index((x + w) // 8 - 1, (y + h) // 8 - 1)


def walked(state):
    # early termination off and the widest depth limits: every existing option is evaluated
    return [kid for kid in lanes(state) if kid]


SHAPES = [(8, 16, 0), (16, 8, 0), (8, 32, 0), (16, 16, 0), (16, 16, 1), (32, 8, 0), (16, 32, 0), (32, 16, 0),
          (16, 64, 0), (32, 32, 0), (32, 32, 1), (64, 16, 0), (32, 64, 0), (64, 32, 0), (32, 128, 0), (64, 64, 0),
          (64, 64, 1), (128, 32, 0), (64, 128, 0), (128, 64, 0), (128, 128, 1)]
SHAPE_DELAY = [0, 0, 3, 3, 3, 3, 6, 6, 9, 9, 9, 9, 12, 12, 15, 15, 15, 15, 15, 15, 15]


def corner_maps():
    # bit l of a shape's map: a reachable state of the shape ends at the 8x8 of z index l
    maps = [0] * len(SHAPES)
    for state in reachable():
        if not is_leaf(state):
            maps[SHAPES.index(state[2:])] |= 1 << last_leaf(state)
    return maps


def steps():
    # a shape's states follow its corner map with the shape's delay in steps, smaller shapes first in a step, so
    # every child comes before its parents and a parent tends to arrive after its children are written
    maps = corner_maps()
    result = []
    for step in range(256 + max(SHAPE_DELAY)):
        states = []
        for (w, h, q), delay, value in zip(SHAPES, SHAPE_DELAY, maps):
            leaf = step - delay
            if 0 <= leaf < 256 and value >> leaf & 1:
                x, y = Walker.xy(leaf)
                states.append((8 * (x + 1) - w, 8 * (y + 1) - h, w, h, q))
        result.append(states)
    return result


# state generator: leaf stream in z order; the map of a step is fetched two steps ahead, one state of the current
# step moves to the head register each cycle, and a step whose map is empty costs a cycle
class Walker:
    def __init__(self):
        self.position = 0
        self.stats_data = None
        self.steps = steps()
        self.current = -2
        self.pending = []
        self.head = None
        self.idle = Counter()

    def leaf_step(self, leaf_queue):
        if self.stats_data is not None:
            x, y = self.xy(self.stats_data)
            leaf_queue.append([self.stats_data, {(8 * x, 8 * y, 8, 8, 0), (8 * x, 8 * y, 8, 8, 1)}])
            self.stats_data = None
        if self.position < 256 and len(leaf_queue) < LEAF_QUEUE:
            self.stats_data = self.position
            self.position += 1

    @staticmethod
    def xy(index):
        x = sum((index >> (2 * b) & 1) << b for b in range(4))
        y = sum((index >> (2 * b + 1) & 1) << b for b in range(4))
        return x, y

    def step(self, fifo, watermark):
        leave = False
        if self.head is not None:
            if len(fifo) >= FIFO_DEPTH:
                self.idle['fifo full'] += 1
            elif last_leaf(self.head) >= watermark:
                self.idle['leaves'] += 1
            else:
                leave = True
        if leave:
            fifo.append(self.head)
            self.head = None
        if self.pending and self.head is None:
            self.head = self.pending.pop(0)
        if not self.pending and self.current < len(self.steps) - 1:
            self.current += 1
            self.pending = list(self.steps[self.current]) if self.current >= 0 else []


# evaluator: issue window (select, locate, read), sum stages, write buffer, leaf writes
class Evaluator:
    def __init__(self):
        self.window = []
        self.entered = {}
        self.urgent = set()
        self.ready_at = {}
        self.issued = {}
        self.written = {}
        self.read_banks = {}
        self.pipe = deque()
        self.fresh = None
        self.buffer = deque()
        self.second_read = None
        self.other_issue = {}
        self.bank_wait = {}
        self.holds = 0
        self.double_reads = 0
        self.buffer_peak = 0
        self.watermark = 0

    @staticmethod
    def double(state):
        # a square of 32 or more may have two children in a bank, so it always takes two read cycles
        return state[2] == state[3] >= 32

    def ready(self, state, now):
        extra = int(self.double(state))
        return all(is_leaf(kid) or self.ready_at.get(kid, now + 1) + extra <= now for kid in walked(state))

    def note(self, table, states, now):
        for state in states:
            table.setdefault(state, []).append(now)

    def step(self, now, fifo, leaf_queue):
        ready = [s for s in self.window if s is not self.second_read and self.ready(s, now)]
        if self.second_read is not None:
            state = self.second_read
            self.second_read = None
            self.window.remove(state)
            self.effective(state, now)
            self.note(self.bank_wait, ready, now)
        elif ready and len(self.buffer) >= WRITE_BUFFER - 4:
            self.holds += 1
            self.note(self.bank_wait, ready, now)
        elif ready:
            urgent = [s for s in ready if s in self.urgent]
            state = (urgent or ready)[0]
            self.note(self.other_issue, [s for s in ready if s is not state], now)
            if self.double(state):
                self.double_reads += 1
                self.second_read = state
                self.note(self.bank_wait, [state], now)
                self.pending_reads(state, now + 3, 0)
                self.pending_reads(state, now + 4, 1)
            else:
                self.window.remove(state)
                self.pending_reads(state, now + 3, 0)
                self.effective(state, now)
        busy = self.read_banks.pop(now, set())

        # a bank not read takes the fresh record, else the oldest buffered record, else a leaf record
        if self.fresh is not None:
            if bank(self.fresh) in busy:
                self.buffer.append(self.fresh)
            else:
                busy.add(bank(self.fresh))
            self.fresh = None
        if self.buffer and bank(self.buffer[0]) not in busy:
            busy.add(bank(self.buffer.popleft()))
        if leaf_queue:
            for leaf in list(leaf_queue[0][1]):
                if bank(leaf) not in busy:
                    busy.add(bank(leaf))
                    leaf_queue[0][1].remove(leaf)
                    self.written[leaf] = now
            if not leaf_queue[0][1]:
                leaf_queue.popleft()
                self.watermark += 1

        while self.pipe and self.pipe[0][0] == now + 1:
            self.fresh = self.pipe.popleft()[1]
            self.written[self.fresh] = now + 1
        self.buffer_peak = max(self.buffer_peak, len(self.buffer))

        if fifo and len(self.window) < WINDOW:
            state = fifo.popleft()
            self.entered[state] = now
            if not all(is_leaf(kid) or self.ready_at.get(kid, now + 2) <= now + 1 for kid in walked(state)):
                self.urgent.add(state)
            self.window.append(state)

    def pending_reads(self, state, cycle, rank):
        per_bank = Counter(bank(kid) for kid in walked(state))
        self.read_banks.setdefault(cycle, set()).update(b for b, n in per_bank.items() if n > rank)

    def effective(self, state, now):
        self.issued[state] = now
        self.ready_at[state] = now + FORWARD_DISTANCE
        self.pipe.append((now + PIPE_DEPTH, state))


def walk():
    walker = Walker()
    evaluator = Evaluator()
    fifo = deque()
    leaf_queue = deque()
    now = SETUP_CYCLES
    while ROOT not in evaluator.written or evaluator.buffer or evaluator.fresh:
        evaluator.step(now, fifo, leaf_queue)
        walker.leaf_step(leaf_queue)
        walker.step(fifo, evaluator.watermark)
        now += 1
    return now + FINISH_CYCLES, walker, evaluator


def parent_lags(evaluator):
    # written minus (start + contention), in issue order; start is the last child's write, or three cycles after
    # the arrival for a parent that arrives later, which then counts contention from its arrival
    lags = {}
    for state in sorted(evaluator.issued, key=evaluator.issued.get):
        late = state not in evaluator.urgent
        start = evaluator.entered[state] + 3 if late else max(evaluator.written[kid] for kid in walked(state))
        counted = sum(1 for t in evaluator.other_issue.get(state, []) if late or t > start)
        counted += len(evaluator.bank_wait.get(state, []))
        delay = evaluator.written[state] - start
        lags[state] = ('late' if late else 'waiting', delay, delay - counted)
    return lags


# emission: a split node costs a locate cycle, its read cycles and a capture cycle; a capture whose children
# are all leaves continues with the next split child on the stack, and a stack entry without one takes a cycle
def emission(codes_of):
    def kids(state):
        return [lanes(state)[lane] for lane in OPTION_LANES[codes_of[state]]]

    def first_split(pending):
        return next((i for i, k in enumerate(pending) if codes_of[k]), None)

    cycles = 1
    codes = 1
    stack = []
    node = ROOT if codes_of[ROOT] else None
    while node is not None:
        children = kids(node)
        cycles += 2 + max(Counter(bank(k) for k in children).values())
        codes += len(children)
        split = first_split(children)
        node = None
        if split is not None:
            node = children[split]
            if split + 1 < len(children):
                stack.append(children[split + 1:])
            continue
        resumed = False
        while stack and node is None:
            pending = stack.pop()
            split = first_split(pending)
            if split is None or resumed:
                cycles += 1
                resumed = True
            if split is not None:
                node = pending[split]
                if split + 1 < len(pending):
                    stack.append(pending[split + 1:])
    beats = 1 + (codes + CODES_PER_BEAT - 1) // CODES_PER_BEAT
    return cycles + 2, codes, beats


def reachable():
    seen = {ROOT}
    todo = [ROOT]
    while todo:
        for kid in walked(todo.pop()):
            if kid not in seen:
                seen.add(kid)
                todo.append(kid)
    return seen


# the CTUs of the back-end unit bench: a noise CTU at the reset values, and noise with two candidates under rates
# that make every state split in two down to 8x8 (511 codes), with early termination off and the widest depth limits
LONGEST_SEED = 9


def bench_ctus(seed):
    from sda_model import Config, make_ctu, run_ctu
    longest = Config(lam=1, rate=(0, 255, 0, 0, 255, 255), penalty_shift=0, var_threshold=(0,) * 5,
                     grad_threshold=(0,) * 5)
    ctus = [('noise', run_ctu(*make_ctu('noise', 8, seed), Config(), 0)),
            ('longest', run_ctu(*make_ctu('noise', 2, LONGEST_SEED), longest, 1))]
    for name, result in ctus:
        # walk() visits every existing option, so its timing holds for a CTU only if that CTU's walk does the same
        if any(set(result.ctu.walked_children(state)) != set(walked(state)) for state in reachable()):
            raise ValueError(f'{name} CTU: its walk skips options, so the walk of this model does not apply')
    if len(ctus[1][1].codes) != 511:
        raise ValueError(f'longest CTU gives {len(ctus[1][1].codes)} codes, not 511')
    return ctus


def flat_map(flat):
    # bit order of the RTL's flat map: the 8x8 squares in z order, then sides 16, 32, 64 and 128
    bits = 0
    base = 0
    for side in (8, 16, 32, 64, 128):
        count = 128 // side
        for y in range(count):
            for x in range(count):
                if flat.own[side, side * x, side * y]:
                    bits |= 1 << (base + z_index(x, y))
        base += count * count
    return bits


def write_bench_input(path, ctus):
    lines = ['# generated by model/cycle_model.py --bench-input; read by tb/backend_tb.sv']
    for name, result in ctus:
        config = result.ctu.config
        lines += [f'ctu {name}', f'early_term {config.early_term}', f'lambda {config.lam}',
                  'rate ' + ' '.join(str(rate) for rate in config.rate), f'penalty_shift {config.penalty_shift}',
                  f'depth {config.qt_min} {config.bt_min} {config.tt_min}', f'flat {flat_map(result.ctu.flat):086x}']
        lines += [f'word {index} {block.word():032x}' for index, block in enumerate(result.ctu.stats)]
        lines += [f'beat {first} {last} {data:016x}' for first, last, data in result.beats]
    Path(path).write_text('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Cycle model of the tree walker, split evaluator and tree output.')
    parser.add_argument('--seed', type=int, default=1, help='seed of the noise CTU')
    parser.add_argument('--corners', action='store_true', help='print the corner maps of the tree walker and stop')
    parser.add_argument('--parents', action='store_true', help='print the lag of every parent, in issue order')
    parser.add_argument('--bench-input', metavar='FILE', help='write the CTUs of the back-end unit bench')
    args = parser.parse_args()

    if args.corners:
        for shape, value in zip(SHAPES, corner_maps()):
            print(f"{shape[0]}x{shape[1]}{' quad' if shape[2] else ''}: 256'h{value:064x}")
        return 0

    ctus = bench_ctus(args.seed)
    if args.bench_input:
        write_bench_input(args.bench_input, ctus)
    cycles, walker, evaluator = walk()
    print(f'walk: {cycles} cycles for {len(evaluator.written)} states ({SETUP_CYCLES} of set-up, '
          f'{FINISH_CYCLES} to hand over), '
          f'{len(evaluator.issued)} issued, {evaluator.double_reads} with two read cycles')
    print(f'  walker stalls {dict(walker.idle)}')
    print(f'  issue holds {evaluator.holds}, write buffer peak {evaluator.buffer_peak} of {WRITE_BUFFER}')
    worst = 0
    for name, result in ctus:
        out, count, beats = emission({state: record.code for state, record in result.records.items()})
        worst = max(worst, cycles + out)
        print(f'{name} CTU: emission {out} cycles for {count} codes in {beats} beats, walk plus emission {cycles + out}')
    lags = parent_lags(evaluator)
    for kind in ('waiting', 'late'):
        delay = Counter(d for k, d, _ in lags.values() if k == kind)
        print(f'{kind} parents, write minus {"last child write" if kind == "waiting" else "arrival plus 3"}: '
              + ', '.join(f'{d}: {n}' for d, n in sorted(delay.items())))
    largest = max(lag for _, _, lag in lags.values())
    print(f'largest lag without contention: {largest} cycles over the {len(lags)} parents, the same walk for both '
          f'CTUs (limit 6)')
    if args.parents:
        for (x, y, w, h, q), (kind, _, lag) in lags.items():
            print(f'parent {x} {y} {w} {h} {q} {kind} {lag}')
    return 0 if largest <= 6 and worst <= 2700 else 1


if __name__ == '__main__':
    sys.exit(main())
