diff --git a/tb/hz_model.sv b/tb/hz_model.sv
index ddeea22..2f119a3 100644
--- a/tb/hz_model.sv
+++ b/tb/hz_model.sv
@@ -653,7 +653,7 @@ package hz_model_pkg;
 
     // one accepted quad in order: resolve, test, record update with the unit's verdict, merge.
     // expected_verdict is -1 when the record is not known exactly.
-    function void process(quad_t q, int func, bit write_enable, int unit_verdict, bit settled,
+    function void process(quad_t q, int func, bit write_enable, bit hz_disable, int unit_verdict, bit settled,
                           output int expected_verdict, output bit [3:0] true_mask,
                           output bit [3:0] merged_mask);
       int index;
@@ -684,7 +684,11 @@ package hz_model_pkg;
             zmax = d;
         end
       end
-      if (!hit || record_exact[index])
+      // the disable makes every quad a full test; NEVER, ALWAYS and uncovered quads do not
+      // depend on the bounds, so only the hit has to be known for them
+      if (hz_disable)
+        expected_verdict = VERDICT_FULL;
+      else if (!hit || record_exact[index] || q.cov == 0 || func == FUNC_NEVER || func == FUNC_ALWAYS)
         expected_verdict = hz_verdict(func, q.cov, zmin, zmax, hit, record_min[index], record_max[index]);
       else
         expected_verdict = -1;
diff --git a/tb/seabed_hz_tb.sv b/tb/seabed_hz_tb.sv
index 0ad1c92..52d9546 100644
--- a/tb/seabed_hz_tb.sv
+++ b/tb/seabed_hz_tb.sv
@@ -19,7 +19,7 @@ module seabed_hz_tb;
   localparam int COMMAND_FLUSH = 2;
   localparam int COMMAND_REBUILD = 3;
 
-  localparam bit [31:0] ID_VALUE = 32'h5EB0_0001;
+  localparam bit [31:0] ID_VALUE = 32'h5EB0_0002;
   localparam int SETTLE_CYCLES = 20;
   localparam int RESULT_TIMEOUT = 20000;
   localparam int MAX_ERRORS = 8;
@@ -190,7 +190,7 @@ module seabed_hz_tb;
   bit [31:0] pclk_exp_base;
   bit [31:0] pclk_cmd_first;
   bit [31:0] pclk_cmd_count;
-  bit [3:0] copy_ctrl;
+  bit [4:0] copy_ctrl;
   bit [23:0] copy_clear_depth;
   bit [31:0] copy_comp_base;
   bit [31:0] copy_exp_base;
@@ -205,7 +205,7 @@ module seabed_hz_tb;
   endfunction
 
   function automatic void copies_reset();
-    copy_ctrl = 4'hF;
+    copy_ctrl = 5'h0F;
     copy_clear_depth = 24'hFF_FFFF;
     copy_comp_base = 0;
     copy_exp_base = 0;
@@ -213,7 +213,7 @@ module seabed_hz_tb;
   endfunction
 
   function automatic void copies_load();
-    copy_ctrl = pclk_ctrl[3:0];
+    copy_ctrl = pclk_ctrl[4:0];
     copy_clear_depth = pclk_clear_depth[23:0];
     copy_comp_base = pclk_comp_base;
     copy_exp_base = pclk_exp_base;
@@ -221,7 +221,7 @@ module seabed_hz_tb;
   endfunction
 
   function automatic bit copies_differ();
-    return copy_ctrl != pclk_ctrl[3:0] || copy_clear_depth != pclk_clear_depth[23:0]
+    return copy_ctrl != pclk_ctrl[4:0] || copy_clear_depth != pclk_clear_depth[23:0]
            || copy_comp_base != pclk_comp_base || copy_exp_base != pclk_exp_base;
   endfunction
 
@@ -241,6 +241,9 @@ module seabed_hz_tb;
     quad_t q;
     int func;
     bit write_enable;
+    bit hz_disable;
+    int hz_window;
+    realtime accept_time;
     bit settled;
     longint accept_cycle;
     int serial;
@@ -254,6 +257,53 @@ module seabed_hz_tb;
     longint verdict_cycle;
   } mask_entry_t;
 
+  // CTRL bit 4 changes that quads meet in flight. A window opens when an access that changes
+  // it starts (or at apb_presetn) and takes the new value from apb_pready of the access that
+  // loads the clk copy. Quads accepted before apb_pready may meet either value.
+  int hz_window = -1;
+  int hz_windows = 0;
+  bit hz_window_value[int];
+  realtime hz_window_ready[int];
+  int hz_window_free[int];
+  int hz_window_free_full[int];
+  int hz_window_after[int];
+
+  always @(posedge apb_pready)
+    if (hz_window >= 0 && !hz_window_ready.exists(hz_window))
+      hz_window_ready[hz_window] = $realtime;
+
+  function automatic int hz_window_open(bit value);
+    hz_window = hz_windows++;
+    hz_window_value[hz_window] = value;
+    hz_window_free[hz_window] = 0;
+    hz_window_free_full[hz_window] = 0;
+    hz_window_after[hz_window] = 0;
+    return hz_window;
+  endfunction
+
+  function automatic void hz_window_close();
+    if (!hz_window_ready.exists(hz_window))
+      fail($sformatf("bench error: window %0d closed before apb_pready", hz_window));
+    hz_window = -1;
+    copies_load();
+  endfunction
+
+  // bit 4 as the quad met it; inside a window the verdict tells which value was taken
+  function automatic bit entry_hz_disable(accepted_entry_t entry, int verdict);
+    int window;
+    window = entry.hz_window;
+    if (window < 0 || hz_window_value[window] == entry.hz_disable)
+      return entry.hz_disable;
+    if (hz_window_ready.exists(window) && entry.accept_time > hz_window_ready[window]) begin
+      hz_window_after[window]++;
+      return hz_window_value[window];
+    end
+    hz_window_free[window]++;
+    if (verdict == VERDICT_FULL)
+      hz_window_free_full[window]++;
+    return verdict == VERDICT_FULL;
+  endfunction
+
   send_entry_t send_q[$];
   accepted_entry_t accepted_q[$];
   mask_entry_t mask_q[$];
@@ -572,6 +622,7 @@ module seabed_hz_tb;
     bit [3:0] merged_mask;
     int verdict;
     int refits_before;
+    bit hz_disable;
 
     if (in_reset) begin
       if (r_hz_valid === 1'b1)
@@ -608,15 +659,16 @@ module seabed_hz_tb;
           if (trace)
             trace_record("before", entry.q.tile);
           refits_before = model.refits;
-          model.process(entry.q, entry.func, entry.write_enable, verdict, entry.settled, expected, true_mask,
-                        merged_mask);
+          hz_disable = entry_hz_disable(entry, verdict);
+          model.process(entry.q, entry.func, entry.write_enable, hz_disable, verdict, entry.settled, expected,
+                        true_mask, merged_mask);
           if (model.refits != refits_before)
             refit_of[entry.serial] = 1;
           if (trace) begin
-            note($sformatf("quad %0d tile %06h pos %0d cov %b depths %06h %06h %06h %06h func %0d wen %0d settled %0d: verdict %0d expected %0d mask %b format %s",
+            note($sformatf("quad %0d tile %06h pos %0d cov %b depths %06h %06h %06h %06h func %0d wen %0d hz disable %0d settled %0d: verdict %0d expected %0d mask %b format %s",
                            entry.serial, entry.q.tile, entry.q.pos, entry.q.cov, entry.q.depth[23:0], entry.q.depth[47:24],
-                           entry.q.depth[71:48], entry.q.depth[95:72], entry.func, entry.write_enable, entry.settled,
-                           verdict, expected, merged_mask, format_name(model.tile_format(entry.q.tile))));
+                           entry.q.depth[71:48], entry.q.depth[95:72], entry.func, entry.write_enable, hz_disable,
+                           entry.settled, verdict, expected, merged_mask, format_name(model.tile_format(entry.q.tile))));
             trace_record("after", entry.q.tile);
             begin
               tile_state state;
@@ -630,8 +682,8 @@ module seabed_hz_tb;
           if (expected >= 0) begin
             exact_verdicts++;
             if (verdict != expected)
-              fail($sformatf("quad %0d id %02h tile %06h pos %0d cov %b func %0d: verdict %s, expected %s",
-                             entry.serial, entry.q.id, entry.q.tile, entry.q.pos, entry.q.cov, entry.func,
+              fail($sformatf("quad %0d id %02h tile %06h pos %0d cov %b func %0d hz disable %0d: verdict %s, expected %s",
+                             entry.serial, entry.q.id, entry.q.tile, entry.q.pos, entry.q.cov, entry.func, hz_disable,
                              verdict_name(verdict), verdict_name(expected)));
           end
           if (verdict == VERDICT_CULL && true_mask != 0)
@@ -753,6 +805,9 @@ module seabed_hz_tb;
       entry.q = current.q;
       entry.func = copy_ctrl[2:0];
       entry.write_enable = copy_ctrl[3];
+      entry.hz_disable = copy_ctrl[4];
+      entry.hz_window = hz_window;
+      entry.accept_time = $realtime + clk_low_ps / 1000.0;
       entry.settled = current_settled;
       entry.accept_cycle = cycle;
       entry.serial = current.serial;
@@ -937,7 +992,7 @@ module seabed_hz_tb;
     saved_exp_base = pclk_exp_base;
     if (write && !expect_error) begin
       case (address)
-        ADDRESS_CTRL: pclk_ctrl = value & 32'hF;
+        ADDRESS_CTRL: pclk_ctrl = value & 32'h1F;
         ADDRESS_CLEAR_DEPTH: pclk_clear_depth = value & 32'hFF_FFFF;
         ADDRESS_COMP_BASE: pclk_comp_base = value;
         ADDRESS_EXP_BASE: pclk_exp_base = value;
@@ -1025,9 +1080,9 @@ module seabed_hz_tb;
     return entry.serial;
   endfunction
 
-  task automatic set_ctrl(int func, bit write_enable);
+  task automatic set_ctrl(int func, bit write_enable, bit hz_disable = 0);
     wait_sent();
-    apb_write(ADDRESS_CTRL, {28'h0, write_enable, func[2:0]});
+    apb_write(ADDRESS_CTRL, {27'h0, hz_disable, write_enable, func[2:0]});
   endtask
 
   // a command; midstream leaves the quad stream running and finds the boundary at the port
@@ -2513,7 +2568,8 @@ module seabed_hz_tb;
   endtask
 
   // mixed traffic over a working set with slot and record conflicts
-  task automatic random_traffic(bit [23:0] tiles[$], int quad_count, int settled_percent, bit allow_commands);
+  task automatic random_traffic(bit [23:0] tiles[$], int quad_count, int settled_percent, bit allow_commands,
+                                int hz_disable_percent = 0);
     plane_t planes[$];
     int current_tile;
     int block_left;
@@ -2534,7 +2590,7 @@ module seabed_hz_tb;
             command(COMMAND_CLEAR, tiles[current_tile], 1);
           end
         end
-        set_ctrl(rng.range(0, 7), rng.chance(80));
+        set_ctrl(rng.range(0, 7), rng.chance(80), hz_disable_percent > 0 && rng.chance(hz_disable_percent));
         if (rng.chance(30))
           set_l2(rng.range(1, 5), rng.range(5, 80), rng.chance(30), 1, rng.range(1, 12), 1, rng.range(1, 40));
         block_left = rng.range(20, 150);
@@ -2795,13 +2851,13 @@ module seabed_hz_tb;
     apb_check(ADDRESS_COMP_BASE, 32'hFFFF_FFFF, pclk_comp_base);
     apb_check(ADDRESS_EXP_BASE, 32'hFFFF_FFFF, pclk_exp_base);
     apb_check(ADDRESS_CLEAR_DEPTH, 32'hFF_FFFF, pclk_clear_depth);
-    apb_check(ADDRESS_CTRL, 32'hF, pclk_ctrl);
+    apb_check(ADDRESS_CTRL, 32'h1F, pclk_ctrl);
     apb_check(ADDRESS_STATUS, 32'h3, 32'h2);
     apb_read(12'h028, value, 1);
     apb_read(12'hFFC, value, 1);
     apb_write(12'h030, 32'hFFFF_FFFF, 1);
     apb_write(12'h800, 32'h0000_0001, 1);
-    apb_check(ADDRESS_CTRL, 32'hF, pclk_ctrl);
+    apb_check(ADDRESS_CTRL, 32'h1F, pclk_ctrl);
     apb_check(ADDRESS_COMP_BASE, 32'hFFFF_FFFF, pclk_comp_base);
 
     // the cleared range is drawn after the refused command
@@ -3460,7 +3516,7 @@ module seabed_hz_tb;
                  random_gap(75)));
   endtask
 
-  task automatic restore_config(bit [31:0] comp_base, bit [31:0] exp_base, bit [23:0] clear_depth, bit [3:0] ctrl);
+  task automatic restore_config(bit [31:0] comp_base, bit [31:0] exp_base, bit [23:0] clear_depth, bit [4:0] ctrl);
     apb_write(ADDRESS_COMP_BASE, comp_base);
     apb_write(ADDRESS_EXP_BASE, exp_base);
     apb_write(ADDRESS_CLEAR_DEPTH, clear_depth);
@@ -3530,7 +3586,7 @@ module seabed_hz_tb;
       apb(0, ADDRESS_ID, 0, value, 0, 1);
       if (value != ID_VALUE)
         fail($sformatf("ID reads %08h in the first access after apb_presetn", value));
-      apb_check(ADDRESS_CTRL, 32'hF, 32'hF);
+      apb_check(ADDRESS_CTRL, 32'h1F, 32'hF);
       apb_check(ADDRESS_CLEAR_DEPTH, 32'hFF_FFFF, 32'hFF_FFFF);
       restore_config(0, exp_base, 24'hFFFFFF, 4'h9);
       quad_hold = 0;
@@ -3579,7 +3635,7 @@ module seabed_hz_tb;
       copies_load();
     end
     wait_cycles(300);
-    apb_check(ADDRESS_CTRL, 32'hF, 32'h9);
+    apb_check(ADDRESS_CTRL, 32'h1F, 32'h9);
 
     // both resets together in mid-traffic, overlapping for 4 pclk cycles
     note("reset: both resets");
@@ -3618,15 +3674,541 @@ module seabed_hz_tb;
     flush_and_check("reset");
   endtask
 
+  // hierarchical-Z disable
+  bit [23:0] probe_tiles[$];
+  int probe_centers[$];
+
+  function automatic void expect_verdict(int serial, int verdict, string where);
+    if (!verdict_of.exists(serial))
+      fail($sformatf("%s: quad %0d has no verdict", where, serial));
+    else if (verdict_of[serial] != verdict)
+      fail($sformatf("%s: quad %0d verdict %s, expected %s", where, serial, verdict_name(verdict_of[serial]),
+                     verdict_name(verdict)));
+  endfunction
+
+  function automatic void add_probe_tile(bit [23:0] tile, int center);
+    probe_tiles.push_back(tile);
+    probe_centers.push_back(center);
+  endfunction
+
+  // a flat quad well behind, just behind, on, just in front of or well in front of a tile
+  function automatic quad_t disable_probe();
+    int n;
+    int offset;
+    n = rng.range(0, probe_tiles.size() - 1);
+    case (rng.range(0, 4))
+      0: offset = -24'h40000;
+      1: offset = -24'h180;
+      2: offset = 0;
+      3: offset = 24'h180;
+      default: offset = 24'h40000;
+    endcase
+    return flat_quad(probe_tiles[n], rng.range(0, 15), random_coverage(10),
+                     clamp_depth(probe_centers[n] + offset + rng.range(-64, 64)));
+  endfunction
+
+  task automatic send_probes(int count, int settled_percent = 0);
+    for (int n = 0; n < count; n++)
+      void'(send(disable_probe(), rng.chance(80) ? 0 : rng.range(1, 3), rng.chance(settled_percent)));
+  endtask
+
+  // A CTRL write that changes bit 4 alone while probes keep the port busy. Quads accepted
+  // during the access may meet either value, those accepted after apb_pready the new one.
+  task automatic stream_hz_disable(bit value);
+    bit [31:0] unused;
+    bit error;
+    bit done;
+    bit finished;
+    int window;
+    if (copy_ctrl != pclk_ctrl[4:0] || pclk_ctrl[4] == value)
+      fail("bench error: the stream write must change CTRL bit 4 alone");
+    finished = 0;
+    fork
+      while (!finished) begin
+        if (send_q.size() < 3)
+          void'(send(disable_probe(), rng.chance(85) ? 0 : rng.range(1, 2)));
+        @(posedge clk);
+      end
+      begin
+        wait_cycles(rng.range(4, 40));
+        @(negedge pclk);
+        window = hz_window_open(value);
+        pclk_ctrl[4] = value;
+        apb_access(1, ADDRESS_CTRL, pclk_ctrl, 1, unused, error, done);
+        if (!done || error)
+          fail($sformatf("CTRL write in mid-traffic: done %0d, pslverr %0d", done, error));
+        hz_window_close();
+        wait_cycles(rng.range(10, 30));
+        finished = 1;
+      end
+    join
+  endtask
+
+  // the windows must hold quads accepted after apb_pready, in each window or in all together
+  function automatic void check_windows(int first_window, int last_window, string where, bit each_window);
+    int free;
+    int full;
+    int after;
+    int windows_after;
+    free = 0;
+    full = 0;
+    after = 0;
+    windows_after = 0;
+    for (int w = first_window; w <= last_window; w++) begin
+      if (each_window && hz_window_after[w] == 0)
+        fail($sformatf("bench error: %s: no quad was accepted between apb_pready and the end of window %0d",
+                       where, w));
+      free += hz_window_free[w];
+      full += hz_window_free_full[w];
+      after += hz_window_after[w];
+      if (hz_window_after[w] > 0)
+        windows_after++;
+    end
+    note($sformatf("%s: %0d windows, %0d quads inside the accesses (%0d full test), %0d after apb_pready in %0d windows",
+                   where, last_window - first_window + 1, free, full, after, windows_after));
+    if (after == 0)
+      fail($sformatf("bench error: %s: no quad was accepted between apb_pready and the end of a window", where));
+  endfunction
+
+  task automatic phase_hz_disable();
+    bit [23:0] first_tile;
+    bit [23:0] p;
+    bit [23:0] e;
+    bit [23:0] c;
+    bit [23:0] m;
+    bit [23:0] s;
+    bit [23:0] u;
+    bit [23:0] target;
+    bit [23:0] tiles[$];
+    int order[8];
+    int serial;
+    int first_window;
+    bit value;
+
+    first_tile = random_tile() & 24'hFFF3F0;
+    p = first_tile;
+    e = first_tile + 4;
+    c = first_tile + 6;
+    m = first_tile + 8;
+    s = first_tile + 9;
+    u = first_tile + 10;
+    note($sformatf("phase hz_disable: plane tiles %06h, expanded %06h, clear %06h, record pairs %06h and %06h",
+                   p, e, c, m, s));
+    set_l2(2, 30, 0, 1, 6, 1, 25);
+
+    // registers
+    apb_check(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE);
+    apb_check(ADDRESS_CTRL, 32'hFFFF_FFFF, pclk_ctrl);
+    set_ctrl(FUNC_LESS, 1, 1);
+    apb_check(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h19);
+    set_ctrl(FUNC_GEQUAL, 0, 1);
+    apb_check(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h16);
+    set_ctrl(FUNC_GEQUAL, 0, 0);
+    apb_check(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h6);
+
+    // m and m + 1024 share a record and a slot index, as do s and s + 1024
+    preload_expanded(e, 24'h400000, 24'h420000);
+    preload_expanded(e + 1, 24'h400000, 24'h420000);
+    command(COMMAND_REBUILD, e, 2);
+    clear_tiles(p, 4);
+    clear_tiles(c, 5);
+    clear_tiles(m + 1024, 2);
+    set_ctrl(FUNC_ALWAYS, 1);
+    for (int t = 0; t < 4; t++)
+      for (int q = 0; q < 16; q++)
+        void'(send(flat_quad(p + t, q, 4'hF, 24'h300000 + t * 24'h200000)));
+    for (int q = 0; q < 16; q++) begin
+      void'(send(flat_quad(m, q, 4'hF, 24'h600000)));
+      void'(send(flat_quad(m + 1024, q, 4'hF, 24'h680000)));
+    end
+    wait_settled();
+    probe_tiles.delete();
+    probe_centers.delete();
+    for (int t = 0; t < 4; t++)
+      add_probe_tile(p + t, 24'h300000 + t * 24'h200000);
+    add_probe_tile(e, 24'h410000);
+    add_probe_tile(c, 24'hFFFFFF);
+    add_probe_tile(m, 24'h600000);
+    add_probe_tile(m + 1024, 24'h680000);
+
+    // every function with the bit set and clear, write enable on and off
+    order = '{0, 1, 2, 3, 4, 5, 6, 7};
+    shuffle(order);
+    foreach (order[f]) begin
+      for (int w = 0; w < 2; w++) begin
+        set_ctrl(order[f], w, 1);
+        send_probes(10, 30);
+        set_ctrl(order[f], w, 0);
+        send_probes(10, 30);
+      end
+    end
+    wait_results();
+
+    // the bit set and cleared with the port busy
+    first_window = hz_windows;
+    value = 0;
+    foreach (order[f]) begin
+      set_ctrl(order[f], f % 2, value);
+      send_probes(16);
+      for (int n = 0; n < 2; n++) begin
+        stream_hz_disable(!value);
+        value = !value;
+        apb_check(ADDRESS_CTRL, 32'hFFFF_FFFF, pclk_ctrl);
+        send_probes(16);
+        wait_cycles(rng.range(0, 20));
+      end
+      send_probes(4, 100);
+    end
+    wait_results();
+    check_windows(first_window, hz_windows - 1, "hz_disable", 0);
+
+    // expanded tiles: a writer that passes nowhere still widens the record
+    set_ctrl(FUNC_LESS, 1, 1);
+    void'(send(flat_quad(e, 5, 4'hF, 24'h800000), 0, 1));
+    set_ctrl(FUNC_LESS, 0, 1);
+    void'(send(flat_quad(e + 1, 5, 4'hF, 24'h800000), 0, 1));
+    set_ctrl(FUNC_LESS, 0, 0);
+    serial = send(flat_quad(e, 6, 4'hF, 24'h600000), 0, 1);
+    void'(send(flat_quad(e + 1, 6, 4'hF, 24'h600000), 0, 1));
+    wait_results();
+    expect_verdict(serial, VERDICT_FULL, "LESS behind an expanded tile widened with the bit set");
+    expect_verdict(serial + 1, VERDICT_CULL, "LESS behind an expanded tile with no writer");
+    set_ctrl(FUNC_GREATER, 1, 1);
+    void'(send(flat_quad(e + 1, 7, 4'hF, 24'h100000), 0, 1));
+    set_ctrl(FUNC_NEVER, 1, 1);
+    void'(send(flat_quad(e + 1, 8, 4'h9, 24'hA00000), 0, 1));
+    void'(send(flat_quad(e, 8, 4'h0, 24'hA00000), 0, 1));
+    set_ctrl(FUNC_GREATER, 0, 0);
+    serial = send(flat_quad(e + 1, 9, 4'hF, 24'h200000), 0, 1);
+    void'(send(flat_quad(e, 9, 4'hF, 24'h200000), 0, 1));
+    set_ctrl(FUNC_LESS, 0, 0);
+    void'(send(flat_quad(e + 1, 10, 4'hF, 24'h900000), 0, 1));
+    void'(send(flat_quad(e, 10, 4'hF, 24'h900000), 0, 1));
+    wait_results();
+    expect_verdict(serial, VERDICT_FULL, "GREATER in front of an expanded tile widened with the bit set");
+    expect_verdict(serial + 1, VERDICT_CULL, "GREATER in front of an expanded tile");
+    expect_verdict(serial + 2, VERDICT_FULL, "LESS behind an expanded tile widened by NEVER");
+    expect_verdict(serial + 3, VERDICT_CULL, "LESS behind an expanded tile after an uncovered writer");
+
+    // An uncovered writer with the bit set moves the sequence counter: the tightening of a
+    // later quad of s then misses the record that a culled quad made, and the probe stays a
+    // full test. With write enable off the counter stays and the tightening applies.
+    for (int round = 0; round < 2; round++) begin
+      target = round == 0 ? s : s + 1024;
+      set_ctrl(FUNC_LESS, 1, 0);
+      void'(send(flat_quad(target, 0, 4'h0, 24'h500000), 0, 1));
+      set_ctrl(FUNC_LESS, round == 0, 1);
+      void'(send(flat_quad(u, 0, 4'h0, 24'h500000), 0, 1));
+      set_ctrl(FUNC_LESS, 0, 0);
+      void'(send(flat_quad(target, 3, 4'hF, 24'h500000), 0, 1));
+      wait_results();
+      serial = send(flat_quad(target, 5, 4'hF, 24'h500000), 0, 1);
+      wait_results();
+      expect_verdict(serial, round == 0 ? VERDICT_FULL : VERDICT_ACCEPT,
+                     $sformatf("probe of %06h after an uncovered quad with the bit set, write enable %0d", target,
+                               round == 0));
+    end
+
+    // An uncovered quad with the bit set that misses makes the record, is merged and sends
+    // the slot bounds, so the probe in front is accepted. With the bit clear it is culled
+    // and the record stays 0 to 0xFFFF. The probes have drawn on m, so it is cleared and
+    // drawn flat again first.
+    clear_tiles(m, 1);
+    clear_tiles(m + 1024, 1);
+    set_ctrl(FUNC_ALWAYS, 1);
+    for (int q = 0; q < 16; q++) begin
+      void'(send(flat_quad(m, q, 4'hF, 24'h600000)));
+      void'(send(flat_quad(m + 1024, q, 4'hF, 24'h680000)));
+    end
+    wait_settled();
+    for (int round = 0; round < 3; round++) begin
+      target = round == 1 ? m + 1024 : m;
+      set_ctrl(FUNC_LESS, round == 1, round < 2);
+      void'(send(flat_quad(target, 2, 4'h0, 24'h100000), 0, 1));
+      set_ctrl(FUNC_LESS, 0, 0);
+      serial = send(flat_quad(target, 4, 4'hF, round == 1 ? 24'h600000 : 24'h500000), 0, 1);
+      wait_results();
+      expect_verdict(serial, round < 2 ? VERDICT_ACCEPT : VERDICT_FULL,
+                     $sformatf("probe of %06h after an uncovered miss, bit %0d", target, round < 2));
+    end
+
+    // mixed traffic with the bit in some blocks
+    working_set(tiles, (random_tile() & 24'hFFF000) + 24'h10);
+    clear_tiles(tiles[0], 6);
+    clear_tiles(tiles[6], 2);
+    clear_tiles(tiles[8], 1);
+    clear_tiles(tiles[9], 1);
+    clear_tiles(tiles[10], 1);
+    random_traffic(tiles, 400, 6, 1, 40);
+    set_ctrl(FUNC_LEQUAL, 1, 0);
+    flush_and_check("hz_disable");
+
+    hz_disable_extremes(first_tile + 12, 0);
+    hz_disable_extremes(first_tile + 12, 24'hFFFFFF);
+  endtask
+
+  // Records at the ends of the depth range: cleared tiles with CLEAR_DEPTH 0 or 0xFFFFFF,
+  // met by every function at depths 0, 0xFFFFFF and between, first with the bit clear and
+  // then set. Tile z + 1 is cleared again for each function and hits its record, while z and
+  // z + 1024 take the record from each other.
+  task automatic hz_disable_extremes(bit [23:0] z, bit [23:0] clear_depth);
+    int depths[6];
+    bit [3:0] coverage;
+    note($sformatf("hz_disable: CLEAR_DEPTH %06h, tiles %06h and %06h", clear_depth, z, z + 1024));
+    depths = '{0, 24'hFF, 24'h100, 24'h7FFFFF, 24'hFFFF00, 24'hFFFFFF};
+    apb_write(ADDRESS_CLEAR_DEPTH, clear_depth);
+    clear_tiles(z, 1);
+    clear_tiles(z + 1024, 1);
+    for (int f = 0; f < 8; f++) begin
+      clear_tiles(z + 1, 1);
+      for (int bit_value = 0; bit_value < 2; bit_value++) begin
+        set_ctrl(f, rng.chance(50), bit_value);
+        for (int n = 0; n < 6; n++) begin
+          case (n % 3)
+            0: coverage = 0;
+            1: coverage = 4'hF;
+            default: coverage = rng.range(1, 14);
+          endcase
+          void'(send(flat_quad(z + 1, rng.range(0, 15), coverage, depths[n])));
+          void'(send(flat_quad(n % 2 ? z : z + 1024, rng.range(0, 15), coverage, depths[5 - n])));
+        end
+        wait_results();
+      end
+    end
+    set_ctrl(FUNC_LEQUAL, 1, 0);
+    flush_and_check("hz_disable extremes");
+    model.forget(z);
+    model.forget(z + 1);
+    model.forget(z + 1024);
+    apb_write(ADDRESS_CLEAR_DEPTH, 24'hFFFFFF);
+  endtask
+
+  // quads at the port during a CTRL write of bit 4, at every phase of the access
+  task automatic phase_hz_disable_order();
+    bit [23:0] first_tile;
+    int functions[6];
+    int first_window;
+    bit value;
+    first_tile = random_tile() & 24'hFFFFF0;
+    note($sformatf("phase hz_disable_order: tiles %06h to %06h", first_tile, first_tile + 5));
+    set_l2(2, 20, 0, 1, 4, 1, 15);
+    preload_expanded(first_tile + 5, 24'h500000, 24'h540000);
+    command(COMMAND_REBUILD, first_tile + 5, 1);
+    clear_tiles(first_tile, 5);
+    set_ctrl(FUNC_ALWAYS, 1);
+    for (int t = 0; t < 4; t++)
+      for (int q = 0; q < 16; q++)
+        void'(send(flat_quad(first_tile + t, q, 4'hF, 24'h200000 + t * 24'h300000)));
+    wait_settled();
+    probe_tiles.delete();
+    probe_centers.delete();
+    for (int t = 0; t < 4; t++)
+      add_probe_tile(first_tile + t, 24'h200000 + t * 24'h300000);
+    add_probe_tile(first_tile + 4, 24'hFFFFFF);
+    add_probe_tile(first_tile + 5, 24'h520000);
+
+    functions = '{FUNC_LESS, FUNC_GEQUAL, FUNC_NOTEQUAL, FUNC_EQUAL, FUNC_ALWAYS, FUNC_NEVER};
+    first_window = hz_windows;
+    value = 0;
+    for (int n = 0; n < 16; n++) begin
+      set_ctrl(functions[n % 6], n >= 12, value);
+      send_probes(8);
+      for (int k = 0; k < 2; k++) begin
+        stream_hz_disable(!value);
+        value = !value;
+      end
+      send_probes(2, 100);
+    end
+    wait_results();
+    check_windows(first_window, hz_windows - 1, "hz_disable_order", 0);
+    set_ctrl(FUNC_LEQUAL, 1, 0);
+    flush_and_check("hz_disable_order");
+  endtask
+
+  // the bit after each reset; the tiles from f are cleared first and drawn only after a reset
+  task automatic phase_hz_disable_reset(bit [31:0] exp_base);
+    bit [23:0] w;
+    bit [23:0] f;
+    plane_t plane;
+    bit [31:0] value;
+    bit error;
+    bit done;
+    bit finished;
+    int window;
+    int serial;
+    w = random_tile() & 24'hFFFFF0;
+    f = w + 8;
+    note($sformatf("phase hz_disable_reset: traffic tiles %06h, fresh tiles %06h", w, f));
+    set_l2(4, 40, 0, 1, 8, 2, 30);
+    clear_tiles(w, 4);
+    clear_tiles(f, 8);
+    plane = random_plane(24'h300000, 24'hC00000, 20 * 256);
+
+    // apb_presetn alone with the bit set and quads running. The clk copy follows at the
+    // first access after the reset, so quads may meet either value until its apb_pready.
+    note("hz_disable_reset: apb_presetn alone");
+    set_ctrl(FUNC_ALWAYS, 1, 1);
+    apb_check(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h1F);
+    background_traffic(w, 40, plane);
+    wait_results();
+    finished = 0;
+    fork
+      while (!finished) begin
+        if (send_q.size() < 3)
+          background_traffic(w, 1, plane);
+        @(posedge clk);
+      end
+      begin
+        wait_cycles(30);
+        @(negedge pclk);
+        #0.0015;
+        window = hz_window_open(0);
+        apb_presetn = 0;
+        pclk_registers_reset();
+        repeat (4)
+          @(negedge pclk);
+        #0.0015;
+        apb_presetn = 1;
+        apb_access(0, ADDRESS_CTRL, 0, 1, value, error, done);
+        if (!done || error || value != 32'hF)
+          fail($sformatf("CTRL after apb_presetn: done %0d, pslverr %0d, value %08h, expected 0000000f", done, error,
+                         value));
+        hz_window_close();
+        wait_cycles(40);
+        finished = 1;
+      end
+    join
+    wait_results();
+    check_windows(window, window, "apb_presetn", 1);
+    restore_config(0, exp_base, 24'hFFFFFF, 5'h1F);
+    background_traffic(w, 40, plane);
+    wait_results();
+
+    // rst_n alone: CTRL keeps bit 4, quads meet the reset copy (ALWAYS, write enable, bit 4
+    // clear) until the first access loads it
+    note("hz_disable_reset: rst_n alone");
+    core_reset(4);
+    model.tiles[int'(f)] = new(f, 24'hFFFFFF);
+    model.tiles[int'(f + 1)] = new(f + 1, 24'hFFFFFF);
+    serial = send(make_quad(f, 0, 4'hF, plane));
+    for (int n = 0; n < 30; n++)
+      void'(send(make_quad(f + n % 2, rng.range(0, 15), random_coverage(10), plane, -3, 3), random_gap(70)));
+    wait_results();
+    expect_verdict(serial, VERDICT_ACCEPT, "first quad after rst_n");
+    finished = 0;
+    fork
+      while (!finished) begin
+        if (send_q.size() < 3)
+          void'(send(make_quad(f + rng.range(0, 1), rng.range(0, 15), random_coverage(10), plane, -3, 3)));
+        @(posedge clk);
+      end
+      begin
+        wait_cycles(10);
+        @(negedge pclk);
+        window = hz_window_open(1);
+        apb_access(0, ADDRESS_CTRL, 0, 1, value, error, done);
+        if (!done || error || value != 32'h1F)
+          fail($sformatf("CTRL after rst_n: done %0d, pslverr %0d, value %08h, expected 0000001f", done, error,
+                         value));
+        hz_window_close();
+        wait_cycles(40);
+        finished = 1;
+      end
+    join
+    wait_results();
+    check_windows(window, window, "rst_n", 1);
+    serial = send(make_quad(f, 5, 4'hF, plane, -3, 3));
+    wait_results();
+    expect_verdict(serial, VERDICT_FULL, "quad after the first access after rst_n");
+
+    // rst_n alone with other functions in CTRL: the first access is held apart from quads
+    set_ctrl(FUNC_LESS, 0, 1);
+    core_reset(4);
+    model.tiles[int'(f + 2)] = new(f + 2, 24'hFFFFFF);
+    serial = send(make_quad(f + 2, 3, 4'hF, plane));
+    for (int n = 0; n < 10; n++)
+      void'(send(make_quad(f + 2, rng.range(0, 15), random_coverage(10), plane, -3, 3)));
+    wait_results();
+    expect_verdict(serial, VERDICT_ACCEPT, "first quad after rst_n, CTRL 00000011");
+    apb_check(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h11);
+    serial = send(make_quad(f + 2, 3, 4'hF, plane));
+    for (int n = 0; n < 10; n++)
+      void'(send(make_quad(f + 2, rng.range(0, 15), random_coverage(10), plane, -3, 3)));
+    wait_results();
+    expect_verdict(serial, VERDICT_FULL, "quad after the first access after rst_n, CTRL 00000011");
+
+    // both resets with the bit set
+    note("hz_disable_reset: both resets");
+    set_ctrl(FUNC_ALWAYS, 1, 1);
+    clear_tiles(w, 4);
+    background_traffic(w, 60, plane);
+    wait_results();
+    fork
+      core_reset(90);
+      begin
+        @(negedge pclk);
+        @(negedge pclk);
+        #0.0015;
+        apb_presetn = 0;
+        pclk_registers_reset();
+        repeat (4)
+          @(negedge pclk);
+        #0.0015;
+        apb_presetn = 1;
+      end
+    join
+    model.tiles[int'(f + 4)] = new(f + 4, 24'hFFFFFF);
+    serial = send(make_quad(f + 4, 0, 4'hF, plane));
+    for (int n = 0; n < 10; n++)
+      void'(send(make_quad(f + 4, rng.range(0, 15), random_coverage(10), plane, -3, 3)));
+    wait_results();
+    expect_verdict(serial, VERDICT_ACCEPT, "first quad after both resets");
+    apb_check(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'hF);
+    serial = send(make_quad(f + 4, 1, 4'hF, plane));
+    wait_results();
+    expect_verdict(serial, VERDICT_ACCEPT, "quad after the first access after both resets");
+    restore_config(0, exp_base, 24'hFFFFFF, 5'h1F);
+    serial = send(make_quad(f + 4, 2, 4'hF, plane));
+    wait_results();
+    expect_verdict(serial, VERDICT_FULL, "quad with the bit set again after both resets");
+    set_ctrl(FUNC_LEQUAL, 1, 0);
+    clear_tiles(w, 4);
+    background_traffic(w, 100, plane);
+    wait_results();
+    flush_and_check("hz_disable_reset");
+  endtask
+
   // run selection
   bit [31:0] run_comp_base;
   bit [31:0] run_exp_base;
 
+  // +test may list several tests, separated by commas, which run after one start in the order
+  // of the code below. The first one seeds the stimulus, so a listed test that leads keeps its
+  // stimulus.
+  string test_names[$];
+
+  function automatic bit test_listed(string name);
+    foreach (test_names[n])
+      if (test_names[n] == name)
+        return 1;
+    return 0;
+  endfunction
+
   initial begin
     int seed;
     longint watchdog_cycles;
+    string list;
+    int start;
     seed = 1;
-    void'($value$plusargs("test=%s", test_name));
+    list = test_name;
+    void'($value$plusargs("test=%s", list));
+    start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        test_names.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+    test_name = test_names[0];
     void'($value$plusargs("seed=%d", seed));
     trace = $test$plusargs("trace");
     rng = new(seed * 1000003 + test_name.len() * 7919 + test_name.getc(0));
@@ -3645,31 +4227,45 @@ module seabed_hz_tb;
     l2_reset();
     run_comp_base = random_comp_base();
     run_exp_base = random_exp_base();
-    if (test_name == "reset")
-      run_comp_base = 0;
+    // a core reset alone leaves the clk copy of COMP_BASE at 0 until the next access
+    foreach (test_names[n])
+      if (test_names[n] == "reset" || test_names[n] == "hz_disable_reset")
+        run_comp_base = 0;
     // compressed areas above 2^30 in the directed run, clear of every expanded area
     if (test_name == "directed")
       run_comp_base = run_comp_base | 32'h6000_0000;
-    note($sformatf("test %s seed %0d: COMP_BASE %08h EXP_BASE %08h, L2 depths %0d read, %0d write", test_name, seed,
+    note($sformatf("test %s seed %0d: COMP_BASE %08h EXP_BASE %08h, L2 depths %0d read, %0d write", list, seed,
                    run_comp_base, run_exp_base, l2_read_depth, l2_write_depth));
     start_run(run_comp_base, run_exp_base, test_name == "refit" ? 24'hFFFF00 : 24'hFFFFFF);
-    case (test_name)
-      "hit": phase_hit();
-      "change": phase_change();
-      "refit": phase_refit();
-      "rebuild": phase_rebuild();
-      "random": begin
-        set_l2(1, 60, 0, 1, 10, 1, 40);
-        phase_random();
-        phase_random();
-      end
-      "commands": phase_commands();
-      "reset": phase_reset(run_exp_base);
-      "bounds": phase_bounds();
-      "workload": phase_workload();
-      "directed": phase_directed();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    if (test_listed("hit"))
+      phase_hit();
+    if (test_listed("change"))
+      phase_change();
+    if (test_listed("refit"))
+      phase_refit();
+    if (test_listed("rebuild"))
+      phase_rebuild();
+    if (test_listed("random")) begin
+      set_l2(1, 60, 0, 1, 10, 1, 40);
+      phase_random();
+      phase_random();
+    end
+    if (test_listed("commands"))
+      phase_commands();
+    if (test_listed("reset"))
+      phase_reset(run_exp_base);
+    if (test_listed("bounds"))
+      phase_bounds();
+    if (test_listed("workload"))
+      phase_workload();
+    if (test_listed("directed"))
+      phase_directed();
+    if (test_listed("hz_disable"))
+      phase_hz_disable();
+    if (test_listed("hz_disable_order"))
+      phase_hz_disable_order();
+    if (test_listed("hz_disable_reset"))
+      phase_hz_disable_reset(run_exp_base);
     wait_results();
     note($sformatf("%0d quads, %0d exact verdicts, %0d culls, %0d accepts, %0d L2 reads, %0d L2 writes, %0d APB accesses",
                    quads_accepted, exact_verdicts, culls_seen, accepts_seen, l2_reads_total, l2_writes_total,
