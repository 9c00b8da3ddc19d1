// log2 of a 32-bit value of at least 256, in steps of 1/64, two stages
module pmi_sinr_log2 (
    input  logic        clk,
    input  logic [31:0] value,
    output logic [11:0] log_value
);

    // round(64 * log2(1 + (2i + 1) / 256))
    function automatic logic [6:0] fraction(logic [6:0] index);
        case (index)
            7'd0: return 7'd0;
            7'd1: return 7'd1;
            7'd2: return 7'd2;
            7'd3: return 7'd2;
            7'd4: return 7'd3;
            7'd5: return 7'd4;
            7'd6: return 7'd5;
            7'd7: return 7'd5;
            7'd8: return 7'd6;
            7'd9: return 7'd7;
            7'd10: return 7'd7;
            7'd11: return 7'd8;
            7'd12: return 7'd9;
            7'd13: return 7'd9;
            7'd14: return 7'd10;
            7'd15: return 7'd11;
            7'd16: return 7'd11;
            7'd17: return 7'd12;
            7'd18: return 7'd12;
            7'd19: return 7'd13;
            7'd20: return 7'd14;
            7'd21: return 7'd14;
            7'd22: return 7'd15;
            7'd23: return 7'd16;
            7'd24: return 7'd16;
            7'd25: return 7'd17;
            7'd26: return 7'd17;
            7'd27: return 7'd18;
            7'd28: return 7'd19;
            7'd29: return 7'd19;
            7'd30: return 7'd20;
            7'd31: return 7'd20;
            7'd32: return 7'd21;
            7'd33: return 7'd21;
            7'd34: return 7'd22;
            7'd35: return 7'd23;
            7'd36: return 7'd23;
            7'd37: return 7'd24;
            7'd38: return 7'd24;
            7'd39: return 7'd25;
            7'd40: return 7'd25;
            7'd41: return 7'd26;
            7'd42: return 7'd26;
            7'd43: return 7'd27;
            7'd44: return 7'd28;
            7'd45: return 7'd28;
            7'd46: return 7'd29;
            7'd47: return 7'd29;
            7'd48: return 7'd30;
            7'd49: return 7'd30;
            7'd50: return 7'd31;
            7'd51: return 7'd31;
            7'd52: return 7'd32;
            7'd53: return 7'd32;
            7'd54: return 7'd33;
            7'd55: return 7'd33;
            7'd56: return 7'd34;
            7'd57: return 7'd34;
            7'd58: return 7'd35;
            7'd59: return 7'd35;
            7'd60: return 7'd36;
            7'd61: return 7'd36;
            7'd62: return 7'd37;
            7'd63: return 7'd37;
            7'd64: return 7'd38;
            7'd65: return 7'd38;
            7'd66: return 7'd39;
            7'd67: return 7'd39;
            7'd68: return 7'd40;
            7'd69: return 7'd40;
            7'd70: return 7'd41;
            7'd71: return 7'd41;
            7'd72: return 7'd41;
            7'd73: return 7'd42;
            7'd74: return 7'd42;
            7'd75: return 7'd43;
            7'd76: return 7'd43;
            7'd77: return 7'd44;
            7'd78: return 7'd44;
            7'd79: return 7'd45;
            7'd80: return 7'd45;
            7'd81: return 7'd45;
            7'd82: return 7'd46;
            7'd83: return 7'd46;
            7'd84: return 7'd47;
            7'd85: return 7'd47;
            7'd86: return 7'd48;
            7'd87: return 7'd48;
            7'd88: return 7'd49;
            7'd89: return 7'd49;
            7'd90: return 7'd49;
            7'd91: return 7'd50;
            7'd92: return 7'd50;
            7'd93: return 7'd51;
            7'd94: return 7'd51;
            7'd95: return 7'd51;
            7'd96: return 7'd52;
            7'd97: return 7'd52;
            7'd98: return 7'd53;
            7'd99: return 7'd53;
            7'd100: return 7'd54;
            7'd101: return 7'd54;
            7'd102: return 7'd54;
            7'd103: return 7'd55;
            7'd104: return 7'd55;
            7'd105: return 7'd56;
            7'd106: return 7'd56;
            7'd107: return 7'd56;
            7'd108: return 7'd57;
            7'd109: return 7'd57;
            7'd110: return 7'd57;
            7'd111: return 7'd58;
            7'd112: return 7'd58;
            7'd113: return 7'd59;
            7'd114: return 7'd59;
            7'd115: return 7'd59;
            7'd116: return 7'd60;
            7'd117: return 7'd60;
            7'd118: return 7'd61;
            7'd119: return 7'd61;
            7'd120: return 7'd61;
            7'd121: return 7'd62;
            7'd122: return 7'd62;
            7'd123: return 7'd62;
            7'd124: return 7'd63;
            7'd125: return 7'd63;
            7'd126: return 7'd63;
            default: return 7'd64;
        endcase
    endfunction

    // Leading one by halves. Each step that finds the upper half empty shifts
    // the value up, so the value ends normalized to bit 31 in five steps.
    logic [4:0]  leading;
    logic [31:0] aligned;
    logic [4:0]  msb_1;
    logic [6:0]  index_1;

    always_comb begin
        leading = 5'd0;
        aligned = value;
        if (aligned[31:16] != 16'd0) begin
            leading[4] = 1'b1;
        end else begin
            aligned = aligned << 16;
        end
        if (aligned[31:24] != 8'd0) begin
            leading[3] = 1'b1;
        end else begin
            aligned = aligned << 8;
        end
        if (aligned[31:28] != 4'd0) begin
            leading[2] = 1'b1;
        end else begin
            aligned = aligned << 4;
        end
        if (aligned[31:30] != 2'd0) begin
            leading[1] = 1'b1;
        end else begin
            aligned = aligned << 2;
        end
        if (aligned[31]) begin
            leading[0] = 1'b1;
        end else begin
            aligned = aligned << 1;
        end
    end

    always_ff @(posedge clk) begin
        msb_1 <= leading;
        index_1 <= aligned[30:24];
    end

    // 64 msb plus table value
    always_ff @(posedge clk) begin
        log_value <= {1'b0, msb_1, 6'd0} + {5'd0, fraction(index_1)};
    end

endmodule
