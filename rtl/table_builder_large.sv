// Table builder large counts

module table_builder_large (
    input  logic        clk,
    input  logic        clear,
    input  logic        insert,
    input  logic [11:0] insert_count,
    output logic        ready,
    output logic [5:0]  total,
    input  logic        find,
    input  logic [4:0]  arrival,
    output logic [4:0]  found_rank,
    input  logic [4:0]  rank,
    output logic [11:0] count_out
);

    logic [11:0] count [32];
    logic [4:0]  order [32];
    logic        scanning;
    logic [5:0]  scan;
    logic [11:0] pending_count;
    logic [4:0]  pending_order;
    logic [5:0]  index;
    logic [11:0] value;
    logic [4:0]  value_order;
    logic [31:0] select;
    logic [31:0] match;
    logic [11:0] entry_count;
    logic [4:0]  entry_order;
    logic        greater;
    logic        active;
    logic [4:0]  target;

    // Entries are kept in count order, equal counts in bin order
    assign ready = !scanning;
    assign active = scanning || insert;
    assign index = scanning ? scan : total - 6'd1;
    assign value = scanning ? pending_count : insert_count;
    assign value_order = scanning ? pending_order : total[4:0];

    // One read path: the compared entry, the generator rank, or the bin found by order
    always_comb begin
        for (int i = 0; i < 32; i++) begin
            match[i] = (6'(i) < total) && (order[i] == arrival);
            if (find) begin
                select[i] = match[i];
            end else if (active) begin
                select[i] = (index == 6'(i));
            end else begin
                select[i] = (rank == 5'(i));
            end
        end
        entry_count = '0;
        entry_order = '0;
        found_rank = '0;
        for (int i = 0; i < 32; i++) begin
            if (select[i]) begin
                entry_count = entry_count | count[i];
                entry_order = entry_order | order[i];
            end
            if (match[i]) begin
                found_rank = found_rank | 5'(i);
            end
        end
    end

    assign count_out = entry_count;

    // Move a larger entry up one place a cycle, then place the new count
    assign greater = !index[5] && (entry_count > value);
    assign target = 5'(index + 6'd1);

    always_ff @(posedge clk) begin
        if (active) begin
            count[target] <= greater ? entry_count : value;
            order[target] <= greater ? entry_order : value_order;
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            total <= '0;
            scanning <= 1'b0;
        end else begin
            if (insert) begin
                total <= total + 6'd1;
                pending_count <= insert_count;
                pending_order <= total[4:0];
            end
            if (active) begin
                scanning <= greater;
                scan <= index - 6'd1;
            end
        end
    end

endmodule
