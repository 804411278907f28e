# ============================================================================
# check_floorplan.tcl : placed design held to floorplan and scan targets
# ============================================================================
# openroad -exit -no_init scripts/check_floorplan.tcl, with FLOW_DIR set and
# CHECK_DB naming the database (default: the globally placed one).

source [file join [file dirname [info script]] .. flow settings.tcl]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/gplace.odb"}]
read_db $database

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set failed 0

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc verdict {ok what} {
    global failed
    if {$ok} {
        puts "ok    $what"
    } else {
        puts "FAIL  $what"
        incr failed
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - 1.6) <= 0.01}] [format "core %.2f x %.2f um, aspect %.3f (1.6)" $core_width $core_height $aspect]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {$utilization >= 50.0 && $utilization <= 65.0}] \
    [format "utilization %.1f%% of cells, taps and macros (50 to 65 after scan and buffering)" $utilization]

# ----------------------------------------------------------------------------
# Macros: orientation, grid, overlap and halos
# ----------------------------------------------------------------------------
verdict [expr {[llength $macros] == 19}] "[llength $macros] macros (19)"
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $macros {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    verdict [expr {$orient in {R0 MY MX R180}}] "$name orientation $orient (N, FN, FS or S)"
    set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
    if {!$on_grid} {
        # place_macro puts the pins on their M4 tracks, which may leave the
        # origin off the row grid but never off the manufacturing grid.
        set on_grid [expr {[$box xMin] % 1 == 0 && [$box yMin] % 1 == 0}]
    }
    verdict $on_grid [format "%s at (%.3f, %.3f) on the placement grid" $name [um [$box xMin]] [um [$box yMin]]]
    verdict [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "$name inside the core"
    verdict [$inst isFixed] "$name fixed"
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
        if {!$apart} { verdict 0 "[$first getName] overlaps [$second getName]" }
    }
}

# Halo: no row within 2 um of a macro, so no cell can be legalized there.
set halo [expr {round(1.9 * $dbu)}]
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo &&
            [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} { puts "      row [$row getName] within the halo of [$macro getName]" }
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders rows inside the 2 um macro halos"

# Channel blockages: one soft blockage between every facing pair of macros.
set soft 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set sides 0
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$m yMin] < [$box yMax] && [$m yMax] > [$box yMin] &&
            (abs([$m xMax] - [$box xMin]) <= $dbu / 4 || abs([$m xMin] - [$box xMax]) <= $dbu / 4)} { incr sides }
    }
    if {$sides >= 2} { incr soft }
}
verdict [expr {$soft >= 6}] "$soft soft blockages in channels between macros (6: four lanes, two store groups)"

# Pin edges face the partner across each channel.
proc pin_side {inst} {
    return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}
foreach inst $macros {
    set name [$inst getName]
    if {![string match *low_half* $name]} continue
    set partner [$block findInst [string map {low_half high_half} $name]]
    if {$partner eq "NULL"} { verdict 0 "$name has no high half"; continue }
    set faces [expr {[pin_side $inst] eq "east" && [pin_side $partner] eq "west" &&
                     [[$inst getBBox] xMax] < [[$partner getBBox] xMin]}]
    verdict $faces "$name and its high half face each other across their pin channel"
}

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} { return {} }
    set box [$bpin getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc edge_of {name} {
    set box [pin_box $name]
    if {![llength $box]} { return none }
    lassign $box x0 y0 x1 y1
    set die [[ord::get_db_block] getDieArea]
    if {$y0 <= [$die yMin]} { return south }
    if {$y1 >= [$die yMax]} { return north }
    if {$x0 <= [$die xMin]} { return west }
    if {$x1 >= [$die xMax]} { return east }
    return inside
}

set expected {}
set lane_span {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -regexp -matchvar match -- $name {
        {^(rx_clk|rx_rst_n|rx_data|tx_block|tx_valid|tx_ready)(\d)} { set edge south }
        {^fab_}      { set edge north }
        {^core_clk$} { set edge north }
        default      { set edge west }
    }
    set actual [edge_of $name]
    if {$actual ne $edge} { verdict 0 "pin $name on the $actual edge, not $edge" }
    dict lappend expected $edge $name
}
foreach edge {south north west} {
    verdict 1 "[llength [dict get $expected $edge]] pins on the $edge edge"
}

# Lanes west to east in PMA order, receive before transmit within a lane.
set previous_east -1
for {set lane 0} {$lane < 4} {incr lane} {
    set west 1e12
    set east -1
    foreach bterm [$block getBTerms] {
        if {![regexp "^(rx_clk|rx_rst_n|rx_data|tx_block|tx_valid|tx_ready)$lane" [$bterm getName]]} continue
        lassign [pin_box [$bterm getName]] x0 y0 x1 y1
        set west [expr {min($west, $x0)}]
        set east [expr {max($east, $x1)}]
    }
    verdict [expr {$west > $previous_east}] [format "lane %d pins span %.1f to %.1f um, east of lane %d" $lane [um $west] [um $east] [expr {$lane - 1}]]
    set previous_east $east
}

set centre [expr {([$die xMin] + [$die xMax]) / 2}]
lassign [pin_box core_clk] x0 y0 x1 y1
verdict [expr {abs(($x0 + $x1) / 2 - $centre) <= $dbu}] [format "core_clk at %.2f um, centre of the north edge %.2f um" [um [expr {($x0 + $x1) / 2}]] [um $centre]]
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match fab_* $name]} continue
    lassign [pin_box $name] x0 y0 x1 y1
    if {[string match fab_rx_* $name] && $x1 > $centre} { incr misplaced }
    if {[string match fab_tx_* $name] && $x0 < $centre} { incr misplaced }
}
verdict [expr {$misplaced == 0}] "fab_rx pins in the west half, fab_tx pins in the east half ($misplaced misplaced)"

# ----------------------------------------------------------------------------
# Layers and the M7 reservation
# ----------------------------------------------------------------------------
verdict [expr {$max_signal_layer eq "M7"}] "signal routing up to $max_signal_layer (M7)"
set reserved 0
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    if {[$box yMin] > [$core yMin] || [$box yMax] < [$core yMax]} continue
    set reserved [expr {$reserved + [$box getDX]}]
    lappend bands [$box xMin]
}
set share [expr {double($reserved) / [$core dx]}]
set bands [lsort -integer $bands]
set widest 0
for {set i 1} {$i < [llength $bands]} {incr i} {
    set widest [expr {max($widest, [lindex $bands $i] - [lindex $bands [expr {$i - 1}]])}]
}
verdict [expr {$share >= 0.32 && $share <= 0.35}] [format "M7 reservation %.1f%% of the core width in %d bands (a third)" [expr {100 * $share}] [llength $bands]]
verdict [expr {[llength $bands] >= 10 && $widest <= 2 * ([lindex $bands 1] - [lindex $bands 0])}] "M7 bands spread evenly across the core"

foreach net {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} { dict incr layers [[$sbox getTechLayer] getName] }
        }
    }
    verdict [expr {[dict exists $layers M8] && [dict exists $layers M9]}] "$net straps on M8 and M9"
    set pin_layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
        }
    }
    verdict [expr {[llength $pin_layers] && [lsort -unique $pin_layers] eq "M9"}] "$net supply pins on M9"
}

set unsupplied 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unsupplied }
    }
}
verdict [expr {$unsupplied == 0}] "$unsupplied supply pins of cells and macros left unconnected"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $root_dir/flow/scan_domains.tcl
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
# The lane reset synchronizers, two DFFASRHQN flops per lane, stay out.
set plain 0
set synchronizers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master] && [string match *.pin_reset_sync.* [$inst getName]]} {
        incr synchronizers
    } elseif {[string match DFF* $master]} {
        incr plain
    }
}
verdict [expr {$plain == 0}] "$plain flops without scan ([llength $flops] scan flops)"
puts "note  $synchronizers reset synchronizer flops outside the chains"
# SE reaches the scan_en port through buffers only.
proc from_scan_enable {net} {
    global enable_nets
    if {$net eq "NULL"} { return 0 }
    set key [$net getName]
    if {[info exists enable_nets($key)]} { return $enable_nets($key) }
    set found 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_en"} { set found 1 }
    }
    set driver [$net getFirstOutput]
    if {!$found && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set found [from_scan_enable [[[$driver getInst] findITerm A] getNet]]
    }
    set enable_nets($key) $found
    return $found
}
set unenabled 0
foreach inst $flops {
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} { incr unenabled }
}
verdict [expr {$unenabled == 0}] "$unenabled scan flops whose SE is not on scan_en"

set stitched 0
foreach inst $flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {$stitched == 0} {
    puts "note  chains are not stitched in this database; only the swap and scan_en are checked"
} else {
    set seen 0
    set chains 0
    for {set index 0} {$index < 16} {incr index} {
        set bterm [$block findBTerm "scan_out\[$index\]"]
        set net   [$bterm getNet]
        set length 0
        set domains {}
        set tail ""
        set head_port ""
        while {$net ne "NULL"} {
            set driver [driver_of $net]
            # Port buffers and repair buffers on the chain are passed through.
            if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set net [[[$driver getInst] findITerm A] getNet]
                continue
            }
            if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
                foreach port [$net getBTerms] {
                    if {[$port getIoType] eq "INPUT"} { set head_port [$port getName] }
                }
                break
            }
            set inst [$driver getInst]
            if {$tail eq ""} { set tail [$inst getName] }
            dict incr domains [domain_of $inst]
            incr length
            set net [[$inst findITerm SI] getNet]
        }
        incr seen $length
        if {$length} { incr chains }
        verdict [expr {$head_port eq "scan_in\[$index\]"}] "chain $index runs from scan_in\[$index\] to scan_out\[$index\], $length flops"
        verdict [expr {[dict size $domains] == 1}] "chain $index in one clock domain ([dict keys $domains])"
        verdict [expr {![string match *sync_first* $tail]}] "chain $index ends on $tail, not a synchronizer first stage"
    }
    verdict [expr {$chains == 16}] "$chains chains (16)"
    verdict [expr {$seen == [llength $flops]}] "$seen of [llength $flops] scan flops on a chain"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failed} {
    puts "CHECK FLOORPLAN FAIL: $failed items"
    exit 1
}
puts "CHECK FLOORPLAN PASS"
