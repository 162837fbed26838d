// Revolution period measurement from the marker and NCO base increments.
module revolution_timer
  import kenema_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     sample_valid,
  input  logic                     sample_marker,
  input  logic [2:0]               rev_log2,
  input  logic [7:0]               rev_tolerance,
  input  logic [N_BANDS-1:0][7:0]  harmonic,
  output logic [23:0]              rev_period,
  output logic [N_BANDS-1:0][31:0] base_inc,
  output logic                     marker_lost,
  output logic                     increment_busy
);

  typedef enum logic [1:0] {
    SEARCH,                                // waiting for the edge that opens a window
    FIRST,                                 // first interval of a window, no estimate yet
    TRACK                                  // intervals checked against the estimate
  } timer_state_t;

  typedef enum logic [1:0] {
    INC_IDLE,
    INC_DIVIDE,
    INC_MULTIPLY
  } increment_state_t;

  timer_state_t state;

  logic        previous_marker;
  logic        marker_edge;
  logic [15:0] elapsed;                    // samples since the last edge
  logic [16:0] interval;
  logic [16:0] difference;                 // elapsed - estimate
  logic        too_long;
  logic        too_short;
  logic        accepted;
  logic        publish;
  logic        window_start;
  logic [2:0]  window_log2;                // REV_CONFIG of the window under way
  logic [7:0]  window_tolerance;
  logic [15:0] estimate;
  logic [7:0]  intervals;
  logic [7:0]  window_length;
  logic        window_full;
  logic [22:0] window_count;               // samples since the first edge of the window
  logic [22:0] count_next;
  logic [23:0] period_next;
  logic [15:0] period_rounded;

  increment_state_t increment_state;

  logic        increment_pending;
  logic [23:0] divisor;
  logic        divider_start;
  logic        divider_done;
  logic [31:0] quotient;
  logic [23:0] remainder_unused;           // the increment takes the floor
  logic [1:0]  increment_band;
  logic [2:0]  harmonic_bit;
  logic [7:0]  harmonic_selected;
  logic [N_BANDS-1:0][7:0] harmonic_taken;   // HARMONIC at the window's end
  logic [31:0] increment_sum;
  logic [31:0] increment_next;

  // MARKER EDGES
  // The sample before the first one after a gap counts as 0, so a marker that
  // is already high when the gap ends gives an edge.
  assign marker_edge = sample_valid && sample_marker && !previous_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_marker <= 1'b0;
    end else if (clear) begin
      previous_marker <= 1'b0;
    end else if (sample_valid) begin
      previous_marker <= sample_marker;
    end
  end

  // WINDOW SETTINGS
  // A window keeps the length and tolerance that it started with. A shorter
  // length taken in mid-window would let the interval count run past it.
  assign window_start = sample_valid && marker_edge && (state == SEARCH || !accepted || window_full) && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_log2 <= '0;
      window_tolerance <= '0;
    end else if (window_start) begin
      window_log2 <= rev_log2;
      window_tolerance <= rev_tolerance;
    end
  end

  // INTERVAL CHECKS
  // An interval over 65,535 samples is a timeout even with an estimate, so
  // every accepted interval fits 16 bits and REV_PERIOD fits 24. The
  // tolerance comparisons use elapsed, one less than the interval, so their
  // bounds are shifted by one.
  assign interval = {1'b0, elapsed} + 1'b1;
  assign difference = {1'b0, elapsed} - {1'b0, estimate};
  assign too_long = interval[16]
                    || (state == TRACK && !difference[16] && (difference[15:8] != '0 || difference[7:0] >= window_tolerance));
  assign too_short = state == TRACK && difference[16] && (~difference[15:8] != '0 || ~difference[7:0] > window_tolerance);
  assign accepted = marker_edge && state != SEARCH && !too_long && !too_short;
  assign window_length = 8'd1 << window_log2;
  assign window_full = intervals + 1'b1 == window_length;
  assign publish = accepted && window_full && !clear;

  // PUBLISHED PERIOD
  assign count_next = window_count + 1'b1;
  assign period_next = 24'({count_next, 8'd0} >> window_log2);
  assign period_rounded = 16'((period_next + 24'd128) >> 8);

  // WINDOW SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      marker_lost <= 1'b1;
      elapsed <= '0;
      estimate <= '0;
      intervals <= '0;
      window_count <= '0;
      rev_period <= '0;
    end else if (clear) begin
      state <= SEARCH;
      marker_lost <= 1'b1;
      intervals <= '0;
    end else if (sample_valid) begin
      elapsed <= interval[15:0];
      window_count <= count_next;
      if (state == SEARCH) begin
        if (marker_edge) begin
          elapsed <= '0;
          window_count <= '0;
          state <= FIRST;
        end
      end else if (accepted) begin
        elapsed <= '0;
        intervals <= intervals + 1'b1;
        state <= TRACK;
        if (state == FIRST) begin
          estimate <= interval[15:0];
        end
        if (window_full) begin
          rev_period <= period_next;
          estimate <= period_rounded;
          marker_lost <= 1'b0;
          intervals <= '0;
          window_count <= '0;
        end
      end else if (marker_edge) begin
        // a mismatched interval: its closing edge opens the next window
        marker_lost <= 1'b1;
        elapsed <= '0;
        window_count <= '0;
        intervals <= '0;
        state <= FIRST;
      end else if (too_long) begin
        marker_lost <= 1'b1;
        intervals <= '0;
        state <= SEARCH;
      end
    end
  end

  // BASE INCREMENTS
  // A period published while the increments are being formed waits in
  // increment_pending, and the sequence then runs again on the newest one. The
  // sequence ignores clear because its period belongs to a window that ended
  // cleanly, and increment_busy holds the clock gate open until it ends.
  assign divider_start = increment_state == INC_IDLE && increment_pending;
  assign increment_busy = increment_pending || increment_state != INC_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_pending <= 1'b0;
    end else if (publish) begin
      increment_pending <= 1'b1;
    end else if (divider_start) begin
      increment_pending <= 1'b0;
    end
  end

  // The period is at least 512, because two edges are at least two samples
  // apart, so 2^40 / period fits 32 bits and the first 9 dividend bits are
  // already below the divisor.
  seq_divider #(
    .DIVIDEND_WIDTH (41),
    .DIVISOR_WIDTH  (24),
    .QUOTIENT_WIDTH (32)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divider_start),
    .dividend  ({1'b1, 40'd0}),
    .divisor   (divisor),
    .done      (divider_done),
    .quotient  (quotient),
    .remainder (remainder_unused)
  );

  assign harmonic_selected = harmonic_taken[increment_band];
  assign increment_next = (increment_sum << 1) + (harmonic_selected[harmonic_bit] ? quotient : 32'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_state <= INC_IDLE;
      divisor <= '0;
      increment_band <= '0;
      harmonic_bit <= '0;
      harmonic_taken <= '0;
      increment_sum <= '0;
      base_inc <= '0;
    end else begin
      case (increment_state)
        INC_IDLE: begin
          if (increment_pending) begin
            divisor <= rev_period;
            harmonic_taken <= harmonic;
            increment_state <= INC_DIVIDE;
          end
        end

        INC_DIVIDE: begin
          if (divider_done) begin
            increment_band <= '0;
            harmonic_bit <= 3'd7;
            increment_sum <= '0;
            increment_state <= INC_MULTIPLY;
          end
        end

        default: begin
          increment_sum <= increment_next;
          harmonic_bit <= harmonic_bit - 1'b1;
          if (harmonic_bit == 3'd0) begin
            base_inc[increment_band] <= increment_next;
            increment_sum <= '0;
            increment_band <= increment_band + 1'b1;
            if (increment_band == 2'(N_BANDS - 1)) begin
              increment_state <= INC_IDLE;
            end
          end
        end
      endcase
    end
  end

endmodule
