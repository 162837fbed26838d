// NCO and complex mixer of one harmonic band, followed by its CIC decimator.
module band_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        sample_valid,
  input  logic [13:0] sample_data,
  input  logic        increment_load,     // first sample after a gap, or a marker edge
  input  logic [31:0] phase_inc,
  output logic        fe_valid,
  output logic [15:0] fe_i,
  output logic [15:0] fe_q
);

  // PHASE ACCUMULATOR
  // The increment register loads on the sample that carries increment_load,
  // and that sample's own phase advance already uses the new value.
  logic [31:0] increment;
  logic [31:0] step;
  logic [31:0] phase;

  assign step = increment_load ? phase_inc : increment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else if (sample_valid && increment_load) begin
      increment <= phase_inc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (clear) begin
      phase <= '0;
    end else if (sample_valid) begin
      phase <= phase + step;
    end
  end

  // TABLE LOOKUP
  logic [14:0] direct_sine;
  logic [7:0]  direct_slope;
  logic [14:0] mirror_sine;
  logic [7:0]  mirror_slope;

  sine_table u_direct_table (
    .index (phase[29:22]),
    .sine  (direct_sine),
    .slope (direct_slope)
  );

  sine_table u_mirror_table (
    .index (~phase[29:22]),
    .sine  (mirror_sine),
    .slope (mirror_slope)
  );

  logic               lookup_valid;
  logic [14:0]        lookup_direct_sine;
  logic [7:0]         lookup_direct_slope;
  logic [14:0]        lookup_mirror_sine;
  logic [7:0]         lookup_mirror_slope;
  logic [5:0]         lookup_fraction;
  logic [1:0]         lookup_quadrant;
  logic signed [13:0] lookup_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (clear) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_direct_sine <= '0;
      lookup_direct_slope <= '0;
      lookup_mirror_sine <= '0;
      lookup_mirror_slope <= '0;
      lookup_fraction <= '0;
      lookup_quadrant <= '0;
      lookup_sample <= '0;
    end else begin
      lookup_direct_sine <= direct_sine;
      lookup_direct_slope <= direct_slope;
      lookup_mirror_sine <= mirror_sine;
      lookup_mirror_slope <= mirror_slope;
      lookup_fraction <= phase[21:16];
      lookup_quadrant <= phase[31:30];
      lookup_sample <= sample_data;
    end
  end

  // FIRST-ORDER CORRECTION
  // The direct value is f(u) and the mirror value is f(~u). The quadrant
  // decides which of them is the cosine and which the sine.
  logic [14:0]        direct_value;
  logic [14:0]        mirror_value;
  logic [5:0]         mirror_fraction;
  logic signed [14:0] sample_wide;
  logic signed [14:0] sample_negated;

  assign mirror_fraction = ~lookup_fraction;
  assign direct_value = lookup_direct_sine + 15'((lookup_direct_slope * lookup_fraction) >> 6);
  assign mirror_value = lookup_mirror_sine + 15'((lookup_mirror_slope * mirror_fraction) >> 6);
  assign sample_wide = 15'(lookup_sample);
  assign sample_negated = -sample_wide;

  logic               scaled_valid;
  logic [14:0]        cos_magnitude;
  logic [14:0]        sin_magnitude;
  logic signed [14:0] cos_operand;
  logic signed [14:0] sin_operand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else if (clear) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= lookup_valid;
    end
  end

  // The signs are applied to the sample. The cosine is negative in quadrants
  // 1 and 2, and Q takes minus the sine, which is negative in quadrants 2 and 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_magnitude <= '0;
      sin_magnitude <= '0;
      cos_operand <= '0;
      sin_operand <= '0;
    end else begin
      cos_magnitude <= lookup_quadrant[0] ? direct_value : mirror_value;
      sin_magnitude <= lookup_quadrant[0] ? mirror_value : direct_value;
      cos_operand <= (lookup_quadrant[1] ^ lookup_quadrant[0]) ? sample_negated : sample_wide;
      sin_operand <= lookup_quadrant[1] ? sample_wide : sample_negated;
    end
  end

  // MIXER
  logic signed [30:0] cos_product;
  logic signed [30:0] sin_product;

  assign cos_product = cos_operand * signed'({1'b0, cos_magnitude});
  assign sin_product = sin_operand * signed'({1'b0, sin_magnitude});

  logic               mix_valid;
  logic signed [16:0] mix_i;
  logic signed [16:0] mix_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
    end else if (clear) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_i <= '0;
      mix_q <= '0;
    end else begin
      mix_i <= 17'((cos_product + 31'sd4096) >>> 13);
      mix_q <= 17'((sin_product + 31'sd4096) >>> 13);
    end
  end

  // DECIMATION
  cic_decimator u_cic (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (mix_valid),
    .in_i      (mix_i),
    .in_q      (mix_q),
    .out_valid (fe_valid),
    .out_i     (fe_i),
    .out_q     (fe_q)
  );

endmodule
