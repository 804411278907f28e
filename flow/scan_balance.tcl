# ============================================================================
# scan_balance.tcl : lane scan-clock balance by Vt swaps when routed
# ============================================================================
# The clock tree stage balances each lane's scan_clk arrival against the
# core registers on placement estimates, and sets the lanes early there,
# since extraction reads the long core tree faster. The lane paths (balance
# chain, short tree) also speed up a little more from SS to FF than the core
# tree, so a lane that is late at SS can be early at FF.
#
# The balance buffers carry scan_clk alone and are LVT. Swapping the first k
# of a lane's chain to SLVT speeds the lane up, and to RVT slows it down;
# either keeps each cell's outline and pins, so no wire changes. Where the
# whole chain in RVT is not slow enough, the lane's root mux goes to RVT
# too. The mux carries the lane clock in both modes, so every register of
# the lane moves by the same amount in functional mode as well, which the
# final stage and sign-off time. One
# session a corner (SCAN_BALANCE_CORNER, slow then fast) times the extracted
# block in shift mode, as the clock report does, for every k of every lane
# in both directions; the fast session then takes for each lane the k that
# gives the smallest skew over both corners and writes the swaps, which the
# final stage applies with the ECO swaps.

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(SCAN_BALANCE_CORNER)
set ::clock_tree_built 1
read_db $flow_dir/droute.odb
# The ECO stage's SPEF names the nets as flow/net_names.tcl renames them.
source $root_dir/flow/net_names.tcl
rename_shared_nets
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib $lib_files($corner) { read_liberty $lib }
set_parasitics_model
set block [ord::get_db_block]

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
    foreach pin [all_registers -clock rx_clk$lane -clock_pins -edge_triggered] {
        dict set lane_of [get_full_name $pin] $lane
    }
}
foreach clock [all_clocks] { delete_clock $clock }
unset_case_analysis [get_ports {test_mode scan_en scan_clk}]

# ----------------------------------------------------------------------------
# Shift mode, extracted
# ----------------------------------------------------------------------------
# The port budgets' reference registers are chosen when the constraints are
# read, so the parasitics are read on both sides. The clock gate's test
# enable is set free, as in the clock report, so that the cfg registers see
# their edge.
read_spef $flow_dir/eco.spef
read_sdc $root_dir/constraints/epimac_shift.sdc
read_spef $flow_dir/eco.spef
unset_case_analysis [get_ports scan_en]

# Every flop clock pin and every macro clock pin, as in the clock report
set sinks [dict create]
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] $pin }
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} { dict set sinks [get_full_name $pin] $pin }
    }
}
set groups [dict create core {} 0 {} 1 {} 2 {} 3 {}]
dict for {name pin} $sinks {
    if {[dict exists $lane_of $name]} {
        dict lappend groups [dict get $lane_of $name] $pin
    } elseif {[regexp {^gen_rx_lane\[(\d)\]\..*/wclk$} $name -> lane]} {
        dict lappend groups $lane $pin
    } else {
        dict lappend groups core $pin
    }
}

proc arrival_range {pins} {
    set low  1e30
    set high -1e30
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival < -1e20 || $arrival > 1e20} continue
        set low  [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    if {$high < $low} { error "no scan_clk arrival on [llength $pins] clock pins" }
    return [list $low $high]
}

# ----------------------------------------------------------------------------
# Arrivals for every number of swaps
# ----------------------------------------------------------------------------
set table [open $flow_dir/scan_balance_$corner.tmp w]
puts $table "# lane swaps earliest latest (ps, $corner, shift mode; core as lane 'core')"
puts $table "core 0 [arrival_range [dict get $groups core]]"
set chains [dict create]
set muxes  [dict create]
foreach lane {0 1 2 3} {
    set chain {}
    foreach inst [$block getInsts] {
        if {[regexp "^clocks_scan_balance_${lane}_(\\d+)_" [$inst getName] -> number]} { lappend chain [list $number $inst] }
    }
    if {![llength $chain]} { error "lane $lane has no scan balance buffers" }
    set chain [lsort -integer -index 0 $chain]
    foreach entry $chain {
        set inst [lindex $entry 1]
        if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} { error "[$inst getName] is not an LVT buffer" }
    }
    # The lane's root mux comes last on the slow side, when it is LVT
    set mux [$block findInst "clocks.gen_lane_root\\\[$lane\\\].lane_root.mux"]
    if {$mux eq "NULL"} { error "lane $lane has no root mux" }
    if {[string match *_ASAP7_75t_L [[$mux getMaster] getName]]} {
        dict set muxes $lane $mux
    }
    dict set chains $lane $chain
    puts $table "$lane 0 [arrival_range [dict get $groups $lane]]"
    # Negative counts: the first k buffers in SLVT; positive: in RVT, and
    # one past the chain the mux in RVT as well
    foreach {flavor sign} {SL -1 R 1} {
        set steps $chain
        if {$flavor eq "R" && [dict exists $muxes $lane]} { lappend steps [list mux $mux] }
        set count 0
        foreach entry $steps {
            set inst [lindex $entry 1]
            if {![regexp {^(.*)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> base]} { error "[$inst getName] is not a kit cell" }
            $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavor]
            incr count
            puts $table "$lane [expr {$sign * $count}] [arrival_range [dict get $groups $lane]]"
        }
        foreach entry $steps {
            set inst [lindex $entry 1]
            regexp {^(.*)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> base
            $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
        }
    }
}
close $table
file rename -force $flow_dir/scan_balance_$corner.tmp $flow_dir/scan_balance_$corner.txt
if {$corner ne "fast"} { exit }

# ----------------------------------------------------------------------------
# Choice
# ----------------------------------------------------------------------------
# A lane whose wider skew of the two corners over the core registers and
# that lane is within the target keeps its chain, and any other lane takes
# the fewest swaps, either way, that bring it within the target, or else
# the number that gives the smallest skew. A swap moves the lane clock and
# with it the hold of the paths between the lane and the core: in the
# fourth pass two swaps that only trimmed a skew already under the limit
# left lane 1's command synchronizer 10.2 ps short of shift hold at SS. The
# target was 77 ps, 3 ps under the limit for the step between this stage's
# extraction and the final one. With every net annotated the two agree to
# 0.1 ps, and each swap that is not needed costs hold: lane 2's third RVT
# buffer left shift hold from scan_in[2] to its first register at -2.0 ps
# at SS after the hold swaps (seventh pass). The target now keeps the 77.6
# ps that the sixth pass signed off with at FF.
set skew_target 77.5
foreach side {slow fast} {
    set file [open $flow_dir/scan_balance_$side.txt]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line lane count low high
        set range($side,$lane,$count) [list $low $high]
    }
    close $file
}
proc span {side lane count} {
    global range
    lassign $range($side,core,0) core_low core_high
    lassign $range($side,$lane,$count) low high
    return [expr {max($core_high, $high) - min($core_low, $low)}]
}
set report [open $flow_dir/scan_balance.rpt w]
set swaps {}
foreach lane {0 1 2 3} {
    set chain [dict get $chains $lane]
    set counts [lmap key [array names range slow,$lane,*] {lindex [split $key ,] 2}]
    # Fewest swaps first; of equal numbers, the faster flavor first
    set counts [lsort -command {apply {{a b} {
        set order [expr {abs($a) - abs($b)}]
        expr {$order ? $order : $a - $b}
    }}} $counts]
    set best 0
    set best_span 1e30
    foreach count $counts {
        if {![info exists range(fast,$lane,$count)]} { error "lane $lane: no fast-corner arrival for $count swaps" }
        set wider [expr {max([span slow $lane $count], [span fast $lane $count])}]
        if {$wider <= $skew_target} { set best $count; set best_span $wider; break }
        if {$wider < $best_span - 0.5} { set best $count; set best_span $wider }
    }
    set flavor [expr {$best < 0 ? "SL" : "R"}]
    set steps $chain
    if {$best > 0 && [dict exists $muxes $lane]} { lappend steps [list mux [dict get $muxes $lane]] }
    set index 0
    foreach entry $steps {
        set inst [lindex $entry 1]
        regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base
        if {$index < abs($best)} {
            dict set swaps [$inst getName] [list ${base}_ASAP7_75t_L ${base}_ASAP7_75t_$flavor]
        }
        incr index
    }
    set used [expr {min(abs($best), [llength $chain])}]
    puts $report [format "lane %d: skew with the core SS %.1f, FF %.1f ps unswapped; SS %.1f, FF %.1f ps with %d of %d buffers in %s%s" \
        $lane [span slow $lane 0] [span fast $lane 0] [span slow $lane $best] [span fast $lane $best] $used [llength $chain] \
        [expr {$best < 0 ? "SLVT" : "RVT"}] [expr {$best > [llength $chain] ? " and the root mux in RVT" : ""}]]
}
close $report
foreach line [split [string trim [exec cat $flow_dir/scan_balance.rpt]] "\n"] { puts "SCAN_BALANCE $line" }

set file [open $flow_dir/scan_balance.swaps.tmp w]
puts $file "# instance from to (written by flow/scan_balance.tcl)"
dict for {name change} $swaps { puts $file "[list $name] [lindex $change 0] [lindex $change 1]" }
close $file
file rename -force $flow_dir/scan_balance.swaps.tmp $flow_dir/scan_balance.swaps
