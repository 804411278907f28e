# ============================================================================
# scan_swap.tcl : every flop replaced by its scan twin
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# The kit's scan flop SDFHx<n> is DFFHQNx<n> with a scan mux in front, and
# like it has only QN, so chains invert from flop to flop. The flow's own
# scan insertion fails on this kit, so each flop is replaced here: a new
# instance of the twin takes the old one's name, place and nets. SI stays
# open until the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "the netlist has no scan_en net" }

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "no scan twin for $master" }

    set name  [$inst getName]
    set nets  {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# The lane reset synchronizers are built of DFFASRHQN cells, which have no
# scan twin, so they stay outside the chains.
set left 0
set asynchronous 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master] && [string match *.pin_reset_sync.* [$inst getName]]} {
        incr asynchronous
    } elseif {[string match DFF* $master]} {
        incr left
    }
}
if {$left} { error "$left flops have no scan twin" }
puts "SCAN swapped $swapped flops, $asynchronous reset synchronizer flops left outside the chains"

global_connect
save_stage scan
