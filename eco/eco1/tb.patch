# ============================================================================
# tb.patch: ECO 1 testbench, poisoned LOAD cases and error pins
# ============================================================================
--- a/tb/pwe_tb.sv
+++ b/tb/pwe_tb.sv
@@ -9,7 +9,7 @@
     import pwe_tb_pkg::*;
 
     localparam int CMD_MAX    = 8192;
-    localparam int EXP_MAX    = 4096;
+    localparam int EXP_MAX    = 8192;
     localparam int FLIP_MAX   = 2048;
     localparam int RING_MAX   = 4096;
     localparam int PACKET_MAX = 2048;
@@ -41,6 +41,10 @@
 
     localparam int QUIET_CYCLES = 256;
 
+    // A status read shows the core domain's bits of at most two transfers
+    // (16 ring cycles) before it, plus a margin for the frame's own bytes.
+    localparam int STATUS_STALE_RING = 18;
+
     // ========================================================================
     // Clocks and resets
     // ========================================================================
@@ -210,6 +214,7 @@
     // ========================================================================
 
     string test = "";
+    string cases = "tests/cases/";
     int    errors = 0;
     int    errors_shown = 40;
     string first_error = "";
@@ -234,9 +239,11 @@
     // Cases
     // ========================================================================
 
-    // 64-bit command: core, phase, flags (bit 48 hold, bit 49 barrier), gap, command word
+    // 64-bit command: core, phase, flags (bit 48 hold, bit 49 barrier, bit 50
+    // error event), gap, command word
     logic [63:0]  cmd_mem  [CMD_MAX];
-    // 160-bit expected load: core, phase, flags (bit 146 no window, bit 144 error), mask, data
+    // 160-bit expected load: core, phase, flags (bit 146 no window, bit 145
+    // error event, bit 144 error), mask, data
     logic [159:0] exp_mem  [EXP_MAX];
     logic [15:0]  err_mem  [PHASES];
     // 108-bit flip: class, beat address, word, 72-bit mask
@@ -252,9 +259,12 @@
     int exp_ptr [CORES];
     int exp_end [CORES];
 
+    // cores whose loads of poisoned beats raise error events in this run
+    logic [15:0] poison_cores = '0;
+
     task automatic load_cases();
         string base;
-        base = {"tests/cases/", test};
+        base = {cases, test};
         for (int i = 0; i < CMD_MAX; i++)
             cmd_mem[i] = '0;
         for (int i = 0; i < EXP_MAX; i++)
@@ -277,6 +287,10 @@
         end
         if (cmd_end[CORES - 1] <= 32)
             fail($sformatf("no commands for run %s", test));
+        for (int c = 0; c < CORES; c++)
+            for (int i = exp_ptr[c]; i < exp_end[c] && i < EXP_MAX; i++)
+                if (exp_mem[i][145] && exp_mem[i][144] && !exp_mem[i][146])
+                    poison_cores[c] = 1'b1;
         for (int i = 1; i <= int'(flip_mem[0][31:0]); i++) begin
             int key;
             key = int'({flip_mem[i][103:80], flip_mem[i][74:72]});
@@ -650,6 +664,102 @@
     int     message_last [4];
     longint open_before  [CORES];
 
+    // ========================================================================
+    // Error events
+    // ========================================================================
+
+    // The slices' sts_error pins reach this bench only from pwe_pin_tb, which
+    // sets pins_on. Sign-off runs the bench alone, and a bench there must not
+    // reach inside the design, so it checks the events through CORE_ERROR.
+    logic [15:0] sts_pins = '0;
+    bit          pins_on  = 1'b0;
+
+    // pin samples of the last two edges, [0] the latest
+    logic [1:0]  sts_history [CORES];
+    int          events_due  [CORES];
+    int          events_seen [CORES];
+    int          pin_misses  [CORES];
+
+    // Edges at which answered loads set the sticky bit, two before ld_valid
+    // is sampled. A run of events holds one at every edge.
+    longint      event_first    [CORES];
+    longint      event_last     [CORES];
+    longint      event_run_from [CORES];
+    bit          event_possible [CORES];
+    longint      answered_at    [CORES];
+    longint      accepted_at    [CORES];
+
+    // first accept after a core reset against the rise of cmd_ready
+    bit          await_ready  [CORES];
+    bit          await_accept [CORES];
+    longint      ready_rise   [CORES];
+    longint      first_accept [CORES];
+
+    function automatic string load_kind(input logic [159:0] e);
+        if (e[146])
+            return "load without a window";
+        if (e[144])
+            return "poisoned load";
+        if (e[145])
+            return "wrapped load";
+        return "clean load";
+    endfunction
+
+    function automatic string poison_note(input logic [15:0] differ);
+        if (differ != 0 && (differ & ~poison_cores) == 0)
+            return ", the bits that differ are of cores with error events of poisoned loads";
+        return "";
+    endfunction
+
+    task automatic forget_events();
+        for (int c = 0; c < CORES; c++) begin
+            event_first[c]    = -1;
+            event_possible[c] = 1'b0;
+        end
+    endtask
+
+    task automatic note_event(input int c);
+        longint edge_at;
+        edge_at = cycle - 2;
+        if (event_first[c] < 0)
+            event_first[c] = edge_at;
+        if (event_last[c] != edge_at - 1)
+            event_run_from[c] = edge_at;
+        event_last[c] = edge_at;
+    endtask
+
+    // Counts stop from the fall of rst_n until the reset has reached the
+    // logic, so that the events of commands the reset drops are not counted.
+    task automatic pins_step();
+        bit stopped;
+        stopped = !rst_n || (cycle - core_fall) <= CORE_ASSERT_EDGES;
+        for (int c = 0; c < CORES; c++) begin
+            if (pins_on && checks_on && !core_asserting() && $isunknown(sts_pins[c]))
+                fail($sformatf("sts_error of core %0d unknown", c));
+            if (pins_on && core_refusing() && sts_pins[c] === 1'b1)
+                fail($sformatf("sts_error of core %0d high during core reset", c));
+            if (stopped) begin
+                events_due[c]  = 0;
+                events_seen[c] = 0;
+            end else if (sts_pins[c] === 1'b1) begin
+                events_seen[c]++;
+            end
+            sts_history[c] = {sts_history[c][0], sts_pins[c] === 1'b1};
+        end
+    endtask
+
+    task automatic check_event_counts();
+        if (!pins_on)
+            return;
+        for (int c = 0; c < CORES; c++) begin
+            if (pin_misses[c] > 1)
+                fail($sformatf("sts_error of core %0d unlike the error event of %0d loads", c, pin_misses[c]));
+            if (events_seen[c] != events_due[c])
+                fail($sformatf("%0d error events at the sts_error pin of core %0d, %0d expected since its last reset",
+                               events_seen[c], c, events_due[c]));
+        end
+    endtask
+
     task automatic reset_core_view(input int c);
         length_reg[c] = 65535;
         open_count[c] = 0;
@@ -691,6 +801,16 @@
             fail($sformatf("core%0d load %0d: ld_data %032h ld_error %b, expected %032h mask %04h ld_error %b",
                            c, exp_ptr[c] - int'(exp_mem[c][31:0]), ld_data[c], ld_error[c],
                            e[127:0], e[143:128], e[144]));
+        // the first miss of each core is shown, the rest are counted
+        if (pins_on && sts_history[c][1] !== e[145]) begin
+            pin_misses[c]++;
+            if (pin_misses[c] == 1)
+                fail($sformatf("core%0d load %0d, %s: sts_error %b in the cycle after its execute edge, expected %b",
+                               c, exp_ptr[c] - int'(exp_mem[c][31:0]), load_kind(e), sts_history[c][1], e[145]));
+        end
+        if (e[145])
+            note_event(c);
+        answered_at[c] = cycle;
         exp_ptr[c]++;
         loads_checked++;
         held_data[c]  = ld_data[c];
@@ -739,6 +859,15 @@
     task automatic accept(input int c);
         logic [31:0] word;
         word = cmd_mem[cmd_ptr[c]][31:0];
+        if (cmd_mem[cmd_ptr[c]][50]) begin
+            events_due[c]++;
+            event_possible[c] = 1'b1;
+        end
+        accepted_at[c] = cycle;
+        if (await_accept[c]) begin
+            first_accept[c] = cycle;
+            await_accept[c] = 1'b0;
+        end
         case (word[31:30])
             CMD_LOAD: begin
                 load_when[c][load_tail[c]] = cycle;
@@ -822,6 +951,15 @@
         if (!rst_n)
             held_known[c] = 1'b0;
 
+        if (!rst_n) begin
+            await_ready[c]  = 1'b1;
+            await_accept[c] = 1'b0;
+        end else if (await_ready[c] && (cycle - core_fall) > CORE_ASSERT_EDGES && cmd_ready[c] === 1'b1) begin
+            ready_rise[c]   = cycle;
+            await_ready[c]  = 1'b0;
+            await_accept[c] = 1'b1;
+        end
+
         stopped = flushed;
         if (stop_at_reset && !reset_stopped[c] && cmd_ready[c] === 1'b0) begin
             flush(c, stop_phase);
@@ -891,6 +1029,7 @@
         end
         for (int c = 0; c < CORES; c++)
             core_step(c, flushed);
+        pins_step();
 
         // fill bandwidth window
         if (measure) begin
@@ -1230,8 +1369,44 @@
     endfunction
 
     task automatic check_core_error(input logic [15:0] expected, input string what);
+        logic [31:0] seen;
         status_settle();
-        expect_register(REG_CORE_ERROR, {16'd0, expected}, what);
+        ring_read(REG_CORE_ERROR, seen);
+        if (seen !== {16'd0, expected})
+            fail($sformatf("%s: register %0d reads %08h, expected %08h%s", what, REG_CORE_ERROR, seen,
+                           {16'd0, expected}, poison_note(seen[15:0] ^ expected)));
+    endtask
+
+    function automatic longint status_stale_cycles();
+        return longint'(real'(STATUS_STALE_RING) * 10.0 / period_ns);
+    endfunction
+
+    // Bits of answered events older than settled_before must show, and no
+    // bit may show whose core has not accepted a command with an event.
+    task automatic expect_error_bounds(input longint settled_before, input string what);
+        logic [31:0] seen;
+        logic [15:0] least;
+        logic [15:0] most;
+        least = '0;
+        most  = '0;
+        for (int c = 0; c < CORES; c++) begin
+            least[c] = event_first[c] >= 0 && event_first[c] < settled_before;
+            most[c]  = event_first[c] >= 0 || event_possible[c];
+        end
+        ring_read(REG_CORE_ERROR, seen);
+        if ($isunknown(seen) || seen[31:16] != 16'd0 || (seen[15:0] & ~most) != 0 || (least & ~seen[15:0]) != 0)
+            fail($sformatf("%s: register %0d reads %08h, expected at least %04h and at most %04h%s", what,
+                           REG_CORE_ERROR, seen, least, most,
+                           poison_note((seen[15:0] & ~most) | (least & ~seen[15:0]))));
+    endtask
+
+    // Each listed core must take its first command after a reset at the
+    // first edge at which cmd_ready is high.
+    task automatic check_first_accept(input logic [15:0] cores_checked, input string what);
+        for (int c = 0; c < CORES; c++)
+            if (cores_checked[c] && (await_ready[c] || await_accept[c] || first_accept[c] != ready_rise[c]))
+                fail($sformatf("%s: core %0d took its first command at cycle %0d, cmd_ready rose at %0d",
+                               what, c, first_accept[c], ready_rise[c]));
     endtask
 
     task automatic check_ecc_counters(input string what);
@@ -1496,23 +1671,28 @@
         if (max_out != 8)
             fail($sformatf("core_reset: %0d reads outstanding at most before the reset, limit 8", max_out));
 
-        // core reset alone, in mid-traffic
+        // Core reset alone, in mid-traffic. The ring copy of CORE_ERROR holds
+        // the last transfer before the reset while the reset lasts.
         rst_n = 1'b0;
         core_fall = cycle;
         drop_outstanding();
-        stale_until = cycle + 24 + QUIET_CYCLES - 16;
+        stale_until = cycle + 1000;
         cycles(12);
         flush_phase = 0;
         flush_pending = 1'b1;
         cycles(12);
+        expect_error_bounds(core_fall - status_stale_cycles(), "core_reset error bits during the reset, with poisoned loads before it");
+        forget_events();
         ecc_corrected_sent = 0;
         ecc_uncorrectable_sent = 0;
         max_out = 0;
         rst_n = 1'b1;
+        stale_until = cycle + QUIET_CYCLES - 16;
         quiet_until = cycle + QUIET_CYCLES;
 
         run_phase(1, 40000);
         drain(64);
+        check_first_accept(16'hFFFF, "core_reset, first commands after the reset");
         stop_background();
         if (bogus_sent == 0)
             fail("core_reset: no stale response was sent");
@@ -1558,20 +1738,140 @@
                 fail($sformatf("core_reset: cmd_ready fell on %0d cores for the one-cycle reset", stopped_count));
         end
         stop_at_reset = 1'b0;
+        forget_events();
         run_phase(3, 40000);
         drain(64);
+        check_first_accept(16'hAAAA, "core_reset, loads without a window in the first cycle after the one-cycle reset");
         check_core_error(err_mem[3], "core_reset error bits after the one-cycle reset");
         check_ecc_counters("core_reset ECC counters after the one-cycle reset");
+
+        // core reset between a poisoned load's execute edge and its return
+        begin
+            int progress;
+            int last_progress;
+            int dropped;
+            last_progress = 0;
+            dropped = 0;
+            for (int trial = 0; trial < 4; trial++) begin
+                reset_trial(4 + trial, trial - 1, progress);
+                if (progress < last_progress)
+                    fail($sformatf("core reset after a poisoned load: the trial with rst_n %0d edges after the release got further than the next",
+                                   trial - 2));
+                last_progress = progress;
+                dropped += int'(progress == 1);
+            end
+            if (dropped == 0)
+                fail($sformatf("core reset after a poisoned load: no trial dropped the return of a load that %s",
+                               pins_on ? "had raised its error event" : "had been accepted"));
+        end
+    endtask
+
+    // The held load is released after edge K, so it is accepted at K + 2
+    // and executes at K + 3. rst_n falls after edge K + lead and the logic
+    // follows at K + lead + 4. Progress is 0 when the load never executed,
+    // 1 when it executed and its return was dropped, 2 when it returned.
+    // Without the pins 0 and 1 look the same and give 1.
+    task automatic reset_trial(input int phase, input int lead, output int progress);
+        int     c;
+        int     waited;
+        int     pulses;
+        string  outcome;
+        longint token_at;
+        longint pulse_at;
+        longint answered;
+        longint accepted;
+        logic [23:0] packet;
+
+        phase_now = phase;
+        c = -1;
+        for (int k = 0; k < CORES; k++)
+            if (phase_left(k))
+                c = k;
+        progress = 0;
+        if (c < 0) begin
+            fail($sformatf("core reset after a poisoned load: no core has commands in phase %0d", phase));
+            return;
+        end
+
+        // the window holds both beats, and nothing is in flight
+        wait_core_idle(c, "core reset after a poisoned load");
+        packet = open_addr[c][0];
+        waited = 0;
+        while (!(rsp_cycle.exists(int'(packet)) && rsp_cycle.exists(int'(packet + 24'd1))) && waited < 2000) begin
+            cycles(1);
+            waited++;
+        end
+        drain(16);
+
+        answered = answered_at[c];
+        accepted = accepted_at[c];
+        if (lead < 0) begin
+            rst_n = 1'b0;
+            core_fall = cycle;
+            cycles(-lead);
+        end
+        token_at = cycle;
+        hold_tokens[c]++;
+        if (lead >= 0) begin
+            cycles(lead);
+            rst_n = 1'b0;
+            core_fall = cycle;
+        end
+        drop_outstanding();
+
+        pulses = 0;
+        pulse_at = -1;
+        while (cycle < token_at + 10) begin
+            cycles(1);
+            if (sts_history[c][0]) begin
+                pulses++;
+                pulse_at = cycle;
+            end
+        end
+        cycles(14);
+        flush_phase = phase;
+        flush_pending = 1'b1;
+        cycles(2);
+        ecc_corrected_sent = 0;
+        ecc_uncorrectable_sent = 0;
+        forget_events();
+        rst_n = 1'b1;
+        quiet_until = cycle + QUIET_CYCLES;
+
+        if (accepted_at[c] == accepted) begin
+            fail($sformatf("core reset after a poisoned load: core %0d never took the load, rst_n %0d edges after its release",
+                           c, lead));
+            return;
+        end
+        if (accepted_at[c] != token_at + 2)
+            fail($sformatf("core reset after a poisoned load: core %0d took the load at cycle %0d, planned %0d",
+                           c, accepted_at[c], token_at + 2));
+        if (pins_on && (pulses > 1 || (pulses == 1 && pulse_at != accepted_at[c] + 2)))
+            fail($sformatf("core reset after a poisoned load: core %0d's sts_error high in %0d cycles, the last at %0d, expected once at %0d",
+                           c, pulses, pulse_at, accepted_at[c] + 2));
+        outcome = "the load never executed";
+        if (answered_at[c] != answered) begin
+            progress = 2;
+            outcome = "the load returned";
+        end else if (pulses > 0 || !pins_on) begin
+            progress = 1;
+            outcome = pins_on ? "the load raised its event and its return was dropped" : "the return was dropped";
+        end
+        $display("core_reset: rst_n %0d edges after the release of core %0d's poisoned load, %s", lead, c, outcome);
+        check_core_error(16'h0000, "core reset after a poisoned load: error bits after the reset");
     endtask
 
     task automatic run_ring_reset();
         longint requests_before;
+        longint ring_reset_from;
+        longint ring_reset_to;
+        logic [15:0] held;
         logic [31:0] seen;
         set_packet_buffer(16, 48, 10);
         setting(REG_LIMIT, 2);
         limit_expect = 2;
         ring_write(REG_SCRATCH, 32'hC0FF_EE11);
-        run_phase(0, 1000);
+        run_phase(0, 4000);
         phase_now = 1;
         cycles(1500);
         if (max_out != 2)
@@ -1584,32 +1884,53 @@
             fail($sformatf("ring_reset: %0d requests with ENABLE off", req_total - requests_before));
         if (phase_done(1))
             fail("ring_reset: no demand left while ENABLE was off");
-        check_core_error(errors_through(0), "ring_reset error bits before the ring reset");
+        status_settle();
+        expect_error_bounds(cycle - status_stale_cycles(), "ring_reset error bits before the ring reset, with poisoned loads");
         check_ecc_counters("ring_reset ECC counters before the ring reset");
 
-        // ring reset alone, with frames on the ring
+        // Ring reset alone, with frames on the ring. The cores that hold a
+        // poisoned load take it during the reset and take the next one in
+        // the first cycle after the node leaves reset.
+        held = '0;
+        for (int c = 0; c < CORES; c++)
+            held[c] = core_held(c);
+        if (held == 0)
+            fail("ring_reset: no core holds a poisoned load for the ring reset");
         fork
             ring_background();
         join_none
         ring_cycles(25);
         ring_rst_n = 1'b0;
+        ring_reset_from = cycle;
+        for (int c = 0; c < CORES; c++)
+            if (held[c])
+                hold_tokens[c]++;
         ring_cycles(8);
         stop_background();
         ring_tx.delete();
         @(negedge ring_clk);
         ring_rst_n = 1'b1;
+        ring_reset_to = cycle;
         requests_before = req_total;
         max_out = 0;
         limit_expect = 64;
+        for (int c = 0; c < CORES; c++)
+            if (held[c] && (answered_at[c] <= ring_reset_from || answered_at[c] > ring_reset_to))
+                fail($sformatf("ring reset with poisoned loads: core %0d's poisoned load returned at cycle %0d, the ring reset lasted from %0d to %0d",
+                               c, answered_at[c], ring_reset_from, ring_reset_to));
 
-        // first frame in the first cycle after the node leaves reset
+        // first frame and poisoned loads in the first cycle after the node leaves reset
         repeat (RING_RESET_STAGES - 1)
             @(negedge ring_clk);
+        for (int c = 0; c < CORES; c++)
+            if (held[c])
+                hold_tokens[c]++;
         reads_pushed = reads_done;
         expect_register(REG_CONTROL, 1, "ring_reset first frame after reset, CONTROL");
         expect_register(REG_LIMIT, 64, "ring_reset LIMIT after reset");
         expect_register(REG_SCRATCH, 0, "ring_reset SCRATCH after reset");
         expect_register(REG_ID, ID_VALUE, "ring_reset ID after reset");
+        expect_error_bounds(cycle - status_stale_cycles(), "ring_reset error bits after the ring reset, with poisoned loads across it");
         if (req_total == requests_before)
             fail("ring_reset: no request within 8 ring cycles of settings after the ring reset");
         run_phase(1, 60000);
@@ -1635,6 +1956,56 @@
         ecc_uncorrectable_sent = 0;
         check_ecc_counters("ecc counters after CLEAR");
         check_core_error(errors_through(0), "ecc error bits");
+
+        // loads that meet poisoned beats in each way
+        run_phase(1, 40000);
+        drain(64);
+        check_core_error(errors_through(1), "ecc error bits of poisoned loads");
+        clear_core_error();
+        check_core_error(16'h0000, "ecc error bits after the clear");
+
+        clear_at_events();
+        check_ecc_counters("ecc counters of the poisoned loads");
+    endtask
+
+    // Local cores 0 and 2 of each slice load a poisoned beat at every edge
+    // from before CORE_ERROR is written until the clear is in force, so one
+    // of their events falls at the clear's edge and the bit must stay set.
+    // Core 1 raises its event before the write and core 3 none.
+    task automatic clear_at_events();
+        longint clear_start;
+        longint clear_done;
+        logic [15:0] expected;
+        logic [15:0] running;
+        phase_now = 2;
+        cycles(20);
+        clear_start = cycle;
+        ring_write(REG_CORE_ERROR, 32'hFFFF);
+        ring_cycles(18);
+        clear_done = cycle;
+        running = '0;
+        for (int c = 0; c < CORES; c++)
+            running[c] = phase_left(c) || load_head[c] != load_tail[c];
+        run_phase(2, 20000);
+        drain(16);
+
+        expected = '0;
+        for (int c = 0; c < CORES; c++) begin
+            if (event_last[c] > clear_done) begin
+                expected[c] = 1'b1;
+                if (!running[c] || event_run_from[c] > clear_start)
+                    fail($sformatf("CORE_ERROR clear at poisoned loads' error events: core %0d's events from cycle %0d, not at every edge from %0d to %0d",
+                                   c, event_run_from[c], clear_start, clear_done));
+            end else if (event_last[c] >= clear_start) begin
+                fail($sformatf("CORE_ERROR clear at poisoned loads' error events: core %0d's last event at cycle %0d, inside the clear's span %0d to %0d",
+                               c, event_last[c], clear_start, clear_done));
+            end
+        end
+        if (expected == 0)
+            fail("CORE_ERROR clear at poisoned loads' error events: no core raised events across the clear");
+        $display("ecc: CORE_ERROR cleared from cycle %0d to %0d, events at every edge on cores %04h", clear_start,
+                 clear_done, expected);
+        check_core_error(expected, "CORE_ERROR clear at poisoned loads' error events");
     endtask
 
     // ------------------------------------------------------------------------
@@ -1859,7 +2230,7 @@
         status_settle();
         for (int i = 0; i < RING_MAX; i++)
             ring_mem[i] = '0;
-        $readmemh({"tests/cases/", test, "_ring.hex"}, ring_mem);
+        $readmemh({cases, test, "_ring.hex"}, ring_mem);
         count = int'(ring_mem[0]);
         if (count == 0 || count >= RING_MAX || $isunknown(ring_mem[0]))
             fail("ring_regs: no ring stream");
@@ -1957,6 +2328,7 @@
         real budget_ns;
         if (!$value$plusargs("test=%s", test))
             test = "workload";
+        void'($value$plusargs("cases=%s", cases));
         void'($value$plusargs("errors_shown=%d", errors_shown));
         if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
             period_ns = 1.0;
@@ -1968,7 +2340,20 @@
             released[c] = 1'b0;
             advance_when[c] = -1;
             held_known[c] = 1'b0;
+            sts_history[c] = '0;
+            events_due[c] = 0;
+            events_seen[c] = 0;
+            pin_misses[c] = 0;
+            event_last[c] = -10;
+            event_run_from[c] = -10;
+            answered_at[c] = -1;
+            accepted_at[c] = -1;
+            await_ready[c] = 1'b0;
+            await_accept[c] = 1'b0;
+            ready_rise[c] = -1;
+            first_accept[c] = -1;
         end
+        forget_events();
         for (int t = 0; t < 64; t++) begin
             out_valid[t] = 1'b0;
             out_addr[t]  = '0;
@@ -2018,6 +2403,7 @@
             "limits":       run_limits();
             default:        fail($sformatf("unknown run %s", test));
         endcase
+        check_event_counts();
         check_loads_consumed();
         $display("%s: %0d commands, %0d loads checked, %0d requests, %0d ring frames served, %0d cycles",
                  test, commands_taken, loads_checked, req_total, ring_frames_served, cycle);
--- a/tb/pwe_pin_tb.sv
+++ b/tb/pwe_pin_tb.sv
@@ -0,0 +1,21 @@
+// ============================================================================
+// pwe_pin_tb.sv: testbench with the slices' error pins checked
+// ============================================================================
+
+`timescale 1ns/1ps
+
+module pwe_pin_tb;
+
+    pwe_tb bench ();
+
+    // slice pins into the bench, which itself reads only the top's ports
+    always @* begin
+        bench.sts_pins = {bench.dut.u_slice3.sts_error, bench.dut.u_slice2.sts_error,
+                          bench.dut.u_slice1.sts_error, bench.dut.u_slice0.sts_error};
+    end
+
+    initial begin
+        bench.pins_on = 1'b1;
+    end
+
+endmodule
