// Clocks and resets: test clock muxes, reset synchronizers and the SPI hold flag.
// In test mode every domain runs on the clk pad and rst_n drives every reset
// directly. The SPI domain is held in reset while chip select is high or while the
// hold flag is set, and the flag is cleared only after clk has seen chip select high,
// so the SPI side always leaves reset at a falling chip select.
module clk_rst (
    input  wire clk,
    input  wire adc_clk_pad,
    input  wire spi_sclk_pad,
    input  wire rst_n,
    input  wire spi_cs_n,
    input  wire test_mode,
    output wire adc_clk,
    output wire spi_sclk,
    output wire clk_rst_n,
    output wire adc_rst_n,
    output wire spi_rst_n
);

    // test clock muxes
    cell_clock_mux u_adc_clk_mux (
        .clk0    (adc_clk_pad),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (adc_clk)
    );

    cell_clock_mux u_spi_clk_mux (
        .clk0    (spi_sclk_pad),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (spi_sclk)
    );

    // reset synchronizers
    wire clk_rst_sync;
    wire adc_rst_sync;

    cell_sync u_clk_rst_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (clk_rst_sync)
    );

    cell_sync u_adc_rst_sync (
        .clk   (adc_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (adc_rst_sync)
    );

    // test bypass
    cell_reset_mux u_clk_rst_mux (
        .reset0_n (clk_rst_sync),
        .reset1_n (rst_n),
        .select   (test_mode),
        .reset_n  (clk_rst_n)
    );

    cell_reset_mux u_adc_rst_mux (
        .reset0_n (adc_rst_sync),
        .reset1_n (rst_n),
        .select   (test_mode),
        .reset_n  (adc_rst_n)
    );

    // SPI hold flag
    wire cs_high;
    reg  spi_hold;

    // The chip-select synchronizer is released by rst_n itself, one cycle ahead of the
    // flag, so the flag clears within three cycles of rst_n rising.
    cell_sync u_cs_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_cs_n),
        .q     (cs_high)
    );

    always @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            spi_hold <= 1'b1;
        end else if (cs_high) begin
            spi_hold <= 1'b0;
        end
    end

    wire spi_run_n = !(spi_cs_n || spi_hold);

    cell_reset_mux u_spi_rst_mux (
        .reset0_n (spi_run_n),
        .reset1_n (rst_n),
        .select   (test_mode),
        .reset_n  (spi_rst_n)
    );

endmodule
