.. ===========================================================================
.. frozen_rtl_routed.rst : the frozen RTL from synthesis to GDS
.. ===========================================================================

=======================
Frozen RTL, routed
=======================

1 Run
=====

The frozen RTL (2df22fe) was built from a clean checkout in a worktree of
its own, with the flow of 2d22a1f, every stage on 8 threads::

    make signoff THREADS=8

The run stopped once in global routing on GRT-0228 inside the incremental
router (route.tcl now routes afresh after the repair, 32ae976) and once at
the GDS stream (9cac3d5), and was restarted from the stage that failed.
Synthesis gave 87,597 cells, the floorplan 52.3% of the fixed core, and the
stitch 16 chains (444 flops on each lane chain, 1,007 or 1,008 on the
eleven core chains, 573 on the cfg chain).

2 Results
=========

The stage lines of the make log are the following. Slack is at SS with
OCV and uncertainty. Before the final stage it rests on estimates; the
final line rests on the extracted parasitics.

=================== ========== ========== ========== ========== =========
Stage               Setup WNS  Setup TNS  Hold WNS   Area um2   Other
=================== ========== ========== ========== ========== =========
placement           -20.6 ps   -1.11 ns   -11.0 ps   19,834     57%
clock trees         -13.4 ps   -0.095 ns  +7.8 ps    20,431     59%
global route        -39.0 ps   -4.61 ns   -19.6 ps   20,431     before repair
global route        -15.3 ps   -0.105 ns  +4.0 ps    20,490     overflow 0
detailed route      --         --         --         20,490     0 violations
final, extracted    -14.6 ps   -0.054 ns  +1.8 ps    20,490     59%
=================== ========== ========== ========== ========== =========

Detailed routing took five passes: 29,243, 4,019, 2,825, 32 and 0
violations. The project's clock report on the final database and its
extracted parasitics (``make report-clocks``, slow corner, func mode)
gives the following latency from the clock port to every flop and macro
clock pin.

=========== ====== ========= ========= ======= ===========
Domain      Sinks  Earliest  Latest    Skew    Limits
=========== ====== ========= ========= ======= ===========
core_clk    11,103 273.0 ps  340.1 ps  67.1 ps 350 / 80 ps
cfg_clk     573    278.3 ps  294.1 ps  15.8 ps 420 / 80 ps
rx_clk0     446    136.7 ps  172.7 ps  36.0 ps 350 / 80 ps
rx_clk1     446    153.7 ps  186.9 ps  33.2 ps 350 / 80 ps
rx_clk2     446    149.1 ps  184.3 ps  35.2 ps 350 / 80 ps
rx_clk3     446    154.9 ps  189.5 ps  34.6 ps 350 / 80 ps
=========== ====== ========= ========= ======= ===========

The worst setup path is the beat CRC of ``tx_framer``, ten XNOR levels
launched from a register 57 ps later on the tree than its capture::

    framer.beat_crc.data[39]/CLK             307.7 (clock)
    _136497_/Y .. _137363_/Y (eight XNOR2)  1138.0
    framer.beat_crc_value[0][77]/D          1199.4   required 1184.7   slack -14.6 ps

The final report also lists slew above the 320 ps limit on ten pins, worst
_110259_/A1 at 362 ps.

3 Open
======

Setup misses by 14.6 ps (TNS 54 ps) and wants an ECO on the routed
database, which was not written. The sign-off command's whole run on this
database is recorded in the README with its verdict. The picture shows M5
and M6 with the macros.

.. image:: frozen_rtl_routed.png
