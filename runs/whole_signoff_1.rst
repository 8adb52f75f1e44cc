First whole sign-off run
========================

Run s1 was the first whole ``signoff run`` on the routed layout of r1
(commit a312f8e, four threads). It was stopped after 26 minutes, before the
checks mutants, gatesim, drc, clocks, sdc, constrained, exceptions, goals,
faults and record had reported, so it gave no verdict. What had reported:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - lines from the report
   * - lock, design, bench, coverage, size, placement, grid, lvs, power,
       parasitics, corners, equiv, rtl, routing
     - pass
     - slack 90 of 90 items, routing 6 of 6, lvs 7 of 7
   * - structure
     - fail
     - 28 constant outputs (``mem_araddr[4:0]``, ``mem_awaddr[4:0]``,
       ``rsp_tdata[63:46]``) and 146 unread inputs (``apb_paddr[1:0]``,
       ``apb_pwdata[31:16]``, ``req_tdata[511:384]``) not listed
   * - crossings
     - fail
     - capture mode: ``u_apb_regs.apb_bank_q[3][21]`` (pclk) to
       ``scan_out[31]`` (clk), unlisted
   * - electrical
     - fail
     - slew at SS in every mode, 10 pins over, worst ``rebuffer684/A``
       0.391 ns against 0.32; 70 ports meet logic with no buffer
   * - ir
     - fail
     - VDD 3.07% (21.5 mV at the header store), VSS 4.11% (28.8 mV at the
       completion queue), against 2.4%

Diagnosis and next steps:

- The structure misses are the interface's own constant and unused bits.
  They are now listed under ``[[allow]]`` with their reason.
- The capture-mode crossing is the end of chain 31, whose last flop is in the
  APB domain and whose output gate is timed with ``clk``. The chain's last
  flop should be of the ``clk`` domain, or the path listed as a test-mode
  crossing.
- The slew misses sit on repair buffers of the routing stage. The flow's
  repair must hold the SDC's 0.32 ns limit after routing, and the inputs need
  a buffer at each port (``buffer_ports``).
- The worst drop is at the two macros in the west corners, which stand
  farthest from the nearest pads. The grid needs more M8 and M9 strap width
  there, or feed points nearer the corners.
