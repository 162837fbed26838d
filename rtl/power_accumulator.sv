// Squares each FFT bin and integrates it into the band's two-port accumulator.
module power_accumulator
  import kenema_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic [5:0]               power_shift,
  input  logic [15:0]              fit_frames,

  // PASS CONTROL
  input  logic                     pass_start,
  input  logic [1:0]               pass_band,
  input  logic [3:0]               pass_exponent,
  input  logic [15:0]              pass_frame_end,
  output logic                     pass_done,

  // FFT BUFFER B
  output logic                     power_rd_req,
  output logic [8:0]               power_rd_index,
  input  logic [31:0]              power_rd_data,

  // BAND STATUS
  output logic [N_BANDS-1:0][15:0] frames_integrated,
  output logic [N_BANDS-1:0][15:0] frozen_frames,
  output logic [N_BANDS-1:0][15:0] frame_end,
  output logic [N_BANDS-1:0]       fit_req,

  // FITTER PORT
  input  logic                     fit_rd_req,
  input  logic [1:0]               fit_rd_band,
  input  logic [8:0]               fit_rd_addr,
  output logic                     fit_rd_gnt,
  output logic                     fit_rd_valid,
  output logic [31:0]              fit_rd_data,

  // HOST PORT
  input  logic                     spec_active,
  input  logic [1:0]               spec_band,
  output logic                     spec_ready,
  input  logic                     spec_rd_req,
  input  logic [8:0]               spec_rd_addr,
  output logic                     spec_rd_gnt,
  output logic                     spec_rd_valid,
  output logic [31:0]              spec_rd_data,

  // BIST
  input  logic [N_BANDS-1:0]       bist_select,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [8:0]               bist_addr,
  input  logic                     bist_data,
  output logic [N_BANDS-1:0][31:0] bist_dout_acc
);

  function automatic logic [N_BANDS-1:0] decode_band(input logic [1:0] band);
    logic [N_BANDS-1:0] onehot;
    for (int b = 0; b < N_BANDS; b++) begin
      onehot[b] = (band == 2'(b));
    end
    return onehot;
  endfunction

  function automatic logic [15:0] increment(input logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  // PASS SEQUENCE
  // Bin k is requested from buffer B in step 0 and arrives in step 3. Its accumulator word is read
  // in step 5, and the sum is loaded into the port B registers in step 7 and written in step 8.
  logic               pass_active;
  logic               issuing;
  logic [8:0]         bin;
  logic [7:1]         in_flight;   // a bin is in step 1 to 7
  logic [N_BANDS-1:0] pass_onehot;
  logic               first_frame;
  logic               frozen_pass;
  logic [6:0]         shift_amount;
  logic [15:0]        frame_end_value;
  logic [N_BANDS-1:0] first_pending;
  logic [N_BANDS-1:0] frozen;
  logic [N_BANDS-1:0] write_enable;
  logic               pipeline_empty;
  logic               pass_in_gap;   // a clear has come since the pass started

  assign pipeline_empty = ~issuing & (in_flight == '0) & (write_enable == '0);

  // A pass under way runs over all 512 bins through a gap, because a pass cut short would leave
  // the band's accumulator with two frames in it. The gap stops new passes upstream.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      issuing <= 1'b0;
      in_flight <= '0;
      pass_done <= 1'b0;
    end else begin
      in_flight <= {in_flight[6:1], issuing};
      pass_done <= pass_active & pipeline_empty & ~pass_done;

      if (pass_start) begin
        pass_active <= 1'b1;
        issuing <= 1'b1;
      end else begin
        if (issuing && bin == 9'd511) begin
          issuing <= 1'b0;
        end

        if (pass_done) begin
          pass_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_in_gap <= 1'b0;
    end else begin
      pass_in_gap <= clear | (pass_in_gap & ~pass_start);
    end
  end

  // PASS TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= '0;
      pass_onehot <= '0;
      first_frame <= 1'b0;
      frozen_pass <= 1'b0;
      shift_amount <= '0;
      frame_end_value <= '0;
    end else if (pass_start) begin
      bin <= '0;
      pass_onehot <= decode_band(pass_band);
      first_frame <= |(first_pending & decode_band(pass_band));
      frozen_pass <= |(frozen & decode_band(pass_band));
      shift_amount <= 7'd18 + {1'b0, power_shift} - {2'b00, pass_exponent, 1'b0};
      frame_end_value <= pass_frame_end;
    end else if (issuing) begin
      bin <= bin + 9'd1;
    end
  end

  // FFT READ
  // Bin k lies at index bitrev9(k).
  assign power_rd_req = issuing;

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      power_rd_index[bit_index] = bin[8 - bit_index];
    end
  end

  // SQUARES
  // A square needs only half the partial products of a general multiply. A magnitude of 32768
  // has no other bit set, so its square is the lone bit 30.
  function automatic logic [31:0] square(input logic [15:0] magnitude);
    logic [31:0] total;
    total = {1'b0, magnitude[15], 30'd0};
    for (int i = 0; i < 15; i++) begin
      total = total + (((32'(magnitude[14:0] >> (i + 1)) << 2) | 32'd1) << (2 * i) & {32{magnitude[i]}});
    end
    return total;
  endfunction

  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic [15:0]        magnitude_re;
  logic [15:0]        magnitude_im;
  logic [31:0]        square_re;
  logic [31:0]        square_im;
  logic [31:0]        power_sum;

  assign sample_re = power_rd_data[15:0];
  assign sample_im = power_rd_data[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_re <= '0;
      magnitude_im <= '0;
      square_re <= '0;
      square_im <= '0;
      power_sum <= '0;
    end else begin
      magnitude_re <= sample_re[15] ? 16'(-sample_re) : sample_re;
      magnitude_im <= sample_im[15] ? 16'(-sample_im) : sample_im;
      square_re <= square(magnitude_re);
      square_im <= square(magnitude_im);
      power_sum <= square_re + square_im;
    end
  end

  // SCALING
  // (P << 2e) >> POWER_SHIFT is formed as {P, 18 zeros} >> (POWER_SHIFT + 18 - 2e), a shift that
  // never goes negative.
  logic [49:0] scaled;
  logic [31:0] value;

  assign scaled = {power_sum, 18'd0} >> shift_amount;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= (scaled[49:32] != '0) ? 32'hFFFF_FFFF : scaled[31:0];
    end
  end

  // ACCUMULATOR READ AND WRITE BINS
  // Only a pass that adds to earlier frames reads port A. The first frame of an integration and
  // a frozen pass leave the port to the fitter and the host.
  logic [8:0]         read_bin;
  logic [8:0]         write_bin;
  logic [N_BANDS-1:0] pass_reading;

  assign pass_reading = pass_onehot & {N_BANDS{in_flight[5] & ~first_frame & ~frozen_pass}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= '0;
      write_bin <= '0;
    end else if (pass_start) begin
      read_bin <= '0;
      write_bin <= '0;
    end else begin
      if (in_flight[5]) begin
        read_bin <= read_bin + 9'd1;
      end

      if (in_flight[7]) begin
        write_bin <= write_bin + 9'd1;
      end
    end
  end

  // PORT A ARBITERS
  // The power pass goes first, then the fitter, then the host, on each accumulator separately.
  logic [N_BANDS-1:0]       fit_onehot;
  logic [N_BANDS-1:0]       spec_onehot;
  logic [N_BANDS-1:0]       fit_wants;
  logic [N_BANDS-1:0]       a_ren;
  logic [N_BANDS-1:0][8:0]  a_addr;
  logic [N_BANDS-1:0][31:0] a_dout;
  logic [N_BANDS-1:0][31:0] a_data;

  assign fit_onehot = decode_band(fit_rd_band);
  assign spec_onehot = decode_band(spec_band);
  assign fit_wants = fit_onehot & {N_BANDS{fit_rd_req}};
  assign fit_rd_gnt = |(fit_wants & ~pass_reading);
  assign spec_rd_gnt = spec_rd_req & |(spec_onehot & ~pass_reading & ~fit_wants);

  always_comb begin
    for (int b = 0; b < N_BANDS; b++) begin
      a_ren[b] = pass_reading[b] | (fit_rd_gnt & fit_onehot[b]) | (spec_rd_gnt & spec_onehot[b]);
      if (pass_reading[b]) begin
        a_addr[b] = read_bin;
      end else if (fit_wants[b]) begin
        a_addr[b] = fit_rd_addr;
      end else begin
        a_addr[b] = spec_rd_addr;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_data <= '0;
    end else begin
      a_data <= a_dout;
    end
  end

  // READ RETURN
  logic [2:1]               fit_valid_pipe;
  logic [2:1]               spec_valid_pipe;
  logic [2:1][N_BANDS-1:0]  fit_band_pipe;
  logic [2:1][N_BANDS-1:0]  spec_band_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid_pipe <= '0;
      spec_valid_pipe <= '0;
      fit_band_pipe <= '0;
      spec_band_pipe <= '0;
    end else begin
      fit_valid_pipe <= {fit_valid_pipe[1], fit_rd_gnt};
      spec_valid_pipe <= {spec_valid_pipe[1], spec_rd_gnt};
      fit_band_pipe <= {fit_band_pipe[1], fit_onehot};
      spec_band_pipe <= {spec_band_pipe[1], spec_onehot};
    end
  end

  assign fit_rd_valid = fit_valid_pipe[2];
  assign spec_rd_valid = spec_valid_pipe[2];

  always_comb begin
    fit_rd_data = '0;
    spec_rd_data = '0;
    for (int b = 0; b < N_BANDS; b++) begin
      fit_rd_data = fit_rd_data | (a_data[b] & {32{fit_band_pipe[2][b]}});
      spec_rd_data = spec_rd_data | (a_data[b] & {32{spec_band_pipe[2][b]}});
    end
  end

  // SATURATING ADD
  logic [31:0] stored;
  logic [32:0] total;
  logic [8:0]  b_addr;
  logic [31:0] b_din;

  always_comb begin
    stored = '0;
    for (int b = 0; b < N_BANDS; b++) begin
      stored = stored | (a_data[b] & {32{pass_onehot[b]}});
    end
  end

  assign total = {1'b0, stored} + {1'b0, value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= pass_onehot & {N_BANDS{in_flight[7] & ~frozen_pass}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_addr <= '0;
      b_din <= '0;
    end else begin
      b_addr <= write_bin;
      if (first_frame) begin
        b_din <= value;
      end else begin
        b_din <= total[32] ? 32'hFFFF_FFFF : total[31:0];
      end
    end
  end

  // ACCUMULATORS
  for (genvar b = 0; b < N_BANDS; b++) begin : g_band
    sram_tp_512x32 u_accumulator (
      .clk        (clk),
      .a_men      (a_ren[b]),
      .a_ren      (a_ren[b]),
      .a_addr     (a_addr[b]),
      .a_dout     (a_dout[b]),
      .b_men      (write_enable[b]),
      .b_wen      (write_enable[b]),
      .b_addr     (b_addr),
      .b_din      (b_din),
      .bist_en    (bist_select[b]),
      .bist_write (bist_write),
      .bist_read  (bist_read),
      .bist_addr  (bist_addr),
      .bist_din   ({32{bist_data}})
    );
  end

  assign bist_dout_acc = a_dout;

  // INTEGRATIONS
  // One pass ends at a time, so the counters of its band share one incrementer each. A pass that
  // ends after a gap has begun leaves the counters, FRAME_END and the fit request as the gap set
  // them, so that the next frame starts a new integration.
  logic [15:0] integrated_selected;
  logic [15:0] frozen_selected;
  logic [15:0] integrated_next;
  logic        integration_complete;
  logic        pass_counted;

  always_comb begin
    integrated_selected = '0;
    frozen_selected = '0;
    for (int b = 0; b < N_BANDS; b++) begin
      integrated_selected = integrated_selected | (frames_integrated[b] & {16{pass_onehot[b]}});
      frozen_selected = frozen_selected | (frozen_frames[b] & {16{pass_onehot[b]}});
    end
  end

  assign integrated_next = first_frame ? 16'd1 : increment(integrated_selected);
  assign integration_complete = (fit_frames != 16'd0) && (integrated_next >= fit_frames);
  assign pass_counted = pass_done & ~pass_in_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_integrated <= '0;
      frozen_frames <= '0;
      frame_end <= '0;
      fit_req <= '0;
      first_pending <= '1;
    end else if (clear) begin
      frames_integrated <= '0;
      frozen_frames <= '0;
      frame_end <= '0;
      fit_req <= '0;
      first_pending <= '1;
    end else begin
      fit_req <= '0;
      for (int b = 0; b < N_BANDS; b++) begin
        if (pass_counted && pass_onehot[b] && frozen_pass) begin
          frozen_frames[b] <= increment(frozen_selected);
        end else if (pass_counted && pass_onehot[b]) begin
          frames_integrated[b] <= integrated_next;
          frame_end[b] <= frame_end_value;
          fit_req[b] <= integration_complete;
          first_pending[b] <= integration_complete;
        end
      end
    end
  end

  // TWO-CYCLE PASS END
  // The pass select, the first-frame and frozen flags and the band counters change only at a pass
  // start, at a counted pass end or at a clear, a pass end comes over 500 cycles after its start,
  // and a clear during the pass stops it being counted. So whenever pass_counted is high, none of
  // them has changed at the edge before, and the counters' next values and the fit request may take
  // two cycles (the func mode's exception beside the register read). Written as one boolean, which
  // Icarus parses as well as Verilator and Yosys.
  assert property (@(posedge clk)
    !rst_n || !pass_counted ||
    ($stable(pass_onehot) && $stable(first_frame) && $stable(frozen_pass) &&
     $stable(frames_integrated) && $stable(frozen_frames)));

  // FREEZE FOR HOST READS
  // A band freezes only between its passes, and a pass that starts frozen writes nothing.
  // Clear does not reset the freeze, so that the host can read the spectra after the run stops.
  logic [N_BANDS-1:0] pass_busy;

  assign pass_busy = (pass_onehot & {N_BANDS{pass_active}}) | (decode_band(pass_band) & {N_BANDS{pass_start}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= '0;
    end else begin
      frozen <= spec_onehot & {N_BANDS{spec_active}} & (frozen | ~pass_busy);
    end
  end

  assign spec_ready = spec_active & |(frozen & spec_onehot);

endmodule
