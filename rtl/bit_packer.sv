// Bit packer

module bit_packer (
    input  logic         clk,
    input  logic         rst,
    input  logic         code_valid,
    output logic         code_ready,
    input  logic [11:0]  code,
    input  logic [3:0]   length,
    input  logic         code_last,
    output logic         word_valid,
    input  logic         word_ready,
    output logic [127:0] word,
    output logic [15:0]  word_keep,
    output logic         word_last
);

    // Advance the fill pointer
    logic [6:0]  fill;
    logic        align_valid;
    logic [11:0] align_bits;
    logic [6:0]  align_position;
    logic        align_wraps;
    logic        align_spills;
    logic        align_last;
    logic [15:0] align_keep;
    logic        align_advance;

    logic [7:0]  end_position;
    logic [7:0]  end_rounded;
    logic [4:0]  end_bytes;
    logic [11:0] reversed;
    logic [11:0] reversed_aligned;

    assign end_position = {1'b0, fill} + {4'd0, length};
    assign end_rounded = {1'b0, end_position[6:0]} + 8'd7;
    assign end_bytes = (end_position[6:0] == 7'd0) ? 5'd16 : end_rounded[7:3];

    // Reverse the code so that its first bit lands at the fill point
    always_comb begin
        for (int i = 0; i < 12; i++) begin
            reversed[i] = code[11-i];
        end
    end

    assign reversed_aligned = reversed >> (4'd12 - length);

    assign code_ready = !align_valid || align_advance;

    always_ff @(posedge clk) begin
        if (rst) begin
            fill <= 7'd0;
            align_valid <= 1'b0;
        end else begin
            if (code_ready) begin
                align_valid <= code_valid;
            end
            if (code_valid && code_ready) begin
                fill <= code_last ? 7'd0 : end_position[6:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (code_valid && code_ready) begin
            align_bits <= reversed_aligned;
            align_position <= fill;
            align_wraps <= end_position[7];
            align_spills <= end_position[7] && (end_position[6:0] != 7'd0);
            align_last <= code_last;
            align_keep <= (end_bytes == 5'd16) ? 16'hFFFF : ((16'd1 << end_bytes) - 16'd1);
        end
    end

    // Align and assemble words
    logic [127:0] accumulator;
    logic         flush_pending;
    logic [15:0]  flush_keep;
    logic [138:0] shifted;
    logic [127:0] merged;
    logic         output_load;
    logic         needs_output;

    assign shifted = {127'd0, align_bits} << align_position;
    assign merged = accumulator | shifted[127:0];
    assign output_load = !word_valid || word_ready;
    assign needs_output = align_wraps || align_last;
    assign align_advance = align_valid && !flush_pending && (!needs_output || output_load);

    always_ff @(posedge clk) begin
        if (rst) begin
            accumulator <= 128'd0;
            flush_pending <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            if (word_valid && word_ready) begin
                word_valid <= 1'b0;
            end
            if (flush_pending) begin
                if (output_load) begin
                    word_valid <= 1'b1;
                    accumulator <= 128'd0;
                    flush_pending <= 1'b0;
                end
            end else if (align_advance) begin
                if (align_wraps) begin
                    word_valid <= 1'b1;
                    accumulator <= align_last ? 128'd0 : {117'd0, shifted[138:128]};
                    if (align_last && align_spills) begin
                        accumulator <= {117'd0, shifted[138:128]};
                        flush_pending <= 1'b1;
                    end
                end else if (align_last) begin
                    word_valid <= 1'b1;
                    accumulator <= 128'd0;
                end else begin
                    accumulator <= merged;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (flush_pending) begin
            if (output_load) begin
                word <= accumulator;
                word_keep <= flush_keep;
                word_last <= 1'b1;
            end
        end else if (align_advance && needs_output) begin
            word <= merged;
            word_keep <= align_wraps ? 16'hFFFF : align_keep;
            word_last <= align_last && !align_spills;
        end
        if (align_advance) begin
            flush_keep <= align_keep;
        end
    end

endmodule
