// Table builder code lengths

module table_builder_lengths (
    input  logic        clk,
    input  logic        rst,
    input  logic        clear,
    input  logic [3:0]  limit,
    input  logic        single,
    input  logic        walk_begin,
    input  logic        record_valid,
    input  logic        record_odd_valid,
    input  logic [1:0]  record_odd,
    input  logic [1:0]  record_even,
    input  logic        limit_run,
    output logic        limit_done,
    input  logic        table_run,
    output logic        table_done,
    input  logic [7:0]  rank,
    output logic [3:0]  length,
    input  logic        code_take,
    input  logic [3:0]  code_length,
    output logic [11:0] code
);

    // Leaves per length, later the leaves at that length or longer
    logic [8:0]  count [1:16];
    logic        write_valid [3];
    logic [4:0]  write_index [3];
    logic [8:0]  write_value [3];
    logic [4:0]  read_index [3];
    logic [8:0]  read_value [3];

    // Walk: depth, nodes left at it, nodes one deeper, leaves found one deeper
    logic [4:0]  depth;
    logic [8:0]  depth_left;
    logic [8:0]  deeper;
    logic [8:0]  level_leaves;
    logic [31:0] walk_first;
    logic [31:0] walk_second;

    // Limit: plan a split, apply it, or walk a partial subtree
    logic        applying;
    logic [4:0]  plan_top;
    logic [4:0]  plan_split;
    logic [4:0]  plan_height;
    logic        partial;
    logic [7:0]  partial_budget;
    logic [3:0]  partial_height;
    logic [4:0]  partial_level;
    logic [4:0]  partial_sink;
    logic [4:0]  partial_index;
    logic [8:0]  partial_add;
    logic [7:0]  partial_left;
    logic [21:0] partial_first;
    logic [21:0] partial_after;
    logic [16:1] nonzero;
    logic        found;
    logic [4:0]  top;
    logic [4:0]  split;
    logic [7:0]  pairs;
    logic [8:0]  moves;
    logic [9:0]  full_span;
    logic        full;

    // Table: first codes from the bottom, then leaf totals from the top
    logic [4:0]  step;
    logic        summing;
    logic [8:0]  table_sum;
    logic [12:0] table_code;
    logic [12:0] code_sum;
    logic [12:1][11:0] code_view;

    // Take one depth from the list for a merge record and count its leaves
    function automatic logic [31:0] walk_step(input logic [31:0] walk, input logic [1:0] from_nodes);
        logic [4:0] step_depth;
        logic [8:0] step_left;
        logic [8:0] step_deeper;
        logic [8:0] step_leaves;
        step_depth = walk[31:27];
        step_left = walk[26:18];
        step_deeper = walk[17:9];
        step_leaves = walk[8:0];
        if (step_left == 9'd0) begin
            step_depth = step_depth + 5'd1;
            step_left = step_deeper;
            step_deeper = '0;
            step_leaves = '0;
        end
        step_left = step_left - 9'd1;
        step_deeper = step_deeper + 9'(from_nodes);
        step_leaves = step_leaves + 9'd2 - 9'(from_nodes);
        return {step_depth, step_left, step_deeper, step_leaves};
    endfunction

    assign walk_first = record_odd_valid ? walk_step({depth, depth_left, deeper, level_leaves}, record_odd)
                                         : {depth, depth_left, deeper, level_leaves};
    assign walk_second = walk_step(walk_first, record_even);

    always_ff @(posedge clk) begin
        if (walk_begin) begin
            depth <= '0;
            depth_left <= 9'd1;
            deeper <= '0;
            level_leaves <= '0;
        end else if (record_valid) begin
            {depth, depth_left, deeper, level_leaves} <= walk_second;
        end
    end

    // Plan: deepest level over the limit and the deepest leaves two levels above it
    always_comb begin
        for (int k = 1; k <= 16; k++) begin
            nonzero[k] = (count[k] != 9'd0);
        end
        found = 1'b0;
        top = 5'd16;
        for (int k = 9; k <= 16; k++) begin
            if (nonzero[k] && (k > int'(limit))) begin
                found = 1'b1;
                top = 5'(k);
            end
        end
        split = 5'd1;
        for (int k = 1; k <= 14; k++) begin
            if (nonzero[k] && (5'(k) <= top - 5'd2)) begin
                split = 5'(k);
            end
        end
    end

    assign limit_done = limit_run && !applying && !partial && !found;

    // Read ports by registered index
    always_comb begin
        read_index[0] = plan_split;
        read_index[1] = plan_top;
        read_index[2] = plan_top - 5'd1;
        if (table_run) begin
            read_index[0] = 5'd23 - step;
            read_index[1] = step + 5'd1;
        end else if (partial) begin
            read_index[0] = partial_index;
        end
    end

    // An index outside 1 to 16 (the table steps run past both ends) reads zero
    for (genvar p = 0; p < 3; p++) begin : g_read
        assign read_value[p] = (read_index[p] >= 5'd1 && read_index[p] <= 5'd16) ? count[read_index[p]] : 9'd0;
    end

    // Apply: a whole subtree at once, or start a partial one
    assign pairs = read_value[1][8:1];
    assign moves = ({1'b0, pairs} < read_value[0]) ? {1'b0, pairs} : read_value[0];
    assign full_span = ({1'b0, 9'd1 << plan_height}) - 10'd1;
    assign full = (plan_height <= 5'd7) && ({2'b0, pairs} >= full_span);

    // Plan a partial step: the count to raise, by how much, and the budget left
    function automatic logic [21:0] partial_plan(input logic [7:0] budget, input logic [3:0] height,
                                                 input logic [4:0] level, input logic [4:0] sink);
        logic [8:0] half;
        logic       whole;
        half = 9'd1 << (height - 4'd1);
        whole = (height != 4'd0) && (height <= 4'd8) && ({1'b0, budget} >= half);
        if (budget == 8'd0) begin
            return {5'(level), 9'd1, 8'd0};
        end else if (whole) begin
            return {5'(sink), 9'(half), 8'(budget - half[7:0])};
        end
        return {5'(level + 5'd1), 9'd1, 8'(budget - 8'd1)};
    endfunction

    assign partial_first = partial_plan(pairs, plan_height[3:0], plan_split, plan_top - 5'd1);
    assign partial_after = partial_plan(partial_left, partial_height - 4'd1, partial_level + 5'd1, partial_sink);

    always_comb begin
        for (int p = 0; p < 3; p++) begin
            write_valid[p] = 1'b0;
            write_index[p] = read_index[p];
            write_value[p] = read_value[p];
        end
        if (table_run) begin
            write_valid[0] = summing;
            write_value[0] = read_value[0] + table_sum;
        end else if (record_valid) begin
            write_valid[0] = record_odd_valid && (walk_first[31:27] != walk_second[31:27]);
            write_index[0] = walk_first[31:27] + 5'd1;
            write_value[0] = walk_first[8:0];
            write_valid[1] = 1'b1;
            write_index[1] = walk_second[31:27] + 5'd1;
            write_value[1] = walk_second[8:0];
        end else if (single) begin
            write_valid[0] = 1'b1;
            write_index[0] = 5'd1;
            write_value[0] = 9'd1;
        end else if (partial) begin
            write_valid[0] = 1'b1;
            write_value[0] = read_value[0] + partial_add;
        end else if (applying) begin
            write_valid[0] = 1'b1;
            write_valid[1] = 1'b1;
            write_valid[2] = 1'b1;
            if (plan_height == 5'd1) begin
                write_value[0] = read_value[0] - moves;
                write_value[1] = read_value[1] - {moves[7:0], 1'b0};
                write_value[2] = read_value[2] + moves + {moves[7:0], 1'b0};
            end else if (full) begin
                write_value[0] = read_value[0] - 9'd1;
                write_value[1] = read_value[1] - {full_span[7:0], 1'b0};
                write_value[2] = read_value[2] + {full_span[7:0], 1'b1};
            end else begin
                write_value[0] = read_value[0] - 9'd1;
                write_value[1] = '0;
                write_value[2] = read_value[2] + 9'(pairs);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 1; k <= 16; k++) begin
            if (clear) begin
                count[k] <= '0;
            end else if (write_valid[2] && (write_index[2] == 5'(k))) begin
                count[k] <= write_value[2];
            end else if (write_valid[1] && (write_index[1] == 5'(k))) begin
                count[k] <= write_value[1];
            end else if (write_valid[0] && (write_index[0] == 5'(k))) begin
                count[k] <= write_value[0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || !limit_run) begin
            applying <= 1'b0;
            partial <= 1'b0;
        end else if (partial) begin
            if (partial_budget == 8'd0) begin
                partial <= 1'b0;
            end
            partial_budget <= partial_left;
            partial_height <= partial_height - 4'd1;
            partial_level <= partial_level + 5'd1;
            {partial_index, partial_add, partial_left} <= partial_after;
        end else if (applying) begin
            applying <= 1'b0;
            if ((plan_height != 5'd1) && !full) begin
                partial <= 1'b1;
                partial_budget <= pairs;
                partial_height <= plan_height[3:0];
                partial_level <= plan_split;
                partial_sink <= plan_top - 5'd1;
                {partial_index, partial_add, partial_left} <= partial_first;
            end
        end else if (found) begin
            applying <= 1'b1;
            plan_top <= top;
            plan_split <= split;
            plan_height <= top - 5'd1 - split;
        end
    end

    // Table steps
    assign summing = (step >= 5'd11);
    assign table_done = (step == 5'd22);
    assign code_sum = (table_code + 13'(read_value[1])) << 1;

    always_ff @(posedge clk) begin
        if (!table_run) begin
            step <= '0;
            table_sum <= '0;
            table_code <= '0;
        end else begin
            step <= step + 5'd1;
            table_code <= code_sum;
            if (summing) begin
                table_sum <= write_value[0];
            end
        end
    end

    // First free code of each length, as wide as the length
    for (genvar k = 1; k <= 12; k++) begin : g_code
        logic [k-1:0] next_code;

        always_ff @(posedge clk) begin
            if (table_run && !summing && (int'(step) == k - 2)) begin
                next_code <= code_sum[k-1:0];
            end else if (table_run && (k == 1)) begin
                next_code <= '0;
            end else if (code_take && (int'(code_length) == k)) begin
                next_code <= next_code + 1'b1;
            end
        end

        assign code_view[k] = 12'(next_code);
    end

    assign code = (code_length >= 4'd1 && code_length <= 4'd12) ? code_view[code_length] : 12'd0;

    // Length of a rank: the levels whose leaf total from the top exceeds it
    always_comb begin
        length = '0;
        for (int k = 1; k <= 12; k++) begin
            length = length + 4'({1'b0, rank} < count[k]);
        end
    end

endmodule
