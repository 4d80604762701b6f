// Downpour-PLRX chip: the 55 pad cells around the core
module plrx_chip #(
    parameter CORR_WINDOW = 76
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        adc_clk,
    input  wire [11:0] adc_data,
    output wire        llr_clk,
    output wire [7:0]  llr_data,
    output wire        llr_valid,
    output wire        llr_sos,
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    // core side of the pads
    wire        clk_core;
    wire        rst_n_core;
    wire        adc_clk_core;
    wire [11:0] adc_data_core;
    wire        llr_clk_core;
    wire [7:0]  llr_data_core;
    wire        llr_valid_core;
    wire        llr_sos_core;
    wire        spi_sclk_core;
    wire        spi_cs_n_core;
    wire        spi_mosi_core;
    wire        spi_miso_core;
    wire        irq_core;
    wire        test_mode_core;
    wire        scan_en_core;
    wire [3:0]  scan_in_core;
    wire [3:0]  scan_out_core;

    // clock, reset and test, south
    sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
    sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
    sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
    sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
    sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
    sg13g2_IOPadOut4mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
    sg13g2_IOPadOut4mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
    sg13g2_IOPadOut4mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
    sg13g2_IOPadOut4mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));

    // ADC, west
    sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk), .p2c(adc_clk_core));
    sg13g2_IOPadIn u_pad_adc_data_0 (.pad(adc_data[0]), .p2c(adc_data_core[0]));
    sg13g2_IOPadIn u_pad_adc_data_1 (.pad(adc_data[1]), .p2c(adc_data_core[1]));
    sg13g2_IOPadIn u_pad_adc_data_2 (.pad(adc_data[2]), .p2c(adc_data_core[2]));
    sg13g2_IOPadIn u_pad_adc_data_3 (.pad(adc_data[3]), .p2c(adc_data_core[3]));
    sg13g2_IOPadIn u_pad_adc_data_4 (.pad(adc_data[4]), .p2c(adc_data_core[4]));
    sg13g2_IOPadIn u_pad_adc_data_5 (.pad(adc_data[5]), .p2c(adc_data_core[5]));
    sg13g2_IOPadIn u_pad_adc_data_6 (.pad(adc_data[6]), .p2c(adc_data_core[6]));
    sg13g2_IOPadIn u_pad_adc_data_7 (.pad(adc_data[7]), .p2c(adc_data_core[7]));
    sg13g2_IOPadIn u_pad_adc_data_8 (.pad(adc_data[8]), .p2c(adc_data_core[8]));
    sg13g2_IOPadIn u_pad_adc_data_9 (.pad(adc_data[9]), .p2c(adc_data_core[9]));
    sg13g2_IOPadIn u_pad_adc_data_10 (.pad(adc_data[10]), .p2c(adc_data_core[10]));
    sg13g2_IOPadIn u_pad_adc_data_11 (.pad(adc_data[11]), .p2c(adc_data_core[11]));

    // LLR bus, east
    sg13g2_IOPadOut16mA u_pad_llr_clk (.pad(llr_clk), .c2p(llr_clk_core));
    sg13g2_IOPadOut16mA u_pad_llr_data_0 (.pad(llr_data[0]), .c2p(llr_data_core[0]));
    sg13g2_IOPadOut16mA u_pad_llr_data_1 (.pad(llr_data[1]), .c2p(llr_data_core[1]));
    sg13g2_IOPadOut16mA u_pad_llr_data_2 (.pad(llr_data[2]), .c2p(llr_data_core[2]));
    sg13g2_IOPadOut16mA u_pad_llr_data_3 (.pad(llr_data[3]), .c2p(llr_data_core[3]));
    sg13g2_IOPadOut16mA u_pad_llr_data_4 (.pad(llr_data[4]), .c2p(llr_data_core[4]));
    sg13g2_IOPadOut16mA u_pad_llr_data_5 (.pad(llr_data[5]), .c2p(llr_data_core[5]));
    sg13g2_IOPadOut16mA u_pad_llr_data_6 (.pad(llr_data[6]), .c2p(llr_data_core[6]));
    sg13g2_IOPadOut16mA u_pad_llr_data_7 (.pad(llr_data[7]), .c2p(llr_data_core[7]));
    sg13g2_IOPadOut16mA u_pad_llr_valid (.pad(llr_valid), .c2p(llr_valid_core));
    sg13g2_IOPadOut16mA u_pad_llr_sos (.pad(llr_sos), .c2p(llr_sos_core));

    // SPI and interrupt, south
    sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
    sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
    sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
    sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
    sg13g2_IOPadOut4mA u_pad_irq (.pad(irq), .c2p(irq_core));

    // core supplies: two pairs on the west half of the north edge, one pair on each other edge
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();

    // pad ring supplies, one pair on the west and one on the east
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

    plrx_core #(
        .CORR_WINDOW (CORR_WINDOW)
    ) u_core (
        .clk       (clk_core),
        .rst_n     (rst_n_core),
        .adc_clk   (adc_clk_core),
        .adc_data  (adc_data_core),
        .llr_clk   (llr_clk_core),
        .llr_data  (llr_data_core),
        .llr_valid (llr_valid_core),
        .llr_sos   (llr_sos_core),
        .spi_sclk  (spi_sclk_core),
        .spi_cs_n  (spi_cs_n_core),
        .spi_mosi  (spi_mosi_core),
        .spi_miso  (spi_miso_core),
        .irq       (irq_core),
        .test_mode (test_mode_core),
        .scan_en   (scan_en_core),
        .scan_in   (scan_in_core),
        .scan_out  (scan_out_core)
    );

endmodule
