// Netlist outputs after reset
`timescale 1ns/1ps

module reset_x_tb;

    localparam real HALF_PERIOD = 5.0;

    // scan_en and test_mode
    localparam logic TEST_CONTROLS = 1'b0;

    `include "netlist_dut.svh"

    always #(HALF_PERIOD) core_clk = ~core_clk;

    // Control outputs, one bit each, named in bit order
    localparam int CONTROLS = 9;
    wire [CONTROLS-1:0] controls = {
        cfg_clk_out, cfg_rvalid, cfg_arready, cfg_bvalid, cfg_wready, cfg_awready,
        size_report_valid, payload_tlast, payload_tvalid
    };
    string control_names [CONTROLS] = '{
        "payload_tvalid", "payload_tlast", "size_report_valid", "cfg_awready", "cfg_wready",
        "cfg_bvalid", "cfg_arready", "cfg_rvalid", "cfg_clk_out"
    };

    int reset_cycles = 4;
    int core_hold_cycles = 0;
    int run_cycles = 400;
    int settle_cycles = 8;
    int cycle = -1;
    int unknown_events = 0;
    int first_known = -1;
    int read_count = 0;
    string dump_file;
    string trace_file;
    int trace_handle = 0;
    logic read_accepted = 1'b0;

    // Report one unknown output
    task automatic report_unknown(input string name, input logic [127:0] value);
        unknown_events++;
        if (unknown_events <= 20) begin
            $display("FAIL cycle %0d after release (%0d ps): %s is %0h",
                cycle, longint'($realtime * 1000.0), name, value);
        end
    endtask

    // Report the first unknown bit of a data output
    task automatic check_bus(input string name, input logic [127:0] value, input int width);
        for (int index = 0; index < width; index++) begin
            if ($isunknown(value[index])) begin
                report_unknown($sformatf("%s[%0d]", name, index), value[index]);
                return;
            end
        end
    endtask

    // Check the outputs just before each rising edge
    task automatic check_outputs();
        logic any_unknown;
        any_unknown = $isunknown(controls) || $isunknown(coef_tready);
        if (any_unknown && first_known >= 0) begin
            first_known = -1;
        end
        if (!any_unknown && first_known < 0) begin
            first_known = cycle;
        end
        if (cycle < settle_cycles) begin
            return;
        end
        if (trace_handle != 0) begin
            $fdisplay(trace_handle, "%0d %b %b %h %h", cycle, controls, coef_tready,
                cfg_rvalid === 1'b1 ? {cfg_rresp, cfg_rdata} : 34'd0,
                payload_tvalid === 1'b1 ? payload_tdata : 128'd0);
        end
        for (int lane = 0; lane < 4; lane++) begin
            if ($isunknown(coef_tready[lane])) begin
                report_unknown($sformatf("coef%0d_tready", lane), coef_tready[lane]);
            end
        end
        for (int index = 0; index < CONTROLS; index++) begin
            if ($isunknown(controls[index])) begin
                report_unknown(control_names[index], controls[index]);
            end
        end
        if (payload_tvalid === 1'b1) begin
            check_bus("payload_tdata", payload_tdata, 128);
            check_bus("payload_tkeep", 128'(payload_tkeep), 16);
        end
        if (size_report_valid === 1'b1) begin
            check_bus("size_report_bytes", 128'(size_report_bytes), 16);
            check_bus("size_report_tag", 128'(size_report_tag), 32);
        end
        if (cfg_bvalid === 1'b1) begin
            check_bus("cfg_bresp", 128'(cfg_bresp), 2);
        end
        if (cfg_rvalid === 1'b1) begin
            check_bus("cfg_rdata", 128'(cfg_rdata), 32);
            check_bus("cfg_rresp", 128'(cfg_rresp), 2);
        end
    endtask

    initial begin
        void'($value$plusargs("reset_cycles=%d", reset_cycles));
        void'($value$plusargs("run_cycles=%d", run_cycles));
        void'($value$plusargs("core_hold=%d", core_hold_cycles));
        if ($value$plusargs("trace=%s", trace_file)) begin
            trace_handle = $fopen(trace_file, "w");
        end
        if ($value$plusargs("dump=%s", dump_file)) begin
            $dumpfile(dump_file);
            $dumpvars(1, dut);
        end

        // Run a few cycles from the unknown power-up state
        repeat (3) @(posedge core_clk);

        // Assert both resets for the minimum time
        @(negedge core_clk);
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        $display("reset_x: both resets asserted for %0d core_clk cycles", reset_cycles);
        repeat (reset_cycles) @(negedge core_clk);
        cfg_rst_n = 1'b1;
        if (core_hold_cycles > 0) begin
            $display("reset_x: core_rst_n held %0d cycles longer", core_hold_cycles);
            repeat (core_hold_cycles) @(negedge core_clk);
        end
        core_rst_n = 1'b1;
        $display("reset_x: resets released at %0d ps, checking from cycle %0d for %0d cycles",
            longint'($realtime * 1000.0), settle_cycles, run_cycles);

        // Check every cycle after the release, 1 ns before the rising edge
        for (cycle = 0; cycle < run_cycles; cycle++) begin
            @(posedge core_clk);
            #(2.0 * HALF_PERIOD - 1.0);
            check_outputs();
            if (cycle % 100 == 99) begin
                $display("reset_x: cycle %0d, coef_tready %b, payload_tvalid %b, cfg_clk_out %b",
                    cycle + 1, coef_tready, payload_tvalid, cfg_clk_out);
            end

            // Read VERSION and STATUS once the resets are over
            // The register port takes a transfer at the core_clk edge on which cfg_clk_out rises.
            if (read_accepted) begin
                cfg_arvalid = 1'b0;
                read_accepted = 1'b0;
            end
            if (cycle == 200 || cycle == 300) begin
                cfg_araddr = cycle == 200 ? 8'h00 : 8'h0C;
                cfg_arvalid = 1'b1;
            end
            if (cfg_clk_out === 1'b0) begin
                read_accepted = cfg_arvalid && cfg_arready === 1'b1;
                if (cfg_rvalid === 1'b1) begin
                    read_count++;
                    $display("reset_x: read of 0x%h returned %h, response %b", cfg_araddr, cfg_rdata, cfg_rresp);
                end
            end
        end

        if (first_known < 0) begin
            $display("FAIL control outputs still unknown at the end");
        end else begin
            $display("reset_x: every control output known from cycle %0d after release", first_known);
        end
        if (read_count == 0) begin
            $display("FAIL no register read completed");
        end
        if (unknown_events == 0 && first_known >= 0 && read_count > 0) begin
            $display("PASS reset_x: no unknown control output in %0d cycles", run_cycles - settle_cycles);
        end else begin
            $display("FAIL reset_x: %0d unknown output samples", unknown_events);
        end
        $finish;
    end

endmodule
