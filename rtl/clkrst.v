// Clocks and resets

module clkrst #(
    parameter RES_DELAY_CELLS = 2,
    parameter CHG_DELAY_CELLS = 2
) (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire ev_clk,
    input  wire input_reset_request,
    input  wire input_reset_running,
    output wire core_rst_n,
    output wire input_clk,
    output wire input_rst_n,
    output wire input_released,
    output wire read_rst_n,
    output wire res_clk,
    output wire chg_clk
);

    // Release the core reset on clk
    reset_sync u_core_reset (
        .clk      (clk),
        .rst_in_n (rst_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    // Run the input domain on clk during scan
    clock_mux u_input_clock (
        .clk0   (ev_clk),
        .clk1   (clk),
        .select (test_mode),
        .clk_out(input_clk)
    );

    // Reset the input domain from the pin or from an INPUT_RESET request.
    // The request is masked in test mode so that scan shift never resets the
    // input flops from a scanned register.
    wire input_reset_source_n = rst_n & ~(input_reset_request & ~test_mode);

    reset_sync u_input_reset (
        .clk      (input_clk),
        .rst_in_n (input_reset_source_n),
        .test_mode(test_mode),
        .rst_out_n(input_rst_n)
    );

    // Bring the input domain's reset state back to clk
    sync2 #(.RESET_VALUE(1'b0)) u_input_released (
        .clk  (clk),
        .rst_n(core_rst_n),
        .d    (input_rst_n),
        .q    (input_released)
    );

    // Hold the FIFO read side and the parser while an input reset runs
    assign read_rst_n = core_rst_n & ~(input_reset_running & ~test_mode);

    // Forward the inverted core clock to the board
    clock_forward #(.DELAY_CELLS(RES_DELAY_CELLS)) u_res_clock (
        .clk    (clk),
        .clk_out(res_clk)
    );

    clock_forward #(.DELAY_CELLS(CHG_DELAY_CELLS)) u_chg_clock (
        .clk    (clk),
        .clk_out(chg_clk)
    );

endmodule
