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

    typedef struct packed {
        logic [15:0] data;
        logic        last;
        logic [31:0] user;
        logic [6:0]  width_minus_one;
        logic [5:0]  height_minus_one;
        logic [3:0]  limit;
    } beat_t;

    logic        ready;
    logic        port_valid;
    logic [15:0] port_data;
    logic        port_last;
    logic [31:0] port_user;
    logic [3:0]  port_limit;
    logic [21:0] port_geometry_loq0;
    logic [21:0] port_geometry_loq1;

    beat_t       arriving;
    beat_t       main_beat;
    beat_t       spare_beat;
    beat_t       reserve_beat;
    logic        main_valid;
    logic        spare_valid;
    logic        reserve_valid;

    logic        in_chunk;
    logic        dropping;
    logic [6:0]  column;
    logic [5:0]  row;
    logic [6:0]  width_minus_one;
    logic [5:0]  height_minus_one;

    logic        take;

    // Register the port
    // The settings are registered beside the beat, so each beat is sized with the values
    // present in the cycle in which the port accepted it.
    always_ff @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= coef_tvalid && coef_tready;
        end
    end

    always_ff @(posedge clk) begin
        port_data <= coef_tdata;
        port_last <= coef_tlast;
        port_user <= coef_tuser;
        port_limit <= code_limit;
        port_geometry_loq0 <= geometry_loq0;
        port_geometry_loq1 <= geometry_loq1;
    end

    // Size the tile of every beat
    // A first beat can wait in the buffer while the registers change, so the settings travel with the beat.
    logic [21:0] geometry;

    assign geometry = port_user[14] ? port_geometry_loq1 : port_geometry_loq0;
    assign arriving.data = port_data;
    assign arriving.last = port_last;
    assign arriving.user = port_user;
    assign arriving.width_minus_one = (port_user[22:19] == geometry[3:0]) ? geometry[15:9] : 7'd127;
    assign arriving.height_minus_one = (port_user[27:23] == geometry[8:4]) ? geometry[21:16] : 6'd63;
    assign arriving.limit = port_limit;

    // Check the beat count
    logic [6:0] current_width_minus_one;
    logic [5:0] current_height_minus_one;
    logic       end_by_count;

    assign current_width_minus_one = in_chunk ? width_minus_one : main_beat.width_minus_one;
    assign current_height_minus_one = in_chunk ? height_minus_one : main_beat.height_minus_one;
    assign end_by_count = (column == current_width_minus_one) && (row == current_height_minus_one);

    // Hand a beat to the coder
    logic out_ready;

    assign out_ready = dropping || (advance && (in_chunk || start_allowed));
    assign take = main_valid && out_ready;

    assign beat_valid = take && !dropping;
    assign beat_data = main_beat.data;
    assign beat_first = !in_chunk;
    assign beat_last = end_by_count || main_beat.last;
    assign beat_length_error = end_by_count != main_beat.last;
    assign chunk_tag = main_beat.user;
    assign chunk_limit = main_beat.limit;

    // Buffer beats in three slots, the oldest in main
    // The slots fill from main upwards, so their flags read 000, 001, 011 or 111.
    logic [2:0] kept;
    logic [2:0] filled;

    assign kept = take ? {1'b0, reserve_valid, spare_valid} : {reserve_valid, spare_valid, main_valid};
    assign filled = port_valid ? {kept[1:0], 1'b1} : kept;

    always_ff @(posedge clk) begin
        if (rst) begin
            main_valid <= 1'b0;
            spare_valid <= 1'b0;
            reserve_valid <= 1'b0;
        end else begin
            main_valid <= filled[0];
            spare_valid <= filled[1];
            reserve_valid <= filled[2];
        end
    end

    // Move the beats down on a take and put the arriving beat above them
    always_ff @(posedge clk) begin
        if (take && spare_valid) begin
            main_beat <= spare_beat;
        end else if (filled[0] && !kept[0]) begin
            main_beat <= arriving;
        end
        if (take && reserve_valid) begin
            spare_beat <= reserve_beat;
        end else if (filled[1] && !kept[1]) begin
            spare_beat <= arriving;
        end
        if (filled[2] && !kept[2]) begin
            reserve_beat <= arriving;
        end
    end

    // Register tready
    // The register cannot see tvalid, so it counts a beat on its way in every cycle
    // with tready high. Three slots then still take one beat a cycle.
    always_ff @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
        end else begin
            ready <= enable && !hold && !filled[2] && !(filled[1] && ready);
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
                if (main_beat.last) begin
                    dropping <= 1'b0;
                end
            end else if (beat_last) begin
                in_chunk <= 1'b0;
                dropping <= end_by_count && !main_beat.last;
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
            width_minus_one <= main_beat.width_minus_one;
            height_minus_one <= main_beat.height_minus_one;
        end
    end

    assign busy = port_valid || main_valid || dropping || in_chunk;

endmodule
