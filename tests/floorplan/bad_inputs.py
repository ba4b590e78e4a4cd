"""Bad inputs for flow/check_floorplan.py: openroad -python tests/floorplan/bad_inputs.py DB CHAINS."""

import argparse
import os
import re
import shutil
import subprocess
import sys

import odb

CHECK = "flow/check_floorplan.py"
CASES = {}


def case(item):
    def register(function):
        CASES[function.__name__] = (item, function)
        return function
    return register


def std_cells(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isCore() and inst.isPlaced()]


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def keepout_centre(block):
    die = block.getDieArea()
    return die.xMin() + int(0.40 * die.dx()), die.yMin() + int(0.35 * die.dy())


def move_pin(block, name, x, y):
    bterm = block.findBTerm(name)
    layer = None
    for bpin in list(bterm.getBPins()):
        for pin_box in bpin.getBoxes():
            layer = pin_box.getTechLayer()
            width, height = pin_box.getDX(), pin_box.getDY()
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, x - width // 2, y - height // 2, x - width // 2 + width, y - height // 2 + height)
    bpin.setPlacementStatus("PLACED")


@case("outline")
def taller_die(block, files):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + int(die.dy() * 1.1)))


@case("utilization")
def fewer_cells(block, files):
    logic = [inst for inst in std_cells(block)
             if re.match(r"sg13g2_(nand|nor|xor|xnor|and|or|a2|o2|mux)", inst.getMaster().getName())
             and not inst.getName().startswith(("scan_", "u_clkrst"))]
    for inst in logic[::2]:
        odb.dbInst_destroy(inst)

    # utilization is judged only with a clock tree, so the bad database gets a tree buffer
    master = block.getDataBase().findMaster("sg13g2_buf_8")
    odb.dbInst_create(block, master, "clkbuf_bad_input")


@case("keep-out empty")
def cell_in_keepout(block, files):
    x, y = keepout_centre(block)
    inst = std_cells(block)[0]
    inst.setLocation(x, y)


@case("keep-out empty")
def strap_in_keepout(block, files):
    x, y = keepout_centre(block)
    net = block.findNet("VDD")
    layer = block.getDataBase().getTech().findLayer("Metal3")
    wire = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(wire, layer, x - 5000, y - 500, x + 5000, y + 500, "STRIPE")


@case("keep-out empty")
def wire_in_keepout(block, files):
    x, y = keepout_centre(block)
    net = odb.dbNet_create(block, "bad_keepout_wire")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(block.getDataBase().getTech().findLayer("Metal3"), "ROUTED")
    encoder.addPoint(x - 5000, y)
    encoder.addPoint(x + 5000, y)
    encoder.end()


@case("keep-out blockages")
def no_routing_blockage(block, files):
    for obstruction in list(block.getObstructions()):
        if obstruction.getBBox().getTechLayer().getName() == "Metal2":
            odb.dbObstruction_destroy(obstruction)


@case("pin sides")
def pixel_pin_north(block, files):
    die = block.getDieArea()
    move_pin(block, "s_axis_tvalid", die.xMin() + die.dx() // 3, die.yMax() - 200)


@case("pins clear of macros")
def pin_behind_macro(block, files):
    die = block.getDieArea()
    for inst in macros(block):
        box = inst.getBBox()
        if box.yMin() - die.yMin() < 60 * block.getDbUnitsPerMicron():
            move_pin(block, "apb_psel", (box.xMin() + box.xMax()) // 2, die.yMin() + 200)
            return
    raise RuntimeError("no macro at the south edge to hide a pin behind")


@case("supply taps")
def missing_tap(block, files):
    bterm = block.findBTerm("VDD")
    if bterm is None or not list(bterm.getBPins()):
        raise RuntimeError("no VDD tap to remove")
    odb.dbBPin_destroy(list(bterm.getBPins())[0])


@case("macro orientation")
def quarter_turn(block, files):
    inst = macros(block)[0]
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R90")


@case("macro orientation")
def pins_away(block, files):
    inst = macros(block)[0]
    flipped = {"R0": "MX", "MX": "R0", "MY": "R180", "R180": "MY"}[inst.getOrient()]
    box = inst.getBBox()
    inst.setPlacementStatus("PLACED")
    inst.setLocationOrient(flipped)
    inst.setLocation(box.xMin(), box.yMin())


@case("routing layers")
def signal_on_top_metal(block, files):
    net = block.findBTerm("s_axis_tvalid").getNet()
    layer = block.getDataBase().getTech().findLayer("TopMetal1")
    wire = odb.dbSWire_create(net, "ROUTED")
    die = block.getDieArea()
    odb.dbSBox_create(wire, layer, die.xMin() + 1000, die.yMin() + 1000, die.xMin() + 20000, die.yMin() + 3000, "NONE")


@case("routing layers")
def router_above_metal5(block, files):
    text = open(files["config"]).read()
    text = re.sub(r"(export\s+MAX_ROUTING_LAYER\s*\??=\s*)\S+", r"\1TopMetal1", text)
    open(files["bad_config"], "w").write(text)
    files["config"] = files["bad_config"]


@case("scan flops")
def plain_flop(block, files):
    db = block.getDataBase()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_sdfrbpq_"):
            pins = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
            name = inst.getName()
            location = inst.getLocation()
            odb.dbInst_destroy(inst)
            plain = odb.dbInst_create(block, db.findMaster(master.replace("sdfrbpq", "dfrbpq")), name)
            for pin in ("CLK", "D", "Q", "RESET_B"):
                if pin in pins:
                    plain.findITerm(pin).connect(pins[pin])
            plain.setLocation(*location)
            plain.setPlacementStatus("PLACED")
            return


@case("scan enable")
def raw_enable(block, files):
    port = block.findBTerm("scan_en").getNet()
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_sdf"):
            inst.findITerm("SCE").disconnect()
            inst.findITerm("SCE").connect(port)
            return


@case("group clock gates")
def copy_on_other_enable(block, files):
    """A copy of group 1's gate at a tap, whose enable is group 2's."""
    db = block.getDataBase()
    gates = {}
    for inst in block.getInsts():
        match = re.match(r"u_clkrst/g_group\\?\[(\d)\\?\]\.u_gate/u_cell$", inst.getName())
        if match:
            gates[int(match.group(1))] = inst
    original, other = gates[1], gates[2]
    copy = odb.dbInst_create(block, original.getMaster(), original.getName() + "_region_bad")
    copy.findITerm("CLK").connect(original.findITerm("CLK").getNet())
    copy.findITerm("GATE").connect(other.findITerm("GATE").getNet())
    copy.findITerm("SCE").connect(original.findITerm("SCE").getNet())
    copy.findITerm("GCLK").connect(odb.dbNet_create(block, "bad_copy_gclk"))
    copy.setLocation(*original.getLocation())
    copy.setPlacementStatus("PLACED")


def chain_cells(files):
    chains = {}
    for line in open(files["chains"]):
        words = line.split()
        if words and words[0] == "chain":
            current = chains.setdefault(int(words[1]), [])
        elif words and words[0] in ("flop", "lockup"):
            current.append((words[0], int(words[1]), words[2]))
    return chains


def find(block, name):
    return block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))


def move_tail_to_head(block, chains, donor, receiver, latch_name=None):
    """Moves the last flop of one chain ahead of the first cell of another."""
    db = block.getDataBase()
    kind, group, name = chains[donor].pop()
    moved = find(block, name)
    previous = find(block, chains[donor][-1][2])
    gate = block.findInst(f"scan_out_gate_{donor}")
    gate.findITerm("A").disconnect()
    gate.findITerm("A").connect(previous.findITerm("Q").getNet())
    head = find(block, chains[receiver][0][2])
    head_pin = head.findITerm("SCD") or head.findITerm("D")
    moved.findITerm("SCD").disconnect()
    moved.findITerm("SCD").connect(head_pin.getNet())
    source = moved.findITerm("Q").getNet()
    if latch_name:
        latch = odb.dbInst_create(block, db.findMaster("sg13g2_dllrq_1"), latch_name)
        tie = odb.dbInst_create(block, db.findMaster("sg13g2_tiehi"), latch_name + "_tie")
        tie_net = odb.dbNet_create(block, latch_name + "_reset")
        tie.findITerm("L_HI").connect(tie_net)
        latch.findITerm("RESET_B").connect(tie_net)
        latch.findITerm("D").connect(source)
        latch.findITerm("GATE_N").connect(moved.findITerm("CLK").getNet())
        source = odb.dbNet_create(block, latch_name + "_q")
        latch.findITerm("Q").connect(source)
        for cell in (latch, tie):
            cell.setLocation(*moved.getLocation())
            cell.setPlacementStatus("PLACED")
    head_pin.disconnect()
    head_pin.connect(source)


@case("scan chains")
def crossing_up(block, files):
    chains = chain_cells(files)
    donor = next(index for index in range(4) if all(cell[1] == 0 for cell in chains[index]))
    move_tail_to_head(block, chains, donor, 4, "scan_bad_lockup")


@case("chain lengths")
def uneven_chains(block, files):
    chains = chain_cells(files)
    length = len([cell for cell in chains[1] if cell[0] == "flop"])
    for _ in range(length // 16 + 2):
        move_tail_to_head(block, chains, 1, 0)


@case("chain definition")
def stale_definition(block, files):
    lines = open(files["chains"]).read().splitlines()
    flops = [index for index, line in enumerate(lines) if line.split()[:1] == ["flop"]]
    lines[flops[0]], lines[flops[1]] = lines[flops[1]], lines[flops[0]]
    open(files["bad_chains"], "w").write("\n".join(lines) + "\n")
    files["chains"] = files["bad_chains"]


def run_check(database, chains, config):
    result = subprocess.run(["openroad", "-python", CHECK, database, "--chains", chains, "--config", config],
                            capture_output=True, text=True)
    items = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(pass|FAIL|note)  (.+?)  ", line)
        if match:
            items[match.group(2).strip()] = match.group(1)
    if "check_floorplan:" not in result.stdout:
        raise RuntimeError("check_floorplan did not finish:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("chains")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--work", default="build/dft/floorplan_cases")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    good = run_check(args.database, args.chains, args.config)
    shown = 0
    problems = []
    print(f"{'case':22s} {'item':22s} good  bad")
    for name, (item, spoil) in CASES.items():
        files = {"chains": args.chains, "config": args.config,
                 "bad_chains": os.path.join(args.work, name + ".chains"),
                 "bad_config": os.path.join(args.work, name + ".mk")}
        target = os.path.join(args.work, name + ".odb")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        try:
            spoil(db.getChip().getBlock(), files)
        except Exception as error:
            problems.append(f"{name}: could not be built ({error})")
            print(f"{name:22s} {item:22s} {good.get(item, '?'):5s} not built")
            continue
        odb.write_db(db, target)
        bad = run_check(target, files["chains"], files["config"])
        print(f"{name:22s} {item:22s} {good.get(item, '?'):5s} {bad.get(item, '?')}")
        # A case whose item already fails on the good database shows nothing, so it fails the run too.
        # Utilization is only noted on a placed database, which its case gives a tree buffer.
        if good.get(item) not in ("pass", "note"):
            problems.append(f"{name}: {item} does not pass on the good database, so the case shows nothing")
        elif bad.get(item) != "FAIL":
            problems.append(f"{name}: {item} passed the bad input")
        else:
            shown += 1
        os.remove(target)
    for problem in problems:
        print(problem)
    print(f"bad inputs: {shown} of {len(CASES)} fail as they must")
    return 1 if problems else 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
