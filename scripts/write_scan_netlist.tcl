# ============================================================================
# write_scan_netlist.tcl : scan netlist and chain listing from a database
# ============================================================================
# openroad -exit -no_init scripts/write_scan_netlist.tcl, with SCAN_DB naming
# a placed or later database and SCAN_DIR the output folder.

set database $::env(SCAN_DB)
set scan_dir $::env(SCAN_DIR)
set chain_count 16
file mkdir $scan_dir
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps carry no logic and have no simulation model, so they are left out.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_masters [$master getName] }
    }
}
write_verilog -remove_cells $physical_masters $scan_dir/epimac_scan.v

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Clock root of a flop
# ----------------------------------------------------------------------------
# The clock pin is traced back through buffers, inverters and clock gates to
# the test mux at the root, whose functional clock port names the domain.
# Clock gates on the way are added to the name, so the cfg domain shows as
# the core clock behind its gate.
proc clock_root {net} {
    set gates {}
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [join [concat [$bterm getName] $gates] /] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return unclocked }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $inst] || [is_inverter $inst]} {
            set net [input_net $inst]
        } elseif {[string match ICG* $master]} {
            set gates [linsert $gates 0 [$inst getName]]
            set net [[$inst findITerm CLK] getNet]
        } else {
            set ports {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach bterm [[$iterm getNet] getBTerms] {
                    set name [$bterm getName]
                    if {[string match *clk* $name] && $name ne "scan_clk"} { lappend ports $name }
                }
            }
            if {[llength $ports] != 1} { return "[$inst getName]([join $ports ,])" }
            return [join [concat $ports $gates] /]
        }
    }
    return unclocked
}

proc domain_of {inst} {
    global domain_of_net
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return unclocked }
    set key [$net getName]
    if {![info exists domain_of_net($key)]} { set domain_of_net($key) [clock_root $net] }
    return $domain_of_net($key)
}

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
# From a net, the next scan input or scan output is found through buffers
# and inverters that repair may have added, counting the inverters. Exactly
# one such load is allowed, or the chain is reported broken.
proc next_stage {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item current inversions
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list flop $inst $inversions] }
            } elseif {[is_buffer $inst] || [is_inverter $inst]} {
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend pending [list $out [expr {$inversions + [is_inverter $inst]}]]
                }
            }
        }
    }
    return $found
}

set listing [open $scan_dir/scan_chains.txt w]
set broken 0
set lengths {}
set visited [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set problem ""
    set tail_inversions 0
    while {1} {
        set stages [expr {$net eq "NULL" ? "" : [next_stage $net]}]
        if {[llength $stages] != 1} {
            set previous [expr {[llength $flops] ? [[lindex $flops end 0] getName] : "scan_in\[$index\]"}]
            set problem "[llength $stages] scan loads after $previous"
            break
        }
        lassign [lindex $stages 0] kind target inversions
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$index\]"} { set problem "ends at $target" }
            set tail_inversions $inversions
            break
        }
        if {[dict exists $visited [$target getName]]} {
            set problem "[$target getName] already in chain [dict get $visited [$target getName]]"
            break
        }
        dict set visited [$target getName] $index
        lappend flops [list $target $inversions]
        set net [[$target findITerm QN] getNet]
    }

    # Listing: one header per chain, then each flop with the inverters ahead
    # of its scan input and its domain; the last line counts the inverters
    # ahead of the scan output.
    puts $listing "chain $index [llength $flops]"
    set domains {}
    foreach item $flops {
        lassign $item inst inversions
        set domain [domain_of $inst]
        if {[lsearch -exact $domains $domain] < 0} { lappend domains $domain }
        puts $listing "flop $inversions $domain [$inst getName]"
    }
    puts $listing "out $tail_inversions"
    lappend lengths [llength $flops]

    if {$problem ne ""} {
        puts "SCAN chain $index broken: $problem"
        incr broken
        continue
    }
    set last [[lindex $flops end 0] getName]
    puts [format "SCAN chain %2d %5d flops, %s, ends at %s" $index [llength $flops] [join $domains " "] $last]
    if {[llength $domains] > 1} { puts "SCAN chain $index crosses clock domains: [join $domains {, }]" }
    if {[string match *sync_first* $last]} { puts "SCAN chain $index ends on a synchronizer first stage: $last" }
}
close $listing

# ----------------------------------------------------------------------------
# Flops outside every chain
# ----------------------------------------------------------------------------
set total 0
set outside 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    incr total
    if {![dict exists $visited [$inst getName]]} {
        if {$outside < 10} { puts "SCAN flop outside every chain: [$inst getName]" }
        incr outside
    }
}
puts "SCAN $total scan flops, $outside outside every chain, longest chain [tcl::mathfunc::max {*}$lengths]"

# Spare flops of an ECO have no scan input and stay outside the chains,
# also once a metal change takes one into use, and so do the flops of the
# lane reset synchronizers. Any other flop without a scan input is a fault.
set spares 0
set synchronizers 0
set stray 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master]} continue
    if {[is_scan_flop $inst]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spares
    } elseif {[string match DFFASRHQN* $master] && [string match *.pin_reset_sync.* [$inst getName]]} {
        incr synchronizers
    } else {
        puts "SCAN flop without a scan input: [$inst getName]"
        incr stray
    }
}
puts "SCAN $spares spare flops outside the chains"
puts "SCAN $synchronizers reset synchronizer flops outside the chains"
if {$broken || $outside || $stray} { exit 1 }
