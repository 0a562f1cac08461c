Placement with the integration steps
====================================

The same flow ran on a later snapshot of the RTL (the reference cache and miss
scheduler as revised after place-1; hashes in that run's synthesis stamp),
this time through every step of the integration script in a clean copy of
the repository with an empty home folder. It decided that the flow, the early
sign-off, the layout check and the equivalence proof all pass end to end on
the whole design.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - cells after synthesis
     - 108,346
     - 108,939
   * - cells after placement
     - 127,605
     - 128,519
   * - worst setup slack (ps)
     - -6.4
     - 14.8
   * - total negative slack (ps)
     - -30.5
     - 0
   * - position loop slack (ps)
     - 0.5
     - 21.0
   * - fabric port slack (ps)
     - 34.3
     - 42.5
   * - global-route usage
     - 34.8%
     - 33.5%
   * - die above detailed-routing capacity
     - 12.0%
     - 10.1%
   * - utilization after placement
     - 68.0%
     - 67.9%

The worst path of place-2 runs from ``u_tp_path.u_steps.beat[1]`` to
``u_tp_path.u_steps.final_step`` (14.8 ps). The lanes' filter paths that led
place-1 now have 18 ps and more. The tightest routing area, 125% of what
detailed routing can fill, lies at (163.0, 33.1) um, beside the south pins.
Its scan chains hold 1,514 or 1,515 flops on ``clk_core`` and 1,592 on
``clk_ctrl``.

The equivalence proof of the placed netlist against the RTL passed in about
3 minutes, with ``scan_en`` held at 0 and the RTL's x values (reads past the
end of arrays in the register banks, residual buffer, strip window, combiner
and output slice) allowed to take any value. On the RTL of place-1 the same
proof gave no answer: it was stopped after 19 minutes. A proof of the placed
netlist against the synthesized one, register by register, took 10 seconds.

The bench fails in 9 of its 10 runs, which the pending list carries. The whole
integration took about 23 minutes with its steps one after the other.
