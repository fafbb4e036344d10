Savu-TF interface
=================

Savu-TF takes time-clustered hits from six telescope planes, sorts them into
buckets of one coarse time, finds straight tracks in each bucket with four
engines and returns one 64-bit record per track. This note gives what is seen
at the ports and registers of the top `savu_tf` and of the engine partition
`savu_engine`. A testbench and a reference model are written from it.

All times are in cycles of the clock named for the port. `clk` is the main
clock (7.407 ns), `reg_clk` the register clock (50 ns) and `scan_clk` the scan
shift clock (40 ns). `clk` and `reg_clk` are asynchronous to each other. A
transfer on a valid/ready link happens at a rising edge of `clk` at which both
valid and ready are high. Once valid is raised, the sender holds valid and
the data until the transfer. Ready never depends combinationally on valid.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - `clk`
     - in
     - 1
     -
     - main clock
   * - `rst_n`
     - in
     - 1
     - async
     - main reset, active low
   * - `hit<k>_data` (k = 0 to 5)
     - in
     - 32
     - clk
     - hit link word of plane k
   * - `hit<k>_valid`
     - in
     - 1
     - clk
     - word valid
   * - `hit<k>_ready`
     - out
     - 1
     - clk
     - link can take a word
   * - `trk_data`
     - out
     - 64
     - clk
     - track record
   * - `trk_valid`
     - out
     - 1
     - clk
     - record valid
   * - `trk_ready`
     - in
     - 1
     - clk
     - receiver takes the record
   * - `reg_clk`
     - in
     - 1
     -
     - register clock
   * - `reg_rst_n`
     - in
     - 1
     - async
     - register reset, active low
   * - `reg_req`
     - in
     - 1
     - reg_clk
     - access request
   * - `reg_write`
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - `reg_addr`
     - in
     - 8
     - reg_clk
     - word address
   * - `reg_wdata`
     - in
     - 32
     - reg_clk
     - write data
   * - `reg_ack`
     - out
     - 1
     - reg_clk
     - access done, one cycle
   * - `reg_rdata`
     - out
     - 32
     - reg_clk
     - read data, valid with `reg_ack`
   * - `scan_clk`
     - in
     - 1
     -
     - scan shift clock
   * - `test_mode`
     - in
     - 1
     - static
     - selects `scan_clk` for every flop
   * - `scan_en`
     - in
     - 1
     - scan_clk
     - shift enable
   * - `bist_mode`
     - in
     - 1
     - static
     - memory BIST mode
   * - `bist_done`
     - out
     - 1
     - clk
     - BIST finished
   * - `bist_fail`
     - out
     - 1
     - clk
     - some macro failed BIST
   * - `scan_in_top`, `scan_out_top`
     - in, out
     - 9
     - scan_clk
     - scan chains of the top logic
   * - `scan_in_eng<k>`, `scan_out_eng<k>`
     - in, out
     - 8
     - scan_clk
     - scan chains of engine k

Scan outputs are tied low in the RTL. The chains are stitched in the layout.

Hit links
---------

Each link carries the hits of one plane in time order. A word is a hit or a
time marker.

.. list-table::
   :header-rows: 1

   * - Bits
     - Hit (bit 31 = 0)
     - Marker (bit 31 = 1)
   * - 30:21
     - column
     - ignored
   * - 20:11
     - row
     - ignored
   * - 10:4
     - fine time
     - ignored (15:4 carry coarse time)
   * - 3:0
     - charge
     - coarse time 3:0

A marker carries the 16-bit coarse time `t` in bits 15:0 and opens bucket `t`
on its link. Every following hit belongs to bucket `t` until the next marker.
A link sends the marker of a coarse time before the hits of that time. A link
that has no hits must still send markers, because a bucket closes only when
every link has sent a marker later than it. A link can skip coarse times that
have no hits.

Coarse times are compared modulo 2^16. We write `d(a, b) = (a - b) mod 2^16`.
Time `a` is later than `b` when `1 <= d(a, b) < 2^15`.

Bucket sorting
~~~~~~~~~~~~~~

The sorter keeps, for each link k, the last good marker `L_k`, and for the
block the base `B`, the oldest bucket not yet freed. The ring holds the 32
buckets `B` to `B + 31`. Bucket `t` uses slot `t mod 32` of every bin memory.

1. After `rst_n` each link is in the drop state. A word taken in the drop
   state is dropped and counted in `DROP<k>`, except a marker. The first
   marker after a reset ends the drop state and becomes `L_k`. Later only a
   good marker (rule 3) ends it.
2. The first marker of each link after a reset is accepted as it is. Once all
   six links have one, the base is set once: `B = L_0`, then for k = 1 to 5,
   `B = L_k` if `d(L_k, B) >= 2^15`.
3. Later, a marker `m` is good when `m` is later than `L_k` and
   `d(m, B) < 2^15`. While the base is not yet set, a marker is good when it
   is later than `L_k`. A good marker replaces `L_k` and ends the drop state.
   A marker that is not good is counted in `LINKERR<k>` and puts the link in
   the drop state, or leaves it there. A marker is always taken, whatever the
   ring holds.
4. A hit on link k outside the drop state belongs to bucket `L_k`.

   - While the base is not yet set, or `32 <= d(L_k, B) < 2^15`, the hit is
     not taken: the link stalls until the base moves.
   - If `d(L_k, B) >= 2^15` the hit is dropped and counted in `DROP<k>`.
   - If the bucket already holds `SLOTS` hits of plane k, the hit is dropped
     and counted in `OVERFLOW<k>`.
   - Otherwise it is written to slot `n` of the bucket, where `n` is the
     number of plane-k hits the bucket held before it. Slot numbers follow the
     order of arrival on the link.

5. Buckets close in order. Bucket `t` (from `B` on, at most `B + 31`) closes
   once every `L_k` is later than `t`. A closed bucket with no hit at all is
   freed at once and never sent to an engine. Every other closed bucket is
   queued for dispatch.
6. A bucket is freed in the cycle after the address of its last bin read has
   been captured. The base moves past a freed bucket when it is the oldest.
   Freed buckets can leave the ring only in order.

`SLOTS` is 6. A stalled hit holds back the later words of its link, markers
too. A marker itself is never stalled by the ring.

Note that a link whose first marker after a reset lies behind the base
(possible only when the six first markers span 2^15 or more) has its hits
dropped until it sends a marker later than the base.

Dispatch and engines
~~~~~~~~~~~~~~~~~~~~

Closed buckets are sent to the engines in order of coarse time. The next
bucket goes to the next engine, in round-robin order after the last one used,
that has no transfer running and a free credit. An engine has five credits
after reset. It spends one for each bucket sent to it and gets it back when it
has read that bucket out of its queue. The order of dispatch is also the order
in which the tracks leave the block.

The engine holds the hits of the bucket, first-plane hit `f` and last-plane
hit `l` form seed `(f, l)` with seed index `f * SLOTS + l`, where `f` and `l`
are slot numbers. For each seed and each middle plane p = 1 to 4 with fraction
`F_p` (8 bits, from `FRAC`), the prediction is

   `pred_x = x_f + floor((x_l - x_f) * F_p / 256)`

for the column, the row and the fine time alike. The difference is a signed
11-bit value (8 bits for the fine time) and floor rounds toward minus infinity.

A hit `h` of plane p is in the window of the seed when
`|col_h - pred_col| <= WIN_COL`, `|row_h - pred_row| <= WIN_ROW` and
`|time_h - pred_time| <= WIN_TIME`. Its residual is
`|col_h - pred_col| + |row_h - pred_row|`. On each middle plane the seed takes
the in-window hit with the smallest residual, the lower slot on a tie. A seed
with no in-window hit on some middle plane is dropped. The score of a
candidate is the sum of its four residuals (at most 2,040 with 8-bit windows).

Two candidates of one bucket are duplicates when they use the same hit on four
or more of the six planes. A candidate is a track when no duplicate of it has
a lower score, or the same score and a lower seed index. The result depends
only on the bucket's hits and configuration, never on timing.

Configuration (`FRAC`, `WIN`) is taken by each bucket as a whole: every seed
of a bucket uses the image that the main domain held when the bucket's first
seed issued. A change reaches the main domain within 8 `reg_clk` cycles of
the write's `reg_ack`. Buckets that start within that time can use either
image, but never a mix.

Track link
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:52
     - coarse time, bits 11:0
   * - 51:42
     - column of the first-plane hit
   * - 41:32
     - row of the first-plane hit
   * - 31:22
     - column of the last-plane hit
   * - 21:12
     - row of the last-plane hit
   * - 11:0
     - score

Tracks leave in bucket order, and within a bucket in order of seed index. A
bucket without tracks sends nothing. `trk_valid` stays high with the same
record until `trk_ready` takes it. The block holds up to 256 records in its
track FIFO. When the receiver stalls long enough, the engines and then the
hit links stall, and nothing is lost.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The full workload has `SLOTS` straight tracks in every bucket, one hit each
on every plane. The sustained workload has three. Both are sent back to back
on every link with the track link always ready.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Limit
   * - `cycles_per_bucket`
     - sustained workload, cycles between retired buckets in steady state
     - 8
   * - `full_cycles_per_bucket`
     - full workload, cycles between retired buckets in steady state
     - 30
   * - `engine_bucket_cycles`
     - one full bucket alone, from the engine's first queue read to the
       filter's decision on its last seed
     - 120
   * - `bist_cycles`
     - from the `reg_ack` of the write that starts BIST to `bist_done`, in
       `clk` cycles
     - 8,000

A bucket is retired when its last record leaves on the track link. The engine
time is seen at the ports as follows. For a full bucket sent to an idle block,
the first queue read of the engine comes exactly `LAT_IN` = 8 cycles after
the transfer of the marker that closes the bucket, and the first record of
the bucket is offered on `trk_data` exactly `LAT_OUT` = 7 cycles after the
filter's decision on the last seed, with the track link ready. So
`engine_bucket_cycles` is the time from that marker to the first record, less
15.

A bin read reaches the engine's bucket queue in at most 5 cycles.

Register port
-------------

An access starts when `reg_req` is seen high while `reg_ack` is low. The
master holds `reg_req`, `reg_write`, `reg_addr` and `reg_wdata` until
`reg_ack`. The block raises `reg_ack` at the `reg_clk` edge that first
samples `reg_req` high and keeps it high for exactly one cycle, and
`reg_rdata` is valid in that cycle. A write takes effect in the register at
the edge that raises `reg_ack`. In the cycle after `reg_ack` the master
either lowers `reg_req` or presents the next access. Accesses never overlap,
so a read and a write never meet.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.
Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - `ID`
     - RO
     - 0x53565446
     - block identifier
   * - 0x01
     - `CTRL`
     - RW
     - 0
     - 0: `BIST_RUN`
   * - 0x02
     - `FRAC`
     - RW
     - 0xCD9A6633
     - 7:0 `F_1`, 15:8 `F_2`, 23:16 `F_3`, 31:24 `F_4`
   * - 0x03
     - `WIN`
     - RW
     - 0x00080404
     - 7:0 `WIN_COL`, 15:8 `WIN_ROW`, 23:16 `WIN_TIME`
   * - 0x04
     - `STATUS`
     - RO
     - 0
     - 0 `IMAGE_VALID`, 1 `BIST_DONE`, 2 `BIST_FAIL`, 3 `BIST_BUSY` (1 from
       the start of a run until `bist_done` rises)
   * - 0x05
     - `BIST_RESULT`
     - RO
     - 0
     - 15:0 fail flag per macro
   * - 0x06
     - `CLEAR`
     - WO, RO
     - 0
     - from release 1.2: write 0 `CLEAR_REQUEST`, read 0 `CLEAR_BUSY`
   * - 0x08 + k
     - `DROP<k>`
     - RO
     - 0
     - 15:0 words dropped on link k
   * - 0x10 + k
     - `OVERFLOW<k>`
     - RO
     - 0
     - 15:0 hits of plane k dropped beyond `SLOTS`
   * - 0x18 + k
     - `LINKERR<k>`
     - RO
     - 0
     - 15:0 bad markers on link k

The counters count in the main domain, saturate at 0xFFFF and clear on
`rst_n` and on a clear request of `CLEAR` (see "Counter clear (release 1.2)"
below). `STATUS`, `BIST_RESULT` and the counters are a snapshot of the main
domain that is renewed at least once every 16 `reg_clk` cycles. Bits that the
map does not list read 0.

The macro numbers in `BIST_RESULT` are: 0 to 5 the bin memories of planes 0
to 5, 6 and 7 the low and high halves of the track FIFO, and 8 + 2k and 9 + 2k
the bucket queue and the candidate store of engine k.

Counter clear (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 software can clear the 18 counters `DROP<k>`,
`OVERFLOW<k>` and `LINKERR<k>` without a reset. A write to `CLEAR` with bit 0
set is a clear request. A write with bit 0 clear does nothing, and the other
bits are ignored. A request clears the 18 counters and nothing else: hits,
buckets, records, the configuration image, `STATUS`, `BIST_RESULT` and the
BIST state are not changed, and no BIST run starts. The request does not travel in the
configuration image.

An event is a word that a counter counts: a dropped word, a hit beyond
`SLOTS` or a bad marker. Its date is a `clk` edge of its hit link, as the
table below gives. The sorter takes every marker, and every word in the drop
state, as it arrives, and a hit as it arrives unless rule 4 of "Bucket
sorting" holds it back. A held hit waits in the link's input register with
`hit<k>_ready` still high. The next word of the link, if it is transferred
while the hit is held, waits in a second register, and `hit<k>_ready` is low
from the cycle after that transfer until the held hit is taken. That word is
a marker or a hit of the same bucket, so it is never held in turn.

.. list-table::
   :header-rows: 1

   * - Word
     - Dated by
   * - taken as it arrives
     - the edge of its transfer
   * - held, with the next word of its link transferred while it is held
     - the edge before the one at which `hit<k>_ready` rises again
   * - that next word
     - the edge at which `hit<k>_ready` rises again
   * - held, with no word of its link transferred while it is held
     - an edge after its transfer and before the next transfer on its link,
       which the ports do not show

A held hit makes an event only when it waited for the base on a link whose
first marker lies behind the base, and is dropped once the base is set
(possible only when the six first markers span 2^15 or more). A hit held for
its bucket to enter the ring is always written. While no word follows such a
dropped hit, a cut that falls after its transfer can either clear its event
or count it.

For each request there is one `clk` edge C, after the `reg_clk` edge that
raises the request's `reg_ack` and at most 24 `reg_clk` cycles after it, at
which all 18 counters are cut together: every event dated at or before C is
cleared, and every event dated after C is counted. A counter that saturated
before C counts again from 0.

No request is lost, whatever the timing of the writes. A request written while
an earlier one still waits to be sent to the main domain merges into it, and
the one clear that serves both cuts after the later write's `reg_ack`. A
request written after the earlier one was sent gets a clear of its own, after
the earlier one's. Either way the cut that serves a request lies within that
request's own window.

`CLEAR_BUSY` reads 1 in every read acknowledged after the write's `reg_ack`
until the clear has been carried out and a snapshot taken after the cut has
reached the register domain. It falls at most 32 `reg_clk` cycles after the
write's `reg_ack`. Once a read of `CLEAR` returns `CLEAR_BUSY` = 0, every
later read of a counter returns a count from after the cut, up to the next
request. A counter read while `CLEAR_BUSY` is 1 can return the count from
before or from after the cut.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - a request pending at any time while `rst_n` is low
     - The reset clears the counters and serves the request. `CLEAR_BUSY`
       falls at most 32 `reg_clk` cycles after `rst_n` is released, and no
       further clear follows.
   * - `reg_rst_n` low while a request is pending
     - The request is either carried out, with its cut inside its window, or
       dropped. `CLEAR_BUSY` reads 0 after the release.
   * - `reg_rst_n` low with no request pending, also after a completed clear
     - The counters are not changed. `reg_rst_n` alone never clears them.
   * - request in BIST mode
     - The counters clear as in functional mode. BIST runs on unchanged, and
       `bist_done`, `bist_fail`, `STATUS` and `BIST_RESULT` keep their values.
   * - request in test mode with `scan_en` low
     - As in functional mode, with `scan_clk` as both clocks, except that
       `CLEAR_BUSY` falls at most 40 cycles after the write's `reg_ack`.

Configuration image
~~~~~~~~~~~~~~~~~~~

`CTRL`, `FRAC` and `WIN` are carried to the main domain as one image. A write
during a transfer of the image is kept and carried by the next transfer, so
the main domain always holds a set of values that the register domain held
at one time. `IMAGE_VALID` reads 1 once the main domain holds an image after
its last reset.

Resets
------

Both resets are asserted asynchronously and released through two flops of
their own clock. `rst_n` must be asserted at power-up, because it also sets
up the register side of the crossings between the domains. Each reset must be
held low for at least 8 `reg_clk` cycles (400 ns) while both clocks run. No
port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Result
   * - `rst_n` low
     - The main domain, the engines and the track FIFO are cleared. Records
       and hits inside are lost. `hit<k>_ready`, `trk_valid`, `bist_done` and
       `bist_fail` are low. The counters clear, and so does the register
       domain's copy of the status word.
   * - `rst_n` released
     - The main domain asks for the image again. The hit links stay not ready
       until the image has arrived, at most 10 `reg_clk` cycles later. Each link
       then drops words until its first marker (rule 1 above).
   * - `reg_rst_n` low
     - The register domain is cleared, except the image that it last sent and
       the status word that it captured from the main domain. `reg_ack` stays
       low, and a request is held until after the release. The main domain
       keeps running, and buckets use the image that it holds.
   * - `reg_rst_n` released
     - The reset values of `CTRL`, `FRAC` and `WIN` are carried to the main
       domain as a new image within 8 `reg_clk` cycles of the release, and
       later buckets use them. A status read right after the release returns
       the latest snapshot, which may be older than the reset.

No image transfer starts while either reset holds the register side. The main
reset reaches the register side through two `reg_clk` flops after the main
domain's reset synchronizer (in test mode it is the pin itself). Every
synchronizer between the domains takes the reset of the logic that it feeds,
or none, and each of these resets changes only at edges of its own clock, so
a reset of one domain never tears a word that the other domain is capturing.
The status snapshot is loaded only while its handshake is idle, and it never
reloads while a transfer is open, whatever the phase of the handshake at
which `rst_n` falls. During `rst_n` a status read therefore returns either
the values from before the reset or the cleared ones, never a mix within one
register.

An access presented in the first cycle after `reg_rst_n` rises is
acknowledged at the fifth `reg_clk` edge after the release in simulation, or
at the sixth when the release meets an edge. In test mode with `scan_en` low
it is acknowledged at the first `scan_clk` edge after the release, and a read
then returns the captured status word, which a register reset does not clear.
A hit offered in the first cycle after `rst_n` rises is taken once the image
has arrived.

Test and BIST modes
-------------------

`test_mode` and `bist_mode` are static. They may change only while both
`rst_n` and `reg_rst_n` are low, and never both high.

.. list-table::
   :header-rows: 1

   * - Mode
     - `test_mode`
     - `bist_mode`
     - Function
   * - func
     - 0
     - 0
     - normal operation
   * - bist
     - 0
     - 1
     - memory BIST at 135 MHz
   * - shift
     - 1
     - 0
     - every flop on `scan_clk`, chains shift while `scan_en` is high

In test mode every flop runs on `scan_clk`. With `scan_en` low the block
works as in functional mode, with `scan_clk` as both clocks, and `rst_n` and
`reg_rst_n` then act directly, without synchronization.

BIST
~~~~

While `bist_mode` is high the hit links are not ready, and the dispatcher,
engines and merger stay idle, so traffic offered on the links never reaches
a macro. BIST starts when `BIST_RUN` changes from 0 to 1 in the main
domain's image while `bist_mode` is high. `rst_n` clears the main domain's
`BIST_RUN`, so an image that returns with `BIST_RUN` = 1 after the reset
starts a run. BIST runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down
r1 w0; r0) on all 16 macros at once, first through port A of every macro,
then through port B of the 12 two-port macros. A run takes about 5,200
cycles. `bist_done` then rises and stays high until `rst_n` or the start of
another run. `bist_fail` is valid while `bist_done` is high and is 1 when any
macro failed. The fail flag of each macro reads in `BIST_RESULT`. A new
0-to-1 change of `BIST_RUN` starts another run. BIST destroys the contents
of every macro, so `rst_n` must be asserted before functional use. Outside
BIST mode `bist_done` and `bist_fail` are low.

Engine partition
----------------

The engine `savu_engine` is clocked by `clk` alone and reset by `rst_n`,
which the top drives from a register pipeline synchronous to `clk`. Every
port is registered inside the engine.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - `clk`, `rst_n`
     - in
     - 1
     - clock, synchronous reset from the top's pipeline
   * - `bkt_data`
     - in
     - 32
     - bucket bus word
   * - `bkt_valid`
     - in
     - 1
     - word valid
   * - `bkt_first`
     - in
     - 1
     - word is a bucket header
   * - `bkt_credit`
     - out
     - 1
     - one-cycle pulse: a bucket has been read out of the queue
   * - `trk_data`
     - out
     - 64
     - track record
   * - `trk_last`
     - out
     - 1
     - last transfer of a bucket
   * - `trk_empty`
     - out
     - 1
     - transfer carries no record (a bucket without tracks)
   * - `trk_valid`
     - out
     - 1
     - transfer valid, one cycle a transfer
   * - `trk_credit`
     - in
     - 1
     - each cycle with `trk_credit` high returns one credit
   * - `cfg_frac`, `cfg_win`
     - in
     - 32, 24
     - `FRAC` and `WIN` of the main domain's image
   * - `bist_en`
     - in
     - 1
     - BIST owns both macros
   * - `bist_cmd`
     - in
     - 5
     - 0 read, 1 write, 2 data polarity, 3 port B, 4 clear fail flags
   * - `bist_addr`
     - in
     - 8
     - BIST address
   * - `bist_fail`
     - out
     - 2
     - 0 bucket queue, 1 candidate store
   * - `test_mode`, `scan_en`
     - in
     - 1
     - scan control
   * - `scan_in`, `scan_out`
     - in, out
     - 8
     - scan chains

The bucket bus is push-only. A transfer of the top sends a header word with
`bkt_first` high (coarse time in bits 15:0, mask of empty planes in bits
21:16, other bits 0) and then the hits of the non-empty planes in the order
0, 5, 1, 2, 3, 4, each plane's hits in slot order. Bit 31 of a hit word is
set on the last hit of its plane, bits 30:0 are the hit. `bkt_valid` can be
low between words. The top sends a bucket only while it holds one of the
engine's five credits, so the engine's queue (256 words) never overflows.

The track bus sends one transfer per cycle at most, each spending one of four
credits that the engine holds after reset. Records of a bucket come in order
of seed index, with `trk_last` on the last one. A bucket with no track sends
one transfer with `trk_last` and `trk_empty` high. Buckets leave the engine
in the order they arrived.

At `SLOTS` = 8 the engine's first queue read comes 3 cycles after the
transfer of the header on the bucket bus, and the first record of the bucket
is offered on the track bus 4 cycles after the filter's decision on the last
seed. For a full bucket alone the decision comes 117 cycles after the first
queue read.

BIST commands reach the engine through the same register pipeline as the
top's macros. A command with bit 4 set clears the fail flags. A read expects
every data bit equal to the polarity bit. Its compare shows in `bist_fail`
from the fifth `clk` edge after the edge that takes the command at the
engine's pins, and the flag holds until a clear command or `rst_n`. A port-B
command does nothing at the single-port candidate store. `bist_en` is high
for the whole BIST run.
