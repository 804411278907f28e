# ============================================================================
# timing_model.tcl : Liberty model of the functional mode at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)

# Typical cell views
# The kit ships its typical views packed, which OpenSTA reads as they are.
# The macros have only the typical view, which the slow and fast corners
# also read.
set lib_files(typical) {}
foreach vt $vts {
    foreach {group stamp} $lib_groups {
        set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$stamp.lib
        if {![file exists $lib]} { set lib $lib.gz }
        lappend lib_files(typical) $lib
    }
}
foreach master $macro_masters { lappend lib_files(typical) $platform/lib/NLDM/$master.lib }

# ----------------------------------------------------------------------------
# Routed block at one corner
# ----------------------------------------------------------------------------
# One corner a session, since with several loaded a generated clock's
# latency mixes them and the fast model gets the slow clock-to-output.
read_db $flow_dir/final.odb
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib $lib_files($corner) { read_liberty $lib }
set_parasitics_model
read_spef $flow_dir/final.spef

# Constraints without drivers
# The model counts an input's driving cell into every arc from that input,
# the clock ports' too, so the stand-alone SDC is read without them.
# cfg_clk is dropped, since the model makes no arc to a clock that starts
# on an inner pin. The core clock then reaches the cfg registers through
# the gate, and the AXI and interrupt arcs refer to core_clk, on which the
# chip times them as two-cycle paths.
set source_file [open $views_dir/epimac_func.sdc]
set model_sdc $views_dir/work/epimac_func_model.sdc
file mkdir [file dirname $model_sdc]
set model_file [open $model_sdc w]
foreach line [split [read $source_file] "\n"] {
    if {[string match "set_driving_cell *" $line]} continue
    if {[regexp {^create_generated_clock -name cfg_clk |^set_clock_uncertainty .* cfg_clk$|^set_propagated_clock \[get_clocks \{cfg_clk\}\]} $line]} continue
    puts $model_file [string map {"-clock \[get_clocks {cfg_clk}\]" "-clock \[get_clocks {core_clk}\]"} $line]
}
close $source_file
close $model_file
read_sdc $model_sdc

set corner_name [dict get {slow SS typical TT fast FF} $corner]
set library epimac_[string tolower $corner_name]
write_timing_model -library_name $library -cell_name epimac $views_dir/$library.lib.tmp

set written [open $views_dir/$library.lib.tmp]
set text [read $written]
close $written

# ----------------------------------------------------------------------------
# Output tables with the port wire
# ----------------------------------------------------------------------------
# write_timing_model gives an output pin the capacitance of its port net and
# builds the pin's table from the buffer's own delay over the load, so the
# chip's load sees no resistance of the wire from the buffer to the pin. On
# ports whose buffer stands far from the pin that left the model early by
# about 1 ps/fF of the chip's load. Each output table is therefore taken
# from the flat block itself: at every load of the table above the pin's
# own capacitance, the value is the model's value at no added load plus the
# growth of the flat block's worst arrival (or transition) at the port when
# the chip's part of that load is set on the port. Loads at or below the
# pin's capacitance keep the written values.
#
# OpenSTA drops a net's parasitics when a port load changes after timing
# (the port net then counts only the pin load), so the loads of each step
# are set first and the SPEF is read again before any path is timed. The
# paths include the unconstrained ones, since the model makes arcs from
# every clocked path, and the worst arrival of all clocks is taken. The
# model is written without the SDC's derates, which write_timing_model sets
# aside, so the flat block is timed without them too.
proc table_at {axis values x} {
    set last [expr {[llength $axis] - 1}]
    set i 0
    while {$i < $last - 1 && $x > [lindex $axis [expr {$i + 1}]]} { incr i }
    set x0 [lindex $axis $i]
    set x1 [lindex $axis [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Worst arrival and transition at an output port, rising and falling
proc port_worst {port} {
    set result {}
    foreach rf {rise fall} {
        set arrival ""
        foreach path_end [find_timing_paths -${rf}_to $port -path_delay max -unconstrained -group_path_count 1] {
            set value [get_property [lindex [get_property $path_end points] end] arrival]
            if {$arrival eq "" || $value > $arrival} { set arrival $value }
        }
        if {$arrival eq ""} { error "no $rf path to output [get_full_name $port]" }
        lappend result $arrival [get_property $port slew_max_$rf]
    }
    return $result
}

# Output pins of the model, their capacitance and load axis
set outputs [dict create]
set pin ""
set table ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
        set direction ""
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
    } elseif {[regexp {^\s*direction : (\w+);$} $line -> direction]} {
    } elseif {[regexp {^\s*capacitance : ([-0-9.]+);$} $line -> pin_cap]} {
    } elseif {$pin ne "" && $direction eq "output" && [regexp {^\s*index_1\("([^"]+)"\);$} $line -> axis_text]} {
        set axis [lmap value [split $axis_text ","] { string trim $value }]
        if {[dict exists $outputs $pin] && [dict get $outputs $pin axis] ne $axis} {
            error "output $pin has tables on two load axes"
        }
        dict set outputs $pin [dict create cap $pin_cap axis $axis]
    }
}
if {![dict size $outputs]} { error "no output table found in $library.lib" }

# Flat block at no added load, then at each load of the axis
unset_timing_derate
set steps [expr {max(0, [tcl::mathfunc::max {*}[lmap pin [dict keys $outputs] { llength [dict get $outputs $pin axis] }]])}]
set spef_reads 0
set measured [dict create]
for {set step -1} {$step < $steps} {incr step} {
    set loads [dict create]
    dict for {pin data} $outputs {
        if {$step < 0} {
            dict set loads $pin 0.0
        } else {
            set x [lindex [dict get $data axis] $step]
            if {$x ne "" && $x > [dict get $data cap]} { dict set loads $pin [expr {$x - [dict get $data cap]}] }
        }
    }
    if {![dict size $loads]} continue
    dict for {pin data} $outputs {
        set_load -pin_load [expr {[dict exists $loads $pin] ? [dict get $loads $pin] : 0.0}] [get_ports $pin]
    }
    read_spef $flow_dir/final.spef
    incr spef_reads
    dict for {pin load} $loads {
        dict set measured $pin $step [port_worst [get_ports $pin]]
    }
}

# Tables rewritten
set kinds {cell_rise {0 rise} cell_fall {2 fall} rise_transition {1 rise} fall_transition {3 fall}}
set lines {}
set pin ""
set table ""
set corrected 0
set largest_change 0.0
set largest_pin "none"
set largest_offset 0.0
set offset_pin "none"
set offsets_above_1ps 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\) \{$} $line -> table]} {
    } elseif {$table ne "" && [dict exists $outputs $pin] && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values_text]} {
        set values [lmap value [split $values_text ","] { string trim $value }]
        set axis [dict get $outputs $pin axis]
        set pin_cap [dict get $outputs $pin cap]
        lassign [dict get $kinds $table] index rf
        set base [table_at $axis $values $pin_cap]
        set flat_0 [lindex [dict get $measured $pin -1] $index]
        if {$index % 2 == 0 && abs($base - $flat_0) > 1.0} { incr offsets_above_1ps }
        if {$index % 2 == 0 && abs($base - $flat_0) > abs($largest_offset)} {
            set largest_offset [expr {$base - $flat_0}]
            set offset_pin "$pin $rf"
        }
        set new_values {}
        set step 0
        foreach x $axis value $values {
            if {$x > $pin_cap} {
                set flat [lindex [dict get $measured $pin $step] $index]
                set new [expr {$base + $flat - $flat_0}]
                if {$index % 2 == 0 && abs($new - $value) > abs($largest_change)} {
                    set largest_change [expr {$new - $value}]
                    set largest_pin "$pin $rf at $x fF"
                }
                set value $new
            }
            lappend new_values [format "%.5f" $value]
            incr step
        }
        set line "${indent}values(\"[join $new_values ,]\");"
        incr corrected
        set table ""
    }
    lappend lines $line
}
set text [join $lines "\n"]
puts [format "VIEWS liberty %s: %d tables of %d outputs from the flat block in %d SPEF reads, largest change %+.1f ps (%s)" \
    $corner_name $corrected [dict size $outputs] $spef_reads $largest_change $largest_pin]
puts [format "VIEWS liberty %s: model at no added load less the flat worst arrival of all clocks, both without derates: %d delay tables beyond 1 ps, largest %+.1f ps (%s)" \
    $corner_name $offsets_above_1ps $largest_offset $offset_pin]

# Note in the library
set note "epimac, functional mode, $corner_name, from the routed block and its SPEF.\
 Output tables above each pin's own capacitance follow the flat block with the load on the port.\
 The SRAM macros have typical-only views, read at every corner under a 10% derate, so arcs through them are estimates.\
 AXI and irq arcs refer to core_clk, on which the chip times them as two-cycle paths."
if {[regsub {\n  comment +: "";} $text "\n  comment : \"$note\";" text] != 1} {
    error "write_timing_model gave no comment line in $library.lib"
}
set model [open $views_dir/$library.lib w]
puts -nonewline $model $text
close $model
# The model as write_timing_model gave it stays among the work files, where
# the check of the views shows that it misses the flat block at the outputs.
file rename -force $views_dir/$library.lib.tmp $views_dir/work/$library.written.lib

set arcs [regexp -all {timing\(\) \{} $text]
puts "VIEWS liberty $corner_name: $library.lib, $arcs timing arcs"
