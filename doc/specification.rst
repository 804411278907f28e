.. ===========================================================================
.. specification.rst : design, clocking and floorplan of epimac
.. ===========================================================================

===========================
Epimedium-MAC specification
===========================

Epimedium-MAC (block ``epimac``) is the link layer of one zonal interconnect
link. It has four lanes of 25.78125 Gb/s 64b/66b on the south edge and a
128-bit fabric stream in each direction on the north edge. It carries eight
traffic classes through a time-slotted gate, replays the frames of retried
classes after a negative acknowledgment, and delivers received frames with a
bounded latency. It is one flat block in ASAP7, clocked at 1.03125 GHz, with
19 SRAM macros.

The ports, line format, link protocol, registers and resets seen from
outside are given in the Epimedium-MAC interface specification, which this
document does not repeat.

1 Design
========

1.1 Data flow
-------------

Received words enter each lane at the south edge on that lane's recovered
clock. The lane finds block lock, gearboxes the 32-bit words into 66-bit
blocks, spots alignment markers while the blocks are still scrambled,
descrambles the rest and writes every block into its lane buffer. The core
reads the four lane buffers, deskews them on the markers and then reads one
beat (two lanes) per cycle. The decoder turns data blocks into 128-bit beats
and control blocks into frame boundaries, acknowledgments and credits.
``rx_frame`` checks the CRC, the sequence and the credits, and delivers the
beats cut-through on ``fab_rx_*`` at the north-west.

Transmit frames enter at the north-east on ``fab_tx_*`` and are written into
the frame store, whose 64 slots double as the transmit queue. The gate
scheduler picks at most one frame to start or resume in every core cycle.
The framer reads the chosen frame, computes its CRC on the way out, cuts it
into blocks, adds acknowledgment and credit blocks between frames and
encodes the result. The lane transmitters deal the blocks round-robin to the
four lanes, scramble them and insert alignment markers. A frame of a retried
class stays in its slot until it is acknowledged, so a negative
acknowledgment replays it from the store.

The core moves one beat per cycle in each direction. Four lanes at line rate
deliver one beat every 1.32 cycles, so about a quarter of the datapath is
headroom for replay.

1.2 Units
---------

The units are listed in the following table from the south edge inwards.
Each unit is one or more RTL files of one module each.

==================== ============== ==============================================================
Unit                 Clock          Function
==================== ============== ==============================================================
``lane_rx`` (x4)     ``rx_clk<i>``  Word capture, sync-header search and block lock, 32-to-66
                                    gearbox, marker detection before descrambling, descrambler
                                    that skips markers, header-error flags, buffer write and Gray
                                    write pointer
``lane_buffer`` (x4) both           Two ``fakeregfile_32x46`` (66-bit block and flags), 6-bit Gray
                                    pointers, synchronizers both ways, ``rx_rst_n<i>`` reset
                                    synchronizer (two ``DFFASRHQNx1`` outside the scan chains),
                                    lane reset handshake
``rx_align``         core           Marker search per lane, deskew, lockstep read of two lanes
                                    (one beat) per cycle once all four are aligned
``rx_decode``        core           Block-type decode, control-block CRC-8 check, beat packing,
                                    control event queue and CREDIT entries
``rx_frame``         core           CRC-32 in an express and a preemptable context, sequence and
                                    credit state per class, ACK/NAK requests, egress register,
                                    closing of open frames on alignment loss
``tx_ingress``       core           Fabric ingress, slot allocation, ``fab_tx_credit`` pulses
``frame_store``      core           Eight ``fakeram_256x64`` as four 256x128 banks, one write and
                                    one read per cycle
``queue_manager``    core           Descriptor fields in ``fakeram7_64x28``, next pointers and
                                    free bitmap in flops, head descriptor per class
``gate_scheduler``   core           Admin and operational gate lists (two ``fakeram7_256x32``),
                                    slot timing, line-free time, shapers, credit and window
                                    checks, guard-band compare and one-cycle pick
``replay_control``   core           Sequence numbers and windows per class, ACK frees, NAK and
                                    timer replays, link restart (INIT exchange)
``tx_framer``        core           Beat read, CRC-32, fragmentation on beat boundaries, control
                                    blocks between frames, 64b/66b encode
``lane_tx`` (x4)     core           Round-robin lane deal, lane FIFO, scrambler, marker insertion
                                    after the scrambler against a marker spacing shared by the four
                                    lanes, ``tx_block<i>`` handshake
``config_regs``      cfg            AXI4-Lite slave, registers, gate-list access to the core side
``clock_reset``      all            ``cfg_clk`` gate, test muxes, core and cfg resets, lane reset
                                    requests
==================== ============== ==============================================================

Event counters sit on ``core_clk`` in the unit that raises each event and
are read by ``config_regs`` over same-family paths, so no event is lost
between ``cfg_clk`` edges.

1.3 Memories
------------

The nineteen kit macros of the block are listed in the following table. Each
sits behind a wrapper, and its read data is registered in flops straight
after the macro.

=============== ====================== ===== ============= ============ ==========
Group           Macro                  Count Size (um)     Clock        Power each
=============== ====================== ===== ============= ============ ==========
lane buffers    ``fakeregfile_32x46``  8     6.08 x 16.8   rx and core  1.5 mW
frame store     ``fakeram_256x64``     8     16.72 x 42.0  core         3.0 mW
gate lists      ``fakeram7_256x32``    2     8.36 x 42.0   core         2.0 mW
descriptors     ``fakeram7_64x28``     1     14.63 x 6.0   core         1.0 mW
=============== ====================== ===== ============= ============ ==========

The macros have typical-only timing views. Paths through them carry a 10%
derate, and every figure that rests on them is an estimate.

2 Clocks and floorplan
======================

2.1 Clocks
----------

The block has six functional clocks and a scan clock, listed in the
following table. Each SDC clock carries the name shown.

============== =================================== ============ =============
Clock          Source                              Period       Uncertainty
                                                                setup / hold
============== =================================== ============ =============
``core_clk``   port, chip PLL (lane rate / 25)     969.697 ps   30 / 10 ps
``cfg_clk``    clock gate on the core tree         1939.394 ps  60 / 10 ps
``rx_clk0..3`` ports, lane CDRs (lane rate / 32)   1241.212 ps  35 / 10 ps
``scan_clk``   port                                4000 ps      60 / 10 ps
============== =================================== ============ =============

The receive clocks are asynchronous to the core and to each other, within
+/-100 ppm. ``core_clk`` and each ``rx_clk<i>`` pass a test mux at their
root, which selects ``scan_clk`` when ``test_mode`` is 1.

``cfg_clk`` is the output of a clock gate (ICG) on a branch of the core
tree. Its enable register toggles every core cycle, so the gate passes every
second core pulse. The SDC declares it as a generated clock of ``core_clk``
with ``-edges {1 2 5}``, which gives a high phase of half a core period once
every two core cycles. Its root is the core root and its test mux, and its
registers sit one gate deeper than the core registers on the same balanced
tree, which keeps the core-to-cfg paths free of hold padding. ``cfg_phase``
is registered from the enable and tells the AXI master outside which core
cycles end on a ``cfg_clk`` edge. While ``rst_n`` is asserted the enable is
held high, so ``cfg_clk`` runs at the core rate and a one-cycle reset pulse
still reaches the cfg registers.

In the shift mode ``test_mode`` and ``scan_en`` are 1 by case analysis, the
gate's test enable holds ``cfg_clk`` open, and all six trees carry
``scan_clk``. In the functional mode both are 0. The lane trees are local to
their slices and much shorter than the core tree, so a chain of SLVT delay
buffers ahead of each lane mux's scan input brings the lane's ``scan_clk``
arrival into the window of the core registers. The chains carry
``scan_clk`` alone and leave the functional trees unchanged. A lane path
speeds up more from SS to FF than the core tree, so each chain is sized for
the smallest skew over both corners, and the routed block's chains are
trimmed by Vt swaps.

The clock tree targets are given in the following table. Insertion is
measured from the ``core_clk`` port for both core-derived clocks.

============== ============== ==========
Clock          Insertion max  Skew max
============== ============== ==========
``core_clk``   350 ps         80 ps
``cfg_clk``    420 ps         80 ps
``rx_clk<i>``  350 ps         80 ps
============== ============== ==========

The core tree reaches every quadrant from the centre of the north edge
within about 100 um, and its insertion has little margin under 350 ps, so it
is reported from the first tree onwards.

2.2 Crossings
-------------

The eight Gray pointer buses (the write and read pointer of each lane
buffer) are the only multi-bit crossings. Each bit is constrained by
``set_max_delay 600 ps -ignore_clock_latency`` and ``set_false_path
-hold``, and the bus's arrival spread must stay within 150 ps. The Gray
register and the first synchronizer stage of each bus are placed side by
side in their lane slice. Both figures are reported per bit at the slow and
fast corners, measured from the clock port.

The other crossings are single bits: the lane resets (reset synchronizer),
the lane handshake and status bits (two-flop synchronizers) and the
quasi-static lane settings, which are taken into ``rx_clk<i>`` under a
synchronized enable. ``cfg_clk`` and ``core_clk`` are timed together.

2.3 Floorplan
-------------

The floorplan follows the data flow. Received traffic runs north through the
west half and transmit traffic runs south through the east half, so the
128-bit receive beats and the frame-store reads do not share a channel. The
regions are listed in the following table.

================================ ===========================================================
Region                           Placement
================================ ===========================================================
Lane band                        South edge, 25 um high, four slices of a quarter of the width in
                                 PMA order west to east. Receive capture over its pins, the
                                 two lane buffers side by side with their pin edges toward the
                                 slice centre, ``lane_tx`` over the transmit pins.
Receive core                     ``rx_align``, ``rx_decode`` and ``rx_frame`` in the centre
                                 west, between the lane slices and the ``fab_rx_*`` pins.
Frame store                      East half under the ``fab_tx_*`` pins, two groups of four
                                 ``fakeram_256x64`` (two by two), separated by a logic channel
                                 at least 15 um wide for the bank muxes and ``tx_framer``.
                                 Within a group the macros face in pairs across a shared pin
                                 channel. ``tx_ingress`` lies between the pins and the store.
Gate lists                       Both ``fakeram7_256x32`` at the west edge, mirrored so that
                                 their pins face east to ``gate_scheduler``, with
                                 ``config_regs`` between them and the west pins.
Descriptor table                 Between the scheduler and the frame store, with about 3 um of
                                 clear M5 beside its 6 um pin edge.
Clock entry                      ``core_clk`` at the centre of the north edge, between the two
                                 fabric streams, with its test mux beside the pin.
================================ ===========================================================

Splitting the frame store spreads its 24 mW over more bump sites. Macros use
only the N, FN, S and FS orientations, sit on the placement grid and carry
halos. Channels between macros get soft placement blockages.

Signals route on M1 to M7. At least a third of the M7 tracks are kept for
SoC fabric buses that cross the block north to south. They are modelled as
24 vertical M7 routing blockages of 52 tracks every 150, spread evenly
across the core, which hold 1,248 of its 3,694 M7 tracks. M8 and M9 carry power only.

2.4 Power grid
--------------

Rails run on M1 and M2, straps on M5 (vertical) and M6 (horizontal), short
M7 straps outside the reserved bands and a mesh on M8 and M9. Macros join
the grid through an M5/M6 macro grid over their M4 pins. The supply pins are
on M9. The straps are listed in the following table, with the pitch between
straps of one rail.

====== ============ =========== =============================================
Layer  Width        Pitch       Placement
====== ============ =========== =============================================
M5     0.120 um     2.70 um     whole core, vertical
M6     0.288 um     5.12 um     whole core, horizontal, under the M8 straps
M7     0.544 um     9.6 um      two pairs in each gap between fabric bands,
                                cut to the pieces under the M8 straps
M8     1.600 um     5.12 um     whole core, horizontal
M9     1.600 um     6.25 um     whole core, vertical, supply pins
====== ============ =========== =============================================

The current of the cells under an M8 strap reaches M6 only where an M7 piece
joins them, so the second M7 pair in each gap halves the run along the thin
M6 straps. That run set the worst drop at the lane buffer register files
along the south edge. M9 at 6.25 um puts two or three straps of each rail
under every pad.

The macros alone draw 41 mW, about 1.1 W/mm2 over the core and about 3.4
W/mm2 over the frame store. Strap widths and pitches are therefore sized
from a power density map rather than uniformly. Static IR is analysed with a
bump array of 50 um pitch for each rail, VDD and VSS offset by half a pitch,
and a 16 um square pad at each site, aligned so that a VSS site lies at the
die's lower left corner. Each pad feeds every M9 strap of its rail that lies
under it, along the whole footprint, so the sources tile those straps in
1.6 um squares. A grid analysis at the floorplan with the
macro currents alone must stay under 1.6%, which leaves room for the cells
within the limit of 3% per rail.

3 Pipeline
==========

3.1 Receive path
----------------

The receive latency is measured from the ``rx_clk<i>`` edge that completes
the last block of a beat, or of any beat ahead of it, to that beat on
``fab_rx_*``. The
budget is given in the following table in core cycles, where one ``rx_clk``
cycle is 1.28 core cycles.

=========================================================== ========
Stage                                                       Cycles
=========================================================== ========
Capture, gearbox, descramble, buffer write and write
pointer (four ``rx_clk`` cycles)                            5.1
Gray pointer through at most 600 ps and two synchronizer
stages                                                      3.0
Read enable, macro read, read register                      3.0
Decode, beat packing, egress register (the second beat of
a group leaves one cycle after the first)                   4.0
Total, against a limit of 18                                15.1
=========================================================== ========

The decoder hands up to two control events a cycle to the link logic. ACK
and INIT events leave an eight-entry queue in arrival order, one a cycle,
and the lane reads stop while more than four are queued. CREDIT events wait
in one entry per class and leave one a cycle, the classes served in turn. A
newer CREDIT block of a class replaces one still waiting. CREDIT and INIT
events reach the link logic in the order in which they arrived: a CREDIT
entry waits for the INIT events queued ahead of it, and an INIT waits for
the CREDIT entries that arrived before it. A round of the far end holds at most one ACK block
for each CREDIT block, so at line rate (1.52 control blocks a cycle) each
path sees at most 0.76 events a cycle. Two equal INIT blocks of one read
count as one event, so a far end that waits for a restart, which sends INIT
in place of every idle block, also gives at most 0.76 events a cycle.

Frames are forwarded cut-through. END precedes the last beat and carries the
frame CRC and the last beat's empty count, so the CRC verdict and the beat's
length are known before its data arrives. The last beat therefore leaves as
soon as its own blocks are decoded and never waits for a later group. Had
END followed the last beat, a last beat whose END fell in the next group
would have taken 17.7 cycles, or 20.4 with a marker group between them.

3.2 Transmit path
-----------------

The transmit pick must finish in one cycle, because a late decision overruns
the slot, so it works on registered inputs only. These are the gate mask,
the shaper, credit and window states, the check size of each class's head
frame and the room left in the slot. The rule at the ports is given in the
Epimedium-MAC interface specification, section 3.2. The room is built in a
pipeline of registers that ends in the pick cycle P, as listed in the
following table.

========= ==================================================================
Cycle     Register content
========= ==================================================================
P - 8     ``time_value[63:16]`` of cycle P - 9
P - 7     Time in ns, and E, the slot end or change time, from the slot
          state of cycle P - 8, which follows the time of cycle P - 12
P - 6     E less the time, in two 24-bit halves
P - 5     The remainder d, held to 0 to 16383 ns
P - 4     d + floor(d / 2) and floor(d / 16)
P - 3     Their sum less the 40-block allowance (window), or open
P - 2     Window less the lane term F, the sum of the four lane fill
          counts of cycle P - 3 (FIFO entries and the output register of
          cycle P - 4)
P - 1     Less the backlog B, the blocks committed by picks up to P - 3 and
          not yet passed to the lanes in cycle P - 3
P         Less the blocks committed by the pick of cycle P - 2, in two
          variants (plain and less one RESUME)
========= ==================================================================

The scaling by 25/16 is rounded down in each term, so it never adds room,
while the dropped fraction of the time value can add up to 1.6 blocks. A
pick commits its START, data and END blocks. Its check size adds a reserve
of four marker blocks, one RESUME and two control blocks that may go ahead
of its START. The pick of cycle P - 1 is not yet in the room, so no class
is picked in the cycle after a pick.

The allowance of 40 blocks (26.4 cycles) stands for the time from the
sample of ``time_value`` to the START entering its lane FIFO, 17 cycles
(25.8 blocks) on an idle line, and for the blocks that reach the lanes after
the lane sample but ahead of the START, which neither F nor B holds: the
framer's output register, the blocks passed in cycles P - 5 to P - 3 and an
idle group sent while the frame is read. The lane term counts idle blocks
too, although they also drain during those 17 cycles, so on an idle line
the check is conservative.

The framer reads the chosen frame's beats from the store and computes the
CRC-32 as they pass, so a replay sends the same value. Fragments are cut
only on 128-bit beat boundaries.

4 Line format
=============

Every lane carries 66-bit blocks, scrambled by x^58 + x^39 + 1 except the
alignment markers, which bypass both the scrambler and the descrambler and
their history. Blocks are dealt round-robin to the four lanes. A frame of N
beats is sent as a START block, the data blocks of beats 0 to N-2, an END
block and the one or two data blocks of the last beat. Every control block
but the marker carries its own CRC-8, and the frame CRC-32 covers the START
fields through its initial value. The block types, field positions, CRC
definitions and marker payloads are given in the Epimedium-MAC interface
specification, section 2.

A frame of N beats whose last beat is full takes 2N + 2 blocks. A suspended
frame costs one RESUME block each time it continues. Markers take one group
in every ``AM_INTERVAL`` blocks per lane (4096 after reset).

5 Traffic classes and delay bound
=================================

5.1 Classes
-----------

The classes follow the time-triggered gateway scheme of Architecture Design
for Distributed Mixed-Criticality Systems based on Multi-Core Chips, section
6.1. Each class is configured in three independent ways:

* Kind. Periodic classes are time-triggered and sent only in their gate
  windows. Sporadic classes are gated too and also shaped to a minimum
  time between frame starts. Aperiodic classes have no timing guarantee.
* Express or preemptable. An express frame can interrupt a preemptable
  frame at a beat boundary once four of its beats (64 bytes) have gone.
  Only one preemptable frame is in flight.
* Retried or not. Frames of a retried class are kept until acknowledged and
  replayed go-back-N. The others are sent once and delivered whatever their
  CRC.

An express class is served ahead of every preemptable class and every
resumed frame. Among the express classes, and among the others, priority
follows the class number, the highest first.
The requirements estimate the block at about 50,000 cells. Every setting of
``NUM_CLASSES`` from 4 to 8 lies above that, and four classes, the nearest,
give about 86,000 cells (86,253 at synthesis), which is the block's planned
size. The block is built with ``NUM_CLASSES = 4``, so classes 0 to 3 are
implemented. Both ends of a link must configure every class alike.

The gate lists take the place of the gateway's message-scheduling service,
the shaper that of its traffic-shaping service and the one-cycle pick that
of its serialization service. The guard band (a frame starts only if it ends
before its gate closes) is the timely block of section 6.1.10 of that work,
with a guarding window as long as the frame, its reserve and the latency to
the pins. Preemption shortens the blocking that an express class sees. An
express frame preempts only if the preempted remainder, with its RESUME
block, still ends before its own gate closes. The same check applies to
every express frame and control block sent while a frame is suspended.
Otherwise the express frame waits for the preempted frame to end, which the
bound below counts.

5.2 Worst-case delay
--------------------

The bound follows the busy-window iteration of Architecture Design for
Distributed Mixed-Criticality Systems based on Multi-Core Chips, section 7.3
(equation 7.10). The link's own block costs, preemption and the pick
windows of the gate list take the place of the bandwidth reserved for
sporadic traffic there. The reference model computes the bound from a class
and gate configuration. The symbols are listed in the following table, with
times in ns.

=========== ===============================================================
Symbol      Meaning
=========== ===============================================================
D_c         Line time of the largest frame of class c, N_c beats:
            (2 N_c + 2 + 4) x 0.64 ns for its START, data blocks, END and
            one marker group (24.32 ns at 16 beats)
C           Two control blocks (ACK, NAK or CREDIT), the most that may go
            ahead of a START (1.28 ns)
G_c         Size held back by the slot check, D_c + C and one RESUME
            block (0.64 ns)
L           Latency from the pick to the pins that the slot check takes
            off the room, 40 blocks (25.6 ns)
T_k         Interval of a sporadic class k, or period of a periodic one
B_c         Blocking, the longest item already committed that class c
            must wait for, a frame's D_k + C or at least one block
I_c         Interfering classes, served before class c
rho_k       One RESUME block and C (1.92 ns) for an express interferer of
            a preemptable class, else 0
S_c(x)      Longest time, over every phase of the gate list, to pass x of
            the pick windows of class c
Pi          Precision of the synchronized time
T_fixed     Fixed latency of the transmit pipeline, the delay of a lone
            one-beat frame on an idle line with its gate open, less its
            line time of 2.56 ns
=========== ===============================================================

``AM_INTERVAL`` is at least 64, so a frame meets at most one marker group.
A frame is picked only if it ends at the pins before its slot does, so the
pick windows of class c are [t_k, t_k + len_k - G_c - L] for every slot k
whose mask opens c. The room check of section 3.2 moves both edges, and
the bound takes each at its worst. It takes the lane term F at its largest,
28 blocks (six FIFO entries and the output register in each lane). The
scaling by 25/16 rounds each term down and can lose 1.44 blocks. An express
frame is judged against one block less while a preemptable frame is in
flight, which the bound assumes for every express class when any class is
preemptable (e = 1, else 0). No class is picked in the cycle after a pick,
so a frame that fits can be held off for one cycle. The time value is nine
cycles old, which moves the edge later by the other eight. The window
therefore closes (F + 1.44 + e) x 0.64 - 8 x 0.97 ns earlier, which is
11.08 ns for a preemptable class and 11.72 ns for an express one at F = 28. A new slot reaches the room 12 cycles after the first cycle
whose time value reaches t_k, and that cycle can come up to one cycle after
t_k, so the window opens 13 cycles (12.61 ns) after t_k. Up to two control
blocks may go ahead of every START, so every frame counts as
D_k + C on the line, the blocking frame and the frame of class c included. The blocking and the interferers follow from
the pick and the preemption rules:

* An express class c is blocked by the largest frame of any preemptable
  class, since the remainder rule and its reserve may forbid the cut, and
  of any lower express class. Its interferers are the higher express classes.
* A preemptable class c is blocked by the largest frame of any lower class.
  Its interferers are every express class and every higher class.

A preemptable frame is also held from the pick while a preemptable frame of
five or more beats ahead of it has not had its last beat read by the framer
(interface specification, section 3.2). That read comes before the frame
ahead has left the pins, so the hold is covered by the blocking of a lower
class and by the interference of a higher one, and adds no term.

B_c holds one item because of the commit limit of the interface
specification, section 3.2. A frame is picked only while the blocks ahead
of it, A (in the lanes, on their way to them, and picked but not yet
passed), are 28 or fewer, the F that the window already takes. The next
pick waits until that is true again, and a RESUME adds no frame blocks.
The frame blocks that the room takes off beyond F = 28 therefore belong to
the last frame picked. A frame of class c that becomes a candidate finds
that frame ahead of it, one that it may wait for, counted in B_c, or one of
a class served before it, counted in I_c, and no other. While it waits on
the limit, the blocks ahead leave at line rate, so the wait is the line
time of that same item.

Express classes are checked without the part of the preemptable frame in
flight that will follow them, so that they can preempt it. The highest
class, when express, is checked without every block of that frame still to
be passed, a count of that frame's own blocks. Ahead of its own frame there are then at most 28 blocks and that
preemptable frame, which is its B_c. A class below it finds the top frame,
which interferes with every other class, and the preemptable frame, which
is its blocking item or one of its interferers. An express class below the
top is checked without only those beats of the preemptable frame that are
sure to follow it, the beats that the framer cannot read before the frame
is suspended (interface specification, section 3.2). The beats that can
still go ahead of it stay in A, so it is picked only once they, the lanes
and the blocks on their way fit in 28 blocks. A higher class that becomes a
candidate later then finds that express frame as the last frame picked and
no piece of the preemptable frame beyond the 28 blocks, which is one item,
as B_c and I_c count. While such an express frame is eligible but for the
commit limit, the framer holds the preemptable frame at a beat boundary
past its fourth beat, so A falls at line rate and the express frame is
picked while that frame still has a beat left, and suspends it there. Its
wait is the line time of the blocks ahead of it beyond the 28, which belong
to the preemptable frame, its B_c. The count follows the read position
and the hold of the frame, so the express frame is picked, as any frame,
once the blocks really ahead of it have fallen to 28, and its START
reaches its lane as a picked frame's does below.
The held frame then waits for the express frame and its RESUME, which its
interference term with rho_k counts.

The room counts every block in B, the remainder of a suspended frame
included, because that remainder must still end in its slot. A higher
express frame that becomes a candidate after a lower express frame has
suspended a preemptable one would thus find two items in its room, the
lower express frame and the remainder. While a preemptable frame is in
flight, an express class below the top is therefore checked against a room
that also keeps one frame of the largest check size (41 blocks) for each
express class above it. The higher frame then finds room for its own frame
and, if it is below the top, for the reserve of the classes above it, so
its room, like its count, holds one item beyond F. Where the room does not
hold the reserve, the lower express frame is not picked until the
preemptable frame has had its last beat read. That wait is its B_c, the
preemptable frame, and the room it then needs is the plain one that its
window takes. From that cycle on it is checked against the same room as
the next preemptable frame and against a count no stricter, and an express
class wins the pick over every preemptable class, so no further
preemptable frame is picked ahead of it while its window is open.

The limit keeps the lanes from running dry, but it can cost an idle group
at line rate. A frame that waits only on the limit is picked once A has
fallen to 28, and A falls by at most four blocks a cycle, so at least 25
blocks are then ahead of it. A takes the lanes two cycles before the pick,
and the START of the frame picked reaches its lane 7 cycles after the pick
at the earliest, 9 cycles or 8.73 ns in all, in which the lanes take 13.6
blocks at line rate. At least 11 blocks, about three in each lane, are
therefore still ahead of the START when it reaches its lane. A lane FIFO
can fall below the three entries at which the framer tops up the lanes
before the START arrives. While a START is owed the framer waits two
cycles for it and then sends one idle group, which puts one block on each
lane ahead of that START and costs 2.56 ns of line. A frame held behind it
by priority and the limit waits that much longer. In the line-rate phase
of the workload run (8,000 cycles) this happened once, never and three
times on seeds 1, 5 and 12, at most 0.1% of the line (runs/idle_gap).

Starting from r = D_c + C, the busy window is iterated until r' = r:

.. code-block:: text

   W(r) = B_c + sum over k in I_c of (D_k + C + rho_k) * (floor(r / T_k) + 1)
              + (D_c + C) * floor(r / T_c)
   r'   = S_c(W(r)) + D_c + C

The bound of class c is r + Pi + T_fixed. It holds for the delay of a frame
from the ``core_clk`` edge at which its last beat is accepted on
``fab_tx_*`` to the edge at which its last block leaves on a
``tx_block<i>``, with the lanes at line rate. L enters only through the
pick windows, because T_fixed already contains it. As an example, an
express class of 4-beat frames with no interferers (D = 8.96 ns), opened by
every slot, is blocked by a 16-beat preemptable frame and its control blocks
(25.60 ns). With F = 28 and e = 1, its pick window closes G + L + 11.72 =
36.48 + 11.72 = 48.20 ns before the slot ends, and the next window opens
12.61 ns after the next slot starts. A frame that just misses the window
gets a bound of 48.20 + 12.61 + 25.60 + 10.24 = 96.65 ns plus Pi and
T_fixed.

There is no bound for an aperiodic class, for a class whose G_c + L is
longer than every slot that opens it, for a class with an aperiodic interferer, or when the iteration does
not settle. The bound rests on the rule that at most two control blocks go
ahead of each START, and it takes the same limit ahead of a RESUME, where
the interface sets none. A replayed frame of a lower class only blocks, and
is counted once in B_c. A frame of a retried class is held to its bound only
when no frame of its own class or of a class served before it was replayed
within the bound before it.

The shaper of a sporadic class loads, at a pick, T_c plus the backlog b1
ahead of the picked frame at 11/16 ns a block rounded up plus 10 ns, and
lets the next frame go once the wait left is no more than the backlog b2
ahead of it at 5/8 ns a block rounded down. At the pins a block takes
0.64 ns, so the spacing of two STARTs exceeds T_c by at most the 10 ns, the
two roundings (2 ns), the pick granularity (0.97 ns), the estimate errors
(0.0475 b1 + 0.015 b2 ns, 3.88 ns with b1 and b2 at their largest of 62
blocks, the 28 that the lanes hold and a 16-beat frame), a marker group
and two control blocks that enter between the two STARTs (3.84 ns), and
the lane of each START holding up to three quarters of a lane block more
or less than the average fill (2 x 1.92 ns). The shaper thus spaces the
STARTs of a backlogged sporadic class at most 24.53 ns more than T_c apart.
The bound of such a class holds only for frames offered at least
T_c + 24.53 ns plus its bound and T_fixed apart, because the shaper would
otherwise hold a frame back behind the one before it.

Measured by ``bench test=gate``, with the lanes at line rate and a list of
400 ns open to every class and 200 ns closed, a one-beat frame of a
periodic express class 3, offered in the cycle after a class 0 pick at the
window edge, started at most 272.48 ns after its acceptance. For that
configuration the reference model gives r = 295.37 ns, so with Pi = 0 and
T_fixed = 22.65 ns the bound on its last block is 318.02 ns, and its START
must come by 313.52 ns (r less D_c of 5.12 ns, plus the 23.27 ns from
acceptance to the START of a lone frame). A 16-beat frame of a sporadic
preemptable class 1, held while a 16-beat class 0 frame was in flight,
started at most 300.61 ns after its acceptance, against a START limit of
376.88 ns from r = 377.93 ns (bound 400.58 ns).

6 Resets
========

Every register is reset synchronously. The effect of each reset at the ports
is given in the Epimedium-MAC interface specification, section 5. The reset
of each clock domain alone does the following.

=================== ============================================================
Domain              Reset alone
=================== ============================================================
core                ``rst_n`` resets the core and the cfg domain together and
                    loses every queued frame. Each lane's buffer is reset by
                    its own handshake, and the core and cfg domains leave
                    reset without waiting for any lane, so a stopped
                    recovered clock holds only its own lane. A link restart
                    with an INIT exchange follows (section 8.2), which
                    restarts the sequence numbers and credits at both ends.
cfg                 There is no cfg reset of its own. The cfg domain is
                    reset only with the core, by ``rst_n``.
lane i              ``rx_rst_n<i>`` drops block lock on lane i and the lane
                    alignment. Open frames on ``fab_rx_*`` are closed with an
                    ``_eop`` and ``_error`` beat, and blocks are discarded
                    until a START after realignment. Sequence numbers and
                    credit totals are kept, so the far end's replays restore
                    the retried classes. The transmit side is not affected.
=================== ============================================================

The lane buffer handshake clears the read side in the core first and holds
the write side in reset until an acknowledge, synchronized into
``rx_clk<i>``, shows that the read side is at zero. A Gray bus therefore
leaves zero only one code at a time, and a one-cycle ``rst_n`` pulse still
resets both ends of every buffer. No port accepts a transfer while the logic
behind it is in reset. The fabric and lane handshake outputs and
``fab_tx_credit`` are held low from the first edge that samples ``rst_n``
low, so no transfer completes at the edge that resets the unit behind its
port. A transfer offered in the first cycle after reset waits on its ready
signal and is not lost. Inputs without a handshake (``fab_rx_credit`` and
the time bus) are ignored at the first edge that samples ``rst_n`` high.

7 Sizes and margins
===================

7.1 Line rate and throughput
----------------------------

A block lasts 66 / 25.78125 Gb/s = 2.56 ns on its lane, which is 2.64 core
cycles. Over four lanes a block arrives every 0.64 ns (0.66 cycles) and a
128-bit beat every 1.32 cycles. The datapath takes one beat per cycle, so
1,000 beats need at least 1,000 datapath cycles against 1,320 at line rate.

At line rate the START, END, marker and control blocks take part of the
line. A 16-beat frame takes 34 blocks, 22.44 cycles, so 1,000 beats of such
frames take about 1,403 cycles, plus the ACK and CREDIT blocks. This lies
above the 1,320 of the throughput limit for a reason the datapath cannot
change. The figure ``cycles_per_kbeat`` therefore measures the datapath's
capacity. It counts the core cycles per 1,000 beats accepted on ``fab_tx_*``
in the sustained workload with NAK replays, while the lane partner takes a
block on every lane in every cycle. A second phase runs the lanes at line
rate and checks that no idle block leaves while a frame of a class without
a shaper has waited more than 100 cycles since its acceptance. Under strict
priority and the commit limit of interface specification section 3.2 such
a frame may be held while it is not eligible, and an idle group may then
go out ahead of a START that is on its way (section 5.2). The check fails
on such a group when the held frame was accepted more than 100 cycles
before.

7.2 Frame store
---------------

The store holds 64 slots of 16 beats of 16 bytes, 16 KB, in eight
``fakeram_256x64`` (8 x 256 x 8 bytes). Slot n belongs to descriptor n. A
frame is therefore at most 256 bytes of payload. The CRC is not stored,
because ``tx_framer`` computes it as the beats are read and sends it in the
END block. Storing it would need a 17th beat for a full-size frame, which
would fall in the next slot.

The store is four 256x128 banks, each a pair of macros. Beat k of slot n
lies in bank (n + k) mod 4, so the beats of a frame and the first beats of
neighbouring slots rotate over the banks. The framer's read always has its
bank. An ingress write that meets it waits in a write buffer of four beats,
and later writes queue behind it, so that a frame's last beat is stored
after all its others.

7.3 Descriptor table
--------------------

Each of the 64 descriptors holds the fields of one frame, written once at
ingress and read once when the frame becomes the head of its class or is
replayed. The word is laid out as follows.

====================== ====== ==============================================
Field                  Bits   Content
====================== ====== ==============================================
beats                  3:0    beats in the frame, minus one
empty                  7:4    empty bytes of the last beat
(unused)               27:8   written as 0
====================== ====== ==============================================

The class of a frame is given by the list its slot is linked into. Its
sequence number is not stored, because it follows from the list: the START
number is the class's oldest unacknowledged number plus the frame's place in
the list. A link restart then renumbers every unacknowledged frame without
rewriting the table.

The next pointers (64 x 6 bits) and the free bitmap live in flops. With them
in the single-port macro, a one-beat frame would need four to seven macro
accesses in about three cycles of line time. With one write and one read per
frame the macro keeps up with one-beat frames at line rate. The framer's
read has the port first, and the ingress write waits in a one-entry
register.

7.4 Lane buffer depth and ``RX_READY_MAX``
------------------------------------------

Each lane buffer is 32 blocks deep, and a block arrives on each lane every
2.56 ns, which is 2.64 core cycles. The far end sends at line rate whatever
``fab_rx_ready`` does, so the longest time that ``fab_rx_ready`` may stay
low is the time for a lane's spare depth to fill. The depth is shared out
per lane as follows, in blocks.

================================================================== =======
Use                                                                Blocks
================================================================== =======
Skew held by the earliest lane (8 blocks tolerated)                8
Written but not yet seen by the read side (write pointer,
600 ps Gray path and two synchronizer stages, about 4.3 cycles)    2
Read restart once ``fab_rx_ready`` rises or dropping begins
(read-space flag and read enable), and the block being written     2
``fab_rx_ready`` low for 40 cycles, at 2.64 cycles per block       15.2
Margin for lane phase and rounding                                 4.8
Total                                                              32
================================================================== =======

``RX_READY_MAX`` is therefore 40 core cycles. From the 41st cycle
``rx_frame`` reads on and drops whole frames, so the lane buffers never
overflow. The egress queue in ``rx_frame`` (eight beats and the egress
register) adds to the margin, because the read side goes on reading into it
after ``fab_rx_ready`` falls. A read needs three free entries, one for its
beat and two for the closing beats of frames it may open. The closing beat
of the other frame goes out behind the beat or closing beat of the same
cycle from one entry, so no close waits for a cycle without a beat.

The figure assumes that the buffers are at their normal fill when
``fab_rx_ready`` falls. A low period of n cycles adds n / 2.64 blocks to
each lane. After it the read side drains one beat (half a group) per cycle
against a group arriving every 2.64 cycles, so at full load the fill falls
by 0.5 - 1 / 2.64 = 0.121 blocks per cycle, and regaining the n / 2.64
blocks takes (1 / 2.64) / 0.121 = 3.125 n cycles. The interface
specification therefore asks ``fab_rx_ready`` to stay high for at least
3.125 n cycles after a low period of n cycles, 125 cycles after one of 40.

7.5 Sequence numbers and credits
--------------------------------

Each retried class numbers its frames in an 8-bit space. The frames in
flight of a class carry the numbers b to n - 1, and there are only 64
descriptors, so they lie at most 63 apart. A START then arrives at most 63
ahead of the receiver's expected number, or at most 64 behind it as a
duplicate. Both lie well inside the half of the space (1 to 127 ahead) by
which the receiver tells new frames from duplicates, and the sender's window
check ``m - b <= n - b`` (mod 256) is unambiguous.

Credits are 8-bit running totals, compared as the signed difference of the
received total and the next sequence number. The difference is the number of
receive buffers of the class that the far fabric has granted and not yet
seen used, so it stays correct while the fabric grants at most 127 buffers
of a class at a time. Running totals survive a lost CREDIT block, because
the next one carries the whole count. A new frame is charged once, so the
frames charged equal the next sequence number and a replay is never charged.

A corrupted control block passes its CRC-8 with a probability of about
2^-8 (a corruption of an odd number of bits never passes), and a false
CREDIT block once credited 26 frames to a class of eight receive buffers. A
CREDIT block therefore acts only together with the one before it of its
class (interface specification, section 2.6). Of the two totals, the one
that leaves the sender fewer new frames is taken, and the next transmit
number counts lost frames only when both blocks name it with no START of
the class between them. Without that last condition a false block that
repeated a kept number left 128 or more frames behind would read as ahead
of the expected number. The RTL takes the mark of a START a few cycles
ahead of CREDIT blocks received before it, because the two travel different
paths, so such a block can be kept as current; its number then lies at
most a few frames behind e and cannot read as ahead. One false block
can then hold credit back until the second CREDIT block of its class after
it, but never adds any, also while the sender's headroom is below zero.
Credit is added falsely only when two CREDIT blocks of one class in a row
are both false, pass their CRC-8 and both allow more frames than the truth.
For independent corruptions this is at most about 2^-16 per pair of
corrupted CREDIT blocks of a class, and lost frames are counted falsely only
when the two also agree on the 8-bit transmit number, at most about 2^-24.
After a bit slip, every misframed block of a lane is a candidate until the
lane loses block lock, so the pair can come from one burst. The cost is a
credit total one CREDIT block late, one round (``ACK_INTERVAL`` cycles, 64
after reset, on an idle link where a round fits in it) and more while
frames are queued, and a class waits
for two CREDIT blocks after a link restart before its first new frame.

7.6 Outline
-----------

The outline is a 1.6:1 rectangle at 52% utilization, counting cells and
macros. The plan estimated 6,500 um2 of cells. The first synthesis at eight
classes gave 12,258 um2 (a core of 244.8 x 153.1 um). At the chosen four
classes synthesis gives 10,939 um2 at the floorplan, which with the 7,225
um2 of macros (section 1.3) makes a core of about 34,920 um2, 236.4 x
147.7 um. The lane band takes 25 um of the height, and the two frame-store
groups, each 84 um high, fit in the east half above it.

The RTL is frozen at commit 2df22fe. Its synthesis gives 87,597 cells and
11,041 um2 at the floorplan, so the fixed core of 236.412 x 147.690 um
(34,916 um2) starts at 52.3%. At exactly 52%, the 18,266 um2 of cells and
macros give a core of 35,127 um2, 237.1 x 148.2 um at 1.6:1. After the
freeze an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

Three such changes followed, each named by a failing run: ea7e560
(``rx_decode`` closes a frame at a 16th beat without END and merges two
equal INIT blocks of one read), ebc8c7f (``tx_framer`` repeats the ACK of
every retried class once per ``ACK_INTERVAL`` on an idle link) and 5020332
(the same ``rx_decode`` logic in a form that Icarus elaborates). With the
flow of 4f30c60, which maps register arrays before synthesis, the RTL of
ebc8c7f gives 83,550 cells and 10,789 um2 at the floorplan, so the fixed
core starts at 51.6%.

The faults of design review rows R-13 to R-23, each shown by a directed
bench case that fails on the RTL of release 1.0, changed ``tx_framer`` (868fb7d,
54a6f8a, 99ea1c5), ``rx_frame`` (c456841, d174bb0, 6dd8da8), ``rx_decode``
(ed2fa28), ``lane_buffer`` with the new ``reset_sync`` (57d43f3),
``lane_tx`` with the new ``marker_spacing`` (9cc5b83) and
``gate_scheduler`` (8e681c8, 99ea1c5).

8 Protocol model
================

8.1 Models
----------

The link protocol and the transmit queue are model-checked in Murphi, and
``make model`` runs both models with rumur. Each model also carries switches
that restore a rule as first written, and ``make model`` checks that each of
them fails on its named error. The models are listed in the following table
with what they leave out.

============= ================================== ===============================================
Model         Scope and size                     Left out
============= ================================== ===============================================
``link.m``    Blocks exchanged by a sender and   Frames in the reverse direction, ACK blocks
              a receiver over two channels that  from the sender, sequence numbers and credits
              lose or corrupt any block, with    of the express class, gate timing and shapers,
              the INIT exchange and one reset    frame length and the 64-byte rule, lane
              of either end or both. One         alignment and markers, ``CTRL.restart``, the
              preemptable class with the         NAK hold-off. Timers may expire at any moment,
              sequence, window and credit        and a corrupted data block counts as lost.
              rules, one express class that      Kept and false CREDIT blocks with class 0
              only interrupts. Sequence numbers  retried, and a reset of the sender or of both
              and credit totals of 2 bits, two   ends with class 0 retried. A false block is
              descriptors per class, one fabric  of class 0 and acts at one end only, by its
              buffer, one-block channels, one    total at the sender or by its transmit number
              false CREDIT block a run.          at the receiver.
``replay.m``  The transmit queue and replay      Bank conflicts and the write buffer, lane
              pipeline cycle by cycle, with the  back-pressure, the gate, credits, shapers,
              single-port descriptor table and   preemption, sequence numbers, the link
              its one-cycle read. Three          restart, and ACK or NAK events during a walk.
              descriptors, two classes (one
              retried), slots of two beats.
============= ================================== ===============================================

Both sizes were cut to finish within five minutes. Sequence numbers of 3
bits with both classes in full, or four descriptors in the queue model, did
not. Kept CREDIT blocks raised the two start states with class 0 retried
from 7.8 to about 14 million states, more than five minutes allow, so only
the start state with class 0 not retried keeps them and sees a false CREDIT
block. With the copy rule of the interface specification (section 2.6) the
three start states came to 10.65 million states in 259 s, and the check
with ``IDLE_CLOSES`` false ran past five minutes on the drain property. The
start state with class 0 retried therefore resets only the receiver, which
gives 6.57 million states in 155 s. The loss of retried frames at the
sender's own reset is then left unchecked. A false CREDIT block of the
express class is not tried, because that class has no credits in the model
and such a block acts as a lost one.

The properties are listed in the following table. Besides these, each model
stops on an error wherever a state receives a message it does not expect.

=============================================== ============ ==========================================
Property                                        Model        Meaning
=============================================== ============ ==========================================
frame delivered out of order, twice or after a  ``link.m``   Exactly once and in order for a retried
loss                                                         class, repeats only after a far-end
                                                             restart, losses only after the sender's
                                                             own reset
frame sent without a fabric buffer              ``link.m``   The fabric never gets a frame it has no
                                                             buffer for
credit never above the far buffers              ``link.m``   Sender credit within the far buffers that
                                                             are free and not taken by a frame on its
                                                             way
receiver credit total matches its free buffers  ``link.m``   No credit leaks or is counted twice
descriptors within the class share              ``link.m``   Sender descriptors within bounds
fabric buffers within the class share           ``link.m``   Receiver buffers within bounds
link can drain                                  ``link.m``   From every state both ends can come up
                                                             with every descriptor, buffer and credit
                                                             back (no deadlock, no held descriptor)
every descriptor has exactly one owner          ``replay.m`` Free, being written, or on one list
the framer reads only a queued descriptor       ``replay.m`` No slot freed while it is read
beat read from a slot that another frame wrote  ``replay.m`` Beats read belong to the frame written
table entry read before it was written          ``replay.m`` Descriptor reads follow their writes
class 0 frame sent out of go-back-N order       ``replay.m`` Replays restart at the right frame
queues can drain                                ``replay.m`` From every state every queue empties
=============================================== ============ ==========================================

The checks with a switch set to false stop on the errors in the following
table. Three of them stop on the credit invariant before the error that
first showed their rule, because their traces over-credit the sender
earlier. None of those traces holds a false CREDIT block.

========================= ======================================= ==================================================
Switch set to false       Error the check stops on                Cause in the trace
========================= ======================================= ==================================================
``CRC8_CHECKED``          credit never above the far buffers      A corrupted CREDIT total passes and credits the
                                                                  buffer that a frame on its way will take
``RESTART_TAGS``          credit never above the far buffers      B ends its wait on a stale INIT, A restarts and
                                                                  renumbers, and B's total credits A for the
                                                                  buffer of the frame sent before the restart
``BUFFER_NAK``            frame sent without a fabric buffer      A timer replay arrives while the errored copy
                                                                  holds the buffer
``SKIP_RETRIED``          frame delivered out of order, twice or  A CREDIT moves e past a lost retried frame
                          after a loss
``IDLE_CLOSES``           link can drain                          A frame whose last data block was lost stays
                                                                  open
``FRESH_INIT_RESTARTS``   link can drain                          A reset end that took its old tag is ignored
``STALE_ECHO_RETAGS``     credit never above the far buffers      A, reset with its old tag, ends its wait on a
                                                                  stale echo and is credited with the buffer that
                                                                  its frame from before the reset still holds
``CREDIT_COPIES``         credit never above the far buffers      One false CREDIT total acts alone
``START_STALES_COPY``     credit never above the far buffers      A false block repeats a kept transmit number
                                                                  that e has passed and counts a delivered frame
                                                                  as lost
``APPEND_AFTER_WRITE``    table entry read before it was written  A one-beat frame is listed before its entry is
                                                                  written
``FREE_WAITS_FOR_FRAMER`` the framer reads only a queued          An ACK frees the descriptor that the framer
                          descriptor                              reads
========================= ======================================= ==================================================

8.2 Rules found by the models
-----------------------------

Each rule below corrects a rule of the protocol as first written, which the
model's switch restores. The rules themselves are given in the Epimedium-MAC
interface specification, in the sections named, and each counterexample is
also a case of the named bench run.

Restart tags (``link.m``, serious, sections 2.3 and 2.7). With INIT carrying
only its ack bit, an end reset just after the link came up took a stale INIT
with ack from before its reset and went to normal operation at once. The far
end then restarted and renumbered its frames, the receiver accepted the old
START 0 and took the new one for a duplicate, and a retried class never
delivered again. A stale frame ending the wait had the same effect. INIT
therefore carries a restart tag of its sender and the echo of the far tag,
and a wait ends only on an INIT with ack that echoes the end's own tag.
Frames, ACK and CREDIT blocks never end it. The tag is taken from the time
and not from a reset value, because a reset must not repeat it. Covered by
``bench test=reset_core``.

Restart on an INIT with ack clear (``link.m``, serious, section 2.7). After
``rst_n`` an end can take its old tag again, and with the tag rule alone the
far end ignored its INITs and both ends waited for ever, so an end in normal
operation also restarts on an INIT with ``waiting`` set and ``ack`` clear.
The model found that a stale INIT echoing the repeated tag could still end
the wait at once, so an end that has received no INIT since its reset and
hears its own tag echoed takes its tag plus 1 and waits on.

Free fabric buffer for a replay (``link.m``, serious, section 2.6). A
retried frame delivered with ``_error`` keeps its fabric buffer until the
fabric discards it. A replay that arrived first (a timer replay after a lost
last block, or a NAK replay after a CRC failure) was delivered into a full
fabric. The receiver therefore counts the free fabric buffers of each class
and NAKs a replay that finds none. Covered by ``bench test=replay``.

Skipped numbers only for classes that are not retried (``link.m``, serious,
section 2.6). The next transmit number of a CREDIT block moved e forward for
every class. A retried frame lost on the way (its START or its last data
block) was then behind e when its replay came, and was lost for good. Only a
class that is not retried now moves e on a CREDIT block. Covered by
``bench test=replay``.

CRC-8 on control blocks (``link.m``, moderate, section 2.3). Without it one
corrupted START number passed, and with 8-bit numbers it would credit frames
that had not been lost and move e. The frame CRC-32 protects the delivered
data but not the actions taken at the START, and ACK and CREDIT blocks have
no other check. This confirms the CRC-8 of every control block. Covered by
``bench test=replay``.

Kept copies of CREDIT blocks (``link.m``, serious, section 2.6). A CREDIT
block acted alone, so a corrupted one that passed its CRC-8 set the credit
total received and skipped e at once. In the model a false total gave the
sender a credit for the one receive buffer while its frame still held it,
and a false transmit number ahead of e counted frames lost that had not
been sent, which the next CREDIT block passed on as credit. Each end now
keeps the last CREDIT block of every class and lets a new one act only
together with it. The first form of that rule had two faults, which the
rule of section 2.6 closes.

* The smaller total was taken by the difference of the two totals. While
  the kept total is below n, a false new total ahead of it is then taken
  and can add up to 127 credits. The total taken is now the one whose
  difference from n is smaller. This fault was not found by the model.
  With the first form of the compare restored the model still passes, so
  it does not reach a kept total below n followed by a false total ahead
  of it, and the fault has no switch.
* The new block's transmit number counted lost frames whenever the kept
  block named it. In the model a kept number 0, named before three frames
  were delivered, was repeated by a false block when e was 3. It read as
  one ahead of e and counted a delivered frame as lost, so the sender held
  a credit for the buffer that the frame still used. At 8 bits this takes a
  kept number left 128 or more frames behind. A START of the class now
  makes the kept number stale, and ``START_STALES_COPY`` restores the first
  form.

With both corrections the model passes. Covered by
``bench test=line_errors``.

Frames whose END or last data is lost (``link.m``, serious, section 2.4). A
frame whose END was lost stayed open on ``fab_rx_*`` for ever, holding its
buffer. The transmitter now sends no IDLE inside a frame or a suspension, so
the receiver closes an open frame with ``_error`` on an IDLE and on the
other blocks that cannot occur inside it. Covered by ``bench test=preempt``
and ``bench test=line_errors``.

Listing after the table write (``replay.m``, serious). A one-beat frame
joined its class list while its table write still waited, the framer took
the single port to read the entry, and read an unwritten one. A frame now
joins its list only in the cycle its entry is written, and ingress takes no
beat while the waiting write register is full. Covered by
``bench test=short_frames``.

ACK walk behind the framer (``replay.m``, serious). An ACK that arrived
during a resend freed the descriptor the framer was still reading, so
ingress could reuse the slot and overwrite it. The ACK walk now waits while
the head descriptor is the one the framer reads, at most 16 cycles. Covered
by ``bench test=replay``.

8.3 Decisions
-------------

The models also settled the following points on which the rules were silent.
Those seen at the ports are given in the interface specification.

* A frame left open on ``fab_rx_*`` by ``rst_n`` is dropped by the fabric,
  and its buffer counts as free after the reset (section 1.3).
* The fabric holds at most 127 buffers of a class, so that the ahead test
  of the receiver and the signed credit compare hold (section 2.6, and
  section 7.5 here).
* A link restart cuts a frame in flight. A cut frame of a class that is not
  retried is dropped and its slot released (section 2.7).
* Pending ACK and NAK blocks and the CREDIT blocks of every round go out
  also while frames are queued, so that a busy transmitter does not starve
  the far end of credit (section 2.5). A round starts only when the one
  before it has ended, so every class gets a CREDIT block in every round at
  any ``ACK_INTERVAL`` and load. This point was not model-checked.
* Sequence numbers are not stored (section 7.3 here).
* The send pointer of a class moves to the next descriptor when a frame is
  picked. When it runs off the tail, the next frame appended sets it. A
  replay request overrides the advance in the same cycle.
* The ACK walk frees one descriptor per cycle from the head of the list.
* The model NAKs a START ahead of e every time instead of once per
  ``ACK_INTERVAL``, which covers more behaviour than the rule.
