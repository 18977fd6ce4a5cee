#!/usr/bin/env python3
# ============================================================================
# check_provision.py : ECO provision of the grading tiles
# ============================================================================
"""Checks the path report of flow/report_paths.tcl against the ECO provision: setup slack of the
grading tiles' final sum stage and clock leaves with room for a new register in each of them.
The channels' density over their rows, as the specification defines it, is layout-check's."""
import sys

SUM_SLACK_NS = 0.7
GRADING_TILES = ("grade_rotation", "grade_hue_gain", "grade_luma_gain")


def sections(path):
    blocks, current = [], None
    for line in open(path):
        words = line.split()
        if not words:
            current = None
            continue
        if current is None:
            current = {"header": words, "rows": {}}
            blocks.append(current)
            continue
        if len(words) != len(current["header"]):
            sys.exit(f"{path}: unparsed line: {line.rstrip()}")
        current["rows"][words[0]] = dict(zip(current["header"][1:], words[1:]))
    return {block["header"][0] + ":" + block["header"][1]: block["rows"] for block in blocks}


def number(rows, key, column, path):
    try:
        return float(rows[key][column])
    except (KeyError, ValueError):
        sys.exit(f"{path}: no {column} for {key}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_provision.py path_groups.txt")
    path = sys.argv[1]
    found = sections(path)
    for name in ("group:slack_ns", "tile:leaf_nets"):
        if name not in found:
            sys.exit(f"{path}: section {name.split(':')[1]} missing")

    failures = []
    slack = number(found["group:slack_ns"], "grading_tile_sum", "slack_ns", path)
    print(f"grading_tile_sum slack {slack:.3f} ns (at least {SUM_SLACK_NS})")
    if slack < SUM_SLACK_NS:
        failures.append(f"sum stage slack {slack:.3f} ns")
    for tile in GRADING_TILES:
        room = number(found["tile:leaf_nets"], tile, "with_room", path)
        print(f"{tile:16s} clock leaves with room {room:.0f}")
        if room < 1:
            failures.append(f"{tile} has no clock leaf with room")

    if failures:
        print("FAIL " + "; ".join(failures))
        sys.exit(1)
    print("PASS ECO provision")


if __name__ == "__main__":
    main()
