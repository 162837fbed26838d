// Host-visible configuration, status and counter registers.
module register_file
  import kenema_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             reg_write,
  input  logic                             reg_read,
  input  logic [7:0]                       reg_addr,
  input  logic [31:0]                      reg_wdata,
  output logic [31:0]                      reg_rdata,
  output logic                             reg_error,

  output logic                             run,
  output logic                             gates_open,
  output logic [8:0]                       hop,
  output logic [15:0]                      fit_frames,
  output logic [5:0]                       power_shift,
  output logic [4:0]                       fit_half_width,
  output logic [2:0]                       fit_passes,
  output logic [2:0]                       rev_log2,
  output logic [7:0]                       rev_tolerance,
  output logic [4:0]                       kp_shift,
  output logic [4:0]                       ki_shift,
  output logic                             loop_on,
  output logic [N_BANDS-1:0][7:0]          harmonic,
  output logic [N_BANDS-1:0][8:0]          centre_low,
  output logic [N_BANDS-1:0][8:0]          centre_high,

  input  logic                             window_valid,
  input  logic [8:0]                       window_fill,
  input  logic                             marker_lost,
  input  logic                             bist_busy,
  input  logic                             bist_done,
  input  logic                             bist_pass,
  input  logic                             running,
  input  logic                             adc_in_reset,
  input  logic                             datapath_idle,
  input  logic [23:0]                      rev_period,
  input  logic                             frame_done,
  input  logic [15:0]                      frame_cycles,
  input  logic                             crc_error,
  input  logic                             framing_error,
  input  logic                             nak_sent,
  input  logic                             bist_end,
  input  logic [N_MEMORIES-1:0]            bist_result,
  input  logic [N_MEMORIES-1:0]            bist_fail,
  input  logic [N_MEMORIES-1:0][8:0]       bist_fail_addr,
  input  logic [N_BANDS-1:0][31:0]         base_inc,
  input  logic [N_BANDS-1:0][31:0]         trim,
  input  logic [N_BANDS-1:0][16:0]         tune,
  input  logic [N_BANDS-1:0][31:0]         centroids,
  input  logic [N_BANDS-1:0]               fit_good,
  input  logic [N_BANDS-1:0]               fit_no_power,
  input  logic [N_BANDS-1:0][7:0]          fits_done,
  input  logic [N_BANDS-1:0][15:0]         frames_integrated,
  input  logic [N_BANDS-1:0][15:0]         frozen_frames,
  input  logic [N_BANDS-1:0]               overrun,
  input  logic [N_BANDS-1:0][15:0]         frame_end
);

  // DECODE
  logic [3:0] offset;
  logic [3:0] block;
  logic [3:0] band_index;
  logic       band_block;
  logic       defined;
  logic       writable;
  logic       write_clear;
  logic       write_ok;

  assign offset = reg_addr[3:0];
  assign block = reg_addr[7:4];
  assign band_index = block - 4'd2;
  assign band_block = (block >= 4'd2) & (band_index < 4'(N_BANDS));

  always_comb begin
    defined = 1'b0;
    writable = 1'b0;
    write_clear = 1'b0;

    if (block == 4'h0) begin
      case (reg_addr)
        REG_ID, REG_STATUS, REG_REV_PERIOD, REG_BIST_RESULT: defined = 1'b1;
        REG_CONTROL, REG_HOP, REG_FIT_FRAMES, REG_POWER_SHIFT, REG_FIT_CONFIG,
        REG_REV_CONFIG, REG_LOOP_GAINS: begin
          defined = 1'b1;
          writable = 1'b1;
        end
        REG_FRAME_CYCLES, REG_LINK_ERRORS: begin
          defined = 1'b1;
          write_clear = 1'b1;
        end
        default: defined = 1'b0;
      endcase
    end else if (block == 4'h1) begin
      defined = (offset < 4'(N_MEMORIES));
    end else if (band_block) begin
      case (offset)
        BAND_HARMONIC, BAND_CENTRE_LOW, BAND_CENTRE_HIGH: begin
          defined = 1'b1;
          writable = 1'b1;
        end
        BAND_BASE_INC, BAND_TRIM, BAND_TUNE, BAND_CENTROIDS, BAND_FIT_STATUS, BAND_FRAMES,
        BAND_FRAME_END: defined = 1'b1;
        BAND_OVERRUNS: begin
          defined = 1'b1;
          write_clear = 1'b1;
        end
        default: defined = 1'b0;
      endcase
    end
  end

  assign reg_error = (reg_write | reg_read) & (~defined | (reg_write & ~writable & ~write_clear));
  assign write_ok = reg_write & defined & (writable | write_clear);

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      gates_open <= 1'b0;
      hop <= 9'd128;
      fit_frames <= 16'd16;
      power_shift <= 6'd16;
      fit_half_width <= 5'd8;
      fit_passes <= 3'd3;
      rev_log2 <= 3'd4;
      rev_tolerance <= 8'd4;
      kp_shift <= 5'd4;
      ki_shift <= 5'd8;
      loop_on <= 1'b0;
    end else begin
      if (write_ok && reg_addr == REG_CONTROL) begin
        run <= reg_wdata[0];
        gates_open <= reg_wdata[1];
      end
      // The end of BIST wins over a write of RUN in the same cycle.
      if (bist_end) begin
        run <= 1'b0;
      end
      if (write_ok && reg_addr == REG_HOP) begin
        hop <= reg_wdata[8:0];
      end
      if (write_ok && reg_addr == REG_FIT_FRAMES) begin
        fit_frames <= reg_wdata[15:0];
      end
      if (write_ok && reg_addr == REG_POWER_SHIFT) begin
        power_shift <= reg_wdata[5:0];
      end
      if (write_ok && reg_addr == REG_FIT_CONFIG) begin
        fit_half_width <= reg_wdata[4:0];
        fit_passes <= reg_wdata[10:8];
      end
      if (write_ok && reg_addr == REG_REV_CONFIG) begin
        rev_log2 <= reg_wdata[2:0];
        rev_tolerance <= reg_wdata[15:8];
      end
      if (write_ok && reg_addr == REG_LOOP_GAINS) begin
        kp_shift <= reg_wdata[4:0];
        ki_shift <= reg_wdata[12:8];
        loop_on <= reg_wdata[16];
      end
    end
  end

  // BAND CONFIGURATION
  for (genvar b = 0; b < N_BANDS; b++) begin : gen_band
    logic band_write;

    assign band_write = write_ok & band_block & (band_index == 4'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        harmonic[b] <= 8'(b + 1);
        centre_low[b] <= 9'd480;
        centre_high[b] <= 9'd32;
      end else begin
        if (band_write && offset == BAND_HARMONIC) begin
          harmonic[b] <= reg_wdata[7:0];
        end
        if (band_write && offset == BAND_CENTRE_LOW) begin
          centre_low[b] <= reg_wdata[8:0];
        end
        if (band_write && offset == BAND_CENTRE_HIGH) begin
          centre_high[b] <= reg_wdata[8:0];
        end
      end
    end
  end

  // FRAME STATISTICS
  // A clearing write and an event in the same cycle leave the event counted.
  logic        frame_clear;
  logic [15:0] frame_cycles_max;
  logic [15:0] frames_completed;

  assign frame_clear = write_ok & (reg_addr == REG_FRAME_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycles_max <= '0;
      frames_completed <= '0;
    end else if (frame_clear) begin
      frame_cycles_max <= frame_done ? frame_cycles : 16'd0;
      frames_completed <= {15'd0, frame_done};
    end else if (frame_done) begin
      if (frame_cycles > frame_cycles_max) begin
        frame_cycles_max <= frame_cycles;
      end
      if (frames_completed != 16'hFFFF) begin
        frames_completed <= frames_completed + 16'd1;
      end
    end
  end

  // LINK ERROR COUNTERS
  logic       link_clear;
  logic [2:0] link_event;
  logic [2:0][7:0] link_count;

  assign link_clear = write_ok & (reg_addr == REG_LINK_ERRORS);
  assign link_event = {nak_sent, framing_error, crc_error};

  for (genvar k = 0; k < 3; k++) begin : gen_link_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        link_count[k] <= '0;
      end else if (link_clear) begin
        link_count[k] <= {7'd0, link_event[k]};
      end else if (link_event[k] && link_count[k] != 8'hFF) begin
        link_count[k] <= link_count[k] + 8'd1;
      end
    end
  end

  // OVERRUN COUNTERS
  logic [N_BANDS-1:0][15:0] overrun_count;

  for (genvar b = 0; b < N_BANDS; b++) begin : gen_overrun
    logic overrun_clear;

    assign overrun_clear = write_ok & band_block & (band_index == 4'(b)) & (offset == BAND_OVERRUNS);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        overrun_count[b] <= '0;
      end else if (overrun_clear) begin
        overrun_count[b] <= {15'd0, overrun[b]};
      end else if (overrun[b] && overrun_count[b] != 16'hFFFF) begin
        overrun_count[b] <= overrun_count[b] + 16'd1;
      end
    end
  end

  // READ MULTIPLEXER
  logic [31:0] band_rdata [N_BANDS];

  for (genvar b = 0; b < N_BANDS; b++) begin : gen_band_read
    logic selected;

    assign selected = band_block & (band_index == 4'(b));

    always_comb begin
      band_rdata[b] = '0;
      band_rdata[b] |= {32{selected & (offset == BAND_HARMONIC)}} & {24'd0, harmonic[b]};
      band_rdata[b] |= {32{selected & (offset == BAND_CENTRE_LOW)}} & {23'd0, centre_low[b]};
      band_rdata[b] |= {32{selected & (offset == BAND_CENTRE_HIGH)}} & {23'd0, centre_high[b]};
      band_rdata[b] |= {32{selected & (offset == BAND_BASE_INC)}} & base_inc[b];
      band_rdata[b] |= {32{selected & (offset == BAND_TRIM)}} & trim[b];
      band_rdata[b] |= {32{selected & (offset == BAND_TUNE)}} & {15'd0, tune[b]};
      band_rdata[b] |= {32{selected & (offset == BAND_CENTROIDS)}} & centroids[b];
      band_rdata[b] |= {32{selected & (offset == BAND_FIT_STATUS)}} & {16'd0, fits_done[b], 6'd0, fit_no_power[b], fit_good[b]};
      band_rdata[b] |= {32{selected & (offset == BAND_FRAMES)}} & {frozen_frames[b], frames_integrated[b]};
      band_rdata[b] |= {32{selected & (offset == BAND_OVERRUNS)}} & {16'd0, overrun_count[b]};
      band_rdata[b] |= {32{selected & (offset == BAND_FRAME_END)}} & {16'd0, frame_end[b]};
    end
  end

  always_comb begin
    reg_rdata = '0;
    reg_rdata |= {32{reg_addr == REG_ID}} & (CHIP_ID | 32'(N_BANDS));
    reg_rdata |= {32{reg_addr == REG_CONTROL}} & {30'd0, gates_open, run};
    reg_rdata |= {32{reg_addr == REG_STATUS}} & {15'd0, window_fill, datapath_idle, adc_in_reset, running,
                                                bist_pass, bist_done, bist_busy, marker_lost, window_valid};
    reg_rdata |= {32{reg_addr == REG_HOP}} & {23'd0, hop};
    reg_rdata |= {32{reg_addr == REG_FIT_FRAMES}} & {16'd0, fit_frames};
    reg_rdata |= {32{reg_addr == REG_POWER_SHIFT}} & {26'd0, power_shift};
    reg_rdata |= {32{reg_addr == REG_FIT_CONFIG}} & {21'd0, fit_passes, 3'd0, fit_half_width};
    reg_rdata |= {32{reg_addr == REG_REV_CONFIG}} & {16'd0, rev_tolerance, 5'd0, rev_log2};
    reg_rdata |= {32{reg_addr == REG_LOOP_GAINS}} & {15'd0, loop_on, 3'd0, ki_shift, 3'd0, kp_shift};
    reg_rdata |= {32{reg_addr == REG_REV_PERIOD}} & {8'd0, rev_period};
    reg_rdata |= {32{reg_addr == REG_FRAME_CYCLES}} & {frames_completed, frame_cycles_max};
    reg_rdata |= {32{reg_addr == REG_LINK_ERRORS}} & {8'd0, link_count[2], link_count[1], link_count[0]};
    reg_rdata |= {32{reg_addr == REG_BIST_RESULT}} & 32'(bist_result);
    for (int i = 0; i < N_MEMORIES; i++) begin
      reg_rdata |= {32{reg_addr == REG_BIST_FAIL0 + 8'(i)}} & {22'd0, bist_fail[i], bist_fail_addr[i]};
    end
    for (int b = 0; b < N_BANDS; b++) begin
      reg_rdata |= band_rdata[b];
    end
  end

endmodule
