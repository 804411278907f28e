# ============================================================================
# check_views.tcl : hand-off views against the routed netlist
# ============================================================================

set flow_dir   $::env(FLOW_DIR)
set views_dir  $::env(VIEWS_DIR)
set step       $::env(CHECK_STEP)
set lef_file   [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$views_dir/epimac.lef"}]
set limit_ps   [expr {[info exists ::env(CHECK_LIMIT_PS)] ? $::env(CHECK_LIMIT_PS) : 5.0}]
set work_dir   $views_dir/work
set problems   {}
set supplies   {VDD VSS}
file mkdir $work_dir

proc finish {label detail} {
    global problems
    foreach problem $problems { puts "FAIL  $problem" }
    set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
    puts "VIEWS_CHECK $label $verdict $detail"
    exit [expr {[llength $problems] ? 1 : 0}]
}

proc read_text {file_name} {
    set file [open $file_name]
    set text [read $file]
    close $file
    return $text
}

# Ports of the netlist, one per bit, with their directions
proc netlist_ports {netlist} {
    set text [read_text $netlist]
    set header_end [string first ";\n\n" $text]
    set ports [dict create]
    foreach {- direction range name} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;} [string range $text 0 $header_end]] {
        if {$range eq ""} {
            dict set ports $name $direction
            continue
        }
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
    return $ports
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
set corner_names {slow SS typical TT fast FF}
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeregfile_32x46}

proc corner_libraries {corner} {
    global flow_dir platform macro_masters corner_names
    set libs [lsort [glob $flow_dir/lib/asap7sc7p5t_*_[dict get $corner_names $corner]_nldm_*.lib]]
    foreach master $macro_masters {
        lappend libs [expr {$corner eq "fast" ? "$flow_dir/lib/${master}_fast.lib" : "$platform/lib/NLDM/$master.lib"}]
    }
    return $libs
}

# ----------------------------------------------------------------------------
# Pins: the LEF and every Liberty model against the netlist
# ----------------------------------------------------------------------------
if {$step eq "pins"} {
    set ports [netlist_ports $views_dir/epimac.v]
    if {![dict size $ports]} { lappend problems "no ports in $views_dir/epimac.v" }

    set lef_pins [dict create]
    set supply_layers [dict create]
    set pin ""
    foreach line [split [read_text $lef_file] "\n"] {
        if {[regexp {^  PIN (\S+)$} $line -> pin]} {
            set direction ""
            set layers {}
        } elseif {$pin eq ""} {
            continue
        } elseif {[regexp {^    DIRECTION (\S+) ;} $line -> direction]} {
        } elseif {[regexp {^      LAYER (\S+) ;} $line -> layer]} {
            lappend layers $layer
        } elseif {$line eq "  END $pin"} {
            if {$pin in $supplies} {
                dict set supply_layers $pin [lsort -unique $layers]
            } elseif {$direction eq ""} {
                lappend problems "LEF pin $pin has no direction"
            } else {
                dict set lef_pins $pin [string tolower $direction]
            }
            set pin ""
        }
    }
    dict for {name direction} $ports {
        if {![dict exists $lef_pins $name]} {
            lappend problems "port $name of the netlist has no LEF pin"
        } elseif {[dict get $lef_pins $name] ne $direction} {
            lappend problems "LEF pin $name is [dict get $lef_pins $name], the netlist port $direction"
        }
    }
    dict for {name direction} $lef_pins {
        if {![dict exists $ports $name]} { lappend problems "LEF pin $name is no port of the netlist" }
    }
    foreach supply $supplies {
        if {![dict exists $supply_layers $supply]} {
            lappend problems "LEF has no $supply pin"
        } elseif {[dict get $supply_layers $supply] ne "M9"} {
            lappend problems "LEF pin $supply is on [dict get $supply_layers $supply], not on M9 alone"
        }
    }
    puts [format "LEF      %d signal pins, netlist %d ports, supplies %s" \
        [dict size $lef_pins] [dict size $ports] [dict keys $supply_layers]]

    foreach library {epimac_ss epimac_tt epimac_ff} {
        set file_name $views_dir/$library.lib
        if {![file exists $file_name]} {
            lappend problems "no Liberty model $file_name"
            continue
        }
        if {[catch {read_liberty $file_name} message]} {
            lappend problems "$library.lib does not load: $message"
            continue
        }
        set cell [get_lib_cells -quiet $library/epimac]
        if {$cell eq ""} {
            lappend problems "$library.lib has no cell epimac"
            continue
        }
        set names {}
        foreach pin [get_lib_pins $library/epimac/*] { lappend names [get_full_name $pin] }
        set bits {}
        foreach name $names {
            if {$name in $supplies} continue
            if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
            lappend bits $name
        }
        set missing [lmap name [dict keys $ports] { expr {$name in $bits ? [continue] : $name} }]
        set extra   [lmap name $bits { expr {[dict exists $ports $name] ? [continue] : $name} }]
        if {[llength $missing]} { lappend problems "$library.lib lacks [llength $missing] ports, first [lindex $missing 0]" }
        if {[llength $extra]} { lappend problems "$library.lib has [llength $extra] pins beyond the netlist, first [lindex $extra 0]" }
        puts [format "Liberty  %s loads, cell epimac with %d pins" $library [llength $bits]]
    }
    finish pins "[dict size $lef_pins] LEF pins, 3 Liberty models against [dict size $ports] ports"
}

# ----------------------------------------------------------------------------
# Stand-alone SDC on the flat block
# ----------------------------------------------------------------------------
# The written SDC as it is, drivers and derates included, on the netlist and
# SPEF at one corner. Every object it names must be found, and the routed
# block must meet setup and hold under it, as it does at sign-off.
if {$step eq "sdc"} {
    set mode   $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$views_dir/epimac_$mode.sdc"}]
    foreach lib [corner_libraries $corner] { read_liberty $lib }
    read_verilog $views_dir/epimac.v
    link_design epimac
    read_spef $views_dir/epimac.spef
    if {[catch {read_sdc $sdc_file} message]} { lappend problems "[file tail $sdc_file]: $message" }
    set corner_name [dict get $corner_names $corner]
    foreach {check min_max} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            lappend problems "no $check path in $mode mode at $corner_name"
            set slack($check) none
            continue
        }
        set value [get_property $path slack]
        set slack($check) [format "%.1f ps" $value]
        if {$value < 0} {
            lappend problems [format "%s mode %s at %s is %.1f ps, to %s" $mode $check $corner_name \
                $value [get_full_name [get_property $path endpoint]]]
        }
    }
    finish "sdc-$mode-$corner" "worst setup $slack(setup), hold $slack(hold) at $corner_name"
}

# ----------------------------------------------------------------------------
# Port slacks of one corner
# ----------------------------------------------------------------------------
# Every port's worst setup and hold slack, from the port for an input and to
# it for an output, flat and at the top under the same constraints. The
# model was written without drivers and without derates, which
# write_timing_model sets aside, so both sessions go without them. Both
# time the cfg_clk ports as the chip does, as two-cycle paths of core_clk,
# with the setup uncertainty of cfg_clk added to their budgets and to those
# of every other input into a cfg_clk register. Budgets count from the
# clock edge, since the top sees no inner pin to count from.
set corner $::env(CHECK_CORNER)
set library epimac_[string tolower [dict get $corner_names $corner]]
set sdc_lines {}
foreach line [split [string map [list "\\\n" " "] [read_text $views_dir/epimac_func.sdc]] "\n"] {
    if {[string match "set_driving_cell *" $line]} continue
    regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} line
    lappend sdc_lines $line
}

# Chip load on the outputs
# CHECK_OUTPUT_LOAD (fF) puts that load on every output in place of the
# budget's, for a comparison at another load than the port budgets' own.
# The work files then carry the load in their names.
set load_tag ""
if {[info exists ::env(CHECK_OUTPUT_LOAD)]} {
    set output_load $::env(CHECK_OUTPUT_LOAD)
    if {![string is double -strict $output_load] || $output_load < 0} {
        error "CHECK_OUTPUT_LOAD '$output_load' is no load in fF"
    }
    set load_tag "_load$output_load"
    set replaced 0
    set loaded_lines {}
    foreach line $sdc_lines {
        if {[regexp {^set_load (?:-pin_load )?[-0-9.eE+]+ (\[get_ports .*)$} $line -> objects]} {
            set line "set_load -pin_load $output_load $objects"
            incr replaced
        } elseif {[string match "set_load *" $line]} {
            error "set_load line not understood: $line"
        }
        lappend loaded_lines $line
    }
    if {!$replaced} { error "epimac_func.sdc has no set_load to replace" }
    set sdc_lines $loaded_lines
    puts "output load $output_load fF on $replaced set_load lines"
}

# Ports left out of the comparison: the clock ports, whose paths are the
# tree, and the lane reset pins, which the block bounds by its own maximum
# delay to an inner synchronizer that the model does not carry.
set skipped [dict create]
foreach line $sdc_lines {
    if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} { dict set skipped $port clock }
    if {[regexp {^set_max_delay .*-from \[get_ports \{([^\}]+)\}\]} $line -> port]} { dict set skipped $port "maximum delay" }
}

# A port whose net reaches no pin in the block counts as untimed, although
# OpenSTA gives it a slack from its budget alone.
proc port_slacks {ports} {
    set slacks [dict create]
    foreach port $ports {
        set name [get_full_name $port]
        if {[get_property $port direction] ni {input output}} continue
        set net [get_nets -quiet $name]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
            dict set slacks $name {- -}
            continue
        }
        dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}

proc write_table {file_name table} {
    set file [open $file_name w]
    dict for {key value} $table { puts $file [list $key {*}$value] }
    close $file
}

proc read_table {file_name} {
    set table [dict create]
    foreach line [split [string trim [read_text $file_name]] "\n"] {
        dict set table [lindex $line 0] [lrange $line 1 end]
    }
    return $table
}

proc comparison_constraints {file_name cfg_inputs} {
    global sdc_lines
    set uncertainty [dict create]
    foreach line $sdc_lines {
        if {[regexp {^set_clock_uncertainty -setup ([0-9.]+) (\S+)$} $line -> value clock]} { dict set uncertainty $clock $value }
    }
    set cfg_extra [expr {[dict get $uncertainty cfg_clk] - [dict get $uncertainty core_clk]}]
    set cfg_ports {}
    set file [open $file_name w]
    foreach line $sdc_lines {
        if {[regexp {^create_generated_clock -name cfg_clk |^set_clock_uncertainty .* cfg_clk$|^set_propagated_clock \[get_clocks \{cfg_clk\}\]} $line]} continue
        if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*) (\[get_ports \{([^\}]+)\}\])$} \
                $line -> command delay options ports port]} {
            set max [string match "* -max *" " $options "]
            if {[string match "*{cfg_clk}*" $options]} {
                set options [string map {{cfg_clk} {core_clk}} $options]
                lappend cfg_ports $ports
                if {$max} { set delay [expr {$delay + $cfg_extra}] }
            } elseif {$max && $command eq "set_input_delay" && $port in $cfg_inputs} {
                set delay [expr {$delay + $cfg_extra}]
            }
            set line [format "%s %.3f %s %s" $command $delay $options $ports]
        }
        puts $file $line
    }
    foreach ports [lsort -unique $cfg_ports] {
        puts $file "set_multicycle_path -setup 2 -through $ports"
        puts $file "set_multicycle_path -hold 1 -through $ports"
    }
    close $file
}

# Flat block: routed netlist and SPEF
if {$step eq "flat"} {
    foreach lib [corner_libraries $corner] { read_liberty $lib }
    read_verilog $views_dir/epimac.v
    link_design epimac
    read_spef $views_dir/epimac.spef

    # Inputs that reach a cfg_clk register, found with the clocks alone
    set clock_sdc $work_dir/check_clocks.sdc
    set file [open $clock_sdc w]
    foreach line $sdc_lines {
        if {[regexp {^(create_clock|create_generated_clock|set_case_analysis) } $line]} { puts $file $line }
    }
    close $file
    read_sdc $clock_sdc
    set cfg_inputs {}
    foreach start [get_fanin -to [all_registers -clock cfg_clk -data_pins] -startpoints_only -flat] {
        set name [get_full_name $start]
        if {[get_ports -quiet $name] ne "" && ![dict exists $skipped $name]} { lappend cfg_inputs $name }
    }
    set cfg_inputs [lsort $cfg_inputs]
    delete_clock [all_clocks]

    comparison_constraints $work_dir/check_$corner$load_tag.sdc $cfg_inputs
    read_sdc $work_dir/check_$corner$load_tag.sdc
    unset_timing_derate
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_table $work_dir/check_flat_$corner$load_tag.txt [port_slacks [get_ports *]]
    puts "inputs into cfg_clk registers: [llength $cfg_inputs]"
    puts "VIEWS_CHECK flat-$corner$load_tag done"
    exit 0
}

# ----------------------------------------------------------------------------
# Top with the block as its Liberty model
# ----------------------------------------------------------------------------
set ports [netlist_ports $views_dir/epimac.v]
set names {}
set bits [dict create]
set declarations [dict create]
dict for {name direction} $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend bits $bus $bit
        set name $bus
    }
    if {$name ni $names} { lappend names $name }
    dict set declarations $name $direction
}
set lines {}
foreach name $names {
    set range ""
    if {[dict exists $bits $name]} {
        set indices [lsort -integer [dict get $bits $name]]
        set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend lines "  [dict get $declarations $name] $range$name;"
}
# One top netlist a corner and load, so that the steps can run side by side
set top_file [open $work_dir/epimac_top_$corner$load_tag.v w]
puts $top_file "module epimac_top ([join $names {, }]);"
puts $top_file [join $lines "\n"]
puts $top_file "  epimac block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $top_file "endmodule"
close $top_file

set library_file [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "$views_dir/$library.lib"}]
if {![file exists $library_file]} { error "no model $library_file" }
read_liberty $library_file
read_verilog $work_dir/epimac_top_$corner$load_tag.v
link_design epimac_top

# Top constraints
# The flat session's constraints less the block's own derates and inner
# exceptions, which the model holds. The clocks propagate, since the model
# gives the block's tree as clock tree paths.
set top_sdc $work_dir/check_top_$corner$load_tag.sdc
set file [open $top_sdc w]
foreach line [split [read_text $work_dir/check_$corner$load_tag.sdc] "\n"] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_case_analysis|set_load|set_input_delay|set_output_delay|set_multicycle_path) } $line]} {
        puts $file $line
    }
}
puts $file "set_propagated_clock \[all_clocks\]"
close $file
read_sdc $top_sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Differences
# ----------------------------------------------------------------------------
# Inputs are judged at setup and hold, outputs at setup. The model gives an
# output only its late clock-to-output, so an output's hold at the top is
# optimistic by the spread of its paths, and is shown without a verdict.
set flat [read_table $work_dir/check_flat_$corner$load_tag.txt]
set top  [port_slacks [get_ports *]]
write_table $work_dir/check_top_$corner$load_tag.txt $top
set compared 0
set untimed 0
set largest [dict create]
dict for {name slacks} $flat {
    if {[dict exists $skipped $name]} continue
    if {![dict exists $top $name]} {
        lappend problems "port $name is missing at the top"
        continue
    }
    set direction [get_property [get_ports $name] direction]
    foreach check {setup hold} flat_slack $slacks top_slack [dict get $top $name] {
        set flat_timed [expr {[string is double -strict $flat_slack] && abs($flat_slack) < 1e6}]
        set top_timed  [expr {[string is double -strict $top_slack] && abs($top_slack) < 1e6}]
        if {!$flat_timed && !$top_timed} {
            incr untimed
            continue
        }
        if {$flat_timed != $top_timed} {
            lappend problems "$name $check is timed only [expr {$flat_timed ? "flat ($flat_slack ps)" : "at the top ($top_slack ps)"}]"
            continue
        }
        incr compared
        set key "$direction $check"
        set difference [expr {$top_slack - $flat_slack}]
        if {![dict exists $largest $key] || abs($difference) > abs([lindex [dict get $largest $key] 0])} {
            dict set largest $key [list $difference $name $flat_slack $top_slack]
        }
    }
}

puts [format "%-6s %-14s %-22s %9s %9s %11s" corner check port flat top difference]
set summary {}
foreach key {"input setup" "input hold" "output setup" "output hold"} {
    if {![dict exists $largest $key]} {
        lappend problems "no $key check compared"
        continue
    }
    lassign [dict get $largest $key] difference name flat_slack top_slack
    set judged [expr {$key ne "output hold"}]
    puts [format "%-6s %-14s %-22s %9.1f %9.1f %11.1f%s" [dict get $corner_names $corner] $key $name \
        $flat_slack $top_slack $difference [expr {$judged ? "" : "  (not judged)"}]]
    lappend summary [format "%s %.1f" $key $difference]
    if {$judged && abs($difference) > $limit_ps} {
        lappend problems [format "%s %s differs by %.1f ps, above %.2f" $name $key $difference $limit_ps]
    }
}
puts "left out: [join [lmap {port reason} $skipped { string cat "$port ($reason)" }] {, }]"
finish "liberty-$corner$load_tag" [format "%d port checks, %d untimed in both; largest difference in ps: %s (limit %.2f)" \
    $compared $untimed [join $summary {, }] $limit_ps]
