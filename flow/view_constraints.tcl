# ============================================================================
# view_constraints.tcl : stand-alone SDC of one mode for hand-off
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set mode      $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
read_db $flow_dir/final.odb
read_timing_views
set_parasitics_model

# Budgets on the extracted block
# The port budgets count from the register nearest the mean clock arrival,
# which is chosen on the parasitics, so the SPEF is read ahead of the SDC.
foreach corner {slow fast} { read_spef -corner $corner $flow_dir/final.spef }
set ::clock_tree_built 1
read_mode $mode

# scan_en free in shift mode
# The written file must time the cfg clock gate in OpenSTA, as the flow's
# own shift sessions do, so the case analysis on scan_en is dropped. The
# port has no budget, so no path starts there.
if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }

set sdc_file $views_dir/epimac_$mode.sdc
write_sdc -no_timestamp -digits 3 $sdc_file.tmp

# Macro derates by cell name
# write_sdc names each macro's library, and the fast corner's run-time
# copies carry a library name of their own. The derates are written once for
# each macro under any library, so that the file fits the kit's own views.
set written [open $sdc_file.tmp]
set lines [split [string trimright [read $written] "\n"] "\n"]
close $written
set kept {}
set free_note {
# scan_en is left free, unlike in the sign-off mode. Held at 1 by case
# analysis, the cfg clock gate passes no edge in OpenSTA, and scan_cfg_clk
# then starts at the gate's output with no source latency, which reads a
# false hold miss on every path from scan_clk.}
foreach line $lines {
    if {$mode eq "shift" && [string match "set_case_analysis *" $line] && $free_note ne ""} {
        lappend kept {*}[split [string trim $free_note "\n"] "\n"]
        set free_note ""
    }
    if {[regexp {^(set_timing_derate .*)\[get_lib_cells \{[^/]+/([^\}]+)\}\]$} $line -> command cell]} {
        set line "$command\[get_lib_cells {*/$cell}\]"
        if {$line in $kept} continue
    }
    lappend kept $line
}
set sdc [open $sdc_file w]
puts $sdc [join $kept "\n"]
close $sdc
file delete $sdc_file.tmp

puts "VIEWS sdc $mode: [llength [all_inputs]] inputs, [llength [all_outputs]] outputs, [llength [all_clocks]] clocks"
