--- a/model/gsc_model.sv
+++ b/model/gsc_model.sv
@@ -5,10 +5,14 @@ package gsc_model;
     localparam int UNITS = 6;
     localparam int RING = 1024;
 
-    // Slot states as kept in the ring
+    // Slot states as kept in the ring. A sort of class c from set k is
+    // SLOT_SORT + 16k + c, and the cell of a late event of that key is
+    // SLOT_LATE + 16k + c.
     localparam int SLOT_EMPTY = 0;
     localparam int SLOT_UNSORTED = 1;
     localparam int SLOT_ABORTED = 2;
+    localparam int SLOT_SORT = 32;
+    localparam int SLOT_LATE = 64;
 
     typedef logic [15:0] word_t;
     typedef logic [63:0] record_t;
@@ -552,18 +556,31 @@ package gsc_model;
         endfunction
 
         static function int key_of(input int set, input int sort_class);
-            return sort_class == 0 ? SLOT_UNSORTED : 32 + 16 * set + sort_class;
+            return sort_class == 0 ? SLOT_UNSORTED : SLOT_SORT + 16 * set + sort_class;
+        endfunction
+
+        function bit is_sort(input int n);
+            return state[n] >= SLOT_SORT && state[n] < SLOT_LATE;
+        endfunction
+
+        function bit is_late_cell(input int n);
+            return state[n] >= SLOT_LATE;
+        endfunction
+
+        // A late cell holds the key of its event
+        function int key_held(input int n);
+            return is_late_cell(n) ? state[n] - SLOT_LATE + SLOT_SORT : state[n];
         endfunction
 
         // In single-cell mode every slot that is not empty conflicts
         function bit conflicts(input int n, input int key, input bit single_cell);
-            return state[n] != SLOT_EMPTY && (single_cell || state[n] != key);
+            return state[n] != SLOT_EMPTY && (single_cell || key_held(n) != key);
         endfunction
 
         // Abort one slot; returns the class of a withdrawn sort, or -1
         function int abort_slot(input int n);
             int withdrawn;
-            withdrawn = state[n] >= 32 ? state[n] % 16 : -1;
+            withdrawn = is_sort(n) ? state[n] % 16 : -1;
             state[n] = SLOT_ABORTED;
             return withdrawn;
         endfunction
@@ -638,21 +655,30 @@ package gsc_model;
         endfunction
 
         // A late event runs the same tests, but acts only on the slots that
-        // late_reach leaves open, and writes its own slot only to abort it
+        // late_reach leaves open. An open own slot is widened in every case,
+        // and an empty one that it does not abort takes the event's cell.
         function void file_late(input gsc_event e, input bit open_below, input bit open_own, input bit open_above,
                                 ref int abort_slot_list [$], ref int abort_class_list [$]);
             bit own;
             bit previous;
             bit next;
             bit empty;
+            int key;
             decide(e, previous, own, next);
             previous &= open_below;
             own &= open_own;
             next &= open_above;
             empty = state[e.slot] == SLOT_EMPTY;
             abort_slots(e.slot, previous, own, next, abort_slot_list, abort_class_list);
-            if (own)
-                widen(e.slot, empty, e.phase);
+            if (!open_own)
+                return;
+
+            // Leave the late cell, or unsorted for class 0
+            if (empty && !own) begin
+                key = key_of(e.set, e.sort_class);
+                state[e.slot] = key == SLOT_UNSORTED ? SLOT_UNSORTED : key - SLOT_SORT + SLOT_LATE;
+            end
+            widen(e.slot, empty, e.phase);
         endfunction
 
         // Read and clear the slot of a new drop. Returns 1 for a charge, 2 for
@@ -662,7 +688,7 @@ package gsc_model;
             charge = '0;
             sort_class = 0;
             outcome = 0;
-            if (state[n] >= 32) begin
+            if (is_sort(n)) begin
                 sort_class = state[n] % 16;
                 if (ready) begin
                     outcome = 1;
@@ -680,7 +706,7 @@ package gsc_model;
         // Whether a sort of this set is waiting for its drop
         function bit set_waiting(input int set);
             for (int n = 0; n < RING; n++)
-                if (state[n] >= 32 && (state[n] - 32) / 16 == set)
+                if (is_sort(n) && (state[n] - SLOT_SORT) / 16 == set)
                     return 1;
             return 0;
         endfunction
--- a/rtl/dropt.v
+++ b/rtl/dropt.v
@@ -32,9 +32,12 @@ module dropt (
     output reg         chg_strobe
 );
 
-    localparam STATE_EMPTY   = 6'd0;
-    localparam STATE_UNSORTED = 6'd1;
-    localparam STATE_ABORTED = 6'd2;
+    // Slot states: 16k + c holds the cell of a late event of class c from
+    // set k, 32 + 16k + c a sort (c from 1 to 15). Class 0 codes hold the
+    // rest, so that bit 5 with a class marks a sort.
+    localparam STATE_EMPTY    = 6'd0;
+    localparam STATE_UNSORTED = 6'd16;
+    localparam STATE_ABORTED  = 6'd32;
 
     localparam KIND_EVENT = 3'd0;
     localparam KIND_LOW   = 3'd1;
@@ -236,10 +239,10 @@ module dropt (
             end else if (step != 3'd0) begin
                 step <= step + 3'd1;
             end
-            // A late event aborts in those of its slots whose drop has not been
-            // read: the slots after D, when its distance is 0 or 1, and slot D
-            // itself while the edge that counted D waits for this filing to
-            // read it.
+            // A late event acts as a filing in those of its slots whose drop
+            // has not been read: the slots after D, when its distance is 0 or
+            // 1, and slot D itself while the edge that counted D waits for
+            // this filing to read it.
             if (step == 3'd1) begin
                 late <= distance < 10'd2 || distance > max_delay;
                 late_low <= distance == 10'd1 && service_pending;
@@ -278,13 +281,21 @@ module dropt (
         end
     end
 
-    // Decide the filing
+    // Decide the filing. A slot holds the event's key as a sort or as a late
+    // cell.
     wire [5:0] key_state = event_class == 4'd0 ? STATE_UNSORTED : {1'b1, event_set, event_class};
+    wire [5:0] late_state = event_class == 4'd0 ? STATE_UNSORTED : {1'b0, event_set, event_class};
     wire       own_empty = own_slot[15:10] == STATE_EMPTY;
     // In single-cell mode any occupied slot conflicts
-    wire       own_conflict = !own_empty && (single_cell || own_slot[15:10] != key_state);
-    wire       low_conflict = low_state != STATE_EMPTY && (single_cell || low_state != key_state);
-    wire       high_conflict = high_state != STATE_EMPTY && (single_cell || high_state != key_state);
+    wire       own_conflict = !own_empty && (single_cell ||
+                              (own_slot[15:10] != key_state && own_slot[15:10] != late_state));
+    wire       low_conflict = low_state != STATE_EMPTY && (single_cell ||
+                              (low_state != key_state && low_state != late_state));
+    wire       high_conflict = high_state != STATE_EMPTY && (single_cell ||
+                              (high_state != key_state && high_state != late_state));
+    wire       own_sort = own_slot[15] && own_slot[13:10] != 4'd0;
+    wire       low_sort = low_state[5] && low_state[3:0] != 4'd0;
+    wire       high_sort = high_state[5] && high_state[3:0] != 4'd0;
 
     wire       phase_early = phase < phase_window;
     wire       phase_late = {1'b0, phase} + {1'b0, phase_window} >= 6'd32;
@@ -300,21 +311,23 @@ module dropt (
     wire       reach_high = ready && (!late || late_high);
 
     // Widen the phase range even when the slot is aborted, because later
-    // neighbours test it.
+    // neighbours test it. A late event leaves its cell in an empty slot, so
+    // that later filings see it as they see a filed one.
     wire [4:0]  earliest = own_empty || phase < own_slot[9:5] ? phase : own_slot[9:5];
     wire [4:0]  latest = own_empty || phase > own_slot[4:0] ? phase : own_slot[4:0];
-    wire [5:0]  own_next_state = abort_own ? STATE_ABORTED : key_state;
+    wire [5:0]  own_next_state = abort_own ? STATE_ABORTED :
+                                 !own_empty ? own_slot[15:10] :
+                                 late ? late_state : key_state;
     wire [15:0] own_new = {own_next_state, earliest, latest};
 
     wire [1:0]  status = !ready    ? 2'd3 :
                          late      ? 2'd2 :
                          abort_own ? 2'd1 : 2'd0;
 
-    // Ring access, the clear first. A late event writes its own slot only to
-    // abort it.
+    // Ring access, the clear first
     wire write_low = step == 3'd3 && reach_low && abort_low;
     wire write_high = step == 3'd4 && reach_high && abort_high;
-    wire write_own = step == 3'd5 && reach_own && (filed || abort_own);
+    wire write_own = step == 3'd5 && reach_own;
     wire service_read = service_pending && step == 3'd0;
 
     reg  [9:0] ring_addr;
@@ -355,6 +368,7 @@ module dropt (
     reg       charge_wait;
     reg [11:0] charge_count;
     wire      fire = charge_wait && charge_count == 12'd1;
+    wire      drop_holds_sort = drop_sort && drop_class != 4'd0;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -403,7 +417,7 @@ module dropt (
 
     // Charge outputs
     wire [9:0] charge_value = charge_entry[{drop_set, drop_class}];
-    wire       charge_go = drop_sort && stream_level;
+    wire       charge_go = drop_holds_sort && stream_level;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -420,8 +434,8 @@ module dropt (
     end
 
     // Sorts waiting for their drop, per set
-    wire own_sort_lost = write_own && abort_own && own_slot[15];
-    wire own_sort_added = write_own && !abort_own && own_empty && event_class != 4'd0;
+    wire own_sort_lost = write_own && abort_own && own_sort;
+    wire own_sort_added = write_own && filed && !abort_own && own_empty && event_class != 4'd0;
 
     genvar set_index;
     generate
@@ -430,9 +444,9 @@ module dropt (
 
             wire      added = own_sort_added && event_set == INDEX;
             wire      lost = (own_sort_lost && own_slot[14] == INDEX) ||
-                             (write_low && low_state[5] && low_state[4] == INDEX) ||
-                             (write_high && high_state[5] && high_state[4] == INDEX);
-            wire      passed = fire && drop_sort && drop_set == INDEX;
+                             (write_low && low_sort && low_state[4] == INDEX) ||
+                             (write_high && high_sort && high_state[4] == INDEX);
+            wire      passed = fire && drop_holds_sort && drop_set == INDEX;
             reg [9:0] count;
 
             always @(posedge clk or negedge rst_n) begin
@@ -540,9 +554,9 @@ module dropt (
             record_status <= 2'd0;
         end else if (step == 3'd4) begin
             event_unsent <= 1'b1;
-            abort_low_pending <= reach_low && abort_low && low_state[5];
-            abort_own_pending <= reach_own && abort_own && own_slot[15];
-            abort_high_pending <= reach_high && abort_high && high_state[5];
+            abort_low_pending <= reach_low && abort_low && low_sort;
+            abort_own_pending <= reach_own && abort_own && own_sort;
+            abort_high_pending <= reach_high && abort_high && high_sort;
             record_ts <= event_ts;
             record_gates <= event_gates;
             record_class <= event_class;
@@ -565,7 +579,7 @@ module dropt (
             drop_abort_pending <= 1'b0;
             drop_abort_class <= 4'd0;
             drop_abort_slot <= 10'd0;
-        end else if (fire && drop_sort && !stream_level) begin
+        end else if (fire && drop_holds_sort && !stream_level) begin
             drop_abort_pending <= 1'b1;
             drop_abort_class <= drop_class;
             drop_abort_slot <= drop_counter;
--- a/tb/gsc_tb.sv
+++ b/tb/gsc_tb.sv
@@ -3017,6 +3017,7 @@ module gsc_tb;
             late_in_sorted_slot(0, 12);
             late_neighbours();
             late_at_drop_edge();
+            late_cells(0);
         endtask
 
         // Pulse drop_sync so that its synchronised edge is the given clock
@@ -3295,6 +3296,223 @@ module gsc_tb;
                            outcomes[0][1], outcomes[1][1], outcomes[2][1], outcomes[3][1]));
         endtask
 
+        // Check the charge outputs at the strobe point of a drop that is charged
+        task automatic expect_charged(input drop_edge d, input logic [9:0] entry, input string what);
+            int point;
+            point = d.edge_cycle + STROBE_OFFSET + d.delay;
+            while (cycle_now() < point + 2)
+                @(posedge clk);
+            if (charge_sample_cycle[point % SAMPLES] != point)
+                fail($sformatf("%s: no charge output sample at cycle %0d", what, point));
+            else if (charge_sample[point % SAMPLES] !== {1'b1, entry})
+                fail($sformatf("%s: drop %0d has strobe %0d dir %0d code %02h at cycle %0d, expected strobe 1 dir %0d code %02h",
+                               what, d.number, charge_sample[point % SAMPLES][10], charge_sample[point % SAMPLES][9:8],
+                               charge_sample[point % SAMPLES][7:0], point, entry[9:8], entry[7:0]));
+        endtask
+
+        function automatic void expect_class(input packet p, input int sort_class, input string what);
+            model_expect(p.event_item.sort_class == sort_class && (sort_class == 0 || p.event_item.charge != 0),
+                         $sformatf("%s has class %0d (model class %0d, charge entry %03h)", what, sort_class,
+                                   p.event_item.sort_class, p.event_item.charge));
+        endfunction
+
+        // Late event X at distance 1 and phase 19 leaves its cell in slot
+        // base + 1. Event Y at distance 2 and phase 4 then tests that slot
+        // as its slot s-1 inside a phase window of 23.
+        task automatic late_cell_beside(input bit single_cell, input int x_class, input int y_class, input int y_status,
+                                        input string what);
+            packet x;
+            packet y;
+            int base;
+            int first_abort;
+            int first_charge;
+            bit charged;
+            int none [$];
+            base = d_now;
+            first_abort = abort_log_slot.size();
+            first_charge = charges_seen;
+            x = class_event(x_class, base + 1, 38);
+            send_paced(x);
+            wait_all_reported();
+            expect_class(x, x_class, {what, ", event X"});
+            expect_status(x, 2, {what, ", late event X"});
+            y = class_event(y_class, base + 2, 8);
+            send_paced(y);
+            wait_all_reported();
+            expect_class(y, y_class, {what, ", event Y"});
+            expect_status(y, y_status, {what, ", event Y beside the late cell"});
+
+            // Read both drops
+            drop_pulse();
+            expect_uncharged(edges[edges.size() - 1], {what, ", drop of the late cell"});
+            drop_pulse();
+            charged = y_status == 0 && y_class != 0;
+            if (charged)
+                expect_charged(edges[edges.size() - 1], y.event_item.charge, {what, ", drop of event Y"});
+            else
+                expect_uncharged(edges[edges.size() - 1], {what, ", drop of event Y"});
+            expect_aborts(first_abort, none, none, what);
+            expect_charges(first_charge, charged ? 1 : 0, what);
+            note($sformatf("%s: event Y status %0d and %0d charges checked", what, y_status, charged ? 1 : 0));
+        endtask
+
+        // Event A of class 7 is filed in slot s = base + 2 at phase 0. After
+        // one drop, late event X of class 7 lies in slot s at phase 25, and
+        // event Y of class 6 in slot s+1. In purity mode Y at phase 22 also
+        // aborts slot s (p < W), and Y at phase 23 leaves A to be charged.
+        // In single-cell mode X aborts A.
+        task automatic late_cell_in_sort(input bit single_cell, input int y_phase64, input string what);
+            packet a;
+            packet x;
+            packet y;
+            int base;
+            int first_abort;
+            int first_charge;
+            bit a_lost;
+            int slots [$];
+            int classes [$];
+            base = d_now;
+            first_abort = abort_log_slot.size();
+            first_charge = charges_seen;
+            a = class_event(7, base + 2, 0);
+            send_paced(a);
+            wait_all_reported();
+            expect_class(a, 7, {what, ", event A"});
+            expect_status(a, 0, {what, ", event A"});
+            drop_pulse();
+            x = class_event(7, base + 2, 50);
+            send_paced(x);
+            wait_all_reported();
+            expect_status(x, 2, {what, ", late event X"});
+            repeat (20) @(posedge clk);
+            if (single_cell) begin
+                slots.push_back(base + 2);
+                classes.push_back(7);
+            end
+            expect_aborts(first_abort, slots, classes, {what, ", after late event X"});
+            y = class_event(6, base + 3, y_phase64);
+            send_paced(y);
+            wait_all_reported();
+            expect_class(y, 6, {what, ", event Y"});
+            expect_status(y, 1, {what, ", event Y beside the late cell"});
+            a_lost = single_cell || y_phase64 / 2 < 23;
+            if (!single_cell && a_lost) begin
+                slots.push_back(base + 2);
+                classes.push_back(7);
+            end
+
+            // Read slots s and s+1
+            drop_pulse();
+            if (a_lost)
+                expect_uncharged(edges[edges.size() - 1], {what, ", drop of event A"});
+            else
+                expect_charged(edges[edges.size() - 1], a.event_item.charge, {what, ", drop of event A"});
+            drop_pulse();
+            expect_uncharged(edges[edges.size() - 1], {what, ", drop of event Y"});
+            expect_aborts(first_abort, slots, classes, what);
+            expect_charges(first_charge, a_lost ? 0 : 1, what);
+            note($sformatf("%s: event Y status 1, %0d abort records and %0d charges checked", what, slots.size(),
+                           a_lost ? 0 : 1));
+        endtask
+
+        // A late cell and, in purity mode, a sort of its key in the next slot
+        // pass with stream ready low. Only the sort sends an abort record.
+        task automatic late_cell_ready_low(input bit single_cell, input string what);
+            packet x;
+            packet y;
+            int base;
+            int first_abort;
+            int first_charge;
+            int slots [$];
+            int classes [$];
+            base = d_now;
+            first_abort = abort_log_slot.size();
+            first_charge = charges_seen;
+            x = class_event(4, base + 1, 38);
+            send_paced(x);
+            wait_all_reported();
+            expect_status(x, 2, {what, ", late event X"});
+            y = class_event(4, base + 2, 8);
+            send_paced(y);
+            wait_all_reported();
+            expect_status(y, single_cell, {what, ", event Y beside the late cell"});
+            set_stream_ready(0);
+            drop_pulse();
+            expect_uncharged(edges[edges.size() - 1], {what, ", drop of the late cell"});
+            expect_aborts(first_abort, slots, classes, {what, ", drop of the late cell"});
+            drop_pulse();
+            expect_uncharged(edges[edges.size() - 1], {what, ", drop of event Y"});
+            repeat (100) @(posedge clk);
+            if (!single_cell) begin
+                slots.push_back(base + 2);
+                classes.push_back(4);
+            end
+            expect_aborts(first_abort, slots, classes, what);
+            expect_charges(first_charge, 0, what);
+            set_stream_ready(1);
+            note($sformatf("%s: %0d abort records checked", what, slots.size()));
+        endtask
+
+        // Late event Z of class 3 at distance 0 and phase 20 aborts the late
+        // cell of class 4 in slot s+1, which then conflicts with event Y of
+        // class 4 in the slot after it
+        task automatic late_cell_aborted(input string what);
+            packet x;
+            packet z;
+            packet y;
+            int base;
+            int first_abort;
+            int first_charge;
+            int none [$];
+            base = d_now;
+            first_abort = abort_log_slot.size();
+            first_charge = charges_seen;
+            x = class_event(4, base + 1, 38);
+            z = class_event(3, base, 40);
+            send_paced(x);
+            send_paced(z);
+            wait_all_reported();
+            expect_status(x, 2, {what, ", late event X"});
+            expect_status(z, 2, {what, ", late event Z"});
+            y = class_event(4, base + 2, 8);
+            send_paced(y);
+            wait_all_reported();
+            expect_status(y, 1, {what, ", event Y beside the aborted late cell"});
+            drop_pulse();
+            expect_uncharged(edges[edges.size() - 1], {what, ", drop of the late cell"});
+            drop_pulse();
+            expect_uncharged(edges[edges.size() - 1], {what, ", drop of event Y"});
+            expect_aborts(first_abort, none, none, what);
+            expect_charges(first_charge, 0, what);
+            note($sformatf("%s: event Y status 1 and no abort record checked", what));
+        endtask
+
+        // Late cells seen by later filings, phase window 23, D from 230
+        task automatic late_cells(input bit single_cell);
+            string mode;
+            word_t aborts_before;
+            int first_abort;
+            mode = single_cell ? "single-cell" : "purity";
+            hand_drops(23, single_cell);
+            load_counter(230);
+            note($sformatf("%s mode: late cells beside later filings, phase window 23, D is 230", mode));
+            read_word(16'h07, aborts_before);
+            first_abort = abort_log_slot.size();
+            late_cell_beside(single_cell, 4, 3, 1, $sformatf("%s mode, case A, class 3 beside a late class 4 cell", mode));
+            late_cell_in_sort(single_cell, 44, $sformatf("%s mode, case B, event Y at phase 22", mode));
+            late_cell_in_sort(single_cell, 46, $sformatf("%s mode, case B, event Y at phase 23", mode));
+            late_cell_beside(single_cell, 4, 4, single_cell,
+                             $sformatf("%s mode, class 4 beside a late class 4 cell", mode));
+            late_cell_beside(single_cell, 0, 3, 1, $sformatf("%s mode, class 3 beside a late class 0 event", mode));
+            late_cell_beside(single_cell, 0, 0, single_cell,
+                             $sformatf("%s mode, class 0 beside a late class 0 event", mode));
+            late_cell_ready_low(single_cell, $sformatf("%s mode, late cell with stream ready low", mode));
+            if (!single_cell)
+                late_cell_aborted("purity mode, late cell aborted by a late event at distance 0");
+            expect_read(16'h07, int'(aborts_before) + abort_log_slot.size() - first_abort,
+                        $sformatf("ABORT_COUNT after the %s mode late cells", mode));
+        endtask
+
         word_t counters_unused [$];
 
         task automatic run_ring();
@@ -4596,6 +4814,7 @@ module gsc_tb;
             ladder_active();
             late_in_sorted_slot(1, 12);
             late_in_sorted_slot(1, 11);
+            late_cells(1);
         endtask
 
         task automatic run_random();
