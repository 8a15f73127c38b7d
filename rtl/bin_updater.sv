// Histogram bin updater

module bin_updater #(
    parameter int ADDRESS_BITS = 7,
    parameter int PUSHES = 3,
    parameter int DEPTH = 4
) (
    input  logic                           clk,
    input  logic                           rst,
    input  logic [PUSHES-1:0]              push_valid,
    input  logic [PUSHES*(ADDRESS_BITS+3)-1:0] push_entries,
    output logic                           read_enable,
    output logic                           read_bank,
    output logic [ADDRESS_BITS-1:0]        read_address,
    input  logic [63:0]                    read_data_bank0,
    input  logic [63:0]                    read_data_bank1,
    output logic                           write_enable,
    output logic                           write_bank,
    output logic [ADDRESS_BITS-1:0]        write_address,
    output logic [63:0]                    write_data,
    output logic [63:0]                    write_mask,
    output logic [1:0]                     pending
);

    // Split entries into {bank, word address, bin position}
    localparam int ENTRY_BITS = ADDRESS_BITS + 3;
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [ENTRY_BITS-1:0] queue_entry [DEPTH];
    logic [COUNT_BITS-1:0] queue_count;

    // Count the new entries
    logic [COUNT_BITS-1:0] push_count;

    always_comb begin
        push_count = '0;
        for (int i = 0; i < PUSHES; i++) begin
            if (push_valid[i]) begin
                push_count = COUNT_BITS'(i + 1);
            end
        end
    end

    // Issue the head entry every cycle
    logic                  head_valid;
    logic [COUNT_BITS-1:0] remaining;

    assign head_valid = queue_count != '0;
    assign remaining = queue_count - COUNT_BITS'(head_valid);

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < DEPTH - 1; slot++) begin
            if (COUNT_BITS'(slot) < remaining) begin
                queue_entry[slot] <= queue_entry[slot+1];
            end
        end
        for (int slot = 0; slot < DEPTH; slot++) begin
            for (int i = 0; i < PUSHES; i++) begin
                if (push_valid[i] && COUNT_BITS'(slot) == remaining + COUNT_BITS'(i)) begin
                    queue_entry[slot] <= push_entries[ENTRY_BITS*i +: ENTRY_BITS];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_count <= '0;
        end else begin
            queue_count <= remaining + push_count;
        end
    end

    assign read_enable = head_valid;
    assign read_bank = queue_entry[0][ENTRY_BITS-1];
    assign read_address = queue_entry[0][ENTRY_BITS-2:2];

    // Register the macro output
    logic                  read_stage_valid;
    logic [ENTRY_BITS-1:0] read_stage_entry;
    logic                  data_stage_valid;
    logic [ENTRY_BITS-1:0] data_stage_entry;
    logic [63:0]           data_stage_word;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_stage_valid <= 1'b0;
            data_stage_valid <= 1'b0;
        end else begin
            read_stage_valid <= head_valid;
            data_stage_valid <= read_stage_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_stage_entry <= queue_entry[0];
        data_stage_entry <= read_stage_entry;
        data_stage_word <= read_stage_entry[ENTRY_BITS-1] ? read_data_bank1 : read_data_bank0;
    end

    // Increment the bin count.
    // A read does not see the three writes issued just before it, so those are bypassed.
    logic                  write_valid;
    logic [ENTRY_BITS-1:0] write_entry;
    logic [11:0]           write_count;
    logic                  older_valid;
    logic [ENTRY_BITS-1:0] older_entry;
    logic [11:0]           older_count;
    logic                  oldest_valid;
    logic [ENTRY_BITS-1:0] oldest_entry;
    logic [11:0]           oldest_count;
    logic [11:0]           current_count;

    always_comb begin
        if (write_valid && write_entry == data_stage_entry) begin
            current_count = write_count;
        end else if (older_valid && older_entry == data_stage_entry) begin
            current_count = older_count;
        end else if (oldest_valid && oldest_entry == data_stage_entry) begin
            current_count = oldest_count;
        end else begin
            current_count = data_stage_word[16*data_stage_entry[1:0] +: 12];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
            older_valid <= 1'b0;
            oldest_valid <= 1'b0;
        end else begin
            write_valid <= data_stage_valid;
            older_valid <= write_valid;
            oldest_valid <= older_valid;
        end
    end

    always_ff @(posedge clk) begin
        write_entry <= data_stage_entry;
        write_count <= current_count + 12'd1;
        older_entry <= write_entry;
        older_count <= write_count;
        oldest_entry <= older_entry;
        oldest_count <= older_count;
    end

    assign write_enable = write_valid;
    assign write_bank = write_entry[ENTRY_BITS-1];
    assign write_address = write_entry[ENTRY_BITS-2:2];
    assign write_data = {4{4'd0, write_count}};
    assign write_mask = 64'hFFFF << (16 * write_entry[1:0]);

    // Report entries still in flight for each bank
    always_comb begin
        pending = 2'b00;
        for (int slot = 0; slot < DEPTH; slot++) begin
            if (COUNT_BITS'(slot) < queue_count) begin
                pending[queue_entry[slot][ENTRY_BITS-1]] = 1'b1;
            end
        end
        if (read_stage_valid) begin
            pending[read_stage_entry[ENTRY_BITS-1]] = 1'b1;
        end
        if (data_stage_valid) begin
            pending[data_stage_entry[ENTRY_BITS-1]] = 1'b1;
        end
        if (write_valid) begin
            pending[write_entry[ENTRY_BITS-1]] = 1'b1;
        end
    end

endmodule
