.. ===========================================================================
.. release_2_6.rst : the mends of R-30 to R-32 and their layout
.. ===========================================================================

===========
Release 2.6
===========

1 Mends
=======

Release 2.6 is the RTL of release 2.4 (bc4b26a) with three mends found at
the ports, design review R-30 to R-32. Each has a bench case that fails on
the RTL of bc4b26a.

* R-30, decoder. After a link restart at eight classes the far end's
  answer INITs came between the blocks of its back-to-back rounds. An INIT
  at the head of the ACK and INIT queue waits for the CREDIT entries that
  arrived before it, for up to NUM_CLASSES + 1 cycles, while the four
  reads let through before the hold still deliver two blocks each. The
  eight-entry queue reached nine, and the INIT written over left every
  later CREDIT entry waiting for good. The queue now holds 12 entries (the
  hold level of four and eight events on their way), and an INIT with
  ``waiting`` clear that equals the last INIT decoded is dropped, since the
  link logic ignores it. Without that drop, a unit model of the decoder at
  line rate put 23 blocks of backlog into a lane for 60 cycles of answers
  and 44 for 120, against 32 entries; with it, at most 3 for 240 cycles.
* R-31, pick. The reserve of R-29 keeps a lower express frame from cutting
  a preemptable frame where the room is short. Once that frame's last beat
  was read, the next frame of the higher preemptable class won the pick,
  so the express frame waited for a second item. An eligible express class
  now wins the pick over every preemptable class and every RESUME, which
  matches the interferers that specification 5.2 gives each class.
* R-32, framer. A control block sent while the idle group waited for an
  owed START restarted that wait, and two control blocks put one block a
  cycle on the lanes against the 1.5 that they take at line rate, so a lane
  ran dry for one lane cycle. A control block no longer restarts the wait,
  and one sent when the group is due carries three idle blocks.

The RTL of these mends is d620be1. Its bench cases came from a second
writer, from the specification (001377d, 4453a30, 6921509).

2 Bench
=======

The bench of d5274d2 was built on the RTL of d620be1 and, for the new
cases, on the RTL of bc4b26a.

========================================== ============================== ==============================
Run                                        RTL of bc4b26a                 RTL of d620be1
========================================== ============================== ==============================
``make bench`` (12 runs), default seed     11 pass, ``gate`` fails the    12 pass
                                           express-first trials
``make bench-extra`` (5 runs), default     4 pass, ``transmit_cases``     5 pass
seed                                       fails the new checks
``restart_eight``, default seed            48 of 384 link-ups hung        pass, seeds 1 to 8 too
``restart_eight_express``, default seed    43 of 384 link-ups hung        pass, seeds 1 to 4 too
``delay_bound_express``, default seed      5 of 423 STARTs over, 327.76   0 over, 296.73 ns against
                                           ns against 314.49 ns           317.40 ns
``pick_priority`` express-first trials     6 of 6 fail                    pass
``transmit_cases``, seeds 1 to 8           seed 1 fails (dry lane)        8 pass
``workload``, seeds 1 to 40                6 fail (``bench_idle_gap``)    19 fail (``bench_idle_gap``)
The other fifteen runs, seeds 1 to 4       not run                        60 of 60 pass
========================================== ============================== ==============================

The new checks on the RTL of bc4b26a come from the case writers' runs on
their branches (restart_eight with ``make bench-eight``; the transmit
cases with the bench of 4453a30). The workload sweep was also run on the
RTL with only the decoder and pick mends, which failed the same 6 seeds as
bc4b26a, and on the RTL with only the framer's mend, which failed 17 of
seeds 9 to 40, the same seeds as d620be1. The framer's mend is therefore
what makes ``bench_idle_gap`` more frequent. Its idle group now goes out
on time where a control block used to put it off, and the workload check
counts every idle block while a class 0 frame has waited more than 100
cycles.

``delay_bound_lower`` was adapted to the new pick, since a backlogged
express class 0 now always goes first. On the RTL of d620be1 every
variant met a lower express frame picked just ahead of the top frame with
a preemptable frame suspended 91 to 111 times a seed, and no top-class
START went over its limit on the default seed and seeds 1 to 8.

3 Layout
========

A clean clone of main at d620be1, whose ``build/`` was a link to an empty
folder, ran the flow from synthesis at 14 threads, ``make flow-hold`` and
then ``make flow-gds flow-picture``, the flow part of ``make signoff``.
Release 2.5's column is from runs/release_2_5.

============================== ================= =================
Stage                          Release 2.5       Release 2.6
============================== ================= =================
Cells after synthesis          88,851            88,485
Scan flops                     13,899            14,033
Placement WNS / TNS            -11.4 / -477.8 ps -20.0 / -471.1 ps
Clock trees WNS / hold         -25.5 / -10.6 ps  +0.6 / -17.7 ps
Global route WNS / hold        -10.0 / +3.8 ps   +9.0 / -2.3 ps
Global route overflow          0                 0
Shift hold buffers             2,232             2,328
Shift hold after repair, SS/FF --                +28.4 / +8.6 ps
Detailed route                 0 violations      not ended
============================== ================= =================

Global routing's congestion report (``build/flow/route.log``)::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        721572   337202     46.73%    0
   M3        945615   412541     43.63%    0
   M4        745103   168737     22.65%    0
   M5        728032    60939      8.37%    0
   M6        584395    82315     14.09%    0
   M7        379416      586      0.15%    0

Detailed routing was stopped by the kernel's out-of-memory killer at
07:18, in its second iteration (22,929 violations left at 50%), with the
router at 36.4 GB and a bench compile of the sign-off command beside it::

   Out of memory: Killed process 4136 (openroad.bin) total-vm:38001844kB,
   anon-rss:36425772kB

At 14 threads the router needs about 36 GB, so it must run alone on the
48 GB machine. The stages up to the shift-mode hold repair stand in the
clone's ``build/flow``, and the flow goes on from detailed routing.

4 Not run
=========

Detailed routing, the ECO, final and GDS stages, the whole ``signoff
run`` with the record, ``signoff run --release``, the netlist
simulations, the own scripts and the view checks have not been run on
release 2.6, so it is not signed off.
