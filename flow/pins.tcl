# ============================================================================
# pins.tcl : pin edges and regions by interface
# ============================================================================

proc port_names {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    if {![llength $names]} { error "no ports match $args" }
    return $names
}

proc pin_region {edge from to args} {
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] \
        -pin_names [port_names {*}$args]
}

# ----------------------------------------------------------------------------
# South: lanes in PMA order
# ----------------------------------------------------------------------------
# Receive pins under the capture logic west of each slice's buffers, transmit
# pins under lane_tx east of them.
for {set lane 0} {$lane < 4} {incr lane} {
    set west   [expr {$core_x0 + $lane * $lane_slice}]
    set centre [expr {$west + $lane_slice / 2}]
    pin_region bottom [expr {$west + 1.0}] [expr {$centre - 1.0}] \
        rx_clk$lane rx_rst_n$lane rx_data$lane*
    pin_region bottom [expr {$centre + 1.0}] [expr {$west + $lane_slice - 1.0}] \
        tx_block$lane* tx_valid$lane tx_ready$lane
}

# ----------------------------------------------------------------------------
# North: fabric streams and the core clock
# ----------------------------------------------------------------------------
# The clock enters at the middle of the edge, between the two streams, so its
# trunk reaches every quadrant in about 100 um.
# place_pin centres the box on its location, so the box is set half its
# height below the edge to stay inside the die.
set north_centre [expr {$core_x0 + $core_width / 2}]
set clock_pin_height 0.480
place_pin -pin_name core_clk -layer M5 -location [list $north_centre [expr {$die_y1 - $clock_pin_height / 2}]] \
    -pin_size [list 0.024 $clock_pin_height]
pin_region top [expr {$core_x0 + 2.0}] [expr {$north_centre - 2.0}] fab_rx_*
pin_region top [expr {$north_centre + 2.0}] [expr {$core_x1 - 2.0}] fab_tx_*

# ----------------------------------------------------------------------------
# West: reset and test, time, AXI
# ----------------------------------------------------------------------------
pin_region left [expr {$core_y0 + 27.0}] [expr {$core_y0 + 39.0}] \
    rst_n cfg_phase irq scan_clk scan_en test_mode scan_in* scan_out*
pin_region left [expr {$core_y0 + 41.0}] [expr {$core_y0 + 63.0}] time_*
pin_region left [expr {$core_y0 + 65.0}] [expr {$core_y1 - 2.0}] axi_*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.096
