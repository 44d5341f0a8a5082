// Mantissa table

module bvp_lane_mantissa (
  input  logic [3:0]  fraction,
  output logic [14:0] mantissa
);

  // Look up round(2 ** (14 + fraction / 16))
  always_comb begin
    case (fraction)
      4'd0:    mantissa = 15'd16384;
      4'd1:    mantissa = 15'd17109;
      4'd2:    mantissa = 15'd17867;
      4'd3:    mantissa = 15'd18658;
      4'd4:    mantissa = 15'd19484;
      4'd5:    mantissa = 15'd20347;
      4'd6:    mantissa = 15'd21247;
      4'd7:    mantissa = 15'd22188;
      4'd8:    mantissa = 15'd23170;
      4'd9:    mantissa = 15'd24196;
      4'd10:   mantissa = 15'd25268;
      4'd11:   mantissa = 15'd26386;
      4'd12:   mantissa = 15'd27554;
      4'd13:   mantissa = 15'd28774;
      4'd14:   mantissa = 15'd30048;
      default: mantissa = 15'd31379;
    endcase
  end

endmodule
