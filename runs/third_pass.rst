.. ===========================================================================
.. third_pass.rst : fixed RTL, hold in the flow, third pass to sign-off
.. ===========================================================================

===========================
Third pass to sign-off
===========================

1 Run
=====

The RTL of ebc8c7f (the receive and framer fixes named by failing bench
runs) was built from synthesis with the flow of 4f30c60, every stage on 8
threads, then taken again through the ECO and final stages with the flow
of 95460f5::

    make flow-gds FLOW_DIR=build/flowB FLOW_THREADS=8       # 4f30c60, RTL ebc8c7f
    make flow-gds FLOW_DIR=build/flowE FLOW_THREADS=8 \
        -o build/flowE/synth.sum -o build/flowE/synth.v     # 95460f5, copy of flowB
    signoff run signoff/epimac.toml -j 8 --record           # dcec14b, on the second as build/flow

The second command reran only the ECO stage (with the lane scan balance),
fill, the final views and the GDS. The ``-o`` options kept make from
synthesizing again after 5020332, which rewrote one line of ``rx_decode``
(the 16th-beat close bit as a mask, for Icarus) without changing its logic.
The layout therefore comes from the text of ebc8c7f, and the ``rtl`` check
of the sign-off run compares its final netlist with the RTL of this commit.
A clean ``make signoff`` synthesizes the current text. The pass differs
from the second (runs/second_pass) in these changes:

================================ ===============================================
Change                           Miss it answers
================================ ===============================================
Register arrays mapped word by   ``rtl`` check: 1,820 registers unmatched, as
word before synthesis widens     synthesis named flops after widened memory
them                             words or left generated names
Shift-mode hold repair between   Shift hold -136 ps at SS; the same buffers as
global and detailed routing      an ECO on the routed block could not be routed
(``hold`` stage)                 (runs/hold_eco_attempt)
Port budgets read again on wire  Func hold -5.4 ps at FF on ``scan_in[11]``,
estimates and extraction         from a reference register chosen without wires
Lane scan clock balance by Vt    ``scan_clk`` skew 141.8 ps at SS
swaps on the extracted block
ECO leaves the hold buffers at   One SLVT swap of a hold buffer left
their Vt                         ``fab_tx_data[76]`` 3 ps short in shift at FF
================================ ===============================================

2 Results
=========

The stage lines of the make logs are given in the following table. Slack
is at SS with OCV and uncertainty in the functional mode; before the ECO
stage it rests on estimates.

=================== ========== ========== ========== ==========================
Stage               Setup WNS  Setup TNS  Hold WNS   Other
=================== ========== ========== ========== ==========================
synthesis           --         --         --         83,550 cells
floorplan           --         --         --         10,789 um2 cells, 51.6%
placement           -6.8 ps    -0.086 ns  -11.5 ps
clock trees         -27.6 ps   -0.595 ns  -34.9 ps
global route        -46.6 ps   -18.6 ns   -28.8 ps   before repair
global route        +7.3 ps    0.0        +1.7 ps    overflow 0
hold (shift, est.)  --         --         SS +30.1,  1,192 buffers, 1,008
                                          FF +0.3 ps endpoints
detailed route      -12.0 ps   -0.19 ns   +6.0 ps    0 violations, estimate
ECO (extracted)     +7.4 ps    0.0        +4.0 (FF)  35 swaps
final (extracted)   +7.4 ps    0.0        +4.0 (FF)  39 swaps applied
=================== ========== ========== ========== ==========================

The hold stage timed the globally routed block in shift mode, with the
clock gate's test enable free and the cfg generated clock removed as in
the earlier ECO attempt, and found 1,008 endpoints under its 12 ps margin,
from -136.1 ps at SS and -49.5 ps at FF. It buffered each one at its own
pin until it held at both corners, within the functional setup slack less
15 ps. 29 endpoints stopped at that budget, 28 of them
``ingress.beat_data`` bits behind ``fab_tx_data``. The largest repairs were
on the pin reset synchronizers (``build/flow/hold.rpt``)::

    gen_rx_lane[0].buffer.pin_reset_sync.sync_first/D: 6 buffers, 150.6 ps more at SS
    gen_rx_lane[2].buffer.pin_reset_sync.sync_first/D: 4 buffers, 99.6 ps more at SS

Detailed routing took seven passes (28,123, 4,021, 2,646, 45, 10, 8 and 0
violations) in 60 minutes, 33 GB at peak. The lane scan balance, on the
extracted block, swapped four of lane 0's 13 balance buffers (three to
SLVT, one to LVT) and left the other lanes, since the lane trees speed up
more from SS to FF than the core tree and lanes 1 to 3 already come early
at FF::

    lane 0: skew with the core SS 123.0, FF 66.2 ps unswapped; SS 77.8, FF 82.1 ps with 3.5 of 13 buffers in SLVT
    lane 3: skew with the core SS 64.4, FF 89.1 ps unswapped; SS 64.4, FF 89.1 ps with 0 of 6 buffers in SLVT

3 Sign-off
==========

The whole run took 26 minutes on 8 threads and ended in SIGNOFF PASS: 28
checks passed, and frozen, antenna, rebuilt, levels, faults and record were
not applicable. Its figures stand in runs/signoff.csv. The worst slack of
each mode and corner, from the run's timing reports, is given in the
following table.

=========== ============ ============ =========================================
Mode        Corner       Setup (ps)   Hold (ps)
=========== ============ ============ =========================================
func        SS           +7.4         +29.1
func        TT           +117.5       +13.1
func        FF           +156.7       +4.0
shift       SS           +2,352.4     +6.3
shift       TT           +2,533.3     +13.1
shift       FF           +2,629.2     +0.2 (``fab_tx_data[76]`` to
                                      ``ingress.beat_data[76]``)
=========== ============ ============ =========================================

The worst setup path runs from ``framer.beat_read[0]`` to
``framer.lane_block[256]``. An earlier whole run on the same block before
the last ECO change (the flow of 4f30c60) passed every check but two:
``rtl``, whose only failure was the pending row of the second pass that no
longer had a miss under it, and ``slack``, with ``fab_tx_data[76]`` 3.0 ps
short of hold in shift mode at FF, where the ECO had swapped that path's
hold buffer to SLVT. The other figures are compared with the second pass in
the following table.

=============================== =================== ===================
Figure                          Second pass         Third pass
=============================== =================== ===================
Setup WNS, func SS              +10.816 ps          +7.385 ps
Hold WNS, shift                 -136.2 ps (SS)      +0.164 ps (FF)
Hold WNS, func                  -5.4 ps (FF)        +4.0 ps (FF)
``rtl`` check                   1,820 registers     pass
                                unmatched
Mutants, all modules            25 of 30            27 of 30
IR drop VDD / VSS               1.724% / 2.095%     1.724% / 2.091%
Power, workload, TT             159.2 mW            159.0 mW
Cells (sign-off count)          87,578              83,531
=============================== =================== ===================

The run reads the routed database, the GDS and the synthesized netlist of
the flow, and the RTL and bench of the commit. Its ``rtl`` check rests 259
of 42,782 compare points on random cycles, as its note says.

4 Own checks
============

The project's scripts ran on the same final database. Each also ran on
its bad input and failed there, as it must.

=============================== ========================================= ======
Check                           Result                                    Limit
=============================== ========================================= ======
``make scan-sim``               SCAN PASS, 16 chains, 13,418 flops         --
``make report-clocks``, func    core_clk 55.5 / 339.5 ps, cfg_clk 15.0 /  80 /
SS, skew / insertion            290.1 ps, rx_clk 32.3 to 42.0 / 169.8 to  350
                                209.5 ps                                  (420)
``make report-clocks``, func FF core_clk 49.5 / 239.6 ps                  80
``make report-clocks``, shift   scan_clk 77.7 ps at SS (pass), 89.3 ps    80 ps
                                at FF (miss)
``make report-gray``            540.7 ps arrival, 49.7 ps spread (SS)     600 /
                                                                          150
``make report-utilization``     58.4%                                     65%
``make check-slvt``             7.6% (6,268 of 82,298 cells)                                35%
``make report-latency``         14 core cycles                            18
``make power-sources``          PASS                             --
=============================== ========================================= ======

The shift-mode ``scan_clk`` skew fell from 141.8 to 77.7 ps at SS and rose
from 83.8 to 89.3 ps at FF. At FF the earliest registers are in the lanes
and the latest are macro clock pins of the frame store on the core tree;
a faster Vt can only move a lane earlier, so the FF figure needs a change
in the tree stage (the balance target or the macros' hook-up point), which
this pass did not make.

.. image:: third_pass.png
