// Size store and size-per-tile field

module size_unit (
    input  logic         clk,
    input  logic         rst,
    input  logic [3:0]   code_limit,

    input  logic         chunk_done,
    input  logic [15:0]  chunk_bytes,
    input  logic [31:0]  chunk_tag,
    output logic         size_ready,

    output logic         size_report_valid,
    output logic [15:0]  size_report_bytes,
    output logic [31:0]  size_report_tag,

    output logic         head_valid,
    output logic         head_ready,
    input  logic         grant,
    output logic         beat_valid,
    input  logic         beat_ready,
    output logic [127:0] beat_data,
    output logic [15:0]  beat_keep,
    output logic         beat_last,

    output logic         layer_order_event,
    output logic         busy
);

    typedef enum logic [4:0] {
        IDLE,
        CLEAR,
        FETCH,
        SIZE,
        BIN_READ,
        BIN_WAIT,
        UPDATE,
        BUILD,
        BUILD_WAIT,
        OFFER,
        HEADER,
        TABLE_READ,
        TABLE_WAIT,
        TABLE_PUSH,
        CODE_LOAD,
        CODE_LSB,
        CODE_MSB,
        DRAIN
    } state_t;

    localparam logic [1:0] KIND_SIZE_FIELD = 2'd2;

    // Open layer
    logic        open_valid;
    logic [6:0]  open_key;
    logic [8:0]  tile_count;
    logic [15:0] even_size;
    logic        write_slot;
    logic [6:0]  report_key;
    logic        report_last;
    logic        order_error;
    logic [7:0]  tile_index;

    // Closed layers
    logic [1:0]       slot_full;
    logic [1:0][8:0]  slot_tiles;
    logic [1:0][18:0] slot_tag;

    // Size store port
    logic        write_pending;
    logic [7:0]  write_address;
    logic [31:0] write_word;
    logic        ram_enable;
    logic [7:0]  ram_address;
    logic [31:0] ram_read_data;

    // Coder
    state_t      state;
    logic        code_slot;
    logic        coding;
    logic [8:0]  tiles;
    logic [18:0] field_tag;
    logic [7:0]  tile;
    logic        last_tile;
    logic [5:0]  clear_word;
    logic [15:0] size_value;
    logic [63:0] lsb_word;
    logic [63:0] msb_word;
    logic [15:0] lsb_entry;
    logic [15:0] msb_entry;
    logic [3:0]  limit;
    logic [23:0] payload_bits;
    logic [6:0]  table_word;
    logic [127:0] table_beat;
    logic [15:0] table_lengths;
    logic        output_free;

    // Bin memories
    logic        lsb_read_enable;
    logic [5:0]  lsb_read_address;
    logic [63:0] lsb_read_data;
    logic        lsb_write_enable;
    logic [5:0]  lsb_write_address;
    logic [63:0] lsb_write_data;
    logic [63:0] lsb_write_mask;
    logic        msb_read_enable;
    logic [5:0]  msb_read_address;
    logic [63:0] msb_read_data;
    logic        msb_write_enable;
    logic [5:0]  msb_write_address;
    logic [63:0] msb_write_data;
    logic [63:0] msb_write_mask;

    // Table builder
    logic        builder_busy;
    logic        builder_done;
    logic [23:0] builder_bits;
    logic        builder_read_enable;
    logic [7:0]  builder_read_address;
    logic        builder_read_context;
    logic        builder_write_enable;
    logic [7:0]  builder_write_address;
    logic [63:0] builder_write_data;
    logic [63:0] builder_write_mask;

    // Packer
    logic        code_valid;
    logic        code_ready;
    logic [11:0] code;
    logic [3:0]  code_length;
    logic        code_last;
    logic        word_valid;
    logic        word_ready;
    logic [127:0] word;
    logic [15:0] word_keep;
    logic        word_last;

    // Report each chunk's size
    always_ff @(posedge clk) begin
        if (rst) begin
            size_report_valid <= 1'b0;
        end else begin
            size_report_valid <= chunk_done;
        end
    end

    always_ff @(posedge clk) begin
        if (chunk_done) begin
            size_report_bytes <= chunk_bytes;
            size_report_tag <= chunk_tag;
        end
    end

    // Check the layer order
    assign report_key = size_report_tag[18:12];
    assign report_last = size_report_tag[28];
    assign order_error = open_valid & ((report_key != open_key) | tile_count[8]);
    assign tile_index = (open_valid & ~order_error) ? tile_count[7:0] : 8'd0;
    assign layer_order_event = size_report_valid & order_error;
    assign size_ready = ~slot_full[write_slot];

    // Record the size in tile order
    // The size store has no write mask, so an even tile waits for its odd neighbour.
    always_ff @(posedge clk) begin
        if (rst) begin
            open_valid <= 1'b0;
            write_slot <= 1'b0;
            write_pending <= 1'b0;
        end else if (size_report_valid) begin
            write_pending <= tile_index[0] | report_last;
            if (report_last) begin
                open_valid <= 1'b0;
                write_slot <= ~write_slot;
            end else begin
                open_valid <= 1'b1;
            end
        end else begin
            write_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (size_report_valid) begin
            open_key <= report_key;
            tile_count <= {1'b0, tile_index} + 9'd1;
            write_address <= {write_slot, tile_index[7:1]};
            write_word <= tile_index[0] ? {size_report_bytes, even_size} : {16'd0, size_report_bytes};
            if (~tile_index[0]) begin
                even_size <= size_report_bytes;
            end
        end
    end

    // Queue a closed layer for coding
    always_ff @(posedge clk) begin
        if (rst) begin
            slot_full <= 2'b00;
        end else begin
            if (size_report_valid & report_last) begin
                slot_full[write_slot] <= 1'b1;
            end
            if ((state == DRAIN) & beat_valid & beat_ready & beat_last) begin
                slot_full[code_slot] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (size_report_valid & report_last) begin
            slot_tiles[write_slot] <= {1'b0, tile_index} + 9'd1;
            slot_tag[write_slot] <= size_report_tag[18:0];
        end
    end

    // Share the size store port, writes first
    assign ram_enable = write_pending | (state == FETCH);
    assign ram_address = write_pending ? write_address : {code_slot, tile[7:1]};

    size_ram u_size_ram (
        .clk         (clk),
        .enable      (ram_enable),
        .write_enable(write_pending),
        .address     (ram_address),
        .write_data  (write_word),
        .read_data   (ram_read_data)
    );

    // Select bin entries
    assign lsb_entry = lsb_word[16*size_value[1:0] +: 16];
    assign msb_entry = msb_word[16*size_value[9:8] +: 16];
    assign last_tile = {1'b0, tile} == tiles - 9'd1;
    assign output_free = ~beat_valid | beat_ready;

    // Step through clear, count, build and send
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            code_slot <= 1'b0;
            coding <= 1'b0;
            code_valid <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (slot_full[code_slot]) begin
                        state <= CLEAR;
                    end
                end
                CLEAR: begin
                    if (clear_word == 6'd63) begin
                        state <= FETCH;
                    end
                end
                FETCH: begin
                    if (~write_pending) begin
                        state <= SIZE;
                    end
                end
                SIZE: begin
                    state <= BIN_READ;
                end
                BIN_READ: begin
                    state <= BIN_WAIT;
                end
                BIN_WAIT: begin
                    state <= coding ? CODE_LOAD : UPDATE;
                end
                UPDATE: begin
                    state <= last_tile ? BUILD : FETCH;
                end
                BUILD: begin
                    state <= BUILD_WAIT;
                end
                BUILD_WAIT: begin
                    if (builder_done) begin
                        state <= OFFER;
                    end
                end
                OFFER: begin
                    if (grant) begin
                        state <= HEADER;
                    end
                end
                HEADER: begin
                    if (output_free) begin
                        state <= TABLE_READ;
                    end
                end
                TABLE_READ: begin
                    state <= TABLE_WAIT;
                end
                TABLE_WAIT: begin
                    state <= (table_word[2:0] == 3'd7) ? TABLE_PUSH : TABLE_READ;
                end
                TABLE_PUSH: begin
                    if (output_free) begin
                        if (table_word == 7'd96) begin
                            state <= FETCH;
                            coding <= 1'b1;
                        end else begin
                            state <= TABLE_READ;
                        end
                    end
                end
                CODE_LOAD: begin
                    state <= CODE_LSB;
                    code_valid <= 1'b1;
                end
                CODE_LSB: begin
                    if (code_ready) begin
                        state <= CODE_MSB;
                    end
                end
                CODE_MSB: begin
                    if (code_ready) begin
                        code_valid <= 1'b0;
                        state <= last_tile ? DRAIN : FETCH;
                    end
                end
                DRAIN: begin
                    if (beat_valid & beat_ready & beat_last) begin
                        state <= IDLE;
                        coding <= 1'b0;
                        code_slot <= ~code_slot;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Coder datapath
    always_ff @(posedge clk) begin
        case (state)
            IDLE: begin
                tiles <= slot_tiles[code_slot];
                field_tag <= slot_tag[code_slot];
                clear_word <= 6'd0;
            end
            CLEAR: begin
                clear_word <= clear_word + 6'd1;
                tile <= 8'd0;
            end
            SIZE: begin
                size_value <= tile[0] ? ram_read_data[31:16] : ram_read_data[15:0];
            end
            BIN_WAIT: begin
                lsb_word <= lsb_read_data;
                msb_word <= msb_read_data;
            end
            UPDATE: begin
                tile <= tile + 8'd1;
                limit <= code_limit;
            end
            BUILD_WAIT: begin
                payload_bits <= builder_bits;
            end
            HEADER: begin
                table_word <= 7'd0;
            end
            TABLE_WAIT: begin
                table_word <= table_word + 7'd1;
                table_beat <= {table_lengths, table_beat[127:16]};
            end
            TABLE_PUSH: begin
                tile <= 8'd0;
            end
            CODE_LOAD: begin
                code <= lsb_entry[11:0];
                code_length <= lsb_entry[15:12];
                code_last <= 1'b0;
            end
            CODE_LSB: begin
                if (code_ready) begin
                    code <= msb_entry[11:0];
                    code_length <= msb_entry[15:12];
                    code_last <= last_tile;
                end
            end
            CODE_MSB: begin
                if (code_ready) begin
                    tile <= tile + 8'd1;
                end
            end
            default: begin
            end
        endcase
    end

    // Pick the lengths of four bins
    assign table_lengths = table_word[6] ?
        {msb_read_data[63:60], msb_read_data[47:44], msb_read_data[31:28], msb_read_data[15:12]} :
        {lsb_read_data[63:60], lsb_read_data[47:44], lsb_read_data[31:28], lsb_read_data[15:12]};

    // Load the output beat
    assign word_ready = coding & output_free;

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else if ((state == HEADER) | (state == TABLE_PUSH) | (coding & word_valid)) begin
            if (output_free) begin
                beat_valid <= 1'b1;
            end
        end else if (beat_ready) begin
            beat_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (output_free) begin
            if (state == HEADER) begin
                beat_data <= {44'd0, limit, payload_bits, 6'd0, tiles, 1'b0, 3'd0, 3'd0, KIND_SIZE_FIELD,
                              3'd0, 1'b1, 9'd0, field_tag};
                beat_keep <= 16'hFFFF;
                beat_last <= 1'b0;
            end else if (state == TABLE_PUSH) begin
                beat_data <= table_beat;
                beat_keep <= 16'hFFFF;
                beat_last <= 1'b0;
            end else if (coding & word_valid) begin
                beat_data <= word;
                beat_keep <= word_keep;
                beat_last <= word_last;
            end
        end
    end

    assign head_valid = state == OFFER;
    assign head_ready = state == OFFER;
    assign busy = (state != IDLE) | (slot_full != 2'b00) | write_pending;

    // Drive the bin memories from the builder or the coder
    always_ff @(posedge clk) begin
        if (builder_read_enable) begin
            builder_read_context <= builder_read_address[6];
        end
    end

    always_comb begin
        lsb_read_enable = 1'b0;
        lsb_read_address = size_value[7:2];
        lsb_write_enable = 1'b0;
        lsb_write_address = size_value[7:2];
        lsb_write_data = {4{lsb_entry + 16'd1}};
        lsb_write_mask = 64'hFFFF << (16 * size_value[1:0]);
        msb_read_enable = 1'b0;
        msb_read_address = {1'b0, size_value[14:10]};
        msb_write_enable = 1'b0;
        msb_write_address = {1'b0, size_value[14:10]};
        msb_write_data = {4{msb_entry + 16'd1}};
        msb_write_mask = 64'hFFFF << (16 * size_value[9:8]);
        case (state)
            CLEAR: begin
                lsb_write_enable = 1'b1;
                lsb_write_address = clear_word;
                lsb_write_data = 64'd0;
                lsb_write_mask = '1;
            end
            BIN_READ: begin
                lsb_read_enable = 1'b1;
                msb_read_enable = 1'b1;
            end
            UPDATE: begin
                lsb_write_enable = 1'b1;
                msb_write_enable = 1'b1;
            end
            BUILD, BUILD_WAIT: begin
                lsb_read_enable = builder_read_enable & ~builder_read_address[6];
                lsb_read_address = builder_read_address[5:0];
                lsb_write_enable = builder_write_enable & ~builder_write_address[6];
                lsb_write_address = builder_write_address[5:0];
                lsb_write_data = builder_write_data;
                lsb_write_mask = builder_write_mask;
                msb_read_enable = builder_read_enable & builder_read_address[6];
                msb_read_address = builder_read_address[5:0];
                msb_write_enable = builder_write_enable & builder_write_address[6];
                msb_write_address = builder_write_address[5:0];
                msb_write_data = builder_write_data;
                msb_write_mask = builder_write_mask;
            end
            TABLE_READ: begin
                lsb_read_enable = ~table_word[6];
                lsb_read_address = table_word[5:0];
                msb_read_enable = table_word[6];
                msb_read_address = table_word[5:0];
            end
            default: begin
            end
        endcase
    end

    histogram_ram #(
        .WORDS(64)
    ) u_lsb_bins (
        .clk          (clk),
        .read_enable  (lsb_read_enable),
        .read_address (lsb_read_address),
        .read_data    (lsb_read_data),
        .write_enable (lsb_write_enable),
        .write_address(lsb_write_address),
        .write_data   (lsb_write_data),
        .write_mask   (lsb_write_mask)
    );

    size_msb_bins u_msb_bins (
        .clk          (clk),
        .rst          (rst),
        .clear        (state == CLEAR),
        .read_enable  (msb_read_enable),
        .read_address (msb_read_address),
        .read_data    (msb_read_data),
        .write_enable (msb_write_enable),
        .write_address(msb_write_address),
        .write_data   (msb_write_data),
        .write_mask   (msb_write_mask)
    );

    // Build the two codes
    table_builder #(
        .CONTEXTS(2)
    ) u_table_builder (
        .clk          (clk),
        .rst          (rst),
        .start        (state == BUILD),
        .limit        (limit),
        .busy         (builder_busy),
        .done         (builder_done),
        .payload_bits (builder_bits),
        .read_enable  (builder_read_enable),
        .read_address (builder_read_address),
        .read_data    (builder_read_context ? msb_read_data : lsb_read_data),
        .write_enable (builder_write_enable),
        .write_address(builder_write_address),
        .write_data   (builder_write_data),
        .write_mask   (builder_write_mask)
    );

    // Pack the field payload
    bit_packer u_bit_packer (
        .clk       (clk),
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

endmodule
