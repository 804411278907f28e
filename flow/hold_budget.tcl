# ============================================================================
# hold_budget.tcl : functional setup budgets for the shift-mode hold repair
# ============================================================================
# The hold repair works in shift mode, which cannot see how much delay a
# functional path can take. This first session times the globally routed
# block in func mode and writes the setup slack at SS of every input pin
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
# Each input pin's slack is that of the worst functional path through it. A
# hold buffer on a pin delays only the paths through that pin, so the repair
# can pick a pin off the setup-critical branch (the data bit of an input
# register, not its enable).
set budget_limit 300.0
set count 0
set budget_file [open $flow_dir/hold.budget.tmp w]
puts $budget_file "# functional setup slack at SS (ps) of input pins under $budget_limit ps"
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= $budget_limit} continue
    puts $budget_file [format "%s %.2f" [get_full_name $pin] $slack]
    incr count
}
close $budget_file
file rename -force $flow_dir/hold.budget.tmp $flow_dir/hold.budget
puts [format "HOLD budgets of %d pins written" $count]
