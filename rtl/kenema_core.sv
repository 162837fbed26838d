// Core of the spectrum processor: clocking, resets, gating and the units.
module kenema_core
  import kenema_pkg::*;
(
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic       adc_clk,
  input  logic [13:0] adc_data,
  input  logic       rev_marker,
  input  logic       adc_rst_n,
  input  logic       host_clk,
  input  logic       host_rst_n,
  input  logic [7:0] host_rx_data,
  input  logic       host_rx_valid,
  output logic       host_rx_ready,
  output logic [7:0] host_tx_data,
  output logic       host_tx_valid
);

  // SCAN PORTS
  // The chains are stitched by the flow after placement, so the outputs are tied here.
  assign scan_out = 4'b0000;

  // TEST CLOCK MUXES
  logic adc_clk_tree;
  logic host_clk_tree;

  clock_mux u_adc_clock_mux (
    .clk0    (adc_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (adc_clk_tree)
  );

  clock_mux u_host_clock_mux (
    .clk0    (host_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (host_clk_tree)
  );

  // CORE RESET
  logic core_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );


  // CONFIGURATION AND STATUS
  logic                             run;
  logic                             gates_open;
  logic [8:0]                       hop;
  logic [15:0]                      fit_frames;
  logic [5:0]                       power_shift;
  logic [4:0]                       fit_half_width;
  logic [2:0]                       fit_passes;
  logic [2:0]                       rev_log2;
  logic [7:0]                       rev_tolerance;
  logic [4:0]                       kp_shift;
  logic [4:0]                       ki_shift;
  logic                             loop_on;
  logic [N_BANDS-1:0][7:0]          harmonic;
  logic [N_BANDS-1:0][8:0]          centre_low;
  logic [N_BANDS-1:0][8:0]          centre_high;
  logic                             marker_lost;
  logic [23:0]                      rev_period;
  logic [N_BANDS-1:0][31:0]         base_inc;
  logic [N_BANDS-1:0][31:0]         trim;
  logic [N_BANDS-1:0][16:0]         tune;
  logic [N_BANDS-1:0][31:0]         centroids;
  logic [N_BANDS-1:0]               fit_good;
  logic [N_BANDS-1:0]               fit_no_power;
  logic [N_BANDS-1:0][7:0]          fits_done;
  logic                             fitter_busy;
  logic [N_BANDS-1:0][15:0]         frames_integrated;
  logic [N_BANDS-1:0][15:0]         frozen_frames;
  logic [N_BANDS-1:0][15:0]         frame_end;
  logic [N_BANDS-1:0]               fit_req;
  logic [N_BANDS-1:0]               overrun;
  logic                             frame_done;
  logic [15:0]                      frame_cycles;
  logic                             datapath_idle;
  logic                             fit_rd_req;
  logic [1:0]                       fit_rd_band;
  logic [8:0]                       fit_rd_addr;
  logic                             fit_rd_gnt;
  logic                             fit_rd_valid;
  logic [31:0]                      fit_rd_data;

  logic                             running;
  logic                             clear;
  logic                             cleared;

  // MEMORY BIST BUNDLE
  logic                             bist_busy;
  logic                             bist_done;
  logic                             bist_pass;
  logic                             bist_end;
  logic [N_MEMORIES-1:0]            bist_result;
  logic [N_MEMORIES-1:0]            bist_fail;
  logic [N_MEMORIES-1:0][8:0]       bist_fail_addr;
  logic [2:0]                       bist_group;
  logic [3:0]                       bist_select_fft;
  logic                             bist_select_fir;
  logic                             bist_select_window;
  logic [N_BANDS-1:0]               bist_select_acc;
  logic [N_HISTORIES-1:0]           bist_select_hist;
  logic                             bist_write;
  logic                             bist_read;
  logic [8:0]                       bist_addr;
  logic                             bist_data;
  logic [3:0][31:0]                 bist_dout_fft;
  logic [31:0]                      bist_dout_fir;
  logic [15:0]                      bist_dout_window;
  logic [N_BANDS-1:0][31:0]         bist_dout_acc;
  logic [N_HISTORIES-1:0][63:0]     bist_dout_hist;

  // ADC CAPTURE
  logic        sample_valid;
  logic [13:0] sample_data;
  logic        sample_marker;
  logic        adc_in_reset;

  adc_capture u_adc_capture (
    .adc_clk       (adc_clk_tree),      // after u_adc_clock_mux
    .adc_rst_n     (adc_rst_n),         // raw pin
    .adc_data      (adc_data),
    .rev_marker    (rev_marker),
    .clk           (core_clk),          // ungated
    .rst_n_pin     (rst_n),             // raw pin
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_marker (sample_marker),
    .adc_in_reset  (adc_in_reset)
  );

  // HOST LINK
  logic [7:0] rx_byte;
  logic       rx_valid;
  logic       rx_pop;
  logic [7:0] tx_byte;
  logic       tx_status_end;
  logic       tx_push;
  logic       tx_full;
  logic       status_delivered;
  logic       link_reset;

  host_link u_host_link (
    .host_clk      (host_clk_tree),     // after u_host_clock_mux
    .host_rst_n    (host_rst_n),        // raw pin
    .rst_n_pin     (rst_n),             // raw pin
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_valid (host_tx_valid),
    .clk           (core_clk),          // ungated
    .rx_byte       (rx_byte),
    .rx_valid      (rx_valid),
    .rx_pop        (rx_pop),
    .tx_byte       (tx_byte),
    .tx_status_end (tx_status_end),
    .tx_push       (tx_push),
    .tx_full       (tx_full),
    .status_delivered (status_delivered),
    .link_reset    (link_reset)
  );

  // PACKET ENGINE
  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        spec_active;
  logic [1:0]  spec_band;
  logic        spec_ready;
  logic        spec_rd_req;
  logic [8:0]  spec_rd_addr;
  logic        spec_rd_gnt;
  logic        spec_rd_valid;
  logic [31:0] spec_rd_data;
  logic        win_we;
  logic [7:0]  win_addr;
  logic [15:0] win_data;
  logic        window_valid;
  logic [8:0]  window_fill;
  logic        bist_start;
  logic        crc_error;
  logic        framing_error;
  logic        nak_sent;

  packet_engine u_packet_engine (
    .clk           (core_clk),          // ungated: the idle timeout and the link must run always
    .rst_n         (core_rst_n),
    .rx_byte       (rx_byte),
    .rx_valid      (rx_valid),
    .rx_pop        (rx_pop),
    .tx_byte       (tx_byte),
    .tx_status_end (tx_status_end),
    .tx_push       (tx_push),
    .tx_full       (tx_full),
    .status_delivered (status_delivered),
    .link_reset    (link_reset),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .spec_active   (spec_active),
    .spec_band     (spec_band),
    .spec_ready    (spec_ready),
    .spec_rd_req   (spec_rd_req),
    .spec_rd_addr  (spec_rd_addr),
    .spec_rd_gnt   (spec_rd_gnt),
    .spec_rd_valid (spec_rd_valid),
    .spec_rd_data  (spec_rd_data),
    .win_we        (win_we),
    .win_addr      (win_addr),
    .win_data      (win_data),
    .window_valid  (window_valid),
    .window_fill   (window_fill),
    .run           (run),
    .bist_busy     (bist_busy),
    .bist_end      (bist_end),
    .bist_start    (bist_start),
    .crc_error     (crc_error),
    .framing_error (framing_error),
    .nak_sent      (nak_sent)
  );

  // REGISTER FILE
  register_file u_register_file (
    .clk               (core_clk),      // ungated: it counts event pulses from every unit
    .rst_n             (core_rst_n),
    .reg_write         (reg_write),
    .reg_read          (reg_read),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .run               (run),
    .gates_open        (gates_open),
    .hop               (hop),
    .fit_frames        (fit_frames),
    .power_shift       (power_shift),
    .fit_half_width    (fit_half_width),
    .fit_passes        (fit_passes),
    .rev_log2          (rev_log2),
    .rev_tolerance     (rev_tolerance),
    .kp_shift          (kp_shift),
    .ki_shift          (ki_shift),
    .loop_on           (loop_on),
    .harmonic          (harmonic),
    .centre_low        (centre_low),
    .centre_high       (centre_high),
    .window_valid      (window_valid),
    .window_fill       (window_fill),
    .marker_lost       (marker_lost),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .running           (running),
    .adc_in_reset      (adc_in_reset),
    .datapath_idle     (datapath_idle),
    .rev_period        (rev_period),
    .frame_done        (frame_done),
    .frame_cycles      (frame_cycles),
    .crc_error         (crc_error),
    .framing_error     (framing_error),
    .nak_sent          (nak_sent),
    .bist_end          (bist_end),
    .bist_result       (bist_result),
    .bist_fail         (bist_fail),
    .bist_fail_addr    (bist_fail_addr),
    .base_inc          (base_inc),
    .trim              (trim),
    .tune              (tune),
    .centroids         (centroids),
    .fit_good          (fit_good),
    .fit_no_power      (fit_no_power),
    .fits_done         (fits_done),
    .frames_integrated (frames_integrated),
    .frozen_frames     (frozen_frames),
    .overrun           (overrun),
    .frame_end         (frame_end)
  );

  // RUN CONTROL
  // The data path runs only with RUN set, a full window table, the ADC out of
  // reset and BIST idle. Anything else is a gap, applied as a registered clear.
  assign running = run & window_valid & ~adc_in_reset & ~bist_busy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear <= 1'b1;
      cleared <= 1'b1;
    end else begin
      clear <= ~running;
      cleared <= clear;
    end
  end

  // CLOCK GATES
  // A gated unit gets its clock while it runs and for the one edge that
  // applies a new clear, so it stops in its empty state. A unit with work that
  // outlasts the run (a frame, a fit, the base increments) keeps its clock until
  // that work ends.
  logic clear_edge;
  logic datapath_enable;
  logic memory_enable;
  logic frame_enable;
  logic fitter_enable;
  logic timer_enable;
  logic increment_busy;
  logic [N_BANDS-1:0] frontend_clk;
  logic increment_clk;
  logic fir_clk;
  logic history_clk;
  logic frame_clk;
  logic fitter_clk;
  logic timer_clk;

  assign clear_edge = clear & ~cleared;
  assign datapath_enable = gates_open | running | clear_edge;
  assign memory_enable = datapath_enable | bist_busy;
  assign frame_enable = memory_enable | ~datapath_idle | spec_active | win_we | fitter_busy | (|fit_req);
  assign fitter_enable = gates_open | clear_edge | fitter_busy | (|fit_req);
  assign timer_enable = datapath_enable | increment_busy;

  for (genvar b = 0; b < N_BANDS; b++) begin : g_frontend_gate
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (datapath_enable),
      .test_enable (test_mode),
      .gclk        (frontend_clk[b])
    );
  end

  clock_gate u_increment_gate (
    .clk         (core_clk),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .gclk        (increment_clk)
  );

  clock_gate u_fir_gate (
    .clk         (core_clk),
    .enable      (memory_enable),
    .test_enable (test_mode),
    .gclk        (fir_clk)
  );

  clock_gate u_history_gate (
    .clk         (core_clk),
    .enable      (memory_enable),
    .test_enable (test_mode),
    .gclk        (history_clk)
  );

  clock_gate u_frame_gate (
    .clk         (core_clk),
    .enable      (frame_enable),
    .test_enable (test_mode),
    .gclk        (frame_clk)
  );

  clock_gate u_fitter_gate (
    .clk         (core_clk),
    .enable      (fitter_enable),
    .test_enable (test_mode),
    .gclk        (fitter_clk)
  );

  clock_gate u_timer_gate (
    .clk         (core_clk),
    .enable      (timer_enable),
    .test_enable (test_mode),
    .gclk        (timer_clk)
  );

  // NCO INCREMENTS
  // Base and trim are summed a cycle ahead. The band front ends load the sum
  // on the first sample after a gap and on every marker edge.
  logic [N_BANDS-1:0][31:0] increment_sum;
  logic                     previous_marker;
  logic                     first_sample;
  logic                     increment_load;

  always_ff @(posedge increment_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      increment_sum <= '0;
    end else begin
      for (int b = 0; b < N_BANDS; b++) begin
        increment_sum[b] <= base_inc[b] + trim[b];
      end
    end
  end

  always_ff @(posedge increment_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      previous_marker <= 1'b0;
      first_sample <= 1'b1;
    end else if (clear) begin
      previous_marker <= 1'b0;
      first_sample <= 1'b1;
    end else if (sample_valid) begin
      previous_marker <= sample_marker;
      first_sample <= 1'b0;
    end
  end

  assign increment_load = first_sample | (sample_marker & ~previous_marker);

  // BAND FRONT ENDS
  logic [N_BANDS-1:0]       fe_valid;
  logic [N_BANDS-1:0][15:0] fe_i;
  logic [N_BANDS-1:0][15:0] fe_q;

  for (genvar b = 0; b < N_BANDS; b++) begin : g_band
    band_frontend u_band_frontend (
      .clk            (frontend_clk[b]),
      .rst_n          (core_rst_n),
      .clear          (clear),
      .sample_valid   (sample_valid),
      .sample_data    (sample_data),
      .increment_load (increment_load),
      .phase_inc      (increment_sum[b]),
      .fe_valid       (fe_valid[b]),
      .fe_i           (fe_i[b]),
      .fe_q           (fe_q[b])
    );
  end

  // FIR AND HISTORIES
  logic                     fir_valid;
  logic [1:0]               fir_band;
  logic [15:0]              fir_i;
  logic [15:0]              fir_q;
  logic [N_BANDS-1:0]       hist_written;
  logic [N_BANDS-1:0][15:0] hist_count;
  logic [N_BANDS-1:0]       hist_full;
  logic                     hist_rd_req;
  logic [1:0]               hist_rd_band;
  logic [8:0]               hist_rd_addr;
  logic                     hist_rd_gnt;
  logic                     hist_rd_valid;
  logic [31:0]              hist_rd_data;

  fir_decimator u_fir_decimator (
    .clk           (fir_clk),
    .rst_n         (core_rst_n),
    .clear         (clear),
    .fe_valid      (fe_valid),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .fir_valid     (fir_valid),
    .fir_band      (fir_band),
    .fir_i         (fir_i),
    .fir_q         (fir_q),
    .bist_select   (bist_select_fir),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_dout_fir (bist_dout_fir)
  );

  history_writer u_history_writer (
    .clk            (history_clk),
    .rst_n          (core_rst_n),
    .clear          (clear),
    .fir_valid      (fir_valid),
    .fir_band       (fir_band),
    .fir_i          (fir_i),
    .fir_q          (fir_q),
    .hist_written   (hist_written),
    .hist_count     (hist_count),
    .hist_full      (hist_full),
    .hist_rd_req    (hist_rd_req),
    .hist_rd_band   (hist_rd_band),
    .hist_rd_addr   (hist_rd_addr),
    .hist_rd_gnt    (hist_rd_gnt),
    .hist_rd_valid  (hist_rd_valid),
    .hist_rd_data   (hist_rd_data),
    .bist_select    (bist_select_hist),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_dout_hist (bist_dout_hist)
  );

  // FRAME PATH
  logic        load_start;
  logic [1:0]  load_band;
  logic        load_done;
  logic        window_point_valid;
  logic [8:0]  window_index;
  logic [15:0] window_re;
  logic [16:0] window_difference;
  logic [15:0] window_weight;
  logic        fft_start;
  logic        fft_done;
  logic [3:0]  fft_exponent;
  logic        pass_start;
  logic [1:0]  pass_band;
  logic [15:0] pass_frame_end;
  logic        pass_done;
  logic        power_rd_req;
  logic [8:0]  power_rd_index;
  logic [31:0] power_rd_data;

  frame_scheduler u_frame_scheduler (
    .clk            (frame_clk),
    .rst_n          (core_rst_n),
    .clear          (clear),
    .hop            (hop),
    .hist_written   (hist_written),
    .hist_full      (hist_full),
    .hist_count     (hist_count),
    .fit_req        (fit_req),
    .fitter_busy    (fitter_busy),
    .load_start     (load_start),
    .load_band      (load_band),
    .load_done      (load_done),
    .fft_start      (fft_start),
    .fft_done       (fft_done),
    .pass_start     (pass_start),
    .pass_band      (pass_band),
    .pass_frame_end (pass_frame_end),
    .pass_done      (pass_done),
    .overrun        (overrun),
    .frame_done     (frame_done),
    .frame_cycles   (frame_cycles),
    .datapath_idle  (datapath_idle)
  );

  window_loader u_window_loader (
    .clk               (frame_clk),
    .rst_n             (core_rst_n),
    .clear             (clear),
    .load_start        (load_start),
    .load_band         (load_band),
    .hist_written      (hist_written),
    .hist_rd_req       (hist_rd_req),
    .hist_rd_band      (hist_rd_band),
    .hist_rd_addr      (hist_rd_addr),
    .hist_rd_gnt       (hist_rd_gnt),
    .hist_rd_valid     (hist_rd_valid),
    .hist_rd_data      (hist_rd_data),
    .win_we            (win_we),
    .win_addr          (win_addr),
    .win_data          (win_data),
    .window_valid      (window_point_valid),
    .window_index      (window_index),
    .window_re         (window_re),
    .window_difference (window_difference),
    .window_weight     (window_weight),
    .bist_select       (bist_select_window),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_addr         (bist_addr[7:0]),
    .bist_data         (bist_data),
    .bist_dout_window  (bist_dout_window)
  );

  fft_engine u_fft_engine (
    .clk               (frame_clk),
    .rst_n             (core_rst_n),
    .clear             (clear),
    .load_done         (load_done),
    .fft_start         (fft_start),
    .fft_done          (fft_done),
    .fft_exponent      (fft_exponent),
    .window_valid      (window_point_valid),
    .window_index      (window_index),
    .window_re         (window_re),
    .window_difference (window_difference),
    .window_weight     (window_weight),
    .power_rd_req      (power_rd_req),
    .power_rd_index    (power_rd_index),
    .power_rd_data     (power_rd_data),
    .bist_select       (bist_select_fft),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_addr         (bist_addr[7:0]),
    .bist_data         (bist_data),
    .bist_dout_fft     (bist_dout_fft)
  );

  power_accumulator u_power_accumulator (
    .clk               (frame_clk),
    .rst_n             (core_rst_n),
    .clear             (clear),
    .power_shift       (power_shift),
    .fit_frames        (fit_frames),
    .pass_start        (pass_start),
    .pass_band         (pass_band),
    .pass_exponent     (fft_exponent),
    .pass_frame_end    (pass_frame_end),
    .pass_done         (pass_done),
    .power_rd_req      (power_rd_req),
    .power_rd_index    (power_rd_index),
    .power_rd_data     (power_rd_data),
    .frames_integrated (frames_integrated),
    .frozen_frames     (frozen_frames),
    .frame_end         (frame_end),
    .fit_req           (fit_req),
    .fit_rd_req        (fit_rd_req),
    .fit_rd_band       (fit_rd_band),
    .fit_rd_addr       (fit_rd_addr),
    .fit_rd_gnt        (fit_rd_gnt),
    .fit_rd_valid      (fit_rd_valid),
    .fit_rd_data       (fit_rd_data),
    .spec_active       (spec_active),
    .spec_band         (spec_band),
    .spec_ready        (spec_ready),
    .spec_rd_req       (spec_rd_req),
    .spec_rd_addr      (spec_rd_addr),
    .spec_rd_gnt       (spec_rd_gnt),
    .spec_rd_valid     (spec_rd_valid),
    .spec_rd_data      (spec_rd_data),
    .bist_select       (bist_select_acc),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_dout_acc     (bist_dout_acc)
  );

  // FITTER AND REVOLUTION TIMER
  tune_fitter u_tune_fitter (
    .clk            (fitter_clk),
    .rst_n          (core_rst_n),
    .clear          (clear),
    .fit_req        (fit_req),
    .fit_rd_req     (fit_rd_req),
    .fit_rd_band    (fit_rd_band),
    .fit_rd_addr    (fit_rd_addr),
    .fit_rd_gnt     (fit_rd_gnt),
    .fit_rd_valid   (fit_rd_valid),
    .fit_rd_data    (fit_rd_data),
    .centre_low     (centre_low),
    .centre_high    (centre_high),
    .fit_half_width (fit_half_width),
    .fit_passes     (fit_passes),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .loop_on        (loop_on),
    .marker_lost    (marker_lost),
    .rev_period     (rev_period),
    .trim           (trim),
    .tune           (tune),
    .centroids      (centroids),
    .fit_good       (fit_good),
    .fit_no_power   (fit_no_power),
    .fits_done      (fits_done),
    .fitter_busy    (fitter_busy)
  );

  revolution_timer u_revolution_timer (
    .clk           (timer_clk),
    .rst_n         (core_rst_n),
    .clear         (clear),
    .sample_valid  (sample_valid),
    .sample_marker (sample_marker),
    .rev_log2      (rev_log2),
    .rev_tolerance (rev_tolerance),
    .harmonic      (harmonic),
    .rev_period    (rev_period),
    .base_inc      (base_inc),
    .marker_lost   (marker_lost),
    .increment_busy (increment_busy)
  );

  // MEMORY BIST
  mbist_controller u_mbist_controller (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .bist_start         (bist_start),
    .datapath_idle      (datapath_idle),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_end           (bist_end),
    .bist_result        (bist_result),
    .bist_fail          (bist_fail),
    .bist_fail_addr     (bist_fail_addr),
    .bist_group         (bist_group),
    .bist_select_fft    (bist_select_fft),
    .bist_select_fir    (bist_select_fir),
    .bist_select_window (bist_select_window),
    .bist_select_acc    (bist_select_acc),
    .bist_select_hist   (bist_select_hist),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_dout_fft      (bist_dout_fft),
    .bist_dout_fir      (bist_dout_fir),
    .bist_dout_window   (bist_dout_window),
    .bist_dout_acc      (bist_dout_acc),
    .bist_dout_hist     (bist_dout_hist)
  );

endmodule
