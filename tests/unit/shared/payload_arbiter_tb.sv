// Payload arbiter testbench

`timescale 1ps / 1ps

module payload_arbiter_tb #(
    parameter int LANES = 4
);

    localparam int HALF = 555;
    localparam int MAX_CHUNKS = 8192;
    localparam int FIELD = LANES;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic [LANES-1:0] lane_enable;
    logic size_ready = 1'b1;

    logic [LANES-1:0]        lane_head_valid;
    logic [LANES-1:0][31:0]  lane_head_tag;
    logic [LANES-1:0]        lane_head_ready;
    logic [LANES-1:0]        lane_grant;
    logic [LANES-1:0]        lane_beat_valid;
    logic [LANES-1:0]        lane_beat_ready;
    logic [LANES-1:0][127:0] lane_beat_data;
    logic [LANES-1:0][15:0]  lane_beat_keep;
    logic [LANES-1:0]        lane_beat_last;

    logic         field_head_valid;
    logic         field_head_ready;
    logic         field_grant;
    logic         field_beat_valid;
    logic         field_beat_ready;
    logic [127:0] field_beat_data;
    logic [15:0]  field_beat_keep;
    logic         field_beat_last;

    logic [127:0] payload_tdata;
    logic [15:0]  payload_tkeep;
    logic         payload_tvalid;
    logic         payload_tlast;
    logic         payload_tready = 1'b1;

    logic         chunk_done;
    logic [15:0]  chunk_bytes;
    logic [31:0]  chunk_tag;
    logic         chunk_out_event;
    logic         sequence_error_event;
    logic         size_field_event;
    logic         busy;

    int    errors = 0;
    string break_name = "";

    always #HALF clk = ~clk;

    payload_arbiter #(
        .LANES(LANES)
    ) dut (
        .clk                 (clk),
        .rst                 (rst),
        .lane_enable         (lane_enable),
        .size_ready          (size_ready),
        .lane_head_valid     (lane_head_valid),
        .lane_head_tag       (lane_head_tag),
        .lane_head_ready     (lane_head_ready),
        .lane_grant          (lane_grant),
        .lane_beat_valid     (lane_beat_valid),
        .lane_beat_ready     (lane_beat_ready),
        .lane_beat_data      (lane_beat_data),
        .lane_beat_keep      (lane_beat_keep),
        .lane_beat_last      (lane_beat_last),
        .field_head_valid    (field_head_valid),
        .field_head_ready    (field_head_ready),
        .field_grant         (field_grant),
        .field_beat_valid    (field_beat_valid),
        .field_beat_ready    (field_beat_ready),
        .field_beat_data     (field_beat_data),
        .field_beat_keep     (field_beat_keep),
        .field_beat_last     (field_beat_last),
        .payload_tdata       (payload_tdata),
        .payload_tkeep       (payload_tkeep),
        .payload_tvalid      (payload_tvalid),
        .payload_tlast       (payload_tlast),
        .payload_tready      (payload_tready),
        .chunk_done          (chunk_done),
        .chunk_bytes         (chunk_bytes),
        .chunk_tag           (chunk_tag),
        .chunk_out_event     (chunk_out_event),
        .sequence_error_event(sequence_error_event),
        .size_field_event    (size_field_event),
        .busy                (busy)
    );

    // Record a check result
    bit checks_seen [string];

    task automatic report(input string name, input bit ok, input string text);
        checks_seen[name] = 1'b1;
        if (!ok) begin
            errors++;
            if (errors <= 20) begin
                $display("  FAIL %s: %s at cycle %0d", name, text, cycle);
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

    task automatic check_value(input string name, input longint actual, input longint expected, input string text);
        if (name == break_name) begin
            expected = expected + 1;
        end
        report(name, actual == expected, $sformatf("%s is %0d, expected %0d", text, actual, expected));
    endtask

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Chunk table: lanes 0..LANES-1, FIELD for size fields
    int          chunk_count = 0;
    int          chunk_lane [MAX_CHUNKS];
    logic [31:0] chunk_tag_of [MAX_CHUNKS];
    int          chunk_beats [MAX_CHUNKS];
    int          chunk_tail [MAX_CHUNKS];
    int          chunk_kind [MAX_CHUNKS];
    int          chunk_appear [MAX_CHUNKS];
    int          chunk_ready_delay [MAX_CHUNKS];

    // Source queues and the expected output
    int queue [LANES+1][MAX_CHUNKS];
    int queue_head [LANES+1];
    int queue_tail [LANES+1];
    int expected_id [$];
    bit expected_error [$];

    // Source behaviour
    int valid_percent = 100;
    int ready_percent = 100;

    // Add a chunk to a source queue
    task automatic add_chunk(input int lane, input int sequence_number, input int appear);
        int id;
        id = chunk_count;
        chunk_count++;
        chunk_lane[id] = lane;
        chunk_tag_of[id] = {3'd0, 1'b0, 9'd0, 7'($urandom_range(127)), 12'(sequence_number)};
        chunk_beats[id] = $urandom_range(2, 7);
        chunk_tail[id] = $urandom_range(1, 16);
        chunk_kind[id] = (lane == FIELD) ? 2 : $urandom_range(1);
        chunk_appear[id] = appear;
        chunk_ready_delay[id] = $urandom_range(12);
        queue[lane][queue_tail[lane]] = id;
        queue_tail[lane]++;
    endtask

    // Beat content of a chunk
    function automatic logic [127:0] beat_word(input int id, input int beat);
        logic [127:0] word;
        word = {16'(id), 16'(beat), 16'(chunk_lane[id]), 16'hA5C3, 64'(chunk_tag_of[id]) ^ 64'(beat << 40)};
        if (beat == 0) begin
            word[31:0] = chunk_tag_of[id];
            word[33:32] = 2'(chunk_kind[id]);
            word[39:34] = 6'd0;
        end
        return word;
    endfunction

    function automatic logic [15:0] beat_keep_of(input int id, input int beat);
        if (beat == chunk_beats[id] - 1) begin
            return 16'((32'd1 << chunk_tail[id]) - 1);
        end
        return 16'hFFFF;
    endfunction

    // Lane and size unit stand-ins
    int  position [LANES+1];
    bit  sending [LANES+1];
    bit  grant_before [LANES+1];
    bit  head_now [LANES+1];
    bit  ready_now [LANES+1];
    int  head_since [LANES+1];
    logic [LANES:0]        source_head_valid;
    logic [LANES:0][31:0]  source_head_tag;
    logic [LANES:0]        source_head_ready;
    logic [LANES:0]        source_grant;
    logic [LANES:0]        source_valid;
    logic [LANES:0]        source_ready;
    logic [LANES:0][127:0] source_data;
    logic [LANES:0][15:0]  source_keep;
    logic [LANES:0]        source_last;

    assign lane_head_valid = source_head_valid[LANES-1:0];
    assign lane_head_tag = source_head_tag[LANES-1:0];
    assign lane_head_ready = source_head_ready[LANES-1:0];
    assign lane_beat_valid = source_valid[LANES-1:0];
    assign lane_beat_data = source_data[LANES-1:0];
    assign lane_beat_keep = source_keep[LANES-1:0];
    assign lane_beat_last = source_last[LANES-1:0];
    assign source_grant = {field_grant, lane_grant};
    assign source_ready = {field_beat_ready, lane_beat_ready};
    assign field_head_valid = source_head_valid[FIELD];
    assign field_head_ready = source_head_ready[FIELD];
    assign field_beat_valid = source_valid[FIELD];
    assign field_beat_data = source_data[FIELD];
    assign field_beat_keep = source_keep[FIELD];
    assign field_beat_last = source_last[FIELD];

    always @(posedge clk) begin
        for (int s = 0; s <= LANES; s++) begin
            int id;
            bit taken;
            bit finished;
            taken = source_valid[s] && source_ready[s];
            finished = taken && source_last[s];
            if (rst) begin
                position[s] = 0;
                sending[s] = 1'b0;
                head_since[s] = 0;
            end
            if (taken) begin
                position[s]++;
            end
            if (finished) begin
                queue_head[s]++;
                position[s] = 0;
                sending[s] = 1'b0;
                head_since[s] = cycle;
            end
            if (source_grant[s] && !grant_before[s] && !rst) begin
                check("grant_ready", source_head_ready[s] === 1'b1, $sformatf("grant to source %0d without a ready head", s));
                sending[s] = 1'b1;
            end
            if (finished) begin
                grant_before[s] = 1'b1;
            end else begin
                grant_before[s] = source_grant[s];
            end
            head_now[s] = !rst && queue_tail[s] > queue_head[s] && cycle >= chunk_appear[queue[s][queue_head[s]]];
            id = head_now[s] ? queue[s][queue_head[s]] : 0;
            ready_now[s] = head_now[s] && cycle >= chunk_appear[id] + chunk_ready_delay[id] && cycle > head_since[s] + 1;
            source_head_valid[s] <= head_now[s];
            source_head_tag[s] <= head_now[s] ? chunk_tag_of[id] : 32'hDEAD0000 | 32'(s);
            source_head_ready[s] <= ready_now[s];
            if (!(source_valid[s] && !source_ready[s])) begin
                if (sending[s] && head_now[s] && $urandom_range(99) < valid_percent) begin
                    source_valid[s] <= 1'b1;
                    source_data[s] <= beat_word(id, position[s]);
                    source_keep[s] <= beat_keep_of(id, position[s]);
                    source_last[s] <= position[s] == chunk_beats[id] - 1;
                end else begin
                    source_valid[s] <= 1'b0;
                    source_data[s] <= {4{$urandom}};
                end
            end
        end
    end

    // Grants must drop after the last beat
    always @(posedge clk) begin
        for (int s = 0; s <= LANES; s++) begin
            if (!rst && source_valid[s] && source_ready[s] && source_last[s]) begin
                @(posedge clk);
                check("grant_drop", source_grant[s] == 1'b0, $sformatf("grant of source %0d held after the last beat", s));
            end
        end
    end

    // No lane chunk starts while a size field waits
    always @(posedge clk) begin
        if (!rst && field_head_ready && !field_grant) begin
            #1;
            check("field_first", lane_grant == '0 || lane_grant === lane_grant_before,
                  "a lane chunk started ahead of a ready size field");
        end
    end

    logic [LANES-1:0] lane_grant_before;

    always @(posedge clk) begin
        lane_grant_before <= lane_grant;
    end

    // No lane chunk starts while the size unit cannot take its size
    always @(posedge clk) begin
        if (!rst && !size_ready) begin
            #1;
            check("size_ready", (lane_grant & ~lane_grant_before) == '0, "a lane chunk started without size_ready");
        end
    end

    // Payload port monitor
    int   out_index = 0;
    int   out_beat = 0;
    int   out_id = -1;
    int   lane_chunks_out = 0;
    int   error_events = 0;
    int   expected_errors = 0;
    int   field_events = 0;
    int   fields_out = 0;
    int   bytes_so_far = 0;
    logic stalled = 1'b0;
    logic [144:0] stalled_beat;

    always @(posedge clk) begin
        if (!rst) begin
            if (stalled) begin
                check("stable", payload_tvalid && {payload_tlast, payload_tkeep, payload_tdata} == stalled_beat,
                      "payload beat changed while stalled");
            end
            stalled = payload_tvalid && !payload_tready;
            stalled_beat = {payload_tlast, payload_tkeep, payload_tdata};
            error_events += sequence_error_event;
            field_events += size_field_event;
            if (payload_tvalid && payload_tready) begin
                check_beat();
            end else begin
                check("done_idle", !chunk_done && !chunk_out_event && !size_field_event, "event without a last beat");
            end
        end
    end

    // Check one accepted payload beat
    task automatic check_beat();
        logic [127:0] expected_word;
        bit error_bit;
        if (out_beat == 0) begin
            out_id = payload_tdata[127:112];
            if (chunk_lane[out_id] != FIELD) begin
                if (out_index < expected_id.size()) begin
                    check_value("order", payload_tdata[11:0], chunk_tag_of[expected_id[out_index]][11:0],
                                $sformatf("sequence number of chunk %0d", out_index));
                    check_value("order_lane", chunk_lane[out_id], chunk_lane[expected_id[out_index]],
                                $sformatf("lane of chunk %0d", out_index));
                    error_bit = expected_error[out_index];
                end else begin
                    check("extra", 1'b0, $sformatf("chunk %0d beyond the expected %0d", out_index, expected_id.size()));
                    error_bit = 1'b0;
                end
                check_value("error_bit", payload_tdata[36], error_bit, $sformatf("header bit 36 of chunk %0d", out_index));
                expected_errors += error_bit;
            end else begin
                check_value("field_error_bit", payload_tdata[36], 0, "header bit 36 of a size field");
            end
            bytes_so_far = 0;
        end
        expected_word = beat_word(out_id, out_beat);
        expected_word[36] = payload_tdata[36];
        check("data", payload_tdata == expected_word, $sformatf("beat %0d of chunk id %0d", out_beat, out_id));
        check_value("keep", payload_tkeep, beat_keep_of(out_id, out_beat), "tkeep");
        check_value("last", payload_tlast, out_beat == chunk_beats[out_id] - 1, "tlast");
        bytes_so_far += $countones(payload_tkeep);
        if (payload_tlast) begin
            if (chunk_lane[out_id] == FIELD) begin
                check("field_done", !chunk_done && size_field_event && !chunk_out_event, "size field events");
                fields_out++;
            end else begin
                check("chunk_done", chunk_done && chunk_out_event && !size_field_event, "lane chunk events");
                check_value("bytes", chunk_bytes, bytes_so_far, "chunk bytes");
                check_value("tag", chunk_tag, chunk_tag_of[out_id], "chunk tag");
                out_index++;
                lane_chunks_out++;
            end
            out_beat = 0;
        end else begin
            check("done_early", !chunk_done && !size_field_event, "chunk done before the last beat");
            out_beat++;
        end
    endtask

    // Predict the order from the chunk-order rules
    task automatic predict(input logic [11:0] first_expected, input logic [LANES-1:0] enable,
                           output logic [11:0] next_expected);
        int front [LANES];
        int rotation;
        logic [11:0] expected;
        for (int i = 0; i < LANES; i++) begin
            front[i] = queue_head[i];
        end
        expected = first_expected;
        rotation = 0;
        while (rotation < LANES && !enable[rotation]) begin
            rotation++;
        end
        forever begin
            int take;
            bit error;
            bit all_present;
            take = -1;
            error = 1'b0;
            all_present = 1'b1;
            for (int i = 0; i < LANES; i++) begin
                if (enable[i] && front[i] == queue_tail[i]) begin
                    all_present = 1'b0;
                end
            end
            if (rotation >= LANES || front[rotation] == queue_tail[rotation]) begin
                break;
            end
            if (chunk_tag_of[queue[rotation][front[rotation]]][11:0] == expected) begin
                take = rotation;
            end else begin
                error = 1'b1;
                for (int i = LANES - 1; i >= 0; i--) begin
                    if (enable[i] && front[i] < queue_tail[i] && chunk_tag_of[queue[i][front[i]]][11:0] == expected) begin
                        take = i;
                    end
                end
                if (take < 0 && all_present) begin
                    logic [11:0] best;
                    best = 12'hFFF;
                    for (int i = 0; i < LANES; i++) begin
                        logic [11:0] distance;
                        if (enable[i]) begin
                            distance = chunk_tag_of[queue[i][front[i]]][11:0] - expected;
                            if (take < 0 || distance < best) begin
                                best = distance;
                                take = i;
                            end
                        end
                    end
                end
            end
            if (take < 0) begin
                break;
            end
            expected_id.push_back(queue[take][front[take]]);
            expected_error.push_back(error);
            expected = chunk_tag_of[queue[take][front[take]]][11:0] + 12'd1;
            front[take]++;
            rotation = take;
            do begin
                rotation = (rotation + 1) % LANES;
            end while (!enable[rotation]);
        end
        next_expected = expected;
    endtask

    // Run until the expected chunks are out and the arbiter rests
    task automatic drain(input string name, input int limit);
        int waited;
        waited = 0;
        while ((out_index < expected_id.size() || busy || queue_tail[FIELD] > queue_head[FIELD]) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        repeat (60) @(posedge clk);
        check_value({name, "_count"}, out_index, expected_id.size(), "lane chunks sent");
        check("idle", !busy && !payload_tvalid, "arbiter busy at the end");
        check_value({name, "_errors"}, error_events, expected_errors, "sequence error events");
        $display("  %0d lane chunks, %0d size fields, %0d sequence errors", out_index, fields_out, error_events);
    endtask

    // Start a scenario from reset
    task automatic restart(input logic [LANES-1:0] enable);
        @(posedge clk);
        #1;
        rst = 1'b1;
        lane_enable = enable;
        for (int s = 0; s <= LANES; s++) begin
            queue_head[s] = 0;
            queue_tail[s] = 0;
        end
        expected_id.delete();
        expected_error.delete();
        out_index = 0;
        out_beat = 0;
        error_events = 0;
        expected_errors = 0;
        field_events = 0;
        fields_out = 0;
        repeat (3) @(posedge clk);
        #1;
        rst = 1'b0;
    endtask

    // Offer size fields at random times
    task automatic offer_fields(input int count, input int spacing);
        for (int n = 0; n < count; n++) begin
            repeat ($urandom_range(spacing)) @(posedge clk);
            add_chunk(FIELD, 0, cycle + 1);
        end
    endtask

    // Toggle the backpressure inputs
    bit random_ports = 1'b0;

    always @(posedge clk) begin
        if (random_ports) begin
            payload_tready <= $urandom_range(99) < ready_percent;
            size_ready <= $urandom_range(99) < 90;
        end else begin
            payload_tready <= 1'b1;
            size_ready <= 1'b1;
        end
    end

    initial begin
        int seed;
        logic [11:0] next_expected;
        logic [LANES-1:0] three;
        if ($value$plusargs("break=%s", break_name)) begin
            $display("Breaking check %s on purpose", break_name);
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        for (int s = 0; s <= LANES; s++) begin
            source_valid[s] = 1'b0;
            source_head_valid[s] = 1'b0;
            source_head_ready[s] = 1'b0;
            grant_before[s] = 1'b0;
        end

        // Lanes in order with random timing and size fields
        $display("In order, %0d lanes, random timing, backpressure and size fields", LANES);
        restart('1);
        random_ports = 1'b1;
        valid_percent = 80;
        ready_percent = 70;
        for (int s = 0; s < 64; s++) begin
            add_chunk(s % LANES, s, cycle + s * 6 + $urandom_range(40));
        end
        predict(12'd0, '1, next_expected);
        offer_fields(4, 120);
        drain("in_order", 20000);
        random_ports = 1'b0;
        valid_percent = 100;
        ready_percent = 100;

        // Two neighbouring chunks on swapped lanes
        $display("Swapped lanes");
        restart('1);
        for (int s = 0; s < 24; s++) begin
            int lane;
            lane = s % LANES;
            if (s == 5) begin
                lane = 6 % LANES;
            end else if (s == 6) begin
                lane = 5 % LANES;
            end
            add_chunk(lane, s, 0);
        end
        predict(12'd0, '1, next_expected);
        drain("swapped", 20000);

        // One sequence number missing
        $display("Missing sequence number");
        restart('1);
        for (int s = 0; s < 24; s++) begin
            add_chunk(s % LANES, s < 9 ? s : s + 1, 0);
        end
        predict(12'd0, '1, next_expected);
        drain("missing", 20000);

        // Random numbers near the expected one, with ties
        $display("Scrambled sequence numbers");
        for (int round = 0; round < 6; round++) begin
            restart('1);
            for (int s = 0; s < 16; s++) begin
                add_chunk(s % LANES, $urandom_range(12), 0);
            end
            predict(12'd0, '1, next_expected);
            drain("scrambled", 20000);
        end

        // Three lanes across the wrap of the sequence number
        $display("Three enabled lanes across 4,095 to 0");
        three = (LANES == 3) ? 3'b111 : 4'b1011;
        restart(three);
        random_ports = 1'b1;
        ready_percent = 90;
        begin
            int lane;
            lane = 0;
            for (int s = 0; s < 4110; s++) begin
                add_chunk(lane, s % 4096, 0);
                do begin
                    lane = (lane + 1) % LANES;
                end while (!three[lane]);
            end
        end
        predict(12'd0, three, next_expected);
        drain("wrap", 400000);
        random_ports = 1'b0;

        // New enables restart the rotation at the lowest enabled lane
        $display("Change of lane enables");
        lane_enable = (LANES == 3) ? 3'b110 : 4'b0110;
        repeat (8) @(posedge clk);
        expected_id.delete();
        expected_error.delete();
        out_index = 0;
        error_events = 0;
        expected_errors = 0;
        begin
            int lane;
            lane = 1;
            for (int s = 0; s < 12; s++) begin
                add_chunk(lane, (4110 + s) % 4096, 0);
                lane = (lane == 1) ? 2 : 1;
            end
        end
        predict(next_expected, lane_enable, next_expected);
        drain("enables", 20000);

        if ($test$plusargs("list_checks")) begin
            foreach (checks_seen[check_name]) begin
                $display("CHECK %s", check_name);
            end
        end
        if (errors == 0) begin
            $display("PASS payload_arbiter");
        end else begin
            $display("FAIL payload_arbiter (%0d errors)", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #(2_000_000_000);
        $display("FAIL payload_arbiter (watchdog)");
        $finish;
    end

endmodule
