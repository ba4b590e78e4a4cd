#!/usr/bin/env python3
"""Static IR drop of VDD and VSS in scan shift with random fill, by analyze_power_grid on a routed database."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
LIBS_REF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
         "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
LIBERTY = [LIBS_REF / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"] + \
          [LIBS_REF / "sg13g2_sram" / "lib" / f"{sram}_typ_1p20V_25C.lib" for sram in SRAMS]
SUPPLY = 1.2

LINE = re.compile(r"^ir (VDD|VSS) drop_mv (\S+) percent (\S+) scaled (\S+) at (\S+) (\S+) (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--spef", help="extracted parasitics for the switching power; else the placement estimate")
    parser.add_argument("--limit-pct", type=float, default=1.6, help="drop at the script's own power, per rail")
    parser.add_argument("--work", default="build/checks/shift_ir")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    missing = [path for path in [Path(args.database)] + ([Path(args.spef)] if args.spef else []) + LIBERTY
               if not path.exists()]
    if missing:
        print(f"FAIL  missing {', '.join(str(path) for path in missing)}")
        return 1

    log = work / "shift_ir.log"
    env = {**os.environ, "ODB": str(Path(args.database).resolve()), "SPEF": args.spef or "", "OUT": str(work),
           "LIBERTY": " ".join(str(lib) for lib in LIBERTY), "PLATFORM_DIR": str(PLATFORM),
           "LIMIT_PCT": str(args.limit_pct), "SUPPLY": str(SUPPLY)}
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", "flow/checks/shift_ir.tcl"],
                                stdout=out, stderr=subprocess.STDOUT, env=env, timeout=7200)
    text = log.read_text().splitlines()
    # A SPEF line that names an object the database lacks leaves that net
    # without parasitics, and its power with them
    unread = [line for line in text if line.startswith(("[WARNING STA-1648]", "[WARNING STA-1650]"))]
    if unread:
        print(f"FAIL  {len(unread)} SPEF lines name objects missing from the database (first: {unread[0]}), log {log}")
        return 1
    if result.returncode != 0 or "shift_ir: done" not in text:
        errors = [line for line in text if "ERROR" in line or line.startswith("Error")]
        print(f"FAIL  session stopped with code {result.returncode} ({'; '.join(errors[-2:]) or 'no error line'}), log {log}")
        return 1

    failed = False
    nets = {}
    power = None
    for line in text:
        if line.startswith("ir "):
            match = LINE.match(line)
            if not match:
                print(f"FAIL  cannot read '{line}' in {log}")
                return 1
            nets[match.group(1)] = match
        elif line.startswith("power_mw "):
            power = float(line.split()[1])
    if power is None:
        print(f"FAIL  no power in {log}")
        return 1
    print(f"shift IR of {args.database}: {power:.2f} mW at the typical corner, "
          f"{power / SUPPLY:.2f} mA, report {work / 'shift_ir.rpt'}")
    for net in ("VDD", "VSS"):
        match = nets.get(net)
        if match is None:
            print(f"FAIL  {net}: no result in {log}")
            failed = True
            continue
        percent = float(match.group(3))
        verdict = "PASS" if percent <= args.limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {net} drop {float(match.group(2)):.2f} mV, {percent:.3f}% of {SUPPLY} V at the script's power "
              f"(limit {args.limit_pct}%), {float(match.group(4)):.3f}% at 1.25 times (limit 2%), "
              f"worst at {match.group(5)}, {match.group(6)} um on {match.group(7)}")
    print(f"shift_ir: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
