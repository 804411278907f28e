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

# Note in the library
set note "epimac, functional mode, $corner_name, from the routed block and its SPEF.\
 The SRAM macros have typical-only views, read at every corner under a 10% derate, so arcs through them are estimates.\
 AXI and irq arcs refer to core_clk, on which the chip times them as two-cycle paths."
set written [open $views_dir/$library.lib.tmp]
set text [read $written]
close $written
if {[regsub {\n  comment +: "";} $text "\n  comment : \"$note\";" text] != 1} {
    error "write_timing_model gave no comment line in $library.lib"
}
set model [open $views_dir/$library.lib w]
puts -nonewline $model $text
close $model
file delete $views_dir/$library.lib.tmp

set arcs [regexp -all {timing\(\) \{} $text]
puts "VIEWS liberty $corner_name: $library.lib, $arcs timing arcs"
