--- a/tb/dsb_models.sv
+++ b/tb/dsb_models.sv
@@ -292,11 +292,11 @@
         up_hdr[47:2] = {random_word(), random_word()};
       up_hdr[49:48] = 2'(m.wrong_beat == beat ? beat + 1 : beat);
       up_hdr[65:50] = m.mask[16*beat +: 16];
+      up_hdr[66] = m.error[beat];
       up_hdr[67] = m.wrong_last == beat ? !last : last;
-      // the data-error bit and the bits above the second reply are ignored by the bridge
+      // the bits above the second reply are ignored by the bridge
       if (junk) begin
         logic [31:0] noise = random_word();
-        up_hdr[66] = noise[5];
         up_hdr[79:75] = noise[4:0];
       end
       // carry_at is the beat that carries the next reply, -1 for any beat by chance and -2 for none
--- a/tb/dsb_ref.sv
+++ b/tb/dsb_ref.sv
@@ -19,6 +19,7 @@
     logic [63:0] mask = '0;
     logic [7:0] color = '0;
     logic [511:0] data = '0;
+    logic [3:0] error = '0;
     int wrong_beat = -1;
     int wrong_last = -1;
     int carry_at = -1;
@@ -76,6 +77,7 @@
     logic [1:0] op = '0;
     line_t line = '0;
     logic [63:0] mask = '0;
+    bit poison = 0;
     logic [511:0] data = '0;
     longint presented = 0;
     longint first_beat = -1;
@@ -95,6 +97,7 @@
     Snoop snoops[$];
     Message writebacks[$];
     Entry history[$];
+    Message settled[$];
     int next_order = 0;
     int next_color = 0;
   endclass
@@ -115,6 +118,8 @@
     bit allow_errors = 0;
     bit unfunded = 0;
     int credit_drops = 0;
+    // each beat of a new message carries the data-error bit at this rate
+    int error_percent = 0;
 
     bit in_reset = 1;
     int reset_age = 0;
@@ -139,6 +144,10 @@
     int rsp_count = 0;
     int hwb_count = 0;
 
+    // poisoned headers seen, and messages with the data-error bit that a core reset dropped from the buffers
+    int poisoned_headers = 0;
+    int poisoned_lost = 0;
+
     // host side
     int host_credits = 0;
     Snoop open_tags[int];
@@ -246,6 +255,8 @@
         for (int i = 0; i < 64; i++)
           m.data[8*i +: 8] = mask[i] ? (color ^ byte_key(i)) : 8'(random_word());
       end
+      for (int b = 0; b < m.beats(); b++)
+        m.error[b] = chance(error_percent);
       return m;
     endfunction
 
@@ -334,15 +345,16 @@
           if (state.writebacks[i].state == PARTIAL)
             state.writebacks[i].state = QUEUED;
           else if (state.writebacks[i].state == TAKEN)
-            state.writebacks[i].state = LOST;
+            lose(state.writebacks[i]);
         end
         foreach (state.snoops[i])
           foreach (state.snoops[i].data_replies[k])
             if (state.snoops[i].data_replies[k].state == TAKEN)
-              state.snoops[i].data_replies[k].state = LOST;
+              lose(state.snoops[i].data_replies[k]);
         state.writebacks.delete();
         state.snoops.delete();
         state.history.delete();
+        state.settled.delete();
       end
       for (int c = 0; c < CLUSTERS; c++) begin
         ingress[c].left = 0;
@@ -379,6 +391,12 @@
       open_writebacks = 0;
     endfunction
 
+    function void lose(Message m);
+      m.state = LOST;
+      if (m.error != 0)
+        poisoned_lost++;
+    endfunction
+
     // outputs that stay low while the core is in reset, checked once the port reset has passed its
     // three-stage synchronizer and the output register
     function void reset_outputs(bit active);
@@ -797,10 +815,13 @@
       e.op = header[1:0];
       e.line = header[59:14];
       e.mask = header[123:60];
+      e.poison = header[124];
       e.presented = presented;
       state = line_state(e.line);
-      if (header[127:124] != 0)
-        fail($sformatf("host header has poison or unused bits set: %h", header));
+      if (header[127:125] != 0)
+        fail($sformatf("host header has unused bits set: %h", header));
+      if (e.poison)
+        poisoned_headers++;
       if (e.op == HOST_HWB) begin
         if (header[13:2] != 0)
           fail("HWB header carries a tag");
@@ -965,6 +986,7 @@
       Message all[$];
       Message late[$];
       logic [63:0] union_mask = '0;
+      bit poison;
       bit is_snoop = e.snoop != null;
       string what;
       longint last_input;
@@ -1084,6 +1106,46 @@
         end
       end
 
+      // The data-error bit of any beat written into the line returns as the poison bit. A writeback whose bytes
+      // were all overwritten leaves only that bit, so a poisoned message with no other source takes one, either
+      // still open or placed in an earlier message of its line after that message was checked.
+      poison = 0;
+      foreach (all[k])
+        poison |= all[k].error != 0;
+      foreach (hidden[k])
+        poison |= hidden[k].error != 0;
+      if (e.poison && !poison) begin
+        late = state.writebacks;
+        foreach (late[k]) begin
+          Message w = late[k];
+          if (w.error != 0 && !contains(all, w) && !contains(hidden, w) && w.state == TAKEN && placement_allowed(e, w)
+              && covered_by(e, w)) begin
+            hidden.push_back(w);
+            poison = 1;
+            break;
+          end
+        end
+      end
+      if (e.poison && !poison)
+        foreach (state.settled[k]) begin
+          Message w = state.settled[k];
+          if (w.error != 0 && placement_allowed(e, w) && covered_by(e, w)) begin
+            trace($sformatf("%s moved to host message %0d", w.name(), e.seq));
+            w.seq = e.seq;
+            state.settled.delete(k);
+            poison = 1;
+            break;
+          end
+        end
+      if (e.poison != poison) begin
+        string sources = "";
+        foreach (all[k])
+          if (all[k].error != 0)
+            sources = {sources, " ", all[k].name(), $sformatf(" (beats %b)", all[k].error)};
+        fail($sformatf("%s has poison %0d, but the beats written into its line give %0d;%s", what, e.poison, poison,
+                       sources == "" ? " none had the data-error bit" : sources));
+      end
+
       if (union_mask != e.mask) begin
         string writers = "";
         foreach (all[k])
@@ -1160,6 +1222,7 @@
           left[k].state = DELIVERED;
           left[k].seq = e.seq;
           remove_writeback(state, left[k]);
+          state.settled.push_back(left[k]);
         end
     endfunction
 
@@ -1168,6 +1231,8 @@
     function bit placement_allowed(Entry e, Message w);
       if (e.presented <= w.last_taken || e.seq > w.latest_seq || e.op == HOST_SRSP)
         return 0;
+      if (w.error != 0 && !e.poison)
+        return 0;
       if (order_of(e.snoop) > order_of(w.must_snoop))
         return 0;
       if (e.snoop == null && e.oldest_open <= w.first_taken - guard)
@@ -1198,6 +1263,7 @@
           w.state = DELIVERED;
           w.seq = e.seq;
           remove_writeback(state, w);
+          state.settled.push_back(w);
           trace($sformatf("%s overwritten in host message %0d", w.name(), e.seq));
           return 1;
         end
--- a/tb/dsb_tb.sv
+++ b/tb/dsb_tb.sv
@@ -525,6 +525,10 @@
     end
   endfunction
 
+  function automatic void set_errors(int percent);
+    sb.error_percent = percent;
+  endfunction
+
   // sends snoops to the pool, and now and then holds a host ready low for a while.
   task automatic random_traffic(int length, int snoop_percent, int stall_percent = 0);
     int stall = 0;
@@ -905,6 +909,7 @@
     start();
     make_pool(10);
     set_clusters(35, 60, 12, 50, 4, 3, 50);
+    set_errors(6);
     host.rsp_ready_percent = 45;
     host.dat_ready_percent = 35;
     host.gap_percent = 20;
@@ -1501,6 +1506,184 @@
     settle(3000);
   endtask
 
+  // data-error bit
+  // the reference model checks the poison bit of every header against the beats written into its line
+
+  // one beat of a reply with data carries the bit, beside a clean reply with data from another cluster
+  task automatic poison_reply();
+    for (int beat = 0; beat < 4; beat++) begin
+      line_t line = random_line();
+      int c = 2 * beat;
+      clusters[c].store(line, random_mask(50));
+      clusters[c + 1].store(line, random_mask(50));
+      clusters[c].hold_output = 1;
+      host.push(any_op(), line);
+      wait_until_queued(c, 1);
+      clusters[c].out[0].error[beat] = 1'b1;
+      clusters[c].hold_output = 0;
+      settle();
+    end
+  endtask
+
+  // A writeback with the bit on one beat is merged into a snoop that still waits for a reply without data. The
+  // writer is left out of the snoop, since a cluster that has replied must not write the line back before the response.
+  task automatic poison_merged_writeback();
+    for (int beat = 0; beat < 4; beat++) begin
+      line_t line = random_line();
+      Snoop s;
+      Message m;
+      reg_write(REG_CL_ENABLE, 32'hff & ~(32'h1 << beat));
+      clusters[7].hold_output = 1;
+      host.push(any_op(), line);
+      wait_requested(line, s);
+      wait_until_queued(7, 1);
+      m = clusters[beat].inject_writeback(line, random_mask(50));
+      m.error[beat] = 1'b1;
+      cycles(30);
+      clusters[7].hold_output = 0;
+      settle();
+      reg_write(REG_CL_ENABLE, 32'hff);
+      if (s != null && m.seq != s.seq)
+        fail($sformatf("bench: %s was not merged into %s", m.name(), s.name()));
+    end
+  endtask
+
+  // the merged writeback has the bit, and the same cluster's reply then writes every one of its bytes again
+  task automatic poison_overwritten();
+    line_t line = random_line();
+    logic [63:0] mask = random_mask(50);
+    Snoop s;
+    Message m;
+    clusters[2].store(line, mask);
+    clusters[2].hold_requests = 1;
+    host.push(any_op(), line);
+    wait_requested(line, s);
+    m = clusters[2].inject_writeback(line, mask);
+    m.error[1] = 1'b1;
+    cycles(20);
+    clusters[2].hold_requests = 0;
+    settle();
+    if (s != null && m.seq != s.seq)
+      fail($sformatf("bench: %s was not merged into %s", m.name(), s.name()));
+  endtask
+
+  // A writeback of bytes 0 to 31 stops after two beats, and another cluster's writeback is coalesced into its entry.
+  // First the held one has the bit and the other overwrites all of its bytes, then only the other has it.
+  task automatic poison_coalesced();
+    for (int round = 0; round < 2; round++) begin
+      line_t line = random_line();
+      logic [63:0] mask = {32'h0, random_word() | 32'h1};
+      Message held;
+      Message other;
+      clusters[1].hold_at_beat = 2;
+      held = clusters[1].inject_writeback(line, mask);
+      held.error[0] = round == 0;
+      cycles(8);
+      other = clusters[4].inject_writeback(line, round == 0 ? mask : random_mask(50));
+      other.error[3] = round == 1;
+      cycles(20);
+      clusters[1].hold_at_beat = -1;
+      settle();
+      if (held.seq != other.seq)
+        fail($sformatf("bench: %s was not coalesced into %s", other.name(), held.name()));
+    end
+  endtask
+
+  // writebacks that leave alone, with the bit on one beat and without it
+  task automatic poison_host_writeback();
+    for (int beat = 0; beat < 4; beat++) begin
+      Message m = clusters[beat + 4].inject_writeback(random_line(), random_mask(50));
+      m.error[beat] = 1'b1;
+      void'(clusters[beat].inject_writeback(random_line(), random_mask(50)));
+      settle();
+    end
+  endtask
+
+  // Every tracker holds a poisoned line at once, then a line answered without data by replies that all carry the
+  // bit, then a clean line. Each round allocates every index again.
+  task automatic poison_every_tracker();
+    logic [TRACKER_DEPTH-1:0] used[3];
+    for (int round = 0; round < 3; round++) begin
+      line_t lines[$];
+      used[round] = '0;
+      set_errors(round == 2 ? 0 : 100);
+      wait_credits();
+      foreach (clusters[c])
+        clusters[c].hold_requests = 1;
+      for (int k = 0; k < TRACKER_DEPTH; k++) begin
+        lines.push_back(random_line());
+        if (round != 1)
+          clusters[k % CLUSTERS].store(lines[k], random_mask(50));
+        host.push(any_op(), lines[k]);
+      end
+      while (host.pending_op.size() != 0)
+        cycles(1);
+      cycles(10);
+      foreach (clusters[c])
+        clusters[c].hold_requests = 0;
+      settle();
+      foreach (lines[k]) begin
+        Snoop s = newest_snoop(lines[k]);
+        if (s != null && s.tracker >= 0)
+          used[round][s.tracker] = 1'b1;
+      end
+    end
+    set_errors(0);
+    if (used[0] != '1 || used[1] != '1 || used[2] != '1)
+      fail($sformatf("bench: trackers %h, %h and %h were used in the three rounds, not all", used[0], used[1], used[2]));
+  endtask
+
+  // The writeback table fills with poisoned lines while the host takes nothing, and then again with clean ones. Entries
+  // are allocated lowest first, so the second round reuses the first round's entries.
+  task automatic poison_every_entry();
+    for (int round = 0; round < 2; round++) begin
+      host.rsp_ready_percent = 0;
+      host.dat_ready_percent = 0;
+      for (int k = 0; k < WB_DEPTH; k++) begin
+        Message m = clusters[k % CLUSTERS].inject_writeback(random_line(), random_mask(50));
+        if (round == 0)
+          m.error[k % 4] = 1'b1;
+      end
+      cycles(300);
+      host.rsp_ready_percent = 100;
+      host.dat_ready_percent = 100;
+      settle();
+    end
+  endtask
+
+  // a duplicate reply with data and the bit on every beat is dropped, so it leaves no mark on the line
+  task automatic poison_dropped_reply();
+    line_t line = random_line();
+    Snoop s;
+    Message m;
+    sb.allow_errors = 1;
+    clusters[6].store(line, random_mask(50));
+    clusters[6].hold_output = 1;
+    host.push(any_op(), line);
+    wait_requested(line, s);
+    cycles(20);
+    if (s != null) begin
+      m = clusters[5].inject_reply(s.tracker, UP_RSPD, random_mask(50), line);
+      m.error = 4'b1111;
+    end
+    cycles(40);
+    clusters[6].hold_output = 0;
+    settle();
+    reg_write(REG_ERR_STATUS, 32'h3f);
+    sb.allow_errors = 0;
+  endtask
+
+  task automatic poison_cases();
+    poison_reply();
+    poison_merged_writeback();
+    poison_overwritten();
+    poison_coalesced();
+    poison_host_writeback();
+    poison_every_tracker();
+    poison_every_entry();
+    poison_dropped_reply();
+  endtask
+
   task automatic test_races();
     start();
     quiet_clusters();
@@ -1527,6 +1710,7 @@
     case_no_fencing();
     case_reuse_when_freeing();
     case_second_reply_ahead();
+    poison_cases();
     drain();
     check_registers();
   endtask
@@ -1539,10 +1723,11 @@
     start();
     make_pool(8);
     set_clusters(20, 80, 4, 50, 6, 4, 50);
+    set_errors(25);
     host.rsp_ready_percent = 70;
     random_traffic(500, 80);
 
-    // reset with responses held in the bridge and snoops waiting at the host
+    // reset with responses held in the bridge, some of their lines poisoned, and snoops waiting at the host
     host.rsp_ready_percent = 0;
     random_traffic(40, 90);
     for (int k = 0; k < 4; k++)
@@ -1550,12 +1735,18 @@
     @(negedge clk);
     rst_n = 1'b0;
     cycles(10);
+    if (sb.poisoned_lost == 0)
+      fail("bench: the core reset found no line with the data-error bit in the buffers");
     foreach (clusters[c])
       void'(clusters[c].inject_writeback(pool[c % pool.size()], random_mask(40)));
     cycles(10);
     rst_n = 1'b1;
+
+    // messages made from here on carry no data-error bit, so only a resent writeback may poison a line
+    set_errors(0);
     host.rsp_ready_percent = 70;
     random_traffic(600, 80);
+    set_errors(10);
 
     // Reset while a writeback is half sent, with a fenced cluster, an enable cleared and an error counted,
     // so that every register has to return to its reset value.
@@ -1616,6 +1807,7 @@
     start();
     make_pool(8);
     set_clusters(10, 90, 2, 50, 5, 3, 50);
+    set_errors(10);
     clusters[6].store_percent = 0;
     clusters[6].evict_percent = 0;
     reg_write(REG_CL_ENABLE, 32'h0000_00bf);
@@ -1624,14 +1816,18 @@
     fork
       random_traffic(4000, 60);
       begin
-        // presetn alone, then an access in the first pclk cycle
+        // presetn alone, then an access in the first pclk cycle. poisoned lines keep leaving meanwhile
+        int poisoned_before;
         repeat (20) @(negedge pclk);
+        poisoned_before = sb.poisoned_headers;
         presetn = 1'b0;
         repeat (5) @(negedge pclk);
         presetn = 1'b1;
         apb_access(0, REG_CL_ENABLE, '0, value, slverr, aborted, 1);
         if (slverr || aborted || value != 32'hbf)
           fail($sformatf("first access after an APB reset read %h, error %0d", value, slverr));
+        if (sb.poisoned_headers == poisoned_before)
+          fail("bench: no poisoned line left the bridge across the APB reset");
 
         // presetn during a write: it may or may not be performed
         sb.enable_write_open(8'hff);
@@ -2521,6 +2717,7 @@
       clusters[c].junk = 1;
     for (int phase = 0; phase < 4; phase++) begin
       set_clusters(below(40), 50 + below(51), below(9), below(101), 2 + below(9), 1 + below(6), 10 + below(81));
+      set_errors(1 + below(12));
       host.rsp_ready_percent = chance(40) ? 100 : 40 + below(61);
       host.dat_ready_percent = chance(40) ? 100 : 40 + below(61);
       host.gap_percent = below(50);
