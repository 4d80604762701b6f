// SPI slave and register file, driven as the host does it
`timescale 1ns / 1ps

module spi_tb;

    localparam real CLK_HALF = 4.255;
    localparam real ADC_HALF = 20.0;
    localparam real SPI_HALF = 25.0;

    reg clk = 1'b0;
    reg adc_clk_pad = 1'b0;
    reg rst_n = 1'b0;
    reg spi_sclk = 1'b0;
    reg spi_cs_n = 1'b1;
    reg spi_mosi = 1'b0;

    always #(CLK_HALF) clk = !clk;
    always #(ADC_HALF) adc_clk_pad = !adc_clk_pad;

    // unit status, driven by the bench
    reg        clear_busy = 1'b0;
    reg        rx_active = 1'b0;
    reg        chain_idle = 1'b0;
    reg        demap_idle = 1'b0;
    reg        mbist_busy = 1'b0;
    reg        mbist_done = 1'b0;
    reg  [7:0] mbist_fail = 8'd0;
    reg        fifo_overflow = 1'b0;
    reg        frame_done = 1'b0;
    reg        frame_found = 1'b0;
    reg        symbol_sent = 1'b0;
    reg [15:0] chain_cycles = 16'd0;
    reg        chain_cycles_valid = 1'b0;
    reg        commit_held = 1'b0;
    reg        commit_return = 1'b0;
    reg        mbist_no_adc_clk = 1'b0;
    reg        frame_sent = 1'b0;

    wire        adc_clk;
    wire        spi_clk;
    wire        clk_rst_n;
    wire        adc_rst_n;
    wire        spi_rst_n;
    wire        spi_miso;
    wire        spi_req_toggle;
    wire        spi_write;
    wire        spi_space;
    wire [15:0] spi_addr;
    wire [15:0] spi_wdata;
    wire [15:0] spi_rdata;
    wire        host_req;
    wire        host_write;
    wire [11:0] host_addr;
    wire [15:0] host_wdata;
    reg         host_done = 1'b0;
    reg         host_refused = 1'b0;
    reg  [15:0] host_rdata = 16'd0;
    wire        rx_enable;
    wire        restart;
    wire        map_commit;
    wire        mbist_start;
    wire        irq;
    wire [10:0] guard;
    wire [7:0]  frame_symbols;
    wire [11:0] imp_level;
    wire [9:0]  imp_count;
    wire [15:0] sync_energy_min;
    wire [15:0] erase_thr;
    wire [127:0] tone_thr;

    clk_rst u_clk_rst (
        .clk          (clk),
        .adc_clk_pad  (adc_clk_pad),
        .spi_sclk_pad (spi_sclk),
        .rst_n        (rst_n),
        .spi_cs_n     (spi_cs_n),
        .test_mode    (1'b0),
        .adc_clk      (adc_clk),
        .spi_sclk     (spi_clk),
        .clk_rst_n    (clk_rst_n),
        .adc_rst_n    (adc_rst_n),
        .spi_rst_n    (spi_rst_n)
    );

    spi_slave u_spi_slave (
        .spi_sclk       (spi_clk),
        .cs_rst_n       (spi_rst_n),
        .rst_n          (clk_rst_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .spi_req_toggle (spi_req_toggle),
        .spi_write      (spi_write),
        .spi_space      (spi_space),
        .spi_addr       (spi_addr),
        .spi_wdata      (spi_wdata),
        .spi_rdata      (spi_rdata)
    );

    reg_file u_reg_file (
        .clk                (clk),
        .rst_n              (clk_rst_n),
        .spi_req_toggle     (spi_req_toggle),
        .spi_write          (spi_write),
        .spi_space          (spi_space),
        .spi_addr           (spi_addr),
        .spi_wdata          (spi_wdata),
        .spi_rdata          (spi_rdata),
        .host_req           (host_req),
        .host_write         (host_write),
        .host_addr          (host_addr),
        .host_wdata         (host_wdata),
        .host_done          (host_done),
        .host_refused       (host_refused),
        .host_rdata         (host_rdata),
        .rx_enable          (rx_enable),
        .restart            (restart),
        .map_commit         (map_commit),
        .commit_held        (commit_held),
        .commit_return      (commit_return),
        .mbist_start        (mbist_start),
        .irq                (irq),
        .guard              (guard),
        .frame_symbols      (frame_symbols),
        .imp_level          (imp_level),
        .imp_count          (imp_count),
        .sync_energy_min    (sync_energy_min),
        .erase_thr          (erase_thr),
        .tone_thr           (tone_thr),
        .clear_busy         (clear_busy),
        .rx_active          (rx_active),
        .chain_idle         (chain_idle),
        .demap_idle         (demap_idle),
        .mbist_busy         (mbist_busy),
        .mbist_done         (mbist_done),
        .mbist_no_adc_clk   (mbist_no_adc_clk),
        .mbist_fail         (mbist_fail),
        .fifo_overflow      (fifo_overflow),
        .frame_done         (frame_done),
        .frame_found        (frame_found),
        .frame_sent         (frame_sent),
        .symbol_sent        (symbol_sent),
        .chain_cycles       (chain_cycles),
        .chain_cycles_valid (chain_cycles_valid)
    );

    // tone-state responder: host_req is a one-cycle request, map 0 is stored and the
    // other fields read a fixed pattern
    reg [3:0] map0 [0:511];
    reg       serving = 1'b0;
    integer   serve_wait = 0;
    integer   host_accesses = 0;
    integer   host_overlaps = 0;

    function automatic [15:0] tone_pattern(input [11:0] address);
        tone_pattern = {4'd0, address} ^ 16'h2A5C;
        tone_pattern[15] = 1'b0;
    endfunction

    initial begin
        integer tone;
        for (tone = 0; tone < 512; tone = tone + 1) begin
            map0[tone] = tone[3:0];
        end
    end

    always @(posedge clk) begin
        host_done <= 1'b0;
        host_refused <= 1'b0;
        if (host_req && serving) begin
            host_overlaps = host_overlaps + 1;
        end
        if (host_req) begin
            serving <= 1'b1;
            serve_wait = 2 + ($urandom % 20);
            host_accesses = host_accesses + 1;
        end else if (serving) begin
            serve_wait = serve_wait - 1;
            if (serve_wait == 0) begin
                serving <= 1'b0;
                host_done <= 1'b1;
                host_refused <= clear_busy;
                if (!clear_busy && host_write && host_addr[11:9] == 3'd0) begin
                    map0[host_addr[8:0]] <= host_wdata[3:0];
                end
                if (host_addr[11:9] == 3'd0) begin
                    host_rdata <= {12'd0, map0[host_addr[8:0]]};
                end else begin
                    host_rdata <= tone_pattern(host_addr);
                end
            end
        end
    end

    // pulse counters
    integer restarts = 0;
    integer mbist_starts = 0;

    always @(posedge clk) begin
        if (restart) begin
            restarts = restarts + 1;
        end
        if (mbist_start) begin
            mbist_starts = mbist_starts + 1;
        end
    end

    integer errors = 0;
    integer checks = 0;

    task automatic expect_equal(input string what, input [15:0] seen, input [15:0] wanted);
        checks = checks + 1;
        if (seen !== wanted) begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("%t %s: read %04x, expected %04x", $realtime, what, seen, wanted);
            end
        end
    endtask

    // host transfers
    real cs_gap = 60.0;

    // The host samples spi_miso at each rising edge, which in a zero-delay simulation
    // is the value just before the edge. cs_delay is the time from the last rising
    // edge to chip select high. With reset_bit at 0 or more, rst_n is released in the
    // low phase after that many bits, or after chip select rises.
    task automatic transfer(input [47:0] bits, input integer count, input real cs_delay,
                            input integer reset_bit, output [15:0] data_in);
        integer index;
        data_in = 16'd0;
        spi_cs_n = 1'b0;
        for (index = 0; index < count; index = index + 1) begin
            spi_mosi = bits[47-index];
            #(SPI_HALF / 2.0);
            if (reset_bit == index) begin
                rst_n = 1'b1;
            end
            #(SPI_HALF / 2.0);
            data_in = {data_in[14:0], spi_miso};
            spi_sclk = 1'b1;
            if (index == count - 1) begin
                #(cs_delay);
                spi_cs_n = 1'b1;
                #(SPI_HALF - cs_delay);
            end else begin
                #(SPI_HALF);
            end
            spi_sclk = 1'b0;
        end
        spi_mosi = 1'b0;
        if (reset_bit >= count) begin
            #(cs_gap / 2.0);
            rst_n = 1'b1;
        end
        #(cs_gap);
    endtask

    task automatic write_reg(input [15:0] address, input [15:0] data);
        reg [15:0] ignored;
        transfer({8'h00, address, data, 8'h00}, 40, 10.0, -1, ignored);
    endtask

    task automatic read_reg(input [15:0] address, output [15:0] data);
        transfer({8'h80, address, 8'h00, 16'h0000}, 48, 10.0, -1, data);
    endtask

    task automatic write_tone(input [11:0] address, input [15:0] data);
        reg [15:0] ignored;
        transfer({8'h40, 4'h0, address, data, 8'h00}, 40, 10.0, -1, ignored);
    endtask

    task automatic read_tone(input [11:0] address, output [15:0] data);
        transfer({8'hC0, 4'h0, address, 8'h00, 16'h0000}, 48, 10.0, -1, data);
    endtask

    task automatic check_reg(input string what, input [15:0] address, input [15:0] wanted);
        reg [15:0] data;
        read_reg(address, data);
        expect_equal(what, data, wanted);
    endtask

    task automatic pulse(ref reg signal);
        @(negedge clk);
        signal = 1'b1;
        @(negedge clk);
        signal = 1'b0;
    endtask

    task automatic pulse_timeout();
        @(negedge clk);
        mbist_busy = 1'b0;
        mbist_done = 1'b1;
        mbist_no_adc_clk = 1'b1;
        @(negedge clk);
        mbist_done = 1'b0;
        mbist_no_adc_clk = 1'b0;
    endtask

    task automatic chip_reset(input real lead);
        rst_n = 1'b0;
        #(150.0);
        rst_n = 1'b1;
        #(lead);
    endtask

    // One-cycle events from the units, placed against a register write. The register file
    // executes a request two edges after the negedge at which req_new is seen high, so an event
    // driven k + 1 negedges after that one is sampled k edges after the write (k = -1 is the
    // edge before it).
    localparam integer EV_DETECTION = 0;
    localparam integer EV_MBIST_END = 1;
    localparam integer EV_FRAME_SENT = 2;
    localparam integer EV_RETURN = 3;
    localparam integer EV_MBIST_TIMEOUT = 4;

    task automatic drive_event(input integer kind, input bit value);
        case (kind)
            EV_DETECTION: frame_found = value;
            EV_MBIST_END: begin
                mbist_busy = 1'b0;
                mbist_done = value;
            end
            EV_FRAME_SENT: frame_sent = value;
            EV_RETURN: commit_return = value;
            EV_MBIST_TIMEOUT: begin
                mbist_busy = 1'b0;
                mbist_done = value;
                mbist_no_adc_clk = value;
            end
            default: ;
        endcase
    endtask

    // armed before a transfer, served by its own process so the main sequence needs no fork
    bit     armed = 1'b0;
    integer armed_kind = 0;
    integer armed_offset = 0;

    initial begin
        forever begin
            wait (armed);
            do begin
                @(negedge clk);
            end while (!u_reg_file.req_new);
            repeat (armed_offset + 1) @(negedge clk);
            drive_event(armed_kind, 1'b1);
            @(negedge clk);
            drive_event(armed_kind, 1'b0);
            armed = 1'b0;
        end
    end

    task automatic arm_event(input integer kind, input integer offset);
        armed_kind = kind;
        armed_offset = offset;
        armed = 1'b1;
    endtask

    task automatic write_against(input [15:0] address, input [15:0] data, input integer kind,
                                 input integer offset);
        arm_event(kind, offset);
        write_reg(address, data);
        wait (!armed);
    endtask

    task automatic read_tone_against(input [11:0] address, output [15:0] data, input integer kind,
                                     input integer offset);
        arm_event(kind, offset);
        read_tone(address, data);
        wait (!armed);
    endtask

    task automatic detection();
        pulse(frame_found);
    endtask

    // reset values in address order, with all unit status low
    reg [15:0] reset_value [0:20];

    initial begin
        reset_value[0] = 16'h504C;
        reset_value[1] = 16'h0028;
        reset_value[2] = 16'h0000;
        reset_value[3] = 16'h0000;
        reset_value[4] = 16'd264;
        reset_value[5] = 16'd16;
        reset_value[6] = 16'd2047;
        reset_value[7] = 16'd8;
        reset_value[8] = 16'd64;
        reset_value[9] = 16'd4096;
        reset_value[10] = 16'd2189;
        reset_value[11] = 16'd1094;
        reset_value[12] = 16'd436;
        reset_value[13] = 16'd245;
        reset_value[14] = 16'd123;
        reset_value[15] = 16'd62;
        reset_value[16] = 16'd31;
        reset_value[17] = 16'd15;
        reset_value[18] = 16'd0;
        reset_value[19] = 16'd0;
        reset_value[20] = 16'd0;
    end

    // register masks for plain read-write registers
    function automatic [15:0] plain_mask(input integer address);
        case (address)
            7: plain_mask = 16'h03FF;
            9, 10, 11, 12, 13, 14, 15, 16, 17: plain_mask = 16'hFFFF;
            default: plain_mask = 16'h0000;
        endcase
    endfunction

    reg [15:0] data;
    integer    address;
    integer    step;
    integer    bit_index;
    integer    count_before;
    reg [15:0] frames_before;
    reg [15:0] pattern;
    reg [15:0] patterns [0:4];

    initial begin
        patterns[0] = 16'hFFFF;
        patterns[1] = 16'h0000;
        patterns[2] = 16'hA5A5;
        patterns[3] = 16'h5A5A;
        patterns[4] = 16'h1357;

        #(200.0);
        rst_n = 1'b1;
        #(100.0);

        // reset values
        for (address = 0; address <= 20; address = address + 1) begin
            check_reg($sformatf("reset value of %02x", address), address[15:0], reset_value[address]);
        end
        check_reg("unmapped 0x15", 16'h0015, 16'h0000);
        check_reg("unmapped 0xFF", 16'h00FF, 16'h0000);
        check_reg("CTRL at 0x0101", 16'h0101, 16'h0028);
        check_reg("GUARD at 0x8004", 16'h8004, 16'd264);
        chain_idle = 1'b1;
        detection();
        check_reg("MAP_COMMIT and THR_COMMIT taken by a detection", 16'h0001, 16'h0000);
        commit_held = 1'b1;
        check_reg("MAP_COMMIT reads the frame's flag", 16'h0001, 16'h0008);
        commit_held = 1'b0;
        check_reg("MAP_COMMIT after the copy", 16'h0001, 16'h0000);

        // plain read-write registers
        for (address = 0; address <= 20; address = address + 1) begin
            if (plain_mask(address) != 16'h0000) begin
                for (step = 0; step < 5; step = step + 1) begin
                    write_reg(address[15:0], patterns[step] ^ address[15:0]);
                    check_reg($sformatf("register %02x", address), address[15:0],
                              (patterns[step] ^ address[15:0]) & plain_mask(address));
                end
            end
        end
        expect_equal("imp_count port", {6'd0, imp_count}, (patterns[4] ^ 16'd7) & 16'h03FF);

        // thresholds: holding registers, moved as a set by a detection with THR_COMMIT
        expect_equal("erase_thr port before THR_COMMIT", erase_thr, 16'd4096);
        expect_equal("tone_thr1 port before THR_COMMIT", tone_thr[15:0], 16'd2189);
        expect_equal("tone_thr8 port before THR_COMMIT", tone_thr[127:112], 16'd15);
        detection();
        expect_equal("tone_thr4 port, detection without THR_COMMIT", tone_thr[63:48], 16'd245);
        write_reg(16'h0001, 16'h0020);
        check_reg("THR_COMMIT set", 16'h0001, 16'h0020);
        write_reg(16'h0001, 16'h0000);
        check_reg("THR_COMMIT ignores a 0", 16'h0001, 16'h0020);
        expect_equal("erase_thr port before the detection", erase_thr, 16'd4096);
        detection();
        check_reg("THR_COMMIT taken", 16'h0001, 16'h0000);
        expect_equal("erase_thr port", erase_thr, (patterns[4] ^ 16'd9));
        for (step = 0; step < 8; step = step + 1) begin
            expect_equal($sformatf("tone_thr%0d port", step + 1), tone_thr[16*step +: 16],
                         patterns[4] ^ (16'd10 + step));
        end
        write_reg(16'h000C, 16'h0111);
        detection();
        expect_equal("tone_thr3 port keeps the set", tone_thr[47:32], patterns[4] ^ 16'd12);
        check_reg("TONE_THR3 reads the holding value", 16'h000C, 16'h0111);

        // THR_COMMIT and a holding write in the detection cycle: the detection takes the
        // holding values before the write, and the THR_COMMIT set stays for the next frame
        write_reg(16'h0001, 16'h0020);
        write_against(16'h000C, 16'h0222, EV_DETECTION, 0);
        expect_equal("tone_thr3 port, holding write in the detection cycle", tone_thr[47:32], 16'h0111);
        write_against(16'h0001, 16'h0020, EV_DETECTION, 0);
        check_reg("THR_COMMIT written in the detection cycle stays", 16'h0001, 16'h0020);
        expect_equal("tone_thr3 port, not taken by that detection", tone_thr[47:32], 16'h0111);
        write_against(16'h0001, 16'h0000, EV_DETECTION, -1);
        check_reg("THR_COMMIT taken one cycle before a write", 16'h0001, 16'h0000);
        expect_equal("tone_thr3 port, taken", tone_thr[47:32], 16'h0222);
        write_reg(16'h000C, patterns[4] ^ 16'd12);

        // a detection while the chain still runs the frame before: the set waits for the idle
        // chain, takes the holding registers as they stand then, and THR_COMMIT reads 1 until it
        chain_idle = 1'b0;
        write_reg(16'h0001, 16'h0020);
        detection();
        check_reg("THR_COMMIT pending while the chain runs", 16'h0001, 16'h0020);
        expect_equal("tone_thr3 port, pending", tone_thr[47:32], 16'h0222);
        write_reg(16'h000C, 16'h0333);
        expect_equal("tone_thr3 port, still pending", tone_thr[47:32], 16'h0222);
        chain_idle = 1'b1;
        check_reg("THR_COMMIT taken once the chain is idle", 16'h0001, 16'h0000);
        expect_equal("tone_thr3 port, taken when idle", tone_thr[47:32], 16'h0333);
        chain_idle = 1'b0;
        write_reg(16'h0001, 16'h0020);
        detection();
        write_reg(16'h0001, 16'h0002);
        chain_idle = 1'b1;
        check_reg("RESTART drops a pending set", 16'h0001, 16'h0028);
        expect_equal("tone_thr3 port, pending set dropped by RESTART", tone_thr[47:32], 16'h0333);
        write_reg(16'h000C, patterns[4] ^ 16'd12);
        detection();
        check_reg("both commits taken again", 16'h0001, 16'h0000);
        chain_idle = 1'b0;

        // read-only registers keep their value
        write_reg(16'h0000, 16'h0000);
        check_reg("CHIP_ID after write", 16'h0000, 16'h504C);
        write_reg(16'h0003, 16'hFFFF);
        check_reg("MBIST_RESULT after write", 16'h0003, 16'h0000);
        read_reg(16'h0013, frames_before);
        write_reg(16'h0013, 16'hFFFF);
        check_reg("FRAME_COUNT after write", 16'h0013, frames_before);
        write_reg(16'h0014, 16'hFFFF);
        check_reg("SYMBOL_COUNT after write", 16'h0014, 16'h0000);
        write_reg(16'h0015, 16'hFFFF);
        check_reg("unmapped after write", 16'h0015, 16'h0000);
        write_reg(16'hA507, 16'h0033);
        check_reg("IMP_COUNT written at 0xA507", 16'h0007, 16'h0033);

        // GUARD and FRAME_SYMBOLS write rules
        write_reg(16'h0004, 16'd1000);
        check_reg("GUARD 1000", 16'h0004, 16'd1000);
        write_reg(16'h0004, 16'd263);
        check_reg("GUARD 263 stores 264", 16'h0004, 16'd264);
        write_reg(16'h0004, 16'd265);
        check_reg("GUARD 265", 16'h0004, 16'd265);
        write_reg(16'h0004, 16'd0);
        check_reg("GUARD 0 stores 264", 16'h0004, 16'd264);
        write_reg(16'h0004, 16'hFFFF);
        check_reg("GUARD 0xFFFF", 16'h0004, 16'd2047);
        write_reg(16'h0004, 16'h0800);
        check_reg("GUARD 0x0800 keeps 10:0", 16'h0004, 16'd264);
        expect_equal("guard port", {5'd0, guard}, 16'd264);
        write_reg(16'h0005, 16'd0);
        check_reg("FRAME_SYMBOLS 0 stores 1", 16'h0005, 16'd1);
        write_reg(16'h0005, 16'd255);
        check_reg("FRAME_SYMBOLS 255", 16'h0005, 16'd255);
        write_reg(16'h0005, 16'h0100);
        check_reg("FRAME_SYMBOLS 0x100 stores 1", 16'h0005, 16'd1);
        write_reg(16'h0005, 16'h00A7);
        check_reg("FRAME_SYMBOLS 0xA7", 16'h0005, 16'h00A7);
        expect_equal("frame_symbols port", {8'd0, frame_symbols}, 16'h00A7);

        // static registers, written with RX_ENABLE 0 and refused with it 1
        write_reg(16'h0006, 16'hF123);
        check_reg("IMP_LEVEL", 16'h0006, 16'h0123);
        write_reg(16'h0008, 16'hBEEF);
        check_reg("SYNC_ENERGY_MIN", 16'h0008, 16'hBEEF);
        write_reg(16'h0001, 16'h0001);
        check_reg("CTRL RX_ENABLE", 16'h0001, 16'h0001);
        expect_equal("rx_enable port", {15'd0, rx_enable}, 16'd1);
        write_reg(16'h0006, 16'h0456);
        check_reg("IMP_LEVEL refused", 16'h0006, 16'h0123);
        check_reg("CONFIG_REFUSED set", 16'h0002, 16'h0800);
        write_reg(16'h0002, 16'h0800);
        check_reg("CONFIG_REFUSED cleared", 16'h0002, 16'h0000);
        write_reg(16'h0008, 16'h0001);
        check_reg("SYNC_ENERGY_MIN refused", 16'h0008, 16'hBEEF);
        check_reg("CONFIG_REFUSED again", 16'h0002, 16'h0800);
        expect_equal("imp_level port", {4'd0, imp_level}, 16'h0123);
        expect_equal("sync_energy_min port", sync_energy_min, 16'hBEEF);

        // MBIST start refused while receiving, and for each missing condition
        count_before = mbist_starts;
        write_reg(16'h0001, 16'h0005);
        check_reg("MBIST refused with RX_ENABLE", 16'h0002, 16'h0840);
        check_reg("CTRL after refused MBIST", 16'h0001, 16'h0001);
        write_reg(16'h0001, 16'h0000);
        write_reg(16'h0002, 16'hFFFF);
        check_reg("STATUS cleared", 16'h0002, 16'h0000);
        write_reg(16'h0001, 16'h0004);
        check_reg("MBIST refused, chain busy", 16'h0002, 16'h0040);
        chain_idle = 1'b1;
        write_reg(16'h0002, 16'h0040);
        write_reg(16'h0001, 16'h0004);
        check_reg("MBIST refused, demapper busy", 16'h0002, 16'h0044);
        demap_idle = 1'b1;
        clear_busy = 1'b1;
        write_reg(16'h0002, 16'h0040);
        write_reg(16'h0001, 16'h0004);
        check_reg("MBIST refused, clear pass", 16'h0002, 16'h0045);
        clear_busy = 1'b0;
        mbist_busy = 1'b1;
        write_reg(16'h0002, 16'h0040);
        write_reg(16'h0001, 16'h0004);
        check_reg("MBIST refused, MBIST running", 16'h0002, 16'h004C);
        mbist_busy = 1'b0;
        write_reg(16'h0002, 16'h0040);
        write_reg(16'h0001, 16'h0006);
        check_reg("MBIST refused with RESTART", 16'h0002, 16'h0044);
        check_reg("RESTART sets MAP_COMMIT and THR_COMMIT", 16'h0001, 16'h0028);
        write_reg(16'h0002, 16'h0040);
        if (mbist_starts != count_before) begin
            $display("MBIST started while refused");
            errors = errors + 1;
        end

        // MBIST accepted, done with a failure, NEED_RESTART
        write_reg(16'h0001, 16'h0004);
        check_reg("MBIST accepted", 16'h0002, 16'h0004);
        if (mbist_starts != count_before + 1) begin
            $display("MBIST start not issued");
            errors = errors + 1;
        end
        check_reg("CTRL MBIST_START reads 0", 16'h0001, 16'h0028);
        mbist_busy = 1'b1;
        write_reg(16'h0001, 16'h0001);
        check_reg("RX_ENABLE ignored during MBIST", 16'h0001, 16'h0028);
        count_before = host_accesses;
        read_tone(12'h064, data);
        expect_equal("tone read during MBIST", data, 16'h8000);
        write_tone(12'h064, 16'h0003);
        check_reg("tone write refused during MBIST", 16'h0002, 16'h008C);
        write_reg(16'h0002, 16'h0080);
        if (host_accesses != count_before) begin
            $display("tone access passed to the noise unit during MBIST");
            errors = errors + 1;
        end
        count_before = restarts;
        write_reg(16'h0001, 16'h0002);
        if (restarts != count_before) begin
            $display("restart issued during MBIST");
            errors = errors + 1;
        end
        mbist_fail = 8'h24;
        @(negedge clk);
        mbist_busy = 1'b0;
        mbist_done = 1'b1;
        @(negedge clk);
        mbist_done = 1'b0;
        check_reg("MBIST done and failed", 16'h0002, 16'h0434);
        check_reg("MBIST_RESULT", 16'h0003, 16'h0024);
        write_reg(16'h0001, 16'h0011);
        check_reg("RX_ENABLE ignored after MBIST", 16'h0001, 16'h0038);
        count_before = host_accesses;
        read_tone({3'd2, 9'd300}, data);
        expect_equal("tone read with NEED_RESTART", data, 16'h8000);
        write_tone(12'h064, 16'h0003);
        check_reg("tone write refused with NEED_RESTART", 16'h0002, 16'h04B4);
        write_reg(16'h0002, 16'h0080);
        if (host_accesses != count_before) begin
            $display("tone access passed to the noise unit with NEED_RESTART");
            errors = errors + 1;
        end
        expect_equal("irq after MBIST done", {15'd0, irq}, 16'd1);
        write_reg(16'h0002, 16'h0030);
        expect_equal("irq cleared", {15'd0, irq}, 16'd0);
        check_reg("NEED_RESTART stays", 16'h0002, 16'h0404);
        count_before = restarts;
        write_reg(16'h0001, 16'h0013);
        check_reg("RESTART with RX_ENABLE", 16'h0001, 16'h0039);
        check_reg("NEED_RESTART cleared", 16'h0002, 16'h0004);
        if (restarts != count_before + 1) begin
            $display("restart pulse count %0d, expected %0d", restarts, count_before + 1);
            errors = errors + 1;
        end
        write_reg(16'h0001, 16'h0000);

        // a second MBIST that passes, then a plain RESTART
        write_reg(16'h0001, 16'h0004);
        mbist_fail = 8'h00;
        pulse(mbist_done);
        check_reg("MBIST passed", 16'h0002, 16'h0414);
        write_reg(16'h0001, 16'h0002);
        write_reg(16'h0001, 16'h0001);
        check_reg("RX_ENABLE after RESTART", 16'h0001, 16'h0029);
        write_reg(16'h0001, 16'h0000);
        write_reg(16'h0002, 16'hFFFF);

        // RESTART one cycle before, in and one cycle after the cycle in which MBIST ends
        mbist_busy = 1'b1;
        count_before = restarts;
        write_against(16'h0001, 16'h0002, EV_MBIST_END, 1);
        check_reg("RESTART one cycle before the MBIST end", 16'h0002, 16'h0414);
        if (restarts != count_before) begin
            $display("restart issued one cycle before the MBIST end");
            errors = errors + 1;
        end
        write_reg(16'h0002, 16'h0010);
        mbist_busy = 1'b1;
        write_against(16'h0001, 16'h0002, EV_MBIST_END, 0);
        check_reg("RESTART in the MBIST end cycle", 16'h0002, 16'h0014);
        write_reg(16'h0002, 16'h0010);
        mbist_busy = 1'b1;
        write_against(16'h0001, 16'h0002, EV_MBIST_END, -1);
        check_reg("RESTART one cycle after the MBIST end", 16'h0002, 16'h0014);
        if (restarts != count_before + 2) begin
            $display("%0d restarts around the MBIST end, expected 2", restarts - count_before);
            errors = errors + 1;
        end
        write_reg(16'h0002, 16'h0010);

        // RX_ENABLE and a tone read in the MBIST end cycle see NEED_RESTART
        mbist_busy = 1'b1;
        write_against(16'h0001, 16'h0001, EV_MBIST_END, 0);
        check_reg("RX_ENABLE in the MBIST end cycle", 16'h0001, 16'h0028);
        write_reg(16'h0001, 16'h0002);
        mbist_busy = 1'b1;
        count_before = host_accesses;
        read_tone_against(12'h064, data, EV_MBIST_END, 0);
        expect_equal("tone read in the MBIST end cycle", data, 16'h8000);
        if (host_accesses != count_before) begin
            $display("tone read in the MBIST end cycle passed to the noise unit");
            errors = errors + 1;
        end
        write_reg(16'h0001, 16'h0002);
        write_reg(16'h0002, 16'hFFFF);

        // MBIST that timed out on the FIFO stop: NEED_RESTART left as it was
        mbist_busy = 1'b1;
        mbist_fail = 8'h00;
        pulse_timeout();
        check_reg("MBIST time-out", 16'h0002, 16'h2034);
        check_reg("MBIST_RESULT after the time-out", 16'h0003, 16'h0000);
        read_tone(12'h065, data);
        expect_equal("tone read after the time-out", data, 16'h0005);
        write_reg(16'h0001, 16'h0001);
        check_reg("RX_ENABLE after the time-out", 16'h0001, 16'h0029);
        write_reg(16'h0001, 16'h0000);
        write_reg(16'h0002, 16'h2000);
        check_reg("MBIST_NO_ADC_CLK cleared alone", 16'h0002, 16'h0034);
        write_reg(16'h0002, 16'hFFFF);
        mbist_busy = 1'b1;
        mbist_fail = 8'h01;
        pulse(mbist_done);
        mbist_busy = 1'b0;
        check_reg("NEED_RESTART before a time-out", 16'h0002, 16'h0434);
        mbist_busy = 1'b1;
        mbist_fail = 8'h00;
        write_against(16'h0002, 16'h0030, EV_MBIST_TIMEOUT, 0);
        check_reg("time-out keeps NEED_RESTART, event over its clear", 16'h0002, 16'h2434);
        write_reg(16'h0001, 16'h0002);
        write_reg(16'h0002, 16'hFFFF);
        check_reg("STATUS after the time-outs", 16'h0002, 16'h0004);

        // MAP_COMMIT: taken at a detection, held by the frame and the copy, handed back on a drop
        detection();
        check_reg("MAP_COMMIT taken after RESTART", 16'h0001, 16'h0000);
        write_reg(16'h0001, 16'h0008);
        check_reg("MAP_COMMIT set", 16'h0001, 16'h0008);
        write_reg(16'h0001, 16'h0000);
        check_reg("MAP_COMMIT stays", 16'h0001, 16'h0008);
        commit_held = 1'b1;
        detection();
        check_reg("MAP_COMMIT held by the frame", 16'h0001, 16'h0008);
        if (map_commit) begin
            $display("map_commit still set after the detection");
            errors = errors + 1;
        end
        write_reg(16'h0001, 16'h0008);
        commit_held = 1'b0;
        check_reg("MAP_COMMIT written while held", 16'h0001, 16'h0008);
        detection();
        check_reg("MAP_COMMIT taken again", 16'h0001, 16'h0000);
        pulse(commit_return);
        check_reg("MAP_COMMIT handed back by a dropped frame", 16'h0001, 16'h0008);
        write_against(16'h0001, 16'h0008, EV_RETURN, 0);
        check_reg("MAP_COMMIT write and hand-back together", 16'h0001, 16'h0008);
        detection();
        write_against(16'h0001, 16'h0008, EV_DETECTION, 0);
        check_reg("MAP_COMMIT written in the detection cycle, from 0", 16'h0001, 16'h0008);
        write_against(16'h0001, 16'h0008, EV_DETECTION, 0);
        check_reg("MAP_COMMIT written in the detection cycle, from 1", 16'h0001, 16'h0008);
        write_against(16'h0001, 16'h0008, EV_DETECTION, 1);
        check_reg("MAP_COMMIT written one cycle before a detection", 16'h0001, 16'h0000);
        write_against(16'h0001, 16'h0008, EV_DETECTION, -1);
        check_reg("MAP_COMMIT written one cycle after a detection", 16'h0001, 16'h0008);
        detection();

        // RESTART against a detection: in its cycle the set stays, one cycle before the
        // detection is ignored and the thresholds are not moved
        write_reg(16'h000A, 16'h0AAA);
        write_reg(16'h0001, 16'h0020);
        write_against(16'h0001, 16'h0002, EV_DETECTION, 0);
        check_reg("RESTART in the detection cycle", 16'h0001, 16'h0028);
        expect_equal("tone_thr1 port, RESTART in the detection cycle", tone_thr[15:0], 16'h0AAA);
        write_reg(16'h000A, 16'h0BBB);
        write_against(16'h0001, 16'h0002, EV_DETECTION, 1);
        check_reg("RESTART one cycle before the detection", 16'h0001, 16'h0028);
        expect_equal("tone_thr1 port, detection during the restart pulse", tone_thr[15:0], 16'h0AAA);
        detection();
        expect_equal("tone_thr1 port, next detection", tone_thr[15:0], 16'h0BBB);
        write_reg(16'h000A, patterns[4] ^ 16'd10);

        // sticky events and irq
        write_reg(16'h0001, 16'h0010);
        pulse(frame_sent);
        check_reg("LLR_DONE", 16'h0002, 16'h1004);
        expect_equal("irq on LLR_DONE", {15'd0, irq}, 16'd1);
        write_against(16'h0002, 16'h1000, EV_FRAME_SENT, 0);
        check_reg("LLR_DONE set in the cycle of its clear", 16'h0002, 16'h1004);
        write_against(16'h0002, 16'h1000, EV_FRAME_SENT, 1);
        check_reg("LLR_DONE set one cycle after its clear", 16'h0002, 16'h1004);
        write_against(16'h0002, 16'h1000, EV_FRAME_SENT, -1);
        check_reg("LLR_DONE cleared one cycle after it was set", 16'h0002, 16'h0004);
        expect_equal("irq after LLR_DONE cleared", {15'd0, irq}, 16'd0);
        pulse(fifo_overflow);
        check_reg("FIFO_OVERFLOW", 16'h0002, 16'h0104);
        expect_equal("irq on overflow", {15'd0, irq}, 16'd1);
        pulse(frame_done);
        write_reg(16'h0002, 16'h0100);
        check_reg("FRAME_DONE", 16'h0002, 16'h0204);
        expect_equal("irq on frame done", {15'd0, irq}, 16'd1);
        write_reg(16'h0001, 16'h0000);
        expect_equal("irq masked", {15'd0, irq}, 16'd0);
        write_reg(16'h0002, 16'h0200);
        rx_active = 1'b1;
        check_reg("RX_ACTIVE", 16'h0002, 16'h0006);
        rx_active = 1'b0;

        // counters
        chain_cycles = 16'd3000;
        pulse(chain_cycles_valid);
        chain_cycles = 16'd2000;
        pulse(chain_cycles_valid);
        chain_cycles = 16'd3551;
        pulse(chain_cycles_valid);
        chain_cycles = 16'd3100;
        pulse(chain_cycles_valid);
        check_reg("SYMBOL_CYCLES longest", 16'h0012, 16'd3551);
        write_reg(16'h0012, 16'h1234);
        check_reg("SYMBOL_CYCLES cleared", 16'h0012, 16'd0);
        pulse(chain_cycles_valid);
        check_reg("SYMBOL_CYCLES after clear", 16'h0012, 16'd3100);
        read_reg(16'h0013, frames_before);
        for (step = 0; step < 3; step = step + 1) begin
            pulse(frame_found);
        end
        for (step = 0; step < 7; step = step + 1) begin
            pulse(symbol_sent);
        end
        check_reg("FRAME_COUNT", 16'h0013, frames_before + 16'd3);
        check_reg("SYMBOL_COUNT", 16'h0014, 16'd7);

        // tone state
        write_tone(12'h064, 16'h0005);
        read_tone(12'h064, data);
        expect_equal("map 0 of tone 100", data, 16'h0005);
        read_tone(12'h065, data);
        expect_equal("map 0 of tone 101", data, 16'h0005);
        read_tone({3'd2, 9'd300}, data);
        expect_equal("power sum field of tone 300", data, tone_pattern({3'd2, 9'd300}));
        read_tone({3'd4, 9'd484}, data);
        expect_equal("erasure field of tone 484", data, tone_pattern({3'd4, 9'd484}));
        transfer({8'hC0, 4'hF, 12'h064, 8'h00, 16'h0000}, 48, 10.0, -1, data);
        expect_equal("tone address bits 15:12 ignored", data, 16'h0005);
        clear_busy = 1'b1;
        read_tone(12'h064, data);
        expect_equal("tone read in clear pass", data, 16'h8000);
        write_tone(12'h064, 16'h0003);
        check_reg("TONE_WRITE_REFUSED", 16'h0002, 16'h0085);
        clear_busy = 1'b0;
        write_reg(16'h0002, 16'h0080);
        read_tone(12'h064, data);
        expect_equal("map 0 kept after refused write", data, 16'h0005);

        // writes whose chip select rises 1 ns or half a period after the last edge,
        // started at steps of half a nanosecond across the clk period
        for (step = 0; step < 34; step = step + 1) begin
            #(0.5 * step);
            pattern = 16'h0100 + step;
            transfer({8'h00, 16'h0009, pattern, 8'h00}, 40, (step % 2) ? SPI_HALF : 1.0, -1, data);
            check_reg($sformatf("fast chip select, step %0d", step), 16'h0009, pattern);
        end

        // a short write is ignored, and clocks after the last bit change nothing
        transfer({8'h00, 16'h0009, 16'h7777, 8'h00}, 39, 10.0, -1, data);
        check_reg("short write ignored", 16'h0009, 16'h0121);
        transfer({8'h00, 16'h0009, 16'h7777, 8'h00}, 24, 10.0, -1, data);
        check_reg("address-only write ignored", 16'h0009, 16'h0121);
        transfer({8'h00, 16'h0009, 16'h6666, 8'hFF}, 48, 10.0, -1, data);
        check_reg("long write", 16'h0009, 16'h6666);
        transfer({8'h80, 16'h0000, 8'h00, 16'h0000}, 47, 10.0, -1, data);
        check_reg("read after a short read", 16'h0000, 16'h504C);

        // rst_n released after every bit of a write and of a read
        for (bit_index = 0; bit_index <= 40; bit_index = bit_index + 1) begin
            rst_n = 1'b0;
            #(120.0 + 0.37 * bit_index);
            transfer({8'h00, 16'h0004, 16'd999, 8'h00}, 40, 10.0, bit_index, data);
            check_reg($sformatf("write in reset, release after bit %0d", bit_index), 16'h0004, 16'd264);
        end
        for (bit_index = 0; bit_index <= 48; bit_index = bit_index + 1) begin
            rst_n = 1'b0;
            #(120.0 + 0.41 * bit_index);
            transfer({8'h80, 16'h0000, 8'h00, 16'h0000}, 48, 10.0, bit_index, data);
            expect_equal($sformatf("read in reset, release after bit %0d", bit_index), data, 16'h0000);
            check_reg("first read after reset", 16'h0000, 16'h504C);
        end

        // the first write 50 ns after rst_n rises, at several clk phases, with the
        // shortest chip select gap
        cs_gap = 50.0;
        for (step = 0; step < 9; step = step + 1) begin
            chip_reset(50.0 + step);
            write_reg(16'h0007, 16'h0150 + step);
            check_reg($sformatf("write 50 ns after reset, step %0d", step), 16'h0007, 16'h0150 + step);
        end
        cs_gap = 60.0;

        if (host_overlaps != 0) begin
            $display("%0d tone requests while one was outstanding", host_overlaps);
            errors = errors + 1;
        end
        $display("%0d checks, %0d tone accesses, %0d errors", checks, host_accesses, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    initial begin
        #(5_000_000.0);
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
