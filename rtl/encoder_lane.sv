// Encoder lane

module encoder_lane (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_enable,
    input  logic         enable,
    input  logic [3:0]   code_limit,
    input  logic [21:0]  geometry_loq0,
    input  logic [21:0]  geometry_loq1,
    input  logic [15:0]  coef_tdata,
    input  logic         coef_tvalid,
    output logic         coef_tready,
    input  logic         coef_tlast,
    input  logic [31:0]  coef_tuser,
    output logic         head_valid,
    output logic [31:0]  head_tag,
    output logic         head_ready,
    input  logic         grant,
    output logic         beat_valid,
    input  logic         beat_ready,
    output logic [127:0] beat_data,
    output logic [15:0]  beat_keep,
    output logic         beat_last,
    output logic         busy,
    output logic         clearing,
    output logic         chunk_started,
    output logic         length_error_event,
    output logic         rle_only_event,
    output logic         saturated_event
);

    typedef enum logic [2:0] {
        BANK_FREE,
        BANK_COUNT,
        BANK_DRAIN_BUILD,
        BANK_BUILD,
        BANK_BUILT,
        BANK_READ,
        BANK_DRAIN_CLEAR,
        BANK_CLEAR
    } bank_state_t;

    // Gate the lane clock.
    // The gate stays open while tready is high, so tready always falls before the clock stops.
    logic lane_clock;
    logic lane_busy;

    clock_gate u_lane_clock_gate (
        .clk        (clk),
        .enable     (rst || enable || lane_busy || coef_tready),
        .test_enable(scan_enable),
        .gated_clk  (lane_clock)
    );

    // Keep chunk records
    logic [31:0] record_tag [4];
    logic [3:0]  record_limit [4];
    logic        record_bank [4];
    logic        record_run_start [4];
    logic        record_length_error [4];
    logic        record_rle [4];
    logic        record_complete [4];
    logic        record_built [4];
    logic [10:0] record_words [4];
    logic [14:0] record_symbols [4];
    logic [23:0] record_bits [4];
    logic [1:0]  record_head;
    logic [1:0]  record_tail;
    logic [2:0]  record_count;
    logic [1:0]  input_record;
    logic        next_bank;

    bank_state_t bank_state [2];
    logic [1:0]  bank_record [2];

    // Take coefficients
    logic        advance;
    logic        start_allowed;
    logic        input_valid;
    logic [15:0] input_data;
    logic        input_first;
    logic        input_last;
    logic        input_length_error;
    logic [31:0] input_tag;
    logic [3:0]  input_limit;
    logic        input_busy;
    logic        allocate;
    logic [1:0]  beat_record;

    assign start_allowed = (bank_state[next_bank] == BANK_FREE) && (record_count != 3'd4);

    coefficient_input u_input (
        .clk              (lane_clock),
        .rst              (rst),
        .enable           (enable),
        .hold             (clearing),
        .code_limit       (code_limit),
        .geometry_loq0    (geometry_loq0),
        .geometry_loq1    (geometry_loq1),
        .coef_tdata       (coef_tdata),
        .coef_tvalid      (coef_tvalid),
        .coef_tready      (coef_tready),
        .coef_tlast       (coef_tlast),
        .coef_tuser       (coef_tuser),
        .advance          (advance),
        .start_allowed    (start_allowed),
        .beat_valid       (input_valid),
        .beat_data        (input_data),
        .beat_first       (input_first),
        .beat_last        (input_last),
        .beat_length_error(input_length_error),
        .chunk_tag        (input_tag),
        .chunk_limit      (input_limit),
        .busy             (input_busy)
    );

    assign allocate = input_valid && input_first;
    assign beat_record = input_first ? record_tail : input_record;

    // Form symbols
    logic        group_valid;
    logic [2:0]  group_count;
    logic [31:0] group_symbols;
    logic [7:0]  group_contexts;
    logic        group_last;
    logic [1:0]  group_record;
    logic        coder_saturated;
    logic        coder_busy;

    run_length_coder u_coder (
        .clk           (lane_clock),
        .rst           (rst),
        .advance       (advance),
        .in_valid      (input_valid),
        .in_data       (input_data),
        .in_last       (input_last),
        .in_record     (beat_record),
        .group_valid   (group_valid),
        .group_count   (group_count),
        .group_symbols (group_symbols),
        .group_contexts(group_contexts),
        .group_last    (group_last),
        .group_record  (group_record),
        .saturated     (coder_saturated),
        .busy          (coder_busy)
    );

    // Write symbols to the ring
    logic         count_enable;
    logic         chunk_done;
    logic [1:0]   done_record;
    logic [10:0]  done_words;
    logic [14:0]  done_symbols;
    logic         overflow;
    logic         ring_write;
    logic [7:0]   ring_write_address;
    logic [127:0] ring_write_data;
    logic         ring_read_request;
    logic [7:0]   ring_read_address;
    logic         ring_read_grant;
    logic [127:0] ring_read_data;
    logic [8:0]   ring_used;
    logic [8:0]   ring_free;
    logic [10:0]  ring_words_read;
    logic         store_write_request;
    logic [7:0]   store_write_address;
    logic [127:0] store_write_data;
    logic         store_write_grant;
    logic         store_read_request;
    logic [7:0]   store_read_address;
    logic         store_read_grant;
    logic         writer_busy;

    symbol_writer u_writer (
        .clk          (lane_clock),
        .rst          (rst),
        .advance      (advance),
        .group_valid  (group_valid),
        .group_count  (group_count),
        .group_symbols(group_symbols),
        .group_last   (group_last),
        .group_record (group_record),
        .count_enable (count_enable),
        .chunk_done   (chunk_done),
        .chunk_record (done_record),
        .chunk_words  (done_words),
        .chunk_symbols(done_symbols),
        .overflow     (overflow),
        .ring_write   (ring_write),
        .ring_address (ring_write_address),
        .ring_data    (ring_write_data),
        .ring_read    (ring_read_request && ring_read_grant),
        .ring_free    (ring_free),
        .ring_used    (ring_used),
        .busy         (writer_busy)
    );

    // Share the single port: symbol writes, packed writes, drain reads, second-pass reads
    // The symbol writer always wins, because its queue holds only two words. Packed writes
    // come next, so that the packer's advance, which closes in one cycle, sees only the
    // writer's request.
    logic store_write;

    assign store_write_grant = !ring_write;
    assign store_write = store_write_request && store_write_grant;
    assign store_read_grant = !ring_write && !store_write_request;
    assign ring_read_grant = !ring_write && !store_write_request && !store_read_request;

    symbol_ram u_symbol_ram (
        .clk         (lane_clock),
        .enable      (ring_write || store_write_request || store_read_request || ring_read_request),
        .write_enable(ring_write || store_write),
        .address     (ring_write ? ring_write_address
                      : store_write_request ? store_write_address
                      : store_read_request ? store_read_address : ring_read_address),
        .write_data  (ring_write ? ring_write_data : store_write_data),
        .read_data   (ring_read_data)
    );

    // Count symbols in the banks
    logic [1:0]  bank_active;
    logic [1:0]  bank_pending;
    logic [1:0]  clear_start;
    logic [1:0]  clear_busy;
    logic [1:0]  bank_building;
    logic [1:0]  bank_reading;
    logic        build_read_enable;
    logic [7:0]  build_read_address;
    logic [63:0] build_read_data;
    logic        build_write_enable;
    logic [7:0]  build_write_address;
    logic [63:0] build_write_data;
    logic [63:0] build_write_mask;
    logic        lookup_large_enable;
    logic [6:0]  lookup_large_address;
    logic        lookup_small_enable;
    logic [5:0]  lookup_small_address;
    logic [63:0] lookup_large_data;
    logic [63:0] lookup_small_data;

    histogram_unit u_histogram (
        .clk                 (lane_clock),
        .rst                 (rst),
        .scan_enable         (scan_enable),
        .bank_active         (bank_active),
        .push_enable         (count_enable),
        .push_bank           (record_bank[group_record]),
        .push_count          (group_count),
        .push_symbols        (group_symbols),
        .push_contexts       (group_contexts),
        .bank_pending        (bank_pending),
        .clear_start         (clear_start),
        .clear_busy          (clear_busy),
        .bank_building       (bank_building),
        .build_read_enable   (build_read_enable),
        .build_read_address  (build_read_address),
        .build_read_data     (build_read_data),
        .build_write_enable  (build_write_enable),
        .build_write_address (build_write_address),
        .build_write_data    (build_write_data),
        .build_write_mask    (build_write_mask),
        .bank_reading        (bank_reading),
        .lookup_large_enable (lookup_large_enable),
        .lookup_large_address(lookup_large_address),
        .lookup_small_enable (lookup_small_enable),
        .lookup_small_address(lookup_small_address),
        .lookup_large_data   (lookup_large_data),
        .lookup_small_data   (lookup_small_data)
    );

    // Build code tables
    logic        build_start;
    logic [3:0]  build_limit;
    logic [1:0]  build_record;
    logic        builder_busy;
    logic        builder_done;
    logic [23:0] builder_bits;

    table_builder #(
        .CONTEXTS(3)
    ) u_builder (
        .clk          (lane_clock),
        .rst          (rst),
        .start        (build_start),
        .limit        (build_limit),
        .busy         (builder_busy),
        .done         (builder_done),
        .payload_bits (builder_bits),
        .read_enable  (build_read_enable),
        .read_address (build_read_address),
        .read_data    (build_read_data),
        .write_enable (build_write_enable),
        .write_address(build_write_address),
        .write_data   (build_write_data),
        .write_mask   (build_write_mask)
    );

    // Send chunks
    logic         output_start;
    logic         output_end;
    logic         pass_start;
    logic         pack_start;
    logic         pass_started;
    logic         table_reading;
    logic         draining;
    logic         table_sent;
    logic         table_large_enable;
    logic [6:0]   table_large_address;
    logic         table_small_enable;
    logic [5:0]   table_small_address;
    logic         pass_large_enable;
    logic [6:0]   pass_large_address;
    logic         pass_small_enable;
    logic [5:0]   pass_small_address;
    logic         code_valid;
    logic         code_ready;
    logic [11:0]  code;
    logic [3:0]   code_length;
    logic         code_last;
    logic         word_valid;
    logic         word_ready;
    logic [127:0] word;
    logic [15:0]  word_keep;
    logic         word_last;
    logic         drain_valid;
    logic         drain_ready;
    logic         drain_room_next;
    logic [127:0] drain_word;
    logic [15:0]  drain_keep;
    logic         drain_last;
    logic         store_packed;
    logic         store_busy;
    logic         raw_valid;
    logic         raw_ready;
    logic [127:0] raw_word;
    logic [15:0]  raw_keep;
    logic         raw_last;
    logic         pass_busy;
    logic         output_busy;

    second_pass u_second_pass (
        .clk                 (lane_clock),
        .rst                 (rst),
        .start               (pass_start),
        .raw_mode            (record_rle[record_head]),
        .run_start           (record_run_start[record_head]),
        .chunk_symbols       (record_symbols[record_head]),
        .chunk_complete      (record_complete[record_head]),
        .chunk_words         (record_words[record_head]),
        .lookup_allowed      (!table_reading),
        .ring_read_request   (ring_read_request),
        .ring_read_address   (ring_read_address),
        .ring_read_grant     (ring_read_grant),
        .ring_read_data      (ring_read_data),
        .ring_used           (ring_used),
        .ring_words_read     (ring_words_read),
        .lookup_large_enable (pass_large_enable),
        .lookup_large_address(pass_large_address),
        .lookup_small_enable (pass_small_enable),
        .lookup_small_address(pass_small_address),
        .lookup_large_data   (lookup_large_data),
        .lookup_small_data   (lookup_small_data),
        .code_valid          (code_valid),
        .code_ready          (code_ready),
        .code                (code),
        .code_length         (code_length),
        .code_last           (code_last),
        .raw_valid           (raw_valid),
        .raw_ready           (raw_ready),
        .raw_word            (raw_word),
        .raw_keep            (raw_keep),
        .raw_last            (raw_last),
        .busy                (pass_busy)
    );

    assign lookup_large_enable = table_large_enable || pass_large_enable;
    assign lookup_large_address = table_large_enable ? table_large_address : pass_large_address;
    assign lookup_small_enable = table_small_enable || pass_small_enable;
    assign lookup_small_address = table_small_enable ? table_small_address : pass_small_address;

    bit_packer u_packer (
        .clk       (lane_clock),
        .rst       (rst),
        .code_valid(code_valid),
        .code_ready(code_ready),
        .code      (code),
        .length    (code_length),
        .code_last (code_last),
        .word_valid(word_valid),
        .word_ready(word_ready),
        .word      (word),
        .word_keep (word_keep),
        .word_last (word_last)
    );

    // Pack ahead of the grant into the words already read
    packed_store u_store (
        .clk               (lane_clock),
        .rst               (rst),
        .start             (pack_start),
        .base              (ring_read_address),
        .words_read        (ring_words_read),
        .drain             (draining),
        .word_valid        (word_valid),
        .word_ready        (word_ready),
        .word              (word),
        .word_keep         (word_keep),
        .word_last         (word_last),
        .ring_write_request(store_write_request),
        .ring_write_address(store_write_address),
        .ring_write_data   (store_write_data),
        .ring_write_grant  (store_write_grant),
        .ring_read_request (store_read_request),
        .ring_read_address (store_read_address),
        .ring_read_grant   (store_read_grant),
        .ring_read_data    (ring_read_data),
        .out_valid         (drain_valid),
        .out_ready         (drain_ready),
        .out_room_next     (drain_room_next),
        .out_word          (drain_word),
        .out_keep          (drain_keep),
        .out_last          (drain_last),
        .all_packed        (store_packed),
        .busy              (store_busy)
    );

    lane_output u_output (
        .clk                (lane_clock),
        .rst                (rst),
        .grant              (grant),
        .head_ready         (head_ready),
        .head_rle           (record_rle[record_head]),
        .head_tag           (record_tag[record_head]),
        .head_run_start     (record_run_start[record_head]),
        .head_length_error  (record_length_error[record_head]),
        .head_symbols       (record_symbols[record_head]),
        .head_payload_bits  (record_bits[record_head]),
        .head_limit         (record_limit[record_head]),
        .chunk_start        (output_start),
        .chunk_end          (output_end),
        .table_reading      (table_reading),
        .draining           (draining),
        .table_sent         (table_sent),
        .table_large_enable (table_large_enable),
        .table_large_address(table_large_address),
        .table_small_enable (table_small_enable),
        .table_small_address(table_small_address),
        .large_data         (lookup_large_data),
        .small_data         (lookup_small_data),
        .word_valid         (drain_valid),
        .word_ready         (drain_ready),
        .word_room_next     (drain_room_next),
        .word               (drain_word),
        .word_keep          (drain_keep),
        .word_last          (drain_last),
        .raw_valid          (raw_valid),
        .raw_ready          (raw_ready),
        .raw_word           (raw_word),
        .raw_keep           (raw_keep),
        .raw_last           (raw_last),
        .beat_valid         (beat_valid),
        .beat_ready         (beat_ready),
        .beat_data          (beat_data),
        .beat_keep          (beat_keep),
        .beat_last          (beat_last),
        .busy               (output_busy)
    );

    // Start packing a Huffman chunk once it is the head and built, and an RLE-only chunk on its grant
    assign pack_start = head_valid && !record_rle[record_head] && record_built[record_head] && !pass_started;
    assign pass_start = pack_start || (output_start && record_rle[record_head]);

    always_ff @(posedge lane_clock) begin
        if (rst) begin
            pass_started <= 1'b0;
        end else if (output_end) begin
            pass_started <= 1'b0;
        end else if (pack_start) begin
            pass_started <= 1'b1;
        end
    end

    // Free raw words as they are read, and a Huffman chunk's words when it has been sent
    assign ring_free = (output_end && !record_rle[record_head]) ? record_words[record_head][8:0]
        : {8'd0, ring_read_request && ring_read_grant && record_rle[record_head]};

    // Present the head chunk
    assign head_valid = record_count != 3'd0;
    assign head_tag = record_tag[record_head];
    assign head_ready = head_valid && (record_rle[record_head] || record_built[record_head]);

    // Update records
    logic overflow_bank;
    logic done_bank;
    logic done_rle;

    assign overflow_bank = record_bank[group_record];
    assign done_bank = record_bank[done_record];
    assign done_rle = record_rle[done_record] || overflow;

    always_ff @(posedge lane_clock) begin
        if (rst) begin
            record_head <= 2'd0;
            record_tail <= 2'd0;
            record_count <= 3'd0;
            input_record <= 2'd0;
            next_bank <= 1'b0;
        end else begin
            record_count <= record_count + {2'd0, allocate} - {2'd0, output_end};
            if (allocate) begin
                record_tail <= record_tail + 2'd1;
                input_record <= record_tail;
                next_bank <= !next_bank;
            end
            if (output_end) begin
                record_head <= record_head + 2'd1;
            end
        end
    end

    always_ff @(posedge lane_clock) begin
        if (allocate) begin
            record_tag[record_tail] <= input_tag;
            record_limit[record_tail] <= input_limit;
            record_bank[record_tail] <= next_bank;
            record_run_start[record_tail] <= input_data == 16'd0;
        end
    end

    always_ff @(posedge lane_clock) begin
        for (int i = 0; i < 4; i++) begin
            if (rst) begin
                record_length_error[i] <= 1'b0;
                record_rle[i] <= 1'b0;
                record_complete[i] <= 1'b0;
                record_built[i] <= 1'b0;
            end else begin
                if (allocate && record_tail == 2'(i)) begin
                    record_length_error[i] <= 1'b0;
                    record_rle[i] <= 1'b0;
                    record_complete[i] <= 1'b0;
                    record_built[i] <= 1'b0;
                end
                if (input_valid && input_last && input_length_error && beat_record == 2'(i)) begin
                    record_length_error[i] <= 1'b1;
                end
                if (overflow && group_record == 2'(i)) begin
                    record_rle[i] <= 1'b1;
                end
                if (chunk_done && done_record == 2'(i)) begin
                    record_complete[i] <= 1'b1;
                end
                if (builder_done && build_record == 2'(i)) begin
                    record_built[i] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge lane_clock) begin
        if (chunk_done) begin
            record_words[done_record] <= done_words;
            record_symbols[done_record] <= done_symbols;
        end
        if (builder_done) begin
            record_bits[build_record] <= builder_bits;
        end
    end

    // Choose the bank to build, the older chunk first
    logic [1:0] build_ready;
    logic [1:0] bank_age [2];
    logic       build_choice;

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            build_ready[bank] = (bank_state[bank] == BANK_DRAIN_BUILD) && !bank_pending[bank];
            bank_age[bank] = bank_record[bank] - record_head;
        end
        if (build_ready == 2'b11) begin
            build_choice = bank_age[1] < bank_age[0];
        end else begin
            build_choice = build_ready[1];
        end
    end

    assign build_start = (build_ready != 2'b00) && !builder_busy
        && (bank_state[0] != BANK_BUILD) && (bank_state[1] != BANK_BUILD);

    // Show the new record's limit already in the start cycle
    assign build_limit = build_start ? record_limit[bank_record[build_choice]] : record_limit[build_record];

    always_ff @(posedge lane_clock) begin
        if (build_start) begin
            build_record <= bank_record[build_choice];
        end
    end

    // Sequence the banks
    logic output_bank;

    assign output_bank = record_bank[record_head];

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            clear_start[bank] = 1'b0;
            case (bank_state[bank])
                BANK_READ: clear_start[bank] = (store_packed && table_sent) || output_end;
                BANK_DRAIN_CLEAR: clear_start[bank] = !bank_pending[bank];
                default: clear_start[bank] = 1'b0;
            endcase
        end
    end

    always_ff @(posedge lane_clock) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (rst) begin
                bank_state[bank] <= BANK_CLEAR;
                bank_record[bank] <= 2'd0;
            end else begin
                case (bank_state[bank])
                    BANK_FREE: begin
                        if (allocate && next_bank == bank[0]) begin
                            bank_state[bank] <= BANK_COUNT;
                            bank_record[bank] <= record_tail;
                        end
                    end
                    BANK_COUNT: begin
                        if (overflow && overflow_bank == bank[0]) begin
                            bank_state[bank] <= BANK_DRAIN_CLEAR;
                        end else if (chunk_done && done_bank == bank[0] && !done_rle) begin
                            bank_state[bank] <= BANK_DRAIN_BUILD;
                        end
                    end
                    BANK_DRAIN_BUILD: begin
                        if (build_start && build_choice == bank[0]) begin
                            bank_state[bank] <= BANK_BUILD;
                        end
                    end
                    BANK_BUILD: begin
                        if (builder_done) begin
                            bank_state[bank] <= BANK_BUILT;
                        end
                    end
                    BANK_BUILT: begin
                        if (pack_start && output_bank == bank[0]) begin
                            bank_state[bank] <= BANK_READ;
                        end
                    end
                    BANK_READ, BANK_DRAIN_CLEAR: begin
                        if (clear_start[bank]) begin
                            bank_state[bank] <= BANK_CLEAR;
                        end
                    end
                    default: begin
                        if (!clear_busy[bank]) begin
                            bank_state[bank] <= BANK_FREE;
                        end
                    end
                endcase
            end
        end
    end

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            bank_building[bank] = bank_state[bank] == BANK_BUILD;
            bank_reading[bank] = bank_state[bank] == BANK_READ;
            bank_active[bank] = (bank_state[bank] != BANK_FREE) && (bank_state[bank] != BANK_BUILT);
        end
    end

    // Flag the clear after reset
    always_ff @(posedge lane_clock) begin
        if (rst) begin
            clearing <= 1'b1;
        end else if (clear_busy == 2'b00) begin
            clearing <= 1'b0;
        end
    end

    // Pulse events
    always_ff @(posedge lane_clock) begin
        if (rst) begin
            chunk_started <= 1'b0;
            length_error_event <= 1'b0;
            rle_only_event <= 1'b0;
        end else begin
            chunk_started <= allocate;
            length_error_event <= input_valid && input_last && input_length_error;
            rle_only_event <= overflow;
        end
    end

    assign saturated_event = coder_saturated;

    assign lane_busy = input_busy || coder_busy || writer_busy || (record_count != 3'd0)
        || (bank_state[0] != BANK_FREE) || (bank_state[1] != BANK_FREE)
        || pass_busy || output_busy || builder_busy || store_busy;
    assign busy = lane_busy;

endmodule
