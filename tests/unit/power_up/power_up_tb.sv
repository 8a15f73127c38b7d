// Power-up start states for the top-level testbench

`timescale 1ns / 1ps

module power_up_tb;

    entropy_encoder_tb bench ();

    // Flops of the register port's reset path
    logic       core_stage1;
    logic       core_stage2;
    logic       cfg_stage1;
    logic       cfg_stage2;
    logic [2:0] stop_delay;
    logic       divider;
    logic       phase;
    logic [2:0] hold;
    logic       request;
    logic       reset_register;
    logic       aw_held;
    logic       w_held;
    logic       ar_held;
    logic       bvalid;
    logic       rvalid;

    // Set the flops at time 0, as a force released at once would
    // The top-level testbench may not reach inside the design, because its runs are repeated on the
    // netlists, so the start states are set from this wrapper. They are written by assignment, because a
    // release in Verilator can return some of these flops to their value before the force. A divider flop
    // set to 1 gives cfg_clk_out a rising edge at time 0, so the cfg_clk flops are set 0.1 ns later.
    initial begin
        int start;
        int seed;
        start = 0;
        void'($value$plusargs("start=%d", start));
        {core_stage1, core_stage2, cfg_stage1, cfg_stage2} = '0;
        {divider, phase, hold, request, reset_register} = '0;
        {aw_held, w_held, ar_held} = '0;
        stop_delay = 3'b111;
        bvalid = 1'b1;
        rvalid = 1'b1;

        // Start 0 stops the divider with both responses pending, as the simulator's zeros leave the rest
        case (start)
            0: ;
            1: divider = 1'b1;
            2: reset_register = 1'b1;
            3: {core_stage1, core_stage2, cfg_stage1, cfg_stage2} = '1;
            4: {rvalid, aw_held, w_held} = 3'b011;
            5: {bvalid, ar_held} = 2'b01;
            default: begin
                seed = start;
                void'($urandom(seed));
                {core_stage1, core_stage2, cfg_stage1, cfg_stage2} = 4'($urandom);
                {stop_delay, divider, phase, hold, request, reset_register} = 11'($urandom);
                {aw_held, w_held, ar_held, bvalid, rvalid} = 5'($urandom);
            end
        endcase
        $display("power_up: start %0d: synchronizers %b%b %b%b, divider_stop_delay %b, divider %b, phase %b, cfg_hold %0d, request %b, cfg_reset_register %b, aw_held %b, w_held %b, ar_held %b, bvalid %b, rvalid %b",
                 start, core_stage1, core_stage2, cfg_stage1, cfg_stage2, stop_delay, divider, phase, hold, request,
                 reset_register, aw_held, w_held, ar_held, bvalid, rvalid);

        // Core domain and the divider
        bench.dut.u_clock_reset.u_core_reset_sync.stage1 = core_stage1;
        bench.dut.u_clock_reset.u_core_reset_sync.stage2 = core_stage2;
        bench.dut.u_clock_reset.u_cfg_reset_sync.stage1 = cfg_stage1;
        bench.dut.u_clock_reset.u_cfg_reset_sync.stage2 = cfg_stage2;
        bench.dut.u_clock_reset.divider_stop_delay = stop_delay;
        bench.dut.u_clock_reset.u_divider_flop = divider;
        bench.dut.u_clock_reset.phase = phase;
        bench.dut.u_clock_reset.cfg_hold = hold;
        bench.dut.u_clock_reset.cfg_reset_request = request;

        // cfg_clk domain
        #0.1;
        bench.dut.u_clock_reset.cfg_reset_register = reset_register;
        bench.dut.u_config_registers.aw_held = aw_held;
        bench.dut.u_config_registers.w_held = w_held;
        bench.dut.u_config_registers.ar_held = ar_held;
        bench.dut.u_config_registers.bvalid = bvalid;
        bench.dut.u_config_registers.rvalid = rvalid;

        // Check that the design holds the start state before the first core_clk edge
        #0.1;
        if ({bench.dut.u_clock_reset.u_core_reset_sync.stage1, bench.dut.u_clock_reset.u_core_reset_sync.stage2,
             bench.dut.u_clock_reset.u_cfg_reset_sync.stage1, bench.dut.u_clock_reset.u_cfg_reset_sync.stage2,
             bench.dut.u_clock_reset.divider_stop_delay, bench.dut.u_clock_reset.u_divider_flop,
             bench.dut.u_clock_reset.phase, bench.dut.u_clock_reset.cfg_hold,
             bench.dut.u_clock_reset.cfg_reset_request, bench.dut.u_clock_reset.cfg_reset_register,
             bench.dut.u_config_registers.aw_held, bench.dut.u_config_registers.w_held,
             bench.dut.u_config_registers.ar_held, bench.dut.u_config_registers.bvalid,
             bench.dut.u_config_registers.rvalid}
            != {core_stage1, core_stage2, cfg_stage1, cfg_stage2, stop_delay, divider, phase, hold, request,
                reset_register, aw_held, w_held, ar_held, bvalid, rvalid})
            bench.fail("the design did not take the start state");
    end

endmodule
