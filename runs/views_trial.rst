.. ===========================================================================
.. views_trial.rst : hand-off views built and checked on the sixth pass
.. ===========================================================================

===========================
Hand-off views, first trial
===========================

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
OpenSTA and the sign-off command.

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
and stays failing as a listed miss. The likely cause, from the tool's model
writer, is that each output's table is indexed by the chip's load alone,
so the capacitance of the block's own port net (4.3 fF on ``tx_valid1``)
adds no delay at the top. No run has confirmed it. Hold at the outputs
is shown without a verdict, because the model keeps only the late clock to
output of each output, and the earliest path to ``tx_valid1`` comes from
another register than its latest.

``make views-check-negative`` gave::

    removed pin axi_araddr[0]
    FAIL  port axi_araddr[0] of the netlist has no LEF pin
    VIEWS_CHECK pins FAIL 920 LEF pins, 3 Liberty models against 921 ports
    FAIL  fab_tx_credit[0] output setup differs by 6.2 ps, above 0.01
    check_views fails as it must on an abstract without a pin and on a limit of 0.01 ps

3 Reports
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

4 Not done
==========

The Liberty models are of the functional mode only. The LEF was not read
into a chip floorplan or router, and the GDS copy was not run through DRC
or LVS again. Hold at the outputs rests on the block's own sign-off, as the
integration notes say.
