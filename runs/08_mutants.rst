Mutants and coverage
====================

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and the benches must catch 26 and 14. Coverage passed at 90%
of lines and branches on both levels in every round.

.. list-table::
   :header-rows: 1

   * - Round
     - Top, all
     - Top, control
     - Engine, all
     - Engine, control
   * - first bench
     - 21 of 30
     - 16 of 20
     - 23 of 30
     - pass
   * - dense duplicates, tight time windows, test-mode clocking, long jumps
     - 23 of 30
     - 19 of 20
     - 
     - 
   * - leftover-hit buckets, clock gates opened by `scan_en`
     - 24 of 30
     - pass
     - pass
     - pass
   * - `reg_clk` locked to `clk` in the configuration test
     - 26 of 30, pass
     - pass
     - 
     - 

Each survivor of the first round was read, and the bench got a case for
every one that the ports can show. The dense duplicate buckets catch stuck
score bits and inverted clock-gate enables of the candidate list on every
engine. The tight time windows with fractions whose bits take both values
catch faults in the fine-time interpolation and the time compare. A section
in test mode clocks the block from `scan_clk` and catches a stuck clock mux
input. Coarse times that cross 4,096 and a jump of 28,000 catch faults in the
modulo compares and the ring's jump.

Reading the mutants also found two faults of the RTL, which were fixed on
their own merits. The engine's clock gates had their test enable on
`test_mode`, so in capture mode every gated register loaded every cycle and
test mode did not work as functional mode. They now open on `scan_en`. The
status snapshot could load the cleared counters in the first cycles of
`rst_n`, against the specification's first text. The specification now says
that a status read during `rst_n` returns either the values from before the
reset or the cleared ones.

Six survivors of the top's draw remain, and no test at the ports can see
them within the specification's rules:

- `u_repeat_eng0.bkt_credit_out` without reset reloads from its reset input
  on the first edge of the minimum reset.
- The candidate store's read enable high during a write gives a read that
  nothing uses.
- The status snapshot reloading while its handshake is busy cannot tear in
  RTL simulation.
- The BIST data polarity inverted in one engine inverts writes and compares
  alike.
- The synchronously asserted main reset held off changes only which of the
  two allowed values a status read returns during `rst_n`.
- `select_seed` without reset was proved equivalent in the first draw and
  left undecided under load in the third.

The top stays at 24 of 30 and is listed as pending. The design was not
changed to remove a mutant.

Locked clocks
-------------

The top's sign-off runs of the previous rounds left `u_cfg_sync.status_idle`
stuck at 1 alive: the status handshake then reloads the snapshot and toggles
its request every `clk` cycle. With the two clocks drifting through every
phase, the register side still saw each request and the counters stayed
fresh. The interface makes `clk` and `reg_clk` asynchronous, which includes
two clocks taken from one reference. The configuration test now ends with
`reg_clk` derived from `clk` at eight periods (59.3 ns, slower than its
50 ns limit), its edges on `clk`'s falling edges, sends 60 buckets (every
fourth one overflowing) and reads every counter. With the mutant the
register side samples the toggling request at one phase, sees no change,
and keeps the first snapshot: all six `OVERFLOW` counters read 64 to 82
short of the model, in the configuration test run on the mutant build that
the earlier sign-off run left. Without the mutant that run passes in 1.6 s. The top's whole sign-off run of
``runs/17_top_52.rst`` catches 26 of 30 (at least 26) and 19 of 20.

Four survivors of the draw remain, and the reasons above still hold for
them: `select_seed` and `bkt_credit_out` without reset, the candidate
store's read during a write, and the BIST data polarity of one engine. One
more, `u_bist_repeat_spine.addr_out` without reset, was set aside by the
sign-off command's rule for a RAM's idle pins.

Survivors at the macro pins
---------------------------

The sign-off bench stays at the ports, so it cannot count a check at a macro
pin. We read each survivor again against the specification. Two are caught
by the macro probe that runs beside the bench (``runs/19_bench_latency.rst``),
and two differ from the design only where no test can see them. The sign-off
function rerun of that record draws the same mutants and gives the same
figures, 26 of 30 and 19 of 20.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - `u_engine3.bist_cmd_port[2]` inverted (BIST data polarity)
     - Caught by the probe. March C- in the interface's BIST section starts
       with w0, so every address must see writes and reads of 0, 1, 0, 1, 0.
       The mutant writes 1 first at both macros of engine 3. Writes and
       compares are inverted alike, so the collars find no fault and no port
       shows it.
   * - `u_engine1.u_cand_store.u_collar.op_write` stuck at 1 (control draw)
     - Caught by the probe. It writes in every cycle of the march, also in
       read cycles, where March C- has one operation a cycle.
   * - Candidate store read enable high during a write
     - No test can tell. The specification sets no rule on the macro's read
       enable in a write cycle, and the kit's macro defines that case as a
       write-through read. The word it puts on the read data is the one just
       written, and the engine takes read data only for the reads that
       `track_out` asks for, so no output depends on it.
   * - `u_engine1.u_seed_gen.select_seed` without reset
     - No test can tell. The register loads `issue_valid & ~bucket_void` at
       every edge, and reset holds `issue_valid` at 0, so it is 0 from the
       first edge of the reset on. Before that edge its only reader, the
       interpolation stage, is held in reset by the same engine reset. The
       interface does not describe this register.
   * - `u_repeat_eng0.bkt_credit_out` without reset
     - No test can tell. It reloads from the engine's `bkt_credit`, which the
       same reset clears, so it is 0 from the first edge of the reset on. A
       credit pulse that is in the repeater when the reset falls reaches only
       the dispatcher's credit counters, which are in reset at that time. The
       interface does not describe the repeaters' outputs, and a check on
       this pin would fire only when a reset falls in the one cycle of an
       engine 0 credit pulse, which the bench cannot aim at from the ports.

