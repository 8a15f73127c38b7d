// Test clock multiplexer

module clock_mux (
    input  logic clock0,
    input  logic clock1,
    input  logic select,
    output logic clock_out
);

    logic select_n;

    // Keep the mux as named kit cells, because the SDC defines cfg_clk on u_mux/Y
    INVx1_ASAP7_75t_L u_select_inverter (
        .A(select),
        .Y(select_n)
    );

    AO22x2_ASAP7_75t_L u_mux (
        .A1(clock1),
        .A2(select),
        .B1(clock0),
        .B2(select_n),
        .Y (clock_out)
    );

endmodule
