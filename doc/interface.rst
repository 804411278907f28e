.. ===========================================================================
.. interface.rst : ports, registers and line format of epimac
.. ===========================================================================

=====================================
Epimedium-MAC interface specification
=====================================

This document gives what can be seen at the ports and registers of
``epimac``, fully enough to verify the block from. The parameter
``NUM_CLASSES`` sets the number of traffic classes (4 to 8). Port widths do
not depend on it. Class numbers at or above ``NUM_CLASSES`` are not
implemented: their credits are ignored, and the fabric must not send them.

1 Ports
=======

1.1 Clocks, reset and test
--------------------------

The clock, reset and test ports are listed in the following table.

=============== ===== ===== ============ ==================================================
Port            Dir   Width Clock        Function
=============== ===== ===== ============ ==================================================
core_clk        in    1     --           Core clock, 1.03125 GHz
rx_clk0..3      in    1     --           Recovered lane clocks, 805.664 MHz, asynchronous
rst_n           in    1     core_clk     Synchronous reset of the core and cfg domains, low
rx_rst_n0..3    in    1     async        Lane reset from the PMA, asynchronous, low
cfg_phase       out   1     core_clk     High in the core cycle that ends on a rising cfg_clk edge
irq             out   1     cfg_clk      Level interrupt, ``|(IRQ_STATUS & IRQ_ENABLE)``
scan_clk        in    1     --           Scan clock, 250 MHz, drives every register in shift mode
scan_en         in    1     static       Scan shift enable, 0 in functional mode
test_mode       in    1     static       Selects scan_clk at every clock root, 0 in functional mode
scan_in[15:0]   in    16    scan_clk     Scan chain inputs
scan_out[15:0]  out   16    scan_clk     Scan chain outputs, driven low until the chains are stitched
=============== ===== ===== ============ ==================================================

``cfg_clk`` is made inside the block from ``core_clk`` by a clock gate that is
open every second cycle. Its rising edges coincide with every second rising
edge of ``core_clk``.

1.2 Lane ports (south edge)
---------------------------

Lanes are numbered 0 to 3 from west to east, in PMA order.

=============== ===== ===== ============ ==================================================
Port            Dir   Width Clock        Function
=============== ===== ===== ============ ==================================================
rx_data<i>      in    32    rx_clk<i>    Received PMA word, bit 0 first on the line
tx_block<i>     out   66    core_clk     Transmit block, bit 0 first on the line
tx_valid<i>     out   1     core_clk     tx_block<i> holds a block
tx_ready<i>     in    1     core_clk     The PMA takes the block in this cycle
=============== ===== ===== ============ ==================================================

A transmit block moves when ``tx_valid<i>`` and ``tx_ready<i>`` are both high
at a rising edge of ``core_clk``. ``tx_valid<i>`` is low while ``rst_n`` is
asserted. After reset the block keeps every lane supplied at lane rate (one
block per lane every 2.56 ns), with idle blocks when it has nothing else to
send, so while the PMA takes blocks at lane rate ``tx_valid<i>`` stays high
except for the first few cycles after reset. The block makes at most two
blocks per core cycle, so a PMA that takes a block on every lane in every
cycle sees ``tx_valid<i>`` low in some cycles.

1.3 Fabric ports (north edge)
-----------------------------

Both fabric streams move one 128-bit beat when ``_valid`` and ``_ready`` are
high at a rising edge of ``core_clk``.

=================== ===== ===== ==================================================
Port                Dir   Width Function
=================== ===== ===== ==================================================
fab_rx_data         out   128   Received beat; byte 0 in bits 7:0
fab_rx_valid        out   1     Beat valid
fab_rx_ready        in    1     Fabric takes the beat
fab_rx_sop          out   1     First beat of a frame
fab_rx_eop          out   1     Last beat of a frame
fab_rx_empty        out   4     Empty bytes at the top of the last beat; 0 without eop
fab_rx_class        out   3     Class of the frame the beat belongs to, on every beat
fab_rx_error        out   1     With eop: the frame failed its CRC or was cut off
fab_rx_credit       in    8     One-cycle pulse on bit c: one more receive buffer of class c
fab_tx_data         in    128   Transmit beat; byte 0 in bits 7:0
fab_tx_valid        in    1     Beat valid
fab_tx_ready        out   1     The block takes the beat
fab_tx_sop          in    1     First beat of a frame
fab_tx_eop          in    1     Last beat of a frame
fab_tx_empty        in    4     Empty bytes at the top of the last beat; 0 without eop
fab_tx_class        in    3     Class of the frame, on every beat, constant within a frame
fab_tx_credit       out   8     One-cycle pulse on bit c: one more transmit slot of class c
=================== ===== ===== ==================================================

Transmit (``fab_tx_*``). Frames do not interleave on this port. A frame is
1 to 16 beats (1 to 256 bytes). A frame longer than 16 beats is dropped
whole and counted in ``CNT_TX_DROPS``. Bytes above the frame's end in its
last beat are ignored. After ``rst_n`` is released the block pulses
``fab_tx_credit[c]`` 64 / ``NUM_CLASSES`` times for each implemented class,
one pulse per cycle and class, and then once for each slot of that class
that is released. The fabric sends a frame of class c only while it holds a
credit of c. ``fab_tx_ready`` is low during reset, and also when no slot is
free, so the block never loses a beat even if the fabric ignores credits.

Receive (``fab_rx_*``). A frame's beats leave in order, but beats of an
express frame may fall between beats of a preemptable frame of another
class, so ``fab_rx_class`` must be used on every beat. At most two frames
are open at once, one express and one preemptable. A beat with
``fab_rx_error`` high always has ``fab_rx_eop`` high, and the fabric
discards the whole frame. The data of such a beat is not valid.
``fab_rx_ready`` may be held low for at most 40 consecutive core cycles
(``RX_READY_MAX``), and after a low period of n cycles it must stay high
for at least 3.125 n cycles before it falls again (specification, section
7.4). Beyond 40 cycles the block drops whole frames, counts them in
``CNT_RX_DROPS`` and closes a frame it had started with an ``_eop`` and
``_error`` beat, so the lane buffers do not overflow. A fabric that breaks
the second rule can overflow them, and the lanes then realign (section 2.2).

The fabric pulses ``fab_rx_credit[c]`` once for every receive buffer of
class c that it frees, including a buffer freed by discarding a frame with
``_error``, and once for each buffer it has free after ``rst_n`` is
released. It never pulses a class that has no free buffer. A frame left
open on ``fab_rx_*`` by ``rst_n`` is dropped by the fabric, and its buffer
counts as free after the reset.

1.4 AXI4-Lite and time (west edge)
----------------------------------

The AXI4-Lite slave runs on ``cfg_clk``. It has a 16-bit byte address and
32-bit data, no ``AxPROT``, and takes one read and one write at a time.

=================== ===== ===== ==================================================
Port                Dir   Width Function
=================== ===== ===== ==================================================
axi_awaddr          in    16    Write address
axi_awvalid         in    1
axi_awready         out   1
axi_wdata           in    32
axi_wstrb           in    4     Byte lanes; registers and list entries take whole words only
axi_wvalid          in    1
axi_wready          out   1
axi_bresp           out   2     OKAY (0) or SLVERR (2)
axi_bvalid          out   1
axi_bready          in    1
axi_araddr          in    16    Read address
axi_arvalid         in    1
axi_arready         out   1
axi_rdata           out   32
axi_rresp           out   2     OKAY (0) or SLVERR (2)
axi_rvalid          out   1
axi_rready          in    1
time_value          in    64    Synchronized time: ns in bits 63:16, fraction in 15:0
time_valid          in    1     time_value is valid in this core cycle
=================== ===== ===== ==================================================

Every ready output is low from the first ``cfg_clk`` edge of a reset
(section 5.2) until the reset ends. A write with
``axi_wstrb`` other than 4'b1111 is answered with SLVERR and has no effect.
An access to an address that is not listed in section 4 is answered with
SLVERR; a read then returns 0. ``time_value`` advances by the elapsed time
in every core cycle while ``time_valid`` is high. While ``time_valid`` is
low the gates keep their state and no slot changes.

1.5 Port timing
---------------

The port budgets of the functional mode are listed in the following table.
Each is the time taken outside the block, counted from the mean clock
arrival at the block's registers, except the receive data, which is timed
against the ``rx_clk<i>`` pin. Every budget has a minimum of 0 ps. Inputs
are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF.

================================================== ========= ===========
Ports                                              Clock     Budget (ps)
================================================== ========= ===========
``rx_data<i>``                                     rx_clk<i> 500
``tx_block<i>``, ``tx_valid<i>``, ``tx_ready<i>``  core_clk  440
``fab_rx_*``, ``fab_tx_*``                         core_clk  480
``axi_*``                                          cfg_clk   1000
``time_value``, ``time_valid``                     core_clk  390
``rst_n``, ``cfg_phase``                           core_clk  480
``irq``                                            cfg_clk   1000
``scan_in``, ``scan_out`` (functional mode)        domain    480
every data port in shift mode                      scan_clk  1000
================================================== ========= ===========

2 Line format
=============

2.1 Blocks and scrambling
-------------------------

Every lane carries 66-bit blocks. Bit 0 of a block is sent first. Bits 1:0
are the sync header and bits 65:2 the payload ``p[63:0]``.

========== =========== ==========================================
b[1:0]     Block       Payload
========== =========== ==========================================
2'b10      data        eight frame bytes, byte j in p[8j+7:8j]
2'b01      control     type in p[7:0], fields, CRC-8 in p[63:56]
2'b00/11   invalid     counted in ``CNT_HDR_ERRORS`` and discarded
========== =========== ==========================================

The payload of every block but an alignment marker is scrambled by the
self-synchronous scrambler x^58 + x^39 + 1 of IEEE 802.3 clause 49,
payload bit 0 first: each sent bit is the data bit XOR the sent bits 39 and
58 places earlier on the same lane. Markers are neither scrambled nor
passed through the scrambler's or descrambler's history.

The 32-bit PMA word carries the 66-bit blocks as a continuous bit stream,
bit 0 of ``rx_data<i>`` first. The receiver finds block lock by the sync
header as the lock state machine of IEEE 802.3 clause 49 does: lock after
64 consecutive valid headers, and loss of lock after 16 invalid headers
within a window of 64 headers, the windows counted from lock. Outside lock
every invalid header slips the block boundary by one bit.

2.2 Lane distribution and alignment markers
-------------------------------------------

The transmit block stream B0, B1, B2, ... is dealt round-robin: B(4k+i)
goes to lane i. Four consecutive blocks, one per lane, form a group. Every
``AM_INTERVAL`` blocks on each lane, all four lanes send an alignment marker
in the same group position. A value written to ``AM_INTERVAL`` sets the
length of the group in progress when all four lanes have begun it and each
has sent fewer than N - 1 of its blocks, N being the smaller of the old and
the new value, and otherwise that of the next group, so every group has the
same length on all four lanes. A marker's payload for lane i is
``{56'hB34CE11E7A85C2, 8'h40 + i}``, sent unscrambled with a control header.
A marker is detected on the scrambled stream by an exact match of all 64
bits and the header. The receiver deskews the lanes on the markers,
tolerating up to 8 blocks of skew between lanes, and then reads one block
from each lane per group, in lane order. When the markers of a group do not
appear on all four lanes together, the lanes are realigned.

2.3 Control blocks
------------------

Every control block but the marker carries a CRC-8 in p[63:56] over
p[55:0], polynomial x^8 + x^2 + x + 1 (0x07), initial value 0, payload bit
0 first, shifting left: for each bit, ``fb = crc[7] ^ bit; crc = {crc[6:0],
1'b0} ^ (fb ? 8'h07 : 8'h00)``. A control block with a wrong CRC-8 or an
unknown type is discarded and counted in ``CNT_CTRL_ERRORS``. Unused field
bits are sent as 0 and ignored on receipt.

====== ======== ============================================================
Type   Name     Fields
====== ======== ============================================================
0x1E   IDLE     none
0x2D   INIT     p[8] ack, p[9] waiting, p[23:16] own restart tag, p[31:24] echoed tag
0x33   START    p[10:8] class, p[11] express, p[19:12] sequence number
0x4B   END      p[39:8] frame CRC-32, p[43:40] empty bytes of the last beat
0x55   RESUME   p[10:8] class of the suspended frame
0x66   ACK      p[10:8] class, p[11] NAK, p[19:12] next expected sequence number
0x78   CREDIT   p[10:8] class, p[19:12] credit total, p[27:20] next transmit sequence number
====== ======== ============================================================

2.4 Frames
----------

A frame of N beats is sent as START, the data blocks of beats 0 to N-2
(two per beat, the low half first), END, and the data blocks of the last
beat: one if its empty count is 8 or more, else two. Bytes above the frame's
end are sent as 0. END precedes the last beat so that the receiver knows the
CRC and the last beat's length before the last data arrives.

The frame CRC-32 is the reflected IEEE 802.3 CRC (polynomial 0x04C11DB7,
bitwise ``fb = crc[0] ^ bit; crc = (crc >> 1) ^ (fb ? 32'hEDB88320 : 0)``).
Its initial value is ``32'hFFFFFFFF ^ {16'h0, 4'h0, seq[7:0], express,
class[2:0]}``, so the START fields are covered. It runs over every beat, all
128 bits, bit 0 first, with the upper half of a one-block last beat taken as
0, and the value sent is the register inverted.

A preemptable frame may be suspended at a beat boundary once at least four
of its beats (64 bytes) have been sent, but never between its END and its
last beat. One or more express frames then follow, and control blocks may
follow them. The frame continues after a RESUME block naming its class. An
express frame is never suspended. Only one preemptable frame is in flight.

No IDLE block is sent between a START and the last data block of its
frame, nor between a suspension and its RESUME. The receiver closes an
open frame with an ``_eop`` and ``_error`` beat, as for an alignment loss,
in these cases:

* an IDLE block arrives while any frame is open (every open frame);
* a START arrives for a class whose frame is open, or a preemptable START
  arrives while an express frame is open (the open frame, before the START
  is taken);
* an express START arrives while the preemptable frame is between its END
  and its last data block, or a RESUME arrives while an express frame is
  open (that frame);
* a data block or END arrives with no frame current, which means that a
  RESUME was lost (the suspended frame). Blocks up to the next START are
  then discarded;
* a data block completes the 16th beat of a frame whose END has not
  arrived, which happens when a lost END and a lost START run two frames
  together (that frame, closed with that beat). Blocks up to the next START
  are then discarded.

A frame cut before its first beat is complete shows nothing on
``fab_rx_*``. For a class that is not retried it then counts as lost for
the credit total once a later START or CREDIT block of its class skips it
(section 2.6).

2.5 Sequence numbers, acknowledgment and replay
-----------------------------------------------

Each class has its own 8-bit sequence space. The sender numbers the new
frames of every class consecutively from 0 after a link restart. A replayed
frame keeps its number. For a retried class, go-back-N applies:

* The receiver holds the next expected number e. A START of e is accepted.
  If the frame's CRC holds, e advances and an ACK(e) is sent. If it fails,
  the last beat carries ``_error`` and a NAK(e) is sent.
* A START ahead of e (by 1 to 127) is discarded with its frame. It is
  answered with NAK(e) unless a NAK of its class is waiting, or was sent
  fewer than ``ACK_INTERVAL`` core cycles before with e unchanged since. A
  NAK carries the e at which a frame failed or came ahead, and a NAK not
  yet sent when e changes is dropped.
* A START behind e is a duplicate: it is discarded and ACK(e) is sent again.
* The sender holds the oldest unacknowledged number b and the next new
  number n. ACK(m) and NAK(m) are valid when m - b <= n - b (mod 256).
  Either frees the frames before m. A NAK(m) with m != n then replays from
  m. An invalid ACK or NAK is dropped; an invalid NAK is counted in
  ``CNT_NAK_DROPS``.
* When b != n and no ACK has advanced b for ``REPLAY_TIMEOUT`` core cycles,
  the class replays from b. The timer runs while b != n, and restarts when
  an ACK moves b and at each timer replay. An ACK that frees frames that a
  pending replay has not yet resent moves the replay on to the new b.
* Every ``ACK_INTERVAL`` core cycles a round of control blocks is due:
  a CREDIT block for every class and, while the link is idle, ACK(e) for
  every retried class. A round starts only when the one before it has
  ended, so when a round takes longer than ``ACK_INTERVAL`` the next
  follows it at once, and every class is served in each. While frames are
  queued, pending ACK and NAK blocks and the blocks of the rounds still go
  out, but never more than two control blocks ahead of each START from its
  pick on (section 3.2),
  so with many classes and long frames a round can take longer than
  ``ACK_INTERVAL``. A CREDIT block with a changed total goes out at once,
  except while the CREDIT blocks of a round are going out, when it follows
  them.

For a class that is not retried, frames are delivered whatever their CRC
(a failure shows as ``_error``), the receiver sets e to the START's number
plus 1, and a frame's slot is released when its last beat is sent.

2.6 Credits
-----------

Credits count frames, per class, as 8-bit running totals.

* The receiver's credit total for class c counts the pulses of
  ``fab_rx_credit[c]``, plus the frames of a non-retried class c that were
  lost or dropped, minus the frames of a retried class c delivered with
  ``_error``. It is sent in CREDIT blocks.
* A frame of a non-retried class counts as lost when its START is
  skipped: a START of that class with number s, or a CREDIT block of that
  class whose next transmit number is s and agrees with the copy before it
  (below), while e is behind s, credits
  s - e frames and sets e to s (or s + 1 for a START). The next transmit
  number of a retried class is ignored, because its lost frames are
  replayed.
* The receiver also counts the free fabric buffers of each class (pulses
  of ``fab_rx_credit[c]`` minus frames opened on ``fab_rx``). A START at e
  of a retried class that finds no free buffer is discarded with its frame
  and answered with NAK(e). This happens when a replay overtakes the
  fabric's discard of an errored copy.
* A CREDIT block is guarded only by its CRC-8, which a corrupted block
  passes about once in 256, so no CREDIT block acts alone. Each end keeps
  the last CREDIT block of every implemented class that it received since
  its link came up, and discards a CREDIT block of a class that it does not
  implement. Of a new CREDIT block and the kept one, the credit total
  received is the total that leaves fewer new frames to start, judged by
  each total minus n (mod 256, signed). The new block's next transmit
  number counts lost frames only when the kept block named the same number
  and no START of the class has arrived since the kept block. The new block
  then becomes the kept one. After a link restart,
  the first CREDIT block of a class is only kept. A CREDIT block followed
  by a newer one of its class before the receiver has taken it can be
  skipped, and the newer one is then weighed against the kept block.
* The fabric holds at most 127 buffers of a class, so the signed 8-bit
  compares hold.
* The sender charges each new frame once, at its first transmission, so its
  frames charged equal its next number n. A new frame of class c starts
  only while the credit total received minus n (mod 256, signed) is above
  zero. Replays are not charged and do not wait for credit.

2.7 Link restart
----------------

After ``rst_n`` (or a write of ``CTRL.restart``) the block restarts the
link. It takes a new 8-bit restart tag, which differs from its previous
one (bits 13:6 of the time in ns, plus 1 when that equals the previous
tag), and waits. Every end restarts likewise, whatever started it, and
the steps below apply to both. While it waits it sends INIT blocks in place of idle
blocks, with ``waiting`` set, its own tag, and, once it has received an
INIT, ``ack`` set and the far end's last tag echoed. It sends no frame,
ACK or CREDIT, and discards every frame it receives. It records the far
tag of every INIT it receives, and it ends the wait only on an INIT with
``ack`` set whose echoed tag equals its own. The first INIT that a waiting
end receives after its reset cannot answer its current wait, so if that
INIT echoes its own tag the end takes its tag plus 1 and goes on waiting;
the far end then sees a new tag and restarts too. It then sends one INIT with
``waiting`` clear and ``ack`` set before its first frame.

An end in normal operation that receives an INIT with ``waiting`` set and
``ack`` clear, or an INIT whose tag differs from the far tag it recorded,
restarts too. The first case covers a far end whose new tag after
``rst_n`` happens to equal its old one, because an end sends INIT with
``ack`` clear only before it has heard from the other end, so such a block
is never stale. A restarting end takes a new tag and waits as above,
sets the sequence numbers of every class to 0, treats every
unacknowledged frame as not yet sent, sets the far credit totals to 0, and
rebases its receive side (each credit total minus e, and e to 0). A frame
in flight at a restart is cut: on the transmit side the frame on the line
and up to two frames picked but not yet started. A cut frame of a class
that is not retried is dropped and its slot released. On the receive side, a frame whose first
beat has been taken for ``fab_rx_*`` is closed there with an ``_eop`` and
``_error`` beat, and a frame none of whose beats has been taken shows
nothing. An INIT with the recorded tag is
ignored, except that one with ``waiting`` set, ``ack`` set and the end's
own tag echoed is answered with one INIT with ``waiting`` clear, so a far
end whose answer was lost still ends its wait. The answer goes out ahead of
the next START or RESUME when the control blocks allowed ahead of it
(sections 2.5 and 3.2) leave room, and otherwise as the first control block
after it. ``STATUS.link_up`` shows
normal operation.

Frames delivered before a link restart whose ACK had not reached the
sender are sent again after it, so delivery across a link restart, whether
``rst_n`` or ``CTRL.restart`` started it, is at least once.

3 Scheduling
============

3.1 Gate lists
--------------

Each gate list has 256 entries: bits 7:0 the gate mask (bit c opens class
c), bits 31:8 the slot duration in ns (1 or more). The admin list is written
over AXI and the operational list is read by the scheduler. Setting
``GATE_CTRL.swap`` arms a swap at ``CHANGE_TIME``: at that time the lists
change roles, the new operational list starts at entry 0 and
``GATE_CTRL.swap`` clears. The list then runs entry by entry for
``ADMIN_LENGTH`` entries (as written before the swap) and repeats. Before
the first swap, or with ``GATE_CTRL.enable`` clear, every gate is open and
the slot check is off.

Entry 0 of the new list is read once the swap has been armed for three
core cycles and the time is within 32 ns of ``CHANGE_TIME``. From that read
until the swap completes, a write to the admin list is answered with SLVERR
and has no effect. Any other admin-list write takes effect, and a read of
either list returns the entry as last written or swapped. A change time
already past swaps at once. ``ADMIN_LENGTH`` keeps its written value across
a swap. Clearing ``GATE_CTRL.enable`` does not disarm a swap, and the lists
change roles at ``CHANGE_TIME``. Writing ``GATE_CTRL.swap`` with 0 disarms
a pending swap, also after entry 0 was read.

3.2 Transmit pick
-----------------

In every core cycle the scheduler picks at most one frame to start or
resume. A class is eligible when it has a frame queued or due for replay,
its gate is open, the frame fits the room left in the slot (below), the
blocks ahead of it fit in the lanes (commit limit, below), it has credit
(new frames only), its shaper allows it (sporadic classes), and the link is
up. An eligible express class wins over every preemptable class and every
RESUME. Among the express classes, and among the others, the highest
eligible class number wins. A RESUME is picked without a room check or
commit limit. An express class preempts a preemptable frame in flight only
if the preemptable frame's remainder, with its RESUME overhead,
still ends before its own slot ends after the express frame. The same check
applies to every express frame and control block sent while a frame is
suspended, so a suspended frame can always resume within its slot. An
express class below the highest implemented class also leaves room for one
frame of the largest check size for each express class above it.

Room and check size are counted in blocks of 0.64 ns, the line time of one
block over four lanes. A frame of N beats may start by a pick in core cycle
P only if its check size K is at most the room

.. code-block:: text

   R(P) = S(E - t) - 40 - F - B
   S(d) = d + floor(d / 2) + floor(d / 16)       d in whole ns, 0 to 16383

where d below 0 counts as 0 and d above 16383 as 16383. A room of 64 or
more passes every frame. The terms are listed in the following table.

====== ========================================================================
Term   Value
====== ========================================================================
t      ``time_value[63:16]`` (whole ns, the fraction dropped) presented in
       cycle P - 9, or the last value presented with ``time_valid`` high
       before it
E      End in ns of the slot that holds the time value of cycle P - 12 or,
       while ``GATE_CTRL.swap`` is set, ``CHANGE_TIME`` when it is earlier
       (always before the first swap)
40     Fixed allowance from the pick to the pins
F      Lane term. For each lane, the blocks in its FIFO (0 to 6) plus 1 if
       ``tx_block<i>`` holds a block other than a marker that has not been
       taken, in cycle P - 4, summed over the four lanes (0 to 28). Idle
       blocks count like any other.
B      START, data and END blocks of the frames picked in cycles up to P - 2,
       less those of their blocks that the framer had passed to the lanes by
       the end of cycle P - 3 (never below 0). It is 0 on an idle line.
K      2N + 9 for a frame whose last beat has two blocks (empty bytes below 8),
       2N + 8 when it has one. This is the START, 2N - 2 data blocks, END,
       the last beat and a reserve of seven blocks (four marker blocks, one
       RESUME and two control blocks ahead of the START). It is 41 at most.
====== ========================================================================

No frame or RESUME is picked in the cycle after a pick, whatever its
class, so B holds every pick made before cycle P.
An express frame is checked against R - 1 - 41 n while a preemptable frame
of five or more beats waits in the framer, is read up to its last beat, or
is suspended, with n the number of express classes above its own class (0
for the highest implemented class). A frame of four beats cannot be
suspended (section 2.4), so it does not take the block or the reserve. With ``GATE_CTRL.enable``
clear, or before the first swap with no swap armed, the room is unlimited.

Only one preemptable frame may be in flight (section 2.4). A preemptable
frame is therefore not picked while a preemptable frame of five or more
beats picked before it waits in the framer, is read up to its last beat,
or is suspended, and in the cycle after such a frame is picked. Express
frames are not held. With two such frames queued, the second is picked
only once the framer has read the last beat of the first, so the blocks of
at most one of them count in B. The delay bound of the Epimedium-MAC
specification, section 5.2, covers this wait.

A frame is picked in cycle P only if the blocks ahead of it, A, are 28 or
fewer, which is what the four lanes hold. A is the lane term of cycle P - 2,
counted as for F, plus the START, data and END blocks of the frames picked
in cycles up to P - 2, less those of their blocks that the framer had passed
to the lanes by the end of cycle P - 4. Frame blocks passed in cycles P - 3
and P - 2 are thus counted although no lane shows them yet. Every pick
therefore waits until the frames picked before it have drained to what the
lanes hold, and a frame that becomes a candidate finds the blocks of at
most one picked frame beyond the lanes. An express class is checked
against a smaller count, so that it can preempt the preemptable frame of
five or more beats picked last up to cycle P - 3:

* The highest implemented class, when express, is checked against A less
  the blocks of that frame that the framer had not passed to the lanes by
  the end of cycle P - 3. Only that frame's own blocks are taken off, so
  the count is exactly its blocks still to be passed.
* Every other express class is checked against A less the blocks of that
  frame that always follow an express frame picked in cycle P. With n the
  number of its beats that the framer had read by the end of cycle P - 2,
  the framer reads beat n in cycle P - 1 unless it holds the frame then
  (below), and one more beat in cycle P unless it holds the frame then, and
  it reads the first four beats of a frame before it can suspend it. The
  beats after those, with the END, follow. While the framer has not yet
  started that frame, or has suspended it, the count leaves out its beats
  numbered n + 2 or higher and 4 or higher, with the END when its last beat
  is among them.

From its fifth beat on, a preemptable frame of five or more beats is held,
that is not read, in every cycle that follows one in which an express class
below the top had a frame eligible but for the commit limit, the hold after
a pick, the framer's queue or a higher express class. A last beat that is held has
not been read, so the frame still holds off the next preemptable frame. The frame then waits at a
beat boundary, the lanes drain, and the express frame is picked once its
count has fallen to 28 and suspends the frame at that boundary. An express
frame that is eligible while the framer reads the first four beats of a
preemptable frame of five or more beats therefore preempts it after its
fourth beat, and one that becomes eligible later preempts it at the next
beat boundary, provided a beat of it is left (section 2.4).

A frame that is eligible except for the commit limit counts as a START
owed from the next cycle on, and a picked frame from its pick, so from then
no more than two control blocks go ahead of its START (section 2.5).
Control blocks sent before then, such as the rest of a round under way,
are already in the lanes and count in F and in A.

The framer queues at most two picked frames or RESUMEs that it has not yet
started, and no frame is picked while two wait.

The framer passes the START of a frame picked in cycle P to its lane (the
next in round-robin order) in cycle P + 7 at the earliest, later when a
control block goes first or a lane FIFO holds more than four blocks. The
START leaves on ``tx_block<i>`` once the blocks ahead of it in that lane
have been taken. On an idle line the framer sends a group of idle blocks
whenever a lane FIFO falls below three entries.

As an example, take a gate list of one 100 ns entry that opens every class,
a lane term F = 16, and a 4-beat frame with a full last beat (K = 17)
queued alone. It needs S(E - t) >= 40 + 16 + 17 = 73, which holds for
E - t = 48 ns (S = 75) and fails for 47 ns (S = 72). The last cycle P in
which it can be picked is therefore the last whose time value of cycle
P - 9 lies 48 ns or more before the slot end. The same frame with a last
beat of one block (K = 16) is still picked at 47 ns. A frame that misses
its slot is picked in the next slot that opens its gate, no earlier than 12
cycles after the cycle in which the time value reaches the slot start.

3.3 Classes
-----------

Each class is periodic (gate only), sporadic (gate and a minimum time
between frame starts, ``CLASS_CFG.interval`` in ns) or aperiodic (gate
only). Each is express or preemptable, and retried or not. Both ends of a
link must configure every class alike. The priority of the classes at the
pick is given in section 3.2.

A write to ``CLASS_CFG[c]`` while the link is up takes effect at the next
link restart (section 2.7), and the class keeps its previous setting until
then. A write while the link is down, during the wait of a restart
(``STATUS.link_up`` clear), takes effect when that wait ends. A read
returns the value last written. Software writes the new class set at both
ends and then writes ``CTRL.restart`` at one end, so no frame is ever
framed, queued for replay or received under two settings.

4 Registers
===========

Registers are 32 bits wide at word addresses. RW registers reset to the
value shown. RO registers ignore writes and answer OKAY. W1C bits clear
where 1 is written. Bits outside the listed fields read as 0 and ignore
writes. ``CLASS_CFG[c]`` exists for c below ``NUM_CLASSES``, and the
addresses of higher c are not listed.
Counters are 32 bits, saturate, count on ``core_clk`` in the unit that
raises the event, and clear on any write.

====== ================= ==== ============ =========================================================
Offset Name              Acc  Reset        Fields
====== ================= ==== ============ =========================================================
0x0000 ID                RO   0x45504D41   identification
0x0004 CTRL              RW   0x00000001   0 tx_enable (0: no frame starts, new or replayed;
                                           a suspended frame still resumes and control
                                           blocks go on); 1 restart (self-clearing)
0x0008 STATUS            RO   --           3:0 lane block lock; 4 lanes aligned; 5 link_up;
                                           8 entry 0 of the new list read, admin-list writes
                                           refused; 9 swap armed (``GATE_CTRL.swap``)
0x000C IRQ_STATUS        W1C  0            0 lane lost; 1 CRC error; 2 NAK dropped; 3 receive drop;
                                           4 swap done; 5 control block error
0x0010 IRQ_ENABLE        RW   0            same bits as IRQ_STATUS
0x0014 AM_INTERVAL       RW   4096         15:0 blocks per lane between markers (64 or more),
                                           from the group in progress or the next (section 2.2)
0x0018 REPLAY_TIMEOUT    RW   2048         15:0 core cycles
0x001C ACK_INTERVAL      RW   64           15:0 core cycles between rounds of CREDIT and repeated ACK
                                           blocks (section 2.5)
0x0020 RX_READY_MAX      RO   40           longest fab_rx_ready low time, core cycles
0x0024 NUM_CLASSES       RO   NUM_CLASSES  number of classes
0x0040 CLASS_CFG[c]      RW   0            1:0 kind (0 aperiodic, 1 periodic, 2 sporadic); 2 express;
       +4c                                 3 retried; 31:8 interval, ns
0x0080 GATE_CTRL         RW   0            0 enable; 1 swap (set to arm, clears when done)
0x0084 CHANGE_TIME_LO    RW   0            change time, ns, bits 31:0
0x0088 CHANGE_TIME_HI    RW   0            change time, ns, bits 47:32 in 15:0
0x008C ADMIN_LENGTH      RW   1            8:0 entries in the admin list, 1 to 256
0x0090 OPER_LENGTH       RO   1            entries in the operational list
0x0100 CNT_TX_FRAMES     RW   0            frames sent for the first time
0x0104 CNT_RX_FRAMES     RW   0            frames delivered on fab_rx
0x0108 CNT_CRC_ERRORS    RW   0            frames that failed their CRC
0x010C CNT_CTRL_ERRORS   RW   0            control blocks discarded
0x0110 CNT_HDR_ERRORS    RW   0            blocks with an invalid sync header
0x0114 CNT_NAK_DROPS     RW   0            NAKs outside the window
0x0118 CNT_REPLAYS       RW   0            replays started (NAK or timer)
0x011C CNT_RX_DROPS      RW   0            frames dropped whole at their first beat, beyond
                                           RX_READY_MAX or while the lanes are not aligned;
                                           not frames closed with _error
0x0120 CNT_TX_DROPS      RW   0            frames over 16 beats dropped at fab_tx
0x0124 CNT_LANE_LOSS     RW   0            losses of lane alignment
0x1000 ADMIN_LIST[k]     RW   --           admin gate list entry k, k = 0 to 255
       +4k
0x1400 OPER_LIST[k]      RO   --           operational gate list entry k
       +4k
====== ================= ==== ============ =========================================================

5 Resets
========

Every register is reset synchronously, except the two flops of each
lane's reset synchronizer, which ``rx_rst_n<i>`` sets at once. The reset of
each clock domain alone does the following.

========================= ==============================================================
Reset                     Effect
========================= ==============================================================
``rst_n`` low             Core and cfg domains reset, every register to its reset value,
                          every queued frame lost. Each lane's read side and write side
                          are reset by a handshake (section 5.1). The core and cfg
                          domains leave reset without waiting for the lanes. A link
                          restart follows (section 2.7).
``rx_rst_n<i>`` low       A pulse of any length resets lane i, also while ``rx_clk<i>``
                          is stopped, when the lane acts on it once the clock runs
                          again. Lane i loses block lock and the lanes lose alignment. Every
                          open frame on ``fab_rx_*`` is closed with an ``_eop`` and
                          ``_error`` beat. Blocks are discarded until a START after
                          realignment. Sequence numbers and credit totals are kept, so
                          the far end's replays restore the retried classes.
========================= ==============================================================

5.1 Lane buffer handshake
-------------------------

A lane reset, from ``rx_rst_n<i>`` or from ``rst_n``, clears that lane's
read side in the core first and holds its write side in reset until an
acknowledge, synchronized into ``rx_clk<i>``, shows that the read side is
at zero. Each lane completes its handshake on its own, so a lane whose
``rx_clk<i>`` has stopped holds only itself. Until lane i completes its
handshake, its read side stays in reset and the lanes do not align.

5.2 First cycle after reset
---------------------------

A reset takes effect at the ``core_clk`` edge after the first edge that
samples ``rst_n`` low. Every ready and valid output is low from that first
edge until the logic behind it has left reset, so a transfer completes at
that first edge at the latest and is then lost with the rest of the
traffic. A handshake presented in the first cycle after ``rst_n`` is
sampled high completes normally or waits on its ready signal; none is
lost.

The AXI4-Lite slave and the other cfg registers change only at
``cfg_clk`` edges. Their first edge of a reset is the first ``cfg_clk``
edge at or after the first ``core_clk`` edge that samples ``rst_n`` low.
When that core edge falls outside the cfg phase, the clock gate opens for
the next core edge, so the cfg domain enters reset at most one core cycle
after the core. An AXI4-Lite transfer completes at that ``cfg_clk`` edge at
the latest and is then lost. While ``rst_n`` is low, ``cfg_clk`` runs at
the core rate, and the cfg registers only load their reset values.
