#!/usr/bin/env python3
"""Floorplan of emu_engine, written as OpenROAD Tcl for the flow's floorplan step."""

import argparse
import math
import os
import re
import sys

# Outline: standard cells as routed on run signoff-1 (RTL 0c426e5), with 3%
# more for the repair on calibrated wire estimates and the ECO
MEASURED_CELL_AREA = 1797428.0
GROWTH = 1.03
CELL_AREA = MEASURED_CELL_AREA * GROWTH
MACRO_AREA = 860643.0
UTILIZATION = 0.53
ASPECT = 1.4
MARGIN = 15.0
KEEPOUT_SIDE = 250.0
KEEPOUT_CENTRE = (0.40, 0.35)

# Grids
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42

# Channels between macros, wider where a pin edge faces another macro
CHANNEL = 40.0
PIN_CHANNEL = 60.0

SRAM_MASTERS = {
    "basis": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "endm": "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "gram": "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "bank": "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "pixbuf": "RM_IHPSG13_2P_256x32_c2_bm_bist",
}
BANK_COUNT = 8


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def macro_size(master):
    sram_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    with open(os.path.join(sram_dir, master + ".lef")) as lef:
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read()).groups()
    return float(width), float(height)


def outline():
    # Core area that gives the utilization over the core less the keep-out.
    core = (CELL_AREA + MACRO_AREA) / UTILIZATION + KEEPOUT_SIDE ** 2

    # (ASPECT*H - 2m)(H - 2m) = core, solved for the die height H.
    a = ASPECT
    b = -2 * MARGIN * (ASPECT + 1)
    c = 4 * MARGIN ** 2 - core
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    height = snap_up(height, 5.0)
    width = round(ASPECT * height, 3)

    core_x0 = snap_up(MARGIN, SITE_WIDTH)
    core_y0 = snap_up(MARGIN, ROW_HEIGHT)
    core_x1 = core_x0 + snap_down(width - MARGIN - core_x0, SITE_WIDTH)
    core_y1 = core_y0 + snap_down(height - MARGIN - core_y0, ROW_HEIGHT)
    return (0.0, 0.0, width, height), (core_x0, core_y0, core_x1, core_y1)


def keepout(die):
    centre_x = KEEPOUT_CENTRE[0] * die[2]
    centre_y = KEEPOUT_CENTRE[1] * die[3]
    half = KEEPOUT_SIDE / 2
    return (centre_x - half, centre_y - half, centre_x + half, centre_y + half)


class Macro:
    def __init__(self, role, index, x, y, orient):
        self.role = role
        self.index = index
        self.master = SRAM_MASTERS[role]
        self.width, self.height = macro_size(self.master)
        self.x = snap_up(x, TRACK_X)
        self.y = snap_down(y, TRACK_Y)
        self.orient = orient

    @property
    def box(self):
        return (self.x, self.y, self.x + self.width, self.y + self.height)

    @property
    def pins_down(self):
        # SRAM pins are on the bottom edge of the master; MX turns them up.
        return self.orient == "R0"


def place_macros(core, block):
    x0, y0, x1, y1 = core
    keep_x0, keep_y0, keep_x1, keep_y1 = block
    keep_centre = (keep_x0 + keep_x1) / 2
    basis_width, basis_height = macro_size(SRAM_MASTERS["basis"])
    wide_width, wide_height = macro_size(SRAM_MASTERS["endm"])
    bank_width, bank_height = macro_size(SRAM_MASTERS["bank"])
    pixbuf_width, pixbuf_height = macro_size(SRAM_MASTERS["pixbuf"])
    macros = []

    # Basis row flush with the top, pins down onto the orthogonalization unit
    stride = snap_up(basis_width + CHANNEL, TRACK_X)
    start = min(max(x0, keep_centre - (stride + basis_width) / 2), x1 - stride - basis_width)
    for index in range(2):
        macros.append(Macro("basis", index, start + index * stride, y1 - basis_height, "R0"))
    basis_bottom = min(m.y for m in macros)

    # Endmember pair at the west edge, 40 um above the keep-out's top, pins up,
    # facing the basis row: beside the orthogonalization unit that writes and
    # reads them, and out of the way between the multiply-accumulate units of
    # the active-set unit and its W file, whose paths missed setup with the
    # pair centred over the keep-out
    stride = snap_up(wide_width + CHANNEL, TRACK_X)
    start = x0
    for index in range(2):
        macros.append(Macro("endm", index, start + index * stride, snap_up(keep_y1 + CHANNEL, TRACK_Y), "MX"))

    # Gram memory in the east under the basis row, pins down to the active-set unit
    macros.append(Macro("gram", 0, snap_down(x1 - wide_width, TRACK_X), basis_bottom - PIN_CHANNEL - wide_height, "R0"))

    # Lane banks beside the keep-out on its east: even lanes on the south edge
    # pins up, odd lanes above the lanes pins down, lanes 0 and 1 at the west
    # end. The rows move east only as far as the core needs.
    stride = snap_up(bank_width + CHANNEL, TRACK_X)
    start = min(snap_up(keep_x1 + CHANNEL, TRACK_X), snap_down(x1 - 3 * stride - bank_width, TRACK_X))
    for index in range(BANK_COUNT):
        x = start + (index // 2) * stride
        if index % 2 == 0:
            macros.append(Macro("bank", index, x, y0, "MX"))
        else:
            macros.append(Macro("bank", index, x, keep_y1 - bank_height, "R0"))

    # Pixel buffer in the west below the keep-out, pins up to the ingress logic
    macros.append(Macro("pixbuf", 0, x0, keep_y0 - CHANNEL - pixbuf_height, "MX"))
    return macros


def gap(a, b):
    """Horizontal and vertical clearance between two boxes; negative where they overlap."""
    return max(b[0] - a[2], a[0] - b[2]), max(b[1] - a[3], a[1] - b[3])


def faces(macro, other):
    """True if the pin edge of macro looks onto other across the gap between them."""
    gap_x, gap_y = gap(macro.box, other.box)
    if gap_x >= 0 or gap_y < 0:
        return False
    return other.y < macro.y if macro.pins_down else other.y > macro.y


def check(core, block, macros):
    errors = []
    for macro in macros:
        name = f"{macro.role}{macro.index}"
        box = macro.box
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            errors.append(f"{name} lies outside the core")
        gap_x, gap_y = gap(box, block)
        if gap_x < 0 and gap_y < 0:
            errors.append(f"{name} overlaps the keep-out")
    for position, macro in enumerate(macros):
        for other in macros[position + 1:]:
            gap_x, gap_y = gap(macro.box, other.box)
            clearance = max(gap_x, gap_y)
            needed = PIN_CHANNEL if faces(macro, other) or faces(other, macro) else CHANNEL
            if clearance < needed - 1e-6:
                errors.append(f"{macro.role}{macro.index} and {other.role}{other.index}: "
                              f"channel {clearance:.2f} um, {needed:.0f} um needed")
    return errors


def pin_groups(core, block, macros):
    """Edge, layer, span along the edge and port patterns of each pin group, in order."""
    x0, y0, x1, y1 = core
    keep_x0, keep_y0, keep_x1, keep_y1 = block
    banks = [m for m in macros if m.role == "bank"]
    gram = next(m for m in macros if m.role == "gram")
    upper_banks_top = max(m.box[3] for m in banks if m.orient == "R0")
    south_end = min(m.x for m in banks) - CHANNEL
    return [
        ("west", "Metal3", keep_y0, keep_y1, ["s_axis_*"]),
        ("east", "Metal3", upper_banks_top + CHANNEL, gram.y - CHANNEL, ["m_axis_*"]),
        ("south", "Metal2", x0 + CHANNEL, south_end,
         ["apb_*", "clk", "rst_n", "test_mode", "scan_en", "scan_phase", "scan_in*", "scan_out*"]),
    ]


def write_tcl(path, die, core, block, macros, groups):
    lines = [
        "# Generated by flow/floorplan.py; edit that script, not this file.",
        f"# die {die[2]:.3f} x {die[3]:.3f} um, core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}",
        "",
        "set ::block [ord::get_db_block]",
        "set tech [ord::get_db_tech]",
        "set ::dbu [$tech getDbUnitsPerMicron]",
        "proc dbu {value} { return [expr {round($value * $::dbu)}] }",
        "",
        "# Keep-out for the process and temperature monitor",
        f"set keepout {{{block[0]:.3f} {block[1]:.3f} {block[2]:.3f} {block[3]:.3f}}}",
        "lassign [lmap value $keepout {dbu $value}] keep_x0 keep_y0 keep_x1 keep_y1",
        "set blockage [odb::dbBlockage_create $::block $keep_x0 $keep_y0 $keep_x1 $keep_y1]",
        "foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {",
        "  odb::dbObstruction_create $::block [$tech findLayer $layer] $keep_x0 $keep_y0 $keep_x1 $keep_y1",
        "}",
        "",
        "# No rows, and so no followpins, inside the keep-out",
        "foreach row [$::block getRows] {",
        "  set box [$row getBBox]",
        "  if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1} continue",
        "  set name [$row getName]",
        "  set site [$row getSite]",
        "  set step [$site getWidth]",
        "  set orient [$row getOrient]",
        "  set x0 [$box xMin]",
        "  set x1 [$box xMax]",
        "  set y [$box yMin]",
        "  odb::dbRow_destroy $row",
        "  set west [expr {($keep_x0 - $x0) / $step}]",
        "  if {$west > 0} { odb::dbRow_create $::block ${name}_west $site $x0 $y $orient HORIZONTAL $west $step }",
        "  set east_x [expr {$x0 + (($keep_x1 - $x0 + $step - 1) / $step) * $step}]",
        "  set east [expr {($x1 - $east_x) / $step}]",
        "  if {$east > 0} { odb::dbRow_create $::block ${name}_east $site $east_x $y $orient HORIZONTAL $east $step }",
        "}",
        "",
        "# SRAMs, found by master and instance name",
        "proc find_macros {master role} {",
        "  set found {}",
        "  foreach inst [$::block getInsts] {",
        "    if {[[$inst getMaster] getName] ne $master} continue",
        "    set name [$inst getName]",
        "    if {![string match \"*u_${role}*\" $name]} continue",
        "    set indices [regexp -all -inline {\\[(\\d+)\\\\?\\]} $name]",
        "    set index [expr {[llength $indices] ? [lindex $indices end] : 0}]",
        "    lappend found [list $index $inst]",
        "  }",
        "  set found [lsort -integer -index 0 $found]",
        "  if {[llength [lsort -unique [lmap entry $found {lindex $entry 0}]]] != [llength $found]} {",
        "    utl::error FLW 905 \"$role macros do not have one index each\"",
        "  }",
        "  return [lmap entry $found {lindex $entry 1}]",
        "}",
        "",
        "set placed 0",
    ]
    roles = {}
    for macro in macros:
        roles.setdefault(macro.role, []).append(macro)
    for role, group in roles.items():
        lines.append(f"set insts [find_macros {group[0].master} {role}]")
        lines.append(f"if {{[llength $insts] != {len(group)}}} {{")
        lines.append(f"  utl::error FLW 901 \"found [llength $insts] {role} macros, the floorplan has {len(group)}\"")
        lines.append("}")
        for macro in sorted(group, key=lambda m: m.index):
            lines.append(f"place_macro -macro_name [[lindex $insts {macro.index}] getName] "
                         f"-location {{{macro.x:.3f} {macro.y:.3f}}} -orientation {macro.orient} -exact")
            lines.append(f"[lindex $insts {macro.index}] setPlacementStatus FIRM")
            lines.append("incr placed")
        lines.append("")
    lines += [
        "foreach inst [$::block getInsts] {",
        "  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {",
        "    utl::error FLW 902 \"[$inst getName] has no place in the floorplan\"",
        "  }",
        "}",
        "",
        "# Pins by edge, each group spread evenly in port order",
        "proc port_key {name} {",
        "  if {[regexp {^(.*)\\[(\\d+)\\]$} $name -> base index]} { return [list $base $index] }",
        "  return [list $name -1]",
        "}",
        "proc place_group {edge layer from to patterns} {",
        "  set names {}",
        "  foreach pattern $patterns {",
        "    set matched {}",
        "    foreach bterm [$::block getBTerms] {",
        "      if {[$bterm getSigType] in {POWER GROUND}} continue",
        "      set name [$bterm getName]",
        "      if {[string match $pattern $name] && $name ni $names} { lappend matched $name }",
        "    }",
        "    if {![llength $matched]} { utl::error FLW 903 \"no port matches $pattern\" }",
        "    set keyed [lmap name $matched {concat [port_key $name] [list $name]}]",
        "    foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] { lappend names [lindex $entry 2] }",
        "  }",
        "  set step [expr {($to - $from) / [llength $names]}]",
        "  set die [$::block getDieArea]",
        "  set position [expr {$from + $step / 2}]",
        "  foreach name $names {",
        "    switch $edge {",
        f"      west  {{ set location [list 0 [expr {{round($position / {TRACK_Y}) * {TRACK_Y}}}]] }}",
        f"      east  {{ set location [list [expr {{[$die xMax] / $::dbu}}] [expr {{round($position / {TRACK_Y}) * {TRACK_Y}}}]] }}",
        f"      south {{ set location [list [expr {{round($position / {TRACK_X}) * {TRACK_X}}}] 0] }}",
        "    }",
        "    if {$edge eq \"south\"} { set size {0.30 1.00} } else { set size {1.00 0.30} }",
        "    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary",
        "    set position [expr {$position + $step}]",
        "  }",
        "  return $names",
        "}",
        "",
        "set pinned {}",
    ]
    for edge, layer, start, end, patterns in groups:
        lines.append(f"lappend pinned {{*}}[place_group {edge} {layer} {start:.3f} {end:.3f} {{{' '.join(patterns)}}}]")
    lines += [
        "",
        "foreach bterm [$::block getBTerms] {",
        "  if {[$bterm getSigType] in {POWER GROUND}} continue",
        "  if {[$bterm getName] ni $pinned} { utl::error FLW 904 \"port [$bterm getName] has no edge in the floorplan\" }",
        "}",
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--area", choices=["die", "core"], help="print the die or core box for the flow")
    parser.add_argument("--tcl", help="write the floorplan Tcl here")
    args = parser.parse_args()

    die, core = outline()
    if args.area:
        box = die if args.area == "die" else core
        print(" ".join(f"{value:.3f}" for value in box))
        return 0

    block = keepout(die)
    macros = place_macros(core, block)
    errors = check(core, block, macros)
    for error in errors:
        print(f"floorplan: {error}", file=sys.stderr)
    if errors:
        return 1
    if args.tcl:
        write_tcl(args.tcl, die, core, block, macros, pin_groups(core, block, macros))
    return 0


if __name__ == "__main__":
    sys.exit(main())
