# ============================================================================
# cts_balance.tcl : lane scan clock balance after the trees
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage cts_repaired
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan clock balance
# ----------------------------------------------------------------------------
# In shift mode scan_clk enters every tree at its root mux (input B1 of the
# AO22). The lane trees are local to their slices and came out about 150 ps
# shorter than the core tree, which left 365 ps of skew under scan_clk at SS,
# hold misses between the domains and lane port registers far from the scan
# clock's mean. Delay buffers ahead of each lane mux's scan input bring the
# lane's arrival to that of the core registers. They carry scan_clk alone,
# so the functional trees are unchanged. They are not marked dont_touch,
# since the global route stage's electrical repair buffers the scan clock
# net, and a dont_touch load stops it (RSZ-3006).
#
# The chains are sized after the repair of the clock tree stage, in a
# session of their own, since that repair buffers the scan clock net from
# the port to the muxes. Sized before it, the lanes moved against the core
# registers by -27 to +15 ps (placement estimates, shift mode).
#
# The buffers are LVT, the middle of the three flavors, so that the routed
# stage can move a lane either way by Vt swaps (flow/scan_balance.tcl):
# SLVT speeds a buffer up, RVT slows it down. An RVT chain (third pass) speeds
# up 1.9 times from SS to FF against 1.5 for the core tree, and an SLVT chain
# (fifth pass) came out 55 ps later at SS on the routed block than this
# stage predicted, which no swap to a slower flavor could take back. A lane
# still gains more from SS to FF than the core, so each lane is placed for
# the smallest skew over both corners, not for equal means at SS. With both
# corners loaded the late arrival is the slow corner's and the early one the
# fast corner's.
#
# The skew is predicted for the routed block. On the third pass the
# placement estimates read the core registers' scan_clk arrival 50 ps (SS)
# and 33 ps (FF) later than extraction did, and the lanes within 10 ps, and
# the routed lane windows were 35 ps (SS) and 25 ps (FF) wide where the
# estimates gave 10 to 34. The core window is moved and the lane windows
# widened by those figures. Each batch is legalized before the lane is
# measured again, since a chain piled on the mux and spread later read up
# to 30 ps short. Of two chains within 3 ps the shorter is taken.
set balance_cell    BUFx2_ASAP7_75t_L
set balance_limit   32
set core_early      {slow 50.0 fast 33.0}
set lane_width      {slow 35.0 fast 25.0}
# The registers are sorted by the port clocks alone, since the cfg
# registers count with the core.
foreach clock [all_clocks] { delete_clock $clock }
create_clock -name core_clk -period 969.697 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 1241.212 [get_ports rx_clk$lane]
}
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
set core_sinks [all_registers -clock core_clk -clock_pins -edge_triggered]
foreach lane {0 1 2 3} {
    dict set lane_sinks $lane [all_registers -clock rx_clk$lane -clock_pins -edge_triggered]
}
# all_registers gives one clock pin per macro. The clock report and the
# routed balance also count the lane buffers' write clock pins with their
# lane and every other macro clock pin with the core, so the windows here
# take the same pins.
set listed {}
foreach pin [concat $core_sinks {*}[dict values $lane_sinks]] { dict set listed [get_full_name $pin] 1 }
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set name [get_full_name $pin]
        if {![get_property $pin is_clock] || [dict exists $listed $name]} continue
        if {[regexp {^gen_rx_lane\[(\d)\]\..*/wclk$} $name -> lane]} {
            dict lappend lane_sinks $lane $pin
        } else {
            lappend core_sinks $pin
        }
    }
}
# Only scan_clk is declared for the measurement, with the muxes on it and
# the cfg gate passing it, as the clock report sees it. The report takes
# the late arrival with the port's driver and the late derate at each
# corner, so both derates are set to the late one for the fast corner's
# figure here.
foreach clock [all_clocks] { delete_clock $clock }
unset_case_analysis [get_ports {test_mode scan_en scan_clk}]
create_clock -name scan_clk -period 4000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_case_analysis 1 [get_ports test_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_clk]
set_timing_derate -early 1.05 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 1.05 -net_delay
set_timing_derate -late  1.05 -net_delay
estimate_parasitics -placement

# Earliest, latest and mean arrival of the pins at one corner
proc arrival_window {pins corner} {
    set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    set total 0.0
    set count 0
    set low   1e30
    set high  -1e30
    foreach pin $pins {
        set arrival [get_property $pin $property]
        if {$arrival eq "" || $arrival < -1e20 || $arrival > 1e20} continue
        set total [expr {$total + $arrival}]
        set low   [expr {min($low, $arrival)}]
        set high  [expr {max($high, $arrival)}]
        incr count
    }
    if {!$count} { error "no scan_clk arrival on [llength $pins] clock pins" }
    return [list $low $high [expr {$total / $count}]]
}

proc lane_mux {lane} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq "clocks.gen_lane_root\[$lane\].lane_root.mux"} { return $inst }
    }
    error "no root mux for lane $lane"
}

proc insert_balance {mux lane count} {
    global balance_cell dbu
    set box [$mux getBBox]
    set pin [get_pins [string map {[ \\[ ] \\]} "[string map {\\ {}} [$mux getName]]/B1"]]
    for {set index 0} {$index < $count} {incr index} {
        set number [llength [dict get $::balance_cells $lane]]
        # insert_buffer appends a number to the names it is given.
        set name "clocks_scan_balance_${lane}_${number}_"
        insert_buffer -buffer_cell $balance_cell -load_pins $pin \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name $name -net_name $name
        set buffer [[[[$mux findITerm B1] getNet] getFirstOutput] getInst]
        if {![string match $name* [$buffer getName]]} { error "B1 of lane $lane's mux is not driven by the new buffer" }
        dict lappend ::balance_cells $lane [$buffer getName]
    }
    detailed_placement
    estimate_parasitics -placement
}

# Predicted routed skew over the core and one lane, the wider of the two
# corners, with the lane moved by the given delays
proc predicted_skew {lane_windows shift} {
    global core_window core_early lane_width
    set worst 0.0
    foreach corner {slow fast} {
        lassign [dict get $core_window $corner] core_low core_high
        set core_low  [expr {$core_low - [dict get $core_early $corner]}]
        set core_high [expr {$core_high - [dict get $core_early $corner]}]
        lassign [dict get $lane_windows $corner] low high mean
        set half [expr {max(($high - $low) / 2.0, [dict get $lane_width $corner] / 2.0)}]
        set center [expr {($low + $high) / 2.0 + [dict get $shift $corner]}]
        set skew [expr {max($core_high, $center + $half) - min($core_low, $center - $half)}]
        set worst [expr {max($worst, $skew)}]
    }
    return $worst
}

# Number of further buffers, at the given delay a buffer, that gives the
# smallest predicted skew; the shortest within 3 ps of it
proc best_count {lane_windows step room} {
    set skews {}
    for {set count 0} {$count <= $room} {incr count} {
        set shift [dict create]
        foreach corner {slow fast} { dict set shift $corner [expr {$count * [dict get $step $corner]}] }
        lappend skews [predicted_skew $lane_windows $shift]
    }
    set least [tcl::mathfunc::min {*}$skews]
    for {set count 0} {$count <= $room} {incr count} {
        if {[lindex $skews $count] <= $least + 3.0} { return $count }
    }
}

proc lane_windows {lane} {
    global lane_sinks
    return [dict create slow [arrival_window [dict get $lane_sinks $lane] slow] \
                        fast [arrival_window [dict get $lane_sinks $lane] fast]]
}

set core_window [dict create slow [arrival_window $core_sinks slow] fast [arrival_window $core_sinks fast]]
set balance_file [open $flow_dir/cts.balance.rpt w]
puts $balance_file [format "scan_clk at the core registers, estimated: SS %.1f to %.1f ps, FF %.1f to %.1f ps" \
    {*}[lrange [dict get $core_window slow] 0 1] {*}[lrange [dict get $core_window fast] 0 1]]
set zero_shift {slow 0.0 fast 0.0}
set ::balance_cells {}
foreach lane {0 1 2 3} {
    dict set ::balance_cells $lane {}
    set mux     [lane_mux $lane]
    set windows [lane_windows $lane]
    set start   [predicted_skew $windows $zero_shift]
    # The first buffer gives the delay of a step at each corner.
    insert_balance $mux $lane 1
    set after [lane_windows $lane]
    set step  [dict create]
    foreach corner {slow fast} {
        dict set step $corner [expr {[lindex [dict get $after $corner] 2] - [lindex [dict get $windows $corner] 2]}]
    }
    if {[dict get $step slow] <= 1.0} { error "a balance buffer adds [format %.1f [dict get $step slow]] ps on lane $lane" }
    set windows $after
    # Half the predicted count at a time, measured again after each batch
    while {[llength [dict get $::balance_cells $lane]] < $balance_limit} {
        set room  [expr {$balance_limit - [llength [dict get $::balance_cells $lane]]}]
        set count [best_count $windows $step $room]
        if {$count == 0} break
        set batch [expr {$count > 2 ? ($count + 1) / 2 : $count}]
        insert_balance $mux $lane $batch
        set after [lane_windows $lane]
        foreach corner {slow fast} {
            set moved [expr {[lindex [dict get $after $corner] 2] - [lindex [dict get $windows $corner] 2]}]
            dict set step $corner [expr {max(0.5, $moved / $batch)}]
        }
        set windows $after
    }
    set added [llength [dict get $::balance_cells $lane]]
    set skew  [predicted_skew $windows $zero_shift]
    puts $balance_file [format "lane %d: %d buffers, SS %.1f to %.1f ps, FF %.1f to %.1f ps; predicted routed skew %.1f ps (%.1f ps unbalanced)" \
        $lane $added {*}[lrange [dict get $windows slow] 0 1] {*}[lrange [dict get $windows fast] 0 1] $skew $start]
    if {$skew > 120.0} {
        close $balance_file
        error "lane $lane: predicted scan_clk skew [format %.1f $skew] ps"
    }
}
close $balance_file
puts [exec cat $flow_dir/cts.balance.rpt]
delete_clock [get_clocks scan_clk]
unset_case_analysis [get_ports test_mode]
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement
source $root_dir/flow/report.tcl
report_clock_skew -scenes slow -digits 1 > $flow_dir/cts.skew.rpt
report_clock_latency -scenes slow -digits 1 >> $flow_dir/cts.skew.rpt
report_clock_latency -scenes fast -digits 1 >> $flow_dir/cts.skew.rpt
report_stage cts

save_stage cts
write_def $flow_dir/cts.def
