.. ===========================================================================
.. seventh_pass.rst : fixed RTL rebuilt from synthesis on the fixed outline
.. ===========================================================================

============
Seventh pass
============

1 Cause
=======

The bench sweep after the sixth pass (runs/bench_seed_sweep) found three
faults in the RTL that the sixth pass had signed off: a ``tx_valid`` gap
below lane rate on an idle line, a credit too many after a lost data block,
and a false CREDIT block that passed its CRC-8 and credited 26 frames of a
class with eight receive buffers. Each is fixed at its cause, the last one
by a rule of the protocol (interface section 2.6), and the block was
rebuilt from synthesis on the outline of the freeze, which the limits now
hold as a goal (die area at most 35,961 um2).

2 Changes
=========

The changes are given in the following table.

=================================== ==========================================
Change                              Reason
=================================== ==========================================
``tx_framer``: a control block on   gate seeds 94 and 111, workload seed 44
an idle line takes three idle       (``tx_valid2`` low for one cycle at lane
blocks with it while a lane FIFO    rate), 753c48f
is low
``rx_frame``: a CREDIT block's      line_errors seed 136 (the far end held 9
number waits while a START waits    credits of class 3 for 8 buffers),
for its first beat                  ec9e018
``rx_decode`` and                   line_errors seed 322 of the frozen bench,
``gate_scheduler``: a CREDIT block  980fadc, c8d079e, 83233ae and 2a87f97
acts only with the copy before it   (design review R-7 to R-9)
of its class
Hold swaps in both modes at SS and  FF hold of the sixth pass was +5.2 ps in
FF, with an 8 ps margin             both modes; a chip reads a block's hold
(``flow/hold_swaps.tcl``, a3c50d7)  4 to 6 ps worse than the block alone
=================================== ==========================================

Three starts of this pass were stopped before routing. The first, on the
RTL of 980fadc, was stopped in placement when the reading of design review
R-8 found the hole in the first form of the CREDIT rule. The second, on
c8d079e, weighed the two CREDIT copies against the frames charged in the
same cycle as the credit check, and its placement put that compare on the
worst path::

    PLACE setup WNS -45.4 ps, TNS -1302.0 ps, hold WNS -11.0 ps
    -45.4 Startpoint: decode.peer_credit_total[4] Endpoint: scheduler.credit_ok[1]
    -22.0 Startpoint: decode.peer_credit_kept[0] Endpoint: scheduler.credit_ok[3]

It was stopped in clock tree synthesis when the link model found R-9. The
third, on 83233ae, was stopped in synthesis, and the compare now runs a
cycle ahead (2a87f97), with a total below the frames charged taken as no
credit, so that picks in the cycle between cannot wrap the headroom. The
pass below ran from a clean checkout of 2a87f97 with an empty ``build/``,
``make flow-gds flow-picture THREADS=8``, and its placement put the
framer's CRC paths first again::

    PLACE setup WNS -17.9 ps, TNS -531.0 ps, hold WNS -10.6 ps
    -17.9 Startpoint: framer.arrival_tag[6] Endpoint: framer.beat_crc_value[1][31]

3 Figures
=========

The flow's own figures of the pass are listed in the following table
(stage logs of ``build/flow``, RTL of 2a87f97, clean checkout, empty
``build/``, ``THREADS=8``).

============== ========= ========== ========= ========== ===== ==========
Stage          WNS (ps)  TNS (ns)   Hold (ps) Overflow   DRC   Area (um2)
============== ========= ========== ========= ========== ===== ==========
placement      -17.9     -0.531     -10.6     --         --    19,817
clock trees    +3.8      0.0        -0.1      --         --    20,384
global route   -8.7      -0.025     +1.4      0          --    20,472
detailed route +2.7      0.0        +3.3      --         0     --
final (SS)     +10.7     0.0        +6.5      0          0     --
============== ========= ========== ========= ========== ===== ==========

The ECO stage found no setup miss (extracted, func SS +10.7 ps) and kept
no timing swap. The hold swaps, now in both modes, took 19 swaps, and the
lanes' scan clock balance 9 swaps::

    HOLD_SWAP fast: 18 endpoints under 8.0 ps
    HOLD_SWAP fast: 19 swaps, 1 endpoints still under 8.0 ps
    HOLD_SWAP check: 19 swaps kept, 0 dropped; func setup WNS at SS 10.7 ps
    SCAN_BALANCE lane 2: skew with the core SS 64.6, FF 88.7 ps unswapped; SS 74.7, FF 76.7 ps with 5 of 9 buffers in RVT
    FINAL setup WNS 10.7 ps, TNS 0.0 ps, hold WNS 6.5 ps

The functional setup of +10.7 ps is below the sixth pass's +13.7 ps.

4 Not done
==========

``make signoff`` on this database (own reports, scan simulation and the
whole ``signoff run``) was started on the tree of 3f52986 and had not
ended when this record was written, so the pass has no sign-off verdict,
and ``make views`` on it had not ended either. The last SIGNOFF PASS
remains the sixth pass's, on the RTL before the fixes.
