// Run-length coder

module run_length_coder (
    input  logic        clk,
    input  logic        rst,
    input  logic        advance,
    input  logic        in_valid,
    input  logic [15:0] in_data,
    input  logic        in_last,
    input  logic [1:0]  in_record,
    output logic        group_valid,
    output logic [2:0]  group_count,
    output logic [31:0] group_symbols,
    output logic [7:0]  group_contexts,
    output logic        group_last,
    output logic [1:0]  group_record,
    output logic        saturated,
    output logic        busy
);

    localparam logic [1:0] LSB = 2'd0;
    localparam logic [1:0] MSB = 2'd1;
    localparam logic [1:0] RUN = 2'd2;

    // Saturate and map to magnitude code
    logic signed [15:0] value;
    logic               too_high;
    logic               too_low;
    logic [13:0]        magnitude;

    assign value = in_data;
    assign too_high = value > 16'sd8192;
    assign too_low = value < -16'sd8192;

    always_comb begin
        if (too_high) begin
            magnitude = 14'd16382;
        end else if (too_low) begin
            magnitude = 14'd16383;
        end else if (value > 16'sd0) begin
            magnitude = {in_data[12:0] - 13'd1, 1'b0};
        end else begin
            magnitude = {~in_data[12:0], 1'b1};
        end
    end

    logic        stage_valid;
    logic [13:0] stage_magnitude;
    logic        stage_zero;
    logic        stage_last;
    logic [1:0]  stage_record;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
            saturated <= 1'b0;
        end else if (advance) begin
            stage_valid <= in_valid;
            saturated <= in_valid && (too_high || too_low);
        end else begin
            saturated <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            stage_magnitude <= magnitude;
            stage_zero <= (in_data == 16'd0);
            stage_last <= in_last;
            stage_record <= in_record;
        end
    end

    // Hold the open run and pending coefficient
    logic        pending;
    logic [13:0] pending_magnitude;
    logic [13:0] run_length;
    logic [13:0] run_extended;

    assign run_extended = run_length + 14'd1;

    // Form the symbols of one coefficient
    function automatic logic [17:0] coefficient_pair(input logic [13:0] code, input logic run_flag);
        if (code < 14'd64) begin
            coefficient_pair = {2'd1, {1'b0, run_flag, code[5:0]}, 8'd0};
        end else begin
            coefficient_pair = {2'd2, {1'b1, code[6:0]}, {run_flag, code[13:7]}};
        end
    endfunction

    // Form the symbols of one zero run
    function automatic logic [17:0] run_pair(input logic [13:0] length);
        if (length < 14'd128) begin
            run_pair = {2'd1, {1'b0, length[6:0]}, 8'd0};
        end else begin
            run_pair = {2'd2, {1'b1, length[6:0]}, {1'b0, length[13:7]}};
        end
    endfunction

    logic [17:0] first_pair;
    logic [3:0]  first_contexts;
    logic [17:0] second_pair;
    logic [3:0]  second_contexts;

    always_comb begin
        first_pair = 18'd0;
        first_contexts = {RUN, RUN};
        second_pair = 18'd0;
        second_contexts = {RUN, RUN};

        // Complete the previous coefficient or run
        if (pending) begin
            first_pair = coefficient_pair(pending_magnitude, stage_zero);
            first_contexts = {MSB, LSB};
        end else if (run_length != 14'd0 && !stage_zero) begin
            first_pair = run_pair(run_length);
        end

        // Flush at the end of the chunk
        if (stage_last) begin
            if (stage_zero) begin
                second_pair = run_pair(pending ? 14'd1 : run_extended);
            end else begin
                second_pair = coefficient_pair(stage_magnitude, 1'b0);
                second_contexts = {MSB, LSB};
            end
        end
    end

    // Pack both pairs into one group
    logic [1:0]  first_count;
    logic [1:0]  second_count;
    logic [31:0] packed_symbols;
    logic [7:0]  packed_contexts;

    assign first_count = first_pair[17:16];
    assign second_count = second_pair[17:16];

    always_comb begin
        case (first_count)
            2'd1: begin
                packed_symbols = {8'd0, second_pair[7:0], second_pair[15:8], first_pair[15:8]};
                packed_contexts = {2'd0, second_contexts, first_contexts[1:0]};
            end
            2'd2: begin
                packed_symbols = {second_pair[7:0], second_pair[15:8], first_pair[7:0], first_pair[15:8]};
                packed_contexts = {second_contexts, first_contexts};
            end
            default: begin
                packed_symbols = {16'd0, second_pair[7:0], second_pair[15:8]};
                packed_contexts = {4'd0, second_contexts};
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pending <= 1'b0;
            run_length <= 14'd0;
            group_valid <= 1'b0;
        end else if (advance) begin
            group_valid <= 1'b0;
            if (stage_valid) begin
                group_valid <= (first_count != 2'd0) || (second_count != 2'd0);
                if (stage_last) begin
                    pending <= 1'b0;
                    run_length <= 14'd0;
                end else if (stage_zero) begin
                    pending <= 1'b0;
                    run_length <= pending ? 14'd1 : run_extended;
                end else begin
                    pending <= 1'b1;
                    run_length <= 14'd0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance && stage_valid) begin
            pending_magnitude <= stage_magnitude;
            group_count <= {1'b0, first_count} + {1'b0, second_count};
            group_symbols <= packed_symbols;
            group_contexts <= packed_contexts;
            group_last <= stage_last;
            group_record <= stage_record;
        end
    end

    assign busy = stage_valid || group_valid || pending || (run_length != 14'd0);

endmodule
