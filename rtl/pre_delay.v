// Delay of DELAY samples for the correlator's delay line, in a ring of DELAY + 1 latch
// words. At each advance the word under the pointer opens for the high phase of adc_clk
// and takes the new input, and the output register takes the word after it, the oldest
// one. The output register never reads the word that opens on its own edge.
module pre_delay #(
    parameter DELAY = 31
) (
    input  wire        adc_clk,
    input  wire        line_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        advance,
    input  wire [11:0] data_in,
    output reg  [11:0] data_out
);

    localparam WORDS = DELAY + 1;
    localparam POINTER_BITS = $clog2(WORDS);

    // write pointer, one step per sample
    reg [POINTER_BITS-1:0] pointer;

    always @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer <= {POINTER_BITS{1'b0}};
        end else if (pointer == WORDS - 1) begin
            pointer <= {POINTER_BITS{1'b0}};
        end else begin
            pointer <= pointer + 1'b1;
        end
    end

    // words
    wire [WORDS-1:0] write_select;
    wire [WORDS-1:0] word_clock;
    wire [11:0]      words [0:WORDS-1];

    genvar word;
    genvar bit_index;
    generate
        for (word = 0; word < WORDS; word = word + 1) begin : ring
            assign write_select[word] = pointer == word;

            cell_clock_gate u_gate (
                .clk         (adc_clk),
                .enable      (advance & write_select[word]),
                .test_enable (scan_en),
                .gclk        (word_clock[word])
            );

            for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin : store
                cell_latch u_latch (
                    .gate  (word_clock[word]),
                    .rst_n (rst_n),
                    .d     (data_in[bit_index]),
                    .q     (words[word][bit_index])
                );
            end
        end
    endgenerate

    // read of the word after the pointer
    reg [11:0] oldest;
    integer index;

    always @(*) begin
        oldest = 12'd0;
        for (index = 0; index < WORDS; index = index + 1) begin
            oldest = oldest | (words[index] & {12{write_select[(index + WORDS - 1) % WORDS]}});
        end
    end

    always @(posedge line_clk) begin
        data_out <= oldest;
    end

endmodule
