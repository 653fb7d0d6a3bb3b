#!/usr/bin/env python3
import argparse
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bank_map import reachable_states
from sda_model import (Config, Ctu, Xorshift32, allowed, canonical_code, make_ctu, option_children, tree_beats,
                       tree_codes, walk_bottom_up, walk_depth_first)

CASES = [
    ("noise", 8, 1, {}),
    ("half_flat_left", 8, 2, {}),
    ("half_flat_top", 0, 3, {"lam": 120}),
    ("flat_quadrants", 4, 4, {"penalty_shift": 1}),
    ("bars", 2, 5, {}),
    ("step", 3, 6, {"var_threshold": (16, 16, 16, 16, 16), "grad_threshold": (4, 40, 40, 40, 40)}),
    ("mixed", 8, 7, {"qt_min": 64, "bt_min": 32, "tt_min": 32, "lam": 60}),
    ("smooth", 1, 8, {"var_threshold": (262143,) * 5, "grad_threshold": (6, 6, 6, 6, 6)}),
    ("noise", 0, 9, {"rate": (0, 0, 0, 0, 0, 0), "lam": 0}),
    ("half_flat_left", 8, 10, {"qt_min": 255, "bt_min": 16, "tt_min": 16}),
]

# sides are powers of two, so these six values cover every behaviour of a limit
LIMITS = (8, 16, 32, 64, 128, 255)


class ParentFlatCtu(Ctu):
    # deliberate fault: early termination follows the flatness of the first parent that reached the state
    def __init__(self, *args):
        super().__init__(*args)
        self.reached_from = {}

    def walked_children(self, state):
        kids = super().walked_children(state)
        for kid in kids:
            self.reached_from.setdefault(kid, state)
        return kids

    def terminates_early(self, state):
        parent = self.reached_from.get(state)
        return super().terminates_early(state if parent is None else parent)


def compare(name, reference, other, problems):
    if set(reference) != set(other):
        missing = len(set(reference) - set(other))
        extra = len(set(other) - set(reference))
        problems.append(f"{name}: visited states differ ({missing} missing, {extra} extra)")
        return
    differ = [s for s in reference if reference[s] != other[s]]
    if differ:
        state = differ[0]
        problems.append(f"{name}: {len(differ)} records differ, first {state}: {reference[state]} / {other[state]}")


def run_case(texture, candidates, seed, settings, early_term, fault):
    config = replace(Config(), early_term=early_term, **settings)
    originals, predictions = make_ctu(texture, candidates, seed)
    walks = {}
    kind = ParentFlatCtu if fault else Ctu
    for name in ("depth first", "reversed", "shuffled", "bottom up"):
        ctu = kind(originals, predictions, config, seed)
        if name == "depth first":
            records, _ = walk_depth_first(ctu)
        elif name == "reversed":
            records, _ = walk_depth_first(ctu, reverse=True)
        elif name == "shuffled":
            records, _ = walk_depth_first(ctu, shuffle=Xorshift32(seed * 7919))
        else:
            records = walk_bottom_up(ctu)
        walks[name] = (ctu, records)

    problems = []
    ctu, reference = walks["depth first"]
    codes = tree_codes(reference)
    beats = tree_beats(ctu, reference)
    for name, (other_ctu, records) in walks.items():
        if name == "depth first":
            continue
        compare(name, reference, records, problems)
        if records.keys() == reference.keys():
            if tree_codes(records) != codes:
                problems.append(f"{name}: tree differs")
            if tree_beats(other_ctu, records) != beats:
                problems.append(f"{name}: beats differ")
    flat_states = sum(ctu.flat.state_flat(s) for s in reference)
    summary = (f"{texture:15s} cand {candidates} seed {seed:2d} et {early_term}  visited {len(reference):4d} "
               f"flat {flat_states:4d}  codes {len(codes):3d}  beats {len(beats):2d}  root 0x{beats[0][2] & 0xFFFFFF:06x}")
    return summary, problems


def options_always_exist():
    # a state that can split in no evaluated way needs canonical children that can only be leaves;
    # the second pass takes every state as flat with early termination on, which leaves the canonical split only
    states = sorted(reachable_states(), key=lambda s: s[2] * s[3])
    failures = []
    for qt_min in LIMITS:
        for bt_min in LIMITS:
            for tt_min in LIMITS:
                config = Config(qt_min=qt_min, bt_min=bt_min, tt_min=tt_min)
                for flat_early in (False, True):
                    leaf_only = {}
                    for state in states:
                        if state[2] == 8 and state[3] == 8:
                            leaf_only[state] = True
                            continue
                        splits = [code for code in option_children(state) if allowed(state, code, config)]
                        if flat_early:
                            splits = [code for code in splits if code == canonical_code(state)]
                        leaf_sure = all(leaf_only[kid] for kid in option_children(state)[canonical_code(state)])
                        leaf_only[state] = leaf_sure and not splits
                        if not splits and not leaf_sure:
                            failures.append((qt_min, bt_min, tt_min, flat_early, state))
    return 2 * len(LIMITS) ** 3, failures


def main():
    parser = argparse.ArgumentParser(description="Records and trees must not depend on the walk order.")
    parser.add_argument("--fault", action="store_true",
                        help="let early termination follow the parent's flatness, which must be caught")
    args = parser.parse_args()

    failed = 0
    for texture, candidates, seed, settings in CASES:
        for early_term in (0, 1):
            summary, problems = run_case(texture, candidates, seed, settings, early_term, args.fault)
            print(f"{'FAIL' if problems else 'ok  '} {summary}")
            for problem in problems:
                print(f"     {problem}")
            failed += bool(problems)

    sets, failures = options_always_exist()
    print(f"{'FAIL' if failures else 'ok  '} every state has an option under {sets} depth-limit and flatness sets"
          + (f", not under {len(failures)}, first {failures[0]}" if failures else ""))
    failed += bool(failures)

    total = 2 * len(CASES) + 1
    print(f"{total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
