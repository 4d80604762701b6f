// Chip outputs after a minimum-length rst_n, in four states from an unknown start
`timescale 1ns / 1ps

module reset_tb;

    localparam real CLK_PERIOD = 8.51;
    localparam real ADC_PERIOD = 40.0;

    // the interface's minimum rst_n length
    localparam real RESET_LENGTH = 100.0;
    localparam real WINDOW = 20000.0;

    logic clk = 1'b0;
    logic adc_clk = 1'b0;
    logic rst_n = 1'b1;
    logic [11:0] adc_data = 12'd0;

    wire llr_clk;
    wire [7:0] llr_data;
    wire llr_valid;
    wire llr_sos;
    wire spi_miso;
    wire irq;
    wire [3:0] scan_out;

    plrx_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .adc_clk   (adc_clk),
        .adc_data  (adc_data),
        .llr_clk   (llr_clk),
        .llr_data  (llr_data),
        .llr_valid (llr_valid),
        .llr_sos   (llr_sos),
        .spi_sclk  (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (4'd0),
        .scan_out  (scan_out)
    );

    always #(CLK_PERIOD / 2) clk = !clk;

    // adc_clk starts 3 ns late, so its edges never meet the clk edges at first
    initial begin
        #3;
        forever #(ADC_PERIOD / 2) adc_clk = !adc_clk;
    end

    always @(posedge adc_clk) begin
        #2 adc_data <= adc_data + 12'd1237;
    end

    // every output, in the order of the report
    wire [16:0] outputs = {llr_valid, llr_sos, llr_clk, spi_miso, irq, scan_out, llr_data};
    string names [17] = '{"llr_valid", "llr_sos", "llr_clk", "spi_miso", "irq", "scan_out[3]", "scan_out[2]",
                          "scan_out[1]", "scan_out[0]", "llr_data[7]", "llr_data[6]", "llr_data[5]",
                          "llr_data[4]", "llr_data[3]", "llr_data[2]", "llr_data[1]", "llr_data[0]"};

    bit checking = 1'b0;
    int unknown [17];
    int samples = 0;

    task automatic check_outputs(string when);
        for (int index = 0; index < 17; index++) begin
            logic value;
            value = outputs[16 - index];
            if (value !== 1'b0 && value !== 1'b1) begin
                if (unknown[index] == 0) begin
                    $display("%0.3f ns: %s is %b %s", $realtime, names[index], value, when);
                end
                unknown[index]++;
            end
        end
    endtask

    // a sample in the middle of every half period, and every change in between
    always @(clk) begin
        if (checking) begin
            #(CLK_PERIOD / 4);
            samples++;
            check_outputs("at a clk sample");
        end
    end

    // llr_clk must run once the chip is out of reset
    int llr_clk_edges = 0;

    always @(posedge llr_clk) begin
        if (checking && rst_n) begin
            llr_clk_edges++;
        end
    end

    always @(outputs) begin
        if (checking) begin
            check_outputs("after a change");
        end
    end

    initial begin
        int failed;

        // Everything starts unknown, with the clocks running before the reset. The design's
        // assertions are held off until then, because their disable on rst_n is not yet active.
        $assertoff(0, dut);
        #200;
        $display("before reset: %0d of 17 outputs unknown (%b)", $countbits(outputs, 1'bx, 1'bz), outputs);
        rst_n = 1'b0;
        $asserton(0, dut);
        #1;
        checking = 1'b1;
        #(RESET_LENGTH - 1);
        rst_n = 1'b1;
        #(WINDOW);
        checking = 1'b0;

        failed = 0;
        for (int index = 0; index < 17; index++) begin
            if (unknown[index] != 0) begin
                $display("%s unknown in %0d checks", names[index], unknown[index]);
                failed++;
            end
        end
        $display("%0d clk samples from 1 ns after rst_n fell to %0.1f us after it rose, %0d llr_clk edges",
                 samples, WINDOW / 1000.0, llr_clk_edges);
        if (llr_clk_edges == 0) begin
            $display("llr_clk never rose after reset");
            failed++;
        end
        if (failed != 0 || samples == 0) begin
            $error("FAIL: %0d outputs unknown or stopped after reset", failed);
        end else begin
            $display("PASS: every output known from 1 ns into a %0.0f ns reset through %0.1f us after it",
                     RESET_LENGTH, WINDOW / 1000.0);
        end
        $finish;
    end

endmodule
