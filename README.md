# Epimedium-MAC

Epimedium-MAC (`epimac`) is a four-lane 25.78 Gb/s 64b/66b link layer for a
zonal compute interconnect, implemented as one flat ASAP7 block at a
1.03125 GHz core clock. Each lane finds block lock, descrambles and fills a
two-clock lane buffer; the core deskews the lanes on alignment markers,
decodes a 128-bit receive stream and checks frames in two CRC contexts. On
the transmit side, time-slotted gates, express preemption, go-back-N replay
from a 16 KB frame store and end-to-end credits feed four scrambled lanes.
The block holds 19 SRAM macros and, with four traffic classes, 95,204
placed cells in release 2.4 (88,832 after synthesis; release 1.0 had
91,131 and 84,480), against the requirements' estimate of 50,000
(specification, section 5.1).

![Routed block of release 2.5](runs/release_2_5.png)

**Release 1.0 (87f12c0) is the last signed-off layout; no later release
is signed off.** `make signoff` from a clean clone of 87f12c0 with an empty
`build/` rebuilt every stage of release 1.0 and its whole `signoff run`
gave SIGNOFF PASS, with every own script passing, and `signoff run
--release` gave SIGNOFF PASS with 29 checks passed (runs/release_1_0).
Releases 2.0 to 2.5 carry mended RTL and were each laid out anew from an
empty `build/` (runs/release_2_0 to runs/release_2_5), and none of them
has a whole sign-off run that ended in SIGNOFF PASS. Release 2.4 (bc4b26a)
failed the electrical check on one pin's slew at SS. Release 2.5 (3ddf625)
is the same RTL with an ECO slew pass that swapped that pin's driver, and
its netlist simulation fails the workload run from the seed2 start (the
listed miss `bench_idle_gap`); its whole run did not end.

The RTL of d620be1 adds the mends of design review R-30 to R-32, each with
a bench case that fails on the RTL of release 2.4. The decoder's ACK and
INIT queue holds twelve entries and drops repeated answer INITs, so it no
longer overfills after a link restart at eight classes (`make bench-eight`:
`restart_eight` hung 48 of 384 link-ups on the RTL of release 2.4 and
passes now). An eligible express class wins the pick over every
preemptable class, so an express class below the top meets the delay bound
of specification 5.2 at the ports: in `delay_bound_express` its latest
START came 296.73 ns after acceptance against a limit of 317.40 ns, where
the RTL of release 2.4 reached 327.76 ns against 314.49 ns. A control
block no longer puts off the framer's idle group, so no lane runs dry in
`transmit_cases` on the default seed and seeds 1 to 8, where seed 1 failed
before.

That RTL is laid out from synthesis as release 2.6 (runs/release_2_6).
Its flow passed global routing (setup +9.0 ps, no overflow) and the
shift-mode hold repair, and its detailed routing was stopped by the
out-of-memory killer with a bench compile beside it, so the layout has not
finished. The last finished layout is release 2.5 (3ddf625), and the last
signed-off one is release 1.0 (87f12c0). Release 2.6 has had no whole
sign-off run and no release run, so it is not signed off, and the delay
bound of an express class below the top is met in no signed-off layout
(the listed miss `bound_lower_express`). No whole run on this RTL can end
in SIGNOFF PASS while the netlist simulations' workload run meets
`bench_idle_gap`, which the framer's mend makes more frequent (19 of seeds
1 to 40 fail, against 6 on the RTL of release 2.4).

Release 2.1 mends the faults found at the ports and in the floorplan
check of release 1.0 (design review rows R-13 to R-24) and one that came
with those mends (R-25): a transmit side that hung on an INIT answer while
frames were queued, a receive egress queue that overwrote its oldest beat,
a clean frame lost after an IDLE that closed two frames, lane alignment
lost under control blocks at line rate, CREDIT blocks of the low classes
starved, short lane reset pulses lost, two NAK faults, marker groups split
by an AM_INTERVAL write, the delay bound exceeded and a higher class
passed over in the cycle after a pick, an M7 reservation short of a third,
and a CREDIT block of the far end's old session kept after a link wait.
Each is mended at its cause in the RTL or the flow, with a directed bench
case that fails on the RTL before the mend. The commit limit that mended
the delay bound had stopped the express classes below the top from
preempting at line rate. A preemptable frame is now held at a beat
boundary while an express frame of a lower class than the top waits on
that limit, so every express class cuts it after its fourth beat (R-26).
A last beat held that way keeps the frame in flight, so the transmit side
no longer stops when a second preemptable frame is picked (R-27). The top
class counts exactly the blocks of the preemptable frame still to be
passed (R-28), and while a preemptable frame is in flight an express class
below the top keeps 41 blocks of room for each express class above it
(R-29), so a top-class frame finds one item beyond the lanes in its count
and in its room, as the delay bound of specification 5.2 takes. The ECO that was
begun on the routed release 1.0 block for hold margin and spare cells
(runs/eco_1_1) is not built any more: its stage (`mk/eco.mk`,
`flow/eco_*`, `signoff/epimac_eco.toml`) stays in the tree and runs at
commit 0962766.

| Release | Commit | What changed | `signoff run --release` | Own scripts |
|---|---|---|---|---|
| 1.0 | 87f12c0 | first release, every stage from synthesis to GDS | SIGNOFF PASS (29 checks) | pass |
| ECO on 1.0 | 0962766 | delay cells on the shift hold endpoints and spare cells on the routed 1.0 block | not run; stopped with the route not clean (runs/eco_1_1) | not run |
| 2.0 | 48b27df | RTL and flow mended for design review R-13 to R-24, laid out anew from synthesis (runs/release_2_0) | not run; the whole `signoff run` gave SIGNOFF FAIL on gatesim (workload, seed 3) and rtl (register names) | pass |
| 2.1 | cb9a3d5 | R-22 widened, R-25 mended and the tag pipeline's names kept, laid out anew from synthesis (runs/release_2_1) | SIGNOFF FAIL on rtl alone, twice (28 passed, record 17 of 17); `--only rtl` passes | pass |
| 2.2 | cfa52c2 | synthesis keeps flops of the same next state apart, laid out anew from synthesis (runs/release_2_2) | not run; the whole `signoff run` passed 26 checks and had not ended rtl | pass |
| 2.3 | 75246c4 | every express class preempts again (R-26), laid out anew from synthesis (runs/release_2_3) | not run; the whole `signoff run` gave SIGNOFF PASS (28 passed), and the layout is to be run again from the ECO stage with 81550c5 | pass but `make report-clocks` (scan_clk at FF 81.1 ps) |
| 2.4 | bc4b26a | transmit stop, top-class count and reserve (R-27 to R-29), laid out anew from synthesis (runs/release_2_4) | stopped by hand once the whole `signoff run` failed electrical (one pin's slew at SS, 349.5 ps against 320) | pass |
| 2.5 | 3ddf625 | release 2.4's RTL with the ECO slew pass that may swap a register, laid out anew from synthesis (runs/release_2_5) | not run: the netlist simulation's workload run fails from its seed2 start (listed miss); the whole `signoff run` had not ended when this was written | pass (scan simulation, reports, power sources, floorplan and grid checks, with their negative runs); the view checks had not ended |
| 2.6 | d620be1 | decoder queue and repeated answer INITs, express-first pick, framer idle group (R-30 to R-32), laid out anew from synthesis at 14 threads (runs/release_2_6) | not run: detailed routing was stopped by the out-of-memory killer, so the layout has not finished | not run |

Listed misses and weaknesses, one for each row of `signoff/pending`:

| Row | Kind | Figure and cause |
|---|---|---|
| `bench_pick_inversion` | listed miss | `+lower_run_pair` (gate) fails: it reads interface section 3.2 as it stood before the hold after a pick and the commit limit, so under today's rule class 3 goes first and the case fails on its set-up ("class 3 START ahead of the class 0 frame picked before it") |
| `bench_preemptable_pair` | listed miss | `+room_preemptable_pair` (gate) fails ("class 0 aimed at its room with 60 blocks ahead, which hold every pick"), reading section 3.2 as letting a second preemptable frame be picked while the first is in flight; the commit limit holds every pick there |
| `bench_class_set_wait` | listed miss | `+class_set_wait_frame +class_set_at_next_restart` (reset_lane) fails under the reading that a class-set write takes effect at the next restart; section 3.3 gives the effect when the restart wait ends, and the case passes that way (runs/class_set_wait) |
| `bench_idle_gap` | listed miss | `test=workload` fails on 19 of seeds 1 to 40 on the RTL of d620be1 (2, 3, 9 to 12, 14, 15, 17, 19, 26, 27, 29, 31, 33, 35, 38 to 40; the default seed passes): under the commit limit a lane FIFO falls below the framer's top-up level of three blocks while a START is owed, and the framer sends one idle group ahead of that START (2.56 ns of line, runs/idle_gap, specification 5.2) while a class 0 frame held by priority and the limit was accepted over 100 cycles before (272 to 571 cycles). The RTL of bc4b26a failed 6 seeds; the framer's mend of R-32, whose idle group a control block no longer puts off, accounts for the rest (17 of seeds 9 to 40 with that mend alone) |
| `epimac:gatesim:synth/test=workload` | listed miss | the `bench_idle_gap` case in the sign-off command's netlist simulation: on the synthesized netlist of bc4b26a the workload run failed from its seed2 start with the figure of RTL seed 2 ("idle block while class 0 frame id 2477 has been queued since cycle 41219, 462 cycles"; `signoff run --only gatesim`, runs/release_2_5); on the RTL of d620be1 seeds 2 and 3 fail, so the seed2 and seed3 starts are expected to fail; not yet run on release 2.6 |
| `epimac:gatesim:final/test=workload` | listed miss | the same run on the final netlist, from the same starts and with the same stimulus; not yet run on release 2.6 |
| `bench_bound_lower` | weakness | the START limit of `delay_bound_lower` rests on the largest of twelve lone-frame START delays measured for each class set, which moves by about 2 ns, and the trials that met the case are judged from far-end timing; `preempt_stop` sees only stalls of 2,000 cycles or more; the eight-class bench runs only the restart cases, so the eight-class forms of R-29 and `delay_bound_express` are not run |
| `mutant_survivors` | weakness | 28 of 30 and 19 of 20 caught on the RTL of release 2.1 (whole sign-off run, runs/release_2_1); survivors 28, 34 and 106 are the former 26, 33 and 107 (33 and 107 proved equal at the ports on this RTL by `make formal`, 26 undecided at 1200 s on the earlier RTL, runs/mutant_proofs); mutant 16 (bit 0 of AM_INTERVAL where a write is taken for the group in progress), which survived before, is caught since the marker_groups case aims writes at that boundary |
| `bench_spare_copies` | weakness | no normal run delivers a late copy before a resend, so that path is checked by reasoning only |
| `bench_restart_check` | weakness | an acknowledged frame that no later frame of its class overtakes before a reset is not decided, since no receive latency bound is given |
| `bench_room_check` | weakness | the room-limit cases aim at the commit limit (28 and 29 blocks) and at the room one block either side; R - 1 behind a preemptable frame is decided at the limit only by the lower-run trials, and the room of an express class while a frame is suspended is not aimed at the limit; the reserve of 41 blocks for each higher express class is not aimed at its limit either |
| `nak_behind_ack` | weakness | found by reading, not run: a NAK raised in the cycle in which an ACK of its class goes out is cleared unsent, and the far end recovers by its replay timer |
| `bound_lower_express` | listed miss | the delay bound of an express class below the top (specification 5.2) is met in no signed-off layout. On the RTL of release 2.4 `delay_bound_express` fails on the default seed and seeds 1 to 8 (327.76 ns against 314.49 ns, worst 331.64 ns); the RTL of release 1.0 was not run with this case. On the RTL of d620be1 it passes (296.73 ns against 317.40 ns), and its layout, release 2.6, is not signed off |
| `bench_restart_eight` | weakness | `restart_eight`'s far end sends a CREDIT block with a changed total at once, also inside a round, where the interface puts it after the round's CREDIT blocks; its delivery bound counts credit renewals back to back (1,368 to 1,770 cycles against at most 439 seen); a CREDIT block not taken is judged from the STARTs; the eight-class bench is outside CI and the sign-off command |
| `bench_pick_order` | weakness | no case aims an express frame against a RESUME at the pick; the express-first trials of `pick_priority` wait for a slot opening only; the START limit of `delay_bound_express` rests on the largest of twelve lone START delays (24.24 ns on the RTL of bc4b26a, 27.15 ns on d620be1) |

## Targets and measured results

No sign-off figures of release 2.6 exist yet. The figures below are
release 2.4's layout (runs/release_2_4): a clean
clone with an empty `build/` rebuilt every flow stage from synthesis to GDS
from the flow inputs of bc4b26a. Slack, area, power, routing and the bench
come from `signoff run --record --only
bench,size,placement,routing,power,slack,exceptions,constrained` on that
database (f0cdf05), the other figures from the project's own scripts on it.
The whole `signoff run` on the same database failed the electrical check
on one pin's slew and was stopped by hand before its other checks ended,
so release 2.4 is not signed off, and the rows that only the whole run
measures say so. The timing figures rest on the macros' typical-only
views, so they are estimates where a path touches a macro.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, func, SS with OCV, extracted | 0 ps | +16.3 ps (TT +113.2, FF +155.4) | `signoff run --only ...slack...` | f0cdf05 |
| Setup, shift, SS | 0 ps | +2,410.8 ps | `signoff run --only ...slack...` | f0cdf05 |
| Hold, func, SS / TT / FF | 0 ps | +30.3 / +16.7 / +8.0 ps | `signoff run --only ...slack...` | f0cdf05 |
| Hold, shift, SS / TT / FF | 0 ps | +17.6 / +16.7 / +8.0 ps | `signoff run --only ...slack...` | f0cdf05 |
| Clock skew, func, SS | 80 ps | core_clk 36.7, cfg_clk 16.6, rx_clk0 to rx_clk3 29.0, 20.2, 10.0, 9.3 ps | `make report-clocks` | f0cdf05 |
| Clock skew, func, FF | 80 ps | core_clk 32.7, cfg_clk 17.8, rx_clk0 to rx_clk3 19.1, 16.6, 11.9, 9.3 ps | `make report-clocks` | f0cdf05 |
| Clock skew, shift (scan_clk), SS / FF | 80 ps | 69.0 / 74.1 ps | `make report-clocks` | f0cdf05 |
| Insertion, SS | 350 ps (cfg_clk 420) | core_clk 322.0, cfg_clk 291.8, rx_clk0 to rx_clk3 165.0, 174.8, 160.8, 174.7 ps | `make report-clocks` | f0cdf05 |
| Slew at SS | 320 ps | met on release 2.5: its electrical check passed 13 of 15 items, the two that failed being the slew rows of `signoff/pending` with nothing left under them (since removed); release 2.4 had one pin over, `_103951_/A1` at 349.5 ps, whose driver release 2.5's ECO stage swapped to SLVT | whole `signoff run` (electrical, runs/release_2_5) | 1e18cb1 |
| Gray pointer buses: bit arrival / spread, SS | 600 / 150 ps | 498.9 / 35.3 ps (FF 285.2 / 16.7) | `make report-gray` | f0cdf05 |
| Receive latency | 18 core cycles | 14 | `make report-latency` (bench `test=latency`) | f0cdf05 |
| SLVT share of cells | 35% | 6.2% (5,329 of 86,556) | `make check-slvt` | f0cdf05 |
| Static IR drop per rail, workload activity | 3% | not measured on release 2.4 (whole run stopped) | -- | -- |
| Die area (fixed outline) | 35,961 um2 | 35,960.1 um2 (239.112 x 150.390 um) | `signoff run --only ...placement...` | f0cdf05 |
| Utilization of the core | 65% | 60.3% | `make report-utilization` | f0cdf05 |
| M7 reserved for the fabric | a third | 1,248 of 3,694 tracks (33.8%) | `make check-floorplan` (CHECK FLOORPLAN PASS) | f0cdf05 |
| Router violations, routing, LVS, grid, placement | clean | pass (antenna: no rules in the kit) | `--only` run (routing, placement) and whole run (lvs, grid) | f0cdf05 |
| DRC | clean | not ended on release 2.4 (whole run stopped) | -- | -- |
| Scan shift of all 16 chains | every chain | SCAN PASS, 13,899 flops | `make scan-sim` | f0cdf05 |
| Final netlist against the synthesized one | proved | pass (6 of 6) | whole `signoff run` (equiv) | f0cdf05 |
| Final netlist against the RTL | proved | not ended on release 2.4 (whole run stopped) | -- | -- |
| Bench on RTL | every run | pass (20 of 20), also in release 2.5's whole run | `signoff run --only ...bench...`; whole `signoff run` | f0cdf05; 1e18cb1 |
| Bench on synthesized and final netlists | every run | release 2.5: 22 of 24 items; every run but workload passes from every start on both netlists, and workload fails from the seed2 start on both (listed misses `epimac:gatesim:synth/test=workload` and `final/test=workload`) | `signoff run --only gatesim` (SIGNOFF OPEN on gatesim) | 1e18cb1 |
| Throughput, cycles_per_kbeat | 1,320 | 1,114 | `signoff run --only ...bench...` (bench `test=workload`) | f0cdf05 |
| Coverage, mutants | 90% / 90%; 26 of 30 / 14 of 20 | not ended on release 2.4 (whole run stopped) | -- | -- |
| Power, workload, TT | -- | 160.6 mW (114.0 mW in the macros' stated figures) | `signoff run --only ...power...` | f0cdf05 |
| Cells (planned about 50,000) | 150,000 (size check) | 95,204 placed, 88,832 after synthesis | `signoff run --only ...size,placement...` | f0cdf05 |

## Closed and open

Closed:

- The interface specification, the specification, the design review table
  and the integration notes, with every review finding given a test or run.
- Two Murphi models (link and replay pipeline), which pass with the fixes
  they forced into the interface, including the CREDIT copy rule
  (`make model`, switches `CREDIT_COPIES` and `START_STALES_COPY`).
- The whole RTL at full size (28 modules, 19 macros behind wrappers), with
  the three faults found after the sixth pass fixed at their cause: the
  lane-rate gap of the idle framer, the credit overtake after a lost beat
  and the false CREDIT block (design review R-7 to R-11, runs/seventh_pass),
  the twelve faults found at the ports of release 1.0 mended at their
  cause, each with a directed bench case that fails on release 1.0 (design
  review R-13 to R-24), and the CREDIT kept after a link wait mended with
  the case `credit_restart`, which fails on release 2.0 (R-25).
- The self-checking testbench: on the release 1.0 RTL the twelve runs and
  the three extra runs passed on every seed from 1 to 400 (6,000 of 6,000,
  runs/bench_seed_sweep),
  with directed cases for the lost beat, false CREDIT blocks, the gate and
  preemption cases that single seeds missed, and one-block chains.
- The flow from synthesis to GDS through make, one script a stage, with an
  ECO stage of Vt swaps that now times every net and one corner a session
  (runs/seventh_pass).
- Every physical requirement target on the release 2.1 layout: setup and
  hold in both modes at SS, TT and FF, skew, insertion and slew of every
  clock, the Gray buses, receive latency, SLVT share, IR drop, the M7
  reservation and the die-area goal (runs/release_2_1), as on release 1.0
  (runs/release_1_0).
- The hand-off views by `make views` on the release 2.1 database, with
  their checks: `make views-check` passes the LEF and models against the
  netlist, both SDC files against the sign-off figures, and the models'
  port slacks against the flat block's within 0.3 ps at the port budgets'
  10 fF, and `make views-check-loads` within 2.0 ps at 0, 20 and 50 fF,
  where the model as `write_timing_model` wrote it was 12.5 ps off at
  20 fF (runs/release_2_1).

Open:

- Sign-off of the mended RTL. Release 2.6 (d620be1) is laid out from
  synthesis up to detailed routing, which has to be run again alone
  (runs/release_2_6); its whole sign-off run with the record,
  its release run and the own scripts on it have not been made. No run on
  this RTL can give SIGNOFF PASS while the netlist simulations' workload
  run from the seed2 and seed3 starts meets the listed miss
  `bench_idle_gap`. Release 1.0 (87f12c0) stays the last signed-off
  layout.
- `make formal` passes on the RTL of d620be1, as it did on bc4b26a once the
  miters connected the ports added for preemption (638fbf3); before that its negative task
  `transmit_107:broken` failed on the wrong assertion on the RTL of
  75246c4 too.
- `make views` and `make reports` both build the bench into `build/bench`
  and must not run side by side: run side by side in the release 2.0 run,
  one compile removed the other's files (runs/release_2_0). The release
  2.1 run ran them one after the other.
- The listed misses and weaknesses in the table above.
- The bench's generated model holds every run in one very large source
  file, so the sign-off command's bench build took about an hour on a
  loaded machine, and CI now takes longer than its aim of 20 minutes.

## Using the repository

The project needs the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs
rumur (Debian package `rumur`), and `make formal` SymbiYosys with Yices.

| Command | What it does |
|---|---|
| `make test` | everything CI runs: reference model self-test, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make signoff` | rebuilds `build/flow` from synthesis to GDS, runs the scan simulation, the reports and the feed-point check on it, then the whole `signoff run` of `signoff/epimac.toml`, whose figures it records in `runs/signoff.csv` (outside CI) |
| `make bench` | the twelve sign-off runs of the testbench under Verilator, one line each, where `reset_lane`, `replay`, `gate`, `skew`, `backpressure` and `line_errors` end with their directed cases (`make bench-seeds SEEDS=40` repeats them over seeds) |
| `make bench-extra` | the bench's runs outside the twelve: `init_flood`, `idle_repeats`, `scan_stopped`, and `transmit_cases` and `receive_cases`, which run every directed case (`+case=NAME` runs one) |
| `make bench-eight` | the bench built with `NUM_CLASSES = 8` in `build/bench8`, running `restart_eight` and `restart_eight_express`, the link restarts at eight classes (outside CI and the sign-off command, which build the block at four classes) |
| `make flow-place` | synthesis, floorplan, power grid, scan swap, global placement with scan stitch, detailed placement (`build/flow/`) |
| `make flow-cts`, `flow-route`, `flow-hold`, `flow-droute`, `flow-eco`, `flow-final`, `flow-gds` | clock trees with the lanes' scan clock balance, global routing with repair, shift-mode hold repair, detailed routing, Vt swaps for timing, the lanes' scan clock balance and shift-mode hold, fill and final views, GDS; each stage reruns when its inputs' content changes |
| `make check-ir`, `check-floorplan`, `check-slvt` | grid analysis at the floorplan, floorplan and scan targets, SLVT share (each has a `-negative` target) |
| `make reports` | clock skew and insertion, Gray buses, utilization, receive latency (each has a `-negative` target) |
| `make scan-sim` | shifts patterns through all 16 scan chains of the placed netlist (`scan-sim-negative` breaks one) |
| `make views` | the hand-off views from the final database of `FLOW_DIR` into `VIEWS_DIR` (default `build/views`): database, GDS, netlist, SPEF, LEF abstract, Liberty models at SS, TT and FF, SDC of both modes, Gray-bus and latency reports |
| `make views-check` | the LEF's and the models' pins against the netlist, each SDC on the netlist and SPEF at SS and FF, and the port slacks of a top holding each SS and FF model against the flat block (`views-check-negative` breaks the LEF, holds `scan_en` in the shift SDC and tightens the limit) |
| `make views-check-loads` | the port slacks of the SS and FF models against the flat block at each output load of `VIEWS_CHECK_LOADS` (0, 20 and 50 fF) (`views-check-loads-negative` checks the model as `write_timing_model` wrote it at 20 fF) |
| `make model` | the Murphi link and replay models and the reference model |
| `make formal` | k-induction miters of the surviving mutants against the RTL, after a check that mutant 1 gives a difference (`formal-unconstrained` and `formal-given` run the variants of runs/mutant_proofs) |

`build/` is a scratch folder; every result is rebuilt from the committed
files. The documents are in `doc/`: the specification, the interface
specification (ports, line format, registers, resets), the design review
table and integration notes. Run records are in `runs/`.
