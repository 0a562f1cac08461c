First whole sign-off run
========================

The sign-off command ran whole (both modes, SS, TT and FF) on the routed
database and GDS of run route-1, which the flow made from the RTL of commit
8535d09. That snapshot predates the inter-layer path's interleaved chroma
order and 4-bit phases, the part-select and array-read fixes and the 64-line
reference queue, so the testbench fails on it and every check that needs the
bench fails with it. The run took 2 hours 3 minutes (DRC last) at 16 GB. The
verdict is FAIL, and the design is not signed off.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause, and the state of the current RTL
   * - lock, design, size, placement, grid, crossings, equiv, lvs,
       parasitics, corners, macros, exceptions, constrained, clocks, sdc,
       routing
     - pass
     -
   * - bench, coverage, mutants, gatesim, power, ir
     - fail or error
     - the snapshot's inter-layer path; on the current RTL the bench passes
       10 of 10 runs, coverage and mutants pass (26 of 30, 15 of 20). gatesim
       also failed at cycle 1 because the bench took a beat before the
       power-on reset acted, since mended in the bench
   * - drc
     - 3 of 5
     - 176 markers of M7.W.2 (M7 over 640 nm where the grid's stacked vias
       land) and 5,162 of V6.S.1-2-3 (grid via cuts 34 nm apart against 45);
       122 of 609 windows checked
   * - goals, record
     - fail
     - no figures from the failing bench; no ``runs/signoff.csv`` yet
   * - structure
     - 5 of 7
     - 4 constant outputs (``s_axil_bresp``, ``s_axil_rresp``) and 58 unread
       inputs (reserved descriptor bits, byte address and protection bits),
       now listed with reasons
   * - rtl
     - 5 of 7
     - a combinational loop in the snapshot's base fetch and 112 registers
       behind it, since mended
   * - electrical
     - 10 of 13
     - 46 clock-gate SE pins at 350 ps against 320 (the ``scan_en`` tree);
       ``s_axil_wstrb[1]`` and ``scan_en`` without a port buffer
   * - slack
     - 32 of 36
     - setup func SS -14.8 ps at ``m_axi_rdata[56]`` (47 endpoints); hold in
       shift mode -53.0, -43.5 and -35.7 ps at SS, TT and FF on ``scan_en``
       into ``ctrl_port_rst``

.. code-block:: text

   FAIL  slack        32 of 36 items passed, 2595 s
           fail setup/func/SS: -0.014828 ns (at least 0), m_axi_rdata[56] to u_fabric_port.r_data[56]$_DFF_P_/D; 47 of 52295 endpoints miss
           fail hold/shift/SS: -0.053011 ns (at least 0), scan_en to ctrl_port_rst$_DFF_P_/SE; 4 of 78141 endpoints miss
   FAIL  electrical   10 of 13 items passed, 2558 s
           fail slew/func/SS: 46 pins over; worst u_ctrl_regs.slot_regs[11].lanes[3].u_byte.gated.u_gate.u_icg/SE 0.3501 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: s_axil_wstrb[1], scan_en
   PASS  lvs          7 of 7 items passed, 1530 s
   PASS  clocks       13 of 13 items passed, 6207 s

What follows: a ``scan_en`` buffer tree and port buffers on the two ports,
hold repair in the shift mode, the pin path of the fabric port's read data,
the grid's via arrays above M6, and a whole run on the current RTL. Each
failing item stands in ``tb/pending`` with its figure.
