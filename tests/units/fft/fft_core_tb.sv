// fft_core unit testbench against the model's fft512
`timescale 1ns/1ps

module fft_core_tb;

    localparam integer MAX_CASES = 64;
    localparam integer FFT_BUDGET = 2394;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg chain_clear = 1'b0;
    reg fft_load = 1'b0;
    reg [7:0] fft_load_pair = 8'd0;
    reg [31:0] fft_load_z0 = 32'd0;
    reg [31:0] fft_load_z1 = 32'd0;
    reg fft_start = 1'b0;
    reg fft_rd_en = 1'b0;
    reg [8:0] fft_rd_index = 9'd0;
    wire fft_done;
    wire [31:0] fft_rd_data;

    always #4.255 clk = ~clk;

    // banks
    wire        fft0_a_men;
    wire        fft0_a_wen;
    wire        fft0_a_ren;
    wire [7:0]  fft0_a_addr;
    wire [31:0] fft0_a_din;
    wire [31:0] fft0_a_bm;
    wire [31:0] fft0_a_dout;
    wire        fft0_b_men;
    wire        fft0_b_wen;
    wire        fft0_b_ren;
    wire [7:0]  fft0_b_addr;
    wire [31:0] fft0_b_din;
    wire [31:0] fft0_b_bm;
    wire [31:0] fft0_b_dout;
    wire        fft1_a_men;
    wire        fft1_a_wen;
    wire        fft1_a_ren;
    wire [7:0]  fft1_a_addr;
    wire [31:0] fft1_a_din;
    wire [31:0] fft1_a_bm;
    wire [31:0] fft1_a_dout;
    wire        fft1_b_men;
    wire        fft1_b_wen;
    wire        fft1_b_ren;
    wire [7:0]  fft1_b_addr;
    wire [31:0] fft1_b_din;
    wire [31:0] fft1_b_bm;
    wire [31:0] fft1_b_dout;

    fft_core dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .chain_clear   (chain_clear),
        .fft_load      (fft_load),
        .fft_load_pair (fft_load_pair),
        .fft_load_z0   (fft_load_z0),
        .fft_load_z1   (fft_load_z1),
        .fft_start     (fft_start),
        .fft_done      (fft_done),
        .fft_rd_en     (fft_rd_en),
        .fft_rd_index  (fft_rd_index),
        .fft_rd_data   (fft_rd_data),
        .fft0_a_men    (fft0_a_men),
        .fft0_a_wen    (fft0_a_wen),
        .fft0_a_ren    (fft0_a_ren),
        .fft0_a_addr   (fft0_a_addr),
        .fft0_a_din    (fft0_a_din),
        .fft0_a_bm     (fft0_a_bm),
        .fft0_a_dout   (fft0_a_dout),
        .fft0_b_men    (fft0_b_men),
        .fft0_b_wen    (fft0_b_wen),
        .fft0_b_ren    (fft0_b_ren),
        .fft0_b_addr   (fft0_b_addr),
        .fft0_b_din    (fft0_b_din),
        .fft0_b_bm     (fft0_b_bm),
        .fft1_a_men    (fft1_a_men),
        .fft1_a_wen    (fft1_a_wen),
        .fft1_a_ren    (fft1_a_ren),
        .fft1_a_addr   (fft1_a_addr),
        .fft1_a_din    (fft1_a_din),
        .fft1_a_bm     (fft1_a_bm),
        .fft1_a_dout   (fft1_a_dout),
        .fft1_b_men    (fft1_b_men),
        .fft1_b_wen    (fft1_b_wen),
        .fft1_b_ren    (fft1_b_ren),
        .fft1_b_addr   (fft1_b_addr),
        .fft1_b_din    (fft1_b_din),
        .fft1_b_bm     (fft1_b_bm)
    );

    ram_2p_256x32 fft_ram0 (
        .a_clk (clk), .a_men (fft0_a_men), .a_wen (fft0_a_wen), .a_ren (fft0_a_ren),
        .a_addr (fft0_a_addr), .a_din (fft0_a_din), .a_bm (fft0_a_bm), .a_dout (fft0_a_dout),
        .b_clk (clk), .b_men (fft0_b_men), .b_wen (fft0_b_wen), .b_ren (fft0_b_ren),
        .b_addr (fft0_b_addr), .b_din (fft0_b_din), .b_bm (fft0_b_bm), .b_dout (fft0_b_dout),
        .bist_clk (clk), .bist_en (1'b0),
        .a_bist_men (1'b0), .a_bist_wen (1'b0), .a_bist_ren (1'b0), .a_bist_addr (8'd0),
        .a_bist_din (32'd0),
        .b_bist_men (1'b0), .b_bist_wen (1'b0), .b_bist_ren (1'b0), .b_bist_addr (8'd0),
        .b_bist_din (32'd0)
    );

    ram_2p_256x32 fft_ram1 (
        .a_clk (clk), .a_men (fft1_a_men), .a_wen (fft1_a_wen), .a_ren (fft1_a_ren),
        .a_addr (fft1_a_addr), .a_din (fft1_a_din), .a_bm (fft1_a_bm), .a_dout (fft1_a_dout),
        .b_clk (clk), .b_men (fft1_b_men), .b_wen (fft1_b_wen), .b_ren (fft1_b_ren),
        .b_addr (fft1_b_addr), .b_din (fft1_b_din), .b_bm (fft1_b_bm), .b_dout (fft1_b_dout),
        .bist_clk (clk), .bist_en (1'b0),
        .a_bist_men (1'b0), .a_bist_wen (1'b0), .a_bist_ren (1'b0), .a_bist_addr (8'd0),
        .a_bist_din (32'd0),
        .b_bist_men (1'b0), .b_bist_wen (1'b0), .b_bist_ren (1'b0), .b_bist_addr (8'd0),
        .b_bist_din (32'd0)
    );

    // vectors
    reg [31:0] input_words [0:512*MAX_CASES-1];
    reg [31:0] expected_words [0:512*MAX_CASES-1];
    integer case_count;
    integer errors = 0;
    integer longest_fft = 0;
    integer bins_checked = 0;
    integer seed = 1;
    string input_file;
    string expected_file;

    // one cycle after the rising edge, so the design samples stable inputs
    task automatic next_cycle();
        @(posedge clk);
        #1;
    endtask

    task automatic load_case(input integer index, input integer gap_percent, input bit reverse);
        integer pair;
        integer step;
        for (step = 0; step < 256; step = step + 1) begin
            pair = reverse ? 255 - step : step;
            while ($urandom_range(99, 0) < gap_percent) begin
                fft_load = 1'b0;
                next_cycle();
            end
            fft_load = 1'b1;
            fft_load_pair = pair[7:0];
            fft_load_z0 = input_words[512 * index + 2 * pair];
            fft_load_z1 = input_words[512 * index + 2 * pair + 1];
            next_cycle();
        end
        fft_load = 1'b0;
        fft_load_z0 = $urandom;
        fft_load_z1 = $urandom;
    endtask

    task automatic start_fft(output integer cycles);
        fft_start = 1'b1;
        next_cycle();
        fft_start = 1'b0;
        cycles = 1;
        while (!fft_done) begin
            next_cycle();
            cycles = cycles + 1;
            if (cycles > 3 * FFT_BUDGET) begin
                $display("FAIL: fft_done never came");
                $fatal(1, "FAIL");
            end
        end
    endtask

    // reads every bin in a shuffled order and checks it three cycles after its request
    task automatic read_and_check(input integer index, input string name);
        integer order [0:511];
        integer requested [0:2];
        integer position;
        integer swap_with;
        integer held;
        integer bad = 0;
        reg [31:0] want;
        for (position = 0; position < 512; position = position + 1) begin
            order[position] = position;
        end
        for (position = 511; position > 0; position = position - 1) begin
            swap_with = $urandom_range(position, 0);
            held = order[position];
            order[position] = order[swap_with];
            order[swap_with] = held;
        end
        requested[0] = -1;
        requested[1] = -1;
        requested[2] = -1;
        for (position = 0; position < 512 + 3; position = position + 1) begin
            if (requested[2] >= 0) begin
                want = expected_words[512 * index + requested[2]];
                bins_checked = bins_checked + 1;
                if (fft_rd_data !== want) begin
                    if (bad < 5) begin
                        $display("  %s bin %0d: got %08x, want %08x", name, requested[2], fft_rd_data, want);
                    end
                    bad = bad + 1;
                end
            end
            requested[2] = requested[1];
            requested[1] = requested[0];
            if (position < 512) begin
                fft_rd_en = 1'b1;
                fft_rd_index = order[position][8:0];
                requested[0] = order[position];
            end else begin
                fft_rd_en = 1'b0;
                requested[0] = -1;
            end
            next_cycle();
        end
        fft_rd_en = 1'b0;
        if (bad != 0) begin
            $display("case %s: %0d of 512 bins differ", name, bad);
            errors = errors + 1;
        end
    endtask

    task automatic run_case(input integer index, input string name, input integer gap_percent,
                            input bit reverse);
        integer cycles;
        load_case(index, gap_percent, reverse);
        repeat ($urandom_range(3, 0)) next_cycle();
        start_fft(cycles);
        if (cycles > longest_fft) begin
            longest_fft = cycles;
        end
        if (cycles > FFT_BUDGET) begin
            $display("case %s: FFT took %0d cycles, budget %0d", name, cycles, FFT_BUDGET);
            errors = errors + 1;
        end
        // the first read goes out in the cycle that fft_done is high
        read_and_check(index, name);
        repeat ($urandom_range(5, 0)) next_cycle();
    endtask

    string names [0:MAX_CASES-1];
    integer index;
    integer cycles;
    integer file;
    string line;

    initial begin
        if (!$value$plusargs("inputs=%s", input_file) || !$value$plusargs("expected=%s", expected_file)
            || !$value$plusargs("cases=%d", case_count)) begin
            $fatal(1, "FAIL: +inputs, +expected and +cases are needed");
        end
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $readmemh(input_file, input_words);
        $readmemh(expected_file, expected_words);
        for (index = 0; index < case_count; index = index + 1) begin
            names[index] = $sformatf("case%0d", index);
        end
        if ($value$plusargs("names=%s", line)) begin
            file = $fopen(line, "r");
            index = 0;
            while (file != 0 && !$feof(file) && index < case_count) begin
                if ($fgets(line, file) > 0 && line.substr(0, 1) != "//") begin
                    names[index] = line.substr(0, line.len() - 2);
                    index = index + 1;
                end
            end
        end

        repeat (3) next_cycle();
        rst_n = 1'b1;
        repeat (2) next_cycle();

        // a read while the butterflies run must trip the bank assertion
        if ($test$plusargs("collide")) begin
            load_case(0, 0, 1'b0);
            fft_start = 1'b1;
            next_cycle();
            fft_start = 1'b0;
            repeat (100) next_cycle();
            fft_rd_en = 1'b1;
            next_cycle();
            fft_rd_en = 1'b0;
            repeat (5) next_cycle();
            $display("FAIL: no assertion fired on a colliding read");
            $fatal(1, "FAIL");
        end

        for (index = 0; index < case_count; index = index + 1) begin
            run_case(index, names[index], (index % 3 == 1) ? 30 : 0, index % 4 == 3);
        end

        // chain_clear part way through, then the same window again
        load_case(0, 0, 1'b0);
        fft_start = 1'b1;
        next_cycle();
        fft_start = 1'b0;
        repeat ($urandom_range(2000, 10)) next_cycle();
        chain_clear = 1'b1;
        next_cycle();
        chain_clear = 1'b0;
        repeat (12) begin
            if (fft_done || fft0_b_men || fft1_b_men || fft0_a_men || fft1_a_men) begin
                $display("chain_clear: the core kept working");
                errors = errors + 1;
            end
            next_cycle();
        end
        run_case(0, "after_chain_clear", 0, 1'b0);

        // reset in mid transform, then a clean run
        load_case(1, 0, 1'b0);
        fft_start = 1'b1;
        next_cycle();
        fft_start = 1'b0;
        repeat ($urandom_range(2000, 10)) next_cycle();
        rst_n = 1'b0;
        next_cycle();
        rst_n = 1'b1;
        next_cycle();
        run_case(1, "after_reset", 0, 1'b0);

        $display("%0d bins compared, longest FFT %0d cycles (budget %0d)", bins_checked, longest_fft,
                 FFT_BUDGET);
        if (errors == 0) begin
            $display("PASS");
            $finish;
        end else begin
            $display("FAIL: %0d errors", errors);
            $fatal(1, "FAIL");
        end
    end

    // watchdog
    initial begin
        #50ms;
        $fatal(1, "FAIL: watchdog");
    end

endmodule
