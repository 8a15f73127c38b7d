module mac3 (
  input clk,
  input rst,
  input [23:0] a0, b0, a1, b1, a2, b2,
  output reg [47:0] y0, y1, y2
);
  reg [23:0] ra0, rb0, ra1, rb1, ra2, rb2;
  always @(posedge clk) begin
    ra0 <= a0; rb0 <= b0; ra1 <= a1; rb1 <= b1; ra2 <= a2; rb2 <= b2;
    if (rst) begin
      y0 <= 0; y1 <= 0; y2 <= 0;
    end else begin
      y0 <= y0 + ra0 * rb0;
      y1 <= y1 + ra1 * rb1;
      y2 <= y2 + ra2 * rb2;
    end
  end
endmodule
