Savu-TF design review
=====================

The plan was reviewed against the requirements before design work began. Each
finding was shown by working a concrete case through the plan, by reading and
arithmetic. Findings R1 to R11 come from the first review, and the plan was
corrected for each. S1 to S3 come from a second review of the corrected plan,
and their fixes are specified in the Savu-TF interface.

A finding is closed when the run that covers it exists and passes. Bench runs
are named by their `test` argument. "RTL pass" means that the run passes on
the RTL in the sign-off bench check (recorded in the run records); runs on
netlists and layouts are planned where the row says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 19 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The filter compared a new candidate with kept entries only. A (score 5)
       is kept, B (3) shares four planes with A and clears it, and C (8)
       shares four planes with A alone and is kept. The output is {B, C}, but
       {B} with the plane-0 hits in the other order.
     - high
     - Pairwise rule on score, then seed index. Every windowed candidate is
       marked seen and compared with every seen entry, kept or not, in one
       cycle.
     - `test=dup` in both arrival orders and with ties, `test=random`
       against the pairwise model
     - RTL pass
   * - R2
     - A bin bucket was freed at dispatch while its transfer still read it.
       With the ring full, links wrote bucket t + 32 into addresses not yet
       read, so engines got foreign hits and a read met a write.
     - high
     - A bucket is freed in the cycle after its last read address is
       captured. A link writes bucket t only while (t − base) mod 2^16 < 32.
     - `test=stall` with the ring held full by a stalled track link, and an
       assertion on bin writes during a transfer
     - RTL pass
   * - R3
     - One kept vector served four store regions. A short bucket waiting
       about 90 cycles for another engine's full bucket had its kept bits
       overwritten by its engine's next bucket.
     - high
     - A kept vector for each store region, copied at the bucket's last
       decision. The filter stalls only when all four regions are held.
     - `test=stall` with mixed bucket sizes across engines and long
       track-link stalls
     - RTL pass
   * - R4
     - There was no coarse-time base after a reset or at the 16-bit wrap.
       After `rst_n` in mid-traffic, or with markers near 40,000 against a
       base of 0, hits were misfiled or the ring stepped through empty
       buckets or deadlocked.
     - high
     - Words are dropped until each link's first marker, the base is the
       earliest first marker, times compare modulo 2^16, and bad markers are
       link errors.
     - `test=edges` (wrap from 65,500, late link, bad markers), main reset
       in mid-traffic in `test=resets`
     - RTL pass
   * - R5
     - After `rst_n` alone, buckets reached the engines within about 13
       cycles while the image returned after 10 to 25, so they ran with
       default settings. `reg_rst_n` asserted just before the capturing edge
       mixed old and default image bits.
     - high
     - An image-valid flag holds the links and dispatcher in reset until the
       first capture. Image, toggle and status snapshot registers take a
       synchronous reset.
     - `test=resets`: each reset alone and both, at minimum length, from a
       random state, in every cycle of a transfer
     - RTL pass
   * - R6
     - Neither level met 52% in the drawn floorplan. Engines of 1,256 x 790
       µm came out at 59% and the top at 41%.
     - high
     - Engines of about 1,276 x 888 µm, E1 flush with the keep-out, spine
       channels with pin-side logic only, the rest in the southeast bay.
     - utilization script at both levels, global route without overflow in
       the spine channels
     - engine 51.5% in its sign-off run; top 51.9% at placement and 53.9%
       routed on a die sized by bisection (``runs/17_top_52.rst``); the
       top's global route ends with 4 gcell edges short of tracks over
       the first bin memory's pins, and detailed routing converges
   * - R7
     - The 120-cycle budget left out the queue's read latency. Loading and
       then seeding took 49 + 2 + 64 + 6 = 121 cycles.
     - medium
     - The first seed issues in the cycle of the last queue read, which
       gives 118 cycles.
     - `test=full` prints `engine_bucket_cycles`, held at 120 by a goal
     - RTL pass, 81 cycles at `SLOTS` = 6
   * - R8
     - One 32-bit header could not hold six counts of 0 to 8 (24 bits) and
       the 12-bit coarse time.
     - medium
     - The header carries the coarse time and an empty-plane mask. Bit 31 of
       a hit word marks the last hit of its plane.
     - `test=edges` with empty, one-hit and full planes
     - RTL pass
   * - R9
     - Early loading let the next bucket's context reach the last seeds of
       the previous one. Its last records took the next coarse time, and
       after a register write the new fractions and windows.
     - medium
     - Bucket context in two banks, with a bank bit on every seed.
       Configuration is sampled when a bucket's first seed issues.
     - `test=config`, changing fractions and windows between buckets under
       load
     - RTL pass
   * - R10
     - Registered valid and ready on the track bus lost records. The merger
       lowered ready three edges after `trk_last`, and up to three records
       in flight arrived after it had switched engines.
     - medium
     - A four-entry FIFO per engine at the merger, with `trk_credit`
       returned on each pop in place of ready.
     - `test=stall` with random track-link stalls and finished buckets in
       every engine
     - RTL pass
   * - R11
     - Functional traffic corrupted the port-B BIST pass. A hit written
       through port A made a good macro fail, and the macros allow no
       operation around a change of `BIST_EN`.
     - medium
     - In BIST mode the links are not ready and the rest is idle. `BIST_EN`
       stays high on both ports for the whole run, with `BIST_MEN` low on
       the port not under test.
     - `test=bist` with link traffic offered throughout, on the RTL and the
       netlist
     - RTL pass; passes on the final netlists in both levels' sign-off runs (gate-level `test=bist`, four start states)
   * - S1
     - A plane without hits could hang the block. With base 100 and every
       link at marker 100, plane 3 silent until 140 and the others at 132
       and stalled, a marker 140 held by the ring window would keep bucket
       100 from ever closing.
     - high
     - A marker is always taken, whatever the ring holds, and only hits
       stall. Links with no hits must still send markers.
     - `test=edges`, silent plane case
     - RTL pass
   * - S2
     - A synchronous reset taken from an asynchronously asserted reset could
       tear the image. `reg_rst_n` asserted in the setup window of an edge
       cleared the toggle and some image bits at one edge and the rest at
       the next, and the main domain captured a mix.
     - high
     - Image, toggle and status snapshot registers, and what feeds them,
       take a reset asserted and released through two flops of their own
       clock.
     - `test=resets` with `reg_rst_n` alone at every phase of an image
       transfer, and the crossings check
     - RTL pass; the top's sign-off crossings check passes on the routed netlist
   * - S3
     - Two context banks were too few when an empty bucket followed one
       still in the pipeline. With A, B, C queued and B empty, C's header
       took A's bank while A's last seeds were in flight, and A's last
       record got C's coarse time and region.
     - medium
     - A header is loaded into a bank only after the last seed that used it
       has been decided and its record and kept vector written. The loader
       stalls until then.
     - `test=banks`, full, then empty or seedless, then full buckets into
       every engine
     - RTL pass


Release 1.2: counter clear
--------------------------

The counter clear of release 1.2 changes the architecture, so its plan got
the same review before any design work: the requirements, the released
interface, plan and RTL of the register port, the configuration image and
the counters were worked through at their limits, errors, mode changes and
the sign-off rules. C1 is the change itself, and E1 to E5 are the findings.
Each is fixed in the Savu-TF interface, section "Counter clear (release
1.2)", and the Savu-TF plan, section of the same name.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 19 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The counters clear only on `rst_n`, so a count over an interval, or a
       check that a fault has stopped, needs a reset of the main domain that
       loses the hits and records in flight and restarts every engine.
     - medium
     - `CLEAR` (0x06) requests a clear of the 18 counters, made as an ECO on
       the routed top of release 1.1.
     - the patched bench's clear cases in `test=edges`, `config`, `resets`
       and `bist`; the ECO configuration's whole sign-off run
     - pass
   * - E1
     - A clear carried in the configuration image is lost. The image is sent
       only when it changes and a write during a transfer is carried only as
       its final value, so a request written twice sends nothing, and a
       self-clearing bit set again before its return to 0 was sent gives no
       change. A `CTRL` write also rewrites `BIST_RUN`.
     - high
     - The clear has its own four-phase request outside the image. A
       request written while one waits to be sent merges into it, and one
       written after that gets a clear of its own.
     - bench: a request written twice, one during an image transfer, one
       while another is pending, a clear during BIST that starts no BIST run
     - pass
   * - E2
     - A reset of one domain alone clears the counters unasked. With a toggle
       handshake, `reg_rst_n` alone returns the request toggle to 0 after a
       completed clear, and the main side sees a change and clears all 18
       counters.
     - high
     - Four-phase handshake: `reg_rst_n` returns the request to idle, and the
       main side drops its acknowledge without a clear. After `rst_n` the
       main side acknowledges the level that it finds without a clear.
     - bench: each reset alone while a request is pending, and `reg_rst_n`
       alone after a completed clear, at the minimum reset length
     - pass
   * - E3
     - A clear timed in internal cycles cannot be tested at the ports, and a
       done flag that crosses apart from the snapshot can arrive with a
       snapshot taken before the clear.
     - high
     - The interface states a window of 24 `reg_clk` cycles after the
       request's `reg_ack`, with one common cut for all 18 counters. The
       acknowledge returns inside the status snapshot, and `CLEAR_BUSY`
       falls only once it has arrived. The cycle priority of a clear over an
       event is an assertion in the patched RTL.
     - bench: events on every link around the window, a counter read in the
       access right after `CLEAR_BUSY` reads 0, a test-mode sweep of six
       requests through the snapshot handshake, which fails on a copy whose
       snapshot loads the request (``make eco-bench-case``), a clear while
       hits wait for the base; the assertion
     - pass
   * - E4
     - The ECO cannot keep every start cell in place if it starts from the
       filled database, or if its repair legalizes the whole design and
       resizes cells.
     - high
     - The ECO starts from the routed top before fill and fills again after.
       Every start cell is locked before any placement and kept out of the
       repairs, and the stage fails itself if a start cell moved or was
       removed.
     - the ECO configuration's `frozen` check and its goals of no cell moved
       or removed; the stage's own count
     - pass
   * - E5
     - An ECO configuration under its own name might carry targets that no
       lock holds.
     - low
     - The ECO configuration includes the locked `savu_tf` limits unchanged,
       and its own targets are goals on the `frozen` figures.
     - the ECO configuration's lock and goals checks
     - pass

The first review also noted that the macros' input hold times reach about
1 ns at the slow corner. This is not a fault of the plan. Area for hold delay
is left beside the macro pins, as described in the Savu-TF plan, section
"Memories".

Release 1.3: crossing repairs
-----------------------------

X1 to X4 are faults of the crossings between the register and the main
domain in the RTL of releases 1.1 and 1.2, each shown by a failing case of
the bench or of an assertion. Release 1.3 repairs them as an ECO, and the
Savu-TF interface, section "Resets", and the Savu-TF plan, section of the
same name, give the repaired design.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 19 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - X1
     - `reg_rst_n` alone cleared the image request toggle and loaded the held
       image with the reset image. With an odd number of transfers since the
       last register reset the cleared toggle was a new transfer, and the
       main side, which `reg_rst_n` does not reset, took the reset image at
       once.
     - high
     - The held image and its toggle keep their values through a register
       reset and take the main reset as the register domain sees it. No
       transfer starts while either reset holds the register side.
     - `test=crossings`: eight register resets after an odd and four after
       an even number of transfers, with buckets during and after each
     - pass
   * - X2
     - After `rst_n` the main side took only the level of the clear request
       that it found as served. A request queued behind one being sent, or
       written during `rst_n` while the snapshot still showed the earlier
       acknowledge, was sent after the release and cleared the counters
       again.
     - high
     - The main reset as the register domain sees it holds the pending flag
       low, so every request pending while `rst_n` is low is served by the
       reset.
     - `test=crossings`: two requests and `rst_n` at 35 offsets in
       functional and in test mode, and a request written during `rst_n` at
       10 offsets in each mode
     - pass
   * - X3
     - In test mode the register port acknowledges an access at the first
       edge after `reg_rst_n` rises, the edge at which the first snapshot
       after the reset is captured, and `reg_rst_n` had cleared the captured
       word, so the read returned 0.
     - medium
     - The captured status word and its acknowledge keep running through a
       register reset and take the main reset as the register domain sees
       it.
     - `test=crossings`: reads of `DROP0` and `STATUS` held over register
       resets of 2 to 10 cycles, and presented right after the release, in
       both modes
     - pass
   * - X4
     - `rst_n` cleared the status acknowledge's synchronizer at once while
       the snapshot's load enable took the synchronously asserted reset two
       edges later, so the snapshot could reload while the register side was
       capturing it.
     - high
     - Every synchronizer between the domains takes the reset of the logic
       that it feeds, or none.
     - an assertion in the RTL that no snapshot load happens while the
       register side's acknowledge differs from the request;
       `test=crossings` asserts `rst_n` at 400 times across the handshake
     - pass

Release 1.4: spine seam
-----------------------

L1 is a fault of the top's layout in releases 1.1 to 1.3, which sign-off's
DRC passed: it takes the kit's memories as black boxes and does not hold
their own shapes against their neighbours. The kit's decks, run on windows
of the GDS with the memories' layout in them, show it. Release 1.4 lays out
the top again with the fix, and applies both ECOs to it as before; the
Savu-TF plan, section "Spine", gives the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 19 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - The spine's two rows of memories abutted along the edges away from
       their pins, where each memory draws NWell and Metal4 up to its
       boundary and Metal2 within 0.03 µm of it. The kit's decks find the
       NWell (NW.b) and Metal2 (M2.b) spacing broken along every one of the
       four column pairs.
     - high
     - The rows stand 2.10 µm apart, the fewest horizontal track steps over
       the NWell spacing between nets (1.8 µm, NW.b1), and the seam is
       blocked on Metal1 to Metal4.
     - ``scripts/kit_drc.py`` on the engine's and release 1.4's GDS (the
       kit's main and extra decks around each memory), with its bad-input
       case of two abutted memories (``make kit-drc-case``)
     - pass
