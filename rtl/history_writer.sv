// Band histories: FIR outputs written into half words of 512x64 memories.
module history_writer
  import kenema_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,
  input  logic                          fir_valid,
  input  logic [1:0]                    fir_band,
  input  logic [15:0]                   fir_i,
  input  logic [15:0]                   fir_q,
  output logic [N_BANDS-1:0]            hist_written,
  output logic [N_BANDS-1:0][15:0]      hist_count,
  output logic [N_BANDS-1:0]            hist_full,
  input  logic                          hist_rd_req,
  input  logic [1:0]                    hist_rd_band,
  input  logic [8:0]                    hist_rd_addr,
  output logic                          hist_rd_gnt,
  output logic                          hist_rd_valid,
  output logic [31:0]                   hist_rd_data,
  input  logic [N_HISTORIES-1:0]        bist_select,
  input  logic                          bist_write,
  input  logic                          bist_read,
  input  logic [8:0]                    bist_addr,
  input  logic                          bist_data,
  output logic [N_HISTORIES-1:0][63:0]  bist_dout_hist
);

  // WRITE POINTERS AND COUNTS
  // The count saturates at 65535 while the address keeps wrapping.
  logic [N_BANDS-1:0][8:0] write_addr;
  logic [8:0]              band_addr;

  always_comb begin
    band_addr = '0;
    for (int b = 0; b < N_BANDS; b++) begin
      if (fir_band == 2'(b)) begin
        band_addr = write_addr[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      hist_count <= '0;
      hist_written <= '0;
    end else if (clear) begin
      write_addr <= '0;
      hist_count <= '0;
      hist_written <= '0;
    end else begin
      for (int b = 0; b < N_BANDS; b++) begin
        hist_written[b] <= fir_valid && fir_band == 2'(b);
        if (fir_valid && fir_band == 2'(b)) begin
          write_addr[b] <= write_addr[b] + 9'd1;
          if (hist_count[b] != 16'hFFFF) begin
            hist_count[b] <= hist_count[b] + 16'd1;
          end
        end
      end
    end
  end

  for (genvar b = 0; b < N_BANDS; b++) begin : g_full
    assign hist_full[b] = hist_count[b] >= 16'd512;
  end

  // PORT ARBITRATION
  // A write takes its memory in the cycle it arrives, and a read of the other
  // memory is granted beside it. No read is granted during clear, because its
  // data would be dropped.
  logic [N_HISTORIES-1:0] write_here;
  logic [N_HISTORIES-1:0] read_here;
  logic [63:0]            write_data;
  logic [63:0]            write_mask;

  assign hist_rd_gnt = hist_rd_req & ~clear & ~(fir_valid & (fir_band[1] == hist_rd_band[1]));

  for (genvar h = 0; h < N_HISTORIES; h++) begin : g_port
    assign write_here[h] = fir_valid & (fir_band[1] == 1'(h));
    assign read_here[h] = hist_rd_gnt & (hist_rd_band[1] == 1'(h));
  end

  assign write_data = {fir_q, fir_i, fir_q, fir_i};
  assign write_mask = fir_band[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  // MEMORIES
  // The second history exists from three bands on.
  logic [N_HISTORIES-1:0][63:0] history_dout;

  sram_sp_512x64 u_history0 (
    .clk        (clk),
    .men        (write_here[0] | read_here[0]),
    .wen        (write_here[0]),
    .ren        (read_here[0]),
    .addr       (write_here[0] ? band_addr : hist_rd_addr),
    .din        (write_data),
    .bm         (write_mask),
    .dout       (history_dout[0]),
    .bist_en    (bist_select[0]),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_din   ({64{bist_data}})
  );

  if (N_HISTORIES > 1) begin : g_second_history
    sram_sp_512x64 u_history1 (
      .clk        (clk),
      .men        (write_here[1] | read_here[1]),
      .wen        (write_here[1]),
      .ren        (read_here[1]),
      .addr       (write_here[1] ? band_addr : hist_rd_addr),
      .din        (write_data),
      .bm         (write_mask),
      .dout       (history_dout[1]),
      .bist_en    (bist_select[1]),
      .bist_write (bist_write),
      .bist_read  (bist_read),
      .bist_addr  (bist_addr),
      .bist_din   ({64{bist_data}})
    );
  end

  assign bist_dout_hist = history_dout;

  // READ RETURN
  // The used half words are captured with nothing in front of the flops, and
  // the band is selected one cycle later.
  logic [N_BANDS-1:0][31:0] band_word;
  logic                     read1_valid;
  logic [1:0]               read1_band;
  logic [1:0]               read2_band;

  for (genvar b = 0; b < N_BANDS; b++) begin : g_capture
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        band_word[b] <= '0;
      end else begin
        band_word[b] <= history_dout[b / 2][32 * (b % 2) +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      hist_rd_valid <= 1'b0;
    end else if (clear) begin
      read1_valid <= 1'b0;
      hist_rd_valid <= 1'b0;
    end else begin
      read1_valid <= hist_rd_gnt;
      hist_rd_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_band <= '0;
      read2_band <= '0;
    end else begin
      read1_band <= hist_rd_band;
      read2_band <= read1_band;
    end
  end

  always_comb begin
    hist_rd_data = band_word[0];
    for (int b = 1; b < N_BANDS; b++) begin
      if (read2_band == 2'(b)) begin
        hist_rd_data = band_word[b];
      end
    end
  end

endmodule
