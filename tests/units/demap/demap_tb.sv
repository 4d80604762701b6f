// unit testbench of demap and llr_out with the two ping-pong buffers
`timescale 1ns/1ps

module demap_tb;

    localparam real PERIOD = 8.51;
    localparam SYMBOLS = 11;
    localparam ABORTED = 9;

    reg [47:0] symbol_table [0:15];
    reg [31:0] pp_words [0:16*411-1];
    reg [7:0]  expected [0:16*2048-1];

    reg clk = 1'b0;
    reg rst_n = 1'b1;

    // reset applied with a falling edge, so that every asynchronous reset acts from a random start
    initial begin
        #1 rst_n = 1'b0;
    end
    reg chain_clear = 1'b0;

    always #(PERIOD / 2) clk = !clk;

    // tone pass stand-in
    reg        fill_write = 1'b0;
    reg        fill_buffer = 1'b0;
    reg [8:0]  fill_addr = 9'd0;
    reg [31:0] fill_data = 32'd0;
    reg        fill_done = 1'b0;
    reg        fill_hit = 1'b0;
    reg [7:0]  fill_symbol = 8'd0;
    reg        fill_last = 1'b0;

    wire [1:0]  buffer_busy;
    wire        pp0_men;
    wire        pp0_wen;
    wire        pp0_ren;
    wire [8:0]  pp0_addr;
    wire [31:0] pp0_din;
    wire [31:0] pp0_bm;
    wire [31:0] pp0_dout;
    wire        pp1_men;
    wire        pp1_wen;
    wire        pp1_ren;
    wire [8:0]  pp1_addr;
    wire [31:0] pp1_din;
    wire [31:0] pp1_bm;
    wire [31:0] pp1_dout;
    wire        llr_phase;
    wire [7:0]  byte_data;
    wire        byte_valid;
    wire        byte_sos;
    wire        demap_idle;
    wire        symbol_sent;
    wire        frame_sent;
    wire [7:0]  llr_data;
    wire        llr_valid;
    wire        llr_sos;
    wire        llr_clk;

    demap dut_demap (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .chain_clear (chain_clear),
        .fill_write  (fill_write),
        .fill_buffer (fill_buffer),
        .fill_addr   (fill_addr),
        .fill_data   (fill_data),
        .fill_done   (fill_done),
        .fill_hit    (fill_hit),
        .fill_symbol (fill_symbol),
        .fill_last   (fill_last),
        .buffer_busy (buffer_busy),
        .pp0_men     (pp0_men),
        .pp0_wen     (pp0_wen),
        .pp0_ren     (pp0_ren),
        .pp0_addr    (pp0_addr),
        .pp0_din     (pp0_din),
        .pp0_bm      (pp0_bm),
        .pp0_dout    (pp0_dout),
        .pp1_men     (pp1_men),
        .pp1_wen     (pp1_wen),
        .pp1_ren     (pp1_ren),
        .pp1_addr    (pp1_addr),
        .pp1_din     (pp1_din),
        .pp1_bm      (pp1_bm),
        .pp1_dout    (pp1_dout),
        .llr_phase   (llr_phase),
        .byte_data   (byte_data),
        .byte_valid  (byte_valid),
        .byte_sos    (byte_sos),
        .demap_idle  (demap_idle),
        .symbol_sent (symbol_sent),
        .frame_sent  (frame_sent)
    );

    llr_out dut_out (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .byte_data  (byte_data),
        .byte_valid (byte_valid),
        .byte_sos   (byte_sos),
        .llr_phase  (llr_phase),
        .llr_data   (llr_data),
        .llr_valid  (llr_valid),
        .llr_sos    (llr_sos),
        .llr_clk    (llr_clk)
    );

    ram_1p_512x32 pp_ram0 (
        .clk       (clk),
        .men       (pp0_men),
        .wen       (pp0_wen),
        .ren       (pp0_ren),
        .addr      (pp0_addr),
        .din       (pp0_din),
        .bm        (pp0_bm),
        .dout      (pp0_dout),
        .bist_en   (1'b0),
        .bist_men  (1'b0),
        .bist_wen  (1'b0),
        .bist_ren  (1'b0),
        .bist_addr (9'd0),
        .bist_din  (32'd0)
    );

    ram_1p_512x32 pp_ram1 (
        .clk       (clk),
        .men       (pp1_men),
        .wen       (pp1_wen),
        .ren       (pp1_ren),
        .addr      (pp1_addr),
        .din       (pp1_din),
        .bm        (pp1_bm),
        .dout      (pp1_dout),
        .bist_en   (1'b0),
        .bist_men  (1'b0),
        .bist_wen  (1'b0),
        .bist_ren  (1'b0),
        .bist_addr (9'd0),
        .bist_din  (32'd0)
    );

    integer errors = 0;
    integer stalls = 0;
    real    launch = 1.5 * PERIOD;
    integer sent = 0;
    integer frames_sent = 0;
    string  bad;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("FAIL at %0.2f ns: %s", $realtime, message);
        end
    endtask

    // ports of the ping-pong macros
    always @(posedge clk) begin
        if ((pp0_men && pp0_wen && pp0_ren) || (pp1_men && pp1_wen && pp1_ren)) begin
            fail("ping-pong read and write in one cycle");
        end
        if (pp0_men && pp0_ren && (pp0_addr < 74 || pp0_addr > 484) || pp1_men && pp1_ren && (pp1_addr < 74 || pp1_addr > 484)) begin
            fail("ping-pong read outside the tones");
        end
        if (symbol_sent) begin
            sent = sent + 1;
        end
    end

    // The header-only symbol, symbol 131 and the last one close a frame, and so does the one cut
    // by chain_clear, which must not report it. frame_sent is taken by the edge that launches
    // llr_valid low after the frame's last byte.
    function automatic bit frame_last(input integer index);
        frame_last = index == 4 || index == 6 || index == ABORTED || index == SYMBOLS - 1;
    endfunction

    always @(posedge clk) begin
        if (frame_sent) begin
            frames_sent = frames_sent + 1;
            if (!symbol_sent || !llr_valid || !frame_last(symbol) || symbol == ABORTED || position != length) begin
                fail($sformatf("frame_sent in symbol %0d at byte %0d of %0d, llr_valid %b", symbol, position,
                               length, llr_valid));
            end
            @(negedge clk);
            if (llr_valid) begin
                fail("llr_valid still high after the edge that took frame_sent");
            end
        end
    end

    // the LLR bus as the host sees it: sampled on the rising llr_clk edge, launched 1.5 periods before it
    real    last_change = 0.0;
    real    last_rise = 0.0;
    integer symbol = -1;
    integer position = 0;
    integer gaps = 0;
    integer periods = 0;
    integer first_byte = 0;
    integer length = 0;
    integer after_clear = -1;
    reg     previous_valid = 1'b0;

    always @(llr_data or llr_valid or llr_sos) begin
        if (rst_n && last_rise > 0.0 && $realtime - last_rise < PERIOD / 2 - 0.001) begin
            fail("LLR bus changed less than half a clk period after the llr_clk edge");
        end
        last_change = $realtime;
    end

    always @(posedge llr_clk) begin
        last_rise = $realtime;
        periods = periods + 1;
        if ($realtime - last_change < launch - 0.001) begin
            fail("LLR bus changed less than 1.5 clk periods before the llr_clk edge");
        end
        if (after_clear >= 0 && llr_valid) begin
            after_clear = after_clear + 1;
        end
        if (llr_valid && llr_sos) begin
            if (previous_valid) begin
                fail("no empty byte before a header");
            end
            if (symbol >= 0 && symbol != ABORTED && position != length) begin
                fail($sformatf("symbol %0d ended after %0d of %0d bytes", symbol, position, length));
            end
            if (symbol >= 0 && symbol != ABORTED) begin
                $display("symbol %0d: %0d bytes, %0d empty periods inside, %0d clk cycles", symbol, position, gaps,
                         2 * (position + gaps));
            end
            symbol = symbol + 1;
            if (symbol == ABORTED + 1 && after_clear < 0) begin
                fail("symbol after the aborted one arrived before the restart");
            end
            position = 0;
            gaps = 0;
            first_byte = symbol_table[symbol][31:12];
            length = symbol_table[symbol][43:32];
        end
        if (llr_valid) begin
            if (symbol < 0) begin
                fail("LLR byte before any header");
            end else if (position >= length) begin
                if (symbol != ABORTED) begin
                    fail($sformatf("symbol %0d: byte %0d beyond its length", symbol, position));
                end
            end else begin
                if (llr_sos != (position == 0)) begin
                    fail($sformatf("symbol %0d byte %0d: sos %b", symbol, position, llr_sos));
                end
                if (llr_data != expected[first_byte + position]) begin
                    fail($sformatf("symbol %0d byte %0d: %h, model %h", symbol, position, llr_data,
                                   expected[first_byte + position]));
                end
            end
            position = position + 1;
        end else begin
            if (llr_data != 8'd0 || llr_sos) begin
                fail("LLR data or sos without valid");
            end
            if (symbol >= 0 && position < length) begin
                gaps = gaps + 1;
            end
        end
        previous_valid = llr_valid;
    end

    // fill one buffer after the demapper has released it, at one word per two cycles
    task automatic fill(input integer index);
        integer number;
        integer tone;
        reg     target;
        number = symbol_table[index][7:0];
        target = !number[0];
        if (buffer_busy[target]) begin
            stalls = stalls + 1;
        end
        while (buffer_busy[target]) begin
            @(posedge clk);
        end
        for (tone = 74; tone <= 484; tone = tone + 1) begin
            fill_write <= 1'b1;
            fill_buffer <= target;
            fill_addr <= tone[8:0];
            fill_data <= pp_words[index*411 + tone - 74];
            @(posedge clk);
            fill_write <= 1'b0;
            @(posedge clk);
        end
        fill_done <= 1'b1;
        fill_last <= frame_last(index);
        fill_hit <= symbol_table[index][8];
        fill_symbol <= number[7:0];
        @(posedge clk);
        fill_done <= 1'b0;
    endtask

    integer index;
    integer waited;

    initial begin
        $readmemh("symbols.hex", symbol_table);
        $readmemh("pp.hex", pp_words);
        $readmemh("bytes.hex", expected);
        if (!$value$plusargs("bad=%s", bad)) begin
            bad = "";
        end
        if (bad == "phase") begin
            launch = 2.0 * PERIOD;
        end

        // outputs held in reset
        repeat (12) begin
            @(posedge clk);
            if (llr_valid || llr_data != 8'd0 || llr_sos) begin
                fail("LLR bus active in reset");
            end
        end
        rst_n <= 1'b1;
        @(posedge clk);

        for (index = 0; index < SYMBOLS; index = index + 1) begin
            fill(index);
            if (index == ABORTED) begin
                // a restart while the symbol streams: at most the byte on the bus and the one handed over
                while (symbol != ABORTED || position < 300) begin
                    @(posedge clk);
                end
                @(posedge clk);
                chain_clear <= 1'b1;
                @(posedge clk);
                chain_clear <= 1'b0;
                after_clear = 0;
                repeat (20) @(posedge clk);
                if (after_clear > 2) begin
                    fail($sformatf("%0d bytes after chain_clear", after_clear));
                end
                if (!demap_idle || buffer_busy != 2'b00) begin
                    fail("demapper not idle after chain_clear");
                end
            end
        end

        waited = 0;
        while ((!demap_idle || symbol != SYMBOLS - 1 || position < length) && waited < 20000) begin
            @(posedge clk);
            waited = waited + 1;
        end
        repeat (8) @(posedge clk);
        if (position != length) begin
            fail($sformatf("last symbol: %0d of %0d bytes", position, length));
        end else begin
            $display("symbol %0d: %0d bytes, %0d empty periods inside", symbol, position, gaps);
        end
        if (symbol != SYMBOLS - 1) begin
            fail($sformatf("%0d symbols streamed", symbol + 1));
        end
        if (sent != SYMBOLS - 1) begin
            fail($sformatf("%0d symbol_sent pulses", sent));
        end
        if (frames_sent != 3) begin
            fail($sformatf("%0d frame_sent pulses, want 3", frames_sent));
        end
        if (!demap_idle) begin
            fail("demapper not idle at the end");
        end
        $display("%0d fills waited for the demapper, %0d frames sent", stalls, frames_sent);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #3ms;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
