// Encoder lane testbench

module tb_encoder_lane;

    // Clock and reset
    logic clk = 1'b0;
    logic rst = 1'b1;
    longint cycle = 0;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Lane ports
    logic         enable = 1'b1;
    logic [3:0]   code_limit = 4'd12;
    logic [21:0]  geometry_loq0 = 22'h37FF0E;
    logic [21:0]  geometry_loq1 = 22'h1B7E87;
    logic [15:0]  coef_tdata = 16'd0;
    logic         coef_tvalid = 1'b0;
    logic         coef_tready;
    logic         coef_tlast = 1'b0;
    logic [31:0]  coef_tuser = 32'd0;
    logic         head_valid;
    logic [31:0]  head_tag;
    logic         head_ready;
    logic         grant = 1'b0;
    logic         beat_valid;
    logic         beat_ready = 1'b0;
    logic [127:0] beat_data;
    logic [15:0]  beat_keep;
    logic         beat_last;
    logic         busy;
    logic         clearing;
    logic         chunk_started;
    logic         length_error_event;
    logic         rle_only_event;
    logic         saturated_event;

    encoder_lane dut (
        .clk               (clk),
        .rst               (rst),
        .scan_enable       (1'b0),
        .enable            (enable),
        .code_limit        (code_limit),
        .geometry_loq0     (geometry_loq0),
        .geometry_loq1     (geometry_loq1),
        .coef_tdata        (coef_tdata),
        .coef_tvalid       (coef_tvalid),
        .coef_tready       (coef_tready),
        .coef_tlast        (coef_tlast),
        .coef_tuser        (coef_tuser),
        .head_valid        (head_valid),
        .head_tag          (head_tag),
        .head_ready        (head_ready),
        .grant             (grant),
        .beat_valid        (beat_valid),
        .beat_ready        (beat_ready),
        .beat_data         (beat_data),
        .beat_keep         (beat_keep),
        .beat_last         (beat_last),
        .busy              (busy),
        .clearing          (clearing),
        .chunk_started     (chunk_started),
        .length_error_event(length_error_event),
        .rle_only_event    (rle_only_event),
        .saturated_event   (saturated_event)
    );

    // Case data
    logic [15:0]  input_data [$];
    logic         input_last [$];
    logic [31:0]  input_user [$];
    int           event_beat [$];
    string        event_kind [$];
    logic [31:0]  event_first [$];
    logic [31:0]  event_second [$];
    logic [31:0]  event_third [$];
    logic [31:0]  event_fourth [$];
    logic [31:0]  chunk_tag [$];
    int           chunk_beats [$];
    int           chunk_kind [$];
    int           chunk_error [$];
    int           chunk_symbol_count [$];
    int           chunk_first [$];
    logic [127:0] expected_data [$];
    logic [15:0]  expected_keep [$];
    logic         expected_last [$];
    logic [127:0] ring_words [$];
    int           bin_counts [$];
    int           total_chunks;
    int           total_length_errors;
    int           total_rle;
    int           total_saturated;
    int           errors = 0;
    int           corrupt_chunk = -1;

    // Read the case files
    task automatic read_cases(input string folder);
        int    fd;
        int    code;
        string token;
        logic [127:0] a;
        logic [31:0] b;
        logic [31:0] c;
        logic [31:0] d;
        int    count;

        fd = $fopen({folder, "/inputs.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/inputs.txt", folder);
        while ($fscanf(fd, "%s", token) == 1) begin
            if (token == "B") begin
                code = $fscanf(fd, "%h %h %h", b, c, d);
                input_data.push_back(b[15:0]);
                input_last.push_back(c[0]);
                input_user.push_back(d);
            end else if (token == "E") begin
                break;
            end else begin
                logic [31:0] values [4];
                values = '{0, 0, 0, 0};
                if (token == "S") begin
                    code = $fscanf(fd, "%d %d %d %d", values[0], values[1], values[2], values[3]);
                end else if (token == "C" || token == "G") begin
                    code = $fscanf(fd, "%h %h %h", values[0], values[1], values[2]);
                end else begin
                    code = $fscanf(fd, "%d", values[0]);
                end
                event_beat.push_back(input_data.size());
                event_kind.push_back(token);
                event_first.push_back(values[0]);
                event_second.push_back(values[1]);
                event_third.push_back(values[2]);
                event_fourth.push_back(values[3]);
            end
        end
        $fclose(fd);

        fd = $fopen({folder, "/expected.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/expected.txt", folder);
        while ($fscanf(fd, "%s", token) == 1) begin
            if (token == "H") begin
                int beats;
                int kind;
                int error;
                int symbols;
                code = $fscanf(fd, "%h %d %d %d %d", b, beats, kind, error, symbols);
                chunk_tag.push_back(b);
                chunk_beats.push_back(beats);
                chunk_kind.push_back(kind);
                chunk_error.push_back(error);
                chunk_symbol_count.push_back(symbols);
                chunk_first.push_back(expected_data.size());
            end else if (token == "D") begin
                code = $fscanf(fd, "%h %h %h", a, b, c);
                expected_data.push_back(a);
                expected_keep.push_back(b[15:0]);
                expected_last.push_back(c[0]);
            end else if (token == "T") begin
                code = $fscanf(fd, "%d %d %d %d", total_chunks, total_length_errors, total_rle, total_saturated);
            end
        end
        $fclose(fd);

        fd = $fopen({folder, "/symbols.txt"}, "r");
        while ($fscanf(fd, "%s", token) == 1) begin
            if (token == "W") begin
                code = $fscanf(fd, "%d", count);
                for (int i = 0; i < count; i++) begin
                    code = $fscanf(fd, "%h", a);
                    ring_words.push_back(a);
                end
            end
        end
        $fclose(fd);

        fd = $fopen({folder, "/counts.txt"}, "r");
        while ($fscanf(fd, "%s", token) == 1) begin
            if (token == "K") begin
                int base;
                code = $fscanf(fd, "%d", count);
                base = bin_counts.size();
                for (int i = 0; i < 768; i++) bin_counts.push_back(0);
                for (int i = 0; i < count; i++) begin
                    int bin;
                    int value;
                    code = $fscanf(fd, "%h %h", bin, value);
                    bin_counts[base + bin] = value;
                end
            end
        end
        $fclose(fd);
    endtask

    // Output-side state
    int     out_chunk = 0;
    int     out_beat = 0;
    int     grant_wait = 0;
    logic   wait_armed = 1'b0;
    logic   mask_error_bit [$];
    longint last_activity = 0;

    // Settings that the cases change on the way
    int ready_percent = 100;
    int grant_delay_max = 0;
    int grant_delay_min = 0;
    int gap_percent = 0;
    int ring_expected = 0;
    int read_cap = 0;
    logic read_capped = 1'b0;

    // Measurement state
    logic    measuring = 1'b0;
    longint  measure_first = -1;
    longint  measure_last = 0;
    longint  measure_beats = 0;
    int      latency_build = -1;
    logic    latency_armed = 1'b0;
    longint  latency_last_coefficient = 0;
    longint  latency_build_start = 0;
    longint  latency_build_done = 0;
    int      builds_started = 0;
    int      builds_done = 0;

    // Lane clock edges, to see the gate close
    longint lane_edges = 0;
    longint disable_edges = 0;
    int     disable_left = 0;
    logic   disabled_done = 1'b0;

    always @(posedge dut.lane_clock) begin
        lane_edges++;
    end

    // Chunk timeline, by sequence number
    longint first_coefficient [4096];
    longint last_coefficient [4096];
    longint built_at [4096];
    longint granted_at [4096];
    longint ended_at [4096];
    int     symbols_of [4096];
    int     input_chunks = 0;
    int     window_delay = 0;
    int     window_first_chunk = 0;
    int     window_firsts [$];
    int     window_lasts [$];
    int     window_delays [$];
    longint window_beats [$];
    longint window_cycles [$];

    always @(posedge clk) begin
        if (dut.builder_done) built_at[dut.record_tag[dut.build_record][11:0]] = cycle;
        if (dut.output_start) granted_at[head_tag[11:0]] = cycle;
        if (dut.output_end) ended_at[head_tag[11:0]] = cycle;
    end

    // Print the rate of a window once its chunks have been sent
    always @(posedge clk) begin
        if (window_lasts.size() > 0 && out_chunk > window_lasts[0]) begin
            int first;
            int last;
            first = window_firsts.pop_front();
            last = window_lasts.pop_front();
            $display("FIGURE lane_coefficients_per_cycle %0.4f (arbiter wait %0d: %0d coefficients in %0d cycles)",
                     real'(window_beats[0]) / real'(window_cycles[0]), window_delays[0], window_beats[0],
                     window_cycles[0]);
            void'(window_beats.pop_front());
            void'(window_cycles.pop_front());
            void'(window_delays.pop_front());
            $display("  chunk symbols  build   wait   send  margin");
            for (int n = first; n <= last; n++) begin
                if (n + 2 <= last) begin
                    $display("  %5d %7d %6d %6d %6d  %6d", n, chunk_symbol_count[n], built_at[n] - last_coefficient[n],
                             granted_at[n] - built_at[n], ended_at[n] - granted_at[n],
                             first_coefficient[n + 2] - (ended_at[n] + 129));
                end else begin
                    $display("  %5d %7d %6d %6d %6d", n, chunk_symbol_count[n], built_at[n] - last_coefficient[n],
                             granted_at[n] - built_at[n], ended_at[n] - granted_at[n]);
                end
            end
        end
    end

    // Drive coefficient beats
    int   beat_index = 0;
    int   event_index = 0;
    int   gap_left = 0;
    logic started = 1'b0;

    always @(posedge clk) begin
        if (started) begin
            int index;
            logic events_done;
            // Declared here, not in the loop below: Icarus 13 jumps back into a loop
            // body that declares its own variable after a break, without advancing time.
            logic [31:0] values [4];

            index = beat_index;
            if (coef_tvalid && coef_tready) begin
                if (measuring) begin
                    if (measure_first < 0) measure_first = cycle;
                    measure_last = cycle;
                    measure_beats++;
                end
                if (coef_tlast) begin
                    last_coefficient[input_chunks % 4096] = cycle;
                    input_chunks++;
                end
                if (coef_tuser != 0 && first_coefficient[coef_tuser[11:0]] == 0) begin
                    first_coefficient[coef_tuser[11:0]] = cycle;
                end
                if (latency_armed && coef_tlast) begin
                    latency_last_coefficient = cycle;
                    latency_armed = 1'b0;
                end
                index++;
            end

            if (!coef_tvalid || coef_tready) begin
                coef_tvalid <= 1'b0;

                // Apply the events placed before this beat
                events_done = 1'b1;
                while (event_index < event_beat.size() && event_beat[event_index] <= index) begin
                    values = '{event_first[event_index], event_second[event_index], event_third[event_index],
                               event_fourth[event_index]};
                    if (event_kind[event_index] == "X") begin
                        if (disable_left == 0 && !disabled_done) begin
                            if (busy || coef_tvalid) begin
                                events_done = 1'b0;
                                break;
                            end
                            enable <= 1'b0;
                            disable_left = values[0];
                            disable_edges = lane_edges;
                            events_done = 1'b0;
                            break;
                        end else if (disable_left > 0) begin
                            disable_left--;
                            if (disable_left < values[0] - 2 && coef_tready) begin
                                $display("ERROR cycle %0d: tready high while disabled", cycle);
                                errors++;
                            end
                            if (disable_left == 0) begin
                                $display("  lane disabled for %0d cycles, %0d lane clock edges after enable fell",
                                         values[0], lane_edges - disable_edges);
                                if (lane_edges - disable_edges > 3) begin
                                    $display("ERROR: lane clock kept running while disabled");
                                    errors++;
                                end
                                enable <= 1'b1;
                                disabled_done = 1'b1;
                            end
                            events_done = 1'b0;
                            break;
                        end
                        disabled_done = 1'b0;
                    end else if (event_kind[event_index] == "C" || event_kind[event_index] == "G") begin
                        // Write G at once, even with a first beat still waiting in the skid buffer
                        if (event_kind[event_index] == "C" && (dut.u_input.main_valid || dut.u_input.spare_valid)) begin
                            events_done = 1'b0;
                            break;
                        end
                        code_limit <= values[0][3:0];
                        geometry_loq0 <= values[1][21:0];
                        geometry_loq1 <= values[2][21:0];
                    end else if (event_kind[event_index] == "S") begin
                        ready_percent = values[0];
                        grant_delay_max = values[1];
                        gap_percent = values[2];
                        grant_delay_min = values[3];
                    end else if (event_kind[event_index] == "M") begin
                        if (values[0] != 0) begin
                            measuring = 1'b1;
                            measure_first = -1;
                            measure_beats = 0;
                            window_delay = values[0] - 1;
                            window_first_chunk = input_chunks;
                        end else if (measuring) begin
                            measuring = 1'b0;
                            window_firsts.push_back(window_first_chunk);
                            window_lasts.push_back(input_chunks - 1);
                            window_delays.push_back(window_delay);
                            window_beats.push_back(measure_beats);
                            window_cycles.push_back(measure_last - measure_first + 1);
                        end
                    end else if (event_kind[event_index] == "F") begin
                        // Hold the packer's view of the words read to a few, so that it reaches the reader
                        read_cap = values[0];
                        if (read_cap != 0) begin
                            read_capped = 1'b1;
                            force dut.u_store.words_read = (dut.ring_words_read < 11'(read_cap)) ? dut.ring_words_read : 11'(read_cap);
                        end else begin
                            release dut.u_store.words_read;
                        end
                    end else if (event_kind[event_index] == "R") begin
                        ring_expected = values[0];
                    end else if (event_kind[event_index] == "L") begin
                        latency_build = values[0];
                        latency_armed = 1'b1;
                    end
                    event_index++;
                end

                // Present the next beat, sometimes after a gap
                if (events_done && index < input_data.size()) begin
                    if (gap_left > 0) begin
                        gap_left--;
                    end else if ($urandom_range(99) < gap_percent) begin
                        gap_left = $urandom_range(3);
                    end else begin
                        coef_tvalid <= 1'b1;
                        coef_tdata <= input_data[index];
                        coef_tlast <= input_last[index];
                        coef_tuser <= input_user[index];
                    end
                end
            end
            beat_index <= index;
        end
    end

    // Grant the lane like the arbiter and check every beat

    always @(posedge clk) begin
        if (started) begin
            if (!grant) begin
                if (beat_valid) begin
                    $display("ERROR cycle %0d: beat_valid without grant", cycle);
                    errors++;
                end
                if (head_valid && head_ready && !wait_armed) begin
                    wait_armed = 1'b1;
                    grant_wait = grant_delay_min + $urandom_range(grant_delay_max);
                end
                if (grant_wait > 0) begin
                    grant_wait--;
                end else if (head_valid && head_ready && out_chunk < chunk_tag.size()) begin
                    wait_armed = 1'b0;
                    if (head_tag !== chunk_tag[out_chunk]) begin
                        $display("ERROR cycle %0d: head tag %h, expected %h", cycle, head_tag, chunk_tag[out_chunk]);
                        errors++;
                    end
                    grant <= 1'b1;
                end
            end else if (beat_valid && beat_ready) begin
                int          position;
                logic [127:0] mask;
                logic [127:0] expected;
                logic [15:0]  keep;

                last_activity = cycle;
                position = chunk_first[out_chunk] + out_beat;
                expected = expected_data[position];
                if (out_chunk == corrupt_chunk && out_beat == chunk_beats[out_chunk] - 1) begin
                    expected[0] = !expected[0];
                end
                keep = expected_keep[position];
                for (int i = 0; i < 16; i++) begin
                    mask[8*i +: 8] = keep[i] ? 8'hFF : 8'h00;
                end
                if (out_beat == 0 && mask_error_bit.size() > 0 && mask_error_bit[0]) begin
                    mask[35] = 1'b0;
                end
                if (((beat_data ^ expected) & mask) != 128'd0 || beat_keep !== expected_keep[position]
                    || beat_last !== expected_last[position]) begin
                    if (errors < 20) begin
                        $display("ERROR cycle %0d: chunk %0d beat %0d", cycle, out_chunk, out_beat);
                        $display("  got      %h keep %h last %b", beat_data, beat_keep, beat_last);
                        $display("  expected %h keep %h last %b", expected, expected_keep[position],
                                 expected_last[position]);
                    end
                    errors++;
                end
                out_beat++;
                if (beat_last) begin
                    if (out_beat != chunk_beats[out_chunk]) begin
                        $display("ERROR chunk %0d: %0d beats, expected %0d", out_chunk, out_beat, chunk_beats[out_chunk]);
                        errors++;
                    end
                    $display("  chunk %2d  tag %h  %-8s %5d symbols %4d beats  done at cycle %0d",
                             out_chunk, chunk_tag[out_chunk], chunk_kind[out_chunk] == 1 ? "rle-only" : "huffman",
                             chunk_symbol_count[out_chunk], out_beat, cycle);
                    if (mask_error_bit.size() > 0) void'(mask_error_bit.pop_front());
                    out_chunk++;
                    out_beat = 0;
                    grant <= 1'b0;
                end
            end
            beat_ready <= $urandom_range(99) < ready_percent;
        end
    end

    // Mask the header error bit of an RLE-only chunk sent before its end
    always @(posedge clk) begin
        if (dut.output_start) begin
            mask_error_bit.push_back(dut.record_rle[dut.record_head] && !dut.record_complete[dut.record_head]);
        end
    end

    // Check the symbol words written to the ring
    int ring_index = 0;

    always @(posedge clk) begin
        if (started && dut.ring_write) begin
            if (ring_index >= ring_words.size() || dut.ring_write_data !== ring_words[ring_index]) begin
                if (errors < 20) begin
                    $display("ERROR cycle %0d: ring word %0d %h, expected %h", cycle, ring_index,
                             dut.ring_write_data, ring_index < ring_words.size() ? ring_words[ring_index] : 128'd0);
                end
                errors++;
            end
            ring_index++;
        end
    end

    // Check the bin counts when a build starts
    function automatic logic [63:0] bank_word(input int bank, input int context_index, input int word);
        if (bank == 0) begin
            if (context_index == 1) return dut.u_histogram.g_bank[0].u_small_ram.g_words64.u_macro.memory[word];
            return dut.u_histogram.g_bank[0].u_large_ram.g_words128.u_macro.memory[(context_index == 2 ? 64 : 0) + word];
        end
        if (context_index == 1) return dut.u_histogram.g_bank[1].u_small_ram.g_words64.u_macro.memory[word];
        return dut.u_histogram.g_bank[1].u_large_ram.g_words128.u_macro.memory[(context_index == 2 ? 64 : 0) + word];
    endfunction

    always @(posedge clk) begin
        if (dut.build_start) begin
            int bank;
            int bad;
            bank = int'(dut.build_choice);
            bad = 0;
            for (int bin = 0; bin < 768; bin++) begin
                logic [63:0] word;
                int          count;
                word = bank_word(bank, bin / 256, (bin % 256) / 4);
                count = int'(word[16*(bin%4) +: 16]);
                if (builds_started * 768 + bin >= bin_counts.size() || count != bin_counts[builds_started * 768 + bin]) begin
                    bad++;
                end
            end
            if (bad != 0) begin
                $display("ERROR cycle %0d: build %0d in bank %0d starts with %0d wrong bins", cycle, builds_started, bank, bad);
                errors++;
            end
            if (builds_started == latency_build) latency_build_start = cycle;
            builds_started++;
        end
        if (dut.builder_done) begin
            if (builds_done == latency_build) latency_build_done = cycle;
            builds_done++;
        end
    end

    // Ring and stall statistics
    int     ring_peak = 0;
    int     queue_peak = 0;
    longint stall_cycles = 0;
    int     early_rle = 0;

    always @(posedge clk) begin
        if (started) begin
            if (int'(dut.ring_used) > ring_peak) ring_peak = int'(dut.ring_used);
            if (int'(dut.u_histogram.u_large_updater.queue_count) > queue_peak) begin
                queue_peak = int'(dut.u_histogram.u_large_updater.queue_count);
            end
            if (!dut.advance) stall_cycles++;
            if (dut.output_start && dut.record_rle[dut.record_head] && !dut.record_complete[dut.record_head]) begin
                early_rle++;
            end
        end
    end

    // Count the cycles in which the packer waits at the reader, and the words that go straight out
    longint reach_cycles = 0;
    longint direct_words = 0;
    longint stored_words = 0;

    always @(posedge clk) begin
        if (started) begin
            if (dut.u_store.word_valid && !dut.u_store.direct && dut.u_store.stored >= dut.u_store.words_read) begin
                reach_cycles++;
            end
            if (dut.u_store.word_valid && dut.u_store.word_ready) begin
                if (dut.u_store.direct) direct_words++;
                else stored_words++;
            end
        end
    end

    // Check that no control output is unknown after reset
    always @(posedge clk) begin
        if (!rst) begin
            if ((^{coef_tready, head_valid, head_ready, beat_valid, busy, clearing, chunk_started,
                   length_error_event, rle_only_event, saturated_event}) === 1'bx
                || (head_valid && (^head_tag) === 1'bx)
                || (beat_valid && (^{beat_data, beat_keep, beat_last}) === 1'bx)) begin
                if (errors < 20) begin
                    $display("ERROR cycle %0d: unknown value on a lane output", cycle);
                    $display("  tready %b head %b%b beat_valid %b busy %b clearing %b events %b%b%b%b",
                             coef_tready, head_valid, head_ready, beat_valid, busy, clearing, chunk_started,
                             length_error_event, rle_only_event, saturated_event);
                end
                errors++;
            end
        end
    end

    // Count the event pulses
    int seen_chunks = 0;
    int seen_length_errors = 0;
    int seen_rle = 0;
    int seen_saturated = 0;

    always @(posedge clk) begin
        if (started) begin
            seen_chunks += int'(chunk_started);
            seen_length_errors += int'(length_error_event);
            seen_rle += int'(rle_only_event);
            seen_saturated += int'(saturated_event);
            if (coef_tvalid && coef_tready) last_activity = cycle;
        end
    end

    // Run
    initial begin
        string folder;
        longint reset_end;

        if (!$value$plusargs("cases=%s", folder)) folder = "cases";
        void'($value$plusargs("corrupt=%d", corrupt_chunk));
        read_cases(folder);
        $display("tb_encoder_lane: %0d beats in, %0d chunks, %0d beats out", input_data.size(), chunk_tag.size(),
                 expected_data.size());

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        @(posedge clk);
        reset_end = cycle;
        while (clearing) begin
            if (coef_tready) begin
                $display("ERROR: tready high while clearing");
                errors++;
            end
            @(posedge clk);
        end
        $display("banks cleared %0d cycles after reset", cycle - reset_end);
        @(negedge clk);
        started = 1'b1;

        while (out_chunk < chunk_tag.size()) begin
            @(posedge clk);
            if (cycle - last_activity > 200000) begin
                $display("ERROR: no progress for 200000 cycles at chunk %0d beat %0d, input beat %0d",
                         out_chunk, out_beat, beat_index);
                errors++;
                break;
            end
        end
        repeat (200) @(posedge clk);

        // Totals and measurements
        if (busy) begin
            $display("ERROR: lane still busy at the end");
            errors++;
        end
        if (ring_index != ring_words.size()) begin
            $display("ERROR: %0d ring words written, expected %0d", ring_index, ring_words.size());
            errors++;
        end
        if (seen_chunks != total_chunks || seen_length_errors != total_length_errors || seen_rle != total_rle
            || seen_saturated != total_saturated) begin
            $display("ERROR: events chunks %0d/%0d length errors %0d/%0d rle %0d/%0d saturated %0d/%0d",
                     seen_chunks, total_chunks, seen_length_errors, total_length_errors, seen_rle, total_rle,
                     seen_saturated, total_saturated);
            errors++;
        end
        $display("ring: peak %0d words, %0d stall cycles, %0d RLE-only chunks granted before their end",
                 ring_peak, stall_cycles, early_rle);
        if (ring_expected != 0 && ring_peak != ring_expected) begin
            $display("ERROR: the ring filled to %0d words, not %0d, before the lane stalled", ring_peak, ring_expected);
            errors++;
        end
        $display("histogram: peak queue %0d of 4 entries", queue_peak);
        $display("packer: %0d words stored ahead of the grant, %0d sent straight, %0d cycles waiting at the reader",
                 stored_words, direct_words, reach_cycles);
        if (read_capped && reach_cycles == 0) begin
            $display("ERROR: the packer never waited at the reader");
            errors++;
        end

        if (queue_peak > 4) begin
            $display("ERROR: histogram queue overflowed");
            errors++;
        end
        $display("events: %0d chunks, %0d length errors, %0d RLE-only, %0d saturated", seen_chunks,
                 seen_length_errors, seen_rle, seen_saturated);
        if (latency_build >= 0) begin
            $display("FIGURE last_coefficient_to_build_start %0d", latency_build_start - latency_last_coefficient);
            $display("FIGURE last_coefficient_to_head_ready %0d", latency_build_done + 1 - latency_last_coefficient);
        end
        $display("%s (%0d errors, %0d cycles)", errors == 0 ? "PASS" : "FAIL", errors, cycle);
        $finish;
    end

endmodule
