// frm_ctrl and cap_fifo unit testbench: windows, guard skip, impulse count, restart, map commit
`timescale 1ns/1ps

module frm_fifo_tb;

    localparam integer CORR_WINDOW = 64;
    localparam integer DELAY_D = 128 - CORR_WINDOW / 2;
    localparam integer FFT_CYCLES = 2350;
    localparam integer CLEAR_CYCLES = 530;

    reg clk = 1'b0;
    reg adc_clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.255 clk = ~clk;

    initial begin
        #3.3;
        forever #20 adc_clk = ~adc_clk;
    end

    // reset release through two flops per domain, as the clock unit does it
    reg [1:0] rst_clk_pipe = 2'b00;
    reg [1:0] rst_adc_pipe = 2'b00;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rst_clk_pipe <= 2'b00;
        end else begin
            rst_clk_pipe <= {rst_clk_pipe[0], 1'b1};
        end
    end

    always @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            rst_adc_pipe <= 2'b00;
        end else begin
            rst_adc_pipe <= {rst_adc_pipe[0], 1'b1};
        end
    end

    wire rst_clk_n = rst_clk_pipe[1];
    wire rst_adc_n = rst_adc_pipe[1];

    // registers and neighbours driven by the bench
    reg        restart = 1'b0;
    reg        rx_enable = 1'b0;
    reg [10:0] guard = 11'd264;
    reg [7:0]  frame_symbols = 8'd3;
    reg [9:0]  imp_count = 10'd8;
    reg        map_commit = 1'b0;
    reg        clear_busy = 1'b0;
    reg        fft_done = 1'b0;
    reg        tp_done = 1'b0;
    reg        fifo_hold = 1'b0;
    reg        mbist_sel = 1'b0;
    reg [31:0] cap_word = 32'd0;
    reg        cap_write = 1'b0;

    wire        adc_run;
    wire        fifo_run;
    wire        fifo_run_ack;
    wire        fifo_flush;
    wire [1:0]  fifo_pop;
    wire [10:0] fifo_count;
    wire [31:0] fifo_word0;
    wire [31:0] fifo_word1;
    wire        fifo_overflow;
    wire        fifo_a_clk;
    wire        commit_held;
    wire        commit_return;
    wire        chain_last;
    wire        restart_busy;
    wire        clear_start;
    wire        chain_clear;
    wire        fft_load;
    wire [7:0]  fft_load_pair;
    wire [31:0] fft_load_z0;
    wire [31:0] fft_load_z1;
    wire        fft_start;
    wire        tp_start;
    wire [1:0]  tp_mode;
    wire        tp_hit;
    wire [7:0]  tp_symbol;
    wire        tp_commit;
    wire [15:0] chain_cycles;
    wire        chain_cycles_valid;
    wire        chain_idle;
    wire        rx_active;
    wire        frame_detected;
    wire        frame_done;

    wire        fifo0_a_men;
    wire        fifo0_a_wen;
    wire        fifo0_a_ren;
    wire [8:0]  fifo0_a_addr;
    wire [31:0] fifo0_a_din;
    wire [31:0] fifo0_a_bm;
    wire        fifo0_b_men;
    wire        fifo0_b_wen;
    wire        fifo0_b_ren;
    wire [8:0]  fifo0_b_addr;
    wire [31:0] fifo0_b_din;
    wire [31:0] fifo0_b_bm;
    wire [31:0] fifo0_b_dout;
    wire [31:0] fifo0_a_dout;
    wire        fifo1_a_men;
    wire        fifo1_a_wen;
    wire        fifo1_a_ren;
    wire [8:0]  fifo1_a_addr;
    wire [31:0] fifo1_a_din;
    wire [31:0] fifo1_a_bm;
    wire        fifo1_b_men;
    wire        fifo1_b_wen;
    wire        fifo1_b_ren;
    wire [8:0]  fifo1_b_addr;
    wire [31:0] fifo1_b_din;
    wire [31:0] fifo1_b_bm;
    wire [31:0] fifo1_b_dout;
    wire [31:0] fifo1_a_dout;

    cap_fifo u_fifo (
        .clk           (clk),
        .rst_clk_n     (rst_clk_n),
        .adc_clk       (adc_clk),
        .rst_adc_n     (rst_adc_n),
        .mbist_sel     (mbist_sel),
        .cap_word      (cap_word),
        .cap_write     (cap_write),
        .adc_run       (adc_run),
        .fifo_run      (fifo_run),
        .fifo_hold     (fifo_hold),
        .fifo_run_ack  (fifo_run_ack),
        .fifo_flush    (fifo_flush),
        .fifo_pop      (fifo_pop),
        .fifo_count    (fifo_count),
        .fifo_word0    (fifo_word0),
        .fifo_word1    (fifo_word1),
        .fifo_overflow (fifo_overflow),
        .fifo_a_clk    (fifo_a_clk),
        .fifo0_a_men   (fifo0_a_men),
        .fifo0_a_wen   (fifo0_a_wen),
        .fifo0_a_ren   (fifo0_a_ren),
        .fifo0_a_addr  (fifo0_a_addr),
        .fifo0_a_din   (fifo0_a_din),
        .fifo0_a_bm    (fifo0_a_bm),
        .fifo0_b_men   (fifo0_b_men),
        .fifo0_b_wen   (fifo0_b_wen),
        .fifo0_b_ren   (fifo0_b_ren),
        .fifo0_b_addr  (fifo0_b_addr),
        .fifo0_b_din   (fifo0_b_din),
        .fifo0_b_bm    (fifo0_b_bm),
        .fifo0_b_dout  (fifo0_b_dout),
        .fifo1_a_men   (fifo1_a_men),
        .fifo1_a_wen   (fifo1_a_wen),
        .fifo1_a_ren   (fifo1_a_ren),
        .fifo1_a_addr  (fifo1_a_addr),
        .fifo1_a_din   (fifo1_a_din),
        .fifo1_a_bm    (fifo1_a_bm),
        .fifo1_b_men   (fifo1_b_men),
        .fifo1_b_wen   (fifo1_b_wen),
        .fifo1_b_ren   (fifo1_b_ren),
        .fifo1_b_addr  (fifo1_b_addr),
        .fifo1_b_din   (fifo1_b_din),
        .fifo1_b_bm    (fifo1_b_bm),
        .fifo1_b_dout  (fifo1_b_dout)
    );

    frm_ctrl #(
        .CORR_WINDOW (CORR_WINDOW)
    ) u_frm (
        .clk                (clk),
        .rst_n              (rst_clk_n),
        .restart            (restart),
        .rx_enable          (rx_enable),
        .guard              (guard),
        .frame_symbols      (frame_symbols),
        .imp_count          (imp_count),
        .map_commit         (map_commit),
        .commit_held        (commit_held),
        .commit_return      (commit_return),
        .restart_busy       (restart_busy),
        .fifo_run           (fifo_run),
        .fifo_run_ack       (fifo_run_ack),
        .fifo_flush         (fifo_flush),
        .fifo_pop           (fifo_pop),
        .fifo_count         (fifo_count),
        .fifo_word0         (fifo_word0),
        .fifo_word1         (fifo_word1),
        .clear_start        (clear_start),
        .clear_busy         (clear_busy),
        .chain_clear        (chain_clear),
        .fft_load           (fft_load),
        .fft_load_pair      (fft_load_pair),
        .fft_load_z0        (fft_load_z0),
        .fft_load_z1        (fft_load_z1),
        .fft_start          (fft_start),
        .fft_done           (fft_done),
        .tp_start           (tp_start),
        .tp_mode            (tp_mode),
        .tp_hit             (tp_hit),
        .tp_symbol          (tp_symbol),
        .tp_commit          (tp_commit),
        .tp_done            (tp_done),
        .chain_last         (chain_last),
        .chain_cycles       (chain_cycles),
        .chain_cycles_valid (chain_cycles_valid),
        .chain_idle         (chain_idle),
        .rx_active          (rx_active),
        .frame_detected     (frame_detected),
        .frame_done         (frame_done)
    );

    ram_2p_512x32 fifo_ram0 (
        .a_clk (fifo_a_clk), .a_men (fifo0_a_men), .a_wen (fifo0_a_wen), .a_ren (fifo0_a_ren),
        .a_addr (fifo0_a_addr), .a_din (fifo0_a_din), .a_bm (fifo0_a_bm), .a_dout (fifo0_a_dout),
        .b_clk (clk), .b_men (fifo0_b_men), .b_wen (fifo0_b_wen), .b_ren (fifo0_b_ren),
        .b_addr (fifo0_b_addr), .b_din (fifo0_b_din), .b_bm (fifo0_b_bm), .b_dout (fifo0_b_dout),
        .bist_clk (clk), .bist_en (1'b0),
        .a_bist_men (1'b0), .a_bist_wen (1'b0), .a_bist_ren (1'b0), .a_bist_addr (9'd0),
        .a_bist_din (32'd0),
        .b_bist_men (1'b0), .b_bist_wen (1'b0), .b_bist_ren (1'b0), .b_bist_addr (9'd0),
        .b_bist_din (32'd0)
    );

    ram_2p_512x32 fifo_ram1 (
        .a_clk (fifo_a_clk), .a_men (fifo1_a_men), .a_wen (fifo1_a_wen), .a_ren (fifo1_a_ren),
        .a_addr (fifo1_a_addr), .a_din (fifo1_a_din), .a_bm (fifo1_a_bm), .a_dout (fifo1_a_dout),
        .b_clk (clk), .b_men (fifo1_b_men), .b_wen (fifo1_b_wen), .b_ren (fifo1_b_ren),
        .b_addr (fifo1_b_addr), .b_din (fifo1_b_din), .b_bm (fifo1_b_bm), .b_dout (fifo1_b_dout),
        .bist_clk (clk), .bist_en (1'b0),
        .a_bist_men (1'b0), .a_bist_wen (1'b0), .a_bist_ren (1'b0), .a_bist_addr (9'd0),
        .a_bist_din (32'd0),
        .b_bist_men (1'b0), .b_bist_wen (1'b0), .b_bist_ren (1'b0), .b_bist_addr (9'd0),
        .b_bist_din (32'd0)
    );

    integer errors = 0;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        $display("ERROR at cycle %0d: %s", cycle, message);
        errors = errors + 1;
    endtask

    // sample stream as the capture unit makes it, numbered from each run start
    bit frame_flag [int];
    bit impulse_flag [int];
    integer sample_number = 0;
    integer words_written = 0;
    reg [11:0] first_sample;
    reg [1:0]  first_flags;

    function automatic [11:0] sample_value(input integer n);
        sample_value = n[11:0] ^ {n[13:12], 10'd0};
    endfunction

    function automatic bit has_frame_flag(input integer n);
        has_frame_flag = (frame_flag.exists(n) != 0);
    endfunction

    function automatic bit has_impulse(input integer n);
        has_impulse = (impulse_flag.exists(n) != 0);
    endfunction

    always @(posedge adc_clk) begin
        cap_write <= 1'b0;
        if (!adc_run) begin
            sample_number <= 0;
        end else begin
            sample_number <= sample_number + 1;
            if (sample_number % 2 == 0) begin
                first_sample <= sample_value(sample_number);
                first_flags <= {has_frame_flag(sample_number), has_impulse(sample_number)};
            end else begin
                cap_word <= {4'd0, has_frame_flag(sample_number), first_flags[1],
                             has_impulse(sample_number), first_flags[0],
                             sample_value(sample_number), first_sample};
                cap_write <= 1'b1;
                words_written <= words_written + 1;
            end
        end
    end

    // expected symbols, in the order the chain must see them
    typedef struct {
        integer window;
        integer mode;
        integer number;
        bit     hit;
        bit     commit;
        bit     last;
    } symbol_t;

    symbol_t expected [$];
    integer symbols_done = 0;
    integer frames_seen = 0;
    integer frames_done = 0;
    integer commits_seen = 0;
    bit     check_loads = 1'b1;
    integer hits_seen = 0;

    function automatic integer impulses_in(input integer window);
        integer n;
        impulses_in = 0;
        for (n = window; n < window + 1024; n = n + 1) begin
            if (has_impulse(n)) begin
                impulses_in = impulses_in + 1;
            end
        end
    endfunction

    // one frame: flag at start, windows from the specification's placement
    task automatic add_frame(input integer start, input integer frame_guard, input integer length,
                             input bit commit);
        integer j;
        integer first;
        symbol_t entry;
        frame_flag[start] = 1'b1;
        first = start + DELAY_D + frame_guard - 16;
        for (j = 0; j < 2 + length; j = j + 1) begin
            entry.window = first + j * (frame_guard + 1024);
            entry.mode = (j < 2) ? j : 2;
            entry.number = (j < 2) ? 0 : j - 1;
            entry.hit = (j >= 2) && (imp_count != 0) && (impulses_in(entry.window) >= imp_count);
            entry.commit = commit && (j == 1);
            entry.last = (j == 1 + length);
            expected.push_back(entry);
        end
    endtask

    // the first and last sample of a window, and the ones just outside it, get impulses
    task automatic mark_window_edges(input integer window, input integer count_inside);
        integer n;
        impulse_flag[window - 1] = 1'b1;
        impulse_flag[window + 1024] = 1'b1;
        impulse_flag[window] = 1'b1;
        impulse_flag[window + 1023] = 1'b1;
        for (n = 0; n < count_inside - 2; n = n + 1) begin
            impulse_flag[window + 100 + 37 * n] = 1'b1;
        end
    endtask

    // load monitor and the FFT stand-in
    reg [31:0] loaded [0:511];
    integer loads = 0;
    integer first_load_cycle = 0;
    integer load_start_cycle = 0;
    integer fft_wait = -1;
    integer tone_wait = -1;
    integer tone_cycles = 842;
    integer clear_wait = -1;
    symbol_t current;

    function automatic [15:0] scaled(input [11:0] value);
        scaled = {value[11], value, 3'b000};
    endfunction

    task automatic check_window();
        integer m;
        integer bad = 0;
        reg [31:0] want;
        if (expected.size() == 0) begin
            fail("a window was loaded that no frame calls for");
            return;
        end
        current = expected.pop_front();
        for (m = 0; m < 512; m = m + 1) begin
            want = {scaled(sample_value(current.window + 2 * m + 1)), scaled(sample_value(current.window + 2 * m))};
            if (loaded[m] !== want) begin
                if (bad < 3) begin
                    $display("  window %0d value %0d: got %08x, want %08x", current.window, m, loaded[m], want);
                end
                bad = bad + 1;
            end
        end
        if (bad != 0) begin
            fail($sformatf("window at sample %0d loaded wrongly (%0d values)", current.window, bad));
        end
    endtask

    always @(posedge clk) begin
        fft_done <= 1'b0;
        tp_done <= 1'b0;
        if (!rst_clk_n || chain_clear) begin
            loads <= 0;
            fft_wait <= -1;
            tone_wait <= -1;
        end else begin
            if (fft_load) begin
                if (loads == 0) begin
                    first_load_cycle <= cycle;
                end
                if (fft_load_pair != loads[7:0]) begin
                    fail($sformatf("load pair %0d came as number %0d", fft_load_pair, loads));
                end
                loaded[2 * fft_load_pair] <= fft_load_z0;
                loaded[2 * fft_load_pair + 1] <= fft_load_z1;
                loads <= loads + 1;
            end
            if (fft_start) begin
                if (loads != 256) begin
                    fail($sformatf("fft_start after %0d load cycles", loads));
                end
                if (check_loads) begin
                    check_window();
                end
                // the load began three cycles before its first value, four for an odd window
                load_start_cycle <= first_load_cycle - 3 - (current.window % 2);
                loads <= 0;
                fft_wait <= FFT_CYCLES;
            end
            if (fft_wait > 0) begin
                fft_wait <= fft_wait - 1;
            end else if (fft_wait == 0) begin
                fft_done <= 1'b1;
                fft_wait <= -1;
            end
            if (tp_start) begin
                if (tp_hit) begin
                    hits_seen <= hits_seen + 1;
                end
                if (check_loads && (tp_mode != current.mode[1:0] || tp_symbol != current.number[7:0]
                                    || tp_hit != current.hit || tp_commit != current.commit
                                    || chain_last != current.last)) begin
                    fail($sformatf("tone pass start mode %0d symbol %0d hit %0d commit %0d last %0d, want %0d %0d %0d %0d %0d",
                                   tp_mode, tp_symbol, tp_hit, tp_commit, chain_last, current.mode, current.number,
                                   current.hit, current.commit, current.last));
                end
                if (tp_commit) begin
                    commits_seen <= commits_seen + 1;
                    if (!commit_held) begin
                        fail("copy pending without commit_held");
                    end
                end
                tone_wait <= tone_cycles;
            end
            if (tone_wait > 0) begin
                tone_wait <= tone_wait - 1;
            end else if (tone_wait == 0) begin
                tp_done <= 1'b1;
                tone_wait <= -1;
            end
            if (chain_cycles_valid) begin
                symbols_done <= symbols_done + 1;
                if (check_loads && chain_cycles != cycle - load_start_cycle) begin
                    fail($sformatf("chain_cycles %0d, want %0d", chain_cycles, cycle - load_start_cycle));
                end
                if (check_loads && frame_done != current.last) begin
                    fail("frame_done does not match the last symbol of the frame");
                end
                if (tp_commit) begin
                    fail("copy still pending after its tone pass");
                end
            end
            if (frame_detected) begin
                frames_seen <= frames_seen + 1;
            end
            if (frame_done) begin
                frames_done <= frames_done + 1;
            end
        end
    end

    // MAP_COMMIT as the register file keeps it: taken in the cycle after the flag, handed back
    // by a frame dropped before its second estimation symbol
    integer commits_taken = 0;
    integer returns = 0;

    always @(posedge clk) begin
        if (rst_clk_n && frame_detected && !restart && map_commit) begin
            commits_taken <= commits_taken + 1;
            map_commit <= 1'b0;
        end
        if (rst_clk_n && commit_return) begin
            returns <= returns + 1;
            map_commit <= 1'b1;
            if (commit_held !== 1'b1) begin
                fail("commit_return without a held flag");
            end
        end
    end

    // noise_map stand-in and the restart sequence rules
    integer clear_starts = 0;
    integer flushes = 0;
    bit     flushed = 1'b0;
    integer overflows = 0;

    always @(posedge clk) begin
        if (restart || !rst_clk_n) begin
            flushed <= 1'b0;
        end
        if (clear_start) begin
            clear_starts <= clear_starts + 1;
            clear_wait <= CLEAR_CYCLES;
            if (!flushed) begin
                fail("clear_start before the FIFO was flushed");
            end
            if (!restart_busy) begin
                fail("clear_start outside a restart");
            end
        end
        if (clear_start) begin
            clear_busy <= 1'b0;
        end else if (clear_wait > 0) begin
            clear_busy <= 1'b1;
            clear_wait <= clear_wait - 1;
        end else begin
            clear_busy <= 1'b0;
            clear_wait <= -1;
        end
        if (fifo_flush) begin
            flushes <= flushes + 1;
            flushed <= 1'b1;
            if (fifo_run_ack) begin
                fail("flush while the write side still runs");
            end
        end
        if (fifo_run && restart_busy) begin
            fail("fifo_run during the restart sequence");
        end
        if (fifo_run && clear_busy) begin
            fail("fifo_run during the clear pass");
        end
        if (chain_clear && clear_busy) begin
            fail("chain_clear during the clear pass");
        end
        if (fifo_overflow) begin
            overflows <= overflows + 1;
        end
        if (fifo_count > 11'd1024) begin
            fail($sformatf("fifo_count %0d", fifo_count));
        end
    end

    // pops must never pass the words written
    integer words_popped = 0;
    bit     words_dropped = 1'b0;

    always @(posedge clk) begin
        if (fifo_flush) begin
            words_popped <= words_written;
            words_dropped <= 1'b0;
        end else begin
            words_popped <= words_popped + fifo_pop;
            if (fifo_overflow) begin
                words_dropped <= 1'b1;
            end
            if (fifo_pop != 2'd0 && words_popped + fifo_pop > words_written && !words_dropped) begin
                fail("frame control popped a word that was never written");
            end
        end
    end

    // the chain stand-ins must see chain_clear for a restart
    reg restart_d = 1'b0;

    always @(posedge clk) begin
        restart_d <= restart;
        if (rst_clk_n && restart_d && !chain_clear) begin
            fail("no chain_clear after restart");
        end
    end

    // where the flag sat in its search pop; the bench looks inside here only to count the cases
    integer flags_single = 0;
    integer flags_first_of_pair = 0;
    integer flags_second_of_pair = 0;

    always @(posedge clk) begin
        if (u_frm.flag_found) begin
            if (!u_frm.flag_in_first) begin
                flags_second_of_pair <= flags_second_of_pair + 1;
            end else if (u_frm.pair_d2) begin
                flags_first_of_pair <= flags_first_of_pair + 1;
            end else begin
                flags_single <= flags_single + 1;
            end
        end
    end

    task automatic next_cycle();
        @(posedge clk);
        #1;
    endtask

    task automatic wait_cycles(input integer count);
        repeat (count) next_cycle();
    endtask

    task automatic wait_for_search(input integer limit);
        integer waited = 0;
        while (!(fifo_run && fifo_run_ack) && waited < limit) begin
            next_cycle();
            waited = waited + 1;
        end
        if (waited >= limit) begin
            fail("the receiver never started");
        end
    endtask

    task automatic wait_for_symbols(input integer target, input integer limit);
        integer waited = 0;
        while (symbols_done < target && waited < limit) begin
            next_cycle();
            waited = waited + 1;
        end
        if (waited >= limit) begin
            fail($sformatf("only %0d of %0d symbols came through", symbols_done, target));
        end
    endtask

    task automatic wait_idle(input integer limit);
        integer waited = 0;
        while ((!chain_idle || rx_active) && waited < limit) begin
            next_cycle();
            waited = waited + 1;
        end
        if (waited >= limit) begin
            fail("the chain never went idle");
        end
        // let the monitors count the last symbol
        wait_cycles(2);
    endtask

    task automatic pulse_restart();
        restart = 1'b1;
        next_cycle();
        restart = 1'b0;
    endtask

    task automatic clear_flags();
        frame_flag.delete();
        impulse_flag.delete();
    endtask

    task automatic new_run();
        clear_flags();
        expected.delete();
    endtask

    // scenarios
    task automatic test_reset_sequence();
        integer starts_before;
        // the sequence after rst_n: flush, one clear pass, then the run request
        if (!chain_clear || !restart_busy || fifo_run) begin
            fail("reset state of chain_clear, restart_busy or fifo_run");
        end
        starts_before = clear_starts;
        wait_for_search(3000);
        if (clear_starts != starts_before + 1 || flushes == 0) begin
            fail("the reset sequence did not flush once and clear once");
        end
    endtask

    task automatic test_even_windows();
        integer start = 2400;
        new_run();
        guard = 11'd264;
        frame_symbols = 8'd3;
        imp_count = 10'd6;
        // data symbol 1 just misses the count, data symbol 2 reaches it, estimation 1 is over it
        mark_window_edges(start + DELAY_D + 264 - 16 + 2 * 1288, 5);
        mark_window_edges(start + DELAY_D + 264 - 16 + 3 * 1288, 6);
        mark_window_edges(start + DELAY_D + 264 - 16, 9);
        add_frame(start, 264, 3, 1'b0);
        // a second flag in the guard interval must be ignored
        frame_flag[start + DELAY_D + 264 - 16 + 1024 + 40] = 1'b1;
        pulse_restart();
        wait_for_search(3000);
        wait_for_symbols(symbols_done + 5, 60000);
        wait_idle(10000);
    endtask

    task automatic test_odd_windows();
        integer start = 2001;
        new_run();
        guard = 11'd264;
        frame_symbols = 8'd2;
        imp_count = 10'd4;
        mark_window_edges(start + DELAY_D + 264 - 16 + 2 * 1288, 4);
        mark_window_edges(start + DELAY_D + 264 - 16 + 3 * 1288, 3);
        add_frame(start, 264, 2, 1'b0);
        pulse_restart();
        wait_for_search(3000);
        wait_for_symbols(symbols_done + 4, 60000);
        wait_idle(10000);
    endtask

    // an odd guard interval makes the window parity alternate; two frames back to back,
    // with MAP_COMMIT set between the first detection and the second
    task automatic test_odd_guard_two_frames();
        integer start = 1500;
        integer second;
        integer frames_before;
        new_run();
        guard = 11'd265;
        frame_symbols = 8'd3;
        imp_count = 10'd0;
        mark_window_edges(start + DELAY_D + 265 - 16 + 3 * 1289, 20);
        add_frame(start, 265, 3, 1'b0);
        // the second flag falls a few words after the first frame's last window, while the
        // FIFO still holds a backlog, so it arrives in a pair
        second = start + DELAY_D + 265 - 16 + 4 * 1289 + 1024 + 9;
        add_frame(second, 265, 1, 1'b1);
        frames_before = frames_seen;
        pulse_restart();
        wait_for_search(3000);
        while (frames_seen == frames_before) begin
            next_cycle();
        end
        // GUARD and FRAME_SYMBOLS are read at detection only
        map_commit = 1'b1;
        guard = 11'd300;
        frame_symbols = 8'd9;
        while (!fft_start) begin
            next_cycle();
        end
        wait_cycles(10);
        guard = 11'd265;
        frame_symbols = 8'd1;
        wait_for_symbols(symbols_done + 7, 80000);
        wait_idle(10000);
        if (map_commit) begin
            fail("MAP_COMMIT was never taken");
        end
    endtask

    // short frames one after another, each flag a few words after the previous frame's
    // last window, so the flag meets the backlog left by the load in either word of a pair
    task automatic test_search_pairs();
        integer start = 1300;
        integer frame;
        integer last_end;
        new_run();
        guard = 11'd264;
        frame_symbols = 8'd1;
        imp_count = 10'd8;
        for (frame = 0; frame < 8; frame = frame + 1) begin
            add_frame(start, 264, 1, 1'b0);
            last_end = start + DELAY_D + 264 - 16 + 2 * 1288 + 1024;
            start = last_end + 6 + 3 * frame;
        end
        pulse_restart();
        wait_for_search(3000);
        wait_for_symbols(symbols_done + 24, 200000);
        wait_idle(10000);
        if (flags_first_of_pair == 0 || flags_second_of_pair == 0) begin
            fail($sformatf("flag positions in a pair not both reached (%0d first, %0d second)",
                           flags_first_of_pair, flags_second_of_pair));
        end
    endtask

    task automatic test_restart_mid_frame();
        integer start = 1700;
        integer done_before;
        new_run();
        guard = 11'd270;
        frame_symbols = 8'd4;
        imp_count = 10'd8;
        add_frame(start, 270, 4, 1'b0);
        pulse_restart();
        wait_for_search(3000);
        done_before = symbols_done;
        // restart while the third symbol is in the FFT
        wait_for_symbols(done_before + 2, 40000);
        while (!fft_start) begin
            next_cycle();
        end
        wait_cycles(500);
        new_run();
        add_frame(1333, 264, 2, 1'b0);
        guard = 11'd264;
        frame_symbols = 8'd2;
        pulse_restart();
        if (fifo_run) begin
            fail("fifo_run still high after restart");
        end
        wait_cycles(FFT_CYCLES);
        if (symbols_done != done_before + 2) begin
            fail("a symbol finished after the restart");
        end
        wait_for_search(3000);
        wait_for_symbols(done_before + 6, 60000);
        wait_idle(10000);

        // restart in the middle of a load, then in the search
        new_run();
        frame_symbols = 8'd1;
        add_frame(1444, 264, 1, 1'b0);
        pulse_restart();
        wait_for_search(3000);
        while (!fft_load) begin
            next_cycle();
        end
        wait_cycles(100);
        new_run();
        frame_symbols = 8'd1;
        add_frame(1555, 264, 1, 1'b0);
        pulse_restart();
        wait_for_search(3000);
        wait_cycles(2000);
        new_run();
        add_frame(1901, 264, 1, 1'b0);
        pulse_restart();
        wait_for_search(3000);
        wait_for_symbols(symbols_done + 3, 40000);
        wait_idle(10000);
    endtask

    task automatic test_rx_disable();
        integer start = 1800;
        integer done_before;
        integer flushes_before;
        integer frames_before;
        new_run();
        guard = 11'd264;
        frame_symbols = 8'd5;
        add_frame(start, 264, 5, 1'b0);
        pulse_restart();
        wait_for_search(3000);
        done_before = symbols_done;
        while (!fft_start) begin
            next_cycle();
        end
        next_cycle();
        while (!fft_start) begin
            next_cycle();
        end
        // the second symbol is in the FFT: it must finish, and nothing after it
        flushes_before = flushes;
        rx_enable = 1'b0;
        wait_cycles(3);
        if (fifo_run) begin
            fail("fifo_run still high after RX_ENABLE fell");
        end
        wait_idle(20000);
        if (symbols_done != done_before + 2) begin
            fail($sformatf("%0d symbols finished after RX_ENABLE fell, want 2", symbols_done - done_before));
        end
        if (flushes == flushes_before) begin
            fail("no flush after RX_ENABLE fell");
        end
        wait_cycles(5000);
        if (symbols_done != done_before + 2 || !chain_idle || fifo_run) begin
            fail("frame control did not stay idle");
        end

        // enable again: a new run and a new frame
        new_run();
        frame_symbols = 8'd1;
        add_frame(1200, 264, 1, 1'b0);
        rx_enable = 1'b1;
        wait_for_search(3000);
        wait_for_symbols(done_before + 5, 40000);
        wait_idle(10000);

        // disable while searching, then while waiting for a window
        frames_before = frames_seen;
        new_run();
        frame_symbols = 8'd2;
        add_frame(1500, 264, 2, 1'b0);
        pulse_restart();
        wait_for_search(3000);
        wait_cycles(300);
        rx_enable = 1'b0;
        wait_cycles(100);
        if (fifo_run || frames_seen != frames_before) begin
            fail("RX_ENABLE low in the search did not stop the receiver");
        end
        rx_enable = 1'b1;
        wait_for_search(3000);
        while (!frame_detected) begin
            next_cycle();
        end
        wait_cycles(1000);
        while (fifo_count < 11'd300) begin
            next_cycle();
        end
        rx_enable = 1'b0;
        wait_cycles(100);
        if (fifo_run || fft_load || !chain_idle) begin
            fail("RX_ENABLE low while waiting for a window did not stop the receiver");
        end
        expected.delete();
        clear_flags();
        rx_enable = 1'b1;
        wait_for_search(3000);

        // disable in the middle of a load: that symbol still goes through
        new_run();
        frame_symbols = 8'd3;
        add_frame(1200, 264, 3, 1'b0);
        pulse_restart();
        wait_for_search(3000);
        done_before = symbols_done;
        while (!fft_load) begin
            next_cycle();
        end
        wait_cycles(50);
        rx_enable = 1'b0;
        wait_cycles(20);
        clear_flags();
        rx_enable = 1'b1;
        wait_idle(20000);
        if (symbols_done != done_before + 1) begin
            fail($sformatf("%0d symbols after RX_ENABLE fell during a load, want 1", symbols_done - done_before));
        end
        expected.delete();
        wait_for_search(3000);
    endtask

    // a stalled tone pass lets the FIFO overflow; a restart recovers
    task automatic test_overflow_and_hold();
        new_run();
        guard = 11'd264;
        frame_symbols = 8'd4;
        add_frame(1600, 264, 4, 1'b0);
        tone_cycles = 16000;
        pulse_restart();
        wait_for_search(3000);
        while (!tp_start) begin
            next_cycle();
        end
        check_loads = 1'b0;
        wait_cycles(15000);
        if (overflows == 0) begin
            fail("no overflow pulse while the FIFO was full");
        end
        tone_cycles = 842;
        new_run();
        frame_symbols = 8'd1;
        add_frame(1710, 264, 1, 1'b0);
        pulse_restart();
        wait_for_search(3000);
        check_loads = 1'b1;
        wait_for_symbols(symbols_done + 3, 40000);
        wait_idle(10000);

        // MBIST hold stops the write side while the run request stays up
        new_run();
        fifo_hold = 1'b1;
        wait_cycles(40);
        if (adc_run || fifo_run_ack) begin
            fail("fifo_hold did not stop the write side");
        end
        fifo_hold = 1'b0;
        wait_cycles(40);
        if (!adc_run || !fifo_run_ack) begin
            fail("the write side did not resume after fifo_hold");
        end
    endtask

    // MAP_COMMIT taken at detection and dropped with the frame before, at the start of and
    // after the load of its second estimation symbol, then a restart during the copy
    task automatic wait_detection_taken(input integer taken_before);
        while (commits_taken == taken_before) begin
            next_cycle();
        end
        if (map_commit || !commit_held) begin
            fail("MAP_COMMIT not moved into the frame at detection");
        end
    endtask

    task automatic test_commit_drop();
        integer taken_before;
        integer returns_before;
        integer copies_before;
        integer done_before;

        // drop in the guard skip after the detection: the flag goes back
        new_run();
        guard = 11'd264;
        frame_symbols = 8'd2;
        add_frame(1400, 264, 2, 1'b1);
        map_commit = 1'b1;
        taken_before = commits_taken;
        returns_before = returns;
        pulse_restart();
        wait_for_search(3000);
        wait_detection_taken(taken_before);
        wait_cycles(200);
        rx_enable = 1'b0;
        wait_cycles(20);
        if (returns != returns_before + 1 || !map_commit || commit_held) begin
            fail("MAP_COMMIT not handed back by a frame dropped in its first guard skip");
        end
        expected.delete();
        clear_flags();
        rx_enable = 1'b1;
        wait_for_search(3000);

        // drop during the first estimation symbol's load: that symbol finishes, the flag goes back
        new_run();
        add_frame(1300, 264, 2, 1'b1);
        taken_before = commits_taken;
        returns_before = returns;
        copies_before = commits_seen;
        done_before = symbols_done;
        pulse_restart();
        wait_for_search(3000);
        wait_detection_taken(taken_before);
        while (!fft_load) begin
            next_cycle();
        end
        wait_cycles(30);
        rx_enable = 1'b0;
        wait_idle(20000);
        if (symbols_done != done_before + 1 || returns != returns_before + 1 || !map_commit
            || commit_held || commits_seen != copies_before) begin
            fail("MAP_COMMIT not handed back by a frame dropped in its first load");
        end
        expected.delete();
        clear_flags();
        rx_enable = 1'b1;
        wait_for_search(3000);

        // drop once the second estimation symbol's load has begun: the copy completes, and
        // CTRL bit 3 stays up through it
        new_run();
        add_frame(1500, 264, 2, 1'b1);
        taken_before = commits_taken;
        returns_before = returns;
        copies_before = commits_seen;
        done_before = symbols_done;
        pulse_restart();
        wait_for_search(3000);
        wait_detection_taken(taken_before);
        wait_for_symbols(done_before + 1, 20000);
        while (!fft_load) begin
            next_cycle();
        end
        rx_enable = 1'b0;
        while (!tp_done) begin
            if (!commit_held) begin
                fail("commit_held fell before the copy ended");
            end
            next_cycle();
        end
        if (!commit_held) begin
            fail("commit_held fell before the copy ended");
        end
        wait_cycles(2);
        if (commit_held || returns != returns_before || map_commit || commits_seen != copies_before + 1) begin
            fail("a frame dropped after its second load began did not complete its copy alone");
        end
        wait_idle(20000);
        expected.delete();
        clear_flags();
        rx_enable = 1'b1;
        wait_for_search(3000);

        // a restart during the copy ends it; the register file sets MAP_COMMIT itself
        new_run();
        add_frame(1600, 264, 2, 1'b1);
        map_commit = 1'b1;
        taken_before = commits_taken;
        returns_before = returns;
        done_before = symbols_done;
        pulse_restart();
        wait_for_search(3000);
        wait_detection_taken(taken_before);
        wait_for_symbols(done_before + 1, 20000);
        while (!tp_start) begin
            next_cycle();
        end
        wait_cycles(100);
        new_run();
        pulse_restart();
        wait_cycles(2);
        if (commit_held || returns != returns_before) begin
            fail("copy still pending after a restart");
        end
        wait_for_search(3000);
    endtask

    // reset in the middle of a frame, then a clean frame
    task automatic test_reset_mid_frame();
        new_run();
        guard = 11'd264;
        frame_symbols = 8'd2;
        add_frame(1650, 264, 2, 1'b0);
        pulse_restart();
        wait_for_search(3000);
        while (!fft_load) begin
            next_cycle();
        end
        wait_cycles(77);
        new_run();
        frame_symbols = 8'd1;
        add_frame(1777, 264, 1, 1'b0);
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        test_reset_sequence();
        wait_for_symbols(symbols_done + 3, 40000);
        wait_idle(10000);
    endtask

    string test_name;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "all";
        end
        rx_enable = 1'b1;
        #100;
        rst_n = 1'b1;
        wait_cycles(2);
        test_reset_sequence();

        if (test_name == "all" || test_name == "windows") begin
            test_even_windows();
            test_odd_windows();
            test_odd_guard_two_frames();
            test_search_pairs();
        end
        if (test_name == "all" || test_name == "restart") begin
            test_restart_mid_frame();
            test_reset_mid_frame();
        end
        if (test_name == "all" || test_name == "disable") begin
            test_rx_disable();
            test_overflow_and_hold();
        end
        if (test_name == "all" || test_name == "commit") begin
            test_commit_drop();
        end

        if (expected.size() != 0 && check_loads) begin
            fail($sformatf("%0d expected symbols never came", expected.size()));
        end
        $display("%0d symbols, %0d frames detected, %0d done, %0d commits taken, %0d handed back, %0d copies, %0d clear passes, %0d overflows",
                 symbols_done, frames_seen, frames_done, commits_taken, returns, commits_seen, clear_starts, overflows);
        $display("flags found alone %0d, first of a pair %0d, second of a pair %0d, impulse hits %0d",
                 flags_single, flags_first_of_pair, flags_second_of_pair, hits_seen);
        if (errors == 0) begin
            $display("PASS");
            $finish;
        end else begin
            $display("FAIL: %0d errors", errors);
            $fatal(1, "FAIL");
        end
    end

    initial begin
        #100ms;
        $fatal(1, "FAIL: watchdog");
    end

endmodule
