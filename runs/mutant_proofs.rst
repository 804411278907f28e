.. ===========================================================================
.. mutant_proofs.rst : equivalence proofs of the three surviving mutants
.. ===========================================================================

==========================================
Equivalence proofs of the surviving mutants
==========================================

1 Cause
=======

The sign-off mutant draw leaves three survivors, numbers 26, 33 and 107 of
its mutants.csv. The bench catches 28 of 30 and 19 of 20, which meets both
bars, but each survivor needs a written reason. A probe build had seen
identical port traces with each mutant and argued why. Each survivor was
therefore given to a proof that the mutated module equals the module as
written at its ports. The RTL and the draw were not changed.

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

The proofs ran on the RTL of c17a06e, which for these modules equals the
RTL of the draw. ``formal/mutate.py`` writes the mutated copy of the
module into ``build/formal/mutants``, with the module renamed, from the
text in ``rtl/``. Each miter in ``formal/`` holds the module as written
and its mutant with every input shared and with ``NUM_CLASSES`` at 4, as
in the block. Both copies power up in the same state and ``rst`` is
asserted in the first cycle. After that ``rst`` is free, so a one-cycle
reset at any time is covered, as the Epimedium-MAC integration notes,
section 3, allow. Every output is compared in every cycle after the first.

The miters assert, besides the outputs, that every register of the two
copies agrees except those that the mutant may change, and give the
condition under which each of those may differ. The SRAM read data, which
the kit's model leaves unknown after a cycle without ``ce_in``, is a free
value in each copy and is compared only where it is used. In the gate
scheduler's proofs the mutant reads the original's gate list macros, which
is sound while both drive the same macro pins, and that is asserted.

The proofs run SymbiYosys with smtbmc and yices, k-induction of depth 2,
with memories mapped to registers. ``make formal`` runs the three proofs,
and a cover run that shows the assumption of 107 still lets its mutant
act, and fails unless all of them close. It first runs ``formal-caught``, which
puts mutant 1 of the draw (``eligible[c]`` no longer gated by
``c < NUM_CLASSES && link_up && job_ready && !class_blocked[c]``) into the
gate scheduler's miter and must find a difference at the ports.
``make formal-unconstrained`` runs the miters with the port comparison
alone and no assumption, and ``make formal-given`` runs the gate
scheduler's proof with its invariant assumed.

3 Results
=========

The runs are listed in the following table. Times are wall clock on one
machine with at most three solver processes.

============================ =============== ============ ======= ===================================
Run                          Assumption      Result       Time    Failing assertion or depth
============================ =============== ============ ======= ===================================
107 proof                    frees queued    PASS         110 s   k-induction, depth 2
107 reach (cover)            frees queued    PASS         13 s    heads apart at step 1, busy flags
                                                                  apart on a filled list at step 3,
                                                                  class 2 released at step 5
107 unconstrained (BMC)      none            FAIL         15 s    ``ports_equal`` at step 4
26 proof                     none            UNKNOWN      11 s    base case passes to depth 2,
                                                                  induction fails at the head check
26 unconstrained (BMC)       none            UNKNOWN      1200 s  steps 0 to 7 pass, step 8 undecided
33 proof                     none            FAIL         7 s     ``backlog_held`` at step 1
33 unconstrained (BMC)       none            FAIL         100 s   ``ports_equal`` at step 4
33 backlog given             backlog >= 0    PASS         17 s    k-induction, depth 2
1 caught (BMC)               none            FAIL         89 s    ``ports_equal`` at step 2, required
============================ =============== ============ ======= ===================================

4 Findings
==========

4.1 Mutant 107
--------------

The proof closes with one assumption on the inputs. A class whose list is
empty gets no free, that is no ``release_valid`` of a nonzero count, no
``done_valid`` and no ``flush`` with its ``cut_classes`` bit. It rests on
the driving modules. ``replay_control`` releases at most
``newest - oldest`` frames, which counts frames picked and not yet
acknowledged. ``tx_framer`` raises ``done_valid`` for the last beat of a
frame that it walks, and ``cut_classes`` for a frame that is active or
parked. Each is a picked frame, and a picked frame stays in its class list
until it is released. This argument is not itself proved.

Without the assumption the difference reaches the ports in four cycles. A
reset meets a release of class 2, so the mutant's head of class 2 keeps a
slot while the original's is 0. In the next cycle a flush cuts class 2
although its list is empty, and its free count becomes 1. A class 2 frame
is then enqueued while ``pick_slot`` names the mutant's stale head, so the
mutant marks the head busy and the original does not. The original frees
the frame a cycle earlier, and ``released_valid`` differs.

4.2 Mutant 33
-------------

With ``frame_blocks_sent`` free, the backlog is -1 in the first cycle after
reset (one block reported sent and none picked), the mutant keeps 511
pending blocks, and ``control_fits`` differs three cycles later. The
framer cannot report a block of a frame that was not picked, but that is
a property of ``tx_framer`` and the frame store, which the miter does not
hold. Given the backlog as zero or more, the miter closes, so that single
invariant is what the proof lacks. Proving it needs ``tx_framer`` in the
model with an accounting of the blocks still owed for each job, which was
not done.

4.3 Mutant 26
-------------

The base case holds for two cycles, but the induction step starts from a
state that is not reachable, in which the link of the head of class 2
still points to slot 48 from an earlier list while the tail of class 2 is
another slot. The invariant that slot 48 is never ahead of its tail while
its link is unwritten needs the shape of every list (each member linked to
a member of its own class, in order) and two contracts of the environment:
an enqueued slot is in no list, and a release never removes the slot at a
valid fetch pointer. Neither was written.

If a late acknowledgment after a rewind could release the head of a class
while its fetch pointer, reset to that head, was still valid, the fetch
pointer would stay on the freed slot, and the next fetch after the list
refilled would read the link that mutant 26 changes. A reading of
``queue_manager`` and ``replay_control`` found that it cannot happen: any
acknowledgment that frees frames while no frame has been picked since the
rewind rewinds the class again on the same edge as the release, so the
release count reaches the queues only after the fetch pointer is cleared,
and every later release follows a pick, which follows a fetch that moved
the pointer off the head. A directed probe in a copy of the bench (60
sweeps of one acknowledgment moved a cycle at a time across a timer
replay, on RTL equal to that of 6e85794) reached the window 6 times, each
with a rewind in the same cycle, and its monitor of a release at a valid
fetch pointer never fired. The same monitor fired at once on a copy of
``queue_manager`` with the pointer reset's condition removed, which then
delivered 187 frames for 183 accepted. The argument is not a proof, and
it leaves a weakness: the release rule itself has no guard against the
fetch pointer, so its safety rests on ``replay_control`` raising the
rewind on the same edge as the release for every overtaking
acknowledgment.
