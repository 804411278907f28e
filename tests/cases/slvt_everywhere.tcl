# ============================================================================
# slvt_everywhere.tcl : placed design with every cell swapped to SLVT
# ============================================================================
# Input for the negative run of scripts/check_slvt.tcl.

read_db [expr {[info exists ::env(SLVT_SOURCE)] ? $::env(SLVT_SOURCE) : "$::env(FLOW_DIR)/place.odb"}]
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}
file mkdir $::env(FLOW_DIR)/tests
write_db $::env(FLOW_DIR)/tests/slvt_everywhere.odb
