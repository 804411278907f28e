# ============================================================================
# route.tcl : global routing on M2 to M7 with the fabric reservation
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage cts
set ::clock_tree_built 1
read_mode func
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7, clocks on M5 and M6. The M7 bands of the fabric
# buses are obstructions in the database, so the router sees a third of M7
# as taken without an adjustment of its own. Any overflow left after the
# congestion iterations stops the stage.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route -congestion_iterations 30 -congestion_report_file $flow_dir/route.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
# Wires are longer than the placement estimate, so setup and hold are
# repaired again on the global-route parasitics. The block is then routed
# globally afresh: on the frozen RTL the incremental router stopped inside
# repair_timing with an edge usage of 65535 (GRT-0228), and a whole global
# route takes about a minute here.
# The port budgets refer to a register at the clock's mean arrival, which is
# chosen when the constraints are read, so they are read again on the wire
# estimate (the functional hold misses of 5 ps at FF on scan_in[11] came
# from a reference chosen without wires).
estimate_parasitics -global_routing
read_mode func
estimate_parasitics -global_routing
source $root_dir/flow/report.tcl
report_stage route_before_repair

# On the frozen RTL's first routed block the extracted wires read slower
# than these estimates: setup went from -1.3 ps here to -14.6 ps at sign-off
# (SS), and 15 pins left at a 10% slew margin reached 362 ps against 320.
# The margins now cover that step: 30% on slew, 20% on capacitance and
# 20 ps on setup.
# The scan enable, test mode and scan clock nets are constant under the
# functional case analysis, which the repair passes over; their slews are
# judged in shift mode (15 pins over 320 ps on the frozen RTL's block), so
# they are set free for the electrical repair, as after the trees.
foreach port {scan_en test_mode scan_clk} { unset_case_analysis [get_ports $port] }
repair_design -slew_margin 30 -cap_margin 20
foreach port {scan_en test_mode scan_clk} { set_case_analysis 0 [get_ports $port] }
repair_timing -setup -setup_margin 20 -max_utilization 72
repair_timing -hold -hold_margin 10 -max_utilization 72
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_iterations 30 -congestion_report_file $flow_dir/route.congestion_repaired.rpt -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage route

save_stage route
