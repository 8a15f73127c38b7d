// Symbol writer

module symbol_writer (
    input  logic         clk,
    input  logic         rst,
    output logic         advance,
    input  logic         group_valid,
    input  logic [2:0]   group_count,
    input  logic [31:0]  group_symbols,
    input  logic         group_last,
    input  logic [1:0]   group_record,
    output logic         count_enable,
    output logic         chunk_done,
    output logic [1:0]   chunk_record,
    output logic [10:0]  chunk_words,
    output logic [14:0]  chunk_symbols,
    output logic         overflow,
    output logic         ring_write,
    output logic [7:0]   ring_address,
    output logic [127:0] ring_data,
    input  logic         ring_read,
    input  logic [8:0]   ring_free,
    output logic [8:0]   ring_used,
    output logic         busy
);

    logic [127:0] partial_word;
    logic [3:0]   fill;
    logic [14:0]  symbol_count;
    logic [10:0]  word_count;
    logic [127:0] queue_word [2];
    logic [1:0]   queue_count;
    logic [7:0]   write_pointer;
    logic [8:0]   used;
    logic [8:0]   held;
    logic         stall;

    logic         accept_group;

    assign advance = !stall;
    assign accept_group = group_valid && !stall;

    // Place the new symbols after the fill point
    logic [4:0]   total;
    logic         full;
    logic [127:0] completed_word;
    logic [127:0] spill_word;

    assign total = {1'b0, fill} + {2'b00, group_count};
    assign full = total[4];

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            logic [3:0] offset;
            logic       fresh;

            offset = lane[3:0] - fill;
            fresh = {1'b0, offset} < {2'b00, group_count};
            completed_word[8*lane +: 8] = partial_word[8*lane +: 8];
            spill_word[8*lane +: 8] = 8'd0;
            if (fresh && lane[3:0] >= fill) begin
                completed_word[8*lane +: 8] = group_symbols[8*offset[1:0] +: 8];
            end
            if (fresh && lane[3:0] < fill) begin
                spill_word[8*lane +: 8] = group_symbols[8*offset[1:0] +: 8];
            end
        end
    end

    // Count words leaving the packing register
    logic [1:0]   push_count;
    logic         spill_pushed;

    assign spill_pushed = group_last && (total > 5'd16);

    always_comb begin
        push_count = 2'd0;
        if (accept_group) begin
            if (full || group_last) begin
                push_count = spill_pushed ? 2'd2 : 2'd1;
            end
        end
    end

    // Update the packing register
    always_ff @(posedge clk) begin
        if (rst) begin
            partial_word <= 128'd0;
            fill <= 4'd0;
        end else if (accept_group) begin
            if (group_last) begin
                partial_word <= 128'd0;
                fill <= 4'd0;
            end else if (full) begin
                partial_word <= spill_word;
                fill <= total[3:0];
            end else begin
                partial_word <= completed_word;
                fill <= total[3:0];
            end
        end
    end

    // Count symbols and words of the chunk
    // The counts start again from the chunk's first group, and only the one-bit flag
    // is reset. With a reset in their feedback, synthesis made logic such as Q & ~Q,
    // which holds the counts unknown after reset in gate-level simulation.
    logic        counting;
    logic [14:0] symbol_before;
    logic [10:0] word_before;
    logic [14:0] symbol_total;
    logic [10:0] word_total;

    assign symbol_before = counting ? symbol_count : 15'd0;
    assign word_before = counting ? word_count : 11'd0;
    assign symbol_total = symbol_before + {12'd0, group_count};
    assign word_total = word_before + {9'd0, push_count};
    assign count_enable = accept_group && (symbol_total <= 15'd2048);
    assign overflow = accept_group && (symbol_before <= 15'd2048) && (symbol_total > 15'd2048);

    always_ff @(posedge clk) begin
        if (rst) begin
            counting <= 1'b0;
        end else if (accept_group) begin
            counting <= !group_last;
        end
    end

    always_ff @(posedge clk) begin
        if (accept_group) begin
            symbol_count <= symbol_total;
            word_count <= word_total;
        end
    end

    assign chunk_done = accept_group && group_last;
    assign chunk_record = group_record;
    assign chunk_words = word_total;
    assign chunk_symbols = symbol_total;

    // Queue words towards the ring
    logic         write_now;
    logic [1:0]   remaining;
    logic [1:0]   queue_next_count;
    logic [8:0]   used_next;

    assign write_now = (queue_count != 2'd0) && (held != 9'd256);
    assign remaining = queue_count - {1'b0, write_now};
    assign queue_next_count = remaining + push_count;
    assign used_next = used + {8'd0, write_now} - {8'd0, ring_read};

    // Hold every word until it is freed, since a Huffman chunk's packed words go back into
    // its own words. Leave the free out of the stall decision, to keep the free path short.
    // The stall is then one cycle early at worst, and only when the ring is full.
    logic [8:0] held_after_write;

    assign held_after_write = held + {8'd0, write_now};

    always_ff @(posedge clk) begin
        if (write_now && queue_count == 2'd2) begin
            queue_word[0] <= queue_word[1];
        end
        if (push_count != 2'd0) begin
            if (remaining == 2'd0) begin
                queue_word[0] <= completed_word;
                queue_word[1] <= spill_word;
            end else begin
                queue_word[1] <= completed_word;
            end
        end
    end

    // Stall when two words in the next cycle could overfill the queue
    always_ff @(posedge clk) begin
        if (rst) begin
            queue_count <= 2'd0;
            write_pointer <= 8'd0;
            used <= 9'd0;
            held <= 9'd0;
            stall <= 1'b0;
        end else begin
            queue_count <= queue_next_count;
            used <= used_next;
            held <= held_after_write - ring_free;
            if (write_now) begin
                write_pointer <= write_pointer + 8'd1;
            end
            stall <= (queue_next_count == 2'd2) || (queue_next_count == 2'd1 && held_after_write == 9'd256);
        end
    end

    assign ring_write = write_now;
    assign ring_address = write_pointer;
    assign ring_data = queue_word[0];
    assign ring_used = used;

    assign busy = (fill != 4'd0) || (queue_count != 2'd0) || counting;

endmodule
