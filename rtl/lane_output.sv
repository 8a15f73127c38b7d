// Lane output

module lane_output (
    input  logic         clk,
    input  logic         rst,
    input  logic         grant,
    input  logic         head_ready,
    input  logic         head_rle,
    input  logic [31:0]  head_tag,
    input  logic         head_run_start,
    input  logic         head_length_error,
    input  logic [14:0]  head_symbols,
    input  logic [23:0]  head_payload_bits,
    input  logic [3:0]   head_limit,
    output logic         chunk_start,
    output logic         chunk_end,
    output logic         table_reading,
    output logic         draining,
    output logic         table_sent,
    output logic         table_large_enable,
    output logic [6:0]   table_large_address,
    output logic         table_small_enable,
    output logic [5:0]   table_small_address,
    input  logic [63:0]  large_data,
    input  logic [63:0]  small_data,
    input  logic         word_valid,
    output logic         word_ready,
    output logic         word_room_next,
    input  logic [127:0] word,
    input  logic [15:0]  word_keep,
    input  logic         word_last,
    input  logic         raw_valid,
    output logic         raw_ready,
    input  logic [127:0] raw_word,
    input  logic [15:0]  raw_keep,
    input  logic         raw_last,
    output logic         beat_valid,
    input  logic         beat_ready,
    output logic [127:0] beat_data,
    output logic [15:0]  beat_keep,
    output logic         beat_last,
    output logic         busy
);

    typedef enum logic [2:0] {
        IDLE,
        HEADER,
        TABLE,
        PAYLOAD,
        RAW,
        DRAIN,
        HOLD
    } state_t;

    state_t       state;
    logic [127:0] header;
    logic         rle;
    logic [4:0]   table_beat;
    logic         large_turn;

    logic         room;
    logic         push;
    logic [127:0] push_data;
    logic [15:0]  push_keep;
    logic         push_last;

    // Start a chunk on grant
    assign chunk_start = (state == IDLE) && grant && head_ready;

    always_ff @(posedge clk) begin
        if (chunk_start) begin
            rle <= head_rle;
            // Leave the length error out of an RLE-only header, which goes before the chunk ends
            header <= {44'd0, head_limit,
                       head_rle ? 24'd0 : head_payload_bits,
                       head_rle ? 16'd0 : {1'b0, head_symbols},
                       4'd0, head_length_error && !head_rle, head_run_start,
                       head_rle ? 2'd1 : 2'd0, head_tag};
        end
    end

    // Take table beats from both macros in turn
    logic         large_take;
    logic         small_take;
    logic         large_available;
    logic         small_available;
    logic [127:0] large_beat;
    logic [127:0] small_beat;

    assign large_take = (state == TABLE) && room && large_turn && large_available;
    assign small_take = (state == TABLE) && room && !large_turn && small_available;

    table_assembler #(
        .WORDS(128)
    ) u_large_table (
        .clk         (clk),
        .rst         (rst),
        .start       (chunk_start && !head_rle),
        .take        (large_take),
        .available   (large_available),
        .beat        (large_beat),
        .read_enable (table_large_enable),
        .read_address(table_large_address),
        .read_data   (large_data),
        .finished    ()
    );

    table_assembler #(
        .WORDS(64)
    ) u_small_table (
        .clk         (clk),
        .rst         (rst),
        .start       (chunk_start && !head_rle),
        .take        (small_take),
        .available   (small_available),
        .beat        (small_beat),
        .read_enable (table_small_enable),
        .read_address(table_small_address),
        .read_data   (small_data),
        .finished    ()
    );

    // Hold the second pass's look-ups off the banks while the table is read
    assign table_reading = !rle && ((state == HEADER) || (state == TABLE));
    assign draining = !rle && (state == PAYLOAD);
    assign table_sent = !rle && ((state == PAYLOAD) || (state == DRAIN));

    // Select the beat to send
    assign word_ready = (state == PAYLOAD) && room;
    assign raw_ready = (state == RAW) && room;

    always_comb begin
        push = 1'b0;
        push_data = header;
        push_keep = 16'hFFFF;
        push_last = 1'b0;
        case (state)
            HEADER: begin
                push = room;
            end
            TABLE: begin
                push = large_take || small_take;
                push_data = large_turn ? large_beat : small_beat;
            end
            PAYLOAD: begin
                push = word_valid && room;
                push_data = word;
                push_keep = word_keep;
                push_last = word_last;
            end
            RAW: begin
                push = raw_valid && room;
                push_data = raw_word;
                push_keep = raw_keep;
                push_last = raw_last;
            end
            default: begin
                push = 1'b0;
            end
        endcase
    end

    // Sequence the chunk
    assign chunk_end = beat_valid && beat_ready && beat_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            table_beat <= 5'd0;
            large_turn <= 1'b1;
        end else begin
            case (state)
                IDLE: begin
                    if (chunk_start) begin
                        state <= HEADER;
                    end
                end
                HEADER: begin
                    table_beat <= 5'd0;
                    large_turn <= 1'b1;
                    if (push && rle) begin
                        state <= RAW;
                    end else if (push) begin
                        state <= TABLE;
                    end
                end
                TABLE: begin
                    if (push) begin
                        table_beat <= table_beat + 5'd1;
                        if (table_beat == 5'd7 || table_beat == 5'd15) begin
                            large_turn <= !large_turn;
                        end
                        if (table_beat == 5'd23) begin
                            state <= PAYLOAD;
                        end
                    end
                end
                PAYLOAD, RAW: begin
                    if (push && push_last) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (chunk_end) begin
                        state <= HOLD;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Register beats with a spare entry, so that room comes from a flop
    logic         spare_valid;
    logic [127:0] spare_data;
    logic [15:0]  spare_keep;
    logic         spare_last;
    logic         take;

    assign room = !spare_valid;
    assign take = beat_valid && beat_ready;

    // Tell the drain whether a word pushed in the next cycle will find room
    // This assumes a push in this cycle too, which keeps the push out of the drain's read path.
    assign word_room_next = !spare_valid && (!beat_valid || take);

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (spare_valid) begin
                if (take) begin
                    beat_valid <= 1'b1;
                    spare_valid <= 1'b0;
                end
            end else if (push) begin
                if (!beat_valid || take) begin
                    beat_valid <= 1'b1;
                end else begin
                    spare_valid <= 1'b1;
                end
            end else if (take) begin
                beat_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (spare_valid) begin
            if (take) begin
                beat_data <= spare_data;
                beat_keep <= spare_keep;
                beat_last <= spare_last;
            end
        end else if (push) begin
            if (!beat_valid || take) begin
                beat_data <= push_data;
                beat_keep <= push_keep;
                beat_last <= push_last;
            end else begin
                spare_data <= push_data;
                spare_keep <= push_keep;
                spare_last <= push_last;
            end
        end
    end

    assign busy = (state != IDLE) || beat_valid || spare_valid;

endmodule
