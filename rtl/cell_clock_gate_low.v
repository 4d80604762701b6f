// latch-based clock gate with scan test enable, whose output pulses in the low phase of clk
module cell_clock_gate_low (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    wire clk_n;

    sg13g2_inv_1 u_invert (
        .A (clk),
        .Y (clk_n)
    );

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk_n),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

endmodule
