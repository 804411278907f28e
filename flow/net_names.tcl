# ============================================================================
# net_names.tcl : nets that share a cell's name take a name of their own
# ============================================================================
# Cells inserted with one name for the cell and its net (clocks_core_trunk,
# the lanes' scan clock balance, the hold buffers) make a netlist that Yosys
# refuses, since a module's cells and nets share one name space. In the
# parasitics the node hold_buffer_329_14132:18 of such a net reads as pin 18
# of the cell (STA-1652), and the net stays unannotated: in the seventh pass
# the ECO stage timed 2,438 nets so, and its lane scan clock balance read
# lane 1 29 ps earlier at SS than the final extraction did. Every session
# that extracts or reads the routed block's parasitics renames the nets
# first, in the same order, so that all give the same names.

proc rename_shared_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        set cell_name [string map {[ \\[ ] \\]} $name]
        if {[$block findInst $name] eq "NULL" && [$block findInst $cell_name] eq "NULL"} continue
        set new_name [string map {[ _ ] _ . _} $name]net
        while {[$block findNet $new_name] ne "NULL"} { append new_name _ }
        $net rename $new_name
        incr renamed
    }
    return $renamed
}
