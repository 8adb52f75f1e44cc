First route
===========

Run r1 took the four-engine netlist from synthesis to GDS in about nine
minutes on eight threads. Slack is from extracted parasitics of the routed
design, at SS for setup and FF for hold, in each of the four modes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - other
   * - placement
     - +62.2 (estimate)
     - not timed
     - 76,683 instances
   * - clock tree
     - +11.3
     - +9.8
     - 349 clock buffers, about 3,800 hold buffers
   * - global route
     - +26.2
     - +10.1
     - no overflow, one repair round
   * - detailed route
     - not timed
     - not timed
     - 0 router violations
   * - final, extracted
     - +30.7 (shift and capture +300.7)
     - +6.7
     - 79,667 cells, SLVT 2.66%

The ``clk`` insertion delay, measured by the project's own report on the
routed database with its parasitics, is 247.7 ps in every mode against the
limit of 380 ps, with 28.3 ps of skew over 16,350 sinks. The 20 macro clock
pins arrive between 219.4 and 247.7 ps, so the macros are balanced with the
flops. The report fails as it should with a limit of 100 ps.

Two earlier attempts decided the floorplan.

- The first detailed route stopped on the north macros. Flipped, their M4
  pins fell between tracks (1,042 pins). The row now sits up to one track
  below the core edge, so that every pin lands on a track.
- The next one ended with 7,102 router violations. The congestion map showed
  713 overflowing gcell edges along the east and west sides of the engine
  boxes, which global placement had used as fences, and setup was -100 ps at
  global route. One incremental global placement after the boxes are removed
  relaxes those seams. The run above then had no overflow.

Hold buffers (about 5,200 in all) sit mostly on macro inputs and on scan shift
paths. A whole sign-off run, the IR drop, DRC, LVS and the test simulations
on the routed netlist were not run on this layout.
