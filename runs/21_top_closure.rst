Top closure: wire estimates, spine gaps and the engine's pin edge
=================================================================

Stage reached: the top routed to GDS with no router marker, on the die of
``runs/17_top_52.rst`` (3,580.64 x 2,386.28 um). The engine's layout is
unchanged; its abstract gains a band along the pin edge. Each idea below was
judged at global route in a build of its own, and the chosen one was taken
through detailed routing and the ECO.

Global route to detailed route
------------------------------

In ``runs/17_top_52.rst`` the top lost 2.5 ns between antenna repair
(+0.194 ns) and detailed routing (-2.353 ns). The worst path ran from
`u_bin0`'s collar to its `fail` flop, which placement had put 2.9 mm east,
beside the BIST controller that reads it. Two of its nets were 0.25 and
0.40 pF after routing, although both followed their global routes within
10% of length (1,542 um of wire on a 1,407 um span, most of it on Metal5).
The estimate priced the wire, not the route, wrongly: the platform's values
give Metal5 0.086 fF/um, and the routed top extracts at 0.192 fF/um there.
A fit of every net over 200 um (``scripts/fit_layer_rc.py`` on the routed
DEF and the nominal SPEF) gives:

.. code-block:: text

   4064 nets over 200 um
   layer       ohm/um   fF/um
   Metal2       0.545   0.148
   Metal3       0.517   0.231
   Metal4       0.488   0.142
   Metal5       0.486   0.192
   TopMetal1    0.021   0.139

The top now estimates Metal5 at the fitted capacitance and TopMetal1 at both
fitted values. Metal2 to Metal4 keep the platform's values, whose resistance
lies above the fit. The engine keeps the platform's values, since its
detailed route lands within 0.16 ns of its global route.

Crowding over the first bin
---------------------------

The tightest area of the earlier global route, (187, 1297) to (216, 1326) um,
lay over `u_bin0`'s SRAM just under its pin edge. Its gcell edges were short
of vertical tracks: over a memory only TopMetal1 runs north to south, one
track a gcell. The nets there joined the bucket sorter's shared state (base,
closing pointer, ring count, earliest times), which placement had split
between the north and south channels at the west end, next to the hit ports
of both rows. 138 nets crossed the bin0 and bin3 column with no gap inside
their span, and the first gap was 15 um wide. The vertical overflow over that
column and the first gap was 1,970 and 931 tracks.

Two causes were changed:

- Pin plan: the hit link pins of each row face that row's channel and the
  strip beside its engine. Before, pins of links 0 and 1 stood beside
  `u_bin0` and climbed the first gap to reach the channel.
- Spine gaps: the first gap grows from 0.02 to 0.07 of the spine's spare
  width (52 um) and the second from 0.03 to 0.06 (45 um), for the sorter's
  crossings at the west end. The middle gap gives 0.03, and the gaps before
  and after the track FIFO 0.025 each.

In the first build with the first gap at 52 um, the vertical overflow over the bin0 and bin3
column fell from 2,781 to 354 tracks, and the west hot spot left.

The pin edge of a mirrored engine
---------------------------------

The router's one remaining marker, Metal4 spacing at `u_engine2`'s `rst_n`,
came from how the top's wire reached the pin. The engine's own wiring jogs
on Metal4 beside each pin, up to 1.0 um inside its edge, and the abstract
writes it as obstruction that overlaps the inner part of the pin. The top's
global router, short of tracks in the channel, lays upper layers off their
tracks as a last resort, and the detailed router then came down 0.785 um
east of the pin, jogged west on Metal4 inside the engine and ended 0.155 um
from the obstruction. The engine's views now obstruct a 1.5 um band of Metal4
along its pin edge, with the layer's spacing left free on each side of every
pin, so the top can only reach a pin straight across the edge. The routed
top has no router marker after detailed routing and after the ECO.

Runs judged at global route
---------------------------

"Short" is the number of gcell edges short of tracks at the end of the
first global route. Setup is at slow after the global route's repair.

.. list-table::
   :header-rows: 1

   * - Layout
     - Short
     - Tightest area
     - Setup (ns)
     - Outcome
   * - ``runs/17_top_52.rst``
     - 4
     - 137% at (187, 1297)
     - +0.361
     - -2.353 after detailed route, 1 marker
   * - fitted wires, pin plan
     - 0
     - 138% at (201, 1297)
     - +0.100
     - +0.273 after detailed route, 1 marker
   * - and first gap 0.07 from the east end
     - 0
     - 136% at (907, 1297)
     - -0.585
     - dropped for timing
   * - first gap 0.07 from the gap before the FIFO
     - 2
     - 143% at (2405, 1067)
     - -0.120
     - dropped
   * - first gap 0.07 from both FIFO gaps
     - 0
     - 132% at (2779, 1081)
     - +0.250
     - +0.383 after detailed route, same marker at `rst_n`
   * - first gap 0.05 from both FIFO gaps
     - 28
     - 141% at (1239, 923)
     - -0.387
     - dropped
   * - band on Metal1 to Metal5, 6 um
     - global route stopped
     - 204% at (2635, 923)
     - 
     - the top lost its wires along the engines' edges
   * - band on Metal4, 6 um
     - 12
     - 132% at (2520, 1297)
     - -0.812
     - +0.483 after detailed route, no marker
   * - band on Metal4, 1.5 um
     - 6
     - 142% at (907, 1297)
     - +0.015
     - +0.456 after detailed route, no marker
   * - band only along runs of pins
     - 16
     - 143% at (907, 1297)
     - 
     - dropped
   * - TopMetal1 with no reserve
     - 25
     - 146% at (2376, 1297)
     - -0.594
     - dropped
   * - 150 rounds of rip-up
     - 16
     - 143% at (907, 1297)
     - +0.239
     - the router ends at round 25 with the same route
   * - wires kept to tracks
     - 58
     - 140% at (1253, 1427)
     - -2.641
     - dropped
   * - band 1.5 um, second gap 0.06 (chosen)
     - 1
     - 138% at (1239, 923)
     - -0.608
     - +0.318 after detailed route, no marker
   * - band 1.5 um, second gap 0.05
     - 12
     - 
     - 
     - dropped

The count of short edges moves by tens between layouts that differ in one
gap or in the engine's abstract, so we read the overflow maps rather than
the count: every layout with the first gap widened has its largest vertical
overflow at the spine's crossings near the track FIFO and over the bins'
pin edges, where only TopMetal1 crosses a memory. The router's own summary
of each of these routes states that every edge over its adjusted capacity
still has free tracks, which it reaches by laying upper-layer wires off
their tracks (GRT-9013). Keeping wires to their tracks left 58 edges short.

Chosen layout
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold
   * - global route, after repair
     - -0.608
     - +0.099
   * - antenna repair
     - -0.749
     - +0.102
   * - detailed route
     - +0.318
     - -0.035
   * - ECO round 1
     - +0.317
     - +0.139

The ECO now mends hold alone. Detailed routing lands 1.07 ns better than the
global route after antenna repair: the estimate is now pessimistic where
global route detours the sorter's crossings around the short edge and the
crowded mouths of the channels. The layout without the band landed within
0.31 ns.

Still open
----------

Both stand in ``signoff/pending`` with their figures:

- The first global route ends with 1 gcell edge short of tracks near
  (1238, 923) um, at the south channel's mouth by engine 3. The route gate
  (``tools/route_gate.sh``) fails on it. Detailed routing was started from
  it all the same, since the band that removes the router marker costs the
  spine those tracks, and no split of the spine judged here gave both.
- The gap of 1.07 ns between global and detailed route, on the safe side.

Not run on these layouts: a whole sign-off run of the intermediate layouts.
The clean-checkout run of the chosen layout is in ``runs/release_1.0.rst``.
