"""Floorplan and scan check of a placed or routed database: openroad -python flow/check_floorplan.py DB."""

import argparse
import os
import re
import sys
import traceback

import odb

# The specification's targets
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
KEEPOUT_SIDE_UM = 250.0
KEEPOUT_CENTRE = (0.40, 0.35)
TOP_SIGNAL_LAYER = "Metal5"
KEEPOUT_LOWEST_LAYER = "TopMetal1"
CHAINS = 16
CHAINS_PER_GROUP = 4
LENGTH_SPREAD = 0.05

# Edge of every port, by name
PIN_SIDES = [
    (r"s_axis_", "west"),
    (r"m_axis_", "east"),
    (r"apb_", "south"),
    (r"scan_", "south"),
    (r"(clk|rst_n|test_mode)$", "south"),
]

# Supply taps along the north and south edges
SUPPLY_TAPS = {"VDD": {"north": 3, "south": 2}, "VSS": {"north": 2, "south": 3}}

# The only flops left without scan: the phase counter, the registered scan enable and scan_phase
NON_SCAN = ["u_clkrst.phase[0]", "u_clkrst.phase[1]", "u_clkrst.test_en", "u_clkrst.scan_phase"]

# A macro's pins are clear of the edge pins when it sits further in than this
MACRO_EDGE_UM = 60.0

FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd[0-9])_")
INVERTER = re.compile(r"^sg13g2_inv_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
CLOCK_MUX = re.compile(r"^sg13g2_mux2_")

results = []


def record(name, passed, detail):
    results.append((name, passed, detail))


def plain(name):
    """Instance name as in the RTL: no escapes, dots for hierarchy."""
    return name.replace("\\", "").replace("/", ".")


def register_name(name):
    """RTL register of a flop instance, without the synthesis suffix."""
    return re.sub(r"(\$.*|_reg)$", "", plain(name))


def um(value, dbu):
    return value / dbu


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def first_input(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm
    return None


def buffer_root(net):
    """Start of a buffer tree, and the number of inverters on the way."""
    inversions = 0
    while net is not None:
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            break
        master = source.getInst().getMaster().getName()
        if BUFFER.match(master):
            pass
        elif INVERTER.match(master):
            inversions += 1
        else:
            break
        net = first_input(source.getInst()).getNet()
    return net, inversions


def scan_loads(net, seen=None):
    """Scan pins that a net reaches through buffers: SCD, a lockup D, or the scan_out gate."""
    seen = set() if seen is None else seen
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if SCAN_FLOP.match(master) and pin == "SCD":
            found.append(iterm)
        elif LATCH.match(master) and pin == "D" and inst.getName().startswith("scan_"):
            found.append(iterm)
        elif inst.getName().startswith("scan_out_gate"):
            found.append(iterm)
        elif (BUFFER.match(master) or INVERTER.match(master)) and inst.getId() not in seen:
            seen.add(inst.getId())
            output = [it for it in inst.getITerms() if it.isOutputSignal()][0]
            if output.getNet() is not None:
                found += scan_loads(output.getNet(), seen)
    return found


class Clocks:
    """Scan group of a clock pin, traced back to a group gate in u_clkrst.

    The clock structure copies each group gate to the regional taps that have
    sinks of its group (u_cell_region*), so a group may have several gates; all
    copies of a group must take the same enable and test enable, else they are
    not one clock. Copies that differ are listed in problems, which check_scan
    records as the item "group clock gates".
    """

    def __init__(self, block):
        self.gates = {}
        self.problems = []
        copies = {}
        for inst in block.getInsts():
            name = plain(inst.getName())
            if not name.startswith("u_clkrst.") or not CLOCK_GATE.match(inst.getMaster().getName()):
                continue
            if self.source(inst.findITerm("CLK")) != ("port", "clk"):
                continue
            index = re.search(r"g_group\[(\d+)\]", name)
            if index is None:
                raise RuntimeError(f"no group index in clock gate {name}")
            self.gates[inst.getId()] = int(index.group(1))
            copies.setdefault(int(index.group(1)), []).append(inst)
        if sorted(copies) != [0, 1, 2, 3]:
            raise RuntimeError(f"expected group gates of groups 0 to 3 in u_clkrst, found groups {sorted(copies)}")
        self.copies = {group: len(insts) for group, insts in sorted(copies.items())}
        for group, insts in sorted(copies.items()):
            enables = {}
            for inst in insts:
                enables.setdefault(self.enable(inst), []).append(plain(inst.getName()))
            if len(enables) > 1:
                kinds = sorted(enables.values(), key=len)
                self.problems.append(f"the {len(insts)} gates of group {group} take {len(enables)} different enables, "
                                     f"such as {kinds[0][0]} against {kinds[-1][0]}")

    @staticmethod
    def enable(inst):
        """The enable and test enable of a clock gate: the root net of each through buffers, or a tie cell's kind."""
        key = []
        for pin in ("GATE", "SCE"):
            net = inst.findITerm(pin).getNet()
            if net is None:
                key.append((pin, "open"))
                continue
            root, inversions = buffer_root(net)
            source = driver(root) if root is not None else None
            if source is not None and not isinstance(source, odb.dbBTerm) and \
                    source.getInst().getMaster().getName().startswith("sg13g2_tie"):
                key.append((pin, source.getInst().getMaster().getName()))
            else:
                key.append((pin, root.getName() if root is not None else "open", inversions % 2))
        return tuple(key)

    def source(self, iterm, depth=0):
        net = iterm.getNet()
        while depth < 200:
            depth += 1
            if net is None:
                return ("open", "")
            source = driver(net)
            if source is None:
                return ("undriven", net.getName())
            if isinstance(source, odb.dbBTerm):
                return ("port", source.getName())
            inst = source.getInst()
            master = inst.getMaster().getName()
            if hasattr(self, "gates") and inst.getId() in self.gates:
                return ("group", self.gates[inst.getId()])
            if CLOCK_GATE.match(master):
                net = inst.findITerm("CLK").getNet()
            elif BUFFER.match(master) or INVERTER.match(master):
                net = first_input(inst).getNet()
            elif CLOCK_MUX.match(master):
                found = [self.source(inst.findITerm(pin), depth) for pin in ("A0", "A1")]
                found = [item for item in found if item[0] == "group"]
                return found[0] if len(found) == 1 else ("mux", inst.getName())
            else:
                return ("logic", inst.getName())
        return ("loop", "")


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_outline(block, dbu):
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    record("outline", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
           f"{um(die.dx(), dbu):.1f} x {um(die.dy(), dbu):.1f} um, {ratio:.4f}:1 against {ASPECT}:1 within 1%")


def keepout_box(block, dbu):
    die = block.getDieArea()
    side = KEEPOUT_SIDE_UM * dbu
    x = die.xMin() + KEEPOUT_CENTRE[0] * die.dx()
    y = die.yMin() + KEEPOUT_CENTRE[1] * die.dy()
    return (round(x - side / 2), round(y - side / 2), round(x + side / 2), round(y + side / 2))


def check_utilization(block, dbu, keepout):
    core = block.getCoreArea()
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif master.isCore() and not master.isFiller() and master.getType() != "CORE_SPACER":
            cells += area
    core_box = box_of(core)
    clipped = (max(core_box[0], keepout[0]), max(core_box[1], keepout[1]),
               min(core_box[2], keepout[2]), min(core_box[3], keepout[3]))
    hole = max(0, clipped[2] - clipped[0]) * max(0, clipped[3] - clipped[1])
    free = core.dx() * core.dy() - hole
    percent = 100.0 * (cells + macros) / free
    detail = (f"{percent:.2f}% (cells {cells / dbu / dbu:.0f} um2, macros {macros / dbu / dbu:.0f} um2, "
              f"core less keep-out {free / dbu / dbu:.0f} um2) against {UTILIZATION_PCT}% within "
              f"{UTILIZATION_TOLERANCE_PCT} point")

    # The outline is sized for the cells of the finished block, tree and repair
    # buffers included, so a database without a clock tree is only reported.
    has_tree = any(inst.getName().startswith("clkbuf_") for inst in block.getInsts())
    if not has_tree:
        record("utilization", None, detail + ", judged once the clock tree is built")
        return
    record("utilization", abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, detail)


def check_keepout(block, tech, dbu, keepout):
    lowest = tech.findLayer(KEEPOUT_LOWEST_LAYER).getNumber()
    intruders = []

    for inst in block.getInsts():
        if inst.isPlaced() and overlap(box_of(inst.getBBox()), keepout):
            intruders.append(f"cell {plain(inst.getName())}")
    for row in block.getRows():
        if overlap(box_of(row.getBBox()), keepout):
            intruders.append(f"row {row.getName()}")

    def low(layer):
        return layer is not None and layer.getNumber() < lowest

    def covers(box):
        return box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]

    # Obstructions that cover the whole square are the keep-out's own.
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if low(box.getTechLayer()) and overlap(box_of(box), keepout) and not covers(box_of(box)):
            intruders.append(f"obstruction on {box.getTechLayer().getName()}")

    survey = wire_survey(block, tech, keepout)
    intruders += survey["in_keepout"]
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                if low(pin_box.getTechLayer()) and overlap(box_of(pin_box), keepout):
                    intruders.append(f"pin {bterm.getName()}")
    for fill in block.getFills():
        rect = fill.getRect()
        if low(fill.getTechLayer()) and overlap((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), keepout):
            intruders.append(f"fill on {fill.getTechLayer().getName()}")

    side = f"{um(keepout[0], dbu):.1f},{um(keepout[1], dbu):.1f} to {um(keepout[2], dbu):.1f},{um(keepout[3], dbu):.1f} um"
    examined = (f"{survey['signal']} signal wire shapes and vias, {survey['special']} special ones"
                if survey["signal"] else f"no signal wire yet, {survey['special']} special shapes")
    record("keep-out empty", not intruders,
           f"{side}: " + (f"{len(intruders)} shapes, such as {intruders[0]}" if intruders else
                          f"no cell, row, obstruction, pin, fill, wire or via below TopMetal1 ({examined})"))

    placement = any(covers(box_of(blockage.getBBox())) and not blockage.isSoft() for blockage in block.getBlockages())
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if covers(box_of(obstruction.getBBox()))}
    needed = [layer.getName() for layer in tech.getLayers()
              if layer.getType() == "ROUTING" and layer.getNumber() < lowest]
    missing = [name for name in needed if name not in blocked]
    record("keep-out blockages", placement and not missing,
           ("hard placement blockage" if placement else "no hard placement blockage") +
           (f", routing blockages missing on {', '.join(missing)}" if missing else f", routing blockages on {', '.join(needed)}"))


def wire_shapes(wire):
    """Bottom layer, top layer and box of every segment and via of a routed net."""
    shapes = []
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    while walker.getNextPath(path):
        item = odb.dbWirePathShape()
        while walker.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                bottom, top = via.getBottomLayer(), via.getTopLayer()
            else:
                bottom = top = shape.getTechLayer()
            shapes.append((bottom, top, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


_survey = {}


def wire_survey(block, tech, keepout):
    """One pass over every wire of every net, shared by the keep-out and layer checks."""
    if _survey:
        return _survey
    lowest = tech.findLayer(KEEPOUT_LOWEST_LAYER).getNumber()
    top_signal = tech.findLayer(TOP_SIGNAL_LAYER).getNumber()
    in_keepout = []
    high = set()
    signal = 0
    special = 0
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        shapes = []
        wire = net.getWire()
        if wire is not None:
            found = wire_shapes(wire)
            signal += len(found)
            shapes += [("wire", bottom, top, box) for bottom, top, box in found]
        for swire in net.getSWires():
            for sbox in swire.getWires():
                special += 1
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    shapes.append(("via", via.getBottomLayer(), via.getTopLayer(), box_of(sbox)))
                else:
                    shapes.append(("special", sbox.getTechLayer(), sbox.getTechLayer(), box_of(sbox)))
        for kind, bottom, top, box in shapes:
            if bottom is not None and bottom.getNumber() < lowest and overlap(box, keepout):
                in_keepout.append(f"{kind} of {net.getName()} on {bottom.getName()}")
            if not supply and top is not None and top.getNumber() > top_signal:
                high.add(net.getName())
    _survey.update(in_keepout=in_keepout, high=high, signal=signal, special=special)
    return _survey


def edge_of(box, die, dbu):
    distances = {"west": box[0] - die.xMin(), "east": die.xMax() - box[2],
                 "south": box[1] - die.yMin(), "north": die.yMax() - box[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= 1.0 * dbu else None


def check_pins(block, tech, dbu):
    die = block.getDieArea()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getNumber()
    macros = [box_of(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    wrong = []
    blocked = []
    taps = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [pin_box for bpin in bterm.getBPins() for pin_box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin_box in boxes:
                side = edge_of(box_of(pin_box), die, dbu)
                taps.setdefault(bterm.getNet().getName(), {}).setdefault(side, 0)
                taps[bterm.getNet().getName()][side] += 1
            continue
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if not boxes:
            wrong.append(f"{name} has no pin")
            continue
        for pin_box in boxes:
            box = box_of(pin_box)
            side = edge_of(box, die, dbu)
            if wanted is None or side != wanted:
                wrong.append(f"{name} on {side}, plan {wanted}")
            if pin_box.getTechLayer().getNumber() > top:
                wrong.append(f"{name} on {pin_box.getTechLayer().getName()}")
            along = (box[1], box[3]) if side in ("west", "east") else (box[0], box[2])
            for macro in macros:
                depth = {"west": macro[0] - die.xMin(), "east": die.xMax() - macro[2],
                         "south": macro[1] - die.yMin(), "north": die.yMax() - macro[3]}.get(side)
                span = (macro[1], macro[3]) if side in ("west", "east") else (macro[0], macro[2])
                if depth is not None and depth < MACRO_EDGE_UM * dbu and along[0] < span[1] and span[0] < along[1]:
                    blocked.append(name)
    record("pin sides", not wrong, f"{len(wrong)} misplaced, such as {wrong[0]}" if wrong else
           "s_axis_ west, m_axis_ east, APB, scan, test, clocks and resets south, all on Metal5 or below")
    record("pins clear of macros", not blocked,
           f"{len(blocked)} pins behind a macro at the edge, such as {blocked[0]}" if blocked else
           f"no pin faces a macro within {MACRO_EDGE_UM:.0f} um of its edge")
    misses = [f"{net} {side} {taps.get(net, {}).get(side, 0)} of {count}"
              for net, sides in SUPPLY_TAPS.items() for side, count in sides.items()
              if taps.get(net, {}).get(side, 0) != count]
    extra = [f"{net} {side}" for net, sides in taps.items() for side in sides if side not in SUPPLY_TAPS.get(net, {})]
    record("supply taps", not misses and not extra,
           "; ".join(misses + [f"unplanned tap {item}" for item in extra]) or
           "VDD 3 north and 2 south, VSS 2 north and 3 south")


def check_macros(block, dbu):
    problems = []
    count = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        count += 1
        name = plain(inst.getName())
        orient = inst.getOrient()
        if orient not in ("R0", "R180", "MX", "MY"):
            problems.append(f"{name} turned {orient}")
            continue
        box = box_of(inst.getBBox())
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        pins = [box_of(iterm.getBBox()) for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL"]
        cells = {}
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getSigType() != "SIGNAL":
                continue
            for other in iterm.getNet().getITerms():
                cell = other.getInst()
                if cell.getMaster().isCore() and cell.isPlaced():
                    cell_box = box_of(cell.getBBox())
                    cells[cell.getId()] = ((cell_box[0] + cell_box[2]) / 2, (cell_box[1] + cell_box[3]) / 2)
        if not pins or not cells:
            problems.append(f"{name} has no connected logic")
            continue
        pin_x = sum((p[0] + p[2]) / 2 for p in pins) / len(pins)
        pin_y = sum((p[1] + p[3]) / 2 for p in pins) / len(pins)
        edges = {"west": (pin_x - box[0], (-1, 0)), "east": (box[2] - pin_x, (1, 0)),
                 "south": (pin_y - box[1], (0, -1)), "north": (box[3] - pin_y, (0, 1))}
        edge = min(edges, key=lambda side: edges[side][0])
        normal = edges[edge][1]
        logic_x = sum(c[0] for c in cells.values()) / len(cells)
        logic_y = sum(c[1] for c in cells.values()) / len(cells)
        if (logic_x - centre[0]) * normal[0] + (logic_y - centre[1]) * normal[1] <= 0:
            problems.append(f"{name} has its pins on the {edge} edge, away from its logic "
                            f"at {um(logic_x, dbu):.0f},{um(logic_y, dbu):.0f} um")
    record("macro orientation", count > 0 and not problems,
           "; ".join(problems) if problems else f"{count} macros, none turned a quarter, each with its pins toward its logic")


def check_layers(block, tech, settings):
    top = tech.findLayer(TOP_SIGNAL_LAYER)
    problems = []
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        value = settings.get(key)
        layer = tech.findLayer(value) if value else None
        if layer is None:
            problems.append(f"{key} is not set to a layer")
        elif layer.getType() != "ROUTING" or layer.getNumber() > top.getNumber():
            problems.append(f"{key} = {value}")
    high = wire_survey(block, tech, keepout_box(block, block.getDbUnitsPerMicron()))["high"]
    if high:
        problems.append(f"{len(high)} signal nets above {TOP_SIGNAL_LAYER}, such as {sorted(high)[0]}")
    record("routing layers", not problems, "; ".join(problems) or
           f"flow routes {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, no signal wire above {TOP_SIGNAL_LAYER}")


def check_scan(block, chain_file):
    clocks = Clocks(block)
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    plain_flops = sorted(register_name(inst.getName()) for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName()))
    record("scan flops", plain_flops == sorted(NON_SCAN),
           f"{len(flops) - len(plain_flops)} of {len(flops)} flops are scan flops; without scan: " +
           (", ".join(plain_flops) or "none"))

    # scan enable: every SCE from the registered enable in u_clkrst
    roots = {}
    for inst in flops:
        if SCAN_FLOP.match(inst.getMaster().getName()):
            root, inversions = buffer_root(inst.findITerm("SCE").getNet())
            source = driver(root) if root is not None else None
            name = "?" if source is None or isinstance(source, odb.dbBTerm) else register_name(source.getInst().getName())
            key = f"{name}{' inverted' if inversions % 2 else ''}"
            roots[key] = roots.get(key, 0) + 1
    record("scan enable", list(roots) == ["u_clkrst.test_en"],
           ", ".join(f"{count} SCE from {key}" for key, count in roots.items()))

    record("group clock gates", not clocks.problems, "; ".join(clocks.problems) or
           ", ".join(f"group {group} {count} gate{'s' if count > 1 else ''}" for group, count in clocks.copies.items()) +
           ", every copy of a group on its enable and test enable")

    chains, problems, visited = trace_chains(block, clocks)

    lengths = {}
    crossings = 0
    for index, cells in chains.items():
        flops_here = [cell for cell in cells if cell[0] == "flop"]
        lengths[index] = len(flops_here)
        groups = []
        for position, (kind, source, inst) in enumerate(cells):
            if source[0] != "group":
                problems.append(f"{plain(inst.getName())} in chain {index} has no group clock ({source[0]} {source[1]})")
                continue
            if kind == "flop":
                if groups and source[1] != groups[-1]:
                    if source[1] > groups[-1]:
                        problems.append(f"chain {index} crosses up from group {groups[-1]} to {source[1]}")
                    previous = cells[position - 1]
                    if previous[0] != "lockup" or previous[1] != ("group", groups[-1]):
                        problems.append(f"chain {index} crosses from group {groups[-1]} to {source[1]} "
                                        f"without a lockup latch on group {groups[-1]}")
                    else:
                        crossings += 1
                groups.append(source[1])
        if flops_here and max(set(groups), key=groups.count) != index // CHAINS_PER_GROUP:
            problems.append(f"chain {index} lies mostly in group {max(set(groups), key=groups.count)}, "
                            f"not group {index // CHAINS_PER_GROUP}")
        # the last flop and any flop ahead of a lockup must not be a possible synchroniser first stage
        for position, (kind, _, inst) in enumerate(cells):
            ends = position == len(cells) - 1 or cells[position + 1][0] == "lockup"
            if kind == "flop" and ends and first_stage(inst):
                problems.append(f"chain {index} has {plain(inst.getName())}, which feeds one flop only, before its end or a crossing")

    scan_flops = [inst for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())]
    unchained = [plain(inst.getName()) for inst in scan_flops if inst.getId() not in visited]
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
    record("scan chains", len(chains) == CHAINS and not problems,
           "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "") if problems else
           f"{len(chains)} chains through {len(scan_flops)} scan flops, {crossings} crossings down through lockup latches")

    if lengths and min(lengths.values()) > 0:
        spread = max(lengths.values()) / min(lengths.values()) - 1
        record("chain lengths", spread <= LENGTH_SPREAD,
               f"{min(lengths.values())} to {max(lengths.values())} flops, {100 * spread:.1f}% apart (limit 5%)")
    else:
        record("chain lengths", False, "a chain is empty")

    counts = {}
    for cells in chains.values():
        for kind, source, inst in cells:
            if kind == "flop" and source[0] == "group":
                counts[source[1]] = counts.get(source[1], 0) + 1
    print("group flop counts: " + ", ".join(f"{group}: {counts.get(group, 0)}" for group in range(4)))
    units = {}
    for cells in chains.values():
        for kind, source, inst in cells:
            if kind == "flop" and source[0] == "group":
                parts = plain(inst.getName()).split(".")
                if len(parts) == 1:
                    unit = "top level"
                elif len(parts) > 2 and parts[1].startswith("g_lane"):
                    unit = ".".join(parts[:2])
                else:
                    unit = parts[0]
                units.setdefault(unit, [0, 0, 0, 0])[source[1]] += 1
    print("scan flops by unit and group (0, 1, 2, 3):")
    for unit in sorted(units):
        print(f"  {unit:24s} " + " ".join(f"{count:6d}" for count in units[unit]))
    print("chain lengths: " + ", ".join(f"{index}: {lengths.get(index, 0)}" for index in range(CHAINS)))

    if chain_file:
        listed = read_chain_file(chain_file)
        found = {index: [plain(cell[2].getName()) for cell in cells] for index, cells in chains.items()}
        differ = [index for index in range(CHAINS) if listed.get(index) != found.get(index)]
        record("chain definition", not differ,
               f"{chain_file} differs from the database on chains {differ}" if differ else f"{chain_file} matches the database")


def trace_chains(block, clocks):
    """Cells of each chain from its scan_in port, with the problems met on the way."""
    test_mode, _ = buffer_root(block.findBTerm("test_mode").getNet())
    chains = {}
    problems = []
    visited = set()
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        out_port = block.findBTerm(f"scan_out[{index}]")
        if port is None or port.getNet() is None or out_port is None or out_port.getNet() is None:
            problems.append(f"chain {index} has no scan ports")
            continue
        cells = []
        net = port.getNet()
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                problems.append(f"chain {index} splits or ends after {len(cells)} cells ({len(loads)} scan loads)")
                break
            inst = loads[0].getInst()
            if inst.getName().startswith("scan_out_gate"):
                other = [it for it in inst.getITerms() if it.isInputSignal() and it.getId() != loads[0].getId()]
                gate_out = [it for it in inst.getITerms() if it.isOutputSignal()][0].getNet()
                if buffer_root(other[0].getNet())[0] != test_mode:
                    problems.append(f"chain {index} output is not gated by test_mode")
                if buffer_root(out_port.getNet())[0] != gate_out:
                    problems.append(f"chain {index} ends in scan_out other than its own")
                break
            if inst.getId() in visited:
                problems.append(f"chain {index} reaches {plain(inst.getName())} a second time")
                break
            visited.add(inst.getId())
            if LATCH.match(inst.getMaster().getName()):
                cells.append(("lockup", clocks.source(inst.findITerm("GATE_N")), inst))
            else:
                cells.append(("flop", clocks.source(inst.findITerm("CLK")), inst))
            net = inst.findITerm("Q").getNet()
        chains[index] = cells

    return chains, problems, visited


def first_stage(inst):
    """True if the flop's output reaches, through buffers, one D pin and nothing else."""
    loads = []
    nets = [inst.findITerm("Q").getNet()]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getName() == "SCD":
                continue
            load = iterm.getInst()
            if load.getName().startswith("scan_"):
                continue
            if BUFFER.match(load.getMaster().getName()):
                nets += [it.getNet() for it in load.getITerms() if it.isOutputSignal() and it.getNet()]
            else:
                loads.append(iterm.getMTerm().getName())
    return loads == ["D"]


def read_chain_file(path):
    chains = {}
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 12:
                current = chains.setdefault(int(words[1]), [])
            elif words[0] in ("flop", "lockup") and len(words) == 3 and current is not None:
                current.append(plain(words[2]))
            else:
                raise RuntimeError(f"{path}:{number}: cannot read '{line.strip()}'")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--chains", help="chain definition to compare with the database")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pending", help="open items, rows 'floorplan/ITEM reason' among the sign-off pending rows")
    args = parser.parse_args()
    pending = read_pending(args.pending) if args.pending else {}

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {args.database}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    settings = read_config(args.config)
    keepout = keepout_box(block, dbu)

    check_outline(block, dbu)
    check_utilization(block, dbu, keepout)
    check_keepout(block, tech, dbu, keepout)
    check_pins(block, tech, dbu)
    check_macros(block, dbu)
    check_layers(block, tech, settings)
    check_scan(block, args.chains)

    # A listed miss stays open and is printed; a row under which nothing fails is itself a failure
    width = max(len(name) for name, _, _ in results)
    failed = []
    opened = []
    for name, passed, detail in results:
        key = "floorplan/" + name.replace(" ", "_")
        if passed is None:
            print(f"note  {name:{width}s}  {detail}")
            if key in pending:
                print(f"      {'':{width}s}  pending on the finished block: {pending.pop(key)}")
            continue
        if not passed and key in pending:
            opened.append(name)
            print(f"open  {name:{width}s}  {detail}")
            print(f"      {'':{width}s}  pending: {pending.pop(key)}")
            continue
        if key in pending:
            failed.append(name)
            print(f"FAIL  {name:{width}s}  {detail}; it passes, so its pending row must go")
            pending.pop(key)
            continue
        print(f"{'pass' if passed else 'FAIL'}  {name:{width}s}  {detail}")
        if not passed:
            failed.append(name)
    for key in pending:
        failed.append(key)
        print(f"FAIL  pending row {key} names no item of this check")
    verdict = "FAIL: " + ", ".join(failed) if failed else ("OPEN: " + ", ".join(opened) if opened else "PASS")
    print(f"check_floorplan: {verdict}")
    return 1 if failed else 0


def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or not words[0].startswith("floorplan/"):
                continue
            if len(words) < 2 or not words[1].strip():
                raise RuntimeError(f"{path}: pending row {words[0]} has no reason")
            rows[words[0]] = words[1].strip()
    return rows


if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("check_floorplan: FAIL: the check could not run to its end")
        status = 1
    # openroad -python turns sys.exit(0) into status 1
    sys.stdout.flush()
    os._exit(status)
