// Host packet parser, command executor and response streamer.
module packet_engine
  import kenema_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  rx_byte,
  input  logic        rx_valid,
  output logic        rx_pop,
  output logic [7:0]  tx_byte,
  output logic        tx_status_end,
  output logic        tx_push,
  input  logic        tx_full,
  input  logic        status_delivered,
  input  logic        link_reset,

  output logic        reg_write,
  output logic        reg_read,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,

  output logic        spec_active,
  output logic [1:0]  spec_band,
  input  logic        spec_ready,
  output logic        spec_rd_req,
  output logic [8:0]  spec_rd_addr,
  input  logic        spec_rd_gnt,
  input  logic        spec_rd_valid,
  input  logic [31:0] spec_rd_data,

  output logic        win_we,
  output logic [7:0]  win_addr,
  output logic [15:0] win_data,
  output logic        window_valid,
  output logic [8:0]  window_fill,

  input  logic        run,
  input  logic        bist_busy,
  input  logic        bist_end,
  output logic        bist_start,

  output logic        crc_error,
  output logic        framing_error,
  output logic        nak_sent
);

  localparam int PAYLOAD_BYTES = 17;       // longest command payload (WINDOW_WRITE)

  function automatic logic [7:0] crc8_next(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++) begin
      value = value[7] ? ((value << 1) ^ CRC8_POLY) : (value << 1);
    end
    return value;
  endfunction

  typedef enum logic [2:0] {
    RX_HUNT,
    RX_CODE,
    RX_LENGTH_LOW,
    RX_LENGTH_HIGH,
    RX_PAYLOAD,
    RX_CRC
  } rx_state_t;

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_DECODE,
    TX_SPECTRUM_WAIT,
    TX_START,
    TX_HEAD,
    TX_FETCH,
    TX_WORD,
    TX_CRC
  } tx_state_t;

  typedef enum logic [2:0] {
    RESP_STATUS,
    RESP_ACK,
    RESP_READ,
    RESP_SPECTRUM,
    RESP_WINDOW,
    RESP_NAK
  } resp_kind_t;

  // RECEIVE STATE
  rx_state_t   rx_state;
  logic        rx_escape;
  logic [7:0]  rx_crc;
  logic [11:0] rx_idle;                    // cycles since the last byte of a packet
  logic [7:0]  cmd_code;
  logic        length_ok;
  logic [15:0] rx_remaining;
  logic [7:0]  payload [PAYLOAD_BYTES];

  logic        parse_enable;
  logic        rx_take;
  logic        rx_is_start;
  logic        rx_is_escape;
  logic        rx_escape_ok;
  logic        rx_data_valid;
  logic [7:0]  rx_data;
  logic [7:0]  rx_crc_next;
  logic [15:0] rx_length;
  logic        rx_timeout;
  logic        packet_good;

  // EXECUTION AND TRANSMIT STATE
  tx_state_t   tx_state;
  resp_kind_t  resp_kind;
  logic [1:0]  status_cause;               // bit 0 core reset, bit 1 link reset
  logic [1:0]  sent_cause;
  logic        status_queued;              // a status packet is on its way to the pins
  logic        status_due;
  logic [7:0]  nak_reason;
  logic [2:0]  head_index;
  logic        tx_escaped;
  logic [7:0]  tx_crc;
  logic [31:0] word;                       // register data or spectrum bin
  logic [1:0]  word_byte;
  logic        fetch_pending;
  logic [9:0]  words_left;
  logic        win_busy;
  logic [3:0]  win_step;
  logic [4:0]  win_block;

  logic [7:0]  resp_code;
  logic [11:0] resp_length;
  logic [2:0]  head_last;
  logic [7:0]  head_payload;
  logic        tx_in_body;
  logic [7:0]  body_byte;
  logic        body_special;
  logic        tx_send_escape;
  logic        tx_emit;
  logic        tx_advance;

  // COMMAND FIELDS
  logic [7:0]  field_band;
  logic [8:0]  field_first;
  logic [15:0] field_count;
  logic [7:0]  field_block;
  logic [15:0] expected_length;
  logic        code_known;
  logic        decode;
  logic        command_ok;
  logic        window_go;

  // RECEIVE BYTE CLASSES
  assign status_due = (status_cause != 2'b00) & ~status_queued;
  assign parse_enable = (tx_state == TX_IDLE) & ~status_due & ~link_reset & ~win_busy;
  assign rx_pop = rx_valid & parse_enable;
  assign rx_take = rx_pop;
  assign rx_is_start = (rx_byte == PKT_SOF);
  assign rx_is_escape = (rx_byte == PKT_ESC);
  assign rx_escape_ok = (rx_byte == (PKT_SOF ^ PKT_ESC_XOR)) | (rx_byte == (PKT_ESC ^ PKT_ESC_XOR));
  assign rx_data = rx_escape ? (rx_byte ^ PKT_ESC_XOR) : rx_byte;
  assign rx_data_valid = rx_take & (rx_state != RX_HUNT) & ~rx_is_start & (rx_escape ? rx_escape_ok : ~rx_is_escape);
  assign rx_crc_next = crc8_next(rx_crc, rx_data);
  assign rx_length = {rx_data, rx_remaining[7:0]};
  assign rx_timeout = (rx_state != RX_HUNT) & ~rx_take & (rx_idle == 12'(RX_IDLE_TIMEOUT - 1)) & parse_enable;
  assign packet_good = rx_data_valid & (rx_state == RX_CRC) & (rx_crc_next == 8'h00);

  // PACKET PARSER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_state <= RX_HUNT;
      rx_escape <= 1'b0;
      rx_crc <= '0;
      rx_idle <= '0;
      cmd_code <= '0;
      length_ok <= 1'b0;
      rx_remaining <= '0;
      crc_error <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      crc_error <= 1'b0;
      framing_error <= 1'b0;

      if (link_reset) begin
        rx_state <= RX_HUNT;
        rx_escape <= 1'b0;
        rx_idle <= '0;
      end else if (rx_take) begin
        rx_idle <= '0;

        if (rx_is_start) begin
          // A start byte right after an escape is both a framing error and a new packet.
          framing_error <= rx_escape;
          rx_state <= RX_CODE;
          rx_escape <= 1'b0;
          rx_crc <= '0;
        end else if (rx_state == RX_HUNT) begin
          rx_escape <= 1'b0;
        end else if (rx_escape & ~rx_escape_ok) begin
          framing_error <= 1'b1;
          rx_state <= RX_HUNT;
          rx_escape <= 1'b0;
        end else if (~rx_escape & rx_is_escape) begin
          rx_escape <= 1'b1;
        end else begin
          rx_escape <= 1'b0;
          rx_crc <= rx_crc_next;

          case (rx_state)
            RX_CODE: begin
              cmd_code <= rx_data;
              rx_state <= RX_LENGTH_LOW;
            end
            RX_LENGTH_LOW: begin
              rx_remaining[7:0] <= rx_data;
              rx_state <= RX_LENGTH_HIGH;
            end
            RX_LENGTH_HIGH: begin
              length_ok <= (rx_length == expected_length);
              rx_remaining <= rx_length;
              if (rx_length == 16'd0) begin
                rx_state <= RX_CRC;
              end else begin
                rx_state <= RX_PAYLOAD;
              end
            end
            RX_PAYLOAD: begin
              rx_remaining <= rx_remaining - 16'd1;
              if (rx_remaining == 16'd1) begin
                rx_state <= RX_CRC;
              end
            end
            default: begin
              crc_error <= (rx_crc_next != 8'h00);
              rx_state <= RX_HUNT;
            end
          endcase
        end
      end else if (rx_timeout) begin
        framing_error <= 1'b1;
        rx_state <= RX_HUNT;
        rx_escape <= 1'b0;
        rx_idle <= '0;
      end else if (rx_state != RX_HUNT && parse_enable) begin
        rx_idle <= rx_idle + 12'd1;
      end
    end
  end

  // PAYLOAD SHIFT REGISTER
  // The newest byte enters at the top, so a payload of L bytes starts at index 17 - L.
  // The parser is idle until the response has left, so the fields stay in place for it.
  // The window burst shifts it too, after the fields have been taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PAYLOAD_BYTES; i++) begin
        payload[i] <= '0;
      end
    end else if ((rx_data_valid && rx_state == RX_PAYLOAD) || win_busy) begin
      for (int i = 0; i < PAYLOAD_BYTES - 1; i++) begin
        payload[i] <= payload[i + 1];
      end
      payload[PAYLOAD_BYTES - 1] <= rx_data;
    end
  end

  // COMMAND DECODE
  assign field_band = payload[12];
  assign field_first = {payload[14][0], payload[13]};
  assign field_count = {payload[16], payload[15]};
  assign field_block = payload[0];

  always_comb begin
    code_known = 1'b1;
    expected_length = 16'd0;
    case (cmd_code)
      CMD_REG_WRITE: expected_length = 16'd5;
      CMD_REG_READ: expected_length = 16'd1;
      CMD_SPECTRUM_READ: expected_length = 16'd5;
      CMD_WINDOW_WRITE: expected_length = 16'd17;
      CMD_BIST_START: expected_length = 16'd0;
      default: code_known = 1'b0;
    endcase
  end

  assign decode = (tx_state == TX_DECODE);
  assign command_ok = decode & code_known & length_ok;
  assign window_go = command_ok & (cmd_code == CMD_WINDOW_WRITE) & (field_block < 8'd32) & ~run & ~bist_busy;

  assign reg_write = command_ok & (cmd_code == CMD_REG_WRITE);
  assign reg_read = command_ok & (cmd_code == CMD_REG_READ);
  assign reg_addr = (cmd_code == CMD_REG_READ) ? payload[16] : payload[12];
  assign reg_wdata = {payload[16], payload[15], payload[14], payload[13]};

  // The command code and the payload reach the response word only through the register read in
  // TX_DECODE, and TX_DECODE follows the CRC byte, so both hold for the cycle before it as well.
  // The func constraints give those paths two core cycles on this property.
  logic [8*PAYLOAD_BYTES-1:0] payload_bits;

  always_comb begin
    for (int i = 0; i < PAYLOAD_BYTES; i++) begin
      payload_bits[8*i +: 8] = payload[i];
    end
  end

  // Written as one boolean, which Icarus parses as well as Verilator and Yosys.
  assert property (@(posedge clk)
    !rst_n || tx_state != TX_DECODE || ($stable(cmd_code) && $stable(payload_bits)));

  // RESPONSE HEADER
  always_comb begin
    resp_code = cmd_code | RSP_FLAG;
    resp_length = 12'd0;
    head_last = 3'd2;
    head_payload = 8'h00;
    case (resp_kind)
      RESP_STATUS: begin
        resp_code = RSP_RESET_STATUS;
        resp_length = 12'd2;
        head_last = 3'd4;
        head_payload = (head_index == 3'd3) ? {6'b000000, sent_cause} : 8'(N_BANDS);
      end
      RESP_READ: begin
        resp_length = 12'd5;
        head_last = 3'd7;
        case (head_index)
          3'd3: head_payload = payload[16];
          3'd4: head_payload = word[7:0];
          3'd5: head_payload = word[15:8];
          3'd6: head_payload = word[23:16];
          default: head_payload = word[31:24];
        endcase
      end
      RESP_SPECTRUM: begin
        resp_length = {field_count[9:0], 2'b00} + 12'd3;
        head_last = 3'd5;
        head_payload = payload[5'(head_index) + 5'd9];
      end
      RESP_WINDOW: begin
        resp_length = 12'd1;
        head_last = 3'd3;
        head_payload = {3'b000, win_block};
      end
      RESP_NAK: begin
        resp_code = RSP_NAK;
        resp_length = 12'd2;
        head_last = 3'd4;
        head_payload = (head_index == 3'd3) ? cmd_code : nak_reason;
      end
      default: head_payload = 8'h00;
    endcase
  end

  // TRANSMIT BYTE SELECTION
  assign tx_in_body = (tx_state == TX_HEAD) | (tx_state == TX_WORD) | (tx_state == TX_CRC);

  always_comb begin
    case (tx_state)
      TX_HEAD: begin
        case (head_index)
          3'd0: body_byte = resp_code;
          3'd1: body_byte = resp_length[7:0];
          3'd2: body_byte = {4'b0000, resp_length[11:8]};
          default: body_byte = head_payload;
        endcase
      end
      TX_WORD: begin
        case (word_byte)
          2'd0: body_byte = word[7:0];
          2'd1: body_byte = word[15:8];
          2'd2: body_byte = word[23:16];
          default: body_byte = word[31:24];
        endcase
      end
      default: body_byte = tx_crc;
    endcase
  end

  assign body_special = (body_byte == PKT_SOF) | (body_byte == PKT_ESC);
  assign tx_send_escape = body_special & ~tx_escaped;
  assign tx_emit = (tx_state == TX_START) | tx_in_body;
  assign tx_push = tx_emit & ~tx_full & ~link_reset;
  assign tx_status_end = (tx_state == TX_CRC) & (resp_kind == RESP_STATUS) & ~tx_send_escape;
  assign tx_advance = tx_push & ((tx_state == TX_START) | ~tx_send_escape);

  always_comb begin
    if (tx_state == TX_START) begin
      tx_byte = PKT_SOF;
    end else if (tx_send_escape) begin
      tx_byte = PKT_ESC;
    end else if (tx_escaped) begin
      tx_byte = body_byte ^ PKT_ESC_XOR;
    end else begin
      tx_byte = body_byte;
    end
  end

  // SPECTRUM READ PORT
  assign spec_rd_req = (tx_state == TX_FETCH) & ~fetch_pending & ~link_reset;

  // EXECUTOR AND STREAMER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_state <= TX_IDLE;
      resp_kind <= RESP_STATUS;
      sent_cause <= '0;
      nak_reason <= '0;
      head_index <= '0;
      tx_escaped <= 1'b0;
      tx_crc <= '0;
      word <= '0;
      word_byte <= '0;
      fetch_pending <= 1'b0;
      words_left <= '0;
      spec_active <= 1'b0;
      spec_band <= '0;
      spec_rd_addr <= '0;
      bist_start <= 1'b0;
      nak_sent <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      nak_sent <= 1'b0;

      if (link_reset) begin
        tx_state <= TX_IDLE;
        tx_escaped <= 1'b0;
        fetch_pending <= 1'b0;
        spec_active <= 1'b0;
      end else begin
        case (tx_state)
          TX_IDLE: begin
            if (status_due) begin
              resp_kind <= RESP_STATUS;
              sent_cause <= status_cause;
              tx_state <= TX_START;
            end else if (packet_good) begin
              tx_state <= TX_DECODE;
            end
          end

          TX_DECODE: begin
            resp_kind <= RESP_ACK;
            tx_state <= TX_START;

            if (!code_known) begin
              resp_kind <= RESP_NAK;
              nak_reason <= NAK_COMMAND;
              nak_sent <= 1'b1;
            end else if (!length_ok) begin
              resp_kind <= RESP_NAK;
              nak_reason <= NAK_LENGTH;
              nak_sent <= 1'b1;
            end else begin
              case (cmd_code)
                CMD_REG_WRITE, CMD_REG_READ: begin
                  word <= reg_rdata;
                  if (reg_error) begin
                    resp_kind <= RESP_NAK;
                    nak_reason <= NAK_ADDRESS;
                    nak_sent <= 1'b1;
                  end else if (cmd_code == CMD_REG_READ) begin
                    resp_kind <= RESP_READ;
                  end
                end

                CMD_SPECTRUM_READ: begin
                  if (field_band >= 8'(N_BANDS) || field_count == 16'd0 || field_count > 16'd512) begin
                    resp_kind <= RESP_NAK;
                    nak_reason <= NAK_LENGTH;
                    nak_sent <= 1'b1;
                  end else if (bist_busy) begin
                    resp_kind <= RESP_NAK;
                    nak_reason <= NAK_BUSY;
                    nak_sent <= 1'b1;
                  end else begin
                    resp_kind <= RESP_SPECTRUM;
                    words_left <= field_count[9:0];
                    spec_rd_addr <= field_first;
                    spec_band <= field_band[1:0];
                    spec_active <= 1'b1;
                    tx_state <= TX_SPECTRUM_WAIT;
                  end
                end

                CMD_WINDOW_WRITE: begin
                  if (field_block >= 8'd32) begin
                    resp_kind <= RESP_NAK;
                    nak_reason <= NAK_LENGTH;
                    nak_sent <= 1'b1;
                  end else if (run || bist_busy) begin
                    resp_kind <= RESP_NAK;
                    nak_reason <= NAK_BUSY;
                    nak_sent <= 1'b1;
                  end else begin
                    resp_kind <= RESP_WINDOW;
                  end
                end

                default: begin
                  if (run || bist_busy) begin
                    resp_kind <= RESP_NAK;
                    nak_reason <= NAK_BUSY;
                    nak_sent <= 1'b1;
                  end else begin
                    bist_start <= 1'b1;
                  end
                end
              endcase
            end
          end

          TX_SPECTRUM_WAIT: begin
            if (spec_ready) begin
              tx_state <= TX_START;
            end
          end

          TX_START: begin
            if (tx_advance) begin
              tx_crc <= '0;
              head_index <= '0;
              tx_state <= TX_HEAD;
            end
          end

          TX_HEAD: begin
            if (tx_push) begin
              tx_escaped <= tx_send_escape;
            end
            if (tx_advance) begin
              tx_crc <= crc8_next(tx_crc, body_byte);
              head_index <= head_index + 3'd1;
              if (head_index == head_last && resp_kind == RESP_SPECTRUM) begin
                tx_state <= TX_FETCH;
              end else if (head_index == head_last) begin
                tx_state <= TX_CRC;
              end
            end
          end

          TX_FETCH: begin
            if (spec_rd_gnt && !fetch_pending) begin
              fetch_pending <= 1'b1;
              spec_rd_addr <= spec_rd_addr + 9'd1;
            end
            if (spec_rd_valid && fetch_pending) begin
              word <= spec_rd_data;
              word_byte <= '0;
              fetch_pending <= 1'b0;
              words_left <= words_left - 10'd1;
              if (words_left == 10'd1) begin
                spec_active <= 1'b0;
              end
              tx_state <= TX_WORD;
            end
          end

          TX_WORD: begin
            if (tx_push) begin
              tx_escaped <= tx_send_escape;
            end
            if (tx_advance) begin
              tx_crc <= crc8_next(tx_crc, body_byte);
              word_byte <= word_byte + 2'd1;
              if (word_byte == 2'd3 && words_left == 10'd0) begin
                tx_state <= TX_CRC;
              end else if (word_byte == 2'd3) begin
                tx_state <= TX_FETCH;
              end
            end
          end

          default: begin
            if (tx_push) begin
              tx_escaped <= tx_send_escape;
            end
            if (tx_advance) begin
              spec_active <= 1'b0;
              tx_state <= TX_IDLE;
            end
          end
        endcase
      end
    end
  end

  // RESET STATUS CAUSE
  // A cause bit is kept until the packet that carries it has left the chip whole. A link
  // reset drops a queued packet, so the next one carries every bit still owed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_cause <= 2'b01;
      status_queued <= 1'b0;
    end else begin
      if (status_delivered) begin
        status_cause <= status_cause & ~sent_cause;
      end
      if (link_reset) begin
        status_cause[1] <= 1'b1;
      end

      if (link_reset || status_delivered) begin
        status_queued <= 1'b0;
      end else if (tx_state == TX_IDLE && status_due) begin
        status_queued <= 1'b1;
      end
    end
  end

  // WINDOW WRITE BURST
  // The burst shifts the payload register one byte a cycle and writes on every second
  // cycle, which avoids an 8-to-1 multiplexer. It is not cut by a link reset, so a block
  // that passed its checks is written whole.
  assign win_we = win_busy & ~win_step[0];
  assign win_addr = {win_block, win_step[3:1]};
  assign win_data = {payload[2], payload[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_busy <= 1'b0;
      win_step <= '0;
      win_block <= '0;
    end else if (window_go) begin
      win_busy <= 1'b1;
      win_step <= '0;
      win_block <= field_block[4:0];
    end else if (win_busy) begin
      win_step <= win_step + 4'd1;
      if (win_step == 4'd15) begin
        win_busy <= 1'b0;
      end
    end
  end

  // WINDOW FILL COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_fill <= '0;
    end else if (bist_end) begin
      window_fill <= '0;
    end else if (win_busy && win_step == 4'd15) begin
      if (win_block == 5'd0) begin
        window_fill <= 9'd8;
      end else if ({1'b0, win_block, 3'b000} == window_fill) begin
        window_fill <= window_fill + 9'd8;
      end
    end
  end

  assign window_valid = window_fill[8];

endmodule
