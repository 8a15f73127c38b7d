// Coefficient input

module coefficient_input (
    input  logic        clk,
    input  logic        rst,
    input  logic        enable,
    input  logic        hold,
    input  logic [3:0]  code_limit,
    input  logic [21:0] geometry_loq0,
    input  logic [21:0] geometry_loq1,
    input  logic [15:0] coef_tdata,
    input  logic        coef_tvalid,
    output logic        coef_tready,
    input  logic        coef_tlast,
    input  logic [31:0] coef_tuser,
    input  logic        advance,
    input  logic        start_allowed,
    output logic        beat_valid,
    output logic [15:0] beat_data,
    output logic        beat_first,
    output logic        beat_last,
    output logic        beat_length_error,
    output logic [31:0] chunk_tag,
    output logic [3:0]  chunk_limit,
    output logic        busy
);

    logic        ready;
    logic        main_valid;
    logic [15:0] main_data;
    logic        main_last;
    logic [31:0] main_user;
    logic [6:0]  main_width_minus_one;
    logic [5:0]  main_height_minus_one;
    logic [3:0]  main_limit;
    logic        spare_valid;
    logic [15:0] spare_data;
    logic        spare_last;
    logic [31:0] spare_user;
    logic [6:0]  spare_width_minus_one;
    logic [5:0]  spare_height_minus_one;
    logic [3:0]  spare_limit;

    logic        in_chunk;
    logic        dropping;
    logic [6:0]  column;
    logic [5:0]  row;
    logic [6:0]  width_minus_one;
    logic [5:0]  height_minus_one;

    logic        push;
    logic        take;
    logic        main_free;

    // Size the tile of every beat as the port accepts it.
    // A first beat can wait in the buffer while the registers change, so the settings travel with the beat.
    logic [21:0] geometry;
    logic [6:0]  port_width_minus_one;
    logic [5:0]  port_height_minus_one;

    assign geometry = coef_tuser[14] ? geometry_loq1 : geometry_loq0;
    assign port_width_minus_one = (coef_tuser[22:19] == geometry[3:0]) ? geometry[15:9] : 7'd127;
    assign port_height_minus_one = (coef_tuser[27:23] == geometry[8:4]) ? geometry[21:16] : 6'd63;

    // Check the beat count
    logic [6:0] current_width_minus_one;
    logic [5:0] current_height_minus_one;
    logic       end_by_count;

    assign current_width_minus_one = in_chunk ? width_minus_one : main_width_minus_one;
    assign current_height_minus_one = in_chunk ? height_minus_one : main_height_minus_one;
    assign end_by_count = (column == current_width_minus_one) && (row == current_height_minus_one);

    // Hand a beat to the coder
    logic out_ready;

    assign out_ready = dropping || (advance && (in_chunk || start_allowed));
    assign take = main_valid && out_ready;
    assign push = coef_tvalid && coef_tready;
    assign main_free = !main_valid || take;

    assign beat_valid = take && !dropping;
    assign beat_data = main_data;
    assign beat_first = !in_chunk;
    assign beat_last = end_by_count || main_last;
    assign beat_length_error = end_by_count != main_last;
    assign chunk_tag = main_user;
    assign chunk_limit = main_limit;

    // Buffer port beats
    always_ff @(posedge clk) begin
        if (rst) begin
            main_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (spare_valid) begin
                if (take) begin
                    main_valid <= 1'b1;
                    spare_valid <= 1'b0;
                end
            end else if (push) begin
                if (main_free) begin
                    main_valid <= 1'b1;
                end else begin
                    spare_valid <= 1'b1;
                end
            end else if (take) begin
                main_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (spare_valid) begin
            if (take) begin
                main_data <= spare_data;
                main_last <= spare_last;
                main_user <= spare_user;
                main_width_minus_one <= spare_width_minus_one;
                main_height_minus_one <= spare_height_minus_one;
                main_limit <= spare_limit;
            end
        end else if (push) begin
            if (main_free) begin
                main_data <= coef_tdata;
                main_last <= coef_tlast;
                main_user <= coef_tuser;
                main_width_minus_one <= port_width_minus_one;
                main_height_minus_one <= port_height_minus_one;
                main_limit <= code_limit;
            end else begin
                spare_data <= coef_tdata;
                spare_last <= coef_tlast;
                spare_user <= coef_tuser;
                spare_width_minus_one <= port_width_minus_one;
                spare_height_minus_one <= port_height_minus_one;
                spare_limit <= code_limit;
            end
        end
    end

    // Register tready
    logic spare_next;

    assign spare_next = spare_valid ? !take : (push && !main_free);

    always_ff @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
        end else begin
            ready <= enable && !hold && !spare_next;
        end
    end

    // Keep tready low in the first cycle of a reset
    assign coef_tready = ready && !rst;

    // Track chunk framing
    always_ff @(posedge clk) begin
        if (rst) begin
            in_chunk <= 1'b0;
            dropping <= 1'b0;
            column <= 7'd0;
            row <= 6'd0;
        end else if (take) begin
            if (dropping) begin
                if (main_last) begin
                    dropping <= 1'b0;
                end
            end else if (beat_last) begin
                in_chunk <= 1'b0;
                dropping <= end_by_count && !main_last;
                column <= 7'd0;
                row <= 6'd0;
            end else begin
                in_chunk <= 1'b1;
                if (column == current_width_minus_one) begin
                    column <= 7'd0;
                    row <= row + 6'd1;
                end else begin
                    column <= column + 7'd1;
                end
            end
        end
    end

    // Keep the tile size
    always_ff @(posedge clk) begin
        if (take && !in_chunk && !dropping) begin
            width_minus_one <= main_width_minus_one;
            height_minus_one <= main_height_minus_one;
        end
    end

    assign busy = main_valid || spare_valid || dropping || in_chunk;

endmodule
