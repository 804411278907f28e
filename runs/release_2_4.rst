.. ===========================================================================
.. release_2_4.rst : layout and sign-off runs of epimac 2.4
.. ===========================================================================

===========
Release 2.4
===========

1 Run
=====

Release 2.4 is the RTL of bc4b26a: release 2.3's RTL with the mends of
design review R-27 to R-29 (runs/transmit_stop_bound), laid out anew from
synthesis with the flow of release 2.3, the scan balance mend of 81550c5
included. A clean clone of main at bc4b26a, whose ``build/`` was a link to
an empty folder, ran ``make flow-gds flow-picture FLOW_DIR=build/flow
FLOW_THREADS=8``, the flow part of ``make signoff``. The clone was then
moved to aa18b12 and f0cdf05, which change only the bench, the formal
miters, the documents and the record, and the rest of the target was run
by hand:

* ``signoff run signoff/epimac.toml --record --only
  bench,size,placement,routing,power,slack,exceptions,constrained``, which
  wrote the main figures to runs/signoff.csv (f0cdf05);
* the whole ``signoff run signoff/epimac.toml -j 6 --record``;
* beside it, ``signoff run signoff/epimac.toml -j 6 --release``, with its
  own output folder;
* at low priority and one after the other, the target's own steps, the
  floorplan, grid and view checks, each with its negative run.

2 Flow figures
==============

The stage figures are the flow's own, at the slow corner with the
specification's derates; release 2.3's column is from runs/release_2_3.

============================== ================= =================
Stage                          Release 2.3       Release 2.4
============================== ================= =================
Cells after synthesis          87,058            88,851
Scan flops                     13,829            13,899
Placement WNS / TNS            -32.2 / -4,403 ps -11.4 / -477.8 ps
Clock trees WNS / hold         +3.9 / -10.5 ps   -25.5 / -10.6 ps
Global route WNS / hold        +0.9 / -0.2 ps    -10.0 / +3.8 ps
Global route overflow          0                 0
Shift hold buffers             2,417             2,232
Detailed route WNS / hold      +1.8 / +3.2 ps    -7.4 / +6.6 ps
Detailed route violations      0                 0
Final setup / hold (flow)      +16.4 / +6.1 ps   +16.3 / +8.0 ps
Design area                    20,976 um2        21,056 um2
============================== ================= =================

Global routing used 47.1% of M2, 43.4% of M3 and 0.6% of M7, with no
overflow on any layer. After global routing the worst paths ran from the
framer's arrival tags into the CRC of the beat buffer (-10.0 ps at
``framer.beat_crc_value[3][17]``). The ECO stage's setup passes swapped
111 cells at SS, which took the worst setup from -6.3 to +16.3 ps, the
scan balance put lane 3's first balance buffer in RVT, the hold swap stage
kept 11 swaps, and the final stage applied 122 swaps.

.. image:: release_2_4.png

3 Own scripts
=============

============================== ======================================= ======
Script                         Figure                                  Result
============================== ======================================= ======
``make scan-sim``              16 chains, 13,899 flops, three patterns PASS
``make report-clocks``         core_clk skew / insertion 36.7 / 322.0  PASS
                               ps at SS, 32.7 / 225.7 ps at FF;
                               scan_clk 69.0 ps at SS and 74.1 ps at
                               FF
``make report-gray``           arrival / spread 498.9 / 35.3 ps at SS, PASS
                               285.2 / 16.7 ps at FF
``make report-latency``        14 cycles (limit 18)                    PASS
``make report-utilization``    60.3% of the core                       PASS
``make check-slvt``            6.2% (5,329 of 86,556 cells)            PASS
``make power-sources``         feed points agree with the grid         PASS
``make check-floorplan``       M7 reservation 1,248 of 3,694 tracks    PASS
                               (33.8%)
``make check-ir``              0.425% at the floorplan                 PASS
============================== ======================================= ======

Every negative run failed as it must: the scan simulation with a broken
chain, the scan netlist writer on a flop without a scan input, the clock report at a 1 ps
skew limit, the Gray report on a detoured bit, the latency report at a
limit of one cycle and on a log without the figure, the utilization report
against a 10% ceiling, the SLVT check on an all-SLVT netlist, the
feed-point check on a moved point, the floorplan check on a macro in R90
and on narrow M7 bands, and the grid check on a grid without most of its
M7 pieces.

4 Sign-off runs
===============

The run with ``--only`` took 53 minutes and passed all eight of its checks
(size, placement, slack 45 of 45, exceptions, constrained, routing, bench
20 of 20, power), and wrote 15 figures to runs/signoff.csv:

============================== ================================================
Figure                         Value
============================== ================================================
setup_slack_ns                 +0.016272 (func SS; TT +0.113199, FF +0.15535)
hold_slack_ns                  +0.008031 (FF, both modes; SS +0.030279 func,
                               +0.0176 shift)
synth_cells                    88,832 (placed 95,204)
power_mw                       160.62 (macros 114.04)
bench_cycles_per_kbeat         1,114
wire_length_um                 628,156
============================== ================================================

The whole run and the release run were started 30 minutes apart and ran
side by side at six jobs each. After 100 minutes the whole run had passed
lock, size, placement, structure, design, crossings, lvs, grid, equiv,
parasitics, slack, corners and bench (20 of 20), and failed electrical::

   FAIL  electrical   11 of 13 items passed, 6032 s
           fail slew/func/SS: 1 pins over; worst _103951_/A1 0.3495 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _103951_/A1 0.3495 ns (at most 0.32)

The release run had passed lock, size, placement, structure, design,
crossings, grid, lvs and equiv. It could no longer pass, so it was stopped
by hand, and the whole run was left to go on. Its comparison with the RTL,
netlist simulations, coverage, mutants, DRC and IR drop had not ended
when this record was written.

5 Slew miss
===========

The pin is input A1 of ``_103951_`` (AO21x1, SLVT) at x = 90.6 um. Its
net runs 84 um from the scan flop ``align.read_block[220]`` (SDFHx1, LVT)
at x = 174.0 um, which also feeds the scan input of
``align.read_block[198]`` and one NAND2. The ECO stage had reported the
pin (``slew: 1 pins over 320 ps at SS``) but swapped no driver, since its
SLVT swap leaves out every cell on a clock net, the registers included.
``flow/eco.tcl`` now lets the slew pass swap a register to its SLVT twin,
which has the same outline and clock pin, and the hold passes still take
back a swap that breaks hold. In a copy of this build, ``make flow-gds`` with the new ``flow/eco.tcl``
reran the ECO stage, which then swapped that register (``slew: 1 drivers
swapped``), kept 112 swaps and read setup +16.3 ps and hold +30.3 ps at SS.
The stages after it, and any check of the slew on that database, had not
ended when this record was written. The ECO stage and the ones after it
are to run again on this layout, then the whole run and the release run.

6 Views
=======

``make views`` on this database wrote the LEF (921 pins), the Liberty
models at SS, TT and FF and the SDC of both modes. ``make views-check``
passes: pins, both SDC files at SS and FF (functional setup +16.3 ps and
hold +30.3 ps at SS, shift hold +8.0 ps at FF), and the models' output
setup within 0.3 ps of the flat block at SS and 0.2 ps at FF. ``make
views-check-loads`` passes within 1.9 ps at 0, 20 and 50 fF. Both
negative runs fail as they must.
