# ============================================================================
# hold.tcl : shift-mode hold repair on the globally routed block
# ============================================================================
# In shift mode every register runs on scan_clk through four lane trees and
# the core tree, so the synchronizer first stages between them, and the
# registers behind inputs held at the scan clock's mean arrival, miss hold
# that no functional repair sees. Each such endpoint gets buffers on its
# worst hold path until it holds with a margin at both corners, within the
# pin setup budgets that hold_budget.tcl wrote for the functional mode. This runs before
# detailed routing: as an ECO on the routed block, the router lost the pin
# access of other cells near the new buffers in every attempt
# (runs/hold_eco_attempt).

source [file join [file dirname [info script]] settings.tcl]
load_stage route
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Lane registers
# ----------------------------------------------------------------------------
# The port clocks alone sort the registers, before the constraints are read.
create_clock -name core_clk -period 969.697 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 1241.212 [get_ports rx_clk$lane]
}
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
set lane_of [dict create]
foreach lane {0 1 2 3} {
    foreach cell [all_registers -clock rx_clk$lane -edge_triggered] {
        dict set lane_of [get_full_name $cell] $lane
    }
}
foreach clock [all_clocks] { delete_clock $clock }
unset_case_analysis [get_ports {test_mode scan_en scan_clk}]

# The port budgets refer to a register at the clock's mean arrival, which is
# chosen when the constraints are read, so the wire estimate comes first and
# is made again after the constraints.
estimate_parasitics -global_routing
read_mode shift

# The cfg registers hang behind an ICG whose test enable the shift mode ties
# high, and OpenSTA passes no edge through such a gate. With both corners
# loaded, the generated clock behind it also takes the slow corner's latency
# at the fast one. Either way the flow read hold misses of up to 280 ps that
# the sign-off timing, one corner at a time, does not have. For this session
# the enable is set free and the cfg registers are clocked by scan_clk
# through the gate, which is what the generated clock describes.
unset_case_analysis [get_ports scan_en]
delete_generated_clock [get_clocks scan_cfg_clk]
estimate_parasitics -global_routing

# The margins cover the step from wire estimates to extraction. A path
# between a lane tree and the core tree or a port takes the larger one, since
# extraction moves the lane trees against the core: the fourth pass held such
# paths by 12 ps on estimates and missed them by up to 10.2 ps at sign-off.
set hold_margin   12.0
set cross_margin  32.0
set setup_keep    15.0
set delay_cell    BUFx2_ASAP7_75t_R
set max_buffers   12

set budget [dict create]
set budget_file [open $flow_dir/hold.budget]
foreach line [split [read $budget_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict set budget [lindex $line 0] [lindex $line 1]
}
close $budget_file

set report [open $flow_dir/hold.rpt w]
proc note {text} {
    global report
    puts $report $text
    puts "HOLD $text"
}

# ----------------------------------------------------------------------------
# Violators
# ----------------------------------------------------------------------------
proc worst_hold {corner} {
    set found [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $found]} { return 1e9 }
    return [get_property [lindex $found 0] slack]
}

proc endpoint_hold {pin corner} {
    set found [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1]
    if {![llength $found]} { return 1e9 }
    return [get_property [lindex $found 0] slack]
}

note [format "before: shift hold SS %.1f ps, FF %.1f ps" [worst_hold slow] [worst_hold fast]]

proc tree_of {pin} {
    global lane_of
    if {[get_property $pin is_port]} { return port }
    set cell [get_full_name [get_cells -of_objects $pin]]
    return [expr {[dict exists $lane_of $cell] ? [dict get $lane_of $cell] : "core"}]
}

set endpoints [dict create]
set margins   [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 20000 \
                      -endpoint_path_count 4 -slack_max $cross_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        # The scan enables are held by case analysis at sign-off.
        set name [get_full_name $pin]
        if {[string match */SE $name]} continue
        set margin $hold_margin
        if {[tree_of [get_property $path startpoint]] ne [tree_of $pin]} { set margin $cross_margin }
        if {[get_property $path slack] >= $margin} continue
        dict set endpoints $name $pin
        if {![dict exists $margins $name] || [dict get $margins $name] < $margin} { dict set margins $name $margin }
    }
}
set crossing 0
dict for {name margin} $margins { if {$margin == $cross_margin} { incr crossing } }
note [format "endpoints under %.1f ps at SS or FF: %d, of them %d between trees under %.1f ps" \
    $hold_margin [dict size $endpoints] $crossing $cross_margin]

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
# Each buffer goes on the load pin of the endpoint's worst hold path that has
# the most functional setup budget, the nearest to the endpoint among equals.
# On an input register that is the data bit's own gate pin rather than the D
# pin, which the enable's long path shares. The delay added on a path is charged
# against the budget of every pin buffered on it. The added delay at SS is
# read off the endpoint's hold slack there. insert_buffer legalizes each new
# buffer on the detailed placer's grid, which only a placement command sets
# up (it crashed without one).
detailed_placement

# A path found by one search is freed by the next, so each one's load pins
# are read before the other corner is searched.
proc worst_hold_pins {pin} {
    set worst_slack 1e9
    set worst_pins {}
    foreach corner {slow fast} {
        set found [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1]
        if {![llength $found]} continue
        set path [lindex $found 0]
        set slack [get_property $path slack]
        if {$slack >= $worst_slack} continue
        set worst_slack $slack
        set worst_pins {}
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "input"} continue
            set worst_pins [linsert $worst_pins 0 [get_full_name $point_pin]]
        }
    }
    return $worst_pins
}

proc pin_budget {name} {
    global budget setup_keep
    return [expr {([dict exists $budget $name] ? [dict get $budget $name] : 300.0) - $setup_keep}]
}

set buffers {}
set short   {}
set capped  {}
set added   [dict create]
foreach name [dict keys $endpoints] {
    set pin [dict get $endpoints $name]
    set start_slow [endpoint_hold $pin slow]
    set step 30.0
    set count 0
    set moved {}
    while {1} {
        set slow [endpoint_hold $pin slow]
        set fast [endpoint_hold $pin fast]
        if {min($slow, $fast) >= [dict get $margins $name]} break
        if {$count >= $max_buffers} { lappend short $name; break }

        # Pick the pin
        set path_pins [worst_hold_pins $pin]
        set spent 0.0
        foreach load $path_pins {
            if {[dict exists $added $load]} { set spent [expr {$spent + [dict get $added $load]}] }
        }
        set room 1
        foreach load $path_pins {
            if {[dict exists $added $load] && $spent + $step > [pin_budget $load]} { set room 0 }
        }
        set chosen ""
        set chosen_budget 0.0
        if {$room} {
            foreach load $path_pins {
                set load_budget [pin_budget $load]
                if {$spent + $step <= $load_budget && $load_budget > $chosen_budget} {
                    set chosen $load
                    set chosen_budget $load_budget
                }
            }
        }
        if {$chosen eq ""} { lappend capped $name; break }

        # Insert
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $chosen]]]
        lassign [$inst getLocation] x y
        set buffer_name "hold_buffer_[llength $buffers]_"
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $chosen] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $buffer_name -net_name $buffer_name
        lappend buffers $buffer_name
        incr count
        set step [expr {max(1.0, [endpoint_hold $pin slow] - $slow)}]
        set before [expr {[dict exists $added $chosen] ? [dict get $added $chosen] : 0.0}]
        dict set added $chosen [expr {$before + $step}]
        if {$chosen ne $name && $chosen ni $moved} { lappend moved $chosen }
    }
    if {$count} {
        puts $report [format "%s: %d buffers, %.1f ps more at SS%s" $name $count \
            [expr {[endpoint_hold $pin slow] - $start_slow}] [expr {[llength $moved] ? ", on [join $moved {, }]" : ""}]]
    }
}
note [format "buffers inserted: %d; endpoints left short after %d buffers: %d; held by the setup budget: %d" \
    [llength $buffers] $max_buffers [llength $short] [llength $capped]]
foreach name $capped { note "setup budget reached: $name" }
foreach name $short  { note "buffer limit reached: $name" }

# ----------------------------------------------------------------------------
# Legalization and global routing
# ----------------------------------------------------------------------------
# Only the new buffers move. Each keeps a site free on both sides, so that
# it takes no pin access from the cells beside it.
set new_insts {}
foreach inst [$block getInsts] {
    if {[string match hold_buffer_* [$inst getName]]} { lappend new_insts $inst; continue }
    set status([$inst getName]) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
set_placement_padding -masters $delay_cell -left 1 -right 1
detailed_placement
set_placement_padding -masters $delay_cell -left 0 -right 0
foreach inst [$block getInsts] {
    if {[info exists status([$inst getName])]} { $inst setPlacementStatus $status([$inst getName]) }
}
check_placement -verbose
global_connect

# The block is routed globally afresh, as after the repairs of the route
# stage; any overflow left stops the stage.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route -congestion_iterations 30 -congestion_report_file $flow_dir/hold.congestion.rpt -verbose
estimate_parasitics -global_routing
note [format "after: shift hold SS %.1f ps, FF %.1f ps" [worst_hold slow] [worst_hold fast]]
foreach corner {slow fast} {
    set found [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $found]} {
        set path [lindex $found 0]
        note [format "worst at %s: %s, %.1f ps" $corner [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}
close $report
save_stage hold
