// Clocks and resets

module clock_reset (
    input  logic core_clk,
    input  logic core_rst_n,
    input  logic cfg_rst_n,
    input  logic test_mode,
    input  logic cfg_response_pending,
    output logic cfg_clk,
    output logic core_rst,
    output logic cfg_rst,
    output logic cfg_port_reset,
    output logic divider_phase
);

    logic core_reset_sync_n;
    logic cfg_reset_sync_n;
    logic core_reset_sync;
    logic cfg_reset_sync;
    logic both_reset;
    logic [2:0] divider_stop_delay;
    logic divider_stop;
    logic u_divider_flop;
    logic phase;
    logic [2:0] cfg_hold;
    logic cfg_reset_request;
    logic cfg_reset_register;

    // Synchronize both reset inputs on core_clk
    synchronizer u_core_reset_sync (
        .clk     (core_clk),
        .data_in (core_rst_n),
        .data_out(core_reset_sync_n)
    );

    synchronizer u_cfg_reset_sync (
        .clk     (core_clk),
        .data_in (cfg_rst_n),
        .data_out(cfg_reset_sync_n)
    );

    assign core_reset_sync = ~core_reset_sync_n;
    assign cfg_reset_sync = ~cfg_reset_sync_n;
    assign both_reset = core_reset_sync & cfg_reset_sync;

    // Stop the divider three core cycles late
    // cfg_clk then makes one more rising edge after the cfg reset request is raised,
    // so the cfg_clk register of that request holds 1 while the clock is stopped.
    always_ff @(posedge core_clk) begin
        divider_stop_delay <= {divider_stop_delay[1:0], both_reset};
    end

    // Keep the divider running until the register port is quiet
    // At power-up the delay and the cfg_clk flops start at any value, so the stop
    // also waits for the registered cfg reset and for both responses to be cleared.
    // The port then shows no ready or response at the first edge after the restart.
    // While the delayed stop outlasts the resets, the divider is held at 0 as well: a term
    // of core_clk flops alone that the released synchronizers define, so the divider and
    // its core copy restart from a known value whatever state the cfg_clk flops hold.
    assign divider_stop = divider_stop_delay[2]
                        & ((cfg_reset_register & ~cfg_response_pending) | ~both_reset);

    // Divide core_clk by two
    // The register keeps the instance name that the clock constraints look for.
    always_ff @(posedge core_clk) begin
        if (divider_stop) begin
            u_divider_flop <= 1'b0;
        end else begin
            u_divider_flop <= ~u_divider_flop;
        end
    end

    clock_mux u_clock_mux (
        .clock0   (u_divider_flop),
        .clock1   (core_clk),
        .select   (test_mode),
        .clock_out(cfg_clk)
    );

    // Track the divider in the core domain
    // The copy is high in the core cycle that follows a rising cfg_clk edge, so a
    // cfg_clk strobe seen there acts once. In test mode cfg_clk is core_clk.
    always_ff @(posedge core_clk) begin
        if (divider_stop) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    assign divider_phase = phase | test_mode;

    // Stretch the cfg reset past the divider restart
    // The divider may be stopped until the synchronized cfg reset ends, so four more
    // core cycles give the cfg flops two cfg_clk edges in reset.
    always_ff @(posedge core_clk) begin
        if (cfg_reset_sync) begin
            cfg_hold <= 3'd4;
        end else if (cfg_hold != 3'd0) begin
            cfg_hold <= cfg_hold - 3'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        cfg_reset_request <= cfg_reset_sync | (cfg_hold != 3'd0);
    end

    // End the cfg reset on a cfg_clk edge
    // The AXI ready outputs are decoded from this reset. Released by a core_clk flop, it
    // would change on the shared edge, and a zero-delay simulation would then disagree
    // with the hardware about whether the first transfer was accepted. The core_clk term
    // still asserts the reset while cfg_clk is stopped.
    always_ff @(posedge cfg_clk) begin
        cfg_reset_register <= cfg_reset_request;
    end

    assign core_rst = core_reset_sync;
    assign cfg_rst = cfg_reset_request | cfg_reset_register;

    // Hold the AXI4-Lite readies low from the cfg_clk register alone
    // A core_clk term would change the ready outputs between cfg_clk edges, inside the
    // output budget of the register master.
    assign cfg_port_reset = cfg_reset_register;

endmodule
