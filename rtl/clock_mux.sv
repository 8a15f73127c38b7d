// Test clock multiplexer

module clock_mux (
    input  logic clock0,
    input  logic clock1,
    input  logic select,
    output logic clock_out
);

    assign clock_out = select ? clock1 : clock0;

endmodule
