// Code-length table assembler

module table_assembler #(
    parameter int WORDS = 128
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     start,
    input  logic                     take,
    output logic                     available,
    output logic [127:0]             beat,
    output logic                     read_enable,
    output logic [$clog2(WORDS)-1:0] read_address,
    input  logic [63:0]              read_data,
    output logic                     finished
);

    localparam int ADDRESS_BITS = $clog2(WORDS);

    logic                    active;
    logic [ADDRESS_BITS:0]   address;
    logic [3:0]              issued;
    logic [3:0]              received;
    logic                    seven_received;
    logic                    complete;
    logic                    arriving;
    logic [127:0]            lengths;

    // Keep only the length field of each bin
    logic [15:0] word_lengths;

    assign word_lengths = {read_data[63:60], read_data[47:44], read_data[31:28], read_data[15:12]};
    assign available = complete || (seven_received && arriving);
    assign beat = complete ? lengths : {word_lengths, lengths[127:16]};

    // Read up to one beat ahead of the output
    assign finished = address[ADDRESS_BITS];
    assign read_enable = active && !finished && (issued < 4'd8 || take);
    assign read_address = address[ADDRESS_BITS-1:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            address <= '0;
            issued <= 4'd0;
            received <= 4'd0;
            seven_received <= 1'b0;
            complete <= 1'b0;
            arriving <= 1'b0;
        end else begin
            arriving <= read_enable;
            if (start) begin
                active <= 1'b1;
                address <= '0;
                issued <= 4'd0;
                received <= 4'd0;
                seven_received <= 1'b0;
                complete <= 1'b0;
            end else begin
                issued <= (take ? 4'd0 : issued) + {3'd0, read_enable};
                if (read_enable) begin
                    address <= address + 1'b1;
                end
                if (take) begin
                    received <= 4'd0;
                    seven_received <= 1'b0;
                    complete <= 1'b0;
                end else if (arriving) begin
                    received <= received + 4'd1;
                    seven_received <= received == 4'd6;
                    complete <= received == 4'd7;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (arriving && !take) begin
            lengths <= {word_lengths, lengths[127:16]};
        end
    end

endmodule
