# Epimedium-MAC

Epimedium-MAC (`epimac`) is a four-lane 25.78 Gb/s 64b/66b link layer for a
zonal compute interconnect, implemented as one flat ASAP7 block at a
1.03125 GHz core clock. Each lane finds block lock, descrambles and fills a
two-clock lane buffer; the core deskews the lanes on alignment markers,
decodes a 128-bit receive stream and checks frames in two CRC contexts. On
the transmit side, time-slotted gates, express preemption, go-back-N replay
from a 16 KB frame store and end-to-end credits feed four scrambled lanes.
The block holds 19 SRAM macros and, with four traffic classes, about 83,500
cells.

![Routed block, third pass (M5 and M6)](runs/third_pass.png)

The block is **signed off** in its third pass: the whole `signoff run`
on the final database ended in SIGNOFF PASS, 28 checks passed and 6 not
applicable (runs/third_pass). The RTL of ebc8c7f (with the one-line form
change of 5020332) was taken through synthesis, placement, clock trees,
global routing, shift-mode hold repair, detailed routing, an ECO stage,
fill and GDS. The sign-off run's `rtl` check compares that layout with the
committed RTL; a clean `make signoff` synthesizes the committed text, and
that rebuild has not been run to GDS. The project's own checks leave one
miss, `scan_clk` skew at FF, and several seed-dependent bench failures, all
listed in `signoff/pending` and below.

## RTL freeze

The RTL was frozen at commit 2df22fe. After the freeze an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit. Three followed: ea7e560 and ebc8c7f, from failing bench runs
(frames run together after a bit slip, alignment lost in an INIT flood, the
idle link's ACK repeats), and 5020332, the same logic in a form that
Icarus elaborates. The synthesis of ebc8c7f gives 83,550 cells and 10,789
um2 at the floorplan, which with 7,225 um2 of macros fills the fixed core of
236.412 x 147.690 um to 51.6%. At the freeze the figures were 87,597 cells
and 52.3%, and a core at exactly 52% would have been 237.1 x 148.2 um
(35,127 um2).

## Targets and measured results

The figures below come from the third pass (runs/third_pass): the RTL of
ebc8c7f through the flow of 4f30c60 and the ECO and final stages of
95460f5, and the whole `signoff run` on its final database from the tree
of dcec14b (RTL and bench as at 969a62b and 5020332), unless a row names
another run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every mode and corner, extracted | 0 ps | +7.4 ps (func SS, `framer.beat_read[0]` to `framer.lane_block[256]`) | whole `signoff run` | 95460f5 |
| Hold, func | 0 ps | +4.0 ps (FF) | whole `signoff run` | 95460f5 |
| Hold, shift | 0 ps | +0.2 ps (FF, `fab_tx_data[76]`), +6.3 ps (SS) | whole `signoff run` | 95460f5 |
| Router violations | 0 | 0 (seven passes) | `make flow-droute` | 4f30c60 |
| Static IR drop per rail, workload activity (DR-13) | 3% | VDD 1.72%, VSS 2.09% | whole `signoff run` | 95460f5 |
| Power, workload, TT | -- | 159.0 mW | whole `signoff run` | 95460f5 |
| Clock skew / insertion, func SS | 80 ps / 350 (cfg 420) ps | core_clk 55.5 / 339.5, cfg_clk 15.0 / 290.1, rx_clk 32.3 to 42.0 / 169.8 to 209.5 ps | `make report-clocks` | 95460f5 |
| scan_clk skew, shift | 80 ps | 77.7 ps at SS, 89.3 ps at FF (miss) | `make report-clocks` | 95460f5 |
| Gray pointer buses: bit arrival / spread, SS | 600 / 150 ps | 540.7 / 49.7 ps | `make report-gray` | 95460f5 |
| Scan shift of all 16 chains | every chain | SCAN PASS, 13,418 flops | `make scan-sim` | 95460f5 |
| SLVT share / utilization of the placed core | 35% / 65% | 7.6% / 58.4% | `make check-slvt`, `make report-utilization` | 95460f5 |
| DRC, LVS, routing, antenna, macros, grid | clean | pass (antenna: no rules in the kit) | whole `signoff run` | 95460f5 |
| Bench on the synthesized and final netlists | every run | 24 of 24 (gatesim) | whole `signoff run` | 95460f5 |
| Final netlist against the RTL (`rtl`) | proved | 7 of 7 items pass; 259 of 42,782 compare points rest on random cycles | whole `signoff run` | 95460f5 |
| Receive latency | 18 core cycles | 14 | bench `test=latency` | 5020332 |
| Throughput, cycles_per_kbeat | 1,320 | 1,112 | bench `test=workload` | 5020332 |
| Bench runs | 12 of 12 BENCH PASS | 12 of 12 | whole `signoff run` | 95460f5 |
| Bench runs over seeds 1 to 40 | -- | 552 of 600, with the extra runs (failures listed below) | `make bench-seeds` | 969a62b |
| Coverage (lines, branches) | 90% | 98.7%, 97.2% | whole `signoff run` | 95460f5 |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 16 of 20 | whole `signoff run` | 95460f5 |
| Cells (planned about 50,000) | 150,000 (size check) | 83,531 at NUM_CLASSES = 4 (sign-off count) | whole `signoff run` | 95460f5 |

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
  balanced clock trees, shift-mode hold repair before detailed routing,
  routing with no router violation, an ECO stage with the lanes' scan clock
  balance, fill, final views and a GDS.
- DR-13 (IR drop) and DR-14 (cfg_clk insertion) of the review.
- Setup and hold in both modes at every corner, and every check of the
  sign-off command that applies to the block (SIGNOFF PASS).

Open (each stands in `signoff/pending` with its figure):

- `scan_clk` skew at FF is 89.3 ps against 80 ps. The lane trees speed up
  more from SS to FF than the core tree, and the latest pins at FF are
  frame-store macro clock pins; a fix belongs in the clock tree stage.
- Seed-dependent bench failures, shown by `make bench-seeds`: credits one
  high after a link restart that coincides with a frame's end (two seeds
  of 40, `rx_frame`), an idle group while a picked frame's START was owed
  (one seed, `tx_framer`), a class 3 frame over a bound that the reference
  model computes too small (one seed), and the test-mode phase of
  `reset_lane` (four seeds, cause not yet known). The two RTL fixes passed
  on patched copies and wait for a flow rerun.
- `make bench-extra` runs `scan_stopped`, which fails on a fault of the
  bench's far-end model.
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
| `make bench-extra` | the bench's runs outside the twelve: `init_flood`, `idle_repeats` and `scan_stopped` (the last fails on a bench fault, listed) |
| `make flow-place` | synthesis, floorplan, power grid, scan swap, global placement with scan stitch, detailed placement (`build/flow/`) |
| `make flow-cts`, `flow-route`, `flow-hold`, `flow-droute`, `flow-eco`, `flow-final`, `flow-gds` | clock trees, global routing with repair, shift-mode hold repair, detailed routing, Vt swaps for timing and the lanes' scan clock balance, fill and final views, GDS; each stage reruns when its inputs' content changes |
| `make check-ir`, `check-floorplan`, `check-slvt` | grid analysis at the floorplan, floorplan and scan targets, SLVT share (each has a `-negative` target) |
| `make reports` | clock skew and insertion, Gray buses, utilization, receive latency (each has a `-negative` target) |
| `make scan-sim` | shifts patterns through all 16 scan chains of the placed netlist (`scan-sim-negative` breaks one) |
| `make model` | the Murphi link and replay models and the reference model |

`build/` is a scratch folder; every result is rebuilt from the committed
files. The documents are in `doc/`: the specification, the interface
specification (ports, line format, registers, resets), the design review
table and integration notes. Run records are in `runs/`.
