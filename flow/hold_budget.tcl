# ============================================================================
# hold_budget.tcl : functional setup budgets for the shift-mode hold repair
# ============================================================================
# The hold repair works in shift mode, which cannot see how much delay a
# functional path can take. This first session times the globally routed
# block in func mode and writes the setup slack at SS of every endpoint
# within 300 ps of missing, as the delay budget of the second session.

source [file join [file dirname [info script]] settings.tcl]
load_stage route
set ::clock_tree_built 1

# The port budgets refer to a register at the clock's mean arrival, chosen
# when the constraints are read, so the wire estimate comes first and is made
# again after the constraints.
estimate_parasitics -global_routing
read_mode func
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Setup budgets
# ----------------------------------------------------------------------------
set budget_limit 300.0
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $budget_limit -sort_by_slack]
set budget_file [open $flow_dir/hold.budget.tmp w]
puts $budget_file "# functional setup slack at SS (ps) of endpoints under $budget_limit ps"
foreach path $paths {
    puts $budget_file [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $budget_file
file rename -force $flow_dir/hold.budget.tmp $flow_dir/hold.budget
puts [format "HOLD budgets of %d endpoints written" [llength $paths]]
