# ============================================================================
# scan_stray_flop.tcl : ECO block with one spare flop renamed
# ============================================================================
# Input for the negative run of scripts/write_scan_netlist.tcl: a flop
# without a scan input that is not a spare.

read_db $::env(SCAN_DB)
set inst [[ord::get_db_block] findInst spare_0_dff_0]
if {$inst eq "NULL"} { error "no spare_0_dff_0 in $::env(SCAN_DB)" }
$inst rename stray_flop
file mkdir [file dirname $::env(STRAY_DB)]
write_db $::env(STRAY_DB)
