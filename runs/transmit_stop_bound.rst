.. ===========================================================================
.. transmit_stop_bound.rst : transmit stop and top-class delay bound mends
.. ===========================================================================

===============================================
Transmit stop and top-class delay bound mends
===============================================

1 Faults
========

The hold of design review R-26 brought three faults, each seen at the
ports of the RTL of release 2.3 (75246c4).

* R-27. A preemptable frame that resumed with only its last beat left was
  held for a waiting express frame. The framer's ``last_read`` counted the
  held beat as read, so ``preempt_busy`` fell and a second preemptable
  frame was picked. That frame took the head of the framer's queue, which
  the park needs, so neither the held beat nor the express frame ever left.
* R-28. The top class's count took off every preemptable block passed,
  whichever frame it belonged to, so it fell short of the blocks of the
  frame in flight. A lower express class, counted exactly from the read
  position, then passed first and was picked ahead of a waiting top-class
  frame.
* R-29. A top-class frame that became a candidate just after a lower
  express frame had suspended a preemptable one found that frame and the
  suspended remainder in its room, two items where specification 5.2
  counts one.

2 Mends
=======

The mends are in bc4b26a. ``last_read`` leaves out the cycles in which
``hold_read`` keeps the last beat. Jobs and beat tags carry a tracked bit
and a one-bit epoch, and ``preempt_blocks`` takes off only the blocks of
the tracked frame. While a preemptable frame is in flight, an express
class below the top is checked against R - 1 - 41 n, with n the express
classes above it, so a higher express frame finds room for its own frame
beside the remainder. The reference model's pick and its self-test follow
the reserve, and the self-test fails with the reserve taken out.

3 Cases
=======

Two transmit cases were written from interface 3.2 and specification 5.2
apart from the RTL (1797548).

* ``preempt_stop``: class 3 preemptable and class 2 express, classes 0
  and 1 in all four mixes, frames of 1 to 16 beats back to back at line
  rate with the gates open, 100,000 cycles a mix. It fails when no frame
  block leaves for 2,000 cycles while a frame waits, or when an offered
  frame is not delivered.
* ``delay_bound_lower``: the list of specification 5.2 (400 ns open, 200
  ns closed), class 3 periodic and express, class 2 preemptable, class 1
  express and class 0 either, with 7-beat and 9-beat top frames. Each top
  START must come by r - D_c plus the START delay of a lone frame, with r
  from the reference model (tests/cases/bound_lower_top7.json and
  bound_lower_top9.json). The case counts the trials in which a lower
  express frame was picked just ahead of the top frame with a preemptable
  frame suspended, and fails if none was. ``+bound_no_lower_backlog``
  leaves no such trial and fails that count.

The results are listed in the following table (default seed unless
named).

================================== ===================================== ======================================
Case                               RTL of 75246c4                        RTL of bc4b26a (bench of aa18b12)
================================== ===================================== ======================================
``preempt_stop``                   4 of 4 mixes stop, seeds 1 to 4 too   0 of 4 stop, longest gap 36 cycles;
                                                                         seeds 1 to 4 pass (28 to 36 cycles)
``delay_bound_lower``              every class set fails, 4 / 3 / 4 / 4  0 over the limit in 768 trials, 115
                                   STARTs over the limit, the first      met the case, latest START 306.42 ns
                                   332.61 ns against 315.77 ns; seeds 1  against 316.74 ns; seeds 1 to 4: 0
                                   to 4: 9 to 20 over the limit          over, 92 to 103 met the case
``delay_bound``                    pass, largest 312.24 ns against       pass, largest 316.12 ns against
                                   333.07 ns                             332.10 ns
``express_preempt``                pass                                  pass, classes 1 to 3 cut after four
                                                                         beats in 8 of 8 trials
================================== ===================================== ======================================

The 75246c4 figures are from the bench of 1797548 on that RTL. All 17 runs
of ``make bench`` and ``make bench-extra`` pass on bc4b26a with the bench
of aa18b12.

4 Not run or still open
=======================

* NUM_CLASSES 8: the bench cannot be built for it, so the eight-class
  form of R-29 (class 4 express below a preemptable class 6) is not run.
* The lone-frame START delay that sets the limit of
  ``delay_bound_lower`` is the largest of twelve lone frames measured for
  each class set, and it moves by about 2 ns between sets, as much as the
  misses of R-29. The case's count of trials that met the case is judged
  from far-end timing, not from the pick.
* ``preempt_stop`` catches a stall of 2,000 cycles or more. A shorter one
  is caught only by the lane-rate check, and the case runs no retried
  class, gate list or restart.
