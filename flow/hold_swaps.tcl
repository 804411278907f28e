# ============================================================================
# hold_swaps.tcl : hold by Vt swaps on the routed block
# ============================================================================
# The hold stage repairs hold on wire estimates, before detailed routing.
# What extraction then leaves short is taken here by slowing cells on the
# short paths one flavor (SLVT to LVT, LVT to RVT), which keeps each cell's
# outline and pins, so no wire changes. New buffers on the routed block cost
# the router the pin access of their neighbours (runs/hold_eco_attempt).
#
# One session a mode and corner (HOLD_SWAP_STEP slow and fast for shift,
# func_slow and func_fast for func), each choosing swaps for its own misses
# on top of the swaps before it, then func mode at SS (check), which drops
# every swap on a path that the swaps leave under the setup margin. The
# final stage applies the list. The hold margin is kept above the 6 ps that
# a chip's flat timing needs, since hold inside a block reads 4 to 6 ps
# worse there than in the block alone.

source [file join [file dirname [info script]] settings.tcl]
set step $::env(HOLD_SWAP_STEP)
set corner [expr {$step in {fast func_fast} ? "fast" : "slow"}]
set mode   [expr {$step in {func_slow func_fast check} ? "func" : "shift"}]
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

set hold_margin  8.0
set setup_margin 15.0
set max_swaps    6

# ----------------------------------------------------------------------------
# Swaps so far
# ----------------------------------------------------------------------------
proc apply_list {file_name} {
    global block
    if {![file exists $file_name]} { return }
    set file [open $file_name]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line name from to
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "$file_name names $name, which is not in the routed database" }
        if {[[$inst getMaster] getName] ne $from} { error "$file_name: $name expects $from, finds [[$inst getMaster] getName]" }
        $inst swapMaster [[ord::get_db] findMaster $to]
    }
    close $file
}
apply_list $flow_dir/eco.swaps
apply_list $flow_dir/scan_balance.swaps
# Each session starts from the list of the one before, so the check reads
# every swap.
set previous [dict create fast slow func_slow fast func_fast func_slow check func_fast]
set chosen [dict create]
if {$step ne "slow"} {
    set file [open $flow_dir/hold.swaps.[dict get $previous $step]]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        dict set chosen [lindex $line 0] [lrange $line 1 2]
    }
    close $file
    dict for {name change} $chosen {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $change 1]]
    }
}

# ----------------------------------------------------------------------------
# Timing of the mode
# ----------------------------------------------------------------------------
# As in the clock report, the parasitics are read on both sides of the
# constraints, and the cfg gate's test enable is set free in shift mode.
read_spef $flow_dir/eco.spef
read_sdc $root_dir/constraints/epimac_$mode.sdc
read_spef $flow_dir/eco.spef
if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }

proc slower_twin {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} { return "" }
    if {[string match clocks_scan_balance_* [$inst getName]]} { return "" }
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavor]} { return "" }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$flavor eq "SL" ? "L" : "R"}]]
    if {$twin eq "NULL"} { return "" }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return "" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
    }
    return $twin
}

set report [open $flow_dir/hold_swaps_$step.rpt w]
proc note {text} {
    global report step
    puts $report $text
    puts "HOLD_SWAP $step: $text"
}

# ----------------------------------------------------------------------------
# Check: functional setup with every swap
# ----------------------------------------------------------------------------
if {$step eq "check"} {
    # A swap on a path under the margin is taken back, and the check runs
    # again until no swapped cell sits on such a path.
    set dropped 0
    while {1} {
        set short {}
        foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 2000 -endpoint_path_count 50] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {[dict exists $chosen [$inst getName]]} { dict set short [$inst getName] 1 }
            }
        }
        if {![dict size $short]} break
        dict for {name unused} $short {
            lassign [dict get $chosen $name] from to
            [$block findInst $name] swapMaster [[ord::get_db] findMaster $from]
            dict unset chosen $name
            note "$name back to $from: on a setup path under $setup_margin ps"
            incr dropped
        }
    }
    set file [open $flow_dir/hold.swaps.tmp w]
    puts $file "# instance from to (written by flow/hold_swaps.tcl)"
    dict for {name change} $chosen { puts $file "[list $name] [lindex $change 0] [lindex $change 1]" }
    close $file
    file rename -force $flow_dir/hold.swaps.tmp $flow_dir/hold.swaps
    set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
    note [format "%d swaps kept, %d dropped; func setup WNS at SS %.1f ps" [dict size $chosen] $dropped $worst]
    close $report
    exit
}

# ----------------------------------------------------------------------------
# Hold of the mode at this corner
# ----------------------------------------------------------------------------
# Each short endpoint takes the cell of its worst path whose swap gains the
# most hold there, measured, until it holds by the margin.
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 500 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
note [format "%d endpoints under %.1f ps" [expr {[llength $ends] / 2}] $hold_margin]
set unmet 0
foreach {end start_slack} $ends {
    set pin [get_pins $end]
    set tried {}
    for {set count 0} {$count < $max_swaps} {incr count} {
        set slack [get_property $pin slack_min]
        if {$slack >= $hold_margin} break
        set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
        # Only the data path counts, from the launch register's clock pin on:
        # a cell on a clock path would move every register behind it.
        set cells {}
        set start [get_full_name [get_property $path startpoint]]
        set on_data 0
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            if {[get_full_name $point_pin] eq $start} { set on_data 1 }
            if {!$on_data} continue
            if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} continue
            lappend cells [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
        }
        set best ""
        set best_gain 0.5
        foreach inst $cells {
            set name [$inst getName]
            if {[dict exists $tried $name]} continue
            set twin [slower_twin $inst]
            if {$twin eq ""} continue
            set master [$inst getMaster]
            $inst swapMaster $twin
            set gain [expr {[get_property $pin slack_min] - $slack}]
            $inst swapMaster $master
            if {$gain > $best_gain} { set best $name; set best_gain $gain; set best_twin $twin }
        }
        if {$best eq ""} break
        set inst [$block findInst $best]
        set from [[$inst getMaster] getName]
        if {[dict exists $chosen $best]} { set from [lindex [dict get $chosen $best] 0] }
        $inst swapMaster $best_twin
        dict set chosen $best [list $from [$best_twin getName]]
        dict set tried $best 1
    }
    set slack [get_property $pin slack_min]
    if {$slack < $hold_margin} { incr unmet }
    note [format "%s: %.1f to %.1f ps" $end $start_slack $slack]
}
set file [open $flow_dir/hold.swaps.$step.tmp w]
puts $file "# instance from to, $mode hold at $corner (written by flow/hold_swaps.tcl)"
dict for {name change} $chosen { puts $file "[list $name] [lindex $change 0] [lindex $change 1]" }
close $file
file rename -force $flow_dir/hold.swaps.$step.tmp $flow_dir/hold.swaps.$step
note [format "%d swaps, %d endpoints still under %.1f ps" [dict size $chosen] $unmet $hold_margin]
close $report
