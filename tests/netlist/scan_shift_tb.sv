// Scan shift through the netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam real HALF_PERIOD = 5.0;
    localparam int CHAINS = 16;
    localparam int MARKER_BITS = 8;

    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         cfg_rst_n = 1'b1;
    logic [15:0]  coef0_tdata = '0;
    logic [15:0]  coef1_tdata = '0;
    logic [15:0]  coef2_tdata = '0;
    logic [15:0]  coef3_tdata = '0;
    logic [3:0]   coef_tvalid = '0;
    logic [3:0]   coef_tlast = '0;
    logic [31:0]  coef0_tuser = '0;
    logic [31:0]  coef1_tuser = '0;
    logic [31:0]  coef2_tuser = '0;
    logic [31:0]  coef3_tuser = '0;
    wire  [3:0]   coef_tready;
    wire  [127:0] payload_tdata;
    wire  [15:0]  payload_tkeep;
    wire          payload_tvalid;
    wire          payload_tlast;
    logic         payload_tready = 1'b1;
    wire          size_report_valid;
    wire  [15:0]  size_report_bytes;
    wire  [31:0]  size_report_tag;
    wire          cfg_clk_out;
    logic [7:0]   cfg_awaddr = '0;
    logic         cfg_awvalid = 1'b0;
    wire          cfg_awready;
    logic [31:0]  cfg_wdata = '0;
    logic [3:0]   cfg_wstrb = '0;
    logic         cfg_wvalid = 1'b0;
    wire          cfg_wready;
    wire  [1:0]   cfg_bresp;
    wire          cfg_bvalid;
    logic         cfg_bready = 1'b1;
    logic [7:0]   cfg_araddr = '0;
    logic         cfg_arvalid = 1'b0;
    wire          cfg_arready;
    wire  [31:0]  cfg_rdata;
    wire  [1:0]   cfg_rresp;
    wire          cfg_rvalid;
    logic         cfg_rready = 1'b1;
    logic         scan_en = 1'b1;
    logic         test_mode = 1'b1;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;

    entropy_encoder dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .cfg_rst_n(cfg_rst_n),
        .coef0_tdata(coef0_tdata),
        .coef0_tvalid(coef_tvalid[0]),
        .coef0_tlast(coef_tlast[0]),
        .coef0_tready(coef_tready[0]),
        .coef0_tuser(coef0_tuser),
        .coef1_tdata(coef1_tdata),
        .coef1_tvalid(coef_tvalid[1]),
        .coef1_tlast(coef_tlast[1]),
        .coef1_tready(coef_tready[1]),
        .coef1_tuser(coef1_tuser),
        .coef2_tdata(coef2_tdata),
        .coef2_tvalid(coef_tvalid[2]),
        .coef2_tlast(coef_tlast[2]),
        .coef2_tready(coef_tready[2]),
        .coef2_tuser(coef2_tuser),
        .coef3_tdata(coef3_tdata),
        .coef3_tvalid(coef_tvalid[3]),
        .coef3_tlast(coef_tlast[3]),
        .coef3_tready(coef_tready[3]),
        .coef3_tuser(coef3_tuser),
        .payload_tdata(payload_tdata),
        .payload_tkeep(payload_tkeep),
        .payload_tvalid(payload_tvalid),
        .payload_tlast(payload_tlast),
        .payload_tready(payload_tready),
        .size_report_valid(size_report_valid),
        .size_report_bytes(size_report_bytes),
        .size_report_tag(size_report_tag),
        .cfg_clk_out(cfg_clk_out),
        .cfg_awaddr(cfg_awaddr),
        .cfg_awvalid(cfg_awvalid),
        .cfg_awready(cfg_awready),
        .cfg_wdata(cfg_wdata),
        .cfg_wstrb(cfg_wstrb),
        .cfg_wvalid(cfg_wvalid),
        .cfg_wready(cfg_wready),
        .cfg_bresp(cfg_bresp),
        .cfg_bvalid(cfg_bvalid),
        .cfg_bready(cfg_bready),
        .cfg_araddr(cfg_araddr),
        .cfg_arvalid(cfg_arvalid),
        .cfg_arready(cfg_arready),
        .cfg_rdata(cfg_rdata),
        .cfg_rresp(cfg_rresp),
        .cfg_rvalid(cfg_rvalid),
        .cfg_rready(cfg_rready),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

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
