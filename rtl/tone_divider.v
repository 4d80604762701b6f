// Pipelined restoring divider for the reciprocal floor(2^43 / divisor), divisor in [2^27, 2^30).
// A new division enters every two cycles, so each of the eight stages keeps its division for
// a slot and makes two quotient bits: one from the stage before it in the first cycle and one
// from its own register in the second. The last bit is a single step after the eighth stage, left
// unregistered for the multiplier operands that follow. The side data (the estimate and its shift)
// travels with the division so that it leaves with the quotient.
module tone_divider #(
    parameter SIDE = 37
) (
    input  wire            clk,
    input  wire            clk_first,
    input  wire            clk_second,
    input  wire            first,
    input  wire [29:0]     divisor,
    input  wire [SIDE-1:0] side_in,
    output wire [16:0]     quotient,
    output wire [SIDE-1:0] side_out
);

    localparam STAGES = 8;

    // stage 0 starts from 2^43 / 2^16 = 2^27, entered here as a remainder of 2^26
    wire [29:0] start_remainder = 30'd1 << 26;

    wire [29:0]     remainder_out [0:STAGES-1];
    wire [29:0]     divisor_out   [0:STAGES-1];
    wire [SIDE-1:0] side_stage    [0:STAGES-1];
    wire [15:0]     bits_out      [0:STAGES-1];

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : step_pair
            reg [29:0]        remainder;
            reg [SIDE-1:0]    held_side;
            reg [2*stage+1:0] bits;
            wire [29:0]       remainder_before;
            wire [29:0]       held_divisor;
            wire [SIDE-1:0]   side_before;

            // The divisor moves on in the second cycle of the stage before, so that a stage has its
            // own divisor ready in both cycles; the first stage uses the input register as it is.
            if (stage == 0) begin : entry
                assign remainder_before = start_remainder;
                assign held_divisor = divisor;
                assign side_before = side_in;
            end else begin : chain
                reg [29:0] moved_divisor;

                always @(posedge clk_second) begin
                    moved_divisor <= divisor_out[stage-1];
                end

                assign remainder_before = remainder_out[stage-1];
                assign held_divisor = moved_divisor;
                assign side_before = side_stage[stage-1];
            end

            wire [29:0] remainder_source = first ? remainder_before : remainder;
            wire [30:0] trial = {remainder_source, 1'b0};
            wire [31:0] difference = {1'b0, trial} - {2'b0, held_divisor};
            wire        bit_new = !difference[31];

            always @(posedge clk) begin
                remainder <= bit_new ? difference[29:0] : trial[29:0];
            end

            always @(posedge clk_first) begin
                held_side <= side_before;
            end

            if (stage == 0) begin : leading
                always @(posedge clk) begin
                    bits <= first ? {1'b0, bit_new} : {bits[0], bit_new};
                end
            end else begin : following
                always @(posedge clk) begin
                    bits <= first ? {bits_out[stage-1][2*stage-1:0], bit_new} : {bits[2*stage:0], bit_new};
                end
            end

            assign remainder_out[stage] = remainder;
            assign divisor_out[stage] = held_divisor;
            assign side_stage[stage] = held_side;
            assign bits_out[stage] = bits;
        end
    endgenerate

    // last quotient bit, taken straight into the products in the cycle after the eighth stage
    reg [29:0] last_divisor;

    always @(posedge clk_second) begin
        last_divisor <= divisor_out[STAGES-1];
    end

    wire [30:0] last_trial = {remainder_out[STAGES-1], 1'b0};
    wire [31:0] last_difference = {1'b0, last_trial} - {2'b0, last_divisor};

    assign quotient = {bits_out[STAGES-1], !last_difference[31]};
    assign side_out = side_stage[STAGES-1];

endmodule
