// ADC capture: input register, impulse compare and packing of two samples per FIFO
// word. The samples wait in a short delay line while the correlator works on them,
// so the frame-start flag lands on its own sample. Pairing restarts and nothing is
// written while adc_run is low.
module cap_adc (
    input  wire        adc_clk,
    input  wire        rst_n,
    input  wire        adc_run,
    input  wire [11:0] adc_data,
    input  wire [11:0] imp_level,
    input  wire        frame_start,
    output reg  [11:0] sample,
    output reg         sample_valid,
    output reg  [31:0] cap_word,
    output reg         cap_write
);

    // stages from sample to frame_start inside pre_corr
    localparam CORR_LATENCY = 2;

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
    wire [11:0] magnitude = sample[11] ? (~sample + 12'd1) : sample;
    wire        impulse = magnitude >= imp_level;

    // alignment with the correlator
    reg [13*CORR_LATENCY-1:0] delay_data;
    reg [CORR_LATENCY-1:0]    delay_valid;

    always @(posedge adc_clk) begin
        delay_data <= {delay_data[13*CORR_LATENCY-14:0], impulse, sample};
    end

    always @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= {CORR_LATENCY{1'b0}};
        end else if (!adc_run) begin
            delay_valid <= {CORR_LATENCY{1'b0}};
        end else begin
            delay_valid <= {delay_valid[CORR_LATENCY-2:0], sample_valid};
        end
    end

    wire [11:0] aligned_sample = delay_data[13*CORR_LATENCY-2 -: 12];
    wire        aligned_impulse = delay_data[13*CORR_LATENCY-1];
    wire        aligned_valid = delay_valid[CORR_LATENCY-1];

    // word packing
    reg        second;
    reg [11:0] first_sample;
    reg        first_impulse;
    reg        first_start;

    always @(posedge adc_clk) begin
        if (aligned_valid && !second) begin
            first_sample <= aligned_sample;
            first_impulse <= aligned_impulse;
            first_start <= frame_start;
        end
    end

    always @(posedge adc_clk) begin
        if (aligned_valid && second) begin
            cap_word <= {4'b0000, frame_start, first_start, aligned_impulse, first_impulse,
                         aligned_sample, first_sample};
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
            second <= second ^ aligned_valid;
            cap_write <= aligned_valid && second;
        end
    end

endmodule
