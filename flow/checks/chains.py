"""Chain definition from the final database, checked against the final netlist:
openroad -python flow/checks/chains.py DB NETLIST --out CHAINS."""

import argparse
import os
import re
import sys
import traceback
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import check_floorplan as floorplan  # noqa: E402

CHAINS = 16
LIBERTY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib" / \
    "sg13g2_stdcell_typ_1p20V_25C.lib"
REPEATER = re.compile(r"^sg13g2_(buf|dlygate4sd[0-9])_")
INVERTER = re.compile(r"^sg13g2_inv_")


def write_definition(block, path, source):
    clocks = floorplan.Clocks(block)
    if clocks.problems:
        raise RuntimeError("the group clock gates differ: " + "; ".join(clocks.problems))
    chains, problems, _ = floorplan.trace_chains(block, clocks)
    if problems:
        raise RuntimeError("the database chains cannot be traced: " + "; ".join(problems[:4]))
    with open(path, "w") as out:
        out.write(f"# Scan chains of {block.getName()} traced from {source} by flow/checks/chains.py; do not edit.\n")
        out.write("# chain INDEX SCAN_IN SCAN_OUT length FLOPS head GROUP CLOCK tail GROUP CLOCK\n")
        out.write("# then one line per cell from scan_in: flop GROUP NAME, or lockup GROUP NAME clocked by scan_clkGROUP\n")
        for index in range(CHAINS):
            cells = chains[index]
            groups = [source[1] for kind, source, _ in cells if kind == "flop"]
            if not groups or any(source[0] != "group" for _, source, _ in cells):
                raise RuntimeError(f"chain {index} has a cell without a group clock")
            out.write(f"chain {index} scan_in[{index}] scan_out[{index}] length {len(groups)} "
                      f"head {groups[0]} scan_clk{groups[0]} tail {groups[-1]} scan_clk{groups[-1]}\n")
            for kind, source, inst in cells:
                out.write(f"  {kind} {source[1]} {inst.getName().replace(chr(92), '')}\n")
    return chains


def read_definition(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 12:
            current = {"in": words[2], "out": words[3], "length": int(words[5]), "cells": []}
            chains[int(words[1])] = current
        elif words[0] in ("flop", "lockup") and len(words) == 3 and current is not None:
            current["cells"].append((words[0], words[2]))
        else:
            raise RuntimeError(f"{path}:{number}: cannot read '{line}'")
    return chains


def read_directions(path):
    """Output pins of every Liberty cell."""
    outputs = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs[cell] = set()
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    """Flat Verilog netlist as written by OpenROAD: instances, pins and nets."""

    def __init__(self, path, outputs):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.alias = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "input", "output", "inout", "wire")):
                continue
            if statement.startswith("assign"):
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not match:
                    raise RuntimeError(f"{path}: cannot read '{statement[:80]}'")
                self.alias[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise RuntimeError(f"{path}: cannot read '{statement[:80]}'")
            master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            if master not in outputs:
                if master.startswith("RM_IHPSG13_") or not body.strip():
                    continue
                raise RuntimeError(f"{path}: {master} is not in the Liberty")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()\s]*)\s*\)", body):
                net = net_name(net)
                if not net:
                    continue
                pins[pin] = net
                if pin in outputs[master]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = (master, pins)

    def resolve(self, net):
        for _ in range(100):
            if net not in self.alias:
                return net
            net = self.alias[net]
        raise RuntimeError(f"assign loop at {net}")

    def nets_of(self, net):
        """A net and every name that an assign gives it."""
        if not hasattr(self, "names"):
            self.names = {}
            for name in self.alias:
                self.names.setdefault(self.resolve(name), []).append(name)
        root = self.resolve(net)
        return [root] + self.names.get(root, [])

    def scan_loads(self, net, inversions=0, seen=None):
        """Scan pins that a net reaches through repeaters, with the inversions on the way."""
        seen = set() if seen is None else seen
        found = []
        for alias in self.nets_of(net):
            for name, pin in self.loads.get(alias, []):
                master, pins = self.cells[name]
                if master.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append((name, pin, inversions))
                elif master.startswith("sg13g2_dllrq") and pin == "D" and name.startswith("scan_"):
                    found.append((name, pin, inversions))
                elif name.startswith("scan_out_gate"):
                    found.append((name, pin, inversions))
                elif (REPEATER.match(master) or INVERTER.match(master)) and name not in seen:
                    seen.add(name)
                    output = "Y" if INVERTER.match(master) else "X"
                    if output in pins:
                        found += self.scan_loads(pins[output], inversions + bool(INVERTER.match(master)), seen)
        return found

    def root(self, net):
        """Net at the start of a repeater tree."""
        net = self.resolve(net)
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                return net
            master, pins = self.cells[driver[0]]
            if not REPEATER.match(master):
                return net
            net = self.resolve(pins["A"])
        return net


def check_netlist(netlist, definition):
    results = []
    for index in range(CHAINS):
        problems = []
        results.append((index, problems))
        chain = definition.get(index)
        if chain is None:
            problems.append(f"chain {index} is not defined")
            continue
        found = []
        net = chain["in"]
        if net not in netlist.loads and netlist.resolve(net) not in netlist.loads:
            problems.append(f"chain {index}: port {net} drives nothing")
            continue
        while True:
            loads = netlist.scan_loads(net)
            if len(loads) != 1:
                problems.append(f"chain {index} splits or ends after {len(found)} cells ({len(loads)} scan loads)")
                break
            name, pin, inversions = loads[0]
            if inversions % 2:
                problems.append(f"chain {index} is inverted ahead of {name}")
            if name.startswith("scan_out_gate"):
                master, pins = netlist.cells[name]
                other = [net for other_pin, net in pins.items() if other_pin != pin and other_pin != "X"]
                if len(other) != 1 or netlist.root(other[0]) != netlist.root("test_mode"):
                    problems.append(f"chain {index}: {name} is not gated by test_mode")
                if netlist.root(chain["out"]) != netlist.resolve(pins.get("X", "")):
                    problems.append(f"chain {index}: {name} does not drive {chain['out']}")
                break
            if len(found) > 20000:
                problems.append(f"chain {index} does not end")
                break
            master, pins = netlist.cells[name]
            found.append(("lockup" if master.startswith("sg13g2_dllrq") else "flop", name))
            net = pins.get("Q")
            if net is None:
                problems.append(f"chain {index}: {name} has no Q")
                break
        listed = chain["cells"]
        if found != listed:
            first = next((position for position, (a, b) in enumerate(zip(found, listed)) if a != b),
                         min(len(found), len(listed)))
            seen = found[first][1] if first < len(found) else "the end"
            wanted = listed[first][1] if first < len(listed) else "the end"
            problems.append(f"chain {index} differs at cell {first}: the netlist has {seen}, the definition {wanted}")
        chain["found"] = found
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="chain definition to write")
    parser.add_argument("--definition", help="check the netlist against this definition, not a new one")
    args = parser.parse_args()

    failed = False
    if args.definition:
        path = args.definition
    else:
        db = odb.dbDatabase.create()
        if odb.read_db(db, args.database) is None or db.getChip() is None:
            print(f"FAIL  cannot read {args.database}")
            return 1
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        write_definition(db.getChip().getBlock(), args.out, args.database)
        path = args.out
        print(f"report  chain definition written to {path}")

    definition = read_definition(path)
    netlist = Netlist(args.netlist, read_directions(LIBERTY))
    for index, problems in check_netlist(netlist, definition):
        if problems:
            failed = True
            print(f"FAIL  chain {index:2d}: " + "; ".join(problems[:3]))
        else:
            chain = definition[index]
            flops = len([cell for cell in chain["found"] if cell[0] == "flop"])
            print(f"PASS  chain {index:2d}: {chain['in']} to {chain['out']}, {flops} flops and "
                  f"{len(chain['found']) - flops} lockup latches, in the netlist as in {path}")
    print(f"chains: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("chains: FAIL: the check could not run to its end")
        status = 1
    sys.stdout.flush()
    os._exit(status)
