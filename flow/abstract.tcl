# ============================================================================
# abstract.tcl : LEF abstract of the routed block
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set views_dir $::env(VIEWS_DIR)
read_db $flow_dir/final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# ----------------------------------------------------------------------------
# Pins from OpenROAD
# ----------------------------------------------------------------------------
# write_abstract_lef gives the signal and supply pins as they are routed. Its
# obstructions cover every occupied layer whole, the M7 bands of the chip's
# buses and the pins too, so they are written again below.
set raw_lef $views_dir/work/epimac_raw.lef
file mkdir [file dirname $raw_lef]
write_abstract_lef -bloat_occupied_layers $raw_lef

# ----------------------------------------------------------------------------
# Keep-outs by layer
# ----------------------------------------------------------------------------
# Pins keep a pitch clear around them on their own layer, so that the chip's
# router reaches them from outside. The M7 bands stay open as they are.
set keepouts [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set margin [$layer getPitch]
            dict lappend keepouts [$layer getName] [list \
                [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
}
set band_count 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    dict lappend keepouts M7 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr band_count
}
if {$band_count == 0} { error "no M7 bands in $flow_dir/final.odb" }

# ----------------------------------------------------------------------------
# Die less its keep-outs, in vertical slabs
# ----------------------------------------------------------------------------
proc clip {value low high} {
    return [expr {max($low, min($high, $value))}]
}

proc open_rects {die_box holes} {
    lassign $die_box x0 y0 x1 y1
    set edges [list $x0 $x1]
    set clipped {}
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        set hole [list [clip $hx0 $x0 $x1] [clip $hy0 $y0 $y1] [clip $hx1 $x0 $x1] [clip $hy1 $y0 $y1]]
        if {[lindex $hole 0] >= [lindex $hole 2] || [lindex $hole 1] >= [lindex $hole 3]} continue
        lappend clipped $hole
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]

    set rects {}
    set previous {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set left  [lindex $edges $i]
        set right [lindex $edges [expr {$i + 1}]]
        set spans {}
        foreach hole $clipped {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $left && $hx1 >= $right} { lappend spans [list $hy0 $hy1] }
        }
        set free {}
        set y $y0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $y} { lappend free [list $y $low] }
            set y [expr {max($y, $high)}]
        }
        if {$y < $y1} { lappend free [list $y $y1] }

        # Slabs with the same free spans join into one rectangle
        if {$previous ne "" && [lindex $previous 1] eq $free} {
            lset previous 2 $right
            continue
        }
        if {$previous ne ""} { lappend rects $previous }
        set previous [list $left $free $right]
    }
    lappend rects $previous

    set boxes {}
    foreach rect $rects {
        lassign $rect left free right
        foreach span $free { lappend boxes [list $left [lindex $span 0] $right [lindex $span 1]] }
    }
    return $boxes
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
set obstruction_lines [list "  OBS"]
set rect_count 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set holes [expr {[dict exists $keepouts $name] ? [dict get $keepouts $name] : {}}]
    lappend obstruction_lines "    LAYER $name ;"
    foreach box [open_rects $die_box $holes] {
        set microns {}
        foreach value $box { lappend microns [format %.3f [expr {double($value) / $dbu}]] }
        lappend obstruction_lines "      RECT [join $microns] ;"
        incr rect_count
    }
}
lappend obstruction_lines "  END"

# ----------------------------------------------------------------------------
# Abstract with the new obstructions
# ----------------------------------------------------------------------------
set raw_file [open $raw_lef]
set raw [split [read $raw_file] "\n"]
close $raw_file
set obs_start [lsearch -exact $raw "  OBS"]
set macro_end [lsearch -exact $raw "END $design"]
if {$obs_start < 0 || $macro_end < $obs_start} { error "$raw_lef has no obstruction section ahead of END $design" }
set lef_file [open $views_dir/$design.lef w]
puts $lef_file [join [concat [lrange $raw 0 [expr {$obs_start - 1}]] $obstruction_lines [lrange $raw $macro_end end]] "\n"]
close $lef_file

puts "VIEWS lef: [llength [$block getBTerms]] pins, $band_count M7 bands open, $rect_count obstruction rectangles"
