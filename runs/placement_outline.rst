.. ===========================================================================
.. placement_outline.rst : placement on the four-class outline
.. ===========================================================================

============================
Placement on the new outline
============================

1 Run
=====

The RTL of commit 98d6815 (the same as c8e4ac4) was taken from synthesis to detailed placement
on the outline recomputed for four classes (236.412 x 147.690 um core)::

    make flow-place FLOW_DIR=build/flow-main FLOW_THREADS=8

Synthesis gave 86,234 cells and 13,320 flops, the floorplan 52.0% of the
core. Timing is at SS with 5% OCV (10% on the typical-only macros), the
specification's uncertainties and ideal clocks.

2 Results
=========

The placer's log gives::

    PLACE setup WNS -17.9 ps, TNS -273.4 ps, hold WNS -10.7 ps
    Design area 19762 um^2 57% utilization.

The smaller core costs 13.8 ps of setup against the run on the
eight-class outline, as the table shows.

=============================== ================== ==================
Figure                          final_placement    this run
=============================== ================== ==================
Core (um)                       244.836 x 153.090  236.412 x 147.690
Setup WNS at SS                 -4.1 ps            -17.9 ps
Setup TNS                       -0.011 ns          -0.273 ns
Hold WNS (ideal clocks)         -11.2 ps           -10.7 ps
Utilization after placement     53%                57%
=============================== ================== ==================

The worst path is the control-block error counter of ``rx_decode``, whose
step is decided through six XNOR levels after a select register with a
fanout of 22::

    align.high_selected/QN (SDFHx1)                  65.1
    fanout6538/Y (BUFx12f)                          124.7
    _106772_/Y (AO21x1)                             364.8
    _106977_/Y .. _106989_/Y (six XNOR2x2)          713.4
    decode.control_error_counter.step[0]/D          920.5   required 902.5   slack -17.9 ps

The next ones are the beat CRC of ``tx_framer`` (-13.7 ps) and the
``tx_ready0`` and ``fab_rx_credit[0]`` input budgets (-13.6 and -13.5 ps).
The ``rst_n`` path to the cfg clock gate, which set the last run's worst
slack, now meets.

3 Open
======

The miss is within the -48 ps allowed at placement. This database is the
start of the clock-tree work.

.. image:: placement_outline.png
