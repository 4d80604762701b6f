// FFT twiddle factor from an octant table of 16384 * sin and cos
module fft_twiddle (
    input  wire [7:0]  angle,
    output wire [14:0] sin_value,
    output wire [14:0] cos_magnitude,
    output wire        cos_negative
);

    // fold the half circle onto 0 .. 45 degrees
    wire [1:0] quadrant = angle[7:6];
    wire [5:0] offset = angle[5:0];
    wire [6:0] octant_index = quadrant[0] ? (7'd64 - {1'b0, offset}) : {1'b0, offset};
    wire       swap = quadrant[0] ^ quadrant[1];

    reg [29:0] table_entry;

    always @(*) begin
        case (octant_index)
            7'd0:  table_entry = {15'd0, 15'd16384};
            7'd1:  table_entry = {15'd201, 15'd16383};
            7'd2:  table_entry = {15'd402, 15'd16379};
            7'd3:  table_entry = {15'd603, 15'd16373};
            7'd4:  table_entry = {15'd804, 15'd16364};
            7'd5:  table_entry = {15'd1005, 15'd16353};
            7'd6:  table_entry = {15'd1205, 15'd16340};
            7'd7:  table_entry = {15'd1406, 15'd16324};
            7'd8:  table_entry = {15'd1606, 15'd16305};
            7'd9:  table_entry = {15'd1806, 15'd16284};
            7'd10: table_entry = {15'd2006, 15'd16261};
            7'd11: table_entry = {15'd2205, 15'd16235};
            7'd12: table_entry = {15'd2404, 15'd16207};
            7'd13: table_entry = {15'd2603, 15'd16176};
            7'd14: table_entry = {15'd2801, 15'd16143};
            7'd15: table_entry = {15'd2999, 15'd16107};
            7'd16: table_entry = {15'd3196, 15'd16069};
            7'd17: table_entry = {15'd3393, 15'd16029};
            7'd18: table_entry = {15'd3590, 15'd15986};
            7'd19: table_entry = {15'd3786, 15'd15941};
            7'd20: table_entry = {15'd3981, 15'd15893};
            7'd21: table_entry = {15'd4176, 15'd15843};
            7'd22: table_entry = {15'd4370, 15'd15791};
            7'd23: table_entry = {15'd4563, 15'd15736};
            7'd24: table_entry = {15'd4756, 15'd15679};
            7'd25: table_entry = {15'd4948, 15'd15619};
            7'd26: table_entry = {15'd5139, 15'd15557};
            7'd27: table_entry = {15'd5330, 15'd15493};
            7'd28: table_entry = {15'd5520, 15'd15426};
            7'd29: table_entry = {15'd5708, 15'd15357};
            7'd30: table_entry = {15'd5897, 15'd15286};
            7'd31: table_entry = {15'd6084, 15'd15213};
            7'd32: table_entry = {15'd6270, 15'd15137};
            7'd33: table_entry = {15'd6455, 15'd15059};
            7'd34: table_entry = {15'd6639, 15'd14978};
            7'd35: table_entry = {15'd6823, 15'd14896};
            7'd36: table_entry = {15'd7005, 15'd14811};
            7'd37: table_entry = {15'd7186, 15'd14724};
            7'd38: table_entry = {15'd7366, 15'd14635};
            7'd39: table_entry = {15'd7545, 15'd14543};
            7'd40: table_entry = {15'd7723, 15'd14449};
            7'd41: table_entry = {15'd7900, 15'd14354};
            7'd42: table_entry = {15'd8076, 15'd14256};
            7'd43: table_entry = {15'd8250, 15'd14155};
            7'd44: table_entry = {15'd8423, 15'd14053};
            7'd45: table_entry = {15'd8595, 15'd13949};
            7'd46: table_entry = {15'd8765, 15'd13842};
            7'd47: table_entry = {15'd8935, 15'd13733};
            7'd48: table_entry = {15'd9102, 15'd13623};
            7'd49: table_entry = {15'd9269, 15'd13510};
            7'd50: table_entry = {15'd9434, 15'd13395};
            7'd51: table_entry = {15'd9598, 15'd13279};
            7'd52: table_entry = {15'd9760, 15'd13160};
            7'd53: table_entry = {15'd9921, 15'd13039};
            7'd54: table_entry = {15'd10080, 15'd12916};
            7'd55: table_entry = {15'd10238, 15'd12792};
            7'd56: table_entry = {15'd10394, 15'd12665};
            7'd57: table_entry = {15'd10549, 15'd12537};
            7'd58: table_entry = {15'd10702, 15'd12406};
            7'd59: table_entry = {15'd10853, 15'd12274};
            7'd60: table_entry = {15'd11003, 15'd12140};
            7'd61: table_entry = {15'd11151, 15'd12004};
            7'd62: table_entry = {15'd11297, 15'd11866};
            7'd63: table_entry = {15'd11442, 15'd11727};
            // index 64 is the only value left, where sine and cosine are equal
            default: table_entry = {15'd11585, 15'd11585};
        endcase
    end

    wire [14:0] table_sin = table_entry[29:15];
    wire [14:0] table_cos = table_entry[14:0];

    assign sin_value = swap ? table_cos : table_sin;
    assign cos_magnitude = swap ? table_sin : table_cos;
    assign cos_negative = quadrant[1];

endmodule
