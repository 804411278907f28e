.. ===========================================================================
.. release_1_0.rst : release run of epimac 1.0
.. ===========================================================================

===========
Release 1.0
===========

1 Run
=====

The release run starts from an empty ``build/``. A clean clone of 87f12c0,
whose ``build/`` was a link to an empty folder, ran ``make signoff
THREADS=8``: every flow stage from synthesis to GDS, the layout picture,
the scan simulation, the own reports, the feed-point check and the whole
``signoff run --record``. From 24682a6 (the ECO stage of the seventh pass)
to 87f12c0 only the views' Liberty script, the docs, the run records and
``signoff/pending`` changed, so the flow stages ran on the same inputs as
the seventh pass. Their figures repeat it (placement WNS -17.9 ps, clock
trees +3.8 ps, final +17.9 ps with hold +3.1 ps in the flow's view), and the
detailed-routing database has the seventh pass's checksum (sha256
``e4b0c2dc...``). The layout picture of ``make flow-picture``
(``final.png``, committed as runs/release_1_0.png) is byte-equal to the
one committed before.

``make views``, ``make views-check``, ``make views-check-loads`` and both
negative targets then ran on that build in the main checkout, with the
scripts of cca3b63 (``flow/timing_model.tcl``, ``scripts/check_views.tcl``
and ``mk/views.mk``, which no flow stage and no sign-off check reads);
``make views-check-loads`` ran again on 27ee53e, which gives each top
session a netlist file of its own. The Liberty corners and the loads of
``views-check-loads`` ran side by side, one corner or load a make call.
``signoff run signoff/epimac.toml --release`` ran in a worktree of 87f12c0
with ``build/`` linked to the same build, beside the record run of ``make
signoff``.

2 Sign-off
==========

``make signoff THREADS=8`` (clean clone of 87f12c0) ended without a failing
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

The whole ``signoff run --record`` gave SIGNOFF PASS and wrote
runs/signoff.csv, whose content equals the committed file::

    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  design       14 of 14 items passed, 129 s
    PASS  grid         7 of 7 items passed, 196 s
    PASS  crossings    7 of 7 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 393 s
    PASS  bench        20 of 20 items passed, 429 s
    PASS  coverage     3 of 3 items passed, 454 s
    PASS  lvs          7 of 7 items passed, 703 s
    PASS  parasitics   3 of 3 items passed, 1083 s
    PASS  electrical   13 of 13 items passed, 1083 s
    PASS  slack        36 of 36 items passed, 1088 s
    PASS  corners      11 of 11 items passed, 1088 s
    PASS  power        7 of 7 items passed, 1812 s
    PASS  macros       19 of 19 items passed, 2039 s
    PASS  exceptions   3 of 3 items passed, 2344 s
    PASS  clocks       28 of 28 items passed, 2345 s
    PASS  constrained  19 of 19 items passed, 2345 s
    PASS  sdc          27 of 27 items passed, 2346 s
    PASS  routing      6 of 6 items passed, 2370 s
    PASS  gatesim      24 of 24 items passed, 2510 s
    PASS  ir           2 of 2 items passed, 2585 s
    PASS  drc          3 of 3 items passed, 2644 s
    PASS  mutants      2 of 2 items passed, 2903 s
    PASS  rtl          7 of 7 items passed, 3178 s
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
    VIEWS liberty SS: 1876 tables of 469 outputs from the flat block in 8 SPEF reads, largest change +145.5 ps (tx_valid1 fall at 184.32001 fF)
    VIEWS liberty SS: model at no added load less the flat worst arrival of all clocks, both without derates: 0 delay tables beyond 1 ps, largest +0.0 ps (tx_block2[20] fall)
    VIEWS liberty SS: epimac_ss.lib, 1311 timing arcs
    VIEWS liberty TT: 1876 tables of 469 outputs from the flat block in 8 SPEF reads, largest change +170.6 ps (tx_valid1 fall at 184.32001 fF)
    VIEWS liberty TT: model at no added load less the flat worst arrival of all clocks, both without derates: 0 delay tables beyond 1 ps, largest -0.0 ps (axi_arready rise)
    VIEWS liberty TT: epimac_tt.lib, 1311 timing arcs
    VIEWS liberty FF: 1876 tables of 469 outputs from the flat block in 8 SPEF reads, largest change +186.5 ps (tx_valid1 fall at 184.32001 fF)
    VIEWS liberty FF: model at no added load less the flat worst arrival of all clocks, both without derates: 0 delay tables beyond 1 ps, largest +0.0 ps (fab_rx_data[1] fall)
    VIEWS liberty FF: epimac_ff.lib, 1311 timing arcs

Each model's output tables above the pin's own capacitance are taken from
the flat block with the load on the port (integration notes, section 9.2);
the largest change against the tool's table is at the top of the load
axis.

``make views-check`` passed every step::

    VIEWS_CHECK pins PASS 921 LEF pins, 3 Liberty models against 921 ports
    VIEWS_CHECK sdc-func-slow PASS worst setup 17.9 ps, hold 30.8 ps at SS
    VIEWS_CHECK sdc-func-fast PASS worst setup 135.7 ps, hold 8.1 ps at FF
    VIEWS_CHECK sdc-shift-slow PASS worst setup 2358.9 ps, hold 2.4 ps at SS
    VIEWS_CHECK sdc-shift-fast PASS worst setup 2604.9 ps, hold 6.9 ps at FF
    VIEWS_CHECK liberty-slow PASS 1772 port checks, 52 untimed in both; largest difference in ps: input setup 0.0, input hold 0.0, output setup 0.3, output hold 146.6 (limit 5.00)
    VIEWS_CHECK liberty-fast PASS 1772 port checks, 52 untimed in both; largest difference in ps: input setup 0.0, input hold 0.0, output setup 0.2, output hold 79.9 (limit 5.00)
    VIEWS_CHECK PASS pins PASS sdc-func-slow PASS sdc-func-fast PASS sdc-shift-slow PASS sdc-shift-fast PASS liberty-slow PASS liberty-fast PASS

The largest judged difference at the port budgets' 10 fF is 0.3 ps
(``tx_valid1``, SS). ``make views-check-loads`` (one call a load,
``VIEWS_CHECK_LOADS=0``, ``20`` and ``50``) passed at every load, with the
largest output setup difference at each::

    SS     output setup   tx_valid1                   43.5      42.6        -0.9    (0 fF)
    FF     output setup   tx_valid1                  217.3     216.0        -1.2    (0 fF)
    SS     output setup   fab_rx_data[61]             33.1      32.5        -0.6    (20 fF)
    FF     output setup   fab_rx_data[61]            194.5     193.9        -0.6    (20 fF)
    SS     output setup   fab_rx_data[53]           -105.3    -103.2         2.0    (50 fF)
    FF     output setup   fab_rx_data[53]            131.5     133.5         2.1    (50 fF)
    VIEWS_CHECK_LOADS PASS liberty-slow-0fF PASS liberty-fast-0fF PASS
    VIEWS_CHECK_LOADS PASS liberty-slow-20fF PASS liberty-fast-20fF PASS
    VIEWS_CHECK_LOADS PASS liberty-slow-50fF PASS liberty-fast-50fF PASS

The columns are flat slack, top slack and their difference; at 50 fF the
port budgets themselves miss at SS, which is the chip's load beyond the
budgets' 10 fF, not a model difference. The same top step on the models as
``write_timing_model`` wrote them (``CHECK_LIBERTY`` on the written copies
in the work folder, one session each) gave at ``tx_valid1``::

    SS     output setup   tx_valid1                   24.4      32.3         7.9    (10 fF)
    SS     output setup   tx_valid1                    4.8      19.3        14.5    (20 fF)
    SS     output setup   tx_valid1                  -54.9     -19.3        35.5    (50 fF)
    FF     output setup   tx_valid1                  201.2     211.4        10.2    (10 fF)
    FF     output setup   tx_valid1                  185.5     206.0        20.5    (20 fF)
    FF     output setup   tx_valid1                  137.9     189.1        51.2    (50 fF)

and 0.0 ps at 0 fF at both corners. Both negative targets failed as they
must::

    check_views fails as it must on an abstract without a pin, on scan_en held in shift and on a limit of 0.01 ps
    check_views fails as it must on the model as write_timing_model wrote it, at 20 fF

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

``signoff run signoff/epimac.toml --release -j 6 --out
build/signoff-release`` on the same build, in the worktree of 87f12c0,
gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  design       14 of 14 items passed, 121 s
    PASS  crossings    7 of 7 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 357 s
    PASS  placement    4 of 4 items passed, 369 s
    PASS  grid         7 of 7 items passed, 428 s
    PASS  lvs          7 of 7 items passed, 606 s
    PASS  electrical   13 of 13 items passed, 1697 s
    PASS  parasitics   3 of 3 items passed, 1701 s
    PASS  slack        36 of 36 items passed, 1706 s
    PASS  corners      11 of 11 items passed, 1708 s
    PASS  bench        20 of 20 items passed, 1775 s
    PASS  power        7 of 7 items passed, 1954 s
    PASS  ir           2 of 2 items passed, 2479 s
    PASS  coverage     3 of 3 items passed, 2481 s
    PASS  exceptions   3 of 3 items passed, 2700 s
    PASS  clocks       28 of 28 items passed, 2712 s
    PASS  constrained  19 of 19 items passed, 2712 s
    PASS  sdc          27 of 27 items passed, 2713 s
    PASS  macros       19 of 19 items passed, 2782 s
    PASS  routing      6 of 6 items passed, 3030 s
    PASS  gatesim      24 of 24 items passed, 3236 s
    PASS  drc          3 of 3 items passed, 3369 s
    PASS  mutants      2 of 2 items passed, 3693 s
    PASS  rtl          7 of 7 items passed, 3980 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS epimac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of section 3 (setup +17.859 ps and shift hold
+3.517 ps at SS, ``report.json``). The record check compared them with the
runs/signoff.csv of 87f12c0, written by the earlier run on the same routed
database. ``signoff/pending`` still lists its rows, which the command does
not judge. Release 1.0 is therefore passed by the sign-off command and not
signed off, for the items of section 6.

6 Open
======

* The rows of ``signoff/pending``: the surviving mutants 26, 33 and 107,
  and the bench's readings and weaknesses (``bench_pick_inversion``,
  ``bench_spare_copies``, ``bench_restart_check``, ``bench_room_check``,
  ``bench_preemptable_pair``, ``bench_class_set_wait``).
* The two margins of section 3 (``core_clk`` insertion 342.2 ps, shift
  hold at FF +5.3 ps).
* ``flow/final.tcl`` times the functional mode with the slow and fast
  corners in one session, where a generated clock's latency mixes the
  corners, so its summary's hold figure (+3.1 ps in this run) is not the
  sign-off's (functional hold at FF +8.1 ps). The stage's figures are the
  flow's own view; the sign-off figures above come from the sign-off
  command.
