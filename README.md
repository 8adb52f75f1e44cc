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

The block is **not signed off**. The last whole `signoff run` (s4, on
layout r5) ended SIGNOFF OPEN: 27 checks passed in every mode and corner,
among them slack, electrical, clocks, IR drop, DRC, LVS, routing,
equivalence and gate-level simulation, and the one miss is the mutant score
(25 of 30 against 26), which stands in `signoff/pending` with its reasons.
The figures below name the runs recorded in `runs/`; their summary is in
`runs/second_signoff.rst`.

## RTL freeze

The RTL is frozen at commit aa8c894 and has not changed since. A later RTL
change needs a reason from a report, a review finding or a failing test. The
outline that the 63% starting utilization gives, and which joins the limits
as a goal:

| item | value |
|---|---|
| die | 155.844 x 206.550 um, 32,190 um2 |
| core (die less 2.16 um on every side) | 151.524 x 202.230 um, 30,643 um2, height over width 1.335 |
| standard cells after scan swap | 11,341 um2 |
| tap cells | 75 um2 |
| macros (17) | 7,831 um2 |
| starting utilization | 62.8% |

The figures come from the scan-swap stage of run r5 (`scan_swap.json`).
Sign-off counts its core area from the placement rows alone (26,224 um2).

## Targets

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 3% uncertainty | 909 ps, WNS >= 0 | +43.1 ps (sign-off), +35.2 ps (flow), all modes | r5, s4 | met |
| hold at FF, 8 ps uncertainty | WNS >= 0 | +8.2 ps (sign-off), +8.6 ps (flow), all modes | r5, s4 | met |
| `clk` insertion delay at SS, every mode | <= 380 ps | 238.1 ps, skew 28.3 ps with the 20 macro clock pins counted (own report); sign-off: mean latency 209 ps, skew 20.9 ps | r5, s4 | met |
| slew, capacitance, port buffers | sign-off electrical | 25 of 25 items | s4 | met |
| static IR drop at the workload's power | <= 2.4% per rail | 1.64% (11.5 mV), an estimate on the specified macro power | s4 | met |
| router violations, overflow, DRC | 0 | 0, 0, 0 in the 68 windows sampled | r5, s4 | met |
| throughput, cycles between completions x engines | <= 104 | 23.27 x 4 = 93.1 | s4 | met |
| uncontended lock acquire, request to grant | <= 7 cycles | 5 cycles, 6 behind a write | | by construction, not measured |
| placed instances | about 85,000 | 78,994 placed, 81,434 cells routed (fill and taps aside) | r5 | `NUM_ENGINES` = 4 from trial runs t1 to t3 |
| outline | 4:3, west and east long edges, 63% starting utilization | as above | r5 | met; frozen |
| pin edges, macro rows, keep-outs, chains | as the plan | 94 of 94 floorplan and scan items | r5 | met (`make layout-check`) |
| scan | 32 placement-ordered chains within 2% of the mean | 519 to 520 flops a chain, 2 lockup latches; every chain shifts on the routed netlist | r5 | met (`make scan-shift`) |
| memory BIST | March C- on all 17 macros through the TAP | 17 of 17 pass on the routed netlist; a planted fault fails its macro alone | r5 | met (`make bist-sim`) |
| control outputs after reset | never unknown | 0 unknown edges on 11 outputs | xcheck | met (`make xcheck`) |
| Vt mix | SLVT <= 32% of cells | 3.01% | r5 | met (`make layout-targets`) |
| equivalence of the routed scan netlist with the RTL | proved | EQUIVALENT | r5, s4 | met |
| testbench under sign-off | all runs pass | 10 of 10 | s4 | met |
| coverage | 90% of lines and branches | 99.59% lines, 99.67% branches | s4 | met |
| mutants | 26 of 30, and 14 of 20 in control | 25 of 30, 19 of 20 | s4 | open, listed in `signoff/pending` |

Power is 70.1 mW at TT on the workload (s4), 38.1 mW of it in the macros at
the power that the requirements assume for them; these figures, IR drop
and every path through a macro rest on the kit's abstract SRAM views and
are estimates. Flat timing across a hierarchy does not apply: the block is
one level.

## Use

The project needs the installed `signoff` command, the tools listed in
`tools/README.rst`, and the ASAP7 platform under `$FLOW_HOME`. The test
command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
four-state control check, synthesis, the layout flow through detailed
routing, the floorplan and scan check on the placed design, early sign-off
on the placed DEF, the `clk` insertion-delay report, a gate on overflow,
router violations and slack, the SLVT, utilization and insertion targets,
the equivalence check of the routed scan netlist against the RTL, the scan
shift and BIST simulations of the routed netlist, and the hand-off views.
Every project check runs with a bad case that must fail.

`make signoff` rebuilds the level from a clean checkout: synthesis, the
layout to GDS, the views, the whole `signoff run` (about 45 minutes on eight
threads, outside CI) and the project's own checks. Other targets: `make
model` (the Murphi models of the lock protocol), `make bench`, `make synth`,
`make layout` (through placement), `make layout-gds`, `make views`, `make
layout-picture`. `build/` is the work folder.

Hand-off views (`make views`, in `build/marlin_cas/layout/views/`): GDS, LEF
abstract, Liberty and SPEF for SS, FF and TT (one session a corner, from
constraints without driving cells, functional mode), the routed netlist
with its scan chain definition, and the SDC of each of the four modes with
propagated clocks. The Liberty arcs carry no OCV derate, and the timing
model leaves out the clock-crossing `set_max_delay` bounds; the integration
notes say so.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and
  the derivation of the main sizes and margins.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/models.rst`: the lock protocol models.
- `doc/power_grid.rst`: the power grid and its drop budget.
- `runs/`: the table of runs and a record of each run that decided something;
  `runs/signoff.csv` holds the figures of the last recorded sign-off run.
