.. ===========================================================================
.. release_1_0.rst : release run of epimac 1.0
.. ===========================================================================

===========
Release 1.0
===========

1 Run
=====

The release run is the database of runs/seventh_pass with the ECO stage of
24682a6. Synthesis to detailed routing ran from a clean checkout of 2a87f97
with an empty ``build/`` (``make flow-gds flow-picture THREADS=8``). No
file that those stages read has changed since. The routed database was
then copied into a checkout of 24682a6, where ``make flow-gds`` reran the
ECO, final and GDS stages, whose scripts had changed (their content stamps
decide), with 6 threads. On that tree ``make signoff THREADS=8`` found
every flow stage up to date and ran the scan simulation, the own reports,
the feed-point check and the whole ``signoff run --record``. ``make
views``, ``make views-check`` and ``make views-check-negative`` followed,
and then ``signoff run signoff/epimac.toml --release``.

The release run therefore did not start from an empty ``build/``. A
rebuild of every stage from an empty ``build/`` on 24682a6 was not run in
this session, since detailed routing alone takes about 2.5 hours.

2 Sign-off
==========

``make signoff THREADS=8`` (tree of 24682a6) ended without a failing
step. The scan simulation shifted all 16 chains (``SCAN PASS 16 chains,
13564 flops, 2168 shifts``) and its negative target failed as it must.
Every own report passed, and each of its negative targets failed as it
must::

    REPORT clocks-slow-func PASS skew/insertion ps: core_clk 59.8/342.2, cfg_clk 14.3/292.0, rx_clk0 32.4/169.1, rx_clk1 34.7/189.8, rx_clk2 40.6/174.2, rx_clk3 34.8/188.9
    REPORT clocks-slow-shift PASS skew/insertion ps: scan_clk 75.5/513.1
    REPORT clocks-fast-func PASS skew/insertion ps: core_clk 53.9/242.7, cfg_clk 15.9/196.1, rx_clk0 21.6/105.7, rx_clk1 26.4/119.9, rx_clk2 29.3/111.6, rx_clk3 24.3/117.0
    REPORT clocks-fast-shift PASS skew/insertion ps: scan_clk 77.2/343.6
    REPORT gray-slow PASS arrival 489.2 ps (lane 0 read bit 2, limit 600), spread 34.5 ps (lane 3 read, limit 150)
    REPORT gray-fast PASS arrival 296.5 ps (lane 0 read bit 2, limit 600), spread 20.1 ps (lane 3 read, limit 150)
    REPORT latency PASS rx_latency_cycles 14 limit 18
    REPORT utilization PASS 59.0% of 34915.7 um2 (cells, taps and macros; ceiling 65.0%)
    SLVT 5300 of 82940 cells, 6.4% (LVT 19879, RVT 57761)
    PASS: SLVT share 6.4% is within 35%

The whole ``signoff run --record`` gave SIGNOFF PASS, and its figures are
in runs/signoff.csv::

    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  placement    4 of 4 items passed, 96 s
    PASS  grid         7 of 7 items passed, 131 s
    PASS  design       14 of 14 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 285 s
    PASS  crossings    7 of 7 items passed, 419 s
    PASS  lvs          7 of 7 items passed, 561 s
    PASS  parasitics   3 of 3 items passed, 600 s
    PASS  electrical   13 of 13 items passed, 600 s
    PASS  slack        36 of 36 items passed, 604 s
    PASS  corners      11 of 11 items passed, 604 s
    PASS  power        7 of 7 items passed, 1323 s
    PASS  bench        20 of 20 items passed, 1353 s
    PASS  coverage     3 of 3 items passed, 1386 s
    PASS  ir           2 of 2 items passed, 1758 s
    PASS  macros       19 of 19 items passed, 1807 s
    PASS  exceptions   3 of 3 items passed, 1883 s
    PASS  constrained  19 of 19 items passed, 1884 s
    PASS  clocks       28 of 28 items passed, 1884 s
    PASS  sdc          27 of 27 items passed, 1887 s
    PASS  gatesim      24 of 24 items passed, 2131 s
    PASS  drc          3 of 3 items passed, 2322 s
    PASS  routing      6 of 6 items passed, 2351 s
    PASS  mutants      2 of 2 items passed, 2560 s
    PASS  rtl          7 of 7 items passed, 2840 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS epimac: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

3 Figures
=========

The figures of the whole run are listed in the following table.

================================ ==================== ===========================
Figure                           Limit                Release run
================================ ==================== ===========================
Func setup, SS / TT / FF         0 ps                 +17.9 / +98.6 / +135.9 ps
Func hold, SS / TT / FF          0 ps                 +30.8 / +15.9 / +8.1 ps
Shift setup, SS                  0 ps                 +2,357.3 ps
Shift hold, SS / TT / FF         0 ps                 +3.5 / +10.4 / +5.3 ps
Static IR drop, VSS / VDD        3%                   2.09% / 1.73%
Power, workload, TT              --                   159.4 mW
Die area                         35,961 um2           35,960.1 um2
Placed cells / after synthesis   --                   91,131 / 84,480
Coverage, lines / branches       90% / 90%            98.64% / 97.03%
Mutants, all / control           26 of 30 / 14 of 20  28 of 30 / 19 of 20
================================ ==================== ===========================

Against the sixth pass, the last SIGNOFF PASS before the RTL fixes, the
functional setup rose from +13.7 to +17.9 ps, and ``scan_clk`` skew is
75.5 ps at SS (76.4) and 77.2 ps at FF (77.6). Two margins are worse than
the sixth pass's. ``core_clk`` insertion at SS is 342.2 ps against 340.8
ps (limit 350), from the tree that the clock-tree stage built for the new
netlist, which no ECO step changes. Shift hold at FF is +5.3 ps, below the
6 ps that a chip's flat timing needs (functional hold at FF is +8.1 ps).
Its path runs from ``scan_in[12]`` through the port's input buffer and one
wire buffer, both RVT already, to ``align.read_block[220]``, so the Vt
swaps cannot lengthen it; it needs a delay buffer on the routed block or a
larger hold budget in the hold stage, and neither was tried.

4 Views
=======

``make views`` wrote every view from the release database into
``build/views`` (not committed)::

    VIEWS sdc func: 446 inputs, 475 outputs, 6 clocks
    VIEWS sdc shift: 446 inputs, 475 outputs, 2 clocks
    VIEWS lef: 923 pins, 24 M7 bands open, 288 obstruction rectangles
    VIEWS liberty SS: epimac_ss.lib, 1311 timing arcs
    VIEWS liberty TT: epimac_tt.lib, 1311 timing arcs
    VIEWS liberty FF: epimac_ff.lib, 1311 timing arcs

``make views-check`` passed the pins and both SDC files at SS and FF, and
failed the models at the outputs' setup, as listed under
``views_output_setup``::

    VIEWS_CHECK pins PASS 921 LEF pins, 3 Liberty models against 921 ports
    VIEWS_CHECK sdc-func-slow PASS worst setup 17.9 ps, hold 30.8 ps at SS
    VIEWS_CHECK sdc-func-fast PASS worst setup 135.7 ps, hold 8.1 ps at FF
    VIEWS_CHECK sdc-shift-slow PASS worst setup 2358.9 ps, hold 2.4 ps at SS
    VIEWS_CHECK sdc-shift-fast PASS worst setup 2604.9 ps, hold 6.9 ps at FF
    VIEWS_CHECK liberty-slow FAIL 1772 port checks, 52 untimed in both; largest difference in ps: input setup 0.0, input hold 0.0, output setup 7.9, output hold 144.7 (limit 5.00)
    VIEWS_CHECK liberty-fast FAIL 1772 port checks, 52 untimed in both; largest difference in ps: input setup 0.0, input hold 0.0, output setup 10.2, output hold 77.7 (limit 5.00)

The largest difference is 10.2 ps, at ``tx_valid1`` at FF. ``make
views-check-negative`` failed as it must::

    check_views fails as it must on an abstract without a pin, on scan_en held in shift and on a limit of 0.01 ps

The Gray-bus report among the views (``make views-reports``, file
``epimac_gray_ss.rpt``) begins::

    bus            bit source                                     launch     path  arrival
    lane 0 read      0 gen_rx_lane[0].buffer.read_gray[0]          293.8    188.1    482.0
    lane 0 read      2 gen_rx_lane[0].buffer.read_gray[2]          296.2    193.0    489.2
    lane 0 read                                                                       19.6 spread
    lane 0 write     0 gen_rx_lane[0].buffer.write_gray[0]         161.8    267.6    429.4
    lane 0 write     3 gen_rx_lane[0].buffer.write_gray[3]         162.4    296.9    459.2
    lane 0 write                                                                      29.9 spread
    REPORT gray-slow PASS arrival 489.2 ps (lane 0 read bit 2, limit 600), spread 34.5 ps (lane 3 read, limit 150)
    REPORT gray-fast PASS arrival 296.5 ps (lane 0 read bit 2, limit 600), spread 20.1 ps (lane 3 read, limit 150)

The latency report (``epimac_latency.rpt``, same target) gives::

    bench verdict          BENCH PASS
    largest latency        13.23 cycles over 48 frames
    rx_latency_cycles      14
    limit                  18
    REPORT latency PASS rx_latency_cycles 14 limit 18

5 Release verdict
=================

``signoff run signoff/epimac.toml --release`` on the same build, with its
own output folder, gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1366 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS epimac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran in the main checkout, where the lock copy is compared, with
``build/`` pointing at the release build. ``signoff/pending`` still lists
its rows, which the command does not judge. Release 1.0 is therefore
passed by the sign-off command and not signed off, for the items of
section 6.

6 Open
======

* The rows of ``signoff/pending`` (mutant survivors, bench readings and
  weaknesses, ``views_output_setup``).
* The two margins of section 3 (``core_clk`` insertion 342.2 ps, shift
  hold at FF +5.3 ps).
* ``make views-check`` fails at the outputs' setup (10.2 ps at FF),
  listed as ``views_output_setup``.
* The release build did not start from an empty ``build/`` (section 1).
