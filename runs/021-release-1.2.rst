Release 1.2: the bench's timer clock ratio and the grade signed off
===================================================================

The bench now takes the number of ``clk`` cycles in one ``tmr_clk`` cycle
from the two clock periods, the hold check extracts the layout as the
sign-off does, and ``make signoff SIGNOFF_FLAGS=--release`` signed off
revision A, revision B and the 1 GHz grade from one clean checkout of
18d35e6. The RTL, constraints and flow settings of all three
are those of release 1.1.

The bench's clock ratio
-----------------------

``tmr_period_ns`` (10 ns) stands beside ``period_ns`` (1.25 ns unless
``+period_ns`` sets it), and ``clk_per_tmr()`` returns their ratio, a real
number: 8 at 1.25 ns, 10 at 1.0 ns, 9.09 at 1.1 ns. Every span of
``tmr_clk`` time that the bench counted in ``clk`` cycles now goes through
it:

* ``moderation``: the per-EQ period 8 x (12 + 3e), now (12 + 3e) x ratio,
  with the remainder of the release spacing taken in real numbers so that
  a period need not be whole; the wait for a release on the period of 40
  (40 x 8 + 100, now 40 x ratio + 100); the message "on a period of 320";
  the least hold of 24 cycles, three ``tmr_clk`` cycles (now 3 x ratio).
* ``event_storm``: the wait of 8,000 cycles for the 1,000-cycle period
  (now 1,000 x ratio, plus the same 200).
* The poll for STATUS bit 0, which waits for the timer domain: every 40
  cycles, five ``tmr_clk`` cycles (now 5 x ratio), up to 100 reads.

At 1.25 ns each of these gives the number it gave before, so every run
there behaves as before. The windows of ``rst_tmr`` were read and left:
300 cycles for the held events after ``tmr_rst_n`` falls (at most one
``tmr_clk`` edge, two ``clk`` flops and six EQE writes), 300 cycles in
which EQs with a period of 50,000 must hold their events, and 40 and 60
cycles for events that moderation does not hold. None counts
``tmr_clk`` cycles. The 3-cycle phase allowance of the per-EQ check, the
40 and 60 cycles added to each period for the crossing and the pipeline,
and every other tolerance keep their size. The reference model has no
timer and depends on no clock period.

Printed by ``moderation`` in the simulator on the RTL, with the bench of
8c858fa (before) and of this release (after):

.. list-table::
   :header-rows: 1

   * - Period
     - Bench
     - Release of five
     - Longest hold on EQ 3 (period 40)
     - Verdict
   * - 1.25 ns
     - before
     - within 10 cycles of the fifth CQE
     - 240 cycles on a period of 320
     - BENCH PASS, 25,694 cycles
   * - 1.25 ns
     - after
     - within 10 cycles
     - 240 cycles on a period of 320.00
     - BENCH PASS, 25,694 cycles
   * - 1.0 ns
     - before
     - within 10 cycles
     - 391 cycles on a period of 320
     - BENCH FAIL, 18 failures: every EQ e released events 10 x (12 + 3e)
       cycles apart, "not a multiple of its period" of 8 x (12 + 3e), and
       EQs 5 and 12 held an event 271 and 431 cycles on periods of 216 and
       384
   * - 1.0 ns
     - after
     - within 10 cycles
     - 299 cycles on a period of 400.00
     - BENCH PASS, 27,985 cycles
   * - 1.1 ns
     - before
     - within 10 cycles
     - 275 cycles on a period of 320
     - BENCH FAIL, 16 failures: EQ e released events 109 to 518 cycles
       apart against periods of 96 to 456
   * - 1.1 ns
     - after
     - within 10 cycles
     - 283 cycles on a period of 363.64
     - BENCH PASS, 26,815 cycles

``rst_tmr`` passed before and after at all three periods (5,543, 5,987 and
5,775 cycles before at 1.25, 1.0 and 1.1 ns; 5,543, 5,982 and 5,772 after,
the difference being the poll of STATUS bit 0). ``event_storm`` passed
before and after at all three.

A better test for a mutant that survived only at 1.0 ns
--------------------------------------------------------

With the ratio mended and nothing else, the sign-off's mutant check of the
grade caught 26 of 30 and 20 of 20. Three survivors were those of the
revisions at 1.25 ns. The fourth, mutant 10, made the doorbell merge pop a
beat only while the packet register is free, whatever the beat
(``rtl/qps_db_merge.v``: ``take_packet | take_header`` stuck at 1), so a
doorbell waits behind a packet that waits for the decoder. At 1.25 ns it
had been caught only by ``hw_slow``, whose EQE waited 69 cycles against
its bound of 64; at 1.0 ns the traffic falls differently and it survived.

The ``config`` run now holds the context fill of a fresh QP, sends it a
QP_CREDIT, which keeps the decoder busy until the fill returns, then a
READ_REG, which waits in the packet register, and then twelve SQ
doorbells. The specification lets ``db_ready`` fall for a beat only when
the unit it goes to cannot take it, and the ready tree can, so the
doorbells must be taken within 60 cycles while the fill is still held.
They were taken in 15 cycles at 1.25, 1.0 and 1.1 ns. With the mutant,
10 beats still waited after 60 cycles at all three periods. In the
sign-off's mutant check the ``config`` run now catches mutant 10 at
1.25 ns (revision A) and at 1.0 ns (grade), and both catch 27 of 30 and
20 of 20, the three survivors that the specification explains.

The fault
---------

``tests/faults/timer_expiry_one_late.patch`` makes a timer reload one more
than its period, so EQ e expires every 13 + 3e ``tmr_clk`` cycles. It
stands in revision A's and the grade's configurations. In the simulator the
mended ``moderation`` run fails on it with 16 failures at 1.25, 1.0 and
1.1 ns, as the bench of 8c858fa did at 1.25 ns.

The hold check's extraction
---------------------------

The flow's extraction gives the via cuts no resistance, because the
technology LEF has none. The hold check now extracts the final DEF itself,
with the platform's RC rules and each cut's resistance from the kit's RC
settings (``scripts/hold_extract.tcl``). On the final layouts of release
1.1, whose DEFs this release rebuilt, that SPEF equalled the sign-off's
SS, TT and FF SPEFs of run 020 line for line, the date aside, in all three
configurations. Run in the router instead, the same script gave a SPEF on
which the grade's FF hold read +7.5 ps, as on the flow's extraction, so the
check extracts in the open timer (tool notes).

.. list-table::
   :header-rows: 1

   * - Hold at FF (func)
     - Flow's extraction
     - Own extraction
     - Sign-off
   * - Revision A
     - +9.1 ps
     - +7.9 ps
     - +7.9 ps
   * - Revision B
     - +9.1 ps
     - +7.9 ps
     - +7.9 ps
   * - 1 GHz grade
     - +7.5 ps
     - +6.9 ps
     - +6.9 ps

SS and TT agree too (A and B +31.0 and +18.8 ps, grade +20.3 and +10.2 ps).
Timed endpoint by endpoint at FF on the flow's SPEF and on the sign-off's,
the endpoints under 40 ps differed by -3.9 to +7.8 ps in the revisions and
-4.3 to +7.6 ps in the grade, so no fixed allowance on the flow's SPEF would
have bounded the sign-off's reading. ``check-hold-extract-bad`` gives the
extraction settings that name a cut the technology LEF lacks, and the check
fails on them.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of 18d35e6
with an empty ``build/``. It rebuilt revision A from synthesis to GDS, made
revision B from revision A's final database, built the grade from synthesis
to GDS, built and read back the views of all three, and then ran, for each
configuration in turn, the whole sign-off with ``--release`` on eight cores
and every own check. It took 183 minutes and exited 0. A first start with
``--release --record`` stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``
and was ended.

.. code-block:: text

   == revision A                    (--release)
   SIGNOFF PASS qps: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   9 passed, 0 failed                (clock tree: skew 41.8 ps, insertion 271.1 ps at SS)
   42 passed, 0 failed / 41 passed   (floorplan and scan, placed / routed)
   11 passed, 0 failed               (own checks; hold +31.0 / +18.8 / +7.9 ps at SS / TT / FF)
   equivalence: exit 0 (equal)
   == revision B                    (--release)
   SIGNOFF PASS qps_revb: 31 passed; not applicable: antenna, rebuilt, levels
   9 passed, 0 failed                (clock tree: skew 41.9 ps, insertion 271.2 ps at SS)
   6 passed, 0 failed                (revision B: 1175 clock cells unchanged, 0.85% disturbed)
   11 passed, 0 failed               (own checks; hold +31.0 / +18.8 / +7.9 ps)
   equivalence: exit 0 (equal)
   == 1 GHz grade                   (--release)
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed       (lines 99.165%, 1306 of 1317; branches 99.038%, 618 of 624)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed       (27 of 30 caught, 20 of 20 in control logic)
   PASS  faults       5 of 5 items passed       (timer_expiry_one_late caught by test=moderation)
   PASS  record       30 of 30 items passed
   SIGNOFF PASS qps_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   9 passed, 0 failed                (clock tree: skew 54.9 ps, insertion 284.1 ps at SS)
   42 passed, 0 failed / 41 passed   (floorplan and scan, placed / routed)
   11 passed, 0 failed               (own checks; hold +20.3 / +10.2 / +6.9 ps)
   equivalence: exit 0 (equal)
   == RTL and views
   PASS index-bounds: 12 bench runs passed with the four index assertions bound
   PASS check-index-bounds-bad
   PASS check-views-bad              (each configuration's views: 25 checks)

Revision A's mutant check caught 27 of 30 and 20 of 20 at 1.25 ns, with
mutant 10 caught by ``test=config``, and the grade's the same at 1.0 ns.
Both configurations' fault check caught ``timer_expiry_one_late`` in
``moderation``: at 1.25 ns "EQ 0 released events 104 cycles apart, not a
multiple of its period of 96.00", at 1.0 ns "130 cycles apart, not a
multiple of its period of 120.00". Coverage is 99.165% of lines and
99.038% of branches in all three.

No recorded figure moved. The record check of each configuration found
every figure of ``runs/signoff.csv`` again (30 for revision A and the
grade, 31 for revision B), the grade's bench figures included, so nothing
was written with ``--record``. The sign-off does not record coverage or
mutant percentages.

Final DEFs
----------

.. list-table::
   :header-rows: 1

   * - Configuration
     - sha256 of ``final/qps.def``
     - Equal to
   * - Revision A
     - 0c2a10f96d1431b47c076260634dd088ef77974d2939282597e6c587002e3362
     - run 016
   * - Revision B
     - 4cdb76f1e090a0fe6180c70e2941e9ea4b7daf7bbca0ceb98949afcf48980d24
     - run 016
   * - 1 GHz grade
     - a307c3a285e064518e5c6b19f92d8a1217d775c8816c2cb2575c83cb635f6d96
     - run 019 (md5 4875acc78e87760a49eaf007d8c34bf2, as signed off there)

What is signed off
------------------

Revision A, revision B and the 1 GHz grade are signed off by this run, each
with ``--release``, on the layouts of release 1.0 (revisions A and B) and
of run 019 (grade).

The bench's diff since 8c858fa
------------------------------

Output of ``git diff 8c858fa 68429ae -- tb/qps_tb.sv``; the file has not
changed since 68429ae. The first part is the clock ratio, the ``config``
hunks are the better test above.

.. code-block:: diff

   diff --git a/tb/qps_tb.sv b/tb/qps_tb.sv
   index d92d71e..70d9398 100644
   --- a/tb/qps_tb.sv
   +++ b/tb/qps_tb.sv
   @@ -18,6 +18,7 @@ module qps_tb;
    
      // CLOCKS AND RESETS
      real  period_ns = 1.25;
   +  real  tmr_period_ns = 10.0;
      logic clk = 1'b0;
      logic tmr_clk = 1'b0;
      logic rst_n = 1'b0;
   @@ -31,9 +32,15 @@ module qps_tb;
      // The timer clock is offset so that its edges never meet those of clk.
      initial begin
        #0.37;
   -    forever #5.0 tmr_clk = ~tmr_clk;
   +    forever #(tmr_period_ns / 2.0) tmr_clk = ~tmr_clk;
      end
    
   +  // clk cycles in one tmr_clk cycle, not always a whole number (9.09 at
   +  // 1.1 ns); every span of tmr_clk time counted in clk cycles uses it
   +  function automatic real clk_per_tmr();
   +    return tmr_period_ns / period_ns;
   +  endfunction
   +
      // DUT
      logic         db_valid = 1'b0;
      wire          db_ready;
   @@ -1070,14 +1077,15 @@ module qps_tb;
        value = reply_data[position][127:64];
      endtask
    
   -  // STATUS bit 0 comes back once the timer domain holds every period.
   +  // STATUS bit 0 comes back once the timer domain holds every period. It is
   +  // read every five tmr_clk cycles.
      task automatic wait_timer_ready();
        bit [63:0] status;
        for (int i = 0; i < 100; i++) begin
          read_reg(REG_STATUS, status);
          if (status[0])
            return;
   -      step(40);
   +      step(int'($ceil(5 * clk_per_tmr())));
        end
        bench_fail("STATUS bit 0 never rose");
      endtask
   @@ -1383,6 +1391,10 @@ module qps_tb;
      endtask
    
      // RUN: CONFIG
   +  // Twelve doorbells and the packet ahead of them take 14 beats; the rest
   +  // allows for sets that wait for a clear on the leaf write port.
   +  localparam int PASS_CYCLES = 60;
   +
      task automatic run_config();
        bit [63:0] value;
        int unsigned framing_qp;
   @@ -1393,6 +1405,7 @@ module qps_tb;
        int unsigned qp_d;
        int unsigned qp_e;
        int unsigned qp_f;
   +    int unsigned qp_g;
        int unsigned others [$];
        longint unsigned at;
    
   @@ -1634,6 +1647,34 @@ module qps_tb;
        wait_cqes(6, 1, 500);
        step(200);
    
   +    // DOORBELLS PASS A WAITING PACKET
   +    // A QP_CREDIT waits for its context, whose fill the host holds, so the
   +    // decoder is busy and the READ_REG behind it waits in the packet
   +    // register. The doorbells behind that go to the ready tree, which is
   +    // free, so the merge takes them while the fill is still held.
   +    qp_g = qp_in_set(56, 0);
   +    setup_qp(qp_g, 3, 0, $urandom, $urandom);
   +    wait_db_idle();
   +    hold(model.regs[REG_CTX_BASE] + 64'(qp_g) * 32);
   +    void'(grant(qp_g, 1));
   +    wait_read_pending(model.regs[REG_CTX_BASE] + 64'(qp_g) * 32, 200);
   +    send_config(CMD_READ_REG, REG_STATUS, 64'd0);
   +    foreach (others[i])
   +      ring(others[i]);
   +    at = cycle;
   +    while ((db_queue.size() > 0 || (db_valid && db_explicit)) && cycle - at < PASS_CYCLES)
   +      @(posedge clk);
   +    if (!read_pending(model.regs[REG_CTX_BASE] + 64'(qp_g) * 32))
   +      bench_fail($sformatf("the held context fill of QP %0d was answered before the doorbells were taken", qp_g));
   +    if (db_queue.size() > 0 || (db_valid && db_explicit))
   +      bench_fail($sformatf("%0d beats wait on db_ %0d cycles after %0d doorbells behind a packet for the busy decoder",
   +                           db_queue.size() + (db_valid && db_explicit ? 1 : 0), PASS_CYCLES, others.size()));
   +    else
   +      $display("config: %0d doorbells behind a packet for the busy decoder taken in %0d cycles", others.size(),
   +               cycle - at);
   +    release_all();
   +    wait_replies();
   +
        // REPLY_BASE moves
        send_config(CMD_WRITE_REG, REG_REPLY_BASE, REPLY_BASE + 64'h1000);
        send_config(CMD_READ_REG, REG_REPLY_BASE, 64'd0);
   @@ -2658,13 +2699,13 @@ module qps_tb;
          send_completion(20, 1'b0);
          wait_cqes(20, i + 1, 200);
          cqe_at = cycle;
   -      wait_events(3, i + 1, 40 * 8 + 100, at);
   +      wait_events(3, i + 1, int'($ceil(40 * clk_per_tmr())) + 100, at);
          delay = int'(at - cqe_at);
          if (delay > longest)
            longest = delay;
        end
   -    $display("moderation: longest hold %0d cycles on a period of 320", longest);
   -    if (longest < 24)
   +    $display("moderation: longest hold %0d cycles on a period of %0.2f", longest, 40 * clk_per_tmr());
   +    if (longest < 3 * clk_per_tmr())
          bench_fail("no event was held for the period");
    
        // EQ_SET releases held EQEs first, then the new producer index applies
   @@ -2709,7 +2750,8 @@ module qps_tb;
        wait_events(4, 5, 60, at);
    
        // EVERY EQ ITS OWN PERIOD
   -    // EQ e holds its events for 12 + 3e tmr_clk cycles of 8 clk cycles each.
   +    // EQ e holds its events for 12 + 3e tmr_clk cycles of clk_per_tmr() clk
   +    // cycles each.
        // Two events raised at random times must leave at expiries of the EQ's
        // own timer, so their EQEs lie a whole number of periods apart. The
        // expiry toggle crosses two clk flops and the two clocks have no fixed
   @@ -2722,23 +2764,23 @@ module qps_tb;
        wait_replies();
        wait_timer_ready();
        for (int e = 0; e < 16; e++) begin
   -      int unsigned period = 8 * (12 + 3 * e);
   +      real period = (12 + 3 * e) * clk_per_tmr();
          longint unsigned release_at [2];
   -      int unsigned residue;
   +      real residue;
          for (int n = 0; n < 2; n++) begin
            send_arm(160 + e, 1'b0);
   -        step(40 + $urandom_range(period, 0));
   +        step(40 + $urandom_range(int'($floor(period)), 0));
            send_completion(160 + e, 1'b0);
            wait_cqes(160 + e, model.cqs[160 + e].observed + 1, 200);
            cqe_at = cycle;
   -        wait_events(e, model.eqs[e].observed + 1, period + 60, at);
   +        wait_events(e, model.eqs[e].observed + 1, int'($ceil(period)) + 60, at);
            if (at - cqe_at > period + 40)
   -          bench_fail($sformatf("EQ %0d held an event %0d cycles on a period of %0d", e, at - cqe_at, period));
   +          bench_fail($sformatf("EQ %0d held an event %0d cycles on a period of %0.2f", e, at - cqe_at, period));
            release_at[n] = at;
          end
   -      residue = int'((release_at[1] - release_at[0]) % period);
   +      residue = (release_at[1] - release_at[0]) - period * $floor((release_at[1] - release_at[0]) / period);
          if (residue > 3 && residue < period - 3)
   -        bench_fail($sformatf("EQ %0d released events %0d cycles apart, not a multiple of its period of %0d", e,
   +        bench_fail($sformatf("EQ %0d released events %0d cycles apart, not a multiple of its period of %0.2f", e,
                                 release_at[1] - release_at[0], period));
        end
    
   @@ -3008,12 +3050,12 @@ module qps_tb;
    
      // RUN: EVENT_STORM
      // 100 armed CQs on EQ 0 get one record each at the full cmp_ rate, first
   -  // with a period of 1,000 tmr_clk cycles (10 us, 8,000 cycles) and then
   -  // with moderation off. Every event gets exactly one EQE, and the records
   -  // never wait for events. The EQ holds at most four events for its timer,
   -  // so with moderation on at most four EQEs are still missing shortly after
   -  // the last CQE, and they follow at the next expiry. With moderation off
   -  // none is missing then.
   +  // with a period of 1,000 tmr_clk cycles (10 us, 8,000 cycles at 1.25 ns)
   +  // and then with moderation off. Every event gets exactly one EQE, and the
   +  // records never wait for events. The EQ holds at most four events for its
   +  // timer, so with moderation on at most four EQEs are still missing shortly
   +  // after the last CQE, and they follow at the next expiry. With moderation
   +  // off none is missing then.
      //
      // Then each EQ in turn gets 14 events while hw_ready is low. Each arm
      // carries a consumer index one behind its CQ, so it raises its event at
   @@ -3022,7 +3064,6 @@ module qps_tb;
      // seven, but the arm taken in the cycle before still arrives, so the queue
      // fills to eight. A lost or misplaced event then shows as an EQE with the
      // wrong CQ, since every arm of one EQ names a CQ of its own.
   -  localparam int STORM_PERIOD = 8000;
      localparam int STORM_SETTLE = 40;
      localparam int DEEP_ARMS = 14;
      localparam int DEEP_HOLD = 60;
   @@ -3074,7 +3115,7 @@ module qps_tb;
          if (missing > (pass ? 0 : 4))
            bench_fail($sformatf("%0d EQEs still missing %0d cycles after the storm's last CQE with period %0d", missing,
                                 STORM_SETTLE, pass ? 0 : 1000));
   -      wait_events(0, eqes_before + cqs.size(), STORM_PERIOD + 200, at);
   +      wait_events(0, eqes_before + cqs.size(), int'($ceil(1000 * clk_per_tmr())) + 200, at);
          step(200);
          if (model.eqs[0].observed - eqes_before != cqs.size())
            bench_fail($sformatf("%0d EQEs for %0d events", model.eqs[0].observed - eqes_before, cqs.size()));
