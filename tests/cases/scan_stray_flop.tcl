# ============================================================================
# scan_stray_flop.tcl : block with one reset synchronizer flop renamed
# ============================================================================
# Input for the negative run of scripts/write_scan_netlist.tcl: a flop
# without a scan input that is neither a spare nor a lane reset
# synchronizer stage.

read_db $::env(SCAN_DB)
set stray ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} { set stray $inst; break }
}
if {$stray eq ""} { error "no flop without a scan input in $::env(SCAN_DB)" }
$stray rename stray_flop
file mkdir [file dirname $::env(STRAY_DB)]
write_db $::env(STRAY_DB)
