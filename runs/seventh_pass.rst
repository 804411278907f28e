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

The functional setup of +10.7 ps is below the sixth pass's +13.7 ps. The
final area is 20,615 um2 (59% of the core, ``final.log``).

4 Sign-off of the routed block
==============================

``make signoff THREADS=8`` on the tree of 1a021b6 (no flow stage rerun)
ended with SIGNOFF FAIL and a failing clock report::

    REPORT clocks-slow-shift FAIL skew/insertion ps: scan_clk 96.9/534.4
    FAIL  slack        35 of 36 items passed, 586 s
        fail hold/shift/SS: -0.015253 ns (at least 0), scan_in[2] to gen_rx_lane[2].receive.shift_stage[884]/SI; 3 of 28193 endpoints miss, by 0.02087 ns in all
    SIGNOFF FAIL epimac (not signed off): 26 passed; failed: slack

Every other check passed: func setup +10.7 ps at SS, func hold +8.1 ps at
FF, IR drop 2.09%, mutants 28 of 30 and 19 of 20 (survivor 32 is now
caught), coverage 98.64% and 97.03%.

The cause lay in the ECO stage. Its sessions read a SPEF of the routed
block in which 2,438 nets that share a cell's name, the hold buffers' and
the lanes' scan clock balance chains among them, stayed without wires::

    [WARNING STA-1652] .../eco.spef line 193391, pin hold_buffer_329_14132:18 not found.

The final stage renames those nets before its extraction, so its SPEF and
the clock report saw the wires, and the ECO stage did not. The lane balance
read lane 1 at SS 29 ps early (the chain's nets at 0.5 fF instead of 0.7
to 2.0 fF), set lanes 1 to 3 later by RVT swaps where lanes 0 and 1 needed
to be earlier, and the shift hold swaps were chosen on the same wrong
delays. The ECO stage also timed both corners in one session, where a
generated clock's latency mixes them. There, the FF hold of ``rst_n`` to
the ``cfg_clk`` register ``axi_wready`` read 6.5 ps against 73.4 ps with
FF alone, so the swap of ``hold13395``, which the worst setup path
(``rst_n`` to ``scheduler.rst``, +10.7 ps) needed, was taken back.

5 ECO stage again
=================

The fix (aa7ac91) moves the renaming into ``flow/net_names.tcl`` and runs
it in every ECO session ahead of the SPEF, and the ECO's timing swaps now
run one corner a session, with a setup target of 16 ps. A session whose log
holds STA-1652 fails the stage. On the log of section 4 that check gives::

    [WARNING STA-1652] .../eco.spef line 193391, pin hold_buffer_329_14132:18 not found.
    FLOW FAIL eco.log: nets left without parasitics

From the same routed database (``droute.odb`` unchanged, copied), the
stages from the ECO on were run again with ``make flow-gds`` on aa7ac91::

    ECO slow: before: setup SS 10.7 ps, hold SS 30.8 ps
    ECO slow: setup pass 1: 6 paths under 16.0 ps, 10 cells swapped
    ECO slow: after: setup SS 17.9 ps, hold SS 30.8 ps
    ECO fast: hold pass 1: 0 swaps taken back (floor 4.6 ps)
    SCAN_BALANCE lane 0: skew with the core SS 86.2, FF 63.9 ps unswapped; SS 75.5, FF 67.5 ps with 2 of 16 buffers in SLVT
    SCAN_BALANCE lane 1: skew with the core SS 83.0, FF 66.7 ps unswapped; SS 75.2, FF 69.3 ps with 2 of 12 buffers in SLVT
    SCAN_BALANCE lane 2: skew with the core SS 64.6, FF 83.7 ps unswapped; SS 73.9, FF 75.3 ps with 3 of 9 buffers in RVT
    SCAN_BALANCE lane 3: skew with the core SS 64.6, FF 81.7 ps unswapped; SS 64.6, FF 76.4 ps with 1 of 8 buffers in RVT
    HOLD_SWAP fast: 18 swaps, 1 endpoints still under 8.0 ps
    HOLD_SWAP fast: align.read_block[220]/SI: 1.6 to 5.4 ps
    HOLD_SWAP check: 18 swaps kept, 0 dropped; func setup WNS at SS 17.9 ps

The final stage's own summary (``FINAL setup WNS 17.9 ps, hold WNS 3.1
ps``) still times both corners in one session, and its hold figure is the
mixed one of section 4.

``make signoff THREADS=8`` on that database (tree of aa7ac91) passed the
own reports (``scan_clk`` 75.5 ps at SS and 76.4 ps at FF) and every check
of the sign-off command but one::

    FAIL  slack        35 of 36 items passed, 1187 s
        fail hold/shift/SS: -0.001984 ns (at least 0), scan_in[2] to gen_rx_lane[2].receive.shift_stage[884]/SI; 1 of 28193 endpoints miss, by 0.001984 ns in all

That path holds only the port's input buffer and one hold buffer, both
RVT already, and lane 2 had taken three RVT balance buffers to reach the
balance's target of 77 ps, which kept 3 ps for the step between the two
extractions. With every net annotated the balance's table now equals the
clock report to 0.1 ps (lane 0 75.5 ps at SS, lane 3 76.4 ps at FF in
both), so the target became 77.5 ps (24682a6), and lane 2 takes two
buffers. From the same routed database again::

    SCAN_BALANCE lane 2: skew with the core SS 64.6, FF 83.7 ps unswapped; SS 68.2, FF 77.2 ps with 2 of 9 buffers in RVT
    HOLD_SWAP slow: gen_rx_lane[2].receive.shift_stage[884]/SI: -12.9 to 3.5 ps

The sign-off of this database, SIGNOFF PASS, is the release run
(runs/release_1_0).

The figures before and after the two fixes are listed in the following
table (sign-off figures where marked).

=============================== ============ ============ ============
Figure                          Section 4    aa7ac91      24682a6
=============================== ============ ============ ============
Func setup, SS (sign-off)       +10.7 ps     +17.9 ps     +17.9 ps
Shift hold, SS (sign-off)       -15.3 ps     -2.0 ps      +3.5 ps
Shift hold, FF (sign-off)       +5.9 ps      +5.4 ps      +5.3 ps
Func hold, FF (sign-off)        +8.1 ps      +8.1 ps      +8.1 ps
``scan_clk`` skew, SS / FF      96.9 / 74.3  75.5 / 76.4  75.5 / 77.2
Timing / balance / hold swaps   0 / 9 / 19   10 / 8 / 18  10 / 7 / 18
=============================== ============ ============ ============
