// Table builder large counts

module table_builder_large (
    input  logic        clk,
    input  logic        rst,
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
    logic [31:0] select;
    logic [31:0] match;
    logic [11:0] entry_count;
    logic [4:0]  entry_order;
    logic [11:0] scan_count;
    logic [4:0]  scan_order;
    logic [5:0]  fetch_index;
    logic        greater;
    logic [4:0]  target;

    // Entries are kept in count order, equal counts in bin order
    assign ready = !scanning;

    // One read path: the entry to compare next, the bin found by order, or the generator rank
    assign fetch_index = insert ? total - 6'd1 : scan - 6'd1;

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            match[i] = (6'(i) < total) && (order[i] == arrival);
            if (insert || scanning) begin
                select[i] = (fetch_index == 6'(i));
            end else if (find) begin
                select[i] = match[i];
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

    // Move a larger entry up one place a cycle, then place the new count.
    // The entry below is read a cycle ahead, so the compare starts at a flop.
    assign greater = !scan[5] && (scan_count > pending_count);
    assign target = 5'(scan + 6'd1);

    always_ff @(posedge clk) begin
        if (scanning) begin
            count[target] <= greater ? scan_count : pending_count;
            order[target] <= greater ? scan_order : pending_order;
        end
        scan_count <= entry_count;
        scan_order <= entry_order;
    end

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            total <= '0;
            scanning <= 1'b0;
        end else begin
            if (insert) begin
                total <= total + 6'd1;
                pending_count <= insert_count;
                pending_order <= total[4:0];
                scanning <= 1'b1;
                scan <= total - 6'd1;
            end else if (scanning) begin
                scanning <= greater;
                scan <= scan - 6'd1;
            end
        end
    end

endmodule
