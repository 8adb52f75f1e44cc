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

<img src="doc/placement.png" width="400" alt="placement of the 1.1 GHz grade, cells coloured by unit and spare cells in mint green: request and completion streams west, memory port east, context macros north, lock banks south, four engines between"> <img src="doc/placement_1g2.png" width="400" alt="placement of the 1.2 GHz grade, coloured the same way"> <img src="doc/layout.png" width="260" alt="routed 1.1 GHz grade, signal wiring on M2 to M7">

Placement of the 1.1 GHz grade (left) and the 1.2 GHz grade (middle), cells
coloured by unit, spare cells in their own colour and macros named; the
routed 1.1 GHz layout (right).

**Signed off: release 1.2 (the base with spare cells) at commit f552de6, and
release 1.3.1 (metal revision 1 of that base, with its own checks as they
now stand) at commit 1ea393a, for both grades; of the eight-engine
derivative, only its engine partition (release 1.4, commit 78896b7, and
run r15e on a52ae93 with the memory port merged by row in its bench's RTL).
The derivative's top is not signed off.**

| release | configuration | release run, from a clean checkout beside the lock | verdict |
|---|---|---|---|
| 1.2 | `signoff/marlin_cas.toml` (1.1 GHz) | s13: `make signoff-level SIGNOFF_FLAGS=--release` on f552de6: synthesis, layout, views, the whole `signoff run --release`, own checks | **SIGNOFF PASS**, 29 passed (lock and record among them); own checks pass, bad cases fail |
| 1.2 | `signoff/marlin_cas_1g2.toml` (1.2 GHz) | s14: the same with `GRADE=1g2` | **SIGNOFF PASS**, 29 passed; own checks pass, bad cases fail |
| 1.3.1 | `signoff/marlin_cas_eco1.toml` (1.1 GHz) | s17: `make signoff-level REVISION=eco1 SIGNOFF_FLAGS=--release` on 1ea393a: the base rebuilt, the patched RTL synthesized, the revision stage, views, `signoff run --release` with `frozen` against the rebuilt base, own checks | **SIGNOFF PASS**, 30 passed (frozen, lock and record among them); every own check passes, bad cases fail |
| 1.3.1 | `signoff/marlin_cas_1g2_eco1.toml` (1.2 GHz) | s18: the same with `GRADE=1g2` | **SIGNOFF PASS**, 30 passed; every own check passes, bad cases fail |
| 1.4 | `signoff/marlin_cas_e8_engine.toml` (derivative's engine) | r14e: `make signoff-level DERIVATIVE=e8 LEVEL=engine SIGNOFF_FLAGS=--release` on 78896b7 | **SIGNOFF PASS**, 27 passed (lock and record among them); own checks pass, bad cases fail |
| 1.4 | `signoff/marlin_cas_e8.toml` (derivative's top) | none: the top does not route (release 1.4 listed 34,362 router violations of attempt E) | **not signed off** |
| (1.5) | `signoff/marlin_cas_e8_engine.toml` (derivative's engine, with the memory port merged by row in its bench's RTL) | r15e: `make signoff-level DERIVATIVE=e8 LEVEL=engine SIGNOFF_FLAGS=--release` on a52ae93 | **SIGNOFF PASS**, 27 passed; own checks pass, bad cases fail; release 1.5 waits for the top |
| (1.5) | `signoff/marlin_cas_e8.toml` (derivative's top) | none: global routing of the merged port overflows 4 edges and misses setup by 642 ps (attempt H-b, two rows in `signoff/pending`) | **not signed off** |

Release 1.3.1 is release 1.3's layout and function. Release 1.3 (commit
0200dfd, runs s15 and s16) also ended SIGNOFF PASS, but three of the
revision's own checks failed there on their own wiring: the control-output
check and the assertion check ran release 1.2's benches on the patched RTL,
and the revised bench's failing case ran on the patched RTL instead of the
frozen one. Commit 17acd37 fixed the wiring (`eco/eco.mk`, `eco/tb.patch`),
and 1ea393a adds the derivative's locked limits, which the lock check
needs. s17 and s18 ran every check on those sources, and their figures equal
those recorded by runs v1 and v2 (`--record`). For the base and its revision nothing stands in
`signoff/pending`; its two rows belong to the derivative's top (`e8_route_overflow`,
`e8_route_setup_wns_ss_ps_func`). What remains open is not a sign-off miss and is listed under "Open". The runs are recorded in
`runs/eco.rst`.

## Eight-engine derivative (in progress, not signed off)

`marlin_cas_e8` carries release 1.3's function with `NUM_ENGINES` = 8, for
one four-target transaction every 13 cycles, and is built in two levels:
the engine is hardened once as the partition `engine` and placed eight
times (`e8/`, `DERIVATIVE=e8`, `LEVEL=engine` or `top`). The released
configurations build exactly as before.

<img src="doc/placement_e8.png" width="420" alt="placement of the derivative's top, cells coloured by unit, engines in two columns of four around the memory spine"> <img src="doc/congestion_e8.png" width="330" alt="use of routing tracks by the top's global routes: the memory spine and the inner halves of the engines beside it over their tracks"> <img src="doc/layout_e8_engine.png" width="300" alt="routed engine partition">

The top's placement, cells coloured by unit with the memory port's four
row stages in the spine, and its global routes' use of the tracks, both of
layout attempt H-b (left and middle), and the routed engine partition
(right).

| level | state | run |
|---|---|---|
| `marlin_cas_e8_engine` | **SIGNOFF PASS**, 27 passed, with `--release` from a clean checkout of a52ae93, the commit that adds the memory port's row stages to its bench's RTL (`make signoff-level DERIVATIVE=e8 LEVEL=engine SIGNOFF_FLAGS=--release`); own checks pass, bad cases fail. Release 1.4's run r14e on 78896b7 also passed. Figures of e1 (`--record`): setup +17.4 ps, hold +13.9 ps, IR 0.22% (share 0.3%), 5.03 mW (estimate), 79.3 x 36.2 um at 69% start | r15e, r14e, e1 |
| `marlin_cas_e8` | **not routed**: with the memory port merged by row, global routing overflows 4 edges and misses setup by 642 ps at SS after repair (attempt H-b: spine 11.2 um, die 45,922 um² at 61.09% start); listed in `signoff/pending`; no sign-off run | attempt H-b |
| bench on eight engines | every run passes; 11.89 cycles a transaction, 95.1 engine cycles (goal 104) | `make e8-bench` |
| sign-off lock, design, bench, coverage, mutants of the top | pass; mutants 28 of 30 (bar 26), control 17 of 20 (bar 14); lines 99.83%, branches 99.67% | `make signoff-design DERIVATIVE=e8 LEVEL=top` on 99d4997 |
| memory port merged by row against release 1.3's | equivalent register by register; the bad case (swapped grants) fails | `make e8-mem-equiv e8-mem-equiv-bad` |

Up to attempt F the memory port merged all eight engines' requests in one
place, so about 200 request nets of every engine ran along the spine
between the engine columns, and the top did not route (`runs/e8.rst`,
attempts A to F). The derivative's port now merges them by engine row:
four stages in the spine, each with its two engines' tag FIFOs, pass one
merged bus per channel along a chain to the arbiters at the spine's middle
(`e8/`). Its function and cycle timing are release 1.3's, proved by the
equivalence checker. The floorplan fit counts the spine and the port strip
row by row from the netlist and holds both to 70% of their tracks; release
1.3's port fails that count, and the merged port needs a spine of 8.95 um,
a die of 45,303 um² and 61.94% starting utilization against the 63% rule
(the rule's own outline reads 72.4% in row 2). The layout keeps the
11.2 um spine that the die limit allows.

Two layout fixes hold for either port. The rows stop two sites short of
the engines' side edges, and the snapshot store's pins sit between two M5
tracks; with them, release 1.3's port routes in the same outline with no
violation and +49.6 ps of setup after extraction (probe F3). The merged
port does not yet: in five attempts its global routes missed setup by 132
to 697 ps after repair, with 1 to 12 overflowing edges. The worst path is
a loop of one cycle from a row stage's tag count through the arbiter, out
to the farthest engine row and back up the chain to the port registers,
about 850 ps of logic and wire. A register at the same depth in every row,
with the arbiters held off while a grant is in the chain (design review,
row D8), was built and met the throughput goal (101.8 engine cycles), and
placement's trial routes then gained 190 ps, but the first global routes
still missed by 267 ps. It was taken out again because sign-off's coverage
build then failed the random run, through a fault of the locked bench's
scoreboard under memory back-pressure that the released block shows too
(`runs/e8.rst`, "Not run or open"). The top therefore has no detailed
route, GDS or sign-off run, and release 1.5 is not made.

On probe F3 (release 1.3's port, routed) every check across the two levels
passed: flat timing at SS and FF in all modes (58 met), insertion delay
305.7 ps (limit 380), SLVT 6.95%, 67.51% of the core, chains within 0.11%,
scan shift of all 32 chains and BIST of all 17 macros on both netlists, and
the routed netlists' equivalence; each bad case failed. A sign-off probe of
F3 passed 19 checks (slack +52.6 ps setup, +9.6 ps hold) and failed three:
the read data broadcast's slew into the engines (0.378 ns against 0.32),
the VDD drop beside an engine's top edge (6.63% against the top's 2.1%),
and levels, as its engine GDS came from another run (`runs/e8.rst`).

## Release 1.3: metal revision 1

Release 1.3 changes three registers (interface specification, section
"Release 1.3, metal revision 1"): `VERSION` reads 0x4341_0101,
`LOCK_TIMEOUT` resets to 4096, and `CNT_LOCK_RETRY` saturates at
0xFFFF_FFFF. The base's RTL, bench and scripts are unchanged. The RTL and
bench changes are patches in `eco/` that make applies to a copy
(`make eco1-sources`), and the layout is a stage on each grade's rebuilt
routed base (`flow/eco.mk`, `REVISION=eco1`): the patch's 99 gates take 111
spare cells within 24 um of their logic, connected with metal and vias
alone, and only the 218 (220) nets whose pins changed are routed again while
every other wire stays. Sign-off's `frozen` check finds no cell added,
removed, resized or moved, and only M1 to M7 and their vias changed.

- The patched bench checks the new values in its existing runs and fails
  every run on release 1.2's RTL (`make eco1-bench eco1-bench-base`).
- The saturation is proved on the counter by a unit proof, which fails on
  release 1.2's RTL (`make eco1-counter-proof eco1-counter-proof-base`).
- The LEF equals release 1.2's pin for pin; the integration notes say what
  changed.

## Release 1.2: spare cells in the base

Release 1.2 lays both grades out again with 1,680 (1.1 GHz) and 1,712
(1.2 GHz) spare cells, about 2.1% of the cells, in clusters of 16 on a 20 um
grid and on a 10 um grid over control registers (specification, section
"Spare cells"). The spare gates stay tied and open through every repair,
the spare flops are clocked by the tree and join the 32 chains, and a count
after every stage checks them (`make layout-spare-check`). Both grades now
synthesize with one recipe that differs only in the period. The die, pins,
bumps, grid, chains, TAP and BIST are release 1.1's.

## Earlier releases

Release 1.1 (commit fbb3204) added the 1.2 GHz grade, Liberty views for
every mode and corner, and CI for both grades (`runs/grades.rst`). Release
1.0 (commit dab45ba) signed off the 1.1 GHz grade alone (`runs/closure.rst`).

## RTL freeze

The RTL is frozen at commit aa8c894. The one change since (a12f3c0) adds
the concurrent assertions `acquire_latency` and `insertion_rate` to the
engine; synthesis gives the same netlist byte for byte. Releases 1.1 and 1.2
changed no RTL; release 1.3's RTL change is a patch in `eco/`, applied to a
copy, so the frozen RTL still builds the base. The outline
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

Each figure names its run: b1 and b2 are the sign-off records of the
1.1 GHz and 1.2 GHz bases (release 1.2), v1 and v2 those of their revisions
(release 1.3); the release runs s13 to s16 compared them. l1, l2, m1 and m2
are the flow's own reports of the same layouts.

| target | limit | 1.1 GHz base (b1) | 1.1 GHz revision (v1) | 1.2 GHz base (b2) | 1.2 GHz revision (v2) | state |
|---|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 3% uncertainty | 909 ps and 833 ps, WNS >= 0 | +73.2 ps | +48.5 ps | +29.0 ps | +28.5 ps | met |
| hold at FF, 8 ps uncertainty | WNS >= 0 | +9.3 ps | +9.3 ps | +5.8 ps | +6.1 ps | met |
| `clk` insertion delay at SS, every mode | <= 380 ps | 208 ps, skew 17.3 ps; own report 244.8 ps (l1) | 208 ps, 17.3 ps; own 250.6 ps (m1) | 214 ps, 23.0 ps; own 247.9 ps (l2) | 214 ps, 23.0 ps; own 254.3 ps (m2) | met |
| slew, capacitance, port buffers | sign-off electrical | pass | pass | pass | pass | met |
| static IR drop at 1.25 times the workload's power | <= 2.4% per rail | VSS 1.63%, VDD 1.18% | the same | VSS 1.79%, VDD 1.21% | the same | met; estimates |
| router violations, overflow | 0 | 0, 0 (l1) | 0 on the rerouted nets (m1) | 0, 0 (l2) | 0 (m2) | met |
| DRC beyond the stock rules | 0 | 0 | 0 | 0 | 0 | met; windows read: `runs/eco.rst` |
| throughput, cycles between completions x engines | <= 104 | 23.27 x 4 = 93.1 | the same | 23.09 x 4 = 92.4 | the same | met |
| lock acquire, request to grant | <= 7 cycles | assertion `acquire_latency` in every bench run | the same | the same | the same | met |
| insertion into the sorted array | one address a cycle | assertion `insertion_rate` in every bench run | the same | the same | the same | met |
| placed instances | about 85,000 | 80,345 cells, 1,680 of them spares | the same cells | 79,955, 1,712 spares | the same cells | `NUM_ENGINES` = 4 |
| metal-only change | no cell added, removed, resized or moved; only M1 to M7 and their vias | | frozen 11 of 11; 0, 0, 0, 0; 218 nets rerouted | | frozen 11 of 11; 0, 0, 0, 0; 220 nets rerouted | met |
| outline, pins | as the plan; the same in every grade and revision | 94 of 94 floorplan and scan items (l1) | LEF equal to the base's pin for pin | 94 of 94 (l2); LEF equal to the 1.1 GHz grade's | LEF equal to the base's | met |
| scan | 32 chains within 2% of the mean | 522 to 523 flops (0.14%), 2 lockup latches; every chain shifts on the routed netlist | the same chains; every chain shifts | 522 to 523 (0.15%); every chain shifts | the same | met (`make scan-shift`) |
| memory BIST | March C- on all 17 macros through the TAP | 17 of 17 on the routed netlist | 17 of 17 | 17 of 17 | 17 of 17 | met (`make bist-sim`) |
| Vt mix | SLVT <= 32% of cells | 3.00% (l1) | the same | 1.78% (l2) | the same | met |
| equivalence with the RTL | proved | equiv 6 of 6; the checker EQUIVALENT on the routed netlist | equiv 6 of 6 against the patched RTL's synthesis, itself proved EQUIVALENT to the patched RTL | equiv 6 of 6 | the same as v1 | met |
| testbench under sign-off | all runs pass, RTL and both netlists | 11 of 11; gatesim 22 of 22 | 11 of 11 of the patched bench; 22 of 22 | 11 of 11 at 0.833 ns; 22 of 22 | 11 of 11; 22 of 22 | met |
| coverage | 90% of lines and branches | 99.83%, 99.83% | 99.83%, 99.67% | 99.83%, 99.83% | 99.83%, 99.67% | met |
| mutants | 26 of 30, and 14 of 20 in control | 27 of 30; 19 of 20 | 27 of 30; 20 of 20 | 27 of 30; 19 of 20 | 27 of 30; 20 of 20 | met |

Power at TT on the workload: 70.3 mW, 38.1 mW of it in the macros (b1 and
v1); 76.7 mW, 41.6 mW in the macros (b2 and v2). These figures, the IR drop
and every path through a macro rest on the kit's abstract SRAM views and
are estimates.

## Open

None of the items for the released configurations is a sign-off miss;
each is written down with its reason. The derivative's are listed after
them.

- DRC windows: every run found 0 violations, but not every window was
  read. Seeds were taken in turn beside the release and derivative runs,
  up to four at a time; `runs/drc_windows_r12.txt` lists each layout's
  runs, the windows read, and the windows never read, which are open.
  The bases have 230 of their 336 windows read (b1 and b2 with seeds 1 to
  9, 15 and 18), and the later seeds added 1 to 12 new windows each: the
  draw favours windows with cells, and the 106 never read lie mostly on
  the SRAM macros, whose kit views have no layout (61% of their area under
  macros, against 8% for the windows read). The revisions have 238 and 239
  read, and of the windows that hold wires of their changed nets 17 of 17
  and 24 of 26 (5,2 and 5,3 not drawn yet). Markers in the rules that stock blocks break too
  (67,247 in b1, 70,062 in b2) are counted by sign-off and not judged.
- The Liberty views carry sign-off's derate in their checks but not in
  their delay arcs, and leave out the clock-crossing `set_max_delay`
  bounds; the integration notes give the derate that the chip applies and
  the constraints for the reset pins.
- The SRAMs are the kit's abstract models (no layout, typical timing only,
  the power that the requirements assume), so paths through them, power
  and IR drop are estimates.
- Mutants 5, 12, 27 and 107 survive; `runs/mutants.rst` gives the case
  tried for each and why the ports cannot show it. In the revision, the
  saturating branch of `CNT_LOCK_RETRY` is not reached by the bench (the
  one branch of the patch left uncovered), and a mutant there would
  survive the bench; the unit proof covers it.
- The equivalence checker gives no answer on a revision's routed netlist
  against the patched RTL; the revision is proved in two steps instead
  (`make equivalence-revision`, `runs/eco.rst`).
- The spare gates' faults are untestable by construction (about 1.3% of the
  cell pins, a pin count and not a fault simulation; the project has no
  ATPG run).
- Hold buffers on input ports and on the capture-mode paths from `pclk` to
  `clk` are not fixed at their cause: the first needs a minimum input delay
  agreed with the chip, the second a `pclk` tree balanced to the `clk` tree.

Derivative `marlin_cas_e8`:

- The top does not route (`signoff/pending`: `e8_route_overflow` and
  `e8_route_setup_wns_ss_ps_func`, 4 edges and -642.0 ps in attempt H-b).
  Up to attempt F the cause was the spine's demand; with the memory port
  merged by row it is the one-cycle loop from the row stages through the
  arbiter and back (`runs/e8.rst`, "Memory requests merged by row"). So the
  top has no detailed route, final database, GDS, views, IR figure or
  sign-off run, and release 1.5 is not made. The engine's release run at
  a52ae93 (r15e) passes.
- The outline misses the 63% rule: the fit's count needs 61.94% (spine
  8.95 um), and the layout keeps 61.09% (spine 11.2 um).
- The memory pins are centred on the merge as the plan asks, but packed
  at the port registers' pitch they made placement and repair worse than
  attempt F's spread; spread, they fail the fit's port-strip count.
- The checks across both levels (`make hier-checks`) ran on probe F3 with
  release 1.3's port and all passed; on the merged port they need its
  routed top. The merged top's placed netlist is proved equal to its RTL.
- The locked bench's scoreboard misreads a restore phase when the memory's
  ready falls to 60% (released block and derivative alike); a fix that
  takes the phase from the memory model's `restore` flag passed 128 runs
  in a scratch copy and is not applied (`runs/e8.rst`).
- The engine clock taps at the top's clock tree stage end 6 to 13 ps off
  their aim against a 10 ps tolerance (attempts G to H-b), which only the
  flat timing can judge.
- Two of the derivative's mutants survive (a crossbar backlog bit and a
  stripe-fold bit, 28 of 30 caught); neither shows at any port, and `e8/`
  gives the reasons. The control draw keeps three survivors.
- DRC of the derivative's levels: the engine's die has 32 windows, and
  its default draw read all of them with 0 violations (e1); the top has no
  layout to check.
## Use

The project needs the installed `signoff` command, the tools listed in
`tools/README.rst`, and the ASAP7 platform under `$FLOW_HOME`. The test
command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks for
each grade's configuration and each revision's, the four-state control
check, the latency assertion check and the revision's own tests (the
patched bench on both RTLs, the unit proof of the retry counter), and then
the flow of both grades side by side: synthesis, the layout through
detailed routing with the spare count after every stage, the floorplan and
scan check on the placed design, early sign-off on the placed DEF, the
`clk` insertion-delay report, a gate on overflow, router violations and
slack, the SLVT, utilization and insertion targets, the equivalence check
of the routed scan netlist against the RTL, the scan shift and BIST
simulations of the routed netlist, and the hand-off views and their check.
Each revision is then made on its grade's routed base and checked the same
way. Last come the derivative's function checks at both levels (bench on
eight engines, the counter proof, control-X and assertion checks), the
engine's flow through detailed routing with its early sign-off, clock,
spare and equivalence checks, and the top's flow through routing as far
as it goes, judged against `signoff/pending`, with its early sign-off and the
equivalence of its placed netlist. Every project check runs with a bad case
that must fail.

`GRADE=1g2` selects the 1.2 GHz grade and `REVISION=eco1` its metal
revision in every target. `make signoff` rebuilds a grade from a clean
checkout and signs off the base and then its revision: synthesis, the
layout to GDS, the revision stage, the views, the whole `signoff run` of
each (about an hour each on four threads, outside CI;
`SIGNOFF_FLAGS=--record` renews the rows of `runs/signoff.csv`,
`SIGNOFF_FLAGS=--release` judges the release bars), the project's own
checks, and the hold-buffer and worst-path reports on sign-off's own
parasitics; `make signoff-level` does one of them. Other targets: `make
model` (the Murphi models of the lock protocol), `make bench`, `make synth`,
`make layout` (through placement), `make layout-spares`, `make layout-gds`,
`make routed-db`, `make views`, `make layout-picture`, `make
layout-placement-picture`, `make layout-spare-check`, `make
layout-hold-report`, `make layout-worst-paths`, `make drc-windows`, `make
integration-tables`, `make grade-table`, `make eco1-checks`. `build/` is
the work folder. With `DERIVATIVE=e8`, `make signoff` builds
and signs off the engine and then the top, and `LEVEL=engine` or
`LEVEL=top` selects a level for the other targets; `make e8-checks`,
`make hier-checks` (the checks across both levels), `make e8-pictures` and
`make engine-picture` are the derivative's own.

Hand-off views (`make views`, in `build/NAME/layout/views/` for
`marlin_cas`, `marlin_cas_1g2` and their revisions `marlin_cas_eco1` and
`marlin_cas_1g2_eco1`): GDS, LEF abstract, Liberty for each of the four
modes at SS, FF and TT, SPEF for each corner, the routed netlist with its
scan chain definition, and the SDC of each mode with propagated clocks;
`make routed-db` gives the routed database itself. The integration notes
list each view and what differs between grades and releases.

## Documents

- `doc/specification.rst`: the specification, with floorplan, data flow,
  clocking, speed grades and the derivation of the main sizes and margins.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/integration.rst`: notes for chip integration, with the speed grades.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/models.rst`: the lock protocol models.
- `doc/power_grid.rst`: the power grid and its drop budget.
- `eco/`: the patches and tests of metal revision 1, and the gate-level
  patch that the revision stage maps onto spare cells.
- `runs/`: the table of runs and a record of each run that decided
  something. `runs/eco.rst` records releases 1.2 and 1.3 (the spare base,
  the revision stage, the sign-off and DRC runs), `runs/grades.rst`
  release 1.1 and `runs/closure.rst` release 1.0. `runs/signoff.csv` holds
  the figures of the last recorded sign-off run of each configuration (b1,
  b2, v1 and v2).
