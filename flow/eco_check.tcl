# ============================================================================
# eco_check.tcl : router's design rules around the ECO on the spliced block
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set eco_dir $::env(ECO_DIR)
set spliced $::env(ECO_CHECK_DEF)
set report_dir $eco_dir/check
file mkdir $report_dir
read_kit
read_def $spliced
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Windows over the ECO's wires and cells
# ----------------------------------------------------------------------------
# The scratch route holds the other wires as special wiring, against which
# the router reports no corner, end-of-line or short between two held
# shapes, so the spliced block is checked again with every wire regular.
# A check of the whole die at once took 39 GB; windows of 60 x 50 um took
# about a minute and 12 GB each.
set routed {}
set listing [open $eco_dir/routed_nets.txt]
foreach line [split [read $listing] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend routed [lindex [regexp -inline {\S+} $line] 0]
}
close $listing
set routed [lsort -unique $routed]

set window_x [expr {60 * $dbu}]
set window_y [expr {50 * $dbu}]
set windows [dict create]
proc mark_windows {x0 y0 x1 y1} {
    upvar #0 windows windows window_x window_x window_y window_y
    for {set column [expr {$x0 / $window_x}]} {$column <= $x1 / $window_x} {incr column} {
        for {set row [expr {$y0 / $window_y}]} {$row <= $y1 / $window_y} {incr row} {
            dict set windows $column,$row 1
        }
    }
}
foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO_CHECK routed net $name not in the block" }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        mark_windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
set new_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare|eco_hold)_} [$inst getName]]} continue
    lappend new_cells [$inst getName]
    set box [$inst getBBox]
    mark_windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Windows overlap by 2 um, so that no violation falls on a cut.
set die [$block getDieArea]
set overlap [expr {2 * $dbu}]
set reports {}
foreach key [lsort [dict keys $windows]] {
    lassign [split $key ,] column row
    set x0 [expr {max([$die xMin], $column * $window_x - $overlap)}]
    set y0 [expr {max([$die yMin], $row * $window_y - $overlap)}]
    set x1 [expr {min([$die xMax], ($column + 1) * $window_x + $overlap)}]
    set y1 [expr {min([$die yMax], ($row + 1) * $window_y + $overlap)}]
    set report $report_dir/window_${column}_$row.rpt
    file delete $report
    drt::check_drc -output_file $report -box [list $x0 $y0 $x1 $y1]
    if {![file exists $report]} { error "ECO_CHECK no report for window $key" }
    lappend reports $report
}
puts "ECO_CHECK [llength $reports] windows checked"

# ----------------------------------------------------------------------------
# Violations that touch the ECO
# ----------------------------------------------------------------------------
# A violation between two wires of the start is the start's and is not
# counted here. Held signal nets in the others are routed again next round.
set own [dict create]
foreach name $routed { dict set own net:$name 1 }
foreach name $new_cells { dict set own inst:$name 1 }
set counted [dict create]
set offenders [dict create]
set clocks [dict create]
set start_only 0
foreach report $reports {
    set handle [open $report]
    set type ""
    set sources {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            set type [string trim [string range $line 15 end]]
        } elseif {[string match "srcs:*" $line]} {
            set sources [lrange [regexp -all -inline {\S+} $line] 1 end]
        } elseif {[string match "bbox =*" $line]} {
            if {$type eq ""} { error "ECO_CHECK unread violation in $report: $line" }
            set mine [expr {![llength $sources]}]
            foreach source $sources {
                if {[dict exists $own $source]} { set mine 1 }
            }
            if {!$mine} {
                incr start_only
            } else {
                dict set counted [list $type $sources $line] 1
                foreach source $sources {
                    if {[dict exists $own $source] || ![string match net:* $source]} continue
                    set net [$block findNet [string range $source 4 end]]
                    if {$net eq "NULL"} { error "ECO_CHECK unknown net in $report: $source" }
                    if {[$net getSigType] eq "SIGNAL"} {
                        dict set offenders [$net getName] 1
                    } else {
                        dict set clocks [$net getName] 1
                    }
                }
            }
            set type ""
            set sources {}
        } elseif {$line ne "" && $type eq ""} {
            error "ECO_CHECK unread line in $report: $line"
        }
    }
    close $handle
}

set listing [open $eco_dir/check_offenders.txt w]
puts $listing "# held signal nets in violations of the ECO's wires on the spliced block (flow/eco_check.tcl)"
foreach name [lsort [dict keys $offenders]] { puts $listing $name }
close $listing
set shown 0
foreach item [dict keys $counted] {
    if {$shown == 10} break
    puts "ECO_CHECK [lindex $item 0]: [join [lindex $item 1]] [lindex $item 2]"
    incr shown
}
puts "ECO_CHECK violations touching the ECO [dict size $counted], held signal nets in them\
    [dict size $offenders], other held nets in them [dict size $clocks]\
    ([join [lsort [dict keys $clocks]] {, }]), violations between start wires alone $start_only"
if {[dict size $counted]} { exit 3 }
