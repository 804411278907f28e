.. ===========================================================================
.. express_preempt.rst : express preemption below the top class mended
.. ===========================================================================

================================
Express preemption below the top
================================

1 Fault and mend
================

On the RTL of release 2.2 (e85a203) an express class below the top was
picked only once the lanes, the blocks on their way and the preemptable
frame's next four beats fitted in 28 blocks. The framer went on reading
the preemptable frame at two blocks a cycle while the lanes drained 1.5, so
a lower express frame that missed its first look at the count waited for
the end of that frame (design review R-26).

The mend holds the preemptable frame at a beat boundary past its fourth
beat while an express class below the top is eligible but for the commit
limit, and counts for that class exactly which blocks of the frame follow
it (interface specification, section 3.2). Two earlier forms of the mend
were tried on the way and ran the lanes dry:

* e77bb0f held the frame for every express class and kept the old count,
  which took the frame's next two beats, its last beat and END as going
  ahead. A held frame then reached the count of 28 with about 21 blocks
  really ahead, and the express START came ten cycles after the pick.
* 5a9d7ec left the last beat and END out of the count, which still took
  the next two beats as going ahead, about 23 blocks really ahead.

75246c4 counts from the framer's read position and from whether the frame
is held in the cycle before the pick and in the cycle of the pick, and
holds the frame only for the classes below the top, whose count depends on
it. The top class leaves the whole frame out of its count, as before.

2 Runs
======

Every run below used ``+period_ns=0.969697`` and the default seed unless
a seed is named. The runs of e77bb0f to 75246c4 used bench builds that
carried an extra print of scheduler and framer signals, switched on only by
a plusarg of its own and left off in the runs counted here; the print is not
committed. The cut counts are those of ``+case=express_preempt``
(``test=transmit_cases``). For e85a203 and 75246c4 they are with the bench
of f03a5a6, which waits for the far end's second CREDIT block of every
class before the first trial, and for the two others with the bench before
that change (a).

============ ============================ ================================== ==================
RTL          express_preempt cuts         Lanes run dry (``tx_valid`` low)    Result
             (class 1 / 2 / 3, of 8)
============ ============================ ================================== ==================
e85a203      2 / 3 / 8                    none                               BENCH FAIL
e77bb0f      7 / 8 / 8 (a)                express_preempt, delay_bound,      BENCH FAIL
                                          gate, preempt, workload
5a9d7ec      7 / 8 / 8 (a)                gate (cycle 12794), workload       BENCH FAIL
                                          (cycle 60756), one lane-cycle each
75246c4      8 / 8 / 8                    none                               BENCH PASS
============ ============================ ================================== ==================

(a) The first class 1 trial of that bench came before the far end's credit
for class 1, so that frame was not eligible and the class 0 frame went out
whole. Every cut that happened came
after the fourth beat of the class 0 frame.

On 75246c4 every cut came after exactly four beats. The delay_bound case
also offers one-beat class 3 frames a few cycles after a 16-beat class 1 or
class 2 frame was handed over behind a class 0 START, and counts the class 3
frames that started inside the class 0 frame ahead of such a waiting lower
express frame. Its summary lines, with the bound r + Pi + T_fixed:

======================== =========== ============== ====================== ==================
Run                      Frames      Over the bound Met a waiting lower    Largest delay (ns)
                                                    express frame          all / those met
======================== =========== ============== ====================== ==================
delay_bound              238         0              13                     312.24 / 30.06
delay_bound, seed 2      238         0              10                     313.21 / 28.12
delay_bound, seed 3      238         0              14                     314.18 / 28.12
gate                     238         0              16                     312.24 / 29.09
transmit_cases           238         0              11                     317.09 / 29.09
======================== =========== ============== ====================== ==================

The bound is 333.07 ns (332.10 ns in ``transmit_cases``, whose measured
T_fixed differs). With ``+bound_no_lower_backlog`` no lower express frame
is offered, no trial meets the case, and the run ends in BENCH FAIL on that
check, as it must.

On 75246c4 the twelve sign-off runs, ``init_flood``, ``idle_repeats``,
``scan_stopped``, ``transmit_cases`` and ``receive_cases`` pass on the
default seed. ``transmit_cases``, ``workload``, ``gate`` and ``preempt``
pass on seeds 1 to 8, and ``workload`` on seeds 9 to 40 but seed 30, which
fails on the idle group ahead of a START that the commit limit can leave
(listed miss ``bench_idle_gap``, runs/idle_gap); on the RTL of b10adfd
that miss showed on seeds 12, 18, 37 and 40.

3 Not run
=========

The bench is not built for NUM_CLASSES 8, so the cuts of classes 1 to 6
at that setting are not measured. No seed sweep beyond the one above was
run on 75246c4.
