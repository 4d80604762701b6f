// capture and correlator against the reference model
`timescale 1ns / 1ps

module corr_tb;

    parameter CORR_WINDOW = 64;

    localparam MAX_DRIVE = 16384;

    reg         adc_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         adc_run = 1'b0;
    reg  [11:0] adc_data = 12'd0;
    reg  [15:0] energy_min = 16'd0;

    wire [11:0] sample;
    wire        sample_valid;
    wire        frame_start;
    wire [11:0] delayed_sample;
    wire        delayed_valid;
    wire [31:0] cap_word;
    wire        cap_write;

    always #20 adc_clk = !adc_clk;

    cap_adc u_cap_adc (
        .adc_clk      (adc_clk),
        .rst_n        (rst_n),
        .adc_run      (adc_run),
        .adc_data     (adc_data),
        .imp_level    (12'd1500),
        .fifo_sample  (delayed_sample),
        .fifo_valid   (delayed_valid),
        .frame_start  (frame_start),
        .sample       (sample),
        .sample_valid (sample_valid),
        .cap_word     (cap_word),
        .cap_write    (cap_write)
    );

    pre_corr #(
        .CORR_WINDOW (CORR_WINDOW)
    ) u_pre_corr (
        .adc_clk         (adc_clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .adc_run         (adc_run),
        .sample          (sample),
        .sample_valid    (sample_valid),
        .sync_energy_min (energy_min),
        .fifo_sample     (delayed_sample),
        .fifo_valid      (delayed_valid),
        .frame_start     (frame_start)
    );

    // expected data
    reg [15:0] drive [0:MAX_DRIVE-1];
    reg [95:0] sums [0:MAX_DRIVE-1];
    reg [31:0] words [0:MAX_DRIVE-1];
    integer drive_count;
    integer sum_count;
    integer word_count;
    integer start_count;
    string  folder;

    initial begin
        integer handle;
        integer found;
        integer limit;
        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("FAIL: no +vectors folder");
            $finish;
        end
        handle = $fopen({folder, "/counts.txt"}, "r");
        if (handle == 0) begin
            $display("FAIL: cannot open %s/counts.txt", folder);
            $finish;
        end
        found = $fscanf(handle, "%d %d %d %d %d", drive_count, sum_count, word_count, start_count, limit);
        $fclose(handle);
        energy_min = limit[15:0];
        $readmemh({folder, "/drive.hex"}, drive);
        $readmemh({folder, "/sums.hex"}, sums);
        $readmemh({folder, "/words.hex"}, words);
    end

    // checks
    integer errors = 0;
    integer sums_seen = 0;
    integer words_seen = 0;
    integer starts_seen = 0;

    wire signed [31:0] corr_now = 32'(u_pre_corr.corr);
    wire [31:0]        energy_now = 32'(u_pre_corr.energy);
    wire [31:0]        power_now = 32'(u_pre_corr.power);

    always @(posedge adc_clk) begin
        if (u_pre_corr.sum_valid) begin
            if (sums_seen < sum_count && {corr_now, energy_now, power_now} !== sums[sums_seen]) begin
                if (errors < 10) begin
                    $display("sum %0d: C %0d E %0d P %0d, expected C %0d E %0d P %0d", sums_seen,
                             corr_now, energy_now, power_now, $signed(sums[sums_seen][95:64]),
                             sums[sums_seen][63:32], sums[sums_seen][31:0]);
                end
                errors = errors + 1;
            end
            sums_seen = sums_seen + 1;
        end
        if (cap_write) begin
            if (words_seen >= word_count || cap_word !== words[words_seen]) begin
                if (errors < 10) begin
                    $display("word %0d: %08x, expected %08x", words_seen, cap_word, words[words_seen]);
                end
                errors = errors + 1;
            end
            if (cap_word[27:26] != 2'b00) begin
                starts_seen = starts_seen + 1;
            end
            words_seen = words_seen + 1;
        end
    end

    // stimulus
    initial begin
        integer cycle;
        #1;
        repeat (3) @(negedge adc_clk);
        rst_n = 1'b1;
        repeat (5) @(negedge adc_clk);
        for (cycle = 0; cycle < drive_count; cycle = cycle + 1) begin
            adc_run = drive[cycle][12];
            adc_data = drive[cycle][11:0];
            @(negedge adc_clk);
        end
        adc_run = 1'b0;
        repeat (8) @(negedge adc_clk);

        $display("%0d sums, %0d words, %0d frame starts checked", sums_seen, words_seen, starts_seen);
        if (sums_seen != sum_count || words_seen != word_count || starts_seen != start_count) begin
            $display("expected %0d sums, %0d words, %0d frame starts", sum_count, word_count, start_count);
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
