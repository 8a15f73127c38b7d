// Table builder small-count buckets

module table_builder_buckets (
    input  logic        clk,
    input  logic        clear,
    input  logic [63:1] select,
    output logic [8:0]  value,
    input  logic        write_enable,
    input  logic [8:0]  write_value
);

    logic [63:1][8:0] extended;

    // Counts up to 8 can fill all 256 bins, so only they need 9 bits
    for (genvar c = 1; c < 64; c++) begin : g_bucket
        localparam int WIDTH = (c <= 8) ? 9 : 8;

        logic [WIDTH-1:0] count;

        always_ff @(posedge clk) begin
            if (clear) begin
                count <= '0;
            end else if (write_enable && select[c]) begin
                count <= write_value[WIDTH-1:0];
            end
        end

        assign extended[c] = 9'(count);
    end

    // Read the selected bucket, zero until it has been written in this context
    always_comb begin
        value = '0;
        for (int c = 1; c < 64; c++) begin
            value = value | (extended[c] & {9{select[c]}});
        end
    end

endmodule
