// Downpour-PLRX core: the receive chain, the host interface, MBIST and the eight memory
// wrappers. The wrappers sit here rather than inside their units so that the MBIST
// controller reaches every macro's BIST pins directly. While MBIST runs, the clk-side
// memory enables of the units are held low, and FIFO port A is stopped by its handshake.
module plrx_core #(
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

    // clocks and resets
    wire adc_clk_muxed;
    wire spi_sclk_muxed;
    wire clk_rst_n;
    wire adc_rst_n;
    wire spi_rst_n;

    clk_rst u_clk_rst (
        .clk          (clk),
        .adc_clk_pad  (adc_clk),
        .spi_sclk_pad (spi_sclk),
        .rst_n        (rst_n),
        .spi_cs_n     (spi_cs_n),
        .test_mode    (test_mode),
        .adc_clk      (adc_clk_muxed),
        .spi_sclk     (spi_sclk_muxed),
        .clk_rst_n    (clk_rst_n),
        .adc_rst_n    (adc_rst_n),
        .spi_rst_n    (spi_rst_n)
    );

    // The chains are stitched in the layout, so the scan ports carry nothing yet.
    assign scan_out = 4'b0000;

    // registers and status
    wire         rx_enable;
    wire         restart;
    wire         map_commit;
    wire         commit_held;
    wire         commit_return;
    wire         mbist_start;
    wire [10:0]  guard;
    wire [7:0]   frame_symbols;
    wire [11:0]  imp_level;
    wire [9:0]   imp_count;
    wire [15:0]  sync_energy_min;
    wire [15:0]  erase_thr;
    wire [127:0] tone_thr;
    wire         restart_busy;
    wire         rx_active;
    wire         chain_idle;
    wire         demap_idle;
    wire         frame_detected;
    wire         frame_done;
    wire         symbol_sent;
    wire         frame_sent;
    wire [15:0]  chain_cycles;
    wire         chain_cycles_valid;

    // MBIST
    wire         mbist_busy;
    wire         mbist_done;
    wire         mbist_no_adc_clk;
    wire [7:0]   mbist_fail;
    wire         fifo_hold;
    wire         mbist_sel;
    wire         bist_en;
    wire         bist_a_men;
    wire         bist_a_men_256;
    wire         bist_b_men;
    wire         bist_b_men_256;
    wire         bist_wen;
    wire         bist_ren;
    wire [8:0]   bist_addr;
    wire         bist_data;
    wire [31:0]  bist_din32 = {32{bist_data}};
    wire [63:0]  bist_din64 = {64{bist_data}};

    // enables of the clk-side memory ports, held low while MBIST owns the macros
    wire functional = !mbist_busy;

    // capture
    wire        adc_run;
    wire [11:0] sample;
    wire        sample_valid;
    wire        frame_start;
    wire [11:0] delayed_sample;
    wire        delayed_valid;
    wire [31:0] cap_word;
    wire        cap_write;

    cap_adc u_cap_adc (
        .adc_clk      (adc_clk_muxed),
        .rst_n        (adc_rst_n),
        .adc_run      (adc_run),
        .adc_data     (adc_data),
        .imp_level    (imp_level),
        .fifo_sample  (delayed_sample),
        .fifo_valid   (delayed_valid),
        .frame_start  (frame_start),
        .sample       (sample),
        .sample_valid (sample_valid),
        .cap_word     (cap_word),
        .cap_write    (cap_write)
    );

    pre_corr #(
        .CORR_WINDOW (CORR_WINDOW)
    ) u_pre_corr (
        .adc_clk         (adc_clk_muxed),
        .rst_n           (adc_rst_n),
        .scan_en         (scan_en),
        .adc_run         (adc_run),
        .sample          (sample),
        .sample_valid    (sample_valid),
        .sync_energy_min (sync_energy_min),
        .fifo_sample     (delayed_sample),
        .fifo_valid      (delayed_valid),
        .frame_start     (frame_start)
    );

    // sample FIFO
    wire        fifo_run;
    wire        fifo_run_ack;
    wire        fifo_flush;
    wire [1:0]  fifo_pop;
    wire [10:0] fifo_count;
    wire [31:0] fifo_word0;
    wire [31:0] fifo_word1;
    wire        fifo_overflow;
    wire        fifo_a_clk;

    wire        fifo0_a_men;
    wire        fifo0_a_wen;
    wire        fifo0_a_ren;
    wire [8:0]  fifo0_a_addr;
    wire [31:0] fifo0_a_din;
    wire [31:0] fifo0_a_bm;
    wire [31:0] fifo0_a_dout;
    wire        fifo0_b_men;
    wire        fifo0_b_wen;
    wire        fifo0_b_ren;
    wire [8:0]  fifo0_b_addr;
    wire [31:0] fifo0_b_din;
    wire [31:0] fifo0_b_bm;
    wire [31:0] fifo0_b_dout;
    wire        fifo1_a_men;
    wire        fifo1_a_wen;
    wire        fifo1_a_ren;
    wire [8:0]  fifo1_a_addr;
    wire [31:0] fifo1_a_din;
    wire [31:0] fifo1_a_bm;
    wire [31:0] fifo1_a_dout;
    wire        fifo1_b_men;
    wire        fifo1_b_wen;
    wire        fifo1_b_ren;
    wire [8:0]  fifo1_b_addr;
    wire [31:0] fifo1_b_din;
    wire [31:0] fifo1_b_bm;
    wire [31:0] fifo1_b_dout;

    cap_fifo u_cap_fifo (
        .clk           (clk),
        .rst_clk_n     (clk_rst_n),
        .adc_clk       (adc_clk_muxed),
        .rst_adc_n     (adc_rst_n),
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

    ram_2p_512x32 fifo_ram0 (
        .a_clk       (fifo_a_clk),
        .a_men       (fifo0_a_men),
        .a_wen       (fifo0_a_wen),
        .a_ren       (fifo0_a_ren),
        .a_addr      (fifo0_a_addr),
        .a_din       (fifo0_a_din),
        .a_bm        (fifo0_a_bm),
        .a_dout      (fifo0_a_dout),
        .b_clk       (clk),
        .b_men       (fifo0_b_men && functional),
        .b_wen       (fifo0_b_wen),
        .b_ren       (fifo0_b_ren),
        .b_addr      (fifo0_b_addr),
        .b_din       (fifo0_b_din),
        .b_bm        (fifo0_b_bm),
        .b_dout      (fifo0_b_dout),
        .bist_clk    (clk),
        .bist_en     (bist_en),
        .a_bist_men  (bist_a_men),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (bist_ren),
        .a_bist_addr (bist_addr),
        .a_bist_din  (bist_din32),
        .b_bist_men  (bist_b_men),
        .b_bist_wen  (bist_wen),
        .b_bist_ren  (bist_ren),
        .b_bist_addr (bist_addr),
        .b_bist_din  (bist_din32)
    );

    ram_2p_512x32 fifo_ram1 (
        .a_clk       (fifo_a_clk),
        .a_men       (fifo1_a_men),
        .a_wen       (fifo1_a_wen),
        .a_ren       (fifo1_a_ren),
        .a_addr      (fifo1_a_addr),
        .a_din       (fifo1_a_din),
        .a_bm        (fifo1_a_bm),
        .a_dout      (fifo1_a_dout),
        .b_clk       (clk),
        .b_men       (fifo1_b_men && functional),
        .b_wen       (fifo1_b_wen),
        .b_ren       (fifo1_b_ren),
        .b_addr      (fifo1_b_addr),
        .b_din       (fifo1_b_din),
        .b_bm        (fifo1_b_bm),
        .b_dout      (fifo1_b_dout),
        .bist_clk    (clk),
        .bist_en     (bist_en),
        .a_bist_men  (bist_a_men),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (bist_ren),
        .a_bist_addr (bist_addr),
        .a_bist_din  (bist_din32),
        .b_bist_men  (bist_b_men),
        .b_bist_wen  (bist_wen),
        .b_bist_ren  (bist_ren),
        .b_bist_addr (bist_addr),
        .b_bist_din  (bist_din32)
    );

    // frame control
    wire        clear_start;
    wire        clear_busy;
    wire        chain_clear;
    wire        fft_load;
    wire [7:0]  fft_load_pair;
    wire [31:0] fft_load_z0;
    wire [31:0] fft_load_z1;
    wire        fft_start;
    wire        fft_done;
    wire        tp_start;
    wire [1:0]  tp_mode;
    wire        tp_hit;
    wire [7:0]  tp_symbol;
    wire        tp_commit;
    wire        tp_done;
    wire        chain_last;

    frm_ctrl #(
        .CORR_WINDOW (CORR_WINDOW)
    ) u_frm_ctrl (
        .clk                (clk),
        .rst_n              (clk_rst_n),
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

    // FFT
    wire        fft_rd_en;
    wire [8:0]  fft_rd_index;
    wire [31:0] fft_rd_data;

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

    fft_core u_fft_core (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .scan_en       (scan_en),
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
        .a_clk       (clk),
        .a_men       (fft0_a_men && functional),
        .a_wen       (fft0_a_wen),
        .a_ren       (fft0_a_ren),
        .a_addr      (fft0_a_addr),
        .a_din       (fft0_a_din),
        .a_bm        (fft0_a_bm),
        .a_dout      (fft0_a_dout),
        .b_clk       (clk),
        .b_men       (fft0_b_men && functional),
        .b_wen       (fft0_b_wen),
        .b_ren       (fft0_b_ren),
        .b_addr      (fft0_b_addr),
        .b_din       (fft0_b_din),
        .b_bm        (fft0_b_bm),
        .b_dout      (fft0_b_dout),
        .bist_clk    (clk),
        .bist_en     (bist_en),
        .a_bist_men  (bist_a_men_256),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (bist_ren),
        .a_bist_addr (bist_addr[7:0]),
        .a_bist_din  (bist_din32),
        .b_bist_men  (bist_b_men_256),
        .b_bist_wen  (bist_wen),
        .b_bist_ren  (bist_ren),
        .b_bist_addr (bist_addr[7:0]),
        .b_bist_din  (bist_din32)
    );

    ram_2p_256x32 fft_ram1 (
        .a_clk       (clk),
        .a_men       (fft1_a_men && functional),
        .a_wen       (fft1_a_wen),
        .a_ren       (fft1_a_ren),
        .a_addr      (fft1_a_addr),
        .a_din       (fft1_a_din),
        .a_bm        (fft1_a_bm),
        .a_dout      (fft1_a_dout),
        .b_clk       (clk),
        .b_men       (fft1_b_men && functional),
        .b_wen       (fft1_b_wen),
        .b_ren       (fft1_b_ren),
        .b_addr      (fft1_b_addr),
        .b_din       (fft1_b_din),
        .b_bm        (fft1_b_bm),
        .b_dout      (fft1_b_dout),
        .bist_clk    (clk),
        .bist_en     (bist_en),
        .a_bist_men  (bist_a_men_256),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (bist_ren),
        .a_bist_addr (bist_addr[7:0]),
        .a_bist_din  (bist_din32),
        .b_bist_men  (bist_b_men_256),
        .b_bist_wen  (bist_wen),
        .b_bist_ren  (bist_ren),
        .b_bist_addr (bist_addr[7:0]),
        .b_bist_din  (bist_din32)
    );

    // tone pass and noise statistics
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
    wire [1:0]  buffer_busy;

    tone_pass u_tone_pass (
        .clk             (clk),
        .rst_n           (clk_rst_n),
        .scan_en         (scan_en),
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

    ram_1p_512x32 eq_ram (
        .clk       (clk),
        .men       (eq_men && functional),
        .wen       (eq_wen),
        .ren       (eq_ren),
        .addr      (eq_addr),
        .din       (eq_din),
        .bm        (eq_bm),
        .dout      (eq_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_a_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din32)
    );

    wire        host_req;
    wire        host_write;
    wire [11:0] host_addr;
    wire [15:0] host_wdata;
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

    noise_map u_noise_map (
        .clk             (clk),
        .rst_n           (clk_rst_n),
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

    ram_1p_512x64 state_ram (
        .clk       (clk),
        .men       (state_men && functional),
        .wen       (state_wen),
        .ren       (state_ren),
        .addr      (state_addr),
        .din       (state_din),
        .bm        (state_bm),
        .dout      (state_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_a_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din64)
    );

    // demapper and LLR bus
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

    demap u_demap (
        .clk          (clk),
        .rst_n        (clk_rst_n),
        .scan_en      (scan_en),
        .chain_clear  (chain_clear),
        .fill_write   (fill_write),
        .fill_buffer  (fill_buffer),
        .fill_addr    (fill_addr),
        .fill_data    (fill_data),
        .fill_done    (fill_done),
        .fill_hit     (fill_hit),
        .fill_symbol  (fill_symbol),
        .fill_last    (chain_last),
        .buffer_busy  (buffer_busy),
        .pp0_men      (pp0_men),
        .pp0_wen      (pp0_wen),
        .pp0_ren      (pp0_ren),
        .pp0_addr     (pp0_addr),
        .pp0_din      (pp0_din),
        .pp0_bm       (pp0_bm),
        .pp0_dout     (pp0_dout),
        .pp1_men      (pp1_men),
        .pp1_wen      (pp1_wen),
        .pp1_ren      (pp1_ren),
        .pp1_addr     (pp1_addr),
        .pp1_din      (pp1_din),
        .pp1_bm       (pp1_bm),
        .pp1_dout     (pp1_dout),
        .llr_phase    (llr_phase),
        .byte_data    (byte_data),
        .byte_valid   (byte_valid),
        .byte_sos     (byte_sos),
        .demap_idle   (demap_idle),
        .symbol_sent  (symbol_sent),
        .frame_sent   (frame_sent)
    );

    ram_1p_512x32 pp_ram0 (
        .clk       (clk),
        .men       (pp0_men && functional),
        .wen       (pp0_wen),
        .ren       (pp0_ren),
        .addr      (pp0_addr),
        .din       (pp0_din),
        .bm        (pp0_bm),
        .dout      (pp0_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_a_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din32)
    );

    ram_1p_512x32 pp_ram1 (
        .clk       (clk),
        .men       (pp1_men && functional),
        .wen       (pp1_wen),
        .ren       (pp1_ren),
        .addr      (pp1_addr),
        .din       (pp1_din),
        .bm        (pp1_bm),
        .dout      (pp1_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_a_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din32)
    );

    llr_out u_llr_out (
        .clk        (clk),
        .rst_n      (clk_rst_n),
        .test_mode  (test_mode),
        .byte_data  (byte_data),
        .byte_valid (byte_valid),
        .byte_sos   (byte_sos),
        .llr_phase  (llr_phase),
        .llr_data   (llr_data),
        .llr_valid  (llr_valid),
        .llr_sos    (llr_sos),
        .llr_clk    (llr_clk)
    );

    // host interface
    wire        spi_req_toggle;
    wire        spi_write;
    wire        spi_space;
    wire [15:0] spi_addr;
    wire [15:0] spi_wdata;
    wire [15:0] spi_rdata;

    spi_slave u_spi_slave (
        .spi_sclk       (spi_sclk_muxed),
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
        .clear_busy         (restart_busy),
        .rx_active          (rx_active),
        .chain_idle         (chain_idle),
        .demap_idle         (demap_idle),
        .mbist_busy         (mbist_busy),
        .mbist_done         (mbist_done),
        .mbist_no_adc_clk   (mbist_no_adc_clk),
        .mbist_fail         (mbist_fail),
        .fifo_overflow      (fifo_overflow),
        .frame_done         (frame_done),
        .frame_found        (frame_detected),
        .frame_sent         (frame_sent),
        .symbol_sent        (symbol_sent),
        .chain_cycles       (chain_cycles),
        .chain_cycles_valid (chain_cycles_valid)
    );

    mbist_ctrl u_mbist_ctrl (
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .scan_en          (scan_en),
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
        .fifo_ram0_a_dout (fifo0_a_dout),
        .fifo_ram0_b_dout (fifo0_b_dout),
        .fifo_ram1_a_dout (fifo1_a_dout),
        .fifo_ram1_b_dout (fifo1_b_dout),
        .fft_ram0_a_dout  (fft0_a_dout),
        .fft_ram0_b_dout  (fft0_b_dout),
        .fft_ram1_a_dout  (fft1_a_dout),
        .fft_ram1_b_dout  (fft1_b_dout),
        .eq_ram_dout      (eq_dout),
        .state_ram_dout   (state_dout),
        .pp_ram0_dout     (pp0_dout),
        .pp_ram1_dout     (pp1_dout)
    );

endmodule
