// GSC chip testbench

module gsc_tb;

    import gsc_model::*;

    localparam int LATENCY_LIMIT = 136;
    localparam int READBACK_ALLOWANCE = 9;

    // The synchronised drop edge is two clk edges after drop_sync is first
    // sampled high, and the strobe is CHARGE_DELAY cycles after that
    localparam int STROBE_OFFSET = 2;
    localparam int SAMPLES = 65536;

    // Word kinds of a read check
    localparam int READ_EXACT = 0;
    localparam int READ_ANY = 1;
    localparam int READ_STATUS = 2;
    localparam int READ_RANGE = 3;
    localparam int READ_LATE = 4;
    localparam int READ_ABORTS = 5;
    localparam int READ_CHOICE = 6;
    localparam int READ_COUNTER = 7;

    // Fault actions
    localparam int FAULT_SET = 0;
    localparam int FAULT_MAYBE = 1;
    localparam int FAULT_CLEAR = 2;

    // Curves
    localparam int CURVE_LINEAR = 0;
    localparam int CURVE_CENTRED = 1;
    localparam int CURVE_LOG = 2;
    localparam int CURVE_BIEXP = 3;

    // Run options
    string test_name = "workload";
    int seed = 1;
    real period = 10.0;
    real input_offset = 3.7;
    real drive_delay = 2.5;
    bit options_ready = 0;
    bit verbose = 0;

    // Pins
    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic drop_sync = 1'b0;
    logic stream_rdy = 1'b0;
    logic ev_clk = 1'b0;
    wire [15:0] ev_d;
    wire ev_valid;
    wire ev_frame;
    wire fault;
    wire res_clk;
    wire [15:0] res_d;
    wire res_valid;
    wire chg_clk;
    wire [7:0] chg_code;
    wire [1:0] chg_dir;
    wire chg_strobe;

    gsc dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .drop_sync (drop_sync),
        .stream_rdy(stream_rdy),
        .fault     (fault),
        .ev_clk    (ev_clk),
        .ev_d      (ev_d),
        .ev_valid  (ev_valid),
        .ev_frame  (ev_frame),
        .res_clk   (res_clk),
        .res_d     (res_d),
        .res_valid (res_valid),
        .chg_clk   (chg_clk),
        .chg_code  (chg_code),
        .chg_dir   (chg_dir),
        .chg_strobe(chg_strobe)
    );

    // Time conversion
    function automatic int cycle_of(input real t);
        return $rtoi($floor(t / period - 0.5 + 1.0e-6));
    endfunction

    function automatic int cycle_now();
        return cycle_of($realtime);
    endfunction

    function automatic int edge_of(input real t);
        return $rtoi($floor((t - input_offset) / period - 0.5 + 1.0e-6));
    endfunction

    function automatic real cycles(input real n);
        return n * period;
    endfunction

    // Failure and progress
    int failures = 0;
    int failures_allowed = 1;

    function automatic void fail(input string message);
        $display("BENCH FAIL: %s (%0.1f ns, cycle %0d)", message, $realtime, cycle_now());
        $error("%s", message);
        failures++;
        if (failures >= failures_allowed)
            $finish;
    endfunction

    function automatic void note(input string message);
        $display("test %s: %s", test_name, message);
    endfunction

    // Bench random numbers (xorshift), independent of the simulator's seed
    int unsigned random_state = 32'h1234_5678;

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int pick(input int low, input int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    // Bench-side objects
    class read_check;
        int address = 0;
        int count = 0;
        int index = 0;
        real sent_ns = 0.0;
        int kind [8];
        word_t value [8];
        int low [8];
        int high [8];
        int choice_word [$];
        int choice_value [$];
        int active = 0;
        int epoch = 0;
        real load_ns = 0.0;
        real release_ns = 0.0;
        real clear_ns = 0.0;
        int count_id [8];
        int snapshot_definite [8];
        int snapshot_maybe [8];
        bit arrived = 0;
        bit cancelled = 0;
        word_t seen [$];
        real seen_ns = 0.0;
    endclass

    class packet;
        word_t words [$];
        int gaps [$];
        int not_before = 0;
        bit may_drop = 0;
        bit busy_reject = 0;
        bit bunched = 0;
        bit sent = 0;
        bit taken = 0;
        int index = 0;
        int frame_edge = 0;
        real sent_ns = 0.0;
        read_check read_item;
        gsc_event event_item;
        int late_bind = 0;
        int late_slot = 0;
        int late_phase = 0;
        int late_values [8];

        function int span();
            int total;
            total = words.size() + 1;
            foreach (gaps[i])
                total += gaps[i];
            return total;
        endfunction
    endclass

    class drop_edge;
        real pin_ns = 0.0;
        int edge_cycle = 0;
        int number = 0;
        bit ready = 0;
        bit loaded = 0;
        int delay = 0;
    endclass

    class ring_track;
        drop_ring ring;
        int expect_slot [$];
        int expect_class [$];
        real expect_cause [$];
        int expect_deadline [$];
        int seen_slot [$];
        int seen_class [$];
        real seen_ns [$];
        int point_edge [$];
        int point_delay [$];
        bit point_charged [$];
        logic [9:0] point_entry [$];
        logic [9:0] held = '0;
        int last_point = 0;

        function new();
            ring = new();
        endfunction
    endclass

    class count_track;
        int saturate = 0;
        int definite = 0;
        int maybe = 0;
        int base_value = 0;
        int base_definite = 0;
        int base_maybe = 0;
        int base_index = 0;

        function new(input int limit);
            saturate = limit;
            restart(0);
        endfunction

        function void restart(input int index);
            definite = 0;
            maybe = 0;
            base_value = 0;
            base_definite = 0;
            base_maybe = 0;
            base_index = index;
        endfunction

        function void add(input bit certain);
            if (certain)
                definite++;
            else
                maybe++;
        endfunction

        function void clear(input int index);
            base_value = 0;
            base_definite = definite;
            base_maybe = maybe;
            base_index = index;
        endfunction

        function int low_now();
            int v;
            v = base_value + definite - base_definite;
            return v > saturate ? saturate : v;
        endfunction

        function int high_now();
            int v;
            v = base_value + definite - base_definite + maybe - base_maybe;
            return v > saturate ? saturate : v;
        endfunction

        function void settle(input int v, input int snapshot_definite, input int snapshot_maybe, input int index);
            if (index <= base_index)
                return;
            base_value = v;
            base_definite = snapshot_definite;
            base_maybe = snapshot_maybe;
            base_index = index;
        endfunction
    endclass

    class gate_setup;
        word_t matrix [64];
        record_t entries [$];
        int entry_unit [$];
        word_t program_word [32];
        word_t class_word [32];
        word_t charge_word [16];

        function new();
            for (int i = 0; i < 8; i++)
                for (int j = 0; j < 8; j++)
                    matrix[8 * i + j] = i == j ? 16'h4000 : 16'h0000;
            for (int n = 0; n < 32; n++) begin
                program_word[n] = 16'hc000;
                class_word[n] = '0;
            end
            for (int c = 0; c < 16; c++)
                charge_word[c] = '0;
        endfunction

        // Records are kept in one list tagged with their unit. An array of
        // queues indexed by a variable mixes up its queues in Verilator 5.046.
        function void add(input int unit, input record_t r);
            entries.push_back(r);
            entry_unit.push_back(unit);
        endfunction

        function void clear_unit(input int unit);
            record_t kept [$];
            int kept_unit [$];
            foreach (entries[i])
                if (entry_unit[i] != unit) begin
                    kept.push_back(entries[i]);
                    kept_unit.push_back(entry_unit[i]);
                end
            entries = kept;
            entry_unit = kept_unit;
        endfunction

        function int rows(input int unit);
            int n;
            n = 0;
            foreach (entry_unit[i])
                if (entry_unit[i] == unit)
                    n++;
            return n;
        endfunction

        // Row of a unit, with the last flag set on its final row
        function record_t row(input int unit, input int index);
            record_t r;
            int n;
            n = 0;
            r = '0;
            foreach (entries[i])
                if (entry_unit[i] == unit) begin
                    if (n == index)
                        r = entries[i];
                    n++;
                end
            r[50] = index == n - 1;
            return r;
        endfunction

        // An empty unit holds a quadrant with mask 0
        function void finish();
            for (int u = 0; u < UNITS; u++)
                if (rows(u) == 0)
                    add(u, quadrant(0, 0, 0, 1, 0, 0, 0));
        endfunction

        function void node(input int n, input int operation, input int a, input int b, input int sort_class);
            program_word[n] = word_t'((operation << 14) | (a << 6) | b);
            class_word[n] = word_t'(sort_class);
        endfunction

        function void charge(input int sort_class, input int direction, input int amplitude);
            charge_word[sort_class] = word_t'((direction << 8) | amplitude);
        endfunction
    endclass

    // Model and tracking state
    gsc_state state = new();
    ring_track timeline = new();
    gsc_event expected [$];
    read_check read_pending [$];
    read_check read_judging [$];
    packet config_queue [$];
    packet event_queue [$];
    drop_edge edges [$];
    int follow_slot [$];
    int follow_class [$];
    int follow_deadline = 0;
    count_track packet_errors = new(255);
    count_track request_errors = new(255);
    count_track rate_errors = new(255);

    int event_count = 0;
    int packet_count = 0;
    int events_checked = 0;
    int events_lost = 0;
    int records_seen = 0;
    int aborts_seen = 0;
    int charges_seen = 0;
    int next_edge = 0;
    int d_now = 0;
    bit counter_loaded = 0;
    int load_epoch = 0;
    int epoch_value [$];
    int epoch_edges [$];
    real epoch_ns [$];
    real d_change_ns [$];
    int d_change_value [$];
    int charge_delay_now = 8;
    real issue_high = -1.0e9;
    real issue_low = -1.0e9;
    real exempt_until_ns = -1.0;
    real release_ns = 0.0;
    int release_edge = 0;
    real clear_ns = 0.0;
    real late_low [$];
    real late_high [$];
    real abort_ns [$];
    int history_register [$];
    int history_value [$];
    real history_ns [$];
    real fault_log_ns [$];
    bit fault_log_value [$];
    int fault_kind [$];
    real fault_sent [$];
    real fault_deadline [$];
    bit fault_state0 [1024];
    bit fault_state1 [1024];
    int fault_slack = 200;
    bit reset_quiet = 0;
    bit tracking = 0;
    bit driver_enabled = 1;
    bit driver_busy = 0;
    bit drops_enabled = 0;
    int drop_period = 300;
    int since_drop = 0;
    int drop_high = 0;
    real stream_log_ns [$];
    bit stream_log_value [$];
    logic [10:0] charge_sample [SAMPLES];
    int charge_sample_cycle [SAMPLES];
    real readback_end_ns = -1.0e9;
    int readback_length = 0;

    // Workload figures
    int latency_max = 0;
    int interval_max = 0;
    real previous_header_ns = -1.0;
    bit measuring = 0;
    int measured_events = 0;
    int measured_lost = 0;

    // Clocks
    initial begin
        if ($value$plusargs("test=%s", test_name))
            ;
        if ($value$plusargs("seed=%d", seed))
            ;
        if ($value$plusargs("period_ns=%f", period))
            ;
        verbose = $test$plusargs("verbose");
        if ($value$plusargs("max_failures=%d", failures_allowed))
            ;
        random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 1);
        if (test_name == "testmode") begin
            test_mode = 1'b1;
            input_offset = 0.0;
        end
        options_ready = 1;
        forever begin
            #(period / 2.0);
            clk = ~clk;
        end
    end

    // Hold ev_clk in test mode, where the input domain runs on clk
    initial begin
        wait (options_ready);
        if (!test_mode) begin
            #(input_offset);
            forever begin
                #(period / 2.0);
                ev_clk = ~ev_clk;
            end
        end
    end

    // Clock of the input bus as the chip samples it
    wire bus_clk = test_mode ? clk : ev_clk;

    // Input word as the bench sends it, drive_delay after a bus_clk edge
    logic [15:0] bus_d = '0;
    logic bus_valid = 1'b0;
    logic bus_frame = 1'b0;
    wire [17:0] bus_word = {bus_frame, bus_valid, bus_d};

    // Drive the pins at the limits of the input timing
    // Outside test mode the pins are unknown from 1.0 ns after each rising
    // edge of ev_clk until its falling edge, 5.0 ns after it, where a
    // nonblocking assignment settles them as a flop would. A chip flop on
    // that falling edge therefore takes the unknown word in any simulator.
    // Two-state simulators see the complement of the word in place of X.
    localparam real INPUT_HOLD_NS = 1.0;
    localparam real INPUT_SETTLE_NS = 5.0;
    logic unknown_probe = 1'bx;
    bit four_state = 1'b0;
    int windows_opened = 0;
    int windows_closed = 0;
    logic [17:0] settled_word = '0;
    wire [17:0] unknown_word = four_state ? 18'bx : ~bus_word;
    wire window_open = windows_opened != windows_closed;

    assign {ev_frame, ev_valid, ev_d} = test_mode ? bus_word : (window_open ? unknown_word : settled_word);

    initial begin
        four_state = $isunknown(unknown_probe);
        wait (options_ready);
        if (!test_mode && period / 2.0 > INPUT_SETTLE_NS)
            fail($sformatf("bench: ev_clk falls %0.2f ns after its rising edge, past the input window", period / 2.0));
    end

    always @(posedge ev_clk) begin
        #(INPUT_HOLD_NS);
        windows_opened++;
    end

    always @(negedge ev_clk) begin
        windows_closed <= windows_opened;
        settled_word <= bus_word;
    end

    // A word sent while ev_clk is low would reach the pins a cycle late
    always @(bus_word)
        if (windows_opened > 0 && !test_mode && !ev_clk)
            fail("bench: input word sent while ev_clk is low");

    // Scan outputs share res_d[3:0] in test mode, so checks compare bits 15:4 there
    function automatic word_t seen_bits(input word_t w);
        return test_mode ? (w & 16'hfff0) : w;
    endfunction

    function automatic bit same_seen(input int a, input int b);
        return seen_bits(word_t'(a)) == seen_bits(word_t'(b));
    endfunction

    // Fault pin tracking
    function automatic void fault_restart();
        fault_kind = {};
        fault_sent = {};
        fault_deadline = {};
        for (int j = 0; j < 1024; j++) begin
            fault_state0[j] = 0;
            fault_state1[j] = 0;
        end
        fault_state0[0] = 1;
    endfunction

    function automatic void fault_add(input int kind);
        int n;
        n = fault_kind.size();
        if (n > 0 && fault_kind[n - 1] == kind && kind != FAULT_CLEAR) begin
            fault_deadline[n - 1] = $realtime + cycles(fault_slack);
            return;
        end
        if (n >= 1000)
            fail("bench: too many fault actions pending");
        fault_kind.push_back(kind);
        fault_sent.push_back($realtime);
        fault_deadline.push_back($realtime + cycles(fault_slack));
    endfunction

    function automatic void fault_step(input bit observed);
        int n;
        int must;
        int lowest;
        bit any;
        n = fault_kind.size();
        for (int j = 0; j < n; j++) begin
            if (fault_sent[j] > $realtime)
                break;
            case (fault_kind[j])
                FAULT_SET: if (fault_state0[j] || fault_state1[j]) fault_state1[j + 1] = 1;
                FAULT_CLEAR: if (fault_state0[j] || fault_state1[j]) fault_state0[j + 1] = 1;
                default: begin
                    if (fault_state0[j]) begin
                        fault_state0[j + 1] = 1;
                        fault_state1[j + 1] = 1;
                    end
                    if (fault_state1[j])
                        fault_state1[j + 1] = 1;
                end
            endcase
        end
        must = 0;
        for (int j = 0; j < n; j++)
            if (fault_deadline[j] < $realtime)
                must = j + 1;
        for (int j = 0; j < must; j++) begin
            fault_state0[j] = 0;
            fault_state1[j] = 0;
        end
        any = 0;
        lowest = -1;
        for (int j = 0; j <= n; j++) begin
            if (observed)
                fault_state0[j] = 0;
            else
                fault_state1[j] = 0;
            if ((fault_state0[j] || fault_state1[j]) && lowest < 0)
                lowest = j;
            any |= fault_state0[j] | fault_state1[j];
        end
        if (!any)
            fail($sformatf("fault pin is %0d, which no error, clear or pending request explains", observed));
        if (lowest > 0) begin
            for (int j = 0; j + lowest <= n; j++) begin
                fault_state0[j] = fault_state0[j + lowest];
                fault_state1[j] = fault_state1[j + lowest];
            end
            for (int j = n - lowest + 1; j <= n; j++) begin
                fault_state0[j] = 0;
                fault_state1[j] = 0;
            end
            for (int j = 0; j < lowest; j++) begin
                void'(fault_kind.pop_front());
                void'(fault_sent.pop_front());
                void'(fault_deadline.pop_front());
            end
        end
    endfunction

    always @(negedge clk) begin
        if (options_ready) begin
            if (reset_quiet) begin
                if (fault !== 1'b0)
                    fail("fault is not 0 while rst_n is low");
            end else if (rst_n && tracking) begin
                if (fault !== 1'b0 && fault !== 1'b1)
                    fail("fault is unknown");
                fault_step(fault);
            end
            if (fault_log_value.size() == 0 || fault_log_value[fault_log_value.size() - 1] != fault) begin
                fault_log_ns.push_back($realtime);
                fault_log_value.push_back(fault);
            end
        end
    end

    // Outputs at 0 as soon as rst_n is low, before any clock edge
    function automatic void expect_reset_outputs();
        if (res_valid !== 1'b0 || seen_bits(res_d) !== 16'h0000 || chg_strobe !== 1'b0 || chg_dir !== 2'b00
            || chg_code !== 8'h00 || fault !== 1'b0)
            fail($sformatf("outputs not 0 right after rst_n fell: result %0d/%04h, charge %0d/%0d/%02h, fault %0d",
                           res_valid, res_d, chg_strobe, chg_dir, chg_code, fault));
    endfunction

    // Pull rst_n low just after time 0, and check the outputs after the first clock edge
    // From a random start a reset derived inside the chip can already be low,
    // so its flops see no falling edge in simulation and reset only at the next
    // clock edge. The run resets checks assertion mid-traffic from a known state.
    initial begin
        #0.1;
        rst_n = 1'b0;
        @(posedge clk);
        #1.0;
        expect_reset_outputs();
    end

    // Model reset, as at rst_n
    function automatic void model_reset();
        state.reset();
        expected = {};
        foreach (read_pending[i])
            read_pending[i].cancelled = 1;
        foreach (read_judging[i])
            read_judging[i].cancelled = 1;
        read_pending = {};
        read_judging = {};
        edges = {};
        next_edge = 0;
        d_now = 0;
        counter_loaded = 0;
        load_epoch = 0;
        epoch_value = {};
        epoch_edges = {};
        epoch_ns = {};
        d_change_ns = {$realtime};
        d_change_value = {0};
        charge_delay_now = 8;
        issue_high = -1.0e9;
        issue_low = -1.0e9;
        packet_errors.restart(packet_count);
        request_errors.restart(packet_count);
        rate_errors.restart(packet_count);
        late_low = {};
        late_high = {};
        abort_ns = {};
        clear_ns = $realtime;
        history_register = {0, 1, 2};
        history_value = {0, 1023, 0};
        history_ns = {$realtime, $realtime, $realtime};
        begin
            timeline.ring.clear_all();
            timeline.expect_slot = {};
            timeline.expect_class = {};
            timeline.expect_cause = {};
            timeline.expect_deadline = {};
            timeline.seen_slot = {};
            timeline.seen_class = {};
            timeline.seen_ns = {};
            timeline.point_edge = {};
            timeline.point_delay = {};
            timeline.point_charged = {};
            timeline.point_entry = {};
            timeline.held = '0;
        end
        follow_slot = {};
        follow_class = {};
        fault_restart();
    endfunction

    function automatic void expect_abort(input ring_track w, input int slot, input int sort_class, input real cause);
        for (int i = 0; i < w.seen_slot.size(); i++)
            if (same_seen(w.seen_slot[i], slot) && w.seen_class[i] == sort_class && w.seen_ns[i] > cause) begin
                w.seen_slot.delete(i);
                w.seen_class.delete(i);
                w.seen_ns.delete(i);
                return;
            end
        w.expect_slot.push_back(slot);
        w.expect_class.push_back(sort_class);
        w.expect_cause.push_back(cause);
        w.expect_deadline.push_back(cycle_of($realtime > cause ? $realtime : cause) + 400);
    endfunction

    // Packet acceptance, in bus order
    function automatic void accept_packet(input packet p);
        word_t header;
        int kind;
        int count;
        bit good;
        header = p.words.size() > 0 ? p.words[0] : 16'h0000;
        kind = int'(header[15:12]);
        count = int'(header[7:0]);
        good = p.words.size() > 0 && header[11:8] == 0 && count <= 9 && p.words.size() == count + 1;
        if (good)
            case (kind)
                1: good = count == 9;
                2: good = count >= 2;
                3: good = count == 2 && p.words[2] >= 1 && p.words[2] <= 8;
                4: good = count == 0;
                default: good = 0;
            endcase
        if (!good) begin
            packet_errors.add(!p.may_drop);
            fault_add(p.may_drop ? FAULT_MAYBE : FAULT_SET);
            return;
        end
        if (p.may_drop && kind != 1)
            fail("bench: a configuration packet was sent where it may be lost");
        case (kind)
            1: accept_event(p);
            2: accept_write(p);
            3: accept_read(p);
            default: accept_commit(p);
        endcase
    endfunction

    function automatic void accept_event(input packet p);
        word_t value [8];
        gsc_event e;
        real arrival;
        real slot_high;
        real slot_low;
        for (int i = 0; i < 8; i++)
            value[i] = p.words[2 + i];
        e = state.evaluate(p.words[1], value);
        event_count++;
        e.index = event_count;
        e.packet_index = p.index;
        e.arrival_ns = p.sent_ns;
        e.may_drop = p.may_drop;
        e.epoch = load_epoch;
        e.exempt = p.sent_ns <= exempt_until_ns;
        arrival = p.sent_ns / period;
        slot_high = arrival > issue_high + 32.0 ? arrival : issue_high + 32.0;
        slot_low = arrival > issue_low + 32.0 ? arrival : issue_low + 32.0;
        issue_high = slot_high;
        if (!p.may_drop)
            issue_low = slot_low;
        e.contract_kept = slot_high - arrival <= 21.01 && !e.exempt;
        if (slot_low - arrival >= 28.0 && !p.may_drop) begin
            rate_errors.add(1);
            fault_add(FAULT_SET);
        end else if (!e.contract_kept) begin
            rate_errors.add(0);
            fault_add(FAULT_MAYBE);
        end
        if (p.may_drop) begin
            packet_errors.add(0);
            fault_add(FAULT_MAYBE);
        end
        p.event_item = e;
        if (verbose)
            $display("%0t: event %04h set %0d shows %0d %0d %0d %0d %0d %0d %0d %0d, gates %08h, class %0d, slot %0d, phase %0d",
                     $realtime, e.stamp, e.set, e.shown[0], e.shown[1], e.shown[2], e.shown[3], e.shown[4],
                     e.shown[5], e.shown[6], e.shown[7], e.gates, e.sort_class, e.slot, e.phase);
        expected.push_back(e);
    endfunction

    function automatic void history_add(input int r, input int v);
        history_register.push_back(r);
        history_value.push_back(v);
        history_ns.push_back($realtime);
    endfunction

    function automatic void accept_write(input packet p);
        int start;
        int address;
        word_t data;
        bit busy;
        start = int'(p.words[1]);
        for (int i = 2; i < p.words.size(); i++) begin
            address = (start + i - 2) & 16'hffff;
            data = p.words[i];
            busy = p.busy_reject && state.bank_address(address);
            if (!state.write(address, data, busy)) begin
                request_errors.add(1);
                fault_add(FAULT_SET);
                continue;
            end
            case (address)
                16'h02: begin
                    packet_errors.clear(p.index);
                    request_errors.clear(p.index);
                    rate_errors.clear(p.index);
                    clear_ns = p.sent_ns;
                    fault_add(FAULT_CLEAR);
                end
                16'h10: history_add(0, int'(data));
                16'h11: history_add(1, int'(data[9:0]));
                16'h12: history_add(2, int'(data[4:0]));
                16'h13: counter_load(int'(data[9:0]));
                16'h14: charge_delay_now = int'(data[11:0]);
                default: ;
            endcase
        end
    endfunction

    function automatic void counter_load(input int value);
        if (expected.size() > 0)
            fail("bench: the drop counter was loaded with events in flight");
        if (edges.size() > 0 && edges[edges.size() - 1].pin_ns > $realtime - cycles(20))
            fail("bench: the drop counter was loaded next to a drop edge");
        while (next_edge < edges.size())
            process_edge();
        timeline.ring.clear_all();
        d_now = value;
        load_epoch++;
        epoch_value.push_back(value);
        epoch_edges.push_back(edges.size());
        epoch_ns.push_back($realtime);
        counter_loaded = 1;
        d_change_ns.push_back($realtime);
        d_change_value.push_back(value);
    endfunction

    function automatic void accept_read(input packet p);
        read_check rc;
        int address;
        bit dynamic;
        word_t v;
        rc = p.read_item;
        if (rc == null) begin
            rc = new();
            p.read_item = rc;
        end
        rc.address = int'(p.words[1]);
        rc.count = int'(p.words[2]);
        rc.index = p.index;
        rc.sent_ns = p.sent_ns;
        rc.active = state.active;
        rc.epoch = load_epoch;
        rc.load_ns = load_epoch > 0 ? epoch_ns[load_epoch - 1] : -1.0e9;
        rc.release_ns = release_ns;
        rc.clear_ns = clear_ns;
        if (exempt_until_ns < p.sent_ns + cycles(40))
            exempt_until_ns = p.sent_ns + cycles(40);
        for (int w = 0; w < rc.count; w++) begin
            address = (rc.address + w) & 16'hffff;
            v = state.read_table(address, dynamic);
            rc.kind[w] = READ_EXACT;
            rc.value[w] = v;
            rc.count_id[w] = 0;
            if (state.bank_address(address) && p.busy_reject) begin
                request_errors.add(1);
                fault_add(FAULT_SET);
                rc.kind[w] = READ_ANY;
            end else if (state.bank_address(address)) begin
                if (!state.bank_valid[(address >> 8) & 15][32 * state.shadow() + ((address >> 2) & 31)])
                    rc.kind[w] = READ_ANY;
                if (exempt_until_ns < p.sent_ns + cycles(300))
                    exempt_until_ns = p.sent_ns + cycles(300);
            end else if (address >= 16'h0100 && address < 16'h0140) begin
                if (!state.matrix_valid[state.shadow()][address - 16'h0100])
                    rc.kind[w] = READ_ANY;
            end else if (address >= 16'h0800 && address < 16'h1000) begin
                if (!state.segment_valid[(address - 16'h0800) >> 1])
                    rc.kind[w] = READ_ANY;
            end
            if (!dynamic)
                continue;
            case (address)
                16'h01: rc.kind[w] = READ_STATUS;
                16'h03, 16'h04, 16'h05: begin
                    count_track t;
                    t = address == 16'h03 ? packet_errors : (address == 16'h04 ? request_errors : rate_errors);
                    rc.kind[w] = READ_RANGE;
                    rc.low[w] = t.low_now();
                    rc.high[w] = t.high_now();
                    rc.count_id[w] = address;
                    rc.snapshot_definite[w] = t.definite;
                    rc.snapshot_maybe[w] = t.maybe;
                end
                16'h06: rc.kind[w] = READ_LATE;
                16'h07: rc.kind[w] = READ_ABORTS;
                16'h10, 16'h11, 16'h12: begin
                    int r;
                    int first;
                    r = address - 16'h10;
                    rc.kind[w] = READ_CHOICE;
                    first = 0;
                    foreach (history_ns[h])
                        if (history_register[h] == r && history_ns[h] < p.sent_ns - cycles(300))
                            first = h;
                    for (int h = first; h < history_ns.size(); h++)
                        if (history_register[h] == r) begin
                            rc.choice_word.push_back(w);
                            rc.choice_value.push_back(history_value[h]);
                        end
                end
                16'h13: rc.kind[w] = READ_COUNTER;
                default: rc.kind[w] = READ_ANY;
            endcase
        end
        read_pending.push_back(rc);
    endfunction

    function automatic void accept_commit(input packet p);
        if (p.busy_reject) begin
            request_errors.add(1);
            fault_add(FAULT_SET);
        end else
            state.active = 1 - state.active;
    endfunction

    // Hand a packet to the model unless the input logic was in reset
    function automatic void packet_sent(input packet p);
        packet_count++;
        p.index = packet_count;
        p.taken = rst_n && p.frame_edge >= release_edge + 2 && tracking;
        p.sent = 1;
        if (verbose)
            $display("%0t: packet %0d sent, %0d words, header %04h, word 1 %04h, frame edge %0d%s", $realtime,
                     p.index, p.words.size(), p.words.size() > 0 ? p.words[0] : 16'h0,
                     p.words.size() > 1 ? p.words[1] : 16'h0, p.frame_edge, p.taken ? "" : ", not taken");
        if (p.taken)
            accept_packet(p);
        else if (p.read_item != null)
            p.read_item.cancelled = 1;
    endfunction

    // Late-bound event content, filled in just before the event goes out
    function automatic void bind_event(input packet p);
        int slot;
        int filing;
        if (p.late_bind == 0)
            return;
        slot = (d_now + p.late_slot) % RING;
        filing = slot * 64 + p.late_phase;
        p.words = {16'h1009, word_t'((filing - state.drop_delay) & 16'hffff)};
        for (int i = 0; i < 8; i++)
            p.words.push_back(word_t'(p.late_values[i]));
    endfunction

    // Input bus driver
    task automatic drive_packet(input packet p);
        bit in_reset;
        in_reset = 0;
        driver_busy = 1;
        bind_event(p);
        #(drive_delay);
        p.frame_edge = -1;
        for (int i = 0; i < p.words.size(); i++) begin
            if (p.gaps.size() > i)
                for (int g = 0; g < p.gaps[i]; g++) begin
                    bus_frame = 1'b1;
                    bus_valid = 1'b0;
                    bus_d = '0;
                    @(posedge bus_clk);
                    if (p.frame_edge < 0)
                        p.frame_edge = edge_of($realtime);
                    if (!rst_n)
                        in_reset = 1;
                    #(drive_delay);
                end
            bus_frame = 1'b1;
            bus_valid = 1'b1;
            bus_d = p.words[i];
            @(posedge bus_clk);
            if (p.frame_edge < 0)
                p.frame_edge = edge_of($realtime);
            if (!rst_n)
                in_reset = 1;
            if (i < p.words.size() - 1)
                #(drive_delay);
        end
        p.sent_ns = $realtime;
        if (in_reset)
            p.frame_edge = -100;
        packet_sent(p);
        #(drive_delay);
        bus_frame = 1'b0;
        bus_valid = 1'b0;
        bus_d = '0;
        driver_busy = 0;
    endtask

    // Packets from the ordered queue start at least 32 ev_clk cycles apart
    // and 32 cycles ahead of the next timed event, which keeps the input FIFO
    // within its rate. Timed events and bunched packets are placed by the runs.
    localparam int PACKET_SPACING = 32;
    int last_start_edge = -1000;

    initial begin
        packet p;
        int now_edge;
        wait (options_ready);
        forever begin
            @(posedge bus_clk);
            now_edge = edge_of($realtime);
            if (!driver_enabled)
                continue;
            p = null;
            if (event_queue.size() > 0 && event_queue[0].not_before <= now_edge)
                p = event_queue.pop_front();
            else if (config_queue.size() > 0 && config_queue[0].not_before <= now_edge
                     && (config_queue[0].bunched || now_edge >= last_start_edge + PACKET_SPACING)
                     && (event_queue.size() == 0
                         || now_edge + (config_queue[0].bunched ? config_queue[0].span() : PACKET_SPACING)
                            <= event_queue[0].not_before))
                p = config_queue.pop_front();
            if (p != null) begin
                last_start_edge = now_edge;
                drive_packet(p);
            end
        end
    end

    // Drop sync generator
    function automatic void drop_edge_seen(input real t);
        drop_edge d;
        if (!rst_n || reset_quiet)
            return;
        d = new();
        d.pin_ns = t;
        d.edge_cycle = cycle_of(t) + 1;
        d_now = (d_now + 1) % RING;
        d.number = d_now;
        d.loaded = counter_loaded;
        d.delay = charge_delay_now < 8 ? 8 : charge_delay_now;
        if (verbose)
            $display("%0t: drop edge, drop %0d", t, d_now);
        edges.push_back(d);
        d_change_ns.push_back(t);
        d_change_value.push_back(d_now);
    endfunction

    initial begin
        wait (options_ready);
        forever begin
            @(posedge clk);
            if (drop_high > 0) begin
                drop_high--;
                if (drop_high == 0) begin
                    #3.0;
                    drop_sync = 1'b0;
                end
            end
            if (!drops_enabled) begin
                since_drop = 0;
                continue;
            end
            since_drop++;
            if (since_drop >= drop_period) begin
                since_drop = 0;
                #3.0;
                drop_sync = 1'b1;
                drop_high = 4;
                drop_edge_seen($realtime);
            end
        end
    end

    // Drop processing in the model
    function automatic void process_edge();
        drop_edge d;
        logic [9:0] entry;
        int sort_class;
        int outcome;
        d = edges[next_edge];
        next_edge++;
        d.ready = stream_level(d);
        begin
            outcome = timeline.ring.take(d.number, d.ready, entry, sort_class);
            if (!d.loaded)
                outcome = 0;
            if (outcome == 2)
                expect_abort(timeline, d.number, sort_class, d.pin_ns);
            timeline.point_edge.push_back(d.edge_cycle);
            timeline.point_delay.push_back(d.delay);
            timeline.point_charged.push_back(outcome == 1);
            timeline.point_entry.push_back(outcome == 1 ? entry : 10'h000);
        end
    endfunction

    // Stream ready as synchronised at an edge's strobe point
    function automatic bit stream_level(input drop_edge d);
        real strobe_ns;
        bit level;
        strobe_ns = (d.edge_cycle + STROBE_OFFSET + d.delay + 0.5) * period;
        level = stream_rdy;
        foreach (stream_log_ns[i]) begin
            if (stream_log_ns[i] > strobe_ns - cycles(6) && stream_log_ns[i] < strobe_ns + cycles(2))
                fail("bench: stream ready changed next to a strobe point");
            if (stream_log_ns[i] <= strobe_ns - cycles(2))
                level = stream_log_value[i];
        end
        if ($realtime < strobe_ns - cycles(2))
            level = stream_rdy;
        return level;
    endfunction

    function automatic int edges_before(input real t);
        int n;
        n = 0;
        foreach (edges[i])
            if (edges[i].pin_ns < t)
                n = i + 1;
        return n;
    endfunction

    function automatic int drop_at(input gsc_event e, input int k);
        return (epoch_value[e.epoch - 1] + k - epoch_edges[e.epoch - 1]) % RING;
    endfunction

    function automatic bit late_at(input gsc_event e, input int k);
        int distance;
        distance = (e.slot - drop_at(e, k) + RING) % RING;
        return distance < 2 || distance > e.max_delay;
    endfunction

    // Result bus records
    function automatic void event_record(input word_t w [$], input real t);
        gsc_event e;
        int found;
        int sort_class;
        int status;
        int slot;
        int ready;
        int k_low;
        int k_high;
        int k_used;
        bit late_possible;
        bit filed_possible;
        int latency;
        records_seen++;
        if (verbose)
            $display("%0t: event record %04h %04h %04h %04h", t, w[1], w[2], w[3], w[4]);
        found = -1;
        for (int i = 0; i < expected.size(); i++) begin
            if (seen_bits(expected[i].stamp) == w[1]) begin
                found = i;
                break;
            end
            if (!expected[i].may_drop)
                break;
        end
        if (found < 0) begin
            if (expected.size() == 0)
                fail($sformatf("event record with time stamp %04h when no event is outstanding", w[1]));
            fail($sformatf("event record with time stamp %04h, but event %04h before it was not reported",
                           w[1], expected[0].stamp));
        end
        for (int i = 0; i < found; i++) begin
            events_lost++;
            if (measuring)
                measured_lost++;
            void'(expected.pop_front());
        end
        e = expected.pop_front();
        sort_class = int'(w[2][15:12]);
        status = int'(w[2][11:10]);
        slot = int'(w[2][9:0]);
        if (!same_seen(slot, e.slot))
            fail($sformatf("event %04h: drop slot %0d, expected %0d", e.stamp, slot, e.slot));
        if (!e.gates_known)
            fail($sformatf("bench: the model cannot predict event %04h, a table it uses was not loaded", e.stamp));
        if ({w[4], w[3]} !== {seen_bits(e.gates[31:16]), seen_bits(e.gates[15:0])})
            fail($sformatf("event %04h: gate results %08h, expected %08h (display %0d %0d %0d %0d %0d %0d %0d %0d)",
                           e.stamp, {w[4], w[3]}, e.gates, e.shown[0], e.shown[1], e.shown[2], e.shown[3],
                           e.shown[4], e.shown[5], e.shown[6], e.shown[7]));
        latency = $rtoi($floor((t - e.arrival_ns) / period));
        if (e.contract_kept) begin
            int limit;
            limit = LATENCY_LIMIT;
            if (t - readback_end_ns <= cycles(2) && t >= readback_end_ns)
                limit += readback_length < READBACK_ALLOWANCE ? readback_length : READBACK_ALLOWANCE;
            if (latency > limit)
                fail($sformatf("event %04h: latency %0d cycles, limit %0d", e.stamp, latency, limit));
            if (measuring && latency > latency_max)
                latency_max = latency;
        end
        if (measuring) begin
            measured_events++;
            if (previous_header_ns > 0.0 && e.arrival_ns < previous_header_ns) begin
                int interval;
                interval = $rtoi((t - previous_header_ns) / period + 0.5);
                if (interval > interval_max)
                    interval_max = interval;
            end
        end
        previous_header_ns = t;
        events_checked++;

        // Readiness of the drop timeline
        if (e.epoch == 0)
            ready = 0;
        else if (t < epoch_ns[e.epoch - 1] + cycles(1024))
            ready = 0;
        else if (e.arrival_ns > epoch_ns[e.epoch - 1] + cycles(1024 + 200))
            ready = 1;
        else
            ready = 2;
        if (status == 3) begin
            if (ready == 1)
                fail($sformatf("event %04h: status 3, but the counter was loaded and the ring cleared", e.stamp));
            if (sort_class != e.sort_class)
                fail($sformatf("event %04h: status 3 with class %0d, expected %0d", e.stamp, sort_class, e.sort_class));
            return;
        end
        if (ready == 0)
            fail($sformatf("event %04h: status %0d, expected 3 (counter not loaded or ring clearing)", e.stamp, status));
        if (!e.class_known)
            fail("bench: an event of unknown class reached the drop timeline");

        // Drop counter at the filing
        k_low = edges_before(e.arrival_ns - cycles(4));
        k_high = edges_before(t);
        if (k_low < epoch_edges[e.epoch - 1])
            k_low = epoch_edges[e.epoch - 1];
        late_possible = 0;
        filed_possible = 0;
        k_used = -1;
        for (int k = k_low; k <= k_high; k++)
            if (late_at(e, k))
                late_possible = 1;
            else begin
                filed_possible = 1;
                k_used = k;
            end
        if (status == 2) begin
            if (!late_possible)
                fail($sformatf("event %04h: status 2 (late), but slot %0d is %0d drops ahead of drop %0d (max %0d)",
                               e.stamp, e.slot, (e.slot - drop_at(e, k_low) + RING) % RING, drop_at(e, k_low),
                               e.max_delay));
            if (sort_class != e.sort_class)
                fail($sformatf("event %04h: status 2 with class %0d, expected %0d", e.stamp, sort_class, e.sort_class));
            late_low.push_back(e.arrival_ns);
            late_high.push_back(t);
            return;
        end
        if (!filed_possible)
            fail($sformatf("event %04h: status %0d, but it is late (slot %0d, drop %0d, max %0d)",
                           e.stamp, status, e.slot, drop_at(e, k_low), e.max_delay));
        while (next_edge < k_used)
            process_edge();

        // Filing in the model's ring
        begin
            int slots [$];
            int classes [$];
            int outcome;
            outcome = timeline.ring.file(e, slots, classes);
            if (outcome != status)
                fail($sformatf("event %04h: status %0d, expected %0d (slot %0d, phase %0d, class %0d)",
                               e.stamp, status, outcome, e.slot, e.phase, e.sort_class));
            foreach (slots[j]) begin
                follow_slot.push_back(slots[j]);
                follow_class.push_back(classes[j]);
            end
            follow_deadline = cycle_of(t) + 200;
        end
        if (sort_class != e.sort_class)
            fail($sformatf("event %04h: status %0d with class %0d, expected %0d", e.stamp, status, sort_class, e.sort_class));
    endfunction

    function automatic void abort_record(input word_t w [$], input real t);
        int slot;
        int sort_class;
        bit matched;
        if (w[1][11:10] != 0)
            fail($sformatf("abort record word %04h has bits 11:10 set", w[1]));
        slot = int'(w[1][9:0]);
        sort_class = int'(w[1][15:12]);
        aborts_seen++;
        if (verbose)
            $display("%0t: abort record slot %0d class %0d", t, slot, sort_class);
        abort_ns.push_back(t);

        // Aborts of a filing come right after its event record, in the order s-1, s, s+1
        if (follow_slot.size() > 0) begin
            if (!same_seen(slot, follow_slot[0]) || sort_class != follow_class[0])
                fail($sformatf("abort record for slot %0d class %0d, expected slot %0d class %0d right after its event record",
                               slot, sort_class, follow_slot[0], follow_class[0]));
            void'(follow_slot.pop_front());
            void'(follow_class.pop_front());
            return;
        end

        // Others are drops that passed uncharged
        begin
            matched = 0;
            for (int j = 0; j < timeline.expect_slot.size(); j++)
                if (same_seen(timeline.expect_slot[j], slot) && timeline.expect_class[j] == sort_class
                    && timeline.expect_cause[j] < t) begin
                    timeline.expect_slot.delete(j);
                    timeline.expect_class.delete(j);
                    timeline.expect_cause.delete(j);
                    timeline.expect_deadline.delete(j);
                    matched = 1;
                    break;
                end
            if (!matched) begin
                timeline.seen_slot.push_back(slot);
                timeline.seen_class.push_back(sort_class);
                timeline.seen_ns.push_back(t);
            end
        end
    endfunction

    function automatic void readback_record(input word_t w [$], input real t);
        read_check rc;
        if (read_pending.size() == 0)
            fail("read-back record with no read outstanding");
        rc = read_pending.pop_front();
        if (verbose)
            $display("%0t: read-back of %04h, %0d words, first %04h", t, rc.address, rc.count, w.size() > 1 ? w[1] : 16'h0);
        for (int i = 1; i < w.size(); i++)
            rc.seen.push_back(w[i]);
        rc.seen_ns = t;
        rc.arrived = 1;
        readback_end_ns = t + cycles(w.size());
        readback_length = w.size();
        read_judging.push_back(rc);
    endfunction

    // Result bus monitor
    word_t record_words [$];
    int record_length = 0;
    real record_ns = 0.0;

    // Length of a record from its header. In test mode the count bits are
    // partly scan outputs, so the length follows from the record type.
    function automatic int record_length_of(input word_t header);
        if (!test_mode)
            return int'(header[7:0]);
        case (header[15:12])
            4'h1: return 4;
            4'h2: return 1;
            default: return read_pending.size() > 0 ? read_pending[0].count : 0;
        endcase
    endfunction

    always @(posedge res_clk) begin
        word_t seen;
        seen = seen_bits(res_d);
        if (!options_ready)
            ;
        else if (reset_quiet) begin
            if (res_valid !== 1'b0 || seen !== 16'h0000)
                fail($sformatf("result bus is %0d/%04h while rst_n is low", res_valid, res_d));
            record_words = {};
        end else if (!rst_n)
            record_words = {};
        else begin
            if (tracking && res_valid === 1'b0 && seen !== 16'h0000)
                fail($sformatf("res_d is %04h while res_valid is low", res_d));
            if (record_words.size() > 0) begin
                if (res_valid !== 1'b1)
                    fail($sformatf("res_valid fell inside a record (header %04h, word %0d of %0d)",
                                   record_words[0], record_words.size(), record_length));
                record_words.push_back(seen);
                if (record_words.size() == record_length + 1) begin
                    case (record_words[0][15:12])
                        4'h1: event_record(record_words, record_ns);
                        4'h2: abort_record(record_words, record_ns);
                        default: readback_record(record_words, record_ns);
                    endcase
                    record_words = {};
                end
            end else if (res_valid === 1'b1) begin
                if (!tracking)
                    fail($sformatf("record header %04h before any packet was sent", res_d));
                if (follow_slot.size() > 0 && seen[15:12] != 4'h2)
                    fail($sformatf("record header %04h where the abort record for slot %0d class %0d must follow its event record",
                                   res_d, follow_slot[0], follow_class[0]));
                case (seen[15:12])
                    4'h1: if (seen != seen_bits(16'h1004)) fail($sformatf("bad event record header %04h", res_d));
                    4'h2: if (seen != seen_bits(16'h2001)) fail($sformatf("bad abort record header %04h", res_d));
                    4'h3: begin
                        if (seen[11:8] != 0)
                            fail($sformatf("bad read-back header %04h", res_d));
                        if (read_pending.size() == 0)
                            fail($sformatf("read-back header %04h with no read outstanding", res_d));
                        if (seen[7:0] != seen_bits(word_t'(read_pending[0].count))[7:0])
                            fail($sformatf("read-back header %04h for a read of %0d words", res_d, read_pending[0].count));
                    end
                    default: fail($sformatf("unknown record header %04h", res_d));
                endcase
                record_words = {seen};
                record_length = record_length_of(seen);
                record_ns = $realtime;
            end else if (res_valid !== 1'b0)
                fail("res_valid is unknown");
        end
    end

    // Output eye against the forwarded clocks: the board needs 3.5 ns of
    // setup and 1.0 ns of hold at each rising edge
    real result_change_ns = -1.0e9;
    real result_edge_ns = -1.0e9;
    real charge_change_ns = -1.0e9;
    real charge_edge_ns = -1.0e9;

    wire [15:0] res_seen = test_mode ? {res_d[15:4], 4'b0000} : res_d;

    always @(res_seen or res_valid) begin
        if (options_ready && tracking && rst_n && !reset_quiet && $realtime - result_edge_ns < 1.0)
            fail($sformatf("result bus changed %0.2f ns after a rising edge of res_clk", $realtime - result_edge_ns));
        result_change_ns = $realtime;
    end

    always @(posedge res_clk) begin
        if (options_ready && tracking && rst_n && !reset_quiet && $realtime - result_change_ns < 3.5)
            fail($sformatf("res_clk rose %0.2f ns after the result bus changed", $realtime - result_change_ns));
        result_edge_ns = $realtime;
    end

    always @(chg_code or chg_dir or chg_strobe) begin
        if (options_ready && tracking && rst_n && !reset_quiet && $realtime - charge_edge_ns < 1.0)
            fail($sformatf("charge outputs changed %0.2f ns after a rising edge of chg_clk", $realtime - charge_edge_ns));
        charge_change_ns = $realtime;
    end

    always @(posedge chg_clk) begin
        if (options_ready && tracking && rst_n && !reset_quiet && $realtime - charge_change_ns < 3.5)
            fail($sformatf("chg_clk rose %0.2f ns after the charge outputs changed", $realtime - charge_change_ns));
        charge_edge_ns = $realtime;
    end

    // Charge output monitor
    always @(posedge chg_clk) begin
        int c;
        if (options_ready) begin
            c = cycle_now();
            charge_sample[c % SAMPLES] = {chg_strobe, chg_dir, chg_code};
            charge_sample_cycle[c % SAMPLES] = c;
            if (reset_quiet && (chg_strobe !== 1'b0 || chg_dir !== 2'b00 || chg_code !== 8'h00))
                fail("charge outputs are not 0 while rst_n is low");
            if (chg_strobe === 1'b1)
                charges_seen++;
        end
    end

    function automatic string charge_span(input ring_track w, input int first, input int last);
        logic [10:0] s;
        for (int c = first; c <= last; c++) begin
            if (charge_sample_cycle[c % SAMPLES] != c)
                return $sformatf("no charge output sample at cycle %0d (chg_clk stopped)", c);
            s = charge_sample[c % SAMPLES];
            if (s[10])
                return $sformatf("chg_strobe at cycle %0d, which is no charge point", c);
            if (s[9:0] !== w.held)
                return $sformatf("chg_dir/chg_code changed to %0d/%02h at cycle %0d, away from a charge point (held %0d/%02h)",
                                 s[9:8], s[7:0], c, w.held[9:8], w.held[7:0]);
        end
        return "";
    endfunction

    function automatic string charge_points(input ring_track w);
        string message;
        int base;
        int point;
        logic [10:0] s;
        while (w.point_edge.size() > 0) begin
            base = w.point_edge[0] + w.point_delay[0];
            point = base + STROBE_OFFSET;
            if (cycle_now() < point + 2)
                return "";
            if (point <= w.last_point)
                fail("bench: two charge points overlap");
            message = charge_span(w, w.last_point + 1, point - 1);
            if (message != "")
                return message;
            s = charge_sample[point % SAMPLES];
            if (charge_sample_cycle[point % SAMPLES] != point)
                return $sformatf("no charge output sample at cycle %0d", point);
            if (s[10] !== w.point_charged[0] || s[9:0] !== w.point_entry[0])
                return $sformatf("charge point at cycle %0d (drop edge at cycle %0d): strobe %0d dir %0d code %02h, expected strobe %0d dir %0d code %02h",
                                 point, w.point_edge[0], s[10], s[9:8], s[7:0], w.point_charged[0],
                                 w.point_entry[0][9:8], w.point_entry[0][7:0]);
            w.held = w.point_entry[0];
            w.last_point = point;
            void'(w.point_edge.pop_front());
            void'(w.point_delay.pop_front());
            void'(w.point_charged.pop_front());
            void'(w.point_entry.pop_front());
        end
        return "";
    endfunction

    // Read-back judging
    function automatic string status_check(input read_check rc, input word_t v);
        bit fault_seen0;
        bit fault_seen1;
        real t0;
        real t1;
        t0 = rc.sent_ns;
        t1 = rc.seen_ns;
        if (v[15:7] != 0)
            return "reserved bits set";
        if (v[6])
            return "input reset running at a read that the parser executed";
        if (v[5] != rc.active[0])
            return $sformatf("active set %0d, expected %0d", v[5], rc.active);
        fault_seen0 = 0;
        fault_seen1 = 0;
        foreach (fault_log_ns[i]) begin
            if (fault_log_ns[i] <= t1 && (i == fault_log_ns.size() - 1 || fault_log_ns[i + 1] >= t0 - cycles(2))) begin
                if (fault_log_value[i])
                    fault_seen1 = 1;
                else
                    fault_seen0 = 1;
            end
        end
        if (v[4] ? !fault_seen1 : !fault_seen0)
            return $sformatf("fault bit %0d, but the fault pin was not %0d around the read", v[4], v[4]);
        if (test_mode)
            return "";
        if (rc.epoch == 0 && v[2])
            return "counter loaded bit set before any load";
        if (rc.epoch > 0 && t0 > rc.load_ns + cycles(300) && !v[2])
            return "counter loaded bit clear after a load";
        begin
            bit must_one;
            bit must_zero;
            must_one = (t0 >= rc.release_ns + cycles(20) && t1 <= rc.release_ns + cycles(1024))
                       || (rc.epoch > 0 && t0 >= rc.load_ns + cycles(200) && t1 <= rc.load_ns + cycles(1024));
            must_zero = t0 > rc.release_ns + cycles(1100) && (rc.epoch == 0 || t0 > rc.load_ns + cycles(1300));
            if (must_one && !v[3])
                return "ring clear bit clear while the ring is being cleared";
            if (must_zero && v[3])
                return "ring clear bit set long after the ring was cleared";
        end
        return "";
    endfunction

    function automatic void judge_read(input read_check rc);
        word_t v;
        string message;
        int low;
        int high;
        int address;
        for (int w = 0; w < rc.count; w++) begin
            v = rc.seen[w];
            address = (rc.address + w) & 16'hffff;
            message = "";
            case (rc.kind[w])
                READ_EXACT: if (v !== seen_bits(rc.value[w])) message = $sformatf("read %04h, expected %04h", v, rc.value[w]);
                READ_STATUS: message = status_check(rc, v);
                READ_RANGE: begin
                    if (int'(v) < int'(seen_bits(word_t'(rc.low[w]))) || int'(v) > int'(seen_bits(word_t'(rc.high[w]))))
                        message = $sformatf("read %0d, expected %0d to %0d", v, rc.low[w], rc.high[w]);
                    else if (!test_mode) begin
                        count_track t;
                        t = rc.count_id[w] == 16'h03 ? packet_errors : (rc.count_id[w] == 16'h04 ? request_errors : rate_errors);
                        t.settle(int'(v), rc.snapshot_definite[w], rc.snapshot_maybe[w], rc.index);
                    end
                end
                READ_LATE, READ_ABORTS: begin
                    low = 0;
                    high = 0;
                    if (rc.kind[w] == READ_LATE) begin
                        foreach (late_low[i]) begin
                            if (late_high[i] < rc.sent_ns && late_low[i] > rc.clear_ns + cycles(300))
                                low++;
                            if (late_low[i] < rc.seen_ns && late_high[i] > rc.clear_ns)
                                high++;
                        end
                    end else begin
                        foreach (abort_ns[i]) begin
                            if (abort_ns[i] < rc.sent_ns && abort_ns[i] - cycles(60) > rc.clear_ns + cycles(300))
                                low++;
                            if (abort_ns[i] - cycles(60) < rc.seen_ns && abort_ns[i] > rc.clear_ns)
                                high++;
                        end
                    end
                    if (int'(v) < int'(seen_bits(word_t'(low))) || int'(v) > int'(seen_bits(word_t'(high))))
                        message = $sformatf("read %0d, expected %0d to %0d", v, low, high);
                end
                READ_CHOICE: begin
                    message = $sformatf("read %04h, which is no value written there lately", v);
                    foreach (rc.choice_word[i])
                        if (rc.choice_word[i] == w && seen_bits(word_t'(rc.choice_value[i])) == v)
                            message = "";
                end
                READ_COUNTER: begin
                    int candidate;
                    message = $sformatf("read %0d, which the drop counter did not hold during the read", v);
                    for (int i = 0; i < d_change_ns.size(); i++) begin
                        bit in_window;
                        in_window = d_change_ns[i] <= rc.seen_ns
                                 && (i == d_change_ns.size() - 1 || d_change_ns[i + 1] >= rc.sent_ns - cycles(300));
                        if (in_window && same_seen(d_change_value[i], int'(v[9:0])) && v[15:10] == 0)
                            message = "";
                    end
                end
                default: ;
            endcase
            if (message != "")
                fail($sformatf("read of %04h: %s", address, message));
        end
    endfunction

    // Deferred checks, once per cycle
    always @(posedge clk) begin
        string message;
        if (options_ready && tracking && rst_n && !reset_quiet) begin
            while (next_edge < edges.size()) begin
                if ($realtime < edges[next_edge].pin_ns + cycles(6))
                    break;
                if (expected.size() > 0 && expected[0].arrival_ns < edges[next_edge].pin_ns + cycles(4))
                    break;
                process_edge();
            end
            begin
                message = charge_points(timeline);
                if (message == "" && timeline.point_edge.size() == 0) begin
                    int limit;
                    limit = cycle_now() - 2;
                    for (int k = next_edge; k < edges.size(); k++)
                        if (edges[k].edge_cycle + edges[k].delay + STROBE_OFFSET - 1 < limit)
                            limit = edges[k].edge_cycle + edges[k].delay + STROBE_OFFSET - 1;
                    if (limit > timeline.last_point) begin
                        message = charge_span(timeline, timeline.last_point + 1, limit);
                        timeline.last_point = limit;
                    end
                end
                if (message != "")
                    fail(message);
                if (follow_slot.size() > 0 && follow_deadline < cycle_now())
                    message = $sformatf("no abort record for slot %0d class %0d after its event record",
                                        follow_slot[0], follow_class[0]);
                foreach (timeline.expect_deadline[j])
                    if (message == "" && timeline.expect_deadline[j] < cycle_now()) begin
                        message = $sformatf("no abort record for slot %0d class %0d", timeline.expect_slot[j],
                                            timeline.expect_class[j]);
                        break;
                    end
                if (message == "")
                    foreach (timeline.seen_ns[j])
                        if (edges_before(timeline.seen_ns[j]) <= next_edge && cycle_now() > cycle_of(timeline.seen_ns[j]) + 2) begin
                            message = $sformatf("abort record for slot %0d class %0d that no filing or drop explains",
                                                timeline.seen_slot[j], timeline.seen_class[j]);
                            break;
                        end
                if (message != "")
                    fail(message);
            end
            while (read_judging.size() > 0) begin
                read_check rc;
                rc = read_judging[0];
                if (cycle_now() < cycle_of(rc.seen_ns) + 100)
                    break;
                if (expected.size() > 0 && expected[0].packet_index < rc.index)
                    break;
                judge_read(rc);
                void'(read_judging.pop_front());
            end
        end
    end

    // Host and runs. They sit in a class so that Verilator builds each task
    // once instead of inlining it at every call.
    class bench_host;

        // Host tasks
        function automatic packet make_packet(input word_t words [$]);
            packet p;
            p = new();
            p.words = words;
            return p;
        endfunction

        function automatic packet event_packet(input word_t stamp, input int value [8]);
            packet p;
            p = new();
            p.words = {16'h1009, stamp};
            for (int i = 0; i < 8; i++)
                p.words.push_back(word_t'(value[i]));
            return p;
        endfunction

        task automatic wait_sent(input packet p);
            int deadline;
            deadline = cycle_now() + 200000;
            while (!p.sent) begin
                @(posedge clk);
                if (cycle_now() > deadline)
                    fail("bench: a packet was never sent");
            end
        endtask

        task automatic send(input packet p);
            config_queue.push_back(p);
        endtask

        task automatic send_wait(input packet p);
            send(p);
            wait_sent(p);
        endtask

        task automatic flush();
            int deadline;
            deadline = cycle_now() + 400000;
            while (config_queue.size() > 0 || event_queue.size() > 0 || driver_busy) begin
                @(posedge clk);
                if (cycle_now() > deadline)
                    fail("bench: the input queue did not drain");
            end
        endtask

        task automatic host_write(input int address, input word_t data [$]);
            word_t words [$];
            int offset;
            offset = 0;
            while (offset < data.size()) begin
                words = {word_t'(16'h2000 | ((data.size() - offset > 8 ? 8 : data.size() - offset) + 1)),
                         word_t'(address + offset)};
                for (int i = 0; i < 8 && offset < data.size(); i++) begin
                    words.push_back(data[offset]);
                    offset++;
                end
                send(make_packet(words));
            end
        endtask

        task automatic host_write1(input int address, input int value);
            send(make_packet({16'h2002, word_t'(address), word_t'(value)}));
        endtask

        task automatic host_read(input int address, input int count, output word_t data [$]);
            packet p;
            read_check rc;
            int deadline;
            p = make_packet({16'h3002, word_t'(address), word_t'(count)});
            rc = new();
            p.read_item = rc;
            send(p);
            deadline = cycle_now() + 400000;
            while (!rc.arrived && !rc.cancelled) begin
                @(posedge clk);
                if (cycle_now() > deadline)
                    fail($sformatf("no read-back record for the read of %04h", address));
            end
            data = rc.seen;
        endtask

        task automatic read_word(input int address, output word_t value);
            word_t data [$];
            host_read(address, 1, data);
            value = data.size() > 0 ? data[0] : 16'h0000;
        endtask

        task automatic host_commit(input bit busy = 0);
            packet p;
            p = make_packet({16'h4000});
            p.busy_reject = busy;
            send(p);
        endtask

        // STATUS bits 3:0 are scan outputs in test mode, so the host waits out
        // the request instead. No events run there, and a bank is free at once.
        task automatic wait_vertex_idle();
            word_t v;
            if (test_mode) begin
                flush();
                repeat (100) @(posedge clk);
                return;
            end
            for (int i = 0; i < 400; i++) begin
                read_word(16'h01, v);
                if (!v[1])
                    return;
            end
            fail("vertex request pending bit never cleared");
        endtask

        task automatic wait_shadow_free();
            word_t v;
            if (test_mode) begin
                wait_all_reported();
                while (timeline.ring.set_waiting(1 - state.active))
                    @(posedge clk);
                repeat (100) @(posedge clk);
                return;
            end
            for (int i = 0; i < 4000; i++) begin
                read_word(16'h01, v);
                if (v[0])
                    return;
                repeat (20) @(posedge clk);
            end
            fail("shadow free bit never set");
        endtask

        task automatic write_record(input int unit, input int row, input record_t r, input bit busy = 0);
            packet p;
            p = make_packet({16'h2005, word_t'(16'h1000 + 256 * unit + 4 * row), r[15:0], r[31:16], r[47:32], r[63:48]});
            p.busy_reject = busy;
            send(p);
        endtask

        task automatic load_banks(input gate_setup g);
            int longest;
            longest = 0;
            for (int u = 0; u < UNITS; u++)
                if (g.rows(u) > longest)
                    longest = g.rows(u);
            for (int r = 0; r < longest; r++) begin
                for (int u = 0; u < UNITS; u++)
                    if (r < g.rows(u))
                        write_record(u, r, g.row(u, r));
                wait_vertex_idle();
            end
        endtask

        task automatic load_tables(input gate_setup g);
            word_t data [$];
            data = {};
            for (int i = 0; i < 64; i++)
                data.push_back(g.matrix[i]);
            host_write(16'h0100, data);
            data = {};
            for (int n = 0; n < 32; n++)
                data.push_back(g.program_word[n]);
            for (int n = 0; n < 32; n++)
                data.push_back(g.class_word[n]);
            for (int c = 0; c < 16; c++)
                data.push_back(g.charge_word[c]);
            host_write(16'h0200, data);
        endtask

        task automatic load_setup(input gate_setup g);
            load_tables(g);
            load_banks(g);
        endtask

        // Load set B through the shadow, swap, then load set A
        task automatic prepare(input gate_setup set_a, input gate_setup set_b);
            load_setup(set_b);
            host_commit();
            wait_shadow_free();
            load_setup(set_a);
            host_commit();
            wait_shadow_free();
        endtask

        // Curves of the segment table
        function automatic real curve_value(input int curve, input real v);
            real g;
            case (curve)
                CURVE_LINEAR: g = v <= 0.0 ? 0.0 : v / 16.0;
                CURVE_CENTRED: g = 2048.0 + v;
                CURVE_LOG: g = v < 1.0 ? 0.0 : 4095.0 * ($ln(v) / $ln(2.0)) / 16.0;
                default: g = 2048.0 + 2047.0 * $asinh(v / 64.0) / $asinh(1024.0);
            endcase
            if (g < 0.0)
                g = 0.0;
            if (g > 4095.0)
                g = 4095.0;
            return g;
        endfunction

        function automatic int round_real(input real x);
            return x >= 0.0 ? $rtoi(x + 0.5) : -$rtoi(-x + 0.5);
        endfunction

        // Load the positive half of every parameter's segments, and the
        // negative half too when negative compensated values are expected
        task automatic load_curves(input int curve [8], input bit negative = 0);
            word_t data [$];
            int base;
            int width;
            int value;
            int slope;
            real v0;
            real v1;
            for (int i = 0; i < 8; i++)
                for (int s = 0; s < 2; s++) begin
                    if (s == 1 && !negative)
                        continue;
                    data = {};
                    for (int local_index = 0; local_index < 64; local_index++) begin
                        value = 0;
                        slope = 0;
                        if (local_index < 60) begin
                            segment_span(local_index, base, width);
                            v0 = s ? -real'(base) : real'(base);
                            v1 = s ? -real'(base + width) : real'(base + width);
                            value = round_real(16.0 * curve_value(curve[i], v0));
                            slope = round_real(16.0 * (curve_value(curve[i], v1) - curve_value(curve[i], v0)));
                            if (slope > 32767 || slope < -32768 || value > 65535)
                                fail("bench: a curve does not fit the segment format");
                        end
                        data.push_back(word_t'(value));
                        data.push_back(word_t'(slope));
                    end
                    host_write(16'h0800 + 256 * i + 128 * s, data);
                end
        endtask

        task automatic load_curve_all(input int curve);
            int c [8];
            for (int i = 0; i < 8; i++)
                c[i] = curve;
            load_curves(c);
        endtask

        // Drop timeline tasks
        task automatic wait_all_reported(input int limit = 20000);
            int deadline;
            flush();
            deadline = cycle_now() + limit;
            while (expected.size() > 0) begin
                @(posedge clk);
                if (cycle_now() > deadline)
                    fail($sformatf("event %04h was never reported", expected[0].stamp));
            end
        endtask

        task automatic wait_reads_judged();
            int deadline;
            deadline = cycle_now() + 40000;
            while (read_pending.size() > 0 || read_judging.size() > 0) begin
                @(posedge clk);
                if (cycle_now() > deadline)
                    fail("bench: read checks never completed");
            end
        endtask

        // Pause the drops, load the counter and let the ring clear run
        // Load the counter away from drop edges, so that the value it holds
        // afterwards is known. Short drop periods leave no room, so the drops
        // are paused and the caller starts them again.
        task automatic load_counter(input int value, input bit wait_clear = 1);
            packet p;
            wait_all_reported();
            if (drops_enabled && drop_period < 150)
                drops_enabled = 0;
            if (drops_enabled)
                while (!(since_drop > 30 && since_drop < drop_period - 60))
                    @(posedge clk);
            else
                repeat (12) @(posedge clk);
            p = make_packet({16'h2002, 16'h0013, word_t'(value)});
            p.bunched = 1;
            send_wait(p);
            if (wait_clear)
                repeat (1300) @(posedge clk);
        endtask

        task automatic wait_ring_empty();
            int deadline;
            deadline = cycle_now() + 40 * drop_period;
            while (timeline.ring.set_waiting(0) || timeline.ring.set_waiting(1)) begin
                @(posedge clk);
                if (cycle_now() > deadline)
                    fail("bench: sorts stayed in the ring");
            end
        endtask

        task automatic wait_after_drop(input int cycles_after);
            int deadline;
            deadline = cycle_now() + 10 * drop_period + 100;
            while (!(drops_enabled && since_drop == cycles_after)) begin
                @(posedge clk);
                if (cycle_now() > deadline)
                    fail("bench: drops are not running");
            end
        endtask

        task automatic set_stream_ready(input bit level);
            int strobe;
            strobe = (charge_delay_now < 8 ? 8 : charge_delay_now) + STROBE_OFFSET + 1;
            if (drops_enabled)
                while (!(since_drop > strobe + 8 && since_drop < drop_period - 8))
                    @(posedge clk);
            stream_rdy = level;
            stream_log_ns.push_back($realtime);
            stream_log_value.push_back(level);
        endtask

        task automatic set_charge_delay(input int value);
            packet p;
            if (drops_enabled)
                while (!(since_drop > 40 && since_drop < drop_period - 60))
                    @(posedge clk);
            p = make_packet({16'h2002, 16'h0014, word_t'(value)});
            send_wait(p);
        endtask

        function automatic word_t stamp_ahead(input int ahead, input int phase64);
            int slot;
            slot = (d_now + ahead) % RING;
            return word_t'((slot * 64 + phase64 - state.drop_delay) & 16'hffff);
        endfunction

        // Event parameters for the class selector used by several runs
        function automatic void class_values(input int sort_class, output int value [8]);
            for (int i = 0; i < 8; i++)
                value[i] = pick(0, 1500);
            value[0] = 100 * sort_class + pick(0, 99);
        endfunction

        // Class from parameter 0 with the centred curve: quadrant thresholds at
        // 100, 200, 300 and 400 give classes 1 to 4
        function automatic gate_setup class_selector(input int variant);
            gate_setup g;
            g = new();
            for (int k = 0; k < 4; k++)
                g.add(k, quadrant(0, 1, k, 1, 2048 + 100 * (k + 1), 0, 4'b1010));
            g.node(0, 2, 1, 0, 0);
            g.node(1, 0, 0, 32, 1);
            g.node(2, 2, 2, 0, 0);
            g.node(3, 0, 1, 34, 2);
            g.node(4, 2, 3, 0, 0);
            g.node(5, 0, 2, 36, 3);
            g.node(6, 1, 3, 3, 4);
            if (variant == 0) begin
                g.charge(1, 1, 8'h41);
                g.charge(2, 2, 8'h82);
                g.charge(3, 1, 8'hc3);
                g.charge(4, 2, 8'h24);
            end else begin
                g.charge(1, 2, 8'h51);
                g.charge(2, 1, 8'h92);
                g.charge(3, 2, 8'hd3);
                g.charge(4, 1, 8'h34);
            end
            g.finish();
            return g;
        endfunction

        // Class ladder on parameter 0: thresholds at 100 to 1500, the first
        // terminal node true gives the number of thresholds passed
        function automatic gate_setup class_ladder(input int variant);
            gate_setup g;
            g = new();
            for (int k = 0; k < 15; k++)
                g.add(k % UNITS, quadrant(0, 1, k, 0, 2048 + 100 * (k + 1), 0, 4'b1010));
            for (int n = 0; n < 15; n++)
                g.node(n, 1, 14 - n, 14 - n, 15 - n);
            for (int c = 1; c < 16; c++)
                g.charge(c, (c + variant) % 3 + 1, (c * 37 + variant * 85) & 255);
            g.finish();
            return g;
        endfunction

        // Mixed gate set for the workload and random runs
        function automatic gate_setup mixed_gates(input int variant);
            gate_setup g;
            int unit;
            g = new();
            // Square on parameters 0 and 1 in unit 0, downward edges included
            g.add(0, polygon_edge(0, 1, 0, 0, 2148, 2148, 0, 600));
            g.add(0, polygon_edge(0, 1, 0, 0, 2748, 2748, 0, -600));
            g.add(0, polygon_edge(0, 1, 0, 0, 2748, 2148, -600, 0));
            g.add(0, polygon_edge(0, 1, 0, 0, 2148, 2748, 600, 0));
            // Pentagon on parameters 2 and 3, spread over units 1 to 5
            g.add(1, polygon_edge(2, 3, 1, 0, 2200, 2100, 800, 100));
            g.add(2, polygon_edge(2, 3, 1, 0, 3000, 2200, -100, 900));
            g.add(3, polygon_edge(2, 3, 1, 0, 2900, 3100, -700, 200));
            g.add(4, polygon_edge(2, 3, 1, 0, 2200, 3300, -300, -600));
            g.add(5, polygon_edge(2, 3, 1, 0, 1900, 2700, 300, -600));
            // Ellipse on parameters 4 and 5 in unit 5
            g.add(5, ellipse_offsets(4, 5, 2, 0, 2600 + 100 * variant, 2500, 2048, 3000));
            g.add(5, ellipse_test(2, 0, 160000));
            // Quadrants on parameters 6 and 7 in unit 4
            g.add(4, quadrant(6, 7, 3, 0, 2500, 2500, 4'b1000));
            g.add(4, quadrant(6, 7, 4, 0, 2300, 2700, 4'b0110));
            g.add(4, quadrant(0, 2, 5, 0, 2600, 2400, 4'b0001));
            // Class selector on parameter 0 spread over the units
            for (int k = 0; k < 3; k++) begin
                unit = (k * 3 + 1) % UNITS;
                g.add(unit, quadrant(0, 1, 8 + k, 0, 2048 + 300 * (k + 1), 0, 4'b1010));
            end
            g.node(0, 0, 0, 1, variant == 0 ? 1 : 2);
            g.node(1, 2, 2, 0, 0);
            g.node(2, 0, 3, 33, 3);
            g.node(3, 1, 4, 5, variant == 0 ? 4 : 0);
            g.node(4, 0, 8, 9, 5);
            g.node(5, 1, 10, 35, 6);
            g.node(6, 2, 38, 0, 0);
            for (int c = 1; c < 16; c++)
                g.charge(c, (c + variant) % 3 + 1, 16 * c + 3 + variant);
            g.finish();
            return g;
        endfunction

        // Reset and start
        task automatic chip_reset(input real low_cycles);
            rst_n = 1'b0;
            #(cycles(1));
            reset_quiet = 1;
            model_reset();
            #(cycles(low_cycles));
            rst_n = 1'b1;
            release_ns = $realtime;
            release_edge = edge_of($realtime) + 1;
            reset_quiet = 0;
            timeline.last_point = cycle_now() + 1;
            tracking = 1;
        endtask

        task automatic finish_run();
            settle_timeline();
            note($sformatf("%0d events checked, %0d records, %0d abort records, %0d charges, %0d events lost",
                           events_checked, records_seen, aborts_seen, charges_seen, events_lost));
        endtask

        // Stop the drops and check every charge point and abort still open
        task automatic settle_timeline();
            string message;
            wait_all_reported();
            wait_reads_judged();
            drops_enabled = 0;
            repeat (charge_delay_now + 40) @(posedge clk);
            while (next_edge < edges.size())
                process_edge();
            repeat (charge_delay_now + 20) @(posedge clk);
            begin
                message = charge_points(timeline);
                if (message == "" && timeline.point_edge.size() > 0)
                    message = "bench: charge points left unchecked";
                if (message == "")
                    message = charge_span(timeline, timeline.last_point + 1, cycle_now() - 2);
                if (message == "" && follow_slot.size() > 0)
                    message = $sformatf("no abort record for slot %0d class %0d after its event record",
                                        follow_slot[0], follow_class[0]);
                if (message == "" && timeline.expect_slot.size() > 0)
                    message = $sformatf("no abort record for slot %0d class %0d", timeline.expect_slot[0],
                                        timeline.expect_class[0]);
                if (message == "" && timeline.seen_slot.size() > 0)
                    message = $sformatf("abort record for slot %0d class %0d that no filing or drop explains",
                                        timeline.seen_slot[0], timeline.seen_class[0]);
                if (message != "")
                    fail(message);
            end
        endtask

        // Event streams at a fixed interval; a hole leaves one slot free for
        // a configuration packet
        task automatic schedule_stream(input int count, input int interval, input bit double_start, input int kind,
                                       input int hole_every = 0);
            packet p;
            int start;
            int slot;
            start = edge_of($realtime) + 4;
            slot = 0;
            for (int k = 0; k < count; k++) begin
                if (hole_every > 0 && slot % hole_every == hole_every - 1)
                    slot++;
                p = new();
                p.late_bind = 1;
                if (double_start)
                    p.not_before = slot == 0 ? start : start + 11 + (slot - 1) * interval;
                else
                    p.not_before = start + slot * interval;
                stream_event_content(p, k, kind);
                event_queue.push_back(p);
                slot++;
            end
        endtask

        function automatic void stream_event_content(input packet p, input int k, input int kind);
            int sort_class;
            case (kind)
                1: p.late_slot = 6;
                3: p.late_slot = 12 + k % 3;
                4: p.late_slot = 40 + k % 3;
                default: p.late_slot = 5 + k % 3;
            endcase
            p.late_phase = pick(0, 63);
            for (int i = 0; i < 8; i++)
                p.late_values[i] = pick(0, 1900);
            if (kind >= 1) begin
                sort_class = pick(0, 4);
                case (sort_class)
                    0: p.late_values[0] = pick(0, 99);
                    1: p.late_values[0] = pick(100, 199);
                    2: p.late_values[0] = pick(200, 299);
                    3: p.late_values[0] = pick(300, 399);
                    default: p.late_values[0] = pick(400, 1500);
                endcase
            end
            p.words = {16'h1009, 16'h0000, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0};
        endfunction

        task automatic wait_stream_done();
            int deadline;
            deadline = cycle_now() + 400000;
            while (event_queue.size() > 0 || driver_busy) begin
                @(posedge clk);
                if (cycle_now() > deadline)
                    fail("bench: the event stream did not finish");
            end
        endtask

        // Common start of a run: curves, both sets, counter, drops
        task automatic standard_start(input gate_setup set_a, input gate_setup set_b, input int curve,
                                      input int delay, input int window, input int max_delay, input int period_cycles);
            word_t v;
            read_word(16'h00, v);
            if (v != seen_bits(16'(UNITS)))
                fail($sformatf("N_ECU reads %0d", v));
            load_curve_all(curve);
            prepare(set_a, set_b);
            host_write1(16'h10, delay);
            host_write1(16'h12, window);
            host_write1(16'h11, max_delay);
            drop_period = period_cycles;
            load_counter(100);
            stream_rdy = 1'b1;
            repeat (20) @(posedge clk);
            drops_enabled = 1;
            note("configuration loaded, drops running");
        endtask

        // Runs
        task automatic run_workload();
            gate_setup a;
            gate_setup b;
            a = mixed_gates(0);
            b = mixed_gates(1);
            standard_start(a, b, CURVE_CENTRED, 6 * 64 + 32, 3, 40, 48);
            wait_after_drop(10);
            measuring = 1;
            note($sformatf("workload start at %0.0f ns", $realtime));
            $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
            schedule_stream(300, 32, 1, 1);
            wait_stream_done();
            wait_all_reported();
            measuring = 0;
            $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
            note($sformatf("%0d workload events checked", measured_events));
            $display("FIGURE event_interval_cycles %0d", interval_max);
            $display("FIGURE latency_cycles %0d", latency_max);
            $display("FIGURE events_dropped %0d", measured_lost);
            if (measured_lost != 0)
                fail($sformatf("%0d workload events were dropped", measured_lost));
            if (interval_max > 32)
                fail($sformatf("event interval %0d cycles while events were waiting, limit 32", interval_max));
        endtask

        // Paced sending of single packets through the ordered queue
        int paced_edge = 0;

        task automatic send_paced(input packet p, input int spacing = 40);
            int now_edge;
            now_edge = edge_of($realtime) + 2;
            if (paced_edge < now_edge)
                paced_edge = now_edge;
            p.not_before = paced_edge;
            paced_edge += spacing;
            send(p);
        endtask

        function automatic word_t stamp_at(input int slot, input int phase64);
            return word_t'(((slot % RING) * 64 + phase64 - state.drop_delay) & 16'hffff);
        endfunction

        function automatic packet class_event(input int sort_class, input int slot, input int phase64);
            int value [8];
            class_values(sort_class, value);
            return event_packet(stamp_at(slot, phase64), value);
        endfunction

        task automatic send_event_at(input int sort_class, input int slot, input int phase64, input int spacing = 40);
            send_paced(class_event(sort_class, slot, phase64), spacing);
        endtask

        task automatic expect_status_bit(input int bit_index, input bit level, input string what);
            word_t v;
            if (test_mode && bit_index < 4)
                fail($sformatf("bench: STATUS bit %0d is a scan output in test mode", bit_index));
            read_word(16'h01, v);
            if (v[bit_index] != level)
                fail($sformatf("STATUS bit %0d is %0d %s", bit_index, v[bit_index], what));
        endtask

        task automatic expect_read(input int address, input int value, input string what);
            word_t v;
            read_word(address, v);
            if (v != seen_bits(word_t'(value)))
                fail($sformatf("%s reads %0d, expected %0d", what, v, value));
        endtask

        task automatic expect_fault(input bit level, input string what);
            if (fault !== level)
                fail($sformatf("fault is %0d %s", fault, what));
        endtask

        task automatic clear_faults();
            host_write1(16'h02, 1);
            flush();
            repeat (fault_slack + 20) @(posedge clk);
            expect_fault(0, "after a write to FAULT_CLEAR");
        endtask

        // Model checks against values worked out by hand
        function automatic void model_expect(input bit condition, input string what);
            if (!condition)
                fail($sformatf("model: %s", what));
        endfunction

        function automatic gsc_event preview(input int value [8], input int set);
            word_t v [8];
            int saved;
            gsc_event e;
            for (int i = 0; i < 8; i++)
                v[i] = word_t'(value[i]);
            saved = state.active;
            state.active = set;
            e = state.evaluate(16'h0000, v);
            state.active = saved;
            return e;
        endfunction

        // Gate shapes: display value = 2048 + parameter with the centred curve
        function automatic gate_setup gate_shapes();
            gate_setup g;
            g = new();
            // Gate 0: square with its downward edge, unit 0
            g.add(0, polygon_edge(0, 1, 0, 0, 2148, 2148, 600, 0));
            g.add(0, polygon_edge(0, 1, 0, 0, 2748, 2148, 0, 600));
            g.add(0, polygon_edge(0, 1, 0, 0, 2748, 2748, -600, 0));
            g.add(0, polygon_edge(0, 1, 0, 0, 2148, 2748, 0, -600));
            // Gate 3: ellipse after the square in unit 0
            g.add(0, ellipse_offsets(0, 1, 31, 0, 2500, 2500, 2048, 4095));
            g.add(0, ellipse_test(3, 0, 10000));
            // Gate 1: triangle with a vertex at y 2500, one edge in each of units 1 to 3
            g.add(1, polygon_edge(0, 1, 1, 0, 2200, 2200, 600, 300));
            g.add(2, polygon_edge(0, 1, 1, 0, 2800, 2500, -500, 400));
            g.add(3, polygon_edge(0, 1, 1, 0, 2300, 2900, -100, -700));
            // Gate 2: concave arrow with a notch vertex at (2500, 2500), units 2 to 5
            g.add(4, polygon_edge(0, 1, 2, 0, 2100, 2100, 800, 0));
            g.add(5, polygon_edge(0, 1, 2, 0, 2900, 2100, 0, 800));
            g.add(3, polygon_edge(0, 1, 2, 0, 2900, 2900, -400, -400));
            g.add(2, polygon_edge(0, 1, 2, 0, 2500, 2500, -400, 400));
            g.add(4, polygon_edge(0, 1, 2, 0, 2100, 2900, 0, -800));
            // Gate 4: circle on parameters 2 and 3, unit 5
            g.add(5, ellipse_offsets(2, 3, 4, 0, 2548, 2548, 1024, 1024));
            g.add(5, ellipse_test(4, 0, 2500));
            // Gates 5 to 8: quadrants
            g.add(3, quadrant(2, 3, 5, 0, 2500, 2500, 4'b1000));
            g.add(2, quadrant(2, 3, 6, 0, 2500, 2500, 4'b0110));
            g.add(1, quadrant(4, 5, 7, 0, 2300, 2300, 4'b0001));
            g.add(2, quadrant(6, 7, 8, 0, 100, 100, 4'b1111));
            // Gate 9: two quadrants on one gate in units 3 and 4, giving 2300 <= x < 2600
            g.add(3, quadrant(4, 5, 9, 0, 2300, 0, 4'b1010));
            g.add(4, quadrant(4, 5, 9, 0, 2600, 0, 4'b1010));
            // Gate 10: a polygon edge on the same parameter for x and y, unit 3
            g.add(3, polygon_edge(6, 6, 10, 0, 3000, 2000, 10, 2000));
            // Tree with AND, OR, NOT, forward reads and the first terminal rule
            g.node(0, 0, 0, 3, 1);
            g.node(1, 1, 1, 2, 0);
            g.node(2, 2, 5, 0, 0);
            g.node(3, 0, 33, 34, 2);
            g.node(4, 1, 6, 7, 3);
            g.node(5, 0, 8, 38, 4);
            g.node(6, 0, 8, 9, 5);
            g.node(7, 2, 32, 0, 0);
            g.node(8, 0, 39, 4, 6);
            g.node(9, 3, 8, 8, 7);
            g.node(10, 1, 10, 41, 8);
            g.node(11, 0, 42, 40, 9);
            g.finish();
            return g;
        endfunction

        task automatic run_gates();
            gate_setup a;
            gate_setup b;
            gsc_event e;
            int value [8];
            int points [$];
            int rim [12][2];
            word_t v;
            // Display offsets from the circle's centre on and next to its rim
            // (offsets halved by sx = sy = 0.5, threshold 400 = 20 squared)
            rim = '{'{24, 32}, '{32, 24}, '{-24, 32}, '{-24, -32}, '{0, 40}, '{40, 0}, '{0, -40}, '{-40, 0},
                    '{24, 34}, '{34, 24}, '{0, 42}, '{-42, 0}};
            a = gate_shapes();
            b = class_selector(1);
            read_word(16'h00, v);
            if (v != 16'(UNITS))
                fail($sformatf("N_ECU reads %0d", v));
            load_curve_all(CURVE_CENTRED);
            prepare(a, b);
            note("gate shapes loaded; the counter stays unloaded, so every event has status 3");

            // Cases worked out by hand, checked on the model first
            value = '{400, 400, 0, 0, 0, 0, 0, 0};
            e = preview(value, 0);
            model_expect(e.gates[0] == 1, "point (2448, 2448) inside the square");
            value = '{1000, 400, 0, 0, 0, 0, 0, 0};
            e = preview(value, 0);
            model_expect(e.gates[0] == 0, "point (3048, 2448) outside the square");
            value = '{452, 452, 0, 0, 0, 0, 0, 0};
            e = preview(value, 0);
            model_expect(e.gates[1] == 1 && e.gates[2] == 1, "vertex rows at y 2500 counted once");
            value = '{252, 452, 0, 0, 0, 0, 0, 0};
            e = preview(value, 0);
            model_expect(e.gates[2] == 1, "point (2300, 2500) inside the arrow");
            value = '{802, 452, 0, 0, 0, 0, 0, 0};
            e = preview(value, 0);
            model_expect(e.gates[1] == 0 && e.gates[2] == 1, "point (2850, 2500) right of the triangle, inside the arrow");
            value = '{452, 552, 0, 0, 0, 0, 0, 0};
            e = preview(value, 0);
            model_expect(e.gates[2] == 0, "point (2500, 2600) in the notch of the arrow");
            value = '{452, 452, 500, 500, 0, 0, 0, 0};
            e = preview(value, 0);
            model_expect(e.gates[3] == 1 && e.gates[4] == 1 && e.sort_class == 1, "ellipse centres and the first terminal");

            // Points on and next to every polygon edge of gates 0 to 2
            foreach (a.entries[i]) begin
                record_t r;
                int x;
                int y;
                r = a.entries[i];
                if (record_kind(r) != 0 || record_x(r) != 0)
                    continue;
                x = int'(r[49:38]) + int'(signed'(r[25:13])) / 2;
                y = int'(r[37:26]) + int'(signed'(r[12:0])) / 2;
                for (int d = 0; d < 5; d++) begin
                    for (int j = 0; j < 8; j++)
                        value[j] = pick(0, 1000);
                    value[0] = x - 2048 + (d == 1 ? 1 : (d == 2 ? -1 : 0));
                    value[1] = y - 2048 + (d == 3 ? 1 : (d == 4 ? -1 : 0));
                    send_paced(event_packet(word_t'(16'h0500 + 5 * i + d), value));
                end
            end
            wait_all_reported();
            note($sformatf("points next to the polygon edges: %0d events checked", events_checked));

            // Points on edges, vertices and the y levels of vertices
            points = {100, 100, 400, 400, 700, 700, 100, 700, 700, 100, 99, 400, 701, 400, 400, 99, 400, 701,
                      452, 452, 152, 152, 752, 452, 852, 452, 252, 452, 652, 452, 452, 552, 452, 451,
                      252, 852, 52, 52, 852, 852, 452, 252, 552, 252, 352, 452, 152, 302, 752, 602,
                      252, 452, 652, 452, 452, 553, 400, 500, 600, 400, 300, 300, 800, 800};
            for (int k = 0; k < points.size() / 2; k++) begin
                for (int i = 0; i < 8; i++)
                    value[i] = pick(0, 1000);
                value[0] = points[2 * k];
                value[1] = points[2 * k + 1];
                if (k % 4 == 0) begin
                    value[2] = 500 + pick(-60, 60);
                    value[3] = 500 + pick(-60, 60);
                end
                if (k % 5 == 1)
                    value[4] = 252 + pick(0, 1) * 300 + pick(-1, 0);
                send_paced(event_packet(word_t'(16'h0100 + k), value));
            end
            for (int k = 0; k < 48; k++) begin
                for (int i = 0; i < 8; i++)
                    value[i] = pick(0, 1200);
                send_paced(event_packet(word_t'(16'h0200 + k), value));
                if (k % 16 == 15) begin
                    wait_all_reported();
                    note($sformatf("%0d events checked", events_checked));
                end
            end
            wait_all_reported();

            // Points on the octagon's edges and the circle's rim, and one step off
            load_setup(edge_sweep());
            host_commit();
            wait_shadow_free();
            for (int v = 0; v < 8; v++)
                for (int t = 1; t < 4; t++)
                    for (int d = 0; d < 3; d++) begin
                        for (int j = 0; j < 8; j++)
                            value[j] = pick(0, 1000);
                        value[0] = OCTAGON_X[v] + t * (OCTAGON_X[(v + 1) % 8] - OCTAGON_X[v]) / 4 - 2048
                                   + (d == 1 ? 1 : (d == 2 ? -1 : 0));
                        value[1] = OCTAGON_Y[v] + t * (OCTAGON_Y[(v + 1) % 8] - OCTAGON_Y[v]) / 4 - 2048;
                        send_paced(event_packet(word_t'(16'h0600 + 9 * v + 3 * t + d), value));
                    end
            foreach (rim[k]) begin
                for (int j = 0; j < 8; j++)
                    value[j] = pick(0, 1000);
                value[0] = 2600 + rim[k][0] - 2048;
                value[1] = 2600 + rim[k][1] - 2048;
                send_paced(event_packet(word_t'(16'h0700 + k), value));
            end
            wait_all_reported();
            note($sformatf("octagon edges and circle rim in every unit: %0d events checked", events_checked));

            // Same shapes from set B after a commit, with node 11 reading a later node
            load_setup(a);
            host_commit();
            wait_shadow_free();
            for (int k = 0; k < 24; k++) begin
                for (int i = 0; i < 8; i++)
                    value[i] = pick(0, 1000);
                send_paced(event_packet(word_t'(16'h0300 + k), value));
            end
            wait_all_reported();
            note($sformatf("%0d events checked", events_checked));

            // Circle in the last two rows of every unit, on the rim and off it
            load_setup(last_rows());
            host_commit();
            wait_shadow_free();
            foreach (rim[k])
                for (int d = 0; d < 2; d++) begin
                    for (int j = 0; j < 8; j++)
                        value[j] = pick(0, 1000);
                    value[0] = 2600 + rim[k][0] - 2048 + d * pick(-2, 2);
                    value[1] = 2600 + rim[k][1] - 2048;
                    send_paced(event_packet(word_t'(16'h0800 + 2 * k + d), value));
                end
            for (int k = 0; k < 8; k++) begin
                for (int j = 0; j < 8; j++)
                    value[j] = pick(0, 1000);
                value[0] = 552 + pick(-30, 30);
                value[1] = 552 + pick(-30, 30);
                send_paced(event_packet(word_t'(16'h0900 + k), value), 64);
            end
            wait_all_reported();
            note($sformatf("circle in rows 30 and 31: %0d events checked", events_checked));
        endtask

        // Every unit full, with the circle's offsets in row 30 and its test in
        // row 31. Unless the next pass follows at once, the test's result
        // leaves the tile after every other stage of the pipeline has emptied.
        function automatic gate_setup last_rows();
            gate_setup g;
            g = new();
            for (int u = 0; u < UNITS; u++) begin
                for (int r = 0; r < 30; r++)
                    g.add(u, quadrant(r % 8, (r + 3) % 8, r, 0, 2048 + 10 * r, 2048 - 10 * r, 0));
                g.add(u, ellipse_offsets(0, 1, 31, 0, 2600, 2600, 2048, 2048));
                g.add(u, ellipse_test(16 + u, 0, 400));
            end
            for (int u = 0; u < UNITS; u++)
                g.node(u, 1, 16 + u, 16 + u, u + 1);
            g.finish();
            return g;
        endfunction

        // The same octagon and circle in every unit, on gates 16 + u and
        // 24 + u, so that one point tests the edge arithmetic of all units
        localparam int OCTAGON_X [8] = '{2800, 2740, 2600, 2460, 2400, 2460, 2600, 2740};
        localparam int OCTAGON_Y [8] = '{2600, 2740, 2800, 2740, 2600, 2460, 2400, 2460};

        function automatic gate_setup edge_sweep();
            gate_setup g;
            g = new();
            for (int u = 0; u < UNITS; u++) begin
                for (int v = 0; v < 8; v++)
                    g.add(u, polygon_edge(0, 1, 16 + u, 0, OCTAGON_X[v], OCTAGON_Y[v],
                                          OCTAGON_X[(v + 1) % 8] - OCTAGON_X[v], OCTAGON_Y[(v + 1) % 8] - OCTAGON_Y[v]));
                g.add(u, ellipse_offsets(0, 1, 31, 0, 2600, 2600, 2048, 2048));
                g.add(u, ellipse_test(24 + u, 0, 400));
            end
            g.node(0, 0, 16, 24, 1);
            g.node(1, 1, 17, 25, 2);
            g.finish();
            return g;
        endfunction

        // Equality detectors: gate 8b + i is 1 exactly when event b shows
        // parameter i at the value the model predicts
        function automatic gate_setup detectors(input int shown [4][8], input int set);
            gate_setup g;
            int gate;
            g = new();
            for (int b = 0; b < 4; b++)
                for (int i = 0; i < 8; i++) begin
                    gate = 8 * b + i;
                    g.add(gate % UNITS, quadrant(i, i, gate, 0, shown[b][i], 0, 4'b1010));
                    if (shown[b][i] < 4095)
                        g.add((gate + 3) % UNITS, quadrant(i, i, gate, 0, shown[b][i] + 1, 0, 4'b1010));
                end
            g.finish();
            return g;
        endfunction

        task automatic run_transform();
            gate_setup a;
            gate_setup b;
            gate_setup g;
            gsc_event e;
            int curve [8];
            int value [8];
            int batch_value [4][8];
            int shown [4][8];
            int magnitudes [$];
            int set;
            word_t v;
            real reference;
            curve = '{CURVE_LOG, CURVE_BIEXP, CURVE_CENTRED, CURVE_LINEAR, CURVE_LOG, CURVE_BIEXP, CURVE_CENTRED, CURVE_BIEXP};
            a = new();
            b = new();
            // Set B: mixed signs, and rows 6 and 7 that saturate
            for (int i = 0; i < 6; i++) begin
                b.matrix[8 * i + i] = 16'h4000;
                b.matrix[8 * i + (i + 1) % 8] = 16'hf000;
                b.matrix[8 * i + (i + 7) % 8] = 16'h0800;
                b.matrix[8 * i + (i + 3) % 8] = word_t'(-1 - i * 733);
            end
            b.matrix[8 * 5 + 0] = 16'hc000;
            for (int j = 0; j < 8; j++) begin
                b.matrix[48 + j] = 16'h8000;
                b.matrix[56 + j] = 16'h7fff;
            end
            a.finish();
            b.finish();
            read_word(16'h00, v);
            load_curves(curve, 1);

            // Segments whose interpolation leaves the display range: high on
            // the upper octaves of parameter 3, below 0 on the negative half
            // of parameter 5
            for (int local_index = 36; local_index < 60; local_index++)
                host_write(16'h0800 + 2 * (128 * 3 + local_index), {16'hff00, 16'h7000});
            for (int local_index = 0; local_index < 60; local_index += 4)
                host_write(16'h0800 + 2 * (128 * 5 + 64 + local_index), {16'h0040, 16'hb000, 16'h0080, 16'hb000,
                                                                     16'h00c0, 16'hb000, 16'h0100, 16'hb000});
            prepare(a, b);

            // The log curve at 32 and 1024
            value = '{32, 0, 0, 0, 1024, 0, 0, 0};
            e = preview(value, 0);
            reference = curve_value(CURVE_LOG, 32.0);
            model_expect(e.shown[0] >= $rtoi(reference) - 1 && e.shown[0] <= $rtoi(reference) + 1,
                         $sformatf("log curve at 32 gives %0d, curve %0.2f", e.shown[0], reference));
            reference = curve_value(CURVE_LOG, 1024.0);
            model_expect(e.shown[4] >= $rtoi(reference) - 1 && e.shown[4] <= $rtoi(reference) + 1,
                         $sformatf("log curve at 1024 gives %0d, curve %0.2f", e.shown[4], reference));
            note($sformatf("model: log curve gives %0d at 32 and %0d at 1024", e.shown[0], e.shown[4]));
            value = '{0, 0, 0, 0, 0, 0, 1000, 1000};
            value[0] = 65535;
            value[1] = 65535;
            e = preview(value, 1);
            model_expect(e.compensated[7] == 65535, "row 7 saturates high");

            magnitudes = {0, 1, 2, 3, 4, 5, 6, 7, 8, 11, 15, 16, 23, 31, 32, 33, 47, 63, 64, 100, 127, 128, 200, 255,
                          256, 400, 511, 512, 700, 1023, 1024, 1500, 2047, 2048, 3000, 4095, 4096, 6000, 8191,
                          8192, 12000, 16383, 16384, 24000, 32767, 32768, 40000, 50000, 65535};
            for (int batch = 0; batch < 12; batch++) begin
                set = state.shadow();
                for (int k = 0; k < 4; k++) begin
                    for (int i = 0; i < 8; i++)
                        batch_value[k][i] = magnitudes[(batch * 13 + k * 7 + i * 5) % magnitudes.size()];
                    if (batch == 1 && k == 0) begin
                        batch_value[k][0] = 32;
                        batch_value[k][4] = 1024;
                    end
                    for (int i = 0; i < 8; i++)
                        value[i] = batch_value[k][i];
                    e = preview(value, set);
                    for (int i = 0; i < 8; i++)
                        shown[k][i] = e.shown[i];
                end
                g = detectors(shown, set);
                for (int i = 0; i < 64; i++)
                    g.matrix[i] = set == 0 ? a.matrix[i] : b.matrix[i];
                load_banks(g);
                host_commit();
                wait_shadow_free();
                for (int k = 0; k < 4; k++) begin
                    for (int i = 0; i < 8; i++)
                        value[i] = batch_value[k][i];
                    e = preview(value, state.active);
                    send_paced(event_packet(word_t'(16'h0400 + 4 * batch + k), value));
                end
                wait_all_reported();
                if (batch == 1)
                    note($sformatf("log curve on the identity matrix: input 32 shows %0d, input 1024 shows %0d",
                                   shown[0][0], shown[0][4]));
                note($sformatf("batch %0d on set %0d: %0d events checked", batch, set, events_checked));
            end
        endtask

        task automatic run_drops();
            gate_setup a;
            gate_setup b;
            int base;
            int laser;
            int value [8];
            word_t v;
            a = class_selector(0);
            b = class_selector(1);
            read_word(16'h00, v);
            load_curve_all(CURVE_CENTRED);
            prepare(a, b);
            host_write1(16'h10, 10 * 64 + 32);
            host_write1(16'h12, 4);
            host_write1(16'h11, 40);
            drop_period = 300;
            stream_rdy = 1'b1;

            // Status 3 before the first load and during the ring clear
            send_event_at(1, 6, 10);
            send_event_at(2, 7, 10);
            wait_all_reported();
            expect_status_bit(2, 0, "before the counter is loaded");
            drops_enabled = 1;
            load_counter(100, 0);
            send_event_at(1, 106, 10);
            send_event_at(3, 107, 10);
            wait_all_reported();
            expect_status_bit(3, 1, "during the ring clear");
            repeat (1300) @(posedge clk);
            expect_status_bit(2, 1, "after the counter was loaded");
            expect_status_bit(3, 0, "after the ring clear");
            note("counter loaded while drops ran, drops every 300 cycles");

            // A later class-0 neighbour aborts a sort already reported
            wait_after_drop(20);
            base = d_now;
            send_event_at(3, base + 6, 40);
            wait_all_reported();
            repeat (125) @(posedge clk);
            send_event_at(0, base + 6, 56);
            // Adjacent drops inside the phase window
            send_event_at(1, base + 8, 61);
            send_event_at(2, base + 9, 2);
            // Two events of one class share a drop
            send_event_at(2, base + 10, 10);
            send_event_at(2, base + 10, 50);
            // Same class on both sides of a drop edge
            send_event_at(1, base + 12, 62);
            send_event_at(1, base + 13, 0);
            // Class 0 beside a sort, outside the window
            send_event_at(4, base + 14, 30);
            send_event_at(0, base + 15, 30);
            // A filing late in its drop withdraws the sort of the next drop
            send_event_at(1, base + 17, 30);
            send_event_at(2, base + 16, 63);
            wait_all_reported();
            note($sformatf("coincident and adjacent drops: %0d events checked", events_checked));

            // Fractional delay of 31.5 drops: phases 20 and 40 of one laser drop
            // break off in two different drops
            host_write1(16'h10, 31 * 64 + 32);
            flush();
            laser = d_now + 3;
            class_values(1, value);
            send_paced(event_packet(word_t'((laser * 64 + 20) & 16'hffff), value));
            class_values(2, value);
            send_paced(event_packet(word_t'((laser * 64 + 40) & 16'hffff), value));
            wait_all_reported();

            // Late events at both bounds of the window
            host_write1(16'h10, 0);
            flush();
            wait_after_drop(5);
            base = d_now;
            send_event_at(1, base, 30, 34);
            send_event_at(1, base + 1, 30, 34);
            send_event_at(2, base + 2, 30, 34);
            wait_all_reported();
            wait_after_drop(5);
            base = d_now;
            send_event_at(3, base + 40, 30, 34);
            send_event_at(1, base + 41, 30, 34);
            send_event_at(2, base + 1023, 30, 34);
            wait_all_reported();
            note("late events checked at both bounds");

            // Each sort is charged from its own set's table after a commit
            host_write1(16'h10, 5 * 64 + 32);
            flush();
            wait_after_drop(20);
            base = d_now;
            send_event_at(1, base + 6, 30);
            host_commit();
            flush();
            expect_status_bit(0, 0, "while a sort of the old set waits");
            expect_status_bit(5, 1, "after the commit");
            send_event_at(1, base + 8, 30);
            send_event_at(2, base + 10, 30);
            wait_shadow_free();
            note("set A sort charged after the commit to set B");
            host_commit();
            wait_shadow_free();

            // A sort passes while stream ready is low
            wait_after_drop(20);
            base = d_now;
            send_event_at(2, base + 6, 30);
            send_event_at(0, base + 7, 30);
            send_event_at(3, base + 8, 30);
            wait_all_reported();
            while (d_now != (base + 5) % RING)
                @(posedge clk);
            set_stream_ready(0);
            schedule_stream(24, 32, 0, 3);
            while (d_now != (base + 7) % RING)
                @(posedge clk);
            set_stream_ready(1);
            wait_stream_done();
            wait_all_reported();

            // A longer charge delay moves the strobe
            set_charge_delay(20);
            wait_after_drop(20);
            base = d_now;
            send_event_at(4, base + 6, 30);
            send_event_at(3, base + 7, 30);
            wait_all_reported();
            while (d_now != (base + 8) % RING)
                @(posedge clk);
            wait_all_reported();

            // A charge delay below 8 reads back as written and acts as 8
            set_charge_delay(3);
            expect_read(16'h14, 3, "CHARGE_DELAY written as 3");
            wait_after_drop(20);
            base = d_now;
            send_event_at(2, base + 6, 30);
            wait_all_reported();
            while (d_now != (base + 7) % RING)
                @(posedge clk);
            repeat (100) @(posedge clk);
            begin
                word_t counters [$];
                host_read(16'h03, 5, counters);
                note($sformatf("late count %0d, abort count %0d", counters[3], counters[4]));
            end
            host_read(16'h13, 1, counters_unused);

            // Sweep a read across the event and abort records of a filing.
            // The first pass starts the read late enough that its read-back
            // comes well after the records, and measures where it falls. The
            // others place it from 0 to 6 cycles after the event record's
            // header.
            begin
                int offset;
                int lag;
                offset = 140;
                for (int trial = 0; trial < 8; trial++) begin
                    packet aborting;
                    packet read;
                    int start;
                    wait_after_drop(20);
                    base = d_now;
                    send_event_at(1, base + 6, 30);
                    wait_all_reported();
                    start = edge_of($realtime) + 4;
                    aborting = class_event(2, base + 6, 34);
                    aborting.not_before = start;
                    aborting.bunched = 1;
                    send(aborting);
                    read = make_packet({16'h3002, 16'h0240, 16'h0008});
                    read.read_item = new();
                    read.not_before = start + offset;
                    read.bunched = 1;
                    send(read);
                    wait_all_reported();
                    wait_reads_judged();
                    lag = $rtoi($floor((read.read_item.seen_ns - previous_header_ns) / period + 0.5));
                    offset = trial == 0 ? offset - lag : offset + 1;
                end
            end
            note($sformatf("read-backs swept across abort records: %0d abort records", aborts_seen));

            // Load the counter just after a sort was charged, with drops
            // running through the ring clear
            wait_after_drop(20);
            base = d_now;
            send_event_at(3, base + 5, 30);
            wait_all_reported();
            while (d_now != (base + 5) % RING)
                @(posedge clk);
            load_counter(700);
            note("counter loaded right after a charged drop; no charge during the ring clear");
        endtask

        word_t counters_unused [$];

        task automatic run_ring();
            gate_setup a;
            gate_setup b;
            int base;
            int first [3];
            word_t v;
            a = class_ladder(0);
            b = class_ladder(1);
            standard_start(a, b, CURVE_CENTRED, 8 * 64, 2, 60, 41);

            // Every class of both sets charged from its own table
            for (int pass = 0; pass < 2; pass++) begin
                wait_after_drop(5);
                base = d_now;
                for (int c = 1; c < 16; c++)
                    send_event_at(c, base + 6 + 2 * c, 30, 34);
                host_commit();
                wait_all_reported();
            end
            wait_shadow_free();
            note($sformatf("all 15 classes charged from both sets: %0d charges", charges_seen));

            // Sorts whose drops pass with stream ready low while event records
            // stream out, so that their abort records meet the event records
            wait_after_drop(5);
            base = d_now;
            for (int k = 0; k < 12; k++)
                send_event_at(1 + k % 4, base + 20 + 2 * k, 30, 34);
            wait_all_reported();
            set_stream_ready(0);
            schedule_stream(40, 32, 0, 4);
            while (d_now != (base + 43) % RING)
                @(posedge clk);
            set_stream_ready(1);
            wait_stream_done();
            wait_all_reported();
            note($sformatf("drops passed with stream ready low during an event stream: %0d abort records", aborts_seen));

            // Slot aborted, slot passed with stream ready low, slot charged
            wait_after_drop(5);
            base = d_now;
            first[0] = (base + 14) % RING;
            first[1] = (base + 16) % RING;
            first[2] = (base + 18) % RING;
            send_event_at(1, first[0], 20, 34);
            send_event_at(2, first[0], 24, 34);
            send_event_at(1, first[1], 30, 34);
            send_event_at(2, first[2], 30, 34);
            wait_all_reported();
            while (d_now != (first[1] + RING - 1) % RING)
                @(posedge clk);
            set_stream_ready(0);
            while (d_now != first[1])
                @(posedge clk);
            set_stream_ready(1);
            note("slot aborted, slot passed with stream ready low; waiting one ring turn");

            // One ring turn later the same slots hold clean sorts
            while (d_now != (first[0] + RING - 12) % RING) begin
                @(posedge clk);
                if (since_drop == 1 && d_now % 128 == 0)
                    note($sformatf("drop %0d", d_now));
            end
            wait_after_drop(5);
            send_event_at(1, first[0], 20, 34);
            send_event_at(1, first[1], 30, 34);
            send_event_at(2, first[2], 30, 34);
            send_event_at(3, first[2] + 1, 30, 34);
            wait_all_reported();
            while (d_now != (first[2] + 3) % RING)
                @(posedge clk);
            note("slots reused after one ring turn");
        endtask

        task automatic run_config();
            gate_setup a;
            gate_setup b;
            gate_setup c;
            gate_setup full;
            word_t data [$];
            int base;
            int last_slot;
            real read_ns;
            packet p;
            packet bunch [$];
            packet last_event;
            int old_set;
            a = class_selector(0);
            b = class_selector(1);
            standard_start(a, b, CURVE_CENTRED, 6 * 64, 2, 30, 256);

            // Gate program rewritten and committed at the full packet rate,
            // configuration packets taking every fourth slot
            schedule_stream(60, 32, 1, 1, 4);
            repeat (8 * 32) @(posedge clk);
            c = class_selector(0);
            c.node(1, 0, 0, 32, 3);
            c.node(6, 1, 3, 2, 2);
            c.node(7, 2, 0, 0, 5);
            data = {};
            for (int n = 0; n < 8; n++)
                data.push_back(c.program_word[n]);
            host_write(16'h0200, data);
            data = {};
            for (int n = 0; n < 8; n++)
                data.push_back(c.class_word[n]);
            host_write(16'h0220, data);
            host_commit();
            wait_shadow_free();
            c = class_selector(1);
            c.node(3, 1, 1, 34, 4);
            c.node(2, 0, 0, 0, 0);
            data = {};
            for (int n = 0; n < 8; n++)
                data.push_back(c.program_word[n]);
            host_write(16'h0200, data);
            host_commit();
            wait_stream_done();
            wait_all_reported();
            wait_shadow_free();
            note($sformatf("gate tree rewritten and committed between events: %0d events checked", events_checked));

            // A commit between two events 32 cycles apart switches the set
            // between them; four free slots follow it
            schedule_stream(8, 32, 0, 1, 0);
            p = make_packet({16'h4000});
            p.bunched = 1;
            p.not_before = event_queue[3].not_before + 11;
            send(p);
            wait_stream_done();
            repeat (4 * 32) @(posedge clk);
            wait_all_reported();
            wait_shadow_free();
            p = make_packet({16'h4000});
            send(p);
            wait_shadow_free();

            // A write right after a commit waits until the old set is free
            wait_ring_empty();
            wait_after_drop(20);
            base = d_now;
            send_event_at(1, base + 4, 30);
            send_event_at(2, base + 5, 30);
            last_event = class_event(3, base + 6, 30);
            send_paced(last_event);
            last_slot = (base + 6) % RING;
            old_set = state.active;
            host_commit();
            exempt_until_ns = $realtime + cycles(4000);
            fault_slack = 4000;
            host_write1(16'h0241, 16'h03aa);
            write_record(3, 0, polygon_edge(2, 3, 1, 1, 2900, 3000, -700, 300));
            send_event_at(4, base + 9, 30);
            p = make_packet({16'h3002, 16'h0241, 16'h0001});
            p.read_item = new();
            send(p);
            wait_sent(last_event);
            while (expected.size() > 0 && expected[0].index <= last_event.event_item.index)
                @(posedge clk);
            if (!timeline.ring.set_waiting(old_set))
                fail("bench: no sort of the old set waits for its drop after the commit");
            while (!p.read_item.arrived)
                @(posedge clk);
            read_ns = $realtime;
            begin
                bit charged_before;
                charged_before = 0;
                foreach (edges[i])
                    if (edges[i].number == last_slot && edges[i].pin_ns < read_ns)
                        charged_before = 1;
                if (!charged_before)
                    fail("a write after the commit went through before the old set's last sort was charged");
            end
            expect_status_bit(0, 1, "after the held write went through");
            wait_all_reported();
            fault_slack = 200;
            note("write after the commit held until the old set was free");
            wait_vertex_idle();
            host_commit();
            wait_shadow_free();

            // Vertex banks rewritten while events take three slots in four,
            // with latency checked on every event
            c = mixed_gates(2);
            schedule_stream(96, 32, 0, 2, 4);
            repeat (64) @(posedge clk);
            load_banks(c);
            data = {};
            for (int n = 0; n < 8; n++)
                data.push_back(c.program_word[n]);
            host_write(16'h0200, data);
            host_commit();
            wait_stream_done();
            wait_all_reported();
            wait_shadow_free();
            note($sformatf("vertex banks reloaded between events: %0d events checked", events_checked));

            // Unit 2 gets 32 records so that its bank is busy in every cycle of a pass
            full = mixed_gates(2);
            full.clear_unit(2);
            for (int r = 0; r < 32; r++)
                full.add(2, polygon_edge(4, 5, 12, 0, 2100 + 50 * r, 2100 + 60 * r, 40 - r, r % 2 ? 61 : -59));
            full.finish();
            load_setup(full);
            host_commit();
            wait_shadow_free();

            // At full event rate, a record write waits in unit 2. Every word
            // of a second record to it, a read of it and a commit are
            // rejected. The packets come together in a gap of four slots.
            schedule_stream(10, 32, 1, 1);
            wait_stream_done();
            bunch = {};
            p = make_packet({16'h2005, word_t'(16'h1000 + 256 * 2 + 4 * 5), 16'h1111, 16'h2222, 16'h3333, 16'h0c44});
            bunch.push_back(p);
            p = make_packet({16'h2005, word_t'(16'h1000 + 256 * 2 + 4 * 6), 16'h5555, 16'h6666, 16'h7777, 16'h0c88});
            p.busy_reject = 1;
            bunch.push_back(p);
            p = make_packet({16'h3002, word_t'(16'h1000 + 256 * 2 + 4 * 7 + 1), 16'h0001});
            p.busy_reject = 1;
            p.read_item = new();
            bunch.push_back(p);
            p = make_packet({16'h4000});
            p.busy_reject = 1;
            bunch.push_back(p);
            p = make_packet({16'h3002, 16'h0001, 16'h0001});
            p.read_item = new();
            bunch.push_back(p);
            // The bunch goes beyond the packet rate, so the events just
            // behind it are not held to the latency limit
            exempt_until_ns = $realtime + cycles(400);
            foreach (bunch[i]) begin
                bunch[i].bunched = 1;
                send(bunch[i]);
            end
            wait_sent(p);
            schedule_stream(6, 32, 0, 1);
            begin
                int deadline;
                deadline = cycle_now() + 2000;
                while (!p.read_item.arrived) begin
                    @(posedge clk);
                    if (cycle_now() > deadline)
                        fail("no read-back of STATUS after the rejected requests");
                end
            end
            if (!p.read_item.seen[0][1])
                fail("STATUS bit 1 clear although a vertex write waited behind the edge passes");
            wait_stream_done();
            wait_all_reported();
            wait_vertex_idle();
            expect_status_bit(5, state.active[0], "after a rejected commit");
            host_read(16'h1000 + 256 * 2 + 4 * 5, 8, data);
            expect_read(16'h04, 6, "REQUEST_ERRORS after four record words, a read and a commit were rejected");
            expect_fault(1, "after rejected requests");
            clear_faults();
            note("second record and commit rejected while a vertex write waited");
        endtask

        task automatic run_errors();
            gate_setup a;
            gate_setup b;
            word_t data [$];
            int value [8];
            int lost_before;
            packet p;
            a = class_selector(0);
            b = class_selector(1);
            standard_start(a, b, CURVE_CENTRED, 6 * 64, 2, 30, 300);

            // Malformed packets, each followed by a good event
            send_paced(make_packet({16'h1009, 16'h0011, 16'h0001, 16'h0002, 16'h0003, 16'h0004}), 20);
            send_event_at(1, d_now + 5, 10);
            send_paced(make_packet({16'h3002, 16'h0000, 16'h0001, 16'h0002, 16'h0003}), 20);
            send_event_at(2, d_now + 5, 20);
            send_paced(make_packet({16'h7002, 16'h0000, 16'h0001}), 20);
            send_event_at(3, d_now + 5, 30);
            send_paced(make_packet({16'h200a, 16'h0240, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7, 16'h8, 16'h9}), 20);
            send_event_at(4, d_now + 6, 10);
            send_paced(make_packet({16'h1008, 16'h0022, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7}), 20);
            send_event_at(0, d_now + 6, 20);
            send_paced(make_packet({16'h2001, 16'h0012}), 20);
            send_paced(make_packet({16'h4001, 16'h0000}), 20);
            send_paced(make_packet({16'h3003, 16'h0000, 16'h0001, 16'h0000}), 20);
            send_paced(make_packet({16'h1009, 16'h0033, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7, 16'h8, 16'h9}), 20);
            begin
                packet gapped;
                class_values(1, value);
                gapped = event_packet(stamp_ahead(7, 10), value);
                gapped.gaps = {1, 0, 2, 0, 0, 3, 0, 0, 0, 1};
                send_paced(gapped, 50);
            end
            wait_all_reported();
            expect_read(16'h03, 9, "PACKET_ERRORS after nine malformed packets");
            expect_fault(1, "after malformed packets");
            note("malformed packets discarded and counted");

            // Requests to absent units and addresses
            host_write1(16'h1000 + 256 * UNITS, 16'h1234);
            host_write1(16'h1800, 16'h1234);
            host_write1(16'h1f03, 16'h1234);
            host_write1(16'h0000, 16'h0005);
            host_write1(16'h0300, 16'h0001);
            host_write1(16'h0015, 16'h0001);
            host_read(16'h1000 + 256 * UNITS, 4, data);
            host_read(16'h1800, 4, data);
            host_read(16'h1f00, 1, data);
            host_read(16'h0300, 2, data);
            host_read(16'h0015, 1, data);
            expect_read(16'h04, 6, "REQUEST_ERRORS after six rejected writes");
            expect_read(16'h00, UNITS, "N_ECU after a write to it");
            clear_faults();
            expect_read(16'h03, 0, "PACKET_ERRORS after FAULT_CLEAR");
            expect_read(16'h04, 0, "REQUEST_ERRORS after FAULT_CLEAR");
            note("absent units rejected and counted, fault set and cleared");

            // A legal burst at the arrival limit, then one beyond it
            wait_all_reported();
            schedule_stream(8, 32, 1, 1);
            wait_stream_done();
            wait_all_reported();
            expect_read(16'h05, 0, "RATE_ERRORS after a legal burst");
            expect_fault(0, "after a legal burst");
            for (int k = 0; k < 3; k++) begin
                class_values(k + 1, value);
                p = event_packet(stamp_ahead(6, 20 * k), value);
                event_queue.push_back(p);
            end
            wait_all_reported();
            expect_read(16'h05, 1, "RATE_ERRORS after three events back to back");
            expect_fault(1, "after a rate error");
            clear_faults();
            note("legal burst within the latency limit, burst beyond it counted");

            // Input FIFO overflow: only whole events survive, in order
            lost_before = events_lost;
            for (int k = 0; k < 12; k++) begin
                class_values(k % 5, value);
                p = event_packet(stamp_ahead(6 + k % 3, 5 * k), value);
                p.may_drop = k >= 3;
                event_queue.push_back(p);
            end
            wait_stream_done();
            repeat (200) @(posedge clk);
            class_values(2, value);
            send_paced(event_packet(stamp_ahead(9, 5), value));
            wait_all_reported();
            if (events_lost == lost_before)
                fail("twelve events back to back did not overflow the input FIFO");
            read_word(16'h03, data_word);
            if (data_word != word_t'(events_lost - lost_before))
                fail($sformatf("PACKET_ERRORS is %0d after %0d events were lost to an overflow", data_word,
                               events_lost - lost_before));
            note($sformatf("FIFO overflow lost %0d events, PACKET_ERRORS %0d", events_lost - lost_before, data_word));
            clear_faults();

            // Saturation of the error counters
            for (int k = 0; k < 260; k++)
                send(make_packet({16'h7000}));
            expect_read(16'h03, 255, "PACKET_ERRORS after 260 bad packets");
            for (int k = 0; k < 260; k++)
                host_write1(16'h0000, k);
            expect_read(16'h04, 255, "REQUEST_ERRORS after 260 rejected writes");
            clear_faults();
            expect_read(16'h03, 0, "PACKET_ERRORS after FAULT_CLEAR");
        endtask

        word_t data_word;

        // Assert rst_n now, mid-traffic
        task automatic reset_assert();
            rst_n = 1'b0;
            #0.5;
            expect_reset_outputs();
            drops_enabled = 0;
            event_queue = {};
            config_queue = {};
            model_reset();
            #(cycles(1));
            reset_quiet = 1;
        endtask

        // Drive one word of a raw packet after the next ev_clk edge
        task automatic raw_word(input bit frame, input bit valid, input word_t word);
            @(posedge bus_clk);
            #(drive_delay);
            bus_frame = frame;
            bus_valid = valid;
            bus_d = word;
        endtask

        task automatic run_resets();
            gate_setup a;
            gate_setup b;
            word_t data [$];
            packet p;
            packet first;
            int value [8];
            a = class_selector(0);
            b = class_selector(1);
            standard_start(a, b, CURVE_CENTRED, 6 * 64 + 10, 2, 30, 256);

            // rst_n in mid-traffic: events, configuration and sorts in flight
            schedule_stream(30, 32, 1, 1);
            repeat (12 * 32) @(posedge clk);
            host_write(16'h0200, {16'h4041, 16'h0042, 16'h8003});
            host_write1(16'h10, 200);
            host_write(16'h0800, {16'h1111, 16'h0022});
            begin
                int tries;
                tries = 0;
                while (!(res_valid === 1'b1 && record_words.size() == 1 && (driver_busy && bus_valid || tries > 100))) begin
                    @(posedge clk);
                    tries++;
                    if (tries > 5000)
                        fail("bench: no result record came out to reset in");
                end
            end
            #(1.3);
            if (driver_busy)
                note("rst_n asserted inside a result record and an input packet");
            else
                note("rst_n asserted inside a result record");
            reset_assert();
            driver_enabled = 0;
            while (driver_busy)
                @(posedge ev_clk);
            repeat (5) @(posedge clk);

            // A packet in progress when the reset ends is ignored; one whose
            // frame rises at the third ev_clk edge after the release is taken
            raw_word(1, 1, 16'h3002);
            raw_word(1, 1, 16'h0000);
            #(3.1);
            rst_n = 1'b1;
            release_ns = $realtime;
            release_edge = edge_of($realtime) + 1;
            reset_quiet = 0;
            timeline.last_point = cycle_now() + 1;
            raw_word(0, 0, 16'h0000);
            raw_word(1, 1, 16'h3002);
            first = make_packet({16'h3002, 16'h0000, 16'h0002});
            first.read_item = new();
            first.frame_edge = edge_of($realtime) + 1;
            raw_word(1, 1, 16'h0000);
            raw_word(1, 1, 16'h0002);
            @(posedge ev_clk);
            first.sent_ns = $realtime;
            packet_sent(first);
            #(drive_delay);
            bus_frame = 1'b0;
            bus_valid = 1'b0;
            bus_d = '0;
            if (!first.taken)
                fail("bench: the packet after the reset was not taken by the model");
            driver_enabled = 1;
            begin
                int deadline;
                deadline = cycle_now() + 2000;
                while (!first.read_item.arrived) begin
                    @(posedge clk);
                    if (cycle_now() > deadline)
                        fail("no read-back for the read in the first cycle after rst_n");
                end
            end
            if (first.read_item.seen[0] != 16'(UNITS))
                fail("N_ECU read in the first cycle after rst_n gave a wrong value");
            note("read in the first cycle after rst_n answered");

            // Registers are back at their reset values
            host_read(16'h00, 8, data);
            host_read(16'h10, 5, data);
            host_read(16'h0200, 8, data);
            host_read(16'h0240, 8, data);
            expect_status_bit(5, 0, "after rst_n");
            expect_status_bit(2, 0, "after rst_n");
            wait_reads_judged();

            // Normal operation again after reloading
            standard_start(a, b, CURVE_CENTRED, 6 * 64 + 10, 2, 30, 256);
            schedule_stream(12, 32, 1, 1);
            wait_stream_done();
            wait_all_reported();
            note($sformatf("after rst_n: %0d events checked", events_checked));

            // INPUT_RESET with the FIFO pointers away from 0
            send_event_at(1, d_now + 5, 10);
            host_read(16'h01, 1, data);
            host_write1(16'h12, 3);
            wait_all_reported();
            send_event_at(2, d_now + 5, 30);
            p = make_packet({16'h2002, 16'h0020, 16'h0001});
            send(p);
            for (int k = 0; k < 2; k++) begin
                packet behind;
                class_values(k + 3, value);
                behind = event_packet(stamp_ahead(6, 10 * k), value);
                behind.may_drop = 1;
                behind.bunched = 1;
                send(behind);
            end
            wait_sent(p);
            class_values(1, value);
            first = event_packet(stamp_ahead(7, 33), value);
            first.not_before = edge_of(p.sent_ns) + 31;
            first.bunched = 1;
            send(first);
            wait_sent(first);
            if (first.frame_edge != edge_of(p.sent_ns) + 32)
                fail("bench: the packet after INPUT_RESET did not start 32 edges after the command");
            wait_all_reported();
            note($sformatf("INPUT_RESET: %0d events lost behind the command, the event 32 cycles later reported",
                           events_lost));
            for (int k = 0; k < 6; k++)
                send_event_at(k % 5, d_now + 5 + k % 3, 10 * k);
            host_read(16'h01, 2, data);
            host_read(16'h20, 1, data);
            host_read(16'h12, 1, data);
            wait_all_reported();
        endtask

        task automatic run_registers();
            gate_setup a;
            gate_setup b;
            word_t data [$];
            a = class_selector(0);
            b = mixed_gates(1);
            standard_start(a, b, CURVE_BIEXP, 700, 3, 33, 300);

            // Every register address up to 0x3F, and the last ones
            for (int r = 0; r < 16'h40; r += 8)
                host_read(r, 8, data);
            for (int r = 16'h40; r < 16'h100; r += 23)
                host_read(r, 1, data);
            host_read(16'hf8, 8, data);

            // Read and write registers, with every bit above each field set
            host_write1(16'h10, 16'h1234);
            host_write1(16'h11, 16'hfd55);
            host_write1(16'h12, 16'hfff1);
            set_charge_delay(16'hf00c);
            host_write1(16'h02, 16'hffff);
            repeat (400) @(posedge clk);
            host_read(16'h10, 5, data);
            if (data[0] != 16'h1234 || data[1] != 16'h0155 || data[2] != 16'h0011 || data[4] != 16'h000c)
                fail("written registers did not read back");
            host_read(16'h00, 8, data);
            load_counter(16'hfc00 | 200);
            host_read(16'h13, 1, data);
            host_write1(16'h10, 700);
            host_write1(16'h11, 33);
            host_write1(16'h12, 3);
            set_charge_delay(8);

            // Distinct words in every program, class and charge entry of both sets
            for (int pass = 0; pass < 2; pass++) begin
                word_t words [$];
                words = {};
                for (int n = 0; n < 32; n++)
                    words.push_back(word_t'(((n * 2741 + pass * 977) & 16'hcfff)));
                for (int n = 0; n < 32; n++)
                    words.push_back(word_t'((n * 5 + 3 + pass) & 15));
                for (int c = 0; c < 16; c++)
                    words.push_back(word_t'((c * 613 + pass * 301) & 10'h3ff));
                host_write(16'h0200, words);
                for (int base = 16'h0200; base < 16'h0250; base += 8)
                    host_read(base, 8, data);
                host_commit();
                wait_shadow_free();
            end

            // Tables of the shadow set, then of the other set after a commit
            for (int base = 16'h0100; base < 16'h0140; base += 8)
                host_read(base, 8, data);
            for (int base = 16'h0200; base < 16'h0250; base += 8)
                host_read(base, 8, data);
            for (int k = 0; k < 24; k++)
                host_read(16'h0800 + 86 * k, 8, data);
            host_read(16'h0ff8, 8, data);
            for (int u = 0; u < UNITS; u++)
                host_read(16'h1000 + 256 * u, 8, data);
            host_read(16'h1000 + 256 * 1 + 4, 4, data);
            host_write(16'h0100, {16'h1357, 16'h2468, 16'h9abc});
            host_write(16'h0230, {16'h0005, 16'h0006});
            host_write(16'h024f, {16'h03ff});
            write_record(5, 3, quadrant(7, 6, 30, 1, 4000, 123, 4'b0101));
            wait_vertex_idle();
            host_read(16'h0100, 4, data);
            host_read(16'h022e, 4, data);
            host_read(16'h024c, 4, data);
            host_read(16'h1000 + 256 * 5 + 12, 4, data);
            host_commit();
            wait_shadow_free();
            host_read(16'h0100, 4, data);
            host_read(16'h0200, 8, data);
            host_read(16'h0240, 8, data);
            for (int u = 0; u < UNITS; u++)
                host_read(16'h1000 + 256 * u + 4 * (u % 3), 4, data);

            // Absent units and addresses outside the map read 0
            host_read(16'h1800, 4, data);
            host_read(16'h1f00, 4, data);
            host_read(16'h0140, 8, data);
            host_read(16'h0250, 8, data);
            host_read(16'h07f8, 8, data);
            host_read(16'h2000, 8, data);
            host_read(16'hfff8, 8, data);

            // Drop counter value, read while drops run
            wait_after_drop(30);
            host_read(16'h13, 1, data);
            wait_after_drop(30);
            host_read(16'h13, 1, data);
            host_read(16'h01, 1, data);
            wait_reads_judged();
            note("registers and tables read back");
        endtask

        // Pulse rst_n low between two clk edges. In test mode the
        // synchronisers are bypassed, so the chip is reset and released with
        // no clock edge in between.
        task automatic reset_pulse();
            @(posedge clk);
            #(1.0);
            rst_n = 1'b0;
            #(0.5);
            expect_reset_outputs();
            #(1.5);
            rst_n = 1'b1;
            model_reset();
            release_ns = $realtime;
            release_edge = edge_of($realtime) + 1;
            timeline.last_point = cycle_now() + 1;
        endtask

        task automatic run_testmode();
            gate_setup g;
            word_t data [$];
            word_t v;
            int base;
            g = class_selector(1);
            read_word(16'h00, v);
            if (v != seen_bits(16'(UNITS)))
                fail($sformatf("N_ECU reads %0d", v));

            // Load curves, one set of gates and the drop timeline
            load_curve_all(CURVE_CENTRED);
            load_setup(g);
            host_commit();
            wait_shadow_free();
            host_write1(16'h10, 6 * 64 + 16);
            host_write1(16'h12, 4);
            host_write1(16'h11, 30);
            drop_period = 300;
            load_counter(500);
            stream_rdy = 1'b1;
            repeat (20) @(posedge clk);
            drops_enabled = 1;
            note("test mode: set B loaded, drops running");

            // Send sorts of four classes, a class 0 event, a late event and a
            // second class in a reported slot
            wait_after_drop(20);
            base = d_now;
            for (int c = 1; c < 5; c++)
                send_event_at(c, base + 4 + 2 * c, 12 * c + 5);
            send_event_at(0, base + 13, 30);
            send_event_at(2, base + 1, 30);
            send_event_at(3, base + 16, 20);
            send_event_at(4, base + 16, 40);
            wait_all_reported();
            note($sformatf("test mode: %0d events checked", events_checked));

            // Let the class 2 sort pass with stream ready low
            while (d_now != (base + 7) % RING)
                @(posedge clk);
            set_stream_ready(0);
            while (d_now != (base + 9) % RING)
                @(posedge clk);
            set_stream_ready(1);
            wait_ring_empty();

            // Read back shadow tables and registers
            host_write(16'h0200, {16'h4a97, 16'h8b61, 16'hc0d3, 16'h05e8});
            host_write(16'h0240, {16'h01a5, 16'h025a});
            host_read(16'h0200, 4, data);
            host_read(16'h0240, 2, data);
            host_read(16'h00, 8, data);
            host_read(16'h10, 5, data);
            settle_timeline();
            note($sformatf("test mode: %0d records, %0d abort records, %0d charges", records_seen, aborts_seen,
                           charges_seen));

            // Pulse the reset twice. The one-word commit between the pulses
            // leaves the FIFO pointers at an odd count, which the second pulse
            // must clear on both sides of the FIFO.
            reset_pulse();
            repeat (5) @(posedge clk);
            host_commit();
            flush();
            repeat (20) @(posedge clk);
            reset_pulse();
            repeat (5) @(posedge clk);
            host_read(16'h00, 8, data);
            host_read(16'h10, 5, data);
            host_read(16'h0200, 4, data);
            expect_status_bit(5, 0, "after a reset pulse");
            wait_reads_judged();
            repeat (200) @(posedge clk);
            note("test mode: reset pulses with no clock edge reset the chip");
        endtask

        task automatic run_random();
            gate_setup a;
            gate_setup b;
            int curve [8];
            int value [8];
            int action;
            int commits;
            word_t data [$];
            packet p;
            a = mixed_gates(0);
            b = mixed_gates(1);
            for (int i = 0; i < 8; i++)
                curve[i] = pick(0, 3);
            read_word(16'h00, data_word);
            load_curves(curve);
            prepare(a, b);
            host_write1(16'h10, pick(2 * 64, 12 * 64));
            host_write1(16'h12, pick(0, 8));
            host_write1(16'h11, pick(20, 60));
            drop_period = pick(200, 400);
            load_counter(pick(0, 1023));
            stream_rdy = 1'b1;
            repeat (20) @(posedge clk);
            drops_enabled = 1;
            note($sformatf("random mix, drop period %0d", drop_period));
            commits = 0;
            for (int step = 0; step < 220; step++) begin
                action = pick(0, 99);
                if (action < 60) begin
                    for (int i = 0; i < 8; i++)
                        value[i] = pick(0, 2047);
                    if (pick(0, 3) == 0)
                        value[pick(0, 7)] = pick(0, 65535);
                    p = event_packet(stamp_ahead(pick(0, state.max_delay + 3), pick(0, 63)), value);
                    if (pick(0, 9) == 0)
                        p.gaps = {pick(0, 2), 0, pick(0, 1), 0, 0, pick(0, 2)};
                    send_paced(p, pick(32, 80));
                end else if (action < 66) begin
                    case (pick(0, 2))
                        0: host_write1(16'h10, pick(2 * 64, 12 * 64));
                        1: host_write1(16'h12, pick(0, 8));
                        default: host_write1(16'h11, pick(20, 60));
                    endcase
                end else if (action < 74) begin
                    case (pick(0, 2))
                        0: host_write1(16'h0200 + pick(0, 31), (pick(0, 3) << 14) | (pick(0, 63) << 6) | pick(0, 63));
                        1: host_write1(16'h0220 + pick(0, 31), pick(0, 15));
                        default: host_write1(16'h0240 + pick(0, 15), pick(0, 1023));
                    endcase
                end else if (action < 77 && commits < 3) begin
                    host_commit();
                    wait_shadow_free();
                    commits++;
                end else if (action < 88) begin
                    case (pick(0, 4))
                        0: host_read(pick(0, 31), pick(1, 8), data);
                        1: host_read(16'h0100 + pick(0, 63), pick(1, 8), data);
                        2: host_read(16'h0200 + pick(0, 79), pick(1, 8), data);
                        3: host_read(16'h0800 + pick(0, 2047), pick(1, 8), data);
                        default: host_read(16'h1000 + 256 * pick(0, 9) + pick(0, 120), pick(1, 4), data);
                    endcase
                end else if (action < 93) begin
                    set_stream_ready(!stream_rdy);
                end else begin
                    flush();
                    for (int k = 0; k < 2; k++) begin
                        for (int i = 0; i < 8; i++)
                            value[i] = pick(0, 2047);
                        event_queue.push_back(event_packet(stamp_ahead(pick(3, state.max_delay), pick(0, 63)), value));
                    end
                    wait_stream_done();

                    // Let the pair drain before anything else arrives
                    repeat (64) @(posedge clk);
                end
                if (step % 40 == 39) begin
                    wait_all_reported();
                    note($sformatf("step %0d: %0d events checked", step + 1, events_checked));
                end
            end
            set_stream_ready(1);
            wait_all_reported();
        endtask

    endclass

    // Watchdog
    initial begin
        int limit;
        wait (options_ready);
        limit = test_mode ? 40000 : 150000;
        #(cycles(limit));
        fail($sformatf("watchdog: run '%s' did not finish in %0d cycles", test_name, limit));
    end

    // Main sequence
    bench_host host;

    initial begin
        wait (options_ready);
        fault_restart();
        note($sformatf("start, clock period %0.2f ns, seed %0d", period, seed));
        #(cycles(0.5));
        host = new();
        host.chip_reset(6.3);
        repeat (4) @(posedge clk);
        case (test_name)
            "workload": host.run_workload();
            "gates": host.run_gates();
            "transform": host.run_transform();
            "drops": host.run_drops();
            "ring": host.run_ring();
            "config": host.run_config();
            "errors": host.run_errors();
            "resets": host.run_resets();
            "registers": host.run_registers();
            "random": host.run_random();
            "testmode": host.run_testmode();
            default: fail($sformatf("unknown test '%s'", test_name));
        endcase
        host.finish_run();
        if (failures > 0) begin
            $display("BENCH FAIL: %0d checks failed", failures);
            $finish;
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
