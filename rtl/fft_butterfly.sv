// Pipelined radix-2 decimation-in-frequency butterfly, which also applies the window while a frame loads.
module fft_butterfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scale,             // held for the whole stage, and set while loading
  input  logic [31:0]        a,                 // X[i], real part in the low half
  input  logic [31:0]        b,                 // X[j]
  input  logic signed [15:0] w_re,              // twiddle, one cycle after a and b
  input  logic signed [16:0] w_sum,             // w_re + w_im
  input  logic signed [16:0] w_diff,            // w_im - w_re
  input  logic               window,            // multiply a loaded point instead of a butterfly
  input  logic signed [15:0] window_re,
  input  logic signed [16:0] window_difference, // im - re
  input  logic [15:0]        window_weight,
  output logic [31:0]        result_a,          // X'[i], three cycles after a and b
  output logic [31:0]        result_b           // X'[j], or the windowed point two cycles after it
);

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // SUM AND DIFFERENCE
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [17:0] diff_sum;

  assign a_re = a[15:0];
  assign a_im = a[31:16];
  assign b_re = b[15:0];
  assign b_im = b[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
      diff_re <= '0;
      diff_im <= '0;
      diff_sum <= '0;
    end else begin
      sum_re <= a_re + b_re;
      sum_im <= a_im + b_im;
      diff_re <= a_re - b_re;
      diff_im <= a_im - b_im;
      diff_sum <= 18'(a_re) + 18'(a_im) - 18'(b_re) - 18'(b_im);
    end
  end

  // UPPER OUTPUT
  logic [15:0]        half_re;
  logic [15:0]        half_im;
  logic [31:0]        upper;
  logic [31:0]        upper_delayed;

  assign half_re = 16'((sum_re + 17'sd1) >>> 1);
  assign half_im = 16'((sum_im + 17'sd1) >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper <= '0;
      upper_delayed <= '0;
    end else begin
      upper[15:0] <= scale ? half_re : saturate({{2{sum_re[16]}}, sum_re});
      upper[31:16] <= scale ? half_im : saturate({{2{sum_im[16]}}, sum_im});
      upper_delayed <= upper;
    end
  end

  assign result_a = upper_delayed;

  // COMPLEX PRODUCT
  // Three real multiplies instead of four, with re = k1 - k3 and im = k1 + k2 exact at full width.
  // A loaded point (re, im) with weight w takes k1 = re w, k2 = (im - re) w and k3 = 0 instead,
  // which gives re w and im w with the rounding of a scaled stage.
  logic signed [17:0] k1_a;
  logic signed [15:0] k1_b;
  logic signed [16:0] k2_a;
  logic signed [16:0] k2_b;
  logic signed [16:0] k3_a;
  logic signed [33:0] k1;   // w_re (diff_re + diff_im)
  logic signed [33:0] k2;   // diff_re (w_im - w_re)
  logic signed [33:0] k3;   // diff_im (w_re + w_im)

  assign k1_a = window ? signed'({2'b00, window_weight}) : diff_sum;
  assign k1_b = window ? window_re : w_re;
  assign k2_a = window ? window_difference : diff_re;
  assign k2_b = window ? signed'({1'b0, window_weight}) : w_diff;
  assign k3_a = window ? 17'sd0 : diff_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k1 <= '0;
      k2 <= '0;
      k3 <= '0;
    end else begin
      k1 <= k1_a * k1_b;
      k2 <= k2_a * k2_b;
      k3 <= k3_a * w_sum;
    end
  end

  // ROUNDED SUMS AT FULL WIDTH
  logic signed [33:0] rounding;
  logic signed [33:0] lower_re;
  logic signed [33:0] lower_im;

  assign rounding = scale ? 34'sd32768 : 34'sd16384;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_re <= '0;
      lower_im <= '0;
    end else begin
      lower_re <= k1 - k3 + rounding;
      lower_im <= k1 + k2 + rounding;
    end
  end

  // LOWER OUTPUT
  logic signed [18:0] shifted_re;
  logic signed [18:0] shifted_im;

  assign shifted_re = scale ? 19'(lower_re >>> 16) : 19'(lower_re >>> 15);
  assign shifted_im = scale ? 19'(lower_im >>> 16) : 19'(lower_im >>> 15);
  assign result_b = {saturate(shifted_im), saturate(shifted_re)};

endmodule
