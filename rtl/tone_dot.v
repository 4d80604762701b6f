// two-stage a1*b1 + a2*b2 (second product optionally negated), half products registered
module tone_dot #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 16,
    parameter LOW = 8
) (
    input  wire                               clk,
    input  wire signed [A_WIDTH-1:0]          a1,
    input  wire signed [B_WIDTH-1:0]          b1,
    input  wire signed [A_WIDTH-1:0]          a2,
    input  wire signed [B_WIDTH-1:0]          b2,
    input  wire                               negate,
    output reg  signed [A_WIDTH+B_WIDTH:0]    sum
);

    localparam HIGH = B_WIDTH - LOW;
    localparam SUM = A_WIDTH + B_WIDTH + 1;

    // stage 1: half products
    wire signed [LOW:0]  b1_low = {1'b0, b1[LOW-1:0]};
    wire signed [LOW:0]  b2_low = {1'b0, b2[LOW-1:0]};
    wire signed [HIGH-1:0] b1_high = b1[B_WIDTH-1:LOW];
    wire signed [HIGH-1:0] b2_high = b2[B_WIDTH-1:LOW];

    reg signed [A_WIDTH+LOW:0]    first_low;
    reg signed [A_WIDTH+HIGH-1:0] first_high;
    reg signed [A_WIDTH+LOW:0]    second_low;
    reg signed [A_WIDTH+HIGH-1:0] second_high;
    reg                           negate_held;

    always @(posedge clk) begin
        first_low   <= a1 * b1_low;
        first_high  <= a1 * b1_high;
        second_low  <= a2 * b2_low;
        second_high <= a2 * b2_high;
        negate_held <= negate;
    end

    // stage 2: one sum of the four half products; a negated product is -(H + L) = ~H + ~L + 2
    wire signed [SUM-1:0] flip = {SUM{negate_held}};
    wire signed [SUM-1:0] first_shifted = first_high <<< LOW;
    wire signed [SUM-1:0] first_whole = first_low;
    wire signed [SUM-1:0] second_shifted = (second_high <<< LOW) ^ flip;
    wire signed [SUM-1:0] second_whole = second_low ^ flip;
    wire signed [SUM-1:0] correction = {{(SUM-2){1'b0}}, negate_held, 1'b0};

    always @(posedge clk) begin
        sum <= first_shifted + first_whole + second_shifted + second_whole + correction;
    end

endmodule
