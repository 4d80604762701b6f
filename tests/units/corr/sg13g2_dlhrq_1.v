// behavioural stand-in for the kit's latch with reset, for Verilator
module sg13g2_dlhrq_1 (
    input  wire D,
    input  wire GATE,
    input  wire RESET_B,
    output reg  Q
);

    always @(*) begin
        if (!RESET_B) begin
            Q = 1'b0;
        end else if (GATE) begin
            Q = D;
        end
    end

endmodule
