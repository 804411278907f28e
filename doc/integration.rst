.. ===========================================================================
.. integration.rst : notes for placing epimac in the chip
.. ===========================================================================

=================================
Epimedium-MAC integration notes
=================================

``epimac`` is a hard block with a fixed outline, a 1.6:1 rectangle. Its four
lanes face the PMA on the south edge, the fabric streams and the core clock
enter on the north edge, and configuration, time, reset and test signals use
the west edge. It routes signals on M1 to M7, leaves a third of the M7
tracks to the chip, and has its supply pins on M9. The ports, line format,
registers and resets are given in the Epimedium-MAC interface specification.
These notes give what the chip around the block must provide.

1 Pins and port timing
======================

The pins are placed by edge as listed in the following table.

========= ================ =====================================================
Edge      Position         Ports
========= ================ =====================================================
South     lane slices,     ``rx_clk<i>``, ``rx_rst_n<i>``, ``rx_data<i>`` in the
          lane 0 west      west half of slice i, ``tx_block<i>``, ``tx_valid<i>``,
                           ``tx_ready<i>`` in its east half
North     west half        ``fab_rx_*``, ``fab_rx_credit``
North     centre           ``core_clk``
North     east half        ``fab_tx_*``, ``fab_tx_credit``
West      south end        ``rst_n``, ``cfg_phase``, ``irq``, ``scan_clk``,
                           ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
West      middle           ``time_value``, ``time_valid``
West      north end        ``axi_*``
========= ================ =====================================================

The port budgets are listed in the following table. Each is the share of the
clock period used outside the block, with a minimum of 0 ps. Drivers are
taken as ``BUFx4_ASAP7_75t_R`` and loads as 10 fF.

================================== ============== ====================
Ports                              Clock          Budget
================================== ============== ====================
``rx_data<i>``                     ``rx_clk<i>``  500 ps in, from the clock pin
``tx_block<i>``, ``tx_valid<i>``   ``core_clk``   440 ps out
``tx_ready<i>``                    ``core_clk``   440 ps in
``fab_rx_*``, ``fab_tx_*``         ``core_clk``   480 ps in and out
``axi_*``                          ``cfg_clk``    1000 ps in and out
``time_value``, ``time_valid``     ``core_clk``   390 ps in
================================== ============== ====================

The receive data is source-synchronous to its CDR clock, so its budget is
counted from the ``rx_clk<i>`` pin and not from an ideal clock. The block
delays the data internally to cover hold against its lane tree.

2 Clocks
========

``core_clk`` comes from the chip PLL at 1.03125 GHz (lane rate / 25) and
enters at the centre of the north edge. The block balances its own tree from
that pin.

``rx_clk0`` to ``rx_clk3`` come from the lane CDRs at 805.664 MHz (lane rate
/ 32). They are asynchronous to ``core_clk`` and to each other within +/-100
ppm, and any of them may stop. A stopped lane clock holds only its own lane.

``cfg_clk`` is made inside the block by a clock gate on the core tree, open
every second core cycle. It has no port. The AXI4-Lite master must move its
AXI registers on the same edges as the block does. It can run on
``core_clk`` and use ``cfg_phase`` as its clock enable, since ``cfg_phase``
is high in exactly the core cycles that end on a rising ``cfg_clk`` edge.
The chip's constraints then treat the AXI paths as two-cycle paths of
``core_clk``, launched and captured in those cycles. ``irq`` is a level on
``cfg_clk`` and can be sampled the same way. While ``rst_n`` is asserted
``cfg_phase`` stays high, and it toggles from the first cycle after.

``scan_clk`` drives every register of the block in the shift mode only.

3 Reset
=======

``rst_n`` is active low and synchronous to ``core_clk``. It resets the core
and cfg domains and must be asserted for at least one core cycle with
``core_clk`` running. The receive clocks need not run. Each ``rx_rst_n<i>``
comes from its lane's PMA, is active low and asynchronous, and can be
asserted at any time for any length. The pin sets the lane's reset
synchronizer at once, which holds the lane in reset until the second
``rx_clk<i>`` edge after the pin rises, so a pulse of any length is kept.
The two ends of the lane buffer are then reset in turn. No order between ``rst_n`` and the
lane resets is needed.

Every ready output is low while ``rst_n`` is asserted. A transfer offered in
the first cycle after reset waits on its ready signal, which can rise a few
cycles later, and is not lost. A transfer that completes at the edge that
first samples ``rst_n`` low is lost with the reset. ``time_valid`` is
ignored at the first edge that samples ``rst_n`` high.

A link restart follows every ``rst_n``. The block exchanges INIT blocks with
the far end, and ``STATUS.link_up`` shows when frames can flow again.
Writing ``CTRL.restart`` starts the same restart without a reset.

A lane reset alone closes every open frame on ``fab_rx_*`` with an ``_eop``
and ``_error`` beat. The block keeps its sequence and credit state, and the
far end's replays restore the retried classes.

4 Fabric
========

4.1 Transmit credits
--------------------

After ``rst_n`` is released the block pulses ``fab_tx_credit[c]`` 64 /
``NUM_CLASSES`` times for each implemented class and then once for each slot
of that class that it frees. The fabric sends a frame of class c only while
it holds a credit of c. ``fab_tx_ready`` is low when no slot is free, so a
fabric that ignores credits stalls and loses nothing.

4.2 Receive credits
-------------------

The fabric grants receive buffers with ``fab_rx_credit``, one pulse per
buffer, as follows:

* After ``rst_n`` is released, once for every receive buffer of class c
  that it has free. Pulses sampled at the first edge that samples ``rst_n``
  high are ignored, so the first pulse comes in the cycle after that edge.
* Then once for every buffer of class c that it frees, including a buffer
  freed by discarding a frame that ended with ``_error``.
* Never for a class that has no free buffer, and never for a class at or
  above ``NUM_CLASSES``.

Credit counts travel to the far end as 8-bit running totals, so the fabric
must grant at most 127 buffers of a class at a time (Epimedium-MAC
specification, section 7.5). A discarded ``_error`` frame must still have
its credit returned, or the class loses that buffer for good.

A credit reaches the far end's sender only with the second CREDIT block
that carries it, because a CREDIT block acts only together with the copy
before it (Epimedium-MAC interface specification, section 2.6). The credit
loop of a class is therefore one CREDIT interval longer than the line and
pipeline delays, ``ACK_INTERVAL`` cycles (64 after reset) on an idle link
and more while frames are queued. A class that must run at full rate needs
enough receive buffers to cover that loop. The
workload run of the testbench measured 1,109 cycles per 1,000 beats
(RTL of c8d079e), against 1,108 before the rule.

4.3 Receive stream
------------------

Beats of an express frame can fall between beats of a preemptable frame of
another class, so the fabric must steer every beat by ``fab_rx_class``. At
most two frames are open at once. A frame whose last beat carries
``fab_rx_error`` is discarded whole. A frame left open on ``fab_rx_*`` when
``rst_n`` is asserted never ends. The fabric must drop it, count its buffer
as free and pulse that buffer after reset.

``fab_rx_ready`` may be held low for at most ``RX_READY_MAX`` (40 core
cycles) at a time. Beyond that the block drops whole frames and counts them
in ``CNT_RX_DROPS``. Frames of retried classes are then replayed by the far
end, and frames of other classes are lost. The derivation of the limit is
given in the Epimedium-MAC specification, section 7.4.

5 Link configuration
====================

Both ends of a link must configure every class alike (``CLASS_CFG``),
because the receiver decides from its own settings whether a class is
retried. ``REPLAY_TIMEOUT`` should exceed the round trip, from the end of a
frame at the sender to the arrival of its ACK, including the far end's
``ACK_INTERVAL``. A shorter timeout replays frames that were received, which
costs line time but loses nothing, because the receiver discards the
duplicates.

Frames of a retried class are delivered exactly once between link
restarts, and frames of other classes at most once. A link restart, after
``rst_n`` at either end or a write of ``CTRL.restart``, makes delivery at
least once, because frames that were delivered before it, and whose ACK had
not reached the sender, are sent again after it. The fabric must tolerate
such repeats.

6 Time bus
==========

``time_value`` carries the chip's synchronized time (ns in bits 63:16, a
16-bit fraction in bits 15:0) on ``core_clk`` and must advance by the
elapsed time in every core cycle while ``time_valid`` is high. While
``time_valid`` is low the gates keep their state and no slot changes. The
gate lists at both ends of a link follow their own chips' time, so the
precision of the time synchronization between the chips enters the
worst-case delay bound (Epimedium-MAC specification, section 5.2).

7 Scan
======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted by ``scan_clk`` at 250 MHz. ``test_mode`` and ``scan_en`` are static
and must be 0 in functional operation. In the shift mode both are 1, and the
test muxes at the roots of all six clocks select ``scan_clk``. No chain
crosses a clock domain, so no chain needs a lockup latch. Each lane domain
has its own chain, and the rest are shared between the core and cfg domains
by flop count.

8 Physical
==========

8.1 Routing over the block
--------------------------

At least a third of the M7 tracks is kept free for the chip's fabric buses
that cross the block north to south: 1,248 of the 3,694 tracks over the
core. The free tracks lie in vertical bands of 52 tracks in every 150,
spread evenly across the block and running over its whole height, and the
block routes nothing in them. Chip signals cross the block
only in these bands. M8 and M9 over the block hold its power mesh, so chip
signals do not use them there.

8.2 Power
---------

The supply pins (VDD and VSS) are on M9. The block's static IR analysis
assumes a bump array of 50 um pitch for each rail, with VDD and VSS offset
by half a pitch, a VSS site at the block's lower left corner and a 16 um
square pad at each site over the M9 straps, which joins every strap of its
rail under it. The package and the chip grid must feed the block that way. The block keeps its
own drop within 3% per rail, and the drop of the chip grid above it adds to
that, so the chip's IR budget must leave the block its share. The macros
alone draw 41 mW, most of it in the frame store in the east half. The
block's total power with the workload's activity is that of the sign-off
power analysis of the routed database.

9 Hand-off views
================

The views are built by ``make views`` from the final database of a flow
folder (``VIEWS_FLOW``, by default ``build/flow``) into ``VIEWS_DIR`` (by default ``build/views``), and ``make
views-check`` and ``make views-check-loads`` check them. Each view,
its file and the target that writes it are listed in the following table.

=================== ========================= =================== ===============================================
View                File                      Target              Content
=================== ========================= =================== ===============================================
Routed database     ``epimac.odb``            ``views-copies``    Final database with fill and supply connection
GDS                 ``epimac.gds``            ``views-copies``    Layout of the block
Verilog netlist     ``epimac.v``              ``views-copies``    Routed netlist with the 16 scan chains
SPEF                ``epimac.spef``           ``views-copies``    Extracted parasitics of the final database
LEF                 ``epimac.lef``            ``views-lef``       Abstract with pins, M7 bands and obstructions
Liberty             ``epimac_ss.lib``,        ``views-liberty``   Functional mode at SS, TT and FF
                    ``epimac_tt.lib``,
                    ``epimac_ff.lib``
SDC, functional     ``epimac_func.sdc``       ``views-sdc``       Clocks, port budgets, crossings, derates
SDC, shift          ``epimac_shift.sdc``      ``views-sdc``       ``scan_clk`` at every clock root, ``scan_en`` free
Gray-bus report     ``epimac_gray_ss.rpt``,   ``views-reports``   Path and arrival spread of every bit of the
                    ``epimac_gray_ff.rpt``                        eight Gray pointer buses
Latency report      ``epimac_latency.rpt``    ``views-reports``   Largest receive latency from the testbench
=================== ========================= =================== ===============================================

9.1 Abstract
------------

The LEF keeps the pins of the routed block, the signal pins on M4 (west
edge) and M5 (north and south edges) and ``VDD`` and ``VSS`` on M9.
Obstructions cover M1 to M9 over the whole outline, except for one track
pitch around each pin on its own layer and the 24 reserved bands on M7 of
section 8.1. Each band is 3.328 um wide, the bands repeat every 9.6 um from
x = 7.472 um to x = 231.600 um, and they run over the whole height.

9.2 Timing models
-----------------

Each Liberty model is written by ``write_timing_model`` in a session of its
own with only its corner loaded, from the functional SDC without its driving
cells. With a driver on the clock port, every arc would include that
driver's delay. The model carries the block's clock tree as clock tree
paths, so the chip must propagate its clocks into it. ``cfg_clk`` starts
on an inner pin, where the tool makes no arcs, so the models refer the AXI
and ``irq`` arcs to ``core_clk``, and the chip times them as the two-cycle
paths of section 2.

The tool sets the SDC's derates aside, so the models are nominal. They
include neither the 5% variation derate nor any clock uncertainty, which
the chip adds. Every input that reaches a ``cfg_clk`` register must then
get the setup uncertainty of ``cfg_clk``. The macros have typical-only
views, read at every corner under a 10% derate, so every arc that passes a
macro is an estimate. Each library says so in its comment.

An output's model gives only its late clock-to-output, so the chip cannot
judge hold at the outputs from the models. Hold at the outputs rests on the
block's own sign-off against its budget of 0 ps, counted from the mean
clock arrival.

``write_timing_model`` gives each output pin the capacitance of its port
net and builds the pin's table from the output buffer's own delay over the
load, so the resistance of the wire from the buffer to the pin is missing.
On ports whose buffer stands far from the pin that made the model early by
about 1 ps for each fF of the chip's load. On the sixth pass the output
buffers of ``fab_tx_credit[0]`` and ``tx_block0[59]`` stood about 57 and
59 um from their pins, each of their port nets had 1.66 kohm and 10 to 13
fF of its own, and at 10 fF the models were early by 6.2 ps (SS) and 8.4 ps
(FF) (runs/views_trial). On the release database the tool's own models
were early by 7.9 ps (SS) and 10.2 ps (FF) at ``tx_valid1`` at 10 fF
(runs/release_1_0).

``flow/timing_model.tcl`` therefore rewrites every output table above the
pin's own capacitance from the flat block. For each load of the table's
axis it sets the chip's part of that load on every output port, reads the
SPEF again (OpenSTA sets a port net's parasitics aside when its load
changes after timing) and times the worst arrival and transition at each
port without derates. A table's value at that load is the model's value at
no added load plus the growth of the flat block's figure. Loads at or below
the pin's capacitance keep the written values, and each library says in its
comment that its output tables were so taken.

The figures of ``make views-check`` on the release database, at the 10 fF
of the port budgets, and of ``make views-check-loads`` at 0, 20 and 50 fF
on every output, are listed in the following table (runs/release_1_0).

=============================== ============= ============= ===============
Port check, top less flat       SS            FF            Judged
=============================== ============= ============= ===============
Input setup, every load         0.0 ps        0.0 ps        within 5 ps
Input hold, every load          0.0 ps        0.0 ps        within 5 ps
Output setup, 0 fF              -0.9 ps       -1.2 ps       within 5 ps
Output setup, 10 fF             +0.3 ps       +0.2 ps       within 5 ps
Output setup, 20 fF             -0.6 ps       -0.6 ps       within 5 ps
Output setup, 50 fF             +2.0 ps       +2.1 ps       within 5 ps
Output hold, 10 fF              +146.6 ps     +79.9 ps      not judged
=============================== ============= ============= ===============

The same comparison on the models as ``write_timing_model`` wrote them, kept
among the work files of the views, gave an output setup of 0.0 ps at 0 fF,
and at 10, 20 and 50 fF +7.9, +14.5 and +35.5 ps at SS and +10.2, +20.5
and +51.2 ps at FF, all six at ``tx_valid1``. The negative target of
``make views-check-loads`` fails on the SS one at 20 fF. A positive figure
is a model that is early. The largest load of an output table is 184 fF
(``tx_valid1``), and loads above 50 fF were not compared.

Output hold is shown without a verdict, since a model gives an output only
its late clock-to-output. The check compares the worst slack of each port,
so it judges the model on the port's worst path at each load and not on
every path to the port.

9.3 Constraints
---------------

Both SDC files are written by ``write_sdc`` after the project's constraints
have been read with the clock trees built and the SPEF loaded at both
corners. Every budget is a number, counted from the clock pin of the
register whose arrival lies nearest the mean of its clock at both corners
(``-reference_pin``), so it follows the tree at every corner. The files
source no other file. The macro derates name the macro cells in any
library, so the kit's own macro views match them.

The shift file leaves ``scan_en`` free, where the sign-off mode holds it at
1 by case analysis, and says so in a comment. With the enable held,
OpenSTA passes no edge through the cfg clock gate and starts
``scan_cfg_clk`` at the gate's output with no source latency, which read
-253.0 ps of hold at SS. The flow's own shift sessions free the enable for
the same reason. ``scan_en`` has no budget, so no path starts there.

Each file, read on the netlist and SPEF in OpenSTA, gives the worst slacks
listed in the following table against those of the sign-off command on the
release database (runs/release_1_0).

========== ======== =============== =============== =============== ===============
Mode       Corner   Setup, file     Setup, sign-off Hold, file      Hold, sign-off
========== ======== =============== =============== =============== ===============
func       SS       +17.9 ps        +17.9 ps        +30.8 ps        +30.8 ps
func       FF       +135.7 ps       +135.9 ps       +8.1 ps         +8.1 ps
shift      SS       +2,358.9 ps     +2,357.3 ps     +2.4 ps         +3.5 ps
shift      FF       +2,604.9 ps     +2,606.2 ps     +6.9 ps         +5.3 ps
========== ======== =============== =============== =============== ===============

The worst shift hold paths start at scan inputs, whose budgets count from
a register chosen by its clock's mean arrival, and the file and the sign-off
command choose different registers. At SS both report the path from
``scan_in[2]`` to ``gen_rx_lane[2].receive.shift_stage[884]``. At FF the
sign-off command reports ``scan_in[12]`` to ``align.read_block[220]``
(+5.3 ps), which the file reads 1.6 ps better. The chip must take the
block's shift hold at its scan inputs from the sign-off figures.

9.4 Figures for the chip
------------------------

The figures that the chip's own analysis needs are listed in the following
table, from the release run (runs/release_1_0).

================================ ============================================ ==============================
Figure                           Value                                        Run
================================ ============================================ ==============================
Static IR drop of the block      2.09% on VSS and 1.73% on VDD, against 3%    whole ``signoff run``
                                 per rail, with the bump feed of section 8.2
                                 and the workload's activity
Clock insertion, SS              ``core_clk`` 342.2 ps, ``cfg_clk`` 292.0     ``make report-clocks``
                                 ps, ``rx_clk0`` to ``rx_clk3`` 169.1,
                                 189.8, 174.2 and 188.9 ps
Clock insertion, FF              ``core_clk`` 242.7 ps, ``cfg_clk`` 196.1     ``make report-clocks``
                                 ps, ``rx_clk0`` to ``rx_clk3`` 105.7,
                                 119.9, 111.6 and 117.0 ps
Clock insertion, shift           ``scan_clk`` 513.1 ps at SS, 343.6 ps at FF  ``make report-clocks``
Reserved M7 bands                24 bands of 52 tracks, 3.328 um wide every   ``make views-lef``
                                 9.6 um, from x = 7.472 um to 231.600 um
================================ ============================================ ==============================

The drop of the chip grid adds to the block's own, so the chip's budget
must leave the block at least the figures above. The insertion is measured
from each clock port to the register clock pins.
