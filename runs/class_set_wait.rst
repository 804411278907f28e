.. ===========================================================================
.. class_set_wait.rst : class set written during a restart wait
.. ===========================================================================

=======================================
Class set written during a restart wait
=======================================

1 Case
======

A write to ``CLASS_CFG`` during the wait of a link restart takes effect
when that wait ends (interface specification, section 3.3). The block
loads its working copy of the class set while ``link_up`` is low, and the
far end model takes a set written during its wait in ``go_up``. The older
reading, in which the far end holds such a set until its next restart,
is kept behind ``+class_set_at_next_restart``.

Under that reading ``test=reset_lane`` failed on the RTL of c587482 with
``design to far end: class 1 frame id 975 delivered again``. On the RTL of
2a87f97 the same case passed on seeds 1 to 8, and the change had not been
traced. The RTL was not changed for this record.

2 Cause
=======

The ``reset_lane`` phase with ``rx_clk3`` stopped pulses ``rst_n``, takes a
class 1 frame on ``fab_tx`` while both ends wait, writes the class set at
both ends and then lets ``rx_clk3`` run. The write still lands inside the
wait of both ends on the present RTL. What changed is the time at which the
block sends the frame.

Since 980fadc the block acts on a CREDIT block only together with the copy
of its class received before it, so the first CREDIT block after a restart
is only kept (interface specification, section 2.6). The first new frame
of a class therefore waits for the far end's second CREDIT block, one
``ACK_INTERVAL`` (64 cycles) after the first. ``take_class_set`` writes
``CTRL.restart`` as soon as ``STATUS.link_up`` reads 1, 30 to 43 cycles
after the far end came up, so the frame leaves only after the restart,
when both ends hold the new set.

A probe copy of the bench (scratch, not committed) printed the far end's
restarts and STARTs, the write of ``CTRL.restart`` and ``credit_ok[1]`` of
the scheduler. It was built on three RTL trees with the present bench and
run with ``+class_set_at_next_restart``. The results are given in the
following table (cycles of seed 1).

======= ========== ============ ================ ============= ============
RTL     Far end up CTRL.restart Far end restarts Class 1 START Seeds 1 to 8
======= ========== ============ ================ ============= ============
753c48f 19905      19940        19958            19950         6 fail
980fadc 19904      19934        19954            20147         8 pass
2a87f97 19905      19940        19958            20151         8 pass
======= ========== ============ ================ ============= ============

On 753c48f, the last RTL before the copy rule, ``credit_ok[1]`` rose 3
cycles after ``link_up`` and the START reached the far end 2 to 10 cycles
before the far end restarted. On seeds 2 and 5 the margin was 2 cycles and
the restart cut the frame before its END, so those seeds passed. On
980fadc and 2a87f97 the START came 158 to 219 cycles after that restart.
The failure on c587482 was therefore a race of a few cycles, which the
copy rule closed without touching the class set path.

3 Aimed case
============

``+class_set_wait_frame`` (bench of 9906a6a, off in every normal run) adds
a phase at the end of ``reset_lane``. It stops ``rx_clk3`` and pulses
``rst_n``, so every class is plain, and takes a 64-byte class 1 frame on
``fab_tx``. The default set, which retries class 1, is then written at
both ends inside the wait. The far end drops its ACKs of class 1, the bench
waits until the frame is delivered and then writes ``CTRL.restart``. After
the restart the ACKs go out again, and the block's resend of the frame is
awaited before new traffic.

Under interface section 3.3 both ends retry class 1 from the end of the
wait, so the resend is the at-least-once delivery of section 2.7. Under the
older reading the far end sends no ACK for the frame and takes the resend
as a second delivery.

Each check of the phase was seen to fail on a bad input in a scratch copy
of the bench, seed 1, as listed in the following table.

======================================= ===================================================
Bad input                               Message
======================================= ===================================================
set written after the link came up      ``class set written outside the restart wait
                                        (STATUS 0000003f, far end link_up 1)``
check taken right after ``rst_n``       ``the far end had not restarted before the class
                                        set was written``
far end drops the frame's STARTs        ``class 1 frame id 1605 not delivered before
                                        CTRL.restart``
ACKs kept, restart 400 cycles later     ``class 1 frame id 1605 not sent again after
                                        CTRL.restart, its ACKs held back``
======================================= ===================================================

4 Results
=========

The bench of 9906a6a on the RTL of 2a87f97 was built with ``make
build/bench/epimac_tb`` and run as follows, for seeds 1 to 12::

    build/bench/epimac_tb +verilator+seed+N +test=reset_lane +period_ns=0.969697 +class_set_wait_frame
    build/bench/epimac_tb +verilator+seed+N +test=reset_lane +period_ns=0.969697 +class_set_wait_frame +class_set_at_next_restart
    build/bench/epimac_tb +verilator+seed+N +test=reset_lane +period_ns=0.969697 +class_set_at_next_restart

The results are given in the following table.

=============== ==================================================== ==========
Far end         Plusargs                                             Seeds 1-12
=============== ==================================================== ==========
section 3.3     ``+class_set_wait_frame``                            12 pass
older reading   ``+class_set_wait_frame +class_set_at_next_restart`` 12 fail
older, unaimed  ``+class_set_at_next_restart``                       12 pass
=============== ==================================================== ==========

Every failing seed gave ``BENCH FAIL 1 check(s)`` with ``design to far end:
class 1 frame id N delivered again``, where N is the aimed frame.

The aimed frame's START reached the far end 103 to 431 cycles after the far
end came up, and it was delivered 3 or 4 cycles later. Seed 1 prints::

    class set wait: far end up at cycle 33867, frame id 1605 START at cycle 34037, delivered at cycle 34040
    BENCH PASS

and with the older reading::

    design to far end: class 1 frame id 1605 delivered again
    BENCH FAIL 1 check(s): design to far end: class 1 frame id 1605 delivered again

The older reading thus fails again on the present RTL and stays in as the
listed miss. The normal runs are unchanged. ``make bench`` gave BENCH PASS
on all twelve runs, ``make bench-extra`` on all three, and ``make
bench-seeds RUNS="reset_lane scan_stopped" SEEDS=20`` gave
``BENCH SEEDS passed 40 of 40``.

5 Not checked
=============

Only a class that the new set makes retried is aimed. A class that the set
makes plain during the wait gives no second delivery under the older
reading, and it would show only as a missed frame after a loss on the line,
which no run injects. Frames from the far end to the block of a changed
class are delivered once under both readings, so they do not tell them
apart. The runs are on the RTL simulation only, over seeds 1 to 12, and
the probe builds of 753c48f and 980fadc were scratch copies.
