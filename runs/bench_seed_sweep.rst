.. ===========================================================================
.. bench_seed_sweep.rst : bench seeds 41 to 400, findings and fixes
.. ===========================================================================

=====================================
Bench seed sweep after the sixth pass
=====================================

1 Cause
=======

The sixth pass signed off the RTL of c587482 with the bench passing 600 of
600 runs over Verilator seeds 1 to 40. The bench was then swept over seeds
41 to 400, all fifteen runs (the twelve and the three extra runs), to see
what the first forty seeds had not reached. The RTL was not changed.

2 Sweeps
========

Each sweep ran one binary over every run and seed, as ``make bench-seeds``
does (a run passes when its last line is BENCH PASS and it printed no BENCH
FAIL). The sweeps are listed in the following table.

============================ =========== ============ =====================================
Bench                        Seeds       Passed       Failing runs and seeds
============================ =========== ============ =====================================
frozen bench (d95c30f)       41 to 400   5,394/5,400  gate 94, 111; workload 44;
                                                      line_errors 136, 322; preempt 375
window-edge cases (6aef5d4)  1 to 120    1,796/1,800  gate 55, 94, 111; workload 44
strict scoreboard (bf42d56)  1 to 200    2,993/3,000  gate 55, 94, 111; workload 44;
                                                      line_errors 136; reset_core 53, 79
final bench (f8ee74b)        1 to 200    2,995/3,000  gate 55, 94, 111; workload 44;
                                                      line_errors 136
fixed RTL (7090728)          1 to 400    6,000/6,000  none
============================ =========== ============ =====================================

3 Findings
==========

Each failure was traced with probes in a scratch copy of the bench. The
findings are listed in the following table. On the final bench every
remaining failure is a listed item.

============================ =================================================== ========= ==========================
Runs and seeds               Message and cause                                   At fault  Action
============================ =================================================== ========= ==========================
gate 94, 111; workload 44    ``tx_valid`` low on 1 lane-cycle at lane rate       RTL       listed
                             (interface 1.2), always lane 2. On an idle line               (bench_lane_rate_gap)
                             the framer sends a control block alone in its
                             cycle, ahead of the idle group, so a run of
                             CREDIT and ACK blocks supplies one block a cycle
                             against the 1.52 that the lanes drain. The FIFO
                             runs empty on the edge of a take; no block left
                             late.
line_errors 136              Class 3 credits 9 for 8 buffers. A bit slip         RTL       listed, directed case
                             garbles the last beat of a one-beat frame;                    ``+credit_after_lost_beat``
                             ``rx_decode`` holds the START until the beat is               (bench_credit_overtake)
                             complete, and the CREDIT block behind the frame
                             reaches the sequence check first and counts the
                             frame as lost; the frame is then delivered with
                             ``_error`` and its discard credits it again.
line_errors 322              Class 0 credits 34 for 8 buffers. Garbage read      bench,    slip stimulus fixed
                             after the slip, before block lock was lost,         protocol  (db540db); weakness
                             passed its CRC-8 as a CREDIT block naming                     listed
                             number 35 while e was 9.                                      (credit_control_crc8)
reset_core 53, 79            A resent frame matched no expected frame. The       bench     scoreboard fixed
                             strict scoreboard placed a resend behind a frame              (b7368b2)
                             that had not started before the restart.
gate 55                      The pick inversion case found no trial in which     bench     listed
                             class 3 missed the window.                                    (bench_seed_stimulus)
preempt 375                  No second express frame while a frame was           bench     listed
                             suspended.                                                    (bench_seed_stimulus)
============================ =================================================== ========= ==========================

4 Bench changes
===============

The same work added the window-edge cases of the gate run (pick inversion
and the preemptable hold against the delay bound of the specification,
section 5.2), a room-limit case after a restart that cuts frames, a strict
scoreboard for repeats across a link restart with three fault injections
(``+resend_swapped``, ``+stale_duplicate``, ``+hide_resend``), and the far
end's timing of a class set written during a restart wait, which the
interface specification, section 3.3, now states. Two documents were
corrected on the way: delivery is at least once across any link restart
(interface 2.7 and the integration notes), and the R - 1 check applies
behind a preemptable frame of five or more beats (interface 3.2).

5 Candidate RTL fixes
=====================

Both RTL faults had a candidate fix that passed the failing seeds and the
twelve runs in a scratch tree. Both are applied since (753c48f and ec9e018)
and built in the seventh pass (runs/seventh_pass).

* Lane-rate gap: on an idle line with a lane FIFO below three entries, a
  control block takes three idle blocks with it (``tx_framer``). The path
  from the emit decision to the lanes' write enables has 58.5 ps of slack
  at SS on the sixth pass database. The shifted timing makes a race of the
  bench visible in ``scan_stopped`` (seeds 54, 56 and 72 of 41 to 160),
  which must be fixed with it.
* Credit overtake: ``rx_decode`` exports ``start_held`` (a START whose
  first beat is still being packed) and ``rx_frame`` holds a credit event
  while it is set. The path has about 469 ps of slack at SS.

6 Sign-off on the final bench
=============================

The whole ``signoff run`` (``make signoff THREADS=8`` for the scan
simulation and reports, then the run itself) was repeated on the tree of
f8ee74b, with the sixth pass database unchanged. It ended in SIGNOFF PASS
with 28 checks passed, as before::

    PASS  bench        20 of 20 items passed, 621 s
    PASS  coverage     3 of 3 items passed, 1244 s
    PASS  gatesim      24 of 24 items passed, 2422 s
    PASS  mutants      2 of 2 items passed, 3254 s
    PASS  rtl          7 of 7 items passed, 3684 s
    SIGNOFF PASS epimac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage came to 98.7% of lines and 97.0% of branches (98.7% and 97.1%
on the sixth pass bench), and mutants to 28 of 30 and 19 of 20, with the
same survivors 26, 33 and 107. The physical figures are those of the
sixth pass, since the database is the same. The flow's clock tree stage
was not rerun for 4dc1830, which changed only a comment in its script.

7 Sweep of the fixed RTL
========================

The RTL of 2a87f97 carries both fixes and the CREDIT copy rule of interface
section 2.6. Its bench of 7090728 runs the lost-beat case and three false
CREDIT blocks with a good CRC-8 in ``line_errors`` on every seed, aims the
pick-inversion and lower-run trials in ``gate`` and the express pairs in
``preempt`` so that every seed reaches them, and waits in ``scan_stopped``
for the alignment to be lost before it checks the closed frames. The twelve
runs passed in 14.5 to 21.3 s together, the three extra runs passed, and
four ``make bench-seeds`` calls of 100 seeds each (FIRST_SEED 1, 101, 201
and 301) passed 6,000 of 6,000 runs::

    BENCH SEEDS passed 1500 of 1500
    BENCH SEEDS passed 1500 of 1500
    BENCH SEEDS passed 1500 of 1500
    BENCH SEEDS passed 1500 of 1500

The bench of 4a1f6b1 adds to ``short_frames`` chains of one-block frames
of every class back to back from the far end, which catch the lost bypass
of the late sequence update (mutant 32 of the sign-off draw on this RTL).
Its runs passed 300 of 300 over seeds 1 to 20 of every run, and
``short_frames`` over seeds 21 to 400 passed 380 of 380::

    BENCH SEEDS passed 380 of 380

Of the cases kept behind plusargs, ``+room_preemptable_pair`` and
``+lower_run_pair`` (gate) still fail on the default seed as listed, and
``+class_set_at_next_restart`` (reset_lane) passed on seeds 1 to 8 here,
so it no longer showed its reading failing. The bench of 9906a6a aims it
again at the restart wait with ``+class_set_wait_frame``, and with both
plusargs it fails on seeds 1 to 12 as the listed miss (runs/class_set_wait).

8 Not checked
=============

The sweeps ran on the RTL simulation only, not on the netlists. No run
injects two false CREDIT blocks of one class in a row, the residual that
the specification, section 7.5, states, and no run puts a false CREDIT
block on the path from the block to the far end.
