#!/usr/bin/env python3
# ============================================================================
# placeholder_inverted.py : directed trace of a late delivery clear
# ============================================================================

import argparse
import json
import sys

SIGNALS = [("pix_clk", 1), ("pix_rst_n", 1), ("port_read_data", 192), ("ring_clk", 1),
           ("ring_in_data", 8), ("ring_in_frame", 1), ("ring_rst_n", 1), ("start_of_frame_address", 1)]

ORIGINAL_DELIVERING = "u_island.u_ring_node.delivering"
MUTANT_DELIVERING   = "u_ring_node.delivering"
PORT_READ           = "u_island.u_table_port.port_read"


def write_trace(path, status_index, frames):
    steps = []

    # Six pixel edges to a ring period, the ring edge on the sixth
    def ring_period(reset_n, frame, data):
        for edge in range(6):
            steps.append({"pix_clk": 1, "ring_clk": int(edge == 5), "pix_rst_n": reset_n,
                          "ring_rst_n": reset_n, "ring_in_data": data, "ring_in_frame": frame,
                          "start_of_frame_address": 0, "port_read_data": int("12345678" * 6, 16)})

    # Resets, then idle
    for _ in range(10):
        ring_period(0, 0, 0)
    for _ in range(6):
        ring_period(1, 0, 0)

    # Back-to-back table reads of knot 0x10 on curve 0
    frame = [0x00, 0x04, 0x00, 0x10] + [0x00] * (status_index - 3)
    for _ in range(frames):
        for byte in frame:
            ring_period(1, 1, byte)
        ring_period(1, 0, 0)
    for _ in range(20):
        ring_period(1, 0, 0)

    trace = {"format": "Yosys Witness Trace", "generator": "formal/mutants/placeholder_inverted.py", "clocks": [],
             "signals": [{"path": ["\\" + name], "width": width, "offset": 0, "init_only": False}
                         for name, width in SIGNALS],
             "steps": [{"bits": "".join(format(step[name], "0%db" % width) for name, width in reversed(SIGNALS))}
                       for step in steps]}
    with open(path, "w") as handle:
        json.dump(trace, handle, indent=0)


def check_dump(path):
    codes = {}
    scope = []
    values = {}
    late = False
    read_after_late = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                codes.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
            elif words[0].startswith("#"):
                if values.get(MUTANT_DELIVERING) == "1" and values.get(ORIGINAL_DELIVERING) == "0":
                    late = True
                if late and values.get(PORT_READ, "0").strip("0"):
                    read_after_late = True
            elif words[0][0] == "b":
                for name in codes.get(words[1], []):
                    values[name] = words[0][1:]
            elif words[0][0] in "01xz":
                for name in codes.get(words[0][1:], []):
                    values[name] = words[0][0]
    for name in (ORIGINAL_DELIVERING, MUTANT_DELIVERING, PORT_READ):
        if name not in values:
            print("placeholder_inverted: %s is not in the dump" % name)
            return False
    print("placeholder_inverted: late clear %s, tile read after it %s"
          % ("seen" if late else "not seen", "seen" if read_after_late else "not seen"))
    return late and read_after_late


parser = argparse.ArgumentParser()
parser.add_argument("--trace")
parser.add_argument("--check")
parser.add_argument("--status-index", type=int, default=20)
parser.add_argument("--frames", type=int, default=2)
arguments = parser.parse_args()

if arguments.trace:
    write_trace(arguments.trace, arguments.status_index, arguments.frames)
if arguments.check:
    sys.exit(0 if check_dump(arguments.check) else 1)
