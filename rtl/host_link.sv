// Host link byte registers and the two link FIFOs between host_clk and the core clock.
module host_link (
  input  logic       host_clk,
  input  logic       host_rst_n,         // pin
  input  logic       rst_n_pin,          // raw core reset
  input  logic       test_mode,
  input  logic [7:0] host_rx_data,
  input  logic       host_rx_valid,
  output logic       host_rx_ready,
  output logic [7:0] host_tx_data,
  output logic       host_tx_valid,
  input  logic       clk,                // ungated core clock
  input  logic       core_rst_n,         // core reset after its synchronizer
  output logic [7:0] rx_byte,
  output logic       rx_valid,
  input  logic       rx_pop,
  input  logic [7:0] tx_byte,
  input  logic       tx_status_end,      // last byte of a reset status packet
  input  logic       tx_push,
  output logic       tx_full,
  output logic       status_delivered,
  output logic       link_reset
);

  localparam int DEPTH = 8;

  logic             either_rst_n;
  logic             host_side_rst_n;
  logic             host_core_rst_n;

  logic             rx_take;
  logic             rx_take_q;
  logic [7:0]       rx_byte_q;
  logic [3:0]       rx_count;
  logic [3:0]       rx_committed;
  logic             link_open;
  logic             link_open_next;

  logic [8:0]       tx_rd_data;
  logic             tx_rd_empty;
  logic             rx_rd_empty;
  logic             tx_status_last;
  logic             delivered_toggle;
  logic             delivered_core;
  logic             delivered_seen;

  // RESETS
  // The host side of both FIFOs is reset by either pin. The core side is reset by rst_n
  // alone and emptied synchronously by link_reset, because host_rst_n may reach core_clk
  // logic only through the two flops of u_link_reset_sync.
  assign either_rst_n = host_rst_n & rst_n_pin;

  reset_sync u_host_reset_sync (
    .clk       (host_clk),
    .rst_n_in  (either_rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_side_rst_n)
  );

  reset_sync u_host_core_reset_sync (
    .clk       (host_clk),
    .rst_n_in  (rst_n_pin),
    .test_mode (test_mode),
    .rst_n_out (host_core_rst_n)
  );

  sync_2ff u_link_reset_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (~host_rst_n),
    .q     (link_reset)
  );

  // HOST RECEIVE REGISTERS
  assign rx_take = host_rx_valid & host_rx_ready;

  always_ff @(posedge host_clk or negedge host_side_rst_n) begin
    if (!host_side_rst_n) begin
      rx_take_q <= 1'b0;
      rx_byte_q <= '0;
    end else begin
      rx_take_q <= rx_take;
      if (rx_take) begin
        rx_byte_q <= host_rx_data;
      end
    end
  end

  // Ready is a flop, so it must leave room for the byte in rx_byte_q,
  // the byte taken at this edge and one more taken at the next.
  assign rx_committed = rx_count + {3'b000, rx_take_q} + {3'b000, rx_take};

  // The link opens once the reset status packet has started to leave.
  assign link_open_next = link_open | host_tx_valid;

  always_ff @(posedge host_clk or negedge host_side_rst_n) begin
    if (!host_side_rst_n) begin
      link_open <= 1'b0;
      host_rx_ready <= 1'b0;
    end else begin
      link_open <= link_open_next;
      host_rx_ready <= link_open_next & (rx_committed < 4'(DEPTH));
    end
  end

  // HOST TO CORE FIFO
  async_fifo #(
    .WIDTH (8),
    .DEPTH (DEPTH)
  ) u_rx_fifo (
    .wr_clk   (host_clk),
    .wr_rst_n (host_side_rst_n),
    .wr_clear (1'b0),
    .wr_en    (rx_take_q),
    .wr_data  (rx_byte_q),
    .wr_full  (),
    .wr_count (rx_count),
    .rd_clk   (clk),
    .rd_rst_n (core_rst_n),
    .rd_clear (link_reset),
    .rd_en    (rx_pop),
    .rd_data  (rx_byte),
    .rd_empty (rx_rd_empty)
  );

  assign rx_valid = ~rx_rd_empty;

  // CORE TO HOST FIFO
  async_fifo #(
    .WIDTH (9),
    .DEPTH (DEPTH)
  ) u_tx_fifo (
    .wr_clk   (clk),
    .wr_rst_n (core_rst_n),
    .wr_clear (link_reset),
    .wr_en    (tx_push),
    .wr_data  ({tx_status_end, tx_byte}),
    .wr_full  (tx_full),
    .wr_count (),
    .rd_clk   (host_clk),
    .rd_rst_n (host_side_rst_n),
    .rd_clear (1'b0),
    .rd_en    (1'b1),
    .rd_data  (tx_rd_data),
    .rd_empty (tx_rd_empty)
  );

  // HOST TRANSMIT REGISTERS
  always_ff @(posedge host_clk or negedge host_side_rst_n) begin
    if (!host_side_rst_n) begin
      host_tx_valid <= 1'b0;
      host_tx_data <= '0;
      tx_status_last <= 1'b0;
    end else begin
      host_tx_valid <= ~tx_rd_empty;
      tx_status_last <= ~tx_rd_empty & tx_rd_data[8];
      if (!tx_rd_empty) begin
        host_tx_data <= tx_rd_data[7:0];
      end
    end
  end

  // STATUS DELIVERY
  // A reset status packet has left whole once its last byte has been on the pins for a
  // whole host_clk cycle. The toggle is reset by rst_n alone, so that a delivery just
  // before a link reset still reaches the packet engine.
  always_ff @(posedge host_clk or negedge host_core_rst_n) begin
    if (!host_core_rst_n) begin
      delivered_toggle <= 1'b0;
    end else if (host_tx_valid && tx_status_last) begin
      delivered_toggle <= ~delivered_toggle;
    end
  end

  sync_2ff u_delivered_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (delivered_toggle),
    .q     (delivered_core)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      delivered_seen <= 1'b0;
    end else begin
      delivered_seen <= delivered_core;
    end
  end

  assign status_delivered = delivered_core ^ delivered_seen;

endmodule
