#!/usr/bin/env python3
"""Writes the floorplan and pin constraint scripts for the flow."""

import argparse
import math
import os
import re
import sys

# Bank across the east side, west to east. The channels narrow together,
# down to the narrowest that still holds a FIFO in its keep-out, where the
# west region would otherwise lose room beside its RAMs.
CHANNEL = 20.0
CHANNEL_FLOOR_MARGIN = 2.0
ROW_CHANNEL = 15.0
WEST_LOGIC = 20.0

# West region. The channels between paired RAMs narrow, down to the floor,
# where the SGE RAM row and the test pins east of it would reach the middle
# third of the north edge.
RAM_CHANNEL = 20.0
RAM_CHANNEL_FLOOR = 12.0
CONTEXT_RAM_Y = 20.0

HALO = 2.0

# pass-through stages stay near their edge when the strips are deep
PASS_DEPTH = 22.0

# back-to-back memories keep their obstructions apart by four sites
BACK_TO_BACK_GAP = 0.216

# pins
PIN_MARGIN = 6.0
CLOCK_PIN_SPAN = 10.0
PASS_PIN_PITCH_TRACKS = 8
PASS_WIDTH = 288
TEST_PINS = 18

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M5_TRACK = (0.012, 0.048)
M4_PITCH = 0.048

PORT_BUFFER = "fakeram7_256x256"
FIFO = "fakeregfile_64x64"
SMALL_RAM = "fakeram_256x64"

# Instance paths. A captured index numbers the port; RAMs without one are
# numbered in the order of their names.
PATTERNS = {
    "buffer": r"^port\[(\d+)\]\.buffer\.",
    "fifo": r"^port\[(\d+)\]\.fifo\.",
    "context": r"^contexts\.",
    "sge": r"^walker\.",
}
PASS_STAGES = {
    "pass_north": r"^pass_north\.",
    "pass_south": r"^pass_south\.",
}


def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_macro_size(lef_dir, name):
    with open(os.path.join(lef_dir, name + ".lef")) as handle:
        text = handle.read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % name, text, re.S)
    return float(match.group(1)), float(match.group(2))


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


class Floorplan:
    # The memories' pins lie on M4 tracks only where the macro's origin is on
    # the 0.048 um M4 pitch. Of the rows, every eighth is, so a macro goes to
    # the nearest such row that keeps it inside the core.
    def pin_row(self, y, height):
        base = round(y / ROW_HEIGHT)
        for step in range(9):
            for row in (base + step, base - step):
                origin = self.y0 + row * ROW_HEIGHT
                on_pitch = abs(origin / M4_PITCH - round(origin / M4_PITCH)) < 1e-6
                if on_pitch and row >= 0 and row * ROW_HEIGHT + height <= self.height + 1e-6:
                    return round(row * ROW_HEIGHT, 4)
        sys.exit("no row on the M4 pitch near %.3f" % y)

    def __init__(self, core, lef_dir, halo):
        self.x0, self.y0, x1, y1 = core
        self.width = x1 - self.x0
        self.height = y1 - self.y0
        self.halo = halo
        self.size = {name: read_macro_size(lef_dir, name) for name in (PORT_BUFFER, FIFO, SMALL_RAM)}
        self.macros = []
        self.regions = {}

    def put(self, kind, index, master, x, y, orient):
        width, height = self.size[master]
        x = snap(x, SITE_WIDTH)
        y = self.pin_row(y, height)
        self.macros.append(dict(kind=kind, index=index, master=master, x=x, y=y,
                                orient=orient, width=width, height=height))

    def plan_ram_channel(self):
        ram_width = self.size[SMALL_RAM][0]
        limit = self.width / 3 - 1.0 - 2 * TEST_PINS * M5_TRACK[1]
        channel = min(RAM_CHANNEL, limit / 2 - 2 * ram_width - BACK_TO_BACK_GAP)
        if channel < RAM_CHANNEL_FLOOR:
            sys.exit("core width %.2f leaves %.2f um between paired RAMs, under %.2f"
                     % (self.width, channel, RAM_CHANNEL_FLOOR))
        self.ram_channel = snap_down(channel, SITE_WIDTH) if channel < RAM_CHANNEL else RAM_CHANNEL

    def west_needs(self):
        ram_width = self.size[SMALL_RAM][0]
        return 2 * (2 * ram_width + self.ram_channel + BACK_TO_BACK_GAP) + WEST_LOGIC

    def plan_bank(self):
        buffer_width, buffer_height = self.size[PORT_BUFFER]
        fifo_width, fifo_height = self.size[FIFO]
        self.strip = (self.height - 2 * buffer_height - ROW_CHANNEL) / 2
        if self.strip < 10:
            sys.exit("core height %.2f leaves %.2f um strips" % (self.height, self.strip))
        columns = 4 * buffer_width + 2 * BACK_TO_BACK_GAP
        floor = fifo_width + 2 * self.halo + CHANNEL_FLOOR_MARGIN
        channel = min(CHANNEL, (self.width - self.west_needs() - columns) / 3)
        if channel < floor:
            sys.exit("core width %.2f leaves %.2f um channels in the bank, under %.2f"
                     % (self.width, channel, floor))
        self.channel = snap_down(channel, SITE_WIDTH) if channel < CHANNEL else CHANNEL
        channel_a = channel_b = channel_c = self.channel
        bank_x = self.width - (columns + channel_a + channel_b + channel_c)
        # the row channel keeps its full width after snapping to rows
        south_y = snap(self.strip, ROW_HEIGHT)
        north_y = math.ceil((south_y + buffer_height + ROW_CHANNEL) / ROW_HEIGHT - 1e-6) * ROW_HEIGHT
        column_x = [
            bank_x + channel_a,
            bank_x + channel_a + buffer_width + BACK_TO_BACK_GAP,
            bank_x + channel_a + 2 * buffer_width + BACK_TO_BACK_GAP + channel_b,
            bank_x + channel_a + 3 * buffer_width + 2 * BACK_TO_BACK_GAP + channel_b,
        ]
        orient = ["R0", "MY", "R0", "MY"]
        channel_x = {
            "A": bank_x,
            "B": column_x[1] + buffer_width,
            "C": column_x[3] + buffer_width,
        }
        channel_width = {"A": channel_a, "B": channel_b, "C": channel_c}
        # two ports a column, the even one in the north row
        for port in range(8):
            column = port // 2
            north = port % 2 == 0
            row_y = north_y if north else south_y
            self.put("buffer", port, PORT_BUFFER, column_x[column], row_y, orient[column])
            channel = "A" if column == 0 else "C" if column == 3 else "B"
            centre_x = channel_x[channel] + (channel_width[channel] - fifo_width) / 2
            centre_y = row_y + (buffer_height - fifo_height) / 2
            # pins face the port's buffer
            fifo_orient = "R0" if orient[column] == "MY" else "MY"
            if channel == "B":
                upper = column == 1
                centre_y = row_y + buffer_height / 2 + (self.halo if upper else -self.halo - fifo_height)
            self.put("fifo", port, FIFO, centre_x, centre_y, fifo_orient)
        self.rows = {"south": south_y, "north": north_y}
        self.bank_x = bank_x
        self.row_channel_middle = south_y + buffer_height + ROW_CHANNEL / 2

    def plan_west(self):
        ram_width, ram_height = self.size[SMALL_RAM]
        # each pair faces a shared channel, MY with its pins east and R0 west
        pair = [(0.0, "MY"), (ram_width + self.ram_channel, "R0")]
        sge_y = self.height - ram_height
        for index in range(4):
            offset, orient = pair[index % 2]
            x = (index // 2) * (2 * ram_width + self.ram_channel + BACK_TO_BACK_GAP) + offset
            self.put("sge", index, SMALL_RAM, x, sge_y, orient)
        for index in range(3):
            offset, orient = pair[index % 2]
            x = (index // 2) * (2 * ram_width + self.ram_channel + BACK_TO_BACK_GAP) + offset
            self.put("context", index, SMALL_RAM, x, CONTEXT_RAM_Y, "MY" if index == 2 else orient)
        self.sge_end = 2 * (2 * ram_width + self.ram_channel + BACK_TO_BACK_GAP)
        self.sge_y = sge_y
        self.context_top = CONTEXT_RAM_Y + ram_height

    def plan_regions(self):
        third = self.width / 3
        north_strip = self.rows["north"] + self.size[PORT_BUFFER][1] + self.halo
        south_strip = self.rows["south"] - self.halo
        if self.sge_end + self.halo > third:
            sys.exit("the SGE RAMs reach %.2f um, into the middle third from %.2f um"
                     % (self.sge_end, third))
        north_strip = max(north_strip, self.height - PASS_DEPTH)
        south_strip = min(south_strip, PASS_DEPTH)
        self.regions["pass_north"] = (third, north_strip, 2 * third, self.height)
        self.regions["pass_south"] = (third, 0.0, 2 * third, south_strip)

    # Pass-through pins take every eighth M5 track where the third has room,
    # else the widest pitch that fits.
    def plan_pass_pins(self):
        third = self.width / 3
        tracks = PASS_PIN_PITCH_TRACKS
        while tracks > 1 and (PASS_WIDTH - 1) * tracks * M5_TRACK[1] > third:
            tracks -= 1
        self.pass_pitch = round(tracks * M5_TRACK[1], 4)
        if (PASS_WIDTH - 1) * self.pass_pitch > third:
            sys.exit("%d pass-through pins do not fit in a third of %.2f um" % (PASS_WIDTH, third))
        start = self.x0 + third + (third - (PASS_WIDTH - 1) * self.pass_pitch) / 2
        self.pass_start = M5_TRACK[0] + round((start - M5_TRACK[0]) / M5_TRACK[1]) * M5_TRACK[1]

    def plan_test_pins(self):
        third = self.width / 3
        self.test_band = (self.x0 + self.sge_end + 0.5, self.x0 + third - 0.5)
        room = (self.test_band[1] - self.test_band[0]) / M5_TRACK[1]
        if room < 2 * TEST_PINS:
            sys.exit("%.0f tracks between the SGE RAMs and the middle third, too few for %d test pins"
                     % (room, TEST_PINS))

    def absolute(self, x, y):
        return round(self.x0 + x, 4), round(self.y0 + y, 4)


def tcl_floorplan(plan):
    lines = ["# written by flow/floorplan.py", ""]
    emit = lines.append
    emit("set block [ord::get_db_block]")
    emit("set dbu [$block getDbUnitsPerMicron]")
    emit("")
    emit("proc find_macro {block master pattern index} {")
    emit("  set found {}")
    emit("  set names {}")
    emit("  foreach inst [$block getInsts] {")
    emit("    if {[[$inst getMaster] getName] ne $master} continue")
    emit("    set name [string map {\\\\ {}} [$inst getName]]")
    emit("    if {![regexp -- $pattern $name -> number]} continue")
    emit("    if {$number eq \"\"} {")
    emit("      dict set names $name $inst")
    emit("    } elseif {$number == $index} {")
    emit("      lappend found $inst")
    emit("    }")
    emit("  }")
    emit("  if {[dict size $names] > 0} {")
    emit("    set sorted [lsort -dictionary [dict keys $names]]")
    emit("    if {$index < [llength $sorted]} {")
    emit("      lappend found [dict get $names [lindex $sorted $index]]")
    emit("    }")
    emit("  }")
    emit("  if {[llength $found] != 1} {")
    emit("    utl::error FLW 901 \"$master $pattern index $index matches [llength $found] instances\"")
    emit("  }")
    emit("  return [lindex $found 0]")
    emit("}")
    emit("")
    emit("proc put_macro {inst x y orient} {")
    emit("  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact")
    emit("  $inst setPlacementStatus FIRM")
    emit("}")
    emit("")
    for kind, label in (("buffer", "port buffers"), ("fifo", "port FIFOs"),
                        ("context", "context RAMs"), ("sge", "SGE RAMs")):
        emit("# " + label)
        for macro in [m for m in plan.macros if m["kind"] == kind]:
            x, y = plan.absolute(macro["x"], macro["y"])
            emit("put_macro [find_macro $block %s {%s} %d] %.4f %.4f %s"
                 % (macro["master"], PATTERNS[kind], macro["index"], x, y, macro["orient"]))
        emit("")
    emit("foreach inst [$block getInsts] {")
    emit("  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {")
    emit("    utl::error FLW 902 \"macro [$inst getName] has no place in the floorplan\"")
    emit("  }")
    emit("}")
    emit("")
    emit("# pass-through stages in the middle third")
    for name, box in plan.regions.items():
        low = plan.absolute(box[0], box[1])
        high = plan.absolute(box[2], box[3])
        emit("set region [odb::dbRegion_create $block %s]" % name)
        emit("$region setRegionType EXCLUSIVE")
        emit("odb::dbBox_create $region [expr {round(%.4f * $dbu)}] [expr {round(%.4f * $dbu)}] "
             "[expr {round(%.4f * $dbu)}] [expr {round(%.4f * $dbu)}]" % (low + high))
        emit("set group [odb::dbGroup_create $region %s]" % name)
        emit("set members 0")
        emit("foreach inst [$block getInsts] {")
        emit("  if {[regexp -- {%s} [string map {\\\\ {}} [$inst getName]]]} {" % PASS_STAGES[name])
        emit("    $group addInst $inst")
        emit("    incr members")
        emit("  }")
        emit("}")
        emit("if {$members < 288} {")
        emit("  utl::error FLW 903 \"%s holds $members cells, fewer than its 288 registers\"" % name)
        emit("}")
        emit("")
    emit("# pass-through pins line up with the neighbours")
    pin_length = 0.384
    die_top = plan.y0 + plan.height + plan.die_margin_top
    emit("for {set bit 0} {$bit < %d} {incr bit} {" % PASS_WIDTH)
    emit("  set x [expr {%.4f + $bit * %.4f}]" % (plan.pass_start, plan.pass_pitch))
    emit("  place_pin -pin_name pt_in\\[$bit\\] -layer M5 -location [list $x %.4f] "
         "-pin_size {0.024 %.3f}" % (die_top - pin_length / 2, pin_length))
    emit("  place_pin -pin_name pt_out\\[$bit\\] -layer M5 -location [list $x %.4f] "
         "-pin_size {0.024 %.3f}" % (pin_length / 2, pin_length))
    emit("}")
    return "\n".join(lines) + "\n"


def tcl_pins(plan):
    third = plan.width / 3
    x0 = plan.x0
    y0 = plan.y0
    lines = ["# written by flow/floorplan.py", ""]
    emit = lines.append
    emit("set block [ord::get_db_block]")
    emit("set ports {}")
    emit("foreach bterm [$block getBTerms] {")
    emit("  set sig [$bterm getSigType]")
    emit("  if {$sig ne \"POWER\" && $sig ne \"GROUND\"} {")
    emit("    lappend ports [$bterm getName]")
    emit("  }")
    emit("}")
    emit("set taken {}")
    emit("")
    emit("proc pick {pattern} {")
    emit("  upvar 1 ports ports taken taken")
    emit("  set names {}")
    emit("  foreach name $ports {")
    emit("    if {[regexp -- $pattern $name] && [lsearch -exact $taken $name] < 0} {")
    emit("      lappend names $name")
    emit("    }")
    emit("  }")
    emit("  lappend taken {*}$names")
    emit("  return $names")
    emit("}")
    emit("")

    def region(edge, low, high):
        return "%s:%.3f-%.3f" % (edge, low, high)

    emit("# clocks and resets")
    clock_high = x0 + third - 2.0
    emit("set_io_pin_constraint -pin_names [pick {^(core_clk|fab_clk)$}] -region %s"
         % region("bottom", clock_high - CLOCK_PIN_SPAN, clock_high))
    middle = y0 + plan.row_channel_middle
    emit("set_io_pin_constraint -pin_names [pick {^(link_clk|link_rst_n)$}] -region %s"
         % region("right", middle - 3.0, middle + 3.0))
    emit("")
    emit("# descriptors, AHB-Lite and the core reset")
    emit("set_io_pin_constraint -pin_names [pick {^(desc_|ahb_|core_rst_n$)}] -region %s"
         % region("bottom", x0 + PIN_MARGIN, clock_high - CLOCK_PIN_SPAN - 1.0))
    emit("")
    emit("# AXI read master between the west RAM rows")
    emit("set_io_pin_constraint -pin_names [pick {^axi_}] -region %s"
         % region("left", y0 + plan.context_top + PIN_MARGIN, y0 + plan.sge_y - PIN_MARGIN))
    emit("")
    emit("# test")
    emit("set_io_pin_constraint -pin_names [pick {^(scan_in|scan_en$|test_mode$)}] -region %s"
         % region("top", *plan.test_band))
    emit("set_io_pin_constraint -pin_names [pick {^scan_out}] -region %s"
         % region("top", x0 + 2 * third + PIN_MARGIN, x0 + plan.width - PIN_MARGIN))
    emit("")
    emit("# pass-through pins are fixed in the floorplan")
    emit("pick {^pt_(in|out)\\[}")
    emit("")
    emit("# link ports in one band per port, in the order of the buffers")
    emit("set width {}")
    emit("foreach name $ports {")
    emit("  if {[regexp {^(port_\\w+)\\[(\\d+)\\]$} $name -> base bit]} {")
    emit("    dict incr width $base")
    emit("  }")
    emit("}")
    bands = sorted((m for m in plan.macros if m["kind"] == "buffer"),
                   key=lambda m: (-m["y"], m["x"]))
    north_low = middle + 4.0
    south_high = middle - 4.0
    halves = [(north_low, y0 + plan.height), (y0, south_high)]
    for slot, macro in enumerate(bands):
        low, high = halves[slot // 4]
        step = (high - low) / 4
        top = high - (slot % 4) * step
        emit("set band_%d {}" % macro["index"])
        emit("set band_range_%d %s" % (macro["index"], region("right", top - step + 0.5, top - 0.5)))
    emit("foreach name $ports {")
    emit("  if {![regexp {^(port_\\w+)\\[(\\d+)\\]$} $name -> base bit]} continue")
    emit("  set port [expr {$bit / ([dict get $width $base] / 8)}]")
    emit("  lappend band_$port $name")
    emit("}")
    emit("for {set port 0} {$port < 8} {incr port} {")
    emit("  set names [set band_$port]")
    emit("  lappend taken {*}$names")
    emit("  set_io_pin_constraint -pin_names $names -region [set band_range_$port]")
    emit("}")
    emit("")
    emit("set left {}")
    emit("foreach name $ports {")
    emit("  if {[lsearch -exact $taken $name] < 0} {")
    emit("    lappend left $name")
    emit("  }")
    emit("}")
    emit("if {[llength $left] > 0} {")
    emit("  utl::error FLW 904 \"ports without a side: $left\"")
    emit("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--lef-dir", required=True, help="folder of the macro LEF files")
    parser.add_argument("--out", required=True, help="folder for floorplan.tcl and pins.tcl")
    args = parser.parse_args()

    settings = read_make_settings(args.config)
    core = [float(v) for v in settings["CORE_AREA"].split()]
    die = [float(v) for v in settings["DIE_AREA"].split()]
    halo = float(settings.get("MACRO_ROWS_HALO_X", HALO))

    plan = Floorplan(core, args.lef_dir, halo)
    plan.die_margin_top = die[3] - core[3]
    plan.plan_ram_channel()
    plan.plan_bank()
    plan.plan_west()
    plan.plan_regions()
    plan.plan_pass_pins()
    plan.plan_test_pins()
    print("core %.3f x %.3f um, RAM channels %.3f um, bank from x %.3f with %.3f um channels, strips %.2f um,"
          " pass-through pins every %.3f um"
          % (plan.width, plan.height, plan.ram_channel, plan.bank_x, plan.channel, plan.strip, plan.pass_pitch))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.tcl"), "w") as handle:
        handle.write(tcl_floorplan(plan))
    with open(os.path.join(args.out, "pins.tcl"), "w") as handle:
        handle.write(tcl_pins(plan))


if __name__ == "__main__":
    main()
