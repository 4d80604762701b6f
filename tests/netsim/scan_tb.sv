// Scan shift through every chain of the chip netlist
`timescale 1ns / 1ps

module scan_tb;

    localparam real PERIOD = 50.0;
    localparam int CHAINS = 4;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic test_mode = 1'b1;
    logic scan_en = 1'b1;
    logic [3:0] scan_in = 4'b0;
    wire  [3:0] scan_out;

    wire llr_clk;
    wire [7:0] llr_data;
    wire llr_valid;
    wire llr_sos;
    wire spi_miso;
    wire irq;

    plrx_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .adc_clk   (1'b0),
        .adc_data  (12'd0),
        .llr_clk   (llr_clk),
        .llr_data  (llr_data),
        .llr_valid (llr_valid),
        .llr_sos   (llr_sos),
        .spi_sclk  (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #(PERIOD / 2) clk = !clk;

    // chain lengths in shift cycles, from the netlist
    int cycles [CHAINS];
    bit inverted [CHAINS];
    int longest;

    // 0011 repeated until every chain is full of it, then a single one among zeros
    function automatic bit pattern(int chain, int index);
        int walk_start;
        walk_start = longest + 8;
        if (index < walk_start) begin
            return ((index + chain) % 4) >= 2;
        end
        return index == walk_start + 3 + chain;
    endfunction

    int errors [CHAINS];
    int checked [CHAINS];

    initial begin
        int total;
        int failed;
        int source;
        logic expected;

        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            if (!$value$plusargs($sformatf("chain%0d_cycles=%%d", chain), value)) begin
                $fatal(1, "FAIL: no length for chain %0d", chain);
            end
            cycles[chain] = value;
            if (!$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), value)) begin
                value = 0;
            end
            inverted[chain] = value[0];
        end
        longest = 0;
        foreach (cycles[chain]) begin
            longest = cycles[chain] > longest ? cycles[chain] : longest;
        end
        total = 2 * longest + 16;

        // Inputs change 10 ns after the rising edge, before the falling edge that clocks the
        // llr_clk flop at the head of a chain, and outputs are sampled 5 ns before the next
        // rising edge.
        for (int index = 0; index < total; index++) begin
            @(posedge clk);
            #10;
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern(chain, index);
            end
            #(PERIOD - 15);
            for (int chain = 0; chain < CHAINS; chain++) begin
                source = index - cycles[chain];
                if (source >= 0) begin
                    expected = pattern(chain, source) ^ inverted[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 5) begin
                            $display("chain %0d: cycle %0d gave %b, expected %b", chain, index,
                                     scan_out[chain], expected);
                        end
                        errors[chain]++;
                    end
                end
            end
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d cycles, %0d bits checked, %0d wrong", chain, cycles[chain],
                     checked[chain], errors[chain]);
            if (errors[chain] != 0 || checked[chain] == 0) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $error("FAIL: scan shift, %0d of %0d chains wrong", failed, CHAINS);
        end else begin
            $display("PASS: scan shift through %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
