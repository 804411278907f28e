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
``make signoff``. Synthesis reads the same files as release 2.4's and gave
the same netlist size.

2 Netlist simulation on the synthesized netlist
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
