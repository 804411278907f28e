# Epimedium-MAC

Epimedium-MAC (`epimac`) is a four-lane 25.78 Gb/s 64b/66b link layer for a
zonal compute interconnect, implemented as one flat ASAP7 block at a
1.03125 GHz core clock. Each lane finds block lock, descrambles and fills a
two-clock lane buffer; the core deskews the lanes on alignment markers,
decodes a 128-bit receive stream and checks frames in two CRC contexts. On
the transmit side, time-slotted gates, express preemption, go-back-N replay
from a 16 KB frame store and end-to-end credits feed four scrambled lanes.
The block holds 19 SRAM macros and, with four traffic classes, about 86,000
cells.

![Routed block, frozen RTL (M5 and M6)](runs/frozen_rtl_routed.png)

The block is **not signed off**. The RTL is frozen at commit 2df22fe, and
the frozen RTL has been taken from a clean checkout through synthesis,
placement, clock trees, routing, fill and GDS (`make signoff`,
runs/frozen_rtl_routed). Setup still misses by 14.6 ps, and the open items
of the sign-off command and of the project's own checks are listed in
`signoff/pending` and below.

## RTL freeze

The RTL was frozen at commit 2df22fe. Its synthesis gives 87,597 cells and
11,041 um2 at the floorplan, which with 7,225 um2 of macros fills the fixed
core of 236.412 x 147.690 um to 52.3%. After the freeze an RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit.

## Targets and measured results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS with OCV, final extracted parasitics | 0 ps | -14.6 ps, TNS -54.2 ps (flow STA; beat CRC of tx_framer) | runs/frozen_rtl_routed | 2df22fe RTL, flow 2d22a1f |
| Hold, final extracted parasitics | 0 ps | +1.8 ps (flow STA, both corners) | runs/frozen_rtl_routed | as above |
| Router violations after detailed routing | 0 | 0 (five passes) | runs/frozen_rtl_routed | as above |
| Clock skew per domain, func mode, SS | 80 ps | core_clk 67.1, cfg_clk 15.8, rx_clk0..3 33.2 to 36.0 ps | `make report-clocks` on the final database | as above |
| Insertion delay core_clk / cfg_clk / rx, SS | 350 / 420 / 350 ps | 340.1 / 294.1 / 189.5 ps | as above | as above |
| Same at FF | -- | core_clk 243.0 ps (skew 57.5), cfg_clk 196.4 ps (16.2) | as above | as above |
| scan_clk skew in shift mode | 80 ps | 365.2 ps at SS, 272.9 ps at FF (miss: lane trees are shorter than the core tree) | as above | as above |
| Gray pointer buses: bit arrival / spread, SS | 600 / 150 ps | 474.9 / 26.3 ps (FF 291.3 / 20.7 ps) | `make report-gray` on the final database | 2df22fe RTL, flow 2d22a1f |
| Scan shift of all 16 chains | every chain | SCAN PASS, 13,433 flops | `make scan-sim` on the final database | 2df22fe RTL, flow 2d22a1f |
| SLVT share / utilization of the placed core | 35% / 65% | 8.1% / 58.7% | `make check-slvt`, `make report-utilization` | as above |
| Static IR drop per rail, workload activity | 3% | VDD 3.19%, VSS 3.44% (miss, at the lane buffers); 0.663% with macro currents alone at the floorplan | whole `signoff run` on the frozen RTL; `make check-ir` | as above |
| Receive latency | 18 core cycles | 14 | bench `test=latency` | 2df22fe |
| Throughput, cycles_per_kbeat | 1,320 | 1,115 | bench `test=workload` | 2df22fe, bench 6e026de |
| Bench runs | 12 of 12 BENCH PASS | 12 of 12 | `signoff run --only lock,design,bench` and the whole run | 2df22fe, bench 6e026de |
| Coverage (lines, branches) | 90% | 98.8%, 97.2% | `signoff run --only coverage` | 2df22fe, bench 6e026de |
| Mutants, all modules / control | 85% / 70% | 22 of 30 (73%, miss) / 14 of 20 (70%) | `signoff run --only mutants` | 2df22fe, bench 6e026de |
| Cells (planned about 50,000) | 150,000 (size check) | 87,597 at NUM_CLASSES = 4 | release synthesis | 2df22fe |

## Closed and open

Closed:

- The interface specification, the specification, the design review table
  and the integration notes, with every review finding given a test or run.
- Two Murphi models (link and replay pipeline), which pass with the fixes
  they forced into the interface.
- The whole RTL at full size (26 modules, 19 macros behind wrappers),
  frozen at 2df22fe, with the retag rule of interface 2.7, the class set
  taking effect at a link restart (3.3) and no idle gap between frames of
  one class at lane rate.
- The self-checking testbench: twelve runs pass, with coverage above 90%.
  Coverage and mutants run in CI.
- The flow from synthesis to GDS through make, one script a stage, with
  balanced clock trees (the cfg branch through its gate on the core tree),
  routing with no router violation, fill, final views and a GDS.
- `make signoff` rebuilds every result from a clean checkout and runs the
  project's reports and the sign-off command.

Open (each stands in `signoff/pending` with its figure):

- The whole `signoff run` on the frozen RTL finished every check but `rtl`
  (the proof of the final netlist against the RTL), which was still running
  after more than an hour when this state was recorded.
- Setup misses by 14.6 ps after routing; the ECO stage on the routed
  database is not written.
- The static drop with the workload's activity is 3.19% (VDD) and 3.44%
  (VSS) at the lane buffers, against 3% (DR-13).
- Shift mode: the lane trees are 260 ps shorter than the core tree under
  `scan_clk`, so shift-mode hold misses on inputs and synchronizer first
  stages that `scan_en` does not select and on the lane chains' `scan_out`
  ports, and the lane chains' scan ports miss the clock check's window.
- The lane chains' scan ports are timed against the ideal `rx_clk` edge in
  the functional constraints instead of its mean arrival.
- Mutants: 22 of 30 caught over all modules against 26.
- Bench findings on other seeds (`line_errors`, a class 3 bound on one
  seed), the receive side's loss of alignment while the far end waits
  (`make bench-extra` fails on it), and the idle CREDIT spacing.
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
| `make signoff` | rebuilds `build/flow` from synthesis to GDS, runs the scan simulation, the reports and the feed-point check, then the whole `signoff run` (outside CI) |
| `make -f tb/bench.mk bench` | every testbench run under Verilator, one line each |
| `make bench-extra` | the bench's run outside the twelve, `+test=init_flood`, which fails on the design (listed) |
| `make flow-place` | synthesis, floorplan, power grid, scan swap, global placement with scan stitch, detailed placement (`build/flow/`) |
| `make flow-cts`, `flow-route`, `flow-droute`, `flow-final`, `flow-gds` | clock trees, global routing with repair, detailed routing, fill and final views, GDS; each stage reruns when its inputs' content changes |
| `make check-ir`, `check-floorplan`, `check-slvt` | grid analysis at the floorplan, floorplan and scan targets, SLVT share (each has a `-negative` target) |
| `make reports` | clock skew and insertion, Gray buses, utilization, receive latency (each has a `-negative` target) |
| `make scan-sim` | shifts patterns through all 16 scan chains of the placed netlist (`scan-sim-negative` breaks one) |
| `make model` | the Murphi link and replay models and the reference model |

`build/` is a scratch folder; every result is rebuilt from the committed
files. The documents are in `doc/`: the specification, the interface
specification (ports, line format, registers, resets), the design review
table and integration notes. Run records are in `runs/`.
