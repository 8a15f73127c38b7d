// Scan shift through the netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam real HALF_PERIOD = 5.0;
    localparam int CHAINS = 16;
    localparam int MARKER_BITS = 8;

    // scan_en and test_mode
    localparam logic TEST_CONTROLS = 1'b1;

    `include "netlist_dut.svh"

    always #(HALF_PERIOD) core_clk = ~core_clk;

    // Expected chains: length and inversion of each
    logic [31:0] expected_words [2 * CHAINS];
    int          chain_length [CHAINS];
    logic        chain_inverts [CHAINS];
    int          longest = 0;
    int          wrong_chain = -1;
    int          wrong_length = 0;
    string       chain_file;

    // Bit of a chain's input stream in a shift cycle
    // Zeros flush the chain, then a marker of 1011 and the chain number, then 0011 repeated.
    function automatic logic stream_bit(input int chain, input int shift);
        logic [MARKER_BITS-1:0] marker;
        marker = {4'b1011, chain[3:0]};
        if (shift < longest) begin
            return 1'b0;
        end
        if (shift < longest + MARKER_BITS) begin
            return marker[MARKER_BITS - 1 - (shift - longest)];
        end
        return ((shift - longest - MARKER_BITS) % 4) >= 2;
    endfunction

    int mismatches [CHAINS];
    int compared [CHAINS];
    int failures = 0;
    int reported = 0;
    logic stopped = 1'b0;

    // Shift every chain at once and compare each scan_out bit
    // The resets are released for the first half of the shifts and held for the second,
    // so the check bits pass through every flop at both reset levels.
    task automatic shift_chains();
        int shifts;
        int reset_shift;
        logic expected;
        shifts = 2 * longest + MARKER_BITS + 24;
        reset_shift = longest + MARKER_BITS + longest / 2;
        $display("scan_shift: %0d shifts, resets asserted from shift %0d", shifts, reset_shift);
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = stream_bit(chain, 0);
        end
        for (int shift = 0; shift < shifts; shift++) begin
            @(posedge core_clk);
            #(2.0 * HALF_PERIOD - 1.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shift >= chain_length[chain] - 1) begin
                    expected = stream_bit(chain, shift - chain_length[chain] + 1) ^ chain_inverts[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        reported++;
                        if (mismatches[chain] <= 3) begin
                            $display("FAIL chain %0d shift %0d: scan_out %b, expected %b",
                                chain, shift, scan_out[chain], expected);
                        end
                    end
                end
                scan_in[chain] = stream_bit(chain, shift + 1);
            end
            if (shift + 1 == reset_shift) begin
                core_rst_n = 1'b0;
                cfg_rst_n = 1'b0;
            end
            if (shift % 500 == 499) begin
                $display("scan_shift: shift %0d, %0d wrong bits so far", shift + 1, reported);
            end
            if (reported >= 64) begin
                $display("FAIL scan_shift: stopped at shift %0d after %0d wrong bits", shift, reported);
                stopped = 1'b1;
                return;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("FAIL no +chains file");
            $finish;
        end
        void'($value$plusargs("wrong_chain=%d", wrong_chain));
        void'($value$plusargs("wrong_length=%d", wrong_length));
        for (int word = 0; word < 2 * CHAINS; word++) begin
            expected_words[word] = 32'hFFFF_FFFF;
        end
        $readmemh(chain_file, expected_words);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (expected_words[2 * chain] == 32'hFFFF_FFFF || expected_words[2 * chain + 1] > 1) begin
                $display("FAIL chain %0d missing from %s", chain, chain_file);
                $finish;
            end
            chain_length[chain] = int'(expected_words[2 * chain]);
            chain_inverts[chain] = expected_words[2 * chain + 1][0];
            if (chain == wrong_chain) begin
                chain_length[chain] += wrong_length;
                $display("scan_shift: chain %0d expected %0d flops long on purpose", chain, chain_length[chain]);
            end
            if (chain_length[chain] > longest) begin
                longest = chain_length[chain];
            end
        end

        shift_chains();
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] != 0 || (!stopped && compared[chain] < chain_length[chain] + MARKER_BITS)) begin
                failures++;
                $display("FAIL chain %0d: %0d of %0d bits wrong", chain, mismatches[chain], compared[chain]);
            end
        end

        if (failures == 0) begin
            $display("PASS scan_shift: %0d chains, longest %0d flops, every bit as expected", CHAINS, longest);
        end else begin
            $display("FAIL scan_shift: %0d chain checks failed", failures);
        end
        $finish;
    end

endmodule
