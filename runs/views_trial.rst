.. ===========================================================================
.. views_trial.rst : hand-off views built and checked on the sixth pass
.. ===========================================================================

================================
Hand-off views on the sixth pass
================================

1 Run
=====

``make views`` and ``make views-check`` ran on the routed database of the
sixth pass (runs/sixth_pass), a copy of its flow folder with
``final.odb``, ``final.v``, ``final.def``, ``final.gds``, ``final.spef`` and
the run-time Liberty copies. This is the sixth pass's database and not a
release. ``make views`` ran on the scripts of 4d1a4c6 and the check on
those of 3bedb56, which adds the SDC step. The commands were::

    make views FLOW_DIR=<sixth pass flow folder> VIEWS_DIR=build/views VIEWS_THREADS=4
    make views-check FLOW_DIR=<sixth pass flow folder> VIEWS_DIR=build/views
    make views-check-negative FLOW_DIR=<sixth pass flow folder> VIEWS_DIR=build/views

The stage lines of ``make views`` were::

    VIEWS sdc func: 446 inputs, 475 outputs, 6 clocks
    VIEWS sdc shift: 446 inputs, 475 outputs, 2 clocks
    VIEWS lef: 923 pins, 24 M7 bands open, 288 obstruction rectangles
    VIEWS liberty SS: epimac_ss.lib, 1311 timing arcs
    VIEWS liberty TT: epimac_tt.lib, 1311 timing arcs
    VIEWS liberty FF: epimac_ff.lib, 1311 timing arcs

2 Check
=======

The lines of ``make views-check`` were::

    VIEWS_CHECK pins PASS 921 LEF pins, 3 Liberty models against 921 ports
    VIEWS_CHECK sdc-func PASS worst setup 13.7 ps, hold 27.9 ps at SS
    VIEWS_CHECK sdc-shift PASS worst setup 2067.0 ps, hold -253.0 ps at SS
    FAIL  fab_tx_credit[0] output setup differs by 6.2 ps, above 5.00
    VIEWS_CHECK liberty-slow FAIL 1772 port checks, 52 untimed in both; largest difference in ps:
        input setup -0.0, input hold 0.0, output setup 6.2, output hold 103.8 (limit 5.00)
    FAIL  tx_block0[59] output setup differs by 8.4 ps, above 5.00
    VIEWS_CHECK liberty-fast FAIL 1772 port checks, 52 untimed in both; largest difference in ps:
        input setup 0.0, input hold 0.0, output setup 8.4, output hold 52.2 (limit 5.00)
    VIEWS_CHECK FAIL pins PASS sdc-func PASS sdc-shift PASS liberty-slow FAIL liberty-fast FAIL

The LEF, the three models and the netlist agree on 921 signal ports, and
the supply pins are on M9 alone. Both SDC files load on the netlist and
SPEF at SS with every object found. The functional one, with its drivers
and derates, gives the sign-off figures of the sixth pass (setup +13.7 ps,
hold +27.9 ps).

The shift one gives a hold slack of -253.0 ps at SS, where the sign-off
command read +7.4 ps. The worst path runs from ``cfg_change_time[24]`` on
``scan_cfg_clk`` to ``scheduler.change_high[0]`` on ``scan_clk``, and
OpenSTA starts ``scan_cfg_clk`` at the clock gate's output with no source
latency, since the gate's enable is held at 1 in this mode and passes no
edge. The project's own ``constraints/epimac_shift.sdc``, read in an
OpenROAD session on the same database with the tree built, gives the same
-253.0 ps, so the written file is faithful and the gap lies between
OpenSTA and the sign-off command. Section 5 gives the fix.

The models are compared with the flat block under the same constraints,
without drivers and derates, since ``write_timing_model`` sets the derates
aside. The budgets count from the clock edge here, and the ports on
``cfg_clk`` are two-cycle paths of ``core_clk``, so the slacks themselves
are not sign-off figures. The largest differences, top less flat, are given
in the following table.

============== ============================= ============================= ===========
Check          SS (port, ps)                 FF (port, ps)                 Judged
============== ============================= ============================= ===========
Input setup    ``axi_rready``, 0.0           ``axi_wdata[28]``, 0.0        within 5 ps
Input hold     ``rx_data3[18]``, 0.0         ``axi_araddr[0]``, 0.0        within 5 ps
Output setup   ``fab_tx_credit[0]``, +6.2    ``tx_block0[59]``, +8.4       within 5 ps
Output hold    ``tx_valid1``, +103.8         ``tx_valid1``, +52.2          not judged
============== ============================= ============================= ===========

Every input matches the flat block to 0.1 ps at both corners. The outputs
miss the check's 5 ps at setup, so ``views-check`` fails on this database
and stays failing as a listed miss. The cause was measured in a second run
(section 4). Hold at the outputs is shown without a verdict, because the
model keeps only the late clock to output of each output, and the earliest
path to ``tx_valid1`` comes from another register than its latest.

``make views-check-negative`` gave::

    removed pin axi_araddr[0]
    FAIL  port axi_araddr[0] of the netlist has no LEF pin
    VIEWS_CHECK pins FAIL 920 LEF pins, 3 Liberty models against 921 ports
    FAIL  fab_tx_credit[0] output setup differs by 6.2 ps, above 0.01
    check_views fails as it must on an abstract without a pin and on a limit of 0.01 ps

3 Second run
============

The second run used the same database, read in place and not copied, with
the scripts of 0180184 for ``views-sdc`` and of 68bc78d for the check.
``views-check-negative`` ran again on 5f2d734, which changes only the
wording of the SDC step's failure line. ``views-copies``, ``views-sdc``,
``views-lef`` and ``views-liberty`` were run one by one on at most two
threads, and ``views-reports`` was not run again. The commands were::

    make views-copies views-sdc FLOW_DIR=<sixth pass flow folder> VIEWS_DIR=build/views VIEWS_THREADS=2
    make views-liberty FLOW_DIR=<sixth pass flow folder> VIEWS_DIR=build/views VIEWS_THREADS=1 VIEWS_CORNERS="slow fast"
    make views-lef views-liberty FLOW_DIR=<sixth pass flow folder> VIEWS_DIR=build/views VIEWS_THREADS=1 VIEWS_CORNERS=typical
    make views-check FLOW_DIR=<sixth pass flow folder> VIEWS_DIR=build/views
    make views-check-negative FLOW_DIR=<sixth pass flow folder> VIEWS_DIR=build/views

Their stage lines were those of section 1. The shift file was first
written by ``flow/view_constraints.tcl`` alone, while it was changed, and
``make views-sdc`` on 0180184 then wrote both files again, byte for byte
as the check had read them. The probes of sections 4 and 5 were short
OpenSTA sessions on the copied netlist and SPEF under the check's own
constraints, and they are not kept.

4 Output setup of the models
============================

The two outputs of the largest difference were timed flat on the netlist
with and without the SPEF, and then with the SPEF at three loads on the
port. Without the SPEF, the last stage of ``fab_tx_credit[0]`` at SS is
its ``BUFx4_ASAP7_75t_L`` driving 10 fF in 41.6 ps, on a falling path. With
the SPEF, the same buffer takes 43.9 ps on the worst path, a rising one,
the port net adds 25.4 ps more, and the slew at the pin is 111 ps::

       Cap    Slew   Delay    Time   Description
      0.84   15.68   32.83  404.29 ^ _127709_/Y (AND2x2_ASAP7_75t_R)
     22.78   83.26   43.94  448.33 ^ output582/Y (BUFx4_ASAP7_75t_L)
            111.07   25.42  473.75 ^ fab_tx_credit[0] (out)

    Net fab_tx_credit[0]
     Pin capacitance: 10.000
     Wire capacitance: 12.783

The buffer stands at x = 177.0 um and the pin at x = 121.8 um on the north
edge, and the port net has 1,659 ohm in the SPEF. ``tx_block0[59]`` is
alike, with 59 um between buffer and pin, 1,659 ohm and 10.3 fF. On these
nets the chip's load adds 1.4 to 1.5 ps/fF of wire delay and only 0.0 to
0.4 ps/fF at the buffer, which the wire's resistance shields.

The model of each port has the wire capacitance as its pin capacitance
(12.7832 fF on ``fab_tx_credit[0]``) and a table over the total load, so
the top reads it at 10 fF plus that. In OpenSTA's source,
``write_timing_model`` moves the SDC's port loads aside before it times
the block, and it builds
each output's table from the driving cell's own table over the load, less
its delay at the port net's capacitance. The arrival at no load is then
exact, and the delay that the load adds through the wire is lost. The
arrival at the pin, flat and from the model's table, is given in the
following table.

======================= ======= ========= ========= ===========
Port, corner            Load    Flat      Model     Difference
======================= ======= ========= ========= ===========
fab_tx_credit[0], SS    0 fF    454.8 ps  454.8 ps  0.0 ps
fab_tx_credit[0], SS    10 fF   473.8 ps  467.6 ps  6.2 ps
fab_tx_credit[0], SS    20 fF   492.5 ps  480.5 ps  12.1 ps
tx_block0[59], FF       0 fF    263.8 ps  263.8 ps  0.0 ps
tx_block0[59], FF       10 fF   278.0 ps  269.6 ps  8.4 ps
tx_block0[59], FF       20 fF   291.8 ps  275.4 ps  16.5 ps
======================= ======= ========= ========= ===========

The differences at 10 fF are those of ``views-check``. The timing model
script already reads the SPEF and the SDC's ``set_load`` ahead of
``write_timing_model``, and the tool sets the load aside, so neither can
carry the wire delay into the model. The difference is not closed. It is
listed in signoff/pending as ``views_output_setup``, and integration notes
section 9.2 gives the chip a margin of 0.9 ps per fF of its load at each
output. Moving the output buffers to their pins would shorten these nets,
but that is a change of the routed design and was not made.

5 Shift constraints in OpenSTA
==============================

The flow's own shift sessions (``flow/hold_swaps.tcl``) free ``scan_en``
after reading the shift constraints, so that the cfg clock gate passes the
scan clock. ``flow/view_constraints.tcl`` now does the same ahead of
``write_sdc``, so the shift file has no case analysis on ``scan_en``, and a
comment in the file says why. ``scan_en`` has no budget, so no path starts
there. Read on the netlist and SPEF, the file then gives these worst
slacks::

    VIEWS_CHECK sdc-shift-slow PASS worst setup 2373.2 ps, hold 7.8 ps at SS
    VIEWS_CHECK sdc-shift-fast PASS worst setup 2611.7 ps, hold 5.2 ps at FF

Sign-off read +2,373.0 and +7.4 ps at SS and +2,611.7 and +5.2 ps at FF.
The worst hold path at SS is the same in both, from ``scan_in[2]`` through
``scan_in_2_buffer`` and ``hold_buffer_16_14040`` to
``gen_rx_lane[2].receive.shift_stage[888]/SI``. Its input budget counts
from ``gen_tx_lane[0].transmit.fifo_entry[0][41]/CLK`` at 402.1 ps in the
file and from ``scheduler.ram_read_capture[0][31]/CLK`` at 401.7 ps in
sign-off, which is the 0.4 ps between them. A path inside
``scan_cfg_clk``, ``registers.watched_seen[77]`` to ``[82]``, reads
34.5 ps in both, so the gated clock now has its tree ahead of the gate.

6 Check after the fix
=====================

The summary line of ``make views-check`` was::

    VIEWS_CHECK FAIL pins PASS sdc-func-slow PASS sdc-func-fast PASS sdc-shift-slow PASS sdc-shift-fast PASS liberty-slow FAIL liberty-fast FAIL

Each SDC is now read at SS and FF, and the step fails if the routed block
misses setup or hold under it. The model comparison gave the same figures
as the first trial, 6.2 ps at SS and 8.4 ps at FF. ``make
views-check-negative`` also fails the shift file with ``scan_en`` held
again, which reads as the first trial's file did::

    scan_en held at 1 in epimac_shift_held.sdc
    FAIL  shift mode hold at SS is -253.0 ps, to scheduler.change_high[0]/D
    VIEWS_CHECK sdc-shift-slow FAIL worst setup 2067.0 ps, hold -253.0 ps at SS
    check_views fails as it must on an abstract without a pin, on scan_en held in shift and on a limit of 0.01 ps

The worst slacks of each stand-alone SDC before and after the fix are
given in the following table, with those of sign-off.

========== ======== ======================= ======================= ======================
Mode       Corner   First trial             Second run              Sign-off
========== ======== ======================= ======================= ======================
func       SS       +13.7 / +27.9 ps        +13.7 / +27.9 ps        +13.7 / +27.9 ps
func       FF       not read                +140.0 / +5.2 ps        +140.2 / +5.2 ps
shift      SS       +2,067.0 / -253.0 ps    +2,373.2 / +7.8 ps      +2,373.0 / +7.4 ps
shift      FF       not read                +2,611.7 / +5.2 ps      +2,611.7 / +5.2 ps
========== ======== ======================= ======================= ======================

Each cell gives setup, then hold.

7 Reports
=========

The Gray-bus views are the output of ``make report-gray`` on the final
database and its SPEF, one session a corner, and the latency view is that
of ``make report-latency``, which runs the testbench's ``test=latency``.
Their summary lines, from ``epimac_gray_ss.rpt``, ``epimac_gray_ff.rpt``
and ``epimac_latency.rpt``, were::

    REPORT gray-slow PASS arrival 524.5 ps (lane 3 write bit 4, limit 600), spread 54.7 ps (lane 3 write, limit 150)
    REPORT gray-fast PASS arrival 298.3 ps (lane 1 read bit 5, limit 600), spread 26.1 ps (lane 3 write, limit 150)
    REPORT latency PASS rx_latency_cycles 14 limit 18

The first lines of the SS Gray-bus report::

    corner       SS (slow), func mode, SPEF final.spef
    clock tree   built, largest leaf net 24 register clock pins

    bus            bit source                                     launch     path  arrival
    lane 0 read      0 gen_rx_lane[0].buffer.read_gray[0]          301.2    163.8    465.0
    lane 0 read      1 gen_rx_lane[0].buffer.read_gray[1]          301.2    161.1    462.3
    lane 0 read      2 gen_rx_lane[0].buffer.read_gray[2]          301.1    160.3    461.4
    lane 0 read      3 gen_rx_lane[0].buffer.read_gray[3]          301.0    136.7    437.6
    lane 0 read      4 gen_rx_lane[0].buffer.read_gray[4]          299.7    134.6    434.3
    lane 0 read      5 gen_rx_lane[0].buffer.read_binary[5]        299.3    160.1    459.3
    lane 0 read                                                                       30.8 spread

8 Not done
==========

The Liberty models are of the functional mode only. The LEF was not read
into a chip floorplan or router, and the GDS copy was not run through DRC
or LVS again. Hold at the outputs rests on the block's own sign-off, as the
integration notes say. The reports of section 7 were not built again in
the second run. A model written from a SPEF that carries the chip's load
at each output pin, with the pin capacitance set back to the wire's, would
match the flat block at that one load. It was not tried, since the check
would then pass by construction at its own load while the models stay
early at every other one.
