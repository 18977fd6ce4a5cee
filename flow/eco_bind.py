#!/usr/bin/env python3
# ============================================================================
# eco_bind.py : bind the ECO patch's gates to spare cells
# ============================================================================
"""Read a patch of eco_patch.py, mapped to the spare types, and the base database's connectivity, and
bind every new gate to a free cell of its function, and every new register to a spare flop on its
clock gate, nearest its drivers and loads. The free cells are the spares and the base's gates that the
patch leaves without loads (the old logic of the changed cones, which flow/eco_metal.tcl would otherwise
turn into spares where they stand). A gate of one grading unit takes only that unit's spares, the sparse
grid's and that unit's freed gates. Writes the bound patch for flow/eco_metal.tcl and the binding as a
report."""

import argparse
import math
import re
import sys
from collections import defaultdict

SPARE_PREFIX = "spare_"
GRID_PREFIX = "spare_grid_"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL_PINS = {"CLK", "GATE", "GATE_N"}
FIXED_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi", "sg13g2_antennanp"}
ROUNDS = 4


def drive(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else 1


def family(master):
    """The function of a cell: its master without the drive strength (sg13g2_a21oi_2 -> sg13g2_a21oi)."""
    return re.sub(r"_\d+$", "", master)


def tcl_words(text):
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


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ---- base database ----------------------------------------------------------------------------------
class Base:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(dict)
        self.ports = {}
        cell = None
        for line in open(path):
            field = line.rstrip("\n").split("\t")
            if field[0] == "port":
                self.ports[field[3]] = field[1]
            elif field[0] == "cell":
                cell = plain(field[1])
                self.cells[cell] = {"master": field[2], "x": float(field[3]), "y": float(field[4]), "odb": field[1]}
            elif field[0] == "pin":
                self.pins[cell][field[1]] = field[3]
                if field[2] == "output":
                    self.driver[field[3]] = (cell, field[1])
                else:
                    self.loads[field[3]].append((cell, field[1]))

    def place(self, name):
        cell = self.cells[name]
        return cell["x"], cell["y"]

    def clock_source(self, name):
        """The clock gate or port behind a cell's CLK pin, through the tree's buffers and inverters."""
        net = self.pins[name].get("CLK")
        for _ in range(64):
            if net is None:
                return "none"
            if net in self.ports and net not in self.driver:
                return "port " + self.ports[net]
            source = self.driver.get(net)
            if source is None:
                return "none"
            master = self.cells[source[0]]["master"]
            if re.match(r"sg13g2_(buf|inv)_\d+$", master):
                net = self.pins[source[0]].get("A")
                continue
            return "gate " + source[0]
        return "none"


# ---- patch ------------------------------------------------------------------------------------------
def read_patch(path):
    cells = []
    registers = []
    connects = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = tcl_words(line)
        if words[0] == "cell":
            pins = tcl_words(words[3])
            connections = {pin: tcl_words(ref) for pin, ref in zip(pins[0::2], pins[1::2])}
            cells.append({"name": words[1], "master": words[2], "pins": connections})
        elif words[0] == "register":
            registers.append({"name": plain(words[1]), "master": words[2], "origin": tcl_words(words[3]),
                              "x": float(words[4]), "y": float(words[5])})
        elif words[0] == "connect":
            connects.append({"sink": plain(words[1]), "pin": words[2], "ref": tcl_words(words[3]),
                             "x": float(words[4]), "y": float(words[5])})
    return cells, registers, connects


def freed_cells(base, cells, connects):
    """Base gates that the patch leaves without loads, found back from the changed pins as flow/eco_metal.tcl
    finds them: a net is live while it has a port, a load outside the freed cells (diodes do not count) or
    a reader in the patch; a gate all of whose output nets are dead is freed. Registers, clock gates,
    latches, macros, ties, diodes and spares never are."""
    rewired = {(connect["sink"], connect["pin"]) for connect in connects}
    read = set()
    for cell in cells:
        for pin, ref in cell["pins"].items():
            if pin not in OUTPUT_PINS and ref[0] == "net":
                read.add(ref[1])
    for connect in connects:
        if connect["ref"][0] == "net":
            read.add(connect["ref"][1])
    outputs = defaultdict(list)
    for net, (cell, pin) in base.driver.items():
        outputs[cell].append(net)

    def removable(name):
        cell = base.cells.get(name)
        if cell is None or name.startswith(SPARE_PREFIX) or cell["master"] in FIXED_MASTERS:
            return False
        if not cell["master"].startswith("sg13g2_") or SEQUENTIAL_PINS & set(base.pins[name]):
            return False
        return True

    freed = set()

    def live(net):
        if net in read or net in base.ports:
            return True
        for cell, pin in base.loads.get(net, []):
            if (cell, pin) in rewired or cell in freed or base.cells[cell]["master"] == "sg13g2_antennanp":
                continue
            return True
        return False

    queue = [base.pins[connect["sink"]].get(connect["pin"]) for connect in connects]
    while queue:
        net = queue.pop()
        if net is None or net not in base.driver:
            continue
        name = base.driver[net][0]
        if name in freed or not removable(name):
            continue
        if any(live(out) for out in outputs[name]):
            continue
        freed.add(name)
        queue += [n for pin, n in base.pins[name].items() if pin not in OUTPUT_PINS]
    return freed


def unit_of(name):
    """The grading unit of a base cell or a spare: u_grade_X.… and spare_grade_X_… give grade_X."""
    match = re.match(r"(?:u_|spare_)(grade_[a-z]+(?:_[a-z]+)?)[._]", name)
    if not match:
        return None
    unit = match.group(1)
    for known in ("grade_rotation", "grade_hue_gain", "grade_luma_gain"):
        if unit.startswith(known):
            return known
    return None


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# SRAM outlines (lower-left corner from the connectivity, the macro's size from its LEF), which wires go round.
MACRO_SIZE = {"RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78)}
MACROS = []


def detour(a, b):
    """Extra length of a wire from a to b that must go round an SRAM lying between them."""
    extra = 0.0
    for x0, y0, x1, y1 in MACROS:
        lo_x, hi_x = min(a[0], b[0]), max(a[0], b[0])
        lo_y, hi_y = min(a[1], b[1]), max(a[1], b[1])
        if lo_y < y0 and hi_y > y1 and hi_x > x0 and lo_x < x1:
            extra = max(extra, 2 * min(max(0.0, lo_x - x0), max(0.0, x1 - hi_x)))
        if lo_x < x0 and hi_x > x1 and hi_y > y0 and lo_y < y1:
            extra = max(extra, 2 * min(max(0.0, lo_y - y0), max(0.0, y1 - hi_y)))
    return extra


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1]) + detour(a, b)


def assign(items, spares, places, spare_place):
    """Items to spares of one master: nearest pairs first, then pairwise swaps while they shorten the sum."""
    pairs = sorted((distance(places[item], spare_place[spare]), item, spare) for item in items for spare in spares)
    bound = {}
    used = set()
    for d, item, spare in pairs:
        if item in bound or spare in used:
            continue
        bound[item] = spare
        used.add(spare)
    improved = True
    while improved:
        improved = False
        keys = sorted(bound)
        for i, a in enumerate(keys):
            for b in keys[i + 1:]:
                now = distance(places[a], spare_place[bound[a]]) + distance(places[b], spare_place[bound[b]])
                swapped = distance(places[a], spare_place[bound[b]]) + distance(places[b], spare_place[bound[a]])
                if swapped < now - 1e-6:
                    bound[a], bound[b] = bound[b], bound[a]
                    improved = True
    return bound


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--connectivity", required=True)
    parser.add_argument("--out", required=True, help="bound patch for flow/eco_metal.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = Base(args.connectivity)
    cells, registers, connects = read_patch(args.patch)
    for name, cell in base.cells.items():
        if cell["master"] in MACRO_SIZE:
            width, height = MACRO_SIZE[cell["master"]]
            MACROS.append((cell["x"], cell["y"], cell["x"] + width, cell["y"] + height))
    if not MACROS:
        sys.exit("eco_bind: no SRAM found in the connectivity")

    # A spare is free while its output is open: the grid's hold multiplexers drive their flops.
    spares = defaultdict(list)
    driving = {cell for cell, pin in base.driver.values()}
    for name, cell in base.cells.items():
        if name.startswith(SPARE_PREFIX) and (name not in driving or SEQUENTIAL_PINS & set(base.pins[name])):
            spares[cell["master"]].append(name)
    spare_place = {name: base.place(name) for names in spares.values() for name in names}

    # Free cells of each function: spare logic cells, and the gates that the patch frees.
    freed = freed_cells(base, cells, connects)
    free_by_family = defaultdict(list)
    for master, names in spares.items():
        free_by_family[family(master)] += names
    for name in sorted(freed):
        free_by_family[family(base.cells[name]["master"])].append(name)
        spare_place[name] = base.place(name)

    # A two-input gate short of free cells takes a free and-or-invert cell with one input doubled:
    # a21oi(a, a, b) is nor2(a, b) and o21ai(a, a, b) is nand2(a, b).
    need = defaultdict(int)
    for cell in cells:
        need[family(cell["master"])] += 1
    substitutes = []
    for short, wide in (("sg13g2_nor2", "sg13g2_a21oi"), ("sg13g2_nand2", "sg13g2_o21ai")):
        missing = need[short] - len(free_by_family.get(short, []))
        surplus = len(free_by_family.get(wide, [])) - need[wide]
        if missing <= 0:
            continue
        if surplus < missing:
            sys.exit(f"eco_bind: {need[short]} {short} needed, {len(free_by_family.get(short, []))} free, "
                     f"and {surplus} {wide} to spare")
        for cell in [c for c in cells if family(c["master"]) == short][-missing:]:
            a, b = cell["pins"]["A"], cell["pins"]["B"]
            cell["master"] = wide + "_1"
            cell["pins"] = {"A1": a, "A2": a, "B1": b, "Y": cell["pins"]["Y"]}
            substitutes.append(f"{cell['name']}: {short} as {wide} with A1 and A2 joined")
        need[short] -= missing
        need[wide] += missing

    # ---- registers: spare flops on the same clock gate ----
    report = []
    register_bound = {}
    used = set()
    for register in registers:
        origin = register["origin"]
        wanted = plain(" ".join(origin))
        candidates = [s for s in spares.get(register["master"], [])
                      if s not in used and base.clock_source(s) == wanted]
        if not candidates:
            sys.exit(f"eco_bind: no free {register['master']} spare on {wanted} for {register['name']}")
        place = (register["x"], register["y"])
        best = min(candidates, key=lambda s: distance(place, spare_place[s]))
        register_bound[register["name"]] = best
        used.add(best)
        report.append(f"register {register['name']} -> {best} ({register['master']}, {wanted}), "
                      f"{distance(place, spare_place[best]):.1f} um from its cone's mean place")

    # ---- logic: places from drivers and loads, then spares by master ----
    driver_of = {}
    loads_of = defaultdict(list)
    for cell in cells:
        for pin, ref in cell["pins"].items():
            key = (ref[0], ref[1]) if ref[0] != "register" else ("register", plain(ref[1]))
            if pin in OUTPUT_PINS:
                driver_of[key] = cell["name"]
            else:
                loads_of[key].append(cell["name"])
    sink_places = defaultdict(list)
    for connect in connects:
        ref = connect["ref"]
        key = (ref[0], ref[1]) if ref[0] != "register" else ("register", plain(ref[1]))
        if connect["sink"] in register_bound:
            sink_places[key].append(spare_place[register_bound[connect["sink"]]])
        else:
            sink_places[key].append(base.place(connect["sink"]))

    def anchor(ref):
        if ref[0] == "net" and not ref[1].startswith("eco_net_"):
            source = base.driver.get(ref[1])
            return [base.place(source[0])] if source else []
        if ref[0] == "register":
            name = plain(ref[1])
            return [spare_place[register_bound[name]]] if name in register_bound else [base.place(name)]
        return []

    by_name = {cell["name"]: cell for cell in cells}
    places = {}
    for cell in cells:
        points = []
        for pin, ref in cell["pins"].items():
            points += anchor(ref)
            if pin in OUTPUT_PINS:
                points += sink_places.get((ref[0], ref[1]), [])
        places[cell["name"]] = mean(points) if points else None
    fallback = mean([p for p in places.values() if p]) if any(places.values()) else (0.0, 0.0)
    for name in places:
        if places[name] is None:
            places[name] = fallback

    def neighbours(cell, positions):
        points = []
        for pin, ref in cell["pins"].items():
            points += anchor(ref)
            key = (ref[0], ref[1])
            if pin in OUTPUT_PINS:
                points += sink_places.get(key, [])
                points += [positions[n] for n in loads_of.get(key, [])]
            elif key in driver_of:
                points.append(positions[driver_of[key]])
        return points

    for _ in range(ROUNDS):
        places = {cell["name"]: mean(neighbours(cell, places) or [places[cell["name"]]]) for cell in cells}

    # The grading unit of each gate: that of the changed registers its outputs reach, where there is one.
    reach = defaultdict(set)
    for connect in connects:
        ref = connect["ref"]
        key = (ref[0], ref[1]) if ref[0] != "register" else ("register", plain(ref[1]))
        reach[key].add(unit_of(connect["sink"]))
    gate_unit = {}
    for _ in range(len(cells) + 1):
        changed = False
        for cell in cells:
            units = set()
            for pin, ref in cell["pins"].items():
                if pin in OUTPUT_PINS:
                    units |= reach.get((ref[0], ref[1]), set())
            for pin, ref in cell["pins"].items():
                if pin not in OUTPUT_PINS and ref[0] == "net" and ref[1].startswith("eco_net_"):
                    before = len(reach[(ref[0], ref[1])])
                    reach[(ref[0], ref[1])] |= units
                    changed |= len(reach[(ref[0], ref[1])]) != before
            gate_unit[cell["name"]] = next(iter(units)) if len(units) == 1 else None
        if not changed:
            break

    # A freed gate serves a patch gate of its function and of at least its drive.
    gate_drive = {cell["name"]: drive(cell["master"]) for cell in cells}

    def allowed(gate, candidate):
        if drive(base.cells[candidate]["master"]) < gate_drive[gate]:
            return False
        unit = gate_unit.get(gate)
        if unit is None or candidate.startswith(GRID_PREFIX):
            return True
        return unit_of(candidate) in (unit, None) if not candidate.startswith(SPARE_PREFIX) else unit_of(candidate) == unit

    bound = {}
    for round_index in range(3):
        by_family = defaultdict(list)
        for cell in cells:
            by_family[family(cell["master"])].append(cell["name"])
        bound = {}
        for fam, names in sorted(by_family.items()):
            free = [s for s in free_by_family.get(fam, []) if s not in used]
            if len(free) < len(names):
                sys.exit(f"eco_bind: {len(names)} {fam} needed, {len(free)} free")
            # Each unit's gates first among that unit's cells, the rest among all that remain.
            units = sorted({gate_unit.get(n) for n in names if gate_unit.get(n)})
            taken = set()
            for unit in units:
                group = [n for n in names if gate_unit.get(n) == unit]
                pool = [c for c in free if c not in taken and allowed(group[0], c)]
                if len(pool) < len(group):
                    sys.exit(f"eco_bind: {len(group)} {fam} needed in {unit}, {len(pool)} free there")
                part = assign(group, pool, places, spare_place)
                bound.update(part)
                taken |= set(part.values())
            rest = [n for n in names if not gate_unit.get(n)]
            if rest:
                part = assign(rest, [c for c in free if c not in taken], places, spare_place)
                bound.update(part)
        # Neighbours at their spares' places from the second round on.
        placed = {name: spare_place[bound[name]] for name in bound}
        places = {cell["name"]: mean(neighbours(cell, placed) or [placed[cell["name"]]]) for cell in cells}

    # ---- refinement: weighted wire length of the patch's nets ----
    # Each net's half-perimeter over its pins at their bound places, weighted by how deep the longest path
    # through its driver is, so that the deepest chains are kept shortest. A gate moves to a free cell of its
    # function, or swaps cells with a gate of the same function, while the weighted sum falls.
    pins_of = defaultdict(list)          # net -> [("gate", name) | ("fixed", (x, y))]
    gate_nets = defaultdict(set)
    for cell in cells:
        for pin, ref in cell["pins"].items():
            key = (ref[0], ref[1]) if ref[0] != "register" else ("register", plain(ref[1]))
            if ref[0] == "tie":
                continue
            pins_of[key].append(("gate", cell["name"]))
            gate_nets[cell["name"]].add(key)
    for key in list(pins_of):
        pins_of[key] += [("fixed", p) for p in anchor(list(key)) + sink_places.get(key, [])]
    level_in, level_out = {}, {}

    def depth_in(name, seen=()):
        if name not in level_in:
            cell = by_name[name]
            drivers = [driver_of[(r[0], r[1])] for p, r in cell["pins"].items()
                       if p not in OUTPUT_PINS and (r[0], r[1]) in driver_of]
            level_in[name] = 1 + max((depth_in(d) for d in drivers), default=0)
        return level_in[name]

    def depth_out(name):
        if name not in level_out:
            cell = by_name[name]
            loads = [n for p, r in cell["pins"].items() if p in OUTPUT_PINS for n in loads_of.get((r[0], r[1]), [])]
            level_out[name] = 1 + max((depth_out(n) for n in loads), default=0)
        return level_out[name]

    sys.setrecursionlimit(10000)
    crit = {cell["name"]: depth_in(cell["name"]) + depth_out(cell["name"]) - 1 for cell in cells}
    deepest = max(crit.values(), default=1)
    weight = {}
    for key, pins in pins_of.items():
        gates = [n for kind, n in pins if kind == "gate"]
        weight[key] = 1 + 9 * (max(crit[n] for n in gates) / deepest) ** 6

    def net_length(key, where):
        points = [where[item] if kind == "gate" else item for kind, item in pins_of[key]]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        extra = max((detour(points[0], p) for p in points[1:]), default=0.0)
        return (max(xs) - min(xs) + max(ys) - min(ys) + extra) * weight[key]

    where = {name: spare_place[spare] for name, spare in bound.items()}
    owner = {spare: name for name, spare in bound.items()}
    start_length = sum(net_length(key, where) for key in pins_of)
    for _ in range(6):
        moved = 0
        for cell in sorted(cells, key=lambda c: -crit[c["name"]]):
            name = cell["name"]
            fam = family(cell["master"])
            best = (0.0, None)
            for candidate in free_by_family.get(fam, []):
                if candidate in used or candidate == bound[name] or not allowed(name, candidate):
                    continue
                other = owner.get(candidate)
                if other is not None and not allowed(other, bound[name]):
                    continue
                nets = gate_nets[name] | (gate_nets[other] if other else set())
                before = sum(net_length(key, where) for key in nets)
                trial = dict(where)
                trial[name] = spare_place[candidate]
                if other:
                    trial[other] = spare_place[bound[name]]
                gain = before - sum(net_length(key, trial) for key in nets)
                if gain > best[0] + 1e-6:
                    best = (gain, candidate)
            if best[1] is None:
                continue
            candidate = best[1]
            other = owner.get(candidate)
            old = bound[name]
            bound[name] = candidate
            owner[candidate] = name
            where[name] = spare_place[candidate]
            if other:
                bound[other] = old
                owner[old] = other
                where[other] = spare_place[old]
            else:
                del owner[old]
            moved += 1
        if not moved:
            break
    end_length = sum(net_length(key, where) for key in pins_of)
    places = {cell["name"]: mean(neighbours(cell, where) or [where[cell["name"]]]) for cell in cells}

    # ---- write ----
    def ref_text(ref):
        if ref[0] == "register":
            name = plain(ref[1])
            target = register_bound.get(name, name)
            return f"{{register {{{escape(target)}}} {ref[2]}}}"
        if ref[0] == "net" and not ref[1].startswith("eco_net_"):
            return f"{{net {{{ref[1]}}}}}"
        return "{" + " ".join(ref) + "}"

    with open(args.out, "w") as out:
        out.write("# eco_bind.py: generated, do not edit\n")
        for register in registers:
            spare = register_bound[register["name"]]
            out.write(f"register {{{escape(register['name'])}}} {{{escape(spare)}}} {register['master']}\n")
        for cell in cells:
            pins = " ".join(f"{pin} {ref_text(ref)}" for pin, ref in sorted(cell["pins"].items()))
            target = bound[cell["name"]]
            out.write(f"cell {cell['name']} {{{base.cells[target]['odb'] if target in freed else escape(target)}}} "
                      f"{base.cells[target]['master']} {{{pins}}}\n")
        for name in sorted(freed):
            out.write(f"freed {{{base.cells[name]['odb']}}}\n")
        for connect in connects:
            sink = register_bound.get(connect["sink"], connect["sink"])
            out.write(f"connect {{{escape(sink)}}} {connect['pin']} {ref_text(connect['ref'])}\n")

    lengths = [distance(places[name], spare_place[spare]) for name, spare in bound.items()]
    totals = defaultdict(lambda: [0, 0])
    for cell in cells:
        totals[cell["master"]][0] += 1
    for master, names in spares.items():
        totals[master][1] = len(names)
    for name in freed:
        totals[base.cells[name]["master"]][1] += 1
    reused = sum(1 for spare in bound.values() if spare in freed)
    lines = [f"gates bound           {len(bound)}, {reused} of them to base gates that the patch frees "
             f"({len(freed)} freed)",
             f"registers bound       {len(register_bound)}",
             f"pins reconnected      {len(connects)}",
             f"distance to the mean place of drivers and loads: mean {sum(lengths) / max(1, len(lengths)):.1f} um, "
             f"largest {max(lengths, default=0.0):.1f} um",
             f"weighted wire length of the patch's nets: {start_length:.0f} um after binding, {end_length:.0f} um "
             f"after refinement (deepest path {deepest} gates)",
             f"gates on a substitute {len(substitutes)}",
             *[f"  {line}" for line in substitutes],
             "by master (patch gates of the master; spares and freed gates of the master):"]
    for master, (need, have) in sorted(totals.items()):
        if need or master in spares:
            lines.append(f"  {master:<22} {need:4d} of {have:4d}")
    lines += report
    for cell in cells:
        spare = bound[cell["name"]]
        x, y = spare_place[spare]
        px, py = places[cell["name"]]
        lines.append(f"  gate {cell['name']:<14} {cell['master']:<16} -> {spare:<30} at ({x:8.2f} {y:8.2f}), "
                     f"{distance((px, py), (x, y)):6.1f} um from ({px:8.2f} {py:8.2f})")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:6 + len(totals)]))


if __name__ == "__main__":
    main()
