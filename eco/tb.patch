--- a/tb/obf_tb.sv
+++ b/tb/obf_tb.sv
@@ -142,6 +142,13 @@
     // edge by now, because it leaves a flip-flop.
     if (shrink_with_group && shrink_valid && !(lane_ready === 4'hF && lane_valid === 4'hF))
       shrink_valid = 0;
+
+    // A replayed command that shared its edge with a group is offered with
+    // that group only, and only while both readys are up.
+    if (replay_paired() && !(lane_ready === 4'hF && shrink_ready === 1'b1)) begin
+      lane_valid   = '0;
+      shrink_valid = 0;
+    end
   end
 
   always @(posedge pclk) begin : apb_inputs
@@ -168,13 +175,18 @@
     longint not_before;
     int     tag;
     int     epoch;
+    int     group;
   } update_t;
 
+  // A replayed command comes after the given number of groups, or with the
+  // group of that number when with_group is set.
   typedef struct {
     int     bound;
     longint not_before;
     int     tag;
     int     epoch;
+    int     group;
+    bit     with_group;
   } command_t;
 
   typedef struct {
@@ -286,6 +298,16 @@
   logic [288:0] previous_w;
   longint       last_progress_cycle;
 
+  // Slave's copy of every drained row, for the final tile
+  row_t         slave_rows[int];
+  bit           tile_dump_on;
+
+  // Transfer log and its replay
+  bit           transfer_log_on;
+  int           transfer_groups;
+  bit           replay_on;
+  int           replay_group;
+
   // Registers in address order
   logic [11:0]  register_list[11] = '{REG_ID, REG_STATUS, REG_BASE_LO, REG_BASE_HI, REG_AXI_ID, REG_POINTER,
                                       REG_UPDATES, REG_ROWS, REG_STALLS, REG_SHRINKS, REG_ERRORS};
@@ -347,6 +369,8 @@
              test_name, seed, model.open_drains, model.open_took_old, model.open_took_new);
     $display("run %s seed %0d: same-row distances 0 to 12: %p", test_name, seed, same_row_hits);
     $display("run %s seed %0d: same-macro distances 0 to 12: %p", test_name, seed, macro_hits);
+    if (tile_dump_on)
+      dump_tile();
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -355,6 +379,14 @@
     $finish;
   endtask
 
+  // One line a drained row, in row order: the row in decimal and its four
+  // elements as 32 hex digits, element 3 first
+  function automatic void dump_tile();
+    foreach (slave_rows[row])
+      $display("TILE %0d %032h", row, slave_rows[row]);
+    $display("run %s seed %0d: %0d drained rows in the tile", test_name, seed, slave_rows.num());
+  endfunction
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -403,6 +435,9 @@
     core_epoch++;
     if (checks_on)
       core_resets++;
+    if (transfer_log_on)
+      $display("XFER R");
+    transfer_groups = 0;
     lane_valid        = '0;
     shrink_valid      = 0;
     m_axi_awready     = 0;
@@ -621,6 +656,10 @@
         end
         item = lane_queue[lane].pop_front();
         lanes_taken[lane] = 1;
+        if (transfer_log_on)
+          $display("XFER U %0d %0d %0d %032h", transfer_groups, lane, item.row, item.data);
+        if (replay_on && item.group != replay_group)
+          fail($sformatf("replay: lane %0d took an update of group %0d with group %0d", lane, item.group, replay_group));
         if (core_in_reset)
           fail($sformatf("lane %0d accepted an update while the core is in reset", lane));
         if (item.epoch != core_epoch)
@@ -637,6 +676,15 @@
           window_updates++;
       end
     end
+    if (lanes_taken != 0) begin
+      transfer_groups++;
+      if (replay_on) begin
+        for (int lane = 0; lane < LANES; lane++)
+          if (lane_queue[lane].size() > 0 && lane_queue[lane][0].group == replay_group)
+            fail($sformatf("replay: group %0d accepted without lane %0d", replay_group, lane));
+        replay_group++;
+      end
+    end
     if (rst_n && |lane_valid && lane_ready[0] !== 1'b1 && edges_since_rise >= 3) begin
       stall_cycles++;
       if (edges_since_rise > 6)
@@ -662,6 +710,21 @@
     macro_last_row[slot]   = row;
   endfunction
 
+  // A replayed update waits for its group, and every group waits for a
+  // command that came before it.
+  function automatic bit replay_offers(int lane);
+    if (!replay_on)
+      return 1;
+    if (lane_queue[lane][0].group != replay_group)
+      return 0;
+    return !(shrink_queue.size() > 0 && !shrink_queue[0].with_group && shrink_queue[0].group <= replay_group);
+  endfunction
+
+  function automatic bit replay_paired();
+    return replay_on && shrink_queue.size() > 0 && shrink_queue[0].with_group
+           && shrink_queue[0].group == replay_group;
+  endfunction
+
   task automatic drive_lanes();
     logic [3:0]   valid;
     logic [47:0]  rows;
@@ -678,7 +741,7 @@
         continue;
       valid[lane] = 0;
       if (lane_queue[lane].size() > 0 && lane_queue[lane][0].not_before <= core_cycle + 1
-          && random.chance(lane_valid_percent)) begin
+          && replay_offers(lane) && random.chance(lane_valid_percent)) begin
         valid[lane]              = 1;
         rows[12*lane +: 12]      = 12'(lane_queue[lane][0].row);
         data[128*lane +: 128]    = lane_queue[lane][0].data;
@@ -724,6 +787,13 @@
         return;
       end
       command = shrink_queue.pop_front();
+      if (transfer_log_on)
+        $display("XFER S %0d %0d %0d", lanes_taken != 0 ? transfer_groups - 1 : transfer_groups,
+                 lanes_taken != 0, command.bound);
+      if (replay_on && command.group >= 0
+          && (command.with_group != (lanes_taken != 0)
+              || command.group != (command.with_group ? replay_group - 1 : replay_group)))
+        fail($sformatf("replay: command of bound %0d accepted out of its place", command.bound));
       if (core_in_reset)
         fail("a shrink command was accepted while the core is in reset");
       if (command.epoch != core_epoch)
@@ -752,7 +822,8 @@
     end
     if (shrink_valid && shrink_ready !== 1'b1)
       return;
-    if (shrink_queue.size() > 0 && shrink_queue[0].not_before <= core_cycle + 1) begin
+    if (shrink_queue.size() > 0 && shrink_queue[0].not_before <= core_cycle + 1
+        && (!replay_on || shrink_queue[0].group <= replay_group)) begin
       next_shrink_valid = 1;
       next_shrink_bound = 12'(shrink_queue[0].bound);
     end else begin
@@ -834,6 +905,10 @@
           fail($sformatf("beat at %h wlast %b, expected %b", beat.address, m_axi_wlast, beat.last));
         if ((m_axi_wdata & mask) !== '0)
           fail($sformatf("beat at %h has data in bytes without strobe", beat.address));
+        if (beat.even_valid)
+          slave_rows[beat.even_row] = m_axi_wdata[127:0];
+        if (beat.odd_valid)
+          slave_rows[beat.even_row + 1] = m_axi_wdata[255:128];
         if (beat.even_valid) begin
           if (!model.drained_row(beat.even_row, m_axi_wdata[127:0]))
             fail(model.last_message);
@@ -1293,6 +1368,7 @@
     item.not_before = not_before;
     item.tag        = tag;
     item.epoch      = core_epoch;
+    item.group      = -1;
     lane_queue[lane].push_back(item);
   endtask
 
@@ -1302,6 +1378,8 @@
     command.not_before = not_before;
     command.tag        = tag;
     command.epoch      = core_epoch;
+    command.group      = -1;
+    command.with_group = 0;
     shrink_queue.push_back(command);
   endtask
 
@@ -1633,6 +1711,12 @@
     read_all_registers();
     drain_everything();
     read_all_registers();
+
+    // Rows in W, from fresh rows after the drain
+    write_hit_rounds();
+    read_all_registers();
+    drain_everything();
+    read_all_registers();
     for (int distance = 0; distance <= 12; distance++)
       if (same_row_hits[distance] == 0 || macro_hits[distance] == 0)
         fail($sformatf("no same-row or same-macro pair met at a distance of %0d cycles", distance));
@@ -2206,6 +2290,143 @@
     read_all_registers();
   endtask
 
+  // Updates that meet their row in W. Five rows of bank 0 take turns on
+  // lane 0, one update a cycle, so that without a stall each update finds
+  // the previous one of its row in A3 when it reaches D. Neighbours in the
+  // turn use different macros, so no read meets a write of another row. The
+  // stalls show at the lane port once the queues have filled. The data are
+  // drawn up front, so that both revisions add the same values.
+  task automatic write_hit_rounds();
+    int          rows[5];
+    row_t        values[800];
+    int          tags[$];
+    int          offset;
+    longint      stalls;
+    longint      total;
+    longint      span;
+    logic [31:0] value;
+    axi_settings(100, 100, 0, 0);
+    lane_valid_percent = 100;
+    total   = 0;
+    offset  = random.below(255);
+    rows[0] = row_in_macro(0, 0, offset);
+    for (int macro_index = 1; macro_index < 4; macro_index++)
+      rows[macro_index] = row_in_macro(0, macro_index, random.below(256));
+    rows[4] = row_in_macro(0, 0, offset + 1);
+    foreach (values[index])
+      values[index] = random.normal_row(20);
+
+    // Fresh rows first, then rows that hold sums
+    for (int round = 0; round < 2; round++) begin
+      quiesce();
+      apb_write(REG_STALLS, 32'h0);
+      quiesce();
+      stalls = stall_cycles;
+      for (int index = 0; index < 400; index++) begin
+        tags.push_back(new_tag());
+        push_update(0, rows[index % 5], values[400 * round + index], core_cycle + 4, tags[index]);
+      end
+      wait_lanes_idle();
+      quiesce();
+      stalls = stall_cycles - stalls;
+      span   = accepted_at(tags[399]) - accepted_at(tags[0]) + 1;
+      apb_read(REG_STALLS, value);
+      $display("run %s seed %0d: round %0d, 400 updates in %0d cycles, %0d stall cycles, STALL_COUNT %0d", test_name,
+               seed, round, span, stalls, value);
+      if (longint'(value) != stalls)
+        fail($sformatf("STALL_COUNT reads %0d after %0d stall cycles at the lanes", value, stalls));
+      total += stalls;
+      tags.delete();
+    end
+    $display("FIGURE write_hit_stall_cycles %0d", total);
+  endtask
+
+  task automatic test_write_hit();
+    write_hit_rounds();
+    read_all_registers();
+    drain_everything();
+    read_all_registers();
+  endtask
+
+  // Replay of the transfer lines of a run log: every group of updates and
+  // every command after the last core reset, in their order, each command at
+  // its group's edge or between the same two groups
+  task automatic test_replay();
+    string    path;
+    string    line;
+    string    kind;
+    int       file;
+    int       fields;
+    int       group;
+    int       lane;
+    int       row;
+    int       with_group;
+    row_t     data;
+    update_t  item;
+    command_t command;
+    int       updates;
+    int       commands;
+    if (!$value$plusargs("replay=%s", path)) begin
+      fail("replay: no +replay=PATH given");
+      return;
+    end
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      fail($sformatf("replay: cannot read %s", path));
+      return;
+    end
+    updates  = 0;
+    commands = 0;
+    while ($fgets(line, file) > 0) begin
+      if (line.len() < 5 || line.substr(0, 4) != "XFER ")
+        continue;
+      kind   = "";
+      fields = $sscanf(line, "XFER %s", kind);
+      if (kind == "R" && fields == 1) begin
+        for (int index = 0; index < LANES; index++)
+          lane_queue[index].delete();
+        shrink_queue.delete();
+        updates  = 0;
+        commands = 0;
+      end else if (kind == "U" && $sscanf(line, "XFER U %d %d %d %h", group, lane, row, data) == 4
+                   && lane >= 0 && lane < LANES && row >= 0 && row < TILE_ROWS) begin
+        item.row        = row;
+        item.data       = data;
+        item.not_before = 0;
+        item.tag        = 0;
+        item.epoch      = core_epoch;
+        item.group      = group;
+        lane_queue[lane].push_back(item);
+        updates++;
+      end else if (kind == "S" && $sscanf(line, "XFER S %d %d %d", group, with_group, row) == 3
+                   && row >= 0 && row < TILE_ROWS) begin
+        command.bound      = row;
+        command.not_before = 0;
+        command.tag        = 0;
+        command.epoch      = core_epoch;
+        command.group      = group;
+        command.with_group = with_group != 0;
+        shrink_queue.push_back(command);
+        commands++;
+      end else begin
+        fail($sformatf("replay: unparsed line in %s: %s", path, line));
+        break;
+      end
+    end
+    $fclose(file);
+    $display("run %s seed %0d: replay of %0d updates and %0d commands from %s", test_name, seed, updates, commands,
+             path);
+    if (updates + commands == 0)
+      fail($sformatf("replay: no transfers in %s", path));
+    axi_settings(100, 100, 0, 0);
+    lane_valid_percent = 100;
+    replay_group       = 0;
+    replay_on          = 1;
+    wait_lanes_idle();
+    wait_drains_idle();
+    quiesce();
+  endtask
+
   // ==========================================================================
   // Directed cases of the protocol models
   // ==========================================================================
@@ -2827,7 +3048,12 @@
     transfers_interrupted        = 0;
     counter_exact_checks         = 0;
     counter_range_checks         = 0;
+    transfer_groups              = 0;
+    replay_on                    = 0;
+    replay_group                 = 0;
     verbose = $test$plusargs("verbose");
+    tile_dump_on    = $test$plusargs("tile_dump");
+    transfer_log_on = $test$plusargs("transfer_log");
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
@@ -2856,6 +3082,8 @@
       "reset_apb":      test_reset_apb();
       "reset_transfer": test_reset_transfer();
       "mixed":          test_mixed();
+      "write_hit":      test_write_hit();
+      "replay":         test_replay();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
 
