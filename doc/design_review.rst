.. ===========================================================================
.. design_review.rst : review findings against the plan and their cover
.. ===========================================================================

============================
Epimedium-MAC design review
============================

The plan of ``epimac`` was reviewed before design work by working concrete
cases through it: area and pins against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Every finding below was shown by a failing case, taken into the
design and given a test or run. No target was relaxed. Rows DR-1 to DR-14
come from the review of the plan, and rows R-1 to R-6 from a second reading
of the revised plan. Any later change to the architecture is reviewed the
same way and adds its rows here. Rows R-7 to R-12 come from the bench's seed
sweep after the sixth pass, from the reading of section 3 below and from
the link model. Rows R-13 to R-24 are faults found at the ports of release
1.0 and in its floorplan check, each mended in the RTL or the flow and
covered by a directed bench case, or for R-24 by the floorplan check, that
fails on release 1.0. Row R-25 is a fault that came with the mend of R-16,
and R-22 was widened after its mend had stopped the express classes below
the top from preempting. Their cases fail on the RTL of release 2.0. Row
R-26 is a change of the architecture that the widened R-22 left, which
holds a preemptable frame at a beat boundary while an express frame waits.
Rows R-27 to R-29 are faults that came with R-26, and their cases fail on
the RTL of release 2.3. Rows R-30 to R-32 are faults found at the ports of
the RTL of release 2.4, and their cases fail on that RTL.

A serious finding loses or corrupts data, hangs the link or misses a target.
A moderate one gives a wrong outcome in a corner case or leaves a figure
without a defined measurement. In the fix column a bare section number
refers to the Epimedium-MAC interface specification, and a specification
section to the Epimedium-MAC specification. Bench runs are named by their
``test`` plusarg, and each ends with ``BENCH PASS`` only when every check
held. Murphi properties are named by their model (``model/link.m`` for the
block exchange between two ends, ``model/replay.m`` for the transmit queue
and replay pipeline), and ``make model`` checks them.

1 Findings
==========

The findings are listed in the following table.

====== ============================================== ========= ============================================== ====================================
ID     Failing case                                   Severity  Fix                                            Covered by
====== ============================================== ========= ============================================== ====================================
DR-1   Lane 2 holds write pointer 40 and read pointer serious   Each lane buffer is reset by a handshake that  ``bench test=reset_lane``;
       38 when ``rx_rst_n2`` alone is asserted. The             clears the read side first and releases the    ``bench test=reset_core`` (one-cycle
       write pointer jumps to 0, four Gray bits                 write side on a synchronized acknowledge       pulse); assertion that the core-side
       change on one edge, the core sees a fill of up           (section 5.1).                                 fill never exceeds 32
       to 49 and then reads 26 stale blocks. A
       one-cycle ``rst_n`` can reset the read side
       only.

DR-2   Lane 1 is reset while a class 2 frame is       serious   On alignment loss every open frame is closed   ``bench test=reset_lane`` (reset
       suspended under an open express frame. The               with ``_eop`` and ``_error``, both CRC         during a preempted frame)
       rest of both frames lay behind the dead lane,            contexts are cleared, and blocks are discarded
       so neither ends, and the next ``_sop`` lands             until a START after realignment.
       inside them.

DR-3   With 24 ns left in the slot a 23 ns            serious   The pick counts from a line-free time referred ``bench test=gate`` (last block of
       preemptable frame starts, an 11 ns express               to the pins. A frame starts or resumes only if every frame before its gate close)
       frame preempts it after 64 bytes, and it ends            it ends before its gate closes, and an express
       8 ns after its gate closed. ACK blocks and the           frame preempts only if the remainder still
       lane FIFO backlog were not seen by the pick.             fits.

DR-4   Class 3 sends 100 to 103 and stops. The START  serious   A replay timer per retried class               ``bench test=replay`` (exactly once,
       of 103 is corrupted, so no later frame shows             (``REPLAY_TIMEOUT``), and the cumulative ACK   all 64 descriptors free at the end);
       the gap and its descriptor is held forever. A            of every retried class repeated while the link ``link.m`` liveness "link can
       lost final ACK does the same.                            is idle (``ACK_INTERVAL``).                    drain"; ``replay.m`` liveness
                                                                                                               "queues can drain"

DR-5   Markers were inserted after the transmit       serious   Markers bypass both scramblers. They are       ``bench test=skew``
       scrambler but searched for after the receive             inserted after the scrambler without advancing
       descrambler, so none is found and the lanes              it and detected before the descrambler, whose
       never align.                                             input and history skip them.

DR-6   The change time falls 3,000 ns into a 10,000   moderate  The time left is the earlier of the slot end   ``bench test=gate`` (swap inside a
       ns slot. A frame picked just before it runs              and the change time. Entry 0 of the new list   slot, admin write every cycle around
       into new entry 0 with its gate closed, and an            is read before the change, and admin writes    it)
       admin write in flight lands in the new                   until the swap get SLVERR.
       operational list.

DR-7   With ``fab_rx_credit`` withheld or             serious   Receive credits per class are returned in      ``bench test=backpressure``;
       ``fab_rx_ready`` low the far end keeps                   CREDIT blocks. ``fab_rx_ready`` may stay low   ``link.m`` "credit never above the
       sending, and the 32-block lane buffers                   for ``RX_READY_MAX`` (40 cycles, specification far buffers" and "frame sent without
       overflow after about 80 cycles, losing every             section 7.4), beyond which whole frames are    a fabric buffer"
       class and the alignment.                                 dropped, closed, counted and NAKed.

DR-8   Next pointers and the free list in the         serious   Next pointers and the free bitmap are in       ``bench test=short_frames``;
       single-port 64x28 macro cost a one-beat frame            flops. The macro holds only the frame fields,  ``bench test=workload`` (no idle
       4 to 7 accesses in 3.3 cycles of line time, so           written once at ingress and read once at head  block while a frame is eligible);
       the link runs at 47 to 83%.                              or replay.                                     ``replay.m`` "table entry read
                                                                                                               before it was written" and "every
                                                                                                               descriptor has exactly one owner"

DR-9   A 256-byte frame with its CRC written into the serious   The framer computes the CRC as the beats are   ``bench test=short_frames`` (249 to
       store needs a 17th beat, which lands in the              read and sends it in END, so the store holds   256 bytes in adjacent slots with a
       next descriptor's slot.                                  payload only and a replay sends the same CRC.  NAK replay); ``replay.m`` "beat read
                                                                                                               from a slot that another frame
                                                                                                               wrote"

DR-10  A preemptable frame cut after 9 blocks leaves  serious   Fragments are cut only on 128-bit beat         ``bench test=preempt``;
       half a beat in the receive packer when the               boundaries, and ``fab_rx_empty`` is non-zero   ``bench test=gate`` (frames rebuilt
       express START arrives, and the port cannot               only with ``_eop``. The delay bound counts the byte for byte)
       mark a half beat in mid-frame.                           extra block.

DR-11  An event in a core cycle without a ``cfg_clk`` moderate  Counters run on ``core_clk`` in the unit that  ``bench test=registers`` (events in
       edge is not counted, and two events in                   raises the event and are read over same-family both ``cfg_clk`` phases and back to
       adjacent cycles count as one.                            paths.                                         back)

DR-12  At line rate 16-beat frames take about 1,403   moderate  ``cycles_per_kbeat`` measures datapath         ``bench test=workload`` (``FIGURE
       cycles per 1,000 fabric beats because of                 capacity with the lane partner taking a block  cycles_per_kbeat`` and the
       START, END, marker and control blocks, above             on every lane each cycle. A second phase at    idle-block assertion)
       1,320 for a reason the datapath cannot change.           line rate checks that no idle block leaves
                                                                while a frame is eligible.

DR-13  The macros alone draw 41 mW (1.56 W/mm2), 3.4  serious   Sources spread over a 16 um pad at each bump   grid analysis at the floorplan with
       W/mm2 over the frame store. Point feeds at a             site, the frame store split into two groups    macro currents alone, under 1.6%;
       50 um bump pitch give about 3.6% on average              with logic between them, and straps sized from ``signoff run --only power,ir`` on
       and 5.7% over the store, against 3%.                     a power density map. The second pass added an  the routed database. After the
                                                                M7 pair per gap and M9 straps at half pitch.   second M7 pair and the M9 straps at
                                                                                                               half pitch, fed under 16 um pads
                                                                                                               (runs/second_pass): 0.42% at the
                                                                                                               floorplan, 1.72% (VDD) and 2.10%
                                                                                                               (VSS) routed, with the workload's
                                                                                                               activity: closed

DR-14  A divider flop and its own tree put            serious   ``cfg_clk`` is the output of an ICG on the     insertion report after the first
       ``cfg_clk`` insertion at 630 to 690 ps at SS.            core tree, open every second cycle (``-edges   tree at SS (``cfg_clk`` 420 ps,
       Clocking it from the root mux gives 385 to 445           {1 2 5}``), so its insertion is the core's     ``core_clk`` 350 ps); hold at FF on
       ps and puts the cfg registers 85 to 145 ps               plus one gate.                                 core-to-cfg paths in
       after the core registers.                                                                               ``signoff run --only timing``. On
                                                                                                               the frozen RTL's final database
                                                                                                               (runs/frozen_rtl_routed): cfg_clk
                                                                                                               294.1 ps, core_clk 340.1 ps at SS,
                                                                                                               hold at FF clean in the whole run

R-1    A reset at one end leaves the ends with        serious   A lane reset alone keeps the receive sequence  ``bench test=reset_lane``;
       different sequence numbers. After                        and credit state (section 5). ``rst_n`` starts ``bench test=reset_core``;
       ``rx_rst_n2`` alone cleared the receive                  a link restart whose INIT exchange restarts    ``link.m`` with a reset at either
       sequence state, the far sender replays 37 and            sequence numbers and credits at both ends.     end, "frame delivered out of order,
       the receiver NAKs 0 outside the window                   INIT carries restart tags, so a stale INIT     twice or after a loss" and liveness
       forever. ``rst_n`` on one chip does the same.            never ends the wait (sections 2.3 and 2.7,     "link can drain"
                                                                specification section 8.2).

R-2    ACK, NAK, CREDIT and START fields had no error serious   A CRC-8 on every control block, and the START  ``bench test=replay`` (corrupted
       check. ACK 11 flipped to 15 frees 12 to 15,              class, express bit and sequence number folded  ACK, CREDIT and START fields);
       and a changed START class passes the frame               into the initial value of the frame CRC-32     ``bench test=line_errors``;
       CRC.                                                     (sections 2.3 and 2.4).                        ``link.m`` "frame delivered out of
                                                                                                               order, twice or after a loss" with
                                                                                                               corrupted fields

R-3    Credits spent on dropped or lost frames never  serious   Credits are cumulative 8-bit totals repeated   ``bench test=replay``;
       came back. A damaged START of frame 10 lost 8            while idle. A new frame is charged once and a  ``bench test=backpressure``;
       credits for good, and a replay also waited for           replay never. Lost frames of classes that are  ``link.m`` "receiver credit total
       credit.                                                  not retried are credited from the START number matches its free buffers" and
                                                                or the CREDIT block's next transmit number,    liveness "link can drain"
                                                                and errored copies of retried classes are not
                                                                credited (section 2.6). Only classes that are
                                                                not retried skip numbers on a CREDIT block,
                                                                and a replay that finds no free fabric buffer
                                                                is NAKed (section 2.6, specification section
                                                                8.2).

R-4    One stopped recovered clock held the whole     serious   The core and cfg domains leave reset without   ``bench test=reset_lane``
       core and its registers in reset through the              waiting for the lanes, and each lane completes (``rx_clk3`` stopped during an
       lane handshake.                                          its own handshake (sections 5 and 5.1).        ``rst_n`` pulse)

R-5    A second express frame started while a         serious   The remainder check applies to every express   ``bench test=preempt`` (second express
       preemptable frame was suspended skipped the              frame and control block sent while a frame is  frame while suspended); ``bench test=gate``
       remainder check. The suspended frame could               suspended (section 3.2).
       then miss its gate close and block every
       preemptable class.

R-6    The receive latency budget left out the wait   serious   END is sent before the last beat and carries   ``bench test=latency``
       for END. A last beat waiting for END in the              the CRC and the last beat's empty count, so
       next group took 17.7 cycles, and 20.4 with a             the last beat leaves once its own data is
       marker group between.                                    decoded (section 2.4).

R-7    A CREDIT block that passed its CRC-8 by chance serious   A CREDIT block acts only together with the     ``bench test=line_errors`` (false CREDIT
       after a bit slip (line_errors seed 322 of the            copy before it of its class. The total that    blocks with a good CRC-8 for a class that is
       frozen bench) named transmit number 35 while e           leaves fewer frames to start is taken, and     not retried and a retried one); ``link.m``
       was 9. The block credited 26 frames of class             lost frames count only when both name the      with ``CREDIT_COPIES``
       0, and the far end held 34 credits for 8                 number (section 2.6, specification section
       receive buffers.                                         7.5).

R-8    In the first form of the R-7 rule the smaller  serious   Each total is judged by itself minus n, and a  ``bench test=line_errors`` (false total at a
       of the two totals was judged by their own                total below the frames charged counts as no    headroom below zero, which fails on the
       difference. While the sender's headroom was              credit (section 2.6).                          RTL of 980fadc); not reached by ``link.m``
       below zero, a false total about 128 below the
       kept one counted as smaller and gave up to 127
       credits.

R-9    With a false CREDIT block in ``link.m``, a     serious   A START of the class makes the kept number     ``link.m`` (``START_STALES_COPY``)
       kept transmit number left 128 or more frames             stale (section 2.6).
       behind, repeated by the false block, read as
       ahead of e and counted frames as lost.

R-10   A CREDIT block right behind a one-beat frame   serious   ``rx_frame`` takes a CREDIT block's transmit   ``bench test=line_errors`` (lost beat with
       whose data block was lost reached the sequence           number only while no START waits for its first two CREDIT blocks behind the frame, every
       check while the START still waited for its               beat, so the START counts first, as section    seed)
       first beat, so the frame counted as lost and             2.6 assumes.
       was credited again after its delivery with
       ``_error``. The far end held 9 credits of
       class 3 for 8 receive buffers (line_errors
       seed 136).

R-11   On an idle line the framer supplied one        moderate  A control block on an idle line takes three    ``bench test=gate`` and ``test=workload``
       control block a cycle against the 1.52 that              idle blocks with it while a lane FIFO is low   (``tx_valid`` at lane rate), seeds 1 to 400
       the lanes drain, so ``tx_valid2`` fell for one           (section 3.2).
       cycle at lane rate (gate seeds 94 and 111,
       workload seed 44).

R-12   The transmit pick held a preemptable frame     moderate  The hold is listed (section 3.2), and the      ``bench test=gate`` (window-edge cases at
       behind a preemptable frame of five or more               delay bound covers it (specification section   line rate); the other reading fails with
       beats in flight, which the interface did not             5.2).                                          ``+room_preemptable_pair`` and is listed
       list. The room-limit cases with two
       preemptable frames ahead failed.

R-13   With frames queued, an INIT to be answered     serious   The START or RESUME waits for an owed answer   ``bench test=transmit_cases``
       came after the two control blocks allowed                only while the answer may go ahead of it;      (``init_answer``)
       ahead of a START. The answer waited for the              otherwise the frame goes first and the answer
       START and the START for the answer, so the               follows it (sections 2.5 and 2.7).
       transmit side sent only idle blocks until
       CTRL.restart.

R-14   Beyond RX_READY_MAX the receive egress queue   serious   The tail entry is written only while the queue ``bench test=receive_cases``
       filled, and its tail entry, written every                is not full; the read reservation keeps a push (``egress_drop``)
       cycle, overwrote the oldest beat not yet sent.           from meeting a full queue.
       A beat of a dropped frame left on ``fab_rx``.

R-15   An IDLE closed an express and a preemptable    serious   Both closes leave in the slot that brings      ``bench test=receive_cases``
       frame in one slot. The second close waited a             them; a first beat never meets an open frame   (``idle_close``)
       cycle and met the first beat of a clean frame,           of its context (section 2.4).
       which was then skipped.

R-16   Rounds of control blocks at line rate (eight   serious   CREDIT events leave beside the ACK and INIT    ``bench test=receive_cases``
       every seven cycles at four classes) outran the           queue, one entry per class, so the reads never (``control_rounds``)
       decoder's one event a cycle, the lane reads              stop for events at line rate (specification
       stopped and the lane buffers overflowed, so              3.1).
       the lanes realigned.

R-17   With more classes than control blocks could go serious   A round starts only when the one before has    ``bench test=transmit_cases``
       out in one ACK_INTERVAL, the CREDIT blocks and           ended, and every class is served in each round (``credit_rounds``)
       repeated ACKs of the low classes were never              (section 2.5).
       sent.

R-18   A pulse of ``rx_rst_n<i>`` shorter than an     moderate  The pin sets a two-flop reset synchronizer at  ``bench test=receive_cases``
       ``rx_clk<i>`` cycle, or any pulse while the              once and is released through it (integration   (``lane_reset_pulse``)
       clock was stopped, reset nothing, since the              notes section 3, section 5).
       pin was only sampled.

R-19   A NAK for frames ahead of e was sent again     moderate  The hold runs for ACK_INTERVAL from the NAK    ``bench test=receive_cases``
       within ACK_INTERVAL, because its hold ended at           itself (section 2.5).                          (``nak_hold``)
       a free-running interval tick.

R-20   A NAK still pending when e moved on went out   moderate  A NAK not yet sent when e changes is dropped   ``bench test=receive_cases``
       with the new e, and the far end replayed                 (section 2.5).                                 (``nak_number``)
       frames already accepted.

R-21   AM_INTERVAL written while the lanes stood a    serious   The lanes share one marker spacing, which      ``bench test=transmit_cases``
       few blocks apart acted at a different group              takes a new value only while all four lanes    (``marker_groups``)
       position on each lane and split a marker                 are in the same group (section 2.2).
       group.

R-22   A 9-beat top-class frame accepted 133 ns       serious   A new frame is picked only while the blocks    ``bench test=transmit_cases``
       before the end of an open slot found three               ahead of it are 28 or fewer, what the lanes    (``delay_bound``,
       lower 16-beat frames committed ahead of it               hold. An express class is judged without the   ``express_preempt``)
       (one being framed and two picked and waiting),           blocks of the preemptable frame in flight that
       about 120 blocks where the delay bound counts            are sure to follow it, the top class without
       one item, and left 374.30 ns after acceptance            all of them, so the top class preempts at once
       against a bound of 357.37 ns.                            and a lower express class once that frame's
                                                                head fits in the lanes (section 3.2,
                                                                specification 5.2, R-26).

R-23   In the cycle after a pick the room was taken   serious   No class is picked in the cycle after a pick,  ``bench test=transmit_cases``
       as R - 42, so a higher frame that fitted R               so the select stays a priority select and the  (``pick_priority``); ``bench
       lost to a lower one that also fitted R - 42,             window closes 11.08 to 11.72 ns early at F =   test=gate``
       and specification 5.2 had closed the pick                28 (section 3.2, specification 5.2).
       window 36.99 ns early to cover it.

R-24   The M7 reservation held 1,200 of the core's    moderate  Bands of 52 tracks every 150 hold 1,248 tracks ``make check-floorplan`` and its
       3,694 M7 tracks (32.5%), and its check passed            (33.8%), and the check counts tracks and fails negative run (``narrow_m7_bands``)
       any share from 32%.                                      below a third (specification 2.3).

R-25   A CREDIT block of the far end's old session    serious   CREDIT and INIT events reach the link logic in ``bench test=receive_cases``
       that arrived while the link waited was held              the order in which they arrived (specification (``credit_restart``)
       behind the INIT that ended the wait and kept             3.1).
       as the first CREDIT of the new session, so a
       frame started after one new CREDIT block.

R-26   At line rate a lower express frame cut a       serious   While an express class below the top is        ``bench test=transmit_cases``
       16-beat preemptable frame in 2 or 3 of 8                 eligible but for the commit limit, the framer  (``express_preempt``,
       trials against 8 of 8 for the top class. It              reads no beat of a preemptable frame past its  ``delay_bound``)
       was picked only once the lanes and that                  fourth. The lanes drain, the express frame is
       frame's next four beats fitted in 28 blocks,             picked with the beats that go ahead of it
       while the framer went on reading the frame.              counted in its 28 blocks and suspends the
       Picking it earlier would let a higher class              frame at that beat boundary, so a higher class
       find the frame's head and the lower frame, two           still finds one item (section 3.2,
       items where B_c counts one.                              specification 5.2).

R-27   A preemptable frame resumed with only its last serious   A last beat held for a waiting express frame   ``bench test=transmit_cases``
       beat left was held for a waiting class 2                 is not read, so the frame stays in flight and  (``preempt_stop``)
       frame. The framer counted the held beat as               no other preemptable frame is picked until
       read, a second class 3 frame was picked and              that beat is read (section 3.2).
       took the head of the framer's queue, and the
       transmit side sent no frame block again.

R-28   A top-class frame waited while a lower express serious   The top class's count takes off only the       ``bench test=transmit_cases``
       frame was picked ahead of it, and its START              blocks of the preemptable frame in flight that (``delay_bound_lower``)
       came 391.76 ns after acceptance against a                are still to be passed, so it is never
       limit of 312.86 ns. Its count took off every             stricter than a lower express class's (section
       preemptable block passed, so it fell short of            3.2, specification 5.2).
       the blocks still to come of the frame in
       flight.

R-29   A 9-beat top-class frame that became a         serious   While a preemptable frame is in flight, an     ``bench test=transmit_cases``
       candidate just after a lower express frame               express class below the top keeps 41 blocks of (``delay_bound_lower``)
       suspended a preemptable one found that frame             room for each express class above it, so a
       and the remainder in its room, two items, and            higher frame finds room for itself beside the
       missed its slot (319.03 ns against 317.36 ns             remainder (section 3.2, specification 5.2).
       at eight classes).

R-30   After a link restart at eight classes the far  serious   The queue holds 12 entries, the hold level of  ``make bench-eight``
       end's answer INITs came between the blocks of            four and two blocks from each of the four      (``restart_eight``,
       its back-to-back rounds. An INIT at the head             reads still on their way, however long an INIT ``restart_eight_express``)
       of the eight-entry ACK and INIT queue waited             holds its head. An answer INIT equal to the
       for the CREDIT entries that arrived before it,           last INIT decoded is dropped, so answers
       the reads already let through overfilled the             between round blocks add no events
       queue, and the INIT written over left every              (specification 3.1).
       later CREDIT entry waiting. No class got far
       credit again and the accepted frames never
       started.

R-31   A one-beat express class 1 frame that the      serious   An eligible express class wins the pick over   ``bench test=transmit_cases``
       reserve kept from cutting a class 2 frame lost           every preemptable class and every RESUME, the  (``delay_bound_express``,
       the pick to the next class 2 frame once that             highest class number first within each group,  ``pick_priority``)
       frame's last beat was read, twice in a slot,             so the express frame waits only for the
       and started 327.76 ns after acceptance against           preemptable frame that B_c counts (section
       a limit of 314.49 ns.                                    3.2, specification 5.1 and 5.2).

R-32   At lane rate one lane ran dry for one lane     serious   A control block no longer restarts the idle    ``bench test=transmit_cases`` (seed
       cycle. A 16-beat preemptable frame was picked            group's wait, and one sent when the group is   1)
       with 20 blocks ahead and an express frame                due carries three idle blocks, so the group
       three cycles later. With STARTs owed, a CREDIT           stays one block per lane. A START held behind
       block took the cycle of the framer's idle                a control block counts as coming (section 3.2,
       group and restarted its wait, and a second               specification 5.2).
       control block went ahead of the START, so the
       framer passed two blocks in six cycles.

====== ============================================== ========= ============================================== ====================================

2 Budgets without a fault
=========================

The review also recomputed the following budgets and found them within
their limits. The margins are those of the plan, before any run.

====================================================== ============================
Budget                                                 Margin in the plan
====================================================== ============================
Receive latency                                        about 15.6 of 18 cycles
Macro area and the 205 x 128 um core at 52%            met for the plan's cell estimate,
                                                       resized after the first synthesis
Pins per edge (south 408, north about 295, west
about 220) against the tracks                          met
One-cycle transmit pick at SS                          about 680 ps of 970 ps
Frame-store read, 64-bit time compare, gearbox and
descrambler                                            met
Port budgets                                           about 100 ps of hold padding
                                                       on ``rx_data<i>`` at FF
Gray pointer bounds, M7 reservation, SLVT share        met
``core_clk`` insertion                                 0 to 50 ps under 350 ps,
                                                       reported at the first tree
====================================================== ============================

3 Reading of the CREDIT rule
============================

The first form of the fix of R-7 (RTL of 980fadc, interface section 2.6 as
then written) was read against the requirements and the interface
specification by an engineer who had not written it, with a unit probe of
``rx_decode`` and the twelve bench runs. The RTL did what section 2.6 then
said. The reading found that the rule itself let one false block add
credit while the sender's headroom was below zero (R-8), that the lost-beat
case no longer tested the fix of R-10 because a single CREDIT block behind
the held START could not agree with the copy before it, and that section
2.6 left open a tie of the totals, a block of a class that is not
implemented and how long a false low total holds credit back. The rule,
the RTL (c8d079e and 2a87f97) and the text were corrected, the lost-beat
case now puts two CREDIT blocks behind the frame, and a false total at a
headroom below zero is a case of ``bench test=line_errors``. The link
model, run on the first form with one false CREDIT block, found R-9,
which 83233ae closes. A wider run of the model had shown R-8 as well, but
the model that fits its time limit keeps false blocks out of the start
state in which the headroom can fall below zero, so R-8 rests on the bench
case alone.

4 Release 1.1 ECO
=================

The plan for an ECO on the routed release 1.0 block (hold margin and spare
cells) was read against the project as released before the ECO was
written. The ECO is no longer part of the build, since the block is laid
out anew from the mended RTL, and its stage runs at commit 0962766. Its findings and their cover are listed in the following table.
The runs are recorded in runs/eco_1_1.

====== ============================================== ========= ============================================== ============================================
ID     Failing case                                   Severity  Fix                                            Covered by
====== ============================================== ========= ============================================== ============================================
E-1    The scan simulation, the own reports, the      serious   The ECO writes ``final.*`` in a flow folder of ``make signoff`` runs every own report, the
       picture and the views read ``final.*`` of the            its own (``build/flow-eco``). The reports, the scan simulation and the views on
       flow folder, and ``check-slvt`` reads                    scan simulation, the pictures, the views and   ``build/flow-eco``; the frozen check
       ``place.odb``. An ECO stage after the final              ``signoff/epimac_eco.toml`` read that folder,  compares with ``build/flow/final.odb``
       stage would be judged by the sign-off command            and release 1.0's ``final.odb`` stays the
       while every own report came from release 1.0,            frozen start.
       and writing over ``final.*`` destroys the
       start.
E-2    A shift hold ECO on an earlier routed database serious   The ECO routes its own nets in a scratch       ``flow/eco_compare.py`` (fails on a moved
       of this block stopped five times with DRT-1231           session in which every other wire is special   start cell, a rewired net outside the routed
       on untouched nets, and the router moves clock            wiring, so the router cannot move it. Spares   list or a routed clock net,
       trunks, which the frozen clock-tree check does           come in clusters with their own tie cells (two ``eco-compare-negative``); ``make
       not see, against 2.8 ps of ``scan_clk`` skew             short nets each), and only two delay cells are report-clocks`` on the ECO's block
       and 7.8 ps of ``core_clk`` insertion margin.             added. Held signal nets that block a new pin
                                                                are released by name, clock nets never.
E-3    The README read the rows of                    judged    The README states the command's verdict and    README, table of releases
       ``signoff/pending`` as keeping the release               the own scripts' result, says signed off only
       from being signed off, though none is a missed           where both hold, and lists each row as a
       target or a fault of the command.                        listed miss or a weakness with its figure.
E-4    The only flip-flop with a reset in the kit's   serious   Spares are non-scan ``DFFHQNx1`` flops without ``make scan-sim`` on the ECO's block and
       views has an asynchronous reset, which the               reset and gates that the flow allows. The scan ``scan-sim-negative``
       flow bars, and a scan flop outside the chains            netlist writer counts spare flops outside the
       stops the scan netlist writer.                           16 chains and fails on any other flop without
                                                                a scan input.
E-5    The frozen check fails on an ``except``        serious   The ECO's configuration starts with no         The frozen check's figures in runs/eco_1_1
       pattern that matches no change, skips fill and           ``except`` and lists only names that a failing
       ignores gates that reach no register, so                 run prints.
       planned patterns for fill, delay cells and
       spares would fail.
====== ============================================== ========= ============================================== ============================================
