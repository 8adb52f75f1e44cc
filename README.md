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
routed 1.1 GHz layout (right); all of release 1.6 (layouts l3 and l4).

**Signed off: release 1.6 (the BIST crossings mended, both grades laid out
again, metal revision 1 made again on each) in all four configurations:
the 1.1 GHz base and revision at commit bf2043e, the 1.2 GHz base at
58b216a, and the 1.2 GHz revision at 9cf472a. Releases 1.2 and 1.3.1
(commits f552de6 and 1ea393a) were signed off before the mend and carry
both faults. Of the eight-engine derivative, only its engine partition is
signed off (release 1.4, and run r16e on release 1.6's RTL); its top is
not.**

| release | configuration | release run | verdict |
|---|---|---|---|
| 1.6 | `signoff/marlin_cas.toml` (1.1 GHz) | s19: `make signoff SIGNOFF_FLAGS=--release` on bf2043e, in the clean checkout of 6b62665 that built l3 and recorded b3, brought forward to bf2043e (no input of the layout changed; synthesis gave the same netlist byte for byte) | **SIGNOFF PASS**, 29 passed (lock and record among them); setup +38.6 ps, hold +9.5 ps, mutants 27 of 30; own checks pass, bad cases fail |
| 1.6 | `signoff/marlin_cas_eco1.toml` (1.1 GHz) | s20: the revision in the same `make signoff` | **SIGNOFF PASS**, 30 passed (frozen, lock and record among them); setup +23.4 ps, hold +9.5 ps, mutants 27 of 30; every own check passes, bad cases fail |
| 1.6 | `signoff/marlin_cas_1g2.toml` (1.2 GHz) | s21: `make signoff-level GRADE=1g2 SIGNOFF_FLAGS=--release` on 58b216a, the same way (l4, b4) | **SIGNOFF PASS**, 29 passed (lock and record among them); setup +29.5 ps, hold +9.1 ps, mutants 27 of 30; own checks pass, bad cases fail |
| 1.6 | `signoff/marlin_cas_1g2_eco1.toml` (1.2 GHz) | s22: `make signoff-level GRADE=1g2 REVISION=eco1 SIGNOFF_FLAGS=--release` on 9cf472a, in the checkout of l4, after the revision's second stage (m5, 215841c) and its record v5 | **SIGNOFF PASS**, 30 passed (frozen, lock and record among them); setup +10.0 ps, hold +9.1 ps, mutants 27 of 30; every own check passes, bad cases fail |
| 1.2 | `signoff/marlin_cas.toml`, `signoff/marlin_cas_1g2.toml` | s13, s14 on f552de6 | **SIGNOFF PASS**, 29 passed each |
| 1.3.1 | `signoff/marlin_cas_eco1.toml`, `signoff/marlin_cas_1g2_eco1.toml` | s17, s18 on 1ea393a | **SIGNOFF PASS**, 30 passed each |
| 1.4 | `signoff/marlin_cas_e8_engine.toml` (derivative's engine) | r14e: `make signoff-level DERIVATIVE=e8 LEVEL=engine SIGNOFF_FLAGS=--release` on 78896b7 | **SIGNOFF PASS**, 27 passed (lock and record among them); own checks pass, bad cases fail |
| 1.4 | `signoff/marlin_cas_e8.toml` (derivative's top) | none: the top does not route (release 1.4 listed 34,362 router violations of attempt E) | **not signed off** |
| (1.5) | `signoff/marlin_cas_e8_engine.toml` (derivative's engine, with the memory port merged by row in its bench's RTL) | r15e on a52ae93 | **SIGNOFF PASS**, 27 passed; release 1.5 waits for the top |
| (1.6) | `signoff/marlin_cas_e8_engine.toml` (derivative's engine, release 1.6's RTL in its bench) | r16e: `make signoff-level DERIVATIVE=e8 LEVEL=engine SIGNOFF_FLAGS=--release` from a clean checkout of 215841c, HOME unset | **SIGNOFF PASS**, 27 passed (lock and record 18 of 18 among them); own checks pass, bad cases fail |
| (1.5) | `signoff/marlin_cas_e8.toml` (derivative's top) | none: global routing of the merged port overflows and misses setup (two rows in `signoff/pending`) | **not signed off** |

The release runs of 1.6 ran in the checkouts that made the layouts,
because sign-off compares a release's figures with `runs/signoff.csv` and
refuses to write that record in the release run itself: each checkout
built its layout from an empty build folder, recorded it (b3, v3, b4, v5),
and after the record was committed ran `make signoff` again, which found
every stage up to date. The 1.2 GHz revision's first stage (m4, record
v4) missed setup by 53.3 ps; its second stage (m5) reads the base's slack
when it chooses spares and holds the counter's top carry instead of
adding an OR after bits 30 and 31 (`eco/README.rst`, "Layout stage"). At
9cf472a the stage on the 1.1 GHz base writes the layout that s20 signed
off byte for byte. The runs are in `runs/release_1_6.rst`.

## Release 1.6: the BIST crossings mended

Release 1.6 mends two faults in the crossings between the TAP and the BIST
sequencer, which every earlier release carries (design review, rows B1
and B2), and lays out both grades again from the mended RTL with metal
revision 1 made again on each new base.

- A BIST start held in the TAP when `rst_n` is asserted, or made while it
  is low, is dropped, also with `tck` stopped. A flag on `tck` that
  `rst_n` clears at once (`u_tap.u_core_reset_sync`, held off in
  `scan_mode`) tells the TAP. Before, such a start ran after the release.
- `BIST_STATUS` shows done only together with that run's fail and address,
  which the TAP copies as words one `tck` cycle after the synchronized done
  rises. Before, each bit had its own synchronizer, and a poll could read
  done with fail clear.

`make bist-crossing-check` runs two benches that show both faults on the
unmended RTL (`make bist-crossing-check-bad`: 134 starts that ran after
being abandoned, 30 incoherent polls) and pass on the mended one, and
`make bist-crossing-mutant` shows the start-handshake mutant that the locked
bench cannot see caught. The sign-off bench gains a twelfth run in a new
top that holds the locked bench unchanged (`tb/marlin_cas_bist_reset_tb.sv`),
which makes BIST starts just before and under `rst_n` and over `trst_n`;
with it sign-off catches 27 of 30 mutants (25 without it). The crossing
entries of every sign-off configuration now name their synchronized
signals, and the BIST result is a qualified crossing of its own.

Revision 1's patches and stage are still needed on the new bases and stay
in the build and in CI; no earlier script or patch left them. The ports,
pins, registers, `VERSION` and `IDCODE` are those of releases 1.2 and 1.3,
so no register tells release 1.6 from them.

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
| `marlin_cas_e8_engine` | **SIGNOFF PASS**, 27 passed, with `--release` from a clean checkout of 215841c, HOME unset, with release 1.6's RTL in its bench (`make signoff-level DERIVATIVE=e8 LEVEL=engine SIGNOFF_FLAGS=--release`); record 18 of 18; own checks pass, bad cases fail. r15e (a52ae93) and release 1.4's r14e (78896b7) also passed. Figures of e1 (`--record`): setup +17.4 ps, hold +13.9 ps, IR 0.22% (share 0.3%), 5.03 mW (estimate), 79.3 x 36.2 um at 69% start | r16e, r15e, r14e, e1 |
| `marlin_cas_e8` | **not routed**: with the memory port merged by row, global routing overflows 7 edges and misses setup by 928 ps at SS after repair on release 1.6's RTL (attempt H-b's settings: spine 11.2 um, die 45,922 um² at 61.09% start; 4 edges and 642 ps before the TAP change); listed in `signoff/pending`; no sign-off run | ci-e8c, attempt H-b |
| bench on eight engines | every run passes; 11.89 cycles a transaction, 95.1 engine cycles (goal 104) | `make e8-bench` |
| sign-off lock, design, bench, coverage, mutants of the top | pass; mutants 27 of 30 (bar 26), control 18 of 20 (bar 14) | fn-e8c: `make signoff-design DERIVATIVE=e8 LEVEL=top` on 6b62665's RTL |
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
routed base (`flow/eco.mk`, `REVISION=eco1`): the patch's gates take
spare cells connected with metal and vias alone, and only the nets whose
pins changed are routed again while every other wire stays. On release
1.6's bases the 1.1 GHz revision's 99 gates take 112 spares and reroute
221 nets (m3), and the 1.2 GHz revision's 98 gates take 110 spares and
reroute 217 nets (m5), with the carry into the counter's bit 31 held
while saturating in place of an OR after bits 30 and 31. Sign-off's
`frozen` check finds no cell added, removed, resized or moved, and only M1
to M7 and their vias changed.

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

Each figure names its run: b3 and b4 are the sign-off records of release
1.6's 1.1 GHz and 1.2 GHz bases, v3 and v5 those of their revisions; the
release runs s19 to s22 compared them. l3, l4, m3 and m5 are the flow's own
reports of the same layouts, and d18 is the function check with the
twelfth bench run.

| target | limit | 1.1 GHz base (b3) | 1.1 GHz revision (v3) | 1.2 GHz base (b4) | 1.2 GHz revision (v5) | state |
|---|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 3% uncertainty | 909 ps and 833 ps, WNS >= 0 | +38.6 ps | +23.4 ps | +29.5 ps | +10.0 ps (-53.3 ps in v4, the first stage) | met |
| hold at FF, 8 ps uncertainty | WNS >= 0 | +9.5 ps | +9.5 ps | +9.1 ps | +9.1 ps | met |
| `clk` insertion delay at SS, every mode | <= 380 ps | 210 ps, skew 25.6 ps; own report 240.0 ps (l3) | 210 ps, 25.6 ps; own 246.4 ps (m3) | 207 ps, 17.6 ps; own 243.3 ps (l4) | own 249.7 ps (m5) | met |
| slew, capacitance, port buffers | sign-off electrical | pass | pass | pass | pass | met |
| static IR drop at 1.25 times the workload's power | <= 2.4% per rail | VSS 1.63%, VDD 1.10% | the same | VSS 1.79%, VDD 1.20% | the same | met; estimates |
| router violations, overflow | 0 | 0, 0 (l3) | 0 on the 221 rerouted nets (m3) | 0, 0 (l4) | 0 on the 217 rerouted nets (m5) | met |
| DRC beyond the stock rules | 0 | 0; 226 of 336 windows read in 12 runs | 0; 226 of 336 windows and 31 of the 39 with changed nets read in 12 runs | 0; 228 of 336 in 12 runs | 0; 232 of 336 and 23 of 25 with changed nets in 14 runs | met; 68 of 336 windows read in each run (`runs/drc_windows_r16.txt`, `runs/drc_windows_r16_bases.txt`) |
| throughput, cycles between completions x engines | <= 104 | 23.27 x 4 = 93.1 | the same | 23.09 x 4 = 92.4 | the same | met |
| lock acquire, request to grant | <= 7 cycles | assertion `acquire_latency` in every bench run | the same | the same | the same | met |
| insertion into the sorted array | one address a cycle | assertion `insertion_rate` in every bench run | the same | the same | the same | met |
| placed instances | about 85,000 | 80,221 cells, 1,680 of them spares | the same cells | 80,562, 1,664 spares | the same cells | `NUM_ENGINES` = 4 |
| metal-only change | no cell added, removed, resized or moved; only M1 to M7 and their vias | | frozen 11 of 11 | | frozen 11 of 11 | met |
| outline, pins | as the plan; the same in every grade and revision | 94 of 94 floorplan and scan items (l3) | LEF equal to the base's pin for pin | 94 of 94 (l4); LEF equal to the 1.1 GHz grade's | LEF equal to the base's | met |
| scan | 32 chains within 2% of the mean | 522 to 523 flops (0.14%), 2 lockup latches; every chain shifts on the routed netlist | the same chains; every chain shifts | 522 to 523 (0.13%); every chain shifts | the same | met (`make scan-shift`) |
| memory BIST | March C- on all 17 macros through the TAP | 17 of 17 on the routed netlist | 17 of 17 | 17 of 17 | 17 of 17 | met (`make bist-sim`) |
| BIST start and status crossings | interface specification, sections Resets and BIST entry and exit | 263 trials and 12,800 polls pass; the unmended RTL fails both benches | the same RTL of the TAP | the same | the same | met (`make bist-crossing-check`) |
| Vt mix | SLVT <= 32% of cells | 1.52% (l3) | the same | 2.43% (l4) | the same | met |
| equivalence with the RTL | proved | equiv 6 of 6 | equiv 6 of 6 against the patched RTL's synthesis, itself proved EQUIVALENT to the patched RTL | equiv 6 of 6 | the same as v3 | met |
| testbench under sign-off | all runs pass, RTL and both netlists | 12 of 12 with the twelfth run; gatesim 24 of 24 (s19) | 12 of 12 of the patched bench; 24 of 24 (s20) | 12 of 12 at 0.833 ns; 24 of 24 (s21) | 12 of 12 of the patched bench; 24 of 24 (s22) | met |
| coverage | 90% of lines and branches | 99.84%, 99.84% | 99.84%, 99.67% | 99.84%, 99.84% | 99.84%, 99.67% | met |
| mutants | 26 of 30, and 14 of 20 in control | 27 of 30; 19 of 20 (s19) | 27 of 30; 19 of 20 (s20) | 27 of 30; 19 of 20 (s21) | 27 of 30; 19 of 20 (s22) | met with the twelfth run; 25 of 30 on the locked bench alone (b3, b4, v3, v4) |

Power at TT on the workload: 70.2 mW, 38.1 mW of it in the macros (b3 and
v3); 76.7 mW, 41.6 mW in the macros (b4). These figures, the IR drop and
every path through a macro rest on the kit's abstract SRAM views and are
estimates.

## Open

The released grades have no sign-off miss. The items below are written
down with their reasons, and the derivative's are listed after them.

- The 1.2 GHz revision's setup margin is +10.0 ps (s22), on the add into
  the retry counter's bit 31; the patch's carry gates still load the QN
  nets that start that add, and its new wires couple onto the add's cells
  (`runs/release_1_6.rst`). The carry hold names a cell of the 1.2 GHz
  base's netlist (`_115064_`), so it holds for that base alone; the map
  checks the pin before it connects it, and the equivalence check proves
  the result.
- DRC windows: every run found 0 violations, and each sign-off run's
  default draw reads 68 of the 336 windows. On release 1.6's revisions,
  seeded `--only drc` runs (seeds 1 to 11 on m3, 1 to 13 on m5) read 226
  and 232 windows; of the windows that hold wires of the changed nets, 8 of
  39 (m3) and 2 of 25 (m5) were never drawn (`runs/drc_windows_r16.txt`).
  On the bases l3 and l4, seeds 1 to 11 each read 226 and 228 windows with
  their release runs' draws (`runs/drc_windows_r16_bases.txt`); the 110 and
  108 never drawn lie mostly over the SRAM macros. `runs/drc_windows_r12.txt`
  lists the windows read on release 1.2's and 1.3's layouts, whose 106
  never read lie mostly on the SRAM macros, which have no layout in the
  kit. Markers in the rules that
  stock blocks break too (69,026 in b3, 69,582 in b4) are counted by
  sign-off and not judged.
- No register tells release 1.6 from 1.2 and 1.3: the locked bench holds
  `VERSION` and `IDCODE` to their values, so a tester cannot learn whether
  a block drops a BIST start under `rst_n`.
- A start that left the TAP less than two `clk` cycles before `trst_n`
  may run or be lost, as the core's request synchronizer has or has not
  taken it; the interface specification says so.
- The Liberty views carry sign-off's derate in their checks but not in
  their delay arcs, and leave out the clock-crossing `set_max_delay`
  bounds; the integration notes give the derate that the chip applies and
  the constraints for the reset pins.
- The SRAMs are the kit's abstract models (no layout, typical timing only,
  the power that the requirements assume), so paths through them, power
  and IR drop are estimates.
- Mutants 5, 12, 29 and 107 survive; `runs/mutants.rst` gives the case
  tried for each and why the ports cannot show it. In the revision, the
  saturating branch of `CNT_LOCK_RETRY` is not reached by the bench (the
  one branch of the patch left uncovered), and a mutant there would
  survive the bench; the unit proof covers it.
- The equivalence checker gives no answer on a revision's routed netlist
  against the patched RTL; the revision is proved in two steps instead
  (`make equivalence-revision`, `runs/eco.rst`).
- The spare gates' faults are untestable by construction (about 1.3% of the
  cell pins on release 1.2's layouts, a pin count and not a fault
  simulation; the project has no ATPG run).
- Hold buffers on input ports and on the capture-mode paths from `pclk` to
  `clk` are not fixed at their cause: the first needs a minimum input delay
  agreed with the chip, the second a `pclk` tree balanced to the `clk` tree.

Derivative `marlin_cas_e8`:

- The top does not route (`signoff/pending`: `e8_route_overflow` and
  `e8_route_setup_wns_ss_ps_func`, 7 edges and -928.1 ps with release
  1.6's TAP, run ci-e8c; 4 edges and -642.0 ps in attempt H-b before it).
  Up to attempt F the cause was the spine's demand; with the memory port
  merged by row it is the one-cycle loop from the row stages through the
  arbiter and back (`runs/e8.rst`, "Memory requests merged by row"). So the
  top has no detailed route, final database, GDS, views, IR figure or
  sign-off run, and release 1.5 is not made. The engine's release run on
  release 1.6's RTL (r16e, 215841c) passes.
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
- Three of the derivative's mutants survive (a crossbar backlog bit, a
  stripe-fold bit and the TAP's `run_pending_q` without its `trst_n` reset;
  27 of 30 caught, run fn-e8c). The first two show at no port (`e8/`); the
  third is caught by `make bist-crossing-mutant` on the base's RTL, and the
  derivative's bench top does not hold the twelfth run. The control draw
  keeps two survivors.
- The engine partition's bench runs the top's RTL. Its release run on
  release 1.6's RTL is r16e (SIGNOFF PASS, 27 passed).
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
check, the latency assertion check, the BIST crossing benches (on the RTL,
on the unmended copy and on the start-handshake mutant), the revision's own
tests (the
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
integration-tables`, `make grade-table`, `make eco1-checks`, `make
bist-crossing-check` (with `-bad` and `bist-crossing-mutant`). `build/` is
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
