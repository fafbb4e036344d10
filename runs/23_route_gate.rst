Top route gate and global-to-detailed correlation
=================================================

Stage reached: the top routed to GDS, with its first global route ending
with no gcell edge short of tracks and detailed routing landing within
0.02 ns of global route. Floorplan, engine and engine abstract are those of
``runs/21_top_closure.rst``; the engine's layout is unchanged (its final DEF
and abstract hash the same). Every idea was judged at global route in a build
of its own, and the chosen one was taken to GDS.

Starting point
--------------

The layout of release 1.0, rebuilt from a clean build folder, repeats its
figures exactly at four threads: the first global route ends with 1 gcell
edge short of tracks, 2,375 edges over the adjusted capacity by 2,961 tracks,
the tightest area 138% at (1238.5, 922.9) um; setup -0.608 ns after the
repair at global route, -0.749 after antenna repair and +0.318 after detailed
routing.

Where the route is crowded
--------------------------

The congestion report of the first route, summed by zone (edges over the
adjusted capacity, and by how many tracks), puts the vertical overflow in the
gaps between the memory columns and in the south channel, and the horizontal
overflow in both channels:

.. code-block:: text

   zone             V edges  V ovf  H edges  H ovf
   west gap              47     47        0      0
   2nd gap              127    193        1      1
   middle gap            44     44        0      0
   4th gap              283    538        2      2
   over bin2/5          120    120        4      4
   over fifo            126    126        0      0
   north channel         71     74      315    368
   south channel        267    375      438    547
   over south engines   117    203       51     76

The channels are 97 um (north) and 101 um (south) tall, and placement filled
them to 47% and 50% with cells, against 28% in the southeast bay. The one
edge short of tracks lay over `u_engine2`'s pin edge, where the south
channel's horizontal wires had spilled onto the Metal5 over the engine. The
router's log shows its overflow still falling when it stopped at its limit
of 50 rounds (3,102, 3,031, 3,010 tracks over the last three).

Runs judged at global route
---------------------------

"Short" is the count of gcell edges short of tracks at the end of the first
global route; "over" is the edges over the adjusted capacity and by how many
tracks. Setup is at the slow corner.

.. list-table::
   :header-rows: 1

   * - Layout
     - Short
     - Over
     - Setup after GR repair
     - Outcome
   * - release 1.0
     - 1
     - 2,375 / 2,961
     - -0.608
     - +0.318 after detailed route, 1.07 ns from global route
   * - spine gaps 0.07 0.08 0.46 0.25 0.14 (second and fourth gaps wider)
     - 69
     - 5,550 / 11,144
     - -0.401
     - dropped: the channels' horizontal overflow rose eightfold
   * - router limit 100 rounds
     - 0 (at round 52)
     - 2,248 / 2,896
     - -1.168
     - +0.139 after detailed route, 1.75 ns from global route after antennas
   * - routability-driven placement alone
     - 1
     - 2,375 / 2,961
     - -0.608
     - placement unchanged: without the global route's layer adjustments the
       placer's routes run over nowhere
   * - routability-driven placement under the layer adjustments
     - 0
     - 2,874 / 3,993
     - -0.392
     - +0.381 after detailed route, 0.87 ns from global route after antennas
   * - and a second repair round at global route (chosen)
     - 0 (at round 43)
     - 2,874 / 3,993
     - +0.675
     - +0.696 after detailed route, 0.02 ns from global route after antennas
   * - and the fourth gap 0.25 from the east end
     - 11
     - 3,357 / 4,333
     - +0.022
     - dropped

The gap shares only move the overflow between the channels and the gaps, as
in ``runs/21_top_closure.rst``. Making room in the placement does not lower
the overflow against the adjusted capacity, but takes the last edge below
the real track count, and the route converges at round 43, 7 rounds before
the router's own limit.

Why detailed routing beat global route
--------------------------------------

The worst paths after antenna repair in both routed trials ran through nets
that join a cell in the north channel to one in the south channel across the
track FIFO's two memories, where only TopMetal1 crosses a macro. Two of them:

.. code-block:: text

   net       pins                                     global route     detailed route
   _11190_   (3049, 1353) to (3049, 1017), 336 um     guides 1,426 um  wire 1,121 um
   _12653_   (3223, 1391) to (3225, 1005), 386 um     guides 1,253 um  wire   921 um

Each was driven by an `sg13g2_a22oi_1` into 0.20 to 0.26 pF, with a slew of
2.6 to 3.3 ns. The repair at global route judged these nets on the first
route, and the routes that close its session, laid into a crowded grid,
detoured round the memory pair further: the slack fell from the repair's
+0.251 to -0.392. Nothing repaired them after, and detailed routing found the
shorter way round. A second repair round on the re-routed estimate resized
345 cells (no buffers) and met setup at +0.675; detailed routing then landed
at +0.696.

Chosen layout
-------------

Placement routability-driven under the layer adjustments, the router's limit
at 100 rounds (the route reaches none short at round 43 either way), and up
to three repair rounds at global route while slow setup misses (two were
run). Figures from the flow's reports at four threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold
   * - first global route, before repair
     - -4.082
     - +0.049
   * - global route, repair round 1
     - -0.392
     - +0.100
   * - global route, repair round 2
     - +0.675
     - +0.100
   * - antenna repair
     - +0.678
     - +0.100
   * - detailed route (0 markers)
     - +0.696
     - +0.007
   * - ECO round 1 (0 markers)
     - +0.695
     - +0.136

Shift-mode hold on the routed wires
-----------------------------------

A sign-off run of the slack and electrical groups on this layout
(``signoff run signoff/savu_tf.toml --only slack,electrical``) failed one
item: hold in shift mode at the fast corner, -0.038 ns, on 7 endpoints
(0.111 ns in all). The paths are the crossings from the main domain into the
register domain's synchronizers (`u_cfg_sync.image_ask` to
`u_image_ask_sync.stage1` and two more) and `reg_wdata` into `u_reg_port`.
In shift mode scan_clk reaches the register domain through the delay cells
that the clock stage sets to the main tree's mean arrival, and the clock
stage repairs hold there on placement estimates. The ECO repairs the
functional mode alone, so the routed trees' drift (0.14 ns on these paths)
was never repaired; release 1.0 had passed at +0.031 ns.

A new stage after the ECO (``flow/savu_tf/eco_shift.tcl``) loads the shift
constraints on the routed design, repairs hold on the extracted wires with a
margin of 0.05 ns and routes the change. The flow's extraction reads the
fast hold of these paths at -0.088 ns before it, against sign-off's -0.038:
it inserted 582 hold buffers and resized 50 cells, and the router ended with
no marker and no antenna fault. Shift setup stays at +0.369 ns at slow.

Placed utilization 52.2% (682,468 um2 of cells), every floorplan item passes.
The engine stays at one repair round and the router's own limit: its global
route has no edge short and its detailed route lands within 0.16 ns.

.. image:: images/savu_tf_route_v1_1.png
   :width: 700

Not run on these layouts: whole sign-off runs of the trials. The sign-off of
the chosen layout is in ``runs/24_clean_signoff.rst``.
