// Packed word store

module packed_store (
    input  logic         clk,
    input  logic         rst,
    input  logic         start,
    input  logic [7:0]   base,
    input  logic [10:0]  words_read,
    input  logic         drain,
    input  logic         word_valid,
    output logic         word_ready,
    input  logic [127:0] word,
    input  logic [15:0]  word_keep,
    input  logic         word_last,
    output logic         ring_write_request,
    output logic [7:0]   ring_write_address,
    output logic [127:0] ring_write_data,
    input  logic         ring_write_grant,
    output logic         ring_read_request,
    output logic [7:0]   ring_read_address,
    input  logic         ring_read_grant,
    input  logic [127:0] ring_read_data,
    output logic         out_valid,
    input  logic         out_ready,
    output logic [127:0] out_word,
    output logic [15:0]  out_keep,
    output logic         out_last,
    output logic         all_packed,
    output logic         busy
);

    logic [7:0]   chunk_base;
    logic [10:0]  stored;
    logic [10:0]  drained;
    logic         last_stored;
    logic [15:0]  last_keep;
    logic         read_in_flight;
    logic         read_in_flight_last;

    logic [144:0] queue_entry [2];
    logic [1:0]   queue_count;
    logic         queue_pop;
    logic [1:0]   queue_remaining;
    logic         queue_credit;
    logic         push;
    logic [144:0] push_entry;

    assign queue_pop = out_valid && out_ready;
    assign queue_remaining = queue_count - {1'b0, queue_pop};
    assign queue_credit = ({1'b0, queue_remaining} + {2'b00, read_in_flight}) < 3'd2;

    // Pass words straight on once the drain has caught up
    // A word goes into the ring only over a word that the second pass has already read,
    // so the packer waits when it reaches the reader before the grant.
    logic direct;
    logic word_taken;

    assign direct = drain && (drained == stored) && !read_in_flight;
    assign ring_write_request = word_valid && !direct && (stored < words_read);
    assign ring_write_address = chunk_base + stored[7:0];
    assign ring_write_data = word;
    assign word_ready = direct ? queue_credit : ring_write_grant;
    assign word_taken = word_valid && word_ready;

    // Drain stored words in order
    logic read_issued;

    assign ring_read_request = drain && (drained != stored) && queue_credit;
    assign ring_read_address = chunk_base + drained[7:0];
    assign read_issued = ring_read_request && ring_read_grant;

    always_ff @(posedge clk) begin
        if (start) begin
            chunk_base <= base;
        end
        if (word_taken && !direct && word_last) begin
            last_keep <= word_keep;
        end
        if (read_issued) begin
            read_in_flight_last <= last_stored && (drained + 11'd1 == stored);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stored <= 11'd0;
            drained <= 11'd0;
            last_stored <= 1'b0;
            read_in_flight <= 1'b0;
            all_packed <= 1'b0;
        end else begin
            read_in_flight <= read_issued;
            if (start) begin
                stored <= 11'd0;
                drained <= 11'd0;
                last_stored <= 1'b0;
                all_packed <= 1'b0;
            end else begin
                if (word_taken && !direct) begin
                    stored <= stored + 11'd1;
                    last_stored <= word_last;
                end
                if (read_issued) begin
                    drained <= drained + 11'd1;
                end
                if (word_taken && word_last) begin
                    all_packed <= 1'b1;
                end
            end
        end
    end

    // Queue words towards the lane output
    assign push = read_in_flight || (direct && word_taken);
    assign push_entry = read_in_flight
        ? {read_in_flight_last, read_in_flight_last ? last_keep : 16'hFFFF, ring_read_data}
        : {word_last, word_keep, word};

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            queue_entry[0] <= queue_entry[1];
        end
        if (push) begin
            if (queue_remaining == 2'd0) begin
                queue_entry[0] <= push_entry;
            end else begin
                queue_entry[1] <= push_entry;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_remaining + {1'b0, push};
        end
    end

    assign out_valid = queue_count != 2'd0;
    assign out_word = queue_entry[0][127:0];
    assign out_keep = queue_entry[0][143:128];
    assign out_last = queue_entry[0][144];

    assign busy = (queue_count != 2'd0) || read_in_flight;

endmodule
