// Preamble detector: delayed autocorrelation C at lag 64 and window energy E over
// CORR_WINDOW samples. Samples shift through a flip-flop delay line of
// 64 + CORR_WINDOW stages, and both running sums add the products of the entering
// sample and subtract those of the one leaving the window. A sample is on the plateau
// when 4C > 3E with enough energy, and 64 plateau samples in a row arm the detector.
// The first armed sample with C < 0 within half a window of the last plateau sample
// is flagged as the frame start, two cycles after it came in.
module pre_corr #(
    parameter CORR_WINDOW = 76
) (
    input  wire        adc_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        adc_run,
    input  wire [11:0] sample,
    input  wire        sample_valid,
    input  wire [15:0] sync_energy_min,
    output reg         frame_start
);

    localparam LAG = 64;
    localparam DEPTH = LAG + CORR_WINDOW;
    localparam FILL_BITS = $clog2(DEPTH + 1);
    // a window of squares of at most 2^22 each
    localparam ENERGY_BITS = $clog2(CORR_WINDOW * 4194304 + 1);
    localparam CORR_BITS = ENERGY_BITS + 1;
    localparam COMPARE_BITS = ENERGY_BITS + 4;

    // delay line
    wire line_clk;

    cell_clock_gate u_line_gate (
        .clk         (adc_clk),
        .enable      (sample_valid),
        .test_enable (scan_en),
        .gclk        (line_clk)
    );

    reg [12*DEPTH-1:0] line;

    always @(posedge line_clk) begin
        line <= {line[12*DEPTH-13:0], sample};
    end

    // The line is not cleared between runs. Taps are read as zero until enough
    // samples have entered, which gives the zero history before the start.
    reg [FILL_BITS-1:0] fill;

    always @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= {FILL_BITS{1'b0}};
        end else if (!adc_run) begin
            fill <= {FILL_BITS{1'b0}};
        end else if (sample_valid && fill != DEPTH) begin
            fill <= fill + 1'b1;
        end
    end

    wire signed [11:0] x_new = sample;
    wire signed [11:0] x_lag = (fill >= LAG) ? line[12*LAG-1 -: 12] : 12'sd0;
    wire signed [11:0] x_leave = (fill >= CORR_WINDOW) ? line[12*CORR_WINDOW-1 -: 12] : 12'sd0;
    wire signed [11:0] x_oldest = (fill >= DEPTH) ? line[12*DEPTH-1 -: 12] : 12'sd0;

    // products entering and leaving
    wire signed [23:0] corr_enter = x_new * x_lag;
    wire signed [23:0] corr_leave = x_leave * x_oldest;
    wire signed [23:0] energy_enter = x_lag * x_lag;
    wire signed [23:0] energy_leave = x_oldest * x_oldest;
    wire signed [24:0] corr_delta = corr_enter - corr_leave;
    wire signed [23:0] energy_delta = energy_enter - energy_leave;

    // running sums
    reg signed [CORR_BITS-1:0] corr;
    reg [ENERGY_BITS-1:0]      energy;
    reg                        sum_valid;

    always @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            corr <= {CORR_BITS{1'b0}};
            energy <= {ENERGY_BITS{1'b0}};
        end else if (!adc_run) begin
            sum_valid <= 1'b0;
            corr <= {CORR_BITS{1'b0}};
            energy <= {ENERGY_BITS{1'b0}};
        end else begin
            sum_valid <= sample_valid;
            if (sample_valid) begin
                corr <= corr + {{(CORR_BITS-25){corr_delta[24]}}, corr_delta};
                energy <= energy + {{(ENERGY_BITS-24){energy_delta[23]}}, energy_delta};
            end
        end
    end

    // plateau test
    wire signed [COMPARE_BITS-1:0] corr_scaled = {corr[CORR_BITS-1], corr, 2'b00};
    wire signed [COMPARE_BITS-1:0] energy_scaled = {4'b0000, energy} + {3'b000, energy, 1'b0};
    wire plateau = corr_scaled > energy_scaled && energy >= {{(ENERGY_BITS-26){1'b0}}, sync_energy_min, 10'd0};
    wire negative = corr[CORR_BITS-1];

    // Arming and frame start. Before arming, run_count counts plateau samples in a
    // row. Once armed it counts the samples since the last plateau sample, and the
    // detector disarms without a start when that passes half the window.
    localparam [6:0] WINDOW_SIZE = CORR_WINDOW;
    localparam [5:0] TIMEOUT = WINDOW_SIZE[6:1];

    reg [5:0] run_count;
    reg       armed;

    wire [5:0] run_next = run_count + 6'd1;
    wire       expired = run_next > TIMEOUT;

    always @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_count <= 6'd0;
            armed <= 1'b0;
            frame_start <= 1'b0;
        end else if (!adc_run) begin
            run_count <= 6'd0;
            armed <= 1'b0;
            frame_start <= 1'b0;
        end else begin
            frame_start <= sum_valid && armed && !expired && negative;
            if (sum_valid && plateau) begin
                if (armed || run_count == 6'd63) begin
                    armed <= 1'b1;
                    run_count <= 6'd0;
                end else begin
                    run_count <= run_next;
                end
            end else if (sum_valid && armed) begin
                run_count <= run_next;
                if (expired || negative) begin
                    armed <= 1'b0;
                    run_count <= 6'd0;
                end
            end else if (sum_valid) begin
                run_count <= 6'd0;
            end
        end
    end

endmodule
