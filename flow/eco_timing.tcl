# ============================================================================
# eco_timing.tcl : one mode and corner of the ECO's start or result
# ============================================================================
# One corner a session, so that generated clocks take that corner's latency
# alone, as at sign-off. The list of hold endpoints under the margin, with
# each worst path's start and data cells, feeds the edit stage.

source [file join [file dirname [info script]] settings.tcl]
set eco_dir $::env(ECO_DIR)
set tag     $::env(ECO_TAG)
set mode    $::env(ECO_MODE)
set corner  $::env(ECO_CORNER)
if {$corner ni {slow fast}} { error "ECO_CORNER is '$corner', not slow or fast" }
set ::clock_tree_built 1
read_db $::env(ECO_DB)
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib $lib_files($corner) { read_liberty $lib }
set_parasitics_model

set hold_margin 8.0

# The port budgets' reference registers are chosen when the constraints
# are read, so the parasitics are read on both sides of them. The cfg
# gate's test enable is set free in shift mode, since OpenSTA passes no
# edge through a gate whose enable is held.
read_spef $::env(ECO_SPEF)
read_sdc $root_dir/constraints/epimac_$mode.sdc
read_spef $::env(ECO_SPEF)
if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }

set corner_name [expr {$corner eq "slow" ? "SS" : "FF"}]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ----------------------------------------------------------------------------
# Hold endpoints under the margin
# ----------------------------------------------------------------------------
set listing [open $eco_dir/$tag.hold_${mode}_$corner.tmp w]
puts $listing "# slack_ps endpoint start data_cells ($mode mode at $corner_name, flow/eco_timing.tcl)"
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set cells {}
    set on_data 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] eq $start} { set on_data 1 }
        if {!$on_data || [get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set inst [get_cells -of_objects $pin]
        lappend cells "[get_full_name $inst]:[get_property [get_lib_cells -of_objects $inst] name]"
    }
    puts $listing [format "%.1f %s %s %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] $start [join $cells ,]]
    incr count
}
close $listing
file rename -force $eco_dir/$tag.hold_${mode}_$corner.tmp $eco_dir/$tag.hold_${mode}_$corner.txt

set summary [format "ECO_TIMING %s %s %s: setup %.1f ps, hold %.1f ps, %d hold endpoints under %.1f ps" \
    $tag $mode $corner_name $setup $hold $count $hold_margin]
puts $summary
set file [open $eco_dir/$tag.timing_${mode}_$corner.rpt w]
puts $file $summary
close $file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $eco_dir/$tag.timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 3 -digits 1 >> $eco_dir/$tag.timing_${mode}_$corner.rpt
