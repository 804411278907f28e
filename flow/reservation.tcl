# ============================================================================
# reservation.tcl : M7 tracks kept for the SoC fabric buses
# ============================================================================

# At least a third of the core's M7 tracks belongs to the fabric buses that
# cross the block from north to south. Bands every 150 tracks are blocked
# over the whole core height, spread evenly across the width, each wide
# enough that the bands together hold a third of the tracks. A band edge
# lies half a pitch outside its outer tracks, so that each track's wire is
# wholly inside it.
set m7_pitch        0.064
set m7_offset       0.016
set reserved_pitch  150
set first_track     [expr {int(ceil(($core_x0 - $m7_offset) / $m7_pitch - 1e-9))}]
set last_track      [expr {int(floor(($core_x1 - $m7_offset) / $m7_pitch + 1e-9))}]
set core_tracks     [expr {$last_track - $first_track + 1}]
set reserved_count  [expr {$core_tracks / $reserved_pitch}]
set reserved_tracks [expr {int(ceil(($core_tracks + 2) / 3 / double($reserved_count)))}]
set reserved_start  [expr {$first_track + ($core_tracks - $reserved_count * $reserved_pitch) / 2 \
                               + ($reserved_pitch - $reserved_tracks) / 2}]

set dbu      [[ord::get_db_block] getDbUnitsPerMicron]
set m7_layer [[ord::get_db_tech] findLayer M7]
set reserved_bands {}
for {set band 0} {$band < $reserved_count} {incr band} {
    set track [expr {$reserved_start + $band * $reserved_pitch}]
    set x0    [expr {$m7_offset + ($track - 0.5) * $m7_pitch}]
    set x1    [expr {$x0 + $reserved_tracks * $m7_pitch}]
    odb::dbObstruction_create [ord::get_db_block] $m7_layer \
        [expr {round($x0 * $dbu)}] 0 [expr {round($x1 * $dbu)}] [expr {round($die_y1 * $dbu)}]
    lappend reserved_bands [list $x0 $x1]
}
puts [format "M7 reservation: %d of %d core tracks in %d bands of %d" \
          [expr {$reserved_count * $reserved_tracks}] $core_tracks $reserved_count $reserved_tracks]
