// Test output multiplexer

module test_mux (
    input  wire functional,
    input  wire test,
    input  wire select,
    output wire out
);

    // Use a kit cell, so that synthesis keeps the mux while the scan chain
    // end is still a constant
    sg13g2_mux2_1 u_mux (
        .A0(functional),
        .A1(test),
        .S (select),
        .X (out)
    );

endmodule
