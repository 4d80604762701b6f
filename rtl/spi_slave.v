// SPI slave, mode 0, most significant bit first, with fixed 40-bit writes and 48-bit
// reads. A read request leaves after the address bytes and a write request after its
// last data bit, each as a toggle with its fields held beside it. Those are cleared by
// rst_n alone, so a write whose chip select rises just after the last bit is still
// taken. Read data is loaded at the last dummy bit and launched one edge ahead of the
// host's sampling edge.
module spi_slave (
    input  wire        spi_sclk,
    input  wire        cs_rst_n,
    input  wire        rst_n,
    input  wire        spi_mosi,
    output reg         spi_miso,
    output reg         spi_req_toggle,
    output reg         spi_write,
    output reg         spi_space,
    output reg  [15:0] spi_addr,
    output reg  [15:0] spi_wdata,
    input  wire [15:0] spi_rdata
);

    reg [5:0]  bit_count;
    reg [14:0] shift;
    reg        read_command;
    reg        tone_command;

    wire [15:0] word_in = {shift[14:0], spi_mosi};

    // bit_count holds the bits already taken, so these name the edge that takes the next
    wire command_end = bit_count == 6'd7;
    wire address_end = bit_count == 6'd23;
    wire data_end = bit_count == 6'd39 && !read_command;
    wire reply_load = bit_count == 6'd31 && read_command;
    wire reply_shift = bit_count > 6'd31 && bit_count < 6'd47 && read_command;

    // transfer state, cleared by chip select
    always @(posedge spi_sclk or negedge cs_rst_n) begin
        if (!cs_rst_n) begin
            bit_count <= 6'd0;
            shift <= 15'd0;
            read_command <= 1'b0;
            tone_command <= 1'b0;
            spi_miso <= 1'b0;
        end else begin
            if (bit_count != 6'd48) begin
                bit_count <= bit_count + 6'd1;
            end
            if (reply_load) begin
                shift <= spi_rdata[14:0];
            end else begin
                shift <= word_in[14:0];
            end
            if (command_end) begin
                read_command <= shift[6];
                tone_command <= shift[5];
            end
            if (reply_load) begin
                spi_miso <= spi_rdata[15];
            end else if (reply_shift) begin
                spi_miso <= shift[14];
            end else begin
                spi_miso <= 1'b0;
            end
        end
    end

    // held request, cleared by rst_n only
    always @(posedge spi_sclk or negedge rst_n) begin
        if (!rst_n) begin
            spi_req_toggle <= 1'b0;
            spi_write <= 1'b0;
            spi_space <= 1'b0;
            spi_addr <= 16'd0;
            spi_wdata <= 16'd0;
        end else begin
            if (address_end) begin
                spi_addr <= word_in;
                spi_space <= tone_command;
                spi_write <= !read_command;
            end
            if (data_end) begin
                spi_wdata <= word_in;
            end
            if ((address_end && read_command) || data_end) begin
                spi_req_toggle <= !spi_req_toggle;
            end
        end
    end

endmodule
