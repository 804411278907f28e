.. ===========================================================================
.. release_2_1.rst : release run of epimac 2.1
.. ===========================================================================

===========
Release 2.1
===========

1 Run
=====

Release 2.1 is the RTL of release 2.0 with design review rows R-22 and R-25
mended and the tag pipeline of ``tx_framer`` computed in a function, laid
out anew. A clean clone of main, whose ``build/`` was a link to an empty
folder, ran ``make signoff THREADS=8`` on b10adfd: every flow stage from
synthesis to GDS, the layout picture, the scan simulation, the own reports
and the feed-point check. While the flow ran, the clone was moved to
cb9a3d5, which adds the bench cases, documents and ``signoff/pending`` rows
of the same RTL and changes no input of a flow stage, so no stage reran.

Once the GDS was written, the whole ``signoff run signoff/epimac.toml -j 8
--record`` was started by hand beside the target's own steps, to gain
their half hour, and ``signoff run signoff/epimac.toml --release -j 6
--out build/signoff-release`` beside it, on the same build. The release
run compared its figures with the ``runs/signoff.csv`` of release 2.0,
since the record of this layout was not yet written. The target's own
``signoff run``, which came after its steps, was refused because the hand
run held its folder, so ``make signoff`` ended with ``SIGNOFF TARGET
failed: signoff`` after every own step had passed. ``make views`` and the
four view checks ran after the own reports, on the same build.

2 RTL
=====

Three changes reach the layout, each with its case in the bench:

* ``gate_scheduler`` judges an express class below the top against the
  blocks ahead less the beats of the preemptable frame in flight that are
  sure to follow it (``preempt_tail`` from ``tx_framer``), in place of the
  full count that kept such classes from preempting (R-22). The top class
  keeps the count without that frame. At line rate the lower classes still
  preempt only when the frame's head fits in the lanes (R-26, listed miss
  ``bench_express_preempt``).
* ``rx_decode`` serves a CREDIT entry only once the INIT events queued
  ahead of it have gone, and an INIT waits for the CREDIT entries that
  arrived before it (R-25, case ``credit_restart``).
* ``tx_framer`` passes each tag to a function, so the synthesized netlist
  keeps the ``tag_pipe`` register names that the comparison with the RTL
  matches.

3 Flow figures
==============

The stage figures are the flow's own, at the slow corner with the
specification's derates; release 2.0's column is from runs/release_2_0.

============================== ================= =================
Stage                          Release 2.0       Release 2.1
============================== ================= =================
Cells after synthesis          88,530            87,207
Placement WNS / TNS            -18.6 / -284.1 ps +5.4 / 0 ps
Clock trees WNS / hold         -17.1 / +8.9 ps   +4.3 / -14.1 ps
Global route WNS / hold        -0.1 / +3.2 ps    -9.0 / -1.6 ps
Global route overflow          0                 0
Shift hold buffers             2,268             2,366
Detailed route WNS / hold      --                +6.5 / +7.7 ps
Detailed route violations      0                 0
Final setup / hold (flow)      +3.0 / +7.6 ps    +16.4 / +5.3 ps
============================== ================= =================

The clock-tree hold figure is before the shift-mode hold stage, which
inserted the buffers of the table. Global routing used 46.4% of M2, 42.9%
of M3 and 0.4% of M7, with no overflow on any layer. The ECO stage swapped
100 cells for setup at SS (+2.1 to +16.4 ps) and 12 for hold at FF, of
which one was taken back for a setup path; the worst hold endpoint it
found, ``queues.descriptor_table.ram/ce_in``, went from -5.5 to +6.1 ps at
FF. The final worst setup path is ``align.high_selected`` to
``decode.decoded_kind[1][0]`` at +16.4 ps, and the worst hold path is the
``rst_n`` input to ``axi_awready`` at +5.3 ps.

4 Own steps
===========

The scan simulation shifted all 16 chains (``SCAN PASS 16 chains, 13771
flops, 2208 shifts`` on each of four seeds), and both scan negative
targets failed as they must. The own reports on the final database::

    REPORT clocks-slow-func PASS skew/insertion ps: core_clk 52.2/320.9, cfg_clk 14.7/291.8, rx_clk0 28.3/165.3, rx_clk1 19.0/170.0, rx_clk2 16.4/164.7, rx_clk3 15.5/175.9
    REPORT clocks-slow-shift PASS skew/insertion ps: scan_clk 60.3/497.1
    REPORT clocks-fast-func PASS skew/insertion ps: core_clk 46.7/225.6, cfg_clk 13.8/193.6, rx_clk0 17.2/102.0, rx_clk1 17.6/107.6, rx_clk2 12.4/102.6, rx_clk3 14.0/109.7
    REPORT clocks-fast-shift PASS skew/insertion ps: scan_clk 76.4/334.9
    REPORT gray-slow PASS arrival 524.7 ps (lane 3 write bit 2, limit 600), spread 53.7 ps (lane 3 write, limit 150)
    REPORT gray-fast PASS arrival 290.1 ps (lane 2 read bit 5, limit 600), spread 19.4 ps (lane 3 write, limit 150)
    REPORT latency PASS rx_latency_cycles 14 limit 18
    REPORT utilization PASS 60.1% of 34915.7 um2 (cells, taps and macros; ceiling 65.0%)
    SLVT 5855 of 85395 cells, 6.9% (LVT 20272, RVT 59268)
    POWER sources PASS

Each negative target failed as it must. The shift-mode skew at FF,
76.4 ps against 80, is the smallest clock margin: the lane 3 scan balance
left it at 76.4 ps with three of its seven buffers in RVT.

5 Views
=======

``make views`` wrote every view. The Liberty models at SS, TT and FF each
have 1311 timing arcs, with their output tables above the pin's own
capacitance taken from the flat block (largest change +125.6, +150.4 and
+166.3 ps, ``tx_block3[8]`` fall at 184 fF). ``make views-check``::

    VIEWS_CHECK pins PASS 921 LEF pins, 3 Liberty models against 921 ports
    VIEWS_CHECK sdc-func-slow PASS worst setup 16.4 ps, hold 31.2 ps at SS
    VIEWS_CHECK sdc-func-fast PASS worst setup 144.8 ps, hold 5.9 ps at FF
    VIEWS_CHECK sdc-shift-slow PASS worst setup 2419.1 ps, hold 16.5 ps at SS
    VIEWS_CHECK sdc-shift-fast PASS worst setup 2614.1 ps, hold 5.9 ps at FF
    VIEWS_CHECK liberty-slow PASS 1772 port checks, 52 untimed in both; largest difference in ps: input setup 0.0, input hold 0.0, output setup 0.3, output hold 129.2 (limit 5.00)
    VIEWS_CHECK liberty-fast PASS 1772 port checks, 52 untimed in both; largest difference in ps: input setup -0.0, input hold -0.0, output setup 0.3, output hold 72.2 (limit 5.00)

``make views-check-loads`` passed at 0, 20 and 50 fF (largest output setup
difference -0.8, -0.6 and 2.0 ps at SS, -1.2, -0.7 and 2.0 ps at FF), and
both negative targets failed as they must (an abstract without a pin,
``scan_en`` held in shift, a limit of 0.01 ps; the model as
``write_timing_model`` wrote it at 20 fF, 12.5 ps).

6 Sign-off
==========

The whole ``signoff run signoff/epimac.toml -j 8 --record`` (signoff
1.6d, notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  placement    4 of 4 items passed, 62 s
    PASS  design       14 of 14 items passed, 114 s
    PASS  crossings    7 of 7 items passed, 130 s
    PASS  grid         7 of 7 items passed, 151 s
    PASS  lvs          7 of 7 items passed, 456 s
    PASS  equiv        6 of 6 items passed, 1331 s
    PASS  electrical   13 of 13 items passed, 1580 s
    PASS  parasitics   3 of 3 items passed, 1582 s
    PASS  slack        45 of 45 items passed, 1589 s
    PASS  corners      11 of 11 items passed, 1590 s
    PASS  exceptions   3 of 3 items passed, 2250 s
    PASS  clocks       28 of 28 items passed, 2251 s
    PASS  constrained  19 of 19 items passed, 2251 s
    PASS  sdc          27 of 27 items passed, 2252 s
    PASS  bench        20 of 20 items passed, 2846 s
    PASS  coverage     3 of 3 items passed, 4221 s
    PASS  macros       19 of 19 items passed, 4545 s
    PASS  power        7 of 7 items passed, 4671 s
    PASS  gatesim      24 of 24 items passed, 4844 s
    PASS  routing      6 of 6 items passed, 4847 s
    PASS  drc          3 of 3 items passed, 4866 s
    PASS  ir           2 of 2 items passed, 4903 s
    PASS  mutants      2 of 2 items passed, 5091 s
    FAIL  rtl          4 of 6 items passed, 6305 s
            fail registers: 520 of 14062 registers' next states differ from the RTL: frame.ack_pending, frame.credit_event_class, frame.frame_state[0], frame.frame_state[1], frame.nak_pending and 515 more
            fail macros: 8 of 1571 macro inputs differ from the RTL: gen_rx_lane[3].buffer.storage.low_half/ren_in, ... and 3 more
            note: 79 registers of the RTL have no partner: frame.frame_state[1][0], frame.frame_state[0][0], framer.tag_pipe[0][17], framer.tag_pipe[0][16], replay.ack_class[1] and 74 more
            note: 35 registers of the final netlist have no partner: axi_bresp[1], axi_rresp[1], frame.ack_pending[0], frame.ack_pending[1], frame.ack_pending[2] and 30 more
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL epimac (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The gate-level runs pass on both netlists, seed 3 of the workload
included, and the equivalence of the synthesized and final netlists
passes. The comparison of the final netlist with the RTL still fails. Its
outputs item proves all 459 outputs equal to the RTL, but the register
item finds the next states of six name-matched registers different
(``frame.ack_pending``, ``frame.credit_event_class``,
``frame.frame_state[0]`` and ``[1]``, ``frame.nak_pending`` and
``replay.ack_class``, ``rtl/points.txt``), and 514 registers that they feed
go unmatched. The registers with no partner include the ``tag_pipe`` bits
16 to 18 of stage 0 and registers that synthesis merged with another of
the same next state (``decode.peer_init_tag[0]`` to ``[3]`` with bits of
``peer_ack_seq``). The release 2.0 run failed on the same six registers,
beside the ``piped_tag`` names that 5b19386 removed, and ``rx_frame`` and
``replay_control`` have not changed since the trial layout of 072cc82,
whose run (runs/mended_rtl) passed this check with seven items where this
version of the command reports six. The cause was not traced in this run.
A run of the same command, ``--only rtl``, on the trial's database was
started to tell a change of the command from one of the design (section 7).

The sign-off figures (``report.json``) with release 2.0's are listed in
the following table.

================================ ==================== ====================== ======================
Figure                           Limit                Release 2.0 layout     Release 2.1
================================ ==================== ====================== ======================
Func setup, SS / TT / FF         0 ps                 +2.8 / +103.6 / +152.9 +16.4 / +109.5 / +145.1
Func hold, SS / TT / FF          0 ps                 +30.5 / +16.6 / +8.1   +31.2 / +15.5 / +5.9
Shift setup, SS                  0 ps                 +2,364.9               +2,416.8
Shift hold, SS / TT / FF         0 ps                 +25.7 / +16.6 / +8.1   +16.9 / +15.5 / +5.9
Clock slew at registers, TT      60 ps                pass                   pass
Static IR drop                   3%                   2.11%                  2.11%
Power, workload, TT              --                   160.2 mW               160.4 mW
Die area                         35,961 um2           35,960.1 um2           35,960.1 um2
Placed cells / after synthesis   --                   95,399 / 88,511        94,584 / 87,188
Coverage, lines / branches       90% / 90%            99.32% / 97.74%        99.32% / 97.76%
Mutants, all / control           26 of 30 / 14 of 20  28 of 30 / 19 of 20    28 of 30 / 19 of 20
cycles_per_kbeat                 1,320                1,116                  1,114
================================ ==================== ====================== ======================

The mutant survivors are 28, 34 and 106, as on release 2.0.

7 Release run and the comparison with the RTL
=============================================

``signoff run signoff/epimac.toml --release -j 6 --out
build/signoff-release`` ran beside the record run on the same build and
compared its figures with the ``runs/signoff.csv`` of release 2.0. It
ended ``SIGNOFF FAIL epimac (not signed off): 28 passed; failed: rtl``,
with ``PASS record 17 of 17 items passed`` and the same rtl items (519 of
14,062 registers, 8 macro inputs, the same six registers first).

The comparison was then run on its own on the same databases, from a
checkout of 663a8aa, whose ``signoff/pending`` no longer holds the rtl
rows (signoff 1.6d, ``--only``, notes left out):

=============================== ============ ================= ========
Run                             Database     Checks            Result
=============================== ============ ================= ========
``--only rtl``                  scan stage   rtl               pass, 685 s
``--only rtl``                  final        rtl               pass, 781 s
``--only rtl -j 8``             final        rtl               pass, 754 s
``--only equiv,rtl -j 8``       scan stage   equiv, rtl        pass, 659 s
``--only equiv,rtl -j 8``       final        equiv, rtl        pass, 755 s
=============================== ============ ================= ========

Each proves every item; 267 to 280 of about 43,800 compare points rest on
the random runs. The trial layout of 072cc82 passed the same way (``--only
rtl -j 4``, 695 s) and in its whole run (runs/mended_rtl, 2,763 s).

A second release run, ``signoff run signoff/epimac.toml --release -j 8
--out build/signoff-release2``, ran alone on the same build from the
checkout of 663a8aa, with ``patience = 12``. Every other check passed
(``PASS record 17 of 17 items passed``), and the comparison failed again,
after 5,831 s, with the same items::

    FAIL  rtl          4 of 6 items passed, 5831 s
            fail registers: 520 of 14062 registers' next states differ from the RTL: frame.ack_pending, frame.credit_event_class, frame.frame_state[0], frame.frame_state[1], frame.nak_pending and 515 more
            fail macros: 8 of 1571 macro inputs differ from the RTL: gen_rx_lane[3].buffer.storage.low_half/ren_in, ... and 3 more
            note: 79 registers of the RTL have no partner: frame.frame_state[1][0], frame.frame_state[0][0], framer.tag_pipe[0][17], framer.tag_pipe[0][16], replay.ack_class[1] and 74 more
    SIGNOFF FAIL epimac (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

So on this database the comparison passes whenever it runs alone or with
the equivalence check, and fails in every whole run (three, counting
release 2.0's). In the whole runs its folder holds a second reading of the
RTL (``read_slang-optimised``), which the passing runs do not, and the
registers it names as having no partner are RTL registers that synthesis
merged with another of the same next state: ``link_restart`` with
``flush`` in ``replay_control``, and ``rx_decode``'s INIT tag and flag
registers with bits of the ACK fields. Release 2.1 is not signed off.

The next layout's synthesis (cfa52c2) keeps such flops apart, so that each
RTL register has a flop of its own name. On a netlist of that synthesis
(scan stage), ``--only equiv,rtl -j 4`` passed, rtl 7 of 7 items in 521 s;
since the scan stage of release 2.1 passes that run as well, only a whole
run on the new layout can show whether the change mends the failure.

8 Open
======

* The comparison of the final netlist with the RTL in whole runs
  (sections 6 and 7).
* Lower express classes at line rate (design review R-26,
  ``bench_express_preempt``).
* The idle groups of the workload's line-rate phase (``bench_idle_gap``,
  runs/idle_gap).
* The rows of ``signoff/pending``.
* Smallest margins: hold +5.9 ps at FF in both modes, and the shift-mode
  skew of 76.4 ps at FF against 80 ps.

.. image:: release_2_1.png
