# ============================================================================
# eco.tcl : timing ECO on the routed block by threshold-voltage swaps
# ============================================================================
# The routed block is extracted and timed one corner a session
# (ECO_CORNER). At SS, cells on the paths that miss setup (with a margin)
# and drivers of pins over the slew limit are swapped to their SLVT twin,
# which has the same outline and pins, so no cell moves and no wire changes;
# a swap that takes an SS hold path below its floor is taken back. At FF the
# same swaps are applied and those on FF hold paths below the floor go back.
# With both corners in one session, a generated clock's latency mixes them:
# in the seventh pass the FF hold of rst_n to the cfg_clk register
# axi_wready read 6.5 ps there and 73.4 ps with FF alone, and the swap that
# setup needed on that path was taken back. The swaps are written as a list
# that the final stage applies to the routed database; the extraction itself
# is not kept, since it drops the router's patches from the database it runs
# on.

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(ECO_CORNER)
if {$corner ni {slow fast}} { error "ECO_CORNER is '$corner', not slow or fast" }
set ::clock_tree_built 1
read_db $flow_dir/droute.odb
set block [ord::get_db_block]
# Nets named as cells are renamed ahead of the extraction, as in the final
# stage, so that every net of the SPEF is annotated.
source $root_dir/flow/net_names.tcl
puts "ECO $corner: renamed [rename_shared_nets] nets that shared a cell's name"
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib $lib_files($corner) { read_liberty $lib }
set_parasitics_model

# The setup target keeps the functional margin that the sixth pass signed
# off with (+13.7 ps at SS), with room for the few ps by which the flow's
# extraction and sign-off's differ; hold_swaps.tcl keeps 15 ps of setup too.
set setup_target 16.0
set max_passes   12
set slew_limit   320.0

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The SS session extracts; the FF session reads its SPEF.
if {[info exists ::env(ECO_SPEF)]} {
    set spef $::env(ECO_SPEF)
} elseif {$corner eq "slow"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $flow_dir/eco.spef
    write_spef $spef
} else {
    set spef $flow_dir/eco.spef
}
# The port budgets refer to a register at the clock's mean arrival, chosen
# when the constraints are read, so the parasitics are read on both sides.
read_spef $spef
read_mode func
read_spef $spef

proc worst_slack {kind} {
    set found [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {![llength $found]} { return 1e9 }
    return [get_property [lindex $found 0] slack]
}

proc summary {label} {
    global corner
    set name [expr {$corner eq "slow" ? "SS" : "FF"}]
    return [format "%s: setup %s %.1f ps, hold %s %.1f ps" $label $name [worst_slack max] $name [worst_slack min]]
}

set report [open $flow_dir/eco_$corner.rpt w]
puts $report [summary "before"]
# A swap may not take a hold path below the lesser of the corner's worst
# hold before the swaps and the 8 ps that hold_swaps.tcl then restores.
set hold_floor [expr {min(8.0, [worst_slack min])}]

# ----------------------------------------------------------------------------
# Swap candidates
# ----------------------------------------------------------------------------
# Only logic and flops in LVT or RVT that are free to change: no macro, no
# cell the flow holds (the scan clock balance), and none on a clock tree,
# whose balance the trees set.
set swaps {}
proc slvt_twin {inst {register_ok 0}} {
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
    # A register may drive a long net too, and keeps its clock pin when swapped.
    if {$register_ok && [$master isSequential]} { return $twin }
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
# Swaps of the SS session
# ----------------------------------------------------------------------------
proc apply_slow_list {} {
    global flow_dir block
    set file [open $flow_dir/eco.swaps.slow]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line name from to
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco.swaps.slow names $name, which is not in the routed database" }
        if {[[$inst getMaster] getName] ne $from} { error "eco.swaps.slow: $name expects $from, finds [[$inst getMaster] getName]" }
        swap_cell $inst [[ord::get_db] findMaster $to]
    }
    close $file
}

# ----------------------------------------------------------------------------
# Setup and slew, at SS
# ----------------------------------------------------------------------------
if {$corner eq "slow"} {
    for {set pass 1} {$pass <= $max_passes} {incr pass} {
        set paths [find_timing_paths -path_delay max -group_path_count 400 \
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

    # Slew: each pin over the sign-off limit at SS gets the driver of its net swapped.
    proc slew_violators {limit} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators
        set text [sta::redirect_string_end]
        set pins {}
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin lim slew slack]} {
                if {$slew > $limit} { lappend pins $pin }
            }
        }
        return $pins
    }

    # The scan nets, constant in the functional mode, are set free for the
    # check, since shift mode times them.
    foreach port {scan_en test_mode scan_clk} { unset_case_analysis [get_ports $port] }
    set slew_swaps 0
    set slew_list [slew_violators $slew_limit]
    puts $report [format "slew: %d pins over %.0f ps at SS" [llength $slew_list] $slew_limit]
    foreach pin_name $slew_list {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} { error "slew report names $pin_name, which is not found" }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            set twin [slvt_twin $inst 1]
            if {$twin eq ""} continue
            swap_cell $inst $twin
            incr slew_swaps
        }
    }
    puts $report [format "slew: %d drivers swapped" $slew_swaps]
    foreach port {scan_en test_mode scan_clk} { set_case_analysis 0 [get_ports $port] }
} else {
    apply_slow_list
    puts $report [format "applied %d swaps of the SS session" [dict size $swaps]]
}

# ----------------------------------------------------------------------------
# Hold guard
# ----------------------------------------------------------------------------
# A faster cell shortens its hold paths too. Swaps on a path that now lies
# below the floor go back.
for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set reverted 0
    set paths [find_timing_paths -path_delay min -group_path_count 200 \
        -endpoint_path_count 1 -slack_max [expr {$hold_floor - 0.001}] -sort_by_slack]
    foreach path $paths {
        foreach inst [path_instances $path] {
            set name [$inst getName]
            if {![dict exists $swaps $name]} continue
            $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $swaps $name] 0]]
            dict unset swaps $name
            incr reverted
        }
    }
    puts $report [format "hold pass %d: %d swaps taken back (floor %.1f ps)" $pass $reverted $hold_floor]
    if {!$reverted} break
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# The SS session writes eco.swaps.slow, which the FF session reads and
# narrows to eco.swaps.
puts $report [summary "after"]
puts $report [format "swaps kept: %d" [dict size $swaps]]
close $report
foreach line [split [string trim [exec cat $flow_dir/eco_$corner.rpt]] "\n"] { puts "ECO $corner: $line" }

set list_name [expr {$corner eq "slow" ? "eco.swaps.slow" : "eco.swaps"}]
set file [open $flow_dir/$list_name.tmp w]
puts $file "# instance from to (written by flow/eco.tcl)"
dict for {name change} $swaps { puts $file "[list $name] [lindex $change 0] [lindex $change 1]" }
close $file
file rename -force $flow_dir/$list_name.tmp $flow_dir/$list_name
