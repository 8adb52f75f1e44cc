# marlin-cas

marlin-cas is the vector compare-and-swap engine of a transactional key-value
SmartNIC. It takes requests of one to eight 64-bit targets on a 512-bit
AXI4-Stream, locks the stripe of every target in eight hashed lock banks, reads
the current values over a 256-bit AXI4 manager port, and writes all new values
only if every current value equals its expected value. Completions leave on a
64-bit AXI4-Stream; configuration and counters are on APB, and production scan
and March C- memory BIST on all 17 SRAM macros are reached through the scan
ports and an IEEE 1149.1 TAP. It is one flat block in ASAP7 at 1.1 GHz with
`NUM_ENGINES` = 4.

<img src="doc/layout.png" width="320" alt="placed marlin_cas: context macros along the north edge, lock banks along the south, four engines in the centre">

The block is **not signed off**. The design routes with no router violation,
and a first whole `signoff` run (s1, stopped before its verdict) passed
slack in every mode and corner, routing, LVS, power and equivalence, but
failed static IR drop, slew on ten repair buffers, port buffers, one
capture-mode crossing at a chain end, and the list of unused port bits. DRC,
gate-level simulation and the scan and BIST simulations on the routed
netlist are still open. The
figures below come from commit 689c632 and name the runs recorded in `runs/`.

## Targets

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 3% uncertainty | 909 ps, WNS >= 0 | +30.7 ps, extracted, all modes | r1, s1 | met; sign-off slack passed (90 items) |
| hold at FF, 8 ps uncertainty | WNS >= 0 | +6.7 ps, extracted, all modes | r1, s1 | met; sign-off slack passed |
| `clk` insertion delay at SS, every mode | <= 380 ps | 247.7 ps, skew 28.3 ps | r1 | met (own report) |
| router violations, overflow | 0 | 0, 0 | r1 | met |
| throughput, cycles between completions x engines | <= 104 | 23.27 x 4 = 93.1 | b2 | met |
| uncontended lock acquire, request to grant | <= 7 cycles | 5 cycles, 6 behind a write | | by construction, not measured |
| placed instances | about 85,000 | 76,683 placed, 82,246 routed (fill aside) | r1 | `NUM_ENGINES` = 4 from trial runs t1 to t3 |
| outline | 4:3, west and east long edges, 63% starting utilization | core 151.5 x 202.2 um, 62.9% after scan swap | r1 | met; fixed at RTL freeze, not yet declared |
| pin edges, macro rows, keep-outs | as the plan | 94 of 94 floorplan and scan items | r1 | met |
| scan | 32 placement-ordered chains within 2% of the mean | 519 to 520 flops a chain, 1 lockup latch | r1 | met; shift simulation not written |
| Vt mix | SLVT <= 32% of cells | 2.66% | r1 | met |
| static IR drop at the workload's power | <= 2.4% per rail | VDD 3.07%, VSS 4.11% | s1 | open |
| equivalence of the routed scan netlist with the RTL | proved | EQUIVALENT | r1 | met |
| testbench under sign-off | all runs pass | 10 of 10 | b2 | met |
| coverage | 90% of lines and branches | 99.59% lines, 99.67% branches | m2 | met |
| mutants | 26 of 30, and 14 of 20 in control | 25 of 30, 19 of 20 | m2 | open, listed in `signoff/pending` |

## Use

The project needs the installed `signoff` command, the tools listed in
`tools/README.rst`, and the ASAP7 platform under `$FLOW_HOME`. The test
command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks,
synthesis, the layout flow through detailed routing and GDS, the floorplan
and scan check on the placed design (and on a bad case, which must fail),
early sign-off on the placed DEF, the `clk` insertion-delay report (and its
bad case), a gate on overflow, router violations and slack, and the
equivalence check of the routed scan netlist against the RTL.

Other targets: `make model` (the Murphi models of the lock protocol, outside
CI), `make bench`, `make synth`, `make layout` (through placement), `make layout-gds`, `make layout-picture`, and
`make signoff` (the whole sign-off run). `build/` is the work folder.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and
  the derivation of the main sizes and margins.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/models.rst`: the lock protocol models.
- `doc/power_grid.rst`: the power grid and its drop budget.
- `runs/`: the table of runs and a record of each run that decided something.
