// Twiddle factor of the FFT from a quarter-wave cosine table held in logic.
module fft_twiddle (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         index,     // m, with W = exp(-j 2 pi m / 512)
  output logic signed [15:0] w_re,
  output logic signed [16:0] w_sum,     // w_re + w_im
  output logic signed [16:0] w_diff     // w_im - w_re
);

  // FOLD INTO ONE OCTANT
  logic [6:0] octant_index;
  logic       swap;
  logic       negate_re;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      octant_index <= '0;
      swap <= 1'b0;
      negate_re <= 1'b0;
    end else begin
      octant_index <= index[6] ? 7'd64 - {1'b0, index[5:0]} : {1'b0, index[5:0]};
      swap <= index[7] ^ index[6];
      negate_re <= index[7];
    end
  end

  // TABLE OF C[k] AND C[128 - k]
  // C[k] = round(32767 cos(2 pi k / 512)), and the octant index k runs from 0 to 64.
  logic [29:0] pair;

  always_comb begin
    case (octant_index)
      7'd0: pair = {15'd32767, 15'd0};
      7'd1: pair = {15'd32765, 15'd402};
      7'd2: pair = {15'd32757, 15'd804};
      7'd3: pair = {15'd32745, 15'd1206};
      7'd4: pair = {15'd32728, 15'd1608};
      7'd5: pair = {15'd32705, 15'd2009};
      7'd6: pair = {15'd32678, 15'd2410};
      7'd7: pair = {15'd32646, 15'd2811};
      7'd8: pair = {15'd32609, 15'd3212};
      7'd9: pair = {15'd32567, 15'd3612};
      7'd10: pair = {15'd32521, 15'd4011};
      7'd11: pair = {15'd32469, 15'd4410};
      7'd12: pair = {15'd32412, 15'd4808};
      7'd13: pair = {15'd32351, 15'd5205};
      7'd14: pair = {15'd32285, 15'd5602};
      7'd15: pair = {15'd32213, 15'd5998};
      7'd16: pair = {15'd32137, 15'd6393};
      7'd17: pair = {15'd32057, 15'd6786};
      7'd18: pair = {15'd31971, 15'd7179};
      7'd19: pair = {15'd31880, 15'd7571};
      7'd20: pair = {15'd31785, 15'd7962};
      7'd21: pair = {15'd31685, 15'd8351};
      7'd22: pair = {15'd31580, 15'd8739};
      7'd23: pair = {15'd31470, 15'd9126};
      7'd24: pair = {15'd31356, 15'd9512};
      7'd25: pair = {15'd31237, 15'd9896};
      7'd26: pair = {15'd31113, 15'd10278};
      7'd27: pair = {15'd30985, 15'd10659};
      7'd28: pair = {15'd30852, 15'd11039};
      7'd29: pair = {15'd30714, 15'd11417};
      7'd30: pair = {15'd30571, 15'd11793};
      7'd31: pair = {15'd30424, 15'd12167};
      7'd32: pair = {15'd30273, 15'd12539};
      7'd33: pair = {15'd30117, 15'd12910};
      7'd34: pair = {15'd29956, 15'd13279};
      7'd35: pair = {15'd29791, 15'd13645};
      7'd36: pair = {15'd29621, 15'd14010};
      7'd37: pair = {15'd29447, 15'd14372};
      7'd38: pair = {15'd29268, 15'd14732};
      7'd39: pair = {15'd29085, 15'd15090};
      7'd40: pair = {15'd28898, 15'd15446};
      7'd41: pair = {15'd28706, 15'd15800};
      7'd42: pair = {15'd28510, 15'd16151};
      7'd43: pair = {15'd28310, 15'd16499};
      7'd44: pair = {15'd28105, 15'd16846};
      7'd45: pair = {15'd27896, 15'd17189};
      7'd46: pair = {15'd27683, 15'd17530};
      7'd47: pair = {15'd27466, 15'd17869};
      7'd48: pair = {15'd27245, 15'd18204};
      7'd49: pair = {15'd27019, 15'd18537};
      7'd50: pair = {15'd26790, 15'd18868};
      7'd51: pair = {15'd26556, 15'd19195};
      7'd52: pair = {15'd26319, 15'd19519};
      7'd53: pair = {15'd26077, 15'd19841};
      7'd54: pair = {15'd25832, 15'd20159};
      7'd55: pair = {15'd25582, 15'd20475};
      7'd56: pair = {15'd25329, 15'd20787};
      7'd57: pair = {15'd25072, 15'd21096};
      7'd58: pair = {15'd24811, 15'd21403};
      7'd59: pair = {15'd24547, 15'd21705};
      7'd60: pair = {15'd24279, 15'd22005};
      7'd61: pair = {15'd24007, 15'd22301};
      7'd62: pair = {15'd23731, 15'd22594};
      7'd63: pair = {15'd23452, 15'd22884};
      default: pair = {15'd23170, 15'd23170};  // k = 64
    endcase
  end

  // SIGNS
  logic [14:0] cosine;
  logic [14:0] sine;
  logic [14:0] magnitude_re;
  logic [14:0] magnitude_im;

  assign cosine = pair[29:15];
  assign sine = pair[14:0];
  assign magnitude_re = swap ? sine : cosine;
  assign magnitude_im = swap ? cosine : sine;

  // OUTPUT REGISTERS
  logic signed [15:0] signed_re;
  logic signed [15:0] signed_im;

  assign signed_re = negate_re ? -signed'({1'b0, magnitude_re}) : signed'({1'b0, magnitude_re});
  assign signed_im = -signed'({1'b0, magnitude_im});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_re <= '0;
      w_sum <= '0;
      w_diff <= '0;
    end else begin
      w_re <= signed_re;
      w_sum <= signed_re + signed_im;
      w_diff <= signed_im - signed_re;
    end
  end

endmodule
