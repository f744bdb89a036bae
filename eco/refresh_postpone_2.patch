diff -ru a/model/vsc_model.py b/model/vsc_model.py
--- a/model/vsc_model.py	2026-12-23 06:11:06.129317226 +0000
+++ b/model/vsc_model.py	2026-12-23 06:11:06.137681642 +0000
@@ -44,8 +44,8 @@
 CREDIT_RETURN = 2           # req_credit pulse to the top's counter
 WRITE_FETCH = 3             # wbuf_rd_en to wbuf_rd_data
 ARBITER_FIFO = 4
-REFRESH_POSTPONE = 4        # refresh intervals a due refresh may wait before it is forced
-REFRESH_WINDOW = 24         # the specification's deadline, in refresh intervals
+REFRESH_POSTPONE = 2        # refresh intervals a due refresh may wait before it is forced
+REFRESH_WINDOW = 16 + 2 * REFRESH_POSTPONE  # the specification's deadline, in refresh intervals
 PHY_DELAY = 2               # CK_DAT cycles from rddata_en to rddata_valid in the testbench PHY
 
 NEVER = -(10 ** 9)
@@ -822,7 +822,7 @@
             last[name] = cycle
         last[(name, bank)] = cycle
 
-    # every bank refreshed in each window of 24 intervals after initialisation
+    # every bank refreshed in each window of REFRESH_WINDOW intervals after initialisation
     window = REFRESH_WINDOW * timing["refresh_interval"]
     for bank in range(BANKS):
         times = [vault.serving] + vault.refresh_done[bank] + [end]
diff -ru a/rtl/vsc_pkg.sv b/rtl/vsc_pkg.sv
--- a/rtl/vsc_pkg.sv	2026-12-23 06:11:06.127945453 +0000
+++ b/rtl/vsc_pkg.sv	2026-12-23 06:11:06.139072027 +0000
@@ -95,7 +95,7 @@
   parameter int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
   parameter int ISSUE_FIFO_DEPTH = 16;           // column commands waiting for their outcome
   parameter int ISSUE_FIFO_BITS = $clog2(ISSUE_FIFO_DEPTH);
-  parameter int REFRESH_POSTPONE = 4;            // intervals a due refresh may wait for its bank
+  parameter int REFRESH_POSTPONE = 2;            // intervals a due refresh may wait for its bank
   parameter int T_CCD_MIN = 8;                   // one line on the data bus
   parameter int TURN_WAIT = 24;                  // cycles a column waits for the bus direction
   parameter int HIT_STREAK = 16;                 // row hits picked while a row miss waits
diff -ru a/rtl/vsc_refresh.sv b/rtl/vsc_refresh.sv
--- a/rtl/vsc_refresh.sv	2026-12-23 06:11:06.128009393 +0000
+++ b/rtl/vsc_refresh.sv	2026-12-23 06:11:06.139242988 +0000
@@ -27,9 +27,10 @@
   // done in bank order, so the number owed tells how long the target bank has waited.
   // The target may wait while demand requests use its bank, and once it has waited
   // REFRESH_POSTPONE intervals it claims the bank. Bank b is first due one interval
-  // after initialisation ends plus b intervals, so with a postponement of 4 every bank
-  // is refreshed within 16 + 4 intervals of the previous refresh, plus the few tens of
-  // cycles needed to close the bank, well inside the 24 intervals allowed.
+  // after initialisation ends plus b intervals, so with a postponement of 2 every bank
+  // is refreshed within 16 + 2 intervals of the previous refresh, plus the few tens of
+  // cycles needed to close the bank. The window allowed is 16 + 2 x REFRESH_POSTPONE,
+  // 20 intervals, so the closing has a margin of two intervals.
 
   localparam int OWED_BITS = 5;
 
diff -ru a/tb/vsc_tb.sv b/tb/vsc_tb.sv
--- a/tb/vsc_tb.sv	2026-12-23 06:11:06.128705268 +0000
+++ b/tb/vsc_tb.sv	2026-12-23 06:11:06.139558500 +0000
@@ -1655,7 +1655,7 @@
       end
     end
     report("refresh_waits_for_demand", waited && errors == errors_before,
-           "(row misses waiting on one bank per vault, refresh after 4 intervals, later banks on time)");
+           $sformatf("(row misses waiting on one bank per vault, refresh after %0d intervals, later banks on time)", REFRESH_POSTPONE));
 
     // New intervals, then a write to another register. Refresh must settle on each interval.
     errors_before = errors;
@@ -1670,7 +1670,7 @@
     report("refresh_interval_in_force", resumed && errors == errors_before, "(intervals of 173, 290, 131 and 355 cycles)");
   endtask
 
-  // Keeps four row misses queued for one bank of one vault between two cycles.
+  // Keeps eight row misses queued for one bank of one vault between two cycles.
   task automatic backlog(int vault, int bank, longint first, longint last);
     Request queued[$];
     int count = 0;
@@ -1678,7 +1678,7 @@
     while (cycle < last) begin
       int waiting = 0;
       foreach (queued[i]) if (!queued[i].responded) waiting++;
-      if (waiting < 4) begin
+      if (waiting < 8) begin
         int unsigned line = line_of(600 + count % 2, count % 32, bank);
         Request request = (count % 3 == 2) ? write_request(vault, line) : read_request(vault, line);
         send_queue.push_back(request);
@@ -1690,6 +1690,76 @@
     foreach (queued[i]) wait_answered(queued[i], 4000);
   endtask
 
+  // REFRESH POSTPONEMENT
+  // Row hits keep bank 15 of vault 0 busy from before its first refresh falls due until well
+  // after. The refresh must close the bank exactly REFRESH_POSTPONE intervals after it fell due.
+  // Bank 15 is first due 16 intervals after initialisation, so its refresh also ends the longest
+  // gap that the DRAM model holds to REFRESH_WINDOW.
+  task automatic test_refresh_postpone();
+    int errors_before = errors;
+    int bank = 15;
+    Vault vault = vaults[0];
+    int interval = vault.value[R_REFRESH_INTERVAL];
+    longint due;
+    longint claim;
+    longint latest;
+    longint closed;
+    longint refreshed;
+    int reads_at_due = 0;
+    int reads_waited = 0;
+    bit exact;
+    bit busy;
+    set_phy(PHY_FAST, 1, 1'b0);
+    ready_percent = 100;
+    gap_percent = 0;
+    send_config_and_wait(R_SCRUB_INTERVAL, 0, 1'b1, 0);
+    due = vault.next_due + ((bank - vault.next_due_bank + 16) % 16) * interval;
+    claim = due + REFRESH_POSTPONE * interval;
+    latest = claim + vault.close_time();
+
+    fork
+      hit_backlog(0, bank, due - 300, claim + 3 * interval);
+      begin
+        while (cycle < due) @(stepped);
+        reads_at_due = vault.commands["RD"];
+        while (cycle < claim - 8) @(stepped);
+        reads_waited = vault.commands["RD"] - reads_at_due;
+      end
+    join
+    closed = vault.last_pre[bank];
+    refreshed = vault.last_ref[bank];
+    drain(4000);
+
+    exact = closed >= claim - 8 && closed <= latest && refreshed > closed && refreshed <= latest;
+    if (!exact)
+      fail($sformatf("vault 0: refresh of bank %0d due at cycle %0d closed the bank at cycle %0d (%0.2f intervals) and sent REF at cycle %0d, expected both between cycles %0d and %0d (%0d intervals)",
+                     bank, due, closed, real'(closed - due) / interval, refreshed, claim - 8, latest, REFRESH_POSTPONE));
+    busy = reads_waited >= REFRESH_POSTPONE * interval / 16;
+    if (!busy)
+      fail($sformatf("vault 0: only %0d row hits to bank %0d while its refresh waited", reads_waited, bank));
+    report("refresh_claims_after_postponement", exact && busy && errors == errors_before,
+           $sformatf("(bank %0d of vault 0 closed %0.2f and refreshed %0.2f intervals after it fell due, REFRESH_POSTPONE %0d, %0d row hits in between)",
+                     bank, real'(closed - due) / interval, real'(refreshed - due) / interval, REFRESH_POSTPONE, reads_waited));
+  endtask
+
+  // Keeps 24 row hits to one row queued for one bank of one vault between two cycles.
+  task automatic hit_backlog(int vault, int bank, longint first, longint last);
+    Request queued[$];
+    int count = 0;
+    while (cycle < first) @(stepped);
+    while (cycle < last) begin
+      while (queued.size() > 0 && queued[0].responded) void'(queued.pop_front());
+      if (queued.size() < 24) begin
+        Request request = read_request(vault, line_of(700, count % 32, bank));
+        send_queue.push_back(request);
+        queued.push_back(request);
+        count++;
+      end
+      @(stepped);
+    end
+    foreach (queued[i]) wait_answered(queued[i], 4000);
+  endtask
+
   // TIMING REGISTERS AT THE DFI PORT
   // Each vault is kept to traffic whose commands the DRAM model can place, so every idle
   // command slot is judged against the register values in force.
@@ -2197,6 +2267,10 @@
       "mix_lnk": test_mix_link_reset();
       "timing": test_timing();
       "refresh": test_refresh();
+      "refresh_postpone": begin
+        test_refresh_postpone();
+        test_refresh();
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff -ru a/tb/vsc_tb_dram.sv b/tb/vsc_tb_dram.sv
--- a/tb/vsc_tb_dram.sv	2026-12-23 06:11:06.128904091 +0000
+++ b/tb/vsc_tb_dram.sv	2026-12-23 06:11:06.140147284 +0000
@@ -1024,7 +1024,7 @@
       if (block_reset || !initialised) return;
       refresh_schedule();
       for (int b = 0; b < 16; b++) begin
-        window = 24 * longest(R_REFRESH_INTERVAL, refresh_base[b]);
+        window = REFRESH_WINDOW * longest(R_REFRESH_INTERVAL, refresh_base[b]);
         if (!refresh_late[b] && n - refresh_base[b] > window) begin
           refresh_late[b] = 1'b1;
           fail($sformatf("vault %0d: bank %0d not refreshed for %0d cycles (limit %0d)", index, b, n - refresh_base[b], window));
diff -ru a/tb/vsc_tb_pkg.sv b/tb/vsc_tb_pkg.sv
--- a/tb/vsc_tb_pkg.sv	2026-12-23 06:11:06.128998668 +0000
+++ b/tb/vsc_tb_pkg.sv	2026-12-23 06:11:06.140468215 +0000
@@ -36,7 +36,8 @@
   localparam logic [1:0] ST_ABORTED = 2'd3;
 
   localparam int INIT_WAIT = 512;
-  localparam int REFRESH_POSTPONE = 4;  // intervals a due refresh may wait for its bank
+  localparam int REFRESH_POSTPONE = 2;  // intervals a due refresh may wait for its bank
+  localparam int REFRESH_WINDOW = 16 + 2 * REFRESH_POSTPONE;  // intervals within which every bank is refreshed
   localparam int TURN_WAIT = 24;        // cycles a column waits for the bus direction
   localparam int HIT_STREAK = 16;       // columns while a row miss waits
   localparam int REQUEST_READY = 24;    // from the vault queue to a command, with margin
