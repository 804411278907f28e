# ============================================================================
# eco.tcl : timing ECO on the routed block by threshold-voltage swaps
# ============================================================================
# The routed block is extracted and timed at both corners. Cells on the
# paths that miss setup (with a small margin) and drivers of pins over the
# slew limit are swapped to their SLVT twin, which has the same outline and
# pins, so no cell moves and no wire changes. A swap that would break hold at
# either corner is taken back. The swaps are written as a list that the final
# stage applies to the routed database; the extraction itself is not kept,
# since it drops the router's patches from the database it runs on.

source [file join [file dirname [info script]] settings.tcl]
load_stage droute
set ::clock_tree_built 1
set block [ord::get_db_block]

set setup_target 5.0
set max_passes   12
set slew_limit   320.0

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
if {[info exists ::env(ECO_SPEF)]} {
    set spef $::env(ECO_SPEF)
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $flow_dir/eco.spef
    write_spef $spef
}
# The port budgets refer to a register at the clock's mean arrival, chosen
# when the constraints are read, so the parasitics are read on both sides.
foreach corner {slow fast} { read_spef -corner $corner $spef }
read_mode func
foreach corner {slow fast} { read_spef -corner $corner $spef }

proc worst_slack {kind corner} {
    set found [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $found]} { return 1e9 }
    return [get_property [lindex $found 0] slack]
}

proc summary {label} {
    return [format "%s: setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" $label \
        [worst_slack max slow] [worst_slack min slow] [worst_slack min fast]]
}

set report [open $flow_dir/eco.rpt w]
puts $report [summary "before"]
set hold_floor(slow) [expr {min(0.0, [worst_slack min slow])}]
set hold_floor(fast) [expr {min(0.0, [worst_slack min fast])}]

# ----------------------------------------------------------------------------
# Swap candidates
# ----------------------------------------------------------------------------
# Only logic and flops in LVT or RVT that are free to change: no macro, no
# cell the flow holds (the scan clock balance), and none on a clock tree,
# whose balance the trees set.
set swaps {}
proc slvt_twin {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} { return "" }
    # The shift-mode hold buffers keep their delay: this functional session
    # cannot see the hold they were placed for (one SLVT swap left
    # fab_tx_data[76] 3 ps short at FF at sign-off).
    if {[string match hold_buffer_* [$inst getName]]} { return "" }
    # The scan clock balance buffers are LVT, and only flow/scan_balance.tcl
    # sets their flavor.
    if {[string match clocks_scan_balance_* [$inst getName]]} { return "" }
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} { return "" }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} { return "" }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return "" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
    }
    return $twin
}

proc swap_cell {inst twin} {
    global swaps
    dict set swaps [$inst getName] [list [[$inst getMaster] getName] [$twin getName]]
    $inst swapMaster $twin
}

proc path_instances {path} {
    set found {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst ni $found} { lappend found $inst }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 400 \
        -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack]
    if {![llength $paths]} break
    set changed 0
    foreach path $paths {
        foreach inst [path_instances $path] {
            set twin [slvt_twin $inst]
            if {$twin eq ""} continue
            swap_cell $inst $twin
            incr changed
        }
    }
    puts $report [format "setup pass %d: %d paths under %.1f ps, %d cells swapped" \
        $pass [llength $paths] $setup_target $changed]
    if {!$changed} break
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# Each pin over the sign-off limit at SS gets the driver of its net swapped.
proc slew_violators {limit} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner slow
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin lim slew slack]} {
            if {$slew > $limit} { lappend pins $pin }
        }
    }
    return $pins
}

# The scan nets, constant in the functional mode, are set free for the check,
# since shift mode times them.
foreach port {scan_en test_mode scan_clk} { unset_case_analysis [get_ports $port] }
set slew_swaps 0
set slew_list [slew_violators $slew_limit]
puts $report [format "slew: %d pins over %.0f ps at SS" [llength $slew_list] $slew_limit]
foreach pin_name $slew_list {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { error "slew report names $pin_name, which is not found" }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set twin [slvt_twin $inst]
        if {$twin eq ""} continue
        swap_cell $inst $twin
        incr slew_swaps
    }
}
puts $report [format "slew: %d drivers swapped" $slew_swaps]
foreach port {scan_en test_mode scan_clk} { set_case_analysis 0 [get_ports $port] }

# ----------------------------------------------------------------------------
# Hold guard
# ----------------------------------------------------------------------------
# A faster cell shortens its hold paths too. Swaps on a path that now misses
# hold, or misses it by more than before, go back, at either corner.
for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set reverted 0
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 200 \
            -endpoint_path_count 1 -slack_max [expr {$hold_floor($corner) - 0.001}] -sort_by_slack]
        foreach path $paths {
            foreach inst [path_instances $path] {
                set name [$inst getName]
                if {![dict exists $swaps $name]} continue
                $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $swaps $name] 0]]
                dict unset swaps $name
                incr reverted
            }
        }
    }
    puts $report [format "hold pass %d: %d swaps taken back" $pass $reverted]
    if {!$reverted} break
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
puts $report [summary "after"]
puts $report [format "swaps kept: %d" [dict size $swaps]]
close $report
foreach line [split [string trim [exec cat $flow_dir/eco.rpt]] "\n"] { puts "ECO $line" }

set file [open $flow_dir/eco.swaps.tmp w]
puts $file "# instance from to (written by flow/eco.tcl)"
dict for {name change} $swaps { puts $file "[list $name] [lindex $change 0] [lindex $change 1]" }
close $file
file rename -force $flow_dir/eco.swaps.tmp $flow_dir/eco.swaps
