# Epimedium-MAC

Epimedium-MAC (`epimac`) is a four-lane 25.78 Gb/s 64b/66b link layer for a
zonal compute interconnect, implemented as one flat ASAP7 block at a
1.03125 GHz core clock. Each lane finds block lock, descrambles and fills a
two-clock lane buffer; the core deskews the lanes on alignment markers,
decodes a 128-bit receive stream and checks frames in two CRC contexts. On
the transmit side, time-slotted gates, express preemption, go-back-N replay
from a 16 KB frame store and end-to-end credits feed four scrambled lanes.
The block holds 19 SRAM macros and, with four traffic classes, 94,584
placed cells in release 2.1 (87,188 after synthesis; release 1.0 had
91,131 and 84,480), against the requirements' estimate of 50,000
(specification, section 5.1).

![Routed block of release 2.1, M5 and M6 over the macros](runs/release_2_1.png)

**Release 1.0 is signed off; no later release is yet.** `make signoff`
from a clean clone of 87f12c0 with an empty `build/` rebuilt every stage of
release 1.0 and its whole `signoff run` gave SIGNOFF PASS, with every own
script passing, and `signoff run --release` gave SIGNOFF PASS with 29
checks passed (runs/release_1_0). Releases 2.0 to 2.2 carry the mended RTL
and were each laid out anew from an empty `build/`. Release 2.1's whole
`signoff run` and two release runs failed only the comparison of the final
netlist with the RTL, which passed on the same databases when run alone or
with the equivalence check (runs/release_2_1); release 2.2's whole run was
stopped before that comparison ended (runs/release_2_2). Release 2.3
(75246c4) adds the mend that lets every express class preempt again
(design review R-26, runs/express_preempt) and was laid out the same way
(runs/release_2_3). Its whole `signoff run` gave SIGNOFF PASS with 28
checks passed, the comparison with the RTL among them, and every own
script and view check passes on it but one: `make report-clocks` reads the
scan clock's skew at FF as 81.1 ps against 80 ps. The scan balance stage
now mends that by putting lane 3's root mux in RVT (81550c5; 77.0 ps on a
trial of the changed stages), so the stages from the ECO on, the whole
sign-off run and the release run are to be run again on that layout.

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

Listed misses and weaknesses, one for each row of `signoff/pending`:

| Row | Kind | Figure and cause |
|---|---|---|
| `bench_pick_inversion` | listed miss | `+lower_run_pair` (gate) fails: it reads interface section 3.2 as it stood before the hold after a pick and the commit limit, so under today's rule class 3 goes first and the case fails on its set-up ("class 3 START ahead of the class 0 frame picked before it") |
| `bench_preemptable_pair` | listed miss | `+room_preemptable_pair` (gate) fails ("class 0 aimed at its room with 60 blocks ahead, which hold every pick"), reading section 3.2 as letting a second preemptable frame be picked while the first is in flight; the commit limit holds every pick there |
| `bench_class_set_wait` | listed miss | `+class_set_wait_frame +class_set_at_next_restart` (reset_lane) fails under the reading that a class-set write takes effect at the next restart; section 3.3 gives the effect when the restart wait ends, and the case passes that way (runs/class_set_wait) |
| `bench_idle_gap` | listed miss | `test=workload` fails on seeds 2, 10, 11, 15, 34 and 38 of 1 to 40 (RTL of bc4b26a; the default seed and the other 34 pass): under the commit limit a lane FIFO falls below the framer's top-up level of three blocks while a START is owed, and the framer sends one idle group ahead of that START (2.56 ns of line, runs/idle_gap, specification 5.2) while a class 0 frame held by priority and the limit was accepted over 100 cycles before; the seeds that meet it moved with the RTL (seed 30 only on 75246c4) |
| `bench_dry_lane` | listed miss | `test=transmit_cases` fails on seed 1 of 1 to 8 (RTL of bc4b26a): in `delay_bound_lower` one lane ran dry for one lane cycle when the gate opened on lanes holding only the idle top-up and a 16-beat preemptable frame and an express frame were picked three cycles apart, because a control block took the cycle of the framer's idle group; the lane-rate check fired in that case on the RTL of 75246c4 too |
| `bench_bound_lower` | weakness | the START limit of `delay_bound_lower` rests on the largest of twelve lone-frame START delays measured for each class set, which moves by about 2 ns, and the trials that met the case are judged from far-end timing; `preempt_stop` sees only stalls of 2,000 cycles or more; NUM_CLASSES 8 is not built |
| `mutant_survivors` | weakness | 28 of 30 and 19 of 20 caught on the RTL of release 2.1 (whole sign-off run, runs/release_2_1); survivors 28, 34 and 106 are the former 26, 33 and 107 (33 and 107 proved equal at the ports on this RTL by `make formal`, 26 undecided at 1200 s on the earlier RTL, runs/mutant_proofs); mutant 16 (bit 0 of AM_INTERVAL where a write is taken for the group in progress), which survived before, is caught since the marker_groups case aims writes at that boundary |
| `bench_spare_copies` | weakness | no normal run delivers a late copy before a resend, so that path is checked by reasoning only |
| `bench_restart_check` | weakness | an acknowledged frame that no later frame of its class overtakes before a reset is not decided, since no receive latency bound is given |
| `bench_room_check` | weakness | the room-limit cases aim at the commit limit (28 and 29 blocks) and at the room one block either side; R - 1 behind a preemptable frame is decided at the limit only by the lower-run trials, and the room of an express class while a frame is suspended is not aimed at the limit; the reserve of 41 blocks for each higher express class is not aimed at its limit either |
| `nak_behind_ack` | weakness | found by reading, not run: a NAK raised in the cycle in which an ACK of its class goes out is cleared unsent, and the far end recovers by its replay timer |

## Targets and measured results

The figures below are release 2.1's layout, from its run
(runs/release_2_1): a clean clone with an empty `build/` and `make signoff
THREADS=8`, which rebuilt every flow stage from synthesis to GDS from the
flow inputs of cb9a3d5, with the whole `signoff run --record` started by
hand on that build. Its verdict is SIGNOFF FAIL on one check, the
comparison of the final netlist with the RTL, which passes on the same
database when run alone, so release 2.1 is not signed off. The timing figures rest on the macros' typical-only views, so they
are estimates where a path touches a macro.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, func, SS with OCV, extracted | 0 ps | +16.4 ps (TT +109.5, FF +145.1) | whole `signoff run` | cb9a3d5 |
| Setup, shift, SS | 0 ps | +2,416.8 ps | whole `signoff run` | cb9a3d5 |
| Hold, func, SS / TT / FF | 0 ps | +31.2 / +15.5 / +5.9 ps | whole `signoff run` | cb9a3d5 |
| Hold, shift, SS / TT / FF | 0 ps | +16.9 / +15.5 / +5.9 ps | whole `signoff run` | cb9a3d5 |
| Clock skew, func, SS | 80 ps | core_clk 52.2, cfg_clk 14.7, rx_clk0 to rx_clk3 28.3, 19.0, 16.4, 15.5 ps | `make report-clocks` | cb9a3d5 |
| Clock skew, func, FF | 80 ps | core_clk 46.7, cfg_clk 13.8, rx_clk0 to rx_clk3 17.2, 17.6, 12.4, 14.0 ps | `make report-clocks` | cb9a3d5 |
| Clock skew, shift (scan_clk), SS / FF | 80 ps | 60.3 / 76.4 ps | `make report-clocks` | cb9a3d5 |
| Insertion, SS | 350 ps (cfg_clk 420) | core_clk 320.9, cfg_clk 291.8, rx_clk0 to rx_clk3 165.3, 170.0, 164.7, 175.9 ps | `make report-clocks` | cb9a3d5 |
| Clock slew at the registers, TT | 60 ps | no pin over (28 of 28 clock items) | whole `signoff run` | cb9a3d5 |
| Gray pointer buses: bit arrival / spread, SS | 600 / 150 ps | 524.7 / 53.7 ps (FF 290.1 / 19.4) | `make report-gray` | cb9a3d5 |
| Receive latency | 18 core cycles | 14 | `make report-latency` (bench `test=latency`) | cb9a3d5 |
| SLVT share of cells | 35% | 6.9% (5,855 of 85,395) | `make check-slvt` | cb9a3d5 |
| Static IR drop per rail, workload activity | 3% | 2.11% | whole `signoff run` | cb9a3d5 |
| Die area (fixed outline) | 35,961 um2 | 35,960.1 um2 (239.112 x 150.390 um) | whole `signoff run` | cb9a3d5 |
| Utilization of the core | 65% | 60.1% | `make report-utilization` | cb9a3d5 |
| M7 reserved for the fabric | a third | 1,248 of 3,694 tracks (33.8%) | `make check-floorplan` (CHECK FLOORPLAN PASS) | cb9a3d5 |
| Router violations, DRC, LVS, routing, macros, grid | clean | pass (antenna: no rules in the kit) | whole `signoff run` | cb9a3d5 |
| Scan shift of all 16 chains | every chain | SCAN PASS, 13,771 flops | `make scan-sim` | cb9a3d5 |
| Final netlist against the RTL | proved | whole runs fail: all 459 outputs proved equal, but 520 of 14,062 registers' next states and 8 of 1,571 macro inputs differ, behind six registers of `rx_frame` and `replay_control`; `signoff run --only rtl` on the same database proves every item (781 s, 267 of 43,847 points on the random runs) | whole `signoff run`; `--only rtl` at 663a8aa | cb9a3d5 |
| Bench on RTL | every run | pass (20 of 20) | whole `signoff run` | cb9a3d5 |
| Bench on synthesized and final netlists | every run | pass (24 of 24) | whole `signoff run` | cb9a3d5 |
| Throughput, cycles_per_kbeat | 1,320 | 1,114 | whole `signoff run` (bench `test=workload`) | cb9a3d5 |
| Coverage, lines / branches | 90% / 90% | 99.32% / 97.76% | whole `signoff run` | cb9a3d5 |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | whole `signoff run` | cb9a3d5 |
| Power, workload, TT | -- | 160.4 mW (114.0 mW in the macros' stated figures) | whole `signoff run` | cb9a3d5 |
| Cells (planned about 50,000) | 150,000 (size check) | 94,584 placed, 87,188 after synthesis | whole `signoff run` | cb9a3d5 |
| Liberty models against the flat block, output setup, SS / FF | 5 ps (own check) | 0.3 / 0.3 ps at 10 fF; within 2.0 ps at 0, 20 and 50 fF | `make views-check`, `make views-check-loads` | cb9a3d5 |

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

- Sign-off of the mended RTL: release 2.3 needs its ECO, scan balance,
  hold swap and final stages run again with 81550c5, its reports, views
  and view checks, its whole sign-off run with the record, and its release
  run (runs/release_2_3). Release 2.1's comparison of the final netlist
  with the RTL failed in every whole run and passed alone
  (runs/release_2_1); release 2.3's whole run passed it.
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
