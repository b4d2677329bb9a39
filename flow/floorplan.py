#!/usr/bin/env python3
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_cells  # noqa: E402

# RULES
UTILIZATION = 0.52         # cells at scan-flop area plus macros, over the core
ASPECT = 2.0               # die width over die height, long edge north
MARGIN = 2.16              # die edge to core edge, 8 rows and 45 M4 tracks
HALO = 2.0                 # free space round each macro
MIDDLE_MIN = 32.0          # least height of the band between the macro rows
NORTH_MIN = 16.0           # least height of the band under the pins
ROW = 0.27
MACRO_GRID = 0.432         # on the site grid and the M4 track grid alike

MACRO_MASTER = "fakeram_256x64"

# Units whose logic lies in the middle band. The rest goes north.
MIDDLE_UNITS = {"u_est_mem", "u_xform", "u_tracker", "u_detect", "u_twiddle"}

# Macro rows, west to east, as back-to-back pairs.
ROW_S = [("u_est_mem", 0), ("u_est_mem", 1), ("u_est_mem", 2), ("u_est_mem", 3),
         ("u_est_mem", 4), ("u_est_mem", 5), ("u_est_mem", 6), ("u_est_mem", 7),
         ("u_tracker", 0), ("u_tracker", 1), ("u_tracker", 2), ("u_tracker", 3)]
ROW_M = [("u_est_mem", 8), ("u_est_mem", 9), ("u_est_mem", 10), ("u_est_mem", 11),
         ("u_twiddle", 0), ("u_twiddle", 1),
         ("u_est_mem", 12), ("u_est_mem", 13), ("u_est_mem", 14), ("u_est_mem", 15)]


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def derive(units, macros, frozen_rows=None):
    cell_area = sum(unit["scan_area"] for unit in units.values())
    macro_area = sum(width * height for _, _, width, height in macros)
    core_target = (cell_area + macro_area) / UTILIZATION

    # Die height is whole rows plus both margins, and die width twice that, so the
    # core width is a whole number of sites.
    rows = frozen_rows or 1
    while True:
        core_height = rows * ROW
        die_height = core_height + 2 * MARGIN
        core_width = ASPECT * die_height - 2 * MARGIN
        if frozen_rows or core_width * core_height >= core_target:
            break
        rows += 1
    die_width = ASPECT * die_height
    return {
        "cell_area": cell_area,
        "macro_area": macro_area,
        "core_target": core_target,
        "rows": rows,
        "core_width": core_width,
        "core_height": core_height,
        "die_width": die_width,
        "die_height": die_height,
    }


def stack(outline, units, macro_width, macro_height):
    middle_area = sum(unit["scan_area"] for name, unit in units.items() if name in MIDDLE_UNITS)
    north_area = sum(unit["scan_area"] for name, unit in units.items() if name not in MIDDLE_UNITS)
    free = outline["core_height"] - 2 * macro_height - 3 * HALO
    middle = max(MIDDLE_MIN, free * middle_area / (middle_area + north_area))
    north = free - middle
    if north < NORTH_MIN:
        sys.exit(f"floorplan: north band of {north:.1f} um is under {NORTH_MIN} um")

    core_x0 = MARGIN
    core_y0 = MARGIN
    row_s_y = core_y0
    row_m_y = snap_down(core_y0 + macro_height + HALO + middle + HALO, MACRO_GRID)
    middle = row_m_y - HALO - (row_s_y + macro_height + HALO)
    north = outline["core_height"] + core_y0 - (row_m_y + macro_height + HALO)
    if middle < MIDDLE_MIN:
        sys.exit(f"floorplan: middle band of {middle:.1f} um is under {MIDDLE_MIN} um")

    # Row S is the full one and sets the channel width c. Row M keeps c inside its west and
    # east groups and at the core edges, and the gaps beside the twiddle pair take the rest.
    core_x1 = core_x0 + outline["core_width"]
    pair_width = 2 * macro_width
    pairs_s = len(ROW_S) // 2
    channel = (outline["core_width"] - pairs_s * pair_width) / (pairs_s + 1)
    if channel < 10.0:
        sys.exit(f"floorplan: channels of row S are {channel:.2f} um wide")
    lefts_s = [core_x0 + channel * (pair + 1) + pair * pair_width for pair in range(pairs_s)]
    lefts_m = [core_x0 + channel,
               core_x0 + 2 * channel + pair_width,
               (core_x0 + core_x1) / 2 - macro_width,
               core_x1 - 2 * channel - 2 * pair_width,
               core_x1 - channel - pair_width]

    slots = []
    fences = []
    gaps = {}
    for label, members, lefts, y in (("S", ROW_S, lefts_s, row_s_y), ("M", ROW_M, lefts_m, row_m_y)):
        lefts = [round(snap_down(left, MACRO_GRID), 3) for left in lefts]
        edges = [core_x0]
        for pair, left in enumerate(lefts):
            slots.append((*members[2 * pair], left, y, "R0"))
            slots.append((*members[2 * pair + 1], round(left + macro_width, 3), y, "MY"))
            edges += [left, left + pair_width]
        edges.append(core_x1)
        gaps[label] = []

        # Gap g lies west of pair g and faces its R0 macro and the MY macro of pair g - 1.
        for gap in range(len(lefts) + 1):
            west, east = edges[2 * gap], edges[2 * gap + 1]
            gaps[label].append(east - west)
            west_macro = members[2 * gap - 1] if gap > 0 else None
            east_macro = members[2 * gap] if gap < len(lefts) else None
            x0 = west + (HALO if west_macro else 0)
            x1 = east - (HALO if east_macro else 0)
            if east - west < channel - 0.5:
                sys.exit(f"floorplan: gap {gap} of row {label} is {east - west:.2f} um, under the channel")
            if west_macro and east_macro and east - west > 2 * channel:
                fences.append((f"channel_{label}{gap}w", x0, y, west + channel - HALO, y + macro_height, [west_macro]))
                fences.append((f"channel_{label}{gap}e", east - channel + HALO, y, x1, y + macro_height, [east_macro]))
            else:
                facing = [macro for macro in (west_macro, east_macro) if macro]
                fences.append((f"channel_{label}{gap}", x0, y, x1, y + macro_height, facing))
    channels = {"width": channel, "S": gaps["S"], "M": gaps["M"]}
    bands = {"middle": middle, "north": north, "middle_area": middle_area, "north_area": north_area}
    return slots, channels, bands, fences


def write_macro_script(path, slots, fences):
    lines = [
        "# MACRO SLOTS",
        "# unit bank x y orientation; x and y are the lower left corner in microns",
        "set macro_slots {",
    ]
    for unit, bank, x, y, orient in slots:
        lines.append(f"  {{{unit} {bank} {x:.3f} {y:.3f} {orient}}}")
    lines += [
        "}",
        "",
        "# FIND MACROS",
        f"set macro_master {MACRO_MASTER}",
        "set macro_names [dict create]",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  if {[[$inst getMaster] getName] ne $macro_master} {",
        "    continue",
        "  }",
        "  set name [$inst getName]",
        "  if {![regexp {^(u_[a-z_]+)[./\\\\].*g_bank\\\\?\\[([0-9]+)\\\\?\\]} $name -> unit bank]} {",
        "    error \"floorplan: macro $name matches no slot pattern\"",
        "  }",
        "  if {[dict exists $macro_names \"$unit $bank\"]} {",
        "    error \"floorplan: two macros for $unit bank $bank\"",
        "  }",
        "  dict set macro_names \"$unit $bank\" $name",
        "}",
        "if {[dict size $macro_names] != [llength $macro_slots]} {",
        "  error \"floorplan: [dict size $macro_names] macros found, [llength $macro_slots] slots\"",
        "}",
        "",
        "# PLACE",
        "foreach slot $macro_slots {",
        "  lassign $slot unit bank x y orient",
        "  if {![dict exists $macro_names \"$unit $bank\"]} {",
        "    error \"floorplan: no macro for $unit bank $bank\"",
        "  }",
        "  set name [dict get $macro_names \"$unit $bank\"]",
        "  place_macro -macro_name $name -location [list $x $y] -orientation $orient",
        "  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM",
        "}",
        "puts \"floorplan: placed [llength $macro_slots] macros\"",
        "",
        "# CHANNEL FENCES",
        "# Each macro's input registers stay in the channel that its pins face.",
        "set channel_fences {",
    ]
    for name, x0, y0, x1, y1, members in fences:
        units = " ".join(f"{{{unit} {bank}}}" for unit, bank in members)
        lines.append(f"  {{{name} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} {{{units}}}}}")
    lines += [
        "}",
        "set dbu [[ord::get_db_block] getDbUnitsPerMicron]",
        "foreach fence $channel_fences {",
        "  lassign $fence name x0 y0 x1 y1 members",
        "  set region [odb::dbRegion_create [ord::get_db_block] $name]",
        "  $region setRegionType INCLUSIVE",
        "  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \\",
        "    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]",
        "  set group [odb::dbGroup_create $region $name]",
        "  set count 0",
        "  foreach member $members {",
        "    set base [string range [dict get $macro_names $member] 0 end-[string length .u_macro]]",
        "    foreach inst [[ord::get_db_block] getInsts] {",
        "      set inst_name [$inst getName]",
        "      if {[string first $base. $inst_name] == 0",
        "          && [regexp {[./](req_q|we_q|addr_q|wdata_q)(\\\\?\\[[0-9]+\\\\?\\])?[$]} $inst_name]} {",
        "        $group addInst $inst",
        "        incr count",
        "      }",
        "    }",
        "  }",
        "  if {$count == 0} {",
        "    error \"floorplan: no input registers for $name\"",
        "  }",
        "  puts \"floorplan: $count input registers fenced in $name\"",
        "}",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rows", type=int, help="row count of a frozen outline")
    args = parser.parse_args()

    units, macros = netlist_cells.summarize(args.netlist, args.lef)
    masters = {master for master, _, _, _ in macros}
    if masters != {MACRO_MASTER} or len(macros) != len(ROW_S) + len(ROW_M):
        sys.exit(f"floorplan: expected {len(ROW_S) + len(ROW_M)} {MACRO_MASTER}, found {len(macros)} of {sorted(masters)}")
    macro_width, macro_height = macros[0][2], macros[0][3]

    outline = derive(units, macros, args.rows)
    slots, channels, bands, fences = stack(outline, units, macro_width, macro_height)

    os.makedirs(args.out, exist_ok=True)
    margin = MARGIN
    with open(os.path.join(args.out, "floorplan.mk"), "w") as handle:
        handle.write(f"export DIE_AREA = 0 0 {outline['die_width']:.3f} {outline['die_height']:.3f}\n")
        handle.write(f"export CORE_AREA = {margin:.3f} {margin:.3f} "
                     f"{margin + outline['core_width']:.3f} {margin + outline['core_height']:.3f}\n")
    write_macro_script(os.path.join(args.out, "macros.tcl"), slots, fences)

    core_area = outline["core_width"] * outline["core_height"]
    summary = [
        f"cells at scan-flop area   {outline['cell_area']:10.1f} um2",
        f"macros                    {outline['macro_area']:10.1f} um2",
        f"core for {UTILIZATION:.0%}             {outline['core_target']:10.1f} um2",
        f"core                      {outline['core_width']:.3f} x {outline['core_height']:.3f} um = {core_area:.1f} um2 ({outline['rows']} rows)",
        f"die                       {outline['die_width']:.3f} x {outline['die_height']:.3f} um",
        f"utilization at floorplan  {(outline['cell_area'] + outline['macro_area']) / core_area:10.1%}",
        f"middle band               {bands['middle']:10.3f} um ({bands['middle_area']:.0f} um2 of cells)",
        f"north band                {bands['north']:10.3f} um ({bands['north_area']:.0f} um2 of cells)",
        f"channel                   {channels['width']:10.3f} um",
        "gaps in row S             " + " ".join(f"{gap:.3f}" for gap in channels["S"]) + " um",
        "gaps in row M             " + " ".join(f"{gap:.3f}" for gap in channels["M"]) + " um",
    ]
    with open(os.path.join(args.out, "outline.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
