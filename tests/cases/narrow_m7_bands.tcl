# ============================================================================
# narrow_m7_bands.tcl : placed design with M7 bands one track too narrow
# ============================================================================
# Input for the negative run of scripts/check_floorplan.tcl: every full-height
# M7 band loses its last two tracks, which leaves less than a third of the
# core's M7 tracks to the fabric buses.

read_db $::env(FLOW_DIR)/gplace.odb
set block    [ord::get_db_block]
set m7_layer [[ord::get_db_tech] findLayer M7]
set pitch    [expr {round(0.064 * [$block getDbUnitsPerMicron])}]
set narrowed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7_layer} continue
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $m7_layer $x0 $y0 [expr {$x1 - 2 * $pitch}] $y1
    incr narrowed
}
file mkdir $::env(FLOW_DIR)/tests
write_db $::env(FLOW_DIR)/tests/narrow_m7_bands.odb
puts "narrowed $narrowed M7 bands by two tracks"
