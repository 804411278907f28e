.. ===========================================================================
.. release_2_2.rst : layout and sign-off runs of epimac 2.2
.. ===========================================================================

===========
Release 2.2
===========

1 Run
=====

Release 2.2 is the RTL of release 2.1 laid out anew with one change of
synthesis (cfa52c2): flops with the same next state are no longer merged,
so that each RTL register keeps a flop of its own name. Release 2.1's
whole sign-off runs had failed only the comparison of the final netlist
with the RTL, on registers fed by such merged flops, while the same
comparison passed on its database when run alone (runs/release_2_1,
section 7).

A clean clone of main at cfa52c2, whose ``build/`` was a link to an
empty folder, ran ``make signoff THREADS=8``: every flow stage from
synthesis to GDS, the layout picture, the scan simulation, the own reports
and the feed-point check. Once the GDS was written, the whole ``signoff
run signoff/epimac.toml -j 10 --record`` was started by hand beside the
target's own steps. Its first start was stopped after the crossing check
failed: the crossing list still named the binary read count of the lane
buffers, whose top bit synthesis had merged with the Gray pointer's. The
list now names the Gray pointer alone (4a8aac3; ``--only crossings`` on
this build passes, 7 of 7 items), the clone was moved to 4a8aac3, which
changes no input of a flow stage, and the whole run was started again.

2 Synthesis
===========

The flops are marked ``keep`` from elaboration to mapping
(``flow/synth.tcl``), which stops Yosys from merging flops of the same
next state; unused and constant flops are still removed. Against release
2.1's synthesis:

============================== ================= =================
Figure                         Release 2.1       Release 2.2
============================== ================= =================
Cells after synthesis          87,207            86,620
Flops (DFFHQNx1)               13,771            13,826
============================== ================= =================

The 55 flops added are the merged partners, among them ``replay_control``'s
``link_restart`` (kept as ``frame.link_restart``), four bits of
``rx_decode``'s ``peer_init_tag``, two of ``peer_ack_class``, bits 16 to 18
of ``tx_framer``'s first ``tag_pipe`` stage and the top bit of each lane
buffer's Gray read pointer.

3 Flow figures
==============

The stage figures are the flow's own, at the slow corner with the
specification's derates; release 2.1's column is from runs/release_2_1.

============================== ================= =================
Stage                          Release 2.1       Release 2.2
============================== ================= =================
Cells after synthesis          87,207            86,620
Placement WNS / TNS            +5.4 / 0 ps       -16.6 / -308.3 ps
Clock trees WNS / hold         +4.3 / -14.1 ps   +1.9 / -8.9 ps
Global route WNS / hold        -9.0 / -1.6 ps    +12.2 / +6.9 ps
Global route overflow          0                 0
Shift hold buffers             2,366             2,428
Detailed route WNS / hold      +6.5 / +7.7 ps    -5.8 / +6.5 ps
Detailed route violations      0                 0
Final setup / hold (flow)      +16.4 / +5.3 ps   +18.2 / +1.9 ps
============================== ================= =================

Global routing used 46.3% of M2, 42.8% of M3 and 0.4% of M7, with no
overflow on any layer. The final stage applied 34 swaps of the ECO and
hold swap stages; the ECO stage's 21 setup swaps at SS took the worst
setup from +6.9 to +18.2 ps. The final worst setup
path is ``align.high_selected`` to ``decode.decoded_share_high[0][28]`` at
+18.2 ps, and the worst hold path, at FF in the flow's own session, is the
``rst_n`` input to ``axi_wready`` at +1.9 ps.

4 Own steps
===========

The scan simulation shifted all 16 chains (``SCAN PASS 16 chains, 13826
flops, 2216 shifts`` on each of four seeds), and both scan negative
targets failed as they must. The own reports on the final database::

    REPORT clocks-slow-func PASS skew/insertion ps: core_clk 42.9/325.0, cfg_clk 13.4/294.0, rx_clk0 29.4/168.2, rx_clk1 17.7/173.5, rx_clk2 31.9/165.0, rx_clk3 9.1/170.2
    REPORT clocks-slow-shift PASS skew/insertion ps: scan_clk 72.6/522.0
    REPORT clocks-fast-func PASS skew/insertion ps: core_clk 33.1/225.7, cfg_clk 16.1/197.7, rx_clk0 18.4/103.7, rx_clk1 14.1/107.9, rx_clk2 20.8/102.5, rx_clk3 7.6/104.4
    REPORT clocks-fast-shift PASS skew/insertion ps: scan_clk 75.0/335.6
    REPORT gray-slow PASS arrival 545.6 ps (lane 3 write bit 0, limit 600), spread 33.8 ps (lane 2 write, limit 150)
    REPORT gray-fast PASS arrival 284.9 ps (lane 2 read bit 3, limit 600), spread 16.4 ps (lane 2 write, limit 150)
    REPORT latency PASS rx_latency_cycles 14 limit 18
    REPORT utilization PASS 59.9% of 34915.7 um2 (cells, taps and macros; ceiling 65.0%)
    SLVT 5458 of 85088 cells, 6.4% (LVT 20296, RVT 59334)
    POWER sources PASS

Each negative target failed as it must. ``make check-floorplan`` on this
build gave ``CHECK FLOORPLAN PASS``, with the M7 reservation at 1,248 of
3,694 core tracks (33.8%) in 24 bands. The target's own ``signoff run``,
after its steps, was refused because the hand run held its folder, so
``make signoff`` ended with ``SIGNOFF TARGET failed: signoff`` after every
own step had passed. ``make views`` and the view checks were not run on
this build.

5 Sign-off
==========

The whole ``signoff run signoff/epimac.toml -j 10 --record`` had given
these lines (signoff 1.6d, notes left out) when the session stopped, and
did not finish. Every check that had ended had passed (26), and the
comparison with the RTL, goals and record had not ended;
the comparison had run for over 4,400 s, so this layout has no verdict and no
record in ``runs/signoff.csv``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 37 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 62 s
    PASS  crossings    7 of 7 items passed, 101 s
    PASS  design       14 of 14 items passed, 115 s
    PASS  lvs          7 of 7 items passed, 327 s
    PASS  grid         7 of 7 items passed, 977 s
    PASS  equiv        6 of 6 items passed, 1084 s
    PASS  electrical   13 of 13 items passed, 1193 s
    PASS  parasitics   3 of 3 items passed, 1193 s
    PASS  slack        45 of 45 items passed, 1195 s
    PASS  corners      11 of 11 items passed, 1195 s
    PASS  bench        20 of 20 items passed, 1398 s
    PASS  exceptions   3 of 3 items passed, 1709 s
    PASS  constrained  19 of 19 items passed, 1709 s
    PASS  clocks       28 of 28 items passed, 1709 s
    PASS  sdc          27 of 27 items passed, 1709 s
    PASS  coverage     3 of 3 items passed, 2509 s
    PASS  routing      6 of 6 items passed, 2732 s
    PASS  macros       19 of 19 items passed, 2898 s
    PASS  gatesim      24 of 24 items passed, 2955 s
    PASS  drc          3 of 3 items passed, 3021 s
    PASS  power        7 of 7 items passed, 3025 s
    PASS  mutants      2 of 2 items passed, 3212 s
    PASS  ir           2 of 2 items passed, 3224 s

As in release 2.1's whole runs, and unlike its ``--only`` runs, the
comparison's folder held a second reading of the RTL
(``read_slang-optimised``) by 07:38, 50 minutes into the run, so keeping
the merged flops apart did not keep the check on its first reading.

6 Open
======

* The end of the whole sign-off run (section 5), above all the comparison
  with the RTL, then ``signoff run --release``, ``make views`` and the
  view checks on this build.
* Lower express classes at line rate (design review R-26,
  ``bench_express_preempt``).
* The idle groups of the workload's line-rate phase (``bench_idle_gap``,
  runs/idle_gap).
* The rows of ``signoff/pending``.

.. image:: release_2_2.png
