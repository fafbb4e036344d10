Engine power grid
=================

Stage reached: power grid of the engine, on an early netlist, no timing.

The first grid joined the Metal1 rails straight to TopMetal1, with Metal5
straps running east to west under TopMetal1 across the whole core. The grid
generator stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (8.1600, 442.0400) - (1200.0000, 457.6000) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs parallel to the rails, so a via stack from a rail to TopMetal1
that met a Metal5 strap of the other net could not be placed, and whole bands
of rails stayed unjoined. With the Metal5 straps taken out the grid closed,
which confirmed the cause.

We added thin vertical Metal4 straps (1.8 um on a 60 um pitch) between the
rails and Metal5, so the stack is Metal1, Metal4, Metal5, TopMetal1. The
memories keep their own Metal5 straps (20 um pitch) across their Metal4
supply pins. The top uses the same stack and adds TopMetal2.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Metal5 straps parallel to the rails
     - 28 unjoined rail bands
   * - Metal4 straps added
     - both nets connected, power grid check clean
