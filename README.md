# Epimedium-MAC

Epimedium-MAC (`epimac`) is a four-lane 25.78 Gb/s 64b/66b link layer for a
zonal compute interconnect, implemented as one flat ASAP7 block at a
1.03125 GHz core clock. Each lane finds block lock, descrambles and fills a
two-clock lane buffer; the core deskews the lanes on alignment markers,
decodes a 128-bit receive stream and checks frames in two CRC contexts. On
the transmit side, time-slotted gates, express preemption, go-back-N replay
from a 16 KB frame store and end-to-end credits feed four scrambled lanes.
The block holds 19 SRAM macros and, with four traffic classes, about 86,000
cells, against the requirements' estimate of 50,000 (specification,
section 5.1).

![Placed block, seventh pass](runs/seventh_pass.png)

**Status: not signed off on the current RTL.** The RTL of 2a87f97 fixes
the lane-rate gap, the credit overtake and the false CREDIT block found
after the sixth pass (design review R-7 to R-12). Its bench passes 6,000 of
6,000 runs over seeds 1 to 400 (runs/bench_seed_sweep), and
`signoff run --only lock,design,bench,coverage,mutants` passed on cd51392
(coverage 98.64% lines, 97.03% branches; mutants 27 of 30 and 19 of 20,
with survivor 32 since caught by the bench of 4a1f6b1). The seventh pass
(runs/seventh_pass) built it from a clean checkout to GDS with no router
violation, func setup +10.7 ps and hold +6.5 ps in the flow's own
extracted view, but its whole `signoff run` had not ended when this was
written. The figures below are those of the sixth pass, the last SIGNOFF
PASS, on the RTL before the fixes.

## RTL freeze

The RTL was frozen at commit 2df22fe. After the freeze an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit. Three followed: ea7e560 and ebc8c7f, from failing bench runs
(frames run together after a bit slip, alignment lost in an INIT flood, the
idle link's ACK repeats), and 5020332, the same logic in a form that
Icarus elaborates. Three more followed from failing bench seeds: 564e83e
(restart rebase counts a same-cycle frame update; the fill waits while a
START is owed), ce6fe0e (the restart-cycle frame update carried through
the late stage) and c587482 (a link restart cuts the open frames, which
ended duplicate delivery in `test=reset_core` on seeds 19, 31 and 32).
Their synthesis gives 85,893 cells and 10,965 um2, 52.1% of the same core
(fourth pass). The synthesis of ebc8c7f gave 83,550 cells and 10,789
um2 at the floorplan, which with 7,225 um2 of macros fills the fixed core of
236.412 x 147.690 um to 51.6%. At the freeze the figures were 87,597 cells
and 52.3%, and a core at exactly 52% would have been 237.1 x 148.2 um
(35,127 um2).

## Targets and measured results

The figures below come from the sixth pass (runs/sixth_pass): the RTL of
c587482 through the flow of 08b2ef8 with `make signoff THREADS=8`, whose
whole `signoff run`, own reports and scan simulation ran on the tree of
df42266 (later commits change only a report line, a comment and the
documents), unless a row names another run. The rows of commit f8ee74b
come from the second whole run on the extended bench, over the same
database, whose other figures were the same.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every mode and corner, extracted | 0 ps | +13.7 ps (func SS) | whole `signoff run` | df42266 |
| Hold, func | 0 ps | +5.2 ps (FF), +14.7 ps (TT), +27.9 ps (SS) | whole `signoff run` | df42266 |
| Hold, shift | 0 ps | +7.4 ps (SS), +12.2 ps (TT), +5.2 ps (FF) | whole `signoff run` | df42266 |
| Router violations | 0 | 0 | `make flow-droute` | df42266 |
| Static IR drop, worst rail, workload activity (DR-13) | 3% | 2.10% (VSS), 1.72% (VDD) | whole `signoff run` | df42266 |
| Power, workload, TT | -- | 159.3 mW | whole `signoff run` | df42266 |
| Clock skew / insertion, func SS | 80 ps / 350 (cfg 420) ps | core_clk 58.6 / 340.8, cfg_clk 13.5 / 289.4, rx_clk 33.4 to 46.8 / 184.7 to 217.8 ps | `make report-clocks` | df42266 |
| scan_clk skew, shift | 80 ps | 76.4 ps at SS, 77.6 ps at FF | `make report-clocks` | df42266 |
| Gray pointer buses: bit arrival / spread, SS | 600 / 150 ps | 524.5 / 54.7 ps | `make report-gray` | df42266 |
| Scan shift of all 16 chains | every chain | SCAN PASS, 13,451 flops | `make scan-sim` | df42266 |
| Utilization of the placed core | 65% | 59.0% | `make report-utilization` | df42266 |
| DRC, LVS, routing, macros, grid | clean | pass (antenna: no rules in the kit) | whole `signoff run` | df42266 |
| Bench on the synthesized and final netlists | every run | pass (gatesim) | whole `signoff run` | f8ee74b |
| Final netlist against the RTL (`rtl`) | proved | pass; 268 of 42,875 compare points rest on random cycles | whole `signoff run` | df42266 |
| Receive latency | 18 core cycles | 14 | bench `test=latency` | df42266 |
| Throughput, cycles_per_kbeat | 1,320 | 1,108 | bench `test=workload` | df42266 |
| Bench runs over seeds 1 to 200, with the extra runs | -- | 2,995 of 3,000 (the five failures are listed) | sweep of every run and seed with the rule of `make bench-seeds` (runs/bench_seed_sweep) | f8ee74b |
| Coverage (lines, branches) | 90% / 90% | 98.7% / 97.0% (figures of the run's report.json) | whole `signoff run` | f8ee74b |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | whole `signoff run` | f8ee74b |
| Cells (planned about 50,000) | 150,000 (size check) | 85,874 at NUM_CLASSES = 4 (sign-off count) | whole `signoff run` | df42266 |

## Closed and open

Closed:

- The interface specification, the specification, the design review table
  and the integration notes, with every review finding given a test or run.
- Two Murphi models (link and replay pipeline), which pass with the fixes
  they forced into the interface.
- The whole RTL at full size (26 modules, 19 macros behind wrappers).
- The self-checking testbench: twelve runs pass, with coverage and the
  mutant score above their bars. Coverage and mutants run in CI.
- The flow from synthesis to GDS through make, one script a stage, with
  balanced clock trees, the lanes' scan clock balance sized after the
  tree repair, shift-mode hold repair before detailed routing, routing
  with no router violation, an ECO stage of Vt swaps (timing, the lanes'
  scan clock balance in either direction, shift-mode hold), fill, final
  views and a GDS.
- DR-13 (IR drop) and DR-14 (cfg_clk insertion) of the review.
- Every check of the sign-off command on the current RTL: SIGNOFF PASS,
  28 checks passed (sixth pass).
- `scan_clk` skew within 80 ps at SS and FF (sixth pass).
- The seed-dependent bench failures of the third pass: `make bench-seeds
  SEEDS=40` passes 600 of 600 at 44c902a.
- The priority inversion after a pick and the preemptable hold, driven at
  the ports by the gate run and held to the delay bound of the
  specification, section 5.2 (runs/bench_seed_sweep).
- A strict scoreboard for repeats across a link restart, with its check
  of acknowledged frames at every delivery and at the end of every run.
- A whole `signoff run` on the extended bench: SIGNOFF PASS (f8ee74b).

Open (each stands in `signoff/pending` with its figure):

- Two faults of the RTL, found on single seeds and not fixed. On an idle
  line the framer sends control blocks one a cycle, below lane rate, so
  `tx_valid` can fall for one cycle in which `tx_ready` is low (gate seeds
  94 and 111, workload seed 44; no block left late). A CREDIT block right
  behind a frame whose last beat lost a data block counts the frame as
  lost before it is delivered, so the far end gets one credit too many
  (line_errors seed 136, and every seed with `+credit_after_lost_beat`).
  Each has a candidate fix for the next pass (runs/bench_seed_sweep).
- A corrupted control block that passes its CRC-8 by chance can add
  credits to a class that is not retried (line_errors seed 322 of the
  frozen bench). This is a weakness of the protocol.
- Surviving mutants 26, 33 and 107 (runs/mutant_proofs). The k-induction
  miter of 107 closes, given that a class with an empty list gets no free.
  33 fails in its module alone, because a free `frame_blocks_sent` can
  make the backlog negative, and closes when the backlog is given as zero
  or more, which needs `tx_framer` in the proof. 26 is undecided, since
  its induction lacks the shape of the class lists. The probe saw
  identical port traces with each one on.
- The two room-limit cases with two preemptable frames ahead fail (they
  run with `+room_preemptable_pair`): the block holds a class 0 or 1 pick
  until the START of the preemptable frame ahead has left its lane, which
  the interface specification does not list. At line rate the hold kept
  class 1 within its delay bound. The RTL is not changed.
- `test=reset_lane` fails with `+class_set_at_next_restart`, the older
  reading of interface section 3.3: a far end that holds a class set
  written during its restart wait until the next restart takes it later
  than the block, so the block delivers one class 1 frame twice. Every
  run follows the clarified section, in which such a write takes effect
  when the wait ends.
- Weaknesses of the bench: a run of lower picks in consecutive cycles is
  not driven, late copies before a resend that no run delivers,
  acknowledged frames that nothing overtakes before a reset, the
  room-limit cases, which keep only one preemptable frame ahead, and two
  cases that single seeds do not reach (gate seed 55, preempt seed 375).
- The locked limits plan 100,000 cells where the requirements give about
  50,000.
- `make views-check` fails at output setup: the Liberty models read up to
  6.2 ps (SS) and 8.4 ps (FF) more slack than the flat block, against its
  5 ps. `write_timing_model` sets the port loads aside, so the wire delay
  that the chip's load adds on a resistive port net is not in the models.
  The integration notes, section 9.2, give the chip a margin of 0.9 ps per
  fF of its load at each output (runs/views_trial).

## Using the repository

The project needs the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs
rumur (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make test` | everything CI runs: reference model self-test, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make signoff` | rebuilds `build/flow` from synthesis to GDS, runs the scan simulation, the reports and the feed-point check, then the whole `signoff run`, whose figures it records in `runs/signoff.csv` (outside CI) |
| `make bench` | every testbench run under Verilator, one line each (`make bench-seeds SEEDS=40` repeats them over seeds) |
| `make bench-extra` | the bench's runs outside the twelve: `init_flood`, `idle_repeats` and `scan_stopped` |
| `make flow-place` | synthesis, floorplan, power grid, scan swap, global placement with scan stitch, detailed placement (`build/flow/`) |
| `make flow-cts`, `flow-route`, `flow-hold`, `flow-droute`, `flow-eco`, `flow-final`, `flow-gds` | clock trees with the lanes' scan clock balance, global routing with repair, shift-mode hold repair, detailed routing, Vt swaps for timing, the lanes' scan clock balance and shift-mode hold, fill and final views, GDS; each stage reruns when its inputs' content changes |
| `make check-ir`, `check-floorplan`, `check-slvt` | grid analysis at the floorplan, floorplan and scan targets, SLVT share (each has a `-negative` target) |
| `make reports` | clock skew and insertion, Gray buses, utilization, receive latency (each has a `-negative` target) |
| `make scan-sim` | shifts patterns through all 16 scan chains of the placed netlist (`scan-sim-negative` breaks one) |
| `make views` | the hand-off views from the final database of `FLOW_DIR` into `VIEWS_DIR` (default `build/views`): database, GDS, netlist, SPEF, LEF abstract, Liberty models at SS, TT and FF, SDC of both modes, Gray-bus and latency reports |
| `make views-check` | the LEF's and the models' pins against the netlist, each SDC on the netlist and SPEF at SS and FF, and the port slacks of a top holding each SS and FF model against the flat block (`views-check-negative` breaks the LEF, holds `scan_en` in the shift SDC and tightens the limit) |
| `make model` | the Murphi link and replay models and the reference model |
| `make formal` | k-induction miters of the surviving mutants against the RTL, after a check that mutant 1 gives a difference (`formal-unconstrained` and `formal-given` run the variants of runs/mutant_proofs) |

`build/` is a scratch folder; every result is rebuilt from the committed
files. The documents are in `doc/`: the specification, the interface
specification (ports, line format, registers, resets), the design review
table and integration notes. Run records are in `runs/`.
