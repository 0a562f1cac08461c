Equivalence of route-12's last netlist with the RTL
===================================================

``make equiv`` ran the project's equivalence step (``tools/equiv.sh``) on
route-12's netlist after the timing ECO (``eco.v``), in the clean clone of
commit b64abfc on 4 threads. The reference is the RTL of design.json, read
as the synthesis tool reads it, and the run compares every output and
register input of the two designs with ``scan_en`` held at 0 and the scan
outputs left out on both sides. The 15 SRAMs are compared at their pins.

The checker's verdict, exit 0, and its report's counts are kept in
``tools/logs/equiv-1.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - route-12
   * - compare points, all compared
     - 4,908
     - 4,908
   * - register outputs taken as free variables
     - 26,914
     - 26,943
   * - differences
     - 0
     - 0

The proof is complete: the comparison is unsatisfiable on every compare
point, and nothing rests on simulation. The 7,540 instances dropped from the
layout's netlist are the tap cells. The spare cells stay in it and drive no
compare point. The run assumes ``scan_en`` low, so scan shift is not covered
here; the scan shift check covers it. Glitches on clocks and resets are not
looked for (``control_rule: off``), as the design has two clocks.

The sign-off command's own rtl check compares the same netlist with the RTL
by proof where its proof is complete and over random cycles where it is not
(run record signoff-7).
