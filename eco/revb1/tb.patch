--- a/tb/obf_model_pkg.sv
+++ b/tb/obf_model_pkg.sv
@@ -25,6 +25,13 @@
   localparam logic [11:0] REG_SHRINKS     = 12'h02C;
   localparam logic [11:0] REG_ERRORS      = 12'h030;
 
+  // STATUS bits
+  localparam logic [31:0] STATUS_BOUND_ERROR = 32'h0000_0001;
+  localparam logic [31:0] STATUS_AXI_ERROR   = 32'h0000_0002;
+  localparam logic [31:0] STATUS_DRAIN_DONE  = 32'h0000_0004;
+  localparam logic [31:0] STATUS_DRAIN_BUSY  = 32'h0000_0100;
+  localparam logic [31:0] STATUS_BITS        = 32'h0000_0107;
+
   // Core cycles by which a counter or status event may trail its port event
   localparam int          EVENT_LAG       = 8;
 
@@ -405,6 +412,7 @@
     counter_model errors;
     counter_model bound_error;
     counter_model axi_error;
+    counter_model drain_done;
 
     int          mismatches;
     string       last_message;
@@ -417,6 +425,7 @@
       errors      = new();
       bound_error = new();
       axi_error   = new();
+      drain_done  = new();
       bursts_planned = 0;
       drains_planned = 0;
       drains_done    = 0;
@@ -464,6 +473,7 @@
       errors.reset();
       bound_error.reset();
       axi_error.reset();
+      drain_done.reset();
     endfunction
 
     function void tick();
@@ -474,6 +484,7 @@
       errors.tick();
       bound_error.tick();
       axi_error.tick();
+      drain_done.tick();
     endfunction
 
     // ------------------------------------------------------------------------
@@ -609,6 +620,8 @@
     function bit shrink(int bound, longint cycle);
       logic [7:0] choices;
       shrinks.event_sure();
+      busy       = 1;
+      busy_cycle = cycle;
       if (bound < pointer) begin
         errors.event_sure();
         bound_error.event_sure();
@@ -653,8 +666,6 @@
       previous_pointer = pointer;
       pointer          = bound == TILE_ROWS - 1 ? 0 : bound + 1;
       pointer_cycle    = cycle;
-      busy             = 1;
-      busy_cycle       = cycle;
       return 1;
     endfunction
 
--- a/tb/obf_tb.sv
+++ b/tb/obf_tb.sv
@@ -181,6 +181,8 @@
     bit          completed;
     bit          error;
     logic [31:0] data;
+    longint      start_cycle;
+    longint      end_cycle;
   } apb_result_t;
 
   typedef struct {
@@ -234,6 +236,14 @@
   int           config_write_epoch;
   realtime      config_open_time;
 
+  // Commands, their ends and the writes that may clear DRAIN_DONE, in this
+  // core reset's epoch
+  longint       status_accepts[$];
+  longint       status_ends[$];
+  longint       done_clear_first[$];
+  longint       done_clear_last[$];
+  bit           done_clear_sure[$];
+
   // Tagged items
   longint       tag_cycle[int];
   int           next_tag;
@@ -419,6 +429,7 @@
     b_due.delete();
     shrink_ready_deadline = 0;
     shrink_accept_cycle   = -100;
+    clear_status_history();
     model.core_reset(core_cycle);
     aw_serial = model.bursts_planned;
     w_serial  = model.bursts_planned;
@@ -716,6 +727,8 @@
     if (model.busy && shrink_ready === 1'b1 && core_cycle > shrink_accept_cycle + 1) begin
       model.busy       = 0;
       model.busy_cycle = core_cycle;
+      model.drain_done.event_sure();
+      status_ends.push_back(core_cycle);
     end
 
     if (shrink_valid && shrink_ready === 1'b1) begin
@@ -735,6 +748,7 @@
       shrink_accept_time  = $realtime;
       retarget_lanes(command.bound);
       drained = model.shrink(command.bound, core_cycle);
+      status_accepts.push_back(core_cycle);
       if (verbose)
         $display("%0.3f ns cycle %0d: shrink %0d accepted, pointer now %0d, base %h id %h", $realtime, core_cycle,
                  command.bound, model.pointer, model.base_address(), model.axi_id);
@@ -1025,6 +1039,52 @@
       fail($sformatf("%s reads %h, expected %h%s", name, observed, value, known ? "" : $sformatf(" or %h", other)));
   endfunction
 
+  function automatic void clear_status_history();
+    status_accepts.delete();
+    status_ends.delete();
+    done_clear_first.delete();
+    done_clear_last.delete();
+    done_clear_sure.delete();
+  endfunction
+
+  // DRAIN_BUSY and DRAIN_DONE come from one core cycle, which lies between
+  // the read's setup edge and its end. Both 0 is wrong once a command was
+  // accepted before that edge, unless a clearing write may have followed it.
+  // Both 1 needs a command accepted after an end whose DRAIN_DONE no write
+  // surely cleared before the read.
+  function automatic void check_busy_done(bit busy, bit done, longint start_cycle);
+    longint last_accept;
+    bit     possible;
+    if (!busy && !done) begin
+      last_accept = -1;
+      foreach (status_accepts[index])
+        if (status_accepts[index] < start_cycle)
+          last_accept = status_accepts[index];
+      if (last_accept < 0)
+        return;
+      foreach (done_clear_last[index])
+        if (done_clear_last[index] >= last_accept)
+          return;
+      fail($sformatf("STATUS reads DRAIN_BUSY 0 and DRAIN_DONE 0 after the command accepted at cycle %0d, with no clearing write since",
+                     last_accept));
+    end
+    if (busy && done) begin
+      foreach (status_ends[end_index]) begin
+        possible = 0;
+        foreach (status_accepts[index])
+          if (status_accepts[index] >= status_ends[end_index] && status_accepts[index] <= core_cycle)
+            possible = 1;
+        foreach (done_clear_first[index])
+          if (done_clear_sure[index] && done_clear_first[index] > status_ends[end_index]
+              && done_clear_last[index] < start_cycle)
+            possible = 0;
+        if (possible)
+          return;
+      end
+      fail("STATUS reads DRAIN_BUSY 1 and DRAIN_DONE 1, but no command was accepted after a DRAIN_DONE that stands");
+    end
+  endfunction
+
   // Accesses are served one at a time by a single process, which keeps the
   // access code in one place.
   function automatic int apb_post(bit write, logic [11:0] address, logic [31:0] data);
@@ -1060,7 +1120,7 @@
   end
 
   task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output apb_result_t result);
-    longint  start_sure[7];
+    longint  start_sure[8];
     longint  start_cycle;
     realtime start_time;
     int      start_epoch;
@@ -1070,9 +1130,11 @@
     bit      may_fail;
     bit      config_write;
 
-    result.completed = 0;
-    result.error     = 0;
-    result.data      = '0;
+    result.completed   = 0;
+    result.error       = 0;
+    result.data        = '0;
+    result.start_cycle = -1;
+    result.end_cycle   = -1;
 
     // Setup phase
     while (!presetn)
@@ -1096,6 +1158,8 @@
     start_sure[4]  = model.errors.sure_lagged;
     start_sure[5]  = model.bound_error.sure_lagged;
     start_sure[6]  = model.axi_error.sure_lagged;
+    start_sure[7]  = model.drain_done.sure_lagged;
+    result.start_cycle = start_cycle;
 
     // The slave sees the request from this edge on
     config_write = write && !apb_aborted && (address == REG_BASE_LO || address == REG_BASE_HI || address == REG_AXI_ID);
@@ -1112,6 +1176,7 @@
         if (apb_pready === 1'b1) begin
           ready_edge_time  = $realtime;
           result.completed = 1;
+          result.end_cycle = core_cycle;
           result.error     = apb_pslverr;
           result.data      = apb_prdata;
           break;
@@ -1127,6 +1192,15 @@
     apb_busy = 0;
     apb_transfers++;
 
+    // A write that may have cleared DRAIN_DONE, which the core took between
+    // the setup edge and the end of the access. A write cut by presetn may
+    // still reach the core a few cycles later.
+    if (write && address == REG_STATUS && (data & STATUS_DRAIN_DONE) != 0 && !(result.completed && result.error)) begin
+      done_clear_first.push_back(start_cycle);
+      done_clear_last.push_back(core_cycle + EVENT_LAG);
+      done_clear_sure.push_back(result.completed && core_epoch == start_epoch);
+    end
+
     // A write cut by presetn stays open until a read shows its outcome
     if (config_write && config_write_open)
       config_write_open = 0;
@@ -1178,13 +1252,15 @@
       check_read(address, result.data, start_sure, start_cycle);
   endtask
 
-  function automatic void apply_write(logic [11:0] address, logic [31:0] data, longint start_sure[7], bit certain);
+  function automatic void apply_write(logic [11:0] address, logic [31:0] data, longint start_sure[8], bit certain);
     case (address)
       REG_STATUS: begin
         if (data[0])
           model.bound_error.clear(start_sure[5], certain);
         if (data[1])
           model.axi_error.clear(start_sure[6], certain);
+        if (data[2])
+          model.drain_done.clear(start_sure[7], certain);
       end
       REG_BASE_LO: begin
         model.base_lo_other = model.base_lo;
@@ -1210,7 +1286,7 @@
     endcase
   endfunction
 
-  function automatic void check_read(logic [11:0] address, logic [31:0] observed, longint start_sure[7], longint start_cycle);
+  function automatic void check_read(logic [11:0] address, logic [31:0] observed, longint start_sure[8], longint start_cycle);
     longint low;
     longint high;
     int     index;
@@ -1221,9 +1297,11 @@
       REG_STATUS: begin
         check_sticky("BOUND_ERROR", observed[0], model.bound_error, start_sure[5]);
         check_sticky("AXI_ERROR", observed[1], model.axi_error, start_sure[6]);
+        check_sticky("DRAIN_DONE", observed[2], model.drain_done, start_sure[7]);
         if (model.busy_cycle + EVENT_LAG < start_cycle && observed[8] !== model.busy)
           fail($sformatf("STATUS.DRAIN_BUSY reads %b, expected %b", observed[8], model.busy));
-        if ((observed & ~32'h0000_0103) != 0)
+        check_busy_done(observed[8], observed[2], start_cycle);
+        if ((observed & ~STATUS_BITS) != 0)
           fail($sformatf("STATUS reads %h with unlisted bits set", observed));
       end
       REG_BASE_LO: begin
@@ -1914,6 +1992,15 @@
     axi_settings(100, 100, 0, 0);
     quiesce();
     read_all_registers();
+
+    // DRAIN_DONE
+    drain_done_rules();
+    status_poll_sweep(1);
+    status_poll_sweep(0);
+    clear_collision_sweep();
+    drain_done_apb_reset();
+    quiesce();
+    read_all_registers();
     drain_everything();
     read_all_registers();
   endtask
@@ -2094,6 +2181,7 @@
     background_traffic(0);
     apb_traffic_on = 0;
     quiesce();
+    drain_done_core_reset();
     read_all_registers();
     drain_everything();
     read_all_registers();
@@ -2593,7 +2681,8 @@
     end
   endtask
 
-  // Sets both STATUS bits with a bound error and an error response
+  // Sets the sticky STATUS bits with a bound error, an error response and,
+  // where neither was needed, a one-row drain
   task automatic set_status_bits();
     logic [31:0] value;
     apb_read(REG_STATUS, value);
@@ -2609,10 +2698,14 @@
       shrink_and_wait(model.pointer);
       axi_settings(100, 100, 0, 0);
     end
+    if (value[1:0] == 2'b11 && !value[2]) begin
+      room_above_pointer(8);
+      shrink_and_wait(model.pointer);
+    end
     quiesce();
     apb_read(REG_STATUS, value);
-    if (value[1:0] != 2'b11)
-      fail($sformatf("bench: STATUS reads %h, not both bits set", value));
+    if (value[2:0] != 3'b111)
+      fail($sformatf("bench: STATUS reads %h, not every sticky bit set", value));
   endtask
 
   // presetn falls in every pclk cycle of a register write, from before psel
@@ -2657,7 +2750,7 @@
           // Old value, then the neighbour
           if (targets[index] == REG_STATUS) begin
             set_status_bits();
-            new_value = 32'h0000_0003;
+            new_value = STATUS_BOUND_ERROR | STATUS_AXI_ERROR | STATUS_DRAIN_DONE;
           end else begin
             old_value = random.word();
             apb_write(targets[index], old_value);
@@ -2704,8 +2797,8 @@
 
           // First pclk cycle after the reset
           apb_read(targets[index], value);
-          if (targets[index] == REG_STATUS && value[0] != value[1])
-            fail($sformatf("STATUS reads %h after a write of 3 met presetn", value));
+          if (targets[index] == REG_STATUS && (value[0] != value[1] || value[0] != value[2]))
+            fail($sformatf("STATUS reads %h after a write of 7 met presetn", value));
           if (!result.completed) begin
             if (targets[index] == REG_STATUS ? value[0]
                 : ((value ^ old_value) & (targets[index] == REG_AXI_ID ? 32'h0000_000F : 32'h0000_00E0)) == 0)
@@ -2737,6 +2830,485 @@
   endtask
 
   // ==========================================================================
+  // STATUS.DRAIN_DONE
+  // ==========================================================================
+
+  // Reads STATUS and compares the listed bits
+  task automatic expect_status(string step, logic [31:0] expected);
+    logic [31:0] value;
+    apb_read(REG_STATUS, value);
+    if ((value & STATUS_BITS) !== expected)
+      fail($sformatf("%s: STATUS reads %h, expected %h in bits %h", step, value, expected, STATUS_BITS));
+  endtask
+
+  // Clears the three sticky bits and checks that they read 0
+  task automatic clear_status(string step);
+    apb_write(REG_STATUS, STATUS_BOUND_ERROR | STATUS_AXI_ERROR | STATUS_DRAIN_DONE);
+    expect_status(step, '0);
+  endtask
+
+  task automatic expect_access_error(bit write, logic [11:0] address, logic [31:0] data);
+    apb_result_t result;
+    apb_wait(apb_post(write, address, data), result);
+    if (!result.completed || !result.error)
+      fail($sformatf("APB %s of %h did not end in pslverr", write ? "write" : "read", address));
+  endtask
+
+  // Waits for a pclk edge that lies at least 50 ps from every clk edge. The
+  // phase moves 1 ps a pclk cycle, so for the next few dozen pclk cycles the
+  // count of clk edges between two pclk edges is fixed, and so is the core
+  // cycle at which an access that starts then is served.
+  task automatic wait_clear_phase();
+    real period_ns;
+    real phase_ns;
+    period_ns = real'(clk_low_ps + clk_high_ps) / 1000.0;
+    forever begin
+      @(posedge pclk);
+      phase_ns = $realtime - clk_edge_time;
+      if (phase_ns > 0.05 && phase_ns < period_ns - 0.05)
+        break;
+      repeat (60)
+        @(posedge pclk);
+    end
+  endtask
+
+  // Core cycle of the setup edge of an access posted now, half a nanosecond
+  // before a pclk edge, and taken by the server after delay_pclk more edges
+  function automatic longint setup_cycle(int delay_pclk);
+    real period_ns;
+    period_ns = real'(clk_low_ps + clk_high_ps) / 1000.0;
+    return core_cycle + longint'($floor(($realtime + 10.5 + 10.0 * delay_pclk - clk_edge_time) / period_ns));
+  endfunction
+
+  // Set by a drain, a bound error and drains of one to four rows; writes of
+  // 0, of the other bits, reads and failed accesses leave it; a write of 1
+  // clears it alone.
+  task automatic drain_done_rules();
+    logic [11:0] error_addresses[12] = '{12'h005, 12'h006, 12'h007, 12'h044, 12'h084, 12'h104,
+                                         12'h204, 12'h404, 12'h804, 12'h018, REG_ID, REG_POINTER};
+    int          first;
+    quiesce();
+    clear_status("DRAIN_DONE after clearing");
+
+    // A drain that stands on the slave, then ends
+    room_above_pointer(64);
+    first = model.pointer;
+    fill_rows(first, first + 40);
+    quiesce();
+    wready_hold_until = core_cycle + 400;
+    push_shrink(first + 40);
+    wait_cycles(30);
+    expect_status("DRAIN_DONE while a drain stands", STATUS_DRAIN_BUSY);
+    wait_drains_idle();
+    quiesce();
+    expect_status("DRAIN_DONE after a drain", STATUS_DRAIN_DONE);
+
+    // Writes without bit 2 and reads
+    apb_write(REG_STATUS, 32'h0);
+    expect_status("DRAIN_DONE after a write of 0", STATUS_DRAIN_DONE);
+    apb_write(REG_STATUS, ~STATUS_DRAIN_DONE);
+    expect_status("DRAIN_DONE after a write of every other bit", STATUS_DRAIN_DONE);
+    repeat (3)
+      expect_status("DRAIN_DONE after reads of STATUS", STATUS_DRAIN_DONE);
+    read_all_registers();
+    expect_status("DRAIN_DONE after reads of every register", STATUS_DRAIN_DONE);
+
+    // Accesses that end in error: misaligned, unknown words that share
+    // STATUS's low address bits, and read-only words
+    foreach (error_addresses[index]) begin
+      expect_access_error(1, error_addresses[index], 32'hFFFF_FFFF);
+      expect_status($sformatf("DRAIN_DONE after a failed write of %h", error_addresses[index]), STATUS_DRAIN_DONE);
+    end
+    foreach (error_addresses[index])
+      if (index < 10)
+        expect_access_error(0, error_addresses[index], '0);
+    expect_status("DRAIN_DONE after failed reads", STATUS_DRAIN_DONE);
+
+    // A write of 1 clears DRAIN_DONE alone, and a write of bits 0 and 1 leaves it
+    set_status_bits();
+    expect_status("STATUS with every sticky bit set", STATUS_BOUND_ERROR | STATUS_AXI_ERROR | STATUS_DRAIN_DONE);
+    apb_write(REG_STATUS, STATUS_DRAIN_DONE);
+    expect_status("STATUS after a write of 1 to DRAIN_DONE", STATUS_BOUND_ERROR | STATUS_AXI_ERROR);
+    shrink_and_wait(model.pointer);
+    quiesce();
+    apb_write(REG_STATUS, STATUS_BOUND_ERROR | STATUS_AXI_ERROR);
+    expect_status("STATUS after a write of 1 to bits 0 and 1", STATUS_DRAIN_DONE);
+    clear_status("DRAIN_DONE after a write of 1");
+
+    // Bound error
+    room_above_pointer(8);
+    if (model.pointer == 0) begin
+      shrink_and_wait(0);
+      quiesce();
+      clear_status("DRAIN_DONE before a bound error");
+    end
+    shrink_and_wait(model.pointer - 1);
+    quiesce();
+    expect_status("DRAIN_DONE after a bound error", STATUS_BOUND_ERROR | STATUS_DRAIN_DONE);
+    clear_status("DRAIN_DONE after a bound error and its clear");
+
+    // One to four rows from each bank, so that up to three banks have no
+    // row to drain
+    for (int start_bank = 0; start_bank < 4; start_bank++)
+      for (int rows = 1; rows <= 4; rows++) begin
+        room_above_pointer(16);
+        while (model.pointer % 4 != start_bank)
+          shrink_and_wait(model.pointer);
+        quiesce();
+        clear_status("DRAIN_DONE before a short drain");
+        shrink_and_wait(model.pointer + rows - 1);
+        quiesce();
+        expect_status($sformatf("DRAIN_DONE after a drain of %0d rows from bank %0d", rows, start_bank), STATUS_DRAIN_DONE);
+      end
+    clear_status("DRAIN_DONE after the short drains");
+  endtask
+
+  // Back-to-back STATUS reads around one short command, whose acceptance
+  // moves one cycle a round across three reads. The reads that see
+  // DRAIN_BUSY place each read's sample in the core: the offset of the
+  // command from the read's setup edge is at most sample_offset exactly when
+  // the read sampled after the acceptance. Every such read must show
+  // DRAIN_BUSY or DRAIN_DONE, never both, and one of them samples at the
+  // edge where DRAIN_BUSY falls.
+  task automatic status_poll_sweep(bit bound_error);
+    longint      starts[$];
+    longint      accepts[$];
+    longint      ends[$];
+    logic [31:0] values[$];
+    apb_result_t result;
+    int          tickets[3];
+    int          tag;
+    longint      start;
+    longint      offset;
+    longint      since_end;
+    longint      sample_offset;
+    longint      last_busy;
+    longint      first_after;
+    longint      earliest;
+    longint      latest;
+    longint      length;
+    string       kind;
+    kind = bound_error ? "bound error" : "one-row drain";
+
+    for (int round = 0; round < 64; round++) begin
+      quiesce();
+      room_above_pointer(8);
+      if (bound_error && model.pointer == 0)
+        shrink_and_wait(0);
+      quiesce();
+      clear_status("DRAIN_DONE before a polled command");
+
+      wait_clear_phase();
+      #9.5;
+      start = setup_cycle(0);
+      foreach (tickets[index])
+        tickets[index] = apb_post(0, REG_STATUS, '0);
+      tag = new_tag();
+      push_shrink(bound_error ? model.pointer - 1 : model.pointer, start - 7 + round, tag);
+      foreach (tickets[index]) begin
+        apb_wait(tickets[index], result);
+        if (!result.completed || result.error)
+          fail($sformatf("bench: a polled STATUS read of the %s sweep failed", kind));
+        if (index == 0 && result.start_cycle != start)
+          fail($sformatf("bench: polled read set up at cycle %0d, planned for %0d", result.start_cycle, start));
+        starts.push_back(result.start_cycle);
+        values.push_back(result.data);
+      end
+      wait_drains_idle();
+      if (accepted_at(tag) != start - 7 + round)
+        fail($sformatf("bench: %s of the poll sweep accepted at %0d, planned for %0d", kind, accepted_at(tag),
+                       start - 7 + round));
+      foreach (tickets[index]) begin
+        accepts.push_back(accepted_at(tag));
+        ends.push_back(model.busy_cycle);
+      end
+    end
+
+    // Sample offset
+    sample_offset = -1000000;
+    foreach (values[index])
+      if (values[index][8] && accepts[index] - starts[index] > sample_offset)
+        sample_offset = accepts[index] - starts[index];
+    if (sample_offset == -1000000) begin
+      fail($sformatf("bench: no polled read saw DRAIN_BUSY around a %s", kind));
+      return;
+    end
+
+    // Samples after the acceptance, by their distance from the end of the
+    // command as the port shows it: DRAIN_BUSY up to last_busy, not from
+    // first_after on
+    last_busy   = -1000000;
+    first_after = 1000000;
+    earliest    = 1000000;
+    latest      = -1000000;
+    foreach (values[index]) begin
+      if (accepts[index] - starts[index] > sample_offset)
+        continue;
+      since_end = starts[index] + sample_offset - ends[index];
+      if (values[index][8] && since_end > last_busy)
+        last_busy = since_end;
+      if (!values[index][8] && since_end < first_after)
+        first_after = since_end;
+      if (since_end < earliest)
+        earliest = since_end;
+      if (since_end > latest)
+        latest = since_end;
+    end
+    length = ends[0] - accepts[0];
+    $display("run %s seed %0d: polled %s, %0d cycles busy, %0d reads, sampled %0d cycles after their setup edge, from %0d to %0d cycles about the fall of DRAIN_BUSY",
+             test_name, seed, kind, length, values.size(), sample_offset, earliest - first_after, latest - first_after);
+    if (first_after != last_busy + 1)
+      fail($sformatf("bench: no polled read sampled STATUS at the edge where DRAIN_BUSY fell after a %s (last busy %0d, first idle %0d)",
+                     kind, last_busy, first_after));
+
+    // Pairs
+    foreach (values[index]) begin
+      offset    = accepts[index] - starts[index];
+      since_end = starts[index] + sample_offset - ends[index] - first_after;
+      if (values[index][8] && values[index][2])
+        fail($sformatf("STATUS reads %h, DRAIN_BUSY and DRAIN_DONE with one %s since the clear", values[index], kind));
+      else if (offset > sample_offset && values[index][2])
+        fail($sformatf("STATUS reads %h, DRAIN_DONE before the %s was accepted", values[index], kind));
+      else if (offset <= sample_offset && !values[index][8] && !values[index][2])
+        fail($sformatf("STATUS reads %h after a %s was accepted, sampled %0d cycles after DRAIN_BUSY fell",
+                       values[index], kind, since_end));
+    end
+  endtask
+
+  // A write of 1 to DRAIN_DONE and BOUND_ERROR whose core cycle moves one
+  // cycle a round across the end of a short command. BOUND_ERROR is set at
+  // the edge where a bound error ends, so the first round in which it stays
+  // set is the one whose write met that edge. A write of AXI_ID places the
+  // same edge by the drains that take its new value, since a fault shared
+  // by bits 0 and 2 would move both bits' round together. The distance of
+  // that round, from the write's setup edge to the port's sight of the end,
+  // then marks the same edge for one-row drains.
+  longint collision_distance;
+
+  // The command is accepted offset cycles after the write's setup edge
+  task automatic clear_collision_round(bit bound_error, int delay_pclk, int offset, output longint distance,
+                                       output logic [31:0] value);
+    apb_result_t result;
+    int          ticket;
+    int          tag;
+    longint      start;
+    quiesce();
+    room_above_pointer(8);
+    if (bound_error && model.pointer == 0)
+      shrink_and_wait(0);
+    quiesce();
+    clear_status("DRAIN_DONE before a clearing write");
+    wait_clear_phase();
+    #9.5;
+    start = setup_cycle(delay_pclk);
+    tag   = new_tag();
+    push_shrink(bound_error ? model.pointer - 1 : model.pointer, start + offset, tag);
+    #(10.0 * delay_pclk);
+    ticket = apb_post(1, REG_STATUS, STATUS_BOUND_ERROR | STATUS_DRAIN_DONE);
+    apb_wait(ticket, result);
+    wait_drains_idle();
+    if (accepted_at(tag) != start + offset || result.start_cycle != start || !result.completed || result.error)
+      fail($sformatf("bench: clearing sweep: command at %0d, write set up at %0d, planned for %0d and %0d",
+                     accepted_at(tag), result.start_cycle, start + offset, start));
+    distance = model.busy_cycle - result.start_cycle;
+    apb_read(REG_STATUS, value);
+  endtask
+
+  // A drain takes a new AXI_ID exactly when the write took effect before
+  // the edge that accepted it, and a clearing write that takes effect at
+  // the edge where a command ends leaves the bit set. Both writes are served
+  // at the same core cycle after their setup edge, so the first acceptance
+  // offset whose drain takes the new ID must equal collision_distance.
+  task automatic write_edge_sweep();
+    longint      offsets[$];
+    bit          took_new[$];
+    apb_result_t result;
+    int          ticket;
+    int          tag;
+    longint      start;
+    int          new_before;
+    int          old_before;
+    longint      first_new;
+    first_new = 1000000;
+    for (int offset = int'(collision_distance) - 4; offset <= int'(collision_distance) + 4; offset++) begin
+      quiesce();
+      room_above_pointer(8);
+      quiesce();
+      new_before = model.open_took_new;
+      old_before = model.open_took_old;
+      wait_clear_phase();
+      #9.5;
+      start = setup_cycle(0);
+      tag   = new_tag();
+      push_shrink(model.pointer, start + offset, tag);
+      ticket = apb_post(1, REG_AXI_ID, ~model.axi_id);
+      apb_wait(ticket, result);
+      wait_drains_idle();
+      if (accepted_at(tag) != start + offset || result.start_cycle != start || !result.completed || result.error)
+        fail($sformatf("bench: AXI_ID sweep: command at %0d, write set up at %0d, planned for %0d and %0d",
+                       accepted_at(tag), result.start_cycle, start + offset, start));
+      if (model.open_took_new - new_before + model.open_took_old - old_before != 1)
+        fail("bench: AXI_ID sweep: the drain was not accepted during the write");
+      offsets.push_back(offset);
+      took_new.push_back(model.open_took_new != new_before);
+      if (model.open_took_new != new_before && offset < first_new)
+        first_new = offset;
+    end
+
+    foreach (offsets[index])
+      if (took_new[index] !== (offsets[index] >= first_new))
+        fail($sformatf("a drain accepted %0d cycles after an AXI_ID write's setup edge took the old ID, one accepted after %0d cycles the new",
+                       offsets[index], first_new));
+    $display("run %s seed %0d: AXI_ID write against one-row drains, %0d rounds, new ID from offset %0d",
+             test_name, seed, offsets.size(), first_new);
+    if (!took_new[0] && took_new[offsets.size() - 1] && first_new != collision_distance)
+      fail($sformatf("STATUS: a write of 5 meets a bound error's end at distance %0d, but writes take effect at distance %0d (AXI_ID)",
+                     collision_distance, first_new));
+    else if (took_new[0] || !took_new[offsets.size() - 1])
+      fail($sformatf("bench: the AXI_ID write took effect outside %0d to %0d cycles after its setup edge",
+                     offsets[0], offsets[offsets.size() - 1]));
+  endtask
+
+  task automatic clear_collision_sweep();
+    longint      distances[$];
+    logic [31:0] values[$];
+    longint      distance;
+    logic [31:0] value;
+    longint      length;
+    int          delay_pclk;
+    int          centre;
+    bit          write_after;
+    bit          write_met;
+    int          tag;
+
+    // Bound errors: bits 0 and 2 agree in every round, and the rounds in
+    // which they stay set are those whose write came at or before the end
+    for (int offset = -7; offset <= 40; offset++) begin
+      clear_collision_round(1, 0, offset, distance, value);
+      distances.push_back(distance);
+      values.push_back(value);
+    end
+    collision_distance = 1000000;
+    foreach (values[index])
+      if (values[index][0] && distances[index] < collision_distance)
+        collision_distance = distances[index];
+    write_after = 0;
+    write_met   = 0;
+    foreach (values[index]) begin
+      if (values[index][2] !== values[index][0])
+        fail($sformatf("STATUS reads %h after a write of 5 %0d cycles from a bound error's end: DRAIN_DONE and BOUND_ERROR differ",
+                       values[index], distances[index] - collision_distance));
+      if (values[index][0] !== (distances[index] >= collision_distance))
+        fail($sformatf("STATUS reads %h after a write of 5: BOUND_ERROR does not follow the write's distance from the end",
+                       values[index]));
+      write_after |= distances[index] == collision_distance - 1;
+      write_met   |= distances[index] == collision_distance;
+    end
+    $display("run %s seed %0d: clearing write against bound errors, %0d rounds, write and end meet at distance %0d",
+             test_name, seed, values.size(), collision_distance);
+    if (!write_after || !write_met)
+      fail("bench: no clearing write met the end of a bound error, or none came one cycle after it");
+    write_edge_sweep();
+
+    // One-row drains, their length measured first
+    quiesce();
+    room_above_pointer(8);
+    tag = new_tag();
+    push_shrink(model.pointer, core_cycle + 4, tag);
+    wait_drains_idle();
+    length = model.busy_cycle - accepted_at(tag);
+
+    // The command is offered at least two cycles after the post, which
+    // comes nine cycles and nine for each pclk cycle of delay before the
+    // write's setup edge.
+    centre     = int'(collision_distance - length);
+    delay_pclk = 0;
+    while (centre - 8 < 2 - 9 - 9 * delay_pclk)
+      delay_pclk++;
+    distances.delete();
+    values.delete();
+    for (int offset = centre - 8; offset <= centre + 8; offset++) begin
+      clear_collision_round(0, delay_pclk, offset, distance, value);
+      distances.push_back(distance);
+      values.push_back(value);
+    end
+    write_after = 0;
+    write_met   = 0;
+    foreach (values[index]) begin
+      if (values[index][2] !== (distances[index] >= collision_distance))
+        fail($sformatf("STATUS reads %h after a write of 1 %0d cycles from a drain's end, expected DRAIN_DONE %b",
+                       values[index], distances[index] - collision_distance, distances[index] >= collision_distance));
+      write_after |= distances[index] == collision_distance - 1;
+      write_met   |= distances[index] == collision_distance;
+    end
+    $display("run %s seed %0d: clearing write against one-row drains of %0d cycles, %0d rounds",
+             test_name, seed, length, values.size());
+    if (!write_after || !write_met)
+      fail("bench: no clearing write met the end of a one-row drain, or none came one cycle after it");
+  endtask
+
+  // presetn alone keeps DRAIN_DONE, and a drain that ends while the APB side
+  // is in reset sets it
+  task automatic drain_done_apb_reset();
+    quiesce();
+    room_above_pointer(64);
+    shrink_and_wait(model.pointer);
+    quiesce();
+    pulse_resets(0, 1, 3.3, 40.0);
+    expect_status("DRAIN_DONE in the first access after presetn", STATUS_DRAIN_DONE);
+
+    clear_status("DRAIN_DONE before a drain across presetn");
+    wready_hold_until = core_cycle + 60;
+    push_shrink(model.pointer + 20);
+    while (!model.busy)
+      @(posedge clk);
+    pulse_resets(0, 1, 6.1, 200.0);
+    if (model.busy)
+      fail("bench: the drain did not end while presetn was low");
+    expect_status("DRAIN_DONE after a drain that ended during presetn", STATUS_DRAIN_DONE);
+    clear_status("DRAIN_DONE after presetn");
+  endtask
+
+  // rst_n alone in mid-drain, with every sticky bit set, and an access in
+  // the first pclk cycle after it
+  task automatic drain_done_core_reset();
+    real         phases[3] = '{0.3, 0.75, 1.0};
+    apb_result_t result;
+    for (int round = 0; round < 3; round++) begin
+      quiesce();
+      clear_status("STATUS before a core reset in mid-drain");
+      set_status_bits();
+      room_above_pointer(600);
+      fill_rows(model.pointer, model.pointer + 500);
+      quiesce();
+      wready_hold_until = core_cycle + 3000;
+      push_shrink(model.pointer + 500);
+      while (!model.busy)
+        @(posedge clk);
+      expect_status("STATUS of a standing drain after an earlier one",
+                    STATUS_BOUND_ERROR | STATUS_AXI_ERROR | STATUS_DRAIN_DONE | STATUS_DRAIN_BUSY);
+      wready_hold_until = core_cycle + 20;
+      wait_cycles(40 + 30 * round);
+      if (!model.busy)
+        fail("bench: the drain ended before the core reset");
+      pulse_resets(1, 0, phases[round], 40.0);
+      wready_hold_until = 0;
+
+      // First pclk cycle after the reset: it may fail, and has no effect
+      apb_wait(apb_post(round == 1, REG_STATUS, round == 1 ? 32'hFFFF_FFFF : '0), result);
+      if (round != 1 && result.completed && !result.error && (result.data & STATUS_BITS) != 0)
+        fail($sformatf("STATUS reads %h in the first access after a core reset", result.data));
+      wait_cycles(40);
+      expect_status("STATUS after a core reset in mid-drain", '0);
+
+      // The bit works again
+      shrink_and_wait(model.pointer + round);
+      quiesce();
+      expect_status("DRAIN_DONE after the first drain after a core reset", STATUS_DRAIN_DONE);
+    end
+  endtask
+
+  // ==========================================================================
   // Run control
   // ==========================================================================
 
@@ -2847,6 +3419,8 @@
     transfers_interrupted        = 0;
     counter_exact_checks         = 0;
     counter_range_checks         = 0;
+    collision_distance           = 0;
+    clear_status_history();
     verbose = $test$plusargs("verbose");
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
