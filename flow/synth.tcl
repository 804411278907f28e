# ============================================================================
# synth.tcl : Yosys synthesis of epimac at the slow corner
# ============================================================================
# yosys -c flow/synth.tcl, with FLOW_DIR, RTL_FILES, NUM_CLASSES and
# CLOCK_PERIOD (ps) in the environment.

yosys -import

set flow_dir    $::env(FLOW_DIR)
set lib_dir     $flow_dir/lib
set platform    $::env(FLOW_HOME)/platforms/asap7
set rtl_files   $::env(RTL_FILES)
set num_classes $::env(NUM_CLASSES)
set period      $::env(CLOCK_PERIOD)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT comes first, so flops and ties are LVT. RVT and SLVT stand beside it for
# the logic. DFFHQx4 has no scan twin and is never used.
set lib_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    foreach {group stamp} $lib_groups {
        lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$stamp.lib
    }
}
set flop_lib   $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach master {fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeregfile_32x46} {
    lappend macro_libs $platform/lib/NLDM/$master.lib
}
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRH* DHL* DLL*} {
    lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
# Kit cells instantiated in the RTL (clock gate, clock mux) and the macros
# are read as black boxes first, so the elaborator knows their ports.
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang -D SYNTHESIS --top epimac -G NUM_CLASSES=$num_classes \
    --ignore-assertions {*}$rtl_files
hierarchy -check -top epimac

# Register arrays become flops word by word before synthesis can widen them,
# so each flop keeps its array element's name.
yosys proc
memory_collect
memory_map

# Flops with the same next state are not merged (replay_control's flush and
# link_restart, rx_decode's INIT and ACK fields, a lane buffer's read pointer
# and Gray bit): each RTL register keeps a flop of its own name, so the
# comparison of the netlist with the RTL pairs every register by name. With
# the merges, that comparison failed in whole sign-off runs of release 2.1.
# Unused and constant flops are still removed. The mark ends with mapping,
# where the flops become kit cells.
setattr -set keep 1 t:$*dff*

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# The generic ABC pass is skipped and the kit's adder map is not used: one
# timing-driven ABC run over all three Vt libraries maps the logic.
synth -top epimac -flatten -noabc -run :fine
synth -top epimac -noabc -run fine:
opt -purge

# Flops keep the RTL register names, which equivalence and the SDC rely on.
splitnets
yosys rename -wire -move-to-cell t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

set constraints [open $flow_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

set abc_libs {}
foreach lib $cell_libs { lappend abc_libs -liberty $lib }
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs {*}$dont_use \
    -constr $flow_dir/abc.constr -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
tee -o $flow_dir/synth_check.txt check
set stat_libs {}
foreach lib [concat $cell_libs $macro_libs] { lappend stat_libs -liberty $lib }
tee -o $flow_dir/synth_stat.txt stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v
