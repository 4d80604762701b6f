// ADC capture: input register, impulse compare and packing of two samples per FIFO
// word. The samples come back from the correlator's delay line together with their
// frame-start flags. Pairing restarts and nothing is written while adc_run is low.
module cap_adc (
    input  wire        adc_clk,
    input  wire        rst_n,
    input  wire        adc_run,
    input  wire [11:0] adc_data,
    input  wire [11:0] imp_level,
    input  wire [11:0] fifo_sample,
    input  wire        fifo_valid,
    input  wire        frame_start,
    output reg  [11:0] sample,
    output reg         sample_valid,
    output reg  [31:0] cap_word,
    output reg         cap_write
);

    // input register
    always @(posedge adc_clk) begin
        sample <= adc_data;
    end

    always @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= adc_run;
        end
    end

    // impulse compare, |-2048| counts as 2048
    wire [11:0] magnitude = fifo_sample[11] ? (~fifo_sample + 12'd1) : fifo_sample;
    wire        impulse = magnitude >= imp_level;

    // word packing
    reg        second;
    reg [11:0] first_sample;
    reg        first_impulse;
    reg        first_start;

    always @(posedge adc_clk) begin
        if (fifo_valid && !second) begin
            first_sample <= fifo_sample;
            first_impulse <= impulse;
            first_start <= frame_start;
        end
    end

    always @(posedge adc_clk) begin
        if (fifo_valid && second) begin
            cap_word <= {4'b0000, frame_start, first_start, impulse, first_impulse,
                         fifo_sample, first_sample};
        end
    end

    always @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            second <= 1'b0;
            cap_write <= 1'b0;
        end else if (!adc_run) begin
            second <= 1'b0;
            cap_write <= 1'b0;
        end else begin
            second <= second ^ fifo_valid;
            cap_write <= fifo_valid && second;
        end
    end

endmodule
