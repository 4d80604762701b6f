// unit testbench of tone_pass and noise_map with eq_ram and state_ram
`timescale 1ns/1ps

module tone_tb;

    localparam CLEAR = 1;
    localparam PASS = 2;
    localparam HOST = 3;
    localparam ABORT = 4;

    localparam HOST_DATA = 0;
    localparam HOST_NOT_READY = 1;
    localparam HOST_IGNORED = 2;

    // vectors
    reg [63:0]  plan [0:63];
    reg [143:0] registers [0:63];
    reg [31:0]  z_memory [0:16*512-1];
    reg [31:0]  eq_expect [0:16*411-1];
    reg [31:0]  pp_expect [0:16*411-1];
    reg [17:0]  power_expect [0:16*411-1];
    reg [63:0]  state_expect [0:32*512-1];
    reg [47:0]  host_ops [0:2047];
    reg [8:0]   directed_list [0:31];
    reg         directed [0:511];

    // clock and reset
    reg clk = 1'b0;
    reg rst_n = 1'b1;
    reg chain_clear = 1'b0;

    always #4.255 clk = !clk;

    // reset applied with a falling edge, so that every asynchronous reset acts from a random start
    initial begin
        #1 rst_n = 1'b0;
    end

    // unit inputs
    reg         tp_start = 1'b0;
    reg [1:0]   tp_mode = 2'd0;
    reg         tp_hit = 1'b0;
    reg [7:0]   tp_symbol = 8'd0;
    reg         tp_commit = 1'b0;
    reg         clear_start = 1'b0;
    reg [15:0]  erase_thr = 16'd0;
    reg [127:0] tone_thr = 128'd0;
    reg         host_req = 1'b0;
    reg         host_write = 1'b0;
    reg [11:0]  host_addr = 12'd0;
    reg [15:0]  host_wdata = 16'd0;
    reg [1:0]   buffer_busy = 2'b00;
    reg [31:0]  fft_rd_data = 32'd0;

    wire        tp_done;
    wire        fft_rd_en;
    wire [8:0]  fft_rd_index;
    wire        eq_men;
    wire        eq_wen;
    wire        eq_ren;
    wire [8:0]  eq_addr;
    wire [31:0] eq_din;
    wire [31:0] eq_bm;
    wire [31:0] eq_dout;
    wire        slot_half;
    wire        slot_tone_valid;
    wire [8:0]  slot_tone;
    wire [17:0] slot_power;
    wire [3:0]  slot_bits;
    wire        host_pending;
    wire        fill_write;
    wire        fill_buffer;
    wire [8:0]  fill_addr;
    wire [31:0] fill_data;
    wire        fill_done;
    wire        fill_hit;
    wire [7:0]  fill_symbol;
    wire        clear_busy;
    wire        host_done;
    wire        host_refused;
    wire [15:0] host_rdata;
    wire        state_men;
    wire        state_wen;
    wire        state_ren;
    wire [8:0]  state_addr;
    wire [63:0] state_din;
    wire [63:0] state_bm;
    wire [63:0] state_dout;

    tone_pass dut_tone (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .chain_clear     (chain_clear),
        .tp_start        (tp_start),
        .tp_mode         (tp_mode),
        .tp_hit          (tp_hit),
        .tp_symbol       (tp_symbol),
        .tp_commit       (tp_commit),
        .tp_done         (tp_done),
        .fft_rd_en       (fft_rd_en),
        .fft_rd_index    (fft_rd_index),
        .fft_rd_data     (fft_rd_data),
        .eq_men          (eq_men),
        .eq_wen          (eq_wen),
        .eq_ren          (eq_ren),
        .eq_addr         (eq_addr),
        .eq_din          (eq_din),
        .eq_bm           (eq_bm),
        .eq_dout         (eq_dout),
        .slot_half       (slot_half),
        .slot_tone_valid (slot_tone_valid),
        .slot_tone       (slot_tone),
        .slot_power      (slot_power),
        .slot_bits       (slot_bits),
        .host_pending    (host_pending),
        .fill_write      (fill_write),
        .fill_buffer     (fill_buffer),
        .fill_addr       (fill_addr),
        .fill_data       (fill_data),
        .fill_done       (fill_done),
        .fill_hit        (fill_hit),
        .fill_symbol     (fill_symbol),
        .buffer_busy     (buffer_busy)
    );

    noise_map dut_noise (
        .clk             (clk),
        .rst_n           (rst_n),
        .chain_clear     (chain_clear),
        .clear_start     (clear_start),
        .clear_busy      (clear_busy),
        .tp_start        (tp_start),
        .tp_mode         (tp_mode),
        .tp_hit          (tp_hit),
        .tp_commit       (tp_commit),
        .slot_half       (slot_half),
        .slot_tone_valid (slot_tone_valid),
        .slot_tone       (slot_tone),
        .slot_power      (slot_power),
        .slot_bits       (slot_bits),
        .host_pending    (host_pending),
        .erase_thr       (erase_thr),
        .tone_thr        (tone_thr),
        .host_req        (host_req),
        .host_write      (host_write),
        .host_addr       (host_addr),
        .host_wdata      (host_wdata),
        .host_done       (host_done),
        .host_refused    (host_refused),
        .host_rdata      (host_rdata),
        .state_men       (state_men),
        .state_wen       (state_wen),
        .state_ren       (state_ren),
        .state_addr      (state_addr),
        .state_din       (state_din),
        .state_bm        (state_bm),
        .state_dout      (state_dout)
    );

    ram_1p_512x32 eq_ram (
        .clk       (clk),
        .men       (eq_men),
        .wen       (eq_wen),
        .ren       (eq_ren),
        .addr      (eq_addr),
        .din       (eq_din),
        .bm        (eq_bm),
        .dout      (eq_dout),
        .bist_en   (1'b0),
        .bist_men  (1'b0),
        .bist_wen  (1'b0),
        .bist_ren  (1'b0),
        .bist_addr (9'd0),
        .bist_din  (32'd0)
    );

    ram_1p_512x64 state_ram (
        .clk       (clk),
        .men       (state_men),
        .wen       (state_wen),
        .ren       (state_ren),
        .addr      (state_addr),
        .din       (state_din),
        .bm        (state_bm),
        .dout      (state_dout),
        .bist_en   (1'b0),
        .bist_men  (1'b0),
        .bist_wen  (1'b0),
        .bist_ren  (1'b0),
        .bist_addr (9'd0),
        .bist_din  (64'd0)
    );

    // bookkeeping
    integer errors = 0;
    integer cycle = 0;
    integer step_kind = 0;
    integer step_mode = 0;
    integer step_hit = 0;
    integer step_commit = 0;
    integer step_symbol = 0;
    integer z_base = 0;
    integer eq_base = 0;
    integer pp_base = 0;
    integer eq_writes = 0;
    integer pp_writes = 0;
    integer update_writes = 0;
    integer clear_writes = 0;
    integer bad_host = 0;
    reg     stall_buffer = 1'b0;
    integer checked_eq = 0;
    integer checked_pp = 0;
    integer checked_updates = 0;
    integer checked_host = 0;
    string  bad;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("FAIL cycle %0d step kind %0d: %s", cycle, step_kind, message);
        end
    endtask

    // a failure on a directed tone is always shown
    task automatic fail_tone(input integer tone, input string message);
        string kind;
        kind = "";
        if (directed[tone]) begin
            kind = "directed ";
        end
        errors = errors + 1;
        if (errors <= 20 || directed[tone]) begin
            $display("FAIL cycle %0d step kind %0d: %s%s", cycle, step_kind, kind, message);
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // FFT read port stand-in: Z[k] three cycles after the request
    reg       read_en_1 = 1'b0;
    reg       read_en_2 = 1'b0;
    reg [8:0] read_index_1 = 9'd0;
    reg [8:0] read_index_2 = 9'd0;

    always @(posedge clk) begin
        read_en_1 <= fft_rd_en;
        read_en_2 <= read_en_1;
        read_index_1 <= fft_rd_index;
        read_index_2 <= read_index_1;
        fft_rd_data <= read_en_2 ? z_memory[z_base + read_index_2] : 32'hA5A5A5A5;
    end

    // state_ram: shadow, slot discipline and the four-cycle update
    reg [63:0] shadow [0:511];
    reg [63:0] known [0:511];
    reg [63:0] read_word [0:2];
    reg [2:0]  read_seen = 3'd0;
    reg [8:0]  update_tone [0:3];
    reg [3:0]  update_due = 4'd0;
    integer    tone;

    initial begin
        for (tone = 0; tone < 512; tone = tone + 1) begin
            known[tone] = 64'd0;
            shadow[tone] = 64'd0;
        end
    end

    wire [63:0] update_mask = {25'd0, {39{1'b1}}};
    wire        tone_read = state_men && state_ren && slot_tone_valid && state_addr == slot_tone;
    wire        update_read = tone_read && (step_kind == PASS || step_kind == ABORT) && step_mode == 2 && step_hit == 0;
    integer     due_stage;

    initial begin
        due_stage = 2;
    end

    always @(posedge clk) begin
        read_seen <= {read_seen[1:0], state_men && state_ren};
        read_word[0] <= shadow[state_addr];
        read_word[1] <= read_word[0];
        read_word[2] <= read_word[1];
        // a restart drops the updates in flight
        update_due <= chain_clear ? 4'd0 : {update_due[2:0], update_read};
        update_tone[0] <= state_addr;
        update_tone[1] <= update_tone[0];
        update_tone[2] <= update_tone[1];
        update_tone[3] <= update_tone[2];

        if (state_men && state_ren && state_wen) begin
            fail("state read and write in one cycle");
        end
        if (state_men && state_ren && slot_half) begin
            fail("state read in the second half of a slot");
        end
        if (state_men && state_wen && !slot_half && !clear_busy) begin
            fail("state write in the first half of a slot");
        end

        // the update write goes exactly three cycles after its read
        if (update_due[due_stage]) begin
            checked_updates <= checked_updates + 1;
            if (!(state_men && state_wen) || state_addr != update_tone[due_stage] || state_bm != update_mask) begin
                fail($sformatf("tone %0d: no update write three cycles after its read", update_tone[due_stage]));
            end
        end else if (state_men && state_wen && state_bm == update_mask) begin
            fail($sformatf("tone %0d: update write without its read", state_addr));
        end

        // error power at t + 2
        if (update_due[1] && slot_power != power_expect[pp_base + update_tone[1] - 74]) begin
            fail_tone(update_tone[1], $sformatf("tone %0d: error power %0d, model %0d", update_tone[1], slot_power,
                           power_expect[pp_base + update_tone[1] - 74]));
        end

        if (state_men && state_wen) begin
            shadow[state_addr] <= (shadow[state_addr] & ~state_bm) | (state_din & state_bm);
            known[state_addr] <= known[state_addr] | state_bm;
            if (state_bm == update_mask) begin
                update_writes <= update_writes + 1;
            end
            if (state_bm == {29'd0, {35{1'b1}}}) begin
                clear_writes <= clear_writes + 1;
                if (state_din[34:0] != 35'd0) begin
                    fail("first-estimation clear writes data");
                end
            end
        end
    end

    // eq_ram port
    reg [31:0] eq_shadow [0:511];
    reg [31:0] eq_known [0:511];

    initial begin
        for (tone = 0; tone < 512; tone = tone + 1) begin
            eq_known[tone] = 32'd0;
            eq_shadow[tone] = 32'd0;
        end
    end

    wire [31:0] eq_mask_expect = step_mode == 1 && step_commit != 0 ? 32'hFFFFFFFF : 32'h0FFFFFFF;

    always @(posedge clk) begin
        if (eq_men && eq_wen && eq_ren) begin
            fail("eq read and write in one cycle");
        end
        if (eq_men && eq_ren && slot_half != (step_mode == 1)) begin
            fail("eq read in the wrong half of a slot");
        end
        if (eq_men && eq_wen) begin
            if (slot_half) begin
                fail("eq write in the second half of a slot");
            end
            if (step_mode == 2) begin
                fail("eq write in a data pass");
            end
            if (eq_addr < 74 || eq_addr > 484) begin
                fail($sformatf("eq write to %0d", eq_addr));
            end else begin
                if (eq_bm != eq_mask_expect) begin
                    fail($sformatf("tone %0d: eq mask %h", eq_addr, eq_bm));
                end
                if ((eq_din & eq_bm) != (eq_expect[eq_base + eq_addr - 74] & eq_bm)) begin
                    fail_tone(eq_addr, $sformatf("tone %0d: eq word %h, model %h", eq_addr, eq_din & eq_bm,
                                   eq_expect[eq_base + eq_addr - 74] & eq_bm));
                end
            end
            eq_shadow[eq_addr] <= (eq_shadow[eq_addr] & ~eq_bm) | (eq_din & eq_bm);
            eq_known[eq_addr] <= eq_known[eq_addr] | eq_bm;
            eq_writes <= eq_writes + 1;
            checked_eq <= checked_eq + 1;
        end
    end

    // ping-pong writes
    always @(posedge clk) begin
        if (fill_write) begin
            if (fill_buffer != !step_symbol[0]) begin
                fail("ping-pong buffer");
            end
            if (fill_addr < 74 || fill_addr > 484) begin
                fail($sformatf("ping-pong write to %0d", fill_addr));
            end else if (fill_data != pp_expect[pp_base + fill_addr - 74]) begin
                fail_tone(fill_addr, $sformatf("tone %0d: ping-pong word %h, model %h", fill_addr, fill_data,
                               pp_expect[pp_base + fill_addr - 74]));
            end
            pp_writes <= pp_writes + 1;
            checked_pp <= checked_pp + 1;
        end
        if (fill_done && !(tp_done && step_mode == 2 && fill_hit == step_hit[0] && fill_symbol == step_symbol[7:0])) begin
            fail("fill_done without its pass");
        end
        if (fft_rd_en && buffer_busy[stall_buffer]) begin
            fail("FFT read while the ping-pong buffer is busy");
        end
    end

    // host accesses
    task automatic host_access(input [47:0] op);
        integer delay;
        integer expect_kind;
        integer waited;
        reg [15:0] want;
        delay = op[15:0];
        expect_kind = op[46:45];
        repeat (delay) @(posedge clk);
        host_req <= 1'b1;
        host_write <= op[16];
        host_addr <= {op[19:17], op[28:20]};
        host_wdata <= op[44:29];
        @(posedge clk);
        host_req <= 1'b0;
        waited = 0;
        while (!host_done && waited < 200) begin
            @(posedge clk);
            waited = waited + 1;
        end
        checked_host = checked_host + 1;
        if (!host_done) begin
            fail($sformatf("host access %h never done", op));
        end else if (expect_kind == HOST_NOT_READY) begin
            if (op[16] && !host_refused) begin
                fail("host write not refused while not ready");
            end
            if (!op[16] && (host_rdata != 16'h8000 || host_refused)) begin
                fail($sformatf("host read while not ready gave %h", host_rdata));
            end
        end else if (host_refused) begin
            fail("host access refused");
        end else if (!op[16]) begin
            if (read_seen[2] == 1'b0) begin
                fail("host read done without a state read three cycles before");
            end
            case (op[19:17])
                3'd0: want = {12'd0, read_word[2][42:39]};
                3'd1: want = {12'd0, read_word[2][38:35]};
                3'd2: want = {3'd0, read_word[2][12:0]};
                3'd3: want = {3'd0, read_word[2][25:13]};
                3'd4: want = {7'd0, read_word[2][34:26]};
                default: want = 16'd0;
            endcase
            if (bad_host != 0) begin
                want = want ^ 16'd1;
            end
            if (host_rdata != want) begin
                fail($sformatf("host read field %0d tone %0d: %h, state %h", op[19:17], op[28:20], host_rdata, want));
            end
        end
        @(posedge clk);
    endtask

    task automatic host_run(input integer first, input integer count);
        integer index;
        for (index = first; index < first + count; index = index + 1) begin
            host_access(host_ops[index]);
        end
    endtask

    // state after a step
    task automatic check_state(input integer step);
        integer k;
        for (k = 0; k < 512; k = k + 1) begin
            if (((shadow[k] ^ state_expect[step*512 + k]) & known[k]) != 64'd0) begin
                fail($sformatf("step %0d tone %0d: state %h, model %h", step, k, shadow[k], state_expect[step*512 + k]));
            end
        end
    endtask

    task automatic check_eq;
        integer k;
        for (k = 74; k <= 484; k = k + 1) begin
            if (((eq_shadow[k] ^ eq_expect[eq_base + k - 74]) & eq_known[k]) != 32'd0) begin
                fail_tone(k, $sformatf("tone %0d: eq_ram %h, model %h", k, eq_shadow[k], eq_expect[eq_base + k - 74]));
            end
        end
    endtask

    // one tone pass
    task automatic run_pass(input integer step, input integer abort_after);
        integer started;
        integer waited;
        integer stall;
        stall = plan[step][31:24];
        // with +bad=stall the other buffer is held, and the pass is wrongly expected to wait for it
        stall_buffer = bad == "stall" ? step_symbol[0] : !step_symbol[0];
        eq_writes = 0;
        pp_writes = 0;
        update_writes = 0;
        clear_writes = 0;
        @(posedge clk);
        started = cycle;
        tp_start <= 1'b1;
        tp_mode <= step_mode[1:0];
        tp_hit <= step_hit[0];
        tp_symbol <= step_symbol[7:0];
        tp_commit <= step_commit[0];
        if (stall != 0 && abort_after == 0) begin
            buffer_busy[stall_buffer] <= 1'b1;
        end
        @(posedge clk);
        tp_start <= 1'b0;
        if (stall != 0 && abort_after == 0) begin
            repeat (stall) begin
                @(posedge clk);
            end
            buffer_busy <= 2'b00;
        end
        if (abort_after != 0) begin
            repeat (abort_after) @(posedge clk);
            chain_clear <= 1'b1;
            @(posedge clk);
            chain_clear <= 1'b0;
            repeat (40) begin
                @(posedge clk);
                if (fft_rd_en || fill_write || eq_wen || tp_done) begin
                    fail("tone pass still active after chain_clear");
                end
            end
        end else begin
            waited = 0;
            while (!tp_done && waited < 2000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (!tp_done) begin
                fail("tp_done missing");
            end
            $display("pass mode %0d symbol %0d: %0d cycles from tp_start to tp_done", step_mode, step_symbol, cycle - started);
            if (stall == 0 && plan[step][63:48] == 0 && cycle - started > 860) begin
                fail($sformatf("pass took %0d cycles", cycle - started));
            end
        end
    endtask

    integer step;
    integer steps;
    integer waited;
    integer passes_mode2;

    initial begin
        for (step = 0; step < 64; step = step + 1) begin
            plan[step] = 64'd0;
        end
        $readmemh("plan.hex", plan);
        $readmemh("registers.hex", registers);
        $readmemh("z.hex", z_memory);
        $readmemh("eq.hex", eq_expect);
        $readmemh("pp.hex", pp_expect);
        $readmemh("power.hex", power_expect);
        $readmemh("state.hex", state_expect);
        $readmemh("host.hex", host_ops);
        for (step = 0; step < 512; step = step + 1) begin
            directed[step] = 1'b0;
        end
        for (step = 0; step < 32; step = step + 1) begin
            directed_list[step] = 9'd0;
        end
        $readmemh("directed.hex", directed_list);
        for (step = 0; step < 32; step = step + 1) begin
            if (directed_list[step] != 9'd0) begin
                directed[directed_list[step]] = 1'b1;
            end
        end
        if (!$value$plusargs("bad=%s", bad)) begin
            bad = "";
        end
        if (bad == "timing") begin
            due_stage = 3;
        end
        if (bad == "host") begin
            bad_host = 1;
        end
        steps = 0;
        while (steps < 64 && plan[steps][3:0] != 4'd0) begin
            steps = steps + 1;
        end

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        eq_base = -411;
        pp_base = -411;
        for (step = 0; step < steps; step = step + 1) begin
            step_kind = plan[step][3:0];
            step_mode = plan[step][5:4];
            step_hit = plan[step][6];
            step_commit = plan[step][7];
            step_symbol = plan[step][15:8];
            z_base = plan[step][23:16] * 512;
            erase_thr <= registers[step][143:128];
            tone_thr <= registers[step][127:0];
            if (step_kind == PASS && step_mode != 2) begin
                eq_base = eq_base + 411;
            end
            if ((step_kind == PASS || step_kind == ABORT) && step_mode == 2) begin
                pp_base = pp_base + 411;
            end

            fork
                host_run(plan[step][47:32], plan[step][63:48]);
                begin
                    case (step_kind)
                        CLEAR: begin
                            @(posedge clk);
                            clear_start <= 1'b1;
                            @(posedge clk);
                            clear_start <= 1'b0;
                            waited = 0;
                            @(posedge clk);
                            while (clear_busy && waited < 1000) begin
                                @(posedge clk);
                                waited = waited + 1;
                            end
                            $display("clear pass: %0d cycles", waited + 1);
                            if (clear_busy) begin
                                fail("clear pass never ends");
                            end
                        end
                        PASS: run_pass(step, 0);
                        ABORT: run_pass(step, plan[step][31:24]);
                        default: ;
                    endcase
                end
            join
            repeat (4) @(posedge clk);

            if (step_kind == PASS) begin
                if (step_mode != 2 && eq_writes != 411) begin
                    fail($sformatf("%0d eq writes", eq_writes));
                end
                if (step_mode == 2 && pp_writes != 411) begin
                    fail($sformatf("%0d ping-pong writes", pp_writes));
                end
                if (step_mode == 2 && update_writes != (step_hit != 0 ? 0 : 411)) begin
                    fail($sformatf("%0d state updates", update_writes));
                end
                if (step_mode == 0 && clear_writes != 411) begin
                    fail($sformatf("%0d first-estimation clears", clear_writes));
                end
                if (step_mode != 2) begin
                    check_eq();
                end
            end
            if (step_kind != ABORT) begin
                check_state(step);
            end
        end

        $display("checked: %0d eq writes, %0d ping-pong words, %0d state updates, %0d host accesses",
                 checked_eq, checked_pp, checked_updates, checked_host);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #5ms;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
