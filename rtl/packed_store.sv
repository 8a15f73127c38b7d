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
    input  logic         out_room_next,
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

    // Pass words straight on once the drain has caught up
    // A word goes into the ring only over a word that the second pass has already read,
    // so the packer waits when it reaches the reader before the grant.
    logic direct;
    logic word_taken;

    assign direct = drain && (drained == stored) && !read_in_flight;
    assign ring_write_request = word_valid && !direct && (stored < words_read);
    assign ring_write_address = chunk_base + stored[7:0];
    assign ring_write_data = word;
    assign word_ready = direct ? out_ready : ((stored < words_read) && ring_write_grant);
    assign word_taken = word_valid && word_ready;

    // Drain stored words in order
    // A read is issued only when the lane output will take its word in the next cycle,
    // because the word arrives from the macro then and has nowhere else to wait.
    logic read_issued;

    assign ring_read_request = drain && (drained != stored) && out_room_next;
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

    // Send drained words, then the packer's own
    assign out_valid = read_in_flight || (direct && word_valid);
    assign out_word = read_in_flight ? ring_read_data : word;
    assign out_keep = read_in_flight ? (read_in_flight_last ? last_keep : 16'hFFFF) : word_keep;
    assign out_last = read_in_flight ? read_in_flight_last : word_last;

    assign busy = read_in_flight;

endmodule
