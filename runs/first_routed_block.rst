.. ===========================================================================
.. first_routed_block.rst : global and detailed routes, fill and GDS
.. ===========================================================================

==================
First routed block
==================

1 Run
=====

The balanced trees (balanced_clock_trees) were routed and finished by the
stage checkpoints of make, each on 8 threads::

    make flow-route        (8.4 min)
    make flow-droute       (80 min)
    make flow-final        (2.5 min)
    make flow-gds          (17 s)

flow/route.tcl routes globally on M2 to M7 with the clocks on M5 and M6 and
the fabric bands of M7 as obstructions, then repairs slew, setup and hold
on the global routes and reroutes the changed nets. flow/droute.tcl routes
in detail within those guides. flow/final.tcl places fillers, connects the
supplies, writes final.odb, final.def, final.v and final.sdc, and then
extracts the parasitics for the timing below. flow/gds.py streams the DEF
with the cell layouts of the kit.

2 Results
=========

The following table gives the global routes before and after their repair.
Slack rests on the global routes' parasitics, with both corners in one
session.

=========================== ================== ==================
Figure                      Before repair      After repair
=========================== ================== ==================
Setup WNS                   -38.9 ps           -1.3 ps
Setup TNS                   -9.3 ns            -1.3 ps
Hold WNS                    -3.2 ps            +10.0 ps
Slew buffers added          --                 79
Setup buffers added         --                 105
Hold buffers added          --                 279
Cell area                   20,354 um2         20,396 um2 (58%)
Overflow                    0                  0
Wire length                 762,646 um         --
=========================== ================== ==================

The worst setup endpoint after repair is ``framer.lane_block[204]``
(-1.3 ps, the only one below zero). The following table gives the use of
each layer by the global routes. The block uses little of the M7 that the
fabric bands leave to it.

====== ============ ========
Layer  Direction    Usage
====== ============ ========
M2     horizontal   45.4%
M3     vertical     41.9%
M4     horizontal   22.0%
M5     vertical     7.9%
M6     horizontal   14.0%
M7     vertical     0.7%
====== ============ ========

Detailed routing found pin access for every cell in 5 minutes. Its first
pass took 24.5 minutes at a peak of 30 GB and left 28,857 violations, the
next two 3,977 and 2,429, and the seventh none::

    [INFO DRT-0199]   Number of violations = 0.

The following table gives the timing on the extracted parasitics of the
final database, read in one session for each corner, and the clock arrival
at every register and macro clock pin (flow/latency.tcl).

=========================== ================== ==================
Figure                      SS                 FF
=========================== ================== ==================
Setup WNS                   +2.2 ps            +133.4 ps
Setup TNS                   0.0 ns             0.0 ns
Hold WNS                    +11.7 ps           -0.7 ps
core_clk latency            281 to 330 ps      182 to 230 ps
core_clk mean               300 ps             203 ps
cfg_clk latency             281 to 298 ps      182 to 199 ps
rx_clk0..3 latency          134 to 202 ps      82 to 127 ps
rx_clk0..3 spread           33 to 38 ps        26 to 28 ps
=========================== ================== ==================

The one hold miss is a lane buffer's write data at its fakeregfile, whose
pins need 50 ps of hold::

    rx_clk1 | write_data[63] -> storage.high_half/wdata_in[17] | -0.7 (VIOLATED)

The macro's write clock arrives 26 ps after the launching flop there. The
GDS holds 188 cells, with the fakeram and fakeregfile cells left empty, and
the via layers of the routes (2,981,338 shapes on V1).

3 Open
======

The hold miss of 0.7 ps needs one delay cell on that pin, by an ECO on the
routed database, which was not written. The core_clk pin's M5 shape ends
0.24 um above the die (GRT-0036), which the floorplan of 0c408e7 corrects.

The sign-off command then ran its layout and timing checks on these files
(``signoff run`` with ``-D flow=build/flow-pd`` and ``--only`` the layout
and timing groups). Placement, macros, grid, routing, antenna, drc, lvs,
corners, constrained and exceptions passed, with only their stale pending
rows failing. The others found the following, each fixed or listed.

=============== ================================================================
Check           Finding
=============== ================================================================
parasitics      434 output port nets partly annotated: each net had the name of
                the register driving it, so its SPEF nodes read as that
                register's pins. final.tcl now renames such nets; rerun on this
                block, the check passed.
power, ir       Yosys refused the netlist: the inserted gate reset driver shared
                its name with its net. final.tcl renames such nets; rerun, the
                workload failed on this netlist of the older RTL (the bench now
                follows interface 3.3), so no figure.
slack           func: hold at FF -0.7 ps (above). shift: hold -0.27 ns at SS and
                -0.21 ns at FF on 38 to 282 endpoints, the functional inputs and
                synchronizer first stages that scan_en does not select, and two
                scan_out ports (-0.15 ns), because the lane trees are 260 ps
                shorter than the core tree under scan_clk.
clocks          shift: 36 lane-chain port registers more than 200 ps from the
                scan_clk mean (0.26 ns at SS).
sdc             func: scan_in and scan_out of the lane chains are timed against
                the ideal rx_clk edge instead of its mean arrival.
electrical      five slew misses at SS (0.344 ns against 0.32 ns), worst
                gen_tx_lane[3].transmit.fill[1]/D.
=============== ================================================================

The picture shows M4 (green),
M7 (red: the grid's pieces in the gaps of the fabric bands and the few
signal wires) and the macros in grey.

.. image:: first_routed_block.png
