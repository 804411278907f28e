# ============================================================================
# power_sources.tcl : bump feed points for the sign-off grid analysis
# ============================================================================
# Writes the [power] sources of signoff/epimac.common.toml from a database with the
# grid: run with openroad on pdn.odb or a later stage, POWER_DB naming it and
# POWER_SOURCES the file to write. The lines go to a file because OpenROAD's
# standard output mangles lines of several kilobytes.

read_db $::env(POWER_DB)
set lines {}
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x [expr {[$die xMax] / 1000.0}]
set die_y [expr {[$die yMax] / 1000.0}]

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------
# Each rail has a bump every 50 um, VDD and VSS offset by half a pitch in
# both directions, as in the grid check at the floorplan. A 16 um pad sits on
# every site whose centre is on the die. The pad joins every M9 strap of its
# rail that lies wholly under it, along the whole footprint: each such strap
# gets a feed point every 1.6 um, whose 1.6 um source boxes tile the strap
# under the pad (the analysis draws each point as a box of the strap's width).
set bump_pitch 50.0
set pad_half   8.0
set box_half   0.8
set spread     {}
for {set step [expr {-$pad_half + $box_half}]} {$step <= $pad_half - $box_half + 1e-6} {set step [expr {$step + 2 * $box_half}]} {
    lappend spread $step
}

proc m9_straps {block net} {
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "M9"} continue
            lappend boxes [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                               [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
        }
    }
    return $boxes
}

foreach {net first} {VDD 25.0 VSS 0.0} {
    set points {}
    foreach strap [m9_straps $block $net] {
        lassign $strap x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0}]
        for {set bx $first} {$bx < $die_x} {set bx [expr {$bx + $bump_pitch}]} {
            if {abs($x - $bx) > $pad_half - $box_half} continue
            for {set by $first} {$by < $die_y} {set by [expr {$by + $bump_pitch}]} {
                foreach step $spread {
                    set y [expr {$by + $step}]
                    if {$y - $box_half < $y0 || $y + $box_half > $y1} continue
                    lappend points [format {["M9", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    if {![llength $points]} {
        puts "POWER sources FAIL no M9 strap of $net under a bump"
        exit 1
    }
    lappend lines "sources.$net = \[[join $points {, }]\]"
}
set file [open $::env(POWER_SOURCES) w]
puts $file [join $lines "\n"]
close $file
puts "POWER sources written to $::env(POWER_SOURCES)"
