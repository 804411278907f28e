.. ===========================================================================
.. release_2_5.rst : make signoff from a clean checkout of 3ddf625
.. ===========================================================================

===========
Release 2.5
===========

1 Run
=====

Release 2.5 is the RTL of release 2.4 (bc4b26a) with the flow of 3ddf625,
whose ECO stage may swap a register that drives a net over the slew limit
to its SLVT twin (``flow/eco.tcl``). A clean clone of main at 3ddf625,
whose ``build/`` was a link to an empty folder, ran ``make flow-gds
flow-picture FLOW_DIR=build/flow FLOW_THREADS=8``, the flow part of
``make signoff``. Synthesis reads the same files as release 2.4's, and
every stage up to the ECO gave release 2.4's figures.

After the flow the clone was moved to 1e18cb1, which changes only the
documents and ``signoff/pending``, and the rest of the target was run by
hand: the whole ``signoff run signoff/epimac.toml -j 10 --record`` and,
beside it at low priority and one after the other, the target's own steps
and the floorplan, grid and view checks, each with its negative run.

2 Flow figures
==============

The stage figures are the flow's own, at the slow corner with the
specification's derates; release 2.4's column is from runs/release_2_4.

============================== ================= =================
Stage                          Release 2.4       Release 2.5
============================== ================= =================
Cells after synthesis          88,851            88,851
Scan flops                     13,899            13,899
Placement WNS / TNS            -11.4 / -477.8 ps -11.4 / -477.8 ps
Clock trees WNS / hold         -25.5 / -10.6 ps  -25.5 / -10.6 ps
Global route WNS / hold        -10.0 / +3.8 ps   -10.0 / +3.8 ps
Global route overflow          0                 0
Shift hold buffers             2,232             2,232
Detailed route WNS / hold      -7.4 / +6.6 ps    -7.4 / +6.6 ps
Detailed route violations      0                 0
ECO swaps kept                 111               112
Final setup / hold (flow)      +16.3 / +8.0 ps   +16.3 / +8.0 ps
Design area                    21,056 um2        21,056 um2
============================== ================= =================

Global routing's congestion report (``build/flow/route.log``)::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        722708   340653     47.14%    0
   M3        945615   409899     43.35%    0
   M4        745103   170338     22.86%    0
   M5        728032    60306      8.28%    0
   M6        584395    79697     13.64%    0
   M7        379416     2296      0.61%    0

The ECO stage at SS (``build/flow/eco_slow.log``)::

   ECO slow: before: setup SS -6.3 ps, hold SS 30.3 ps
   ECO slow: setup pass 1: 27 paths under 16.0 ps, 101 cells swapped
   ECO slow: setup pass 2: 1 paths under 16.0 ps, 4 cells swapped
   ECO slow: setup pass 3: 1 paths under 16.0 ps, 6 cells swapped
   ECO slow: slew: 1 pins over 320 ps at SS
   ECO slow: slew: 1 drivers swapped
   ECO slow: hold pass 1: 0 swaps taken back (floor 8.0 ps)
   ECO slow: after: setup SS 16.3 ps, hold SS 30.3 ps
   ECO slow: swaps kept: 112

The one driver that the slew pass swapped is the scan flop that release
2.4's electrical check found behind the pin over the limit. The scan
balance put one of lane 3's seven balance buffers in RVT (scan_clk skew SS
46.7 ps, FF 74.1 ps), the hold swap stage kept 10 swaps with functional
setup at SS still +16.3 ps, and the final stage applied 123 swaps.

.. image:: release_2_5.png

3 Netlist simulation on the synthesized netlist
===============================================

While the later stages ran, ``signoff run signoff/epimac.toml --only
gatesim -j 4`` ran on the synthesized netlist. The final netlist did not
exist yet, so its part of the check could not run (``error final/build:
files.odb: there is no file build/flow/final.odb``). On the synthesized
netlist 11 of the 12 runs passed from every start, and the workload run
failed from the seed2 start, which is ``+verilator+seed+2``::

   FAIL  gatesim      11 of 13 items passed, 1802 s
     fail synth/test=workload: fails from seed2: BENCH FAIL 4 check(s):
       partner cycle 41683: idle block while class 0 frame id 2477 has been
       queued since cycle 41219, 462 cycles (far credit 31, last START seq
       69 at cycle 41678)

The workload run's seed1, seed3 and all-ones starts passed. The failing
block and cycle are those of RTL seed 2 in the listed miss
``bench_idle_gap`` (runs/idle_gap): under the commit limit a lane FIFO
falls below the framer's top-up level while a START is owed, and the
framer sends one idle group ahead of that START while a class 0 frame held
by priority and the limit was accepted more than 100 cycles before. The
check and its limit stay as they are; the failure stands in
``signoff/pending`` as ``epimac:gatesim:synth/test=workload`` and
``epimac:gatesim:final/test=workload``.

4 Netlist simulation on the final netlist
=========================================

Once the final database was written, ``signoff run signoff/epimac.toml
--only gatesim -j 3`` ran again, at 1e18cb1. The final netlist's workload
run failed from the seed2 start on the same block and cycle as the
synthesized netlist's, and passed from the seed1, seed3 and all-ones
starts::

   run.test=workload.seed2.log: BENCH FAIL 4 check(s): partner cycle
     41683: idle block while class 0 frame id 2477 has been queued since
     cycle 41219, 462 cycles (far credit 31, last START seq 69 at cycle
     41678)

The check ended OPEN: every other run passed from every start on both
netlists, and the two failures are those listed in ``signoff/pending``::

   OPEN  gatesim      22 of 24 items passed, 5126 s
     fail synth/test=workload: fails from seed2: BENCH FAIL 4 check(s): ...
     fail final/test=workload: fails from seed2: BENCH FAIL 4 check(s): ...

5 Whole sign-off run
====================

The whole ``signoff run signoff/epimac.toml -j 10 --record`` at 1e18cb1
had given these verdicts when this record was written::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   13 of 15 items passed
     fail pending/slew/func/SS: nothing fails under the pending row
       epimac:electrical:slew/func/SS: remove the row
     fail pending/slew/shift/SS: nothing fails under the pending row
       epimac:electrical:slew/shift/SS: remove the row
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        20 of 20 items passed

So the slew limit is met on release 2.5, and the two rows were removed
from ``signoff/pending``. Its comparison with the RTL, netlist
simulations, coverage, mutants, DRC, IR drop and power had not
ended, nor had the record of ``runs/signoff.csv``.

6 Own scripts
=============

At low priority beside the whole run, one after the other:

============================== ======================================= ======
Script                         Result                                  Verdict
============================== ======================================= ======
``make scan-sim``              16 chains, 13,899 flops, four patterns  PASS
``make report-clocks``         core_clk skew 36.7 ps SS, 32.7 ps FF;   PASS
                               scan_clk 69.0 ps SS, 74.1 ps FF
``make report-gray``           arrival 498.9 ps, spread 35.3 ps at SS  PASS
``make report-latency``        14 core cycles (limit 18)               PASS
``make report-utilization``    60.3% (ceiling 65%)                     PASS
``make check-slvt``            6.2% (5,329 of 86,556)                  PASS
``make power-sources``         --                                      PASS
``make check-floorplan``       M7 reserve 1,248 of 3,694 tracks, 33.8% PASS
``make check-ir``              0.425% (VSS)                            PASS
============================== ======================================= ======

``scan-sim-negative``, ``scan-netlist-negative``, ``reports-negative``,
``power-sources-negative``, ``check-floorplan-negative`` and
``check-ir-negative`` each ended
with status 0, which these targets give only when every broken input
fails. The view checks had not ended when this record was written.
