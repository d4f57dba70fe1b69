// GSC core

module gsc_core #(
    parameter N_ECU = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        drop_sync,
    input  wire        stream_rdy,
    output wire        fault,
    input  wire        ev_clk,
    input  wire [15:0] ev_d,
    input  wire        ev_valid,
    input  wire        ev_frame,
    output wire        res_clk,
    output wire [15:0] res_d,
    output wire        res_valid,
    output wire        chg_clk,
    output wire [7:0]  chg_code,
    output wire [1:0]  chg_dir,
    output wire        chg_strobe
);

    // Clocks and resets
    wire core_rst_n;
    wire input_clk;
    // The input reset also feeds the synchroniser that reports its release
    // verilator lint_off SYNCASYNCNET
    wire input_rst_n;
    // verilator lint_on SYNCASYNCNET
    wire input_released;
    wire read_rst_n;
    wire input_reset_request;
    wire input_reset_running;

    clkrst u_clkrst (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .ev_clk             (ev_clk),
        .input_reset_request(input_reset_request),
        .input_reset_running(input_reset_running),
        .core_rst_n         (core_rst_n),
        .input_clk          (input_clk),
        .input_rst_n        (input_rst_n),
        .input_released     (input_released),
        .read_rst_n         (read_rst_n),
        .res_clk            (res_clk),
        .chg_clk            (chg_clk)
    );

    // Event input and parser
    wire         issue_valid;
    wire         issue_ready;
    wire         event_issued;
    wire [143:0] packet_words;
    wire         command_valid;
    wire [1:0]   command_kind;
    wire [3:0]   command_count;
    wire         command_done;
    wire         readback_we;
    wire [2:0]   readback_slot;
    wire [15:0]  readback_data;
    wire         packet_error;
    wire         rate_error;

    evin u_evin (
        .input_clk    (input_clk),
        .input_rst_n  (input_rst_n),
        .clk          (clk),
        .read_rst_n   (read_rst_n),
        .scan_en      (scan_en),
        .ev_d         (ev_d),
        .ev_valid     (ev_valid),
        .ev_frame     (ev_frame),
        .issue_valid  (issue_valid),
        .issue_ready  (issue_ready),
        .event_issued (event_issued),
        .packet_words (packet_words),
        .command_valid(command_valid),
        .command_kind (command_kind),
        .command_count(command_count),
        .command_done (command_done),
        .readback_we  (readback_we),
        .readback_slot(readback_slot),
        .readback_data(readback_data),
        .packet_error (packet_error),
        .rate_error   (rate_error)
    );

    // Configuration and control
    wire             active_set;
    wire             mcfg_wr;
    wire             mcfg_rd;
    wire [5:0]       mcfg_addr;
    wire [15:0]      mcfg_wdata;
    wire             mcfg_set;
    wire             mcfg_busy;
    wire             mcfg_rvalid;
    wire [15:0]      mcfg_rdata;
    wire             scfg_wr;
    wire             scfg_rd;
    wire [10:0]      scfg_addr;
    wire [15:0]      scfg_wdata;
    wire [7:0]       scfg_seq;
    wire             scfg_busy;
    wire             scfg_rvalid;
    wire [15:0]      scfg_rdata;
    wire             gcfg_wr;
    wire             gcfg_rd;
    wire [5:0]       gcfg_addr;
    wire [15:0]      gcfg_wdata;
    wire             gcfg_set;
    wire [15:0]      gcfg_rdata;
    wire             dcfg_wr;
    wire             dcfg_rd;
    wire [7:0]       dcfg_addr;
    wire [15:0]      dcfg_wdata;
    wire             dcfg_set;
    wire [15:0]      dcfg_rdata;
    wire             dcfg_clear;
    wire             event_done;
    wire             event_done_set;
    wire [1:0]       set_waiting;
    wire             counter_loaded;
    wire             ring_clearing;
    wire             tile_we;
    wire             tile_re;
    wire [3:0]       tile_unit;
    wire [7:0]       tile_addr;
    wire [15:0]      tile_wdata;
    wire [N_ECU-1:0] tile_busy;
    reg              tile_rvalid;
    reg  [15:0]      tile_rdata;
    wire             rb_valid;
    wire [15:0]      rb_data;
    wire             rb_last;
    wire             rb_ready;

    cfg #(.N_ECU(N_ECU)) u_cfg (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .command_valid      (command_valid),
        .command_kind       (command_kind),
        .command_count      (command_count),
        .command_done       (command_done),
        .packet_words       (packet_words),
        .readback_we        (readback_we),
        .readback_slot      (readback_slot),
        .readback_data      (readback_data),
        .event_issued       (event_issued),
        .packet_error       (packet_error),
        .rate_error         (rate_error),
        .active_set         (active_set),
        .input_reset_request(input_reset_request),
        .input_reset_running(input_reset_running),
        .input_released     (input_released),
        .mcfg_wr            (mcfg_wr),
        .mcfg_rd            (mcfg_rd),
        .mcfg_addr          (mcfg_addr),
        .mcfg_wdata         (mcfg_wdata),
        .mcfg_set           (mcfg_set),
        .mcfg_busy          (mcfg_busy),
        .mcfg_rvalid        (mcfg_rvalid),
        .mcfg_rdata         (mcfg_rdata),
        .scfg_wr            (scfg_wr),
        .scfg_rd            (scfg_rd),
        .scfg_addr          (scfg_addr),
        .scfg_wdata         (scfg_wdata),
        .scfg_seq           (scfg_seq),
        .scfg_busy          (scfg_busy),
        .scfg_rvalid        (scfg_rvalid),
        .scfg_rdata         (scfg_rdata),
        .gcfg_wr            (gcfg_wr),
        .gcfg_rd            (gcfg_rd),
        .gcfg_addr          (gcfg_addr),
        .gcfg_wdata         (gcfg_wdata),
        .gcfg_set           (gcfg_set),
        .gcfg_rdata         (gcfg_rdata),
        .dcfg_wr            (dcfg_wr),
        .dcfg_rd            (dcfg_rd),
        .dcfg_addr          (dcfg_addr),
        .dcfg_wdata         (dcfg_wdata),
        .dcfg_set           (dcfg_set),
        .dcfg_rdata         (dcfg_rdata),
        .dcfg_clear         (dcfg_clear),
        .event_done         (event_done),
        .event_done_set     (event_done_set),
        .set_waiting        (set_waiting),
        .counter_loaded     (counter_loaded),
        .ring_clearing      (ring_clearing),
        .tile_we            (tile_we),
        .tile_re            (tile_re),
        .tile_unit          (tile_unit),
        .tile_addr          (tile_addr),
        .tile_wdata         (tile_wdata),
        .tile_busy          (tile_busy),
        .tile_rvalid        (tile_rvalid),
        .tile_rdata         (tile_rdata),
        .rb_valid           (rb_valid),
        .rb_data            (rb_data),
        .rb_last            (rb_last),
        .rb_ready           (rb_ready),
        .fault              (fault)
    );

    // Compensation
    wire        cp_valid;
    wire [2:0]  cp_index;
    wire [16:0] cp_value;
    wire        cp_set;
    wire [15:0] cp_ts;

    comp u_comp (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .issue_valid(issue_valid),
        .issue_ready(issue_ready),
        .issue_set  (active_set),
        .issue_ts   (packet_words[15:0]),
        .issue_param(packet_words[143:16]),
        .mcfg_wr    (mcfg_wr),
        .mcfg_rd    (mcfg_rd),
        .mcfg_addr  (mcfg_addr),
        .mcfg_wdata (mcfg_wdata),
        .mcfg_set   (mcfg_set),
        .mcfg_busy  (mcfg_busy),
        .mcfg_rvalid(mcfg_rvalid),
        .mcfg_rdata (mcfg_rdata),
        .cp_valid   (cp_valid),
        .cp_index   (cp_index),
        .cp_value   (cp_value),
        .cp_set     (cp_set),
        .cp_ts      (cp_ts)
    );

    // Transform
    wire [11:0] xp_data;
    wire        xp_load;
    wire        xp_go;
    wire        xp_set;
    wire [15:0] xp_ts;

    xform u_xform (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .cp_valid   (cp_valid),
        .cp_index   (cp_index),
        .cp_value   (cp_value),
        .cp_set     (cp_set),
        .cp_ts      (cp_ts),
        .scfg_wr    (scfg_wr),
        .scfg_rd    (scfg_rd),
        .scfg_addr  (scfg_addr),
        .scfg_wdata (scfg_wdata),
        .scfg_seq   (scfg_seq),
        .scfg_busy  (scfg_busy),
        .scfg_rvalid(scfg_rvalid),
        .scfg_rdata (scfg_rdata),
        .xp_data    (xp_data),
        .xp_load    (xp_load),
        .xp_go      (xp_go),
        .xp_set     (xp_set),
        .xp_ts      (xp_ts)
    );

    // Spine: two register stages from xform to the tiles and gfold, so that
    // gfold sees pass_go in the same cycle as the tiles see evt_go
    reg [11:0] spine_data_1;
    reg [11:0] spine_data_2;
    reg        spine_load_1;
    reg        spine_load_2;
    reg        spine_go_1;
    reg        spine_go_2;
    reg        spine_set_1;
    reg        spine_set_2;
    reg [15:0] spine_ts_1;
    reg [15:0] spine_ts_2;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            spine_load_1 <= 1'b0;
            spine_load_2 <= 1'b0;
            spine_go_1 <= 1'b0;
            spine_go_2 <= 1'b0;
        end else begin
            spine_load_1 <= xp_load;
            spine_load_2 <= spine_load_1;
            spine_go_1 <= xp_go;
            spine_go_2 <= spine_go_1;
        end
    end

    always @(posedge clk) begin
        spine_data_1 <= xp_data;
        spine_data_2 <= spine_data_1;
        spine_set_1 <= xp_set;
        spine_set_2 <= spine_set_1;
        spine_ts_1 <= xp_ts;
        spine_ts_2 <= spine_ts_1;
    end

    // Spine: one register stage for tile requests, with a select per tile
    wire [N_ECU-1:0] tile_decode;
    reg  [N_ECU-1:0] spine_sel;
    reg              spine_we;
    reg              spine_re;
    reg  [7:0]       spine_cfg_addr;
    reg  [15:0]      spine_cfg_wdata;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            spine_sel <= {N_ECU{1'b0}};
            spine_we <= 1'b0;
            spine_re <= 1'b0;
        end else begin
            spine_sel <= {N_ECU{tile_we | tile_re}} & tile_decode;
            spine_we <= tile_we;
            spine_re <= tile_re;
        end
    end

    always @(posedge clk) begin
        spine_cfg_addr <= tile_addr;
        spine_cfg_wdata <= tile_wdata;
    end

    // Edge-crossing tiles
    wire [5*N_ECU-1:0]  x_gate;
    wire [N_ECU-1:0]    x_hit;
    wire [N_ECU-1:0]    x_valid;
    wire [16*N_ECU-1:0] tile_rdata_all;
    wire [N_ECU-1:0]    tile_rvalid_all;

    genvar unit;
    generate
        for (unit = 0; unit < N_ECU; unit = unit + 1) begin : g_unit
            localparam [3:0] UNIT = unit;

            assign tile_decode[unit] = tile_unit == UNIT;

            // The scan ports are stitched by the flow, so scan_in is tied
            // low and scan_out is left open here
            ecu u_ecu (
                .clk       (clk),
                .rst_n     (core_rst_n),
                .scan_en   (scan_en),
                .scan_in   (1'b0),
                // verilator lint_off PINCONNECTEMPTY
                .scan_out  (),
                // verilator lint_on PINCONNECTEMPTY
                .p_data    (spine_data_2),
                .p_load    (spine_load_2),
                .evt_go    (spine_go_2),
                .evt_set   (spine_set_2),
                .cfg_sel   (spine_sel[unit]),
                .cfg_we    (spine_we),
                .cfg_re    (spine_re),
                .cfg_addr  (spine_cfg_addr),
                .cfg_wdata (spine_cfg_wdata),
                .cfg_rdata (tile_rdata_all[16*unit +: 16]),
                .cfg_busy  (tile_busy[unit]),
                .cfg_rvalid(tile_rvalid_all[unit]),
                .x_gate    (x_gate[5*unit +: 5]),
                .x_hit     (x_hit[unit]),
                .x_valid   (x_valid[unit])
            );
        end
    endgenerate

    // Merge the tiles' read returns, which are 0 outside their own rvalid cycle
    integer tile;

    always @(*) begin
        tile_rdata = 16'd0;
        tile_rvalid = 1'b0;
        for (tile = 0; tile < N_ECU; tile = tile + 1) begin
            tile_rdata = tile_rdata | tile_rdata_all[16*tile +: 16];
            tile_rvalid = tile_rvalid | tile_rvalid_all[tile];
        end
    end

    // Fold and gate tree
    wire        fold_valid;
    wire [31:0] fold_gates;
    wire        fold_set;
    wire [15:0] fold_ts;
    wire        tree_valid;
    wire [3:0]  tree_class;
    wire [31:0] tree_gates;
    wire        tree_set;
    wire [15:0] tree_ts;

    gfold #(.N_ECU(N_ECU)) u_gfold (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .pass_go   (spine_go_2),
        .pass_set  (spine_set_2),
        .pass_ts   (spine_ts_2),
        .x_gate    (x_gate),
        .x_hit     (x_hit),
        .x_valid   (x_valid),
        .fold_valid(fold_valid),
        .fold_gates(fold_gates),
        .fold_set  (fold_set),
        .fold_ts   (fold_ts)
    );

    gtree u_gtree (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .gcfg_wr   (gcfg_wr),
        .gcfg_rd   (gcfg_rd),
        .gcfg_addr (gcfg_addr),
        .gcfg_wdata(gcfg_wdata),
        .gcfg_set  (gcfg_set),
        .gcfg_rdata(gcfg_rdata),
        .fold_valid(fold_valid),
        .fold_gates(fold_gates),
        .fold_set  (fold_set),
        .fold_ts   (fold_ts),
        .tree_valid(tree_valid),
        .tree_class(tree_class),
        .tree_gates(tree_gates),
        .tree_set  (tree_set),
        .tree_ts   (tree_ts)
    );

    // Drop timeline and charge outputs
    wire        rec_valid;
    wire [15:0] rec_data;
    wire        rec_last;
    wire        rec_ready;

    dropt u_dropt (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .drop_sync     (drop_sync),
        .stream_rdy    (stream_rdy),
        .tree_valid    (tree_valid),
        .tree_class    (tree_class),
        .tree_gates    (tree_gates),
        .tree_set      (tree_set),
        .tree_ts       (tree_ts),
        .dcfg_wr       (dcfg_wr),
        .dcfg_rd       (dcfg_rd),
        .dcfg_addr     (dcfg_addr),
        .dcfg_wdata    (dcfg_wdata),
        .dcfg_set      (dcfg_set),
        .dcfg_rdata    (dcfg_rdata),
        .dcfg_clear    (dcfg_clear),
        .event_done    (event_done),
        .event_done_set(event_done_set),
        .set_waiting   (set_waiting),
        .counter_loaded(counter_loaded),
        .ring_clearing (ring_clearing),
        .rec_valid     (rec_valid),
        .rec_data      (rec_data),
        .rec_last      (rec_last),
        .rec_ready     (rec_ready),
        .chg_code      (chg_code),
        .chg_dir       (chg_dir),
        .chg_strobe    (chg_strobe)
    );

    // Result bus
    wire [15:0] result_d;

    resout u_resout (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .rec_valid(rec_valid),
        .rec_data (rec_data),
        .rec_last (rec_last),
        .rec_ready(rec_ready),
        .rb_valid (rb_valid),
        .rb_data  (rb_data),
        .rb_last  (rb_last),
        .rb_ready (rb_ready),
        .res_d    (result_d),
        .res_valid(res_valid)
    );

    // Put the scan chain outputs on res_d[3:0] in test mode
    // The chain ends are constant here, and the flow connects the last flop
    // of each chain to its mux.
    assign res_d[15:4] = result_d[15:4];

    genvar chain;
    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_scan_out
            test_mux u_test_mux (
                .functional(result_d[chain]),
                .test      (1'b0),
                .select    (test_mode),
                .out       (res_d[chain])
            );
        end
    endgenerate

endmodule
