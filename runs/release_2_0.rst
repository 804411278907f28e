.. ===========================================================================
.. release_2_0.rst : release run of epimac 2.0
.. ===========================================================================

===========
Release 2.0
===========

1 Run
=====

Release 2.0 is the RTL with the faults of design review rows R-13 to R-24
mended, laid out anew. A clean clone of main, whose ``build/`` was a link
to an empty folder, ran ``make flow-place FLOW_THREADS=8`` on 2359a49 and
then ``make signoff THREADS=8`` on 48b27df, which reran nothing before the
clock-tree stage (the stages rerun when their inputs' content changes, and
the commits between touched ``flow/cts.tcl`` alone): every flow stage from
synthesis to GDS, the layout picture, the scan simulation, the own
reports and the feed-point check. The RTL is that of 868921e but for one
expression of ``tx_framer`` that names the three tag stages one by one,
since Icarus stopped on the member select of an array element (2359a49, no
change of function; ``make xprop`` PASS).

The whole ``signoff run signoff/epimac.toml -j 8 --record`` was started by
hand in the clone once the GDS was written, beside the last own steps, to
gain their quarter of an hour; the target's own ``signoff run``, which
came after them, was then refused by the command ("another run is using
build/signoff/epimac"), so ``make signoff`` ended with ``SIGNOFF TARGET
failed: reports signoff``. The ``reports`` step failed in its latency part
alone: ``make views`` ran beside it and built the bench into the same
``build/bench`` folder, and one compile removed the other's dependency
file. ``reports-negative``, next in the same target, built the bench
alone and ran the latency report again (``REPORT latency PASS`` below), and
every other report of the ``reports`` step passed. ``make views`` was then
run again from its report step, and ``make views-check``,
``views-check-negative``, ``views-check-loads`` and
``views-check-loads-negative`` ran on that build in the clone.
``signoff run signoff/epimac.toml --release`` was not run (section 5).

2 Clock-tree stage
==================

Two changes to ``flow/cts.tcl`` came from the trial layout of 072cc82
(runs/mended_rtl) and from the first try of this run.

* Registers left on branch nets. Sink clustering had left the register
  ``tx_block3[5]`` outside every cluster, clocked from a level-6 net that
  also drove eight BUFx16f leaf buffers, and the trial's sign-off measured
  69.2 ps of clock slew at TT on its pin against the limit of 60 ps. The
  stage now moves such a register to the nearest leaf buffer on its branch
  (0979958). Run on the trial's placement it moved that register 2.3 um;
  on this placement none was left on a branch.
* Macros on long feeding nets. The macros' clock pins hang one level up
  from their nearest leaf buffer. On this placement (494 more cells than
  868921e after synthesis, 88,530) the two halves of store bank 3 hung on
  a driver 55 um away; the far end of that net read 365 ps of slew
  (placement estimate, SS), its leaf buffers came 60 ps late, and
  ``cts_balance`` stopped on a predicted ``scan_clk`` skew of 155.8 ps. A
  net that reads more than 60 ps at a load after the macros hang on it now
  gives each of its macros a BUFx16f beside the clock pin (48b27df). On
  the same placement a limit of 150 ps predicted 92.6 ps, 100 ps 81.6 ps
  and 60 ps at most 79.5 ps, with 22 macro pins on 18 nets buffered and a
  core window of 56 ps; the routed skew came out at 74.5 ps (SS) and
  72.9 ps (FF).

3 Flow figures
==============

The stage figures are the flow's own, at the slow corner with the
specification's derates; release 1.0's column is from runs/release_1_0.

============================== ================= =================
Stage                          Release 1.0       Release 2.0
============================== ================= =================
Cells after synthesis          84,480            88,530
Placement WNS / TNS            -17.9 / -531 ps   -18.6 / -284.1 ps
Clock trees WNS / hold         +3.8 ps / --      -17.1 / +8.9 ps
Global route WNS / hold        -8.7 / +1.4 ps    -0.1 / +3.2 ps
Global route overflow          0                 0
Shift hold buffers             --                2,268
Detailed route violations      0                 0
Final setup / hold (flow)      +17.9 / +3.1 ps   +3.0 / +7.6 ps
============================== ================= =================

Global routing used 46.3% of M2, 43.0% of M3 and 0.7% of M7, with no
overflow on any layer. The final worst setup path is a port path::

    tx_ready3 (in) -> input402 -> 11 cells, 5 of them wire or fanout buffers -> tx_block3[44]/D
    data arrival 1169.0 ps, required 1171.9 ps, slack +3.0 ps (SS)

The lane-3 transmit logic stands far from its pins, so the path carries
about 230 ps of wire buffering from the input buffer to the register;
this is the block's smallest setup margin.

4 Own steps and views
=====================

The scan simulation shifted all 16 chains (``SCAN PASS 16 chains, 13750
flops, 2204 shifts`` on each of four seeds), with the eight flops of the
lane reset synchronizers outside the chains, and its negative target
failed as it must. The own reports on the final database::

    REPORT clocks-slow-func PASS skew/insertion ps: core_clk 53.6/324.6, cfg_clk 13.1/293.0, rx_clk0 31.4/167.4, rx_clk1 16.2/171.6, rx_clk2 12.4/164.6, rx_clk3 13.7/178.1
    REPORT clocks-slow-shift PASS skew/insertion ps: scan_clk 74.5/502.9
    REPORT clocks-fast-func PASS skew/insertion ps: core_clk 48.1/229.7, cfg_clk 12.5/194.2, rx_clk0 20.0/103.7, rx_clk1 12.3/106.6, rx_clk2 13.8/107.4, rx_clk3 11.5/109.3
    REPORT clocks-fast-shift PASS skew/insertion ps: scan_clk 72.9/329.4
    REPORT gray-slow PASS arrival 501.2 ps (lane 1 write bit 4, limit 600), spread 48.2 ps (lane 2 write, limit 150)
    REPORT gray-fast PASS arrival 296.7 ps (lane 0 read bit 5, limit 600), spread 20.2 ps (lane 2 write, limit 150)
    REPORT utilization PASS 60.1% of 34915.7 um2 (cells, taps and macros; ceiling 65.0%)
    SLVT 5768 of 86184 cells, 6.7% (LVT 20250, RVT 60166)
    REPORT latency PASS rx_latency_cycles 14 limit 18
    POWER sources PASS

Each negative target failed as it must (clocks at a skew limit of 1 ps,
a detoured Gray bit, latency at a limit of 1 cycle and a log without the
figure, utilization at 10%, an all-SLVT netlist, a moved feed point, a
broken chain, a flop without a scan input).

``make views`` wrote every view; the Liberty models at SS, TT and FF each
have 1311 timing arcs, with their output tables above the pin's own
capacitance taken from the flat block (largest change +191.4, +217.5 and
+233.8 ps, ``tx_valid3`` fall at 184 fF). ``make views-check``::

    VIEWS_CHECK pins PASS 921 LEF pins, 3 Liberty models against 921 ports
    VIEWS_CHECK sdc-func-slow PASS worst setup 3.0 ps, hold 30.5 ps at SS
    VIEWS_CHECK sdc-func-fast PASS worst setup 152.9 ps, hold 8.1 ps at FF
    VIEWS_CHECK sdc-shift-slow PASS worst setup 2367.0 ps, hold 25.8 ps at SS
    VIEWS_CHECK sdc-shift-fast PASS worst setup 2584.2 ps, hold 8.1 ps at FF
    VIEWS_CHECK liberty-slow PASS 1772 port checks, 52 untimed in both; largest difference in ps: input setup -0.0, input hold -0.0, output setup 0.4, output hold 169.2 (limit 5.00)
    VIEWS_CHECK liberty-fast PASS 1772 port checks, 52 untimed in both; largest difference in ps: input setup -0.0, input hold 0.0, output setup 0.2, output hold 82.3 (limit 5.00)

``make views-check-loads`` passed at 0, 20 and 50 fF (largest output setup
difference -0.8, -0.7 and 2.0 ps at SS, -1.0, -0.7 and 2.0 ps at FF), and
both negative targets failed as they must (an abstract without a pin,
``scan_en`` held in shift, a limit of 0.01 ps; the model as
``write_timing_model`` wrote it at 20 fF, 19.3 ps).

5 Sign-off
==========

The whole ``signoff run signoff/epimac.toml -j 8 --record`` (notes left
out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 41 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 51 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  crossings    7 of 7 items passed, 149 s
    PASS  grid         7 of 7 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  lvs          7 of 7 items passed, 530 s
    PASS  electrical   13 of 13 items passed, 2935 s
    PASS  parasitics   3 of 3 items passed, 2935 s
    PASS  slack        45 of 45 items passed, 2937 s
    PASS  corners      11 of 11 items passed, 2938 s
    PASS  coverage     3 of 3 items passed, 2979 s
    PASS  bench        20 of 20 items passed, 3159 s
    PASS  exceptions   3 of 3 items passed, 3524 s
    PASS  constrained  19 of 19 items passed, 3524 s
    PASS  clocks       28 of 28 items passed, 3524 s
    PASS  sdc          27 of 27 items passed, 3526 s
    PASS  macros       19 of 19 items passed, 3888 s
    PASS  power        7 of 7 items passed, 4066 s
    PASS  routing      6 of 6 items passed, 4544 s
    PASS  drc          3 of 3 items passed, 4559 s
    FAIL  gatesim      22 of 24 items passed, 4637 s
            fail synth/test=workload: fails from seed3: BENCH FAIL 4 check(s): partner cycle 41953: idle block while class 0 frame id 2503 has been queued since cycle 41621, 331 cycles (far credit 31, last START seq 65 at cycle 41948)
            fail final/test=workload: fails from seed3: (the same)
    PASS  ir           2 of 2 items passed, 4688 s
    PASS  mutants      2 of 2 items passed, 4885 s
    FAIL  rtl          4 of 6 items passed, 6853 s
            fail registers: 550 of 14023 registers' next states differ from the RTL: frame.ack_pending, frame.credit_event_class, frame.frame_state[0], frame.frame_state[1], frame.nak_pending and 545 more
            fail macros: 8 of 1571 macro inputs differ from the RTL: gen_rx_lane[3].buffer.storage.low_half/ren_in, ...
            note: 94 registers of the RTL have no partner: framer.tag_pipe[1][17], framer.tag_pipe[1][16], ... and 89 more
            note: 19 registers of the final netlist have no partner: axi_bresp[1], axi_rresp[1], frame.ack_pending[0], ... and 14 more
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL epimac (not signed off): 26 passed; failed: gatesim, rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock check passes: no register clock pin is over 60 ps at TT, where
the trial layout had ``tx_block3[5]/CLK`` at 69.2 ps. The gate-level
simulation fails on ``test=workload`` at seed 3 on both netlists, which is
the listed miss ``bench_idle_gap`` of ``signoff/pending``: the RTL fails on
that seed in the same way (an idle group one cycle before a class 3 START
while a class 0 frame, held by strict priority and the commit limit, has
waited 331 cycles; the check counts 100 cycles from acceptance). The bench
check runs the workload on its own seed and passes. ``signoff/pending``
now also lists the two gate-level items under the command's key
(``epimac:gatesim:*/test=workload``). Release 2.0 is therefore not signed
off, and ``signoff run --release`` was not run: with that miss standing it
cannot pass.

The comparison of the final netlist with the RTL fails on names. The
synthesized netlist of this RTL names the tag pipeline registers of
``tx_framer`` ``framer.piped_tag0`` to ``piped_tag2`` (``grep`` of
``final.v``), after the alias wires that 2359a49 added for Icarus, where
the RTL names them ``tag_pipe[0]`` to ``[2]``. The 94 RTL registers without
a partner leave the registers and macro inputs that they feed unmatched or
different (``rtl/points.txt``); the trial layout of 072cc82, without the
aliases, passed this check. The equivalence of the synthesized and final
netlists passed, and the gate-level runs other than the seed-3 workload
passed, but neither is a proof against the RTL. The RTL of 5b19386 passes
each tag to a function in place of the aliases: Yosys then gives the
design no ``piped_tag`` wire and keeps the ``tag_pipe`` registers
(``read_slang``, ``proc``, ``memory_map`` on ``tx_framer`` alone, listed
before and after), and ``make xprop`` passes. That RTL needs a new layout,
whose comparison with the RTL must show the mend.

The sign-off figures (``report.json``) with release 1.0's are listed in
the following table.

================================ ==================== ====================== ======================
Figure                           Limit                Release 1.0            Release 2.0 layout
================================ ==================== ====================== ======================
Func setup, SS / TT / FF         0 ps                 +17.9 / +98.6 / +135.9 +2.8 / +103.6 / +152.9
Func hold, SS / TT / FF          0 ps                 +30.8 / +15.9 / +8.1   +30.5 / +16.6 / +8.1
Shift setup, SS                  0 ps                 +2,357.3               +2,364.9
Shift hold, SS / TT / FF         0 ps                 +3.5 / +10.4 / +5.3    +25.7 / +16.6 / +8.1
Clock slew at registers, TT      60 ps                pass                   pass (worst 37.3 ps)
Static IR drop, VSS / VDD        3%                   2.09% / 1.73%          2.11% / 1.74%
Power, workload, TT              --                   159.4 mW               160.2 mW
Die area                         35,961 um2           35,960.1 um2           35,960.1 um2
Placed cells / after synthesis   --                   91,131 / 84,480        95,399 / 88,511
Coverage, lines / branches       90% / 90%            98.64% / 97.03%        99.32% / 97.74%
Mutants, all / control           26 of 30 / 14 of 20  28 of 30 / 19 of 20    28 of 30 / 19 of 20
cycles_per_kbeat                 1,320                1,107                  1,116
================================ ==================== ====================== ======================

Shift hold at FF rose from +5.3 to +8.1 ps, above the 6 ps that a chip's
flat timing needs, and functional setup fell to +2.8 ps at SS on the
``tx_ready3`` port path of section 3.

6 Open
======

* The comparison of the final netlist with the RTL: a new layout of the
  RTL of 5b19386, whose ``tx_framer`` keeps the ``tag_pipe`` register names.
* Workload seed 3 (and 40) with the commit limit: the idle check of
  ``test=workload`` against the framer's fill while a lower frame is held
  (``bench_idle_gap``, now also failing the gate-level simulation of the
  sign-off run). Either the framer keeps the lanes from an idle group in
  that case or the check follows interface 3.2; neither is decided here.
* ``signoff run --release`` of release 2.0.
* ``make views`` and ``make reports`` both build the bench into
  ``build/bench``, so they must not run side by side (section 1).
* The rows of ``signoff/pending``.
* Smallest margins: functional setup +3.0 ps at SS on the ``tx_ready3``
  port path (section 3).

.. image:: release_2_0.png
