// Two-flop reset synchronizer with an active-high output and a scan bypass.
module jd_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire scan_mode,
    output wire reset
);

    reg stage1;
    reg stage2;

    // Assertion is synchronous as well as release, so that no flop of the
    // domain changes between edges under a timed crossing.
    always @(posedge clk) begin
        stage1 <= ~reset_n_in;
        stage2 <= stage1;
    end

    assign reset = scan_mode ? ~reset_n_in : stage2;

endmodule
