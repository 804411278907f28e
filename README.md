# Epimedium-MAC

Epimedium-MAC (`epimac`) is a four-lane 25.78 Gb/s 64b/66b link layer for a
zonal compute interconnect, implemented as one flat ASAP7 block at a
1.03125 GHz core clock. Each lane finds block lock, descrambles and fills a
two-clock lane buffer; the core deskews the lanes on alignment markers,
decodes a 128-bit receive stream and checks frames in two CRC contexts. On
the transmit side, time-slotted gates, express preemption, go-back-N replay
from a 16 KB frame store and end-to-end credits feed four scrambled lanes.
The block holds 19 SRAM macros and, with four traffic classes, about 85,900
cells.

![Routed block, fifth pass (M5 and M6)](runs/fifth_pass.png)

The third pass (RTL of ebc8c7f, runs/third_pass) ended in SIGNOFF PASS.
The RTL has since taken three fixes named by failing bench runs (below),
and the block built from them is **not signed off**: its fifth pass
(runs/fourth_fifth_pass, flow of 16ef2b8) ended in SIGNOFF FAIL with 27
checks passed and one shift-mode hold miss of 2.8 ps at SS, on lane 0's
read pointer synchronizer. Lane 0's scan clock arrives 132 ps after the
core registers at SS, which is also the project's own open `scan_clk`
skew miss. Both are listed in `signoff/pending`, with the other open items.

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

The figures below come from the fifth pass (runs/fourth_fifth_pass): the
RTL of c587482 through the flow of 16ef2b8 with `make signoff THREADS=8`,
whose whole `signoff run` ran on the tree of 16ef2b8, unless a row names
another run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every mode and corner, extracted | 0 ps | +10.0 ps (func SS, `decode.decoded_kind[0][0]` to `beat_crc_check[4]`) | whole `signoff run` | 16ef2b8 |
| Hold, func | 0 ps | +5.9 ps (FF) | whole `signoff run` | 16ef2b8 |
| Hold, shift | 0 ps | -2.8 ps at SS (miss, lane 0 read pointer synchronizer), +2.4 ps at FF | whole `signoff run` | 16ef2b8 |
| Router violations | 0 | 0 | `make flow-droute` | 16ef2b8 |
| Static IR drop, worst rail, workload activity (DR-13) | 3% | 2.098% | whole `signoff run` | 16ef2b8 |
| Power, workload, TT | -- | 159.3 mW | whole `signoff run` | 16ef2b8 |
| Clock skew / insertion, func SS | 80 ps / 350 (cfg 420) ps | core_clk 63.6 / 341.1, cfg_clk 13.1 / 289.2, rx_clk 32.2 to 44.4 / 178.7 to 215.5 ps | `make report-clocks` | 16ef2b8 |
| scan_clk skew, shift | 80 ps | 132.1 ps at SS (miss), 76.6 ps at FF | `make report-clocks` | 16ef2b8 |
| Gray pointer buses: bit arrival / spread, SS | 600 / 150 ps | 490.9 / 50.2 ps | `make report-gray` | 16ef2b8 |
| Scan shift of all 16 chains | every chain | SCAN PASS, 13,451 flops | `make scan-sim` | 16ef2b8 |
| Utilization of the placed core | 65% | 59.0% | `make report-utilization` | 16ef2b8 |
| DRC, LVS, routing, macros, grid | clean | pass (antenna: no rules in the kit) | whole `signoff run` | 16ef2b8 |
| Bench on the synthesized and final netlists | every run | pass (gatesim) | whole `signoff run` | 16ef2b8 |
| Final netlist against the RTL (`rtl`) | proved | pass; 262 of 42,875 compare points rest on random cycles | whole `signoff run` | 16ef2b8 |
| Receive latency | 18 core cycles | 14 | bench `test=latency` | 16ef2b8 |
| Throughput, cycles_per_kbeat | 1,320 | 1,108 | bench `test=workload` | 16ef2b8 |
| Bench runs over seeds 1 to 40 | -- | 600 of 600 with the extra runs | `make bench-seeds SEEDS=40` | 44c902a |
| Coverage (lines, branches) | 90% | 98.7%, 97.1% | whole `signoff run` | 16ef2b8 |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 (28 more caught by the gate run's room cases on a later run, `--only mutants`) | whole `signoff run` | 16ef2b8 |
| Cells (planned about 50,000) | 150,000 (size check) | 85,874 at NUM_CLASSES = 4 (sign-off count) | whole `signoff run` | 16ef2b8 |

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
- Every check of the sign-off command that applies to the block on the
  third pass's RTL (SIGNOFF PASS, runs/third_pass). On the current RTL
  every check but `slack` passes (fifth pass).
- The seed-dependent bench failures of the third pass: `make bench-seeds
  SEEDS=40` passes 600 of 600 at 44c902a.

Open (each stands in `signoff/pending` with its figure):

- Shift-mode hold at SS, -2.8 ps on lane 0's read pointer synchronizer,
  and `scan_clk` skew at SS, 132.1 ps against 80 ps. Lane 0's SLVT balance
  chain of 18 buffers comes late at SS, and only the clock tree stage can
  shorten it.
- Surviving mutants 26, 33 and 107, argued unobservable at the ports
  without a proof.
- Weaknesses of the bench: the priority inversion after a pick is not
  driven at the ports, the scoreboard's spare copies, the far-end restart
  check only at the end of a run, and the room-limit cases, which keep
  only one preemptable frame ahead because the block holds a preemptable
  pick until the START of the one ahead has left its lane.
- The locked limits plan 100,000 cells where the requirements give about
  50,000.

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
| `make model` | the Murphi link and replay models and the reference model |

`build/` is a scratch folder; every result is rebuilt from the committed
files. The documents are in `doc/`: the specification, the interface
specification (ports, line format, registers, resets), the design review
table and integration notes. Run records are in `runs/`.
