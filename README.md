# marlin-cas

marlin-cas is the vector compare-and-swap engine of a transactional key-value
SmartNIC. It takes requests of one to eight 64-bit targets on a 512-bit
AXI4-Stream, locks the stripe of every target in eight hashed lock banks, reads
the current values over a 256-bit AXI4 manager port, and writes all new values
only if every current value equals its expected value. Completions leave on a
64-bit AXI4-Stream; configuration and counters are on APB, and production scan
and March C- memory BIST on all 17 SRAM macros are reached through the scan
ports and an IEEE 1149.1 TAP. It is one flat block in ASAP7 with
`NUM_ENGINES` = 4, in two speed grades of the same outline and pins: 1.1 GHz
(`marlin_cas`, the default) and 1.2 GHz (`marlin_cas_1g2`, `GRADE=1g2`).

<img src="doc/placement.png" width="400" alt="placement of the 1.1 GHz grade, cells coloured by unit: request and completion streams west, memory port east, context macros north, lock banks south, four engines between"> <img src="doc/placement_1g2.png" width="400" alt="placement of the 1.2 GHz grade, coloured the same way"> <img src="doc/layout.png" width="260" alt="routed 1.1 GHz grade, signal wiring on M2 to M7">

Placement of the 1.1 GHz grade (left) and the 1.2 GHz grade (middle), cells
coloured by unit and macros named; the routed 1.1 GHz layout (right).

**Signed off: release 1.1 is commit fbb3204, for both grades.**

| grade | configuration | release runs on fbb3204 | verdict |
|---|---|---|---|
| 1.2 GHz | `signoff/marlin_cas_1g2.toml` | s10: `make signoff GRADE=1g2 SIGNOFF_FLAGS=--release` from a clean checkout beside the lock: synthesis, layout, views, the whole `signoff run --release`, own checks | **SIGNOFF PASS**, 29 passed (lock and record among them); own checks all pass, bad cases fail |
| 1.1 GHz | `signoff/marlin_cas.toml` | s12: `signoff run --release` on the same checkout's 1.1 GHz build (synthesis, layout and views rebuilt; the DEF is byte-identical to release 1.0's, so its build did not change) | **SIGNOFF PASS**, 29 passed (lock and record among them); the same figures as release 1.0's s7. A first try, s11, failed with errors only because that build lacked the macro views that `make signoff` writes first |

The 1.2 GHz grade's figures were recorded by run s9 (`--record`, SIGNOFF
PASS, 28 passed) on the same layout; s10 compared them. Nothing stands in
`signoff/pending`, and the project's own checks pass on both grades with
their bad cases failing. Later commits change documents, records and the
placement picture's generator only. What remains open is not a sign-off
miss; it is listed under "Open" below. The runs are recorded in
`runs/grades.rst` (release 1.1) and `runs/closure.rst` (release 1.0).

## Release 1.1

Release 1.1, commit fbb3204, adds to release 1.0:

- the 1.2 GHz grade: its locked limits, configuration and design file
  (`clk` at 0.833 ns), its synthesis settings (the crossing bounds left to
  layout, high effort; `tools/synth.mk`), and the `GRADE` variable that
  selects it in every target, with a build folder of its own
  (`build/marlin_cas_1g2`);
- the constraints, which take the core period from `CLK_PERIOD_PS`, and the
  outline fixed in the layout settings, so that both grades have the same
  die; the 1.1 GHz grade's netlist, DEF and GDS are unchanged;
- Liberty views for every mode at every corner (twelve a grade), and a
  views check that compares the 1.2 GHz grade's LEF with the 1.1 GHz
  grade's pin by pin;
- reports: setup endpoints by path class, SLVT cells by unit with their
  leakage cost, the grades side by side (`make grade-table`), and the
  placement pictures;
- CI running the flow of both grades side by side.

No RTL changed: the RTL is release 1.0's (frozen at aa8c894, with the two
latency assertions of a12f3c0).

## Release 1.0

Release 1.0, commit dab45ba, signed off the 1.1 GHz grade alone: `make
signoff` from a clean checkout (run s7) and `signoff run --release` (s8)
both ended SIGNOFF PASS; `runs/closure.rst` records them. It holds the
RTL and its bench of 11 runs with a reference model, the constraints of the
four modes, the synthesis script, the layout flow (floorplan, power grid to
M9 with bump feed points, scan swap and 32 chains ordered by clock-tree
leaf, placement, clock tree, routing, fill, GDS), the hand-off views, the
sign-off configuration and the project's own checks.

## RTL freeze

The RTL is frozen at commit aa8c894. The one change since (a12f3c0) adds
the concurrent assertions `acquire_latency` and `insertion_rate` to the
engine; synthesis gives the same netlist byte for byte. Release 1.1 changed
no RTL: the 1.2 GHz grade closed by its synthesis settings
(`runs/grades.rst`, "The cause: why the compare is a chain"). The outline
that the 63% starting utilization gives is a goal of both grades' locked
limits (`die_area_um2` at most 32,190):

| item | value |
|---|---|
| die | 155.844 x 206.550 um, 32,190 um2 (sign-off s7 and s9: 32,189.6 um2, goal met) |
| core (die less 2.16 um on every side) | 151.524 x 202.230 um, 30,643 um2, height over width 1.335; fixed in the layout settings (`core_size`) |
| standard cells after scan swap | 11,341 um2 (1.1 GHz grade) |
| tap cells | 75 um2 |
| macros (17) | 7,831 um2 |
| starting utilization | 62.8% of the core, cells, taps and macros |

## Targets

Each figure names its run: s7 (release 1.0, the 1.1 GHz grade's layout r6,
which release 1.1 rebuilds byte for byte), s9 (the 1.2 GHz grade, layout
g1), r6 and g1 (the flow's own reports).

| target | limit | 1.1 GHz grade | 1.2 GHz grade | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 3% uncertainty | 909 ps and 833 ps, WNS >= 0 | +32.1 ps (s7), shift and capture +298.8 ps | +33.8 ps (s9), shift and capture +289.5 ps | met |
| hold at FF, 8 ps uncertainty | WNS >= 0 | +9.6 ps, all modes (s7) | +8.3 ps, all modes (s9) | met |
| `clk` insertion delay at SS, every mode | <= 380 ps | 237.4 ps, skew 28.2 ps (own report, r6); sign-off 209 ps, 20.5 ps (s7) | 236.0 ps, skew 22.1 ps (own report, g1); sign-off 208 ps, 18.2 ps (s9) | met |
| slew, capacitance, port buffers | sign-off electrical | 25 of 25 (s7) | 25 of 25 (s9) | met |
| static IR drop at the workload's power | <= 2.4% per rail | VSS 1.64%, VDD 1.10% (s7) | VSS 1.79%, VDD 1.20% (s9) | met; estimates |
| router violations, overflow | 0 | 0, 0 (r6) | 0, 0 (g1) | met |
| DRC beyond the stock rules | 0, every window read | 0 violations; every window read: 336 of 336 over 30 runs (s7, d11 to d14 and 25 seeds) | 0 violations; 336 of 336 over 25 runs (s9 and 24 seeds) | met |
| throughput, cycles between completions x engines | <= 104 | 23.27 x 4 = 93.1 (s7) | 23.09 x 4 = 92.4 (s9) | met |
| lock acquire, request to grant | <= 7 cycles | assertion `acquire_latency` in every bench run (s7) | the same RTL and bench (s9) | met |
| insertion into the sorted array | one address a cycle | assertion `insertion_rate` in every bench run (s7) | the same (s9) | met |
| placed instances | about 85,000 | 78,994 placed, 78,671 cells routed (r6) | 78,619 placed, 78,816 cells routed (g1) | `NUM_ENGINES` = 4 |
| outline, pins | as the plan; the same in both grades | 94 of 94 floorplan and scan items (r6) | 94 of 94 (g1); LEF equal to the 1.1 GHz grade's on all 1,441 pins | met |
| scan | 32 chains within 2% of the mean | 519 to 520 flops, 2 lockup latches; every chain shifts on the routed netlist | the same counts; every chain shifts | met (`make scan-shift`) |
| memory BIST | March C- on all 17 macros through the TAP | 17 of 17 on the routed netlist; a planted fault fails its macro alone | the same (g1) | met (`make bist-sim`) |
| control outputs after reset | never unknown | 0 unknown edges on 11 outputs | the same RTL | met (`make xcheck`) |
| Vt mix | SLVT <= 32% of cells | 1.82% (r6) | 1.96% (g1) | met (`make layout-targets`) |
| equivalence of the routed scan netlist with the RTL | proved | equiv 6 of 6 (s7), EQUIVALENT | equiv 6 of 6 (s9), EQUIVALENT (g1) | met |
| testbench under sign-off | all runs pass, RTL and both netlists | 11 of 11 runs; gatesim 22 of 22 (s7) | 11 of 11 at 0.833 ns; gatesim 22 of 22 (s9) | met |
| coverage | 90% of lines and branches | 99.83%, 99.83% (s7) | 99.83%, 99.83% (s9) | met |
| mutants | 26 of 30, and 14 of 20 in control | 27 of 30; 20 of 20 in control with 107 set aside (s7) | 27 of 30; 19 of 20 in control (s9) | met |

Power at TT on the workload: 70.0 mW, 38.1 mW of it in the macros (s7);
76.4 mW, 41.6 mW in the macros (s9). These figures, the IR drop and every
path through a macro rest on the kit's abstract SRAM views and are
estimates. Hold buffers: 2,366 (r6) and 2,655 (g1), counted by cause with
`make layout-hold-report`.

## Open

None of these is a sign-off miss; each is written down with its reason.

- DRC: every window of both release layouts was read (30 and 25 runs).
  Markers in the rules that stock blocks break too (68,657 in s7, 69,606
  in s9) are counted by sign-off and not judged.
- The Liberty views carry no OCV derate, and leave out the clock-crossing
  `set_max_delay` bounds, which stand in the SDC; the integration notes say
  so.
- The SRAMs are the kit's abstract models (no layout, typical timing only,
  the power that the requirements assume), so paths through them, power
  and IR drop are estimates.
- Mutants 5, 12, 27 and 107 survive; `runs/mutants.rst` gives the case
  tried for each and why the ports cannot show it.
- Hold buffers on input ports (1,508 and 1,512) and on the capture-mode
  paths from `pclk` to `clk` (120 and 123) are not fixed at their cause:
  the first needs a minimum input delay agreed with the chip, the second a
  `pclk` tree balanced to the `clk` tree.
- The 1.1 GHz grade keeps release 1.0's synthesis. The 1.2 GHz grade's
  synthesis settings would shorten its sorter too (837 SLVT cells in its
  sorters against 342), but it is signed off as it stands and was left
  unchanged.

## Use

The project needs the installed `signoff` command, the tools listed in
`tools/README.rst`, and the ASAP7 platform under `$FLOW_HOME`. The test
command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks for
each grade's configuration, the four-state control check and the latency
assertion check, and then the flow of both grades side by side: synthesis,
the layout through detailed routing, the floorplan and scan check on the
placed design, early sign-off on the placed DEF, the `clk` insertion-delay
report, a gate on overflow, router violations and slack, the SLVT,
utilization and insertion targets, the equivalence check of the routed scan
netlist against the RTL, the scan shift and BIST simulations of the routed
netlist, the hand-off views and their check, the 1.2 GHz grade's LEF
against the 1.1 GHz grade's. Every project check runs with a bad case that
must fail. A clean clone of commit 77a1513 (release 1.1 and documents) passed
it in 48 min 31 s, beside the release runs.

`GRADE=1g2` selects the 1.2 GHz grade in every target; without it the
target builds the 1.1 GHz grade. `make signoff` rebuilds a grade's level
from a clean checkout: synthesis, the layout to GDS, the views, the whole
`signoff run` (about 50 minutes on eight threads, outside CI;
`SIGNOFF_FLAGS=--record` renews the grade's rows of `runs/signoff.csv`,
`SIGNOFF_FLAGS=--release` judges the release bars), the project's own
checks, and the hold-buffer and worst-path reports on sign-off's own
parasitics. Other targets: `make model` (the Murphi models of the lock
protocol), `make bench`, `make synth`, `make layout` (through placement),
`make layout-gds`, `make routed-db`, `make views`, `make layout-picture`,
`make layout-placement-picture`, `make layout-hold-report`, `make
layout-worst-paths`, `make drc-windows`, `make integration-tables`, `make
grade-table`. `build/` is the work folder.

Hand-off views (`make views`, in `build/marlin_cas/layout/views/` and
`build/marlin_cas_1g2/layout/views/`): GDS, LEF abstract, Liberty for each
of the four modes at SS, FF and TT, SPEF for each corner, the routed
netlist with its scan chain definition, and the SDC of each mode with
propagated clocks; `make routed-db` gives the routed database itself. The
integration notes list each view and what differs between the grades.

## Documents

- `doc/specification.rst`: the specification, with floorplan, data flow,
  clocking, speed grades and the derivation of the main sizes and margins.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/integration.rst`: notes for chip integration, with the speed grades.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/models.rst`: the lock protocol models.
- `doc/power_grid.rst`: the power grid and its drop budget.
- `runs/`: the table of runs and a record of each run that decided
  something; `runs/grades.rst` records release 1.1 (the trial at 833 ps,
  the cause, layout g1, runs s9 to s11 and the DRC runs);
  `runs/closure.rst` records release 1.0; `runs/signoff.csv` holds the
  figures of the last recorded sign-off run of each grade (s5 for the
  1.1 GHz grade, equal to s7; s9 for the 1.2 GHz grade).
