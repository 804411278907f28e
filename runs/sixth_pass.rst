.. ===========================================================================
.. sixth_pass.rst : scan clock balance after the tree repair, hold swaps
.. ===========================================================================

==========================
Sixth pass
==========================

1 Cause
=======

The fifth pass (runs/fourth_fifth_pass) missed shift-mode hold by 2.8 ps
at SS on lane 0's read pointer synchronizer, and lane 0's scan clock came
132 ps after the core registers at SS. Its balance chain of 18 SLVT
buffers had been sized for 76.4 ps of routed skew.

This pass rebuilt the block from a clean ``build/flow`` on a new machine
(RTL of c587482, unchanged since the fifth pass). A first clock tree run
with LVT chains, still sized before the repair that follows the trees,
showed where the prediction went wrong. In the clock report's view of
that stage's own database (shift mode, placement estimates, port driver
and derate), the core registers came about 35 ps later than the balance
had estimated, lane 0 50 ps, lane 2 30 to 48 ps, lane 3 27 ps and lane 1
only 8 to 10 ps, so the lanes moved against the core by -27 to +15 ps
after they were balanced. The repair had put two BUFx16f on the scan
clock net along the south edge, which feed lanes 1 to 3, while lane 0
stays on the port buffer.

2 Changes
=========

The changes are given in the following table.

=================================== ==========================================
Change                              Reason
=================================== ==========================================
Balance sized after the tree        The repair moved the lanes against the
repair, in a session of its own     core by -27 to +15 ps (35660cc)
(``flow/cts_balance.tcl``)
Balance windows with the macro      The clock report counts them, and the
clock pins, the port driver and     port driver and derate shift the windows
the late derate at both corners
LVT balance buffers, swapped to     A chain of the fastest flavor can only be
SLVT or RVT when routed             slowed when routed, which left lane 0
(``flow/scan_balance.tcl``)         132 ps late in the fifth pass
Shift-mode hold by Vt swaps on the  The last misses come from extraction,
routed block, checked against       after the hold stage; new buffers on the
functional setup at SS              routed block cost the router pin access
(``flow/hold_swaps.tcl``, 08b2ef8)  (runs/hold_eco_attempt)
=================================== ==========================================

The clock tree stage now predicts the shift-mode view of its own database
within 2 ps at SS::

    scan_clk at the core registers, estimated: SS 530.5 to 599.1 ps, FF 341.8 to 406.8 ps
    lane 0: 15 buffers, SS 515.7 to 553.2 ps, FF 287.5 to 316.9 ps; predicted routed skew 86.3 ps (328.3 ps unbalanced)
    lane 1: 12 buffers, SS 511.0 to 545.6 ps, FF 289.8 to 312.9 ps; predicted routed skew 85.0 ps (273.8 ps unbalanced)
    lane 2: 9 buffers, SS 514.1 to 545.0 ps, FF 300.4 to 318.3 ps; predicted routed skew 77.0 ps (215.8 ps unbalanced)
    lane 3: 7 buffers, SS 502.4 to 540.0 ps, FF 294.9 to 324.3 ps; predicted routed skew 78.9 ps (184.8 ps unbalanced)

The predicted skew stays above 80 ps on lanes 0 and 1. A chain of
buffers slows down from FF to SS by 1.67 times (BUFx2 SLVT) to 1.90 times
(RVT) in the kit's tables, where the core tree, with its long M5 and M6
wires, slows by about 1.5 times. A lane balanced at SS therefore comes
about 20 ps early at FF, and the core registers' own window is 65 ps wide
at both corners, so no chain length or flavor brings every lane within
80 ps at both corners on these estimates.

3 Stage lines
=============

The stage lines of the make logs are given in the following table.

=================== =============================================
Stage               Sixth pass
=================== =============================================
synthesis           85,893 cells (as the fourth and fifth)
floorplan           10,965 um2 of cells, 52.1%
placement           WNS -26.1 ps, TNS -1.92 ns, hold -11.7 ps
clock trees         WNS -1.1 ps, hold +2.3 ps
global route        WNS +5.7 ps, hold +0.1 ps
hold (shift, est.)  2,051 buffers, 0 held by budget, SS +10.9, FF
                    +2.1 ps
=================== =============================================
detailed route      0 violations (29,023, 3,979, 2,618, 50, 15, 15, 0)
ECO (extracted)     func setup SS +13.7 ps, hold SS +14.3, FF
                    +5.2 ps; 0 swaps
scan balance        lane 0 three buffers to SLVT, lane 3 three to
                    RVT, lanes 1 and 2 unswapped
hold swaps (shift)  1 swap at SS, none at FF, none taken back
=================== =============================================

The routed balance, on the extracted block in shift mode, one corner a
session::

    lane 0: skew with the core SS 90.6, FF 68.4 ps unswapped; SS 76.4, FF 73.2 ps with 3 of 15 buffers in SLVT
    lane 1: skew with the core SS 72.2, FF 72.8 ps unswapped; SS 72.2, FF 72.8 ps with 0 of 12 buffers in RVT
    lane 2: skew with the core SS 71.2, FF 69.6 ps unswapped; SS 71.2, FF 69.6 ps with 0 of 9 buffers in RVT
    lane 3: skew with the core SS 64.9, FF 86.4 ps unswapped; SS 75.7, FF 77.6 ps with 3 of 7 buffers in RVT

Lane 0 came early enough to be sped up, which the fifth pass's SLVT chain
could not be, and lane 3 came early at FF and was slowed. The hold swaps
found one endpoint under 4 ps at SS and none at FF::

    HOLD_SWAP slow: gen_rx_lane[2].receive.shift_stage[888]/SI: -8.9 to 7.4 ps
    HOLD_SWAP check: 1 swaps kept, 0 dropped; func setup WNS at SS 149.9 ps

The check line's setup figure in this run is the worst slack of the first
path group that the search returned, not the block's worst; the script
now sorts the search by slack. The functional setup WNS of the block is
the ECO stage's +13.7 ps, and the swapped cell is the input buffer of
``scan_in[2]``, BUFx4 from LVT to RVT.

4 Sign-off
==========

``make signoff THREADS=8`` ran the stages above. Its last part, the own
reports, the scan simulation and the whole ``signoff run --record``, was
started by hand side by side once the GDS stood, on the tree of df42266
(the same flow, with the bench's room cases of e040bc9), to save a quarter
of an hour. The whole run ended in SIGNOFF PASS, with 28 checks passed. The worst slack of each
mode and corner, from the run's timing views, is given in the following
table.

========== ============== ============== ==============
Mode       Corner         Setup (ps)     Hold (ps)
========== ============== ============== ==============
func       SS             +13.7          +27.9
func       TT             +100.2         +14.7
func       FF             +140.2         +5.2
shift      SS             +2,373.0       +7.4
shift      TT             +2,542.8       +12.2
shift      FF             +2,611.7       +5.2
========== ============== ============== ==============

5 Own checks
============

The project's scripts ran on the final database, and each also failed on
its bad input, as it must::

    REPORT clocks-slow-func PASS skew/insertion ps: core_clk 58.6/340.8, cfg_clk 13.5/289.4, rx_clk0 36.9/188.7, rx_clk1 35.2/187.7, rx_clk2 33.4/184.7, rx_clk3 46.8/217.8
    REPORT clocks-slow-shift PASS skew/insertion ps: scan_clk 76.4/510.4
    REPORT clocks-fast-func PASS skew/insertion ps: core_clk 53.6/243.4, cfg_clk 12.4/190.9, rx_clk0 29.2/119.4, rx_clk1 23.8/116.8, rx_clk2 22.9/115.7, rx_clk3 39.8/141.5
    REPORT clocks-fast-shift PASS skew/insertion ps: scan_clk 77.6/343.7
    REPORT gray-slow PASS arrival 524.5 ps (lane 3 write bit 4, limit 600), spread 54.7 ps (lane 3 write, limit 150)
    REPORT gray-fast PASS arrival 298.3 ps (lane 1 read bit 5, limit 600), spread 26.1 ps (lane 3 write, limit 150)
    REPORT latency PASS rx_latency_cycles 14 limit 18
    REPORT utilization PASS 59.0% of 34915.7 um2 (cells, taps and macros; ceiling 65.0%)
    SCAN PASS 16 chains, 13451 flops, 2148 shifts (seeds 1111, 2222, 4444, 8888)
    POWER sources PASS

The ``scan_clk`` skew, 132.1 ps at SS in the fifth pass, is within its
80 ps at both corners. Its margin is small (2.4 ps at FF), since the
lanes' chains cannot match the core tree's ratio of SS to FF delay.

.. image:: sixth_pass.png
