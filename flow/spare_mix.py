#!/usr/bin/env python3
# ============================================================================
# spare_mix.py : spare cell mix from the restricted ECO patch
# ============================================================================
"""Count the cells of a patch from eco_patch.py by grading tile and type, and the clock gates of
the registers that it changes or adds, and write them as flow/spare_plan.tcl."""

import argparse
import re
import sys
from collections import defaultdict

TILES = ("grade_rotation", "grade_hue_gain", "grade_luma_gain")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def tcl_words(text):
    """Top-level words of a Tcl list, braces kept off."""
    words = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
        elif char.isspace() and not depth:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def plain(name):
    return name.replace("\\", "")


def tile_of(name):
    match = re.match(r"u_([a-z_]+)\.", plain(name))
    return match.group(1) if match and match.group(1) in TILES else None


def read_patch(path):
    cells = {}
    drivers = {}
    registers = []
    connects = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = tcl_words(line)
        if words[0] == "cell":
            name, master, pins = words[1], words[2], tcl_words(words[3])
            connections = dict(zip(pins[0::2], (tcl_words(ref) for ref in pins[1::2])))
            cells[name] = (master, connections)
            for pin, ref in connections.items():
                if pin in OUTPUT_PINS and ref[0] == "net":
                    drivers[ref[1]] = name
        elif words[0] == "register":
            registers.append((plain(words[1]), words[2], tcl_words(words[3])))
        elif words[0] == "connect":
            connects.append((plain(words[1]), words[2], tcl_words(words[3])))
    return cells, drivers, registers, connects


def read_clock_gates(path, names):
    """The clock gate behind each named register's CLK pin, through buffers and inverters."""
    driver = {}
    inputs = defaultdict(list)
    clock_net = {}
    master_of = {}
    cell = None
    for line in open(path):
        field = line.rstrip("\n").split("\t")
        if field[0] == "cell":
            cell = plain(field[1])
            master_of[cell] = field[2]
        elif field[0] == "pin" and cell is not None:
            if field[2] == "output":
                driver[field[3]] = cell
            else:
                inputs[cell].append(field[3])
            if field[1] == "CLK" and cell in names:
                clock_net[cell] = field[3]
    gates = {}
    for name in names:
        net = clock_net.get(name)
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                gates[name] = "pix_clk"
                break
            if re.match(r"sg13g2_(buf|inv)_\d+$", master_of[source]):
                net = inputs[source][0]
                continue
            gates[name] = source
            break
        else:
            sys.exit(f"spare_mix: no clock source found for {name}")
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch.tcl of eco_patch.py, mapped to the spare types")
    parser.add_argument("--connectivity", required=True, help="connectivity.txt of flow/eco_base.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, drivers, registers, connects = read_patch(args.patch)

    # ---- cells by tile, from each sink back through the patch ----
    tile_of_cell = {}
    for sink, pin, ref in connects:
        tile = tile_of(sink)
        if tile is None:
            sys.exit(f"spare_mix: the patch changes {sink}, outside the grading tiles")
        queue = []
        if ref[0] == "net" and ref[1] in drivers:
            queue.append(drivers[ref[1]])
        while queue:
            name = queue.pop()
            if name in tile_of_cell:
                if tile_of_cell[name] != tile:
                    sys.exit(f"spare_mix: {name} serves both {tile_of_cell[name]} and {tile}")
                continue
            tile_of_cell[name] = tile
            for other_pin, other_ref in cells[name][1].items():
                if other_pin not in OUTPUT_PINS and other_ref[0] == "net" and other_ref[1] in drivers:
                    queue.append(drivers[other_ref[1]])
    loose = sorted(set(cells) - set(tile_of_cell))
    if loose:
        sys.exit(f"spare_mix: {len(loose)} patch cells reach no sink, first {loose[0]}")

    # Base nets that each tile's cones read: where the sum-stage logic gets its operands.
    reads = {tile: set() for tile in TILES}
    for name, tile in tile_of_cell.items():
        for pin, ref in cells[name][1].items():
            if pin not in OUTPUT_PINS and ref[0] == "net" and not ref[1].startswith("eco_net_"):
                reads[tile].add(ref[1])

    need = {tile: defaultdict(int) for tile in TILES}
    for name, tile in tile_of_cell.items():
        need[tile][cells[name][0]] += 1
    for name, master, origin in registers:
        need[tile_of(name)][master] += 1

    # ---- clock gates of the changed and added registers ----
    added = {name for name, _, _ in registers}
    changed = sorted({sink for sink, _, _ in connects} - added)
    gates = read_clock_gates(args.connectivity, set(changed))
    stages = defaultdict(set)
    for name in changed:
        stages[tile_of(name)].add(gates[name])
    for name, master, origin in registers:
        if origin[0] != "gate":
            sys.exit(f"spare_mix: {name} is clocked from {origin}, not from a clock gate")
        stages[tile_of(name)].add(plain(origin[1]))
    numbers = set()
    for tile, names in stages.items():
        for gate in names:
            match = re.search(r"u_stage_(\d+)_gate", gate)
            if not match:
                sys.exit(f"spare_mix: {gate} is not a stage clock gate")
            numbers.add(int(match.group(1)))

    # ---- write ----
    with open(args.out, "w") as out:
        out.write("# ============================================================================\n")
        out.write("# spare_plan.tcl : spare cell needs of the rounding change\n")
        out.write("# ============================================================================\n")
        out.write("# Generated by flow/spare_mix.py (make spare-mix) from the ECO patch mapped to the spare\n")
        out.write("# types. Do not edit: make spare-mix fails while this file differs from a fresh copy.\n")
        out.write("set SPARE_PATCH_CELLS [dict create \\\n")
        for tile in TILES:
            items = " ".join(f"{master} {count}" for master, count in sorted(need[tile].items()))
            out.write(f"  {tile:<16} {{{items}}} \\\n")
        out.write("]\n")
        out.write(f"set SPARE_PATCH_STAGES {{{' '.join(str(n) for n in sorted(numbers))}}}\n")
        out.write("# Base nets that the cones read, by tile\n")
        out.write("set SPARE_PATCH_READS [dict create \\\n")
        for tile in TILES:
            names = sorted(reads[tile])
            out.write(f"  {tile} {{\n")
            for k in range(0, len(names), 4):
                out.write("    " + " ".join("{" + n + "}" for n in names[k:k + 4]) + "\n")
            out.write("  } \\\n")
        out.write("]\n")
    total = sum(sum(counts.values()) for counts in need.values())
    print(f"spare_mix: {total} cells of the patch, stages {sorted(numbers)}")
    for tile in TILES:
        print(f"  {tile:<16} " + ", ".join(f"{m} {n}" for m, n in sorted(need[tile].items())))


if __name__ == "__main__":
    main()
