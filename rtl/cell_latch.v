// latch, transparent while gate is high, with reset
module cell_latch (
    input  wire gate,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    sg13g2_dlhrq_1 u_cell (
        .GATE    (gate),
        .RESET_B (rst_n),
        .D       (d),
        .Q       (q)
    );

endmodule
