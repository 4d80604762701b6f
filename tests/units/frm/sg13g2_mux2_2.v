// behavioural stand-in for the kit's two-input mux, whose UDP model Verilator cannot run
module sg13g2_mux2_2 (
    output wire X,
    input  wire A0,
    input  wire A1,
    input  wire S
);

    assign X = S ? A1 : A0;

endmodule
