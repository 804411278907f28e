# ============================================================================
# droute.tcl : detailed routing of signals and clocks on M2 to M7
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage hold
set ::clock_tree_built 1
read_mode func

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The router follows the global guides. Pins are reached on M1 from M2, and
# the supply straps on M8 and M9 are left alone.
if {![grt::have_routes]} { error "hold.odb holds no global routes" }
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
detailed_route -output_drc $flow_dir/droute.drc.rpt \
    -drc_report_iter_step 5 -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# A database with router violations is kept under another name for repair,
# so that make does not take it for a finished stage.
set violations 0
if {[file exists $flow_dir/droute.drc.rpt]} {
    set report [open $flow_dir/droute.drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "*violation type:*" $line]} { incr violations }
    }
    close $report
}
puts [format "DROUTE router violations %d" $violations]
if {![design_is_routed] || $violations > 0} {
    write_db $flow_dir/droute_failed.odb
    error "detailed routing left $violations violations or unrouted nets"
}

estimate_parasitics -global_routing
source $root_dir/flow/report.tcl
report_stage droute

save_stage droute
