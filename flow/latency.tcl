# ============================================================================
# latency.tcl : clock arrival at every sink, one corner loaded
# ============================================================================

# With both corners in one session a generated clock mixes their latencies,
# so the tree figures are read in a session of their own for each corner.
source [file join [file dirname [info script]] settings.tcl]
set corner $::env(CORNER)
set stage  $::env(STAGE)
read_db $flow_dir/$stage.odb
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib $lib_files($corner) { read_liberty $lib }
set_parasitics_model
set ::clock_tree_built 1
read_mode func
if {[file exists $flow_dir/$stage.spef]} {
    read_spef $flow_dir/$stage.spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Sinks by clock
# ----------------------------------------------------------------------------
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
        set found [get_pins -quiet "[$inst getName]/$pin"]
        if {$found ne ""} { lappend macro_pins $found }
    }
}

proc summary {label pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > -1e20 && $arrival < 1e20} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} { return [format "%-22s %6d" $label 0] }
    set sorted [lsort -real $arrivals]
    set total 0.0
    foreach arrival $arrivals { set total [expr {$total + $arrival}] }
    set first [lindex $sorted 0]
    set last  [lindex $sorted end]
    return [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $arrivals] \
        $first [expr {$total / [llength $arrivals]}] $last [expr {$last - $first}]]
}

set file [open $flow_dir/$stage.latency_$corner.rpt w]
puts $file "Clock arrival (ps) at the $corner corner, $stage"
puts $file [format "%-22s %6s %8s %8s %8s %8s" sinks count min mean max spread]
set clock_names {}
foreach clock [all_clocks] { lappend clock_names [get_name $clock] }
foreach clock [lsort $clock_names] {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {$pin ni $macro_pins} { lappend registers $pin }
    }
    set macros {}
    foreach pin $macro_pins {
        foreach pin_clock [get_property $pin clocks] {
            if {[get_name $pin_clock] eq $clock} { lappend macros $pin }
        }
    }
    puts $file [summary "$clock registers" $registers]
    puts $file [summary "$clock macros" $macros]
    puts $file [summary "$clock all" [concat $registers $macros]]
}
puts $file [summary "cfg gate clock pin" [get_pins clocks.cfg_gate.icg/CLK]]
close $file
puts [exec cat $flow_dir/$stage.latency_$corner.rpt]
