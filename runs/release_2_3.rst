.. ===========================================================================
.. release_2_3.rst : layout and sign-off runs of epimac 2.3
.. ===========================================================================

===========
Release 2.3
===========

1 Run
=====

Release 2.3 is the RTL of 75246c4: release 2.2's RTL with the express
preemption mend of design review R-26 (runs/express_preempt), laid out
anew from synthesis with the flow of release 2.2. A clean clone of main,
whose ``build/`` was a link to an empty folder, ran ``make signoff
THREADS=8`` from synthesis to the GDS and the layout picture. The clone was
then moved to bb1241f, which changes only the bench, the documents and
the run records, and the rest of the target was run by hand: the whole
``signoff run signoff/epimac.toml -j 10 --record``, and beside it, at low
priority and one after the other, the target's own steps, the floorplan,
grid and view checks, each with its negative run.

A first start of the flow at e77bb0f was stopped at the clock trees once
the bench showed that RTL running the lanes dry (runs/express_preempt).

2 Flow figures
==============

The stage figures are the flow's own, at the slow corner with the
specification's derates; release 2.2's column is from runs/release_2_2.

============================== ================= =================
Stage                          Release 2.2       Release 2.3
============================== ================= =================
Cells after synthesis          86,620            87,058
Scan flops                     13,826            13,829
Placement WNS / TNS            -16.6 / -308.3 ps -32.2 / -4,403 ps
Clock trees WNS / hold         +1.9 / -8.9 ps    +3.9 / -10.5 ps
Global route WNS / hold        +12.2 / +6.9 ps   +0.9 / -0.2 ps
Global route overflow          0                 0
Shift hold buffers             2,428             2,417
Detailed route WNS / hold      -5.8 / +6.5 ps    +1.8 / +3.2 ps
Detailed route violations      0                 0
Final setup / hold (flow)      +18.2 / +1.9 ps   +16.4 / +6.1 ps
Design area                    20,931 um2        20,976 um2
============================== ================= =================

Global routing used 46.0% of M2, 42.2% of M3 and 0.6% of M7, with no
overflow on any layer. The ECO stage's setup pass swapped 4 cells at SS,
which took the worst setup from +13.1 to +16.4 ps, and the final stage
applied 29 swaps of the ECO, scan balance and hold swap stages.

3 Own scripts
=============

============================== ======================================= ======
Script                         Figure                                  Result
============================== ======================================= ======
``make scan-sim``              16 chains, 13,829 flops, four patterns  PASS
``make report-clocks``         core_clk skew / insertion 39.6 / 328.4  FAIL
                               ps at SS, 34.3 / 226.2 ps at FF;
                               scan_clk 53.6 ps at SS and 81.1 ps at
                               FF against 80
``make report-gray``           arrival / spread 572.0 / 48.4 ps at SS, PASS
                               291.7 / 21.1 ps at FF
``make report-latency``        14 cycles (limit 18)                    PASS
``make report-utilization``    60.1% of the core                       PASS
``make check-slvt``            7.4% (6,279 of 85,182 cells)            PASS
``make power-sources``         feed points agree with the grid         PASS
``make check-floorplan``       M7 reservation 1,248 of 3,694 tracks    PASS
                               (33.8%)
``make check-ir``              0.425% at the floorplan (VSS)           PASS
============================== ======================================= ======

Every negative run failed as it must: the scan simulation with a broken
chain, the scan netlist writer on a stray flop, the clock report at a 1 ps
skew limit, the Gray report on a detoured bit, the latency report at a
limit of one cycle and on a log without the figure, the utilization report
against a 10% ceiling, the SLVT check on an all-SLVT netlist, the
feed-point check on a moved point, the floorplan check on a turned macro
and on narrow M7 bands, and the grid check on a grid without most of its
M7 pieces.

4 Scan clock skew at FF
=======================

In shift mode at FF lane 3's registers took scan_clk at 280.0 to 289.8 ps
with all seven of its balance buffers in RVT, and the core registers from
313.3 to 361.1 ps, so the skew was 81.1 ps against the limit of 80 ps
(``flow/scan_balance.tcl`` aims at 77.5 ps). The clock tree stage had set
lane 3 earlier than the other lanes, whose chains needed 1 to 6 swaps.

81550c5 lets the balance stage also put the lane's root mux (AO22x2) in
RVT once the chain is spent. On this layout's routed database the stage,
run alone at both corners, picks it for lane 3 only: 76.6 ps at FF and
53.6 ps at SS, the core's own spread, with lanes 0 to 2 unchanged. The mux
carries rx_clk3 in functional mode too, so all of lane 3 moves by 4.6 ps at
FF and 14.9 ps at SS; a probe on the final database read scan_in[3]'s shift
hold falling from 94.0 to 89.5 ps at FF and from 56.6 to 41.7 ps at SS, and
lane 3's slowest Gray write bit (558.1 ps at SS) stays below 600 ps by the
shift. Release 2.3 therefore needs the ECO, scan balance, hold swap and
final stages run again, and its whole sign-off run after them.

5 Sign-off run
==============

The whole run on the database of section 2 (at bb1241f) ended in SIGNOFF
PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and
record had nothing to judge (the run wrote the record, runs/signoff.csv).
It took 4,371 s, the comparison with the RTL being the last to end.

============================== ================================================
Check                          Figure
============================== ================================================
slack                          45 of 45 items; setup +16.4 ps at SS (TT
                               +115.3, FF +145.7), hold +29.6 / +16.9 / +8.1
                               ps at SS / TT / FF; shift mode setup +2,331.4
                               ps at SS, hold +11.7 / +16.9 / +3.5 ps
bench                          20 of 20 items
gatesim                        24 of 24 items, both netlists
coverage                       lines 99.33%, branches 97.81%
mutants                        96.7% of all modules, 95.0% of control logic
equiv                          6 of 6 items
rtl                            7 of 7 items: 459 of 459 outputs, 13,743 of
                               14,007 registers' next states and 1,571 of
                               1,571 macro inputs proved, 264 of 43,701
                               compare points on 64 random runs of 20,000
                               cycles with no difference
ir                             2.11% static drop on the worst rail
power                          160.4 mW at TT on the workload (114.0 mW in
                               the macros' stated figures)
drc, lvs, routing, macros,     pass
grid, placement
clocks                         28 of 28 items; clock slew at the registers
                               34.0 ps at TT
============================== ================================================

As in the failing whole runs of releases 2.0 and 2.1, the comparison with
the RTL took the second, optimised reading of the RTL after about 51
minutes on the first; this time it proved every item there.

This database is not the release: it misses the scan clock's skew at FF
(section 4), which the sign-off command does not judge and ``make
report-clocks`` does.

6 Views
=======

``make views`` on this database wrote the LEF (921 pins, 24 M7 bands
open), the Liberty models at SS, TT and FF (one session a corner), the SDC
of both modes and the reports. ``make views-check`` passes: pins, both SDC
files at SS and FF (functional setup +16.4 ps and hold +29.6 ps at SS,
shift hold +6.4 ps at FF), and the models' output setup within 0.4 ps of
the flat block at SS and 0.2 ps at FF. ``make views-check-loads`` passes
within 2.5 ps at 0, 20 and 50 fF. Both negative runs fail as they must.

7 Trial of the scan balance mend
================================

In a copy of this build, ``make flow-gds flow-picture`` at 81550c5 ran the
ECO, scan balance, hold swap and final stages again, with four threads
where the release flow uses eight. The ECO kept its 4 swaps, the scan
balance put lane 3's root mux in RVT, the hold swap stage kept 8 swaps,
and the final stage applied 31 swaps: setup +16.4 ps, hold +6.1 ps.
``make report-clocks`` on it passes every corner and mode, with scan_clk
53.6 ps at SS and 77.0 ps at FF and rx_clk3's insertion 195.7 ps at SS
(180.4 before); ``make report-gray`` passes with 573.4 ps (lane 3 write
bit 1) at SS.

The release clone, moved to 0f50df1, then ran ``make flow-gds
flow-picture`` at eight threads, which reran the same stages only. Its
ECO, scan balance and hold swap lists equal the trial's, the final stage
gave setup +16.4 ps and hold +6.1 ps, and ``make report-clocks`` passes
every corner and mode with the same figures (scan_clk 77.0 ps at FF).

8 Not run
=========

On the database of section 7 only ``make report-clocks`` has run: the
other own scripts, the views and their checks, the whole sign-off run with
its record and ``signoff run --release`` are still to run.
