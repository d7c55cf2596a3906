// ============================================================================
// scan_shift_tb.sv  Pseudo-random flush through every scan chain
// ============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

    // Ports, the level, and the chains' LENGTH, LONGEST and INVERTED
    `include "scan_level.svh"

    localparam int CYCLES = LONGEST + 200;

    logic [CYCLES-1:0] pattern [CHAINS];
    int errors = 0;

    // Each bit is sampled just before the next rising edge, once the lockup
    // latches have passed it in the low phase.
    initial begin
        int unsigned state;
        int first;
        logic expected;

        state = 32'h1d872b41;
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                pattern[chain][cycle] = state[7];
            end
        end

        scan_clk = 0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
            #2500 scan_clk = 1;
            #5000 scan_clk = 0;
            #2000;
            for (int chain = 0; chain < CHAINS; chain++) begin
                first = cycle - LENGTH[chain] + 1;
                if (first < 0) continue;
                expected = pattern[chain][first] ^ INVERTED[chain];
                if (scan_out[chain] !== expected) begin
                    if (errors < 10)
                        $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b",
                                 chain, cycle, scan_out[chain], expected);
                    errors++;
                end
            end
            #500;
        end

        if (errors) $error("scan shift: FAIL, %0d mismatches", errors);
        else $display("scan shift: PASS, %0d chains, %0d cycles", CHAINS, CYCLES);
        $finish;
    end

endmodule
