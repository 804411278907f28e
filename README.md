# Epimedium-MAC

Epimedium-MAC (`epimac`) is a four-lane 25.78 Gb/s 64b/66b link layer for a
zonal compute interconnect, implemented as one flat ASAP7 block at a
1.03125 GHz core clock. Each lane finds block lock, descrambles and fills a
two-clock lane buffer; the core deskews the lanes on alignment markers,
decodes a 128-bit receive stream and checks frames in two CRC contexts. On
the transmit side, time-slotted gates, express preemption, go-back-N replay
from a 16 KB frame store and end-to-end credits feed four scrambled lanes.
The block holds 19 SRAM macros and, with four traffic classes, 95,399
placed cells in release 2.0 (88,511 after synthesis; release 1.0 had
91,131 and 84,480), against the requirements' estimate of 50,000
(specification, section 5.1).

![Routed block of release 2.0, M5 and M6 over the macros](runs/release_2_0.png)

**Release 1.0 is signed off; release 2.0 is laid out and not signed
off.** `make signoff` from a clean clone of 87f12c0 with an empty `build/`
rebuilt every stage of release 1.0 and its whole `signoff run` gave
SIGNOFF PASS, with every own script passing, and `signoff run --release`
gave SIGNOFF PASS with 29 checks passed (runs/release_1_0). Release 2.0,
the mended RTL, was rebuilt the same way from an empty `build/`
(runs/release_2_0): every own script and every physical target passes, and its
whole `signoff run` fails two checks. The gate-level simulation fails the
workload run at seed 3 on the synthesized and the final netlist, as the RTL
does on that seed (listed miss `bench_idle_gap`). The comparison of the
final netlist with the RTL fails because the tag pipeline registers of
`tx_framer` took the names of the alias wires that 2359a49 added, so 94 RTL
registers found no partner; the RTL of 5b19386 computes that expression in a function and keeps the registers' names,
which needs a new layout. Its release run has not been run.

Release 2.0 mends the twelve faults found at the ports and in the
floorplan check of release 1.0 (design review rows R-13 to R-24): a
transmit side that hung on an INIT answer while frames were queued, a
receive egress queue that overwrote its oldest beat, a clean frame lost
after an IDLE that closed two frames, lane alignment lost under control
blocks at line rate, CREDIT blocks of the low classes starved, short lane
reset pulses lost, two NAK faults, marker groups split by an AM_INTERVAL
write, the delay bound exceeded and a higher class passed over in the
cycle after a pick, and an M7 reservation short of a third. Each is mended
at its cause in the RTL or the flow, with a directed bench case that fails
on release 1.0. The ECO that was begun on the routed release 1.0 block for
hold margin and spare cells (runs/eco_1_1) is not built any more: its
stage (`mk/eco.mk`, `flow/eco_*`, `signoff/epimac_eco.toml`) stays in the
tree and runs at commit 0962766.

| Release | Commit | What changed | `signoff run --release` | Own scripts |
|---|---|---|---|---|
| 1.0 | 87f12c0 | first release, every stage from synthesis to GDS | SIGNOFF PASS (29 checks) | pass |
| ECO on 1.0 | 0962766 | delay cells on the shift hold endpoints and spare cells on the routed 1.0 block | not run; stopped with the route not clean (runs/eco_1_1) | not run |
| 2.0 | 48b27df | RTL and flow mended for design review R-13 to R-24, laid out anew from synthesis (runs/release_2_0) | not run; the whole `signoff run` gave SIGNOFF FAIL on gatesim (workload, seed 3) and rtl (register names) | pass |

Listed misses and weaknesses, one for each row of `signoff/pending`:

| Row | Kind | Figure and cause |
|---|---|---|
| `bench_pick_inversion` | listed miss | `+lower_run_pair` (gate) fails: it reads interface section 3.2 as it stood before the hold after a pick and the commit limit, so under today's rule class 3 goes first and the case fails on its set-up ("class 3 START ahead of the class 0 frame picked before it") |
| `bench_preemptable_pair` | listed miss | `+room_preemptable_pair` (gate) fails ("class 0 aimed at its room with 60 blocks ahead, which hold every pick"), reading section 3.2 as letting a second preemptable frame be picked while the first is in flight; the commit limit holds every pick there |
| `bench_class_set_wait` | listed miss | `+class_set_wait_frame +class_set_at_next_restart` (reset_lane) fails under the reading that a class-set write takes effect at the next restart; section 3.3 gives the effect when the restart wait ends, and the case passes that way (runs/class_set_wait) |
| `bench_idle_gap` | listed miss | `test=workload` fails on seeds 3 and 40 of 1 to 40: an idle group leaves one cycle before a class 3 START reaches its lane while a class 0 frame, held by strict priority and the commit limit, has waited over 100 cycles; the check counts from acceptance, which asks more than section 3.2 |
| `mutant_survivors` | weakness | 28 of 30 and 19 of 20 caught on the mended RTL (sign-off mutant check on 2359a49); survivors 28, 34 and 106 are the former 26, 33 and 107 (33 and 107 proved equal at the ports on this RTL, 26 undecided at 1200 s on the earlier RTL, runs/mutant_proofs); mutant 16 (bit 0 of AM_INTERVAL where a write is taken for the group in progress), which survived before, is caught since the marker_groups case aims writes at that boundary |
| `bench_spare_copies` | weakness | no normal run delivers a late copy before a resend, so that path is checked by reasoning only |
| `bench_restart_check` | weakness | an acknowledged frame that no later frame of its class overtakes before a reset is not decided, since no receive latency bound is given |
| `bench_room_check` | weakness | the room-limit cases aim at the commit limit (28 and 29 blocks) and at the room one block either side; R - 1 behind a preemptable frame is decided at the limit only by the lower-run trials, and the room of an express class while a frame is suspended is not aimed at the limit |
| `nak_behind_ack` | weakness | found by reading, not run: a NAK raised in the cycle in which an ACK of its class goes out is cleared unsent, and the far end recovers by its replay timer |
| `epimac:gatesim:*/test=workload` | listed miss | the row `bench_idle_gap` at the gate level: the release 2.0 sign-off run ran the workload at seed 3 on the synthesized and the final netlist, and both fail as the RTL does on that seed |
| `epimac:rtl:registers`, `epimac:rtl:macros` | fault of the release 2.0 layout | 550 of 14,023 registers and 8 of 1,571 macro inputs differ from the RTL, behind 94 RTL registers (`framer.tag_pipe`) that the netlist names after the alias wires of 2359a49; mended in the RTL of 5b19386, to be shown by a new layout |

## Targets and measured results

The figures below are release 2.0's layout, from its run (runs/release_2_0):
a clean clone with an empty `build/`, `make flow-place` on 2359a49 and
`make signoff THREADS=8` on 48b27df, which rebuilt every flow stage from
synthesis to GDS, with the whole `signoff run --record` started by hand
on that build. Its verdict is SIGNOFF FAIL on two checks, the gate-level
workload run at seed 3 (listed miss `bench_idle_gap`) and the comparison
of the final netlist with the RTL, so release 2.0 is not signed off, and
`signoff run --release` has not been run on it. The
timing figures rest on the macros' typical-only views, so they are
estimates where a path touches a macro.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, func, SS with OCV, extracted | 0 ps | +2.8 ps (TT +103.6, FF +152.9) | whole `signoff run` | 48b27df |
| Setup, shift, SS | 0 ps | +2,364.9 ps | whole `signoff run` | 48b27df |
| Hold, func, SS / TT / FF | 0 ps | +30.5 / +16.6 / +8.1 ps | whole `signoff run` | 48b27df |
| Hold, shift, SS / TT / FF | 0 ps | +25.7 / +16.6 / +8.1 ps | whole `signoff run` | 48b27df |
| Clock skew, func, SS | 80 ps | core_clk 53.6, cfg_clk 13.1, rx_clk0 to rx_clk3 31.4, 16.2, 12.4, 13.7 ps | `make report-clocks` | 48b27df |
| Clock skew, func, FF | 80 ps | core_clk 48.1, cfg_clk 12.5, rx_clk0 to rx_clk3 20.0, 12.3, 13.8, 11.5 ps | `make report-clocks` | 48b27df |
| Clock skew, shift (scan_clk), SS / FF | 80 ps | 74.5 / 72.9 ps | `make report-clocks` | 48b27df |
| Insertion, SS | 350 ps (cfg_clk 420) | core_clk 324.6, cfg_clk 293.0, rx_clk0 to rx_clk3 167.4, 171.6, 164.6, 178.1 ps | `make report-clocks` | 48b27df |
| Clock slew at the registers, TT | 60 ps | no pin over (28 of 28 clock items) | whole `signoff run` | 48b27df |
| Gray pointer buses: bit arrival / spread, SS | 600 / 150 ps | 501.2 / 48.2 ps (FF 296.7 / 20.2) | `make report-gray` | 48b27df |
| Receive latency | 18 core cycles | 14 | `make report-latency` (bench `test=latency`) | 48b27df |
| SLVT share of cells | 35% | 6.7% (5,768 of 86,184) | `make check-slvt` | 48b27df |
| Static IR drop per rail, workload activity | 3% | 2.11% (VSS), 1.74% (VDD) | whole `signoff run` | 48b27df |
| Die area (fixed outline) | 35,961 um2 | 35,960.1 um2 (239.112 x 150.390 um) | whole `signoff run` | 48b27df |
| Utilization of the core | 65% | 60.1% | `make report-utilization` | 48b27df |
| M7 reserved for the fabric | a third | 1,248 of 3,694 tracks (33.8%) | `make check-floorplan` | 48b27df |
| Router violations, DRC, LVS, routing, macros, grid | clean | pass (DRC deck on 77 of the die's 384 windows; antenna: no rules in the kit) | whole `signoff run` | 48b27df |
| Scan shift of all 16 chains | every chain | SCAN PASS, 13,750 flops | `make scan-sim` | 48b27df |
| Final netlist against the RTL | proved | fails: 550 of 14,023 registers' next states differ and 94 RTL registers have no partner, among them `framer.tag_pipe[1]` and `[2]`, which the synthesized netlist names `piped_tag1` and `piped_tag2` after the alias wires of 2359a49 (runs/release_2_0) | whole `signoff run` | 48b27df |
| Bench on RTL | every run | pass (20 of 20) | whole `signoff run` | 48b27df |
| Bench on synthesized and final netlists | every run | 22 of 24: `test=workload` fails at seed 3 on both (listed miss `bench_idle_gap`) | whole `signoff run` | 48b27df |
| Throughput, cycles_per_kbeat | 1,320 | 1,116 | whole `signoff run` (bench `test=workload`) | 48b27df |
| Coverage, lines / branches | 90% / 90% | 99.32% / 97.74% | whole `signoff run` | 48b27df |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | whole `signoff run` | 48b27df |
| Power, workload, TT | -- | 160.2 mW (114.1 mW in the macros' stated figures) | whole `signoff run` | 48b27df |
| Cells (planned about 50,000) | 150,000 (size check) | 95,399 placed, 88,511 after synthesis | whole `signoff run` | 48b27df |
| Liberty models against the flat block, output setup, SS / FF | 5 ps (own check) | 0.4 / 0.2 ps at 10 fF; within 2.0 ps at 0, 20 and 50 fF | `make views-check`, `make views-check-loads` | 48b27df |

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
  and the twelve faults found at the ports of release 1.0 mended at their
  cause, each with a directed bench case that fails on release 1.0 (design
  review R-13 to R-24).
- The self-checking testbench: on the release 1.0 RTL the twelve runs and
  the three extra runs passed on every seed from 1 to 400 (6,000 of 6,000,
  runs/bench_seed_sweep),
  with directed cases for the lost beat, false CREDIT blocks, the gate and
  preemption cases that single seeds missed, and one-block chains.
- The flow from synthesis to GDS through make, one script a stage, with an
  ECO stage of Vt swaps that now times every net and one corner a session
  (runs/seventh_pass).
- Every physical requirement target on the release 2.0 layout: setup and
  hold in both modes at SS, TT and FF, skew, insertion and slew of every
  clock, the Gray buses, receive latency, SLVT share, IR drop, the M7
  reservation and the die-area goal (runs/release_2_0), as on release 1.0
  (runs/release_1_0).
- The hand-off views by `make views` on the release 2.0 database, with
  their checks: `make views-check` passes the LEF and models against the
  netlist, both SDC files against the sign-off figures, and the models'
  port slacks against the flat block's within 0.4 ps at the port budgets'
  10 fF, and `make views-check-loads` within 2.0 ps at 0, 20 and 50 fF,
  where the model as `write_timing_model` wrote it was 19.3 ps off at
  20 fF (runs/release_2_0).

Open:

- Release 2.0's sign-off: its whole sign-off run fails the gate-level
  workload run at seed 3 on both netlists, the listed miss
  `bench_idle_gap` (an idle group one cycle before a class 3 START while a
  class 0 frame held by strict priority and the commit limit has waited
  over 100 cycles); its comparison of the final netlist with the RTL fails
  on register names that 2359a49 changed, which the RTL of 5b19386 mends
  and a new layout must confirm; `signoff run --release` has not been run.
- `make views` and `make reports` both build the bench into `build/bench`
  and must not run side by side: run side by side in the release 2.0 run,
  one compile removed the other's files (runs/release_2_0).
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
