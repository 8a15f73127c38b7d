// Entropy encoder testbench

module entropy_encoder_tb;

    localparam int LANES = 3;
    localparam int PORTS = 4;
    localparam logic [3:0] ALL_LANES = 4'((1 << LANES) - 1);

    localparam logic [7:0] VERSION = 8'h00;
    localparam logic [7:0] LANE_ENABLE = 8'h04;
    localparam logic [7:0] CODE_LIMIT = 8'h08;
    localparam logic [7:0] STATUS = 8'h0C;
    localparam logic [7:0] COUNTER_CLEAR = 8'h10;
    localparam logic [7:0] LOQ0_GEOMETRY = 8'h14;
    localparam logic [7:0] LOQ1_GEOMETRY = 8'h18;
    localparam logic [7:0] CHUNKS_IN = 8'h20;
    localparam logic [7:0] SATURATED_COEFFICIENTS = 8'h34;
    localparam logic [7:0] SIZE_FIELDS = 8'h3C;

    localparam logic [31:0] VERSION_VALUE = {16'h0001, 8'h00, 8'(LANES)};
    localparam logic [31:0] DEFAULT_LOQ0 = 32'h0037_FF0E;
    localparam logic [31:0] DEFAULT_LOQ1 = 32'h001B_7E87;
    localparam logic [1:0] OKAY = 2'd0;
    localparam logic [1:0] SLVERR = 2'd2;

    localparam logic [31:0] BUSY = 32'h001;
    localparam logic [31:0] STICKY = 32'h01E;
    localparam logic [31:0] SEQUENCE_ERROR = 32'h002;
    localparam logic [31:0] LENGTH_ERROR = 32'h004;
    localparam logic [31:0] SATURATED = 32'h010;
    localparam logic [31:0] CORE_RESET = 32'h100;

    localparam int CLEAR_CYCLES = 128;

    // Lane and arbiter cycles of the specification's budgets
    localparam int TABLE_CYCLES = 178;
    localparam int PACK_LATENCY = 6;
    localparam int ARBITER_GAP = 8;

    // Table build time that the specification gives for Huffman chunks of about 2,000 symbols
    localparam int MIXED_BUILD = 860;

    // 2.5 G coefficients/s at 900 MHz
    localparam real REQUIRED_RATE = 2.78;

    // Cycles from a reset edge to the ports it holds: two synchronizer stages and a cfg_clk edge
    localparam int HOLD_LATENCY = 6;
    localparam int SHOWN_ERRORS = 12;

    // Clock, resets and cycle count
    real         period;
    logic        core_clk;
    logic        core_rst_n;
    logic        cfg_rst_n;
    logic [63:0] cycle;

    initial begin
        period = 1.111;
        void'($value$plusargs("period_ns=%f", period));
        core_clk = 1'b0;
        forever #(period / 2.0) core_clk = ~core_clk;
    end

    initial cycle = '0;
    always @(posedge core_clk) cycle <= cycle + 1;

    // Design
    logic [15:0]  coef_tdata [PORTS];
    logic         coef_tvalid [PORTS];
    logic         coef_tlast [PORTS];
    logic [31:0]  coef_tuser [PORTS];
    logic         coef_tready [PORTS];
    logic [127:0] payload_tdata;
    logic [15:0]  payload_tkeep;
    logic         payload_tvalid;
    logic         payload_tlast;
    logic         payload_tready;
    logic         size_report_valid;
    logic [15:0]  size_report_bytes;
    logic [31:0]  size_report_tag;
    logic         cfg_clk_out;
    logic [7:0]   cfg_awaddr;
    logic         cfg_awvalid;
    logic         cfg_awready;
    logic [31:0]  cfg_wdata;
    logic [3:0]   cfg_wstrb;
    logic         cfg_wvalid;
    logic         cfg_wready;
    logic [1:0]   cfg_bresp;
    logic         cfg_bvalid;
    logic         cfg_bready;
    logic [7:0]   cfg_araddr;
    logic         cfg_arvalid;
    logic         cfg_arready;
    logic [31:0]  cfg_rdata;
    logic [1:0]   cfg_rresp;
    logic         cfg_rvalid;
    logic         cfg_rready;
    logic [15:0]  scan_out;

    entropy_encoder dut (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .cfg_rst_n         (cfg_rst_n),
        .coef0_tdata       (coef_tdata[0]),
        .coef0_tvalid      (coef_tvalid[0]),
        .coef0_tlast       (coef_tlast[0]),
        .coef0_tuser       (coef_tuser[0]),
        .coef0_tready      (coef_tready[0]),
        .coef1_tdata       (coef_tdata[1]),
        .coef1_tvalid      (coef_tvalid[1]),
        .coef1_tlast       (coef_tlast[1]),
        .coef1_tuser       (coef_tuser[1]),
        .coef1_tready      (coef_tready[1]),
        .coef2_tdata       (coef_tdata[2]),
        .coef2_tvalid      (coef_tvalid[2]),
        .coef2_tlast       (coef_tlast[2]),
        .coef2_tuser       (coef_tuser[2]),
        .coef2_tready      (coef_tready[2]),
        .coef3_tdata       (coef_tdata[3]),
        .coef3_tvalid      (coef_tvalid[3]),
        .coef3_tlast       (coef_tlast[3]),
        .coef3_tuser       (coef_tuser[3]),
        .coef3_tready      (coef_tready[3]),
        .payload_tdata     (payload_tdata),
        .payload_tkeep     (payload_tkeep),
        .payload_tvalid    (payload_tvalid),
        .payload_tlast     (payload_tlast),
        .payload_tready    (payload_tready),
        .size_report_valid (size_report_valid),
        .size_report_bytes (size_report_bytes),
        .size_report_tag   (size_report_tag),
        .cfg_clk_out       (cfg_clk_out),
        .cfg_awaddr        (cfg_awaddr),
        .cfg_awvalid       (cfg_awvalid),
        .cfg_awready       (cfg_awready),
        .cfg_wdata         (cfg_wdata),
        .cfg_wstrb         (cfg_wstrb),
        .cfg_wvalid        (cfg_wvalid),
        .cfg_wready        (cfg_wready),
        .cfg_bresp         (cfg_bresp),
        .cfg_bvalid        (cfg_bvalid),
        .cfg_bready        (cfg_bready),
        .cfg_araddr        (cfg_araddr),
        .cfg_arvalid       (cfg_arvalid),
        .cfg_arready       (cfg_arready),
        .cfg_rdata         (cfg_rdata),
        .cfg_rresp         (cfg_rresp),
        .cfg_rvalid        (cfg_rvalid),
        .cfg_rready        (cfg_rready),
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .scan_in           (16'h0000),
        .scan_out          (scan_out)
    );

    // Sources, scoreboard and register master
    logic        lanes_running;
    logic [7:0]  gates_open;
    logic [11:0] sequence_offset;
    logic [6:0]  gap_percent;
    logic        offer_held [LANES];
    logic        checking;
    logic        cfg_in_reset;
    logic        cfg_settled;
    longint      cfg_release_cycle;

    initial cfg_release_cycle = 0;
    assign cfg_settled = !cfg_in_reset && cycle > cfg_release_cycle + 2 * HOLD_LATENCY;

    longint      lane_accepted [LANES];
    longint      lane_saturated [LANES];
    longint      lane_stalls [LANES];
    longint      lane_first_accept [LANES];
    longint      lane_last_accept [LANES];
    int          lane_next_index [LANES];
    bit          lane_finished [LANES];

    string       load_folder;
    int          load_count;
    int          lanes_loaded;
    event        load_request;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        coefficient_driver #(.LANE(lane)) u_driver (
            .clk            (core_clk),
            .cycle          (cycle),
            .enable         (lanes_running),
            .gates_open     (gates_open),
            .sequence_offset(sequence_offset),
            .gap_percent    (gap_percent),
            .offer_held     (offer_held[lane]),
            .tdata          (coef_tdata[lane]),
            .tvalid         (coef_tvalid[lane]),
            .tlast          (coef_tlast[lane]),
            .tuser          (coef_tuser[lane]),
            .tready         (coef_tready[lane])
        );

        always @(negedge core_clk) begin
            lane_accepted[lane] = u_driver.accepted;
            lane_saturated[lane] = u_driver.saturated;
            lane_stalls[lane] = u_driver.stall_cycles;
            lane_first_accept[lane] = u_driver.first_accept_cycle;
            lane_last_accept[lane] = u_driver.last_accept_cycle;
            lane_next_index[lane] = u_driver.next_index;
            lane_finished[lane] = u_driver.finished;
        end

        // Load this lane's chunks of the case being prepared
        always @(load_request) begin
            u_driver.load(load_folder, load_count);
            lanes_loaded++;
        end
    end

    // Hold the ports without a lane idle
    for (genvar port = LANES; port < PORTS; port++) begin : g_idle
        assign coef_tdata[port] = '0;
        assign coef_tvalid[port] = 1'b0;
        assign coef_tlast[port] = 1'b0;
        assign coef_tuser[port] = '0;
    end

    payload_scoreboard u_scoreboard (
        .clk          (core_clk),
        .cycle        (cycle),
        .checking     (checking),
        .tdata        (payload_tdata),
        .tkeep        (payload_tkeep),
        .tvalid       (payload_tvalid),
        .tlast        (payload_tlast),
        .tready       (payload_tready),
        .report_valid (size_report_valid),
        .report_bytes (size_report_bytes),
        .report_tag   (size_report_tag)
    );

    axi_lite_master u_master (
        .core_clk (core_clk),
        .cfg_clk  (cfg_clk_out),
        .cycle    (cycle),
        .in_reset (cfg_in_reset),
        .settled  (cfg_settled),
        .awaddr   (cfg_awaddr),
        .awvalid  (cfg_awvalid),
        .awready  (cfg_awready),
        .wdata    (cfg_wdata),
        .wstrb    (cfg_wstrb),
        .wvalid   (cfg_wvalid),
        .wready   (cfg_wready),
        .bresp    (cfg_bresp),
        .bvalid   (cfg_bvalid),
        .bready   (cfg_bready),
        .araddr   (cfg_araddr),
        .arvalid  (cfg_arvalid),
        .arready  (cfg_arready),
        .rdata    (cfg_rdata),
        .rresp    (cfg_rresp),
        .rvalid   (cfg_rvalid),
        .rready   (cfg_rready)
    );

    // Errors and verdict
    int     errors;
    longint first_error_cycle;
    string  test;

    function automatic int all_errors();
        return errors + u_scoreboard.errors + u_master.errors;
    endfunction

    function automatic void fail(input string message);
        errors++;
        if (errors <= SHOWN_ERRORS)
            $display("ERROR: cycle %0d: %s", cycle, message);
    endfunction

    // Print the verdict once; $finish lets the current time step complete
    bit finishing;
    initial finishing = 1'b0;

    task automatic finish_bench();
        int count;
        if (finishing)
            return;
        finishing = 1'b1;
        count = all_errors();
        if (count == 0) begin
            $display("test %s: done at cycle %0d", test, cycle);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %s, %0d errors", test, count);
            $error("test %s failed with %0d errors", test, count);
        end
        $finish;
    endtask

    // Wait for the control point of a later cycle, an eighth of a cycle after the edge
    task automatic step(input int count = 1);
        repeat (count) @(posedge core_clk);
        #(period / 8.0);
    endtask

    // Register access with checked responses
    task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                  input logic [1:0] expected = OKAY);
        logic [1:0] response;
        bit completed;
        u_master.write(address, data, response, completed);
        if (!completed)
            fail($sformatf("write of %h to %h got no response", data, address));
        else if (response != expected)
            fail($sformatf("write of %h to %h: response %0d, expected %0d", data, address, response, expected));
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                                 input logic [1:0] expected = OKAY);
        logic [1:0] response;
        bit completed;
        u_master.read(address, data, response, completed);
        if (!completed)
            fail($sformatf("read of %h got no response", address));
        else if (response != expected)
            fail($sformatf("read of %h: response %0d, expected %0d", address, response, expected));
    endtask

    task automatic check_register(input logic [7:0] address, input logic [31:0] expected,
                                  input logic [31:0] mask = '1, input string what = "");
        logic [31:0] data;
        read_register(address, data);
        if ((data & mask) != (expected & mask))
            fail($sformatf("register %h reads %h, expected %h (mask %h) %s", address, data, expected, mask, what));
    endtask

    // Reset monitors
    int     core_low_cycles;
    int     cfg_low_cycles;
    longint core_release_cycle;
    logic [3:0] core_enables;
    logic [3:0] register_enables;
    longint enables_settled_cycle;
    realtime last_cfg_edge;
    longint cfg_edges;

    initial begin
        core_low_cycles = 0;
        cfg_low_cycles = 0;
        core_release_cycle = 0;
        core_enables = ALL_LANES;
        register_enables = ALL_LANES;
        enables_settled_cycle = 0;
        last_cfg_edge = -100.0;
        cfg_edges = 0;
    end

    always @(cfg_clk_out) begin
        if ($realtime - last_cfg_edge < 0.99 * period && cycle > 2)
            fail($sformatf("cfg_clk_out level lasted %0.3f ns", $realtime - last_cfg_edge));
        last_cfg_edge = $realtime;
        cfg_edges++;
    end

    always @(negedge core_clk) begin
        core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;
        cfg_low_cycles = cfg_rst_n ? 0 : cfg_low_cycles + 1;

        // ports held while the logic behind them is in reset
        if (core_low_cycles >= HOLD_LATENCY) begin
            if (payload_tvalid || size_report_valid)
                fail("payload_tvalid or size_report_valid high during the core reset");
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (coef_tready[lane] && (core_low_cycles >= HOLD_LATENCY || core_rst_n && cycle < core_release_cycle + CLEAR_CYCLES))
                fail($sformatf("coef%0d_tready high during the core reset or the bank clear", lane));
            if (coef_tready[lane] && !core_enables[lane] && cycle > enables_settled_cycle)
                fail($sformatf("coef%0d_tready high on a disabled lane", lane));
        end
        for (int port = LANES; port < PORTS; port++) begin
            if (coef_tready[port] !== 1'b0)
                fail($sformatf("coef%0d_tready is %b on a port without a lane", port, coef_tready[port]));
        end
        if (cfg_low_cycles >= HOLD_LATENCY && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid))
            fail("register port active during the register-domain reset");
    end

    // Register port at power-up
    // Edges are core_clk edges from time 0. Whatever the flops held at power-up, the register-domain reset
    // reaches the port by edge 6, after two synchronizer stages, the request register and a cfg_clk_out
    // period. It then lasts until 4 cycles after both the synchronized release and the restart of
    // cfg_clk_out. The outputs are those sampled by the register master just before each edge.
    localparam int POWER_UP_CYCLES = 12;
    localparam int PORT_HELD_EDGE = 6;

    bit     port_watch;
    longint port_release_cycle;
    longint port_running_edge;
    longint port_reset_end;
    longint port_held_from;
    longint port_first_ready;
    int     port_failures;

    initial port_watch = 1'b0;

    function automatic void port_fail(input string message);
        port_failures++;
        fail(message);
    endfunction

    always @(posedge cfg_clk_out) begin
        if (port_watch && cycle < 2) begin
            $display("reset: cfg_clk_out edge at core_clk edge %0d, before the first sample of the register port", cycle);
        end else if (port_watch) begin
            bit readies;
            bit responses;
            string levels;
            readies = u_master.sampled_awready || u_master.sampled_wready || u_master.sampled_arready;
            responses = u_master.sampled_bvalid || u_master.sampled_rvalid;
            levels = $sformatf("awready %b wready %b arready %b bvalid %b rvalid %b", u_master.sampled_awready,
                               u_master.sampled_wready, u_master.sampled_arready, u_master.sampled_bvalid,
                               u_master.sampled_rvalid);
            if (port_release_cycle >= 0 && port_running_edge < 0 && cycle >= port_release_cycle + 2) begin
                port_running_edge = cycle;
                port_reset_end = cycle + 4;
            end

            // Outputs held during the reset
            if (port_reset_end < 0 || cycle < port_reset_end) begin
                if (readies || responses) begin
                    port_held_from = -1;
                    if (cycle >= PORT_HELD_EDGE)
                        port_fail($sformatf("register port active at the cfg_clk_out edge of core_clk edge %0d, in the register-domain reset: %s",
                                            cycle, levels));
                    else
                        $display("reset: cfg_clk_out edge at core_clk edge %0d, before the reset reached the port: %s", cycle, levels);
                end else if (port_held_from < 0) begin
                    port_held_from = cycle;
                end
            end else if (readies && port_first_ready < 0) begin
                port_first_ready = cycle;
            end

            // No response without a request
            if (cycle >= PORT_HELD_EDGE) begin
                if (u_master.sampled_bvalid && u_master.bready)
                    port_fail($sformatf("write response taken at the cfg_clk_out edge of core_clk edge %0d, no write was offered", cycle));
                else if (u_master.sampled_bvalid)
                    port_fail($sformatf("cfg_bvalid high at the cfg_clk_out edge of core_clk edge %0d, no write was offered", cycle));
                if (u_master.sampled_rvalid && u_master.rready)
                    port_fail($sformatf("read data taken at the cfg_clk_out edge of core_clk edge %0d, no read was offered", cycle));
                else if (u_master.sampled_rvalid)
                    port_fail($sformatf("cfg_rvalid high at the cfg_clk_out edge of core_clk edge %0d, no read was offered", cycle));
            end
        end
    end

    // Payload port across a core reset
    // Edges are counted from the fall of core_rst_n. The synchronized reset reaches the flops at edge 3,
    // so a beat may still be taken there, but only with its size report in the next cycle if it ends
    // the chunk. A beat is seen at a falling edge and taken at the next rising one.
    localparam int CUT_ACTED_EDGE = 3;

    bit          cut_watch;
    int          cut_edge;
    int          cut_last_edge;
    int          cut_failures;
    string       cut_trace;
    logic [15:0] cut_bytes;
    logic [31:0] cut_tag;

    initial begin
        cut_watch = 1'b0;
        cut_failures = 0;
    end

    function automatic void cut_fail(input string message);
        cut_failures++;
        fail(message);
    endfunction

    always @(posedge core_clk) begin
        if (cut_watch)
            cut_edge++;
    end

    always @(negedge core_clk) begin
        if (cut_watch) begin
            // report of a chunk ended at this cycle's edge
            if (size_report_valid) begin
                cut_trace = {cut_trace, $sformatf(" report after edge %0d", cut_edge)};
                if (cut_last_edge != cut_edge)
                    cut_fail($sformatf("size report after edge %0d of the core reset without a chunk ending there", cut_edge));
                else if (size_report_bytes != cut_bytes || size_report_tag != cut_tag)
                    cut_fail($sformatf("size report %0d bytes tag %h after the core reset, expected %0d bytes tag %h",
                                       size_report_bytes, size_report_tag, cut_bytes, cut_tag));
            end else if (cut_last_edge == cut_edge) begin
                cut_fail($sformatf("payload_tlast taken at edge %0d of the core reset without a size report in the next cycle",
                                   cut_edge));
            end

            // beat taken at the next edge
            if (payload_tvalid && payload_tready) begin
                cut_trace = {cut_trace, $sformatf(" beat at edge %0d", cut_edge + 1)};
                if (payload_tlast) begin
                    cut_trace = {cut_trace, " with tlast"};
                    cut_last_edge = cut_edge + 1;
                end
            end
            if (payload_tvalid && cut_edge >= CUT_ACTED_EDGE)
                cut_fail($sformatf("payload_tvalid high for edge %0d of the core reset, after the reset acted at edge %0d",
                                   cut_edge + 1, CUT_ACTED_EDGE));
        end
    end

    // Case state
    string       case_name;
    logic [31:0] summary [24];
    logic [95:0] chunk_table [1024];
    logic [63:0] gate_table [64];
    int          chunk_count;
    int          gate_count;
    int          next_sequence;
    bit          case_active;
    bit          lane_has_chunks [LANES];
    longint      window_start;
    longint      window_end;
    longint      window_coefficients;
    longint      last_progress_cycle;
    longint      progress_mark;
    longint      max_cycles;
    longint      saturated_history [256];

    // Cycles of each chunk at its lane's input, copied from the drivers
    longint      chunk_last_cycle [1024];
    longint      chunk_first_stalls [1024];
    longint      chunk_last_stalls [1024];
    int          lanes_collected;
    event        collect_request;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_collect
        always @(collect_request) begin
            for (int index = 0; index < chunk_count; index++) begin
                if (int'(chunk_table[index][35:32]) == lane) begin
                    chunk_last_cycle[index] = g_lane[lane].u_driver.chunk_last_cycle[index];
                    chunk_first_stalls[index] = g_lane[lane].u_driver.chunk_first_stalls[index];
                    chunk_last_stalls[index] = g_lane[lane].u_driver.chunk_last_stalls[index];
                end
            end
            lanes_collected++;
        end
    end

    task automatic collect_cycles();
        lanes_collected = 0;
        -> collect_request;
        wait (lanes_collected == LANES);
    endtask

    initial begin
        case_active = 1'b0;
        next_sequence = 0;
        window_start = -1;
        window_end = -1;
        window_coefficients = 0;
        last_progress_cycle = 0;
        progress_mark = 0;
        max_cycles = 400000;
        first_error_cycle = -1;
        errors = 0;
        for (int index = 0; index < 256; index++)
            saturated_history[index] = 0;
    end

    // Rate window, progress and error watch
    always @(negedge core_clk) begin
        longint accepted;
        longint saturated;
        accepted = 0;
        saturated = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            accepted += lane_accepted[lane];
            saturated += lane_saturated[lane];
        end
        saturated_history[cycle % 256] = saturated;
        if (case_active) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_first_accept[lane] >= 0 && (window_start < 0 || lane_first_accept[lane] < window_start))
                    window_start = lane_first_accept[lane];
                if (window_end < 0 && lane_has_chunks[lane] && lane_finished[lane]) begin
                    window_end = lane_last_accept[lane];
                    window_coefficients = accepted;
                end
            end
            if (accepted + u_scoreboard.beats_taken != progress_mark) begin
                progress_mark = accepted + u_scoreboard.beats_taken;
                last_progress_cycle = cycle;
            end
            if (cycle > last_progress_cycle + 40000) begin
                fail($sformatf("no progress for 40000 cycles in case %s: %0d of %0d lane chunks, %0d of %0d fields",
                               case_name, u_scoreboard.lane_received, u_scoreboard.lane_expected,
                               u_scoreboard.field_received, u_scoreboard.field_expected));
                finish_bench();
            end
        end
        if (cycle > max_cycles) begin
            fail($sformatf("watchdog: %0d cycles", cycle));
            finish_bench();
        end
        if (all_errors() > 0 && first_error_cycle < 0)
            first_error_cycle = cycle;
        if (first_error_cycle >= 0 && (cycle > first_error_cycle + 3000 || all_errors() > 40))
            finish_bench();
    end

    // Configuration
    // A lane may start before the write response, and stop only some cycles after it
    task automatic set_enables(input logic [3:0] enables);
        core_enables = core_enables | enables;
        write_register(LANE_ENABLE, {28'h0, enables});
        register_enables = enables;
        core_enables = enables;
        enables_settled_cycle = cycle + 16;
    endtask

    task automatic configure(input logic [31:0] loq0, input logic [31:0] loq1, input logic [31:0] limit,
                             input logic [3:0] enables);
        write_register(LOQ0_GEOMETRY, loq0);
        write_register(LOQ1_GEOMETRY, loq1);
        write_register(CODE_LIMIT, limit);
        if (enables != register_enables)
            set_enables(enables);
    endtask

    task automatic clear_counters();
        write_register(COUNTER_CLEAR, 32'h1);
        write_register(STATUS, STICKY);
        for (logic [7:0] address = CHUNKS_IN; address <= SIZE_FIELDS; address += 4)
            check_register(address, 0, '1, "after COUNTER_CLEAR");
        check_register(STATUS, 0, STICKY, "after the W1C of every sticky bit");
    endtask

    task automatic wait_lanes_ready();
        int waited;
        waited = 0;
        while (waited < 2000) begin
            bit ready;
            ready = 1'b1;
            for (int lane = 0; lane < LANES; lane++)
                if (core_enables[lane] && !coef_tready[lane])
                    ready = 1'b0;
            if (ready)
                break;
            step();
            waited++;
        end
        if (waited >= 2000)
            fail("tready of the enabled lanes did not rise");
    endtask

    // Load a case and program its registers
    task automatic prepare_case(input string name, input bit write_config = 1'b1, input bit clear = 1'b1);
        string folder;
        case_name = name;
        folder = {"tests/cases/", name};
        $readmemh({folder, "/case.hex"}, summary, 0, 22);
        chunk_count = int'(summary[0]);
        gate_count = int'(summary[3]);
        $readmemh({folder, "/chunks.hex"}, chunk_table, 0, chunk_count - 1);
        if (gate_count > 0)
            $readmemh({folder, "/gates.hex"}, gate_table, 0, gate_count - 1);
        sequence_offset = 12'(next_sequence - int'(summary[8]));
        lanes_running = 1'b0;
        gates_open = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_has_chunks[lane] = 1'b0;
            offer_held[lane] = 1'b0;
        end
        for (int index = 0; index < chunk_count; index++) begin
            if (chunk_table[index][35:32] >= LANES)
                fail($sformatf("case %s puts chunk %0d on lane %0d of %0d", name, index, chunk_table[index][35:32], LANES));
            else
                lane_has_chunks[chunk_table[index][35:32]] = 1'b1;
        end
        load_folder = folder;
        load_count = chunk_count;
        lanes_loaded = 0;
        -> load_request;
        wait (lanes_loaded == LANES);
        u_scoreboard.load(folder, int'(summary[1]), int'(summary[21]), int'(summary[2]), int'(summary[22]),
                          sequence_offset);
        $display("case %s: %0d chunks, %0d coefficients, %0d size fields, sequence from %0d",
                 name, chunk_count, summary[10], summary[2], next_sequence);
        if (write_config)
            configure(summary[4], summary[5], summary[6], summary[7][3:0]);
        if (clear)
            clear_counters();
    endtask

    task automatic start_case(input bit wait_ready = 1'b1);
        if (wait_ready)
            wait_lanes_ready();
        window_start = -1;
        window_end = -1;
        window_coefficients = 0;
        last_progress_cycle = cycle;
        case_active = 1'b1;
        lanes_running = 1'b1;
    endtask

    task automatic play_case(input string name);
        prepare_case(name);
        start_case();
        serve_gates();
        finish_case();
    endtask

    // Wait until every chunk before index first has started
    task automatic wait_started(input int first);
        forever begin
            bit started;
            started = 1'b1;
            for (int lane = 0; lane < LANES; lane++)
                if (lane_next_index[lane] < first)
                    started = 1'b0;
            if (started)
                break;
            step();
        end
    endtask

    task automatic wait_idle(input int chunks_before);
        logic [31:0] status;
        while (u_scoreboard.lane_received < chunks_before)
            step();
        for (int attempt = 0; attempt < 400; attempt++) begin
            read_register(STATUS, status);
            if (!status[0])
                return;
        end
        fail("STATUS.BUSY stayed 1 after the chunks had left");
    endtask

    // Carry out the register writes that hold back later chunks
    task automatic serve_gates();
        for (int gate = 1; gate <= gate_count; gate++) begin
            int first;
            first = chunk_count;
            for (int index = chunk_count - 1; index >= 0; index--)
                if (int'(chunk_table[index][47:40]) >= gate)
                    first = index;
            wait_started(first);
            for (int entry = 0; entry < gate_count; entry++) begin
                if (int'(gate_table[entry][47:40]) != gate)
                    continue;
                if (gate_table[entry][48])
                    wait_idle(first);
                $display("gate %0d: write %h to %h before chunk %0d", gate, gate_table[entry][31:0],
                         gate_table[entry][39:32], first);
                if (gate_table[entry][39:32] == LANE_ENABLE) begin
                    offer_when_disabled(register_enables & ~gate_table[entry][3:0]);
                    set_enables(gate_table[entry][3:0]);
                end else begin
                    write_register(gate_table[entry][39:32], gate_table[entry][31:0]);
                end
            end
            gates_open = 8'(gate);
        end
    endtask

    // Offer the next chunk of each lane being disabled in the first cycle that its tready is low.
    // The beat then waits on the port until the lane is enabled again, and the lane must not take it before.
    task automatic offer_when_disabled(input logic [3:0] lanes);
        for (int lane = 0; lane < LANES; lane++) begin
            if (lanes[lane]) begin
                fork
                    automatic int held_lane = lane;
                    begin
                        int waited;
                        waited = 0;
                        while (coef_tready[held_lane] && waited < 2000) begin
                            step();
                            waited++;
                        end
                        if (waited == 2000)
                            fail($sformatf("coef%0d_tready stayed high after the lane was disabled", held_lane));
                        offer_held[held_lane] = 1'b1;
                        $display("lane %0d: next chunk offered from cycle %0d while the lane is disabled", held_lane, cycle);
                        while (!coef_tready[held_lane])
                            step();
                        offer_held[held_lane] = 1'b0;
                    end
                join_none
            end
        end
    endtask

    // Wait for every expected chunk, then compare the counters
    task automatic finish_case(input bit check_counters = 1'b1);
        logic [31:0] status;
        int attempt;
        while (!u_scoreboard.done() || !all_finished())
            step();
        step(20);
        for (attempt = 0; attempt < 200; attempt++) begin
            read_register(STATUS, status);
            if (!status[0])
                break;
        end
        if (attempt == 200)
            fail("STATUS.BUSY stayed 1 at the end of the case");
        if ((status & STICKY) != summary[20])
            fail($sformatf("case %s: STATUS sticky bits %h, expected %h", case_name, status & STICKY, summary[20]));
        if (check_counters)
            check_counter_values();
        case_active = 1'b0;
        lanes_running = 1'b0;
        next_sequence = int'(12'(summary[9] + sequence_offset));
        $display("case %s: %0d lane chunks and %0d size fields match, done at cycle %0d",
                 case_name, u_scoreboard.lane_received, u_scoreboard.field_received, cycle);
    endtask

    function automatic bit all_finished();
        for (int lane = 0; lane < LANES; lane++)
            if (!lane_finished[lane])
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic check_counter_values();
        string names [8];
        names = '{"CHUNKS_IN", "CHUNKS_OUT", "SEQUENCE_ERRORS", "LENGTH_ERRORS", "RLE_ONLY_CHUNKS",
                  "SATURATED_COEFFICIENTS", "LAYER_ORDER_ERRORS", "SIZE_FIELDS"};
        for (int index = 0; index < 8; index++) begin
            logic [31:0] value;
            read_register(8'(CHUNKS_IN + 4 * index), value);
            if (value != summary[12 + index])
                fail($sformatf("case %s: %s reads %0d, expected %0d", case_name, names[index], value, summary[12 + index]));
        end
        $display("case %s: counters match: %0d in, %0d out, %0d sequence, %0d length, %0d RLE-only, %0d saturated, %0d order, %0d fields",
                 case_name, summary[12], summary[13], summary[14], summary[15], summary[16], summary[17], summary[18], summary[19]);
    endtask

    // Rate over the window in which every lane had input waiting
    function automatic real window_rate();
        if (window_start < 0 || window_end < window_start)
            return 0.0;
        return real'(window_coefficients) / real'(window_end - window_start + 1);
    endfunction

    function automatic real whole_rate();
        longint first;
        longint last;
        longint accepted;
        first = -1;
        last = -1;
        accepted = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            accepted += lane_accepted[lane];
            if (lane_first_accept[lane] >= 0 && (first < 0 || lane_first_accept[lane] < first))
                first = lane_first_accept[lane];
            if (lane_last_accept[lane] > last)
                last = lane_last_accept[lane];
        end
        return first < 0 ? 0.0 : real'(accepted) / real'(last - first + 1);
    endfunction

    task automatic report_rate(input string figure);
        real rate;
        rate = window_rate();
        $display("case %s: %0.3f coefficients a cycle over %0d cycles while every lane was fed, %0.3f over the whole input",
                 case_name, rate, window_end - window_start + 1, whole_rate());
        for (int lane = 0; lane < LANES; lane++)
            if (lane_stalls[lane] > 0)
                $display("case %s: lane %0d waited %0d cycles for tready", case_name, lane, lane_stalls[lane]);
        if (figure != "")
            $display("FIGURE %s %0.3f", figure, rate);
    endtask

    // Power-up with both resets together, or in the bring-up order with cfg_rst_n released first
    task automatic power_up(input int length, input bit in_order = 1'b0);
        logic [31:0] version;
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        cfg_in_reset = 1'b1;
        checking = 1'b0;
        lanes_running = 1'b0;
        gates_open = '0;
        sequence_offset = '0;
        gap_percent = '0;
        for (int lane = 0; lane < LANES; lane++)
            offer_held[lane] = 1'b0;
        if (in_order) begin
            watch_power_up();
        end else begin
            repeat (length) @(posedge core_clk);
            #(period / 8.0);
            cfg_rst_n = 1'b1;
            cfg_in_reset = 1'b0;
            cfg_release_cycle = cycle;
            $display("reset: both resets released after %0d cycles", length);
        end
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
        checking = 1'b1;
        wait_lanes_ready();
        check_register(STATUS, 0, CORE_RESET | BUSY, "after the bank clear");

        // Compare the lane count of the design with the bench
        read_register(VERSION, version);
        $display("reset: VERSION reads %h, %0d lanes", version, version[7:0]);
        if (version[7:0] != 8'(LANES)) begin
            fail($sformatf("VERSION gives %0d lanes, the bench is built for %0d", version[7:0], LANES));
            finish_bench();
        end
    endtask

    // Register reset released 12 cycles after power-up while the core stays in reset, with no request offered
    // The responses are taken whenever offered, so that a stray one shows as a handshake.
    task automatic watch_power_up();
        #(period / 8.0);
        u_master.bready = 1'b1;
        u_master.rready = 1'b1;
        port_release_cycle = -1;
        port_running_edge = -1;
        port_reset_end = -1;
        port_held_from = -1;
        port_first_ready = -1;
        port_failures = 0;
        port_watch = 1'b1;
        repeat (POWER_UP_CYCLES) @(posedge core_clk);
        #(period / 8.0);
        cfg_rst_n = 1'b1;
        cfg_in_reset = 1'b0;
        cfg_release_cycle = cycle;
        port_release_cycle = cycle;
        $display("reset: cfg_rst_n released after %0d cycles, core_rst_n held", POWER_UP_CYCLES);

        // Watch the port past the end of the register-domain reset
        while ((port_reset_end < 0 || cycle < port_reset_end + 16) && cycle < port_release_cycle + 100)
            step();
        port_watch = 1'b0;
        u_master.bready = 1'b0;
        u_master.rready = 1'b0;
        if (port_reset_end < 0)
            port_fail("cfg_clk_out did not run after the register reset was released");
        $display("case power_up_register_port: cfg_clk_out running from edge %0d, register reset over at edge %0d, port held from edge %0d, first ready at edge %0d",
                 port_running_edge, port_reset_end, port_held_from, port_first_ready);
        if (port_failures == 0)
            $display("case power_up_register_port: PASS");
        else
            $display("case power_up_register_port: FAIL, %0d errors", port_failures);
        $display("reset: core_rst_n released %0d cycles after cfg_rst_n", cycle - port_release_cycle);
    endtask

    // Core reset alone; the source drops its chunk and restarts at sequence 0
    task automatic core_reset(input int length);
        longint edges;
        core_rst_n = 1'b0;
        lanes_running = 1'b0;
        checking = 1'b0;
        u_scoreboard.abandon();
        case_active = 1'b0;
        edges = cfg_edges;
        step(length);
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
        checking = 1'b1;
        next_sequence = 0;
        if (cfg_rst_n && cfg_edges - edges < length - 2)
            fail($sformatf("cfg_clk_out gave %0d edges in a core reset of %0d cycles", cfg_edges - edges, length));
    endtask

    task automatic cfg_reset(input int length);
        longint edges;
        cfg_rst_n = 1'b0;
        cfg_in_reset = 1'b1;
        edges = cfg_edges;
        step(length);
        cfg_rst_n = 1'b1;
        cfg_in_reset = 1'b0;
        cfg_release_cycle = cycle;
        register_enables = ALL_LANES;
        core_enables = ALL_LANES;
        if (core_rst_n && cfg_edges - edges < length - 2)
            fail($sformatf("cfg_clk_out gave %0d edges in a register reset of %0d cycles", cfg_edges - edges, length));
    endtask

    task automatic check_reset_values();
        check_register(VERSION, VERSION_VALUE);
        check_register(LANE_ENABLE, 32'(ALL_LANES));
        check_register(CODE_LIMIT, 32'd12);
        check_register(COUNTER_CLEAR, 32'h0);
        check_register(LOQ0_GEOMETRY, DEFAULT_LOQ0);
        check_register(LOQ1_GEOMETRY, DEFAULT_LOQ1);
        $display("registers: reset values read back");
    endtask

    // Layers of Huffman chunks keep the required rate
    task automatic check_rate();
        if (window_rate() < REQUIRED_RATE)
            fail($sformatf("case %s: %0.3f coefficients a cycle, below the required %0.2f", case_name, window_rate(), REQUIRED_RATE));
    endtask

    // Sustained workload (DR-1 edge tiles, DR-6 LoQ-0 and LoQ-1 in turn, DR-13)
    task automatic run_workload();
        $display("workload: sparse layers of LoQ-0 and of a 3840-wide LoQ-1 plane on %0d lanes", LANES);
        play_case("workload");
        report_rate("coefficients_per_cycle");
        check_rate();
    endtask

    // Worst-case table build alone on the block
    task automatic run_table_build();
        longint worst;
        worst = 0;
        for (int limit = 8; limit <= 12; limit += 4) begin
            longint cycles;
            string name;
            name = $sformatf("table_build_limit%0d", limit);
            prepare_case(name);
            $display("%s: occupied bins %0d LSB, %0d MSB, %0d run", name, u_scoreboard.occupied_bins(0, 0),
                     u_scoreboard.occupied_bins(0, 1), u_scoreboard.occupied_bins(0, 2));
            start_case();
            finish_case();
            cycles = u_scoreboard.first_header_cycle;
            for (int lane = 0; lane < LANES; lane++)
                if (lane_has_chunks[lane])
                    cycles = u_scoreboard.first_header_cycle - lane_last_accept[lane];
            $display("%s: %0d cycles from the last coefficient to the header", name, cycles);
            if (cycles > worst)
                worst = cycles;
        end
        $display("FIGURE table_build_cycles %0d", worst);

        $display("table_build: limit 8 on every lane, edge tiles whose codes pass the limit through a partial level or a split chain");
        play_case("table_build_lanes");
    endtask

    // Dense chunks with the lanes in step (DR-2)
    task automatic run_dense_in_step();
        $display("dense_in_step: chunks of about 1,500 symbols, lanes started in the same cycle");
        play_case("dense_in_step");
        report_rate("dense_in_step_coefficients_per_cycle");
        check_rate();
    endtask

    // RLE-only layers of 0.5, 1 and 2 symbols a coefficient, and a mix (DR-3, DR-9)
    task automatic run_density();
        string names [4];
        names = '{"half", "one", "two", "mix"};
        for (int index = 0; index < 4; index++) begin
            real density;
            real formula;
            longint symbols;
            play_case({"density_", names[index]});
            report_rate({"density_", names[index], "_coefficients_per_cycle"});
            if (index < 3) begin
                symbols = 0;
                for (int chunk = 0; chunk < int'(summary[1]); chunk++)
                    symbols += longint'(u_scoreboard.lane_chunks[chunk][47:32]) - 16;
                density = real'(symbols) / real'(summary[10]);
                formula = 8192.0 / ((8192.0 - 4096.0 / density) > 512.0 * density ? 8192.0 - 4096.0 / density : 512.0 * density);
                if (formula > real'(LANES))
                    formula = real'(LANES);
                $display("case %s: %0.3f symbols a coefficient, the specification's rate formula gives %0.3f",
                         case_name, density, formula);
            end
        end
    endtask

    // Full-tile layer of RLE-only chunks between Huffman chunks of 2,000 symbols (R2-1)
    // The rate is taken at the output over chunks 6 to 17, two of each kind on every lane. The first two
    // chunks of each lane start with the lanes and the arbiter idle, and no input follows the last six.
    localparam int MIXED_FIRST = 6;
    localparam int MIXED_LAST = 17;

    task automatic run_mixed_layer();
        longint start_cycle;
        longint end_cycle;
        longint coefficients;
        longint rle_coefficients;
        longint rle_symbols;
        int     huffman_chunks;
        longint huffman_symbols;
        real    tile;
        real    density;
        real    mean_symbols;
        real    latency;
        real    rate;
        real    formula;

        $display("mixed_layer: RLE-only chunks of one symbol a coefficient between Huffman chunks of 2,000 symbols, full tiles on %0d lanes",
                 LANES);
        prepare_case("mixed_layer");
        start_case();
        while (u_scoreboard.lane_received < MIXED_FIRST)
            step();
        start_cycle = u_scoreboard.last_beat_cycle;
        $display("mixed_layer: chunk %0d sent by cycle %0d", MIXED_FIRST - 1, start_cycle);
        while (u_scoreboard.lane_received <= MIXED_LAST)
            step();
        end_cycle = u_scoreboard.last_beat_cycle;
        $display("mixed_layer: chunk %0d sent by cycle %0d", MIXED_LAST, end_cycle);
        finish_case();
        report_rate("");

        // Put the measured chunks into the specification's mixed-layer rate
        coefficients = 0;
        rle_coefficients = 0;
        rle_symbols = 0;
        huffman_chunks = 0;
        huffman_symbols = 0;
        for (int index = MIXED_FIRST; index <= MIXED_LAST; index++) begin
            logic [127:0] chunk;
            logic [147:0] header;
            logic [147:0] last_beat;
            int           beats;
            int           count;
            chunk = u_scoreboard.lane_chunks[index];
            beats = int'(chunk[63:48]);
            header = u_scoreboard.lane_beats[int'(chunk[87:64])];
            last_beat = u_scoreboard.lane_beats[int'(chunk[87:64]) + beats - 1];
            count = int'(chunk_table[index][87:72]);
            coefficients += count;
            if (chunk[89:88] == 2'd1) begin
                rle_coefficients += count;
                rle_symbols += 16 * (beats - 2) + $countones(last_beat[143:128]);
            end else begin
                huffman_chunks++;
                huffman_symbols += int'(header[55:40]);
            end
        end
        tile = real'(coefficients) / real'(MIXED_LAST - MIXED_FIRST + 1);
        density = real'(rle_symbols) / real'(rle_coefficients);
        mean_symbols = real'(huffman_symbols) / real'(huffman_chunks);
        latency = real'(MIXED_BUILD + 1 + TABLE_CYCLES + ARBITER_GAP) + mean_symbols;
        formula = 2.0 * tile / (tile - 2048.0 / density + latency / 2.0);
        if (formula > 3.0)
            formula = 3.0;

        rate = real'(coefficients) / real'(end_cycle - start_cycle);
        $display("case mixed_layer: %0.3f coefficients a cycle over chunks %0d to %0d, %0d coefficients in %0d cycles",
                 rate, MIXED_FIRST, MIXED_LAST, coefficients, end_cycle - start_cycle);
        $display("case mixed_layer: the specification's R_M(d) = min(3, 2N / (N - 2048 / d + Lambda / 2)) gives %0.3f, the 8K60 target is %0.2f",
                 formula, REQUIRED_RATE);
        $display("case mixed_layer: N %0.0f (tiles), d %0.3f (RLE-only chunks), Lambda = B + 1 + T + S_H + g = %0.0f with B %0d (the specification's build time for such chunks), T %0d, S_H %0.1f (Huffman headers), g %0d",
                 tile, density, latency, MIXED_BUILD, TABLE_CYCLES, mean_symbols, ARBITER_GAP);
        if (rate < REQUIRED_RATE)
            $display("case mixed_layer: %0.3f coefficients a cycle below the target", REQUIRED_RATE - rate);
        $display("FIGURE mixed_layer_coefficients_per_cycle %0.3f", rate);
    endtask

    // Resets alone, together, at minimum length and in mid-traffic (DR-7, DR-8)
    task automatic run_resets();
        logic [31:0] data;

        $display("resets: power-up with both resets held for the minimum 4 cycles");
        check_reset_values();

        $display("resets: core reset alone in mid-traffic, registers read during it");
        prepare_case("resets_core");
        start_case();
        while (u_scoreboard.lane_received < 5)
            step();
        fork
            core_reset(60);
            begin
                step(8);
                check_register(CODE_LIMIT, 32'd10, '1, "during the core reset");
                check_register(STATUS, CORE_RESET, CORE_RESET | BUSY, "during the core reset");
                check_register(CHUNKS_IN, 0, '1, "during the core reset");
            end
        join

        $display("resets: chunk offered in the first cycle after the core reset, restart at sequence 0 on lane 0");
        prepare_case("resets_restart", 1'b0, 1'b0);
        start_case(1'b0);
        check_register(STATUS, CORE_RESET, CORE_RESET, "just after the core reset");
        serve_gates();
        finish_case();

        $display("resets: register-domain reset alone in mid-traffic");
        prepare_case("resets_cfg");
        start_case();
        wait_started(8);
        step(100);
        fork
            begin
                logic [1:0] response;
                bit completed;
                u_master.write(LOQ0_GEOMETRY, 32'h0000_1234, response, completed);
            end
            begin
                step(3);
                cfg_reset(20);
            end
        join
        check_register(LOQ1_GEOMETRY, DEFAULT_LOQ1, '1, "read in the first cycle after the register reset");
        check_register(LOQ0_GEOMETRY, DEFAULT_LOQ0, '1, "after the register reset");
        check_register(CODE_LIMIT, 32'd12, '1, "after the register reset");
        serve_gates();
        finish_case();

        $display("resets: core held in reset while registers are written and read");
        core_rst_n = 1'b0;
        lanes_running = 1'b0;
        checking = 1'b0;
        u_scoreboard.abandon();
        step(8);
        write_register(LOQ1_GEOMETRY, 32'h003F_0E05);
        write_register(CODE_LIMIT, 32'd9);
        set_enables(4'h3);
        check_register(LANE_ENABLE, 32'h3, '1, "written during the core reset");
        check_register(CODE_LIMIT, 32'd9, '1, "written during the core reset");
        check_register(STATUS, CORE_RESET, CORE_RESET | BUSY, "during the core reset");
        next_sequence = 0;
        prepare_case("resets_two_lanes", 1'b1, 1'b0);
        step(4);
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
        checking = 1'b1;
        start_case();
        serve_gates();
        finish_case();

        $display("resets: register reset alone returns the enables to all ones once idle");
        cfg_reset(4);
        step(8);
        check_register(LANE_ENABLE, 32'(ALL_LANES), '1, "after the register reset");
        play_case("resets_short");

        $display("resets: minimum-length resets in each phase of a register transfer");
        write_register(CODE_LIMIT, 32'd11);
        for (int kind = 0; kind < 3; kind++) begin
            for (int phase = 0; phase < 6; phase++)
                short_reset(kind, phase);
        end

        $display("resets: core reset with 1 to 5 beats of a packed Huffman chunk left on the payload port");
        for (int left = 1; left <= 5; left++)
            payload_cut(left);
        if (cut_failures == 0)
            $display("case resets_payload_cut: PASS at 1 to 5 beats left");
        else
            $display("case resets_payload_cut: FAIL, %0d errors", cut_failures);
    endtask

    // Drop core_rst_n with a number of beats of lane 1's chunk still to leave
    // Lane 0's chunk holds the port while lane 1's chunk is packed, so the latter leaves at one beat a cycle.
    task automatic payload_cut(input int left);
        longint target;
        int     failures;
        int     base;
        int     beats;
        prepare_case("resets_payload_cut");
        beats = int'(u_scoreboard.lane_chunks[1][63:48]);
        base = int'(u_scoreboard.lane_chunks[1][87:64]);
        target = longint'(u_scoreboard.lane_chunks[0][63:48]) + beats - left;
        start_case();
        while (u_scoreboard.beats_taken < target)
            step();
        if (u_scoreboard.beats_taken != target) begin
            fail($sformatf("case %s: %0d beats taken by the cut, planned %0d", case_name, u_scoreboard.beats_taken, target));
            return;
        end
        if (u_scoreboard.beat_cycles[base + beats - left - 1] != u_scoreboard.beat_cycles[base + beats - left - 2] + 1)
            fail($sformatf("case %s: lane 1's chunk did not leave at one beat a cycle before the cut, so the case misses the tail",
                           case_name));

        failures = cut_failures;
        cut_edge = 0;
        cut_last_edge = -1;
        cut_trace = "";
        cut_bytes = u_scoreboard.lane_chunks[1][47:32];
        cut_tag = u_scoreboard.shifted(u_scoreboard.lane_chunks[1][31:0]);
        cut_watch = 1'b1;
        core_reset(10);
        cut_watch = 1'b0;
        if (cut_trace == "")
            cut_trace = " no beat";
        if (cut_last_edge < 0)
            cut_trace = {cut_trace, ", cut without tlast"};
        if (cut_failures == failures)
            $display("case %s, %0d beats left:%s: PASS", case_name, left, cut_trace);
        else
            $display("case %s, %0d beats left:%s: FAIL", case_name, left, cut_trace);
    endtask

    // One minimum-length reset while a strobe crosses from the register domain
    task automatic short_reset(input int kind, input int phase);
        bit core;
        bit registers;
        core = kind != 1;
        registers = kind != 0;
        fork
            begin
                logic [1:0] response;
                bit completed;
                if (phase % 2)
                    u_master.write(STATUS, STICKY, response, completed);
                else
                    u_master.write(COUNTER_CLEAR, 32'h1, response, completed);
                if (!completed && !registers)
                    fail("register write dropped by a core reset alone");
            end
            begin
                step(phase + 1);
                if (core) begin
                    lanes_running = 1'b0;
                    checking = 1'b0;
                    u_scoreboard.abandon();
                    core_rst_n = 1'b0;
                end
                if (registers) begin
                    cfg_rst_n = 1'b0;
                    cfg_in_reset = 1'b1;
                end
                step(4);
                core_rst_n = 1'b1;
                cfg_rst_n = 1'b1;
                cfg_in_reset = 1'b0;
                cfg_release_cycle = cycle;
                if (core) begin
                    core_release_cycle = cycle;
                    checking = 1'b1;
                    next_sequence = 0;
                end
                if (registers) begin
                    register_enables = ALL_LANES;
                    core_enables = ALL_LANES;
                end
            end
        join
        check_register(VERSION, VERSION_VALUE, '1, $sformatf("after a short reset, kind %0d phase %0d", kind, phase));
        check_register(CODE_LIMIT, registers ? 32'd12 : 32'd11, '1, $sformatf("after a short reset, kind %0d phase %0d", kind, phase));
        if (core)
            check_register(CHUNKS_IN, 0, '1, "after a short core reset");
        play_case("resets_short");
    endtask

    // Registers, responses, W1C and counters (DR-4, DR-6)
    task automatic run_registers();
        logic [31:0] data;
        logic [1:0] response;
        bit completed;
        longint lower;
        longint upper;
        longint total;

        $display("registers: reset values, fields and unused bits");
        check_reset_values();
        write_register(LANE_ENABLE, 32'hFFFF_FFF5);
        check_register(LANE_ENABLE, 32'h5);
        write_register(LANE_ENABLE, 32'(ALL_LANES));
        for (int limit = 8; limit <= 12; limit++) begin
            write_register(CODE_LIMIT, limit);
            check_register(CODE_LIMIT, limit);
        end
        write_register(CODE_LIMIT, 32'hFFFF_FFF9);
        check_register(CODE_LIMIT, 32'd9, '1, "bits above the field ignored");
        for (int value = 0; value < 16; value++) begin
            if (value >= 8 && value <= 12)
                continue;
            write_register(CODE_LIMIT, value, SLVERR);
        end
        check_register(CODE_LIMIT, 32'd9, '1, "after refused limits");
        u_master.write_split(CODE_LIMIT, 32'd3, 4'h0, 0, 0, response, completed);
        if (!completed || response != OKAY)
            fail("write of CODE_LIMIT without strobes was refused");
        check_register(CODE_LIMIT, 32'd9, '1, "write without strobes");
        write_register(LOQ0_GEOMETRY, 32'hFFFF_FFFF);
        check_register(LOQ0_GEOMETRY, 32'h003F_FFFF);
        write_register(LOQ1_GEOMETRY, 32'h1234_5678);
        check_register(LOQ1_GEOMETRY, 32'h0034_5678);

        $display("registers: write strobes");
        u_master.write_split(LOQ0_GEOMETRY, 32'hAABB_CCDD, 4'b0101, 0, 0, response, completed);
        check_register(LOQ0_GEOMETRY, 32'h003B_FFDD, '1, "strobes 0101");
        u_master.write_split(LOQ0_GEOMETRY, 32'h0000_0000, 4'b0010, 0, 0, response, completed);
        check_register(LOQ0_GEOMETRY, 32'h003B_00DD, '1, "strobes 0010");
        u_master.write_split(LANE_ENABLE, 32'h0000_0000, 4'b1110, 0, 0, response, completed);
        check_register(LANE_ENABLE, 32'(ALL_LANES), '1, "strobes 1110");

        $display("registers: read-only, write-only and unmapped addresses");
        write_register(VERSION, 32'h0, SLVERR);
        for (logic [7:0] address = CHUNKS_IN; address <= SIZE_FIELDS; address += 4) begin
            write_register(address, 32'h5555_5555, SLVERR);
            check_register(address, 32'h0);
        end
        check_register(VERSION, VERSION_VALUE);
        write_register(COUNTER_CLEAR, 32'h0);
        check_register(COUNTER_CLEAR, 32'h0);
        write_register(STATUS, 32'hFFFF_FFFF);
        check_register(STATUS, 32'h0);
        for (int index = 0; index < 4; index++) begin
            logic [7:0] address;
            address = index == 0 ? 8'h1C : index == 1 ? 8'h40 : index == 2 ? 8'h80 : 8'hFC;
            read_register(address, data, SLVERR);
            if (data != 0)
                fail($sformatf("unmapped address %h reads %h", address, data));
            write_register(address, 32'h1, SLVERR);
        end
        check_register(8'h0B, 32'd9, '1, "low address bits ignored");
        write_register(8'h0A, 32'd11);
        check_register(CODE_LIMIT, 32'd11, '1, "written through address 0x0A");

        $display("registers: address and data in either order, read and write of one register together");
        u_master.write_split(CODE_LIMIT, 32'd10, 4'hF, 0, 3, response, completed);
        check_register(CODE_LIMIT, 32'd10, '1, "address first");
        u_master.write_split(CODE_LIMIT, 32'd12, 4'hF, 4, 0, response, completed);
        check_register(CODE_LIMIT, 32'd12, '1, "data first");
        fork
            u_master.write(CODE_LIMIT, 32'd8, response, completed);
            u_master.read(CODE_LIMIT, data, response, completed);
        join
        if (u_master.read_accept_cycle == u_master.write_accept_cycle && data != 32'd12)
            fail($sformatf("read accepted with the write returned %0d, expected the old 12", data));
        if (u_master.read_accept_cycle > u_master.write_response_cycle && data != 32'd8)
            fail($sformatf("read accepted after the write response returned %0d, expected 8", data));
        $display("registers: read accepted in cycle %0d, write in cycle %0d, read returned %0d",
                 u_master.read_accept_cycle, u_master.write_accept_cycle, data);
        check_register(CODE_LIMIT, 32'd8);

        $display("registers: counters with every lane in step, events in the same cycles");
        play_case("registers_step");
        write_register(STATUS, LENGTH_ERROR);
        check_register(STATUS, SATURATED, STICKY, "after the W1C of LENGTH_ERROR");
        check_register(8'h2C, summary[15], '1, "LENGTH_ERRORS after a W1C");
        write_register(STATUS, SATURATED | SEQUENCE_ERROR);
        check_register(STATUS, 0, STICKY, "after the W1C of SATURATED");
        write_register(COUNTER_CLEAR, 32'h1);
        for (logic [7:0] address = CHUNKS_IN; address <= SIZE_FIELDS; address += 4)
            check_register(address, 0, '1, "after COUNTER_CLEAR");

        $display("registers: enable write while busy, limit and geometry written with chunks in flight");
        prepare_case("registers_busy");
        start_case();
        wait_started(2);
        step(200);
        check_register(STATUS, BUSY, BUSY, "in traffic");
        write_register(LANE_ENABLE, 32'h3, SLVERR);
        check_register(LANE_ENABLE, 32'(ALL_LANES), '1, "after a refused enable write");
        serve_gates();
        finish_case();

        $display("registers: COUNTER_CLEAR and W1C while a coefficient saturates every cycle on every lane");
        prepare_case("registers_clear");
        start_case();
        while (lane_accepted[0] < 1500)
            step();
        write_register(COUNTER_CLEAR, 32'h1);
        lower = saturated_history[(u_master.write_response_cycle - 1) % 256];
        upper = saturated_history[(u_master.write_accept_cycle - 17) % 256];
        write_register(STATUS, SATURATED);
        check_register(STATUS, SATURATED, SATURATED, "W1C while saturating coefficients keep coming");
        finish_case(1'b0);
        total = 0;
        for (int lane = 0; lane < LANES; lane++)
            total += lane_saturated[lane];
        read_register(SATURATED_COEFFICIENTS, data);
        if (data < total - lower || data > total - upper)
            fail($sformatf("SATURATED_COEFFICIENTS %0d after a clear in traffic, expected %0d to %0d",
                           data, total - lower, total - upper));
        $display("registers: SATURATED_COEFFICIENTS %0d after the clear, bounds %0d to %0d", data, total - lower, total - upper);
    endtask

    // Early and late tlast, swapped lanes, a missing sequence number, saturation (DR-7, R2-4, R2-6)
    task automatic run_framing();
        $display("framing: early and late tlast, swapped and missing sequence numbers, saturating coefficients");
        play_case("framing");
        write_register(STATUS, SEQUENCE_ERROR);
        check_register(STATUS, LENGTH_ERROR | SATURATED, STICKY, "after the W1C of SEQUENCE_ERROR");
    endtask

    // Long random payload backpressure with every lane busy (DR-3)
    task automatic run_backpressure();
        $display("backpressure: random tready with long stalls, gaps on the inputs, slow register responses");
        u_scoreboard.ready_percent = 60;
        u_scoreboard.stall_permille = 4;
        u_scoreboard.stall_longest = 600;
        gap_percent = 7'd10;
        u_master.response_delay = 3;
        prepare_case("backpressure");
        start_case();
        fork
            serve_gates();
            watch_counters();
        join
        finish_case();
        report_rate("");
    endtask

    // Read CHUNKS_IN in traffic; it may only grow
    task automatic watch_counters();
        logic [31:0] previous;
        logic [31:0] value;
        previous = 0;
        while (!u_scoreboard.done()) begin
            read_register(CHUNKS_IN, value);
            if (value < previous || value > summary[12])
                fail($sformatf("CHUNKS_IN read %0d after %0d", value, previous));
            previous = value;
            step(50);
        end
    endtask

    // Size fields of short layers, a 255-tile layer, layer order errors and a layer beyond the size store (DR-5, DR-6, R2-2, R2-3)
    task automatic run_size_field();
        $display("size_field: LoQ-0 and LoQ-1 layers in turn, geometry written in mid-stream, layer order broken");
        $display("size_field: gaps on the inputs and payload stalls, a 255-tile layer sized for long and large-count codes");
        $display("size_field: layers whose next chunk is ready before their field, a 288-tile layer beyond the size store");
        u_master.response_delay = 2;
        u_scoreboard.ready_percent = 85;
        gap_percent = 7'd10;
        play_case("size_field");
    endtask

    // Dense chunk then a short edge chunk on one lane, and two lanes enabled (DR-1, DR-6, R2-5)
    task automatic run_edge_tiles();
        $display("edge_tiles: dense tiles followed on their lanes by edge tiles and 1,344-coefficient corners");
        play_case("edge_dense");
        report_rate("edge_dense_coefficients_per_cycle");
        $display("edge_tiles: enables changed between segments, two lanes across the sequence wrap");
        play_case("edge_enables");
    endtask

    // Packing ahead of the grant: packers held at the reader before a late grant, and a grant ahead of the packing (R3-1, R3-2)
    task automatic run_packing();
        $display("packing: chunks with their longest codes first on every lane, lanes fed in step, limit 12");
        play_case("packing_in_step");
        report_rate("");
        collect_cycles();
        report_packing();

        $display("packing: lane 0 alone, a chunk of 2,048 symbols granted before it is packed, then an edge tile");
        play_case("packing_edge");
        collect_cycles();
        report_bank_free(0);

        $display("packing: lane 1's RLE-only chunk waits behind lane 0's full tile, while lane 1 codes two Huffman chunks, the second in the same bank");
        play_case("rle_head");
        collect_cycles();
        check_rle_head();
    endtask

    // rle_head: an RLE-only chunk waits for its grant while its lane codes and builds the two chunks behind it, the
    // second of them in the RLE-only chunk's histogram bank (Arbiter hold, Bank-free deadline). Input chunks 1, 4
    // and 7 of the case are lane 1's; chunk 0 holds the arbiter back on lane 0.
    localparam int RLE_HEAD_CHUNK = 1;
    localparam int RLE_HEAD_SAME_BANK = 7;
    localparam int BUILD_DEADLINE = 4000;

    task automatic check_rle_head();
        int     rle_chunk;
        longint last_beat;
        longint built_by;
        rle_chunk = -1;
        for (int lane_chunk = 0; lane_chunk < int'(summary[1]); lane_chunk++)
            if (input_index(lane_chunk) == RLE_HEAD_CHUNK)
                rle_chunk = lane_chunk;
        if (rle_chunk < 0 || chunk_table[RLE_HEAD_SAME_BANK][35:32] != chunk_table[RLE_HEAD_CHUNK][35:32]) begin
            fail($sformatf("case %s: input chunks %0d and %0d are not on one lane, or the first never left",
                           case_name, RLE_HEAD_CHUNK, RLE_HEAD_SAME_BANK));
            return;
        end

        // The codes of a chunk are written within 4,000 cycles of its last coefficient (Table build time), so the
        // later chunk is built before the RLE-only chunk's last beat only if its last coefficient came that much earlier
        last_beat = u_scoreboard.beat_cycles[int'(u_scoreboard.lane_chunks[rle_chunk][87:64])
                                             + int'(u_scoreboard.lane_chunks[rle_chunk][63:48]) - 1];
        built_by = chunk_last_cycle[RLE_HEAD_SAME_BANK] + BUILD_DEADLINE;
        $display("case %s: lane %0d: chunk %0d (RLE-only) header at cycle %0d, last beat at %0d; chunk %0d last coefficient at %0d, built by %0d",
                 case_name, chunk_table[RLE_HEAD_CHUNK][35:32], RLE_HEAD_CHUNK, u_scoreboard.header_cycles[rle_chunk], last_beat,
                 RLE_HEAD_SAME_BANK, chunk_last_cycle[RLE_HEAD_SAME_BANK], built_by);
        if (built_by >= last_beat)
            fail($sformatf("case %s: chunk %0d may not be built before the RLE-only chunk's last beat, so the case misses the wait",
                           case_name, RLE_HEAD_SAME_BANK));
    endtask

    // Input chunk of a lane chunk, by its tag
    function automatic int input_index(input int lane_chunk);
        for (int index = 0; index < chunk_count; index++)
            if (chunk_table[index][31:0] == u_scoreboard.lane_chunks[lane_chunk][31:0])
                return index;
        return -1;
    endfunction

    // Next input chunk on the same lane
    function automatic int next_on_lane(input int index);
        for (int later = index + 1; later < chunk_count; later++)
            if (chunk_table[later][35:32] == chunk_table[index][35:32])
                return later;
        return -1;
    endfunction

    // Show how the payload words of each Huffman chunk left after the table
    // Stored words leave at one a cycle, with a cycle's gap where a packed write takes the port. Words that
    // the packer finishes after its grant leave one every few cycles, so a longer gap ends the stored words.
    task automatic report_packing();
        int waiting;
        waiting = 0;
        for (int lane_chunk = 0; lane_chunk < int'(summary[1]); lane_chunk++) begin
            logic [127:0] chunk;
            int           index;
            int           base;
            int           words;
            int           stored;
            longint       first;
            longint       last;
            chunk = u_scoreboard.lane_chunks[lane_chunk];
            index = input_index(lane_chunk);
            if (chunk[89:88] != 2'd0 || index < 0)
                continue;
            base = int'(chunk[87:64]) + 25;
            words = int'(chunk[63:48]) - 25;
            stored = 1;
            while (stored < words && u_scoreboard.beat_cycles[base + stored] - u_scoreboard.beat_cycles[base + stored - 1] <= 2)
                stored++;
            first = u_scoreboard.beat_cycles[base];
            last = u_scoreboard.beat_cycles[base + words - 1];
            $display("case %s: lane %0d chunk %0d: header %0d cycles after its last coefficient, %0d of %0d payload words at one a cycle from cycle %0d, the other %0d over %0d cycles",
                     case_name, chunk_table[index][35:32], lane_chunk, u_scoreboard.header_cycles[lane_chunk] - chunk_last_cycle[index],
                     stored, words, first, words - stored, last - u_scoreboard.beat_cycles[base + stored - 1]);
            if (lane_chunk >= 1 && lane_chunk < LANES && stored < words)
                waiting++;
        end

        // Lanes 1 and 2 must have stopped at the reader with words stored, else the case no longer covers the wait
        if (waiting < LANES - 1)
            fail($sformatf("case %s: only %0d of the first chunks of lanes 1 to %0d kept their packer stopped at the reader until the grant, so the case misses the wait",
                           case_name, waiting, LANES - 1));
        else
            $display("case %s: the first chunks of lanes 1 to %0d waited for their grant with the packer stopped at the reader",
                     case_name, LANES - 1);
    endtask

    // Bank-free time of a Huffman chunk against the chunk behind it on its lane, and the stall before the one after
    // The arbiter is idle when the chunk is built, so W is 0, and the cycles from the last coefficient to the
    // header, which are B and a few cycles of arbitration, stand for B.
    task automatic report_bank_free(input int lane_chunk);
        int     index;
        int     next;
        int     after;
        int     symbols;
        int     next_count;
        longint build;
        longint pack;
        longint past_packing;
        longint table_counted;
        index = input_index(lane_chunk);
        next = index < 0 ? -1 : next_on_lane(index);
        after = next < 0 ? -1 : next_on_lane(next);
        if (after < 0) begin
            fail($sformatf("case %s: no chunk after next on the lane of lane chunk %0d", case_name, lane_chunk));
            return;
        end
        symbols = int'(u_scoreboard.lane_beats[int'(u_scoreboard.lane_chunks[lane_chunk][87:64])][55:40]);
        next_count = int'(chunk_table[next][87:72]);
        build = u_scoreboard.header_cycles[lane_chunk] - chunk_last_cycle[index];
        pack = symbols + PACK_LATENCY;
        past_packing = build + (pack > 1 + TABLE_CYCLES ? pack : 1 + TABLE_CYCLES) + CLEAR_CYCLES;
        table_counted = build + pack + 1 + TABLE_CYCLES + CLEAR_CYCLES;
        $display("case %s: lane %0d chunk %0d: %0d symbols, header %0d cycles after its last coefficient (B, W = 0), next chunk %0d coefficients",
                 case_name, chunk_table[index][35:32], lane_chunk, symbols, build, next_count);
        $display("case %s: bank free by B + max(S + 6, W + 1 + T) + 128, the table counted only past the packing: %0d cycles, a stall of %0d",
                 case_name, past_packing, past_packing > next_count ? past_packing - next_count : 0);
        $display("case %s: bank free by B + max(S + 6, W) + 1 + T + 128, the table always counted (Bank-free deadline): %0d cycles, a stall of %0d",
                 case_name, table_counted, table_counted > next_count ? table_counted - next_count : 0);
        $display("case %s: lane %0d held tready low for %0d cycles from the chunk's last coefficient to the last of chunk %0d: %0d before and %0d in chunk %0d, %0d before and %0d in chunk %0d (%0d in the case)",
                 case_name, chunk_table[index][35:32], chunk_last_stalls[after] - chunk_last_stalls[index], after,
                 chunk_first_stalls[next] - chunk_last_stalls[index], chunk_last_stalls[next] - chunk_first_stalls[next], next,
                 chunk_first_stalls[after] - chunk_last_stalls[next], chunk_last_stalls[after] - chunk_first_stalls[after], after,
                 lane_stalls[chunk_table[index][35:32]]);
    endtask

    // Play one case named by +case=NAME, for debugging
    task automatic run_one_case();
        string name;
        if (!$value$plusargs("case=%s", name))
            fail("+test=case needs +case=NAME");
        else begin
            void'($value$plusargs("response_delay=%d", u_master.response_delay));
            play_case(name);
        end
    endtask

    // Test sequence
    initial begin
        int reset_length;
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        $display("test %s: core_clk period %0.3f ns", test, period);
        reset_length = test == "resets" ? 4 : 10;
        power_up(reset_length, test == "registers" || test == "power_up");
        case (test)
            "workload": run_workload();
            "table_build": run_table_build();
            "dense_in_step": run_dense_in_step();
            "density": run_density();
            "mixed_layer": run_mixed_layer();
            "resets": run_resets();
            "registers": run_registers();
            "framing": run_framing();
            "backpressure": run_backpressure();
            "size_field": run_size_field();
            "edge_tiles": run_edge_tiles();
            "packing": run_packing();
            "power_up": check_reset_values();
            "case": run_one_case();
            default: fail({"unknown test ", test});
        endcase
        finish_bench();
    end

endmodule
