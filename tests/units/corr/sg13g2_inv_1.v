// behavioural stand-in for the kit's inverter, for Verilator
module sg13g2_inv_1 (
    input  wire A,
    output wire Y
);

    assign Y = ~A;

endmodule
