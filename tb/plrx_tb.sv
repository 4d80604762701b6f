`timescale 1ns/1ps

// Top-level testbench of plrx_chip. We play a case of the reference model into the ADC pins, program
// the chip over SPI as the host would, and compare every LLR byte and every tone-state read with the
// model's files. Monitors judge every output in every cycle once the first reset has acted. A run is
// chosen with +test=NAME and ends with one BENCH PASS or BENCH FAIL line.
module plrx_tb;

    // pins
    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic adc_clk = 1'b0;
    logic [11:0] adc_data = 12'h000;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [3:0] scan_in = 4'h0;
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
        .adc_data  (adc_data),
        .llr_clk   (llr_clk),
        .llr_data  (llr_data),
        .llr_valid (llr_valid),
        .llr_sos   (llr_sos),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // register map
    localparam int REG_CHIP_ID = 'h00;
    localparam int REG_CTRL = 'h01;
    localparam int REG_STATUS = 'h02;
    localparam int REG_MBIST_RESULT = 'h03;
    localparam int REG_GUARD = 'h04;
    localparam int REG_FRAME_SYMBOLS = 'h05;
    localparam int REG_IMP_LEVEL = 'h06;
    localparam int REG_IMP_COUNT = 'h07;
    localparam int REG_SYNC_ENERGY_MIN = 'h08;
    localparam int REG_ERASE_THR = 'h09;
    localparam int REG_TONE_THR1 = 'h0A;
    localparam int REG_TONE_THR8 = 'h11;
    localparam int REG_SYMBOL_CYCLES = 'h12;
    localparam int REG_FRAME_COUNT = 'h13;
    localparam int REG_SYMBOL_COUNT = 'h14;
    localparam int REG_LAST = 'h14;

    // CTRL bits
    localparam logic [15:0] RX_ENABLE = 16'h0001;
    localparam logic [15:0] RESTART = 16'h0002;
    localparam logic [15:0] MBIST_START = 16'h0004;
    localparam logic [15:0] MAP_COMMIT = 16'h0008;
    localparam logic [15:0] IRQ_ENABLE = 16'h0010;
    localparam logic [15:0] THR_COMMIT = 16'h0020;

    // STATUS bits
    localparam logic [15:0] CLEAR_BUSY = 16'h0001;
    localparam logic [15:0] RX_ACTIVE = 16'h0002;
    localparam logic [15:0] CHAIN_IDLE = 16'h0004;
    localparam logic [15:0] MBIST_BUSY = 16'h0008;
    localparam logic [15:0] MBIST_DONE = 16'h0010;
    localparam logic [15:0] MBIST_FAIL = 16'h0020;
    localparam logic [15:0] MBIST_REFUSED = 16'h0040;
    localparam logic [15:0] TONE_WRITE_REFUSED = 16'h0080;
    localparam logic [15:0] FIFO_OVERFLOW = 16'h0100;
    localparam logic [15:0] FRAME_DONE = 16'h0200;
    localparam logic [15:0] NEED_RESTART = 16'h0400;
    localparam logic [15:0] CONFIG_REFUSED = 16'h0800;
    localparam logic [15:0] LLR_DONE = 16'h1000;
    localparam logic [15:0] MBIST_NO_ADC_CLK = 16'h2000;
    localparam logic [15:0] STICKY = 16'h3BF0;
    localparam logic [15:0] IRQ_SOURCES = 16'h1310;
    localparam logic [15:0] STATUS_UNUSED = 16'hC000;

    // tone-state fields
    localparam int FIELD_MAP0 = 0;
    localparam int FIELD_MAP1 = 1;
    localparam int FIELD_SUM_LOW = 2;
    localparam int FIELD_SUM_HIGH = 3;
    localparam int FIELD_COUNT = 4;
    localparam logic [15:0] NOT_READY = 16'h8000;

    localparam int TONE_FIRST = 74;
    localparam int TONE_LAST = 484;
    localparam int CHAIN_BUDGET = 4000;

    // timing of the bench
    localparam real RESET_MIN_NS = 100.0;
    localparam real CS_HIGH_MIN_NS = 50.0;
    localparam real ADC_DRIVE_NS = 4.0;
    localparam real SPI_HALF_NS = 25.0;

    // A clear pass after reset or RESTART takes about 530 cycles plus the adc_clk handshake,
    // so we allow three times that before calling it stuck.
    localparam int CLEAR_LIMIT_CYCLES = 1600;

    // After RESTART lands, the demapper may finish the byte it is on, so bytes are still
    // compared for this many clk cycles after chip select rises.
    localparam int RESTART_STOP_CYCLES = 16;

    // run settings
    string test_name = "workload";
    string case_root = "tests/cases";
    int unsigned seed = 1;
    real clk_period = 8.51;
    real watchdog_ns = 6.0e6;
    bit finished = 1'b0;
    bit checks_on = 1'b0;

    function automatic void fail(string reason);
        if (!finished) begin
            finished = 1'b1;
            $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
            $finish;
        end
    endfunction

    function automatic void note(string text);
        if (!finished) begin
            $display("%0.1f ns: %s", $realtime, text);
        end
    endfunction

    task automatic wait_ns(real delay);
        if (delay > 0.0) begin
            #(delay);
        end
    endtask

    task automatic wait_until(real moment);
        wait_ns(moment - $realtime);
    endtask

    // clocks
    real adc_period = 40.0;
    bit adc_stopped = 1'b0;

    task automatic start_clocks();
        fork
            begin
                wait_ns(($urandom % 1000) * clk_period / 1000.0);
                forever begin
                    #(clk_period / 2.0) clk = ~clk;
                end
            end
            begin
                wait_ns(($urandom % 1000) * 0.04);
                forever begin
                    #(adc_period / 2.0);
                    if (!adc_stopped || adc_clk) begin
                        adc_clk = ~adc_clk;
                    end
                end
            end
        join_none
    endtask

    // ADC stream
    localparam int MAX_SAMPLES = 400000;
    logic [11:0] adc_samples [0:MAX_SAMPLES-1];
    int stream_index = 0;
    int stream_end = 0;
    bit stream_on = 1'b0;
    bit stream_pause = 1'b0;
    bit adc_random = 1'b0;
    int driven_index = -1;
    real drive_time = 0.0;

    // A wait on an expression costs the simulator a trigger of its own at every call, checked in
    // every delta cycle, so every wait on the stream goes through this event. It is fired only
    // while someone waits, because an event fired for nobody still costs a delta cycle.
    event stream_moved;
    int stream_waiters = 0;

    always @(posedge adc_clk) begin
        #(ADC_DRIVE_NS);
        if (stream_on && !stream_pause && stream_index < stream_end) begin
            adc_data <= adc_samples[stream_index];
            driven_index = stream_index;
            drive_time = $realtime;
            stream_index = stream_index + 1;
            if (stream_waiters > 0) begin
                -> stream_moved;
            end
        end else if (adc_random) begin
            adc_data <= 12'($urandom);
        end else begin
            adc_data <= 12'h000;
        end
    end

    task automatic start_stream(int first, int last);
        stream_pause = 1'b0;
        stream_index = first;
        stream_end = last;
        driven_index = first - 1;
        drive_time = $realtime;
        stream_on = 1'b1;
        if (stream_waiters > 0) begin
            -> stream_moved;
        end
    endtask

    task automatic wait_stream_moved();
        stream_waiters++;
        @(stream_moved);
        stream_waiters--;
    endtask

    // capture time of sample index, valid while the stream runs without a pause
    function automatic real capture_time(int index);
        return drive_time - ADC_DRIVE_NS + (index - driven_index + 1) * adc_period;
    endfunction

    task automatic wait_captured(int index);
        while (driven_index <= index && stream_index < stream_end) begin
            wait_stream_moved();
        end
    endtask

    task automatic wait_stream_end();
        while (stream_index < stream_end) begin
            wait_stream_moved();
        end
    endtask

    // case files
    localparam int MAX_BYTES = 131072;
    localparam int MAX_FRAMES = 4;
    localparam int MAX_ACTIONS = 256;
    localparam int MAX_REGS = 32;

    string case_name = "";
    int case_samples = 0;
    int case_bytes = 0;
    int case_file_bytes = 0;
    int case_frames = 0;
    int case_streamed = 0;
    int case_action_count = 0;
    int case_reg_count = 0;
    real case_adc_period = 40.0;
    logic [15:0] case_enable = 16'h0;
    int frame_symbols [1:MAX_FRAMES];
    int frame_guard [1:MAX_FRAMES];
    int frame_start [1:MAX_FRAMES];
    int frame_first_window [1:MAX_FRAMES];
    int frame_last_window [1:MAX_FRAMES];
    int frame_kept [1:MAX_FRAMES];
    int frame_byte_end [0:MAX_FRAMES];
    logic [8:0] llr_expected [0:MAX_BYTES-1];
    logic [23:0] case_regs [0:MAX_REGS-1];
    logic [3:0] case_map0 [0:511];
    logic [63:0] case_actions [0:MAX_ACTIONS-1];
    logic [3:0] expected_map1 [0:MAX_FRAMES*512-1];
    logic [25:0] expected_sum [0:MAX_FRAMES*512-1];
    logic [8:0] expected_count [0:MAX_FRAMES*512-1];

    function automatic string case_file(string name);
        return {case_root, "/", case_name, "/", name};
    endfunction

    task automatic require_file(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", path));
        end else begin
            $fclose(handle);
        end
    endtask

    task automatic read_info();
        int handle;
        string line;
        string key;
        string kept;
        int items;
        int number;
        int values [0:3];
        real period;

        handle = $fopen(case_file("info.txt"), "r");
        case_samples = 0;
        case_bytes = 0;
        case_frames = 0;
        case_action_count = 0;
        case_adc_period = 0.0;
        while (!$feof(handle)) begin
            line = "";
            void'($fgets(line, handle));
            key = "";
            void'($sscanf(line, "%s", key));
            if (key == "samples") begin
                void'($sscanf(line, "samples %d", case_samples));
            end else if (key == "adc_period_ns") begin
                void'($sscanf(line, "adc_period_ns %f", period));
                case_adc_period = period;
            end else if (key == "frames") begin
                void'($sscanf(line, "frames %d", case_frames));
            end else if (key == "data_symbols") begin
                values = '{-1, -1, -1, -1};
                void'($sscanf(line, "data_symbols %d %d %d %d", values[0], values[1], values[2], values[3]));
                for (int i = 0; i < 4 && values[i] >= 0; i++) begin
                    frame_symbols[i + 1] = values[i];
                end
            end else if (key == "guard") begin
                values = '{-1, -1, -1, -1};
                void'($sscanf(line, "guard %d %d %d %d", values[0], values[1], values[2], values[3]));
                for (int i = 0; i < 4 && values[i] >= 0; i++) begin
                    frame_guard[i + 1] = values[i];
                end
            end else if (key == "bytes") begin
                void'($sscanf(line, "bytes %d", case_bytes));
            end else if (key == "symbols_streamed") begin
                void'($sscanf(line, "symbols_streamed %d", case_streamed));
            end else if (key == "enable_ctrl") begin
                void'($sscanf(line, "enable_ctrl 0x%h", case_enable));
            end else if (key == "actions") begin
                void'($sscanf(line, "actions %d", case_action_count));
            end else if (key == "frame") begin
                items = $sscanf(line, "frame %d start_sample %d first_window %d last_window %d state_final_after %d state_kept_until %s",
                                number, values[0], values[1], values[2], values[3], kept);
                if (items == 6 && number >= 1 && number <= MAX_FRAMES) begin
                    frame_start[number] = values[0];
                    frame_first_window[number] = values[1];
                    frame_last_window[number] = values[2];
                    frame_kept[number] = (kept == "end") ? -1 : kept.atoi();
                end
            end
        end
        $fclose(handle);

        if (case_samples <= 0 || case_samples > MAX_SAMPLES || case_bytes > MAX_BYTES
                || case_frames < 1 || case_frames > MAX_FRAMES || case_adc_period <= 0.0
                || case_action_count > MAX_ACTIONS) begin
            fail($sformatf("%s: info.txt is incomplete or out of the bench's range", case_name));
        end
    endtask

    task automatic load_case(string name);
        int headers;
        int symbol;
        int frame;

        case_name = name;
        foreach (case_map0[tone]) begin
            case_map0[tone] = 4'h0;
        end
        foreach (case_regs[index]) begin
            case_regs[index] = 24'hFFFFFF;
        end
        foreach (case_actions[index]) begin
            case_actions[index] = '1;
        end

        require_file(case_file("info.txt"));
        if (finished) begin
            return;
        end
        read_info();
        require_file(case_file("adc.hex"));
        require_file(case_file("regs.hex"));
        require_file(case_file("map0.hex"));
        require_file(case_file("llr.hex"));
        require_file(case_file("actions.hex"));
        for (int f = 1; f <= case_frames; f++) begin
            require_file(case_file($sformatf("map1_f%0d.hex", f)));
            require_file(case_file($sformatf("errsum_f%0d.hex", f)));
            require_file(case_file($sformatf("count_f%0d.hex", f)));
        end
        if (finished) begin
            return;
        end
        $readmemh(case_file("adc.hex"), adc_samples, 0, case_samples - 1);
        $readmemh(case_file("regs.hex"), case_regs);
        $readmemh(case_file("map0.hex"), case_map0);
        $readmemh(case_file("llr.hex"), llr_expected, 0, case_bytes - 1);
        case_file_bytes = case_bytes;
        if (case_action_count > 0) begin
            $readmemh(case_file("actions.hex"), case_actions, 0, case_action_count - 1);
        end
        for (int f = 1; f <= case_frames; f++) begin
            $readmemh(case_file($sformatf("map1_f%0d.hex", f)), expected_map1, (f - 1) * 512, f * 512 - 1);
            $readmemh(case_file($sformatf("errsum_f%0d.hex", f)), expected_sum, (f - 1) * 512, f * 512 - 1);
            $readmemh(case_file($sformatf("count_f%0d.hex", f)), expected_count, (f - 1) * 512, f * 512 - 1);
        end

        case_reg_count = 0;
        while (case_reg_count < MAX_REGS && case_regs[case_reg_count] != 24'hFFFFFF) begin
            case_reg_count++;
        end

        // split the byte stream into frames at the headers
        headers = 0;
        frame = 1;
        symbol = 0;
        frame_byte_end[0] = 0;
        for (int index = 0; index < case_bytes; index++) begin
            if (llr_expected[index][8]) begin
                headers++;
                if (symbol == frame_symbols[frame]) begin
                    frame_byte_end[frame] = index;
                    frame++;
                    symbol = 0;
                end
                symbol++;
            end
        end
        frame_byte_end[frame] = case_bytes;
        if (headers != case_streamed || frame != case_frames) begin
            fail($sformatf("%s: llr.hex has %0d headers in %0d frames, info.txt says %0d in %0d",
                           case_name, headers, frame, case_streamed, case_frames));
        end
        note($sformatf("case %s: %0d samples, %0d frames, %0d bytes, ADC period %0.2f ns",
                       case_name, case_samples, case_frames, case_bytes, case_adc_period));
    endtask

    // With no map 0 written after rst_n or a restart, every tone carries 0 bits, so each
    // data symbol is its header byte alone.
    task automatic expect_headers_only();
        int symbols;
        symbols = 0;
        for (int f = 1; f <= case_frames; f++) begin
            for (int number = 1; number <= frame_symbols[f]; number++) begin
                llr_expected[symbols] = {1'b1, 1'b0, 7'(number)};
                symbols++;
            end
            frame_byte_end[f] = symbols;
        end
        case_bytes = symbols;
    endtask

    // LLR bus
    typedef enum int {LLR_QUIET, LLR_COMPARE, LLR_ANY} llr_mode_t;
    llr_mode_t llr_mode = LLR_QUIET;
    int byte_index = 0;
    real last_byte_time = 0.0;
    event byte_taken;
    int byte_waiters = 0;

    // edge times
    real clk_rise_time = 0.0;
    real clk_fall_time = 0.0;
    real rst_rise_time = 0.0;
    real rst_fall_time = 0.0;
    real sclk_rise_time = 0.0;
    real cs_rise_time = 0.0;
    logic llr_clk_at_rise = 1'b0;

    // llr_clk changes only on a falling clk edge, and the host takes a byte on its rising edge
    always @(llr_clk) begin
        if (checks_on && rst_n && (clk !== 1'b0 || $realtime - clk_rise_time < clk_period / 2.0 - 0.002)) begin
            fail("llr_clk changed away from a falling clk edge");
        end
        if (llr_clk === 1'b1 && checks_on && rst_n) begin
            if (!llr_valid) begin
                if (llr_sos !== 1'b0 || llr_data !== 8'h00) begin
                    fail($sformatf("llr_sos %b and llr_data %02x while llr_valid is low", llr_sos, llr_data));
                end
            end else begin
                last_byte_time = $realtime;
                if (llr_mode == LLR_QUIET) begin
                    fail($sformatf("LLR byte %03x where no byte may appear", {llr_sos, llr_data}));
                end else if (llr_mode == LLR_COMPARE) begin
                    if (byte_index >= case_bytes) begin
                        fail($sformatf("%s: LLR byte %03x after the %0d expected bytes", case_name,
                                       {llr_sos, llr_data}, case_bytes));
                    end else if ({llr_sos, llr_data} !== llr_expected[byte_index]) begin
                        fail($sformatf("%s: LLR byte %0d is %03x, expected %03x (bit 8 is llr_sos)", case_name,
                                       byte_index, {llr_sos, llr_data}, llr_expected[byte_index]));
                    end
                    byte_index++;
                    if (byte_waiters > 0) begin
                        -> byte_taken;
                    end
                end
            end
        end
    end

    // The reset check shares the edge processes, because each process on its own edge costs the
    // simulator a trigger.
    always @(posedge clk) begin
        clk_rise_time = $realtime;
        if (checks_on && !rst_n && $realtime > rst_fall_time) begin
            check_reset_outputs();
        end
    end

    always @(negedge clk) begin
        clk_fall_time = $realtime;
        if (checks_on && !rst_n && $realtime > rst_fall_time) begin
            check_reset_outputs();
        end
    end

    // A change of rst_n that meets a clk edge reaches the chip and the edge monitors in either
    // order, so its time is taken where the bench drives it, not by a process of its own.
    function automatic void drive_reset(logic level);
        rst_n = level;
        if (level) begin
            rst_rise_time = $realtime;
        end else begin
            rst_fall_time = $realtime;
        end
    endfunction

    // llr_clk toggles on every falling clk edge while out of reset
    always @(posedge clk) begin
        if (checks_on && rst_n && $realtime - rst_rise_time > 6.0 * clk_period) begin
            if (llr_clk === llr_clk_at_rise || $isunknown(llr_clk)) begin
                fail("llr_clk missed a falling clk edge");
            end
        end
        llr_clk_at_rise = llr_clk;
    end

    // LLR outputs change on the clk edge before llr_clk falls, or at once when reset, and in test
    // mode on every rising clk edge
    bit test_window = 1'b0;
    int test_changes = 0;
    real valid_fall_time = 0.0;
    logic valid_before = 1'b0;

    always @(llr_data or llr_valid or llr_sos) begin
        if (valid_before === 1'b1 && llr_valid === 1'b0) begin
            valid_fall_time = $realtime;
        end
        valid_before = llr_valid;
        if (test_window) begin
            test_changes++;
            if (clk !== 1'b1 || $realtime != clk_rise_time) begin
                fail("LLR bus changed away from a rising clk edge in test mode");
            end
        end
        if (checks_on && rst_n && !test_mode) begin
            if (clk !== 1'b1 || llr_clk !== 1'b1 || $realtime - clk_fall_time < clk_period / 2.0 - 0.002) begin
                fail($sformatf("LLR bus changed away from its launch edge (llr_clk %b)", llr_clk));
            end
        end
    end

    // outputs in reset
    task automatic check_reset_outputs();
        if (llr_clk !== 1'b0) begin
            fail("llr_clk high in reset");
        end
        if (llr_valid !== 1'b0 || llr_sos !== 1'b0 || llr_data !== 8'h00) begin
            fail($sformatf("LLR bus not idle in reset (valid %b sos %b data %02x)", llr_valid, llr_sos, llr_data));
        end
        if (spi_miso !== 1'b0) begin
            fail("spi_miso high in reset");
        end
        if (irq !== 1'b0) begin
            fail("irq high in reset");
        end
    endtask

    // scan_in toggles at random and must change nothing
    always begin
        #(97.0);
        scan_in = 4'($urandom);
    end

    // scan_out stays low outside shift mode
    always @(posedge clk) begin
        if (checks_on && scan_out !== 4'h0) begin
            fail($sformatf("scan_out is %b outside shift mode", scan_out));
        end
    end

    // spi_miso low while chip select is high, and launched only on rising spi_sclk edges
    always @(posedge clk) begin
        if (checks_on && !test_mode && spi_cs_n && spi_miso !== 1'b0) begin
            fail("spi_miso high while spi_cs_n is high");
        end
    end

    always @(spi_miso) begin
        if (checks_on && rst_n && !test_mode) begin
            if (spi_cs_n) begin
                if (spi_miso !== 1'b0) begin
                    fail("spi_miso rose while spi_cs_n is high");
                end
            end else if (spi_sclk !== 1'b1 || $realtime != sclk_rise_time) begin
                fail("spi_miso changed away from a rising spi_sclk edge");
            end
        end
    end

    // irq is low while IRQ_ENABLE is clear, and falls only after a clear, a reset or a CTRL write
    bit irq_enable = 1'b0;
    real irq_settle_until = 0.0;

    always @(posedge clk) begin
        if (checks_on && rst_n && !irq_enable && $realtime > irq_settle_until && irq !== 1'b0) begin
            fail("irq high with IRQ_ENABLE clear");
        end
    end

    // irq rises one cycle after its source, so its edges time the chip's events to the cycle
    real irq_rise_time = 0.0;

    always @(irq) begin
        if (irq === 1'b1) begin
            irq_rise_time = $realtime;
        end else if (checks_on && rst_n && $realtime > irq_settle_until) begin
            fail("irq fell with no clear, reset or IRQ_ENABLE write");
        end
    end

    // SPI host
    real spi_high_ns = CS_HIGH_MIN_NS;
    real cs_to_edge_ns = SPI_HALF_NS;

    int          spi_request_length;
    logic [47:0] spi_request_out;
    logic [47:0] spi_request_in;
    real         spi_request_tail;
    int          spi_request_edges;
    bit          spi_busy = 1'b0;
    event        spi_go;
    event        spi_done;

    // Sends edges rising spi_sclk edges of the first length bits, MSB first. The host samples
    // spi_miso just before each rising edge. The first edge comes cs_to_edge_ns after chip select
    // falls, and chip select rises cs_tail after the last edge.
    task automatic spi_shift(input int length, input logic [47:0] out_bits, output logic [47:0] in_bits,
                             input real cs_tail, input int edges);
        while (spi_busy) begin
            @(spi_done);
        end
        spi_busy = 1'b1;
        spi_request_length = length;
        spi_request_out = out_bits;
        spi_request_tail = cs_tail;
        spi_request_edges = edges;
        -> spi_go;
        @(spi_done);
        in_bits = spi_request_in;
    endtask

    // One process drives every transfer. Verilator inlines each call of a task with delays, and
    // with the transfer written out at every call the bench took over half an hour to compile.
    initial begin : spi_driver
        forever begin
            @(spi_go);
            spi_request_in = '0;
            spi_mosi = (spi_request_length > 0) ? spi_request_out[spi_request_length - 1] : 1'b0;
            spi_cs_n = 1'b0;
            for (int i = 0; i < spi_request_edges; i++) begin
                spi_mosi = (i < spi_request_length) ? spi_request_out[spi_request_length - 1 - i] : 1'($urandom);
                #((i == 0) ? cs_to_edge_ns : SPI_HALF_NS);
                if (i < spi_request_length) begin
                    spi_request_in[spi_request_length - 1 - i] = spi_miso;
                end
                sclk_rise_time = $realtime;
                spi_sclk = 1'b1;
                if (i < spi_request_edges - 1) begin
                    #(SPI_HALF_NS);
                    spi_sclk = 1'b0;
                end
            end
            if (spi_request_tail < SPI_HALF_NS) begin
                wait_ns(spi_request_tail);
                spi_cs_n = 1'b1;
                cs_rise_time = $realtime;
                wait_ns(SPI_HALF_NS - spi_request_tail);
                spi_sclk = 1'b0;
            end else begin
                #(SPI_HALF_NS);
                spi_sclk = 1'b0;
                wait_ns(spi_request_tail - SPI_HALF_NS);
                spi_cs_n = 1'b1;
                cs_rise_time = $realtime;
            end
            spi_mosi = 1'($urandom);
            #(spi_high_ns);
            spi_busy = 1'b0;
            -> spi_done;
        end
    end

    // spi_sclk pulses for another device on the bus, with our chip select high
    task automatic other_device(int edges);
        for (int i = 0; i < edges; i++) begin
            spi_mosi = 1'($urandom);
            #(SPI_HALF_NS);
            spi_sclk = 1'b1;
            #(SPI_HALF_NS);
            spi_sclk = 1'b0;
        end
        #(spi_high_ns);
    endtask

    // The bits that the chip ignores (command 5:0, tone address 15:12, register address 15:8) go out random.
    function automatic logic [15:0] wire_address(bit tone, logic [15:0] address);
        return tone ? {4'($urandom), address[11:0]} : {8'($urandom), address[7:0]};
    endfunction

    task automatic spi_write(bit tone, logic [15:0] address, logic [15:0] data, real cs_tail = SPI_HALF_NS,
                             int edges = 40);
        logic [47:0] unused;
        spi_shift(40, {8'h00, 1'b0, tone, 6'($urandom), wire_address(tone, address), data}, unused, cs_tail, edges);
    endtask

    task automatic spi_read(bit tone, logic [15:0] address, output logic [15:0] data);
        logic [47:0] in_bits;
        spi_shift(48, {1'b1, tone, 6'($urandom), wire_address(tone, address), 8'($urandom), 16'($urandom)},
                  in_bits, SPI_HALF_NS, 48);
        data = in_bits[15:0];
    endtask

    // register model
    logic [15:0] reg_model [0:REG_LAST];
    bit rx_enable = 1'b0;
    int frames_counted = 0;
    int symbols_counted = 0;
    int symbol_cycles_max = 0;

    // from an accepted MBIST_START until MBIST_DONE is cleared or rst_n
    bit mbist_started = 1'b0;

    function automatic logic [15:0] reset_value(int address);
        case (address)
            REG_CHIP_ID: return 16'h504C;
            REG_GUARD: return 16'd264;
            REG_FRAME_SYMBOLS: return 16'd16;
            REG_IMP_LEVEL: return 16'd2047;
            REG_IMP_COUNT: return 16'd8;
            REG_SYNC_ENERGY_MIN: return 16'd64;
            REG_ERASE_THR: return 16'd4096;
            'h0A: return 16'd2189;
            'h0B: return 16'd1094;
            'h0C: return 16'd436;
            'h0D: return 16'd245;
            'h0E: return 16'd123;
            'h0F: return 16'd62;
            'h10: return 16'd31;
            'h11: return 16'd15;
            default: return 16'h0000;
        endcase
    endfunction

    function automatic logic [15:0] config_mask(int address);
        case (address)
            REG_GUARD: return 16'h07FF;
            REG_FRAME_SYMBOLS: return 16'h00FF;
            REG_IMP_LEVEL: return 16'h0FFF;
            REG_IMP_COUNT: return 16'h03FF;
            REG_SYNC_ENERGY_MIN, REG_ERASE_THR, 'h0A, 'h0B, 'h0C, 'h0D, 'h0E, 'h0F, 'h10, 'h11: return 16'hFFFF;
            default: return 16'h0000;
        endcase
    endfunction

    function automatic bit is_config(int address);
        return address >= REG_GUARD && address <= REG_TONE_THR8;
    endfunction

    function automatic bit is_static(int address);
        return address == REG_IMP_LEVEL || address == REG_SYNC_ENERGY_MIN;
    endfunction

    // CTRL bit 3 reads MAP_COMMIT or the request that a detected frame holds until its copy has
    // ended. The working thresholds are the holding registers as the last detection with
    // THR_COMMIT found them.
    bit map_commit = 1'b1;
    bit commit_held = 1'b0;
    bit thr_commit = 1'b1;
    logic [15:0] working [REG_ERASE_THR:REG_TONE_THR8];

    // map 0 as the host has written it since the last rst_n or restart, refused writes aside
    logic [3:0] map0_written [0:511];

    function automatic void model_reset();
        for (int address = 0; address <= REG_LAST; address++) begin
            reg_model[address] = reset_value(address);
        end
        for (int address = REG_ERASE_THR; address <= REG_TONE_THR8; address++) begin
            working[address] = reset_value(address);
        end
        rx_enable = 1'b0;
        irq_enable = 1'b0;
        map_commit = 1'b1;
        commit_held = 1'b0;
        thr_commit = 1'b1;
        map0_written = '{default: 4'h0};
        frames_counted = 0;
        symbols_counted = 0;
        mbist_started = 1'b0;
    endfunction

    function automatic void model_detection();
        frames_counted++;
        commit_held = map_commit;
        map_commit = 1'b0;
        if (thr_commit) begin
            for (int address = REG_ERASE_THR; address <= REG_TONE_THR8; address++) begin
                working[address] = reg_model[address];
            end
            thr_commit = 1'b0;
        end
    endfunction

    // a frame dropped before the load of its second estimation symbol hands its request back
    function automatic void model_drop_before_copy();
        map_commit |= commit_held;
        commit_held = 1'b0;
    endfunction

    function automatic void model_copy_end();
        commit_held = 1'b0;
    endfunction

    // the CTRL bits that a host keeps in a write that starts something
    function automatic logic [15:0] ctrl_kept();
        return (rx_enable ? RX_ENABLE : 16'h0) | (irq_enable ? IRQ_ENABLE : 16'h0);
    endfunction

    function automatic logic [15:0] ctrl_expected();
        return ctrl_kept() | ((map_commit || commit_held) ? MAP_COMMIT : 16'h0) | (thr_commit ? THR_COMMIT : 16'h0);
    endfunction

    // register write as the model sees it; static registers refuse it while the receiver is enabled,
    // and a restart sets both commits like rst_n and ends a copy
    function automatic void model_write(int address, logic [15:0] data);
        logic [15:0] value;
        if (address == REG_CTRL) begin
            rx_enable = data[0];
            irq_enable = data[4];
            if (data[1]) begin
                commit_held = 1'b0;
                map0_written = '{default: 4'h0};
            end
            if (data[1] || data[3]) begin
                map_commit = 1'b1;
            end
            if (data[1] || data[5]) begin
                thr_commit = 1'b1;
            end
            return;
        end
        if (!is_config(address)) begin
            return;
        end
        if (is_static(address) && rx_enable) begin
            return;
        end
        value = data & config_mask(address);
        if (address == REG_GUARD && value < 16'd264) begin
            value = 16'd264;
        end
        if (address == REG_FRAME_SYMBOLS && value == 16'd0) begin
            value = 16'd1;
        end
        reg_model[address] = value;
    endfunction

    task automatic reg_write(int address, logic [15:0] data, real cs_tail = SPI_HALF_NS);
        if (address == REG_CTRL || address == REG_STATUS) begin
            irq_settle_until = $realtime + 40 * 2 * SPI_HALF_NS + cs_tail + 40.0 * clk_period;
        end
        spi_write(1'b0, 16'(address), data, cs_tail);
        model_write(address, data);
        if (address == REG_STATUS && (data & MBIST_DONE) != 16'h0) begin
            mbist_started = 1'b0;
        end
    endtask

    task automatic reg_read(int address, output logic [15:0] data);
        spi_read(1'b0, 16'(address), data);
    endtask

    task automatic reg_expect(int address, logic [15:0] expected, string what);
        logic [15:0] value;
        reg_read(address, value);
        if (value !== expected) begin
            fail($sformatf("register %02x reads %04x, expected %04x (%s)", address, value, expected, what));
        end
    endtask

    // STATUS, with irq checked against what it shows
    task automatic read_status(output logic [15:0] value);
        logic irq_before;
        real start;
        bit expected;
        irq_before = irq;
        start = $realtime;
        reg_read(REG_STATUS, value);
        expected = irq_enable && (value & IRQ_SOURCES) != 16'h0;
        if (start > irq_settle_until && rst_n) begin
            if (expected && irq !== 1'b1) begin
                fail($sformatf("STATUS %04x shows an interrupt source with IRQ_ENABLE set, but irq is low", value));
            end
            if (!expected && irq_before === 1'b1) begin
                fail($sformatf("irq was high before a STATUS read of %04x", value));
            end
        end
        if (mbist_started && (value & (MBIST_BUSY | MBIST_DONE)) == 16'h0) begin
            fail($sformatf("STATUS %04x after MBIST_START shows neither MBIST_BUSY nor MBIST_DONE", value));
        end
    endtask

    task automatic status_expect(logic [15:0] set_bits, logic [15:0] clear_bits, string what);
        logic [15:0] value;
        read_status(value);
        if ((value & set_bits) != set_bits || (value & clear_bits) != 16'h0) begin
            fail($sformatf("STATUS reads %04x, needs %04x set and %04x clear (%s)", value, set_bits, clear_bits, what));
        end
    endtask

    task automatic clear_sticky(logic [15:0] bits);
        reg_write(REG_STATUS, bits);
        status_expect(16'h0, bits, "after the write-1-to-clear");
    endtask

    task automatic wait_status(logic [15:0] mask, logic [15:0] expected, int limit_cycles, string what);
        logic [15:0] value;
        real limit;
        limit = $realtime + limit_cycles * clk_period;
        forever begin
            read_status(value);
            if ((value & mask) == expected) begin
                break;
            end
            if ($realtime > limit) begin
                fail($sformatf("STATUS still %04x after %0d cycles (%s)", value, limit_cycles, what));
            end
        end
    endtask

    task automatic wait_clear_done(string what);
        wait_status(CLEAR_BUSY, 16'h0, CLEAR_LIMIT_CYCLES + 600, what);
    endtask

    task automatic check_ctrl(string what);
        reg_expect(REG_CTRL, ctrl_expected(), what);
    endtask

    // every register against the model, with STATUS idle
    task automatic check_all_registers(string what);
        logic [15:0] value;
        for (int address = 0; address <= REG_LAST; address++) begin
            if (address == REG_STATUS) begin
                status_expect(CHAIN_IDLE, CLEAR_BUSY | RX_ACTIVE | MBIST_BUSY | STICKY | NEED_RESTART | STATUS_UNUSED, what);
            end else if (address == REG_CTRL) begin
                check_ctrl(what);
            end else if (address == REG_FRAME_COUNT) begin
                reg_expect(address, 16'(frames_counted), what);
            end else if (address == REG_SYMBOL_COUNT) begin
                reg_expect(address, 16'(symbols_counted), what);
            end else if (address == REG_SYMBOL_CYCLES) begin
                reg_read(address, value);
                if (frames_counted == 0 && value != 16'h0) begin
                    fail($sformatf("SYMBOL_CYCLES reads %0d before any frame (%s)", value, what));
                end
            end else begin
                reg_expect(address, reg_model[address], what);
            end
        end
    endtask

    // tone state
    function automatic logic [15:0] tone_address(int field, int tone);
        return {4'h0, 3'(field), 9'(tone)};
    endfunction

    task automatic tone_write(int field, int tone, logic [15:0] data, real cs_tail = SPI_HALF_NS);
        spi_write(1'b1, tone_address(field, tone), data, cs_tail);
        if (field == FIELD_MAP0) begin
            map0_written[tone] = (data[3:0] > 4'd8) ? 4'd8 : data[3:0];
        end
    endtask

    task automatic tone_read(int field, int tone, output logic [15:0] data);
        spi_read(1'b1, tone_address(field, tone), data);
    endtask

    function automatic logic [15:0] state_field(int frame, int field, int tone);
        int index;
        index = (frame - 1) * 512 + tone;
        case (field)
            FIELD_MAP1: return {12'h0, expected_map1[index]};
            FIELD_SUM_LOW: return {3'h0, expected_sum[index][12:0]};
            FIELD_SUM_HIGH: return {3'h0, expected_sum[index][25:13]};
            FIELD_COUNT: return {7'h0, expected_count[index]};
            default: return {12'h0, case_map0[tone]};
        endcase
    endfunction

    task automatic tone_expect(int field, int tone, logic [15:0] expected, string what);
        logic [15:0] value;
        tone_read(field, tone, value);
        if (value !== expected) begin
            fail($sformatf("tone %0d field %0d reads %04x, expected %04x (%s)", tone, field, value, expected, what));
        end
    endtask

    // Map 1 of every map_stride-th tone, the sums and counts of every sum_stride-th tone and of every
    // erased one, and all fields of the tones at the edges of the active band and of two tones that
    // a case is about.
    int map_stride = 1;
    int sum_stride = 8;
    bit read_erased = 1'b1;
    int tone_of_interest [2] = '{0, 0};

    task automatic compare_state(int frame);
        for (int tone = 0; tone < 512; tone++) begin
            bit edge_tone;
            bit active;
            edge_tone = tone == 0 || tone == TONE_FIRST - 1 || tone == TONE_FIRST || tone == TONE_LAST
                        || tone == TONE_LAST + 1 || tone == 511 || tone == tone_of_interest[0]
                        || tone == tone_of_interest[1];
            active = tone >= TONE_FIRST && tone <= TONE_LAST;
            if (edge_tone || (active && (tone - TONE_FIRST) % map_stride == 0)) begin
                tone_expect(FIELD_MAP1, tone, state_field(frame, FIELD_MAP1, tone),
                            $sformatf("%s map 1 after frame %0d", case_name, frame));
            end
            if (edge_tone || (active && ((tone - TONE_FIRST) % sum_stride == 0
                                         || (read_erased && expected_count[(frame - 1) * 512 + tone] != 0)))) begin
                for (int field = FIELD_SUM_LOW; field <= FIELD_COUNT; field++) begin
                    tone_expect(field, tone, state_field(frame, field, tone),
                                $sformatf("%s state after frame %0d", case_name, frame));
                end
            end
        end
    endtask

    // case programming
    task automatic program_registers();
        for (int index = 0; index < case_reg_count; index++) begin
            reg_write(int'(case_regs[index][23:16]), case_regs[index][15:0]);
        end
    endtask

    task automatic program_map0();
        for (int tone = TONE_FIRST; tone <= TONE_LAST; tone++) begin
            tone_write(FIELD_MAP0, tone, {12'h0, case_map0[tone]});
        end
    endtask

    // ERASE_THR and TONE_THR1 to TONE_THR8, in address order, into the holding registers
    task automatic write_thresholds(int values [9]);
        for (int index = 0; index < 9; index++) begin
            reg_write(REG_ERASE_THR + index, 16'(values[index]));
        end
    endtask

    task automatic write_case_thresholds();
        for (int index = 0; index < case_reg_count; index++) begin
            int address;
            address = int'(case_regs[index][23:16]);
            if (address >= REG_ERASE_THR && address <= REG_TONE_THR8) begin
                reg_write(address, case_regs[index][15:0]);
            end
        end
    endtask

    task automatic enable(bit commit);
        reg_write(REG_CTRL, (case_enable & ~MAP_COMMIT) | IRQ_ENABLE | (commit ? MAP_COMMIT : 16'h0));
    endtask

    task automatic perform_action(int index);
        logic [63:0] action;
        action = case_actions[index];
        if (action[39:32] == 8'h00) begin
            if (int'(action[31:16]) == REG_CTRL) begin
                reg_write(REG_CTRL, action[15:0] | (irq_enable ? IRQ_ENABLE : 16'h0));
            end else begin
                reg_write(int'(action[31:16]), action[15:0]);
            end
        end else begin
            tone_write(int'(action[27:25]), int'(action[24:16]), action[15:0]);
        end
    endtask

    task automatic set_adc_period(real period);
        adc_period = period;
        @(posedge adc_clk);
    endtask

    // Per-frame checks once its last byte has left. A test that has cleared FRAME_DONE itself sets
    // frame_done_taken, and one that needs both done bits left set sets frame_done_kept.
    bit frame_done_taken = 1'b0;
    bit frame_done_kept = 1'b0;

    task automatic frame_status(int frame);
        logic [15:0] value;
        logic [15:0] done;
        wait_ns(2000.0);
        done = frame_done_taken ? LLR_DONE : FRAME_DONE | LLR_DONE;
        frame_done_taken = 1'b0;
        status_expect(done, FIFO_OVERFLOW | MBIST_BUSY | CLEAR_BUSY,
                      $sformatf("%s frame %0d done", case_name, frame));
        reg_expect(REG_FRAME_COUNT, 16'(frames_counted), "FRAME_COUNT");
        reg_expect(REG_SYMBOL_COUNT, 16'(symbols_counted), "SYMBOL_COUNT");
        reg_read(REG_SYMBOL_CYCLES, value);
        if (value == 16'h0 || int'(value) > CHAIN_BUDGET) begin
            fail($sformatf("SYMBOL_CYCLES reads %0d after frame %0d of %s", value, frame, case_name));
        end
        if (int'(value) > symbol_cycles_max) begin
            symbol_cycles_max = int'(value);
        end
        if (!frame_done_kept) begin
            clear_sticky(FRAME_DONE | LLR_DONE);
        end
    endtask

    // A preamble begins 640 + W/2 samples before its frame start, at most 688 at any window.
    localparam int PREAMBLE_LEAD_MAX = 688;

    function automatic bit overlaps_next(int frame);
        return frame < case_frames
               && frame_start[frame + 1] - PREAMBLE_LEAD_MAX <= frame_last_window[frame] + 1023;
    endfunction

    // Plays the loaded case from sample first, up to sample last if that is given, and compares its
    // bytes and, when asked, its state.
    // Between frames the ADC pins hold zeros while we read the state, which the correlator and
    // the frame search see as more of the gap that is there already.
    bit   play_with_state;
    int   play_first;
    event play_go;
    event play_done;

    task automatic play_case(bit with_state, int first = 0, int last = 0);
        // The stream starts here, in the caller, because a branch forked beside the case
        // waits on it at once.
        start_stream(first, (last > 0) ? last : case_samples);
        play_with_state = with_state;
        play_first = first;
        -> play_go;
        @(play_done);
    endtask

    // the case player runs as a process of its own, for the same reason as the SPI driver
    initial begin : case_player
        int next_action;
        real deadline;
        int last_sample;

        forever begin
            @(play_go);
            byte_index = frame_byte_end[0];
            llr_mode = LLR_COMPARE;
            next_action = 0;
            while (next_action < case_action_count && int'(case_actions[next_action][63:40]) < play_first) begin
                next_action++;
            end

            for (int frame = 1; frame <= case_frames; frame++) begin
                bit detected;
                deadline = 0.0;
                detected = 1'b0;
                last_sample = frame_last_window[frame] + 1023;
                while (byte_index < frame_byte_end[frame]) begin
                    if (!detected && stream_index > frame_first_window[frame]) begin
                        model_detection();
                        detected = 1'b1;
                        if (frame > 1 && overlaps_next(frame - 1)) begin
                            reg_expect(REG_FRAME_COUNT, 16'(frames_counted),
                                       $sformatf("FRAME_COUNT with %s frame %0d detected", case_name, frame));
                        end
                    end
                    if (next_action < case_action_count && stream_index > int'(case_actions[next_action][63:40])) begin
                        perform_action(next_action);
                        next_action++;
                    end else begin
                        #(200.0);
                    end
                    if (deadline == 0.0 && (stream_index > last_sample + 1 || stream_index >= stream_end)) begin
                        deadline = $realtime + 25000.0 * clk_period;
                    end
                    if (deadline != 0.0 && $realtime > deadline) begin
                        fail($sformatf("%s frame %0d: %0d of its bytes up to %0d arrived", case_name, frame,
                                       byte_index, frame_byte_end[frame]));
                    end
                end

                if (!detected) begin
                    model_detection();
                end
                model_copy_end();
                symbols_counted += frame_symbols[frame];

                // The next frame is on the pins already when its preamble begins inside this
                // frame's last window, so we don't pause there. This frame's state is never read,
                // and its counters are read after the next frame.
                if (overlaps_next(frame)) begin
                    continue;
                end
                if (frame < case_frames) begin
                    stream_pause = 1'b1;
                    if (frame_kept[frame] >= 0 && stream_index >= frame_kept[frame]) begin
                        fail($sformatf("%s frame %0d: its state was overwritten before the bench could pause", case_name, frame));
                    end
                end
                frame_status(frame);
                if (play_with_state) begin
                    compare_state(frame);
                end
                stream_pause = 1'b0;
            end

            while (next_action < case_action_count) begin
                while (stream_index <= int'(case_actions[next_action][63:40]) && stream_index < stream_end) begin
                    wait_stream_moved();
                end
                perform_action(next_action);
                next_action++;
            end
            wait_stream_end();
            wait_ns(20000.0);
            if (byte_index != case_bytes) begin
                fail($sformatf("%s: %0d of %0d bytes", case_name, byte_index, case_bytes));
            end
            llr_mode = LLR_QUIET;
            -> play_done;
        end
    end

    // reset
    task automatic apply_reset(real low = RESET_MIN_NS);
        drive_reset(1'b0);
        llr_mode = LLR_QUIET;
        #0.01;
        checks_on = 1'b1;
        check_reset_outputs();
        wait_ns(low - 0.01);
        drive_reset(1'b1);
        model_reset();
    endtask

    // first SPI access waits until the clk side has seen chip select high
    task automatic reset_and_wait(real low = RESET_MIN_NS);
        apply_reset(low);
        wait_ns(150.0);
    endtask

    task automatic bring_up();
        reset_and_wait();
        wait_clear_done("after rst_n");
    endtask

    // chain steps of symbol (1 and 2 are the estimation symbols), in clk cycles after its last sample
    // reaches the FIFO
    localparam int STEP_LOAD = 100;
    localparam int STEP_FFT = 1400;
    localparam int STEP_TONE = 2900;
    localparam int STEP_STREAM = 4600;

    // the guard of the next symbol, once the load is over, in either backtoback case, since both
    // put as many samples into a cycle at their own clk period
    localparam int STEP_SKIP = 550;

    // A sample reaches the FIFO this many samples after it is captured, since it waits in the
    // correlator's delay line until its frame-start flag is decided.
    localparam int FIFO_DELAY = 97;

    function automatic int window_end(int frame, int symbol);
        return frame_first_window[frame] + (symbol - 1) * (frame_guard[frame] + 1024) + 1023;
    endfunction

    // Starts a transfer so that its request reaches clk about offset cycles after the last sample
    // of the symbol's window. A write is taken after its last bit, a read after its address.
    task automatic aim_access(int frame, int symbol, int offset, bit is_write, output real target);
        real advance;
        wait_captured(window_end(frame, symbol) + FIFO_DELAY - 200);
        target = capture_time(window_end(frame, symbol) + FIFO_DELAY) + offset * clk_period;
        advance = is_write ? (40 * 2 * SPI_HALF_NS) : (24 * 2 * SPI_HALF_NS - SPI_HALF_NS);
        if ($realtime > target - advance) begin
            fail($sformatf("bench could not aim an access at cycle %0d of symbol %0d", offset, symbol));
        end
        wait_until(target - advance);
    endtask

    // figures
    real data_start_time = 0.0;

    //------------------------------------------------------------------------------------------
    // runs

    task automatic start_case(string name);
        load_case(name);
        set_adc_period(case_adc_period);
        bring_up();
        program_registers();
        if (name == "short") begin
            // every sample impulse-flagged, with the test switched off
            reg_write(REG_IMP_LEVEL, 16'd0);
            reg_write(REG_IMP_COUNT, 16'd0);
        end
        program_map0();
        enable(1'b1);
        check_ctrl("after enable with MAP_COMMIT");
        wait_ns(1000.0);
    endtask

    task automatic run_case(string name, bit figures);
        int watch;

        start_case(name);
        if (figures) begin
            fork
                begin
                    watch = window_end(1, 3) + FIFO_DELAY;
                    wait_captured(watch);
                    data_start_time = capture_time(watch);
                end
            join_none
        end

        play_case(1'b1);
        if (case_action_count == 0) begin
            check_ctrl("MAP_COMMIT cleared by the copy");
        end

        if (figures) begin
            $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
            $display("FIGURE data_start_ns %0.0f", data_start_time);
            $display("FIGURE data_end_ns %0.0f", last_byte_time);
        end
    endtask

    // The backtoback run plays the case whose symbols come to the chain's budget at this clk
    // period, to within half a cycle, and fails for a period that has none.
    string backtoback_cases [2] = '{"backtoback", "backtoback130"};

    function automatic string backtoback_case();
        string chosen;
        int handle;
        string line;
        string key;
        int guard;
        real period;
        real cycles;

        chosen = "";
        foreach (backtoback_cases[index]) begin
            handle = $fopen({case_root, "/", backtoback_cases[index], "/info.txt"}, "r");
            if (handle == 0) begin
                fail($sformatf("cannot open %s/%s/info.txt", case_root, backtoback_cases[index]));
                return "";
            end
            guard = 0;
            period = 0.0;
            while (!$feof(handle)) begin
                line = "";
                void'($fgets(line, handle));
                key = "";
                void'($sscanf(line, "%s", key));
                if (key == "guard") begin
                    void'($sscanf(line, "guard %d", guard));
                end else if (key == "adc_period_ns") begin
                    void'($sscanf(line, "adc_period_ns %f", period));
                end
            end
            $fclose(handle);
            cycles = (guard + 1024) * period / clk_period;
            if (cycles > CHAIN_BUDGET - 0.5 && cycles < CHAIN_BUDGET + 0.5) begin
                if (chosen != "") begin
                    fail($sformatf("both %s and %s are at the chain's budget at %0.2f ns", chosen,
                                   backtoback_cases[index], clk_period));
                    return "";
                end
                chosen = backtoback_cases[index];
            end
        end
        if (chosen == "") begin
            fail($sformatf("no backtoback case has its symbols at %0d cycles of %0.2f ns (1,288 samples need %0.2f ns each)",
                           CHAIN_BUDGET, clk_period, CHAIN_BUDGET * clk_period / 1288.0));
        end
        return chosen;
    endfunction

    // Another case after the one played, without a reset. With the receiver disabled we write its
    // registers and the map 0 tones that differ, then enable it with both commits.
    task automatic play_next_case(string name);
        reg_write(REG_CTRL, IRQ_ENABLE);
        wait_ns(2000.0);
        load_case(name);
        set_adc_period(case_adc_period);
        program_registers();
        for (int tone = TONE_FIRST; tone <= TONE_LAST; tone++) begin
            if (case_map0[tone] != map0_written[tone]) begin
                tone_write(FIELD_MAP0, tone, {12'h0, case_map0[tone]});
            end
        end
        reg_write(REG_CTRL, case_enable | IRQ_ENABLE | MAP_COMMIT | THR_COMMIT);
        wait_ns(1000.0);
        play_case(1'b1);
        if (case_action_count == 0) begin
            check_ctrl($sformatf("%s: both commits taken", name));
        end
    endtask

    task automatic run_twoframes();
        start_case("twoframes");
        fork
            play_case(1'b1);
            thresholds_as_a_set();
        join
        // the notch case reads map 1 of every 4th tone, and the two notched tones in full
        read_erased = 1'b1;
        map_stride = 4;
        tone_of_interest = '{200, 330};
        play_next_case("notch");
    endtask

    // DR-35: the nine thresholds written so that the writes straddle the tone pass start of data
    // symbol 2 of frame 1, without THR_COMMIT, must leave frame 1 as the case says. THR_COMMIT is
    // then written, and nine more writes straddle the pass start of data symbol 4. Frame 1 still
    // keeps the set it took at its detection, and frame 2 takes the second set whole. That set
    // is all zeros, so frame 2 erases every tone in every symbol (count 4), has map 1 at 0
    // everywhere and sends LLRs of 0, while its sums are as the case says. The first set, all
    // ones, would have given map 1 of 8 and no erasures.
    task automatic thresholds_as_a_set();
        real target;

        for (int index = frame_byte_end[1]; index < frame_byte_end[2]; index++) begin
            if (!llr_expected[index][8]) begin
                llr_expected[index] = 9'h000;
            end
        end
        for (int tone = TONE_FIRST; tone <= TONE_LAST; tone++) begin
            expected_map1[512 + tone] = 4'h0;
            expected_count[512 + tone] = 9'h100 | 9'(frame_symbols[2]);
        end
        read_erased = 1'b0;

        aim_access(1, 4, STEP_FFT, 1'b1, target);
        model_copy_end();
        write_thresholds('{'hFFFF, 'hFFFF, 'hFFFF, 'hFFFF, 'hFFFF, 'hFFFF, 'hFFFF, 'hFFFF, 'hFFFF});
        check_ctrl("thresholds written in frame 1 without THR_COMMIT");
        aim_access(1, 6, STEP_FFT, 1'b1, target);
        reg_write(REG_CTRL, ctrl_kept() | THR_COMMIT);
        write_thresholds('{0, 0, 0, 0, 0, 0, 0, 0, 0});
        check_ctrl("THR_COMMIT written in frame 1");
    endtask

    // The frame's LLR_DONE is timed by irq. FRAME_DONE, set once the chain has finished the
    // last data symbol, is cleared while that symbol's bytes stream, so irq falls. LLR_DONE is set
    // at the clk edge that launches llr_valid low after the last byte, so irq must rise again one
    // cycle after llr_valid falls.
    task automatic llr_done_timing();
        logic [15:0] value;
        int cycles;

        wait_captured(window_end(case_frames, 2 + frame_symbols[case_frames]) + FIFO_DELAY);
        forever begin
            read_status(value);
            if ((value & FRAME_DONE) != 16'h0) begin
                break;
            end
            if (byte_index >= frame_byte_end[case_frames]) begin
                fail("the frame's last byte left before FRAME_DONE was read");
            end
        end
        if ((value & LLR_DONE) != 16'h0) begin
            fail($sformatf("STATUS %04x shows LLR_DONE while the last symbol streams", value));
        end
        reg_write(REG_STATUS, FRAME_DONE);
        status_expect(16'h0, FRAME_DONE | LLR_DONE, "FRAME_DONE cleared while the last symbol streams");
        if (byte_index >= frame_byte_end[case_frames] || irq !== 1'b0) begin
            fail("the bench could not clear FRAME_DONE before the frame's last byte");
        end
        frame_done_taken = 1'b1;

        byte_waiters++;
        while (byte_index < frame_byte_end[case_frames]) begin
            @(byte_taken);
        end
        byte_waiters--;
        wait_irq(last_byte_time, 40, "LLR_DONE", cycles);
        if (valid_fall_time < last_byte_time || irq_rise_time - valid_fall_time < 0.5 * clk_period
                || irq_rise_time - valid_fall_time > 1.5 * clk_period) begin
            fail($sformatf("irq rose %0.1f ns after llr_valid fell behind the last byte, expected one cycle",
                           irq_rise_time - valid_fall_time));
        end
    endtask

    // Map 0 staged as the case's, with tones gap_first to gap_last at 0 bits
    int gap_first = 0;
    int gap_last = -1;

    task automatic stage_gap(int first, int last);
        for (int tone = TONE_FIRST; tone <= TONE_LAST; tone++) begin
            bit was_gap;
            bit in_gap;
            was_gap = tone >= gap_first && tone <= gap_last;
            in_gap = tone >= first && tone <= last;
            if (was_gap != in_gap) begin
                tone_write(FIELD_MAP0, tone, in_gap ? 16'h0000 : {12'h0, case_map0[tone]});
            end
        end
        gap_first = first;
        gap_last = last;
    endtask

    // The case's bytes for a loading with tones first to last at 0 bits: their LLRs leave the
    // stream and the others move up, two to a byte, low nibble first.
    task automatic expect_gap(int first, int last);
        logic [3:0] nibbles [0:4095];
        int source;
        int target;
        int frame;
        int symbol;
        int count;
        int kept;
        int position;

        $readmemh(case_file("llr.hex"), llr_expected, 0, case_file_bytes - 1);
        count = 0;
        for (int tone = TONE_FIRST; tone <= TONE_LAST; tone++) begin
            count += int'(case_map0[tone]);
        end
        source = 0;
        target = 0;
        for (frame = 1; frame <= case_frames; frame++) begin
            for (symbol = 1; symbol <= frame_symbols[frame]; symbol++) begin
                if (!llr_expected[source][8]) begin
                    fail($sformatf("%s: no header at byte %0d", case_name, source));
                end
                llr_expected[target] = llr_expected[source];
                source++;
                target++;
                for (int index = 0; index < (count + 1) / 2; index++) begin
                    nibbles[2 * index] = llr_expected[source + index][3:0];
                    nibbles[2 * index + 1] = llr_expected[source + index][7:4];
                end
                source += (count + 1) / 2;
                kept = 0;
                position = 0;
                for (int tone = TONE_FIRST; tone <= TONE_LAST; tone++) begin
                    for (int bit_index = 0; bit_index < int'(case_map0[tone]); bit_index++) begin
                        if (tone < first || tone > last) begin
                            nibbles[kept] = nibbles[position];
                            kept++;
                        end
                        position++;
                    end
                end
                for (int index = 0; index < (kept + 1) / 2; index++) begin
                    llr_expected[target] = {1'b0, (2 * index + 1 < kept) ? nibbles[2 * index + 1] : 4'h0, nibbles[2 * index]};
                    target++;
                end
            end
            frame_byte_end[frame] = target;
        end
        if (source != case_file_bytes) begin
            fail($sformatf("%s: llr.hex has %0d bytes, the map 0 accounts for %0d", case_name, case_file_bytes, source));
        end
        case_bytes = target;
    endtask

    // Frame 1 of the case played until a CTRL write of data clears RX_ENABLE, offset cycles after
    // the window of symbol, or for symbol 0 in the preamble, before the detection. No byte may
    // appear, and the chain must go idle.
    task automatic cut_frame(int symbol, int offset, logic [15:0] data, string phase);
        real target;

        llr_mode = LLR_QUIET;
        start_stream(0, case_samples);
        if (symbol == 0) begin
            wait_captured(frame_start[1] - 300);
        end else begin
            aim_access(1, symbol, offset, 1'b1, target);
            model_detection();
            if (symbol < 2) begin
                model_drop_before_copy();
            end else begin
                model_copy_end();
            end
        end
        reg_write(REG_CTRL, data);
        wait_ns(25000.0);
        stream_on = 1'b0;
        reg_expect(REG_FRAME_COUNT, 16'(frames_counted), $sformatf("frame cut in the %s", phase));
        status_expect(CHAIN_IDLE, CLEAR_BUSY | RX_ACTIVE | FIFO_OVERFLOW | FRAME_DONE | LLR_DONE,
                      $sformatf("frame cut in the %s", phase));
        check_ctrl($sformatf("frame cut in the %s", phase));
    endtask

    // DR-32: CTRL bit 3 polled from before the detection, and the next map staged at its first 0.
    // That must come after the frame's copy, which is after its second estimation symbol's window
    // has been captured, so the frame runs with one map.
    task automatic stage_at_commit_end(int first, int last);
        logic [15:0] value;
        forever begin
            reg_read(REG_CTRL, value);
            if (!value[3]) begin
                break;
            end
            if (byte_index >= frame_byte_end[1]) begin
                fail("CTRL bit 3 still reads 1 after the frame's last byte");
            end
        end
        if (driven_index <= window_end(1, 2)) begin
            fail($sformatf("CTRL bit 3 fell with sample %0d, before the copy's symbol ends at %0d", driven_index,
                           window_end(1, 2)));
        end
        stage_gap(first, last);
    endtask

    // A second MAP_COMMIT written while the frame holds the first, in its first estimation symbol
    task automatic commit_while_held();
        real target;
        aim_access(1, 1, STEP_FFT, 1'b1, target);
        reg_write(REG_CTRL, ctrl_kept() | MAP_COMMIT);
    endtask

    // DR-31, DR-32 and every write of 1 to MAP_COMMIT giving one copy. Each map is the case's with
    // two tones at 0 bits, so the bytes show which one a frame uses, and how many copies there
    // were. RX_ENABLE is cleared in frame F1 before its detection, in its first estimation symbol
    // (before the load of the second), and during the copy, with and without a new MAP_COMMIT in
    // the same write. F2 is then enabled without a commit, with another map staged.
    task automatic map_commit_phases();
        int stream_end_sample;

        stream_end_sample = window_end(1, 2 + frame_symbols[1]) + 1600;

        // before the detection: the request stays, and F2 copies the map staged after the cut
        stage_gap(74, 75);
        reg_write(REG_CTRL, IRQ_ENABLE | RX_ENABLE | MAP_COMMIT);
        cut_frame(0, 0, IRQ_ENABLE, "preamble");
        stage_gap(76, 77);
        reg_write(REG_CTRL, IRQ_ENABLE | RX_ENABLE);
        expect_gap(76, 77);
        play_case(1'b0, 0, stream_end_sample);
        check_ctrl("copy after a cut before the detection");

        // after the detection, before the load of the copy's symbol: F1 hands its request back,
        // and F2 copies the map staged after the cut
        stage_gap(74, 75);
        reg_write(REG_CTRL, IRQ_ENABLE | RX_ENABLE | MAP_COMMIT);
        cut_frame(1, STEP_FFT, IRQ_ENABLE, "first estimation symbol");
        stage_gap(78, 79);
        reg_write(REG_CTRL, IRQ_ENABLE | RX_ENABLE);
        expect_gap(78, 79);
        play_case(1'b0, 0, stream_end_sample);
        check_ctrl("copy after a cut in the first estimation symbol");

        // during the copy: it completes, and F2 keeps its map
        stage_gap(74, 75);
        reg_write(REG_CTRL, IRQ_ENABLE | RX_ENABLE | MAP_COMMIT);
        cut_frame(2, STEP_TONE, IRQ_ENABLE, "copy");
        stage_gap(76, 77);
        reg_write(REG_CTRL, IRQ_ENABLE | RX_ENABLE);
        expect_gap(74, 75);
        play_case(1'b0, 0, stream_end_sample);
        check_ctrl("no copy after a cut in the copy");

        // during the copy, with MAP_COMMIT written again: F1 copies, and F2 copies once more
        stage_gap(78, 79);
        reg_write(REG_CTRL, IRQ_ENABLE | RX_ENABLE | MAP_COMMIT);
        cut_frame(2, STEP_TONE, IRQ_ENABLE | MAP_COMMIT, "copy, with MAP_COMMIT written again");
        stage_gap(76, 77);
        reg_write(REG_CTRL, IRQ_ENABLE | RX_ENABLE);
        expect_gap(76, 77);

        // and in F2, MAP_COMMIT written while the frame holds its request, so F3 copies again. The
        // host polls CTRL bit 3 through F3 and stages its next map at the first 0.
        fork
            play_case(1'b0, 0, stream_end_sample);
            commit_while_held();
        join
        check_ctrl("MAP_COMMIT written while a frame held its own");
        stage_gap(74, 75);
        expect_gap(74, 75);
        fork
            play_case(1'b0, 0, stream_end_sample);
            stage_at_commit_end(78, 79);
        join
        check_ctrl("copy of the request written during the frame before");
    endtask

    task automatic run_short();
        start_case("short");
        fork
            play_case(1'b1);
            llr_done_timing();
        join
        check_ctrl("MAP_COMMIT cleared by the copy");
        map_commit_phases();
    endtask

    // RX_ENABLE cleared offset cycles after the window of symbol has been captured. That symbol
    // is already in the chain (its load has begun), so it is finished and streamed, and the rest
    // of the frame is dropped. The receiver is enabled again afterwards for the next cut.
    // With mbist set, MBIST_START follows the clear at once and must be refused, because the chain
    // is still busy with the symbol.
    task automatic disable_mid_frame(int symbol, int offset, string step, bit mbist = 1'b0);
        real target;
        int header;
        int kept_bytes;

        header = 0;
        kept_bytes = case_bytes;
        for (int index = 0; index < case_bytes; index++) begin
            if (llr_expected[index][8]) begin
                header++;
                if (header == symbol - 1) begin
                    kept_bytes = index;
                end
            end
        end
        if (case_frames != 1 || frame_symbols[1] < symbol - 2) begin
            fail($sformatf("%s has too few data symbols to cut", case_name));
        end

        llr_mode = LLR_COMPARE;
        byte_index = 0;
        start_stream(0, case_samples);
        aim_access(1, symbol, offset, 1'b1, target);
        model_detection();
        model_copy_end();
        reg_write(REG_CTRL, IRQ_ENABLE);
        if (mbist) begin
            mbist_refused($sformatf("MBIST_START after RX_ENABLE cleared in the %s", step));
        end
        wait_ns(80000.0);
        stream_on = 1'b0;
        llr_mode = LLR_QUIET;
        if (byte_index != kept_bytes) begin
            fail($sformatf("RX_ENABLE cleared in the %s of symbol %0d let %0d bytes out, expected %0d", step,
                           symbol, byte_index, kept_bytes));
        end
        symbols_counted += symbol - 2;
        reg_expect(REG_FRAME_COUNT, 16'(frames_counted), $sformatf("frame cut in the %s", step));
        reg_expect(REG_SYMBOL_COUNT, 16'(symbols_counted), $sformatf("frame cut in the %s", step));
        status_expect(CHAIN_IDLE, CLEAR_BUSY | FIFO_OVERFLOW | RX_ACTIVE, $sformatf("idle after a cut in the %s", step));

        // the frame counts as done, and its LLRs as sent, only when the symbol finished was its last
        if (symbol == 2 + frame_symbols[1]) begin
            status_expect(FRAME_DONE | LLR_DONE, 16'h0, $sformatf("last symbol finished after a cut in the %s", step));
            clear_sticky(FRAME_DONE | LLR_DONE);
        end else begin
            status_expect(16'h0, FRAME_DONE | LLR_DONE, $sformatf("frame cut in the %s", step));
        end
        enable(1'b0);
        wait_ns(1000.0);
    endtask

    // MBIST_START must be refused while the receiver runs
    task automatic mbist_refused(string what);
        reg_write(REG_CTRL, ctrl_kept() | MBIST_START);
        status_expect(MBIST_REFUSED, MBIST_BUSY | MBIST_DONE, what);
        clear_sticky(MBIST_REFUSED);
    endtask

    // Targets each chain step of each symbol of frame 1 with a tone-state access (spi) or an
    // MBIST_START (mbist), while the frame plays on.
    task automatic chain_step_accesses(bit mbist);
        int symbols;
        int tone;
        logic [15:0] value;
        logic [15:0] final_value;
        real target;
        int offsets [4];

        // the expected reads below hold for a frame with one data symbol
        if (!mbist && frame_symbols[1] != 1) begin
            fail($sformatf("%s has %0d data symbols, the chain-step reads need one", case_name, frame_symbols[1]));
        end
        offsets = '{STEP_LOAD, STEP_FFT, STEP_TONE, STEP_STREAM};
        symbols = 2 + frame_symbols[1];
        for (int symbol = 1; symbol <= symbols; symbol++) begin
            for (int step = 0; step < 4; step++) begin
                if (step == 3 && symbol != symbols) begin
                    continue;
                end
                if (mbist) begin
                    aim_access(1, symbol, offsets[step], 1'b1, target);
                    mbist_refused($sformatf("MBIST_START in step %0d of symbol %0d", step, symbol));
                    continue;
                end

                // read map 1 and the sum of one tone
                tone = $urandom_range(TONE_LAST, TONE_FIRST);
                aim_access(1, symbol, offsets[step], 1'b0, target);
                tone_read((step % 2 == 0) ? FIELD_MAP1 : FIELD_SUM_LOW, tone, value);
                final_value = state_field(1, (step % 2 == 0) ? FIELD_MAP1 : FIELD_SUM_LOW, tone);
                if (value != 16'h0 && !(symbol == symbols && step >= 2 && value == final_value)) begin
                    fail($sformatf("tone %0d read %04x in step %0d of symbol %0d, expected 0 or %04x",
                                   tone, value, step, symbol, final_value));
                end
                note($sformatf("read of tone %0d aimed at cycle %0d of symbol %0d", tone, offsets[step], symbol));

                // write map 0, with its own value while the copy may still read it
                tone = $urandom_range(TONE_LAST, TONE_FIRST);
                value = (symbol > 2) ? {12'h0, 4'((case_map0[tone] + 1) % 9)} : {12'h0, case_map0[tone]};
                tone_write(FIELD_MAP0, tone, value);
                tone_expect(FIELD_MAP0, tone, value, $sformatf("map 0 written in step %0d of symbol %0d", step, symbol));
                case_map0[tone] = value[3:0];
            end

            // GUARD and FRAME_SYMBOLS written in mid-frame must wait for the next frame
            if (!mbist && symbol == 2) begin
                reg_write(REG_GUARD, reg_model[REG_GUARD] + 16'd37);
                reg_write(REG_FRAME_SYMBOLS, reg_model[REG_FRAME_SYMBOLS] + 16'd2);
            end
        end
    endtask

    task automatic run_spi();
        logic [15:0] value;
        logic [15:0] data;
        logic [15:0] patterns [5];
        int read_only [5] = '{REG_CHIP_ID, REG_MBIST_RESULT, REG_FRAME_COUNT, REG_SYMBOL_COUNT, REG_SYMBOL_CYCLES};
        int static_regs [2] = '{REG_IMP_LEVEL, REG_SYNC_ENERGY_MIN};
        int edge_tones [8] = '{0, 1, 73, 74, 300, 484, 485, 511};
        int unmapped [4] = '{'h15, 'h1F, 'h80, 'hFF};
        int tone;
        int address;
        int boundary;
        bit seen_refused;
        bit seen_taken;

        load_case("short");
        set_adc_period(case_adc_period);

        // tone state during the clear pass after rst_n
        reset_and_wait();
        tone_write(FIELD_MAP0, 200, 16'h0005);
        tone_expect(FIELD_MAP0, 200, NOT_READY, "read during the clear pass after rst_n");
        wait_clear_done("clear pass after rst_n");
        status_expect(TONE_WRITE_REFUSED, 16'h0, "tone write during the clear pass");
        clear_sticky(TONE_WRITE_REFUSED);
        tone_expect(FIELD_MAP0, 200, 16'h0000, "refused write left no trace");

        // reset values
        check_all_registers("reset values");

        // read-write behaviour
        for (address = REG_GUARD; address <= REG_TONE_THR8; address++) begin
            patterns = '{16'hFFFF, 16'h0000, 16'h5A5A, 16'hA5A5, reset_value(address)};
            foreach (patterns[index]) begin
                reg_write(address, patterns[index]);
                reg_expect(address, reg_model[address], $sformatf("after writing %04x", patterns[index]));
            end
        end
        reg_write(REG_GUARD, 16'd263);
        reg_expect(REG_GUARD, 16'd264, "GUARD below 264");
        reg_write(REG_GUARD, 16'd265);
        reg_expect(REG_GUARD, 16'd265, "odd GUARD");
        reg_write(REG_GUARD, 16'h0108);
        reg_write(REG_FRAME_SYMBOLS, 16'hFF00);
        reg_expect(REG_FRAME_SYMBOLS, 16'd1, "FRAME_SYMBOLS of 0");

        // read-only registers and addresses above 0x14 ignore writes
        foreach (read_only[index]) begin
            reg_write(read_only[index], 16'hFFFF);
            reg_expect(read_only[index], reset_value(read_only[index]), "read-only after a write");
        end
        foreach (unmapped[index]) begin
            reg_write(unmapped[index], 16'hFFFF);
            reg_expect(unmapped[index], 16'h0000, "address above 0x14");
        end

        // CTRL: unused bits, IRQ_ENABLE and RX_ENABLE, then STATUS with nothing to clear
        reg_write(REG_CTRL, 16'hFFE0);
        check_ctrl("unused CTRL bits");
        reg_write(REG_CTRL, IRQ_ENABLE | RX_ENABLE);
        check_ctrl("RX_ENABLE and IRQ_ENABLE");
        reg_write(REG_STATUS, 16'hFFFF);
        status_expect(16'h0, STICKY | CLEAR_BUSY | MBIST_BUSY | NEED_RESTART, "receiver enabled, nothing sticky");

        // static registers refuse writes while the receiver is enabled
        foreach (static_regs[index]) begin
            reg_write(static_regs[index], 16'h0123);
            reg_expect(static_regs[index], reg_model[static_regs[index]], "static register written while enabled");
            status_expect(CONFIG_REFUSED, 16'h0, "static register written while enabled");
            clear_sticky(CONFIG_REFUSED);
        end

        // MBIST_START while enabled
        mbist_refused("MBIST_START while enabled");

        // RESTART reads 0 and runs the clear pass
        reg_write(REG_CTRL, IRQ_ENABLE | RX_ENABLE | RESTART);
        status_expect(CLEAR_BUSY, 16'h0, "right after RESTART");
        check_ctrl("RESTART reads 0");
        wait_clear_done("RESTART");
        reg_write(REG_CTRL, 16'h0000);
        check_all_registers("after the register checks");

        // tone-state fields: map 0 is read-write in every tone and stores at most 8, the rest
        // ignore writes, and field codes 5 to 7 read 0
        foreach (edge_tones[index]) begin
            logic [15:0] stored;
            tone = edge_tones[index];
            data = {12'($urandom), 4'(index * 2 + 1)};
            stored = (data[3:0] > 4'd8) ? 16'd8 : {12'h0, data[3:0]};
            tone_write(FIELD_MAP0, tone, data);
            tone_expect(FIELD_MAP0, tone, stored, "map 0 read back");
            for (int field = FIELD_MAP1; field <= 7; field++) begin
                tone_write(field, tone, 16'hFFFF);
            end
            for (int field = FIELD_MAP1; field <= 7; field++) begin
                tone_expect(field, tone, 16'h0000, "read-only field after a write");
            end
            tone_expect(FIELD_MAP0, tone, stored, "map 0 after writes to other fields");
            tone_write(FIELD_MAP0, tone, 16'h0000);
        end

        // DR-1: chip select 1 ns and half a period after the last edge, at every clk phase
        for (int tail = 0; tail < 2; tail++) begin
            for (int phase = 0; phase < 9; phase++) begin
                @(posedge clk);
                wait_ns(phase);
                address = REG_ERASE_THR + phase % 9;
                data = 16'($urandom);
                reg_write(address, data, (tail != 0) ? SPI_HALF_NS : 1.0);
                other_device(8);
                reg_expect(address, reg_model[address], $sformatf("DR-1 register write, tail %0d, phase %0d ns", tail, phase));
                @(posedge clk);
                wait_ns(phase);
                tone = $urandom_range(TONE_LAST, TONE_FIRST);
                data = 16'($urandom_range(8, 1));
                tone_write(FIELD_MAP0, tone, data, (tail != 0) ? SPI_HALF_NS : 1.0);
                other_device(8);
                tone_expect(FIELD_MAP0, tone, data, $sformatf("DR-1 tone write, tail %0d, phase %0d ns", tail, phase));
            end
        end

        // SPI framing: clocks after the last byte, and transfers cut by chip select
        reg_write(REG_TONE_THR1, 16'h0000);
        spi_write(1'b0, 16'(REG_TONE_THR1), 16'h1357, SPI_HALF_NS, 56);
        reg_model[REG_TONE_THR1] = 16'h1357;
        reg_expect(REG_TONE_THR1, 16'h1357, "write with sixteen extra clocks");
        for (int edges = 1; edges < 40; edges += 3) begin
            spi_write(1'b0, 16'(REG_TONE_THR1), 16'(edges), SPI_HALF_NS, edges);
            reg_expect(REG_TONE_THR1, 16'h1357, $sformatf("write cut after %0d clocks", edges));
        end

        // DR-5: rst_n released at every bit of a write, then one clean write
        for (int bit_index = 0; bit_index < 40; bit_index++) begin
            logic [47:0] miso_bits;
            drive_reset(1'b0);
            llr_mode = LLR_QUIET;
            wait_ns(RESET_MIN_NS);
            fork
                begin
                    wait_ns(SPI_HALF_NS + bit_index * 2 * SPI_HALF_NS - 10.0);
                    drive_reset(1'b1);
                end
            join_none
            spi_shift(48, {8'h00, 8'h00, 8'h00, 8'(REG_CTRL), 16'(IRQ_ENABLE | RX_ENABLE)}, miso_bits, SPI_HALF_NS, 40);
            model_reset();
            if (miso_bits != 48'h0) begin
                fail($sformatf("spi_miso toggled in a transfer that began in reset (release at bit %0d)", bit_index));
            end
            reg_write(REG_ERASE_THR, 16'(bit_index));
            reg_expect(REG_ERASE_THR, 16'(bit_index), $sformatf("clean write after rst_n released at bit %0d", bit_index));
            check_ctrl($sformatf("write cut by rst_n release at bit %0d", bit_index));
        end
        wait_clear_done("after the DR-5 resets");
        check_all_registers("after the DR-5 resets");

        // DR-2: reads and writes stepped over the end of a RESTART clear pass
        find_clear_end(boundary);
        note($sformatf("the clear pass reads ready from about %0d cycles after RESTART", boundary));
        seen_refused = 1'b0;
        seen_taken = 1'b0;
        for (int offset = boundary - 6; offset <= boundary + 6; offset++) begin
            bit taken;
            probe_after_restart(offset, 1'b1, taken);
            seen_refused |= !taken;
            seen_taken |= taken;
        end
        if (!seen_refused || !seen_taken) begin
            fail("the write sweep did not cross the end of the clear pass");
        end
        for (int offset = boundary - 3; offset <= boundary + 3; offset++) begin
            bit taken;
            probe_after_restart(offset, 1'b0, taken);
        end

        // a frame with tone-state accesses in every step of the chain
        program_registers();
        program_map0();
        enable(1'b1);
        check_ctrl("MAP_COMMIT reads 1 until copied");
        status_expect(16'h0, FRAME_DONE, "enabled, before the frame");
        fork
            play_case(1'b0);
            chain_step_accesses(1'b0);
        join
        check_ctrl("MAP_COMMIT cleared after the copy");
        compare_state(1);
        reg_write(REG_SYMBOL_CYCLES, 16'h0000);
        reg_expect(REG_SYMBOL_CYCLES, 16'h0000, "SYMBOL_CYCLES cleared by a write");

        // FIFO overflow: the same frame with samples far faster than the chain
        llr_mode = LLR_ANY;
        set_adc_period(12.0);
        start_stream(0, case_samples);
        wait_stream_end();
        wait_ns(200000.0);
        status_expect(FIFO_OVERFLOW, 16'h0, "samples every 12 ns");
        if (irq !== 1'b1) begin
            fail("FIFO_OVERFLOW with IRQ_ENABLE set but irq low");
        end
        clear_sticky(FIFO_OVERFLOW | FRAME_DONE);
        set_adc_period(case_adc_period);
        reg_write(REG_CTRL, ctrl_kept() | RESTART);
        wait_ns(RESTART_STOP_CYCLES * clk_period);
        llr_mode = LLR_QUIET;
        wait_clear_done("RESTART after the overflow");
        status_expect(16'h0, FIFO_OVERFLOW | FRAME_DONE, "after the overflow was cleared");
    endtask

    // Estimates, by a binary search over tone reads, how many clk cycles after the RESTART
    // write's chip select the clear pass starts answering.
    task automatic find_clear_end(output int boundary);
        int lower;
        int upper;
        bit taken;

        // The first read goes six cycles after the earliest one that the RESTART write's
        // chip-select tail and the read's own advance allow, which is 150 at 8.51 ns.
        lower = int'($ceil((spi_high_ns + 24 * 2 * SPI_HALF_NS - SPI_HALF_NS) / clk_period)) + 6;
        upper = CLEAR_LIMIT_CYCLES;
        probe_after_restart(lower, 1'b0, taken);
        if (taken) begin
            fail($sformatf("a tone read %0d cycles after RESTART found the clear pass over", lower));
        end
        probe_after_restart(upper, 1'b0, taken);
        if (!taken) begin
            fail($sformatf("the clear pass still runs %0d cycles after RESTART", upper));
        end
        while (upper - lower > 1) begin
            int middle;
            middle = (lower + upper) / 2;
            probe_after_restart(middle, 1'b0, taken);
            if (taken) begin
                upper = middle;
            end else begin
                lower = middle;
            end
        end
        boundary = upper;
    endtask

    // RESTART, then one tone access whose request reaches clk offset cycles after the RESTART
    // write's chip select rose. Either outcome is allowed, but it has to be a clean one.
    task automatic probe_after_restart(int offset, bit is_write, output bit taken);
        logic [15:0] value;
        logic [15:0] data;
        int tone;
        real restart_time;
        real advance;

        tone = $urandom_range(TONE_LAST, TONE_FIRST);
        data = 16'($urandom_range(8, 1));
        @(posedge clk);
        wait_ns(1.0);
        reg_write(REG_CTRL, ctrl_kept() | RESTART);
        restart_time = cs_rise_time;
        advance = is_write ? (40 * 2 * SPI_HALF_NS) : (24 * 2 * SPI_HALF_NS - SPI_HALF_NS);
        if ($realtime > restart_time + offset * clk_period - advance) begin
            fail($sformatf("bench could not place a tone access %0d cycles after RESTART", offset));
        end
        wait_until(restart_time + offset * clk_period - advance);
        if (is_write) begin
            tone_write(FIELD_MAP0, tone, data);
            wait_clear_done("after a probe write");
            read_status(value);
            taken = (value & TONE_WRITE_REFUSED) == 16'h0;
            tone_expect(FIELD_MAP0, tone, taken ? data : 16'h0000,
                        $sformatf("write %0d cycles after RESTART %s", offset, taken ? "taken" : "refused"));
            if (!taken) begin
                clear_sticky(TONE_WRITE_REFUSED);
            end
        end else begin
            tone_read(FIELD_MAP0, tone, value);
            if (value != NOT_READY && value != 16'h0000) begin
                fail($sformatf("tone read %0d cycles after RESTART returned %04x", offset, value));
            end
            taken = value == 16'h0000;
            wait_clear_done("after a probe read");
        end
    endtask

    // Waits for irq to be high and returns the clk cycles from since to its last rising edge.
    task automatic wait_irq(real since, int limit_cycles, string what, output int cycles);
        real limit;
        limit = $realtime + limit_cycles * clk_period;
        while (irq !== 1'b1 && $realtime < limit) begin
            @(posedge clk);
        end
        if (irq !== 1'b1) begin
            fail($sformatf("irq still low %0d cycles later (%s)", limit_cycles, what));
        end
        cycles = int'((irq_rise_time - since) / clk_period);
    endtask

    // MBIST_START written on a fixed clk phase, with start at the rise of its chip select
    task automatic start_mbist(output real start);
        @(posedge clk);
        wait_ns(1.0);
        reg_write(REG_CTRL, ctrl_kept() | MBIST_START);
        start = cs_rise_time;
        mbist_started = 1'b1;
    endtask

    // The read's 24th spi_sclk edge falls where the 40th edge of a write would, whose chip select
    // rises offset cycles after that of MBIST_START. Both requests then leave at the same clk
    // phase, so the read is executed at edge S + offset, S being the edge of MBIST_START.
    task automatic status_after_start(real start, int offset, output logic [15:0] value);
        wait_until(start + offset * clk_period - (cs_to_edge_ns + 47 * SPI_HALF_NS));
        read_status(value);
    endtask

    localparam int MARCH_MIN_CYCLES = 10240;
    localparam int MARCH_MAX_CYCLES = 11000;

    // The stop request waits 512 cycles for adc_clk. The slack covers the request's crossing into
    // clk and the registers between the time-out and irq.
    localparam int STOP_TIMEOUT_CYCLES = 512;
    localparam int STOP_TIMEOUT_SLACK = 12;

    // a time-out ends at edge M = S + 514
    localparam int STOP_TIMEOUT_END = 514;

    // STATUS read at each edge from M - 2 to M + 2 of a time-out, one MBIST_START for each. Up to
    // M it shows MBIST_BUSY alone, and from M + 1 the three flags of the time-out.
    task automatic status_sweep_at_timeout(string state);
        real start;
        int cycles;
        logic [15:0] value;
        logic [15:0] expected;
        logic [15:0] shown;

        for (int offset = STOP_TIMEOUT_END - 2; offset <= STOP_TIMEOUT_END + 2; offset++) begin
            start_mbist(start);
            status_after_start(start, offset, value);
            expected = (offset <= STOP_TIMEOUT_END) ? MBIST_BUSY : (MBIST_DONE | MBIST_FAIL | MBIST_NO_ADC_CLK);
            shown = value & (MBIST_BUSY | MBIST_DONE | MBIST_FAIL | MBIST_NO_ADC_CLK);
            note($sformatf("STATUS %04x at S + %0d of a time-out", value, offset));
            if (shown != expected) begin
                fail($sformatf("STATUS %04x at S + %0d of an MBIST time-out, adc_clk %s, needs MBIST bits %04x",
                               value, offset, state, expected));
            end
            wait_irq(start, 2000, $sformatf("MBIST time-out in the STATUS sweep, adc_clk %s", state), cycles);
            clear_sticky(MBIST_DONE | MBIST_FAIL | MBIST_NO_ADC_CLK);
        end
    endtask

    // DR-33: adc_clk stopped while the receiver runs, or in the handshake that stops it, so the
    // FIFO's stop is never acknowledged. MBIST must end on its own after 512 cycles, touch no
    // macro and leave NEED_RESTART and the tone state as they were. adc_clk then runs again.
    task automatic mbist_without_adc_clk(bit dropping, bit keep_flags = 1'b0, bit sweep = 1'b0);
        string state;
        real start;
        int cycles;
        int tone;
        logic [15:0] kept;

        state = dropping ? "stopped while RX_ENABLE is cleared" : "stopped while enabled";
        tone = $urandom_range(TONE_LAST, TONE_FIRST);
        kept = 16'($urandom_range(8, 1));
        tone_write(FIELD_MAP0, tone, kept);

        reg_write(REG_CTRL, IRQ_ENABLE | RX_ENABLE);
        wait_ns(2000.0);
        if (dropping) begin
            // 70 ns after the last bit the run request has fallen in clk, but adc_clk has had at
            // most one edge since, so the acknowledge is still on its way back
            fork
                begin
                    wait_ns(cs_to_edge_ns + 39 * 2 * SPI_HALF_NS + 70.0);
                    adc_stopped = 1'b1;
                end
            join_none
            reg_write(REG_CTRL, IRQ_ENABLE);
        end else begin
            adc_stopped = 1'b1;
            wait_ns(2.0 * adc_period);
            reg_write(REG_CTRL, IRQ_ENABLE);
        end
        wait_ns(1000.0);

        start_mbist(start);
        status_expect(MBIST_BUSY, MBIST_REFUSED | MBIST_DONE, $sformatf("MBIST started, adc_clk %s", state));
        wait_irq(start, 2000, $sformatf("MBIST time-out, adc_clk %s", state), cycles);
        note($sformatf("MBIST with adc_clk %s ended %0d cycles after its start", state, cycles));
        if (cycles < STOP_TIMEOUT_CYCLES || cycles > STOP_TIMEOUT_CYCLES + STOP_TIMEOUT_SLACK) begin
            fail($sformatf("MBIST with adc_clk %s ended %0d cycles after its start, expected %0d to %0d", state,
                           cycles, STOP_TIMEOUT_CYCLES, STOP_TIMEOUT_CYCLES + STOP_TIMEOUT_SLACK));
        end
        status_expect(MBIST_DONE | MBIST_FAIL | MBIST_NO_ADC_CLK, MBIST_BUSY | NEED_RESTART | CLEAR_BUSY | RX_ACTIVE,
                      $sformatf("MBIST time-out, adc_clk %s", state));
        reg_expect(REG_MBIST_RESULT, 16'h0000, "MBIST that tested nothing");

        // no macro was touched, so the tone state is still there and takes writes
        tone_expect(FIELD_MAP0, tone, kept, $sformatf("tone state after the time-out, adc_clk %s", state));
        tone_write(FIELD_MAP0, tone, 16'h0000);
        tone_expect(FIELD_MAP0, tone, 16'h0000, $sformatf("tone write after the time-out, adc_clk %s", state));
        status_expect(16'h0, TONE_WRITE_REFUSED, "tone write after the time-out");
        if (!keep_flags) begin
            clear_sticky(MBIST_DONE | MBIST_FAIL | MBIST_NO_ADC_CLK);
        end
        if (sweep) begin
            status_sweep_at_timeout(state);
        end

        // adc_clk back, and the drop that waited for it ends
        adc_stopped = 1'b0;
        wait_ns(2000.0);
        status_expect(CHAIN_IDLE, CLEAR_BUSY | RX_ACTIVE | MBIST_BUSY | (keep_flags ? 16'h0 : STICKY),
                      $sformatf("adc_clk back after it %s", state));
    endtask

    // A RESTART whose chip select rises offset cycles after that of MBIST_START, near the end of
    // the march. The restart is either ignored, because MBIST still runs, or taken, in which case
    // it must also clear the NEED_RESTART that the march sets.
    task automatic restart_at_mbist_end(int offset, output bit taken);
        real start;
        logic [15:0] value;

        start_mbist(start);
        wait_until(start + offset * clk_period - (cs_to_edge_ns + 39 * 2 * SPI_HALF_NS + SPI_HALF_NS));
        spi_write(1'b0, 16'(REG_CTRL), IRQ_ENABLE | RESTART);
        read_status(value);
        taken = (value & CLEAR_BUSY) != 16'h0;
        note($sformatf("RESTART %0d cycles after MBIST_START: STATUS %04x", offset, value));
        if ((value & (MBIST_DONE | MBIST_BUSY)) != MBIST_DONE) begin
            fail($sformatf("RESTART %0d cycles after MBIST_START: STATUS %04x, MBIST should have ended", offset, value));
        end
        if (taken && (value & NEED_RESTART) != 16'h0) begin
            fail($sformatf("RESTART %0d cycles after MBIST_START ran, but NEED_RESTART is still set (STATUS %04x)",
                           offset, value));
        end
        if (!taken && (value & NEED_RESTART) == 16'h0) begin
            fail($sformatf("RESTART %0d cycles after MBIST_START was ignored, but NEED_RESTART is clear (STATUS %04x)",
                           offset, value));
        end
        if (taken) begin
            model_write(REG_CTRL, IRQ_ENABLE | RESTART);
            wait_clear_done("RESTART at the end of MBIST");
        end
        clear_sticky(MBIST_DONE);
    endtask

    task automatic run_mbist();
        logic [15:0] value;
        int frames_before;
        real march_start;
        int march_cycles;
        int tone;
        int offset;
        int boundary;
        bit taken;
        bit seen [int];

        load_case("short");
        set_adc_period(case_adc_period);
        bring_up();
        program_registers();
        program_map0();
        enable(1'b1);
        wait_ns(1000.0);

        // refused while searching and in each chain step, and the frame still decodes
        mbist_refused("MBIST_START while searching");
        fork
            play_case(1'b0);
            chain_step_accesses(1'b1);
        join
        compare_state(1);

        // DR-24: adc_clk stopped while the receiver searches, then RESTART. The restart waits for
        // the FIFO's stop, so the clear pass runs only once adc_clk is back. MBIST_START is refused
        // with the receiver disabled while the restart runs.
        adc_stopped = 1'b1;
        wait_ns(2.0 * adc_period);
        reg_write(REG_CTRL, IRQ_ENABLE | RESTART);
        mbist_refused("MBIST_START during a restart");
        wait_ns(20000.0);
        status_expect(CLEAR_BUSY, RX_ACTIVE | MBIST_BUSY, "RESTART waiting for adc_clk");
        tone_expect(FIELD_MAP0, 200, NOT_READY, "read while RESTART waits for adc_clk");
        adc_stopped = 1'b0;
        wait_clear_done("restart before MBIST");
        status_expect(CHAIN_IDLE, RX_ACTIVE | MBIST_BUSY, "idle before MBIST");

        // DR-33: the time-out, with adc_clk stopped while the receiver runs and while it drops.
        // A restart keeps the sticky bits of the second.
        mbist_without_adc_clk(1'b0, 1'b0, 1'b1);
        mbist_without_adc_clk(1'b1, 1'b1);
        reg_write(REG_CTRL, IRQ_ENABLE | RESTART);
        wait_clear_done("RESTART after an MBIST time-out");
        status_expect(MBIST_DONE | MBIST_FAIL | MBIST_NO_ADC_CLK, NEED_RESTART, "RESTART after an MBIST time-out");
        clear_sticky(MBIST_DONE | MBIST_FAIL | MBIST_NO_ADC_CLK);

        // DR-33 with the receiver disabled: the FIFO has stopped, so MBIST runs without adc_clk.
        // The march takes the two passes of 5,120 accesses and at most 11,000 cycles with the
        // enable guards. While it runs, RESTART and RX_ENABLE are ignored and the tone state
        // answers as not ready.
        adc_stopped = 1'b1;
        wait_ns(2.0 * adc_period);
        start_mbist(march_start);
        status_expect(MBIST_BUSY, MBIST_REFUSED | MBIST_DONE, "MBIST started with adc_clk stopped and the receiver disabled");
        tone = $urandom_range(TONE_LAST, TONE_FIRST);
        tone_expect(FIELD_MAP0, tone, NOT_READY, "tone read while MBIST runs");
        tone_write(FIELD_MAP0, tone, 16'h0003);
        status_expect(MBIST_BUSY | TONE_WRITE_REFUSED, MBIST_DONE, "tone write while MBIST runs");
        clear_sticky(TONE_WRITE_REFUSED);
        spi_write(1'b0, 16'(REG_CTRL), IRQ_ENABLE | RX_ENABLE | RESTART);
        status_expect(MBIST_BUSY, CLEAR_BUSY | MBIST_DONE, "RESTART during MBIST");
        wait_irq(march_start, MARCH_MAX_CYCLES + 2000, "MBIST to finish", march_cycles);
        note($sformatf("MBIST_DONE %0d cycles after MBIST_START", march_cycles));
        if (march_cycles < MARCH_MIN_CYCLES || march_cycles > MARCH_MAX_CYCLES) begin
            fail($sformatf("MBIST ended %0d cycles after its start, expected %0d to %0d", march_cycles,
                           MARCH_MIN_CYCLES, MARCH_MAX_CYCLES));
        end
        status_expect(MBIST_DONE | NEED_RESTART, MBIST_BUSY | MBIST_FAIL | MBIST_NO_ADC_CLK | RX_ACTIVE, "MBIST done");
        reg_expect(REG_MBIST_RESULT, 16'h0000, "every macro passes");
        check_ctrl("RX_ENABLE written during MBIST");

        // the macros hold March data until a restart
        tone_expect(FIELD_MAP0, tone, NOT_READY, "tone read with NEED_RESTART set");
        tone_write(FIELD_MAP0, tone, 16'h0003);
        status_expect(NEED_RESTART | TONE_WRITE_REFUSED, 16'h0, "tone write with NEED_RESTART set");
        clear_sticky(TONE_WRITE_REFUSED);

        // RX_ENABLE is ignored until a restart
        adc_stopped = 1'b0;
        frames_before = frames_counted;
        spi_write(1'b0, 16'(REG_CTRL), IRQ_ENABLE | RX_ENABLE);
        check_ctrl("RX_ENABLE with NEED_RESTART set");
        start_stream(0, window_end(1, 1));
        wait_stream_end();
        wait_ns(20000.0);
        status_expect(NEED_RESTART, RX_ACTIVE, "RX_ENABLE after MBIST");
        reg_expect(REG_FRAME_COUNT, 16'(frames_before), "no frame detected before the restart");
        clear_sticky(MBIST_DONE);

        // RESTART stepped over the end of MBIST, which the last march gives within a few cycles.
        // The first offset whose restart is taken is the cycle in which MBIST ends, as the host
        // sees it, and the ones before and after it must be probed as well.
        boundary = march_cycles - 2;
        restart_at_mbist_end(boundary, taken);
        seen[boundary] = taken;
        offset = boundary;
        for (int step = 0; step < 8 && seen[offset] == taken; step++) begin
            bit outcome;
            offset = taken ? offset - 1 : offset + 1;
            restart_at_mbist_end(offset, outcome);
            seen[offset] = outcome;
        end
        boundary = taken ? offset + 1 : offset;
        if (!seen.exists(boundary - 1) || !seen[boundary] || seen[boundary - 1]) begin
            fail("the RESTART sweep did not find the end of MBIST");
        end
        if (!seen.exists(boundary + 1)) begin
            restart_at_mbist_end(boundary + 1, taken);
            seen[boundary + 1] = taken;
        end
        if (!seen[boundary + 1]) begin
            fail($sformatf("RESTART %0d cycles after MBIST_START was ignored after one %0d cycles after was taken",
                           boundary + 1, boundary));
        end
        note($sformatf("MBIST ends for a RESTART %0d cycles after MBIST_START", boundary));

        // one STATUS read at M of a full run, which still shows MBIST_BUSY and not yet MBIST_DONE
        start_mbist(march_start);
        status_after_start(march_start, boundary, value);
        note($sformatf("STATUS %04x at the end of a full MBIST run", value));
        if ((value & (MBIST_BUSY | MBIST_DONE)) != MBIST_BUSY) begin
            fail($sformatf("STATUS %04x at the edge at which a full MBIST run ends, needs MBIST_BUSY and no MBIST_DONE",
                           value));
        end
        wait_irq(march_start, MARCH_MAX_CYCLES + 2000, "MBIST with a STATUS read at its end", march_cycles);
        clear_sticky(MBIST_DONE);

        // RESTART, map 0 again, and a clean frame
        reg_write(REG_CTRL, IRQ_ENABLE | RX_ENABLE | RESTART);
        wait_clear_done("RESTART after MBIST");
        status_expect(16'h0, NEED_RESTART | MBIST_DONE, "after the restart");
        program_map0();
        enable(1'b1);
        wait_ns(1000.0);
        play_case(1'b1);

        // the data symbol in its FFT with RX_ENABLE cleared and the demapper idle
        disable_mid_frame(3, STEP_FFT, "FFT", 1'b1);
    endtask

    // random SPI traffic and scan_in before any reset
    task automatic random_traffic(real duration);
        real finish;
        logic [47:0] unused;
        finish = $realtime + duration;
        while ($realtime < finish) begin
            scan_in = 4'($urandom);
            spi_shift(48, {$urandom, 16'($urandom)}, unused, $urandom_range(60, 1), $urandom_range(48, 1));
            wait_ns($urandom_range(400, 0));
        end
    endtask

    // below IMP_LEVEL, so no sample is impulse-flagged
    localparam int FULL_SCALE = 2040;

    // Symbol j of frame 1 rewritten as a, b, -a, -b from its window start, which puts tone 256
    // alone into the window with X = (8a, -8b) exactly, and every other tone at 0. Only the
    // window and a margin around it are rewritten.
    task automatic tone_256_symbol(int symbol, int a, int b, int margin);
        int first;
        first = window_end(1, symbol) - 1023;
        for (int index = first - margin; index <= first + 1023 + margin; index++) begin
            case ((index - first + 64) % 4)
                0: adc_samples[index] = 12'(a);
                1: adc_samples[index] = 12'(b);
                2: adc_samples[index] = 12'(-a);
                default: adc_samples[index] = 12'(-b);
            endcase
        end
    endtask

    function automatic int clamp(longint value, int bits);
        longint high;
        high = (longint'(1) << (bits - 1)) - 1;
        return int'((value > high) ? high : (value < -high - 1) ? -high - 1 : value);
    endfunction

    // reference value r[k] of the estimation symbols
    function automatic int reference(int tone);
        logic [8:0] state;
        int value;
        state = 9'h1FF;
        for (int k = TONE_FIRST; k <= tone; k++) begin
            value = state[0] ? -1 : 1;
            state = {state[0] ^ state[5], state[8:1]};
        end
        return value;
    endfunction

    // Tone 256 after a frame of tone_256_symbol estimation symbols (first_a, first_b) and
    // (second_a, second_b) and one data symbol (data_a, data_b), with bits on the tone, from the
    // specification's estimate, block floating point inverse, equalizer, slicer, error power,
    // working thresholds and LLRs. An estimate with D of 0 leaves G at 0.
    int tone_exponent = 0;
    bit tone_renormalized = 1'b0;
    int tone_y [2];
    logic [7:0] tone_llr_bytes [4];

    task automatic tone_256_state(int first_a, int first_b, int second_a, int second_b, int data_a, int data_b,
                                  int bits, bit holding, output logic [15:0] fields [1:4]);
        longint h_real;
        longint h_imag;
        longint power;
        longint reciprocal;
        longint product [2];
        longint mantissa [2];
        longint x_real;
        longint x_imag;
        longint sum;
        longint error_power;
        int shift;
        int lead;
        int exponent;
        int right;
        int axis_bits [2];
        int level;
        int index;
        int weight;
        int map;
        int llr [8];
        int count;
        bit erased;

        // H = (H1 + X r + 1) >> 1 with H1 = sat14(X r) of the first symbol
        h_real = (clamp(8 * first_a * reference(256), 14) + 8 * second_a * reference(256) + 1) >>> 1;
        h_imag = (clamp(-8 * first_b * reference(256), 14) - 8 * second_b * reference(256) + 1) >>> 1;

        // G = Gm 2^(e - 8), one more normalization when a mantissa rounds up to +2048
        power = h_real * h_real + h_imag * h_imag;
        mantissa = '{0, 0};
        exponent = 0;
        tone_renormalized = 1'b0;
        if (power != 0) begin
            shift = 0;
            while ((power << shift) < (longint'(1) << 27)) begin
                shift++;
            end
            reciprocal = (longint'(1) << 43) / (power << shift);
            product[0] = h_real * reciprocal;
            product[1] = -h_imag * reciprocal;
            lead = 0;
            for (int position = 0; position < 40; position++) begin
                if (((product[0] < 0 ? -product[0] : product[0]) | (product[1] < 0 ? -product[1] : product[1]))
                        >> position != 0) begin
                    lead = position;
                end
            end
            exponent = shift + lead - 27;
            exponent = exponent < 0 ? 0 : exponent > 15 ? 15 : exponent;
            right = 17 + exponent - shift;
            for (int part = 0; part < 2; part++) begin
                mantissa[part] = (product[part] + (longint'(1) << (right - 1))) >>> right;
            end
            if (mantissa[0] == 2048 || mantissa[1] == 2048) begin
                tone_renormalized = 1'b1;
                if (exponent < 15) begin
                    exponent++;
                    for (int part = 0; part < 2; part++) begin
                        mantissa[part] = (product[part] + (longint'(1) << right)) >>> (right + 1);
                    end
                end else begin
                    for (int part = 0; part < 2; part++) begin
                        mantissa[part] = mantissa[part] == 2048 ? 2047 : mantissa[part];
                    end
                end
            end
        end
        tone_exponent = exponent;

        // Y = sat12((X Gm + 2^(sh - 1)) >> sh), sh = 16 - e
        x_real = 8 * data_a;
        x_imag = -8 * data_b;
        right = 16 - exponent;
        tone_y[0] = clamp((x_real * mantissa[0] - x_imag * mantissa[1] + (longint'(1) << (right - 1))) >>> right, 12);
        tone_y[1] = clamp((x_real * mantissa[1] + x_imag * mantissa[0] + (longint'(1) << (right - 1))) >>> right, 12);

        // slicer and error power, the real axis with ceil(b/2) bits
        axis_bits = '{(bits + 1) / 2, bits / 2};
        sum = 0;
        for (int part = 0; part < 2; part++) begin
            level = 0;
            if (axis_bits[part] > 0) begin
                index = (tone_y[part] + 1024) >>> (11 - axis_bits[part]);
                index = index < 0 ? 0 : index > (1 << axis_bits[part]) - 1 ? (1 << axis_bits[part]) - 1 : index;
                level = (2 * index + 1 - (1 << axis_bits[part])) <<< (10 - axis_bits[part]);
            end
            sum += longint'(tone_y[part] - level) * (tone_y[part] - level);
        end
        error_power = sum >> 6;
        if (error_power > 262143) begin
            error_power = 262143;
        end

        // The first data symbol scales the thresholds by 1. A frame that has yet to take them is
        // computed with holding set.
        erased = error_power >= 4 * longint'(holding ? reg_model[REG_ERASE_THR] : working[REG_ERASE_THR]);
        map = 0;
        for (int level_bits = 1; level_bits <= 8; level_bits++) begin
            if (error_power < longint'(holding ? reg_model[REG_TONE_THR1 + level_bits - 1]
                                               : working[REG_TONE_THR1 + level_bits - 1])) begin
                map = level_bits;
            end
        end
        weight = erased ? 0 : map;

        // LLRs, each axis from its sign bit down, packed two to a byte
        count = 0;
        for (int part = 0; part < 2; part++) begin
            int value;
            value = tone_y[part];
            for (int j = 0; j < axis_bits[part]; j++) begin
                if (j > 0) begin
                    value = (1 << (10 - j)) - (value < 0 ? -value : value);
                end
                llr[count] = clamp((value * weight + 64) >>> 7, 4);
                llr[count] = llr[count] < -7 ? -7 : llr[count];
                count++;
            end
        end
        tone_llr_bytes = '{8'h00, 8'h00, 8'h00, 8'h00};
        for (int j = 0; j < count; j++) begin
            tone_llr_bytes[j / 2][(j % 2) * 4 +: 4] = 4'(llr[j]);
        end

        fields[FIELD_MAP1] = 16'(map);
        fields[FIELD_SUM_LOW] = 16'(error_power & 'h1FFF);
        fields[FIELD_SUM_HIGH] = 16'(error_power >> 13);
        fields[FIELD_COUNT] = erased ? 16'h0101 : 16'h0000;
    endtask

    // a frame of one data symbol with bits on tone 256 alone, from tone_256_state
    task automatic expect_tone_256_bytes(int bits);
        if (case_frames != 1 || frame_symbols[1] != 1) begin
            fail($sformatf("%s is not a frame of one data symbol", case_name));
        end
        llr_expected[0] = 9'h101;
        for (int index = 0; index < (bits + 1) / 2; index++) begin
            llr_expected[1 + index] = {1'b0, tone_llr_bytes[index]};
        end
        case_bytes = 1 + (bits + 1) / 2;
        frame_byte_end[1] = case_bytes;
    endtask

    task automatic run_resets();
        logic [15:0] value;
        logic [15:0] tone_fields [1:4];
        int quiet_tones [4] = '{TONE_FIRST, 255, 257, TONE_LAST};
        int boundary;
        real target;

        load_case("short");
        set_adc_period(case_adc_period);

        // random start: no reset, random inputs for a random time
        rst_n = 1'b1;
        adc_random = 1'b1;
        random_traffic($urandom_range(12000, 2000));
        adc_random = 1'b0;

        // rst_n at its minimum length, then the first transfer when chip select has been high
        // for its minimum time after rst_n, stepped one clk cycle at a time, with the first
        // spi_sclk edge 5 ns or half a period after chip select falls
        for (int offset = 0; offset < 8; offset++) begin
            @(posedge clk);
            wait_ns(1.0);
            apply_reset();
            wait_ns(CS_HIGH_MIN_NS + offset * clk_period);
            cs_to_edge_ns = (offset % 2 != 0) ? SPI_HALF_NS : 5.0;
            reg_write(REG_ERASE_THR, 16'(4096 + offset));
            cs_to_edge_ns = SPI_HALF_NS;
            reg_expect(REG_ERASE_THR, 16'(4096 + offset),
                       $sformatf("first write, chip select falling %0d cycles after 50 ns", offset));
            check_ctrl("first CTRL read after rst_n");
        end
        wait_clear_done("after rst_n");
        check_all_registers("reset values after a random start");

        // An MBIST time-out first, whose flags stay set until the rst_n below.
        mbist_without_adc_clk(1'b0, 1'b1);

        // rst_n sets MAP_COMMIT and THR_COMMIT, so the first frame copies map 0, which is 0 on every
        // tone, and carries header bytes only, and it takes the thresholds that stand at its
        // detection. Ours put the error power of tone 256 (about 21,800) at 5 bits and leave it
        // unerased, where the reset values would erase it. Tone 256 alone, with an estimate whose
        // reciprocal depends on its lowest divisor bits (157 and 719), is checked against the
        // specification's arithmetic, and the other tones must measure no error.
        program_registers();
        write_thresholds('{8192, 40000, 35000, 30000, 25000, 22000, 20000, 10000, 5000});
        enable(1'b0);
        expect_headers_only();
        for (int symbol = 1; symbol <= 2; symbol++) begin
            tone_256_symbol(symbol, 157, 719, 32);
        end
        tone_256_symbol(3, 600, 600, 16);
        wait_ns(1000.0);
        frame_done_kept = 1'b1;
        play_case(1'b0);
        frame_done_kept = 1'b0;
        tone_256_state(157, 719, 157, 719, 600, 600, 0, 1'b0, tone_fields);
        for (int field = FIELD_MAP1; field <= FIELD_COUNT; field++) begin
            tone_expect(field, 256, tone_fields[field], "tone 256 alone");
        end
        foreach (quiet_tones[index]) begin
            tone_expect(FIELD_MAP1, quiet_tones[index], 16'd8, "tone without signal beside tone 256");
            tone_expect(FIELD_SUM_LOW, quiet_tones[index], 16'd0, "tone without signal beside tone 256");
        end

        // Every bit that rst_n clears is now set: MBIST_NO_ADC_CLK and MBIST_DONE from the time-out,
        // FRAME_DONE and LLR_DONE from that frame, and both commits written again and taken by the
        // next frame, which rst_n hits while its copy runs.
        reg_write(REG_CTRL, IRQ_ENABLE | RX_ENABLE | MAP_COMMIT | THR_COMMIT);
        llr_mode = LLR_COMPARE;
        byte_index = 0;
        start_stream(0, case_samples);
        aim_access(1, 2, STEP_TONE, 1'b1, target);
        wait_until(target);
        reset_and_wait();
        stream_on = 1'b0;
        wait_clear_done("rst_n mid-frame");
        check_all_registers("after rst_n mid-frame");
        tone_expect(FIELD_MAP1, 300, 16'h0000, "tone state cleared by rst_n");

        // rst_n at successive clk offsets of an SPI write crossing
        for (int offset = 0; offset <= 6; offset++) begin
            @(posedge clk);
            wait_ns(1.0);
            fork
                reg_write(REG_GUARD, 16'(300 + offset));
                begin
                    wait_ns(SPI_HALF_NS + 39 * 2 * SPI_HALF_NS + offset * clk_period);
                    apply_reset();
                end
            join
            wait_ns(150.0);
            reg_expect(REG_GUARD, 16'd264, $sformatf("rst_n %0d cycles after a GUARD write", offset));
            reg_write(REG_TONE_THR8, 16'(offset));
            reg_expect(REG_TONE_THR8, 16'(offset), "write after rst_n");
        end

        // rst_n at successive clk offsets of the run request raised by RX_ENABLE
        for (int offset = 0; offset <= 24; offset++) begin
            wait_clear_done("before RX_ENABLE");
            @(posedge clk);
            wait_ns(1.0);
            fork
                reg_write(REG_CTRL, RX_ENABLE);
                begin
                    wait_ns(40 * 2 * SPI_HALF_NS + offset * clk_period);
                    apply_reset();
                end
            join
            wait_ns(150.0);
            check_ctrl($sformatf("rst_n %0d cycles after RX_ENABLE", offset));
        end

        // rst_n at successive clk offsets of the run request dropped by RESTART
        for (int offset = 0; offset <= 24; offset++) begin
            wait_clear_done("before RX_ENABLE");
            reg_write(REG_CTRL, RX_ENABLE);
            @(posedge clk);
            wait_ns(1.0);
            fork
                reg_write(REG_CTRL, RX_ENABLE | RESTART);
                begin
                    wait_ns(40 * 2 * SPI_HALF_NS + offset * clk_period);
                    apply_reset();
                end
            join
            wait_ns(150.0);
            check_ctrl($sformatf("rst_n %0d cycles after RESTART", offset));
        end
        wait_clear_done("after the handshake resets");
        check_all_registers("after the handshake resets");

        // a full frame after rst_n
        load_case("short");
        program_registers();
        program_map0();
        enable(1'b1);
        wait_ns(1000.0);
        play_case(1'b1);

        // RESTART mid-frame, then a frame whose preamble meets the end of the clear pass; the
        // restart clears map 0 and sets MAP_COMMIT, so that frame carries headers only. It also
        // sets THR_COMMIT, so that frame takes the thresholds written before the restart without a
        // commit. The cut frame never sets LLR_DONE.
        write_thresholds('{8192, 60000, 50000, 45000, 40000, 35000, 30000, 20000, 10000});
        llr_mode = LLR_COMPARE;
        byte_index = 0;
        start_stream(0, case_samples);
        aim_access(1, 3, STEP_STREAM, 1'b1, target);
        model_detection();
        model_copy_end();
        reg_write(REG_CTRL, ctrl_kept() | RESTART);
        start_stream(280, case_samples);
        wait_ns(RESTART_STOP_CYCLES * clk_period - CS_HIGH_MIN_NS);
        llr_mode = LLR_QUIET;
        if (byte_index == 0 || byte_index >= frame_byte_end[1]) begin
            fail($sformatf("RESTART was meant to cut the frame, but %0d bytes had left", byte_index));
        end
        status_expect(CLEAR_BUSY, LLR_DONE, "right after RESTART mid-frame");
        check_ctrl("right after RESTART mid-frame");
        reg_expect(REG_FRAME_COUNT, 16'(frames_counted), "the cut frame was counted");
        reg_read(REG_SYMBOL_COUNT, value);
        if (value != 16'(symbols_counted) && value != 16'(symbols_counted + 1)) begin
            fail($sformatf("SYMBOL_COUNT reads %0d after a cut symbol, expected %0d or %0d", value,
                           symbols_counted, symbols_counted + 1));
        end
        symbols_counted = int'(value);
        expect_headers_only();

        // DR-23 and DR-34: in this frame tone 256 comes near full scale. The first estimate
        // saturates, D exceeds 2^28, the inverse takes e = 1, and the data symbol saturates the
        // other way.
        for (int symbol = 1; symbol <= 2; symbol++) begin
            tone_256_symbol(symbol, FULL_SCALE, FULL_SCALE, 32);
        end
        tone_256_symbol(3, -FULL_SCALE, -FULL_SCALE, 16);
        fork
            begin
                wait_ns(30000.0);
                status_expect(16'h0, LLR_DONE, "30 us after RESTART cut a symbol");
            end
        join_none
        play_case(1'b0, 280);
        tone_256_state(FULL_SCALE, FULL_SCALE, FULL_SCALE, FULL_SCALE, -FULL_SCALE, -FULL_SCALE, 0, 1'b0, tone_fields);
        if (tone_exponent != 1) begin
            fail($sformatf("the bench's inverse of tone 256 near full scale has e = %0d, expected 1", tone_exponent));
        end
        for (int field = FIELD_MAP1; field <= FIELD_COUNT; field++) begin
            tone_expect(field, 256, tone_fields[field], "tone 256 near full scale after RESTART");
        end
        tone_expect(FIELD_MAP1, 300, 16'd8, "tone without signal beside tone 256");

        // DR-30: an estimate of (480, 124), four times as large as the review's (255, 16), which
        // takes the same path: 2^43 / (D << s) = R, the real mantissa rounds to 2,048 and is
        // normalized again to 1,024 with e = 7. Tone 256 carries 2 bits, and the data symbol puts it
        // at about (768, -728), so its error power, its map and the sign and size of both LLRs are
        // checked. A wrapped mantissa would turn the point over.
        load_case("short");
        write_case_thresholds();
        tone_write(FIELD_MAP0, 256, 16'd2);
        reg_write(REG_CTRL, ctrl_kept() | MAP_COMMIT | THR_COMMIT);
        tone_256_symbol(1, 60, -16, 32);
        tone_256_symbol(2, 60, -15, 32);
        tone_256_symbol(3, 56, 31, 16);
        tone_256_state(60, -16, 60, -15, 56, 31, 2, 1'b1, tone_fields);
        if (!tone_renormalized || tone_exponent != 7 || tone_y[0] <= 0 || tone_y[1] >= 0) begin
            fail($sformatf("the bench's tone 256 for DR-30 has e = %0d and Y = (%0d, %0d)", tone_exponent,
                           tone_y[0], tone_y[1]));
        end
        expect_tone_256_bytes(2);
        play_case(1'b0);
        for (int field = FIELD_MAP1; field <= FIELD_COUNT; field++) begin
            tone_expect(field, 256, tone_fields[field], "tone 256 with H = (480, 124)");
        end

        // The same estimate with a data symbol whose real part comes to v = 3,839 before the
        // rounding, so Y.r = 1,920, just below the v = 4,095 that the rounding stage holds at 2,047.
        // The loading and the thresholds stay as the frame before left them.
        load_case("short");
        tone_256_symbol(1, 60, -16, 32);
        tone_256_symbol(2, 60, -15, 32);
        tone_256_symbol(3, 113, -27, 16);
        tone_256_state(60, -16, 60, -15, 113, -27, 2, 1'b0, tone_fields);
        if (tone_y[0] != 1920) begin
            fail($sformatf("the bench's tone 256 for Y.r = 1,920 has Y = (%0d, %0d)", tone_y[0], tone_y[1]));
        end
        expect_tone_256_bytes(2);
        play_case(1'b0);
        for (int field = FIELD_MAP1; field <= FIELD_COUNT; field++) begin
            tone_expect(field, 256, tone_fields[field], "tone 256 with Y.r = 1,920");
        end

        // H = (1,756, -3,132) has 2^43 / (D << s) = 42,639.99996, and H.r R lies 796 below a
        // rounding step of Gm.r, so a reciprocal one too high would give Gm.r = 1,143 for 1,142. The
        // data symbol carries that step into Y = (1,640, 127) and the error power.
        load_case("short");
        tone_256_symbol(1, 220, 392, 32);
        tone_256_symbol(2, 219, 391, 32);
        tone_256_symbol(3, 400, 600, 16);
        tone_256_state(220, 392, 219, 391, 400, 600, 2, 1'b0, tone_fields);
        if (tone_exponent != 3 || tone_y[0] != 1640 || tone_y[1] != 127) begin
            fail($sformatf("the bench's tone 256 for R = 42,639 has e = %0d and Y = (%0d, %0d)", tone_exponent,
                           tone_y[0], tone_y[1]));
        end
        expect_tone_256_bytes(2);
        play_case(1'b0);
        for (int field = FIELD_MAP1; field <= FIELD_COUNT; field++) begin
            tone_expect(field, 256, tone_fields[field], "tone 256 with R = 42,639");
        end
        check_all_registers_kept("after RESTART mid-frame");
        load_case("short");

        // RESTART taken at every clk phase
        for (int phase = 0; phase < 9; phase++) begin
            @(posedge clk);
            wait_ns(phase);
            reg_write(REG_CTRL, ctrl_kept() | RESTART, (phase % 2 != 0) ? 1.0 : SPI_HALF_NS);
            status_expect(CLEAR_BUSY, 16'h0, $sformatf("RESTART with chip select at phase %0d ns", phase));
            check_ctrl("first CTRL read after RESTART");
            wait_clear_done("RESTART at a phase");
        end

        // a second RESTART at successive clk offsets of the run request raised by the first
        find_clear_end(boundary);
        for (int offset = boundary - 4; offset <= boundary + 24; offset++) begin
            real restart_time;
            @(posedge clk);
            wait_ns(1.0);
            reg_write(REG_CTRL, ctrl_kept() | RESTART);
            restart_time = cs_rise_time;
            wait_until(restart_time + offset * clk_period - 40 * 2 * SPI_HALF_NS);
            reg_write(REG_CTRL, ctrl_kept() | RESTART);
            status_expect(CLEAR_BUSY, 16'h0, $sformatf("second RESTART %0d cycles after the first", offset));
            wait_clear_done("second RESTART");
        end
        status_expect(CHAIN_IDLE, CLEAR_BUSY, "after the restart sweep");

        // and the receiver still decodes once map 0 is written again
        program_map0();
        enable(1'b1);
        wait_ns(1000.0);
        play_case(1'b1);

        // test_mode raised while a symbol streams puts llr_div on clk, so the LLR bus changes on
        // every rising clk edge. It is raised while clk is low, so that the switch itself makes no
        // edge. rst_n must then clear every output at once, without the synchronizers.
        llr_mode = LLR_COMPARE;
        byte_index = 0;
        start_stream(0, case_samples);
        aim_access(1, 3, STEP_STREAM, 1'b1, target);
        wait_until(target);
        llr_mode = LLR_ANY;
        spi_mosi = 1'b0;
        @(negedge clk);
        wait_ns(1.0);
        test_mode = 1'b1;
        test_changes = 0;
        test_window = 1'b1;
        wait_ns(200.0);
        if (test_changes == 0) begin
            fail("the LLR bus did not change in test mode while a symbol streamed");
        end
        test_window = 1'b0;
        drive_reset(1'b0);
        llr_mode = LLR_QUIET;
        #0.01;
        check_reset_outputs();
        wait_ns(50.0);
        test_mode = 1'b0;
        wait_ns(RESET_MIN_NS);
        drive_reset(1'b1);
        model_reset();
        stream_on = 1'b0;
        wait_ns(150.0);
        wait_clear_done("rst_n in test mode");

        // by now the symbol's bytes would have ended, which must not set LLR_DONE
        wait_ns(25000.0);
        check_all_registers("after rst_n in test mode");
    endtask

    // registers kept by RESTART
    task automatic check_all_registers_kept(string what);
        for (int address = REG_GUARD; address <= REG_TONE_THR8; address++) begin
            reg_expect(address, reg_model[address], what);
        end
        check_ctrl(what);
        reg_expect(REG_FRAME_COUNT, 16'(frames_counted), what);
    endtask

    //------------------------------------------------------------------------------------------
    // main

    initial begin
        string backtoback_name;

        finished = 1'b0;
        checks_on = 1'b0;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_root));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", clk_period));
        void'($urandom(seed));
        model_reset();

        case (test_name)
            "long": watchdog_ns = 14.0e6;
            "resets", "spi", "mbist", "short", "twoframes", "preamble": watchdog_ns = 10.0e6;
            default: watchdog_ns = 6.0e6;
        endcase
        fork
            begin
                #(watchdog_ns);
                fail($sformatf("watchdog: run %s still going after %0.1f ms", test_name, watchdog_ns / 1.0e6));
            end
        join_none

        case (test_name)
            "workload", "twoframes": map_stride = 1;
            default: map_stride = 4;
        endcase
        sum_stride = (test_name == "workload") ? 1 : 16;

        // The simulator's flops take an asynchronous reset only on its falling edge, and a reset
        // net that is low from power-up (the SPI domain's, with chip select high) never has one.
        // So before the clocks start we pulse rst_n with test_mode at 1, where every reset follows
        // rst_n directly, and no unit runs from its power-up state (the FFT bank assertions would
        // see random accesses). The reset proper falls a few clk cycles later, once the
        // synchronized resets are high. Only the resets run starts from the power-up state.
        if (test_name != "resets") begin
            #0.5;
            test_mode = 1'b1;
            #0.5;
            drive_reset(1'b0);
            #0.5;
            test_mode = 1'b0;
            #0.5;
            drive_reset(1'b1);
        end
        start_clocks();
        wait_ns(4.0 * clk_period);

        case (test_name)
            "workload": run_case("workload", 1'b1);
            "backtoback": begin
                backtoback_name = backtoback_case();
                if (!finished) begin
                    run_case(backtoback_name, 1'b0);
                    disable_mid_frame(4, STEP_FFT, "FFT");
                    disable_mid_frame(4, STEP_LOAD, "load");
                    disable_mid_frame(4, STEP_SKIP, "guard skip");
                end
            end
            "twoframes": run_twoframes();
            "preamble": begin
                run_case(test_name, 1'b0);
                play_next_case("adjacent");
                play_next_case("echo");
                play_next_case("falsepreamble");
            end
            "long", "guardmax", "erasure":
                run_case(test_name, 1'b0);
            "impulse": begin
                run_case(test_name, 1'b0);
                play_next_case("faded");
            end
            "short": run_short();
            "spi": run_spi();
            "mbist": run_mbist();
            "resets": run_resets();
            default: fail($sformatf("unknown run %s", test_name));
        endcase

        wait_ns(200.0);
        if (!finished) begin
            finished = 1'b1;
            $display("BENCH PASS");
            $finish;
        end
    end

endmodule
