Savu-TF plan
============

Savu-TF is the hit-to-track finder of the beam-telescope readout ASIC. It
takes time-clustered hits from six telescope planes, sorts them into buckets
of one coarse time, and finds the straight tracks in each bucket with four
identical engines. The surviving tracks leave in bucket order as 64-bit
records on one link. We build it in IHP SG13G2 at 135 MHz, with 16 SRAM
macros, memory BIST and full scan.

At the planned size an engine clears a full bucket of eight hits a plane in
at most 120 cycles, and the four engines together retire a full bucket every
30 cycles. Under the sustained workload of three hits a plane they retire a
bucket every 8 cycles. What is seen at the ports and registers, and the
exact meaning of each figure, is given in the Savu-TF interface.

Most sizes below are estimates and are marked as such. They are derived
again from the first synthesis with scan.

Levels and hierarchy
--------------------

The block has two levels. The engine is hardened once and placed four times
in the top.

=========  ==============  ============================  ====================  ==================================
Level      Module          Instances                     Signal layers         Power grid
=========  ==============  ============================  ====================  ==================================
top        `savu_tf`       1                             Metal1 to TopMetal1   TopMetal2 over TopMetal1 and Metal5
partition  `savu_engine`   `u_engine0` to `u_engine3`    Metal1 to Metal5      TopMetal1 over Metal5
=========  ==============  ============================  ====================  ==================================

Both levels use the ihp-sg13g2 kit and the modes `func`, `bist` and `shift`.

Clocks and modes
----------------

==========  ========  ==========  =================================================
Clock       Period    Modes       Drives
==========  ========  ==========  =================================================
`clk`       7.407 ns  func, bist  links, sorter, dispatcher, engines, merger, BIST
`reg_clk`   50 ns     func, bist  register port and register file
`scan_clk`  40 ns     shift       every flop, through the clock muxes
==========  ========  ==========  =================================================

`clk` and `reg_clk` are asynchronous to each other, and `scan_clk` to both.
In shift mode a clock mux (wrapper `clk_mux`) in front of each domain's tree
replaces `clk` and `reg_clk` by `scan_clk`. The muxes are selected by
`test_mode`, which is static. The engine has the single clock port `clk`,
and its shift-mode constraints name the clock on that port `scan_clk`. Clock
gates are the kit's `sg13g2_slgcp_1` behind the wrapper `clk_gate`.

The modes and the values of `test_mode` and `bist_mode` in each are given in
the Savu-TF interface, section "Test and BIST modes".

Data flow
---------

A hit enters on its plane's link and is written by the bucket sorter into
that plane's bin memory at the address {coarse time mod 32, slot}. When every
link has sent a marker later than a bucket, the bucket closes and joins the
dispatch queue. The dispatcher sends it to the next engine that holds a free
credit, over that engine's own 32-bit bus, as a header word and then the hits
plane by plane. The engine writes the words into its bucket queue, loads
them into its hit registers and tests every seed. Its surviving records go
back on the engine's track bus to the merger, which forwards them in
dispatch order through the track FIFO to the track link.

Top units
~~~~~~~~~

============================  =====  ==========================================================
Unit                          Count  Function
============================  =====  ==========================================================
`hit_port`                    6      input register and skid buffer of one link
`bucket_sorter`               1      last marker of each link, base, ring of 32 buckets, hit
                                     counts per plane and bucket, drop, overflow and link error
                                     counters
`bin_ram`                     6      one two-port macro, written on port A and read on port B
`dispatcher`                  1      queue of closed buckets, round-robin choice of engine, up
                                     to four transfers over the six bin read ports, dispatch
                                     order for the merger
`track_merger`                1      four-entry FIFO per engine, forwarding one engine until
                                     its `trk_last`
`track_fifo`                  1      two two-port macros as a 256 x 64 FIFO, and the track
                                     link's output register
`reg_port`, `cfg_sync`        1      register file in the `reg_clk` domain, image carried to
                                     the main domain by a toggle handshake, status snapshot
                                     carried back
`bist_ctrl`, `bist_collar`    1, 16  memory BIST (see BIST)
============================  =====  ==========================================================

SRAMs, clock gates, clock muxes, reset synchronizers and two-flop
synchronizers sit behind the wrappers `sram_2p_256x32`, `sram_1p_256x64`,
`clk_gate`, `clk_mux`, `rst_sync` and `sync_2ff`.

The sorter always takes a marker, whatever the ring holds, and only hits
stall. A plane without hits must still send markers. If the ring window could
hold back such a marker, the oldest bucket would not close and every link
would stall behind it.

A bin bucket is freed in the cycle after the address of its last read has
been captured, and not at dispatch.

Engine units
~~~~~~~~~~~~

================  ==============================================================
Unit              Function
================  ==============================================================
`bucket_queue`    word FIFO in one two-port macro, five full buckets (5 x 49 =
                  245 of 256 words)
`hit_loader`      loads the first plane, the last plane and then the middle
                  planes into the hit registers, each word two cycles after its
                  read address
`seed_gen`        one (first, last) pair of occupied slots a cycle, first slot
                  major, in order of seed index
`interp`          prediction of column, row and fine time on each middle plane
                  from an 8-bit fraction per plane
`window_match`    per middle plane, the in-window hit with the smallest
                  residual, the lower slot on a tie
`scorer`          sum of the four residuals, and the drop of a seed with an
                  empty middle plane
`dup_filter`      the candidate list (see Duplicate filter)
`cand_store`      one single-port macro in four regions of 64 records, one
                  region a bucket, each with its own kept vector
`track_out`       kept records of the oldest finished region in seed index
                  order, one for each credit it holds
================  ==============================================================

The bucket context (coarse time, configuration snapshot, store region) is
held in two banks, and each seed carries its bank bit. The next bucket loads
while the last seeds of the previous one are still in the pipeline. A header
is loaded into a bank only after the last seed that used that bank has been
decided and its record and kept vector written. The loader stalls until
then. Without this rule, an empty bucket between two full ones lets the third
header take the first bucket's bank while its last seeds are in flight. The
configuration is sampled when the first seed of a bucket issues.

Sizing parameter
~~~~~~~~~~~~~~~~

`SLOTS` is the number of hit slots per bucket and plane. It was planned at 8,
and 6 to 8 is accepted. It sets the hit registers (6 x SLOTS x 32 bits), the
window comparators (4 x SLOTS) and the candidate list (SLOTS² entries). The
first synthesis put every value over the planned size, and 6 came nearest,
so the design uses `SLOTS` = 6 (see "Measured sizes"). The budgets below are
derived for 8, the planned worst case, and hold with margin at 6.

Engine pipeline and cycle budgets
---------------------------------

With N hits on every plane an engine makes 1 + 6N queue reads (the header
and the hits) and tests N x N seeds. The first seed issues in the cycle of
the last queue read, because `window_match` reads the middle-plane registers
two stages later, just when the last word has landed. The next bucket starts
loading as soon as the last seed has issued. From seed to decision there are
six stages: seed select, interpolation, window compare, minimum select,
score and filter.

==============================  ===================================  ==================  =====
Case                            Per engine (cycles)                  Four engines        Limit
==============================  ===================================  ==================  =====
full bucket (N = 8) alone       49 reads, the last with the first    one engine only     120
                                seed, 63 more seeds and 6 stages:
                                49 + 63 + 6 = 118
full buckets, sustained         1 + 48 + 64 = 113                    113 / 4 = 28.3      30
three hits a plane, sustained   1 + 18 + 9 = 28                      28 / 4 = 7.0        8
==============================  ===================================  ==================  =====

The sustained counts take no credit for the last read sharing its cycle with
the first seed, and hold one cycle of margin each.

The rest of the block must keep up with the sustained workload:

- The dispatcher must deliver 19 words every 7 cycles (2.7 a cycle), which
  needs at least three transfers at once.
- The sorter takes 18 hits every 7 cycles, 0.43 a link and cycle.
- The track link carries 3 records every 7 cycles, and 8 every 28.3 cycles
  with full buckets.
- The candidate store serves the filter's writes first. A full bucket writes
  at most 64 records in 113 cycles, which leaves 49 cycles for the reads of
  `track_out`.

A bin read reaches the engine's bucket queue in 5 cycles. We count rising
`clk` edges from edge 0, at which the bin's macro samples its port-B read
enables (`B_MEN`, `B_REN`) high with the word's address:

#. Edge 1 registers the read data at the bin.
#. Edge 2 registers it in the dispatcher lane.
#. Edge 3 registers it in a repeater at the engine's pin edge.
#. Edge 4 registers it in the engine's input register.
#. Edge 5 is the one at which the queue's macro samples its port-A write
   enables (`A_MEN`, `A_WEN`) high with the word.

The latency of a word is the number of its last edge, and no word may take
more than 5. The bin's own address register, one edge before edge 0, is not
counted.

The bus is push-only. The dispatcher starts a bucket only with a credit, and
the engine returns `bkt_credit` when it has read the bucket out of its
queue, so no ready signal crosses the floor.

Duplicate filter
----------------

Two candidates of a bucket are duplicates when they share the hit on four or
more planes. A candidate survives when no duplicate of it has a lower score,
or the same score and a lower seed index. The rule is pairwise, and the result
depends only on the set of candidates.

The filter keeps one list entry per seed index with six slot indices, the
score, a seen bit and a kept bit (18 + 12 + 2 = 32 bits). Every candidate
that passes the windows is written to the list and marked seen. In the same
cycle it is compared with every seen entry of its bucket, kept or not:

- If a seen duplicate has a score lower than or equal to the new one, the new
  candidate is not kept.
- Every kept duplicate with a higher score loses its kept bit.

The list and the candidate input are registered, and compare, clear and write
close in one cycle. The next candidate sees the updated list. A candidate
that is kept on arrival writes its record to `cand_store` at its seed index.
When the last candidate of the bucket has been decided, the kept bits are
copied into that region's kept vector and the list is cleared.

The one-cycle filter gives the pairwise result because candidates reach it
in increasing seed index. `seed_gen` issues them in that order, and the
pipeline neither reorders nor skips ahead. For a candidate c and any
duplicate d there are two cases:

- d arrived earlier and has the lower index. d beats c when its score is
  lower or equal, which is the test made when c arrives.
- d arrives later and has the higher index. d beats c only when its score
  is strictly lower, which is the test that clears c's kept bit.

Candidate c is therefore kept after the last decision if and only if no
duplicate beats it. The comparison must include entries that have already
lost their kept bit, because a beaten candidate still removes the worse
duplicates that share its hits. The reference model computes the survivors
from the pairwise rule and does not copy the filter's steps.

Memories
--------

=================================  =====================================  =====  ================
Use                                Macro                                  Count  Size (µm)
=================================  =====================================  =====  ================
bin memories, one a plane          `RM_IHPSG13_2P_256x32_c2_bm_bist`      6      702.83 x 136.97
track FIFO, low and high halves    `RM_IHPSG13_2P_256x32_c2_bm_bist`      2      702.83 x 136.97
bucket queue, one an engine        `RM_IHPSG13_2P_256x32_c2_bm_bist`      4      702.83 x 136.97
candidate store, one an engine     `RM_IHPSG13_1P_256x64_c2_bm_bist`      4      784.48 x 118.78
=================================  =====================================  =====  ================

A bin holds 32 buckets of 8 slots (256 words). Every macro sits behind a
wrapper and keeps its functional pins free of any BIST mux.

Read data is registered in the first flop after the macro, placed at its
pins. The slow-corner Liberty gives an access of about 5.3 ns. With 0.22 ns
uncertainty and 5% OCV on the access (0.27 ns), 7.407 − 5.3 − 0.22 − 0.27 =
1.62 ns is left for the wire, the flop's setup and clock skew, so nothing may
stand between the data output and that flop.

The macros' input hold times reach about 1 ns at the slow corner. Every macro
input driven from a flop therefore needs hold delay, and area is left for it
beside the pins. The fast view of the macros is characterized at −55 °C,
against −40 °C for the cells, and we time hold with it as it is.

Timing budgets
--------------

Every clock has 0.22 ns setup and 0.05 ns hold uncertainty, and cells and
nets carry 5% OCV early and late. Port budgets count from the mean clock
arrival at the port registers.

=============================================  ======================================  ==============================
Ports                                          Outside                                 Inside
=============================================  ======================================  ==============================
hit links, in and out                          3.3 ns (receivers adjoin)               7.407 − 3.3 = 4.107 ns
track link, in and out                         2.6 ns (serializer adjacent)            7.407 − 2.6 = 4.807 ns
register port                                  40% of 50 ns = 20 ns                    30 ns
test pins on `clk` (`bist_done`, `bist_fail`)  40% of 7.407 ns = 2.963 ns              4.444 ns
every port in shift mode                       40% of 40 ns = 16 ns                    24 ns
engine ports, in and out                       60% of 7.407 ns = 4.444 ns in the top   40% = 2.963 ns in the engine
=============================================  ======================================  ==============================

Engine ports are registered on both sides. The top's repeater register
stands at the engine's pin edge. Most of the top's 4.444 ns is spare, and the
engine's 2.963 ns covers the path from its pin to its first register. The
top's clock tree gives the engine clock pins the early arrival that the
engine's timing view asks for, so that the engine's registers and the top's
repeaters see one clock.

Crossings between `clk` and `reg_clk`, and the asynchronous resets, are bound
by `set_max_delay -ignore_clock_latency` of 7.4 ns with `set_false_path
-hold`. One `clk` period is enough for the image and status data to settle
before the toggle has passed its two synchronizer flops. A multicycle or
false path inside one clock needs a proof or a testbench assertion.

Resets
------

`rst_n` resets the main domain and `reg_rst_n` the register domain. Each is
asserted asynchronously and released through `rst_sync`, two flops of its own
clock. Every top unit and every engine then takes the main reset through a
pipeline of two flops of its own, placed beside it, so the release reaches
each unit from a short local tree. All pipelines have the same depth, so
every unit leaves reset on the same edge and no port takes a transfer while
the logic behind it is still in reset. In test mode every reset pipeline and
synchronizer passes its reset pin straight through, because its flops are
scan flops and would otherwise reset the logic while the chains shift.

In shift mode `rst_n` thus reaches every register of both levels from its
pin, under the 7.4 ns bound of the reset paths. The engine's timing view
times its `rst_n` pin against the engine's clock, as in func, where the
top's reset pipeline drives it, so the top's run does not see the engine's
reset tree behind the pin. The top's part is therefore budgeted at 5.08 ns
to each engine's pin (``constraints/savu_tf/shift_engine_reset.sdc``; the
engine's tree and recovery took 2.09 ns at the slow corner), the top's
shift-mode repair on the routed wires rebuilds the reset pin's net under
that budget, and flat timing judges the whole path
(``runs/25_shift_reset.rst``).

The crossings in `cfg_sync` take resets that are asserted and released
through two flops of the clock of the logic that they reset, and every
synchronizer takes the reset of the logic that it feeds, or none:

- On the main side the image acknowledge and ask, the status snapshot's load
  enable and toggle, and the synchronizers of the image request and the
  status acknowledge take `srst_n`, the main domain's synchronously asserted
  reset.
- On the register side the held image (`image_hold`), the image request
  toggle, the synchronizers of the image acknowledge and ask, the captured
  status word (`status_reg`) and the status acknowledge take
  `reg_main_srst_n` (`srst_main_reg_n` in the top). This is the main reset
  as the register domain sees it, `rst_main_n` from the main domain's
  `rst_sync` passed through the two `reg_clk` flops of `u_srst_main_reg` (in
  test mode the pin itself).
- The synchronizers of the status request and the clear request have no
  reset, so each side finds the other's level when its own reset ends.

These resets change only on their own clock's edges. A reset asserted in the
setup window of an edge therefore cannot clear the toggle and part of a word
at one edge and the rest at the next, and the other domain cannot capture a
torn word. The snapshot reloads only while its handshake is idle, and the
acknowledge that the main side compares is reset together with the toggle,
so the snapshot never reloads while a transfer is open, whatever the phase
of the handshake at which `rst_n` falls. An assertion in the RTL checks that
the register side has captured every transfer before the next load.

`reg_rst_n` alone leaves the held image, its toggle, the captured status word
and its acknowledge as they are. The main side is not reset with them, and it
would take a cleared toggle as a new transfer and see the acknowledge move
back. The main domain therefore keeps its image, and buckets use it, until
the release, and a read right after the release returns the latest snapshot,
which may be older than the reset. `reg_srst_n` sets `image_fresh`, and
`image_start` waits for both `reg_srst_n` and `reg_main_srst_n`, so no image
transfer starts while either reset holds the register side. The reset values
of `CTRL`, `FRAC` and `WIN` then leave as a new image.

`reg_main_srst_n` sets up the register side of the crossings, so `rst_n`
must be asserted at power-up. It clears the held image, the toggle, the
image's two synchronizers into the register domain, the captured status word
and its acknowledge, and it holds the clear's pending flag low (see "Counter
clear (release 1.2)").

The main domain holds an image-valid flag that `rst_n` clears and the first
image capture sets. Until it is set the hit links and the dispatcher count as
in reset. After either reset ends, the full image is carried to the main
domain again, so both domains agree.

Each reset must be held for at least 8 `reg_clk` cycles (400 ns) while both
clocks run. The slowest clearing is in the register domain, where
`reg_srst_n` and `reg_main_srst_n` reach their registers at the third
`reg_clk` edge (150 ns). In the main domain the status snapshot needs three
`clk` edges and the engine reset pipeline a few more, well under one
`reg_clk` cycle. The 8 cycles (54 `clk` cycles) cover both with more than a factor of
two. The testbench applies resets of this minimum length.

BIST
----

`bist_ctrl` runs March C- (10N operations, N = 256) on all 16 macros at once
at 135 MHz. It runs first through port A of every macro, then through port B
of the 12 two-port macros. The run takes 2 x 10 x 256 = 5,120 operations plus
the pipeline, about 5,200 cycles. The start travels from the register port
to the main domain with the image, within 8 `reg_clk` cycles (54 `clk`
cycles). From the write's acknowledge to `bist_done` we expect about
5,250 cycles against the limit of 8,000.

The structure is as follows:

- The controller sends only the operation, the address and the data polarity.
- A register pipeline of the same depth carries them to every macro,
  including the engines' macros and those placed on the far side of the
  keep-out. All macros run in step.
- A `bist_collar` at each macro drives its BIST ports, expands the data
  locally, compares the registered read data one cycle later and keeps a
  sticky fail flag.
- `BIST_EN` is held high on both ports of every macro for the whole run,
  with `BIST_MEN` low on the port not under test, because the macros allow no
  operation in the cycle around a change of `BIST_EN`.

While `bist_mode` is high the links are not ready and the dispatcher, engines
and merger stay idle. No functional access then reaches a macro during the
port-B pass. BIST destroys the memory contents, and the main domain must be
reset before functional use. Done, fail and the per-macro flags are
described in the Savu-TF interface, section "BIST".

Scan
----

Every flop is a scan flop. The chains are stitched by location after the
first global placement and follow these rules:

- A chain holds at most 800 flops.
- A chain stays within one clock domain, because the `clk` and `reg_clk`
  trees are built apart and their skew is not balanced in shift mode.
- A chain never ends on the first stage of a synchronizer, because that
  output can be metastable in functional mode and would reach a port
  directly.
- Each engine has 8 chains on its own ports. The top has 9, eight for the
  main domain and one for the `reg_clk` domain.
- `scan_en` is driven through a buffer tree.

Eight chains give 6,400 flops a level. In an engine the hit registers
(1,536 bits), the candidate list (64 x 32 = 2,048 bits) and the kept vectors
(4 x 64 = 256 bits) make 3,840 flops before the pipeline and port registers,
which leaves room within 6,400 (estimate). At `SLOTS` = 6 the engine holds
3,533 flops, 442 a chain. The top holds 6,131 flops on `clk` and 469 on
`reg_clk` (first synthesis), so its main domain needs eight chains of at most
767 flops, and the ninth holds the `reg_clk` domain. The scan ports exist in the RTL with their
outputs tied low, so that RTL, LEF and netlist agree.

Counter clear (release 1.2)
---------------------------

Release 1.2 adds the counter clear of the Savu-TF interface, section
"Counter clear (release 1.2)". It is made as an ECO on the routed top of
release 1.1, whose RTL, bench, constraints and flow stay as they are, so
that make still rebuilds release 1.1. The RTL and bench changes are patches
in ``eco/``, which make applies to a copy in ``build/eco``, and the layout
change is a stage of its own on the routed top before its fill. The engine
does not change.

The new logic sits beside the logic that it extends:

- `reg_port` decodes a write of `CLEAR` with bit 0 set into a one-cycle
  request, and reads `CLEAR_BUSY` at address 0x06.
- `cfg_sync` holds the handshake. On the register side a pending flag takes
  the request, and a request flag carries it to the main domain. A write
  while the flag is pending merges into it. On the main side the request
  passes a `sync_2ff` without reset, and the acknowledge flop follows it.
  The clear is the cycle in which the synchronized request is high and the
  acknowledge still low.
- The acknowledge returns to the register domain inside the status
  snapshot, as one more bit loaded and captured with it. A snapshot that
  shows the acknowledge therefore also holds the cleared counters, and
  `CLEAR_BUSY` (pending or request) falls only once such a snapshot has
  arrived.
- `bucket_sorter` gives the clear priority over the event registered in its
  cycle, on all 18 counters alike. An assertion in the patched RTL checks
  that every counter reads 0 in the cycle after a clear.

The handshake is four-phase, so a reset of either side returns it to idle.
`reg_rst_n` clears the pending and request flags, and the main side then
drops its acknowledge without a clear. The request rises again only once a
snapshot shows the acknowledge low. `rst_n` clears the counters, and its copy
on `reg_clk` (`reg_main_srst_n`) holds the pending flag low, so every request
that is pending at any time while `rst_n` is low is served by the reset. After
`rst_n` the main side takes the level that it finds in the first cycle after
its reset as acknowledged, without a clear, because the reset has just
cleared the counters. This reuses the image's armed flag, and no further
clear follows the release.

The window of the interface is derived from the snapshot's round trip. A
snapshot is loaded while its handshake is idle, and a load is captured in the
register domain three `reg_clk` edges later, so a value of the main domain
reaches the register domain at most about 6.5 `reg_clk` cycles after it was
set (three edges to capture, three `reg_clk` edges and three `clk` edges
for the previous transfer to finish). A request sent at once is cleared
within one `reg_clk` cycle of its `reg_ack`. A request that waits behind
one just sent waits for that one's acknowledge to arrive (7 cycles), its
request to fall (1), the acknowledge to fall and arrive (7) and its own
send (1), and is then cleared within one more cycle, about 18 cycles in all.
The interface states 24 cycles for the cut and 32 for `CLEAR_BUSY`, which
adds the 7 cycles of the acknowledge's return. The bench measures both. In
test mode one clock serves both domains, so each step of the snapshot
handshake costs a whole register cycle. A request written in the access
right after another's then has `CLEAR_BUSY` falling up to 38 `scan_clk`
cycles after its own `reg_ack` (a read sees 0 at 39), and the interface
states 40. The cut stays inside its 24-cycle window.

Every event reaches its counter through the hit port's output register, the
sorter's take and the event register, the same depth on every link, so the
counters' common cut is one common edge at the ports. A clear acts at least
two `clk` edges after the request flag rises, which is one `reg_clk` cycle
after the edge that raised `reg_ack`, so every event transferred before that
edge is counted before the cut.

The ECO adds seven scan flops: three in the register domain and four in the
main domain. Each joins the scan chain of a neighbouring flop of its own
domain in `cfg_sync` (chains of 788 and 469 flops, which stay under 800) and
a leaf of its own domain's clock tree that drives fewer than the library's
eight loads. Every counter flop gets an AND gate in front of its data pin
with the clear, active low, as its other input, and the clear is buffered to
the 288 gates by the stage's own repair. The counters and `cfg_sync` lie
together in the southeast of the die, beside the register port's pins, so
the new logic is local.

Release 1.3
-----------

Release 1.3 is release 1.2 with the resets of the crossings as "Resets"
gives them, made as a further ECO on the top of release 1.2. The ECO touches
only `cfg_sync` and the top's reset logic, where `u_srst_main_reg` adds two
`reg_clk` flops. The engine does not change.

Floorplan
---------

The die is a 3:2 rectangle of about 3,245 x 2,164 µm. The keep-out for the
chip's process and temperature monitor takes one fifth of the width and one
third of the height (about 649 x 721 µm) at the northeast corner, on all
layers. The top's macros form a horizontal spine across the die, with two
engines above it and two below it. Coordinates are estimates.

::

   y 2164 +---------------+--+---------------+-----------+
          | E0 (R0)       |  | E1 (R0)       | keep-out  |
          | pins south    |  | pins south    | 649 x 721 |
          |               |  |               +-----------+ y 1443
          |               |  |               | strip     |
   y 1276 +---------------+--+---------------+-----------+
          | north channel: hit ports 0-2, lanes E0 E1         |
   hit -> | bin0 FS    bin1 FS    bin2 FS    fifo_hi FS       | -> trk
          | bin3 N     bin4 N     bin5 N     fifo_lo N        |
          | south channel: hit ports 3-5, lanes E2 E3         |
   y  888 +---------------+--+---------------+-----------+
          | E2 (MX)       |  | E3 (MX)       | SE bay    |
          | pins north    |  | pins north    | 649 x 888 |
   y    0 +---------------+--+---------------+-----------+
          x 0          1280 1320          2596        3245

Spine
~~~~~

The two macro rows stand back to back, 2.10 µm apart, with their pins facing
outward into a logic channel of about 50 µm on each side.
The spine is 2,164 − 2 x 888 = 388 µm high, of which the rows take 2 x
136.97 = 274 µm and the channels about 57 µm each. A channel holds only what
must sit at macro or engine pins:

- read data flops and write-side registers of the bins and the FIFO,
- BIST collars and hold buffers,
- dispatcher lanes, repeater registers and the hit ports.

Each channel lies against the pin edges of two engines, so the bucket and
track buses stay short. Bin read data for the far side and the FIFO halves
cross the spine through the gaps between macros. Repeater registers and lanes
are held near their engines by region constraints.

The memories' edges away from their pins carry NWell and Metal4 up to the
macro boundary and Metal2 within 0.03 µm of it, so rows that abut break the
kit's NWell and Metal2 spacing (rules NW.b and M2.b of the kit's design
rules). The seam between the rows is the fewest horizontal track steps (5 x
0.42 µm) that clear the NWell spacing between nets (1.8 µm, rule NW.b1),
which clears every metal spacing too. It lies inside both rows' 6 µm halos,
so no cell or row stands in it, and it is blocked on Metal1 to Metal4, so no
wire runs in it either, as none did between abutted rows. The south row
keeps its place and the north row moves up by the seam, since the south
channel is the more crowded (``runs/30_spine_seam.rst``). Sign-off's DRC
takes the kit's memories as black boxes and passed the abutted rows;
``scripts/kit_drc.py`` runs the kit's main and extra decks on a window
around each memory, with its layout, at both levels.

Over a memory only TopMetal1 runs north to south, about one track in each
7.2 µm gcell, so every other crossing of the spine needs a gap. The bucket
sorter's shared state serves the hit ports of both rows at the west end, so
the first two gaps are 52 and 45 µm (0.07 and 0.06 of the spine's spare
width), the middle gap, which holds the logic that serves both rows, takes
0.52, and the gaps on both sides of the track FIFO 0.175 each. The hit link
pins face their own channel and the strip beside their engine, never a
memory. The reasons and the global routes that chose these shares are in
``runs/21_top_closure.rst``.

The channels carry every east-west wire of the spine, so the top is placed
for routes as well as for wire length and timing: the placer judges
crowding by routes under the global router's layer adjustments and makes
room where they run over. Nets that join the two channels round a memory
pair detour further once routed than placement foresees, so the repair at
global route runs again on the re-routed estimate while setup misses, and
the shift mode's hold, whose crossings between the domains move as the
trees are routed, is repaired once more on the routed wires. The runs are
in ``runs/23_route_gate.rst``. The same session on the routed wires
rebuilds the reset pin's net to the engines under their shift-mode budget
(see "Resets").

Engines and bays
~~~~~~~~~~~~~~~~

The engines are about 1,276 x 888 µm each. E0 and E1 are placed R0 with
their pins on the south edge, E2 and E3 MX with their pins on the north edge.
E1 lies flush with the keep-out, and the engines of a row are 40 µm apart in
a plain channel. In width, 2 x 1,276 + 40 + 649 = 3,241 µm of the 3,245 are
used.

The southeast bay (about 649 x 888 µm) and the strip under the keep-out
(about 649 x 167 µm) hold the rest of the top logic: sorter counters and
closing, the dispatcher's queue and credits, merger control, the register
port, `bist_ctrl`, the clock muxes and the scan and test pins.

Inside an engine both macros lie along the edge away from the pins as a
facing pair. The queue (R0) is outermost and the store (MX) below it, and the
two share one pin channel between them. The hit registers, the window array
and the filter lie between the pair and the pins.

Macros are placed N or FS only, because their signal pins are on Metal2
along one long edge. Their supply pins run on Metal4 and are crossed by
Metal5 straps.

Pins
~~~~

================  ==============================================================
Edge              Ports
================  ==============================================================
west              hit links 0 to 2 into the north channel, 3 to 5 into the
                  south channel
east              track link, at the spine's end below the keep-out
south             clocks and resets, register port, test and scan pins, below
                  the southeast bay
engine            every engine port, on the edge facing the spine
================  ==============================================================

Outline at 52% utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is counted at both levels as standard cells plus macros over the
level's placeable area. At the top that area is the core less the engines
and the keep-out. All areas here are estimates.

- The engine macros take 702.83 x 136.97 + 784.48 x 118.78 = 96,267 +
  93,180 = 189,447 µm².
- An engine needs (400,000 + 189,000) / 0.52 = 1.13 mm², which we draw as
  1,276 x 888 µm (1.133 mm²).
- The top macros take 8 x 96,267 = 770,133 µm².
- The top needs (280,000 + 770,000) / 0.52 = 2.02 mm².
- The keep-out takes 1/15 of the die, so the die needs
  (4 x 1.133 + 2.02) x 15 / 14 = 7.02 mm², or 3,245 x 2,164 µm at 3:2.

The cell areas rest on the planned cell counts at about 22 µm² a cell. The
outline is derived again from the first synthesis with scan, plus 15 to 20%
for the growth that the clock tree and repair bring, so that both levels
land at 52%. If the channels then cannot hold their logic at global route,
the floorplan is redesigned and the target stays.

Power
-----

The block has one supply pair, VDD and VSS. The macros' VDDARRAY is tied to
VDD. The engine's supply pins are its TopMetal1 straps, which the top joins
from its TopMetal2 straps.

The static drop limit of 3% is shared between the levels, because their
drops add:

- at most 2.0% in the top, fed at the TopMetal2 strap ends on the west and
  east die edges,
- at most 1.0% inside an engine, counted from its pins.

TopMetal2 runs horizontally. The straps in the upper third end at the
keep-out and are fed from the west edge only, which puts E1 furthest from
its feed.

Both levels are checked in functional mode and in BIST mode, where all 16
macros run at once and draw more current than in functional mode.

Routing layers
--------------

The engine routes signals on Metal1 to Metal5 and has its grid on Metal5
and TopMetal1. The top routes signals on Metal1 to TopMetal1 and uses
TopMetal2 for power.

Planned size
------------

At `SLOTS` = 8 an engine is about 18,000 cells and the top about 13,000,
which gives 4 x 18,000 + 13,000 = 85,000 cells in all (estimates). At 6
slots the hit registers shrink by a quarter and the candidate list from 64
to 36 entries.

Measured sizes
--------------

The first synthesis, before scan, gave these kit cell counts (macros aside).
The run records keep the details.

=======  ============  ============  ===============================
`SLOTS`  Engine cells  Engine flops  Whole block (4 engines and top)
=======  ============  ============  ===============================
6        21,121        3,519         about 112,000
7        24,071        4,104         about 124,000
8        27,209        4,747         about 136,000
=======  ============  ============  ===============================

The top is about 27,500 cells and changes little with `SLOTS`. Its bucket
sorter (about 9,300 cells, most of them the count array) and the track
merger (about 5,200) are the largest units. With `SLOTS` = 6 the corrected
estimate is an engine of about 21,000 cells, a top of about 27,500 and
about 112,000 in all, before scan and repair. Scan and the tree and repair
growth (15 to 20% on this kit) come on top. The outline is derived again
from these figures. No function was cut or padded to meet the planned
size.

The sign-off limits carry a `cells` figure for each level, 36,000 for the
engine and 26,000 for the top. These are the specification's allowance on
synthesized size, twice each level's estimate, because synthesis settings
alone move the count by about half. The size check then allows 1.5 times
the figure. They are not the planned size, which the corrected estimates
above give.

At `SLOTS` = 6 a full bucket is six hits a plane. An engine clears it alone
in 1 + 36 reads plus 35 more seeds and 6 stages, 78 cycles, and the bench
measures 81 because the bus brings the first hit three cycles after the
header. Four engines retire a full bucket every 73 / 4 = 18.3 cycles.

Derived outline
---------------

The outline below is derived from the frozen design, and the die area is the
figure that a goal can hold.

- Engine: 421,000 um2 of cells after scan, tree and repair (synthesis 21,054
  cells plus 12% growth) and 189,447 um2 of macros, over 52% of the core,
  give a core of about 1,230,000 um2. With the core at 0.696 of its width in
  height and 8 um margins the engine is 1,344.64 x 942.09 um, 1,266,785 um2.
  Routed, it is at 51.7%.
- Top: 679,669 um2 of planned cells (the synthesized cells with their scan
  twins, 611,213 um2, plus 11.2% for placement's repair, which added 10.7%
  in the run below) and 770,133 um2 of macros, over 52%, need a placeable
  area of 2,788,081 um2. The placeable
  area is the core (10 um margins) less the four engines of
  1,344.8 x 945.44 um and the keep-out, which is one fifth of the width by
  one third of the height. With the die at 3:2 and its width W, that is
  (W - 20)(W / 1.5 - 20) - 5,085,711 - (W / 5 - 10)(W / 4.5 - 10) um2, and
  the floorplan solves it for W by bisection: the die is
  3,580.64 x 2,386.28 um, 8,544,410 um2 (3:2 within 0.01%), with a keep-out
  of 716.56 x 795.43 um, engine E1 flush with it, a west margin of 124 um
  beside E0 and E2, and a spine of 472 um between the engine rows. With
  rows and sites rounded, the placeable area is 2,785,149 um2, and the top,
  with 676,439 um2 of placed cells, is at 51.9% at placement and
  53.9% routed, in the run of ``runs/17_top_52.rst``.
- The earlier outline, 3,646.88 x 2,431.64 um at 47.0%, came from growth
  steps that overshot the needed area by 7%. A die sized for 52% in an
  earlier flow lost 10 ns at global route; with the present flow (repeater
  strips, the widened middle gap and ECO rounds on fresh extraction) the
  52% die meets timing at global route and after routing.
