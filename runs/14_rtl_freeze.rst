RTL freeze
==========

The RTL is frozen at the commit that adds this record. Both levels pass the
bench in every run, coverage is above 90% of lines and branches at both
levels, the engine passes its whole sign-off run, and the top's open items
lie in the flow (shift-mode trees, the GDS merge) and in mutants that no port
can show. The last RTL changes and their reasons:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - dispatcher launch and bin grants registered
     - lane control at 19 cells missed by 0.90 ns at the top's global route
   * - a reset pipeline per unit, asserted by the pin
     - the main reset's recovery tree missed by 1.685 ns; gate-level runs from
       all ones failed before reset acted
   * - nine top scan chains
     - 6,131 main-domain flops need eight chains of at most 800
   * - clock gates open on `scan_en`
     - capture in test mode loaded every gated register
   * - derived resets bypassed in test mode
     - the scan shift check found the engines reset while shifting
   * - seed select kept inside the hit vectors
     - the equivalence check needed a don't-care for reads past the end

From here an RTL change needs a reason from a report, a review or a failing
test.
