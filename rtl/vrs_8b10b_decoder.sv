// 8b/10b symbol decoder

module vrs_8b10b_decoder (
  input  logic [9:0] symbol,
  input  logic       disparity_in,
  output logic [7:0] data,
  output logic       control,
  output logic       code_error,
  output logic       disparity_error,
  output logic       disparity_out
);

  logic [5:0] code6;
  logic [3:0] code4;
  logic [3:0] code4_k28;
  logic [4:0] value5;
  logic [2:0] value3;
  logic       valid6;
  logic       valid4;
  logic       valid_k28;
  logic       k28;
  logic       primary7;
  logic       alternate7;
  logic       alternate_data;
  logic       alternate_control;
  logic       primary_forbidden;
  logic       valid_form;
  logic [2:0] ones6;
  logic [2:0] ones4;
  logic       needs_negative6;
  logic       needs_positive6;
  logic       needs_negative4;
  logic       needs_positive4;
  logic       sets_positive6;
  logic       sets_negative6;
  logic       sets_positive4;
  logic       sets_negative4;
  logic       middle_if_negative;
  logic       middle_if_positive;
  logic       middle;
  logic       fits_negative;
  logic       fits_positive;
  logic       fits_current;

  // Reverse the bit order, to let the case labels read abcdei and fghj as in the code tables.
  assign code6 = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
  assign code4 = {symbol[6], symbol[7], symbol[8], symbol[9]};

  // decode the 5b/6b block
  always_comb begin
    valid6 = 1'b1;
    value5 = 5'd0;
    case (code6)
      6'b100111, 6'b011000: value5 = 5'd0;
      6'b011101, 6'b100010: value5 = 5'd1;
      6'b101101, 6'b010010: value5 = 5'd2;
      6'b110001:            value5 = 5'd3;
      6'b110101, 6'b001010: value5 = 5'd4;
      6'b101001:            value5 = 5'd5;
      6'b011001:            value5 = 5'd6;
      6'b111000, 6'b000111: value5 = 5'd7;
      6'b111001, 6'b000110: value5 = 5'd8;
      6'b100101:            value5 = 5'd9;
      6'b010101:            value5 = 5'd10;
      6'b110100:            value5 = 5'd11;
      6'b001101:            value5 = 5'd12;
      6'b101100:            value5 = 5'd13;
      6'b011100:            value5 = 5'd14;
      6'b010111, 6'b101000: value5 = 5'd15;
      6'b011011, 6'b100100: value5 = 5'd16;
      6'b100011:            value5 = 5'd17;
      6'b010011:            value5 = 5'd18;
      6'b110010:            value5 = 5'd19;
      6'b001011:            value5 = 5'd20;
      6'b101010:            value5 = 5'd21;
      6'b011010:            value5 = 5'd22;
      6'b111010, 6'b000101: value5 = 5'd23;
      6'b110011, 6'b001100: value5 = 5'd24;
      6'b100110:            value5 = 5'd25;
      6'b010110:            value5 = 5'd26;
      6'b110110, 6'b001001: value5 = 5'd27;
      6'b001110:            value5 = 5'd28;
      6'b001111, 6'b110000: value5 = 5'd28;
      6'b101110, 6'b010001: value5 = 5'd29;
      6'b011110, 6'b100001: value5 = 5'd30;
      6'b101011, 6'b010100: value5 = 5'd31;
      default:              valid6 = 1'b0;
    endcase
  end

  assign k28 = (code6 == 6'b001111) || (code6 == 6'b110000);

  // Decode the complement for K28.y after 110000, which sends its 4b code inverted.
  assign code4_k28 = (code6 == 6'b110000) ? ~code4 : code4;

  // decode the 3b/4b block
  always_comb begin
    valid4 = 1'b1;
    value3 = 3'd0;
    case (code4_k28)
      4'b1011, 4'b0100: value3 = 3'd0;
      4'b1001:          value3 = 3'd1;
      4'b0101:          value3 = 3'd2;
      4'b1100, 4'b0011: value3 = 3'd3;
      4'b1101, 4'b0010: value3 = 3'd4;
      4'b1010:          value3 = 3'd5;
      4'b0110:          value3 = 3'd6;
      4'b1110, 4'b0001: value3 = 3'd7;
      4'b0111, 4'b1000: value3 = 3'd7;
      default:          valid4 = 1'b0;
    endcase
  end

  // accept K28 only with the 4b codes of the positive column and the alternate x.7
  always_comb begin
    case (code4_k28)
      4'b0100, 4'b1001, 4'b0101, 4'b0011: valid_k28 = 1'b1;
      4'b0010, 4'b1010, 4'b0110, 4'b1000: valid_k28 = 1'b1;
      default:                            valid_k28 = 1'b0;
    endcase
  end

  // check where the alternate x.7 belongs
  assign primary7 = (code4 == 4'b1110) || (code4 == 4'b0001);
  assign alternate7 = (code4 == 4'b0111) || (code4 == 4'b1000);

  always_comb begin
    alternate_data = 1'b0;
    alternate_control = 1'b0;
    primary_forbidden = 1'b0;
    case (value5)
      5'd17, 5'd18, 5'd20: begin
        alternate_data = (code4 == 4'b0111);
        primary_forbidden = (code4 == 4'b1110);
      end
      5'd11, 5'd13, 5'd14: begin
        alternate_data = (code4 == 4'b1000);
        primary_forbidden = (code4 == 4'b0001);
      end
      5'd23, 5'd27, 5'd29, 5'd30: begin
        alternate_control = 1'b1;
      end
      default: ;
    endcase
  end

  // check the pair of blocks in either column
  always_comb begin
    if (!valid6) begin
      valid_form = 1'b0;
    end else if (k28) begin
      valid_form = valid_k28;
    end else if (alternate7) begin
      valid_form = alternate_data || alternate_control;
    end else if (primary7) begin
      valid_form = !primary_forbidden;
    end else begin
      valid_form = valid4;
    end
  end

  // count ones
  assign ones6 = 3'(symbol[0]) + 3'(symbol[1]) + 3'(symbol[2]) + 3'(symbol[3]) + 3'(symbol[4]) + 3'(symbol[5]);
  assign ones4 = 3'(symbol[6]) + 3'(symbol[7]) + 3'(symbol[8]) + 3'(symbol[9]);

  // apply the disparity rules of each block
  assign needs_negative6 = (ones6 == 3'd4) || (code6 == 6'b111000);
  assign needs_positive6 = (ones6 == 3'd2) || (code6 == 6'b000111);
  assign sets_positive6 = (ones6 > 3'd3) || (code6 == 6'b000111);
  assign sets_negative6 = (ones6 < 3'd3) || (code6 == 6'b111000);
  assign needs_negative4 = (ones4 == 3'd3) || (code4 == 4'b1100);
  assign needs_positive4 = (ones4 == 3'd1) || (code4 == 4'b0011);
  assign sets_positive4 = (ones4 > 3'd2) || (code4 == 4'b0011);
  assign sets_negative4 = (ones4 < 3'd2) || (code4 == 4'b1100);

  // find the disparity between the blocks
  assign middle_if_negative = sets_positive6;
  assign middle_if_positive = !sets_negative6;
  assign middle = disparity_in ? middle_if_positive : middle_if_negative;

  // Test both columns. A valid code in the wrong column is a disparity error, not a code error.
  assign fits_negative = !needs_positive6
                      && !(needs_negative4 && middle_if_negative)
                      && !(needs_positive4 && !middle_if_negative);
  assign fits_positive = !needs_negative6
                      && !(needs_negative4 && middle_if_positive)
                      && !(needs_positive4 && !middle_if_positive);
  assign fits_current = disparity_in ? fits_positive : fits_negative;

  // drive the outputs
  assign code_error = !(valid_form && (fits_negative || fits_positive));
  assign disparity_error = !code_error && !fits_current;
  assign data = code_error ? 8'h00 : {value3, value5};
  assign control = !code_error && (k28 || (alternate7 && alternate_control));
  assign disparity_out = sets_positive4 || (!sets_negative4 && middle);

endmodule
