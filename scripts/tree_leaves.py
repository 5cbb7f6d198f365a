#!/usr/bin/env python3
# Leaf drivers of a clock tree and the balancing cells above them

import argparse
import collections
import re
import sys

CLOCK_CELL = re.compile(r"__(clkbuf|clkdlybuf4s\d+|s?dlclkp)_\d+$")
REGISTER = re.compile(r"__s?df\w*_\d+$")
BALANCE = re.compile(r"^(ring_)?clk_balance_\d+_\d+$")
RECORDS = {"die", "blockage", "pin", "cell", "macro", "macro_pin", "net"}


def fail(message):
    print(f"tree_leaves: {message}", file=sys.stderr)
    sys.exit(1)


# Read the picture data that flow/picture.tcl writes
def read_data(path):
    cells = {}
    loads = collections.defaultdict(list)
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] not in RECORDS:
                fail(f"{path}:{number}: unparsed line")
            if fields[0] == "cell":
                if len(fields) != 7:
                    fail(f"{path}:{number}: a cell needs a name, a master and a box")
                x0, y0, x1, y1 = map(float, fields[3:7])
                cells[fields[1]] = (fields[2], (x0 + x1) / 2, (y0 + y1) / 2)
            elif fields[0] == "net" and len(fields) > 2 and fields[2] == "CLOCK":
                drivers = [term.split(":")[1] for term in fields[3:] if term.startswith("o:")]
                if len(drivers) != 1:
                    continue
                loads[drivers[0]] += [term.split(":")[1] for term in fields[3:] if term.startswith("i:")]
    return cells, loads


# Walk down from the root buffer, counting clock cells and balancing cells
def leaf_drivers(cells, loads, root):
    if root not in cells:
        fail(f"no root buffer {root} in the data")
    leaves = []
    stack = [(root, 0, 0)]
    while stack:
        name, level, balance = stack.pop()
        balance += 1 if BALANCE.match(name.replace("\\", "")) else 0
        below = [load for load in loads.get(name, []) if load in cells]
        registers = [load for load in below if REGISTER.search(cells[load][0])]
        if registers:
            leaves.append((name, level, balance, registers))
        stack += [(load, level + 1, balance) for load in below if CLOCK_CELL.search(cells[load][0])]
    if not leaves:
        fail(f"no register hangs below {root}")
    return leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", help="picture data of make tree_picture (tree_picture.txt)")
    parser.add_argument("--root", default="clk_root_buffer")
    parser.add_argument("--below", type=float, help="also list registers whose centre lies below this y, in um")
    args = parser.parse_args()
    cells, loads = read_data(args.data)
    leaves = leaf_drivers(cells, loads, args.root)

    # Leaf drivers by balancing cells above them
    counts = collections.Counter(balance for name, level, balance, registers in leaves)
    print(f"{len(leaves)} leaf drivers below {args.root}")
    for balance in sorted(counts):
        print(f"  {counts[balance]} with {balance} balancing cells above")

    # The leaves that the balancing left alone
    for name, level, balance, registers in sorted(leaves, key=lambda leaf: leaf[0]):
        if balance:
            continue
        master, x, y = cells[name]
        first = registers[0].replace("\\", "")
        print(f"no balancing cell: {name.replace(chr(92), '')} {master.split('__')[-1]} at ({x:.0f}, {y:.0f}) um, "
              f"level {level}, {len(registers)} registers such as {first}")

    # Registers below a line
    if args.below is not None:
        low = sorted(name for name, (master, x, y) in cells.items() if REGISTER.search(master) and y < args.below)
        print(f"{len(low)} registers with their centre below y = {args.below} um")
        for name in low:
            print(f"  {name.replace(chr(92), '')}")


if __name__ == "__main__":
    main()
