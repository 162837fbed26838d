// ADC reset pin taken as data by a core clock flop, beside a link reset pin that is synchronized.
module reset_entry_data_use (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic adc_clk,
  input  logic adc_rst_n,
  input  logic host_clk,
  input  logic host_rst_n,
  output logic adc_in_reset,
  output logic link_reset
);

  logic link_up;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_in_reset <= 1'b1;
    end else begin
      adc_in_reset <= ~adc_rst_n;
    end
  end

  sync_2ff u_link_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (host_rst_n),
    .q     (link_up)
  );

  assign link_reset = ~link_up;

endmodule
