.. ===========================================================================
.. fourth_fifth_pass.rst : post-freeze RTL fixes through two passes
.. ===========================================================================

==============================
Fourth and fifth passes
==============================

1 Runs
======

Both passes build the RTL of c587482 (the post-freeze fixes 564e83e,
ce6fe0e and c587482 in ``rx_frame`` and ``tx_framer``, each named by a
failing bench run) from a clean ``build/flow`` with ``make signoff
THREADS=8``. The fourth pass used the flow of 44c902a. The fifth reran
from the hold stage with the flow of 16ef2b8 (65f519d and 16ef2b8 change
only ``flow/hold.tcl``, ``flow/hold_budget.tcl`` and
``flow/scan_balance.tcl``). Each ended in the whole ``signoff run``
(``--record``), whose figures stand in runs/signoff.csv for the fifth.

2 Stage lines
=============

The stage lines of the make logs are given in the following table.

=================== =========================== ===========================
Stage               Fourth pass                 Fifth pass
=================== =========================== ===========================
synthesis           85,893 cells                same
floorplan           10,965 um2, 52.1%           same
placement           WNS -26.1 ps, TNS -1.92 ns  same
clock trees         WNS -0.9 ps, hold +3.0 ps   same
global route        WNS +6.3 ps, hold +0.3 ps   same
hold (shift, est.)  1,179 buffers, 34 held by   2,056 buffers, 0 held,
                    budget, SS +16.5, FF -0.7   SS +26.8, FF +8.4 ps
detailed route      0 violations                0 violations
ECO (extracted)     setup +10.4 ps, 29 swaps    setup +10.0 ps, 0 swaps
scan balance        lanes 1 to 3 swapped        no lane swapped
=================== =========================== ===========================

3 Sign-off
==========

The whole run ended in SIGNOFF FAIL in both passes, with 27 checks passed
and only ``slack`` failed, as the following table shows.

=============================== =================== ===================
Figure                          Fourth pass         Fifth pass
=============================== =================== ===================
Setup WNS, func SS              +10.4 ps            +10.0 ps
Hold WNS, func FF               +5.9 ps             +5.9 ps
Hold WNS, shift SS              -10.2 ps (3 end-    -2.8 ps (1 endpoint)
                                points)
Hold WNS, shift FF              +3.5 ps             +2.4 ps
Power, workload, TT             159.1 mW            159.3 mW
IR drop, worst rail             --                  2.098%
Mutants, all / control          27 of 30 / 19 of 20 27 of 30 / 19 of 20
Coverage, lines / branches      --                  98.7% / 97.1%
=============================== =================== ===================

In the fourth pass the misses were lane 1's command synchronizer (-10.2
ps), lane 0's read pointer synchronizer (-7.1 ps) and ``scan_in[0]`` into
lane 0 (-2.0 ps), all paths between a lane tree and the core tree or a
port. The hold stage had held them by 12 ps on wire estimates, and the
scan balance then slowed lanes 1 to 3 by RVT swaps where their skew was
already under the limit. Its 34 budget-held endpoints were the
``ingress.beat_data`` registers, whose D pin the ``fab_tx_valid`` enable
path shares. The fifth pass buffers the hold path's pin with the most
setup budget (the data bit's own gate pin), gives paths between trees a
32 ps margin, and swaps a lane only when its skew is over 77 ps. One miss
remains, -2.8 ps at SS on
``gen_rx_lane[0].buffer.read_pointer_sync.sync_first[5]``.

4 Own checks
============

The project's scripts ran on the fifth pass's final database, and each
also failed on its bad input, as it must.

=============================== ========================================= ======
Check                           Result                                    Limit
=============================== ========================================= ======
``make scan-sim``               SCAN PASS, 16 chains, 13,451 flops        --
``make report-clocks``, func SS core_clk 63.6 / 341.1 ps, cfg_clk 13.1 /  80 /
                                289.2 ps, rx_clk 32.2 to 44.4 / 178.7 to  350
                                215.5 ps                                  (420)
``make report-clocks``, shift   scan_clk 132.1 ps at SS (miss), 76.6 ps   80 ps
                                at FF
``make report-gray``            490.9 ps arrival, 50.2 ps spread (SS)     600 /
                                                                          150
``make report-utilization``     59.0%                                     65%
``make report-latency``         14 core cycles                            18
``make power-sources``          PASS                                      --
=============================== ========================================= ======

Lane 0 comes 132 ps after the core registers at SS in shift mode. Its
balance chain has 18 SLVT buffers, sized by the clock tree stage's
two-corner prediction (76.4 ps), and a Vt swap can only slow it. The
chain length must be set again in the clock tree stage, which also cures
the last hold miss. Neither was run in this session.

.. image:: fifth_pass.png
