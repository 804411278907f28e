.. ===========================================================================
.. mutant_proofs.rst : equivalence proofs of the three surviving mutants
.. ===========================================================================

===========================================
Equivalence proofs of the surviving mutants
===========================================

1 Cause
=======

The sign-off mutant draw leaves three survivors, numbers 26, 33 and 107 of
its mutants.csv. The bench catches 28 of 30 and 19 of 20, which meets both
bars, but each survivor needs a written reason. Each survivor is therefore
given to a proof that the mutated module equals the module as written at
its ports. The RTL and the draw were not changed.

The three mutants are listed in the following table, as the draw gives
them and as the proofs read them.

====== ============== ==============================================================
Number Module         Change
====== ============== ==============================================================
26     queue_manager  ``next_pointer[48]`` is reset to 1 instead of 0
33     gate_scheduler ``backlog < 0`` becomes ``backlog < -1`` (the draw inverted
                      bit 0 of the constant after it was cut to one signed bit)
107    queue_manager  the write of ``release_next`` into ``queue_head[2]``, taken
                      when a release leaves class 2 non-empty, is not held off by
                      ``rst`` and wins over the reset value
====== ============== ==============================================================

2 Method
========

``formal/mutate.py`` writes the mutated copy of a module into
``build/formal/mutants``, renamed, from the text in ``rtl/``. Each miter
holds the module as written (copy a) and its mutant (copy b) with
``NUM_CLASSES`` at 4, as in the block. Both copies power up in the same
state and ``rst`` is asserted in the first cycle. After that ``rst`` is
free, so a one-cycle reset at any time is covered, as the Epimedium-MAC
integration notes, section 3, allow. Every unit of the block takes its
reset from its own register of ``rst_n``, so one ``rst`` drives every module
of a miter. Every output is compared in every cycle after the first.

The earlier miters held the mutated module alone, with its neighbours'
outputs as free inputs. Mutants 33 and 107 closed there only under an
assumption on those inputs. The present miters instantiate the neighbours
from ``rtl/`` instead, so that the assumption becomes an assertion:

* ``formal/transmit_miter_107.sv`` gives each queue copy its own
  ``gate_scheduler``, ``replay_control`` and ``tx_framer``, because the
  mutant's candidates reach all three through the picks. The mutant's
  scheduler reads the original's gate list macros, which is sound while
  both drive the same macro pins, and that is asserted.
* ``formal/transmit_miter_33.sv`` gives each scheduler copy its own
  ``tx_framer`` and ``frame_store``, and one ``replay_control`` drives the
  link state of both. The frame store takes free writes, so only its read
  return timing reaches the framer. The replay unit's pick inputs are
  free, since its link state does not depend on them.

Every input that no neighbour drives stays free. Registers that only gate
when a pick or a block may happen (the scheduler's gate, shaper, credit and
room registers, the framer's control block choice and frame state) are cut
to free values in the 33 tasks with WALK and COUNT. A cut adds behaviour
and removes none, so a proof with cuts holds for the design.

Strengthening invariants are assertions, so k-induction proves them with
the rest. Ghost registers in the miters (list membership and order for 26,
an unqueued flag for 107, block ledgers for 33) are written from the
original copy's own signals and change no design state. The proofs run
SymbiYosys with smtbmc and yices, memories mapped to registers, each task
under ``timeout 1200`` (``FORMAL_LIMIT``).

3 Results
=========

The runs on the RTL of f6b2d32 (equal to the RTL of the draw for these
modules) are listed in the following table. Times are wall clock of one
task on one machine with at most three solver processes. The earlier runs
from the first record are marked as such.

================================ ==================== ============ ======= =======================================
Task                             Assumption left      Result       Time    Depth or failing assertion
================================ ==================== ============ ======= =======================================
transmit_107:proof               none                 PASS         348 s   k-induction, depth 2
transmit_107:reach (cover)       none                 PASS         56 s    heads apart at step 1, class 2 picked
                                                                           after its first enqueue at step 7
transmit_107:broken (BMC)        none                 FAIL         46 s    ``head_apart`` at step 3, required
transmit_33:walk                 none                 PASS         20 s    k-induction, depth 1
transmit_33:count                walk facts, proved   PASS         10 s    k-induction, depth 1
                                 by transmit_33:walk
scheduler_33:backlog_given       backlog >= 0,        PASS         17 s    k-induction, depth 2
                                 proved above
transmit_33:proof (one miter)    none                 TIMEOUT      1200 s  base case passes to depth 2,
                                                                           induction undecided
transmit_33:walk_broken (BMC)    none                 FAIL         14 s    ``queue_owed`` at step 5, required
transmit_33:count_broken (BMC)   walk facts           FAIL         13 s    ``pending_owed`` at step 1, required
queue_26:proof, depth 2          two contracts        TIMEOUT      1200 s  base case passes to depth 2,
                                 (section 4.3)                             induction undecided
queue_26:proof, depth 1          two contracts        TIMEOUT      1200 s  base case passes to depth 1,
                                                                           induction undecided
queue_26:broken (BMC)            two contracts        FAIL         171 s   ``order`` at step 4, required
107 proof (earlier)              frees queued         PASS         110 s   k-induction, depth 2
26 proof (earlier)               none                 UNKNOWN      11 s    induction fails at the head check
33 proof (earlier)               none                 FAIL         7 s     ``backlog_held`` at step 1
1 caught (earlier, BMC)          none                 FAIL         89 s    ``ports_equal`` at step 2, required
================================ ==================== ============ ======= =======================================

3.1 Commands
------------

Each task ran as ``make formal`` runs it, for example::

   timeout 1200 sby -f --prefix build/formal/transmit_107 formal/transmit_107.sby proof

``make formal`` runs ``formal-caught`` and ``formal-negative`` first, then
every task of ``FORMAL_PROOFS``, and fails unless all of them close. The
whole target was not run as one command; each task was run alone with the
command above, and the times in the table are from those runs.
``make formal-undecided`` runs the proofs that did not close, and
``make formal-given`` the earlier proofs with an assumption or none.

3.2 Runs on the mended RTL
--------------------------

The transmit pick gained the commit limit (``gate_scheduler`` with
``preempt_blocks`` and ``start_waiting``) and the framer its rounds of
CREDIT blocks (``round_timer`` and ``round_owed``). The miters now wire the
new ports as ``epimac`` does, compare the new registers and the
scheduler's held CREDIT copy, and leave the commit-limit registers free in
the walk and count tasks like the other pick gates. ``make formal`` was run
once as one command on the RTL of 8f5d83f, one sby task at a time, and
ended with ``FORMAL PASS`` in 6 min 25 s. The undecided proofs
(``make formal-undecided``) and the variants of ``formal-given`` and
``formal-unconstrained`` were not run again.

================================ ============ ======= =======================================
Task                             Result       Time    Depth or failing assertion
================================ ============ ======= =======================================
formal-caught (mutant 1, BMC)    FAIL         50 s    ``ports_equal`` at step 2, required
transmit_107:broken (BMC)        FAIL         25 s    ``head_apart`` at step 3, required
transmit_33:walk_broken (BMC)    FAIL         6 s     ``queue_owed`` at step 5, required
transmit_33:count_broken (BMC)   FAIL         6 s     ``pending_owed`` at step 1, required
queue_26:broken (BMC)            FAIL         95 s    ``order`` at step 4, required
transmit_107:proof               PASS         141 s   k-induction, depth 2
transmit_107:reach (cover)       PASS         30 s    heads apart at step 1, picked after at
                                                      step 7
transmit_33:walk                 PASS         11 s    k-induction, depth 1
transmit_33:count                PASS         4 s     k-induction, depth 1
scheduler_33:backlog_given       PASS         9 s     k-induction, depth 2
================================ ============ ======= =======================================

4 Findings
==========

4.1 Mutant 107
--------------

The mutant's head of class 2 can differ from the original's only from a
reset until the first class 2 frame joins its list. The mutated write acts
only in the reset cycle, every other register of the class is reset with
it, and the first enqueue writes the head of the empty list in both
copies. The miter keeps a flag, set by reset and cleared by that enqueue,
and asserts that while it is set nothing of class 2 is anywhere in the
transmit path: the queue holds no member, candidate, fetch or pending free
of it, the scheduler picks none, the framer holds none, and the replay
unit's window of class 2 is empty. The earlier assumption, that a class
with an empty list gets no free, is then asserted for class 2 over that
time (``frees_queued``) and proved, and the ports are proved equal with no
assumption left. Its general form, for every class at every time, is not
proved and is no longer needed.

4.2 Mutant 33
-------------

The backlog is proved to be zero or more on the original scheduler with
its framer. Four ledgers, moved by the framer's own events, count the frame
blocks owed in its job queue, in the frames it reads, in the read return
and in its beat buffer, and the walk facts tie each ledger to the stage it
counts. The count then shows that the scheduler's pending count is the sum
of the ledgers plus ``frame_blocks_sent``, so the backlog is never below
zero. It rests on the link state: ``flush`` is only raised with ``link_up``
low, so no block of a cut frame is counted after the pending count is
cleared. Given that backlog, ``scheduler_33:backlog_given`` proves the
ports equal. Both copies of the scheduler see the same inputs in that
task, which holds in the block because the proof shows their outputs equal
in every cycle.

The same invariants in one miter, with both copies and both framers, did
not close in 1200 s. An earlier form of the walk task, which compared the
total with one sum of all four ledgers, timed out at 1200 s as well, and
that sum alone, with every other fact assumed, did not close in 240 s. The
solver closes each ledger and each sum of two ledgers in seconds, which is
why the accounting is split into running totals of two parts.

4.3 Mutant 26
-------------

The miter keeps, for each slot, the class list that holds it, its place in
the order of enqueue and whether its link was written since it joined. It
asserts that every list runs from head to tail in that order, each member
but the tail linked to the next, with no place taken twice, that a valid
fetch pointer is a member of its class, and that the link of slot 48 is the
mutant's reset value only while that link has not been written since
reset. Two contracts of the environment remain as assumptions: an enqueued
slot is in no list and not in the enqueue register, and a release never
takes the slot at a valid fetch pointer. The second is argued from
``replay_control`` in the earlier record (an acknowledgment that frees
frames before any pick since a rewind rewinds the class on the same edge)
and is not proved. The negative task, with the order taken as two places
per link, fails at step 4, so the shape is checked.

The proof stays undecided. Its base case holds, and its induction step ran
out of time at depth 2 and again at depth 1, each after 1200 s. The step
must show that no two members of a class share a place, over 64 slots, and
that the places of a list stay within its length, which for the solver is
a counting argument over every slot. It was not split as the ledgers of
mutant 33 were, for want of time, so mutant 26 keeps its written reason
from the bench probe and the argument in the earlier record, and its
proof is listed in ``FORMAL_UNDECIDED``.
