// Latch-based clock gate built on the kit's scan-enabled gating cell.
module jd_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
