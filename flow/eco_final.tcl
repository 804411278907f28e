# ============================================================================
# eco_final.tcl : the ECO's block from its spliced DEF, views and extraction
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set eco_dir $::env(ECO_DIR)
set ::clock_tree_built 1
read_kit
read_def $eco_dir/eco.def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Against the edited block
# ----------------------------------------------------------------------------
# The DEF must give back every cell of the edit where it was placed.
set edit [odb::dbDatabase_create]
odb::read_db $edit $eco_dir/edit.odb
set edit_block [[$edit getChip] getBlock]
set differences 0
foreach inst [$edit_block getInsts] {
    set twin [$block findInst [$inst getName]]
    if {$twin eq "NULL" || [[$twin getMaster] getName] ne [[$inst getMaster] getName]
        || [$twin getLocation] ne [$inst getLocation] || [$twin getOrient] ne [$inst getOrient]} {
        if {$differences < 5} { puts "ECO_FINAL [$inst getName] differs from the edit" }
        incr differences
    }
}
if {$differences || [llength [$edit_block getInsts]] != [llength [$block getInsts]]
    || [llength [$edit_block getNets]] != [llength [$block getNets]]} {
    error "the spliced DEF differs from the edit in $differences cells"
}
# The supply connections come with the DEF's special nets.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
check_placement -verbose
if {![design_is_routed]} { error "the spliced block has unrouted nets" }

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
read_timing_views
set_parasitics_model
read_mode func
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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
puts "ECO_FINAL [llength [$block getInsts]] cells, views written"
