# ============================================================================
# power_sources.tcl : bump feed points for the sign-off grid analysis
# ============================================================================
# Prints the [power] sources of signoff/epimac.toml from a database with the
# grid: run with openroad on pdn.odb or a later stage, POWER_DB naming it.

read_db $::env(POWER_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x [expr {[$die xMax] / 1000.0}]
set die_y [expr {[$die yMax] / 1000.0}]

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------
# Each rail has a bump every 50 um, VDD and VSS offset by half a pitch in
# both directions, as in the grid check at the floorplan. A 16 um pad sits on
# every site whose centre is on the die. Each M9 strap of the rail under a
# pad is fed at the pad's centre line and 6 um either side of it.
set bump_pitch 50.0
set pad_half   8.0
set spread     {-6.0 0.0 6.0}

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
            if {abs($x - $bx) > $pad_half} continue
            for {set by $first} {$by < $die_y} {set by [expr {$by + $bump_pitch}]} {
                foreach step $spread {
                    set y [expr {$by + $step}]
                    if {$y < $y0 || $y > $y1} continue
                    lappend points [format {["M9", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    if {![llength $points]} {
        puts "POWER sources FAIL no M9 strap of $net under a bump"
        exit 1
    }
    puts "sources.$net = \[[join $points {, }]\]"
}
