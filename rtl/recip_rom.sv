// Phase-error weights |a|*R(a*a + b*b) made by model/gen_rom.py, not to be edited by hand.
module recip_rom (
  input  logic [2:0]  own_index,     // (|a| - 1) / 2
  input  logic [2:0]  other_index,   // (|b| - 1) / 2
  output logic [18:0] weight
);

  always_comb begin
    case ({own_index, other_index})
      6'd0: weight = 19'd333772;
      6'd1: weight = 19'd66754;
      6'd2: weight = 19'd25675;
      6'd3: weight = 19'd13351;
      6'd4: weight = 19'd8141;
      6'd5: weight = 19'd5472;
      6'd6: weight = 19'd3927;
      6'd7: weight = 19'd2954;
      6'd8: weight = 19'd200262;
      6'd9: weight = 19'd111258;
      6'd10: weight = 19'd58902;
      6'd11: weight = 19'd34527;
      6'd12: weight = 19'd22251;
      6'd13: weight = 19'd15405;
      6'd14: weight = 19'd11250;
      6'd15: weight = 19'd8559;
      6'd16: weight = 19'd128375;
      6'd17: weight = 19'd98170;
      6'd18: weight = 19'd66755;
      6'd19: weight = 19'd45105;
      6'd20: weight = 19'd31490;
      6'd21: weight = 19'd22860;
      6'd22: weight = 19'd17205;
      6'd23: weight = 19'd13350;
      6'd24: weight = 19'd93457;
      6'd25: weight = 19'd80563;
      6'd26: weight = 19'd63147;
      6'd27: weight = 19'd47684;
      6'd28: weight = 19'd35945;
      6'd29: weight = 19'd27489;
      6'd30: weight = 19'd21434;
      6'd31: weight = 19'd17052;
      6'd32: weight = 19'd73269;
      6'd33: weight = 19'd66753;
      6'd34: weight = 19'd56682;
      6'd35: weight = 19'd46215;
      6'd36: weight = 19'd37089;
      6'd37: weight = 19'd29745;
      6'd38: weight = 19'd24030;
      6'd39: weight = 19'd19638;
      6'd40: weight = 19'd60192;
      6'd41: weight = 19'd56485;
      6'd42: weight = 19'd50292;
      6'd43: weight = 19'd43197;
      6'd44: weight = 19'd36355;
      6'd45: weight = 19'd30338;
      6'd46: weight = 19'd25322;
      6'd47: weight = 19'd21219;
      6'd48: weight = 19'd51051;
      6'd49: weight = 19'd48750;
      6'd50: weight = 19'd44733;
      6'd51: weight = 19'd39806;
      6'd52: weight = 19'd34710;
      6'd53: weight = 19'd29926;
      6'd54: weight = 19'd25675;
      6'd55: weight = 19'd22022;
      6'd56: weight = 19'd44310;
      6'd57: weight = 19'd42795;
      6'd58: weight = 19'd40050;
      6'd59: weight = 19'd36540;
      6'd60: weight = 19'd32730;
      6'd61: weight = 19'd28935;
      6'd62: weight = 19'd25410;
      6'd63: weight = 19'd22245;
      default: weight = 19'd0;
    endcase
  end

endmodule
