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
# Registers left on branch nets
# ----------------------------------------------------------------------------
# Sink clustering can leave a register outside every cluster, clocked from a
# branch net that also drives leaf buffers. On the layout of 072cc82 the
# register tx_block3[5] sat on a branch with eight BUFx16f inputs, and its
# clock pin saw 69.2 ps of slew at TT against the limit of 60 ps. Such a
# register moves to the output of the nearest leaf buffer on its branch,
# which puts it one buffer later, as the other registers of its tree are.
proc clock_pin_of {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"}]
}

set moved_sinks {}
foreach net [$block getNets] {
    set buffers {}
    set sinks   {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
        } elseif {[clock_pin_of $iterm]} {
            lappend sinks $iterm
        }
    }
    if {![llength $buffers] || ![llength $sinks]} continue
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        set best ""
        set best_distance 1e18
        foreach buffer $buffers {
            set output [$buffer getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set bbox [$buffer getBBox]
            set distance [expr {abs([$bbox xMin] - [$box xMin]) + abs([$bbox yMin] - [$box yMin])}]
            if {$distance < $best_distance} { set best $output; set best_distance $distance }
        }
        if {$best eq ""} { error "no leaf buffer for [[$iterm getInst] getName] on [$net getName]" }
        $iterm disconnect
        $iterm connect [$best getNet]
        lappend moved_sinks "[[$iterm getInst] getName] ([format %.1f [expr {$best_distance / double($dbu)}]] um)"
    }
}
puts "CTS registers moved from branch nets to leaves: [llength $moved_sinks] [join $moved_sinks {, }]"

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
set hung {}
foreach {iterm root} $macro_clocks {
    if {![dict exists $leaves_of $root]} { dict set leaves_of $root [tree_leaves $root] }
    set leaf [nearest_leaf $iterm [dict get $leaves_of $root]]
    if {$leaf eq ""} { error "no leaf found for [[$iterm getInst] getName]" }
    foreach input [[[$leaf getFirstOutput] getInst] getITerms] {
        if {[$input isInputSignal]} {
            $iterm connect [$input getNet]
            dict lappend hung [[$input getNet] getName] $iterm
        }
    }
}

# A net that now reads more than 60 ps of slew at any of its loads, the
# sign-off limit for clock pins at TT read here at SS, gives each of its
# macros a buffer of its own beside the clock pin, so that it carries a
# buffer input of 2 fF in place of the macro's 25 fF. On the placement of
# 0979958 the two halves of bank 3 hung on a driver 55 um away; the far end
# of that net read 365 ps of slew (placement estimate, SS), its leaf
# buffers came 60 ps late, and the core registers' scan_clk window was
# 156 ps wide, for a predicted routed skew of 156 ps. On the same placement
# a limit of 150 ps buffered that net alone, left leaf buffers behind nets
# of 120 to 140 ps up to 77 ps slow, and predicted 93 ps; 100 ps predicted
# 82 ps; 60 ps gave 22 macro pins on 18 nets a buffer, a core window of
# 56 ps and a predicted skew of at most 79.5 ps (cts.balance.rpt), against
# the 80 ps of the requirements.

proc sta_pin {iterm} {
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [sta_pin $iterm] slew_max_rise]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

set macro_slew_limit 60.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set macro_buffers 0
foreach {net_name iterms} $hung {
    set net   [$block findNet $net_name]
    set worst [worst_load_slew $net]
    if {$worst <= $macro_slew_limit} {
        puts [format "CTS %d macro(s) on %s, worst load slew %.1f ps" [llength $iterms] $net_name $worst]
        continue
    }
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} { error "no location for the clock pin of [[$iterm getInst] getName]" }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clocks_macro_buffer_$macro_buffers]
        set branch [odb::dbNet_create $block clocks_macro_clock_$macro_buffers]
        $branch setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $iterm connect $branch
        # Beside the pin, outside the macro
        set macro_box [[$iterm getInst] getBBox]
        if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
            place_beside $buffer $pin_x [expr {[$macro_box yMin] - 2 * $row_height}]
        } else {
            place_beside $buffer $pin_x [expr {[$macro_box yMax] + $row_height}]
        }
        incr macro_buffers
    }
    puts [format "CTS %d macro(s) on %s, worst load slew %.1f ps: each given a buffer of its own" [llength $iterms] $net_name $worst]
}
if {$macro_buffers} {
    detailed_placement
    estimate_parasitics -placement
    foreach {net_name iterms} $hung {
        puts [format "CTS %s now reads a worst load slew of %.1f ps" $net_name [worst_load_slew [$block findNet $net_name]]]
    }
}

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
save_stage cts_repaired
