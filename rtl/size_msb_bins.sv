// Size field MSB bins

module size_msb_bins (
    input  logic        clk,
    input  logic        rst,
    input  logic        clear,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

    logic [31:0][63:0] bin_words;
    logic              read_empty;
    logic              write_pending;
    logic [4:0]        write_word;
    logic [63:0]       pending_data;
    logic [63:0]       pending_mask;

    // Register the read address and select after the clock edge
    // The address and the write port come late from the table builder, so both are
    // registered first. Writes land one cycle late, which keeps the old word for a
    // read of the same cycle, as the register file does.
    always_ff @(posedge clk) begin
        if (read_enable) begin
            read_empty <= read_address[5];
        end
    end

    // Copy the word select for each quarter of the data
    // The copies must not be merged: a single select fans out to over 30 mux inputs in
    // each bit group, and its net was over the 80 ps transition limit on the routed layout.
    (* keep *) logic [4:0] read_select_0;
    (* keep *) logic [4:0] read_select_1;
    (* keep *) logic [4:0] read_select_2;
    (* keep *) logic [4:0] read_select_3;

    (* keep *) always_ff @(posedge clk) begin
        if (read_enable) begin
            read_select_0 <= read_address[4:0];
            read_select_1 <= read_address[4:0];
            read_select_2 <= read_address[4:0];
            read_select_3 <= read_address[4:0];
        end
    end

    assign read_data[15:0] = read_empty ? 16'd0 : bin_words[read_select_0][15:0];
    assign read_data[31:16] = read_empty ? 16'd0 : bin_words[read_select_1][31:16];
    assign read_data[47:32] = read_empty ? 16'd0 : bin_words[read_select_2][47:32];
    assign read_data[63:48] = read_empty ? 16'd0 : bin_words[read_select_3][63:48];

    // Hold each write for one cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= write_enable & ~write_address[5] & ~clear;
        end
    end

    always_ff @(posedge clk) begin
        write_word <= write_address[4:0];
        pending_data <= write_data;
        pending_mask <= write_mask;
    end

    // Clear or write masked bits
    always_ff @(posedge clk) begin
        for (int w = 0; w < 32; w++) begin
            if (clear) begin
                bin_words[w] <= 64'd0;
            end else if (write_pending && write_word == 5'(w)) begin
                bin_words[w] <= (bin_words[w] & ~pending_mask) | (pending_data & pending_mask);
            end
        end
    end

endmodule
