// Histogram bank memory

module histogram_ram #(
    parameter int WORDS = 128
) (
    input  logic                     clk,
    input  logic                     read_enable,
    input  logic [$clog2(WORDS)-1:0] read_address,
    output logic [63:0]              read_data,
    input  logic                     write_enable,
    input  logic [$clog2(WORDS)-1:0] write_address,
    input  logic [63:0]              write_data,
    input  logic [63:0]              write_mask
);

    if (WORDS == 128) begin : g_words128
        fakeregfile_128x64 u_macro (
            .rclk      (clk),
            .wclk      (clk),
            .ren_in    (read_enable),
            .raddr_in  (read_address),
            .rdata_out (read_data),
            .wen_in    (write_enable),
            .waddr_in  (write_address),
            .wdata_in  (write_data),
            .wmask_in  (write_mask)
        );
    end else begin : g_words64
        fakeregfile_64x64 u_macro (
            .rclk      (clk),
            .wclk      (clk),
            .ren_in    (read_enable),
            .raddr_in  (read_address),
            .rdata_out (read_data),
            .wen_in    (write_enable),
            .waddr_in  (write_address),
            .wdata_in  (write_data),
            .wmask_in  (write_mask)
        );
    end

endmodule
