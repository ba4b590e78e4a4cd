"""Area of the hold repair cells over the standard-cell area: openroad -python flow/checks/holdbuf.py DB."""

import argparse
import os
import re
import sys
import traceback

import odb

# repair_timing names every cell that it inserts for hold "hold<N>", in the
# module of the load. The flow's own test-mode hold delay cells are
# "test_hold_<N>" (after the tree, flow/cts/balance.tcl) and
# "eco_test_hold<N>" (in the ECO, flow/eco/repair.tcl); on run signoff-12
# these were 849 of 1,383 hold cells, which the check had left out. RTL
# registers called hold[...] exist too, so the leaf name must match exactly.
HOLD_CELL = re.compile(r"^(hold\d+|test_hold_\d+|eco_test_hold\d+)$")
REPAIR_LINE = re.compile(r"\[INFO RSZ-00(32|33)\] (Inserted (\d+) hold buffers|No hold violations found)")


def repair_rounds(paths):
    """Hold repair lines of the flow logs; the count in them is only that of the last round."""
    rounds = []
    for path in paths:
        with open(path) as log:
            for line in log:
                match = REPAIR_LINE.search(line)
                if match:
                    rounds.append((path, int(match.group(3) or 0)))
    return rounds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--limit-pct", type=float, default=10.0, help="hold cells must stay under this share of cell area")
    parser.add_argument("--log", action="append", default=[], help="flow log with repair_timing, to confirm the naming")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None or db.getChip() is None:
        print(f"FAIL  cannot read {args.database}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    total = 0
    hold = 0
    count = 0
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or master.isFiller():
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        total += area
        if HOLD_CELL.match(inst.getName().split("/")[-1]):
            hold += area
            count += 1
            masters[master.getName()] = masters.get(master.getName(), 0) + 1
    if total == 0:
        print(f"FAIL  no standard cells in {args.database}")
        return 1

    failed = False
    rounds = repair_rounds(args.log) if args.log else []
    if args.log and not rounds:
        print(f"FAIL  no hold repair line (RSZ-0032 or RSZ-0033) in {', '.join(args.log)}")
        failed = True
    if count == 0 and any(inserted for _, inserted in rounds):
        print("FAIL  the logs report hold buffers, but no cell in the database is named hold<N>")
        failed = True

    percent = 100.0 * hold / total
    verdict = "PASS" if percent < args.limit_pct else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict}  hold buffers {percent:.2f}% of standard-cell area (limit under {args.limit_pct:g}%): "
          f"{count} cells, {hold:.0f} of {total:.0f} um2, all modes in one figure because the modes share this database")
    print("report  hold cells by master: " + (", ".join(f"{name} {number}" for name, number in sorted(masters.items())) or "none"))
    for path, inserted in rounds:
        print(f"report  {path}: last repair round inserted {inserted}")
    print(f"holdbuf: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("holdbuf: FAIL: the check could not run to its end")
        status = 1
    sys.stdout.flush()
    os._exit(status)
