// slicer error of one axis with m bits (0 to 8)
module tone_slicer (
    input  wire signed [11:0] y,
    input  wire [3:0]         bits,
    output wire signed [11:0] error
);

    // with u = y + 1024, the error is the offset of u within its decision span less half a span
    wire signed [12:0] offset = y + 13'sd1024;
    wire [3:0]         span_shift = 4'd11 - bits;
    wire [12:0]        span = 13'd1 << span_shift;
    wire [12:0]        half = span >> 1;

    reg [12:0] position;

    always @(*) begin
        if (offset < 0) begin
            position = offset;
        end else if (offset[11]) begin
            position = offset - 13'd2048 + span;
        end else begin
            position = offset & (span - 13'd1);
        end
    end

    wire [12:0] sliced = position - half;

    assign error = bits == 4'd0 ? y : sliced[11:0];

endmodule
