// Preamble detector: delayed autocorrelation C at lag 128, the energy E of the lagged
// samples and the energy P of the newest samples, each over CORR_WINDOW samples, as
// running sums over a delay line of 128 + CORR_WINDOW samples. The line holds its taps
// in registers and the samples between them in latch rings (pre_delay). 64 plateau
// samples (4C > 3E with enough energy) arm the detector, and the first armed sample
// with C < 0 within 5W/8 samples of the last plateau sample is a candidate. The
// candidate is the frame start if 4C < -(E + P) at it or at one of the next 96
// samples. The samples leave for the FIFO from stage 97 of the delay line, so the
// flag goes out with its own sample once it is decided.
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
    output reg  [11:0] fifo_sample,
    output reg         fifo_valid,
    output reg         frame_start
);

    localparam LAG = 128;
    localparam SPAN = LAG + CORR_WINDOW;
    localparam CONFIRM = 96;
    localparam OUTPUT_STAGE = CONFIRM + 1;
    localparam DEPTH = (SPAN > OUTPUT_STAGE) ? SPAN : OUTPUT_STAGE;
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

    // taps at stages 1, W, 97, 128 and 128 + W
    reg  [11:0] stage_first;
    wire [11:0] stage_leave;
    wire [11:0] stage_output;
    wire [11:0] stage_lag;
    wire [11:0] stage_oldest;

    always @(posedge line_clk) begin
        stage_first <= sample;
    end

    pre_delay #(
        .DELAY (CORR_WINDOW - 1)
    ) u_leave (
        .adc_clk  (adc_clk),
        .line_clk (line_clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (sample_valid),
        .data_in  (stage_first),
        .data_out (stage_leave)
    );

    pre_delay #(
        .DELAY (OUTPUT_STAGE - CORR_WINDOW)
    ) u_output (
        .adc_clk  (adc_clk),
        .line_clk (line_clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (sample_valid),
        .data_in  (stage_leave),
        .data_out (stage_output)
    );

    pre_delay #(
        .DELAY (LAG - OUTPUT_STAGE)
    ) u_lag (
        .adc_clk  (adc_clk),
        .line_clk (line_clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (sample_valid),
        .data_in  (stage_output),
        .data_out (stage_lag)
    );

    pre_delay #(
        .DELAY (CORR_WINDOW)
    ) u_oldest (
        .adc_clk  (adc_clk),
        .line_clk (line_clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (sample_valid),
        .data_in  (stage_lag),
        .data_out (stage_oldest)
    );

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
    wire signed [11:0] x_lag = (fill >= LAG) ? stage_lag : 12'sd0;
    wire signed [11:0] x_leave = (fill >= CORR_WINDOW) ? stage_leave : 12'sd0;
    wire signed [11:0] x_oldest = (fill >= SPAN) ? stage_oldest : 12'sd0;

    // products entering and leaving
    wire signed [23:0] corr_enter = x_new * x_lag;
    wire signed [23:0] corr_leave = x_leave * x_oldest;
    wire signed [23:0] energy_enter = x_lag * x_lag;
    wire signed [23:0] energy_leave = x_oldest * x_oldest;
    wire signed [24:0] corr_delta = corr_enter - corr_leave;
    wire signed [23:0] energy_delta = energy_enter - energy_leave;
    wire signed [23:0] power_enter = x_new * x_new;
    wire signed [23:0] power_leave = x_leave * x_leave;
    wire signed [23:0] power_delta = power_enter - power_leave;

    // running sums
    reg signed [CORR_BITS-1:0] corr;
    reg [ENERGY_BITS-1:0]      energy;
    reg [ENERGY_BITS-1:0]      power;
    reg                        sum_valid;

    always @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            corr <= {CORR_BITS{1'b0}};
            energy <= {ENERGY_BITS{1'b0}};
            power <= {ENERGY_BITS{1'b0}};
        end else if (!adc_run) begin
            sum_valid <= 1'b0;
            corr <= {CORR_BITS{1'b0}};
            energy <= {ENERGY_BITS{1'b0}};
            power <= {ENERGY_BITS{1'b0}};
        end else begin
            sum_valid <= sample_valid;
            if (sample_valid) begin
                corr <= corr + {{(CORR_BITS-25){corr_delta[24]}}, corr_delta};
                energy <= energy + {{(ENERGY_BITS-24){energy_delta[23]}}, energy_delta};
                power <= power + {{(ENERGY_BITS-24){power_delta[23]}}, power_delta};
            end
        end
    end

    // plateau test
    wire signed [COMPARE_BITS-1:0] corr_scaled = {corr[CORR_BITS-1], corr, 2'b00};
    wire signed [COMPARE_BITS-1:0] energy_scaled = {4'b0000, energy} + {3'b000, energy, 1'b0};
    wire plateau = corr_scaled > energy_scaled && energy >= {{(ENERGY_BITS-26){1'b0}}, sync_energy_min, 10'd0};
    wire negative = corr[CORR_BITS-1];

    // deep negative correlation: 4C + E + P < 0, that is 2C / (E + P) < -1/2
    wire signed [COMPARE_BITS-1:0] deep_sum = corr_scaled + {4'b0000, energy} + {4'b0000, power};
    wire deep = deep_sum[COMPARE_BITS-1];

    // Arming and candidate. Before arming, run_count counts plateau samples in a row.
    // Once armed it counts the samples since the last plateau sample, and the detector
    // disarms without a candidate when that passes 5W/8.
    localparam [9:0] FIVE_WINDOWS = CORR_WINDOW * 5;
    localparam [5:0] TIMEOUT = FIVE_WINDOWS[8:3];

    reg [5:0] run_count;
    reg       armed;

    wire [5:0] run_next = run_count + 6'd1;
    wire       expired = run_next > TIMEOUT;

    // confirmation of a candidate
    reg       pending;
    reg [6:0] since;
    reg       confirmed;

    wire decided = pending && since == CONFIRM;

    always @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_count <= 6'd0;
            armed <= 1'b0;
            pending <= 1'b0;
            since <= 7'd0;
            confirmed <= 1'b0;
            frame_start <= 1'b0;
        end else if (!adc_run) begin
            run_count <= 6'd0;
            armed <= 1'b0;
            pending <= 1'b0;
            since <= 7'd0;
            confirmed <= 1'b0;
            frame_start <= 1'b0;
        end else begin
            frame_start <= sum_valid && decided && (confirmed || deep);

            // No arming while a candidate waits for its decision.
            if (sum_valid && pending) begin
                since <= since + 7'd1;
                if (deep) begin
                    confirmed <= 1'b1;
                end
                if (decided) begin
                    pending <= 1'b0;
                end
            end else if (sum_valid && plateau) begin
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
                if (!expired && negative) begin
                    pending <= 1'b1;
                    since <= 7'd1;
                    confirmed <= deep;
                end
            end else if (sum_valid) begin
                run_count <= 6'd0;
            end
        end
    end

    // samples to the FIFO from the output stage, with the decided flag
    always @(posedge adc_clk) begin
        if (sum_valid) begin
            fifo_sample <= stage_output;
        end
    end

    always @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_valid <= 1'b0;
        end else begin
            fifo_valid <= adc_run && sum_valid && fill >= OUTPUT_STAGE;
        end
    end

endmodule
