BUFFER_PEAK register at offset 0x02C (release 1.1): RTL and testbench change
on release 1.0.1, applied by make to a copy of the tree.

--- a/rtl/ilkrx_pkg.sv
+++ b/rtl/ilkrx_pkg.sv
@@ -84,6 +84,7 @@
   localparam logic [11:0] REG_STATUS       = 12'h018;
   localparam logic [11:0] REG_COUNT_CLEAR  = 12'h01C;
   localparam logic [11:0] REG_FC_XOFF0     = 12'h020;
+  localparam logic [11:0] REG_BUFFER_PEAK  = 12'h02C;
   localparam logic [11:0] REG_COUNT_BASE   = 12'h040;
   localparam logic [11:0] REG_CAL_BASE     = 12'h200;
   localparam logic [31:0] ID_VALUE         = 32'h494C4B52;
--- a/rtl/ilkrx_regs.sv
+++ b/rtl/ilkrx_regs.sv
@@ -132,6 +132,26 @@
   end
 
   // ==========================================================================
+  // Buffer high-water mark
+  // ==========================================================================
+
+  // The highest occupancy since the end of the core reset or the last clear.
+  // Bit 7 of a COUNT_CLEAR write clears it; as for the counters, the clear
+  // acts first and the present occupancy is then taken.
+  logic [7:0] buffer_peak;
+  logic       peak_clear;
+
+  assign peak_clear = register_write && (access_address == REG_COUNT_CLEAR) && access_wdata[7];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      buffer_peak <= '0;
+    end else if (peak_clear || (occupancy > buffer_peak)) begin
+      buffer_peak <= occupancy;
+    end
+  end
+
+  // ==========================================================================
   // Read
   // ==========================================================================
 
@@ -156,6 +176,7 @@
   logic [XOFF_WORDS-1:0]    read_xoff;
   logic [COUNTERS-1:0]      read_counter;
   logic [NUM_CHANNELS-1:0]  read_calendar;
+  logic                     read_peak;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -173,6 +194,7 @@
     read_config[4] <= access_address == REG_WATERMARK;
     read_config[5] <= access_address == REG_HOLD_TIMEOUT;
     read_config[6] <= access_address == REG_STATUS;
+    read_peak      <= access_address == REG_BUFFER_PEAK;
     for (int i = 0; i < XOFF_WORDS; i++) begin
       read_xoff[i] <= access_address == REG_FC_XOFF0 + 12'(4 * i);
     end
@@ -237,6 +259,13 @@
         read_value[8]   = cal_entry[8*c + 7];
       end
     end
+
+    // Last, so that the ECO puts a select in front of the released read
+    // multiplexer of bits 7:0. The selects are one-hot, so the order reads
+    // the same.
+    if (read_peak) begin
+      read_value[7:0] = buffer_peak;
+    end
   end
 
   // Response one cycle after a write and two after a read, read data
diff --git a/tb/ilkrx_tb.sv b/tb/ilkrx_tb.sv
index 327e8aa..2d1d59d 100644
--- a/tb/ilkrx_tb.sv
+++ b/tb/ilkrx_tb.sv
@@ -682,11 +682,32 @@ module ilkrx_tb;
     check(data[31:10] == 0, $sformatf("%s: STATUS unused bits read 0x%0h", step, data[31:10]));
   endtask
 
+  task automatic read_entries(output int entries);
+    logic [31:0] data;
+    apb_read(REG_STATUS, data);
+    entries = data[7:0];
+  endtask
+
+  task automatic check_peak(string step, int entries);
+    logic [31:0] data;
+    apb_read(REG_BUFFER_PEAK, data);
+    check(data == 32'(entries), $sformatf("%s: BUFFER_PEAK reads 0x%08h, expected %0d", step, data, entries));
+  endtask
+
+  // For a peak taken while the output pipeline was still reading ahead
+  task automatic check_peak_within(string step, int low, int high);
+    logic [31:0] data;
+    apb_read(REG_BUFFER_PEAK, data);
+    check(data[31:8] == 0 && int'(data[7:0]) >= low && int'(data[7:0]) <= high,
+          $sformatf("%s: BUFFER_PEAK reads 0x%08h, expected %0d to %0d", step, data, low, high));
+  endtask
+
   // End of every run: flow status, link XOFF and the counters agree
   task automatic final_checks(string step);
     drain(step);
     check(!fc_link_xoff, $sformatf("%s: fc_link_xoff high with an empty buffer", step));
     check_status(step, 0, 0);
+    check_peak_within(step, 0, ENTRIES);
     check_fc_registers(step);
     check_counters(step);
     check_suspects();
@@ -724,6 +745,43 @@ module ilkrx_tb;
       src.icw(EOP_NONE);
   endtask
 
+  // ==========================================================================
+  // Backlog behind a low seg_ready
+  // ==========================================================================
+
+  // One whole packet a beat, lane 7 an ICW, so that no word is held
+  task automatic queue_packet_beats(int channel, int count);
+    src.pad();
+    repeat (count) begin
+      whole_packet(channel, 5);
+      src.pad();
+    end
+  endtask
+
+  // Returns once STATUS has settled. The output pipeline is then full and
+  // reads no entry, so every further beat adds exactly one entry.
+  task automatic stall_backlog(int channel, int beats, output int entries);
+    int settled;
+    ready_script.delete();
+    ready_percent = 0;
+    queue_packet_beats(channel, beats);
+    src.idle_beats(40);
+    while (src.beats.size() > 0)
+      @(posedge clk);
+    read_entries(entries);
+    wait_cycles(20);
+    read_entries(settled);
+    check(settled == entries && entries > 0, $sformatf("backlog of %0d beats: STATUS entries %0d, then %0d", beats, entries,
+                                                      settled));
+  endtask
+
+  task automatic add_beats(int channel, int count);
+    queue_packet_beats(channel, count);
+    while (src.beats.size() > 0)
+      @(posedge clk);
+    wait_cycles(4);
+  endtask
+
   // ==========================================================================
   // Run 1: sustained workload
   // ==========================================================================
@@ -1096,6 +1154,7 @@ module ilkrx_tb;
     ready_percent = 0;
     src.channel_list = '{0};
     stored_before = model.beats_stored;
+    apb_write(REG_COUNT_CLEAR, 32'h0000_0080);
 
     // Read-ahead of the output pipeline while stalled
     for (int i = 0; i < 20; i++) begin
@@ -1110,6 +1169,7 @@ module ilkrx_tb;
     read_ahead = 20 - occupancy;
     $display("overflow: %0d entries in use, %0d read ahead while stalled", occupancy, read_ahead);
     check(read_ahead >= 0 && read_ahead <= 12, $sformatf("overflow: %0d of 20 beats read from the buffer while seg_ready is low", read_ahead));
+    check_peak_within("overflow: stalled", occupancy, 20);
     model.free_entries = ENTRIES - occupancy;
 
     // Channel 42 opens a packet, then the buffer fills
@@ -1123,6 +1183,16 @@ module ilkrx_tb;
       if (src.beats.size() > 8)
         while (src.beats.size() > 4)
           @(posedge clk);
+
+      // One entry short of full, every bit of the peak but bit 7 set
+      if (i == stored - 2) begin
+        while (src.beats.size() > 0)
+          @(posedge clk);
+        wait_cycles(4);
+        apb_read(REG_STATUS, data);
+        check(data[7:0] == ENTRIES - 1, $sformatf("overflow: STATUS shows %0d entries in use one beat before full", data[7:0]));
+        check_peak("overflow: one entry short of full", ENTRIES - 1);
+      end
     end
 
     // Dropped: the beat with the EOP of channel 42, and a whole packet of 44
@@ -1144,6 +1214,7 @@ module ilkrx_tb;
     apb_read(REG_STATUS, data);
     check(data[7:0] == ENTRIES, $sformatf("overflow: STATUS shows %0d entries in use with the buffer full", data[7:0]));
     check(data[8], "overflow: STATUS fc_link_xoff low with the buffer full");
+    check_peak("overflow: buffer full", ENTRIES);
     expect_register(REG_COUNT_BASE + 12'(4 * COUNT_DROP), 2, "COUNT_DROP");
 
     // Drain at one entry per cycle while idle beats keep arriving
@@ -1170,6 +1241,7 @@ module ilkrx_tb;
           $sformatf("overflow: fc_link_xoff fell with %0d beats still to leave, XOFF_LOW is 64", fall_seen));
     src.idle_beats(4);
     drain("overflow: drain");
+    check_peak("overflow: drained", ENTRIES);
     model.free_entries = -1;
 
     // Next packets of 42 and 44 open with an abort
@@ -1190,6 +1262,7 @@ module ilkrx_tb;
         open.push_back(c);
     drop_with_open_packets(open, 45, 47, 41);
     drop_with_open_packets('{41}, 45, 47, 46);
+    check_peak("overflow", ENTRIES);
     final_checks("overflow");
   endtask
 
@@ -1380,6 +1453,7 @@ module ilkrx_tb;
     send_and_drain("stall: model counterexamples");
 
     back_to_back_pulses();
+    peak_after_backlog();
     final_checks("stall");
   endtask
 
@@ -1429,6 +1503,66 @@ module ilkrx_tb;
     end
   endtask
 
+  // ==========================================================================
+  // Buffer high-water mark over a backlog and its drain
+  // ==========================================================================
+
+  task automatic peak_after_backlog();
+    int          entries;
+    int          top;
+    int          stored;
+    int          left;
+    logic [31:0] data;
+    bit          slverr;
+
+    // Clear on an empty buffer, counters untouched
+    src.pad();
+    drain("stall: before the backlog");
+    apb_write(REG_COUNT_CLEAR, 32'h0000_0080);
+    check_peak("stall: clear on an empty buffer", 0);
+    check(model.counters[COUNT_PACKETS] > 0, "stall: no packet counted before the clear of BUFFER_PEAK");
+    check_counters("stall: clear of BUFFER_PEAK alone");
+
+    // Backlog, read ahead in part while it builds
+    stall_backlog(15, 24, entries);
+    check_peak_within("stall: backlog", entries, 24);
+
+    // Clear with entries in use, then a new peak at every beat
+    apb_write(REG_COUNT_CLEAR, 32'h0000_0080);
+    check_peak("stall: clear on a backlog", entries);
+    stored = model.beats_stored;
+    add_beats(16, 12);
+    top = entries + model.beats_stored - stored;
+    read_entries(left);
+    check(left == top, $sformatf("stall: %0d entries in use after %0d more beats, expected %0d", left,
+                                 model.beats_stored - stored, top));
+    check_peak("stall: backlog grown", top);
+
+    // Ten transfers, then the whole drain
+    repeat (10)
+      ready_script.push_back(1);
+    wait (ready_script.size() == 0);
+    wait_cycles(40);
+    read_entries(left);
+    check(left < top, $sformatf("stall: %0d entries in use after ten transfers from %0d", left, top));
+    check_peak("stall: part of the backlog drained", top);
+    ready_percent = 100;
+    drain("stall: backlog drain");
+    check_status("stall: backlog drained", 0, 0);
+    check_peak("stall: backlog drained", top);
+
+    // COUNT_CLEAR read with bit 7 on apb_pwdata, then written without bit 7
+    apb_access(0, REG_COUNT_CLEAR, 32'hFFFF_FFFF, data, slverr);
+    check(!slverr, "stall: read of COUNT_CLEAR ended with apb_pslverr");
+    check_peak("stall: read of COUNT_CLEAR", top);
+    check_counters("stall: read of COUNT_CLEAR");
+    apb_write(REG_COUNT_CLEAR, 32'hFFFF_FF7F);
+    foreach (model.counters[i])
+      model.counters[i] = 0;
+    check_peak("stall: COUNT_CLEAR without bit 7", top);
+    check_counters("stall: COUNT_CLEAR without bit 7");
+  endtask
+
   // ==========================================================================
   // Run 6: PCS gaps and a stopped link
   // ==========================================================================
@@ -1801,6 +1935,7 @@ module ilkrx_tb;
 
     pulse_sweep_write();
     reset_mid_packet();
+    peak_across_core_reset();
 
     // Every channel aborts its first packet after the reset
     fc_quiet_until = cycle + 10;
@@ -1951,6 +2086,55 @@ module ilkrx_tb;
     end
   endtask
 
+  // rst_n falls while beats pile up behind a low seg_ready. BUFFER_PEAK reads
+  // 0 at the first access that the datasheet allows after the reset, and
+  // then follows the new backlog alone.
+  task automatic peak_across_core_reset();
+    int      entries;
+    int      first;
+    realtime fall_time;
+    realtime rise_time;
+    realtime allowed;
+
+    ready_percent = 100;
+    src.pad();
+    drain("core reset: before the backlog");
+    apb_write(REG_COUNT_CLEAR, 32'h0000_0080);
+    stall_backlog(19, 40, entries);
+    check_peak_within("core reset: backlog before rst_n", entries, 40);
+
+    // Reset in the middle of 40 more beats
+    first = model.beat_count;
+    queue_packet_beats(19, 40);
+    while (model.beat_count < first + 20)
+      @(posedge clk);
+    fork
+      pulse_core_reset(12, 1);
+      begin
+        @(negedge rst_n);
+        fall_time = $realtime;
+        @(posedge rst_n);
+        rise_time = $realtime;
+      end
+    join
+
+    // Re-armed at most 4 clk plus 3 pclk cycles after the rise, or 7 clk
+    // plus 6 pclk cycles after the fall
+    allowed = rise_time + 4.0 * period_ns + 30.0;
+    if (fall_time + 7.0 * period_ns + 60.0 > allowed)
+      allowed = fall_time + 7.0 * period_ns + 60.0;
+    if (allowed > $realtime)
+      #(allowed - $realtime);
+    check_peak("core reset: first access after rst_n", 0);
+    check_status("core reset: first access after rst_n", 0, 0);
+
+    // New backlog, well below the one before the reset
+    stall_backlog(19, 16, entries);
+    check_peak_within("core reset: backlog after rst_n", entries, 16);
+    ready_percent = 100;
+    drain("core reset: backlog after rst_n");
+  endtask
+
   // ==========================================================================
   // Run 8: APB reset alone
   // ==========================================================================
@@ -1958,9 +2142,18 @@ module ilkrx_tb;
   task automatic test_apb_reset();
     logic [31:0] data;
     int          transfers_before;
+    int          entries;
     bit          slverr;
 
     src.channel_list = '{1, 3, 10, 45, NUM_CHANNELS - 4};
+
+    // A full buffer, so that the traffic below cannot raise BUFFER_PEAK
+    stall_backlog(10, 24, entries);
+    add_beats(10, ENTRIES - entries);
+    check_peak("APB reset: buffer full", ENTRIES);
+    ready_percent = 100;
+    drain("APB reset: full buffer");
+
     ready_percent = 70;
     write_max_length(4000);
     fork
@@ -1977,6 +2170,7 @@ module ilkrx_tb;
         presetn = 1'b1;
         check(transfers > transfers_before + 20, $sformatf("APB reset: only %0d transfers while presetn was low", transfers - transfers_before));
         expect_register(REG_MAX_LENGTH, 4000, "MAX_LENGTH after presetn");
+        check_peak("APB reset: after presetn", ENTRIES);
 
         // Access cut by presetn
         fork
@@ -2036,6 +2230,17 @@ module ilkrx_tb;
         presetn = 1'b1;
         write_max_length(2500);
         expect_register(REG_MAX_LENGTH, 2500, "MAX_LENGTH written in the first cycle after presetn");
+
+        // BUFFER_PEAK read in the first pclk cycle after presetn
+        transfers_before = transfers;
+        @(posedge pclk);
+        #2.3;
+        presetn = 1'b0;
+        wait_pclk(4);
+        #2.3;
+        presetn = 1'b1;
+        check_peak("APB reset: first read after presetn", ENTRIES);
+        check(transfers > transfers_before, "APB reset: no transfer around the last presetn pulse");
       end
     join
     finish_traffic();
@@ -2114,8 +2319,11 @@ module ilkrx_tb;
     int          first_event;
     bit          slverr;
     int          channels[5]  = '{0, 1, 17, 42, NUM_CHANNELS - 1};
-    logic [11:0] read_only[7] = '{REG_ID, REG_PARAMS, REG_STATUS, REG_FC_XOFF0, REG_FC_XOFF2, REG_COUNT_BASE, REG_COUNT_BASE + 12'h18};
-    logic [11:0] unmapped[9]  = '{12'h02C, 12'h030, 12'h03C, 12'h05C, 12'h100, 12'h1FC, 12'h300, 12'h400, 12'hFFC};
+    int          entries;
+    int          stream;
+    logic [11:0] read_only[8] = '{REG_ID, REG_PARAMS, REG_STATUS, REG_FC_XOFF0, REG_FC_XOFF2, REG_BUFFER_PEAK, REG_COUNT_BASE,
+                                  REG_COUNT_BASE + 12'h18};
+    logic [11:0] unmapped[9]  = '{12'h034, 12'h030, 12'h03C, 12'h05C, 12'h100, 12'h1FC, 12'h300, 12'h400, 12'hFFC};
 
     ready_percent = 100;
 
@@ -2127,6 +2335,7 @@ module ilkrx_tb;
     expect_register(REG_WATERMARK, RESET_WATERMARK, "WATERMARK");
     expect_register(REG_HOLD_TIMEOUT, RESET_HOLD_TIMEOUT, "HOLD_TIMEOUT");
     expect_register(REG_STATUS, 0, "STATUS");
+    expect_register(REG_BUFFER_PEAK, 0, "BUFFER_PEAK");
     expect_register(REG_FC_XOFF0, fc_reset_word(0), "FC_XOFF0");
     expect_register(REG_FC_XOFF1, fc_reset_word(1), "FC_XOFF1");
     expect_register(REG_FC_XOFF2, fc_reset_word(2), "FC_XOFF2");
@@ -2163,11 +2372,13 @@ module ilkrx_tb;
     write_cal_groups(RESET_CAL_GROUPS);
 
     // Read-only and unmapped addresses
+    apb_write(REG_COUNT_CLEAR, 32'h0000_0080);
     foreach (read_only[i])
       apb_write(read_only[i], 32'h5A5A_A5A5);
     expect_register(REG_ID, ID_VALUE, "ID after a write");
     expect_register(REG_PARAMS, NUM_CHANNELS, "PARAMS after a write");
     expect_register(REG_STATUS, 0, "STATUS after a write");
+    expect_register(REG_BUFFER_PEAK, 0, "BUFFER_PEAK after a write");
     check_fc_registers("FC_XOFF after a write");
     expect_register(REG_COUNT_BASE, 0, "COUNT_CRC after a write");
     expect_register(REG_COUNT_BASE + 12'h18, model.counters[COUNT_PACKETS], "COUNT_PACKETS after a write");
@@ -2302,6 +2513,39 @@ module ilkrx_tb;
     apb_write(REG_COUNT_BASE + 12'(4 * COUNT_CRC), 32'hFFFF_0000);
     expect_register(REG_COUNT_BASE, data, "COUNT_CRC after a write");
 
+    // COUNT_CLEAR bit 7 against a new peak in every cycle. The buffer is
+    // filled first and partly drained, so that only the clear can bring the
+    // register below 128.
+    stall_backlog(34, 24, entries);
+    add_beats(34, ENTRIES - entries);
+    check_status("buffer full", ENTRIES, 1);
+    check_peak("buffer full", ENTRIES);
+    repeat (ENTRIES - entries)
+      ready_script.push_back(1);
+    wait (ready_script.size() == 0);
+    wait_cycles(40);
+    read_entries(entries);
+    stream = ENTRIES - 1 - entries;
+    first_event = model.beat_count;
+    queue_packet_beats(34, stream);
+    while (model.beat_count < first_event + 8)
+      @(posedge clk);
+    start_cycle = cycle;
+    apb_write(REG_COUNT_CLEAR, 32'h0000_0080);
+    end_cycle = cycle;
+    while (src.beats.size() > 0)
+      @(posedge clk);
+    wait_cycles(4);
+    $display("registers: clear of BUFFER_PEAK in cycles %0d to %0d, beats of the stream in cycles %0d to %0d", start_cycle,
+             end_cycle, model.beat_cycle[first_event], model.beat_cycle[first_event + stream - 1]);
+    check(model.beat_cycle[first_event] + 2 < start_cycle && model.beat_cycle[first_event + stream - 1] > end_cycle,
+          "registers: the stream of beats did not span the clear of BUFFER_PEAK");
+    check_status("stream after the clear", ENTRIES - 1, 1);
+    check_peak("stream after the clear", ENTRIES - 1);
+    ready_percent = 100;
+    drain("registers: stream after the clear");
+    check_peak("stream drained", ENTRIES - 1);
+
     // Watermarks, STATUS and fc_link_xoff one beat at a time
     apb_write(REG_WATERMARK, 32'h0003_0008);
     ready_percent = 0;
diff --git a/tb/ilkrx_tb_pkg.sv b/tb/ilkrx_tb_pkg.sv
index 649ce8a..ddda424 100644
--- a/tb/ilkrx_tb_pkg.sv
+++ b/tb/ilkrx_tb_pkg.sv
@@ -50,6 +50,7 @@ package ilkrx_tb_pkg;
   localparam logic [11:0] REG_FC_XOFF0     = 12'h020;
   localparam logic [11:0] REG_FC_XOFF1     = 12'h024;
   localparam logic [11:0] REG_FC_XOFF2     = 12'h028;
+  localparam logic [11:0] REG_BUFFER_PEAK  = 12'h02C;
   localparam logic [11:0] REG_COUNT_BASE   = 12'h040;
   localparam logic [11:0] REG_CAL_BASE     = 12'h200;
 
