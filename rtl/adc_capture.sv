// ADC input registers, marker synchronizer and the ADC-to-core FIFO.
module adc_capture (
  input  logic        adc_clk,
  input  logic        adc_rst_n,          // pin
  input  logic [13:0] adc_data,
  input  logic        rev_marker,
  input  logic        clk,                // ungated core clock
  input  logic        rst_n_pin,          // raw core reset
  input  logic        core_rst_n,         // synchronized core reset
  input  logic        test_mode,
  output logic        sample_valid,
  output logic [13:0] sample_data,
  output logic        sample_marker,
  output logic        adc_in_reset
);

  logic        either_rst_n;
  logic        adc_side_rst_n;
  logic        adc_released;             // core copy of adc_side_rst_n
  logic        core_side_rst_n;

  logic [13:0] adc_data_q;
  logic        marker_sync;
  logic        capture_on;               // first cycle after reset holds no sample yet

  logic [14:0] fifo_rd_data;
  logic        fifo_rd_empty;

  // RESETS
  // The ADC side is reset by either pin, so it never keeps a stale pointer.
  assign either_rst_n = adc_rst_n & rst_n_pin;

  reset_sync u_adc_reset_sync (
    .clk       (adc_clk),
    .rst_n_in  (either_rst_n),
    .test_mode (test_mode),
    .rst_n_out (adc_side_rst_n)
  );

  // The core side takes the ADC side's reset through a plain two-flop
  // synchronizer, so that it is asserted and released on a core_clk edge and
  // ADC_IN_RESET, the gap and the samples never change with the pin. The ADC
  // side holds its reset for at least one adc_clk period after the pin
  // rises, which is longer than a core_clk period, so no pulse is missed.
  sync_2ff u_adc_reset_core_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (adc_side_rst_n),
    .q     (adc_released)
  );

  // Scan needs the reset pins in direct control of every flop.
  assign core_side_rst_n = test_mode ? core_rst_n : adc_released;

  assign adc_in_reset = ~adc_released;

  // PAD REGISTERS
  always_ff @(posedge adc_clk or negedge adc_side_rst_n) begin
    if (!adc_side_rst_n) begin
      adc_data_q <= '0;
      capture_on <= 1'b0;
    end else begin
      adc_data_q <= adc_data;
      capture_on <= 1'b1;
    end
  end

  sync_2ff u_marker_sync (
    .clk   (adc_clk),
    .rst_n (adc_side_rst_n),
    .d     (rev_marker),
    .q     (marker_sync)
  );

  // ADC TO CORE FIFO
  async_fifo #(
    .WIDTH (15),
    .DEPTH (8)
  ) u_fifo (
    .wr_clk   (adc_clk),
    .wr_rst_n (adc_side_rst_n),
    .wr_en    (capture_on),
    .wr_data  ({marker_sync, adc_data_q}),
    .wr_full  (),
    .wr_count (),
    .rd_clk   (clk),
    .rd_rst_n (core_side_rst_n),
    .rd_en    (1'b1),
    .rd_data  (fifo_rd_data),
    .rd_empty (fifo_rd_empty)
  );

  // CORE OUTPUT REGISTERS
  // These share the FIFO read reset, so no sample is shown while adc_in_reset is high.
  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      sample_valid <= 1'b0;
      sample_data <= '0;
      sample_marker <= 1'b0;
    end else begin
      sample_valid <= ~fifo_rd_empty;
      if (!fifo_rd_empty) begin
        sample_data <= fifo_rd_data[13:0];
        sample_marker <= fifo_rd_data[14];
      end
    end
  end

endmodule
