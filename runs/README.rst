.. ===========================================================================
.. README.rst : table of flow runs of epimac
.. ===========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table
below lists them in order. Slack figures are at the slow corner with 5% OCV
(10% on the macros) and the specification's uncertainties, and rest on the
macros' typical-only views, so they are estimates. Before the clock trees
are built the clocks are ideal, and hold is not yet meaningful.

=========================== ============ ========= ========== ========= ========== ===== ==========
Run                         Stage        WNS (ps)  TNS (ns)   Hold (ps) Overflow   DRC   Area (um2)
=========================== ============ ========= ========== ========= ========== ===== ==========
first_placement             placement    -80.6     -33.1      -7.0      --         --    20,095
first_clock_trees           clock trees  -59.3     -5.5       -98.2     --         --    21,050
first_clock_trees           global route -77.9     -54.6      -89.2     0          --    21,050
second_placement            placement    -15.9     -0.52      -11.8     --         --    20,918
second_placement            clock trees  -146.5    -4.7       -123.0    --         --    21,874
placement_four_classes      placement    +0.1      0.0        -10.3     --         --    --
final_placement             placement    -4.1      -0.011     -11.2     --         --    19,775
placement_outline           placement    -17.9     -0.273     -10.7     --         --    19,762
balanced_clock_trees        clock trees  +0.5      0.0        +5.5      --         --    20,354
first_routed_block          global route -1.3      -0.0013    +10.0     0          --    20,396
first_routed_block          final (SS)   +2.2      0.0        -0.7 (FF) 0          0     20,396
frozen_rtl_routed           placement    -20.6     -1.11      -11.0     --         --    19,834
frozen_rtl_routed           clock trees  -13.4     -0.095     +7.8      --         --    20,431
frozen_rtl_routed           global route -15.3     -0.105     +4.0      0          --    20,490
frozen_rtl_routed           final (SS)   -14.6     -0.054     +1.8      0          0     20,490
second_pass                 placement    -20.6     -1.11      -11.0     --         --    19,834
second_pass                 clock trees  -28.9     -0.52      +8.7      --         --    20,429
second_pass                 global route +2.2      0.0        -0.6      0          --    20,535
second_pass                 final (SS)   +10.8     0.0        -5.0 (FF) 0          0     20,535
hold_eco_attempt            hold ECO     --        --         --        --         --    --
third_pass                  placement    -6.8      -0.086     -11.5     --         --    --
third_pass                  clock trees  -27.6     -0.595     -34.9     --         --    --
third_pass                  global route +7.3      0.0        +1.7      0          --    --
third_pass                  final (SS)   +7.4      0.0        +4.0 (FF) 0          0     --
fourth_pass                 final (SS)   +10.4     0.0        -10.2 sh  0          0     --
fifth_pass                  final (SS)   +10.0     0.0        -2.8 sh   0          0     --
sixth_pass                  global route +5.7      0.0        +0.1      0          --    20,442
sixth_pass                  final (SS)   +13.7     0.0        +7.4 sh   0          0     20,592
seventh_pass                placement    -17.9     -0.531     -10.6     --         --    19,817
seventh_pass                global route -8.7      -0.025     +1.4      0          --    20,472
seventh_pass                final (SS)   +10.7     0.0        +6.5      0          0     20,615
seventh_pass                sign-off     +10.7     0.0        -15.3 sh  0          0     20,615
release_1_0                 placement    -17.9     -0.531     -10.6     --         --    --
release_1_0                 global route -8.7      -0.025     +1.4      0          --    --
release_1_0                 final (SS)   +17.9     0.0        +3.1      0          0     20,615
release_1_0                 sign-off     +17.9     0.0        +3.5 sh   0          0     20,615
eco_1_1                     sign-off     +17.7     0.0        +8.1      0          32    --
mended_rtl (trial)          placement    -6.9      -0.032     -10.5     --         --    --
mended_rtl (trial)          clock trees  +4.8      0.0        -0.6      --         --    --
mended_rtl (trial)          global route -24.9     -0.128     +5.1      0          --    --
mended_rtl (trial)          final (SS)   +17.8     0.0        +4.8      0          0     --
mended_rtl (second)         placement    -11.5     -0.333     -11.2     --         --    --
mended_rtl (second)         clock trees  -43.8     -1.317     +8.7      --         --    --
mended_rtl (second)         global route -6.3      -0.014     +5.8      0          --    --
release_2_0                 placement    -18.6     -0.284     -11.3     --         --    --
release_2_0                 clock trees  -17.1     -0.484     +8.9      --         --    --
release_2_0                 global route -0.1      -0.0001    +3.2      0          --    --
release_2_0                 final (SS)   +3.0      0.0        +7.6      0          0     --
release_2_0                 sign-off     +2.8      0.0        +8.1      0          0     --
release_2_1                 placement    +5.4      0.0        -11.4     --         --    --
release_2_1                 clock trees  +4.3      0.0        -14.1     --         --    --
release_2_1                 global route -9.0      -0.039     -1.6      0          --    --
release_2_1                 final (SS)   +16.4     0.0        +5.3      0          0     20,980
release_2_1                 sign-off     +16.4     0.0        +5.9      0          0     --
release_2_2                 placement    -16.6     -0.308     -11.2     --         --    --
release_2_2                 clock trees  +1.9      0.0        -8.9      --         --    --
release_2_2                 global route +12.2     0.0        +6.9      0          --    --
release_2_2                 final (SS)   +18.2     0.0        +1.9      0          0     20,931
release_2_3                 placement    -32.2     -4.403     -11.2     --         --    --
release_2_3                 clock trees  +3.9      0.0        -10.5     --         --    --
release_2_3                 global route +0.9      0.0        -0.2      0          --    --
release_2_3                 final (SS)   +16.4     0.0        +6.1      0          0     20,976
release_2_3                 sign-off     +16.4     0.0        +3.5 sh   0          0     --
release_2_4                 placement    -11.4     -0.478     -10.9     --         --    --
release_2_4                 clock trees  -25.5     -0.566     -10.6     --         --    --
release_2_4                 global route -10.0     -0.054     +3.8      0          --    --
release_2_4                 final (SS)   +16.3     0.0        +8.0      0          0     21,056
release_2_5                 placement    -11.4     -0.478     -10.9     --         --    --
release_2_5                 clock trees  -25.5     -0.566     -10.6     --         --    --
release_2_5                 global route -10.0     -0.054     +3.8      0          --    --
release_2_5                 final (SS)   +16.3     0.0        +8.0      0          0     21,056
release_2_6                 placement    -20.0     -0.471     -11.1     --         --    --
release_2_6                 clock trees  +0.6      0.0        -17.7     --         --    --
release_2_6                 global route +9.0      0.0        -2.3      0          --    --
=========================== ============ ========= ========== ========= ========== ===== ==========

The final row of second_pass is the flow's own extracted timing in the
functional mode. The sign-off command's whole run on the same database gave
+10.816 ps of setup and -136.2 ps of hold, the latter in the shift mode
(runs/second_pass.rst), and its figures stand in runs/signoff.csv. The
shift-mode hold ECO on that block (hold_eco_attempt) placed 501 buffers but
its routing stopped on lost pin access, so it has no figures. The third
pass repairs shift-mode hold before detailed routing instead, and its final
row is again the flow's functional view; its sign-off figures are in
runs/third_pass.rst and runs/signoff.csv.

The fourth_pass and fifth_pass rows (runs/fourth_fifth_pass) are the
whole sign-off runs on the post-freeze RTL of c587482; hold is in the shift
mode at SS, where both missed.

The sixth_pass rows (runs/sixth_pass) are the post-freeze RTL of c587482
with the scan clock balance sized after the tree repair and the hold swaps
on the routed block; its final row is the whole sign-off run, which ended
in SIGNOFF PASS (hold in the shift mode at SS).

runs/bench_seed_sweep records the bench's sweep over seeds 41 to 400 after
the sixth pass, the two RTL faults and the bench faults that it found, and
a second whole sign-off run on the extended bench (f8ee74b) over the sixth
pass database, which again ended in SIGNOFF PASS. It is not a flow run and
has no row in the table.

runs/idle_gap traces the idle groups that the workload's line-rate phase
finds ahead of a START under the commit limit, with the monitor patch that
printed the trace, and counts what they cost. It is not a flow run and has
no row in the table.

runs/mutant_proofs records the equivalence proofs of the three surviving
mutants, which one closed and what the other two lack. It is not a flow
run and has no row in the table.

runs/express_preempt records the mend that lets every express class below
the top cut a preemptable frame after its fourth beat (design review
R-26), the two forms of it that ran the lanes dry, and the bench runs and
seeds on the mended RTL. It is not a flow run and has no row in the table.

The hand-off views of the sixth pass's database were built and checked
without a flow stage (runs/views_trial). Their check fails at the outputs'
setup, where the Liberty models read up to 8.4 ps more slack than the flat
block, since the model writer sets the port loads aside and loses the
wire delay that the load adds on a resistive port net. The shift SDC,
with ``scan_en`` left free, times in OpenSTA within 0.4 ps of sign-off.

The seventh_pass rows (runs/seventh_pass) are the fixed RTL of 2a87f97
from a clean checkout. Its final row is the flow's own extracted view, and
its sign-off row the whole sign-off run, which failed on shift hold at SS
because the ECO stage had timed 2,438 nets without parasitics. The
release_1_0 rows (runs/release_1_0) are a rebuild of every stage from an
empty ``build/`` on 87f12c0, whose flow inputs are those of 24682a6: the
detailed-routing database is the seventh pass's, the ECO stage is that of
24682a6, and the whole sign-off run ended in SIGNOFF PASS. The
areas are the final stage's design area (cells and macros), which Vt
swaps leave unchanged.

The eco_1_1 row (runs/eco_1_1) is the whole sign-off run of
``signoff/epimac_eco.toml`` on the first ECO's block, built by hand from
the release 1.0 database with the ECO's scripts as they then stood. Its
hold is the worst over both modes (FF), and its DRC count the deck's
corner-spacing markers on M2 and M3 in the windows it ran. That run failed
the frozen, LVS, routing, DRC and RTL checks, and the record gives their
causes and the changes to the ECO's placement and routing.

The mended_rtl rows (runs/mended_rtl) are the first layouts of the RTL
with the faults of design review R-13 to R-24 mended: the trial run of
072cc82, every mend but the commit limit, from synthesis to the whole
sign-off run, and the second run of 868921e, every mend, to global
routing. Their figures are the flow's own.

The release_2_0 rows (runs/release_2_0) are a rebuild of every stage from
an empty ``build/`` of the mended RTL (clean clone, ``make flow-place`` on
2359a49 and ``make signoff`` on 48b27df, whose commits changed the
clock-tree stage alone). Its final row is the flow's own extracted view,
and its sign-off row the whole sign-off run.

The release_2_1 rows (runs/release_2_1) are a rebuild of every stage from
an empty ``build/`` of the RTL with R-22 widened and R-25 mended (clean
clone, ``make signoff`` on b10adfd, moved to cb9a3d5 without a change of
any flow input). Its clock-tree hold is before the shift-mode hold stage,
its final row is the flow's own extracted view, and its sign-off row the
whole sign-off run, which failed only the comparison with the RTL, as
its release run did.

The release_2_2 rows (runs/release_2_2) are a rebuild of every stage from
an empty ``build/`` of the same RTL, with synthesis keeping flops of the
same next state apart (clean clone, ``make signoff`` on cfa52c2). Its final
row is the flow's own extracted view, whose hold figure is the ``rst_n``
input at FF; it has no sign-off row, since its whole sign-off run had not
ended its comparison with the RTL when it was stopped.

runs/transmit_stop_bound records the mends of design review R-27 to R-29
(the transmit stop on a held last beat, the top class's count and the
reserve that keeps a higher express frame's room), the two transmit cases
that fail before them and pass after, and what was not run. It is not a
flow run and has no row in the table.

The release_2_5 rows (runs/release_2_5) are a rebuild of every stage from
an empty ``build/`` at 3ddf625: release 2.4's RTL with the ECO stage that
may swap a register driving a net over the slew limit (clean clone, the
flow part of ``make signoff``). The record also holds the netlist
simulation of the sign-off command on its synthesized netlist.

The release_2_6 rows (runs/release_2_6) are a rebuild from an empty
``build/`` at d620be1, the RTL with the mends of design review R-30 to
R-32, at 14 threads. Its detailed routing was stopped by the
out-of-memory killer, so there is no final row yet. The record also holds
the bench before and after the mends.
