// Raises frame requests per band and steps frames through load, transform and power pass.
module frame_scheduler
  import kenema_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic [8:0]               hop,

  // HISTORY STATUS
  input  logic [N_BANDS-1:0]       hist_written,
  input  logic [N_BANDS-1:0]       hist_full,
  input  logic [N_BANDS-1:0][15:0] hist_count,
  input  logic [N_BANDS-1:0]       fit_req,
  input  logic                     fitter_busy,

  // FRAME STEPS
  output logic                     load_start,
  output logic [1:0]               load_band,
  input  logic                     load_done,
  output logic                     fft_start,
  input  logic                     fft_done,
  output logic                     pass_start,
  output logic [1:0]               pass_band,
  output logic [15:0]              pass_frame_end,
  input  logic                     pass_done,

  // STATUS
  output logic [N_BANDS-1:0]       overrun,
  output logic                     frame_done,
  output logic [15:0]              frame_cycles,
  output logic                     datapath_idle
);

  // REQUESTS
  logic [9:0]               hop_samples;
  logic [N_BANDS-1:0][9:0]  samples_since;
  logic [N_BANDS-1:0]       request;
  logic [N_BANDS-1:0]       waiting;
  logic [N_BANDS-1:0]       full_before;  // hist_full as samples_since sees it
  logic [N_BANDS-1:0]       started;

  assign hop_samples = (hop == 9'd0) ? 10'd512 : {1'b0, hop};

  // The fill is taken one cycle late to line it up with samples_since. hist_full already counts
  // a write in the cycle that hist_written flags it, and samples_since counts it a cycle later.
  always_comb begin
    for (int band = 0; band < N_BANDS; band++) begin
      request[band] = full_before[band] & (samples_since[band] >= hop_samples);
      started[band] = load_start & (load_band == 2'(band));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_since <= '0;
      waiting <= '0;
      full_before <= '0;
      overrun <= '0;
    end else if (clear) begin
      samples_since <= '0;
      waiting <= '0;
      full_before <= '0;
      overrun <= '0;
    end else begin
      full_before <= hist_full;
      overrun <= request & waiting & ~started;
      waiting <= (waiting & ~started) | request;
      for (int band = 0; band < N_BANDS; band++) begin
        if (request[band]) begin
          samples_since[band] <= {9'd0, hist_written[band]};
        end else if (hist_written[band]) begin
          samples_since[band] <= samples_since[band] + 10'd1;
        end
      end
    end
  end

  // ROUND-ROBIN CHOICE
  // The first waiting band after the one served last goes next.
  logic [1:0]         last_band;
  logic [1:0]         chosen_band;
  logic               chosen;
  logic [N_BANDS-1:0] chosen_onehot;

  always_comb begin
    chosen = 1'b0;
    chosen_band = '0;
    for (int band = N_BANDS - 1; band >= 0; band--) begin
      if (waiting[band]) begin
        chosen = 1'b1;
        chosen_band = 2'(band);
      end
    end

    for (int band = N_BANDS - 1; band >= 0; band--) begin
      if (waiting[band] && 2'(band) > last_band) begin
        chosen_band = 2'(band);
      end
    end

    for (int band = 0; band < N_BANDS; band++) begin
      chosen_onehot[band] = (chosen_band == 2'(band));
    end
  end

  // FRAME STEPS
  // The front state follows the frame that owns buffer A from load start to the end of its
  // transform. The next frame loads while the last one is in its pass over buffer B, and its
  // transform waits until that pass has ended.
  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_LOADING,
    FRONT_LOADED,
    FRONT_TRANSFORM
  } front_state_t;

  front_state_t front_state;
  logic         pass_active;
  logic [1:0]   front_band;
  logic [15:0]  front_frame_end;
  logic         quiet;

  // A load starts only when hist_written of the band is low, so that the loader's write pointer
  // holds every write to the memory.
  assign quiet = (hist_written & chosen_onehot) == '0;
  assign load_start = (front_state == FRONT_IDLE) & chosen & quiet;
  assign load_band = chosen_band;
  assign fft_start = (front_state == FRONT_LOADED) & ~pass_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state <= FRONT_IDLE;
      pass_active <= 1'b0;
      pass_start <= 1'b0;
      last_band <= 2'(N_BANDS - 1);
    end else if (clear) begin
      front_state <= FRONT_IDLE;
      pass_active <= pass_active & ~pass_done;
      pass_start <= 1'b0;
      last_band <= 2'(N_BANDS - 1);
    end else begin
      pass_start <= fft_done;

      if (load_start) begin
        last_band <= chosen_band;
      end

      if (fft_done) begin
        pass_active <= 1'b1;
      end else if (pass_done) begin
        pass_active <= 1'b0;
      end

      case (front_state)
        FRONT_IDLE: begin
          if (load_start) begin
            front_state <= FRONT_LOADING;
          end
        end
        FRONT_LOADING: begin
          if (load_done) begin
            front_state <= FRONT_LOADED;
          end
        end
        FRONT_LOADED: begin
          if (fft_start) begin
            front_state <= FRONT_TRANSFORM;
          end
        end
        default: begin
          if (fft_done) begin
            front_state <= FRONT_IDLE;
          end
        end
      endcase
    end
  end

  // FRAME TAGS
  // The frame end is the band's count two cycles after the load start. A write of the band in
  // the load-start cycle or the next one holds the loader's first read until after it, and the
  // count then includes that write. Writes are at least 32 cycles apart, so no later write can
  // come before the first read.
  logic [1:0]  load_age;
  logic [15:0] front_count;

  always_comb begin
    front_count = '0;
    for (int band = 0; band < N_BANDS; band++) begin
      if (front_band == 2'(band)) begin
        front_count = hist_count[band];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_age <= '0;
      front_band <= '0;
      front_frame_end <= '0;
      pass_band <= '0;
      pass_frame_end <= '0;
    end else begin
      load_age <= {load_age[0], load_start};

      if (load_start) begin
        front_band <= chosen_band;
      end

      if (load_age[1]) begin
        front_frame_end <= front_count;
      end

      if (fft_done) begin
        pass_band <= front_band;
        pass_frame_end <= front_frame_end;
      end
    end
  end

  // FRAME CYCLES
  // The count of a frame moves from the front counter to the back counter when its pass starts,
  // because the next frame loads while this one is in its pass.
  logic [15:0] front_cycles;
  logic [15:0] back_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else if (clear) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= pass_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_cycles <= '0;
      back_cycles <= '0;
      frame_cycles <= '0;
    end else begin
      if (load_start) begin
        front_cycles <= 16'd1;
      end else begin
        front_cycles <= front_cycles + 16'd1;
      end

      if (fft_done) begin
        back_cycles <= front_cycles + 16'd1;
      end else begin
        back_cycles <= back_cycles + 16'd1;
      end

      if (pass_done) begin
        frame_cycles <= back_cycles;
      end
    end
  end

  // IDLE STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_idle <= 1'b1;
    end else begin
      datapath_idle <= (waiting == '0) & (front_state == FRONT_IDLE) & ~pass_active & (fit_req == '0) & ~fitter_busy;
    end
  end

endmodule
