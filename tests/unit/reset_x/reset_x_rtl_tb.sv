// Bring-up from an unknown start
`timescale 1ns/1ps

module reset_x_rtl_tb;

    localparam real PERIOD = 10.0;
    localparam real SAMPLE_LEAD = 1.0;
    localparam real DRIVE_DELAY = 1.0;

    // scan_en and test_mode
    localparam logic TEST_CONTROLS = 1'b0;

    localparam int LANES = 3;
    localparam int RESET_CYCLES = 8;
    localparam int CORE_HOLD_CYCLES = 60;
    localparam int RUN_CYCLES = 200;

    // cfg_clk_out restarts at the sixth edge after the release, and the port's flops
    // take their reset on that cfg_clk edge, so nothing on the port is defined before it.
    localparam int CFG_SETTLE = 6;

    // The core outputs need no allowance: the core stays in reset for two edges past the
    // release, and tready, tvalid and the size report are held low throughout the reset.
    localparam int CORE_SETTLE = 0;

    localparam logic [7:0] VERSION_ADDRESS = 8'h00;
    localparam logic [7:0] LOQ0_GEOMETRY_ADDRESS = 8'h14;
    localparam logic [31:0] VERSION_VALUE = 32'h0001_0003;
    localparam logic [31:0] GEOMETRY_VALUE = 32'h001B_7E87;
    localparam logic [1:0] OKAY = 2'b00;

    `include "netlist_dut.svh"

    always #(PERIOD / 2.0) core_clk = ~core_clk;

    // Outputs under check, one bit each, then the data checked while valid
    localparam int CFG_OUTPUTS = 6;
    localparam int CORE_OUTPUTS = LANES + 3;
    localparam int CFG_BRESP = CFG_OUTPUTS + CORE_OUTPUTS;
    localparam int CFG_RRESP = CFG_BRESP + 1;
    localparam int CFG_RDATA = CFG_BRESP + 2;
    localparam int CHECKED = CFG_BRESP + 3;
    wire [CFG_OUTPUTS-1:0] cfg_outputs = {
        cfg_rvalid, cfg_bvalid, cfg_arready, cfg_wready, cfg_awready, cfg_clk_out
    };
    wire [CORE_OUTPUTS-1:0] core_outputs = {
        size_report_valid, payload_tlast, payload_tvalid, coef_tready[LANES-1:0]
    };
    string names [CHECKED] = '{
        "cfg_clk_out", "cfg_awready", "cfg_wready", "cfg_arready", "cfg_bvalid", "cfg_rvalid",
        "coef0_tready", "coef1_tready", "coef2_tready", "payload_tvalid", "payload_tlast",
        "size_report_valid", "cfg_bresp", "cfg_rresp", "cfg_rdata"
    };
    logic [CHECKED-1:0] reported = '0;

    // Slave outputs just before the latest core_clk edge
    logic        sampled_awready;
    logic        sampled_wready;
    logic        sampled_bvalid;
    logic [1:0]  sampled_bresp;
    logic        sampled_arready;
    logic        sampled_rvalid;
    logic [31:0] sampled_rdata;
    logic [1:0]  sampled_rresp;

    int cycle = 0;
    int cfg_release = -1;
    int core_release = -1;
    int failures = 0;
    int unknown_samples = 0;
    int checked_samples = 0;
    int cfg_known_from = -1;
    int core_known_from = -1;
    int tready_rise = -1;

    logic write_done = 1'b0;
    logic readback_done = 1'b0;
    logic version_done = 1'b0;
    logic [1:0] write_response;
    logic [1:0] readback_response;
    logic [1:0] version_response;
    logic [31:0] readback_value;
    logic [31:0] version_value;

    // Name a cycle against both releases
    function automatic string cycle_text();
        string text;
        text = $sformatf("cycle %0d", cycle);
        if (cfg_release >= 0) begin
            text = {text, $sformatf(", %0d after cfg_rst_n release", cycle - cfg_release)};
        end
        if (core_release >= 0) begin
            text = {text, $sformatf(", %0d after core_rst_n release", cycle - core_release)};
        end
        return text;
    endfunction

    // Report the first unknown sample of each output
    task automatic report_unknown(input int index, input string value);
        unknown_samples++;
        if (!reported[index]) begin
            reported[index] = 1'b1;
            failures++;
            $display("FAIL %s: %s is %s", cycle_text(), names[index], value);
        end
    endtask

    // Check the outputs of one sample
    task automatic check_outputs();
        logic cfg_window;
        logic core_window;
        cfg_window = cfg_release >= 0 && cycle - cfg_release >= CFG_SETTLE;
        core_window = core_release >= 0 && cycle - core_release >= CORE_SETTLE;

        if (cfg_window) begin
            checked_samples++;
            for (int index = 0; index < CFG_OUTPUTS; index++) begin
                if ($isunknown(cfg_outputs[index])) begin
                    report_unknown(index, $sformatf("%b", cfg_outputs[index]));
                end
            end
            if (cfg_bvalid === 1'b1 && $isunknown(cfg_bresp)) begin
                report_unknown(CFG_BRESP, $sformatf("%b", cfg_bresp));
            end
            if (cfg_rvalid === 1'b1 && $isunknown(cfg_rresp)) begin
                report_unknown(CFG_RRESP, $sformatf("%b", cfg_rresp));
            end
            if (cfg_rvalid === 1'b1 && $isunknown(cfg_rdata)) begin
                report_unknown(CFG_RDATA, $sformatf("%h", cfg_rdata));
            end
        end
        if (core_window) begin
            checked_samples++;
            for (int index = 0; index < CORE_OUTPUTS; index++) begin
                if ($isunknown(core_outputs[index])) begin
                    report_unknown(CFG_OUTPUTS + index, $sformatf("%b", core_outputs[index]));
                end
            end
        end

        // Note when each group first reads known
        if (cfg_release >= 0 && cfg_known_from < 0 && !$isunknown(cfg_outputs)) begin
            cfg_known_from = cycle;
            $display("reset_x: %s: register port outputs known", cycle_text());
        end
        if (core_known_from < 0 && !$isunknown(core_outputs)) begin
            core_known_from = cycle;
            $display("reset_x: %s: core outputs known", cycle_text());
        end
        if (core_release >= 0 && tready_rise < 0 && coef_tready[LANES-1:0] === '1) begin
            tready_rise = cycle;
            $display("reset_x: %s: every lane's tready high", cycle_text());
        end
    endtask

    // Sample once a cycle, just before the rising edge
    always @(posedge core_clk) begin
        cycle++;
        #(PERIOD - SAMPLE_LEAD);
        sampled_awready = cfg_awready;
        sampled_wready = cfg_wready;
        sampled_bvalid = cfg_bvalid;
        sampled_bresp = cfg_bresp;
        sampled_arready = cfg_arready;
        sampled_rvalid = cfg_rvalid;
        sampled_rdata = cfg_rdata;
        sampled_rresp = cfg_rresp;
        check_outputs();
    end

    // Write one register from a master on cfg_clk_out
    // A handshake takes the slave outputs sampled just before the edge, and the master's
    // own outputs change DRIVE_DELAY after it.
    task automatic write_register(input logic [7:0] address, input logic [31:0] value,
                                  output logic [1:0] response);
        logic address_taken;
        logic data_taken;
        address_taken = 1'b0;
        data_taken = 1'b0;
        @(posedge cfg_clk_out);
        #(DRIVE_DELAY);
        cfg_awaddr = address;
        cfg_awvalid = 1'b1;
        cfg_wdata = value;
        cfg_wstrb = 4'hF;
        cfg_wvalid = 1'b1;
        while (!(address_taken && data_taken)) begin
            @(posedge cfg_clk_out);
            address_taken |= cfg_awvalid && sampled_awready === 1'b1;
            data_taken |= cfg_wvalid && sampled_wready === 1'b1;
            #(DRIVE_DELAY);
            if (address_taken) begin
                cfg_awvalid = 1'b0;
            end
            if (data_taken) begin
                cfg_wvalid = 1'b0;
            end
        end
        do @(posedge cfg_clk_out); while (sampled_bvalid !== 1'b1);
        response = sampled_bresp;
    endtask

    // Read one register
    task automatic read_register(input logic [7:0] address, output logic [31:0] value,
                                 output logic [1:0] response);
        @(posedge cfg_clk_out);
        #(DRIVE_DELAY);
        cfg_araddr = address;
        cfg_arvalid = 1'b1;
        do @(posedge cfg_clk_out); while (sampled_arready !== 1'b1);
        #(DRIVE_DELAY);
        cfg_arvalid = 1'b0;
        do @(posedge cfg_clk_out); while (sampled_rvalid !== 1'b1);
        value = sampled_rdata;
        response = sampled_rresp;
    endtask

    // Check the outcome of one transfer
    task automatic check_transfer(input string name, input logic done, input logic [1:0] response,
                                  input logic [31:0] value, input logic [31:0] expected,
                                  input logic check_value);
        if (!done) begin
            failures++;
            $display("FAIL %s did not complete before the core_rst_n release", name);
        end else if (response !== OKAY) begin
            failures++;
            $display("FAIL %s response %b, expected OKAY", name, response);
        end else if (check_value && value !== expected) begin
            failures++;
            $display("FAIL %s returned %h, expected %h", name, value, expected);
        end
    endtask

    initial begin
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        $display("reset_x: both resets low from time 0 for %0d core_clk cycles", RESET_CYCLES);

        // Release the register domain first
        repeat (RESET_CYCLES) @(negedge core_clk);
        cfg_rst_n = 1'b1;
        cfg_release = cycle;
        $display("reset_x: %s: cfg_rst_n released, port checked from %0d cycles on",
                 cycle_text(), CFG_SETTLE);

        // Program and read back during the core reset
        fork
            begin : register_master
                write_register(LOQ0_GEOMETRY_ADDRESS, GEOMETRY_VALUE, write_response);
                write_done = 1'b1;
                $display("reset_x: %s: LOQ0_GEOMETRY write, response %b", cycle_text(), write_response);
                read_register(LOQ0_GEOMETRY_ADDRESS, readback_value, readback_response);
                readback_done = 1'b1;
                $display("reset_x: %s: LOQ0_GEOMETRY read %h, response %b", cycle_text(),
                         readback_value, readback_response);
                read_register(VERSION_ADDRESS, version_value, version_response);
                version_done = 1'b1;
                $display("reset_x: %s: VERSION read %h, response %b", cycle_text(),
                         version_value, version_response);
            end
        join_none
        repeat (CORE_HOLD_CYCLES) @(negedge core_clk);

        // Stop a master that is still waiting, so it cannot act after the core release
        disable register_master;
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        cfg_arvalid = 1'b0;

        // Check the transfers
        check_transfer("LOQ0_GEOMETRY write", write_done, write_response, 32'd0, 32'd0, 1'b0);
        check_transfer("LOQ0_GEOMETRY read", readback_done, readback_response, readback_value,
                       GEOMETRY_VALUE, 1'b1);
        check_transfer("VERSION read", version_done, version_response, version_value,
                       VERSION_VALUE, 1'b1);

        // Release the core
        core_rst_n = 1'b1;
        core_release = cycle;
        $display("reset_x: %s: core_rst_n released", cycle_text());
        repeat (RUN_CYCLES) @(negedge core_clk);

        // Report
        if (checked_samples == 0) begin
            failures++;
            $display("FAIL no output was sampled");
        end
        if (failures == 0) begin
            $display("PASS reset_x_rtl: %0d cycles, register port known from cycle %0d, core outputs from cycle %0d",
                     cycle, cfg_known_from, core_known_from);
        end else begin
            $display("FAIL reset_x_rtl: %0d failures, %0d unknown output samples", failures, unknown_samples);
        end
        $finish;
    end

endmodule
