// Reads a band's latest 512 history samples with their window weights for the FFT engine.
module window_loader
  import kenema_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,

  // FRAME CONTROL
  input  logic                load_start,
  input  logic [1:0]          load_band,

  // HISTORY
  input  logic [N_BANDS-1:0]  hist_written,
  output logic                hist_rd_req,
  output logic [1:0]          hist_rd_band,
  output logic [8:0]          hist_rd_addr,
  input  logic                hist_rd_gnt,
  input  logic                hist_rd_valid,
  input  logic [31:0]         hist_rd_data,

  // HOST WRITES TO THE WINDOW TABLE
  input  logic                win_we,
  input  logic [7:0]          win_addr,
  input  logic [15:0]         win_data,

  // POINTS TO THE FFT ENGINE
  output logic                window_valid,
  output logic [8:0]          window_index,
  output logic signed [15:0]  window_re,
  output logic signed [16:0]  window_difference,  // im - re
  output logic [15:0]         window_weight,

  // BIST
  input  logic                bist_select,
  input  logic                bist_write,
  input  logic                bist_read,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  output logic [15:0]         bist_dout_window
);

  // WRITE POINTERS
  // The pointers follow the history writer, which starts every band at address 0 after a gap.
  // hist_count saturates, so it cannot give the address.
  logic [N_BANDS-1:0][8:0] write_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (clear) begin
      write_pointer <= '0;
    end else begin
      for (int band = 0; band < N_BANDS; band++) begin
        if (hist_written[band]) begin
          write_pointer[band] <= write_pointer[band] + 9'd1;
        end
      end
    end
  end

  // READ REQUESTS
  // A request that the history writer refuses is repeated in the next cycle. Until the first
  // read is granted, a write of the band moves the oldest sample on by one, and the request is
  // held in the cycle that hist_written flags it, because the write pointer takes that write
  // only at the end of the cycle.
  logic       issuing;
  logic       first_read;  // no read of this load granted yet
  logic       band_written;
  logic       first_moved;
  logic [8:0] point;
  logic [8:0] oldest;
  logic       granted;

  always_comb begin
    band_written = 1'b0;
    for (int band = 0; band < N_BANDS; band++) begin
      if (hist_rd_band == 2'(band)) begin
        band_written = hist_written[band];
      end
    end
  end

  assign first_moved = first_read & band_written;
  assign granted = hist_rd_req & hist_rd_gnt;
  assign hist_rd_req = issuing & ~first_moved;
  assign hist_rd_addr = oldest + point;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      first_read <= 1'b0;
    end else if (clear) begin
      issuing <= 1'b0;
      first_read <= 1'b0;
    end else if (load_start) begin
      issuing <= 1'b1;
      first_read <= 1'b1;
    end else begin
      if (granted && point == 9'd511) begin
        issuing <= 1'b0;
      end

      if (granted) begin
        first_read <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point <= '0;
      oldest <= '0;
      hist_rd_band <= '0;
    end else if (load_start) begin
      point <= '0;
      oldest <= write_pointer[load_band];
      hist_rd_band <= load_band;
    end else if (first_moved) begin
      oldest <= oldest + 9'd1;
    end else if (granted) begin
      point <= point + 9'd1;
    end
  end

  // WINDOW TABLE
  // A host write takes the port over a read, but the host writes only while RUN is off.
  logic [7:0]  window_addr;
  logic [15:0] window_dout;
  logic [15:0] window_value;

  assign window_addr = win_we ? win_addr : (point[8] ? ~point[7:0] : point[7:0]);

  sram_sp_256x16 u_window (
    .clk        (clk),
    .men        (win_we | issuing),
    .wen        (win_we),
    .ren        (~win_we & issuing),
    .addr       (window_addr),
    .din        (win_data),
    .dout       (window_dout),
    .bist_en    (bist_select),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_din   ({16{bist_data}})
  );

  assign bist_dout_window = window_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_value <= '0;
    end else begin
      window_value <= window_dout;
    end
  end

  // POINT INDEX PIPELINE
  logic [8:0] index_delayed;
  logic [8:0] index_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_delayed <= '0;
      index_sample <= '0;
    end else begin
      index_delayed <= point;
      index_sample <= index_delayed;
    end
  end

  // OUTPUT REGISTERS
  // The FFT engine forms re w and im w from re w and (im - re) w, so the difference is sent.
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;

  assign sample_re = hist_rd_data[15:0];
  assign sample_im = hist_rd_data[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (clear) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= hist_rd_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_index <= '0;
      window_re <= '0;
      window_difference <= '0;
      window_weight <= '0;
    end else begin
      window_index <= index_sample;
      window_re <= sample_re;
      window_difference <= 17'(sample_im) - 17'(sample_re);
      window_weight <= window_value;
    end
  end

endmodule
