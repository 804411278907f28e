# ============================================================================
# final.tcl : fill, supply connection, final views and extracted timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage droute
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# ECO swaps
# ----------------------------------------------------------------------------
# The threshold-voltage swaps of the ECO stage, for timing and for the
# lanes' scan clock balance, keep each cell's outline and pins, so they
# change no placement and no wire.
set applied 0
foreach list {eco.swaps scan_balance.swaps hold.swaps} {
    set swap_file [open $flow_dir/$list]
    foreach line [split [read $swap_file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line name from to
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "$list names $name, which is not in the routed database" }
        if {[[$inst getMaster] getName] ne $from} { error "$list: $name expects $from, finds [[$inst getMaster] getName]" }
        $inst swapMaster [[ord::get_db] findMaster $to]
        incr applied
    }
    close $swap_file
}
puts "FINAL applied $applied ECO swaps"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: the decap cells carry M1 shapes that can break spacing
# to the wires already routed.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# Nets that share a cell's name break the netlist and the parasitics
# (flow/net_names.tcl).
source $root_dir/flow/net_names.tcl
puts "FINAL renamed [rename_shared_nets] nets that shared a cell's name"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# Written ahead of the extraction, which drops the router's patches.
save_stage final
write_def $flow_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $flow_dir/final.v
write_sdc -no_timestamp $flow_dir/final.sdc

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
# The port budgets' reference registers are chosen again on the extraction.
foreach corner {slow fast} { read_spef -corner $corner $flow_dir/final.spef }
read_mode func
foreach corner {slow fast} { read_spef -corner $corner $flow_dir/final.spef }
source $root_dir/flow/report.tcl
report_stage final
report_clock_skew -scenes slow -digits 1 > $flow_dir/final.skew.rpt
report_clock_latency -scenes slow -digits 1 >> $flow_dir/final.skew.rpt
report_clock_latency -scenes fast -digits 1 >> $flow_dir/final.skew.rpt
