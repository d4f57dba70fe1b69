--- a/rtl/cfg.v
+++ b/rtl/cfg.v
@@ -134,7 +134,7 @@
     wire       is_request_errors = register == 8'h04;
     wire       is_rate_errors = register == 8'h05;
     wire       is_counts = (register == 8'h06) | (register == 8'h07);
-    wire       is_ordered = register[7:2] == 6'b000100;
+    wire       is_ordered = (register[7:2] == 6'b000100) | (register == 8'h15);
     wire       is_charge_delay = register == 8'h14;
     wire       is_input_reset = register == 8'h20;
     wire       in_dropt = is_counts | is_ordered | is_charge_delay;
@@ -175,7 +175,7 @@
     reg  [3:0]  done_count;
     reg         order_out;
     wire [3:0]  order_count [0:3];
-    wire [1:0]  order_register [0:3];
+    wire [2:0]  order_register [0:3];
     wire [15:0] order_data [0:3];
 
     wire [3:0]  done_now = done_count + {3'd0, event_done};
@@ -506,7 +506,7 @@
 
             wire       entry_clk;
             reg [3:0]  count;
-            reg [1:0]  target;
+            reg [2:0]  target;
             reg [15:0] data;
 
             clock_gate u_gate (
@@ -518,7 +518,7 @@
 
             always @(posedge entry_clk) begin
                 count <= issue_count[3:0];
-                target <= address[1:0];
+                target <= address[2:0];
                 data <= selected_word;
             end
 
@@ -556,7 +556,7 @@
     // order_send holds such a request back.
     wire [1:0] sent = order_head - 2'd1;
 
-    assign dcfg_addr = order_out ? {6'b000100, order_register[sent]} : request_addr[7:0];
+    assign dcfg_addr = order_out ? {5'b00010, order_register[sent]} : request_addr[7:0];
     assign dcfg_wdata = order_out ? order_data[sent] : request_wdata;
 
     // Track the busy window of each tile
--- a/rtl/dropt.v
+++ b/rtl/dropt.v
@@ -76,11 +76,13 @@
     wire write_window  = dcfg_wr && dcfg_addr == 8'h12;
     wire write_counter = dcfg_wr && dcfg_addr == 8'h13;
     wire write_charge  = dcfg_wr && dcfg_addr == 8'h14;
+    wire write_mode    = dcfg_wr && dcfg_addr == 8'h15;
 
     reg [15:0] drop_delay;
     reg [9:0]  max_delay;
     reg [4:0]  phase_window;
     reg [11:0] charge_delay;
+    reg        single_cell;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -88,6 +90,7 @@
             max_delay <= 10'd1023;
             phase_window <= 5'd0;
             charge_delay <= 12'd8;
+            single_cell <= 1'b0;
         end else begin
             if (write_delay)
                 drop_delay <= dcfg_wdata;
@@ -97,6 +100,8 @@
                 phase_window <= dcfg_wdata[4:0];
             if (write_charge)
                 charge_delay <= dcfg_wdata[11:0];
+            if (write_mode)
+                single_cell <= dcfg_wdata[0];
         end
     end
 
@@ -262,9 +267,10 @@
     // Decide the filing
     wire [5:0] key_state = event_class == 4'd0 ? STATE_UNSORTED : {1'b1, event_set, event_class};
     wire       own_empty = own_slot[15:10] == STATE_EMPTY;
-    wire       own_conflict = !own_empty && own_slot[15:10] != key_state;
-    wire       low_conflict = low_state != STATE_EMPTY && low_state != key_state;
-    wire       high_conflict = high_state != STATE_EMPTY && high_state != key_state;
+    // In single-cell mode any occupied slot conflicts
+    wire       own_conflict = !own_empty && (single_cell || own_slot[15:10] != key_state);
+    wire       low_conflict = low_state != STATE_EMPTY && (single_cell || low_state != key_state);
+    wire       high_conflict = high_state != STATE_EMPTY && (single_cell || high_state != key_state);
 
     wire       phase_early = phase < phase_window;
     wire       phase_late = {1'b0, phase} + {1'b0, phase_window} >= 6'd32;
@@ -584,6 +590,7 @@
                 8'h12:   dcfg_rdata <= {11'd0, phase_window};
                 8'h13:   dcfg_rdata <= {6'd0, drop_counter};
                 8'h14:   dcfg_rdata <= {4'd0, charge_delay};
+                8'h15:   dcfg_rdata <= {15'd0, single_cell};
                 8'h16:   dcfg_rdata <= late_count;
                 8'h17:   dcfg_rdata <= abort_count;
                 default: dcfg_rdata <= 16'd0;
--- a/model/gsc_model.sv
+++ b/model/gsc_model.sv
@@ -210,6 +210,7 @@
         int phase = 0;
         int max_delay = 0;
         int window = 0;
+        bit single_cell = 0;
         logic [9:0] charge = '0;
 
         // Bench bookkeeping
@@ -220,6 +221,8 @@
         bit may_drop = 0;
         bit exempt = 0;
         bit contract_kept = 0;
+        int status_seen = -1;
+        real record_ns = 0.0;
     endclass
 
     // Configuration and table state, updated in packet order
@@ -241,6 +244,7 @@
         int phase_window;
         int drop_counter;
         int charge_delay;
+        int sort_mode;
 
         function new();
             for (int s = 0; s < 2; s++)
@@ -287,6 +291,7 @@
             phase_window = 0;
             drop_counter = 0;
             charge_delay = 8;
+            sort_mode = 0;
         endfunction
 
         function int shadow();
@@ -296,7 +301,7 @@
         // Whether a write to this address is accepted
         function bit writable(input int address);
             if (address < 16'h0100)
-                return address == 16'h02 || (address >= 16'h10 && address <= 16'h14) || address == 16'h20;
+                return address == 16'h02 || (address >= 16'h10 && address <= 16'h15) || address == 16'h20;
             if (address < 16'h0140)
                 return 1;
             if (address >= 16'h0200 && address < 16'h0250)
@@ -325,6 +330,7 @@
                     16'h12: phase_window = int'(data[4:0]);
                     16'h13: drop_counter = int'(data[9:0]);
                     16'h14: charge_delay = int'(data[11:0]);
+                    16'h15: sort_mode = int'(data[0]);
                     default: ;
                 endcase
                 return 1;
@@ -377,7 +383,7 @@
                     16'h00: return 16'(UNITS);
                     16'h14: return 16'(charge_delay);
                     16'h01, 16'h03, 16'h04, 16'h05, 16'h06, 16'h07,
-                    16'h10, 16'h11, 16'h12, 16'h13: begin
+                    16'h10, 16'h11, 16'h12, 16'h13, 16'h15: begin
                         dynamic = 1;
                         return '0;
                     end
@@ -497,6 +503,7 @@
             e.phase = (filing >> 1) & 31;
             e.max_delay = max_delay;
             e.window = phase_window;
+            e.single_cell = sort_mode[0];
             e.charge = charge_word[active][e.sort_class][9:0];
             return e;
         endfunction
@@ -526,8 +533,9 @@
             return sort_class == 0 ? SLOT_UNSORTED : 32 + 16 * set + sort_class;
         endfunction
 
-        function bit conflicts(input int n, input int key);
-            return state[n] != SLOT_EMPTY && state[n] != key;
+        // In single-cell mode every slot that is not empty conflicts
+        function bit conflicts(input int n, input int key, input bit single_cell);
+            return state[n] != SLOT_EMPTY && (single_cell || state[n] != key);
         endfunction
 
         // Abort one slot; returns the class of a withdrawn sort, or -1
@@ -557,11 +565,11 @@
             above = (s + 1) % RING;
             w = e.window;
             p = e.phase;
-            own = conflicts(s, key)
-                  || (conflicts(below, key) && latest[below] >= 32 - w)
-                  || (conflicts(above, key) && earliest[above] < w);
-            previous = conflicts(below, key) && p < w;
-            next = conflicts(above, key) && p >= 32 - w;
+            own = conflicts(s, key, e.single_cell)
+                  || (conflicts(below, key, e.single_cell) && latest[below] >= 32 - w)
+                  || (conflicts(above, key, e.single_cell) && earliest[above] < w);
+            previous = conflicts(below, key, e.single_cell) && p < w;
+            next = conflicts(above, key, e.single_cell) && p >= 32 - w;
             empty = state[s] == SLOT_EMPTY;
 
             // Abort records in the order s-1, s, s+1
--- a/tb/gsc_tb.sv
+++ b/tb/gsc_tb.sv
@@ -377,6 +377,8 @@
     int records_seen = 0;
     int aborts_seen = 0;
     int charges_seen = 0;
+    int abort_log_slot [$];
+    int abort_log_class [$];
     int next_edge = 0;
     int d_now = 0;
     bit counter_loaded = 0;
@@ -676,9 +678,9 @@
         late_high = {};
         abort_ns = {};
         clear_ns = $realtime;
-        history_register = {0, 1, 2};
-        history_value = {0, 1023, 0};
-        history_ns = {$realtime, $realtime, $realtime};
+        history_register = {0, 1, 2, 3};
+        history_value = {0, 1023, 0, 0};
+        history_ns = {$realtime, $realtime, $realtime, $realtime};
         begin
             timeline.ring.clear_all();
             timeline.expect_slot = {};
@@ -822,6 +824,7 @@
                 16'h12: history_add(2, int'(data[4:0]));
                 16'h13: counter_load(int'(data[9:0]));
                 16'h14: charge_delay_now = int'(data[11:0]);
+                16'h15: history_add(3, int'(data[0]));
                 default: ;
             endcase
         end
@@ -904,10 +907,10 @@
                 end
                 16'h06: rc.kind[w] = READ_LATE;
                 16'h07: rc.kind[w] = READ_ABORTS;
-                16'h10, 16'h11, 16'h12: begin
+                16'h10, 16'h11, 16'h12, 16'h15: begin
                     int r;
                     int first;
-                    r = address - 16'h10;
+                    r = address == 16'h15 ? 3 : address - 16'h10;
                     rc.kind[w] = READ_CHOICE;
                     first = 0;
                     foreach (history_ns[h])
@@ -1182,6 +1185,8 @@
         sort_class = int'(w[2][15:12]);
         status = int'(w[2][11:10]);
         slot = int'(w[2][9:0]);
+        e.status_seen = status;
+        e.record_ns = t;
         if (!same_seen(slot, e.slot))
             fail($sformatf("event %04h: drop slot %0d, expected %0d", e.stamp, slot, e.slot));
         if (!e.gates_known)
@@ -1294,6 +1299,8 @@
         slot = int'(w[1][9:0]);
         sort_class = int'(w[1][15:12]);
         aborts_seen++;
+        abort_log_slot.push_back(slot);
+        abort_log_class.push_back(sort_class);
         if (verbose)
             $display("%0t: abort record slot %0d class %0d", t, slot, sort_class);
         abort_ns.push_back(t);
@@ -2245,19 +2252,29 @@
             a = mixed_gates(0);
             b = mixed_gates(1);
             standard_start(a, b, CURVE_CENTRED, 6 * 64 + 32, 3, 40, 48);
+            measure_stream("");
+        endtask
+
+        // Sustained stream at the full event rate, printing figures whose
+        // names start with the prefix
+        task automatic measure_stream(input string prefix);
+            latency_max = 0;
+            interval_max = 0;
+            measured_events = 0;
+            measured_lost = 0;
             wait_after_drop(10);
             measuring = 1;
             note($sformatf("workload start at %0.0f ns", $realtime));
-            $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
+            $display("FIGURE %sworkload_start_ns %0d", prefix, $rtoi($realtime));
             schedule_stream(300, 32, 1, 1);
             wait_stream_done();
             wait_all_reported();
             measuring = 0;
-            $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
+            $display("FIGURE %sworkload_end_ns %0d", prefix, $rtoi($realtime));
             note($sformatf("%0d workload events checked", measured_events));
-            $display("FIGURE event_interval_cycles %0d", interval_max);
-            $display("FIGURE latency_cycles %0d", latency_max);
-            $display("FIGURE events_dropped %0d", measured_lost);
+            $display("FIGURE %sevent_interval_cycles %0d", prefix, interval_max);
+            $display("FIGURE %slatency_cycles %0d", prefix, latency_max);
+            $display("FIGURE %sevents_dropped %0d", prefix, measured_lost);
             if (measured_lost != 0)
                 fail($sformatf("%0d workload events were dropped", measured_lost));
             if (interval_max > 32)
@@ -3197,12 +3214,12 @@
             host_write1(16'h1f03, 16'h1234);
             host_write1(16'h0000, 16'h0005);
             host_write1(16'h0300, 16'h0001);
-            host_write1(16'h0015, 16'h0001);
+            host_write1(16'h0018, 16'h0001);
             host_read(16'h1000 + 256 * UNITS, 4, data);
             host_read(16'h1800, 4, data);
             host_read(16'h1f00, 1, data);
             host_read(16'h0300, 2, data);
-            host_read(16'h0015, 1, data);
+            host_read(16'h0018, 1, data);
             expect_read(16'h04, 6, "REQUEST_ERRORS after six rejected writes");
             expect_read(16'h00, UNITS, "N_ECU after a write to it");
             clear_faults();
@@ -3285,32 +3302,16 @@
             bus_d = word;
         endtask
 
-        task automatic run_resets();
-            gate_setup a;
-            gate_setup b;
-            word_t data [$];
-            packet p;
-            packet first;
-            int value [8];
-            a = class_selector(0);
-            b = class_selector(1);
-            standard_start(a, b, CURVE_CENTRED, 6 * 64 + 10, 2, 30, 256);
-
-            // rst_n in mid-traffic: events, configuration and sorts in flight
-            schedule_stream(30, 32, 1, 1);
-            repeat (12 * 32) @(posedge clk);
-            host_write(16'h0200, {16'h4041, 16'h0042, 16'h8003});
-            host_write1(16'h10, 200);
-            host_write(16'h0800, {16'h1111, 16'h0022});
-            begin
-                int tries;
-                tries = 0;
-                while (!(res_valid === 1'b1 && record_words.size() == 1 && (driver_busy && bus_valid || tries > 100))) begin
-                    @(posedge clk);
-                    tries++;
-                    if (tries > 5000)
-                        fail("bench: no result record came out to reset in");
-                end
+        // Assert rst_n inside a result record, and inside an input packet
+        // when one is on the bus
+        task automatic reset_in_record();
+            int tries;
+            tries = 0;
+            while (!(res_valid === 1'b1 && record_words.size() == 1 && (driver_busy && bus_valid || tries > 100))) begin
+                @(posedge clk);
+                tries++;
+                if (tries > 5000)
+                    fail("bench: no result record came out to reset in");
             end
             #(1.3);
             if (driver_busy)
@@ -3322,9 +3323,12 @@
             while (driver_busy)
                 @(posedge ev_clk);
             repeat (5) @(posedge clk);
+        endtask
 
-            // A packet in progress when the reset ends is ignored; one whose
-            // frame rises at the third ev_clk edge after the release is taken
+        // Release rst_n with a packet in progress, which is ignored, and send
+        // a read whose frame rises at the third ev_clk edge after the release
+        task automatic release_with_read(input int address, input int count, output packet first);
+            int deadline;
             raw_word(1, 1, 16'h3002);
             raw_word(1, 1, 16'h0000);
             #(3.1);
@@ -3335,11 +3339,11 @@
             timeline.last_point = cycle_now() + 1;
             raw_word(0, 0, 16'h0000);
             raw_word(1, 1, 16'h3002);
-            first = make_packet({16'h3002, 16'h0000, 16'h0002});
+            first = make_packet({16'h3002, word_t'(address), word_t'(count)});
             first.read_item = new();
             first.frame_edge = edge_of($realtime) + 1;
-            raw_word(1, 1, 16'h0000);
-            raw_word(1, 1, 16'h0002);
+            raw_word(1, 1, word_t'(address));
+            raw_word(1, 1, word_t'(count));
             @(posedge ev_clk);
             first.sent_ns = $realtime;
             packet_sent(first);
@@ -3350,15 +3354,33 @@
             if (!first.taken)
                 fail("bench: the packet after the reset was not taken by the model");
             driver_enabled = 1;
-            begin
-                int deadline;
-                deadline = cycle_now() + 2000;
-                while (!first.read_item.arrived) begin
-                    @(posedge clk);
-                    if (cycle_now() > deadline)
-                        fail("no read-back for the read in the first cycle after rst_n");
-                end
+            deadline = cycle_now() + 2000;
+            while (!first.read_item.arrived) begin
+                @(posedge clk);
+                if (cycle_now() > deadline)
+                    fail("no read-back for the read in the first cycle after rst_n");
             end
+        endtask
+
+        task automatic run_resets();
+            gate_setup a;
+            gate_setup b;
+            word_t data [$];
+            packet p;
+            packet first;
+            int value [8];
+            a = class_selector(0);
+            b = class_selector(1);
+            standard_start(a, b, CURVE_CENTRED, 6 * 64 + 10, 2, 30, 256);
+
+            // rst_n in mid-traffic: events, configuration and sorts in flight
+            schedule_stream(30, 32, 1, 1);
+            repeat (12 * 32) @(posedge clk);
+            host_write(16'h0200, {16'h4041, 16'h0042, 16'h8003});
+            host_write1(16'h10, 200);
+            host_write(16'h0800, {16'h1111, 16'h0022});
+            reset_in_record();
+            release_with_read(16'h0000, 2, first);
             if (first.read_item.seen[0] != 16'(UNITS))
                 fail("N_ECU read in the first cycle after rst_n gave a wrong value");
             note("read in the first cycle after rst_n answered");
@@ -3606,6 +3628,311 @@
             note("test mode: reset pulses with no clock edge reset the chip");
         endtask
 
+        // Status of an event as its record reported it
+        task automatic expect_status(input packet p, input int status, input string what);
+            int seen;
+            seen = p.event_item == null ? -1 : p.event_item.status_seen;
+            if (seen != status)
+                fail($sformatf("%s: status %0d, expected %0d", what, seen, status));
+        endtask
+
+        function automatic string slot_list(input int slots [$], input int classes [$]);
+            string text;
+            text = "";
+            foreach (slots[i])
+                text = {text, $sformatf(" %0d/%0d", slots[i] % RING, classes[i])};
+            return text == "" ? " none" : text;
+        endfunction
+
+        // Abort records seen since index first of the log, as slot and class
+        task automatic expect_aborts(input int first, input int slots [$], input int classes [$], input string what);
+            int seen_slots [$];
+            int seen_classes [$];
+            bit same;
+            for (int i = first; i < abort_log_slot.size(); i++) begin
+                seen_slots.push_back(abort_log_slot[i]);
+                seen_classes.push_back(abort_log_class[i]);
+            end
+            same = seen_slots.size() == slots.size();
+            foreach (slots[i])
+                if (same && (seen_slots[i] != slots[i] % RING || seen_classes[i] != classes[i]))
+                    same = 0;
+            if (!same)
+                fail($sformatf("%s: abort records (slot/class)%s, expected%s", what, slot_list(seen_slots, seen_classes),
+                               slot_list(slots, classes)));
+        endtask
+
+        // Wait until the drop of a slot has passed its strobe point
+        task automatic wait_drop_passed(input int slot);
+            while (d_now != (slot + 1) % RING)
+                @(posedge clk);
+            repeat (charge_delay_now + 20) @(posedge clk);
+        endtask
+
+        task automatic expect_charges(input int first, input int count, input string what);
+            if (charges_seen - first != count)
+                fail($sformatf("%s: %0d charges, expected %0d", what, charges_seen - first, count));
+        endtask
+
+        // Pairs in one slot and in neighbouring slots, with the window at 4
+        // (phases 62 and 2 in 64ths lie inside it). The second event of each
+        // pair conflicts only in single-cell mode, except for the last pair,
+        // which is outside the window.
+        task automatic slot_pairs(input bit single_cell);
+            packet p [$];
+            int classes [14];
+            int slots [14];
+            int phases [14];
+            int base;
+            int first_abort;
+            int first_charge;
+            int none [$];
+            string mode;
+            classes = '{1, 1, 2, 2, 3, 3, 0, 0, 0, 0, 0, 0, 1, 1};
+            slots = '{6, 6, 8, 9, 12, 11, 14, 14, 16, 17, 20, 19, 22, 23};
+            phases = '{20, 40, 62, 2, 2, 62, 20, 40, 62, 2, 2, 62, 40, 20};
+            mode = single_cell ? "single-cell" : "purity";
+            wait_after_drop(20);
+            base = d_now;
+            first_abort = abort_log_slot.size();
+            first_charge = charges_seen;
+            foreach (slots[k]) begin
+                p.push_back(class_event(classes[k], base + slots[k], phases[k]));
+                send_paced(p[k]);
+            end
+            wait_all_reported();
+
+            // Check each pair
+            expect_status(p[0], 0, $sformatf("%s, first class 1 event in a slot", mode));
+            expect_status(p[1], single_cell, $sformatf("%s, second class 1 event in the slot", mode));
+            expect_status(p[2], 0, $sformatf("%s, class 2 event late in slot s-1", mode));
+            expect_status(p[3], single_cell, $sformatf("%s, class 2 event early in slot s", mode));
+            expect_status(p[4], 0, $sformatf("%s, class 3 event early in slot s+1", mode));
+            expect_status(p[5], single_cell, $sformatf("%s, class 3 event late in slot s", mode));
+            expect_status(p[6], 0, $sformatf("%s, first class 0 event in a slot", mode));
+            expect_status(p[7], single_cell, $sformatf("%s, second class 0 event in the slot", mode));
+            expect_status(p[8], 0, $sformatf("%s, class 0 event late in slot s-1", mode));
+            expect_status(p[9], single_cell, $sformatf("%s, class 0 event early in slot s", mode));
+            expect_status(p[10], 0, $sformatf("%s, class 0 event early in slot s+1", mode));
+            expect_status(p[11], single_cell, $sformatf("%s, class 0 event late in slot s", mode));
+            expect_status(p[12], 0, $sformatf("%s, class 1 event mid-drop", mode));
+            expect_status(p[13], 0, $sformatf("%s, class 1 event mid-drop in the next slot", mode));
+            if (single_cell)
+                expect_aborts(first_abort, {base + 6, base + 8, base + 12}, {1, 2, 3}, "single-cell pairs");
+            else
+                expect_aborts(first_abort, none, none, "purity pairs");
+
+            // Only sorts that no pair aborted are charged
+            wait_drop_passed(base + 23);
+            expect_charges(first_charge, single_cell ? 2 : 7, $sformatf("%s pairs", mode));
+            note($sformatf("%s mode: pairs in one slot and in neighbouring slots checked", mode));
+        endtask
+
+        function automatic packet mode_write(input int value);
+            return make_packet({16'h2002, 16'h0015, word_t'(value)});
+        endfunction
+
+        // Events 32 cycles apart, all of class 1, with mode writes in the
+        // gaps. Slots a, b, c and d are base + 8, 10, 12 and 14.
+        task automatic mode_between_events();
+            packet stream [$];
+            packet p;
+            int slots [9];
+            int statuses [9];
+            int base;
+            int start;
+            int first_abort;
+            int first_charge;
+            slots = '{8, 10, 12, 14, 14, 8, 10, 8, 12};
+            statuses = '{0, 0, 0, 0, 0, 0, 1, 1, 0};
+            host_write1(16'h15, 0);
+            flush();
+            wait_after_drop(20);
+            base = d_now;
+            first_abort = abort_log_slot.size();
+            first_charge = charges_seen;
+            start = edge_of($realtime) + 4;
+            foreach (slots[k]) begin
+                p = class_event(1, base + slots[k], 20 + 2 * k);
+                p.not_before = start + 32 * k;
+                event_queue.push_back(p);
+                stream.push_back(p);
+            end
+
+            // Single-cell from the seventh event, purity again from the ninth
+            p = mode_write(1);
+            p.bunched = 1;
+            p.not_before = stream[5].not_before + 11;
+            send(p);
+            p = mode_write(0);
+            p.bunched = 1;
+            p.not_before = stream[7].not_before + 11;
+            send(p);
+            wait_stream_done();
+            wait_all_reported();
+            foreach (stream[k])
+                expect_status(stream[k], statuses[k], $sformatf("event %0d of the mode switch stream (slot base + %0d)",
+                                                                k, slots[k]));
+            expect_aborts(first_abort, {base + 10, base + 8}, {1, 1}, "mode switch stream");
+
+            // Slots c and d were filed twice in purity mode and keep their
+            // sorts through the change to single-cell mode
+            host_write1(16'h15, 1);
+            flush();
+            wait_drop_passed(base + 14);
+            expect_charges(first_charge, 2, "mode switch stream");
+            note("mode writes took effect exactly at the next event");
+        endtask
+
+        // The filing of event A in slot base + 4, phase 1 of 32, meets the drop
+        // edge that brings slot base + 3 (event X) to be charged, and a mode
+        // write follows A in the next gap. In single-cell mode A aborts X.
+        // Event B in slot base + 6, where event Y waits, shows the new mode.
+        localparam int SWEEP_TRIALS = 24;
+
+        task automatic mode_write_at_drop();
+            packet x;
+            packet y;
+            packet a;
+            packet b;
+            packet p;
+            int base;
+            int mode;
+            int lag;
+            int start;
+            int first_abort;
+            int first_charge;
+            // Keep the filed trials in a queue. A counter incremented in this
+            // loop reads 0 after it in Verilator 5.046.
+            bit filed [$];
+            int slots [$];
+            int classes [$];
+            bit a_filed;
+            for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
+                flush();
+                mode = state.sort_mode;
+                wait_after_drop(20);
+                base = d_now;
+                first_abort = abort_log_slot.size();
+                first_charge = charges_seen;
+                x = class_event(1, base + 3, 30);
+                y = class_event(1, base + 6, 30);
+                send_paced(x);
+                send_paced(y);
+                wait_all_reported();
+                lag = $rtoi($floor((x.event_item.record_ns - x.event_item.arrival_ns) / period + 0.5));
+
+                // Place A from the lag of X, which had the pipeline to itself.
+                // A filing starts 5 cycles before its record header, and the
+                // counter steps 1 + STROBE_OFFSET cycles after the drop_sync
+                // pin rises. Trials 2k and 2k + 1 put the edge about k - 1
+                // cycles after the filing starts, once in each mode, so that
+                // the sweep runs past the mode write.
+                while (d_now != (base + 2) % RING)
+                    @(posedge clk);
+                wait_after_drop(2);
+                start = edge_of($realtime) + (drop_period - 2) + 1 + STROBE_OFFSET - 9 - (lag - 5) + 1 - trial / 2;
+                a = class_event(1, base + 4, 2);
+                a.not_before = start;
+                event_queue.push_back(a);
+                p = mode_write(1 - mode);
+                p.bunched = 1;
+                p.not_before = start + 11;
+                send(p);
+                b = class_event(1, base + 6, 40);
+                b.not_before = start + 32;
+                event_queue.push_back(b);
+                wait_stream_done();
+                wait_all_reported();
+                wait_drop_passed(base + 6);
+
+                // A is late when the edge comes before its filing starts
+                expect_status(x, 0, "event X");
+                expect_status(y, 0, "event Y");
+                a_filed = a.event_item.status_seen != 2;
+                filed.push_back(a_filed);
+                if (a_filed)
+                    expect_status(a, 0, "event A filed at the drop edge");
+                expect_status(b, 1 - mode, "event B after the mode write");
+                slots = {};
+                classes = {};
+                if (a_filed && mode == 1) begin
+                    slots.push_back(base + 3);
+                    classes.push_back(1);
+                end
+                if (mode == 0) begin
+                    slots.push_back(base + 6);
+                    classes.push_back(1);
+                end
+                expect_aborts(first_abort, slots, classes, $sformatf("mode write at a drop edge, trial %0d", trial));
+                expect_charges(first_charge, (a_filed && mode == 1 ? 0 : 1) + (a_filed ? 1 : 0) + (mode == 1 ? 1 : 0),
+                               $sformatf("mode write at a drop edge, trial %0d", trial));
+            end
+            if (filed.sum() with (int'(item)) < SWEEP_TRIALS / 2)
+                fail($sformatf("bench: only %0d of %0d trials filed event A at the drop edge",
+                               filed.sum() with (int'(item)), SWEEP_TRIALS));
+            note($sformatf("mode writes at a drop edge: event A filed in %0d of %0d trials",
+                           filed.sum() with (int'(item)), SWEEP_TRIALS));
+        endtask
+
+        task automatic run_single_cell();
+            gate_setup a;
+            gate_setup b;
+            word_t data [$];
+            packet first;
+            a = class_selector(0);
+            b = class_selector(1);
+            standard_start(a, b, CURVE_CENTRED, 10 * 64 + 32, 4, 40, 150);
+
+            // SORT_MODE holds bit 0 alone
+            expect_read(16'h15, 0, "SORT_MODE after reset");
+            host_write1(16'h15, 16'hffff);
+            expect_read(16'h15, 1, "SORT_MODE written as FFFF");
+            host_read(16'h10, 8, data);
+            host_write1(16'h15, 16'hfffe);
+            expect_read(16'h15, 0, "SORT_MODE written as FFFE");
+            expect_read(16'h04, 0, "REQUEST_ERRORS after writes to SORT_MODE");
+            expect_fault(0, "after writes to SORT_MODE");
+            note("SORT_MODE reads back bit 0 alone");
+
+            // The same pairs in both modes
+            slot_pairs(0);
+            host_write1(16'h15, 1);
+            slot_pairs(1);
+            host_write1(16'h15, 0);
+            slot_pairs(0);
+
+            // Mode writes against events, filings and drop edges
+            mode_between_events();
+            mode_write_at_drop();
+
+            // Sustained workload in single-cell mode
+            wait_ring_empty();
+            host_write1(16'h10, 6 * 64 + 32);
+            host_write1(16'h12, 3);
+            host_write1(16'h11, 40);
+            host_write1(16'h15, 1);
+            flush();
+            drop_period = 48;
+            measure_stream("single_cell_");
+
+            // rst_n in single-cell traffic, with configuration packets between the events
+            schedule_stream(40, 32, 1, 1, 4);
+            repeat (12 * 32) @(posedge clk);
+            host_write1(16'h15, 1);
+            host_write1(16'h12, 2);
+            reset_in_record();
+            release_with_read(16'h15, 1, first);
+            if (first.read_item.seen[0] != 16'h0000)
+                fail($sformatf("SORT_MODE read in the first cycle after rst_n gave %04h, expected 0",
+                               first.read_item.seen[0]));
+            note("SORT_MODE read 0 in the first cycle after rst_n");
+
+            // Purity mode again after reloading
+            standard_start(a, b, CURVE_CENTRED, 10 * 64 + 32, 4, 40, 150);
+            slot_pairs(0);
+        endtask
+
         task automatic run_random();
             gate_setup a;
             gate_setup b;
@@ -3724,6 +4051,7 @@
             "registers": host.run_registers();
             "random": host.run_random();
             "testmode": host.run_testmode();
+            "single_cell": host.run_single_cell();
             default: fail($sformatf("unknown test '%s'", test_name));
         endcase
         host.finish_run();
