.. ===========================================================================
.. mended_rtl.rst : first layout of the mended RTL
.. ===========================================================================

==================
Mended RTL layouts
==================

1 Runs
======

The faults of design review rows R-13 to R-24 changed ``tx_framer``,
``rx_frame``, ``rx_decode``, ``lane_buffer`` (with the new ``reset_sync``),
``lane_tx`` (with the new ``marker_spacing``) and ``gate_scheduler``, and
the M7 reservation of the floorplan, so the block was laid out again. Two
flows ran from clean clones with empty build folders, each in a session of
its own:

* Trial run, 072cc82: every mend but the commit limit of row R-22.
  ``make signoff THREADS=8`` ran every flow stage from synthesis to GDS,
  the own reports and the whole ``signoff run``.
* Second run, 868921e: every mend, the commit limit included.
  ``make flow-route FLOW_THREADS=4`` ran synthesis to global routing with
  repair, beside the trial's detailed routing.

Neither run is a release run. The bench and the documents changed after
both commits, the workload run on seed 3 was still open (section 4), and
the whole flow of the final RTL has not been run.

2 Figures
=========

The stage figures are the flow's own, at the slow corner with the
specification's derates. The release 1.0 column is from runs/release_1_0.
They are listed in the following table.

============================== ================ ================= ==============
Stage                          Release 1.0      Trial (072cc82)   Second (868921e)
============================== ================ ================= ==============
Cells after synthesis          84,480           86,788            88,036
Placement WNS / TNS            -17.9 / -531 ps  -6.9 / -31.8 ps   -11.5 / -332.8 ps
Clock trees WNS                --               +4.8 ps           -43.8 ps
Global route WNS / TNS         -8.7 / -25 ps    -24.9 / -128.4 ps -6.3 / -14.2 ps
Global route overflow          0                0                 0
Detailed route violations      0                0                 --
Final setup / hold (flow)      +17.9 / +3.1 ps  +17.8 / +4.8 ps   --
============================== ================ ================= ==============

The second run's clock-tree figure is set by ``tx_ready3`` into the
``tx_block3`` output register (-43.8 ps), a port path whose lane-3 logic
was placed far from its pins and which repair at global routing mended.
At global routing its worst paths are the ``rst_n`` input paths into the
AXI ready and valid flops (-6.3 ps), which the later stages of the trial
and of release 1.0 closed. The trial's worst path at global routing ran
from the framer's job queue into a frame-store macro (-24.9 ps), and the
commit limit of the second run does not lie on it.

The trial's own reports on its final database::

    REPORT clocks-slow-func PASS skew/insertion ps: core_clk 52.4/329.3, cfg_clk 14.8/288.9, rx_clk0 33.4/170.4, rx_clk1 44.3/195.9, rx_clk2 40.7/174.4, rx_clk3 41.0/205.2
    REPORT clocks-slow-shift PASS skew/insertion ps: scan_clk 77.1/526.8
    REPORT clocks-fast-func PASS skew/insertion ps: core_clk 40.3/228.1, cfg_clk 14.4/192.3, rx_clk0 22.6/107.7, rx_clk1 35.4/126.6, rx_clk2 30.0/111.6, rx_clk3 31.3/130.9
    REPORT clocks-fast-shift PASS skew/insertion ps: scan_clk 76.2/342.4
    REPORT gray-slow PASS arrival 483.2 ps (lane 3 write bit 2, limit 600), spread 62.3 ps (lane 3 write, limit 150)
    REPORT gray-fast PASS arrival 293.4 ps (lane 0 read bit 4, limit 600), spread 27.3 ps (lane 3 write, limit 150)
    REPORT latency PASS rx_latency_cycles 14 limit 18
    REPORT utilization PASS 59.8% of 34915.7 um2 (cells, taps and macros; ceiling 65.0%)
    SLVT 4897 of 84879 cells, 5.8% (LVT 20042, RVT 59940)
    SCAN PASS 16 chains, 13734 flops, 2200 shifts
    M7 reservation 1248 of 3694 core tracks (33.8%) in 24 bands (at least a third)

Each negative target failed as it must. The eight flops of the lane reset
synchronizers stay outside the chains (``SCAN swapped 13734 flops, 8 reset
synchronizer flops left outside the chains``).

3 Sign-off of the trial
=======================

The whole ``signoff run`` of the trial (``make signoff``, ``-j 8``) gave
these lines, among others::

    FAIL  design       13 of 14 items passed, 90 s
            fail bench/runs: 13 runs (at most 12)
    PASS  crossings    7 of 7 items passed, 126 s
    PASS  lvs          7 of 7 items passed, 420 s
    PASS  slack        45 of 45 items passed, 477 s
    PASS  equiv        6 of 6 items passed, 708 s
    PASS  bench        21 of 21 items passed, 1616 s
    FAIL  clocks       26 of 28 items passed, 1640 s
            fail slew/func/TT: 69.168 ps (at most 60), tx_block3[5]/CLK; 1 of 13742 pins over
            fail slew/shift/TT: 69.168 ps (at most 60), tx_block3[5]/CLK; 1 of 13742 pins over
    PASS  routing      6 of 6 items passed, 1956 s
    PASS  gatesim      26 of 26 items passed, 2104 s
    PASS  ir           2 of 2 items passed, 2110 s
    PASS  drc          3 of 3 items passed, 2150 s
    PASS  mutants      2 of 2 items passed, 2377 s
    PASS  rtl          7 of 7 items passed, 2763 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL epimac (not signed off): 26 passed; failed: design, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the own steps, ``scan-netlist-negative`` failed, because its input
renamed a spare flop of the ECO (``spare_0_dff_0``) and the block has no
spare. The input now renames one of the lane reset synchronizer flops, and
on the trial's final database the writer then fails as it must (``the scan
netlist writer fails as it must on a flop without a scan input``). Every
other own step passed, each negative one failing as it must.

The design check failed because the trial's bench listed its directed
cases as two runs of their own, thirteen in all, where the command takes
twelve. The cases now run at the end of six of the twelve runs. The clock
slew miss is one leaf pin of the ``tx_block3`` output register at TT. The
second run's worst path at the clock trees also ended in that register, from
``tx_ready3``, so lane 3's transmit output flops stand far from their pins
and their clock leaf, which the next run must look at.

The slack of the trial's sign-off timing, worst over each mode and corner,
is listed in the following table with release 1.0's.

=============== ====================== ======================
Mode, corner    Trial setup / hold     Release 1.0 setup / hold
=============== ====================== ======================
func, SS        +17.8 / +28.9 ps       +17.9 / +30.8 ps
func, TT        +119.2 / +16.9 ps      +98.6 / +15.9 ps
func, FF        +155.5 / +8.0 ps       +135.9 / +8.1 ps
shift, SS       +2,326.1 / +19.4 ps    +2,357.3 / +3.5 ps
shift, TT       +2,517.4 / +16.9 ps    -- / +10.4 ps
shift, FF       +2,614.9 / +8.0 ps     -- / +5.3 ps
=============== ====================== ======================


4 Open
======

* The whole flow and sign-off of the final RTL, with the commit limit, from
  a clean clone (``make signoff``), then ``make views`` with its checks and
  the release run.
* The clock slew at ``tx_block3[5]/CLK`` and the placement of lane 3's
  transmit output register.
* The workload run fails on seeds 3 and 40 of 1 to 40 on the final RTL
  (``signoff/pending``, ``bench_idle_gap``).
* On the final RTL the sign-off command's function checks passed (build
  of 0785bb5: bench 20 of 20, coverage 99.3% of lines and 97.7% of
  branches, mutants 27 of 30 and 19 of 20, ``cycles_per_kbeat`` 1116).

.. image:: mended_rtl.png
