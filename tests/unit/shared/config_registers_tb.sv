// Register slave testbench

`timescale 1ps / 1ps

module config_registers_tb;

    localparam int LANES = 4;
    localparam int HALF = 555;

    // Register addresses
    localparam logic [7:0] VERSION = 8'h00;
    localparam logic [7:0] LANE_ENABLE = 8'h04;
    localparam logic [7:0] CODE_LIMIT = 8'h08;
    localparam logic [7:0] STATUS = 8'h0C;
    localparam logic [7:0] COUNTER_CLEAR = 8'h10;
    localparam logic [7:0] LOQ0_GEOMETRY = 8'h14;
    localparam logic [7:0] LOQ1_GEOMETRY = 8'h18;
    localparam logic [7:0] CHUNKS_IN = 8'h20;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic cfg_rst_n = 1'b0;
    logic cfg_clk;
    logic core_rst;
    logic cfg_rst;
    logic cfg_port_reset;
    logic divider_phase;

    logic [7:0]  awaddr = '0;
    logic        awvalid = 1'b0;
    logic        awready;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        bready = 1'b0;
    logic [7:0]  araddr = '0;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        rready = 1'b0;

    logic [LANES-1:0] lane_enable;
    logic [3:0]       code_limit;
    logic [21:0]      geometry_loq0;
    logic [21:0]      geometry_loq1;
    logic             busy = 1'b0;
    logic             clearing = 1'b0;
    logic [LANES-1:0] chunk_started = '0;
    logic [LANES-1:0] length_error_event = '0;
    logic [LANES-1:0] rle_only_event = '0;
    logic [LANES-1:0] saturated_event = '0;
    logic             chunk_out_event = 1'b0;
    logic             sequence_error_event = 1'b0;
    logic             layer_order_event = 1'b0;
    logic             size_field_event = 1'b0;

    int    errors = 0;
    string break_name = "";

    always #HALF core_clk = ~core_clk;

    clock_reset u_clock_reset (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .test_mode    (1'b0),
        .cfg_clk      (cfg_clk),
        .core_rst     (core_rst),
        .cfg_rst      (cfg_rst),
        .cfg_port_reset (cfg_port_reset),
        .divider_phase(divider_phase)
    );

    config_registers #(
        .LANES(LANES)
    ) dut (
        .cfg_clk             (cfg_clk),
        .cfg_rst             (cfg_rst),
        .cfg_port_reset      (cfg_port_reset),
        .core_clk            (core_clk),
        .core_rst            (core_rst),
        .divider_phase       (divider_phase),
        .awaddr              (awaddr),
        .awvalid             (awvalid),
        .awready             (awready),
        .wdata               (wdata),
        .wstrb               (wstrb),
        .wvalid              (wvalid),
        .wready              (wready),
        .bresp               (bresp),
        .bvalid              (bvalid),
        .bready              (bready),
        .araddr              (araddr),
        .arvalid             (arvalid),
        .arready             (arready),
        .rdata               (rdata),
        .rresp               (rresp),
        .rvalid              (rvalid),
        .rready              (rready),
        .lane_enable         (lane_enable),
        .code_limit          (code_limit),
        .geometry_loq0       (geometry_loq0),
        .geometry_loq1       (geometry_loq1),
        .busy                (busy),
        .core_in_reset       (core_rst | clearing),
        .chunk_started       (chunk_started),
        .length_error_event  (length_error_event),
        .rle_only_event      (rle_only_event),
        .saturated_event     (saturated_event),
        .chunk_out_event     (chunk_out_event),
        .sequence_error_event(sequence_error_event),
        .layer_order_event   (layer_order_event),
        .size_field_event    (size_field_event)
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

    task automatic check_value(input string name, input logic [31:0] actual, input logic [31:0] expected,
                               input string text);
        if (name == break_name) begin
            expected = expected + 32'd1;
        end
        report(name, actual === expected,
               $sformatf("%s read 0x%08x, expected 0x%08x", text, actual, expected));
    endtask

    // Slave outputs must not move between the last core_clk fall and the cfg_clk edge
    // A master samples them there, so a change would let the two sides disagree. Only a
    // reset that starts may drop them there, and it drops the transfer anyway.
    logic [4:0] outputs_before;
    int         cfg_low_cycles = 0;

    always @(negedge core_clk) begin
        outputs_before = {awready, wready, arready, bvalid, rvalid};
        cfg_low_cycles = cfg_rst_n ? 0 : cfg_low_cycles + 1;
    end

    // Judge nothing before the register reset has reached the ports once
    bit reset_acted = 1'b0;

    always @(posedge cfg_clk) begin
        if (cfg_port_reset === 1'b1) begin
            reset_acted <= 1'b1;
        end
    end

    always @(posedge cfg_clk) begin
        if (reset_acted && core_rst_n !== 1'bx && (cfg_rst_n && cfg_low_cycles == 0 || (outputs_before & ~{awready, wready, arready, bvalid, rvalid}) == '0)) begin
            check("ready_stable", {awready, wready, arready, bvalid, rvalid} == outputs_before,
                  "a handshake output changed at the cfg_clk edge");
        end
    end

    // Expected register contents
    logic [31:0] model_lane_enable;
    logic [31:0] model_code_limit;
    logic [31:0] model_geometry0;
    logic [31:0] model_geometry1;
    logic [3:0]  model_sticky;
    logic [31:0] model_counter [8];

    task automatic model_reset_registers();
        model_lane_enable = 32'h0000000F;
        model_code_limit = 32'h0000000C;
        model_geometry0 = 32'h0037FF0E;
        model_geometry1 = 32'h001B7E87;
    endtask

    task automatic model_reset_core();
        model_sticky = 4'd0;
        for (int i = 0; i < 8; i++) begin
            model_counter[i] = 32'd0;
        end
    endtask

    function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
        logic [31:0] value;
        for (int i = 0; i < 4; i++) begin
            value[8*i +: 8] = strobe[i] ? data[8*i +: 8] : old[8*i +: 8];
        end
        return value;
    endfunction

    // Expected read value and response
    task automatic model_read(input logic [7:0] address, output logic [31:0] value, output logic [1:0] response);
        response = OKAY;
        value = 32'd0;
        case (address[7:2])
            6'h00: value = 32'h00010004;
            6'h01: value = model_lane_enable;
            6'h02: value = model_code_limit;
            6'h03: value = {23'd0, core_rst | clearing, 3'd0, model_sticky, busy};
            6'h04: value = 32'd0;
            6'h05: value = model_geometry0;
            6'h06: value = model_geometry1;
            6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F: value = model_counter[address[4:2]];
            default: response = SLVERR;
        endcase
    endtask

    // Expected write effect and response
    task automatic model_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response);
        logic [31:0] merged;
        response = OKAY;
        case (address[7:2])
            6'h01: begin
                if (busy) begin
                    response = SLVERR;
                end else begin
                    model_lane_enable = merge(model_lane_enable, data, strobe) & 32'h0F;
                end
            end
            6'h02: begin
                merged = merge(model_code_limit, data, strobe) & 32'h0F;
                if (merged >= 8 && merged <= 12) begin
                    model_code_limit = merged;
                end else begin
                    response = SLVERR;
                end
            end
            6'h03: begin
                if (strobe[0]) begin
                    model_sticky = model_sticky & ~data[4:1];
                end
            end
            6'h04: begin
                if (strobe[0] && data[0]) begin
                    for (int i = 0; i < 8; i++) begin
                        model_counter[i] = 32'd0;
                    end
                end
            end
            6'h05: model_geometry0 = merge(model_geometry0, data, strobe) & 32'h003FFFFF;
            6'h06: model_geometry1 = merge(model_geometry1, data, strobe) & 32'h003FFFFF;
            default: response = SLVERR;
        endcase
    endtask

    // Send the write address
    task automatic send_address(input logic [7:0] address, input int delay);
        repeat (delay) @(posedge cfg_clk);
        #1;
        awaddr = address;
        awvalid = 1'b1;
        do begin
            @(posedge cfg_clk);
        end while (!awready);
        #1;
        awvalid = 1'b0;
    endtask

    // Send the write data
    task automatic send_data(input logic [31:0] data, input logic [3:0] strobe, input int delay);
        repeat (delay) @(posedge cfg_clk);
        #1;
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
        do begin
            @(posedge cfg_clk);
        end while (!wready);
        #1;
        wvalid = 1'b0;
    endtask

    // Take the write response
    task automatic take_response(output logic [1:0] response);
        int wait_cycles;
        wait_cycles = $urandom_range(2);
        repeat (wait_cycles) @(posedge cfg_clk);
        #1;
        bready = 1'b1;
        do begin
            @(posedge cfg_clk);
        end while (!bvalid);
        response = bresp;
        #1;
        bready = 1'b0;
    endtask

    // Write with address and data in a random order
    task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input string name);
        logic [1:0] response;
        logic [1:0] expected;
        int order;
        order = $urandom_range(2);
        fork
            send_address(address, order == 1 ? 0 : $urandom_range(3));
            send_data(data, strobe, order == 2 ? 0 : $urandom_range(3));
        join
        take_response(response);
        model_write(address, data, strobe, expected);
        check_value(name, {30'd0, response}, {30'd0, expected}, $sformatf("write response of 0x%02x", address));
    endtask

    // Read one register
    task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
        @(posedge cfg_clk);
        #1;
        araddr = address;
        arvalid = 1'b1;
        do begin
            @(posedge cfg_clk);
        end while (!arready);
        #1;
        arvalid = 1'b0;
        rready = 1'b1;
        do begin
            @(posedge cfg_clk);
        end while (!rvalid);
        data = rdata;
        response = rresp;
        #1;
        rready = 1'b0;
    endtask

    // Read and compare with the model
    task automatic read_check(input logic [7:0] address, input string name);
        logic [31:0] data;
        logic [1:0]  response;
        logic [31:0] expected;
        logic [1:0]  expected_response;
        axi_read(address, data, response);
        model_read(address, expected, expected_response);
        check_value(name, data, expected, $sformatf("register 0x%02x", address));
        check_value(name, {30'd0, response}, {30'd0, expected_response}, $sformatf("read response of 0x%02x", address));
    endtask

    task automatic read_all(input string name);
        for (int address = 0; address < 8'h40; address += 4) begin
            read_check(8'(address), name);
        end
    endtask

    // Take a read and a write response in either order
    task automatic take_both(output logic [31:0] data);
        bit read_done;
        bit write_done;
        read_done = 1'b0;
        write_done = 1'b0;
        while (!(read_done && write_done)) begin
            @(posedge cfg_clk);
            if (rvalid && rready) begin
                data = rdata;
                read_done = 1'b1;
            end
            if (bvalid && bready) begin
                write_done = 1'b1;
            end
            #1;
            rready = !read_done;
            bready = !write_done;
        end
    endtask

    // Drive random events for a number of core cycles
    task automatic random_events(input int count, input int percent);
        for (int n = 0; n < count; n++) begin
            @(posedge core_clk);
            #1;
            for (int i = 0; i < LANES; i++) begin
                chunk_started[i] = $urandom_range(99) < percent;
                length_error_event[i] = $urandom_range(99) < percent;
                rle_only_event[i] = $urandom_range(99) < percent;
                saturated_event[i] = $urandom_range(99) < percent;
            end
            chunk_out_event = $urandom_range(99) < percent;
            sequence_error_event = $urandom_range(99) < percent;
            layer_order_event = $urandom_range(99) < percent;
            size_field_event = $urandom_range(99) < percent;
            model_count();
        end
        @(posedge core_clk);
        #1;
        stop_events();
    endtask

    task automatic stop_events();
        chunk_started = '0;
        length_error_event = '0;
        rle_only_event = '0;
        saturated_event = '0;
        chunk_out_event = 1'b0;
        sequence_error_event = 1'b0;
        layer_order_event = 1'b0;
        size_field_event = 1'b0;
    endtask

    function automatic int ones(input logic [LANES-1:0] bits);
        return $countones(bits);
    endfunction

    task automatic model_count();
        model_counter[0] += ones(chunk_started);
        model_counter[1] += chunk_out_event;
        model_counter[2] += sequence_error_event;
        model_counter[3] += ones(length_error_event);
        model_counter[4] += ones(rle_only_event);
        model_counter[5] += ones(saturated_event);
        model_counter[6] += layer_order_event;
        model_counter[7] += size_field_event;
        model_sticky[0] |= sequence_error_event;
        model_sticky[1] |= (length_error_event != 0);
        model_sticky[2] |= layer_order_event;
        model_sticky[3] |= (saturated_event != 0);
    endtask

    // Let events reach the counters
    task automatic settle();
        repeat (4) @(posedge core_clk);
    endtask

    initial begin
        int seed;
        logic [31:0] data;
        logic [1:0]  response;
        logic [31:0] old_count;
        if ($value$plusargs("break=%s", break_name)) begin
            $display("Breaking check %s on purpose", break_name);
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        model_reset_registers();
        model_reset_core();

        // Start with both resets
        repeat (8) @(posedge core_clk);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        repeat (12) @(posedge core_clk);

        $display("Reset values of every address");
        read_all("reset_value");
        for (int address = 8'h40; address < 256; address += 4) begin
            read_check(8'(address), "unmapped_read");
        end
        read_check(8'h1C, "unmapped_read");

        $display("Writes and reads with random strobes and channel order");
        for (int n = 0; n < 200; n++) begin
            logic [7:0] address;
            address = 8'(4 * $urandom_range(16));
            axi_write(address | 8'($urandom_range(3)), $urandom, 4'($urandom_range(15)), "write");
            read_check(address, "read_back");
        end

        $display("Code limit range");
        for (int limit = 0; limit < 16; limit++) begin
            axi_write(CODE_LIMIT, 32'(limit), 4'b0001, "code_limit");
            read_check(CODE_LIMIT, "code_limit");
        end
        axi_write(CODE_LIMIT, 32'd3, 4'b0000, "code_limit_no_strobe");
        read_check(CODE_LIMIT, "code_limit_no_strobe");

        $display("Read-only and unmapped writes");
        axi_write(VERSION, 32'hFFFFFFFF, 4'hF, "read_only_write");
        for (int address = 8'h20; address < 8'h40; address += 4) begin
            axi_write(8'(address), 32'hFFFFFFFF, 4'hF, "read_only_write");
        end
        axi_write(8'h1C, 32'h1, 4'hF, "unmapped_write");
        axi_write(8'hF0, 32'h1, 4'hF, "unmapped_write");
        read_all("read_only_write");

        $display("Lane enable write while busy");
        busy = 1'b1;
        axi_write(LANE_ENABLE, 32'h3, 4'hF, "busy_write");
        read_check(LANE_ENABLE, "busy_write");
        read_check(STATUS, "busy_status");
        busy = 1'b0;
        axi_write(LANE_ENABLE, 32'h5, 4'hF, "idle_write");
        read_check(LANE_ENABLE, "idle_write");
        check_value("enable_output", {28'd0, lane_enable}, model_lane_enable, "lane_enable output");

        $display("Counters with simultaneous events");
        random_events(3000, 60);
        settle();
        read_all("counters");
        random_events(500, 100);
        settle();
        read_all("counters");

        $display("Sticky status and write-one-to-clear");
        for (int bit_index = 1; bit_index <= 4; bit_index++) begin
            random_events(20, 50);
            settle();
            read_check(STATUS, "sticky");
            axi_write(STATUS, 32'h1 << bit_index | 32'h101, 4'h1, "w1c");
            settle();
            read_check(STATUS, "w1c");
        end
        axi_write(STATUS, 32'h1E, 4'h0, "w1c_no_strobe");
        read_check(STATUS, "w1c_no_strobe");
        axi_write(STATUS, 32'h1E, 4'h1, "w1c");
        read_check(STATUS, "w1c");

        // An event in the clearing cycle must survive a strobe that acts once
        $display("Strobes act once");
        for (int n = 0; n < 8; n++) begin
            random_events(50, 30);
            settle();
            fork
                send_address(STATUS, 0);
                send_data(32'h1E, 4'h1, 0);
            join_none
            @(posedge cfg_clk iff (awvalid && awready));
            @(posedge core_clk);
            #1;
            sequence_error_event = 1'b1;
            length_error_event = 4'b0011;
            @(posedge core_clk);
            #1;
            stop_events();
            take_response(response);
            settle();
            model_sticky = 4'b0011;
            read_check(STATUS, "w1c_once");
            axi_write(STATUS, 32'h1E, 4'h1, "w1c");

            fork
                send_address(COUNTER_CLEAR, 0);
                send_data(32'h1, 4'h1, 0);
            join_none
            @(posedge cfg_clk iff (awvalid && awready));
            @(posedge core_clk);
            #1;
            chunk_started = 4'b1111;
            saturated_event = 4'b0101;
            @(posedge core_clk);
            #1;
            stop_events();
            take_response(response);
            settle();
            model_reset_core();
            model_counter[0] = 4;
            model_counter[5] = 2;
            model_sticky = 4'b1000;
            read_all("clear_once");
            axi_write(STATUS, 32'h1E, 4'h1, "w1c");
        end

        $display("Read and write of one register in the same cycle");
        for (int n = 0; n < 20; n++) begin
            logic [7:0]  address;
            logic [31:0] expected;
            logic [1:0]  expected_response;
            case (n % 4)
                0: address = LOQ0_GEOMETRY;
                1: address = LANE_ENABLE;
                2: address = CODE_LIMIT;
                default: address = LOQ1_GEOMETRY;
            endcase
            @(posedge cfg_clk);
            #1;
            awaddr = address;
            wdata = (n % 4 == 2) ? 32'(8 + n % 5) : $urandom;
            wstrb = 4'hF;
            araddr = address;
            awvalid = 1'b1;
            wvalid = 1'b1;
            arvalid = 1'b1;
            @(posedge cfg_clk);
            check("same_cycle_accept", awready && wready && arready, "not all channels accepted together");
            model_read(address, expected, expected_response);
            model_write(address, wdata, wstrb, expected_response);
            #1;
            awvalid = 1'b0;
            wvalid = 1'b0;
            arvalid = 1'b0;
            rready = 1'b1;
            bready = 1'b1;
            take_both(data);
            check_value("same_cycle_read", data, expected, "read beside a write");
            read_check(address, "same_cycle_after");
        end

        $display("Counter read beside a counter clear");
        random_events(100, 50);
        settle();
        model_read(CHUNKS_IN, old_count, response);
        @(posedge cfg_clk);
        #1;
        awaddr = COUNTER_CLEAR;
        wdata = 32'h1;
        wstrb = 4'h1;
        araddr = CHUNKS_IN;
        awvalid = 1'b1;
        wvalid = 1'b1;
        arvalid = 1'b1;
        @(posedge cfg_clk);
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        rready = 1'b1;
        bready = 1'b1;
        take_both(data);
        check_value("clear_same_cycle", data, old_count, "counter read beside its clear");
        model_write(COUNTER_CLEAR, 32'h1, 4'h1, response);
        read_all("clear_after");

        $display("Core reset alone");
        random_events(200, 50);
        settle();
        axi_write(LOQ0_GEOMETRY, 32'h00123456, 4'hF, "write");
        @(posedge core_clk);
        #1;
        core_rst_n = 1'b0;
        repeat (4) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        model_reset_core();
        clearing = 1'b1;
        read_all("core_reset");
        repeat (20) @(posedge core_clk);
        clearing = 1'b0;
        read_all("core_reset");

        $display("Register reset alone, with a write in flight");
        random_events(200, 50);
        settle();
        axi_write(CODE_LIMIT, 32'd9, 4'h1, "write");
        fork
            send_address(LOQ1_GEOMETRY, 0);
        join_none
        @(posedge cfg_clk iff (awvalid && awready));
        #1;
        cfg_rst_n = 1'b0;
        repeat (4) @(posedge core_clk);
        #1;
        cfg_rst_n = 1'b1;
        model_reset_registers();
        begin
            int hold_cycles;
            int ready_cycles;
            hold_cycles = 0;
            ready_cycles = 0;
            forever begin
                @(posedge core_clk);
                hold_cycles++;
                if (awready) begin
                    break;
                end
                check("reset_ready", !wready && !arready && !bvalid && !rvalid,
                      "a channel is open during the register reset");
            end
            check("reset_length", hold_cycles >= 6 && hold_cycles <= 10,
                  $sformatf("register reset ended %0d cycles after release", hold_cycles));
        end
        #1;
        wdata = 32'h1;
        wstrb = 4'hF;
        wvalid = 1'b1;
        @(posedge cfg_clk);
        check("first_cycle_write", wready, "write data not taken in the first cycle after reset");
        #1;
        wvalid = 1'b0;
        repeat (6) @(posedge cfg_clk);
        check("dropped", !bvalid, "response for a write dropped by reset");
        fork
            send_address(LOQ1_GEOMETRY, 0);
        join
        take_response(response);
        model_write(LOQ1_GEOMETRY, 32'h1, 4'hF, response);
        read_all("cfg_reset");

        $display("Reset of both domains");
        @(posedge core_clk);
        #1;
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        repeat (4) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        model_reset_registers();
        model_reset_core();
        read_all("both_reset");

        if ($test$plusargs("list_checks")) begin
            foreach (checks_seen[check_name]) begin
                $display("CHECK %s", check_name);
            end
        end
        if (errors == 0) begin
            $display("PASS config_registers");
        end else begin
            $display("FAIL config_registers (%0d errors)", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #(200_000_000);
        $display("FAIL config_registers (watchdog)");
        $finish;
    end

endmodule
