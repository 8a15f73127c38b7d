// Table builder testbench

module tb_table_builder;

    parameter int CONTEXTS = 3;

    localparam int WORDS = CONTEXTS * 64;
    localparam int RECORD = 2 + 2 * WORDS;
    localparam int TIMEOUT = 8000;

    // Clock and reset
    logic clk = 1'b0;
    logic rst = 1'b1;
    longint cycle = 0;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Builder ports
    logic        start = 1'b0;
    logic [3:0]  limit = 4'd12;
    logic        busy;
    logic        done;
    logic [23:0] payload_bits;
    logic        read_enable;
    logic [7:0]  read_address;
    logic [63:0] read_data;
    logic        write_enable;
    logic [7:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    table_builder #(
        .CONTEXTS(CONTEXTS)
    ) dut (
        .clk          (clk),
        .rst          (rst),
        .start        (start),
        .limit        (limit),
        .busy         (busy),
        .done         (done),
        .payload_bits (payload_bits),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (read_data),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   (write_data),
        .write_mask   (write_mask)
    );

    // Bin memory: old data on a read of the word being written, noise when not read
    logic [63:0] memory [256];
    int access_errors = 0;

    function automatic bit word_exists(input logic [7:0] address);
        if (int'(address[7:6]) >= CONTEXTS) begin
            return 1'b0;
        end
        return !(CONTEXTS == 2 && address[7:6] == 2'd1 && address[5]);
    endfunction

    always @(posedge clk) begin
        if (read_enable) begin
            read_data <= memory[read_address];
        end else begin
            read_data <= {$urandom, $urandom};
        end
        if (write_enable) begin
            memory[write_address] <= (memory[write_address] & ~write_mask) | (write_data & write_mask);
        end
        if ((read_enable && !word_exists(read_address)) || (write_enable && !word_exists(write_address))) begin
            if (access_errors < 5) begin
                $display("  access outside the bins: read %0d at %02x, write %0d at %02x",
                         read_enable, read_address, write_enable, write_address);
            end
            access_errors++;
        end
        if ((read_enable || write_enable) && !busy) begin
            access_errors++;
        end
    end

    // Count cycles in which a merge waits for a node or a leaf run
    int merge_stalls = 0;
    int queue_stalls = 0;

    always @(posedge clk) begin
        if ((dut.state.name() == "MERGE") && !dut.merge_fire) begin
            merge_stalls++;
            if (dut.queue_stall) begin
                queue_stalls++;
            end
        end
    end

    // Cycles spent in each state during the current case
    int state_cycles [string];

    always @(posedge clk) begin
        if (busy) begin
            state_cycles[dut.state.name()] = state_cycles[dut.state.name()] + 1;
        end
    end

    // Vectors and case names
    logic [63:0] vectors [1 << 17];
    string vector_file;
    string name_file;
    string names [$];

    initial begin
        int cases;
        int passed;
        int failed;
        int handle;
        string line;
        longint worst_cycles;
        int worst_case;
        int worst_states [string];
        int limit_cycles;
        int limit_case;

        passed = 0;
        failed = 0;
        worst_cycles = 0;
        worst_case = 0;
        limit_cycles = 0;
        limit_case = 0;

        if (!$value$plusargs("vectors=%s", vector_file)) begin
            $fatal(1, "no +vectors= given");
        end
        if (!$value$plusargs("names=%s", name_file)) begin
            name_file = "";
        end
        $readmemh(vector_file, vectors);
        cases = int'(vectors[0]);
        handle = 0;
        if (name_file != "") begin
            handle = $fopen(name_file, "r");
        end
        while (handle != 0 && !$feof(handle)) begin
            if ($fgets(line, handle) > 0) begin
                names.push_back(line.substr(0, line.len() - 2));
            end
        end
        $display("table builder, %0d contexts: %0d cases from %s", CONTEXTS, cases, vector_file);

        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);

        for (int index = 0; index < cases; index++) begin
            int base;
            int mismatches;
            longint started;
            longint cycles;
            int done_pulses;
            int errors_before;
            bit ok;
            string name;

            mismatches = 0;
            done_pulses = 0;
            base = 1 + index * RECORD;
            name = (index < names.size()) ? names[index] : $sformatf("case %0d", index);

            // Load counts and start
            for (int w = 0; w < 256; w++) begin
                memory[w] = (w < WORDS) ? vectors[base + 2 + w] : 64'd0;
            end
            limit <= vectors[base][3:0];
            errors_before = access_errors;
            state_cycles.delete();
            @(posedge clk);
            start <= 1'b1;
            started = cycle;
            @(posedge clk);
            start <= 1'b0;

            // Wait for done
            while (!done && cycle - started < longint'(TIMEOUT)) begin
                @(posedge clk);
            end
            cycles = cycle - started;
            while (done) begin
                done_pulses++;
                @(posedge clk);
            end
            @(posedge clk);

            // Compare every word and the payload size
            for (int w = 0; w < WORDS; w++) begin
                if (memory[w] !== vectors[base + 2 + WORDS + w]) begin
                    if (mismatches < 4) begin
                        $display("    word %0d.%0d: got %016x, expected %016x",
                                 w / 64, w % 64, memory[w], vectors[base + 2 + WORDS + w]);
                    end
                    mismatches++;
                end
            end
            ok = (mismatches == 0) && (done_pulses == 1) && !busy && (access_errors == errors_before) &&
                 (payload_bits == vectors[base + 1][23:0]);
            if (payload_bits != vectors[base + 1][23:0]) begin
                $display("    payload_bits %0d, expected %0d", payload_bits, vectors[base + 1][23:0]);
            end
            if (done_pulses != 1) begin
                $display("    done high for %0d cycles after %0d cycles", done_pulses, cycles);
            end
            $display("  %-4s %4d cycles  %s", ok ? "ok" : "FAIL", cycles, name);
            if (ok) begin
                passed++;
            end else begin
                failed++;
            end
            if (cycles > worst_cycles) begin
                worst_cycles = cycles;
                worst_case = index;
                worst_states = state_cycles;
            end
            if (state_cycles.exists("LIMIT") && (state_cycles["LIMIT"] > limit_cycles)) begin
                limit_cycles = state_cycles["LIMIT"];
                limit_case = index;
            end
        end

        $display("worst case %0d cycles (%s)", worst_cycles,
                 (worst_case < names.size()) ? names[worst_case] : "");
        begin
            string line_out;
            string state_name;
            line_out = "  cycles by state:";
            if (worst_states.first(state_name) != 0) begin
                do begin
                    line_out = {line_out, $sformatf(" %s %0d", state_name, worst_states[state_name])};
                end while (worst_states.next(state_name) != 0);
            end
            $display("%s", line_out);
        end
        $display("most length-limit cycles %0d (%s)", limit_cycles,
                 (limit_case < names.size()) ? names[limit_case] : "");
        $display("merge stalls %0d (%0d waiting for a node), access errors %0d",
                 merge_stalls, queue_stalls, access_errors);
        $display("%0d passed, %0d failed", passed, failed);
        $display("%s", (failed == 0) ? "PASS" : "FAIL");
        $finish;
    end

endmodule
