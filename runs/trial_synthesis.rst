Trial synthesis and the engine count
====================================

Runs t1, t2 and t3 took the full RTL through synthesis, floorplan, power
grid, scan swap, global placement, chain stitching and placement with repair,
at 909 ps. Only the engine count differed. The outline follows the netlist at
63% starting utilization, so each run had its own core.

.. list-table::
   :header-rows: 1

   * - run
     - engines
     - synthesized cells
     - registers
     - placed instances
     - core (um)
     - WNS at placement (ps)
   * - t1
     - 8
     - 119,470
     - 27,193
     - 134,323
     - 178.8 x 238.4
     - +48.6
   * - t2
     - 4
     - 69,211
     - 16,733
     - 77,949
     - 151.5 x 202.2
     - +48.1
   * - t3
     - 5
     - 81,585
     - 19,350
     - 92,327
     - 159.1 x 212.2
     - +52.2

Each engine costs about 12,400 synthesized cells and 14,300 placed
instances. About 1,500 of its 2,490 flops hold the address, expected value
and new value of its eight targets, which the plan keeps in the engine. The
rest of the block is about 20,000 cells.

We set ``NUM_ENGINES`` to 4. Its 77,949 placed instances are 7,051 below the
85,000 of the plan, and five engines would be 7,327 above. Eight engines
would also have been over the 110,000 cells at which one sign-off run still
fits this machine. The throughput goal is per engine (the interval between
completions times the engine count), so it does not depend on this choice.
Four engines complete one four-target transaction about every 24 cycles
instead of 13.

The placement slack was positive in all three runs. The worst paths were the
one-cycle insertion into the sorted address array and the ingress free-list
count, both within a few picoseconds in the synthesis estimate and with about
48 ps to spare after placement repair. Clock tree, routing and hold are not
judged yet.
