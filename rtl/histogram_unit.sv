// Histogram unit

module histogram_unit (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_enable,
    input  logic [1:0]  bank_active,
    input  logic        push_enable,
    input  logic        push_bank,
    input  logic [2:0]  push_count,
    input  logic [31:0] push_symbols,
    input  logic [7:0]  push_contexts,
    output logic [1:0]  bank_pending,
    input  logic [1:0]  clear_start,
    output logic [1:0]  clear_busy,
    input  logic [1:0]  bank_building,
    input  logic        build_read_enable,
    input  logic [7:0]  build_read_address,
    output logic [63:0] build_read_data,
    input  logic        build_write_enable,
    input  logic [7:0]  build_write_address,
    input  logic [63:0] build_write_data,
    input  logic [63:0] build_write_mask,
    input  logic [1:0]  bank_reading,
    input  logic        lookup_large_enable,
    input  logic [6:0]  lookup_large_address,
    input  logic        lookup_small_enable,
    input  logic [5:0]  lookup_small_address,
    output logic [63:0] lookup_large_data,
    output logic [63:0] lookup_small_data
);

    localparam logic [1:0] MSB = 2'd1;
    localparam logic [1:0] RUN = 2'd2;

    // Sort the group into updates of each macro
    logic [2:0]  large_push_valid;
    logic [29:0] large_push_entries;
    logic [1:0]  small_push_valid;
    logic [17:0] small_push_entries;

    // Entries go to fixed slices chosen by compare. A part-select written at a variable offset becomes a shift
    // by a negative amount in the Yosys netlist, which Verilator evaluates wrongly in the mutant runs.
    always_comb begin
        int large_index;
        int small_index;

        large_index = 0;
        small_index = 0;
        large_push_valid = 3'b000;
        large_push_entries = 30'd0;
        small_push_valid = 2'b00;
        small_push_entries = 18'd0;
        for (int slot = 0; slot < 4; slot++) begin
            logic [7:0] symbol;
            logic [1:0] symbol_context;

            symbol = push_symbols[8*slot +: 8];
            symbol_context = push_contexts[2*slot +: 2];
            if (push_enable && slot < int'(push_count)) begin
                if (symbol_context == MSB) begin
                    // The last group of a chunk carries two MSB symbols when its last two coefficients are long
                    if (small_index < 2) begin
                        for (int entry = 0; entry < 2; entry++) begin
                            if (small_index == entry) begin
                                small_push_valid[entry] = 1'b1;
                                small_push_entries[9*entry +: 9] = {push_bank, symbol};
                            end
                        end
                        small_index = small_index + 1;
                    end
                end else if (large_index < 3) begin
                    for (int entry = 0; entry < 3; entry++) begin
                        if (large_index == entry) begin
                            large_push_valid[entry] = 1'b1;
                            large_push_entries[10*entry +: 10] = {push_bank, symbol_context == RUN, symbol};
                        end
                    end
                    large_index = large_index + 1;
                end
            end
        end
    end

    // Count in read-modify-write pipelines
    logic        large_read_enable;
    logic        large_read_bank;
    logic [6:0]  large_read_address;
    logic        large_write_enable;
    logic        large_write_bank;
    logic [6:0]  large_write_address;
    logic [63:0] large_write_data;
    logic [63:0] large_write_mask;
    logic [1:0]  large_pending;
    logic        small_read_enable;
    logic        small_read_bank;
    logic [5:0]  small_read_address;
    logic        small_write_enable;
    logic        small_write_bank;
    logic [5:0]  small_write_address;
    logic [63:0] small_write_data;
    logic [63:0] small_write_mask;
    logic [1:0]  small_pending;
    logic [63:0] large_read_data [2];
    logic [63:0] small_read_data [2];

    bin_updater #(
        .ADDRESS_BITS(7),
        .PUSHES      (3),
        .DEPTH       (4)
    ) u_large_updater (
        .clk            (clk),
        .rst            (rst),
        .push_valid     (large_push_valid),
        .push_entries   (large_push_entries),
        .read_enable    (large_read_enable),
        .read_bank      (large_read_bank),
        .read_address   (large_read_address),
        .read_data_bank0(large_read_data[0]),
        .read_data_bank1(large_read_data[1]),
        .write_enable   (large_write_enable),
        .write_bank     (large_write_bank),
        .write_address  (large_write_address),
        .write_data     (large_write_data),
        .write_mask     (large_write_mask),
        .pending        (large_pending)
    );

    bin_updater #(
        .ADDRESS_BITS(6),
        .PUSHES      (2),
        .DEPTH       (3)
    ) u_small_updater (
        .clk            (clk),
        .rst            (rst),
        .push_valid     (small_push_valid),
        .push_entries   (small_push_entries),
        .read_enable    (small_read_enable),
        .read_bank      (small_read_bank),
        .read_address   (small_read_address),
        .read_data_bank0(small_read_data[0]),
        .read_data_bank1(small_read_data[1]),
        .write_enable   (small_write_enable),
        .write_bank     (small_write_bank),
        .write_address  (small_write_address),
        .write_data     (small_write_data),
        .write_mask     (small_write_mask),
        .pending        (small_pending)
    );

    assign bank_pending = large_pending | small_pending;

    // Clear banks, both after reset
    logic [6:0] clear_word [2];

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (rst) begin
                clear_busy[bank] <= 1'b1;
                clear_word[bank] <= 7'd0;
            end else if (clear_start[bank]) begin
                clear_busy[bank] <= 1'b1;
                clear_word[bank] <= 7'd0;
            end else if (clear_busy[bank]) begin
                clear_word[bank] <= clear_word[bank] + 7'd1;
                if (clear_word[bank] == 7'd127) begin
                    clear_busy[bank] <= 1'b0;
                end
            end
        end
    end

    // Map builder contexts 0 and 2 to the large macro, 1 to the small one
    logic build_read_small;
    logic build_write_small;

    assign build_read_small = build_read_address[7:6] == 2'd1;
    assign build_write_small = build_write_address[7:6] == 2'd1;

    // Connect each bank
    logic       bank_clock [2];
    logic       last_build_read_small;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic        large_read_enable_bank;
        logic [6:0]  large_read_address_bank;
        logic        large_write_enable_bank;
        logic [6:0]  large_write_address_bank;
        logic [63:0] large_write_data_bank;
        logic [63:0] large_write_mask_bank;
        logic        small_read_enable_bank;
        logic [5:0]  small_read_address_bank;
        logic        small_write_enable_bank;
        logic [5:0]  small_write_address_bank;
        logic [63:0] small_write_data_bank;
        logic [63:0] small_write_mask_bank;

        clock_gate u_clock_gate (
            .clk        (clk),
            .enable     (bank_active[bank] || clear_busy[bank]),
            .test_enable(scan_enable),
            .gated_clk  (bank_clock[bank])
        );

        // Select the read ports
        always_comb begin
            if (bank_building[bank]) begin
                large_read_enable_bank = build_read_enable && !build_read_small;
                large_read_address_bank = {build_read_address[7], build_read_address[5:0]};
                small_read_enable_bank = build_read_enable && build_read_small;
                small_read_address_bank = build_read_address[5:0];
            end else if (bank_reading[bank]) begin
                large_read_enable_bank = lookup_large_enable;
                large_read_address_bank = lookup_large_address;
                small_read_enable_bank = lookup_small_enable;
                small_read_address_bank = lookup_small_address;
            end else begin
                large_read_enable_bank = large_read_enable && (large_read_bank == bank[0]);
                large_read_address_bank = large_read_address;
                small_read_enable_bank = small_read_enable && (small_read_bank == bank[0]);
                small_read_address_bank = small_read_address;
            end
        end

        // Select the write ports
        always_comb begin
            if (clear_busy[bank]) begin
                large_write_enable_bank = 1'b1;
                large_write_address_bank = clear_word[bank];
                large_write_data_bank = 64'd0;
                large_write_mask_bank = {64{1'b1}};
                small_write_enable_bank = !clear_word[bank][6];
                small_write_address_bank = clear_word[bank][5:0];
                small_write_data_bank = 64'd0;
                small_write_mask_bank = {64{1'b1}};
            end else if (bank_building[bank]) begin
                large_write_enable_bank = build_write_enable && !build_write_small;
                large_write_address_bank = {build_write_address[7], build_write_address[5:0]};
                large_write_data_bank = build_write_data;
                large_write_mask_bank = build_write_mask;
                small_write_enable_bank = build_write_enable && build_write_small;
                small_write_address_bank = build_write_address[5:0];
                small_write_data_bank = build_write_data;
                small_write_mask_bank = build_write_mask;
            end else begin
                large_write_enable_bank = large_write_enable && (large_write_bank == bank[0]);
                large_write_address_bank = large_write_address;
                large_write_data_bank = large_write_data;
                large_write_mask_bank = large_write_mask;
                small_write_enable_bank = small_write_enable && (small_write_bank == bank[0]);
                small_write_address_bank = small_write_address;
                small_write_data_bank = small_write_data;
                small_write_mask_bank = small_write_mask;
            end
        end

        histogram_ram #(
            .WORDS(128)
        ) u_large_ram (
            .clk          (bank_clock[bank]),
            .read_enable  (large_read_enable_bank),
            .read_address (large_read_address_bank),
            .read_data    (large_read_data[bank]),
            .write_enable (large_write_enable_bank),
            .write_address(large_write_address_bank),
            .write_data   (large_write_data_bank),
            .write_mask   (large_write_mask_bank)
        );

        histogram_ram #(
            .WORDS(64)
        ) u_small_ram (
            .clk          (bank_clock[bank]),
            .read_enable  (small_read_enable_bank),
            .read_address (small_read_address_bank),
            .read_data    (small_read_data[bank]),
            .write_enable (small_write_enable_bank),
            .write_address(small_write_address_bank),
            .write_data   (small_write_data_bank),
            .write_mask   (small_write_mask_bank)
        );
    end

    // Return builder reads from the macro that was read
    always_ff @(posedge clk) begin
        if (build_read_enable) begin
            last_build_read_small <= build_read_small;
        end
    end

    assign build_read_data = bank_building[1]
        ? (last_build_read_small ? small_read_data[1] : large_read_data[1])
        : (last_build_read_small ? small_read_data[0] : large_read_data[0]);

    // Return look-ups from the bank being read
    assign lookup_large_data = bank_reading[1] ? large_read_data[1] : large_read_data[0];
    assign lookup_small_data = bank_reading[1] ? small_read_data[1] : small_read_data[0];

endmodule
