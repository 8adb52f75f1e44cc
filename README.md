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

<img src="doc/layout.png" width="320" alt="routed marlin_cas: context macros along the north edge, lock banks along the south, four engines in the centre, signal wiring on M2 to M7">

**Signed off: release 1.0 is commit dab45ba.** From a clean checkout of
it, `make signoff` (run s7) rebuilt the level in 53 minutes, and its whole
`signoff run` in all four modes ended **SIGNOFF PASS** with 28 checks
passed, the rest not applicable (lock, since no lock sits beside a clean
clone; frozen, antenna, rebuilt, levels, faults). `signoff run --release`
on that build (run s8), from a checkout of the same commit beside the lock,
ended **SIGNOFF PASS** with 29 passed, the lock and the record among them.
Nothing stands in `signoff/pending`, and the project's own checks all pass
with their bad cases failing. What remains open is not a sign-off miss; it
is listed under "Open" below. Later commits change documents and records
only. The runs are recorded in `runs/closure.rst`; s7 gave the same figures
as s5 (commit 2075091, the same layout), whose `--release` run s6 failed
only because that commit's record still held s4's figures.

## Release 1.0

Release 1.0, commit dab45ba, holds:

- the RTL (frozen at aa8c894; since then only two concurrent assertions in
  the engine, which synthesis drops) and its bench of 11 runs with a
  reference model, BIST fault injection in the macro models and the
  latency assertions;
- the constraints of the four modes, the synthesis script, and the layout
  flow: floorplan, power grid to M9 with bump feed points, scan swap and
  32 chains ordered by clock-tree leaf, placement, clock tree, routing,
  fill and GDS;
- the hand-off views (`make views`: GDS, LEF, Liberty and SPEF for SS, FF
  and TT, the routed netlist with its chain definition, the SDC of each
  mode) and the routed database (`make routed-db`), described in the
  integration notes;
- the sign-off configuration with the locked limits, and the project's own
  checks, each with a bad case that must fail.

## RTL freeze

The RTL is frozen at commit aa8c894. The one change since (a12f3c0) adds
the concurrent assertions `acquire_latency` and `insertion_rate` to the
engine, for the two fixed latencies below; synthesis gives the same netlist
byte for byte. The outline that the 63% starting utilization gives is a
goal of the locked limits (`die_area_um2` at most 32,190):

| item | value |
|---|---|
| die | 155.844 x 206.550 um, 32,190 um2 (sign-off s7: 32,189.6 um2, goal met) |
| core (die less 2.16 um on every side) | 151.524 x 202.230 um, 30,643 um2, height over width 1.335 |
| standard cells after scan swap | 11,341 um2 |
| tap cells | 75 um2 |
| macros (17) | 7,831 um2 |
| starting utilization | 62.8% of the core, cells, taps and macros |

The area figures come from the scan-swap stage (`scan_swap.json`, r5 and
r6 alike). Sign-off counts its core area from the placement rows alone
(26,224 um2) and its cell area after routing from the standard cells alone,
without taps, fill or macros (12,168 um2, s7).

## Targets

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 3% uncertainty | 909 ps, WNS >= 0 | +32.1 ps (sign-off), +22.7 ps (flow); shift and capture +298.8 ps | s7, r6 | met |
| hold at FF, 8 ps uncertainty | WNS >= 0 | +9.6 ps (sign-off), +9.8 ps (flow), all modes | s7, r6 | met |
| `clk` insertion delay at SS, every mode | <= 380 ps | 237.4 ps, skew 28.2 ps with the 20 macro clock pins counted (own report); sign-off: mean latency 209 ps, skew 20.5 ps | r6, s7 | met |
| slew, capacitance, port buffers | sign-off electrical | 25 of 25 items; worst slew 0.207 ns against 0.32 | s7 | met |
| static IR drop at the workload's power | <= 2.4% per rail | VSS 1.64% (11.5 mV), VDD 1.10% (7.7 mV); estimates on the specified macro power | s7 | met |
| router violations, overflow, DRC | 0 | 0, 0; DRC 0 beyond the stock rules in 68 windows (s7) and in 183 of 336 windows over five seeds | r6, s7, d11 to d14 | met |
| throughput, cycles between completions x engines | <= 104 | 23.27 x 4 = 93.1 | s7 | met |
| lock acquire, request to grant | <= 7 cycles | 5 cycles with no other request at the bank, 7 at most behind two write-backs; assertion `acquire_latency` holds it in every bench run | s7 (bench 11 of 11 runs), assert-check | met |
| insertion into the sorted array | one address a cycle | assertion `insertion_rate` holds it in every bench run | s7, assert-check | met |
| placed instances | about 85,000 | 78,994 placed, 78,671 cells routed (fill and taps aside) | r6 | `NUM_ENGINES` = 4 from trial runs t1 to t3 |
| outline | 4:3, west and east long edges, 63% starting utilization; die <= 32,190 um2 | as above | s7 | met; frozen |
| pin edges, macro rows, keep-outs, chains | as the plan | 94 of 94 floorplan and scan items | s7 | met (`make layout-check`) |
| scan | 32 placement-ordered chains within 2% of the mean | 519 to 520 flops a chain, 2 lockup latches, ordered leaf by leaf; every chain shifts on the routed netlist | s7 | met (`make scan-shift`) |
| memory BIST | March C- on all 17 macros through the TAP | 17 of 17 pass on the routed netlist and a planted fault fails its macro alone (`make bist-sim`); in the sign-off bench, stuck bits in two macros fail those two at their address (`bist_fault`) | s7 | met |
| control outputs after reset | never unknown | 0 unknown edges on 11 outputs | s7 | met (`make xcheck`) |
| Vt mix | SLVT <= 32% of cells | 1.82% | r6 | met (`make layout-targets`) |
| equivalence of the routed scan netlist with the RTL | proved | sign-off equiv 6 of 6; EQUIVALENT in CI | s7, CI | met |
| testbench under sign-off | all runs pass, RTL and both netlists | 11 of 11 runs; gatesim 22 of 22 | s7 | met |
| coverage | 90% of lines and branches | 99.83% lines, 99.83% branches | s7 | met |
| mutants | 26 of 30, and 14 of 20 in control | 27 of 30; 20 of 20 in control with mutant 107 set aside (19 of 20 in m3 and s5, where its proof did not finish) | s7 | met |

Power is 70.0 mW at TT on the workload (s7), 38.1 mW of it in the macros at
the power that the requirements assume for them. These figures, the IR drop
and every path through a macro rest on the kit's abstract SRAM views and are
estimates. Flat timing across a hierarchy does not apply: the block is one
level. Hold buffers: 2,366 (3.0% of cells, r6), counted by cause in
`runs/closure.rst`.

## Open

None of these is a sign-off miss; each is written down with its reason.

- DRC is sampled: the five runs read 183 of the die's 336 windows; the
  other 153 were not checked. Markers in the rules that stock blocks break
  too (68,657 in s7) are not judged.
- The Liberty views carry no OCV derate, leave out the clock-crossing
  `set_max_delay` bounds, and cover `func` only; there are no test-mode
  Liberty views. The integration notes say so.
- The SRAMs are the kit's abstract models (no layout, typical timing only,
  the power that the requirements assume), so paths through them, power
  and IR drop are estimates.
- Mutants 5, 12, 27 and 107 survive; `runs/mutants.rst` gives the case
  tried for each and why the ports cannot show it.
- Hold buffers on input ports (1,508) and on the capture-mode paths from
  `pclk` to `clk` (120) are not fixed at their cause: the first needs a
  minimum input delay agreed with the chip, the second a `pclk` tree
  balanced to the `clk` tree.
- The worst setup paths (+32.1 ps) are the sorted-array insertion in the
  engines; `runs/closure.rst` says what would be tried next.

## Use

The project needs the installed `signoff` command, the tools listed in
`tools/README.rst`, and the ASAP7 platform under `$FLOW_HOME`. The test
command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
four-state control check, the latency assertion check, synthesis, the
layout flow through detailed routing, the floorplan and scan check on the
placed design, early sign-off on the placed DEF, the `clk` insertion-delay
report, a gate on overflow, router violations and slack, the SLVT,
utilization and insertion targets, the equivalence check of the routed scan
netlist against the RTL, the scan shift and BIST simulations of the routed
netlist, and the hand-off views. Every project check runs with a bad case
that must fail. A clean clone of commit 2075091, whose build and checks the release commit shares, passed it in 25 min.

`make signoff` rebuilds the level from a clean checkout: synthesis, the
layout to GDS, the views, the whole `signoff run` (about 60 minutes on eight
threads, outside CI; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`),
the project's own checks, and the hold-buffer and worst-path reports on
sign-off's own parasitics; 53 minutes in all for s7 (76 for s5, beside other runs). Other targets: `make
model` (the Murphi models of the lock protocol), `make bench`, `make synth`,
`make layout` (through placement), `make layout-gds`, `make routed-db`,
`make views`, `make layout-picture`, `make layout-hold-report`, `make
layout-worst-paths`, `make drc-windows`, `make integration-tables`. `build/`
is the work folder.

Hand-off views (`make views`, in `build/marlin_cas/layout/views/`): GDS, LEF
abstract, Liberty and SPEF for SS, FF and TT (one session a corner, from
constraints without driving cells, functional mode), the routed netlist
with its scan chain definition, and the SDC of each of the four modes with
propagated clocks; `make routed-db` gives the routed database itself. The
Liberty arcs carry no OCV derate, and the timing model leaves out the
clock-crossing `set_max_delay` bounds; the integration notes say so.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and
  the derivation of the main sizes and margins.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/models.rst`: the lock protocol models.
- `doc/power_grid.rst`: the power grid and its drop budget.
- `runs/`: the table of runs and a record of each run that decided something;
  `runs/closure.rst` records the final layout, the release runs s5 to s8
  and the DRC runs of other seeds; `runs/signoff.csv` holds the figures of
  the last recorded sign-off run (s5, equal to s7).
