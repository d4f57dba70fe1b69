// Scan flush bench

`timescale 1ns/1ps

module scan_flush_tb;

    parameter int CHAINS = 1;
    parameter int CYCLES = 64;
    parameter real PERIOD = 40.0;

    reg              clk = 1'b0;
    reg [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    reg [CHAINS-1:0] pattern [0:CYCLES-1];
    string           pattern_file;
    string           sample_file;
    integer          samples;

    // Netlist instance, written for each run by the flush script
    `include "scan_flush_dut.svh"

    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file))
            $fatal(1, "scan_flush: FAIL, +pattern and +samples are both needed");
        $readmemb(pattern_file, pattern);
        if ($isunknown(pattern[CYCLES-1]))
            $fatal(1, "scan_flush: FAIL, %s holds fewer than %0d cycles", pattern_file, CYCLES);
        samples = $fopen(sample_file, "w");
        if (samples == 0)
            $fatal(1, "scan_flush: FAIL, cannot write %s", sample_file);

        // Sample the chain ends and present the next bits at the falling edge
        // Every flop's Q moves shortly after the rising edge, so half a period
        // away from it both sides are settled.
        $display("scan_flush: shifting %0d chains for %0d cycles", CHAINS, CYCLES);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            $fdisplay(samples, "%b", scan_out);
            scan_in = pattern[cycle];
            #(PERIOD / 2) clk = 1'b1;
            #(PERIOD / 2) clk = 1'b0;
            if ((cycle + 1) % 1000 == 0)
                $display("scan_flush: %0d of %0d cycles", cycle + 1, CYCLES);
        end

        $fclose(samples);
        $display("scan_flush: shift done");
        $finish;
    end

endmodule
