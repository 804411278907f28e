.. ===========================================================================
.. hold_eco_attempt.rst : shift-mode hold ECO on the second pass's block
.. ===========================================================================

==========================
Shift-mode hold ECO
==========================

1 Cause
=======

The second pass (runs/second_pass) met setup everywhere but missed hold in
the shift mode by 136.2 ps at SS, 72.4 ps at TT and 52.5 ps at FF. The flow
repairs hold in the functional mode only, so a stage was written that
times the routed block in the shift mode and adds delay buffers where it
misses: ``flow/hold_budget.tcl`` extracts the block and writes each
endpoint's functional setup slack at SS, and ``flow/hold.tcl`` adds
BUFx2 RVT buffers on each missing endpoint's own pin until it holds by
8 ps at SS and FF, stopping 8 ps short of that setup slack. The new cells
are legalized with every other cell locked, and their nets are routed
again. The stage was ``make flow-hold``, outside the chain to GDS (flow of
5a87427). From 4f30c60 the same scripts run on the globally routed block,
before detailed routing, as the chain's ``hold`` stage (runs/third_pass).
It was run by hand on a copy of the second pass's routed database, on 8
threads (4 for the first attempt).

2 The flow's view of the shift mode
===================================

The first session read 280 ps of hold misses at 741 endpoints, most of
them on the cfg registers, which the sign-off run does not have. Three
things differed from the sign-off timing, which loads one corner at a time.

- The ICG of ``cfg_clk`` has its test enable tied high in the shift mode,
  and OpenSTA passes no edge through such a gate. The session sets
  ``scan_en`` free.
- With both corners loaded, the generated clock ``scan_cfg_clk`` took the
  slow corner's source latency at the fast corner (38.6 ps against 16.5 ps
  on the first buffer). The session deletes it, so the cfg registers are
  clocked by ``scan_clk`` through the gate.
- The port budgets refer to a register at the clock's mean arrival, which
  is chosen when the constraints are read. Read before the parasitics, it
  hid the 16 ps misses behind ``fab_tx_data`` at FF. The parasitics are
  now read before and after the constraints.

The view then agreed with the sign-off run to within 2 ps on the worst
paths, as the following table shows.

=========================================== ============== ==============
Worst shift-mode hold path                  Flow session   Sign-off run
=========================================== ============== ==============
``rx_rst_n0`` to pin reset synchronizer, SS -137.9 ps      -136.2 ps
lane 0 command synchronizer, SS             -84.3 ps       -84.3 ps
lane 3 request synchronizer, FF             -52.5 ps       -52.5 ps
``fab_tx_data[101]`` to ``ingress``, FF     -16.1 ps       -17.9 ps
Endpoints under 0 ps, SS / FF               20 / 135       20 / 159
=========================================== ============== ==============

3 Result
========

The stage found 332 endpoints under 8 ps at SS or FF and placed 501
buffers, for example::

    gen_rx_lane[0].buffer.pin_reset_sync.sync_first/D: 7 buffers, 170.0 ps more at SS
    gen_rx_lane[0].buffer.command_sync.sync_first/D: 4 buffers, 98.9 ps more at SS

Three registers behind ``fab_tx_data`` (``ingress.beat_data[36]``, ``[43]``
and ``[54]``) reached their setup budget first. The routing of the new
nets did not finish in five attempts, as the following table shows.

=================================== ========================================
Attempt                             Outcome
=================================== ========================================
832 nets routed again               DRT-1231 at 40% of the first pass:
                                    ``framer.context_crc[0][20]/SE`` has no
                                    access point
Buffers padded by a site, 7,880     the same pin, at 40%
nets of every cell within 1 um
released
Padding, 832 nets                   the same pin, at 40%
Padding, that cell's nets released  first pass 879 violations, second 240;
as well (837 nets)                  DRT-1231 in the third on
                                    ``store.buffer_entry[1][136]/SI``
Padding, both cells' nets released  first pass 888 violations, second 240;
(842 nets)                          DRT-1231 in the third on
                                    ``axi_rdata[13]/SE``
=================================== ========================================

Neither cell lies beside a new buffer (the nearest are 7.4 um and 6.5 um
away, measured on the last attempt's database), and neither pin's net had
been touched. The router loses the access
point of routed cells when it is run again on the routed block, and each
attempt took 12 to 36 minutes to show the next one, so releasing the cells
one by one does not converge. ``flow/hold.tcl`` releases the first two.
The block was therefore not taken further, and the second pass's database
stands as the sign-off candidate with the shift-mode hold misses open.

4 Next
======

Releasing the wires of every net while keeping the guides would avoid
the lost access points at the cost of a full detailed route (about 70
minutes here). The other course is to repair shift-mode hold before
detailed routing, in the global-route stage, with the same view of the
shift mode, so that the router sees the buffers from the start.
