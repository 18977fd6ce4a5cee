#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : logic of a new netlist missing from the base database
# ============================================================================
"""Compare a new synthesized netlist with the base database, register by register, and write the
cells that the database lacks as a patch for flow/eco.tcl.

Both designs are simulated on the same random words at their registers, SRAM outputs and input
ports (scan_en and test_mode held at 0). A register, SRAM input or output port whose input word
differs, or that reads a register the base lacks, is changed. Its fan-in cone is copied from the
new netlist back to the first nets whose words some base net already carries, so only the logic
that differs is added. The words only guide the cut: the sign-off equivalence check proves the
result."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1
FUNCTIONAL_ZERO = {"scan_en", "test_mode"}
BUFFER_FANOUT = 4
FANOUT_LIMIT = 8


# ---- Liberty -------------------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = text[match.end():block_end(text, match.end())]
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def block_end(text, start):
    depth = 1
    index = start
    while depth:
        brace = re.compile(r"[{}]").search(text, index)
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
    return index - 1


def compile_function(function, inputs):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v[{m.group(1)!r}]", expression)
    expression = re.sub(r"\)\s+(?=[v(~])", ") & ", expression)
    if expression.strip() in ("0", "1"):
        return (lambda v, c=int(expression): MASK if c else 0)
    return eval(f"lambda v: ({expression}) & MASK")


# ---- designs -------------------------------------------------------------------------------------
class Design:
    """Cells with pin-to-net maps, the driver of every net and its loads."""

    def __init__(self):
        self.cells = {}            # name -> {"master", "pins": {pin: net}, "x", "y"}
        self.inputs = {}           # port -> net
        self.outputs = {}          # port -> net
        self.driver = {}           # net -> (cell, pin)
        self.loads = defaultdict(list)
        self.constant = {}         # net -> 0 or 1
        self.clock_nets = set()

    def index(self, library):
        for name, cell in self.cells.items():
            pins = library[cell["master"]]["pins"] if cell["master"] in library else {}
            for pin, net in cell["pins"].items():
                if pins.get(pin, ("input",))[0] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def plain(name):
    return name.replace("\\", "")


def read_base(path):
    design = Design()
    cell = None
    for line in open(path):
        field = line.rstrip("\n").split("\t")
        if field[0] == "port":
            target = design.inputs if field[2] == "INPUT" else design.outputs
            if field[3] != "-":
                target[field[1]] = field[3]
        elif field[0] == "cell":
            cell = {"master": field[2], "pins": {}, "x": float(field[3]), "y": float(field[4]),
                    "odb": field[1]}
            design.cells[plain(field[1])] = cell
        elif field[0] == "pin":
            cell["pins"][field[1]] = field[3]
            if field[4] == "CLOCK":
                design.clock_nets.add(field[3])
    return design


def read_new(path, top):
    module = json.load(open(path))["modules"][top]
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], item[0])):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
    design = Design()

    def net_of(bit):
        if bit in ("0", "1"):
            net = f"const_{bit}"
            design.constant[net] = int(bit)
            return net
        if bit in ("x", "z"):
            net = "const_0"
            design.constant[net] = 0
            return net
        return names.get(bit, f"bit_{bit}")

    for port, item in module["ports"].items():
        for index, bit in enumerate(item["bits"]):
            label = port if len(item["bits"]) == 1 else f"{port}[{index}]"
            (design.inputs if item["direction"] == "input" else design.outputs)[label] = net_of(bit)
    for name, item in module["cells"].items():
        pins = {}
        for pin, bits in item["connections"].items():
            for index, bit in enumerate(bits):
                pins[pin if len(bits) == 1 else f"{pin}[{index}]"] = net_of(bit)
        design.cells[name] = {"master": item["type"], "pins": pins, "x": None, "y": None}
    return design


# ---- simulation ------------------------------------------------------------------------------------
def word(label):
    return random.Random(label).getrandbits(WIDTH)


def simulate(design, library, functions, aliases={}):
    value = dict((net, MASK if bit else 0) for net, bit in design.constant.items())
    for port, net in design.inputs.items():
        value[net] = 0 if port in FUNCTIONAL_ZERO else word("port " + port)
    for name, cell in design.cells.items():
        info = library.get(cell["master"])
        if info is None:
            sys.exit(f"eco_patch: {name} is a {cell['master']}, which no Liberty file given describes")
        if info["sequential"]:
            for pin, net in cell["pins"].items():
                direction, function = info["pins"].get(pin.split("[")[0], ("input", None))
                if direction != "output":
                    continue
                label = "cell " + aliases.get(name, name)
                if function in ("IQN", "QN"):
                    value[net] = MASK ^ word(label + "/Q")
                else:
                    value[net] = word(label + "/" + ("Q" if function == "IQ" else pin))
    pending = [net for net in design.driver if net not in value]
    for start in pending:
        stack = [start]
        opened = set()
        while stack:
            net = stack[-1]
            if net in value:
                stack.pop()
                continue
            name, pin = design.driver[net]
            cell = design.cells[name]
            inputs = [n for p, n in cell["pins"].items() if n != net and p != pin]
            missing = [n for n in inputs if n not in value and n in design.driver]
            if missing:
                if net in opened:
                    sys.exit(f"eco_patch: combinational loop through {name}")
                opened.add(net)
                stack.extend(missing)
                continue
            arguments = {p: value.get(n, 0) for p, n in cell["pins"].items() if p != pin}
            value[net] = functions[(cell["master"], pin)](arguments)
            stack.pop()
    return value


# ---- the patch ---------------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="connectivity.txt of flow/eco_base.tcl")
    parser.add_argument("--new", required=True, help="the new netlist as Yosys JSON")
    parser.add_argument("--top", default="sarez_scc")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scan-master", action="append", default=[],
                        help="FROM=TO, the scan twin that a new register takes in the database")
    parser.add_argument("--remap", metavar="LIBERTY",
                        help="map the copied logic again with ABC, against this Liberty")
    parser.add_argument("--remap-script", default="+strash;dch;map -a;topo")
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--allow-only", nargs="*", default=[],
                        help="the remap may use these cells alone (the spare types)")
    args = parser.parse_args()
    if args.allow_only:
        remap_cells = read_liberty([args.remap]) if args.remap else {}
        args.dont_use += sorted(name for name in remap_cells if name not in args.allow_only)

    library = read_liberty(args.liberty)
    functions = {}
    for master, info in library.items():
        inputs = [p for p, (d, f) in info["pins"].items() if d == "input"]
        for pin, (direction, function) in info["pins"].items():
            if direction == "output" and function and not info["sequential"]:
                functions[(master, pin)] = compile_function(function, inputs)

    base = read_base(args.base)
    new = read_new(args.new, args.top)
    base.index(library)
    new.index(library)
    base_value = simulate(base, library, functions)
    new_value = simulate(new, library, functions)

    report = []
    registers_base = {n for n, c in base.cells.items() if library.get(c["master"], {}).get("sequential")}
    registers_new = {n for n, c in new.cells.items() if library.get(c["master"], {}).get("sequential")}
    added_registers = sorted(registers_new - registers_base)
    removed_registers = sorted(n for n in registers_base - registers_new
                               if not n.startswith("scan_lockup_") and not n.startswith("spare_"))

    # ---- added registers that equal a base register ----
    # Synthesis merges registers of equal next state and clock, and may merge others in the new
    # netlist: such a register is taken as the base register that it equals.
    base_by_state = {}
    for name in sorted(registers_base):
        cell = base.cells[name]
        if "D" in cell["pins"]:
            key = (base_value.get(cell["pins"]["D"], 0), base_value.get(cell["pins"].get("RESET_B"), MASK),
                   plain(clock_origin(base, library, cell["pins"].get("CLK"))))
            base_by_state.setdefault(key, name)
    aliases = {}
    for name in added_registers:
        cell = new.cells[name]
        key = (new_value.get(cell["pins"].get("D"), 0), new_value.get(cell["pins"].get("RESET_B"), MASK),
               plain(clock_origin(new, library, cell["pins"].get("CLK"))))
        if key in base_by_state:
            aliases[name] = base_by_state[key]
    if aliases:
        new_value = simulate(new, library, functions, aliases)
    added_registers = [name for name in added_registers if name not in aliases]
    for name, twin in aliases.items():
        report.append(f"  register {name} equals the base's {twin}")

    # ---- nets that read an added register ----
    # No base net can carry such a net's function, however equal the words look: a carry that reaches a
    # high bit only on a long run of ones went unseen in the words, and run 11 matched four such nets.
    fresh = set()
    queue = [new.cells[name]["pins"][pin] for name in added_registers for pin in ("Q", "Q_N")
             if pin in new.cells[name]["pins"]]
    while queue:
        net = queue.pop()
        if net in fresh:
            continue
        fresh.add(net)
        for cell, pin in new.loads.get(net, []):
            if library[new.cells[cell]["master"]]["sequential"]:
                continue
            queue.extend(n for p, n in new.cells[cell]["pins"].items()
                         if library[new.cells[cell]["master"]]["pins"].get(p, ("input",))[0] == "output")

    # ---- changed sinks: register, macro and clock-gate inputs, output ports ----
    changed = []
    ignored_pins = {"CLK", "SCD", "SCE", "SCE_N", "GATE_N"}
    for name in sorted(registers_new & registers_base):
        for pin, net in new.cells[name]["pins"].items():
            if library[new.cells[name]["master"]]["pins"].get(pin.split("[")[0], ("input",))[0] == "output":
                continue
            if pin.split("[")[0] in ignored_pins or net in new.clock_nets:
                continue
            base_net = base.cells[name]["pins"].get(pin)
            if base_net is None:
                sys.exit(f"eco_patch: {name}/{pin} is missing in the base database")
            if new_value.get(net, 0) != base_value.get(base_net, 0) or net in fresh:
                changed.append((name, pin, net))
    for port, net in new.outputs.items():
        if port.startswith("scan_out"):
            continue
        if new_value.get(net, 0) != base_value.get(base.outputs.get(port), 0):
            sys.exit(f"eco_patch: output {port} differs; a port patch is not supported")
    for name in added_registers:
        for pin, net in new.cells[name]["pins"].items():
            if library[new.cells[name]["master"]]["pins"].get(pin, ("input",))[0] == "input" and pin != "CLK":
                changed.append((name, pin, net))

    # ---- cut points: base nets by word ----
    by_word = defaultdict(list)
    for net, value in base_value.items():
        if net in base.clock_nets or value in (0, MASK):
            continue
        by_word[value].append(net)

    def distance(net, x, y):
        name, _ = base.driver.get(net, (None, None))
        if name is None:
            return 1e6
        cell = base.cells[name]
        penalty = 100.0 if cell["master"].startswith("sg13g2_dlygate") else 0.0
        return abs(cell["x"] - x) + abs(cell["y"] - y) + penalty

    copied = {}        # new net -> reference
    cells = []         # (name, master, {pin: reference}, anchors)
    ties = {}
    order = []

    def reference(net, x, y):
        if net in copied:
            return copied[net]
        if net in new.constant or new_value.get(net) in (0, MASK):
            bit = 1 if new_value.get(net, new.constant.get(net, 0) * MASK) == MASK else 0
            if bit not in ties:
                ties[bit] = ("tie", bit)
            copied[net] = ties[bit]
            return ties[bit]
        candidates = by_word.get(new_value[net]) if net not in fresh else None
        if candidates:
            best = min(candidates, key=lambda n: distance(n, x, y))
            copied[net] = ("base", best)
            return copied[net]
        driver, pin = new.driver.get(net, (None, None))
        if driver is None:
            sys.exit(f"eco_patch: {net} has no driver and no match in the base database")
        if driver in added_registers:
            copied[net] = ("register", driver, pin)
            return copied[net]
        if library[new.cells[driver]["master"]]["sequential"]:
            sys.exit(f"eco_patch: {net} comes from {driver}, which matches nothing in the base database")
        # A buffer of ABC's that drives few loads carries no logic and no needed strength, so the patch
        # takes its input instead. One that drives more is kept: without it a size-1 gate drove 17 loads.
        if re.match(r"sg13g2_buf_\d+$", new.cells[driver]["master"]) and len(new.loads[net]) < BUFFER_FANOUT:
            copied[net] = reference(new.cells[driver]["pins"]["A"], x, y)
            return copied[net]
        # A base net of the opposite polarity costs one inverter.
        inverted = by_word.get(MASK ^ new_value[net]) if net not in fresh else None
        if inverted:
            best = min(inverted, key=lambda n: distance(n, x, y))
            index = len(cells)
            copied[net] = ("new", index)
            cells.append((driver, "sg13g2_inv_1", {"A": ("base", best), "Y": ("new", index)}))
            return copied[net]
        index = len(cells)
        copied[net] = ("new", index)
        cells.append(None)
        connections = {pin: ("new", index)}
        for other, other_net in new.cells[driver]["pins"].items():
            if other != pin:
                connections[other] = reference(other_net, x, y)
        cells[index] = (driver, new.cells[driver]["master"], connections)
        return copied[net]

    sinks = []
    for name, pin, net in changed:
        cell = base.cells.get(name)
        x, y = (cell["x"], cell["y"]) if cell else (None, None)
        sinks.append((name, pin, net, x, y))
    # A new register is placed among the base registers and SRAMs that its cone starts from.
    register_place = {}
    for name in added_registers:
        places = []
        for pin, net in new.cells[name]["pins"].items():
            if pin not in ("CLK", "Q", "Q_N"):
                places += cone_places(new, base, library, net)
        if not places:
            sys.exit(f"eco_patch: no base register feeds the added register {name}")
        register_place[name] = mean(places)
    for index, (name, pin, net, x, y) in enumerate(sinks):
        if x is None:
            sinks[index] = (name, pin, net, *register_place[name])
    for name, pin, net, x, y in sinks:
        reference(net, x, y)
    sink_refs = [copied[net] for _, _, net, _, _ in sinks]
    copied_cells = len(cells)
    if args.remap and cells:
        folder = os.path.join(os.path.dirname(os.path.abspath(args.patch)), "remap")
        cells, sink_refs = remap(cells, sink_refs, args.remap, args.remap_script, args.dont_use, folder)

    # ---- fanout of the base nets ----
    # A base net that the patch reads may not end up over the kit's fanout limit: a buffer then takes the
    # patch's loads. Without it two base buffers reached 12 loads in run 11.
    patch_loads = defaultdict(list)
    for index, (source, master, connections) in enumerate(cells):
        for pin, ref in connections.items():
            if ref[0] == "base" and library[master]["pins"].get(pin, ("input",))[0] == "input":
                patch_loads[ref].append((index, pin))
    for index, ref in enumerate(sink_refs):
        if ref[0] == "base":
            patch_loads[ref].append((None, index))
    buffered = 0
    for ref, users in sorted(patch_loads.items()):
        present = [load for load in base.loads.get(ref[1], [])
                   if not base.cells[load[0]]["master"].startswith("sg13g2_antenna")]
        if len(present) + len(users) <= FANOUT_LIMIT:
            continue
        output = ("new", f"buffer_{buffered}")
        cells.append((f"fanout of {ref[1]}", "sg13g2_buf_2", {"A": ref, "X": output}))
        buffered += 1
        for index, pin in users:
            if index is None:
                sink_refs[pin] = output
            else:
                cells[index][2][pin] = output

    # ---- write ----
    def tcl(item):
        if item[0] == "new":
            return f"{{net eco_net_{item[1]}}}"
        if item[0] == "base":
            return f"{{net {{{item[1]}}}}}"
        if item[0] == "tie":
            return f"{{tie {item[1]}}}"
        return f"{{register {{{escape(item[1])}}} {item[2]}}}"

    scan = dict(item.split("=") for item in args.scan_master)
    with open(args.patch, "w") as out:
        out.write("# eco_patch.py: generated, do not edit\n")
        for index, (source, master, connections) in enumerate(cells):
            pins = " ".join(f"{pin} {tcl(ref)}" for pin, ref in sorted(connections.items()))
            out.write(f"cell eco_cell_{index} {master} {{{pins}}} {{{source}}}\n")
        for name in added_registers:
            cell = new.cells[name]
            master = scan.get(cell["master"], cell["master"])
            clock = new.cells[name]["pins"].get("CLK")
            clock_source = clock_origin(new, library, clock)
            x, y = register_place[name]
            out.write(f"register {{{escape(name)}}} {master} {{{clock_source}}} {x:.2f} {y:.2f}\n")
        for (name, pin, net, x, y), ref in zip(sinks, sink_refs):
            out.write(f"connect {{{escape(name)}}} {pin} {tcl(ref)} {x:.2f} {y:.2f}\n")
    added = len(cells)
    report.append(f"registers changed     {len({s[0] for s in sinks if s[0] in registers_base})}")
    report.append(f"registers added       {len(added_registers)}")
    report.append(f"registers removed     {len(removed_registers)}")
    report.append(f"pins reconnected      {len(sinks)}")
    report.append(f"logic cells copied    {copied_cells}")
    report.append(f"logic cells added     {added}")
    report.append(f"fanout buffers        {buffered}")
    report.append(f"tie cells             {len(ties)}")
    report.append(f"cut nets in the base  {sum(1 for r in copied.values() if r[0] == 'base')}")
    masters = defaultdict(int)
    for _, master, _ in cells:
        masters[master] += 1
    report.append("copied by cell:        " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())))
    for name, pin, net, x, y in sinks:
        report.append(f"  sink {name}/{pin}")
    for name in added_registers:
        report.append(f"  added register {name}")
    for name in removed_registers:
        report.append(f"  removed register {name}")
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:8]))
    if removed_registers:
        sys.exit("eco_patch: registers of the base are missing in the new netlist; not supported")


def remap(cells, outputs, liberty, script, dont_use, folder):
    """The copied cells mapped again by ABC, with the cut nets as inputs and the sinks' nets as outputs."""
    os.makedirs(folder, exist_ok=True)
    names = {}

    def name_of(ref):
        if ref[0] == "tie":
            return "1'b1" if ref[1] else "1'b0"
        if ref not in names:
            names[ref] = {"new": "n", "base": "b", "register": "r"}[ref[0]] + str(len(names))
        return names[ref]

    body = []
    for index, (source, master, connections) in enumerate(cells):
        pins = ", ".join(f".{pin}({name_of(ref)})" for pin, ref in sorted(connections.items()))
        body.append(f"  {master} c{index} ({pins});")
    for index, ref in enumerate(outputs):
        body.append(f"  assign o{index} = {name_of(ref)};")
    inputs = [name for ref, name in names.items() if ref[0] != "new"]
    wires = [name for ref, name in names.items() if ref[0] == "new"]
    ports = inputs + [f"o{index}" for index in range(len(outputs))]
    with open(os.path.join(folder, "copied.v"), "w") as out:
        out.write(f"module patch ({', '.join(ports)});\n")
        out.write("".join(f"  input {name};\n" for name in inputs))
        out.write("".join(f"  output o{index};\n" for index in range(len(outputs))))
        out.write("".join(f"  wire {name};\n" for name in wires))
        out.write("\n".join(body) + "\nendmodule\n")
    excluded = " ".join(f"-dont_use {cell}" for cell in dont_use)
    commands = (f"read_liberty -ignore_miss_func {liberty}; read_verilog {folder}/copied.v; hierarchy -top patch; "
                f"flatten; techmap; opt -purge; abc -liberty {liberty} {excluded} -script {script}; opt_clean -purge; "
                f"write_verilog -noattr {folder}/remapped.v; write_json {folder}/remapped.json")
    result = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"eco_patch: the ABC remap failed\n{result.stderr[-2000:]}")
    module = json.load(open(os.path.join(folder, "remapped.json")))["modules"]["patch"]

    by_name = {name: ref for ref, name in names.items() if ref[0] != "new"}
    by_bit = {}
    for port, item in module["ports"].items():
        if item["direction"] == "input":
            by_bit[item["bits"][0]] = by_name[port]
    net_refs = {}
    remapped = []

    def ref_of(bit):
        if bit in ("0", "1", "x"):
            return ("tie", 1 if bit == "1" else 0)
        if bit in by_bit:
            return by_bit[bit]
        if bit not in net_refs:
            net_refs[bit] = ("new", f"remap_{len(net_refs)}")
        return net_refs[bit]

    for name, item in sorted(module["cells"].items()):
        connections = {pin: ref_of(bits[0]) for pin, bits in item["connections"].items()}
        remapped.append(("remap " + name, item["type"], connections))
    sink_refs = [ref_of(module["ports"][f"o{index}"]["bits"][0]) for index in range(len(outputs))]
    return remapped, sink_refs


def mean(places):
    if not places:
        return (0.0, 0.0)
    return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))


def cone_places(new, base, library, net):
    places = []
    seen = set()
    queue = [net]
    while queue and len(seen) < 2000:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        name, pin = new.driver.get(net, (None, None))
        if name is None:
            continue
        if library[new.cells[name]["master"]]["sequential"]:
            if name in base.cells:
                places.append((base.cells[name]["x"], base.cells[name]["y"]))
            continue
        queue.extend(n for p, n in new.cells[name]["pins"].items() if p != pin)
    return places


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def clock_origin(design, library, net):
    """The clock gate or port behind a clock net, through buffers."""
    for _ in range(64):
        if net in design.inputs.values():
            return "port " + [p for p, n in design.inputs.items() if n == net][0]
        name, pin = design.driver.get(net, (None, None))
        if name is None:
            return "none"
        cell = design.cells[name]
        if library[cell["master"]]["sequential"]:
            return "gate " + escape(name)
        inputs = [n for p, n in cell["pins"].items() if p != pin]
        if len(inputs) != 1:
            return "cell " + escape(name)
        net = inputs[0]
    return "none"


if __name__ == "__main__":
    main()
