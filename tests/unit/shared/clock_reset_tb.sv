// Clock and reset testbench

`timescale 1ps / 1ps

module clock_reset_tb;

    localparam int HALF = 555;
    localparam int PERIOD = 2 * HALF;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic cfg_rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic cfg_clk;
    logic core_rst;
    logic cfg_rst;
    logic divider_phase;

    int    errors = 0;
    string break_name = "";

    always #HALF core_clk = ~core_clk;

    clock_reset dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .test_mode    (test_mode),
        .cfg_clk      (cfg_clk),
        .core_rst     (core_rst),
        .cfg_rst      (cfg_rst),
        .divider_phase(divider_phase)
    );

    // Record a check result
    bit checks_seen [string];

    task automatic report(input string name, input bit ok, input string text);
        checks_seen[name] = 1'b1;
        if (!ok) begin
            errors++;
            if (errors <= 20) begin
                $display("  FAIL %s: %s at %0t ps", name, text, $time);
            end
        end
    endtask

    // Check a condition, inverted when +break names it
    task automatic check(input string name, input bit ok, input string text);
        if (name == break_name) begin
            ok = !ok;
        end
        report(name, ok, text);
    endtask

    // Watch cfg_clk pulse widths
    time last_cfg_edge = 0;
    bit  watch_pulses = 1'b0;

    always @(cfg_clk) begin
        if (watch_pulses && !test_mode) begin
            check("pulse_width", $time - last_cfg_edge >= PERIOD - 2,
                  $sformatf("cfg_clk phase of %0t ps", $time - last_cfg_edge));
        end
        last_cfg_edge = $time;
    end

    // Check the divider phase against the last cfg_clk edge
    bit cfg_before = 1'b0;
    bit rose_last = 1'b0;
    bit watch_phase = 1'b0;

    always @(posedge core_clk) begin
        if (watch_phase) begin
            if (test_mode) begin
                check("phase_test_mode", divider_phase == 1'b1, "divider_phase low in test mode");
            end else begin
                check("phase", divider_phase == rose_last, "divider_phase does not follow cfg_clk");
            end
        end
        #1;
        rose_last = cfg_clk && !cfg_before;
        cfg_before = cfg_clk;
    end

    // Count cfg_clk edges with cfg_rst high
    int cfg_edges_in_reset = 0;

    always @(posedge cfg_clk) begin
        if (cfg_rst) begin
            cfg_edges_in_reset++;
        end
    end

    // Count core cycles with core_rst high
    int core_cycles_in_reset = 0;

    always @(posedge core_clk) begin
        if (core_rst) begin
            core_cycles_in_reset++;
        end
    end

    // Wait a number of core cycles
    task automatic cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    // Pulse one or both resets at their minimum length
    // The second reset starts offset cycles after the first, with a random sub-cycle skew.
    task automatic pulse(input bit core, input bit cfg, input int offset);
        int skew;
        skew = $urandom_range(PERIOD - 1);
        #(skew);
        if (core) begin
            core_rst_n = 1'b0;
        end
        if (cfg && offset == 0) begin
            cfg_rst_n = 1'b0;
        end
        for (int step = 1; step <= 4 + offset; step++) begin
            #(PERIOD);
            if (cfg && step == offset) begin
                cfg_rst_n = 1'b0;
            end
            if (core && step == 4) begin
                core_rst_n = 1'b1;
            end
            if (cfg && step == 4 + offset) begin
                cfg_rst_n = 1'b1;
            end
        end
    endtask

    initial begin
        int seed;
        int cfg_release_limit;
        if ($value$plusargs("break=%s", break_name)) begin
            $display("Breaking check %s on purpose", break_name);
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        // Start with both resets
        $display("Power-up with both resets");
        cycles(8);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        cycles(12);
        check("released", !core_rst && !cfg_rst, "resets still asserted after release");
        watch_pulses = 1'b1;
        watch_phase = 1'b1;

        // Divider and its phase
        $display("Divider phase over 64 cycles");
        cycles(64);

        // Core reset alone
        $display("Core reset alone, 40 pulses of 4 cycles");
        for (int n = 0; n < 40; n++) begin
            core_cycles_in_reset = 0;
            cfg_edges_in_reset = 0;
            pulse(1'b1, 1'b0, 0);
            cycles(10);
            check("core_alone_length", core_cycles_in_reset >= 3 && core_cycles_in_reset <= 5,
                  $sformatf("core reset held %0d cycles", core_cycles_in_reset));
            check("core_alone_cfg", cfg_edges_in_reset == 0, "cfg reset asserted by a core reset");
        end

        // Register reset alone
        $display("Register reset alone, 40 pulses of 4 cycles");
        for (int n = 0; n < 40; n++) begin
            core_cycles_in_reset = 0;
            cfg_edges_in_reset = 0;
            pulse(1'b0, 1'b1, 0);
            cycles(14);
            check("cfg_alone_edges", cfg_edges_in_reset >= 2,
                  $sformatf("cfg flops saw %0d edges in reset", cfg_edges_in_reset));
            check("cfg_alone_core", core_cycles_in_reset == 0, "core reset asserted by a cfg reset");
        end

        // Both resets, in each order and overlap
        $display("Both resets, 120 pulses with offsets of -3 to 3 cycles");
        for (int n = 0; n < 120; n++) begin
            int offset;
            offset = $urandom_range(6);
            core_cycles_in_reset = 0;
            cfg_edges_in_reset = 0;
            if (offset <= 3) begin
                pulse(1'b1, 1'b1, offset);
            end else begin
                fork
                    pulse(1'b0, 1'b1, 0);
                    begin
                        #((offset - 3) * PERIOD);
                        pulse(1'b1, 1'b0, 0);
                    end
                join
            end
            cycles(14);
            check("both_edges", cfg_edges_in_reset >= 2,
                  $sformatf("cfg flops saw %0d edges in reset", cfg_edges_in_reset));
            check("both_core", core_cycles_in_reset >= 3,
                  $sformatf("core reset held %0d cycles", core_cycles_in_reset));
        end

        // Divider stops only while both resets are asserted
        $display("Divider stop and restart");
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        cycles(6);
        begin
            logic held;
            held = cfg_clk;
            cycles(3);
            check("stopped", cfg_clk == held && cfg_clk == 1'b0, "cfg_clk runs with both resets asserted");
        end
        core_rst_n = 1'b1;
        cfg_edges_in_reset = 0;
        cycles(8);
        check("restart_core_first", cfg_edges_in_reset >= 1, "cfg_clk did not restart after the core reset");
        cfg_rst_n = 1'b1;
        cfg_release_limit = 0;
        while (cfg_rst && cfg_release_limit < 20) begin
            cycles(1);
            cfg_release_limit++;
        end
        check("cfg_release_time", cfg_release_limit >= 6 && cfg_release_limit <= 8,
              $sformatf("cfg reset ended %0d cycles after the release", cfg_release_limit));

        // Test mode passes core_clk
        $display("Test mode");
        watch_pulses = 1'b0;
        test_mode = 1'b1;
        cycles(2);
        for (int n = 0; n < 16; n++) begin
            #(HALF / 2);
            check("test_clock", cfg_clk == core_clk, "cfg_clk is not core_clk in test mode");
            #(HALF / 2);
        end
        watch_phase = 1'b0;
        test_mode = 1'b0;
        cycles(2);
        watch_phase = 1'b1;
        cycles(8);

        if ($test$plusargs("list_checks")) begin
            foreach (checks_seen[check_name]) begin
                $display("CHECK %s", check_name);
            end
        end
        if (errors == 0) begin
            $display("PASS clock_reset");
        end else begin
            $display("FAIL clock_reset (%0d errors)", errors);
        end
        $finish;
    end

endmodule
