"""N-well rules of the kit's deck on the flow's GDS, with the SRAMs' own layout: python3 flow/checks/wells.py GDS --work DIR."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc")
TIMEOUT_S = 3600


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="emu_engine")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    report = os.path.abspath(os.path.join(args.work, "wells.lyrdb"))
    log = os.path.join(args.work, "wells.log")
    if os.path.exists(report):
        os.remove(report)
    if not os.path.exists(args.gds):
        print(f"FAIL  no GDS at {args.gds}")
        return 1

    # The deck's n-well and buried-layer tables, as sign-off runs them
    command = ["klayout", "-b", "-r", DECK,
               "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"report={report}",
               "-rd", f"topcell={args.top}", "-rd", f"top_cell={args.top}",
               "-rd", f"thr={args.threads}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep",
               "-rd", "log=/dev/null", "-rd", "no_feol=true", "-rd", "no_beol=true",
               "-rd", "no_offgrid=true", "-rd", "no_angle=true", "-rd", "no_pin=true",
               "-rd", "no_forbidden=true", "-rd", "tables=nwell nbulay"]
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        print(f"FAIL  the deck ran past {TIMEOUT_S} s, see {log}")
        return 1
    with open(log) as handle:
        finished = re.search(r"KLayout DRC run for tables .* completed", handle.read())
    if result.returncode != 0 or not finished or not os.path.exists(report):
        print(f"FAIL  the deck did not finish (exit {result.returncode}), see {log}")
        return 1

    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        print(f"FAIL  cannot read {report}: {error}")
        return 1
    counts = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1

    status = 0
    if counts:
        for rule, count in sorted(counts.items()):
            print(f"FAIL  {rule}: {count} markers ({report})")
        status = 1
    else:
        print(f"PASS  n-well and buried-layer rules: no marker on {args.gds}")
    return status


if __name__ == "__main__":
    sys.exit(main())
