.. ===========================================================================
.. eco_1_1.rst : release 1.1 ECO on the routed release 1.0 block
.. ===========================================================================

==========================
Release 1.1 ECO, first run
==========================

1 Start
=======

The ECO starts from the routed block of release 1.0 in the release build
(clean clone of 87f12c0, runs/release_1_0). Its detailed-routing database
has the release record's checksum (sha256 ``e4b0c2dcef170888...``), and
its ``final.odb`` (sha256 ``a17d55ec626ef54c...``) is the frozen start of
``signoff/epimac_eco.toml``. A second clean clone, of f6b2d32 with an
empty ``build/``, was started beside this work to rebuild release 1.0 for
the 1.1 release run, and its detailed routing gave the same checksum.

The ECO's scripts ran by hand, one stage at a time, into
``build/flow-eco``, with the commands that ``mk/eco.mk`` gives. The make
targets themselves have not yet run end to end.

2 Hold endpoints
================

``flow/eco_timing.tcl`` times the start one mode and corner a session. Its
figures equal those of the whole sign-off run of release 1.0 to 0.1 ps, as
the following table shows.

============ ============= ============= ==========================================
Mode, corner Setup (ps)    Hold (ps)     Endpoints under 8 ps
============ ============= ============= ==========================================
func, SS     +17.9         +30.8         none
func, FF     +135.9        +8.1          none
shift, SS    +2,357.3      +3.5          ``gen_rx_lane[2].receive.shift_stage[884]/SI``
shift, FF    +2,606.2      +5.3          ``align.read_block[220]/SI``
============ ============= ============= ==========================================

Both endpoints are scan inputs of the first flop of a chain. Their paths
hold only the port's input buffer and one more buffer (``hold_buffer_18``
and the wire buffer ``wire6853``), both RVT, so no Vt swap can slow them.
``flow/eco_edit.tcl`` puts one ``BUFx2_ASAP7_75t_R`` on each flop's pin
(``eco_hold_0`` and ``eco_hold_1``). Functional setup at SS on these pins
was +557.1 and +266.9 ps before and +529.5 and +254.4 ps after, without the
new nets' wires.

The hand-off shift SDC of release 1.0 read +2.4 ps at SS and +6.9 ps at FF
(views-check) against sign-off's +3.5 and +5.3 ps. It fixes each port's
budget to one reference register (``gen_rx_lane[3].buffer.read_valid``),
while sign-off chooses the register nearest the mean arrival at each
corner (``tx_block0[48]`` at SS and ``scheduler.change_low[21]`` at FF), so
the clock arrivals that the budget starts from differ by about 1 ps.

3 Spares and routing
====================

The edit placed 65 clusters (910 spares, 130 tie cells) with every start
cell locked; the legalizer moved no new cell more than 4.8 um. The changed
nets (134: four around the delay cells and two tie nets a cluster) were
routed in the scratch session of ``flow/eco_route.py``, as the following
table shows.

================================== =============================================
Round                              Outcome
================================== =============================================
All other wires held               503, 179, 162, 113, 93 violations after
                                   iterations 0 to 4 (17 min, 15.1 GB); 72 held
                                   signal nets and no clock net in them
Those 72 nets released             884, 94, 77, 6, 6; two more held nets named
74 nets released, no iteration cap 914, 91, 73, 1, 1, 0 (22 min, 8 threads)
================================== =============================================

A first trial that released every signal net with M1 or M2 metal near a
new pin (1,748 nets) had 3,251 violations at 60% of the first iteration
and was stopped. Two runs of the second round beside the release
rebuild's detailed routing were ended by the kernel for want of memory.

4 Result so far
===============

The spliced block compares with the start as follows
(``flow/eco_compare.py``)::

    ECO_COMPARE cells added 1042 (delay 2, spare 1040), removed 0, resized 0, moved 0
    ECO_COMPARE nets routed by the ECO 208 (134 made or cut by the edit, 74 neighbours over new pins), other nets rewired 0, clock nets rewired 0 of 768
    ECO_COMPARE PASS

Its GDS was written.

5 Sign-off of the first run
===========================

The whole ``signoff run signoff/epimac_eco.toml -j 3`` on this block (with
no ``except``) failed three groups, and passed the others, timing among
them. Its lines for the failed groups were::

    FAIL  frozen       5 of 7 items passed, 522 s
            fail clock_tree: 130 changes: spare_0_dff_0 (added), spare_0_dff_1 (added), spare_10_dff_0 (added), spare_10_dff_1 (added), spare_11_dff_0 (added) and 125 more
            fail logic: 130 changes: spare_0_dff_0 (added), spare_0_dff_1 (added), spare_10_dff_0 (added), spare_10_dff_1 (added), spare_11_dff_0 (added) and 125 more
    FAIL  lvs          6 of 7 items passed, 751 s
            fail shorts: 113 shorts: net5595 to net5731 to spare_13_low to the inside of spare_13_dff_1, net3908 to spare_10_low, _000436_ to spare_11_low, _039597_ to spare_15_low, _028389_ to spare_18_low and 108 more
    FAIL  routing      4 of 11 items passed, 5930 s
            fail rules/Short/M2: 205 in .../routing/violations.txt: _000084_ and inst:spare_16_dff_0 at 52.452 45.819 um, ...
    FAIL  drc          3 of 5 items passed, 7262 s
            fail rule/M2.S.6: 16 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 16 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The frozen check names exactly the 130 spare flops, under ``clock_tree``
and ``logic``, so ``except = ["spare_*_dff_*"]`` was added under the
table's one reason. Placement, ports, pins, pin order and outline passed
with no start cell moved.

The shorts have two causes. The flop and XOR spares carry M2 of their own
(an obstruction in the cell's LEF), and 87 new cells had been legalized
under M2 wires of the start, 120 nets of them (one a clock net) touching
that metal. The legalizer does not see wires, and the scratch route holds
them as fixed special wiring, against which the router reported no clash.
The remaining violations lie between wires that the scratch route laid
(tie nets and released neighbours) and held wires: corner spacing and
end-of-line rules on M2 and M3, and some shorts, which the router did not
report against special wiring either.

Two changes followed. ``flow/eco_edit.tcl`` now reads the start's M1, V1
and M2 shapes near the clusters and moves each new cell whose metal
touches or comes within the layer's spacing (end-of-line keep-out along a
track) of them: a locked copy marks the place as taken and the legalizer
finds the next, up to 40 rounds, and a spare still crowded after that is
left out. The route stage splices each clean scratch route and runs the
router's own rule checker (``drt::check_drc``) on the whole block in
windows of 60 by 50 um around the ECO's nets and cells
(``flow/eco_check.tcl``). A violation that touches the ECO fails the round,
and the held signal nets in it are routed again in the next. On this
block the check found 367 violations touching the ECO, 240 held signal
nets and two clock nets in them (13 min, 17.4 GB at 8 threads). A check of
the whole die in one call was stopped by the kernel at 39 GB.

Timing passed in every mode and corner, and the worst slacks in the run's
reports were as follows (ps).

============ ============= ============= ============= =============
Mode         Setup SS      Hold SS       Hold TT       Hold FF
============ ============= ============= ============= =============
func         +17.7         +30.8         +15.9         +8.1
shift        +2,357.4      +13.7         +15.9         +8.1
============ ============= ============= ============= =============

Both shift hold endpoints of the start now lie above the 6 ps goal (the
worst shift hold at SS rose from +3.5 to +13.7 ps, at FF from +5.3 to
+8.1 ps), and functional setup at SS stays at +17.7 ps.

``make views`` and ``make views-check`` (``VIEWS_FLOW`` at this block)
passed, and the hand-off SDC of each mode read the same hold as sign-off,
where release 1.0's shift SDC had read 1.1 ps less at SS::

    VIEWS_CHECK sdc-func-slow PASS worst setup 17.9 ps, hold 30.8 ps at SS
    VIEWS_CHECK sdc-func-fast PASS worst setup 135.9 ps, hold 8.1 ps at FF
    VIEWS_CHECK sdc-shift-slow PASS worst setup 2358.8 ps, hold 13.7 ps at SS
    VIEWS_CHECK sdc-shift-fast PASS worst setup 2605.1 ps, hold 8.1 ps at FF
    VIEWS_CHECK liberty-slow PASS 1772 port checks, 52 untimed in both; largest difference in ps: input setup -0.0, input hold 0.0, output setup 0.3, output hold 146.6 (limit 5.00)
    VIEWS_CHECK liberty-fast PASS 1772 port checks, 52 untimed in both; largest difference in ps: input setup 0.0, input hold -0.0, output setup 0.2, output hold 79.9 (limit 5.00)

The shift SDC's port budgets start from a fixed reference register, which
put the release 1.0 endpoint ``gen_rx_lane[2].receive.shift_stage[884]/SI``
(fed from ``scan_in[2]``) at +2.4 ps there. With its delay cell the worst
shift hold at SS in sign-off's report is an internal path
(``gen_rx_lane[2].buffer.read_gray[0]`` to
``gen_rx_lane[2].buffer.read_pointer_sync.sync_first[0]``, +13.7 ps), which
no port budget touches, so both readings agree.

6 Release build
===============

The release build (a clean clone of f6b2d32 with an empty ``build/``,
rebuilt to release 1.0, then brought to the ECO's commits) ran the ECO
through ``make signoff``. Its start timing equalled that of section 2. The
attempts gave the following.

* On f9f71fb the edit was stopped once the first block's LVS result above
  was read.
* On 97356b2, with new cells kept clear of the start's metal, the
  legalizer needed 40 rounds, in which the cells under metal fell from 392
  (274 on M1, 118 on M2) to one, and ``spare_32_dff_0`` was left out. The
  scratch route ended its first round with 81 violations (52 held signal
  nets and one clock net in them) and its second with 10. Its third round
  was ended by the kernel for want of memory while a trial rule check of
  the whole die ran beside it (39 GB).
* With the rule check of the spliced block in the route stage, the same
  edit and the same first two rounds followed, and the third round, without
  an iteration cap, ended with four end-of-line violations on M2 between
  the held leaf ``clknet_leaf_8_cfg_clk`` and the tie net of
  ``spare_17_aoi22_0``, unchanged from the 8th to the 57th iteration. A
  clock net is never routed again, so no later round could mend it, and the
  run was stopped.

Since then a connected pin of a new cell also keeps 80 nm across and one
track along from clock wires on M2, so that its via and M2 fit beside
them. In a trial of the edit alone with that rule, 477 new cells were
under metal or too close to a clock wire in the first round (120 for the
clock rule alone).

With that rule (9dbe461) the edit again needed 40 rounds and left
``spare_32_dff_0`` out, and the scratch route ended its rounds with 66
violations (51 held signal nets, no clock net), 2 and 0. The rule check of
the spliced block then found 112 violations touching the ECO (90 corner
spacing, 18 end-of-line keep-out, 3 metal spacing and 1 end-of-line
spacing), with 85 held signal nets and two clock leaves
(``clknet_leaf_13_cfg_clk``, ``clknet_leaf_405_align.clk_regs``) in them,
and 1,240 violations between start wires alone, which are not counted::

    round 3: ECO_ROUTE router violations 0, changed nets without wires 0, held signal nets in them 0, held clock nets in them 0
    round 3: ECO_CHECK violations touching the ECO 112, held signal nets in them 85, other held nets in them 2 (clknet_leaf_13_cfg_clk, clknet_leaf_405_align.clk_regs), violations between start wires alone 1240

The scratch route does not see corner spacing or end-of-line rules
against held special wiring, so each released neighbour can bring new
clashes with the wires around it. A fourth round, with the 85 nets
released, was running when the session ended, and its result is not
known. Still to do on the release build: a route that the check passes,
the final views and comparison, the GDS, the own reports, the scan
simulation, the whole sign-off run, the views and the release run.
