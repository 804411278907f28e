.. ===========================================================================
.. idle_gap.rst : idle groups ahead of a START under the commit limit
.. ===========================================================================

=============================================
Idle groups ahead of a START under the limit
=============================================

1 Case
======

The line-rate phase of ``test=workload`` fails its idle check on some
seeds: an idle block leaves while a frame of class 0, held by strict
priority and the commit limit, was accepted more than 100 cycles before.
On the RTL of b10adfd the 40-seed sweep (``+verilator+seed+1`` to ``+40``)
fails on seeds 12, 18, 37 and 40 and passes on the other 36, seed 3
included. Seed 12 reports::

   partner cycle 41162: idle block while class 0 frame id 2423 has been
   queued since cycle 40890, 270 cycles (far credit 31, last START seq 58
   at cycle 41157)

2 Trace
=======

The bench of b10adfd was built with the monitor of
``runs/idle_gap_monitor.patch``, which prints the scheduler's and the
framer's state in every core cycle between ``+probe_from`` and
``+probe_to``. It reaches into the RTL by hierarchical names, so it is
kept out of the bench, whose gate-level runs have no such names. Seed 12
around the failing block (A is the commit limit's count, ``lanes`` the lane
fill summed over the four lanes, ``fill`` the four lanes, ``efill`` the
framer's idle group)::

   pc=41145 cok=11111111 elig=00001001 pick=0/0/r0/0  A=26 lanes=18 pend=8  fill=3555 efill=0
   pc=41146 cok=11111111 elig=00000000 pick=1/3/r0/17 A=41 lanes=16 pend=8  fill=3445 efill=0
   pc=41147 cok=00000000 elig=00000000 pick=0/0/r0/0  A=39 lanes=14 pend=21 fill=2444 efill=0
   pc=41148 cok=00000000 elig=00000000 pick=0/0/r0/0  A=38 lanes=17 pend=21 fill=3455 efill=0
   pc=41149 cok=00000000 elig=00000000 pick=0/0/r0/0  A=36 lanes=15 pend=17 fill=3444 efill=0
   pc=41150 cok=00000000 elig=00000000 pick=0/0/r0/0  A=35 lanes=18 pend=17 fill=3555 efill=1

A 7-beat class 3 frame was picked with A at 26, behind two one-beat
frames. The lanes held 14 to 18 blocks, but one lane fell to two, below
the three entries at which the framer tops the lanes up. With a START owed
the framer waited its two cycles and sent one idle group in cycle 41150,
one cycle before the class 3 START reached its output register. The class
0 frame was held by the limit (A above 28) all the while. The lanes never
ran dry.

3 Cost
======

The same build counted the idle groups of the line-rate phase (8,000
cycles, from the phase's first cycle), with and without a START owed.

====== ==================== ========================
Seed   Idle groups          With a START owed
====== ==================== ========================
1      5                    1
5      8                    0
12     11                   3
====== ==================== ========================

An idle group with a START owed delays that START by one block on each
lane, 2.56 ns, so seed 12 lost 7.7 ns of 7,758 ns of line, 0.1%. The other
idle groups went out with no START owed. Specification 5.2 and 7.1 state this, and the workload seeds
stay in as the listed miss ``bench_idle_gap``. The framer's fill rule was
not changed, and no seed beyond 1 to 40 was run.
