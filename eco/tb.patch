diff --git a/model/oaken_ref.sv b/model/oaken_ref.sv
index 872f3e3..52d864d 100644
--- a/model/oaken_ref.sv
+++ b/model/oaken_ref.sv
@@ -101,6 +101,7 @@ package oaken_ref_pkg;
 
     bit          accept_en;
     bit          issue_en;
+    bit          strict;
     bit          cpl_drop;
     bit [45:0]   win_base[WINDOWS];
     bit [45:0]   win_limit[WINDOWS];
@@ -143,6 +144,9 @@ package oaken_ref_pkg;
     int          total_strong = 0;
     int          total_fences = 0;
     int          total_window_hits = 0;
+    int          total_strict_hits = 0;
+    int          total_undecided = 0;
+    int          total_relaxed_early = 0;
     int          total_order_checked = 0;
     int          total_order_exact = 0;
 
@@ -158,6 +162,7 @@ package oaken_ref_pkg;
     function void core_reset();
       accept_en = 0;
       issue_en = 1;
+      strict = 0;
       cpl_drop = 0;
       for (int w = 0; w < WINDOWS; w++) begin
         win_base[w] = 0;
@@ -235,6 +240,7 @@ package oaken_ref_pkg;
       if (addr == CTRL) begin
         accept_en = data[0];
         issue_en = data[1];
+        strict = data[2];
       end else if (addr == STATUS) begin
         if (data[0]) cpl_drop = 0;
       end else if (addr >= 12'h100 && addr < 12'h200) begin
@@ -264,7 +270,7 @@ package oaken_ref_pkg;
       bit [45:0] limit;
       bit enable;
       case (addr)
-        CTRL: return {30'd0, issue_en, accept_en};
+        CTRL: return {29'd0, strict, issue_en, accept_en};
         STATUS: return {7'd0, 9'(in_use), 13'd0, epochs_full(), in_use == 0, cpl_drop};
         CONFIG: return {16'd256, 16'(num_lists)};
         ACCEPTED: return accepted;
@@ -303,6 +309,11 @@ package oaken_ref_pkg;
       return !issue_en && !(write_pending && write_addr == CTRL);
     endfunction
 
+    function bit strict_view(bit with_pending);
+      if (with_pending && write_pending && write_addr == CTRL) return write_data[2];
+      return strict;
+    endfunction
+
     // epochs
 
     function void advance_oldest();
@@ -355,9 +366,11 @@ package oaken_ref_pkg;
       line.accept_time = $realtime;
       hit_now = window_hit(addr, 0);
       hit_new = window_hit(addr, 1);
-      line.is_strong = !ro || hit_now >= 0;
-      line.strong_known = line.is_strong == (!ro || hit_new >= 0);
+      line.is_strong = !ro || hit_now >= 0 || strict_view(0);
+      line.strong_known = line.is_strong == (!ro || hit_new >= 0 || strict_view(1));
       if (ro && hit_now >= 0) total_window_hits++;
+      if (ro && hit_now < 0 && strict_view(0)) total_strict_hits++;
+      if (!line.strong_known) total_undecided++;
       if (line.is_strong) total_strong++;
       if (fence) begin
         current_epoch++;
@@ -410,6 +423,7 @@ package oaken_ref_pkg;
       if (head.is_strong && head.strong_known && outstanding_in_list[list] != 0)
         fail($sformatf("strong %s left with %0d earlier writes of its list not completed",
                        head.describe(), outstanding_in_list[list]));
+      if (!head.is_strong && head.strong_known && outstanding_in_list[list] != 0) total_relaxed_early++;
       advance_oldest();
       if (oldest_epoch < head.epoch)
         fail($sformatf("%s left before epoch %0d ended (fence rule)", head.describe(), oldest_epoch));
diff --git a/tb/oaken_ha_tb.sv b/tb/oaken_ha_tb.sv
index 919586b..86b369d 100644
--- a/tb/oaken_ha_tb.sv
+++ b/tb/oaken_ha_tb.sv
@@ -2434,6 +2434,178 @@ module oaken_ha_tb;
     check_windows();
   endtask
 
+  // completions held for the lines of one label go out one a cycle
+  function automatic void release_label(string label);
+    completion_item keep[$];
+    int count = 0;
+    foreach (fab_held[i]) begin
+      if (fab_held[i].line != null && fab_held[i].line.label == label) begin
+        fab_held[i].due = core_cycle + 1 + count;
+        fab_due.push_back(fab_held[i]);
+        count++;
+      end else begin
+        keep.push_back(fab_held[i]);
+      end
+    end
+    fab_held = keep;
+  endfunction
+
+  function automatic void check_probe(oaken_line probe, bit may_leave, string where);
+    oaken_line line = probe.accepted_as;
+    if (line == null)
+      fail($sformatf("%s: %s not accepted", where, probe.label));
+    else if (may_leave && line.issue_cycle == 0)
+      fail($sformatf("%s: relaxed %s held behind the earlier writes of its list", where, line.describe()));
+    else if (!may_leave && line.issue_cycle != 0)
+      fail($sformatf("%s: %s left before the completions of the earlier writes of its list", where, line.describe()));
+  endfunction
+
+  // two writes issued in each list with their completions held and STRICT 0, then a relaxed probe outside every
+  // window with STRICT at the given value, which may leave only if STRICT is 0
+  task automatic strict_probe_round(bit strict_on, int lists, string name);
+    int chosen[$];
+    oaken_line probes[$];
+    int start = rng.range(0, model.num_lists - 1);
+    write_reg(CTRL, 32'h3);
+    for (int k = 0; k < lists; k++) begin
+      int list = (start + k) % model.num_lists;
+      oaken_line first = new_line(rid_for_list(list), 1, 0, {name, " first"});
+      oaken_line second = new_line(rid_for_list(list), 1, 0, {name, " second"});
+      first.cpl_hold = 1;
+      second.cpl_hold = 1;
+      chosen.push_back(list);
+      send(first);
+      send(second);
+    end
+    wait_ingress_idle();
+    wait_quiet();
+
+    write_reg(CTRL, strict_on ? 32'h7 : 32'h3);
+    foreach (chosen[k]) begin
+      oaken_line probe = new_line(rid_for_list(chosen[k]), 1, 0, {name, " probe"});
+      probe.gap_before = rng.range(0, 2);
+      probe.gap_between = rng.range(0, 2);
+      probes.push_back(probe);
+      send(probe);
+    end
+    wait_ingress_idle();
+    wait_quiet();
+    cycles(40);
+    foreach (probes[k]) check_probe(probes[k], !strict_on, {name, ", both earlier completions held"});
+
+    release_label({name, " first"});
+    wait_quiet();
+    cycles(40);
+    foreach (probes[k]) check_probe(probes[k], !strict_on, {name, ", second completion held"});
+
+    release_label({name, " second"});
+    wait_drain();
+    foreach (probes[k]) check_probe(probes[k], 1, {name, ", all completions given"});
+    write_reg(CTRL, 32'h3);
+  endtask
+
+  task automatic test_strict();
+    bit [31:0] values[$] = '{32'h7, 32'h4, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFB, 32'h6, 32'h5, 32'h3};
+    int relaxed_early;
+    int undecided;
+    int strict_hits;
+    power_up();
+    read_config();
+
+    // reset value and read-back
+    read_reg(CTRL);
+    foreach (values[i]) begin
+      write_reg(CTRL, values[i]);
+      read_reg(CTRL);
+    end
+    $display("strict: CTRL read at reset and after %0d writes that set and clear bit 2", values.size());
+
+    // STRICT on and off, a relaxed write outside the windows behind two held completions of its list
+    cpl_min_delay = 1;
+    cpl_max_delay = 12;
+    cpl_random_order = 1;
+    set_window(1, {14'h3400, 32'h0}, {14'h3400, 32'hFFFF_FFFF}, 1);
+    for (int round = 0; round < 2; round++) begin
+      strict_probe_round(1, 6, $sformatf("STRICT 1 round %0d", round));
+      strict_probe_round(0, 6, $sformatf("STRICT 0 round %0d", round));
+    end
+    $display("strict: relaxed probes in 12 lists held with STRICT 1 until both earlier completions, and let go with STRICT 0");
+
+    // STRICT flipped between the beats of a line, which keeps the value it had at beat 0
+    for (int i = 0; i < 8; i++) begin
+      bit strict_at_beat0 = i[0];
+      int list = rng.range(0, model.num_lists - 1);
+      oaken_line data_write = new_line(rid_for_list(list), 1, 0, "between beats data");
+      oaken_line probe = new_line(rid_for_list(list), 1, 0, "between beats probe");
+      write_reg(CTRL, strict_at_beat0 ? 32'h7 : 32'h3);
+      data_write.cpl_hold = 1;
+      probe.gap_between = 70;
+      send(data_write);
+      send(probe);
+      while (probe.accepted_as == null) @(posedge clk_core);
+      cycles(rng.range(0, 12));
+      write_reg(CTRL, strict_at_beat0 ? 32'h3 : 32'h7);
+      if (probe.accepted_as.complete) fail("between beats: beat 1 taken before the CTRL write ended");
+      while (!probe.accepted_as.complete) @(posedge clk_core);
+      wait_quiet();
+      cycles(40);
+      check_probe(probe, !strict_at_beat0, $sformatf("STRICT %0d at beat 0, flipped before beat 1", strict_at_beat0));
+      release_label("between beats data");
+      wait_drain();
+    end
+    write_reg(CTRL, 32'h3);
+    $display("strict: STRICT flipped between the beats of a line 8 times, each line kept the value at its beat 0");
+
+    // STRICT written while traffic runs, each write's strength from the model
+    relaxed_early = model.total_relaxed_early;
+    undecided = model.total_undecided;
+    strict_hits = model.total_strict_hits;
+    make_rid_pool(10);
+    mix_strong = 5;
+    mix_window = 10;
+    mix_fence = 1;
+    for (int round = 0; round < 6; round++) begin
+      mix_gap = rng.range(0, 40);
+      mix_gap_max = rng.range(1, 4);
+      cpl_min_delay = rng.range(2, 20);
+      cpl_max_delay = cpl_min_delay + rng.range(20, 120);
+      sink_mode = rng.chance(50) ? SINK_ALWAYS : SINK_RANDOM;
+      sink_percent = rng.range(40, 90);
+      send_random(200);
+      for (int k = 0; k < 10; k++) begin
+        cycles(rng.range(0, 40));
+        write_reg(CTRL, rng.chance(50) ? 32'h7 : 32'h3);
+      end
+      wait_ingress_idle();
+      sink_mode = SINK_ALWAYS;
+      wait_drain();
+      write_reg(CTRL, 32'h3);
+    end
+    relaxed_early = model.total_relaxed_early - relaxed_early;
+    undecided = model.total_undecided - undecided;
+    strict_hits = model.total_strict_hits - strict_hits;
+    $display("strict: 1200 writes with 60 CTRL writes in traffic, %0d strong by STRICT alone, %0d relaxed left early, %0d undecided",
+             strict_hits, relaxed_early, undecided);
+    if (strict_hits == 0 || relaxed_early == 0 || undecided == 0)
+      fail("traffic with STRICT written did not give writes strong by STRICT, relaxed writes leaving early and undecided writes");
+
+    // fabric reset keeps STRICT, core reset clears it
+    write_reg(CTRL, 32'h7);
+    fab_reset_pulse(2, 1);
+    read_reg(CTRL);
+    send_random(80);
+    cycles(rng.range(30, 90));
+    #(period_ns * rng.range(5, 95) / 100.0);
+    core_reset_pulse(core_reset_minimum());
+    while (core_resetting || !rst_core_n) @(posedge clk_core);
+    wait_copy_high();
+    read_reg(CTRL);
+    recover_core();
+    wait_drain();
+    $display("strict: STRICT kept through rst_fab_n and cleared by rst_core_n");
+    check_rest("strict");
+  endtask
+
   // test_mode 1 with scan_en 0 and the functional clocks, where each reset pin drives its internal resets directly
   task automatic test_test_mode();
     ahb_request request;
@@ -2586,6 +2758,7 @@ module oaken_ha_tb;
       "reset_random": test_reset_random();
       "random": test_random();
       "test_mode": test_test_mode();
+      "strict": test_strict();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     finish_run();
