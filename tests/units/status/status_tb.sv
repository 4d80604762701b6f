// Register file and MBIST controller at the end of MBIST, one access per run, edge by edge
`timescale 1ns / 1ps

module status_tb;

    localparam real CLK_HALF = 4.255;

    // register map
    localparam [15:0] ADDR_CHIP_ID = 16'h0000;
    localparam [15:0] ADDR_CTRL = 16'h0001;
    localparam [15:0] ADDR_STATUS = 16'h0002;
    localparam [15:0] ADDR_MBIST_RESULT = 16'h0003;

    // CTRL bits
    localparam [15:0] RESTART = 16'h0002;
    localparam [15:0] MBIST_START = 16'h0004;
    localparam [15:0] IRQ_ENABLE = 16'h0010;

    // STATUS bits
    localparam [15:0] CLEAR_BUSY = 16'h0001;
    localparam [15:0] CHAIN_IDLE = 16'h0004;
    localparam [15:0] MBIST_BUSY = 16'h0008;
    localparam [15:0] MBIST_DONE = 16'h0010;
    localparam [15:0] MBIST_FAIL = 16'h0020;
    localparam [15:0] MBIST_REFUSED = 16'h0040;
    localparam [15:0] NEED_RESTART = 16'h0400;
    localparam [15:0] MBIST_NO_ADC_CLK = 16'h2000;
    localparam [15:0] STICKY = 16'h3BF0;

    localparam [15:0] NOT_READY = 16'h8000;
    localparam [15:0] MAP0_VALUE = 16'h0005;

    // an MBIST that times out ends 514 edges after its start
    localparam integer TIMEOUT_END = 514;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #(CLK_HALF) clk = !clk;

    integer edges = 0;

    always @(posedge clk) begin
        edges = edges + 1;
    end

    // request port, driven as the SPI slave does
    reg         spi_req_toggle = 1'b0;
    reg         spi_write = 1'b0;
    reg         spi_space = 1'b0;
    reg  [15:0] spi_addr = 16'd0;
    reg  [15:0] spi_wdata = 16'd0;
    wire [15:0] spi_rdata;

    wire        host_req;
    wire        host_write;
    wire [11:0] host_addr;
    wire [15:0] host_wdata;
    reg         host_done = 1'b0;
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

    wire        mbist_busy;
    wire        mbist_done;
    wire        mbist_no_adc_clk;
    wire [7:0]  mbist_fail;
    wire        fifo_hold;
    reg         fifo_run_ack = 1'b0;
    wire        mbist_sel;
    wire        bist_en;
    wire        bist_a_men;
    wire        bist_a_men_256;
    wire        bist_b_men;
    wire        bist_b_men_256;
    wire        bist_wen;
    wire        bist_ren;
    wire [8:0]  bist_addr;
    wire        bist_data;

    // frame control stand-in: reset and every accepted RESTART run a short clear pass
    reg [5:0] clear_left;
    wire      clear_busy = clear_left != 6'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_left <= 6'd30;
        end else if (restart) begin
            clear_left <= 6'd30;
        end else if (clear_busy) begin
            clear_left <= clear_left - 6'd1;
        end
    end

    // noise unit stand-in: answers a tone access three edges after host_req
    reg [1:0] host_wait = 2'd0;
    integer   host_requests = 0;

    always @(posedge clk) begin
        host_done <= 1'b0;
        if (host_req) begin
            host_wait <= 2'd3;
            host_requests = host_requests + 1;
        end else if (host_wait != 2'd0) begin
            host_wait <= host_wait - 2'd1;
            host_done <= host_wait == 2'd1;
        end
    end

    // Macro stand-in. The March writes the same bit into every word of every macro, so one
    // array serves them all, and read data appears in the output register two edges after the read.
    reg memory [0:511];
    reg memory_read;
    reg memory_out;

    wire memory_enable = bist_en && (bist_a_men || bist_b_men);

    always @(posedge clk) begin
        if (memory_enable && bist_wen) begin
            memory[bist_addr] <= bist_data;
        end
        if (memory_enable && bist_ren) begin
            memory_read <= memory[bist_addr];
        end
        memory_out <= memory_read;
    end

    wire [31:0] dout32 = {32{memory_out}};
    wire [63:0] dout64 = {64{memory_out}};

    reg_file u_reg_file (
        .clk                (clk),
        .rst_n              (rst_n),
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
        .host_refused       (1'b0),
        .host_rdata         (MAP0_VALUE),
        .rx_enable          (rx_enable),
        .restart            (restart),
        .map_commit         (map_commit),
        .commit_held        (1'b0),
        .commit_return      (1'b0),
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
        .rx_active          (1'b0),
        .chain_idle         (1'b1),
        .demap_idle         (1'b1),
        .mbist_busy         (mbist_busy),
        .mbist_done         (mbist_done),
        .mbist_no_adc_clk   (mbist_no_adc_clk),
        .mbist_fail         (mbist_fail),
        .fifo_overflow      (1'b0),
        .frame_done         (1'b0),
        .frame_found        (1'b0),
        .frame_sent         (1'b0),
        .symbol_sent        (1'b0),
        .chain_cycles       (16'd0),
        .chain_cycles_valid (1'b0)
    );

    mbist_ctrl u_mbist_ctrl (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .mbist_start      (mbist_start),
        .mbist_busy       (mbist_busy),
        .mbist_done       (mbist_done),
        .mbist_no_adc_clk (mbist_no_adc_clk),
        .mbist_fail       (mbist_fail),
        .fifo_hold        (fifo_hold),
        .fifo_run_ack     (fifo_run_ack),
        .mbist_sel        (mbist_sel),
        .bist_en          (bist_en),
        .bist_a_men       (bist_a_men),
        .bist_a_men_256   (bist_a_men_256),
        .bist_b_men       (bist_b_men),
        .bist_b_men_256   (bist_b_men_256),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .fifo_ram0_a_dout (dout32),
        .fifo_ram0_b_dout (dout32),
        .fifo_ram1_a_dout (dout32),
        .fifo_ram1_b_dout (dout32),
        .fft_ram0_a_dout  (dout32),
        .fft_ram0_b_dout  (dout32),
        .fft_ram1_a_dout  (dout32),
        .fft_ram1_b_dout  (dout32),
        .eq_ram_dout      (dout32),
        .state_ram_dout   (dout64),
        .pp_ram0_dout     (dout32),
        .pp_ram1_dout     (dout32)
    );

    // irq follows MBIST_DONE one edge later, so its rise marks M + 1
    integer irq_edge = 0;

    always @(posedge irq) begin
        irq_edge = edges;
    end

    integer errors = 0;

    task automatic check(input bit good, input string what);
        if (good) begin
            $display("%s", what);
        end else begin
            $display("FAIL %s", what);
            errors = errors + 1;
        end
    endtask

    // waits until just after the given edge
    task automatic after_edge(input integer target);
        while (edges < target) begin
            @(posedge clk);
            #1;
        end
    endtask

    // A request toggled just after edge E - 4 crosses the two-flop synchronizer by E - 2, has its
    // fields taken at E - 1 and takes effect at edge E.
    task automatic request(input integer at_edge, input bit write, input bit space, input [15:0] address,
                           input [15:0] data);
        if (edges > at_edge - 4) begin
            $display("FAIL no room for a request at edge %0d (now %0d)", at_edge, edges);
            errors = errors + 1;
        end
        after_edge(at_edge - 4);
        spi_write = write;
        spi_space = space;
        spi_addr = address;
        spi_wdata = data;
        spi_req_toggle = !spi_req_toggle;
    endtask

    task automatic read_register(input [15:0] address, output [15:0] value);
        integer at_edge;
        at_edge = edges + 6;
        request(at_edge, 1'b0, 1'b0, address, 16'd0);
        after_edge(at_edge);
        value = spi_rdata;
    endtask

    task automatic write_register(input [15:0] address, input [15:0] data);
        integer at_edge;
        at_edge = edges + 6;
        request(at_edge, 1'b1, 1'b0, address, data);
        after_edge(at_edge + 1);
    endtask

    function automatic string edge_name(input integer offset);
        if (offset == 0) begin
            return "M";
        end
        return $sformatf("M%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
    endfunction

    function automatic string outcome(input bit taken, input string yes, input string no);
        if (taken) begin
            return yes;
        end
        return no;
    endfunction

    function automatic string status_text(input [15:0] value);
        return $sformatf("BUSY %0d DONE %0d FAIL %0d NO_ADC_CLK %0d NEED_RESTART %0d (%04x)",
                         (value & MBIST_BUSY) != 0, (value & MBIST_DONE) != 0, (value & MBIST_FAIL) != 0,
                         (value & MBIST_NO_ADC_CLK) != 0, (value & NEED_RESTART) != 0, value);
    endfunction

    // idle, with nothing sticky and no restart owed
    task automatic settle();
        reg [15:0] value;
        read_register(ADDR_STATUS, value);
        if ((value & NEED_RESTART) != 0) begin
            write_register(ADDR_CTRL, IRQ_ENABLE | RESTART);
        end
        for (int attempt = 0; attempt < 10 && (value & (CLEAR_BUSY | NEED_RESTART)) != 0; attempt++) begin
            after_edge(edges + 10);
            read_register(ADDR_STATUS, value);
        end
        write_register(ADDR_STATUS, STICKY);
        read_register(ADDR_STATUS, value);
        if (value != CHAIN_IDLE) begin
            $display("FAIL STATUS %04x before MBIST_START, expected %04x", value, CHAIN_IDLE);
            errors = errors + 1;
        end
    endtask

    // MBIST_START takes effect at edge S, the one at which the controller's start pulse rises
    task automatic start_mbist(input bit timeout, output integer start_edge);
        fifo_run_ack = timeout;
        start_edge = edges + 6;
        request(start_edge, 1'b1, 1'b0, ADDR_CTRL, IRQ_ENABLE | MBIST_START);
        after_edge(start_edge);
        if (mbist_start !== 1'b1) begin
            $display("FAIL MBIST_START at edge %0d was not accepted", start_edge);
            errors = errors + 1;
        end
    endtask

    task automatic wait_end(input integer end_edge);
        after_edge(end_edge + 3);
        if (irq_edge != end_edge + 1) begin
            $display("FAIL irq rose at edge %0d, expected M + 1 = %0d", irq_edge, end_edge + 1);
            errors = errors + 1;
        end
    endtask

    // STATUS from a read at edge M + offset
    task automatic status_at(input bit timeout, input integer length, input integer offset);
        integer start_edge;
        integer end_edge;
        reg [15:0] value;
        reg [15:0] expected;
        string name;

        settle();
        start_mbist(timeout, start_edge);
        end_edge = start_edge + length;
        request(end_edge + offset, 1'b0, 1'b0, ADDR_STATUS, 16'd0);
        after_edge(end_edge + offset);
        value = spi_rdata;
        if (offset <= 0) begin
            expected = CHAIN_IDLE | MBIST_BUSY;
        end else if (timeout) begin
            expected = CHAIN_IDLE | MBIST_DONE | MBIST_FAIL | MBIST_NO_ADC_CLK;
        end else begin
            expected = CHAIN_IDLE | MBIST_DONE | NEED_RESTART;
        end
        name = outcome(timeout, "time-out end", "run end");
        check(value == expected, $sformatf("%s, STATUS at %s: %s, expected %04x", name, edge_name(offset),
                                           status_text(value), expected));
        wait_end(end_edge);
    endtask

    // RESTART taking effect at M + offset, ignored at M - 1 and accepted from M on
    task automatic restart_at(input bit timeout, input integer length, input integer offset);
        integer start_edge;
        integer end_edge;
        reg [15:0] value;
        bit taken;
        string name;

        settle();
        start_mbist(timeout, start_edge);
        end_edge = start_edge + length;
        request(end_edge + offset, 1'b1, 1'b0, ADDR_CTRL, IRQ_ENABLE | RESTART);
        after_edge(end_edge + offset);
        taken = restart === 1'b1;
        wait_end(end_edge);
        after_edge(edges + 40);
        read_register(ADDR_STATUS, value);
        name = outcome(timeout, "time-out end", "run end");
        check(taken == (offset >= 0), $sformatf("%s, RESTART at %s: %s", name, edge_name(offset),
                                                 outcome(taken, "accepted", "ignored")));
        check((value & NEED_RESTART) == ((!timeout && !taken) ? NEED_RESTART : 16'd0),
              $sformatf("%s, after RESTART at %s: %s", name, edge_name(offset), status_text(value)));
    endtask

    // MBIST_START taking effect at M + offset, refused at M - 1 and starting a new MBIST at M
    task automatic mbist_start_at(input bit timeout, input integer length, input integer offset);
        integer start_edge;
        integer end_edge;
        reg [15:0] value;
        bit taken;
        string name;

        settle();
        start_mbist(timeout, start_edge);
        end_edge = start_edge + length;
        request(end_edge + offset, 1'b1, 1'b0, ADDR_CTRL, IRQ_ENABLE | MBIST_START);
        after_edge(end_edge + offset);
        taken = mbist_start === 1'b1;
        name = outcome(timeout, "time-out end", "run end");
        check(taken == (offset >= 0), $sformatf("%s, MBIST_START at %s: %s", name, edge_name(offset),
                                                 outcome(taken, "accepted", "refused")));
        read_register(ADDR_STATUS, value);
        check((value & (MBIST_BUSY | MBIST_REFUSED)) == (taken ? MBIST_BUSY : MBIST_REFUSED),
              $sformatf("%s, after MBIST_START at %s: BUSY %0d REFUSED %0d", name, edge_name(offset),
                        (value & MBIST_BUSY) != 0, (value & MBIST_REFUSED) != 0));
        if (taken) begin
            after_edge(end_edge + offset + length + 3);
            read_register(ADDR_STATUS, value);
            check((value & (MBIST_BUSY | MBIST_DONE)) == MBIST_DONE,
                  $sformatf("%s, MBIST started at %s has ended: %s", name, edge_name(offset), status_text(value)));
        end else begin
            after_edge(end_edge + 3);
        end
    endtask

    // tone-state read at M + offset: 0x8000 while MBIST runs and after a run, served after a time-out
    task automatic tone_read_at(input bit timeout, input integer length, input integer offset);
        integer start_edge;
        integer end_edge;
        integer requests_before;
        reg [15:0] value;
        reg [15:0] expected;
        bit served;
        string name;

        settle();
        start_mbist(timeout, start_edge);
        end_edge = start_edge + length;
        requests_before = host_requests;
        request(end_edge + offset, 1'b0, 1'b1, 16'h00C8, 16'd0);
        after_edge(end_edge + offset);
        served = host_req === 1'b1;
        after_edge(end_edge + offset + 8);
        value = spi_rdata;
        served = served && host_requests == requests_before + 1;
        expected = (timeout && offset >= 0) ? MAP0_VALUE : NOT_READY;
        name = outcome(timeout, "time-out end", "run end");
        check(value == expected && served == (expected == MAP0_VALUE),
              $sformatf("%s, tone read at %s: %04x, %s, expected %04x", name, edge_name(offset), value,
                        outcome(served, "served", "answered by the register file"), expected));
        wait_end(end_edge);
    endtask

    integer start_edge;
    integer run_length;
    integer timeout_length;
    integer offset;
    reg [15:0] value;

    initial begin
        #(50.0);
        rst_n = 1'b1;
        after_edge(5);

        // access timing: CHIP_ID lands in the read data at the edge named
        read_register(ADDR_STATUS, value);
        start_edge = edges + 6;
        request(start_edge, 1'b0, 1'b0, ADDR_CHIP_ID, 16'd0);
        after_edge(start_edge - 1);
        value = spi_rdata;
        after_edge(start_edge);
        check(value != 16'h504C && spi_rdata == 16'h504C,
              $sformatf("CHIP_ID read: %04x before its edge, %04x at it", value, spi_rdata));

        // time-out: no acknowledge, and M found from irq
        settle();
        start_mbist(1'b1, start_edge);
        after_edge(start_edge + 600);
        timeout_length = irq_edge - 1 - start_edge;
        check(timeout_length == TIMEOUT_END, $sformatf("time-out end at S + %0d, expected S + %0d", timeout_length,
                                                       TIMEOUT_END));

        // full run, whose length is measured from irq
        settle();
        start_mbist(1'b0, start_edge);
        after_edge(start_edge + 20000);
        run_length = irq_edge - 1 - start_edge;
        read_register(ADDR_MBIST_RESULT, value);
        check(irq_edge > start_edge && value == 16'd0,
              $sformatf("run end at S + %0d, MBIST_RESULT %04x", run_length, value));

        for (offset = -2; offset <= 2; offset = offset + 1) begin
            status_at(1'b1, TIMEOUT_END, offset);
        end
        for (offset = -2; offset <= 2; offset = offset + 1) begin
            status_at(1'b0, run_length, offset);
        end

        for (offset = -1; offset <= 0; offset = offset + 1) begin
            restart_at(1'b1, TIMEOUT_END, offset);
            restart_at(1'b0, run_length, offset);
            mbist_start_at(1'b1, TIMEOUT_END, offset);
            mbist_start_at(1'b0, run_length, offset);
            tone_read_at(1'b1, TIMEOUT_END, offset);
            tone_read_at(1'b0, run_length, offset);
        end

        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(20.0e6);
        $display("FAIL watchdog");
        $finish;
    end

endmodule
