#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

BANKS = 8
WORDS = 256
REPOSITORY = Path(__file__).resolve().parent.parent

ROW = re.compile(r"^\{1'b([01]), 3'd([0-7]), 3'd([0-7])\}:\s*row = \{3'd([0-7]), 12'o([0-7]{4}), 12'o([0-7]{4}), "
                 r"8'd(\d{1,3}), 3'd([0-7]), 3'd([0-7]), 3'd([0-7]), 3'd([0-7])\};$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# states
# enumeration, parser and formula are kept apart from bank_map.py, so a fault in the generator cannot hide here

def fits(width, height):
    return min(width, height) >= 8 and max(width, height) <= 4 * min(width, height)


def kids_of(state):
    x, y, w, h, q = state
    options = []
    if q and w == h and w >= 16:
        options.append([(x, y, w // 2, h // 2, 1), (x + w // 2, y, w // 2, h // 2, 1),
                        (x, y + h // 2, w // 2, h // 2, 1), (x + w // 2, y + h // 2, w // 2, h // 2, 1)])
    if h >= 16:
        options.append([(x, y, w, h // 2, 0), (x, y + h // 2, w, h // 2, 0)])
    if w >= 16:
        options.append([(x, y, w // 2, h, 0), (x + w // 2, y, w // 2, h, 0)])
    if h >= 32:
        options.append([(x, y, w, h // 4, 0), (x, y + h // 4, w, h // 2, 0), (x, y + 3 * h // 4, w, h // 4, 0)])
    if w >= 32:
        options.append([(x, y, w // 4, h, 0), (x + w // 4, y, w // 2, h, 0), (x + 3 * w // 4, y, w // 4, h, 0)])
    kids = set()
    for option in options:
        if all(fits(k[2], k[3]) for k in option):
            kids.update(option)
    return sorted(kids)


def all_states():
    found = {(0, 0, 128, 128, 1)}
    todo = list(found)
    while todo:
        for kid in kids_of(todo.pop()):
            if kid not in found:
                found.add(kid)
                todo.append(kid)
    return sorted(found)


# package table

def read_table(package):
    lines = [line.strip() for line in package.read_text().splitlines()]
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("case ({quad, log_width, log_height})"))
        end = next(i for i in range(start, len(lines)) if lines[i] == "endcase")
    except StopIteration:
        fail(f"{package}: shape case not found")
    table = {}
    for number, line in enumerate(lines[start + 1:end], start + 2):
        if line == "default: row = '0;":
            continue
        match = ROW.match(line)
        if not match:
            fail(f"{package}:{number}: line not understood: {line}")
        quad, log_w, log_h, offset, x_octal, y_octal, base, x_drop, x_lift, y_drop, y_lift = match.groups()
        shape = (1 << int(log_w), 1 << int(log_h), int(quad))
        if shape in table:
            fail(f"{package}:{number}: shape {shape} given twice")
        table[shape] = dict(offset=int(offset),
                            x_weight=[int(d) for d in reversed(x_octal)],
                            y_weight=[int(d) for d in reversed(y_octal)],
                            base=int(base), x_drop=int(x_drop), x_lift=int(x_lift),
                            y_drop=int(y_drop), y_lift=int(y_lift))
    return table


def slot(state, table):
    row = table[state[2:]]
    x, y = state[0] // 8, state[1] // 8
    bank = row["offset"]
    for b in range(4):
        bank += row["x_weight"][b] * (x >> b & 1) + row["y_weight"][b] * (y >> b & 1)
    address = row["base"] + (((x >> row["x_drop"]) << row["x_lift"]) | ((y >> row["y_drop"]) << row["y_lift"]))
    return bank % BANKS, address % 256, address


# RTL function

TESTBENCH = """module bank_map_dump;
  import bank_map_pkg::*;
  bank_slot_t slot;
  initial begin
    for (int code = 0; code < 32768; code++) begin
      slot = bank_slot(code[3:0], code[7:4], code[10:8], code[13:11], code[14]);
      $display("slot %0d %0d %0d", code, slot.bank, slot.address);
    end
    $finish;
  end
endmodule
"""


def simulate(package):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    with tempfile.TemporaryDirectory() as work:
        bench = Path(work) / "bank_map_dump.sv"
        bench.write_text(TESTBENCH)
        binary = Path(work) / "bank_map_dump.vvp"
        build = subprocess.run(["iverilog", "-g2012", "-o", str(binary), str(package), str(bench)],
                               capture_output=True, text=True)
        if build.returncode != 0:
            fail(f"iverilog failed:\n{build.stdout}{build.stderr}")
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=600)
        if run.returncode != 0:
            fail(f"vvp failed:\n{run.stdout}{run.stderr}")
    result = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "slot":
            result[int(fields[1])] = (int(fields[2]), int(fields[3]))
    if len(result) != 32768:
        fail(f"simulation printed {len(result)} of 32768 slots")
    return result


def encode(state):
    x, y, w, h, q = state
    return (x // 8) | (y // 8) << 4 | (w.bit_length() - 1) << 8 | (h.bit_length() - 1) << 11 | q << 14


def main():
    parser = argparse.ArgumentParser(description="Check the cost-bank map of the walker states.")
    parser.add_argument("--package", type=Path, default=REPOSITORY / "rtl" / "bank_map_pkg.sv")
    parser.add_argument("--no-simulation", action="store_true", help="skip the comparison with the RTL function")
    args = parser.parse_args()

    states = all_states()
    shapes = sorted({s[2:] for s in states})
    table = read_table(args.package)
    missing = [shape for shape in shapes if shape not in table]
    if missing:
        fail(f"no row for shapes {missing}")
    extra = [shape for shape in table if shape not in shapes]

    errors = Counter()
    examples = []

    def report(kind, text):
        errors[kind] += 1
        if len(examples) < 12:
            examples.append(f"  {kind}: {text}")

    slots = {}
    for state in states:
        bank, address, raw = slot(state, table)
        if raw >= WORDS:
            report("address out of range", f"{state} -> {raw}")
        slots[state] = (bank, address)

    owners = {}
    for state, place in slots.items():
        if place in owners:
            report("shared word", f"{owners[place]} and {state} -> bank {place[0]} address {place[1]}")
        owners[place] = state

    small = large = 0
    for state in states:
        kids = kids_of(state)
        if len(kids) < 2:
            continue
        count = Counter(slots[kid][0] for kid in kids)
        limit = 1 if len(kids) <= BANKS else 2
        small += len(kids) <= BANKS
        large += len(kids) > BANKS
        for bank, number in count.items():
            if number > limit:
                report("bank conflict", f"{number} of the {len(kids)} children of {state} in bank {bank}")

    if not args.no_simulation:
        rtl = simulate(args.package)
        for state in states:
            if rtl[encode(state)] != slots[state]:
                report("RTL differs", f"{state}: RTL {rtl[encode(state)]}, table {slots[state]}")

    per_bank = Counter(bank for bank, _ in slots.values())
    top = Counter()
    for bank, address in slots.values():
        top[bank] = max(top[bank], address + 1)
    print(f"package       {args.package}")
    print(f"states        {len(states)} in {len(shapes)} shapes ({len(extra)} extra rows)")
    print(f"parents       {small} with 2 to 8 children, {large} with 9 to 14, "
          f"most children {max(len(kids_of(s)) for s in states)}")
    print("words used    " + " ".join(f"{per_bank[b]:4d}" for b in range(BANKS)) + f"   total {len(slots)} of {BANKS * WORDS}")
    print("highest + 1   " + " ".join(f"{top[b]:4d}" for b in range(BANKS)))
    print(f"RTL function  {'not simulated' if args.no_simulation else 'simulated, 32768 inputs'}")
    for kind in ("address out of range", "shared word", "bank conflict", "RTL differs"):
        print(f"{kind:22s}{errors[kind]}")
    if errors:
        print("\n".join(examples))
        print(f"FAIL: {sum(errors.values())} violations")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
