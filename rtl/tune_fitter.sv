// Sideband centroid fitter, tune calculation and NCO trim loop of every band.
module tune_fitter
  import kenema_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic [N_BANDS-1:0]         fit_req,
  output logic                       fit_rd_req,
  output logic [1:0]                 fit_rd_band,
  output logic [8:0]                 fit_rd_addr,
  input  logic                       fit_rd_gnt,
  input  logic                       fit_rd_valid,
  input  logic [31:0]                fit_rd_data,
  input  logic [N_BANDS-1:0][8:0]    centre_low,
  input  logic [N_BANDS-1:0][8:0]    centre_high,
  input  logic [4:0]                 fit_half_width,
  input  logic [2:0]                 fit_passes,
  input  logic [4:0]                 kp_shift,
  input  logic [4:0]                 ki_shift,
  input  logic                       loop_on,
  input  logic                       marker_lost,
  input  logic [23:0]                rev_period,
  output logic [N_BANDS-1:0][31:0]   trim,
  output logic [N_BANDS-1:0][16:0]   tune,
  output logic [N_BANDS-1:0][31:0]   centroids,
  output logic [N_BANDS-1:0]         fit_good,
  output logic [N_BANDS-1:0]         fit_no_power,
  output logic [N_BANDS-1:0][7:0]    fits_done,
  output logic                       fitter_busy
);

  typedef enum logic [3:0] {
    IDLE,
    START,
    READ,
    DIVIDE,
    NEXT,
    SPACING,
    MULTIPLY,
    INTEGRATE,
    PROPORTIONAL,
    FINISH
  } fit_state_t;

  fit_state_t state;

  logic [N_BANDS-1:0] pending;
  logic [N_BANDS-1:0] taken;
  logic [1:0]         next_band;
  logic [1:0]         band;
  logic [4:0]         half_width;
  logic [2:0]         passes;
  logic [2:0]         pass;
  logic               upper;            // working on the upper sideband
  logic [8:0]         centre;
  logic [8:0]         window_low;
  logic [5:0]         returned;
  logic               all_returned;
  logic               no_power;

  logic [37:0]        sum_power;
  logic [42:0]        sum_rank;         // sum of (d + hw) * A over the window, then the tune product

  logic               divider_start;
  logic               divider_done;
  logic [12:0]        quotient;
  logic [37:0]        remainder;
  logic               round_up;
  logic [15:0]        centroid;
  logic [8:0]         next_centre;
  logic [15:0]        low_centroid;

  logic [23:0]        product_period;   // REV_PERIOD taken for the tune product
  logic [4:0]         integral_shift;   // LOOP_GAINS taken for the trim update
  logic [4:0]         proportional_shift;
  logic [15:0]        delta;
  logic [15:0]        offset;
  logic [4:0]         step;
  logic [42:0]        addend_a;
  logic [42:0]        addend_b;
  logic [42:0]        adder_sum;

  logic [N_BANDS-1:0][31:0] integral;
  logic [24:0]        error;            // offset * 512, shifted right once a cycle
  logic               fit_end;
  logic [7:0]         fits_next;

  // REQUEST QUEUE
  always_comb begin
    next_band = '0;
    for (int b = N_BANDS - 1; b >= 0; b--) begin
      if (pending[b]) begin
        next_band = 2'(b);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < N_BANDS; b++) begin
      taken[b] = state == IDLE && next_band == 2'(b);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (clear) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~taken) | fit_req;
    end
  end

  assign fitter_busy = state != IDLE || pending != '0;

  // SEQUENCE
  // The window is read from its high edge down. Adding the running sum of the
  // bins already read before each new bin weights bin d by d + hw, so sum_rank
  // is never negative and one adder per sum is enough.
  assign window_low = centre - 9'(half_width);
  assign all_returned = returned == {half_width, 1'b1};
  assign no_power = sum_power == '0;
  assign next_centre = centroid[15:7] + 9'(centroid[6]);
  assign delta = centroid - low_centroid;
  assign offset = low_centroid + {1'b0, delta[15:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      band <= '0;
      half_width <= '0;
      passes <= '0;
      pass <= '0;
      upper <= 1'b0;
      centre <= '0;
      fit_rd_req <= 1'b0;
      fit_rd_addr <= '0;
      centroid <= '0;
      low_centroid <= '0;
      error <= '0;
      step <= '0;
    end else if (clear) begin
      state <= IDLE;
      fit_rd_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (pending != '0 && fit_passes != '0) begin
            band <= next_band;
            half_width <= fit_half_width;
            passes <= fit_passes;
            pass <= 3'd1;
            upper <= 1'b0;
            centre <= centre_low[next_band];
            state <= START;
          end
        end

        START: begin
          fit_rd_addr <= centre + 9'(half_width);
          fit_rd_req <= 1'b1;
          state <= READ;
        end

        READ: begin
          if (fit_rd_req && fit_rd_gnt) begin
            fit_rd_addr <= fit_rd_addr - 1'b1;
            fit_rd_req <= fit_rd_addr != window_low;
          end
          if (all_returned && no_power) begin
            state <= IDLE;
          end else if (all_returned) begin
            state <= DIVIDE;
          end
        end

        DIVIDE: begin
          if (divider_done) begin
            centroid <= {window_low, 7'd0} + 16'(quotient) + 16'(round_up);
            state <= NEXT;
          end
        end

        NEXT: begin
          if (pass != passes) begin
            pass <= pass + 1'b1;
            centre <= next_centre;
            state <= START;
          end else if (!upper) begin
            low_centroid <= centroid;
            pass <= 3'd1;
            upper <= 1'b1;
            centre <= centre_high[band];
            state <= START;
          end else begin
            state <= SPACING;
          end
        end

        SPACING: begin
          step <= '0;
          state <= MULTIPLY;
        end

        MULTIPLY: begin
          step <= step + 1'b1;
          if (step == 5'd15) begin
            error <= {offset, 9'd0};
            step <= '0;
            if (loop_on && !marker_lost) begin
              state <= INTEGRATE;
            end else begin
              state <= FINISH;
            end
          end
        end

        // The error is shifted one bit a cycle until it has moved by the
        // integral shift, then reloaded and shifted by the proportional shift.
        INTEGRATE: begin
          error <= $signed(error) >>> 1;
          step <= step + 1'b1;
          if (step == integral_shift) begin
            error <= {offset, 9'd0};
            step <= '0;
            state <= PROPORTIONAL;
          end
        end

        PROPORTIONAL: begin
          error <= $signed(error) >>> 1;
          step <= step + 1'b1;
          if (step == proportional_shift) begin
            state <= FINISH;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign fit_rd_band = band;

  // SHARED ADDER
  // The window moment, the tune product and the trim loop never overlap, so
  // they take turns on one adder.
  always_comb begin
    addend_a = sum_rank;
    addend_b = 43'(sum_power);
    if (state == MULTIPLY) begin
      addend_b = delta[step[3:0]] ? 43'(product_period) : '0;
    end else if (state == INTEGRATE || state == PROPORTIONAL) begin
      addend_a = 43'(integral[band]);
      addend_b = 43'(32'($signed(error)));
    end
  end

  assign adder_sum = addend_a + addend_b;

  // WINDOW SUMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= '0;
      sum_power <= '0;
    end else if (clear || state == START) begin
      returned <= '0;
      sum_power <= '0;
    end else if (fit_rd_valid && state == READ) begin
      returned <= returned + 1'b1;
      sum_power <= sum_power + 38'(fit_rd_data);
    end
  end

  // The tune product is formed from the low bit of delta up, shifting right
  // each step, so sum_rank ends holding only the product above bit 16.
  // REV_PERIOD and the loop gains are held from SPACING on, because a timing
  // window can close and the host can write LOOP_GAINS during the steps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_period <= '0;
      integral_shift <= '0;
      proportional_shift <= '0;
    end else if (state == SPACING) begin
      product_period <= rev_period;
      integral_shift <= ki_shift;
      proportional_shift <= kp_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_rank <= '0;
    end else if (clear || state == START || state == SPACING) begin
      sum_rank <= '0;
    end else if (state == MULTIPLY) begin
      sum_rank <= adder_sum >> 1;
    end else if (fit_rd_valid && state == READ) begin
      sum_rank <= adder_sum;
    end
  end

  // OFFSET DIVISION
  // With sum_moment = sum_rank - hw*sum_power, the rounding toward zero of
  // 128*sum_moment/sum_power is floor(128*sum_rank/sum_power) - 128*hw where
  // that is not negative, and one more where it is and the division is
  // inexact. sum_rank is at most 2*hw*sum_power, so the quotient fits 13 bits.
  assign divider_start = state == READ && all_returned && !no_power;
  assign round_up = quotient[12:7] < 6'(half_width) && remainder != '0;

  seq_divider #(
    .DIVIDEND_WIDTH (50),
    .DIVISOR_WIDTH  (38),
    .QUOTIENT_WIDTH (13)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divider_start),
    .dividend  ({sum_rank, 7'd0}),
    .divisor   (sum_power),
    .done      (divider_done),
    .quotient  (quotient),
    .remainder (remainder)
  );

  // BAND RESULTS
  assign fit_end = state == FINISH || (state == READ && all_returned && no_power);
  assign fits_next = fits_done[band] + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      trim <= '0;
      fits_done <= '0;
    end else if (clear) begin
      integral <= '0;
      trim <= '0;
      fits_done <= '0;
    end else begin
      for (int b = 0; b < N_BANDS; b++) begin
        if (band == 2'(b)) begin
          if (state == INTEGRATE && step == integral_shift) begin
            integral[b] <= adder_sum[31:0];
          end
          if (state == PROPORTIONAL && step == proportional_shift) begin
            trim[b] <= adder_sum[31:0];
          end
          if (fit_end) begin
            fits_done[b] <= fits_next;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tune <= '0;
      centroids <= '0;
      fit_good <= '0;
      fit_no_power <= '0;
    end else if (!clear) begin
      for (int b = 0; b < N_BANDS; b++) begin
        if (band == 2'(b) && fit_end) begin
          fit_good[b] <= state == FINISH;
          fit_no_power[b] <= state != FINISH;
          if (state == FINISH) begin
            tune[b] <= {product_period != '0, sum_rank[15:0]};
            centroids[b] <= {centroid, low_centroid};
          end
        end
      end
    end
  end

endmodule
