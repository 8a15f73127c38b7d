// Stream register slice

module skid_buffer #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic             advance;

    assign in_ready = ~spare_valid;
    assign advance = out_ready | ~out_valid;

    // Output register
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (advance) begin
            out_valid <= spare_valid | in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            out_data <= spare_valid ? spare_data : in_data;
        end
    end

    // Spare register for a beat taken while the output stalls
    always_ff @(posedge clk) begin
        if (rst) begin
            spare_valid <= 1'b0;
        end else if (advance) begin
            spare_valid <= 1'b0;
        end else if (in_valid & in_ready) begin
            spare_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (~advance & in_valid & in_ready) begin
            spare_data <= in_data;
        end
    end

endmodule
