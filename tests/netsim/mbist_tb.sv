// MBIST of the chip netlist, started and read over SPI
`timescale 1ns / 1ps

module mbist_tb;

    localparam real CLK_PERIOD = 8.51;
    localparam real ADC_PERIOD = 40.0;
    localparam real SPI_HALF = 25.0;

    localparam logic [7:0] CHIP_ID = 8'h00;
    localparam logic [7:0] CTRL = 8'h01;
    localparam logic [7:0] STATUS = 8'h02;
    localparam logic [7:0] MBIST_RESULT = 8'h03;

    localparam int MBIST_BUSY = 3;
    localparam int MBIST_DONE = 4;
    localparam int MBIST_FAIL = 5;
    localparam int MBIST_REFUSED = 6;
    localparam int CLEAR_BUSY = 0;
    localparam int NEED_RESTART = 10;
    localparam int MBIST_NO_ADC_CLK = 13;

    logic clk = 1'b0;
    logic adc_clk = 1'b0;
    logic adc_running = 1'b1;
    logic rst_n = 1'b0;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;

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
        .adc_data  (12'd0),
        .llr_clk   (llr_clk),
        .llr_data  (llr_data),
        .llr_valid (llr_valid),
        .llr_sos   (llr_sos),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (4'd0),
        .scan_out  (scan_out)
    );

    always #(CLK_PERIOD / 2) clk = !clk;
    always #(ADC_PERIOD / 2) adc_clk = adc_running && !adc_clk;

    // SPI mode 0: the chip samples spi_mosi on the rising edge, and the host samples
    // spi_miso just before it
    task automatic spi_transfer(input int length, input logic [47:0] sent, output logic [47:0] received);
        received = '0;
        spi_cs_n = 1'b0;
        for (int bit_index = 0; bit_index < length; bit_index++) begin
            spi_mosi = sent[length - 1 - bit_index];
            #(SPI_HALF);
            received[length - 1 - bit_index] = spi_miso;
            spi_sclk = 1'b1;
            #(SPI_HALF);
            spi_sclk = 1'b0;
        end
        #(SPI_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(4 * SPI_HALF);
    endtask

    task automatic register_write(logic [7:0] address, logic [15:0] data);
        logic [47:0] unused;
        spi_transfer(40, {8'h00, 8'h00, 8'h00, address, data}, unused);
    endtask

    task automatic register_read(logic [7:0] address, output logic [15:0] data);
        logic [47:0] received;
        spi_transfer(48, {8'h80, 8'h00, address, 8'h00, 16'h0000}, received);
        data = received[15:0];
    endtask

    // MBIST_RESULT bits
    string macros [8] = '{"fifo_ram0", "fifo_ram1", "fft_ram0", "fft_ram1", "eq_ram", "state_ram",
                          "pp_ram0", "pp_ram1"};

    // cycle count of the run, from the CTRL write to irq
    realtime start_time;
    realtime done_time;

    always @(posedge irq) begin
        if (start_time > 0 && done_time == 0) begin
            done_time = $realtime;
        end
    end

    initial begin
        logic [15:0] value;
        logic [15:0] status;
        logic [15:0] result;
        int polls;
        int failures;

        failures = 0;
        start_time = 0;
        done_time = 0;

        #200;
        rst_n = 1'b1;
        #1000;

        register_read(CHIP_ID, value);
        if (value !== 16'h504C) begin
            $fatal(1, "FAIL: CHIP_ID reads %h, so SPI reads do not work", value);
        end

        // the clear pass that follows reset
        polls = 0;
        do begin
            register_read(STATUS, status);
            polls++;
            if ($isunknown(status) || polls > 40) begin
                $fatal(1, "FAIL: clear pass not over, STATUS %h", status);
            end
        end while (status[CLEAR_BUSY]);

        // The receiver runs the FIFO, then adc_clk stops and the receiver is disabled. The
        // FIFO stop is never acknowledged, so MBIST must give up after 512 cycles, test
        // nothing and say so.
        register_write(CTRL, 16'h0001);
        #(20 * ADC_PERIOD);
        adc_running = 1'b0;
        #(10 * ADC_PERIOD);
        register_write(CTRL, 16'h0010);
        register_write(CTRL, 16'h0014);
        polls = 0;
        do begin
            register_read(STATUS, status);
            polls++;
            if ($isunknown(status) || polls > 20) begin
                $fatal(1, "FAIL: no MBIST time-out with adc_clk stopped, STATUS %h", status);
            end
        end while (!status[MBIST_DONE]);
        register_read(MBIST_RESULT, result);
        $display("adc_clk stopped: STATUS %h after %0d polls, MBIST_RESULT %h", status, polls, result);
        if (!status[MBIST_FAIL] || !status[MBIST_NO_ADC_CLK] || status[NEED_RESTART] || status[MBIST_BUSY]
                || result !== 16'h0000) begin
            $display("adc_clk stopped: MBIST_FAIL and MBIST_NO_ADC_CLK must be set, NEED_RESTART and MBIST_BUSY clear");
            failures++;
        end

        // adc_clk again: the receiver's stop completes and the FIFO is emptied
        adc_running = 1'b1;
        #(100 * ADC_PERIOD);
        register_write(STATUS, 16'h0000 | (1 << MBIST_DONE) | (1 << MBIST_FAIL) | (1 << MBIST_NO_ADC_CLK));
        register_read(STATUS, status);
        if (status[MBIST_DONE] || status[MBIST_FAIL] || status[MBIST_NO_ADC_CLK]) begin
            $display("STATUS %h: the time-out's bits did not clear", status);
            failures++;
        end

        register_write(CTRL, 16'h0014);
        start_time = $realtime;

        // about 10,300 core cycles, polled every 2.6 us
        polls = 0;
        do begin
            register_read(STATUS, status);
            polls++;
            if ($isunknown(status)) begin
                $fatal(1, "FAIL: STATUS reads %h", status);
            end
            if (status[MBIST_REFUSED]) begin
                $fatal(1, "FAIL: MBIST_START refused, STATUS %h", status);
            end
            if (polls > 100) begin
                $fatal(1, "FAIL: no MBIST_DONE after %0d polls, STATUS %h", polls, status);
            end
        end while (!status[MBIST_DONE]);

        register_read(MBIST_RESULT, result);
        $display("STATUS %h after %0d polls, MBIST_RESULT %h", status, polls, result);
        if (done_time > 0) begin
            $display("MBIST took %0d core cycles up to irq", int'((done_time - start_time) / CLK_PERIOD));
        end

        for (int macro = 0; macro < 8; macro++) begin
            $display("  %s: %s", macros[macro], result[macro] === 1'b0 ? "pass" : "fail");
        end
        if (result !== 16'h0000) begin
            failures++;
        end
        if (status[MBIST_FAIL] !== 1'b0 || status[MBIST_BUSY] !== 1'b0 || status[NEED_RESTART] !== 1'b1) begin
            $display("STATUS %h: MBIST_FAIL, MBIST_BUSY or NEED_RESTART is wrong", status);
            failures++;
        end
        if (irq !== 1'b1) begin
            $display("irq is %b with IRQ_ENABLE and MBIST_DONE set", irq);
            failures++;
        end

        if (failures != 0) begin
            $error("FAIL: MBIST on the netlist");
        end else begin
            $display("PASS: MBIST on the netlist, the time-out with adc_clk stopped, then all eight macros pass");
        end
        $finish;
    end

endmodule
