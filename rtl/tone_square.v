// two-stage square with accumulate: sum = a^2, or the previous sum + a^2
module tone_square (
    input  wire               clk,
    input  wire signed [15:0] a,
    input  wire               accumulate,
    output reg         [31:0] sum
);

    // stage 1: half products
    reg signed [24:0] product_low;
    reg signed [23:0] product_high;

    always @(posedge clk) begin
        product_low <= a * $signed({1'b0, a[7:0]});
        product_high <= a * $signed(a[15:8]);
    end

    // stage 2: add the halves, and the sum earlier when asked
    wire [31:0] square_high = product_high <<< 8;
    wire [31:0] square_low = product_low;
    wire [31:0] earlier = accumulate ? sum : 32'd0;

    always @(posedge clk) begin
        sum <= earlier + square_high + square_low;
    end

endmodule
