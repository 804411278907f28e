.. ===========================================================================
.. balanced_clock_trees.rst : clock trees with the cfg branch balanced
.. ===========================================================================

=====================
Balanced clock trees
=====================

1 Run
=====

The four-class placement of the outline run (placement_outline) got its
clock trees, repair and legal placement from flow/cts.tcl through make::

    make flow-cts          (6.5 min on 8 threads)

The latencies below were read by flow/latency.tcl with one corner loaded
(``make flow-latency``), since a session with both corners mixes their
latencies on the generated cfg_clk. Every figure rests on placement
parasitics.

2 Cause
=======

The tree builder balances a gated branch against the rest of its tree by
the timing path from the root clock's port to each sink. With cfg_clk
declared on the gate's output, the cfg registers are reached only from the
generated clock, so the balancer found no path to any of them::

    [WARNING CTS-0179] No paths found for pin registers.write_data\[15\]/CLK.

Each cfg register then counted with an arrival of zero, no delay went ahead
of the gate, and the branch below it was left 180 to 400 ps late. The trees
are now built with the port clocks alone (core_clk and rx_clk0 to rx_clk3,
test inputs held at 0). The balancer then sees the gate as one more branch
of the core tree and puts two buffers ahead of it. Once the trees stand, the
clocks are deleted and the constraints read in full.

Three further causes made the core tree long and uneven:

- The placer had left the core root mux 115 um south of its pin, so the port
  buffer, the RVT AO22 and the first tree buffer took 242 ps. The mux now
  sits beside its port buffer in LVT, and a BUFx24 drives the trunk to the
  middle of the core (87 ps to the trunk buffer's output).
- In LVT the tree reached 427 ps. Its buffers are now SLVT (about 45 ps less).
- The builder stops branching once a region holds fewer than 15 leaf
  clusters, and a last branch that drives distant leaf buffers added up to
  140 ps to them. Clusters of 24 registers within 45 um gave the smallest
  spread on this placement (55 ps, against 80 to 130 ps with 16 to 28).

The gate's enable is an OR of rst_n, and its reset input shared the ~rst_n
tree of the whole block, so the gating check failed by 49 to 56 ps. That OR
now stands beside the gate with a reset driver of its own, taken from the
rst_n input buffer. The macro clock pins hang on the net that feeds their
nearest leaf buffer, which puts them at the mean of the registers.

3 Results
=========

The following table compares the first trees (first_clock_trees) with
these at the slow corner. The first latencies were read with both corners
loaded.

=========================== ================== ==================
Figure                      First trees        Balanced trees
=========================== ================== ==================
core_clk latency            330 to 456 ps      296 to 351 ps
core_clk mean               --                 317 ps
cfg_clk latency             338 to 656 ps      297 to 318 ps
rx_clk0..3 latency          126 to 183 ps      140 to 210 ps
rx_clk0..3 spread           36 to 53 ps        28 to 39 ps
Setup WNS                   -59.3 ps           +0.5 ps
Setup TNS                   -5.5 ns            0.0 ns
Hold WNS                    -98.2 ps           +5.5 ps
Hold buffers                4,897              3,186
Cell area                   21,050 um2         20,354 um2
=========================== ================== ==================

At the fast corner the core registers arrive at 194 to 243 ps and the cfg
registers at 194 to 214 ps, so the core-to-cfg paths see the cfg clock at
most 20 ps after the core mean. The gate's clock pin is reached at 191 ps
(SS), 126 ps before the core mean.

4 Open
======

The latest core register arrives 1.2 ps over the 350 ps limit, and the
spread depends on the clustering. The skew limit of 80 ps holds in every
domain. Hold at the fast corner was repaired with both corners loaded,
where the cfg clock carries part of the slow latency. In a trial run the
two-corner session put the cfg registers at 326 ps at FF against 243 ps
with that corner alone, so some cfg hold buffers answer misses that
sign-off will not see. The picture shows the cells by threshold voltage (blue LVT, green
RVT, red SLVT, the clock buffers among them) and the macros in grey.

.. image:: balanced_clock_trees.png
