// Wrapper of the 512 x 32 single-port macro with read data registered at its pins.
module jd_sram_512x32 (
    input  wire        clk,
    input  wire        men,
    input  wire        wen,
    input  wire [8:0]  addr,
    input  wire [31:0] wdata,
    input  wire [31:0] wmask,
    output reg  [31:0] rdata
);

    wire [31:0] macro_dout;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (men & wen),
        .A_REN       (men & ~wen),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // READ CAPTURE
    always @(posedge clk) begin
        rdata <= macro_dout;
    end

endmodule
