# ============================================================================
# cts.tcl : clock trees, repair with the trees, legal placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage place
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock root cells
# ----------------------------------------------------------------------------
# The root muxes and the cfg clock gate come from the RTL in RVT, and the
# placer left the core mux 115 um south of its pin, which cost 140 ps before
# the first tree buffer. The muxes become LVT, the core mux moves beside its
# port buffer, and the gate moves to the middle of its registers.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clocks.*root*.mux $name]} {
        $inst swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]
    }
}
# The gate's enable comes straight from rst_n, and SLVT has the shortest
# setup of the gates (35 against 45 ps at SS).
set gate [$block findInst clocks.cfg_gate.icg]
$gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]

proc place_beside {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

set port_buffer [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set port_box    [$port_buffer getBBox]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set core_mux    [$block findInst clocks.core_root.mux]
place_beside $core_mux [$port_box xMin] [expr {[$port_box yMin] - $row_height}]

# A strong buffer beside the mux drives the trunk to the middle of the core,
# which the AO22 did in 140 ps.
set core_root_net [[$core_mux findITerm Y] getNet]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [$core_root_net getName] \
    -location [list [expr {[$port_box xMin] / double($dbu)}] [expr {([$port_box yMin] - 2 * $row_height) / double($dbu)}]] \
    -buffer_name clocks_core_trunk -net_name clocks_core_trunk

set x_list {}
set y_list {}
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $gate} continue
    set box [[$iterm getInst] getBBox]
    lappend x_list [$box xMin]
    lappend y_list [$box yMin]
}
set middle [expr {[llength $x_list] / 2}]
set gate_x [lindex [lsort -integer $x_list] $middle]
set gate_y [lindex [lsort -integer $y_list] $middle]
place_beside $gate $gate_x $gate_y

# ----------------------------------------------------------------------------
# Reset path of the gate enable
# ----------------------------------------------------------------------------
# Where the gate enable is an OR of rst_n, its reset input shared the ~rst_n
# tree of the whole block, whose wires took 200 of the path's 325 ps to the
# gate. The OR moves beside the gate and gets a driver of its own, taken
# straight from the rst_n input buffer. Where the enable is a register (from
# RTL 0a2d92d), seen through its output inverters, only its cells move.
set enable_driver [[[[$gate findITerm ENA] getNet] getFirstOutput] getInst]
place_beside $enable_driver $gate_x [expr {$gate_y + $row_height}]

set enable_source $enable_driver
set enable_cells  {}
while {[regexp {^(INV|BUF)} [[$enable_source getMaster] getName]]} {
    lappend enable_cells $enable_source
    set source_net [[$enable_source findITerm A] getNet]
    set enable_source [[$source_net getFirstOutput] getInst]
}
set enable_registered [regexp {^(DFF|SDF)} [[$enable_source getMaster] getName]]
set moved [lrange $enable_cells 1 end]
if {$enable_registered} { lappend moved $enable_source }
set step 1
foreach cell $moved {
    incr step
    place_beside $cell $gate_x [expr {$gate_y + $step * $row_height}]
}

set reset_buffer [[lindex [[[$block findBTerm rst_n] getNet] getITerms] 0] getInst]
set reset_net    [[$reset_buffer getFirstOutput] getNet]

proc reset_inversions {net reset_net} {
    for {set inversions 0; set step 0} {$step < 12} {incr step} {
        if {$net eq $reset_net} { return $inversions }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return -1 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return -1
        }
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
    return -1
}

if {!$enable_registered} {
    set reset_input ""
    foreach input [$enable_driver getITerms] {
        if {![$input isInputSignal]} continue
        set inversions [reset_inversions [$input getNet] $reset_net]
        if {$inversions >= 0} { set reset_input $input; break }
    }
    if {$reset_input eq ""} { error "no path from rst_n to the cfg gate enable" }
    set reset_master [expr {$inversions % 2 ? "INVx3_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
    set reset_driver [odb::dbInst_create $block [[ord::get_db] findMaster $reset_master] clocks_cfg_gate_reset]
    set reset_branch [odb::dbNet_create $block clocks_cfg_gate_reset]
    [$reset_driver findITerm A] connect $reset_net
    [$reset_driver findITerm Y] connect $reset_branch
    $reset_input disconnect
    $reset_input connect $reset_branch
    place_beside $reset_driver $gate_x [expr {$gate_y + 2 * $row_height}]
}

set_placement_padding -global -left 0 -right 0
detailed_placement

# ----------------------------------------------------------------------------
# Macro clock pins off the trees
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocked an SRAM
# 150 ps before its flops elsewhere. Their clock pins are taken off here and
# hung on the nearest leaf buffer of their own register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The trees are built on the port clocks alone. With cfg_clk declared on the
# gate output, the builder finds no path from core_clk to the cfg registers
# (CTS-0179) and leaves the gated branch unbalanced. Without it, the gate is
# one more branch of the core tree, delayed to match the core registers. The
# constraints are read in full once the trees stand.
create_clock -name core_clk -period 969.697 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 1241.212 [get_ports rx_clk$lane]
}
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]

# Clock nets are routed on M5 and M6 at double spacing.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
# The dummy loads that balance the tree are left out: the builder found no
# physical cell for its INVx4 (CTS-0118).
# The tree buffers are SLVT: in LVT the core tree reached 415 ps at SS, over
# its 350 ps. The builder stops branching once a region holds fewer than 15
# leaf clusters, and a last branch that drives distant leaves adds up to
# 140 ps to them. Clusters of 24 registers within 45 um gave a 55 ps spread
# on this placement, against 80 to 130 ps for 16 to 28 registers.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 45 \
    -apply_ndr full -dont_use_dummy_load

# The cfg clock is declared on this one gate, so a clone made by the builder
# would carry the wrong clock.
foreach inst [$block getInsts] {
    if {[string match clone_* [$inst getName]]} { error "clock gate cloned: [$inst getName]" }
}

# ----------------------------------------------------------------------------
# Macro clock pins on the leaves
# ----------------------------------------------------------------------------
# The leaves of a tree are its buffers that drive flops. The search walks
# down from the root net through the tree's buffers and inverters.
proc tree_leaves {root_name} {
    set block [ord::get_db_block]
    set leaves {}
    set nets [list [$block findNet $root_name]]
    while {[llength $nets]} {
        set net   [lindex $nets 0]
        set nets  [lrange $nets 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                incr flops
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
        if {$flops} { lappend leaves $net }
    }
    return $leaves
}

proc nearest_leaf {iterm leaves} {
    set box [[$iterm getInst] getBBox]
    set best ""
    set best_distance 1e18
    foreach net $leaves {
        set driver [[$net getFirstOutput] getInst]
        set bbox [$driver getBBox]
        set distance [expr {abs([$bbox xMin] - [$box xMin]) + abs([$bbox yMin] - ([$box yMin] + [$box yMax]) / 2)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    return $best
}

# A macro hangs on the net that feeds its nearest leaf buffer, one level up,
# which puts it near the mean of its flops rather than 35 ps after them and
# gives its inputs room for their 50 ps of hold.
set leaves_of {}
foreach {iterm root} $macro_clocks {
    if {![dict exists $leaves_of $root]} { dict set leaves_of $root [tree_leaves $root] }
    set leaf [nearest_leaf $iterm [dict get $leaves_of $root]]
    if {$leaf eq ""} { error "no leaf found for [[$iterm getInst] getName]" }
    foreach input [[[$leaf getFirstOutput] getInst] getITerms] {
        if {[$input isInputSignal]} { $iterm connect [$input getNet] }
    }
}

# ----------------------------------------------------------------------------
# Scan clock balance
# ----------------------------------------------------------------------------
# In shift mode scan_clk enters every tree at its root mux (input B1 of the
# AO22). The lane trees are local to their slices and came out about 150 ps
# shorter than the core tree, which left 365 ps of skew under scan_clk at SS,
# hold misses between the domains and lane port registers far from the scan
# clock's mean. Delay buffers ahead of each lane mux's scan input bring the
# lane's arrival to that of the core registers. They carry scan_clk alone,
# so the functional trees are unchanged. They are not marked dont_touch: the
# electrical repair below buffers the scan clock net, and a dont_touch load
# stops it (RSZ-3006).
#
# The buffers are SLVT, as the tree buffers are. An RVT chain speeds up 1.9
# times from SS to FF against 1.5 for the core tree, so a lane balanced at SS
# came up to 60 ps early at FF and scan_clk skew at FF reached 89 ps. Even in
# SLVT a lane still gains more from SS to FF than the core, so each lane is
# placed for the smallest skew over both corners, not for equal means at SS.
# With both corners loaded the late arrival is the slow corner's and the
# early one the fast corner's.
#
# The skew is predicted for the routed block. On the third pass the
# placement estimates read the core registers' scan_clk arrival 50 ps (SS)
# and 33 ps (FF) later than extraction did, and the lanes within 10 ps, and
# the routed lane windows were 35 ps (SS) and 25 ps (FF) wide where the
# estimates gave 10 to 34. The core window is moved and the lane windows
# widened by those figures. Each batch is legalized before the lane is
# measured again, since a chain piled on the mux and spread later read up
# to 30 ps short. The routed stage can only slow a lane (Vt swaps,
# flow/scan_balance.tcl), so of two chains within 3 ps the shorter is taken.
set balance_cell    BUFx2_ASAP7_75t_SL
set balance_limit   32
set core_early      {slow 50.0 fast 33.0}
set lane_width      {slow 35.0 fast 25.0}
set core_sinks [all_registers -clock core_clk -clock_pins -edge_triggered]
foreach lane {0 1 2 3} {
    dict set lane_sinks $lane [all_registers -clock rx_clk$lane -clock_pins -edge_triggered]
}
# Only scan_clk is declared for the measurement, with the muxes on it, so the
# port clocks' state is put back unchanged afterwards.
foreach clock [all_clocks] { delete_clock $clock }
unset_case_analysis [get_ports {test_mode scan_en scan_clk}]
create_clock -name scan_clk -period 4000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_case_analysis 1 [get_ports test_mode]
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
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
detailed_placement

# ----------------------------------------------------------------------------
# Repair with the trees
# ----------------------------------------------------------------------------
# Port budgets follow the trees, so the constraints are read again with the
# trees marked as built before the repair.
foreach clock [all_clocks] { delete_clock $clock }
unset_case_analysis [get_ports {test_mode scan_en scan_clk}]
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement
repair_clock_nets

# The core mux left the scan clock and test mode nets it ends behind. Both
# are held by case analysis here, which the repair passes over, so they are
# set free for the electrical repair.
foreach port {scan_en test_mode scan_clk} { unset_case_analysis [get_ports $port] }
repair_design -slew_margin 10 -cap_margin 10
foreach port {scan_en test_mode scan_clk} { set_case_analysis 0 [get_ports $port] }

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source $root_dir/flow/report.tcl
report_clock_skew -scenes slow -digits 1 > $flow_dir/cts.skew.rpt
report_clock_latency -scenes slow -digits 1 >> $flow_dir/cts.skew.rpt
report_clock_latency -scenes fast -digits 1 >> $flow_dir/cts.skew.rpt
report_stage cts

save_stage cts
write_def $flow_dir/cts.def
