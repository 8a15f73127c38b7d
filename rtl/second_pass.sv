// Second pass

module second_pass (
    input  logic         clk,
    input  logic         rst,
    input  logic         start,
    input  logic         raw_mode,
    input  logic         run_start,
    input  logic [14:0]  chunk_symbols,
    input  logic         chunk_complete,
    input  logic [10:0]  chunk_words,
    input  logic         lookup_allowed,
    output logic         ring_read_request,
    output logic [7:0]   ring_read_address,
    input  logic         ring_read_grant,
    input  logic [127:0] ring_read_data,
    input  logic [8:0]   ring_used,
    output logic [10:0]  ring_words_read,
    output logic         lookup_large_enable,
    output logic [6:0]   lookup_large_address,
    output logic         lookup_small_enable,
    output logic [5:0]   lookup_small_address,
    input  logic [63:0]  lookup_large_data,
    input  logic [63:0]  lookup_small_data,
    output logic         code_valid,
    input  logic         code_ready,
    output logic [11:0]  code,
    output logic [3:0]   code_length,
    output logic         code_last,
    output logic         raw_valid,
    input  logic         raw_ready,
    output logic [127:0] raw_word,
    output logic [15:0]  raw_keep,
    output logic         raw_last,
    output logic         busy
);

    localparam logic [1:0] LSB = 2'd0;
    localparam logic [1:0] MSB = 2'd1;
    localparam logic [1:0] RUN = 2'd2;

    logic        reading;
    logic        coding;
    logic        raw;
    logic [7:0]  read_pointer;
    logic [10:0] words_read;
    logic        read_in_flight;
    logic        read_in_flight_last;

    logic [127:0] word_data [2];
    logic         word_last [2];
    logic [1:0]   word_count;
    logic         word_pop;

    // Register the head record fields
    logic [14:0] total_symbols;
    logic        total_known;
    logic [10:0] total_words;

    always_ff @(posedge clk) begin
        total_symbols <= chunk_symbols;
        total_known <= chunk_complete;
        total_words <= chunk_words;
    end

    // Read the chunk's words in order
    logic words_left;
    logic word_credit;
    logic read_issued;
    logic read_is_last;

    assign words_left = !total_known || (words_read < total_words);
    assign word_credit = ({1'b0, word_count} + {2'b00, read_in_flight} - {2'b00, word_pop}) < 3'd2;
    assign ring_read_request = reading && words_left && (ring_used != 9'd0) && word_credit;
    assign ring_read_address = read_pointer;
    assign read_issued = ring_read_request && ring_read_grant;
    assign read_is_last = total_known && (words_read == total_words - 11'd1);
    assign ring_words_read = words_read;

    always_ff @(posedge clk) begin
        if (rst) begin
            reading <= 1'b0;
            read_pointer <= 8'd0;
            words_read <= 11'd0;
            read_in_flight <= 1'b0;
        end else begin
            read_in_flight <= read_issued;
            if (start) begin
                reading <= 1'b1;
                words_read <= 11'd0;
            end else if (read_issued) begin
                read_pointer <= read_pointer + 8'd1;
                words_read <= words_read + 11'd1;
                if (read_is_last) begin
                    reading <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_issued) begin
            read_in_flight_last <= read_is_last;
        end
    end

    // Queue words from the ring
    logic [1:0] word_remaining;

    assign word_remaining = word_count - {1'b0, word_pop};

    always_ff @(posedge clk) begin
        if (word_pop) begin
            word_data[0] <= word_data[1];
            word_last[0] <= word_last[1];
        end
        if (read_in_flight) begin
            if (word_remaining == 2'd0) begin
                word_data[0] <= ring_read_data;
                word_last[0] <= read_in_flight_last;
            end else begin
                word_data[1] <= ring_read_data;
                word_last[1] <= read_in_flight_last;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            word_count <= 2'd0;
        end else begin
            word_count <= word_remaining + {1'b0, read_in_flight};
        end
    end

    // Pass raw words of an RLE-only chunk
    assign raw_valid = raw && (word_count != 2'd0);
    assign raw_word = word_data[0];
    assign raw_last = word_last[0];
    assign raw_keep = (total_symbols[3:0] == 4'd0 || !word_last[0])
        ? 16'hFFFF : ((16'd1 << total_symbols[3:0]) - 16'd1);

    // Select symbols and recover their context
    logic [3:0]  symbol_index;
    logic [14:0] symbols_left;
    logic [1:0]  current_context;
    logic [7:0]  symbol;
    logic        symbol_last;
    logic        symbol_issue;
    logic        stage_valid;
    logic        stage_small;
    logic [1:0]  stage_position;
    logic        stage_last;
    logic [1:0]  code_count;
    logic        code_credit;

    assign symbol = word_data[0][8*symbol_index +: 8];
    assign symbol_last = symbols_left == 15'd1;
    assign code_credit = ({1'b0, code_count} + {2'b00, stage_valid}) < 3'd3;
    assign symbol_issue = coding && lookup_allowed && (word_count != 2'd0) && code_credit;

    assign word_pop = raw ? (raw_valid && raw_ready)
                          : (symbol_issue && (symbol_index == 4'd15 || symbol_last));

    always_ff @(posedge clk) begin
        if (rst) begin
            raw <= 1'b0;
            coding <= 1'b0;
            symbol_index <= 4'd0;
            symbols_left <= 15'd0;
            current_context <= LSB;
        end else if (start) begin
            raw <= raw_mode;
            coding <= !raw_mode;
            symbol_index <= 4'd0;
            symbols_left <= chunk_symbols;
            current_context <= run_start ? RUN : LSB;
        end else begin
            if (raw && word_pop && word_last[0]) begin
                raw <= 1'b0;
            end
            if (symbol_issue) begin
                symbol_index <= symbol_last ? 4'd0 : symbol_index + 4'd1;
                symbols_left <= symbols_left - 15'd1;
                if (symbol_last) begin
                    coding <= 1'b0;
                end
                case (current_context)
                    LSB: current_context <= symbol[7] ? MSB : (symbol[6] ? RUN : LSB);
                    MSB: current_context <= symbol[7] ? RUN : LSB;
                    default: current_context <= symbol[7] ? RUN : LSB;
                endcase
            end
        end
    end

    // Look up the code of each symbol
    assign lookup_large_enable = symbol_issue && (current_context != MSB);
    assign lookup_large_address = {current_context == RUN, symbol[7:2]};
    assign lookup_small_enable = symbol_issue && (current_context == MSB);
    assign lookup_small_address = symbol[7:2];

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= symbol_issue;
        end
    end

    always_ff @(posedge clk) begin
        stage_small <= current_context == MSB;
        stage_position <= symbol[1:0];
        stage_last <= symbol_last;
    end

    // Queue codes towards the packer
    logic [63:0] stage_word;
    logic [15:0] stage_entry;
    logic [16:0] code_entry [3];
    logic        code_pop;
    logic [1:0]  code_remaining;

    assign stage_word = stage_small ? lookup_small_data : lookup_large_data;
    assign stage_entry = stage_word[16*stage_position +: 16];
    assign code_pop = code_valid && code_ready;
    assign code_remaining = code_count - {1'b0, code_pop};

    always_ff @(posedge clk) begin
        if (code_pop) begin
            code_entry[0] <= code_entry[1];
            code_entry[1] <= code_entry[2];
        end
        if (stage_valid) begin
            code_entry[code_remaining] <= {stage_last, stage_entry};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            code_count <= 2'd0;
        end else begin
            code_count <= code_remaining + {1'b0, stage_valid};
        end
    end

    assign code_valid = code_count != 2'd0;
    assign code = code_entry[0][11:0];
    assign code_length = code_entry[0][15:12];
    assign code_last = code_entry[0][16];

    assign busy = reading || coding || raw || read_in_flight || (word_count != 2'd0)
        || stage_valid || (code_count != 2'd0);

endmodule
