// Pad ring of the spectrum processor around its core.
module kenema (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire  [3:0]  scan_in,
  output wire  [3:0]  scan_out,
  input  wire         adc_clk,
  input  wire         adc_rst_n,
  input  wire  [13:0] adc_data,
  input  wire         rev_marker,
  input  wire         host_clk,
  input  wire         host_rst_n,
  input  wire  [7:0]  host_rx_data,
  input  wire         host_rx_valid,
  output wire         host_rx_ready,
  output wire  [7:0]  host_tx_data,
  output wire         host_tx_valid
);

  // CORE SIDE OF THE PADS
  logic        core_clk_core;
  logic        rst_n_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [3:0]  scan_in_core;
  logic [3:0]  scan_out_core;
  logic        adc_clk_core;
  logic        adc_rst_n_core;
  logic [13:0] adc_data_core;
  logic        rev_marker_core;
  logic        host_clk_core;
  logic        host_rst_n_core;
  logic [7:0]  host_rx_data_core;
  logic        host_rx_valid_core;
  logic        host_rx_ready_core;
  logic [7:0]  host_tx_data_core;
  logic        host_tx_valid_core;

  // CLOCK, RESET AND TEST PADS
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));

  for (genvar i = 0; i < 4; i++) begin : gen_scan
    sg13g2_IOPadIn u_pad_in (.pad(scan_in[i]), .p2c(scan_in_core[i]));
    sg13g2_IOPadOut16mA u_pad_out (.pad(scan_out[i]), .c2p(scan_out_core[i]));
  end

  // ADC PADS
  sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk), .p2c(adc_clk_core));
  sg13g2_IOPadIn u_pad_adc_rst_n (.pad(adc_rst_n), .p2c(adc_rst_n_core));
  sg13g2_IOPadIn u_pad_rev_marker (.pad(rev_marker), .p2c(rev_marker_core));

  for (genvar i = 0; i < 14; i++) begin : gen_adc_data
    sg13g2_IOPadIn u_pad (.pad(adc_data[i]), .p2c(adc_data_core[i]));
  end

  // HOST LINK PADS
  sg13g2_IOPadIn u_pad_host_clk (.pad(host_clk), .p2c(host_clk_core));
  sg13g2_IOPadIn u_pad_host_rst_n (.pad(host_rst_n), .p2c(host_rst_n_core));
  sg13g2_IOPadIn u_pad_host_rx_valid (.pad(host_rx_valid), .p2c(host_rx_valid_core));
  sg13g2_IOPadOut16mA u_pad_host_rx_ready (.pad(host_rx_ready), .c2p(host_rx_ready_core));
  sg13g2_IOPadOut16mA u_pad_host_tx_valid (.pad(host_tx_valid), .c2p(host_tx_valid_core));

  for (genvar i = 0; i < 8; i++) begin : gen_host_data
    sg13g2_IOPadIn u_pad_rx (.pad(host_rx_data[i]), .p2c(host_rx_data_core[i]));
    sg13g2_IOPadOut16mA u_pad_tx (.pad(host_tx_data[i]), .c2p(host_tx_data_core[i]));
  end

  // SUPPLY PADS
  // Their pins join VDD, VSS, IOVDD and IOVSS by global connection and by abutment in the ring, so
  // they carry no ports here and are kept from removal in synthesis.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd5 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss5 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss4 ();

  // CORE
  kenema_core u_core (
    .core_clk(core_clk_core),
    .rst_n(rst_n_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .scan_in(scan_in_core),
    .scan_out(scan_out_core),
    .adc_clk(adc_clk_core),
    .adc_rst_n(adc_rst_n_core),
    .adc_data(adc_data_core),
    .rev_marker(rev_marker_core),
    .host_clk(host_clk_core),
    .host_rst_n(host_rst_n_core),
    .host_rx_data(host_rx_data_core),
    .host_rx_valid(host_rx_valid_core),
    .host_rx_ready(host_rx_ready_core),
    .host_tx_data(host_tx_data_core),
    .host_tx_valid(host_tx_valid_core)
  );

endmodule
