# ============================================================================
# crossings.sdc : bounds on the lane buffer synchronizers
# ============================================================================

# The clock ports that feed a register's clock pin, through the enabled arcs
# of the tree from the pin's driver.
proc clock_ports_of {clock_pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {$driver eq ""} {
        set driver [get_ports -quiet -of_objects [get_nets -of_objects $clock_pin]]
    }
    set ports {}
    foreach start [get_fanin -to $driver -startpoints_only -flat -trace_arcs enabled] {
        lappend ports [get_full_name $start]
    }
    return [lsort -unique $ports]
}

# Every signal between a lane domain and the core enters a two-flop
# synchronizer in its lane buffer: the Gray write and read pointers, the
# reset handshake and the lock status. Each first stage is bounded bit by
# bit from its sources in the other domain. Sources of its own domain, such
# as its synchronous clear, keep their normal checks. The lane's reset pin
# reaches the asynchronous set and reset pins of both stages of its own
# synchronizer, bounded the same way.
foreach lane {0 1 2 3} {
    foreach pointer {write_pointer_sync read_pointer_sync} {
        set bits [llength [get_cells -quiet "gen_rx_lane\[$lane\].buffer.$pointer.sync_first*"]]
        if {$bits != 6} { error "lane $lane $pointer has $bits first stages, not 6" }
    }
    set first_stages [get_cells "gen_rx_lane\[$lane\].buffer.*.sync_first*"]
    foreach first_stage $first_stages {
        set input [get_pins -of_objects $first_stage -filter "lib_pin_name == D"]
        set own   [clock_ports_of [get_pins -of_objects $first_stage -filter "lib_pin_name == CLK"]]
        set sources {}
        foreach start [get_fanin -to $input -startpoints_only -flat] {
            if {[get_ports -quiet [get_full_name $start]] ne ""} {
                lappend sources $start
            } elseif {[clock_ports_of $start] ne $own} {
                lappend sources $start
            }
        }
        if {![llength $sources]} {
            error "[get_full_name $first_stage] has no source in another domain"
        }
        # Asynchronous crossing: the path is kept within 600 ps, so a Gray
        # pointer changes one bit at a time at the far side, and its hold
        # check against an unrelated clock is void.
        set_max_delay 600 -ignore_clock_latency -from $sources -to $input
        set_false_path -hold -from $sources -to $input
    }

    set reset_sync "gen_rx_lane\[$lane\].buffer.pin_reset_sync"
    set reset_pins [get_pins [list $reset_sync.first_stage/SETN $reset_sync.second_stage/RESETN]]
    if {[llength $reset_pins] != 2} { error "lane $lane reset synchronizer has [llength $reset_pins] reset pins, not 2" }
    set_max_delay 600 -ignore_clock_latency -from [get_ports rx_rst_n$lane] -to $reset_pins
    set_false_path -hold -from [get_ports rx_rst_n$lane] -to $reset_pins
}
