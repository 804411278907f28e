# ============================================================================
# eco_edit.tcl : delay cells and spare cells on the released block
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set eco_dir $::env(ECO_DIR)
set ::clock_tree_built 1
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib $lib_files(slow) { read_liberty $lib }
set_parasitics_model
read_spef $::env(ECO_SPEF)
read_mode func
read_spef $::env(ECO_SPEF)

set hold_target   7.0
set setup_floor  40.0
set delay_cell    BUFx2_ASAP7_75t_R
set start_cells  [llength [$block getInsts]]
set changed_nets {}

proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Hold endpoints of every mode and corner
# ----------------------------------------------------------------------------
# Each endpoint under the target in any session of flow/eco_timing.tcl
# takes one delay cell on its own pin, unless functional setup at SS there
# is under the floor, which leaves room for the cell's delay.
set endpoints [dict create]
foreach mode {func shift} {
    foreach corner {slow fast} {
        set listing [open $eco_dir/start.hold_${mode}_$corner.txt]
        foreach line [split [read $listing] "\n"] {
            if {$line eq "" || [string index $line 0] eq "#"} continue
            lassign $line slack end start
            if {$slack >= $hold_target} continue
            if {![dict exists $endpoints $end] || $slack < [dict get $endpoints $end]} {
                dict set endpoints $end $slack
            }
        }
        close $listing
    }
}
puts "ECO_EDIT [dict size $endpoints] hold endpoints under $hold_target ps"

set hold_file [open $eco_dir/hold_cells.tmp w]
puts $hold_file "# endpoint worst_hold_ps setup_ss_ps delay_cell (flow/eco_edit.tcl)"
set index 0
set hold_cells {}
dict for {end slack} $endpoints {
    set pin [get_pins $end]
    set setup [get_property $pin slack_max]
    if {$setup < $setup_floor} {
        puts $hold_file [format "%s %.1f %.1f none" $end $slack $setup]
        puts "ECO_EDIT $end left alone: setup at SS $setup ps"
        continue
    }
    set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set old_net [[$sink findITerm [get_property $pin lib_pin_name]] getNet]
    lassign [$sink getLocation] x y
    set name eco_hold_$index
    set buffer [odb::dbInst_create $block [$db findMaster $delay_cell] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    set sink_pin [$sink findITerm [get_property $pin lib_pin_name]]
    $sink_pin disconnect
    $sink_pin connect $new_net
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $new_net
    lappend changed_nets [$old_net getName] [$new_net getName]
    lappend hold_cells $buffer
    set after [get_property $pin slack_max]
    puts $hold_file [format "%s %.1f %.1f %s %s" $end $slack $setup $name [format "%.1f" $after]]
    incr index
}
close $hold_file
file rename -force $eco_dir/hold_cells.tmp $eco_dir/hold_cells.txt
puts "ECO_EDIT $index delay cells"

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------
# About 1% of the cells, 65 clusters of 14 spares with their own tie cells,
# so that each adds two short nets. Clusters go to regions of the core in
# proportion to their logic, and twice as many where the transmit pick,
# the framer and the receive decode place their registers.
set cluster_count 65
set spare_mix {
    INVx2 inv 2   BUFx2 buf 1   NAND2x1 nand2 2   NOR2x1 nor2 2
    AOI21x1 aoi21 1   OAI21x1 oai21 1   AOI22x1 aoi22 1   OAI22x1 oai22 1
    XOR2x1 xor2 1   DFFHQNx1 dff 2
}
set tied_high {nand2 aoi21 aoi22}
set columns 8
set rows    5

set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set bin_width  [expr {double([$core dx]) / $columns}]
set bin_height [expr {double([$core dy]) / $rows}]
set logic [dict create]
set unit_flops [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP|TIE)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    set bin [list [expr {min($columns - 1, int(($x - $core_x) / $bin_width))}] \
                  [expr {min($rows - 1, int(($y - $core_y) / $bin_height))}]]
    dict lappend logic $bin [list $x $y]
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
        dict incr flops $bin
        if {[regexp {^(scheduler|framer|decode)\.} [$inst getName]]} { dict incr unit_flops $bin }
    }
}

set weights [dict create]
set total 0.0
dict for {bin cells} $logic {
    set share 0.0
    if {[dict exists $unit_flops $bin]} { set share [expr {double([dict get $unit_flops $bin]) / [dict get $flops $bin]}] }
    set weight [expr {[llength $cells] * (1.0 + $share)}]
    dict set weights $bin $weight
    set total [expr {$total + $weight}]
}
# Largest remainder, so that the counts add up to the cluster count.
set counts [dict create]
set remainders {}
set given 0
dict for {bin weight} $weights {
    set exact [expr {$cluster_count * $weight / $total}]
    dict set counts $bin [expr {int($exact)}]
    incr given [expr {int($exact)}]
    lappend remainders [list $bin [expr {$exact - int($exact)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $cluster_count} break
    dict set counts [lindex $item 0] [expr {[dict get $counts [lindex $item 0]] + 1}]
    incr given
}

# Each region's clusters sit at the centres of equal slices of its logic,
# cut along x.
set new_cells {}
set regions [dict create]
set cluster 0
dict for {bin count} $counts {
    if {$count == 0} continue
    set cells [lsort -integer -index 0 [dict get $logic $bin]]
    set slice [expr {double([llength $cells]) / $count}]
    for {set part 0} {$part < $count} {incr part} {
        set members [lrange $cells [expr {int($part * $slice)}] [expr {int(($part + 1) * $slice) - 1}]]
        set sum_x 0
        set sum_y 0
        foreach point $members { incr sum_x [lindex $point 0]; incr sum_y [lindex $point 1] }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        lappend cluster_places [list $x $y]
        set prefix spare_$cluster
        set low  [odb::dbNet_create $block ${prefix}_low]
        set high [odb::dbNet_create $block ${prefix}_high]
        lappend changed_nets [$low getName] [$high getName]
        set cluster_cells [list [list TIELOx1 tielo $low L] [list TIEHIx1 tiehi $high H]]
        foreach {cell kind number} $spare_mix {
            for {set copy 0} {$copy < $number} {incr copy} { lappend cluster_cells [list $cell ${kind}_$copy] }
        }
        foreach item $cluster_cells {
            lassign $item cell kind
            set master [$db findMaster ${cell}_ASAP7_75t_R]
            if {$master eq "NULL"} { error "no master ${cell}_ASAP7_75t_R" }
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {[llength $item] == 4} {
                [$inst findITerm [lindex $item 3]] connect [lindex $item 2]
            } else {
                set tie [expr {[regexp {^(nand2|aoi21|aoi22)_} $kind] ? $high : $low}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $tie }
                }
            }
            lappend new_cells $inst
            dict set regions [$inst getName] [list $cluster [join $bin ,]]
        }
        incr cluster
    }
}
puts "ECO_EDIT $cluster spare clusters, [llength $new_cells] cells with their ties"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Every cell of the start is locked, so the legalizer moves the new cells
# alone; the start's fill is taken out first and placed again after.
remove_fillers
set changed_sorted [lsort $changed_nets]
set held {}
foreach inst [$block getInsts] {
    if {[string match eco_hold_* [$inst getName]] || [string match spare_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement -max_displacement {20 10}

# ----------------------------------------------------------------------------
# Start metal over the new cells
# ----------------------------------------------------------------------------
# A gap in the rows can lie under the start's M1 and M2 wires, and the
# flop and XOR spares carry M2 of their own. The legalizer sees no wires,
# and the router holds them as fixed metal and reports no clash between
# two fixed shapes, so a new cell whose metal would touch or crowd a start
# wire is moved: a locked copy of it marks its place as taken, and the
# legalizer finds it the next free place.
set tile [to_dbu 2.0]
set reach [to_dbu 24.0]
set wanted [dict create]
foreach place $cluster_places {
    lassign $place x y
    for {set column [expr {($x - $reach) / $tile}]} {$column <= ($x + $reach) / $tile} {incr column} {
        for {set row [expr {($y - $reach) / $tile}]} {$row <= ($y + $reach) / $tile} {incr row} {
            dict set wanted $column,$row 1
        }
    }
}

# A via's M1, V1 and M2 boxes, each on its own layer.
set via_shapes [dict create]
proc via_boxes {item} {
    upvar #0 via_shapes via_shapes
    set via [$item getTechVia]
    if {$via eq "NULL"} { set via [$item getVia] }
    set name [$via getName]
    if {![dict exists $via_shapes $name]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in {M1 V1 M2}} { lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        dict set via_shapes $name $boxes
    }
    lassign [$item getViaXY] x y
    set placed {}
    foreach box [dict get $via_shapes $name] {
        lassign $box layer x0 y0 x1 y1
        lappend placed [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    return $placed
}

set start_metal [dict create]
set metal_shapes 0
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted $changed_sorted [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set item [$shape cget -shape]
            if {[$item isVia]} {
                set boxes [via_boxes $item]
            } elseif {[[$item getTechLayer] getName] in {M1 M2}} {
                set boxes [list [list [[$item getTechLayer] getName] [$item xMin] [$item yMin] [$item xMax] [$item yMax]]]
            } else {
                continue
            }
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                for {set column [expr {$x0 / $tile}]} {$column <= $x1 / $tile} {incr column} {
                    for {set row [expr {$y0 / $tile}]} {$row <= $y1 / $tile} {incr row} {
                        if {![dict exists $wanted $column,$row]} continue
                        dict lappend start_metal $column,$row [list {*}$box $clock]
                        incr metal_shapes
                    }
                }
            }
        }
    }
}
puts "ECO_EDIT $metal_shapes start M1, V1 and M2 shapes near the clusters"

# Each master's M1, V1 and M2, its pins and obstructions. Clearance is
# the layers' spacing across a track and the tip-to-tip keep-out along it
# (M1 runs vertical, M2 horizontal). A connected pin also keeps 80 nm
# across and one track along from clock wires on M2, since clock nets are
# never routed again and the pin's via and M2 must fit beside them.
set clearance [dict create M1 [list [to_dbu 0.018] [to_dbu 0.031]] M2 [list [to_dbu 0.031] [to_dbu 0.018]] \
                           V1 [list [to_dbu 0.018] [to_dbu 0.018]]]
set access [list [to_dbu 0.080] [to_dbu 0.036]]
set master_metal [dict create]
proc master_boxes {master} {
    set boxes {}
    set shapes {}
    foreach box [$master getObstructions] { lappend shapes [list $box ""] }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend shapes [list $box [$mterm getName]] }
        }
    }
    foreach item $shapes {
        lassign $item box pin
        if {[$box getTechLayer] eq "NULL"} continue
        set layer [[$box getTechLayer] getName]
        if {$layer in {M1 V1 M2}} { lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin] }
    }
    return $boxes
}

proc crowded_cells {cells} {
    upvar #0 master_metal master_metal start_metal start_metal clearance clearance tile tile \
        crowded_layers crowded_layers access access
    set crowded_layers [dict create]
    set crowded {}
    foreach inst $cells {
        set master [$inst getMaster]
        if {![dict exists $master_metal [$master getName]]} {
            dict set master_metal [$master getName] [master_boxes $master]
        }
        set width  [$master getWidth]
        set height [$master getHeight]
        set origin [$inst getBBox]
        set orient [$inst getOrient]
        set connected {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend connected [[$iterm getMTerm] getName]
            }
        }
        set hit 0
        foreach box [dict get $master_metal [$master getName]] {
            lassign $box layer x0 y0 x1 y1 pin
            if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
            set x0 [expr {[$origin xMin] + $x0}]
            set x1 [expr {[$origin xMin] + $x1}]
            set y0 [expr {[$origin yMin] + $y0}]
            set y1 [expr {[$origin yMin] + $y1}]
            lassign [dict get $clearance $layer] gap_x gap_y
            set near [list [list $layer 0 [expr {$x0 - $gap_x}] [expr {$y0 - $gap_y}] [expr {$x1 + $gap_x}] [expr {$y1 + $gap_y}]]]
            if {$pin ne "" && $layer eq "M1" && $pin in $connected} {
                lassign $access gap_x gap_y
                lappend near [list M2 1 [expr {$x0 - $gap_x}] [expr {$y0 - $gap_y}] [expr {$x1 + $gap_x}] [expr {$y1 + $gap_y}]]
            }
            foreach item $near {
                lassign $item near_layer clock_only nx0 ny0 nx1 ny1
                for {set column [expr {$nx0 / $tile}]} {$column <= $nx1 / $tile && !$hit} {incr column} {
                    for {set row [expr {$ny0 / $tile}]} {$row <= $ny1 / $tile && !$hit} {incr row} {
                        if {![dict exists $start_metal $column,$row]} continue
                        foreach wire [dict get $start_metal $column,$row] {
                            lassign $wire wire_layer wx0 wy0 wx1 wy1 clock
                            if {$clock_only && !$clock} continue
                            if {$wire_layer eq $near_layer && $wx1 > $nx0 && $wx0 < $nx1 && $wy1 > $ny0 && $wy0 < $ny1} {
                                set hit 1
                                dict incr crowded_layers [expr {$clock_only ? "clock" : $layer}]
                                break
                            }
                        }
                    }
                }
                if {$hit} break
            }
            if {$hit} break
        }
        if {$hit} { lappend crowded $inst }
    }
    return $crowded
}

# A spare still under start metal after the last round is left out.
set blockers {}
set rounds 40
for {set round 1} {1} {incr round} {
    set crowded [crowded_cells [concat $hold_cells $new_cells]]
    puts "ECO_EDIT placement round $round: [llength $crowded] new cells on start metal ($crowded_layers)"
    if {![llength $crowded]} break
    if {$round == $rounds} {
        foreach inst $crowded {
            if {[lsearch -exact $hold_cells $inst] >= 0 || [string match TIE* [[$inst getMaster] getName]]} {
                error "ECO_EDIT [$inst getName] under start metal"
            }
            puts "ECO_EDIT [$inst getName] left out: no place clear of start metal"
            set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
            foreach iterm [$inst getITerms] { $iterm disconnect }
            odb::dbInst_destroy $inst
        }
        break
    }
    foreach inst [concat $hold_cells $new_cells] { $inst setPlacementStatus LOCKED }
    foreach inst $crowded {
        set blocker [odb::dbInst_create $block [$inst getMaster] eco_blocker_[llength $blockers]]
        $blocker setOrient [$inst getOrient]
        $blocker setLocation {*}[$inst getLocation]
        $blocker setPlacementStatus LOCKED
        lappend blockers $blocker
        $inst setPlacementStatus PLACED
    }
    detailed_placement -max_displacement {20 10}
}
puts "ECO_EDIT [llength $blockers] places under start metal marked and left"
foreach blocker $blockers { odb::dbInst_destroy $blocker }
foreach inst [concat $hold_cells $new_cells] { $inst setPlacementStatus PLACED }
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

set dbu [$block getDbUnitsPerMicron]
set spare_file [open $eco_dir/spares.tmp w]
puts $spare_file "# cluster region cell instance x_um y_um (flow/eco_edit.tcl)"
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $spare_file [format "%s %s %s %.3f %.3f" [dict get $regions [$inst getName]] [[$inst getMaster] getName] \
        [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $spare_file
file rename -force $eco_dir/spares.tmp $eco_dir/spares.txt

set fillers {}
foreach vt {L R SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
global_connect

# Spares are marked only now, since global_connect skips cells marked
# dont_touch.
foreach inst $new_cells {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}

# The nets cut by a delay cell lose their wires, so that only the changed
# nets are routed again.
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set file [open $eco_dir/changed_nets.txt w]
puts $file "# nets routed by the ECO (flow/eco_edit.tcl)"
foreach name $changed_nets { puts $file $name }
close $file

write_db $eco_dir/edit.odb
write_def $eco_dir/edit.def
puts "ECO_EDIT cells [llength [$block getInsts]] against $start_cells at the start, [llength $changed_nets] changed nets"
