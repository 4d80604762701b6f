// Behavioural models of the kit cells in the RTL, for the project's own Verilator runs
`timescale 1ns/1ps

// latch clock gate
module sg13g2_slgcp_1 (
    input  wire GATE,
    input  wire SCE,
    input  wire CLK,
    output wire GCLK
);

    reg enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule

// latch with reset
module sg13g2_dlhrq_1 (
    input  wire D,
    input  wire GATE,
    input  wire RESET_B,
    output reg  Q
);

    always_latch begin
        if (!RESET_B) begin
            Q = 1'b0;
        end else if (GATE) begin
            Q = D;
        end
    end

endmodule

// clock multiplexer
module sg13g2_mux2_2 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule

// Pad directions follow the Liberty views, and the supply pins are plain inputs,
// because Verilator cannot tie a constant to an inout port.

module sg13g2_IOPadIn (
    input  wire iovdd,
    input  wire iovss,
    input  wire vdd,
    input  wire vss,
    input  wire pad,
    output wire p2c
);

    assign p2c = pad;

endmodule

module sg13g2_IOPadOut4mA (
    input  wire iovdd,
    input  wire iovss,
    input  wire vdd,
    input  wire vss,
    output wire pad,
    input  wire c2p
);

    assign pad = c2p;

endmodule

module sg13g2_IOPadOut16mA (
    input  wire iovdd,
    input  wire iovss,
    input  wire vdd,
    input  wire vss,
    output wire pad,
    input  wire c2p
);

    assign pad = c2p;

endmodule

// supply pads
module sg13g2_IOPadVdd (
    input wire iovdd,
    input wire iovss,
    input wire vdd,
    input wire vss
);
endmodule

module sg13g2_IOPadVss (
    input wire iovdd,
    input wire iovss,
    input wire vdd,
    input wire vss
);
endmodule

module sg13g2_IOPadIOVdd (
    input wire iovdd,
    input wire iovss,
    input wire vdd,
    input wire vss
);
endmodule

module sg13g2_IOPadIOVss (
    input wire iovdd,
    input wire iovss,
    input wire vdd,
    input wire vss
);
endmodule
