module kenema_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import kenema_pkg::N_BANDS;
  import kenema_pkg::N_MEMORIES;

  typedef logic [7:0] byte_t;

  // INTERFACE CONSTANTS
  localparam byte_t START_BYTE = 8'h7E;
  localparam byte_t ESCAPE_BYTE = 8'h7D;

  localparam byte_t CMD_REG_WRITE = 8'h01;
  localparam byte_t CMD_REG_READ = 8'h02;
  localparam byte_t CMD_SPECTRUM_READ = 8'h03;
  localparam byte_t CMD_WINDOW_WRITE = 8'h04;
  localparam byte_t CMD_BIST_START = 8'h05;
  localparam byte_t RSP_RESET_STATUS = 8'h40;
  localparam byte_t RSP_NAK = 8'hFF;

  localparam byte_t NAK_UNKNOWN = 8'h01;
  localparam byte_t NAK_LENGTH = 8'h02;
  localparam byte_t NAK_ADDRESS = 8'h03;
  localparam byte_t NAK_BUSY = 8'h04;

  localparam byte_t ADDR_ID = 8'h00;
  localparam byte_t ADDR_CONTROL = 8'h01;
  localparam byte_t ADDR_STATUS = 8'h02;
  localparam byte_t ADDR_HOP = 8'h03;
  localparam byte_t ADDR_FIT_FRAMES = 8'h04;
  localparam byte_t ADDR_POWER_SHIFT = 8'h05;
  localparam byte_t ADDR_FIT_CONFIG = 8'h06;
  localparam byte_t ADDR_REV_CONFIG = 8'h07;
  localparam byte_t ADDR_LOOP_GAINS = 8'h08;
  localparam byte_t ADDR_REV_PERIOD = 8'h09;
  localparam byte_t ADDR_FRAME_CYCLES = 8'h0A;
  localparam byte_t ADDR_LINK_ERRORS = 8'h0B;
  localparam byte_t ADDR_BIST_RESULT = 8'h0C;
  localparam byte_t ADDR_BIST_FAIL = 8'h10;

  localparam byte_t BAND_HARMONIC = 8'h0;
  localparam byte_t BAND_CENTRE_LOW = 8'h1;
  localparam byte_t BAND_CENTRE_HIGH = 8'h2;
  localparam byte_t BAND_BASE_INC = 8'h3;
  localparam byte_t BAND_TRIM = 8'h4;
  localparam byte_t BAND_TUNE = 8'h5;
  localparam byte_t BAND_CENTROIDS = 8'h6;
  localparam byte_t BAND_FIT_STATUS = 8'h7;
  localparam byte_t BAND_FRAMES = 8'h8;
  localparam byte_t BAND_OVERRUNS = 8'h9;
  localparam byte_t BAND_FRAME_END = 8'hA;

  localparam logic [31:0] WINDOW_VALID = 32'h1;     // STATUS fields
  localparam logic [31:0] MARKER_LOST = 32'h2;
  localparam logic [31:0] BIST_BUSY = 32'h4;
  localparam logic [31:0] BIST_DONE = 32'h8;
  localparam logic [31:0] BIST_PASS = 32'h10;
  localparam logic [31:0] RUNNING = 32'h20;
  localparam logic [31:0] ADC_IN_RESET = 32'h40;
  localparam logic [31:0] DATAPATH_IDLE = 32'h80;
  localparam logic [31:0] WINDOW_FILL = 32'h1_FF00;
  localparam logic [31:0] FULL_TABLE = 32'h1_0000 | WINDOW_VALID;

  localparam logic [31:0] CHIP_ID = 32'h4B53_5000 | N_BANDS;
  localparam int IDLE_TIMEOUT_CYCLES = 4096;
  localparam int MIN_FRAME_CYCLES = 512 + 2368 + 512;   // load, transform and power pass

  // VECTOR FILES
  localparam int STREAM_WORDS = 262144;
  localparam int EXPECTED_WORDS = 131072;
  localparam int INFO_WORDS = 64;
  localparam int TAIL_EDGES = 3;     // edges after the one that takes the last word, to empty the capture path

  // PINS
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'h0;
  wire  [3:0]  scan_out;
  logic        adc_clk = 1'b0;
  logic        adc_rst_n = 1'b0;
  logic [13:0] adc_data = 14'h0;
  logic        rev_marker = 1'b0;
  logic        host_clk = 1'b0;
  logic        host_rst_n = 1'b0;
  logic [7:0]  host_rx_data = 8'h0;
  logic        host_rx_valid = 1'b0;
  wire         host_rx_ready;
  wire  [7:0]  host_tx_data;
  wire         host_tx_valid;

  kenema dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .adc_clk       (adc_clk),
    .adc_rst_n     (adc_rst_n),
    .adc_data      (adc_data),
    .rev_marker    (rev_marker),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_valid (host_tx_valid)
  );

  // RUN CONTROL
  string test_name = "workload";
  real core_period = 8.695;

  // CLOCKS
  // The three clocks start at unrelated offsets, and the core period is not a divisor of the
  // others, so the crossings see every phase relation during a run.
  initial begin
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_us(real microseconds);
    #(microseconds * 1000.0);
  endtask

  // ADC DRIVER
  typedef enum int {ADC_ZERO, ADC_NOISE, ADC_STREAM} adc_source_t;

  adc_source_t adc_source = ADC_ZERO;
  bit          adc_clock_on = 1'b1;
  int          pause_step = 0;         // stream pauses: added to each pause length in turn, 0 for none
  int          pause_length = 0;       // ADC periods of the last pause, 0 to 40
  int          pause_left = 0;         // ADC periods until the next rising edge
  longint      adc_edges = 0;          // rising edges since time 0
  int          adc_edge_index = -1;    // rising edges since adc_rst_n rose, edge 0 first
  longint      adc_samples = 0;        // samples taken by the chip since time 0
  logic [15:0] stream_words [0:STREAM_WORDS-1];
  int          stream_length = 0;
  int          first_frame_sample = -1;  // word that completes history sample 512, when printed
  int          stream_index = -1;         // word on adc_data
  bit          stream_done = 1'b0;
  logic [31:0] noise_state = 32'h1234_5678;
  int          noise_amplitude = 8191;

  // marker generator for the bench's own stimulus
  bit marker_on = 1'b0;
  int marker_period_a = 300;
  int marker_period_b = 300;
  int marker_count = 0;
  bit marker_use_b = 1'b0;
  bit marker_glitch_request = 1'b0;
  bit marker_skip_request = 1'b0;
  bit marker_skipping = 1'b0;
  int marker_glitch_left = 0;

  function automatic logic [31:0] xorshift32(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic marker_next();
    int period;
    logic level;
    period = marker_use_b ? marker_period_b : marker_period_a;
    if (marker_count == 0) begin
      marker_skipping = marker_skip_request;
      marker_skip_request = 1'b0;
    end
    if (marker_glitch_request && marker_count == period / 2) begin
      marker_glitch_left = 2;
      marker_glitch_request = 1'b0;
    end
    level = (marker_count < 2 && !marker_skipping) || marker_glitch_left > 0;
    if (marker_glitch_left > 0)
      marker_glitch_left--;
    marker_count++;
    if (marker_count >= period) begin
      marker_count = 0;
      marker_use_b = !marker_use_b;
    end
    return level & marker_on;
  endfunction

  // Data for edge e + 1 is driven 2.5 ns after edge e, inside the input budget. The word taken
  // at edge e + 1 is stream word e - 1, because the chip takes its first sample at edge 2. The
  // marker bit of a word goes out one edge ahead of its data, because the marker passes one more
  // synchronizer flop.
  task automatic adc_drive();
    int index;
    logic marker;
    marker = marker_next();
    index = adc_edge_index - 1;
    case (adc_source)
      ADC_STREAM: begin
        stream_index = index;
        if (pause_step > 0 && index > 0 && index < stream_length && index % 128 == 16) begin
          pause_length = (pause_length + pause_step) % 41;
          pause_left = pause_length;
        end
        adc_data = (index >= 0 && index < stream_length) ? stream_words[index][13:0] : 14'h0;
        rev_marker = (index + 1 >= 0 && index + 1 < stream_length) ? stream_words[index + 1][14] : 1'b0;
        if (first_frame_sample >= 0 && index == first_frame_sample)
          $display("FIGURE virus_start_ns %0d", longint'($realtime));
        if (adc_edge_index >= stream_length + 1 + TAIL_EDGES) begin
          adc_clock_on = 1'b0;
          stream_done = 1'b1;
        end
      end
      ADC_NOISE: begin
        noise_state = xorshift32(noise_state);
        adc_data = 14'(($signed({1'b0, noise_state[15:0]}) % (2 * noise_amplitude + 1)) - noise_amplitude);
        rev_marker = marker;
      end
      default: begin
        adc_data = 14'h0;
        rev_marker = marker;
      end
    endcase
  endtask

  initial begin
    bit edge_due;
    #3.7;
    forever begin
      edge_due = adc_clock_on && pause_left == 0;
      if (pause_left > 0)
        pause_left--;
      if (edge_due) begin
        adc_clk = 1'b1;
        adc_edges++;
        if (adc_rst_n) begin
          adc_edge_index++;
          if (adc_edge_index >= 2)
            adc_samples++;
        end else begin
          adc_edge_index = -1;
        end
      end
      #2.5;
      if (edge_due)
        adc_drive();
      #2.5;
      adc_clk = 1'b0;
      #5.0;
    end
  end

  task automatic wait_adc_edges(longint count);
    longint target;
    target = adc_edges + count;
    while (adc_edges < target)
      #10.0;
  endtask

  // Starts a vector stream at its word 0. The reset is released in the middle of an adc_clk
  // cycle, so the next rising edge is edge 0 of the interface note without doubt.
  task automatic start_stream(string name);
    adc_rst_n = 1'b0;
    adc_source = ADC_STREAM;
    stream_done = 1'b0;
    adc_clock_on = 1'b1;
    wait_adc_edges(4);
    @(negedge adc_clk);
    #1.0;
    adc_rst_n = 1'b1;
    note($sformatf("stream %s starts", name));
  endtask

  // Feeds the bench's own noise after a stream, which the chip sees as a pause, not a gap.
  task automatic resume_noise();
    adc_source = ADC_NOISE;
    marker_on = 1'b1;
    adc_clock_on = 1'b1;
  endtask

  task automatic wait_stream_done(real limit_us);
    real start;
    start = $realtime;
    while (!stream_done) begin
      wait_us(5.0);
      if ($realtime - start > limit_us * 1000.0)
        fatal("ADC stream did not end in time");
    end
  endtask

  // HOST LINK DRIVER
  // The driver, the register model and the error count live in a class, because Verilator
  // copies a module task into every place that calls it and the bench would not build in time.
  class host_driver;

    byte_t out[$];                 // bytes to offer, front first
    int    taken = 0;              // bytes the chip took
    int    received = 0;           // bytes the chip sent
    bit    ready_seen_low = 1'b0;  // host_rx_ready low while a byte waited
    bit    checks_on = 1'b0;
    bit    status_pending = 1'b0;  // a reset status packet is due before host_rx_ready
    int    errors = 0;
    int    naks = 0;               // NAKs the chip should have counted
    string test_name = "";

    // receive parser
    bit    in_packet = 1'b0;
    bit    escape = 1'b0;
    byte_t body[$];
    int    abandoned = 0;
    int    stray = 0;
    int    packets = 0;
    byte_t queue_code[$];
    int    queue_length[$];
    byte_t queue_bytes[$];

    // last packet taken from the queue
    byte_t code;
    byte_t payload[$];

    // register model
    logic [31:0] value [0:255];
    logic [31:0] mask [0:255];
    bit          rw [0:255];

    // REPORTING
    function void fail(string message);
      errors++;
      $display("[%t] ERROR %s", $realtime, message);
    endfunction

    function void note(string message);
      $display("[%t] %s", $realtime, message);
    endfunction

    task finish_run();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors in test %s)", errors, test_name);
      $finish;
    endtask

    task fatal(string message);
      fail(message);
      finish_run();
    endtask

    // FRAMING
    function byte_t crc8(byte_t data[$]);
      byte_t crc;
      crc = 8'h00;
      foreach (data[i]) begin
        crc = crc ^ data[i];
        for (int bit_index = 0; bit_index < 8; bit_index++)
          crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
      end
      return crc;
    endfunction

    function void push_escaped(byte_t data);
      if (data == START_BYTE || data == ESCAPE_BYTE) begin
        out.push_back(ESCAPE_BYTE);
        out.push_back(data ^ 8'h20);
      end else begin
        out.push_back(data);
      end
    endfunction

    function void frame_body(byte_t command, byte_t data[$], ref byte_t frame[$]);
      frame.delete();
      frame.push_back(command);
      frame.push_back(byte_t'(data.size()));
      frame.push_back(byte_t'(data.size() >> 8));
      foreach (data[i])
        frame.push_back(data[i]);
      frame.push_back(crc8(frame));
    endfunction

    function void send_packet(byte_t command, byte_t data[$], byte_t crc_flip = 8'h00);
      byte_t frame[$];
      frame_body(command, data, frame);
      frame[frame.size() - 1] = frame[frame.size() - 1] ^ crc_flip;
      out.push_back(START_BYTE);
      foreach (frame[i])
        push_escaped(frame[i]);
    endfunction

    function int packet_size(byte_t command, byte_t data[$]);
      byte_t frame[$];
      int size;
      frame_body(command, data, frame);
      size = 1;
      foreach (frame[i])
        size += (frame[i] == START_BYTE || frame[i] == ESCAPE_BYTE) ? 2 : 1;
      return size;
    endfunction

    function void send_raw(byte_t data[$]);
      foreach (data[i])
        out.push_back(data[i]);
    endfunction

    function void send_reg_write(byte_t address, logic [31:0] data);
      byte_t bytes[$];
      bytes = {address, data[7:0], data[15:8], data[23:16], data[31:24]};
      send_packet(CMD_REG_WRITE, bytes);
    endfunction

    function void send_reg_read(byte_t address);
      byte_t bytes[$];
      bytes = {address};
      send_packet(CMD_REG_READ, bytes);
    endfunction

    function void send_spectrum_read(int band, int first, int count);
      byte_t bytes[$];
      bytes = {byte_t'(band), byte_t'(first), byte_t'(first >> 8), byte_t'(count), byte_t'(count >> 8)};
      send_packet(CMD_SPECTRUM_READ, bytes);
    endfunction

    function void send_bist_start();
      byte_t bytes[$];
      send_packet(CMD_BIST_START, bytes);
    endfunction

    // PINS
    // Called 1 ns before each rising host_clk edge with the levels on the pins.
    function void sample(logic rx_valid, logic rx_ready, logic tx_valid, logic [7:0] tx_data, bit in_reset);
      if (tx_valid) begin
        if (status_pending && tx_data == START_BYTE)
          status_pending = 1'b0;
        receive(tx_data);
      end
      if (rx_valid && rx_ready) begin
        void'(out.pop_front());
        taken++;
      end
      if (rx_valid && !rx_ready)
        ready_seen_low = 1'b1;
      if (checks_on && in_reset && (rx_ready || tx_valid))
        fail("host_rx_ready or host_tx_valid high while the link or the core is in reset");
      if (checks_on && !in_reset && rx_ready && status_pending)
        fail("host_rx_ready high before the reset status packet started");
    endfunction

    function void receive(byte_t data);
      int length;
      received++;
      if (data == START_BYTE) begin
        if (in_packet)
          abandoned++;
        in_packet = 1'b1;
        escape = 1'b0;
        body.delete();
        return;
      end
      if (!in_packet) begin
        stray++;
        return;
      end
      if (escape) begin
        escape = 1'b0;
        if (data != 8'h5E && data != 8'h5D) begin
          in_packet = 1'b0;
          fail($sformatf("chip sent escape 0x7D 0x%02h", data));
          return;
        end
        body.push_back(data ^ 8'h20);
      end else if (data == ESCAPE_BYTE) begin
        escape = 1'b1;
        return;
      end else begin
        body.push_back(data);
      end
      if (body.size() < 4)
        return;
      length = int'(body[1]) | (int'(body[2]) << 8);
      if (body.size() < length + 4)
        return;
      in_packet = 1'b0;
      if (crc8(body[0:length+2]) != body[length+3]) begin
        fail($sformatf("chip sent packet code 0x%02h with a bad CRC", body[0]));
        return;
      end
      queue_code.push_back(body[0]);
      queue_length.push_back(length);
      for (int i = 0; i < length; i++)
        queue_bytes.push_back(body[3 + i]);
      packets++;
    endfunction

    // WAITING
    task wait_taken(int count, real limit_us = 100.0);
      real start;
      start = $realtime;
      while (taken < count) begin
        #20.0;
        if ($realtime - start > limit_us * 1000.0)
          fatal("the chip took no more bytes");
      end
    endtask

    task wait_received(int count, real limit_us = 100.0);
      real start;
      start = $realtime;
      while (received < count) begin
        #20.0;
        if ($realtime - start > limit_us * 1000.0)
          fatal("the chip sent no more bytes");
      end
    endtask

    task wait_sent();
      while (out.size() > 0)
        #20.0;
    endtask

    // RESPONSES
    task next_packet(real limit_us = 300.0);
      real start;
      int length;
      start = $realtime;
      while (queue_code.size() == 0) begin
        #20.0;
        if ($realtime - start > limit_us * 1000.0)
          fatal("no response from the chip");
      end
      code = queue_code.pop_front();
      length = queue_length.pop_front();
      payload.delete();
      for (int i = 0; i < length; i++)
        payload.push_back(queue_bytes.pop_front());
    endtask

    function logic [31:0] word(int offset);
      return {payload[offset + 3], payload[offset + 2], payload[offset + 1], payload[offset]};
    endfunction

    function string describe();
      if (code == RSP_NAK && payload.size() == 2)
        return $sformatf("NAK of command 0x%02h, reason 0x%02h", payload[0], payload[1]);
      return $sformatf("code 0x%02h with %0d payload bytes", code, payload.size());
    endfunction

    task expect_packet(byte_t expected, int length, string what);
      next_packet();
      if (code != expected)
        fail($sformatf("%s: expected code 0x%02h, got %s", what, expected, describe()));
      else if (length >= 0 && payload.size() != length)
        fail($sformatf("%s: expected %0d payload bytes, got %0d", what, length, payload.size()));
    endtask

    task expect_nak(byte_t command, byte_t reason, string what);
      expect_packet(RSP_NAK, 2, what);
      if (code == RSP_NAK && payload.size() == 2 && (payload[0] != command || payload[1] != reason))
        fail($sformatf("%s: expected NAK 0x%02h/0x%02h, got %s", what, command, reason, describe()));
      naks++;
    endtask

    task expect_reset_status(byte_t cause, string what);
      expect_packet(RSP_RESET_STATUS, 2, what);
      if (code == RSP_RESET_STATUS && payload.size() == 2) begin
        if (payload[0] != cause)
          fail($sformatf("%s: reset status cause 0x%02h, expected 0x%02h", what, payload[0], cause));
        if (payload[1] != N_BANDS)
          fail($sformatf("%s: reset status reports %0d bands", what, payload[1]));
      end
    endtask

    task expect_quiet(real microseconds, string what);
      #(microseconds * 1000.0);
      if (queue_code.size() != 0) begin
        next_packet();
        fail($sformatf("%s: unexpected packet, %s", what, describe()));
      end
      if (in_packet)
        fail($sformatf("%s: a packet from the chip is still incomplete", what));
    endtask

    task expect_reg_read(byte_t address, output logic [31:0] data);
      expect_packet(8'h82, 5, $sformatf("REG_READ 0x%02h", address));
      data = 32'hx;
      if (code == 8'h82 && payload.size() == 5) begin
        if (payload[0] != address)
          fail($sformatf("REG_READ 0x%02h answered for address 0x%02h", address, payload[0]));
        data = word(1);
      end
    endtask

    // Takes every response that had arrived before a reset, all of them REG_READ answers.
    task drop_responses(int count);
      repeat (count) begin
        next_packet();
        if (code != 8'h82)
          fail($sformatf("response before the reset: %s", describe()));
      end
    endtask

    // REGISTERS
    function void define_rw(byte_t address, logic [31:0] reset_value, logic [31:0] field_mask);
      rw[address] = 1'b1;
      value[address] = reset_value;
      mask[address] = field_mask;
    endfunction

    function void reset_model();
      for (int i = 0; i < 256; i++) begin
        rw[i] = 1'b0;
        value[i] = 32'h0;
        mask[i] = 32'h0;
      end
      define_rw(ADDR_CONTROL, 32'h0, 32'h3);
      define_rw(ADDR_HOP, 32'd128, 32'h1FF);
      define_rw(ADDR_FIT_FRAMES, 32'd16, 32'hFFFF);
      define_rw(ADDR_POWER_SHIFT, 32'd16, 32'h3F);
      define_rw(ADDR_FIT_CONFIG, 32'h308, 32'h71F);
      define_rw(ADDR_REV_CONFIG, 32'h0404, 32'hFF07);
      define_rw(ADDR_LOOP_GAINS, 32'h0804, 32'h11F1F);
      for (int b = 0; b < N_BANDS; b++) begin
        define_rw(byte_t'(8'h20 + 8'h10 * b + BAND_HARMONIC), 32'(b + 1), 32'hFF);
        define_rw(byte_t'(8'h20 + 8'h10 * b + BAND_CENTRE_LOW), 32'd480, 32'h1FF);
        define_rw(byte_t'(8'h20 + 8'h10 * b + BAND_CENTRE_HIGH), 32'd32, 32'h1FF);
      end
    endfunction

    task reg_write(byte_t address, logic [31:0] data);
      send_reg_write(address, data);
      expect_packet(8'h81, 0, $sformatf("REG_WRITE 0x%02h", address));
      if (rw[address])
        value[address] = data & mask[address];
    endtask

    task reg_read(byte_t address, output logic [31:0] data);
      send_reg_read(address);
      expect_reg_read(address, data);
    endtask

    task reg_check(byte_t address, logic [31:0] expected, string what, logic [31:0] field_mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & field_mask) !== (expected & field_mask))
        fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, field_mask));
    endtask

    task read_field(byte_t address, int low, int width, output int result);
      send_reg_read(address);
      read_field_response(address, low, width, result);
    endtask

    task read_field_response(byte_t address, int low, int width, output int result);
      logic [31:0] data;
      expect_reg_read(address, data);
      result = int'((data >> low) & ((32'h1 << width) - 1));
    endtask

    // Reads every RW register back in one burst of commands.
    task check_rw_registers(string what);
      logic [31:0] data;
      byte_t addresses[$];
      for (int i = 0; i < 256; i++)
        if (rw[i]) begin
          addresses.push_back(byte_t'(i));
          send_reg_read(byte_t'(i));
        end
      foreach (addresses[i]) begin
        expect_reg_read(addresses[i], data);
        if (data !== value[addresses[i]])
          fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, addresses[i], data, value[addresses[i]]));
      end
    endtask

    task poll_register(byte_t address, logic [31:0] field_mask, logic [31:0] expected, real limit_us, string what);
      logic [31:0] data;
      real start;
      start = $realtime;
      forever begin
        reg_read(address, data);
        if ((data & field_mask) == (expected & field_mask))
          return;
        if ($realtime - start > limit_us * 1000.0) begin
          fail($sformatf("%s: register 0x%02h stays 0x%08h, waiting for 0x%08h under mask 0x%08h", what, address, data, expected, field_mask));
          return;
        end
        #2000.0;
      end
    endtask

    // Polls until the field reaches at least the given value.
    task wait_field(byte_t address, int low, int width, int minimum, real limit_us, string what);
      int result;
      real start;
      start = $realtime;
      forever begin
        read_field(address, low, width, result);
        if (result >= minimum)
          return;
        if ($realtime - start > limit_us * 1000.0)
          fatal($sformatf("%s: register 0x%02h field [%0d+:%0d] is %0d, waiting for %0d", what, address, low, width, result, minimum));
        #5000.0;
      end
    endtask

  endclass

  host_driver link = new;

  function automatic void fail(string message);
    link.fail(message);
  endfunction

  function automatic void note(string message);
    link.note(message);
  endfunction

  task automatic fatal(string message);
    link.fatal(message);
  endtask

  // Outputs are sampled 1 ns before each rising host_clk edge, and inputs change 3 ns after it.
  function automatic void host_drive();
    host_rx_valid = link.out.size() > 0;
    host_rx_data = host_rx_valid ? link.out[0] : 8'h00;
  endfunction

  initial begin
    #5.3;
    forever begin
      link.sample(host_rx_valid, host_rx_ready, host_tx_valid, host_tx_data, !rst_n || !host_rst_n);
      #1.0;
      host_clk = 1'b1;
      #3.0;
      host_drive();
      #6.0;
      host_clk = 1'b0;
      #10.0;
    end
  end

  function automatic byte_t band_address(int band, byte_t offset);
    return byte_t'(8'h20 + 8'h10 * band + offset);
  endfunction

  // Every read-only register holds its reset value after rst_n.
  task automatic check_ro_reset_values(string what);
    logic [31:0] status;
    status = MARKER_LOST | DATAPATH_IDLE | (adc_rst_n ? 32'h0 : ADC_IN_RESET);
    link.reg_check(ADDR_ID, CHIP_ID, what);
    link.reg_check(ADDR_STATUS, status, what);
    link.reg_check(ADDR_REV_PERIOD, 32'h0, what);
    link.reg_check(ADDR_FRAME_CYCLES, 32'h0, what);
    link.reg_check(ADDR_LINK_ERRORS, 32'h0, what);
    link.reg_check(ADDR_BIST_RESULT, 32'h0, what);
    for (int i = 0; i < N_MEMORIES; i++)
      link.reg_check(byte_t'(ADDR_BIST_FAIL + i), 32'h0, what);
    for (int b = 0; b < N_BANDS; b++)
      for (int offset = BAND_BASE_INC; offset <= BAND_FRAME_END; offset++)
        link.reg_check(band_address(b, byte_t'(offset)), 32'h0, what);
  endtask

  // WINDOW TABLE
  logic [15:0] window_table [0:255];

  function automatic void send_window_block(int block);
    byte_t payload[$];
    payload.push_back(byte_t'(block));
    for (int i = 0; i < 8; i++) begin
      payload.push_back(window_table[8 * block + i][7:0]);
      payload.push_back(window_table[8 * block + i][15:8]);
    end
    link.send_packet(CMD_WINDOW_WRITE, payload);
  endfunction

  task automatic expect_window_ack(int block);
    link.expect_packet(8'h84, 1, $sformatf("WINDOW_WRITE block %0d", block));
    if (link.code == 8'h84 && link.payload.size() == 1 && link.payload[0] != byte_t'(block))
      fail($sformatf("WINDOW_WRITE block %0d acknowledged as block %0d", block, link.payload[0]));
  endtask

  task automatic window_write(int block);
    send_window_block(block);
    expect_window_ack(block);
  endtask

  // All 32 blocks go out back to back, and the acknowledgements are collected afterwards.
  task automatic write_window_table();
    for (int block = 0; block < 32; block++)
      send_window_block(block);
    for (int block = 0; block < 32; block++)
      expect_window_ack(block);
    link.reg_check(ADDR_STATUS, FULL_TABLE, "window table written", WINDOW_FILL | WINDOW_VALID);
  endtask

  // EXPECTED DATA
  logic [31:0] stream_info [0:INFO_WORDS-1];
  logic [31:0] expected_acc [0:EXPECTED_WORDS-1];
  int fe_min = 512;
  int fe_count = 0;
  int bins_per_entry = 32;

  task automatic load_stream(string name);
    for (int i = 0; i < INFO_WORDS; i++)
      stream_info[i] = 32'h0;
    $readmemh({"tb/vectors/", name, "_adc.hex"}, stream_words);
    $readmemh({"tb/vectors/", name, "_info.hex"}, stream_info);
    $readmemh({"tb/vectors/", name, "_acc.hex"}, expected_acc);
    stream_length = int'(stream_info[0]);
    fe_min = int'(stream_info[1]);
    fe_count = int'(stream_info[2]);
    bins_per_entry = int'(stream_info[3]);
    if (stream_length <= 0 || stream_length > STREAM_WORDS || fe_count <= 0 || fe_min != 512
        || N_BANDS * fe_count * bins_per_entry > EXPECTED_WORDS || bins_per_entry > 32)
      fatal($sformatf("vector files of stream %s are not readable", name));
    note($sformatf("stream %s: %0d samples, FRAME_END %0d to %0d", name, stream_length, fe_min, fe_min + fe_count - 1));
  endtask

  function automatic bit entry_exists(int frame_end);
    return frame_end >= fe_min && frame_end < fe_min + fe_count;
  endfunction

  function automatic logic [31:0] expected_word(int band, int frame_end, int slot);
    return expected_acc[((band * fe_count) + (frame_end - fe_min)) * bins_per_entry + slot];
  endfunction

  // Words of the last SPECTRUM_READ, by bin number.
  logic [31:0] spectrum [0:511];
  bit spectrum_read_bin [0:511];

  function automatic int compare_entry(int band, int frame_end, output string detail);
    int compared;
    int bin;
    compared = 0;
    detail = "";
    for (int slot = 0; slot < bins_per_entry; slot++) begin
      bin = int'(stream_info[16 + slot]);
      if (spectrum_read_bin[bin]) begin
        compared++;
        if (spectrum[bin] !== expected_word(band, frame_end, slot)) begin
          detail = $sformatf("bin %0d reads 0x%08h, model 0x%08h", bin, spectrum[bin], expected_word(band, frame_end, slot));
          return -1;
        end
      end
    end
    return compared;
  endfunction

  task automatic expect_spectrum(int band, int first, int count);
    link.expect_packet(8'h83, 3 + 4 * count, $sformatf("SPECTRUM_READ band %0d", band));
    for (int i = 0; i < 512; i++)
      spectrum_read_bin[i] = 1'b0;
    if (link.code != 8'h83 || link.payload.size() != 3 + 4 * count)
      return;
    if (link.payload[0] != byte_t'(band) || {link.payload[2], link.payload[1]} != 16'(first))
      fail($sformatf("SPECTRUM_READ band %0d bin %0d answered for band %0d bin %0d", band, first, link.payload[0], {link.payload[2], link.payload[1]}));
    for (int i = 0; i < count; i++) begin
      spectrum[(first + i) % 512] = link.word(3 + 4 * i);
      spectrum_read_bin[(first + i) % 512] = 1'b1;
    end
  endtask

  function automatic int nonzero_bins();
    int count;
    count = 0;
    for (int bin = 0; bin < 512; bin++)
      if (spectrum_read_bin[bin] && spectrum[bin] != 32'h0)
        count++;
    return count;
  endfunction

  // FRAME_END is read right before and right after the spectrum, in one burst. A frame that ends
  // between two of these commands makes the two values differ, and the spectrum may then be the
  // model's frame for either of them.
  bit spectrum_compared;    // the last check found an accumulated frame to compare
  bit spectrum_waited;      // FRAME_END moved during the last check

  task automatic check_spectrum(int band, int first, int count, string what, bit required = 1'b1);
    logic [31:0] end_before;
    logic [31:0] end_after;
    string detail_before;
    string detail_after;
    int matched_before;
    int matched_after;
    link.send_reg_read(band_address(band, BAND_FRAME_END));
    link.send_spectrum_read(band, first, count);
    link.send_reg_read(band_address(band, BAND_FRAME_END));
    link.expect_reg_read(band_address(band, BAND_FRAME_END), end_before);
    expect_spectrum(band, first, count);
    link.expect_reg_read(band_address(band, BAND_FRAME_END), end_after);
    end_before = end_before & 32'hFFFF;
    end_after = end_after & 32'hFFFF;
    spectrum_compared = 1'b0;
    spectrum_waited = end_before != end_after;
    if (end_before == 0 && end_after == 0) begin
      if (required)
        fail($sformatf("%s: band %0d has no accumulated frame", what, band));
      return;
    end
    if (!entry_exists(int'(end_after)) || (end_before != 0 && !entry_exists(int'(end_before)))) begin
      fail($sformatf("%s: band %0d FRAME_END %0d/%0d has no model entry", what, band, end_before, end_after));
      return;
    end
    matched_after = compare_entry(band, int'(end_after), detail_after);
    matched_before = -1;
    if (end_before == end_after)
      matched_before = matched_after;
    else if (end_before != 0)
      matched_before = compare_entry(band, int'(end_before), detail_before);
    if (matched_after < 0 && matched_before < 0)
      fail($sformatf("%s: band %0d FRAME_END %0d, %s, %0d of the bins read are not 0", what, band, end_after,
                     detail_after, nonzero_bins()));
    else if (matched_after == 0 && matched_before == 0 && count >= 64)
      fail($sformatf("%s: no model bin among the bins read", what));
    else
      spectrum_compared = 1'b1;
    note($sformatf("%s: band %0d bins %0d+%0d, FRAME_END %0d/%0d, %0d model bins", what, band, first, count,
                   end_before, end_after, matched_after > matched_before ? matched_after : matched_before));
  endtask

  // The accumulator holds the saturated sum of the model's frames at the two FRAME_END values,
  // or the last frame alone when the first value is 0.
  task automatic check_integration(int band, int first_end, int last_end, string what);
    logic [32:0] sum;
    int bin;
    link.send_spectrum_read(band, 0, 512);
    link.send_reg_read(band_address(band, BAND_FRAME_END));
    expect_spectrum(band, 0, 512);
    link.read_field_response(band_address(band, BAND_FRAME_END), 0, 16, bin);
    if (bin != last_end || !entry_exists(last_end) || (first_end != 0 && !entry_exists(first_end))) begin
      fail($sformatf("%s: band %0d FRAME_END %0d, frames seen at %0d and %0d", what, band, bin, first_end, last_end));
      return;
    end
    for (int slot = 0; slot < bins_per_entry; slot++) begin
      bin = int'(stream_info[16 + slot]);
      sum = {1'b0, expected_word(band, last_end, slot)};
      if (first_end != 0)
        sum = sum + {1'b0, expected_word(band, first_end, slot)};
      if (sum[32])
        sum = 33'hFFFF_FFFF;
      if (spectrum[bin] !== sum[31:0]) begin
        fail($sformatf("%s: band %0d bin %0d reads 0x%08h, model 0x%08h for frames at %0d and %0d", what, band, bin,
                       spectrum[bin], sum[31:0], first_end, last_end));
        return;
      end
    end
    note($sformatf("%s: band %0d matches the model's frames at %0d and %0d", what, band, first_end, last_end));
  endtask

  // Every bin of the band reads 0.
  task automatic check_spectrum_zero(int band, string what);
    link.send_spectrum_read(band, 0, 512);
    expect_spectrum(band, 0, 512);
    for (int bin = 0; bin < 512; bin++)
      if (spectrum_read_bin[bin] && spectrum[bin] != 32'h0) begin
        fail($sformatf("%s: band %0d bin %0d reads 0x%08h, expected 0", what, band, bin, spectrum[bin]));
        return;
      end
  endtask

  // BRING-UP
  // The first command is offered while every reset is asserted, so it goes in at the first
  // cycle that host_rx_ready is high.
  task automatic power_up(bit release_adc);
    logic [31:0] data;
    link.reset_model();
    link.checks_on = 1'b0;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    link.out.delete();
    link.send_reg_read(ADDR_ID);
    #200.3;
    link.checks_on = 1'b1;
    link.status_pending = 1'b1;
    host_rst_n = 1'b1;
    #48.1;
    rst_n = 1'b1;
    if (release_adc) begin
      #31.7;
      adc_rst_n = 1'b1;
    end
    link.next_packet();
    // host_rst_n ends before rst_n rises, so the link reset is covered by bit 0 (interface note,
    // section "Clocks and resets") and the cause is the core reset's alone.
    if (link.code != RSP_RESET_STATUS || link.payload.size() != 2 || link.payload[0] != 8'h01 || link.payload[1] != N_BANDS)
      fail($sformatf("power-up: expected a reset status packet with cause 0x01, got %s", link.describe()));
    link.expect_reg_read(ADDR_ID, data);
    if (data !== CHIP_ID)
      fail($sformatf("ID reads 0x%08h", data));
  endtask

  task automatic configure_for_stream();
    link.reg_write(ADDR_FIT_FRAMES, stream_info[14]);
    link.reg_write(ADDR_POWER_SHIFT, stream_info[4]);
  endtask

  // COMMON STEPS
  // Host queue changes are made just after the inputs were driven, so the byte on the pins and
  // the front of the queue never disagree at a sampling point.
  task automatic align_host();
    @(posedge host_clk);
    #4.0;
  endtask

  task automatic wait_first_frames(real limit_us, string what);
    for (int b = 0; b < N_BANDS; b++)
      link.wait_field(band_address(b, BAND_FRAME_END), 0, 16, 1, limit_us, what);
  endtask

  task automatic wait_idle(string what);
    link.poll_register(ADDR_STATUS, DATAPATH_IDLE, DATAPATH_IDLE, 100.0, what);
  endtask

  task automatic wait_lock(real limit_us, string what);
    link.poll_register(ADDR_STATUS, MARKER_LOST | RUNNING, RUNNING, limit_us, what);
  endtask

  function automatic logic [31:0] base_increment(int harmonic, logic [31:0] period);
    longint unsigned step;
    step = (64'h1 << 40) / longint'(period);
    return 32'(longint'(harmonic) * step);
  endfunction

  task automatic check_rev_period(logic [31:0] period, string what);
    link.reg_check(ADDR_REV_PERIOD, period, what);
    for (int b = 0; b < N_BANDS; b++)
      link.reg_check(band_address(b, BAND_BASE_INC), base_increment(int'(link.value[band_address(b, BAND_HARMONIC)]), period), what);
  endtask

  task automatic check_stream_period(string what);
    check_rev_period(stream_info[5], what);
    for (int b = 0; b < N_BANDS; b++)
      if (stream_info[8 + b] != base_increment(b + 1, stream_info[5]))
        fail($sformatf("%s: model BASE_INC of band %0d differs from the bench's", what, b));
  endtask

  // RW registers away from their reset values, for the reset tests.
  task automatic set_test_registers(bit keep_spectra);
    link.reg_write(ADDR_FIT_FRAMES, keep_spectra ? 32'd1 : 32'd7);
    link.reg_write(ADDR_FIT_CONFIG, 32'h206);
    link.reg_write(ADDR_LOOP_GAINS, 32'h0A06);
    link.reg_write(ADDR_HOP, 32'd100);
    if (!keep_spectra) begin
      link.reg_write(ADDR_POWER_SHIFT, 32'd9);
      link.reg_write(ADDR_REV_CONFIG, 32'h0803);
    end
    for (int b = 0; b < N_BANDS; b++) begin
      if (!keep_spectra)
        link.reg_write(band_address(b, BAND_HARMONIC), 32'(5 + b));
      link.reg_write(band_address(b, BAND_CENTRE_LOW), 32'(400 + b));
      link.reg_write(band_address(b, BAND_CENTRE_HIGH), 32'(50 + b));
    end
  endtask

  // Asserts a reset just after the host inputs changed, replaces what the host still had to send
  // with one command, and releases the reset after the given time. The command is offered during
  // the whole reset, so it goes in at the first cycle that host_rx_ready is high.
  task automatic pulse_reset(bit core, real length_ns, bit flush, byte_t next_address);
    align_host();
    link.status_pending = 1'b1;
    if (core)
      rst_n = 1'b0;
    else
      host_rst_n = 1'b0;
    if (flush) begin
      link.out.delete();
      link.send_reg_read(next_address);
      host_drive();
    end
    #(length_ns);
    if (core) begin
      rst_n = 1'b1;
      link.reset_model();
    end else begin
      host_rst_n = 1'b1;
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] data;
    int longest;
    load_stream("workload");
    power_up(1'b0);
    write_window_table();
    configure_for_stream();
    link.reg_write(ADDR_HOP, 32'd32);
    link.reg_write(ADDR_CONTROL, 32'h3);
    first_frame_sample = 128 * 511 + 1023;
    start_stream("workload");
    wait_stream_done(1500.0);
    $display("FIGURE virus_end_ns %0d", longint'($realtime));
    wait_idle("after the stream");
    for (int b = 0; b < N_BANDS; b++)
      check_spectrum(b, 0, 512, "after the stream");
    link.reg_read(ADDR_FRAME_CYCLES, data);
    longest = int'(data[15:0]);
    $display("FIGURE frame_cycles %0d", longest);
    note($sformatf("%0d frames completed", data[31:16]));
    if (longest < MIN_FRAME_CYCLES || longest > 4000)
      fail($sformatf("longest frame %0d core cycles, expected %0d to 4000", longest, MIN_FRAME_CYCLES));
    for (int b = 0; b < N_BANDS; b++) begin
      link.reg_read(band_address(b, BAND_OVERRUNS), data);
      note($sformatf("band %0d: %0d overruns", b, data[15:0]));
    end
  endtask

  // LINK RESET AFTER A CORE RESET
  // host_rst_n falls a few host cycles after rst_n rises, before the reset status packet has left.
  // Both causes must reach the host, bit 0 no later than bit 1.
  task automatic check_link_reset_after_core_reset();
    logic [7:0] causes;
    for (int delay = 2; delay <= 12; delay += 2) begin
      align_host();
      link.status_pending = 1'b1;
      link.out.delete();
      host_drive();
      rst_n = 1'b0;
      #200.0;
      align_host();
      rst_n = 1'b1;
      link.reset_model();
      repeat (delay) @(posedge host_clk);
      #4.0;
      link.status_pending = 1'b1;
      host_rst_n = 1'b0;
      repeat (3) @(posedge host_clk);
      #4.0;
      host_rst_n = 1'b1;

      // reset status packets up to the one that reports the link reset
      causes = 8'h00;
      while (!causes[1]) begin
        link.expect_packet(RSP_RESET_STATUS, 2, $sformatf("host_rst_n %0d host cycles after rst_n", delay));
        if (link.code != RSP_RESET_STATUS || link.payload.size() != 2)
          break;
        causes = causes | link.payload[0];
      end
      if (!causes[0])
        fail($sformatf("host_rst_n %0d host cycles after rst_n: no reset status packet carried cause bit 0", delay));
      link.reg_check(ADDR_HOP, 32'd128, $sformatf("host_rst_n %0d host cycles after rst_n", delay));
    end
    link.expect_quiet(5.0, "after the link resets that followed rst_n");
  endtask

  // RESET OF THE CORE
  task automatic test_reset_core();
    int old_abandoned;
    int old_stray;
    int arrived;
    logic [31:0] data;
    adc_source = ADC_NOISE;
    marker_on = 1'b1;
    power_up(1'b1);

    // mid-command, the host sends the tail of its packet after the reset
    set_test_registers(1'b0);
    write_window_table();
    link.reg_write(ADDR_CONTROL, 32'h1);
    wait_lock(150.0, "lock before the reset");
    link.send_reg_write(ADDR_HOP, 32'd77);
    link.wait_taken(link.taken + 4);
    old_stray = link.stray;
    pulse_reset(1'b1, 300.0, 1'b0, ADDR_ID);
    link.send_reg_read(ADDR_HOP);
    link.expect_reset_status(8'h01, "rst_n mid-command");
    link.expect_reg_read(ADDR_HOP, data);
    if (data !== 32'd128)
      fail($sformatf("HOP reads %0d after rst_n during its write, expected the reset value 128", data));
    if (link.stray != old_stray)
      fail("bytes outside a packet after rst_n");
    link.check_rw_registers("after rst_n mid-command");
    check_ro_reset_values("after rst_n mid-command");

    // mid-response
    set_test_registers(1'b0);
    write_window_table();
    link.reg_write(ADDR_CONTROL, 32'h1);
    wait_lock(150.0, "lock before the reset");
    link.send_spectrum_read(0, 0, 512);
    link.wait_received(link.received + 300);
    old_abandoned = link.abandoned;
    old_stray = link.stray;
    pulse_reset(1'b1, 300.0, 1'b1, ADDR_HOP);
    link.expect_reset_status(8'h01, "rst_n mid-response");
    if (link.abandoned != old_abandoned + 1 || link.stray != old_stray)
      fail("the response cut by rst_n was not followed at once by the reset status packet");
    link.expect_reg_read(ADDR_HOP, data);
    if (data !== 32'd128)
      fail($sformatf("HOP reads %0d after rst_n, expected 128", data));
    link.expect_quiet(20.0, "after rst_n mid-response");

    // mid-traffic, with commands and responses in flight both ways
    set_test_registers(1'b0);
    write_window_table();
    link.reg_write(ADDR_CONTROL, 32'h1);
    wait_lock(150.0, "lock before the reset");
    for (int i = 0; i < 16; i++)
      link.send_reg_read(byte_t'(i % 12));
    while (link.queue_code.size() < 5)
      @(posedge host_clk);
    pulse_reset(1'b1, 200.0, 1'b1, ADDR_CONTROL);
    arrived = link.queue_code.size();
    link.drop_responses(arrived);
    link.expect_reset_status(8'h01, "rst_n mid-traffic");
    link.expect_reg_read(ADDR_CONTROL, data);
    if (data !== 32'h0)
      fail($sformatf("CONTROL reads 0x%08h after rst_n", data));
    link.expect_quiet(20.0, "after rst_n mid-traffic");
    link.check_rw_registers("after rst_n mid-traffic");

    // the data path stays stopped, so the revolution timer finds no period
    wait_us(60.0);
    link.reg_check(ADDR_STATUS, MARKER_LOST | DATAPATH_IDLE, "stopped after rst_n");
    link.reg_check(ADDR_REV_PERIOD, 32'h0, "stopped after rst_n");

    check_link_reset_after_core_reset();
  endtask

  // RESET PINS IN SHIFT MODE
  // With test_mode set the reset synchronizers are bypassed, so host_rst_n must clear the host
  // side flops with no clock edge. The mode is held for only 0.2 ns, from a falling core_clk edge
  // at which all three clocks are low, so the test clock muxes give no extra rising edge.
  task automatic check_reset_in_shift_mode();
    do
      @(negedge core_clk);
    while (host_clk || adc_clk);
    if (host_rx_ready !== 1'b1)
      fail("host_rx_ready is low before the reset in shift mode");
    link.status_pending = 1'b1;
    test_mode = 1'b1;
    #0.1;
    host_rst_n = 1'b0;
    #0.1;
    if (host_rx_ready !== 1'b0)
      fail("host_rst_n in shift mode leaves host_rx_ready high");
    test_mode = 1'b0;

    #300.0;
    host_rst_n = 1'b1;
    link.expect_reset_status(8'h02, "host_rst_n in shift mode");
    link.check_rw_registers("after host_rst_n in shift mode");
  endtask

  // RESET OF THE HOST LINK
  task automatic test_reset_host();
    int old_abandoned;
    int old_stray;
    int arrived;
    logic [31:0] data;
    logic [31:0] period;
    byte_t payload[$];
    adc_source = ADC_NOISE;
    marker_on = 1'b1;
    power_up(1'b1);
    set_test_registers(1'b0);
    write_window_table();
    link.reg_write(ADDR_CONTROL, 32'h1);
    wait_lock(150.0, "lock before the reset");
    link.reg_read(ADDR_REV_PERIOD, period);
    payload = {ADDR_ID};
    link.send_packet(CMD_REG_READ, payload, 8'h01);

    // mid-command, a new command follows at once
    link.send_reg_write(ADDR_HOP, 32'd77);
    link.wait_taken(link.taken + 4 + link.packet_size(CMD_REG_READ, payload));
    pulse_reset(1'b0, 300.0, 1'b0, ADDR_ID);
    link.out.delete();
    link.send_reg_write(ADDR_FIT_FRAMES, 32'h1234);
    host_drive();
    link.expect_reset_status(8'h02, "host_rst_n mid-command");
    link.expect_packet(8'h81, 0, "REG_WRITE after host_rst_n");
    link.value[ADDR_FIT_FRAMES] = 32'h1234;
    link.check_rw_registers("after host_rst_n mid-command");
    link.reg_check(ADDR_STATUS, FULL_TABLE | RUNNING, "after host_rst_n", WINDOW_FILL | ADC_IN_RESET | RUNNING | MARKER_LOST | WINDOW_VALID);
    link.reg_check(ADDR_REV_PERIOD, period, "after host_rst_n");
    link.reg_check(ADDR_LINK_ERRORS, 32'h1, "after host_rst_n", 32'hFF);

    // mid-response
    link.send_spectrum_read(1, 0, 512);
    link.wait_received(link.received + 300);
    old_abandoned = link.abandoned;
    old_stray = link.stray;
    pulse_reset(1'b0, 300.0, 1'b1, ADDR_HOP);
    link.expect_reset_status(8'h02, "host_rst_n mid-response");
    if (link.abandoned != old_abandoned + 1 || link.stray != old_stray)
      fail("the response cut by host_rst_n was not followed at once by the reset status packet");
    link.expect_reg_read(ADDR_HOP, data);
    if (data !== link.value[ADDR_HOP])
      fail($sformatf("HOP reads %0d after host_rst_n", data));
    link.expect_quiet(40.0, "after host_rst_n mid-response");

    // mid-traffic
    for (int i = 0; i < 16; i++)
      link.send_reg_read(byte_t'(i % 12));
    while (link.queue_code.size() < 5)
      @(posedge host_clk);
    pulse_reset(1'b0, 200.0, 1'b1, ADDR_CONTROL);
    arrived = link.queue_code.size();
    link.drop_responses(arrived);
    link.expect_reset_status(8'h02, "host_rst_n mid-traffic");
    link.expect_reg_read(ADDR_CONTROL, data);
    if (data !== 32'h1)
      fail($sformatf("CONTROL reads 0x%08h after host_rst_n", data));
    link.expect_quiet(20.0, "after host_rst_n mid-traffic");
    link.check_rw_registers("after host_rst_n mid-traffic");
    link.reg_check(ADDR_STATUS, FULL_TABLE | RUNNING, "after host_rst_n", WINDOW_FILL | ADC_IN_RESET | RUNNING | MARKER_LOST | WINDOW_VALID);
    link.reg_check(ADDR_REV_PERIOD, period, "after host_rst_n");
    check_reset_in_shift_mode();
  endtask

  // RESET OF THE ADC DOMAIN
  // No marker reaches the chip before the reset, so the base increments stay 0 and the stream
  // after the reset must give the model's spectra.
  task automatic test_reset_adc();
    int frame_end;
    int frames;
    int sums;
    bit idle;
    int last_end [N_BANDS];
    int previous_end [N_BANDS];
    bit complete [N_BANDS];
    for (int b = 0; b < N_BANDS; b++) begin
      last_end[b] = 0;
      previous_end[b] = 0;
    end
    load_stream("workload");
    adc_source = ADC_NOISE;
    marker_on = 1'b0;
    power_up(1'b1);
    configure_for_stream();
    set_test_registers(1'b1);
    link.reg_write(ADDR_FIT_FRAMES, 32'd2);
    write_window_table();
    link.reg_write(ADDR_CONTROL, 32'h1);
    link.poll_register(ADDR_STATUS, RUNNING, RUNNING, 50.0, "running before the reset");
    wait_us(20.0);

    // mid-response and mid-command at once
    link.send_spectrum_read(N_BANDS - 1, 0, 512);
    link.wait_received(link.received + 200);
    link.send_reg_write(ADDR_HOP, 32'd40);
    link.wait_taken(link.taken + 3);
    align_host();
    adc_rst_n = 1'b0;
    adc_source = ADC_STREAM;
    stream_done = 1'b0;
    link.expect_packet(8'h83, 3 + 4 * 512, "SPECTRUM_READ across adc_rst_n");
    link.expect_packet(8'h81, 0, "REG_WRITE across adc_rst_n");
    link.value[ADDR_HOP] = 32'd40;
    link.reg_check(ADDR_STATUS, ADC_IN_RESET | MARKER_LOST | WINDOW_VALID, "during adc_rst_n",
                   ADC_IN_RESET | MARKER_LOST | WINDOW_VALID | RUNNING);
    wait_us(10.0);
    for (int b = 0; b < N_BANDS; b++)
      link.reg_check(band_address(b, BAND_FRAMES), 32'h0, "during adc_rst_n");

    // the stream restarts at word 0 and a command follows the release at once
    @(negedge adc_clk);
    #1.0;
    adc_rst_n = 1'b1;
    link.reg_check(ADDR_CONTROL, 32'h1, "right after adc_rst_n");
    link.check_rw_registers("after adc_rst_n");
    link.poll_register(ADDR_STATUS, WINDOW_FILL | ADC_IN_RESET | RUNNING | WINDOW_VALID, FULL_TABLE | RUNNING, 20.0, "running after adc_rst_n");
    wait_first_frames(1200.0, "first frames after adc_rst_n");

    // every FRAME_END until the data path is idle after the stream, so that an integration can
    // be rebuilt from the model
    sums = 0;
    idle = 1'b0;
    while (!idle) begin
      idle = stream_done;
      link.send_reg_read(ADDR_STATUS);
      for (int b = 0; b < N_BANDS; b++) begin
        link.send_reg_read(band_address(b, BAND_FRAMES));
        link.send_reg_read(band_address(b, BAND_FRAME_END));
      end
      link.read_field_response(ADDR_STATUS, 7, 1, frames);
      idle = idle && frames == 1;
      for (int b = 0; b < N_BANDS; b++) begin
        link.read_field_response(band_address(b, BAND_FRAMES), 0, 16, frames);
        link.read_field_response(band_address(b, BAND_FRAME_END), 0, 16, frame_end);
        complete[b] = frame_end != last_end[b] && frames == 2;
        if (frame_end != last_end[b]) begin
          previous_end[b] = last_end[b];
          last_end[b] = frame_end;
        end
      end
      for (int b = 0; b < N_BANDS; b++)
        if (complete[b]) begin
          check_integration(b, previous_end[b], last_end[b], "integration of 2 frames during the stream");
          sums++;
        end
      wait_us(2.0);
    end
    for (int b = 0; b < N_BANDS; b++) begin
      link.read_field(band_address(b, BAND_FRAMES), 0, 16, frames);
      if (frames != 1 && frames != 2)
        fail($sformatf("band %0d: %0d frames in an integration of 2", b, frames));
      check_integration(b, frames == 2 ? previous_end[b] : 0, last_end[b], "last integration");
      sums += frames == 2;
    end
    if (sums == 0)
      fail("no integration of two frames was seen");
    check_stream_period("after the stream after adc_rst_n");
    link.expect_quiet(5.0, "no reset status packet for adc_rst_n");
  endtask

  // FRAME REQUEST SPACING
  // Request n of a band after a gap is raised when 512 + n HOP history samples have been written.
  // A band that is served at once counts frame n + 1 of its integration with a FRAME_END of at
  // least that count.
  task automatic check_request_spacing(int band, int frames, real limit_us, string what);
    int end_before;
    int end_after;
    int counted;
    int hop;
    real start;
    hop = int'(link.value[ADDR_HOP]) == 0 ? 512 : int'(link.value[ADDR_HOP]);
    start = $realtime;
    forever begin
      link.send_reg_read(band_address(band, BAND_FRAME_END));
      link.send_reg_read(band_address(band, BAND_FRAMES));
      link.send_reg_read(band_address(band, BAND_FRAME_END));
      link.read_field_response(band_address(band, BAND_FRAME_END), 0, 16, end_before);
      link.read_field_response(band_address(band, BAND_FRAMES), 0, 16, counted);
      link.read_field_response(band_address(band, BAND_FRAME_END), 0, 16, end_after);
      if (end_before == end_after && counted > 0 && end_after < 512 + (counted - 1) * hop) begin
        fail($sformatf("%s: band %0d frame %0d has FRAME_END %0d, but its request comes after 512 + %0d x HOP = %0d history samples",
                       what, band, counted, end_after, counted - 1, 512 + (counted - 1) * hop));
        return;
      end
      if (end_before == end_after && counted >= frames) begin
        note($sformatf("%s: band %0d frame %0d at FRAME_END %0d", what, band, counted, end_after));
        return;
      end
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: band %0d counts %0d frames, waiting for %0d", what, band, counted, frames));
        return;
      end
      wait_us(2.0);
    end
  endtask

  // STARTUP AND RESTART
  task automatic test_startup();
    int completed;
    int frame_end;
    adc_source = ADC_NOISE;
    marker_on = 1'b1;
    power_up(1'b1);

    // the fill count only grows by blocks written in order
    window_write(3);
    link.reg_check(ADDR_STATUS, 32'h0, "fill after block 3", WINDOW_FILL | WINDOW_VALID);
    window_write(0);
    link.reg_check(ADDR_STATUS, 32'd8 << 8, "fill after block 0", WINDOW_FILL | WINDOW_VALID);
    window_write(1);
    window_write(1);
    window_write(3);
    link.reg_check(ADDR_STATUS, 32'd16 << 8, "fill after blocks 1, 1 and 3", WINDOW_FILL | WINDOW_VALID);
    for (int block = 2; block < 31; block++)
      window_write(block);
    link.reg_check(ADDR_STATUS, 32'd248 << 8, "fill after block 30", WINDOW_FILL | WINDOW_VALID);

    // run enabled with an incomplete window table, for longer than a history fill
    link.reg_write(ADDR_CONTROL, 32'h1);
    wait_adc_edges(70000);
    link.reg_check(ADDR_STATUS, (32'd248 << 8) | DATAPATH_IDLE, "run without a full window table",
                   WINDOW_FILL | DATAPATH_IDLE | ADC_IN_RESET | RUNNING | WINDOW_VALID);
    link.reg_check(ADDR_FRAME_CYCLES, 32'h0, "run without a full window table");
    for (int b = 0; b < N_BANDS; b++) begin
      link.reg_check(band_address(b, BAND_FRAMES), 32'h0, "run without a full window table");
      link.reg_check(band_address(b, BAND_FRAME_END), 32'h0, "run without a full window table");
    end

    // the last block makes the table valid, and the data path starts from empty
    send_window_block(31);
    link.expect_nak(CMD_WINDOW_WRITE, NAK_BUSY, "WINDOW_WRITE while RUN");
    link.reg_write(ADDR_CONTROL, 32'h0);
    window_write(31);
    link.reg_check(ADDR_STATUS, FULL_TABLE | DATAPATH_IDLE, "full window table", WINDOW_FILL | DATAPATH_IDLE | RUNNING | WINDOW_VALID);
    link.reg_write(ADDR_CONTROL, 32'h1);
    link.reg_check(ADDR_STATUS, FULL_TABLE | RUNNING, "running", WINDOW_FILL | RUNNING | WINDOW_VALID);
    wait_first_frames(1000.0, "first frames");
    for (int b = 0; b < N_BANDS; b++) begin
      link.read_field(band_address(b, BAND_FRAME_END), 0, 16, frame_end);
      if (frame_end < 512)
        fail($sformatf("band %0d: first frame at FRAME_END %0d", b, frame_end));
    end

    // stop, then no frame while RUN is low
    adc_source = ADC_ZERO;
    link.reg_write(ADDR_CONTROL, 32'h0);
    wait_us(40.0);
    link.read_field(ADDR_FRAME_CYCLES, 16, 16, completed);
    wait_adc_edges(20000);
    link.reg_check(ADDR_FRAME_CYCLES, 32'(completed) << 16, "stopped", 32'hFFFF_0000);
    link.reg_check(ADDR_STATUS, DATAPATH_IDLE | WINDOW_VALID, "stopped", DATAPATH_IDLE | RUNNING | WINDOW_VALID);

    // the restart begins from empty histories and integrations
    link.reg_write(ADDR_CONTROL, 32'h1);
    wait_adc_edges(2000);
    for (int b = 0; b < N_BANDS; b++)
      link.reg_check(band_address(b, BAND_FRAMES), 32'h0, "restart");
    wait_adc_edges(50000);
    link.reg_check(ADDR_FRAME_CYCLES, 32'(completed) << 16, "restart before the histories are full", 32'hFFFF_0000);
    for (int b = 0; b < N_BANDS; b++)
      link.wait_field(band_address(b, BAND_FRAMES), 0, 16, 1, 400.0, "first frame after the restart");
    for (int b = 0; b < N_BANDS; b++) begin
      link.read_field(band_address(b, BAND_FRAME_END), 0, 16, frame_end);
      if (frame_end < 512)
        fail($sformatf("band %0d: first frame after the restart at FRAME_END %0d", b, frame_end));
      check_spectrum_zero(b, "first frame after the restart");
    end
    check_request_spacing(0, 2, 250.0, "frame requests after the restart");
  endtask

  // STATUS AT THE END OF BIST
  // The end of BIST must show BIST_DONE only once it has cleared RUN and the window table. A wrong
  // STATUS stands for one core cycle, so every repeat of BIST moves the reads across its end by
  // one more host cycle, and the reads are kept three deep so that they come at the link's rate.
  task automatic check_bist_end_status();
    localparam int REPEATS = 10;
    logic [31:0] status;
    real start;
    int pending;
    bit done;
    link.reg_write(ADDR_CONTROL, 32'h0);
    for (int shift = 0; shift < REPEATS; shift++) begin
      write_window_table();
      align_host();
      start = $realtime;
      link.send_bist_start();
      link.expect_packet(8'h85, 0, "BIST_START");
      link.reg_write(ADDR_CONTROL, 32'h1);
      #(start + 100000.0 + 20.0 * shift - $realtime);

      // reads up to the first with BIST_DONE, and the ones already sent
      pending = 0;
      done = 1'b0;
      while (!done || pending > 0) begin
        while (!done && pending < 3) begin
          link.send_reg_read(ADDR_STATUS);
          pending++;
        end
        link.expect_reg_read(ADDR_STATUS, status);
        pending--;
        if (!done && (status & BIST_DONE) != 0) begin
          done = 1'b1;
          if ((status & (WINDOW_VALID | WINDOW_FILL | RUNNING)) != 0)
            fail($sformatf("BIST repeat %0d: STATUS reads 0x%08h, BIST_DONE while WINDOW_VALID, the fill count or RUNNING are set",
                           shift, status));
        end
        if ($realtime - start > 400000.0)
          fatal("BIST did not end");
      end
      link.value[ADDR_CONTROL] = 32'h0;
      link.reg_check(ADDR_CONTROL, 32'h0, "RUN after BIST");
    end
  endtask

  // MEMORY BIST
  task automatic test_bist();
    real start;
    int frame_end;
    adc_source = ADC_NOISE;
    marker_on = 1'b1;
    power_up(1'b1);
    write_window_table();
    link.reg_write(ADDR_HOP, 32'd32);
    link.reg_write(ADDR_CONTROL, 32'h1);
    link.send_bist_start();
    link.expect_nak(CMD_BIST_START, NAK_BUSY, "BIST_START while RUN");
    link.wait_field(ADDR_FRAME_CYCLES, 16, 16, 4, 1000.0, "frames before BIST");

    // stop in mid-traffic and start at once
    link.send_reg_write(ADDR_CONTROL, 32'h0);
    link.send_bist_start();
    link.expect_packet(8'h81, 0, "stop");
    link.value[ADDR_CONTROL] = 32'h0;
    link.expect_packet(8'h85, 0, "BIST_START");
    link.poll_register(ADDR_STATUS, BIST_BUSY, BIST_BUSY, 50.0, "BIST busy");
    start = $realtime;
    $display("FIGURE bist_start_ns %0d", longint'(start));
    link.send_bist_start();
    link.expect_nak(CMD_BIST_START, NAK_BUSY, "BIST_START while BIST runs");
    link.reg_write(ADDR_CONTROL, 32'h1);
    link.reg_check(ADDR_STATUS, BIST_BUSY, "during BIST", BIST_BUSY | RUNNING);
    link.poll_register(ADDR_STATUS, BIST_BUSY | BIST_DONE | BIST_PASS, BIST_DONE | BIST_PASS, 400.0, "BIST end");
    $display("FIGURE bist_end_ns %0d", longint'($realtime));
    note($sformatf("BIST took about %0.0f core cycles", ($realtime - start) / core_period));
    link.value[ADDR_CONTROL] = 32'h0;
    link.reg_check(ADDR_STATUS, BIST_DONE | BIST_PASS, "after BIST",
                   WINDOW_FILL | RUNNING | BIST_PASS | BIST_DONE | BIST_BUSY | WINDOW_VALID);
    link.reg_check(ADDR_BIST_RESULT, (32'h1 << N_MEMORIES) - 1, "after BIST");
    for (int i = 0; i < N_MEMORIES; i++)
      link.reg_check(byte_t'(ADDR_BIST_FAIL + i), 32'h0, "after BIST");
    link.check_rw_registers("after BIST");

    // clean restart on a silent input
    adc_source = ADC_ZERO;
    write_window_table();
    link.reg_write(ADDR_CONTROL, 32'h1);
    for (int b = 0; b < N_BANDS; b++)
      link.reg_check(band_address(b, BAND_FRAMES), 32'h0, "restart after BIST");
    for (int b = 0; b < N_BANDS; b++)
      link.wait_field(band_address(b, BAND_FRAMES), 0, 16, 1, 1000.0, "first frame after BIST");
    for (int b = 0; b < N_BANDS; b++) begin
      link.read_field(band_address(b, BAND_FRAME_END), 0, 16, frame_end);
      if (frame_end < 512)
        fail($sformatf("band %0d: first frame after BIST at FRAME_END %0d", b, frame_end));
      check_spectrum_zero(b, "first frame after BIST");
    end

    check_bist_end_status();
  endtask

  // SPECTRUM READS DURING PASSES
  // The bench cannot see a pass, so it times them. The first passes of bands 0 and 1 end when
  // their FRAME_END appears, and frames then follow one another at a fixed spacing. Each later
  // read is placed inside a pass of its band.
  task automatic read_in_pass(real first_pass_end, real spacing, int band, int cycles_before_end, int first, string what);
    real target;
    target = first_pass_end + band * spacing - cycles_before_end * core_period;
    while (target < $realtime + 100.0 * core_period)
      target += N_BANDS * spacing;
    #(target - $realtime);
    check_spectrum(band, first, 128, what);
  endtask

  task automatic test_spectrum_read();
    int frame_end;
    int waited;
    int end_0;
    int end_1;
    real time_0;
    real time_1;
    real spacing;
    load_stream("workload");
    power_up(1'b0);
    write_window_table();
    configure_for_stream();
    link.reg_write(ADDR_HOP, 32'd24);
    link.reg_write(ADDR_FIT_CONFIG, 32'h71F);
    link.reg_write(ADDR_CONTROL, 32'h1);
    start_stream("workload");
    while (stream_index < 128 * 511 + 1023)
      #100.0;

    // find the end of the first passes of bands 0 and 1
    end_0 = 0;
    end_1 = 0;
    time_0 = 0.0;
    time_1 = 0.0;
    while (end_1 == 0 && !stream_done) begin
      link.send_reg_read(band_address(0, BAND_FRAME_END));
      link.send_reg_read(band_address(1, BAND_FRAME_END));
      link.read_field_response(band_address(0, BAND_FRAME_END), 0, 16, frame_end);
      if (end_0 == 0 && frame_end != 0) begin
        end_0 = frame_end;
        time_0 = $realtime;
      end
      link.read_field_response(band_address(1, BAND_FRAME_END), 0, 16, frame_end);
      if (end_1 == 0 && frame_end != 0) begin
        end_1 = frame_end;
        time_1 = $realtime;
      end
    end
    spacing = time_1 - time_0;
    note($sformatf("first passes end %0.0f core cycles apart", spacing / core_period));
    if (end_0 == 0 || spacing < 1000.0 * core_period || spacing > 4000.0 * core_period)
      fail("the first passes of bands 0 and 1 were not found");
    else begin
      // reads early in, in the middle of and late in a pass, with the fitter on the same band
      waited = 0;
      read_in_pass(time_0, spacing, N_BANDS - 1, 480, 0, "read early in a pass");
      waited += spectrum_waited;
      read_in_pass(time_0, spacing, 0, 360, 448, "read in the middle of a pass");
      waited += spectrum_waited;
      read_in_pass(time_0, spacing, 1, 240, 256, "read late in a pass");
      waited += spectrum_waited;
      if (waited == 0)
        fail("no read met a pass of its band");
    end
    wait_stream_done(1500.0);
    wait_idle("after the stream");
    for (int b = 0; b < N_BANDS; b++)
      check_spectrum(b, 0, 512, "after the stream");

    // a link reset in the middle of a read ends the freeze of that band
    resume_noise();
    link.read_field(band_address(1, BAND_FRAME_END), 0, 16, frame_end);
    link.send_spectrum_read(1, 0, 512);
    link.wait_received(link.received + 400);
    pulse_reset(1'b0, 200.0, 1'b1, ADDR_ID);
    link.expect_reset_status(8'h02, "host_rst_n during a spectrum read");
    link.expect_packet(8'h82, 5, "REG_READ after host_rst_n");
    link.wait_field(band_address(1, BAND_FRAME_END), 0, 16, frame_end + 1, 200.0, "band 1 after a link reset during its read");
  endtask

  // REVOLUTION MARKER
  // Every REV_PERIOD read during a disturbance must be one of the clean values.
  task automatic watch_marker(bit lost, logic [31:0] low, logic [31:0] high, real limit_us, string what);
    logic [31:0] status;
    logic [31:0] period;
    real start;
    start = $realtime;
    forever begin
      link.send_reg_read(ADDR_STATUS);
      link.send_reg_read(ADDR_REV_PERIOD);
      link.expect_reg_read(ADDR_STATUS, status);
      link.expect_reg_read(ADDR_REV_PERIOD, period);
      if (period < low || period > high)
        fail($sformatf("%s: REV_PERIOD reads 0x%06h, expected 0x%06h to 0x%06h", what, period, low, high));
      if (((status & MARKER_LOST) != 0) == lost)
        return;
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: MARKER_LOST stayed %0d", what, !lost));
        return;
      end
      wait_us(1.0);
    end
  endtask

  // TIMER SETTINGS IN A RUNNING WINDOW
  // The window is shortened from 64 to 4 intervals soon after a clean window has closed, so the
  // window in progress is already longer than the new one. A wrong period stands for only a few
  // intervals before the timer loses it, so the reads follow one another without a pause.
  task automatic check_window_shortened();
    localparam int INTERVAL = 24;
    localparam logic [31:0] PERIOD = 32'(INTERVAL) << 8;
    logic [31:0] period;
    logic [31:0] wrong;
    real start;
    link.reg_write(ADDR_REV_CONFIG, 32'h0806);
    marker_period_a = INTERVAL;
    marker_period_b = INTERVAL;
    watch_marker(1'b1, PERIOD, 32'd290 << 8, 10.0, "marker period of 24 samples");
    watch_marker(1'b0, PERIOD, 32'd290 << 8, 100.0, "lock on 64 intervals");
    link.reg_check(ADDR_REV_PERIOD, PERIOD, "lock on 64 intervals");
    wait_us(2.0);
    link.reg_write(ADDR_REV_CONFIG, 32'h0802);

    // 256 intervals and more after the write
    start = $realtime;
    wrong = 32'h0;
    while ($realtime - start < 80000.0 && wrong == 32'h0) begin
      link.send_reg_read(ADDR_REV_PERIOD);
      link.send_reg_read(ADDR_REV_PERIOD);
      for (int i = 0; i < 2; i++) begin
        link.expect_reg_read(ADDR_REV_PERIOD, period);
        if (period !== PERIOD && wrong == 32'h0)
          wrong = period;
      end
    end
    if (wrong != 32'h0)
      fail($sformatf("window shortened from 64 to 4 intervals: REV_PERIOD reads 0x%06h, every clean window gives 0x%06h",
                     wrong, PERIOD));
    wait_us(5.0);
    watch_marker(1'b0, PERIOD, PERIOD, 20.0, "lock on 4 intervals");
    check_rev_period(PERIOD, "lock on 4 intervals");
  endtask

  // The ADC reset falls while the increments of a window that has just closed are formed. One
  // interval in two is 60 samples longer, so a stale increment belongs to the other period. The
  // window length is changed during a gap, where the timer holds no window.
  task automatic check_increments_across_gap();
    logic [31:0] period;
    logic [31:0] increment;
    align_host();
    adc_rst_n = 1'b0;
    link.reg_write(ADDR_REV_CONFIG, 32'hFF00);
    marker_period_a = 200;
    marker_period_b = 260;
    wait_us(6.0);
    @(negedge adc_clk);
    #1.0;
    adc_rst_n = 1'b1;
    for (int delay = 20; delay <= 40; delay += 20) begin
      watch_marker(1'b0, 32'd24 << 8, 32'd270 << 8, 20.0, "lock before the ADC reset");
      wait_us(6.0);
      @(posedge rev_marker);
      wait_adc_edges(delay);
      adc_rst_n = 1'b0;
      wait_us(3.0);
      link.reg_read(ADDR_REV_PERIOD, period);
      if (period != 32'd200 << 8 && period != 32'd260 << 8)
        fail($sformatf("ADC reset %0d samples after a marker: REV_PERIOD reads 0x%06h", delay, period));
      for (int b = 0; b < N_BANDS; b++) begin
        link.reg_read(band_address(b, BAND_BASE_INC), increment);
        if (increment !== base_increment(int'(link.value[band_address(b, BAND_HARMONIC)]), period))
          fail($sformatf("ADC reset %0d samples after a marker: band %0d BASE_INC 0x%08h is not that of REV_PERIOD 0x%06h (0x%08h)",
                         delay, b, increment, period, base_increment(int'(link.value[band_address(b, BAND_HARMONIC)]), period)));
      end
      @(negedge adc_clk);
      #1.0;
      adc_rst_n = 1'b1;
    end
  endtask

  task automatic test_marker();
    localparam logic [31:0] PERIOD_MIXED = (32'd2404 << 8) >> 3;
    localparam logic [31:0] PERIOD_302 = 32'd302 << 8;
    localparam logic [31:0] PERIOD_290 = 32'd290 << 8;
    adc_source = ADC_NOISE;
    marker_on = 1'b1;
    marker_period_a = 300;
    marker_period_b = 301;
    power_up(1'b1);
    write_window_table();
    link.reg_write(ADDR_REV_CONFIG, 32'h0403);
    for (int b = 0; b < N_BANDS; b++)
      link.reg_write(band_address(b, BAND_HARMONIC), 32'hFF - 32'h5A * b);
    link.reg_write(ADDR_CONTROL, 32'h1);
    watch_marker(1'b0, 32'h0, PERIOD_MIXED, 100.0, "first lock");
    check_rev_period(PERIOD_MIXED, "first lock");

    // a glitch between two markers
    marker_glitch_request = 1'b1;
    watch_marker(1'b1, PERIOD_MIXED, PERIOD_MIXED, 10.0, "glitch");
    watch_marker(1'b0, PERIOD_MIXED, PERIOD_MIXED, 100.0, "lock after the glitch");

    // one marker missing
    marker_skip_request = 1'b1;
    watch_marker(1'b1, PERIOD_MIXED, PERIOD_MIXED, 10.0, "missing marker");
    watch_marker(1'b0, PERIOD_MIXED, PERIOD_MIXED, 100.0, "lock after the missing marker");

    // an ADC reset inside a timing window must not shorten the next window
    wait_us(12.0);
    align_host();
    adc_rst_n = 1'b0;
    link.reg_check(ADDR_STATUS, ADC_IN_RESET | MARKER_LOST, "adc_rst_n in a timing window", ADC_IN_RESET | MARKER_LOST | RUNNING);
    wait_us(4.0);
    @(negedge adc_clk);
    #1.0;
    adc_rst_n = 1'b1;
    watch_marker(1'b0, PERIOD_MIXED, PERIOD_MIXED, 100.0, "lock after adc_rst_n");
    check_rev_period(PERIOD_MIXED, "lock after adc_rst_n");

    // a change within the tolerance is followed without losing the lock
    marker_period_a = 302;
    marker_period_b = 302;
    wait_us(2.0);
    for (int i = 0; i < 60; i++) begin
      watch_marker(1'b0, PERIOD_MIXED, PERIOD_302, 1.0, "period change within the tolerance");
      wait_us(1.0);
    end
    check_rev_period(PERIOD_302, "period change within the tolerance");

    // a change beyond the tolerance must be acquired again
    marker_period_a = 290;
    marker_period_b = 290;
    watch_marker(1'b1, PERIOD_302, PERIOD_302, 10.0, "period change");
    watch_marker(1'b0, PERIOD_290, PERIOD_302, 100.0, "lock after the period change");
    check_rev_period(PERIOD_290, "lock after the period change");

    check_window_shortened();
    check_increments_across_gap();
  endtask

  // DYNAMIC RANGE
  logic [31:0] expected_fit [0:EXPECTED_WORDS-1];

  task automatic run_stream_exact(string name);
    load_stream(name);
    power_up(1'b0);
    write_window_table();
    configure_for_stream();
    link.reg_write(ADDR_HOP, 32'd32);
    link.reg_write(ADDR_CONTROL, 32'h1);
    start_stream(name);
    wait_stream_done(1500.0);
    wait_idle("after the stream");
    for (int b = 0; b < N_BANDS; b++) begin
      check_spectrum(b, 0, 512, $sformatf("%s after the stream", name));
      for (int bin = 0; bin < 512; bin++)
        if (spectrum[bin] == 32'hFFFF_FFFF) begin
          fail($sformatf("%s: band %0d bin %0d saturated", name, b, bin));
          break;
        end
    end
    check_stream_period(name);
  endtask

  // The last fit of every band, after the stream, is the model's fit of the last frame.
  task automatic check_last_fits(string what);
    int frame_end;
    for (int b = 0; b < N_BANDS; b++) begin
      link.read_field(band_address(b, BAND_FRAME_END), 0, 16, frame_end);
      if (!entry_exists(frame_end)) begin
        fail($sformatf("%s: band %0d FRAME_END %0d has no model entry", what, b, frame_end));
        continue;
      end
      link.reg_check(band_address(b, BAND_FIT_STATUS), 32'h1, what, 32'h3);
      link.reg_check(band_address(b, BAND_TUNE), expected_fit[((b * fe_count) + frame_end - fe_min) * 2], what);
      link.reg_check(band_address(b, BAND_CENTROIDS), expected_fit[((b * fe_count) + frame_end - fe_min) * 2 + 1], what);
    end
  endtask

  // The tone stream comes with pauses of adc_clk, which are not a gap, so its spectra must not
  // change. Each pause moves a band's next FIR input against the tap reads of the output before it.
  task automatic test_dynamic();
    $readmemh("tb/vectors/sideband_fit.hex", expected_fit);
    run_stream_exact("sideband");
    check_last_fits("sideband");
    pause_step = 7;
    run_stream_exact("tone");
    pause_step = 0;
  endtask

  // PACKET HANDLING
  int crc_errors = 0;
  int framing_errors = 0;

  task automatic check_link_errors(string what);
    link.reg_check(ADDR_LINK_ERRORS, {8'h0, 8'(link.naks), 8'(framing_errors), 8'(crc_errors)}, what);
  endtask

  task automatic test_packets();
    byte_t payload[$];
    byte_t body[$];
    logic [31:0] data;
    logic [31:0] value;
    int cut;
    adc_source = ADC_ZERO;
    power_up(1'b1);
    check_link_errors("after reset");

    // bytes outside a packet are ignored
    payload = {8'h01, 8'h05, 8'h00, 8'h03, 8'h11, 8'h00, 8'h00, 8'h00, 8'h5E};
    link.send_raw(payload);
    link.reg_check(ADDR_HOP, 32'd128, "stray bytes");

    // CRC errors give no response
    payload = {ADDR_HOP, 8'd50, 8'h00, 8'h00, 8'h00};
    link.send_packet(CMD_REG_WRITE, payload, 8'h10);
    crc_errors++;
    link.reg_check(ADDR_HOP, 32'd128, "REG_WRITE with a bad CRC");
    check_link_errors("one CRC error");
    payload = {ADDR_HOP};
    link.send_packet(CMD_REG_READ, payload, 8'h80);
    crc_errors++;
    link.reg_check(ADDR_HOP, 32'd128, "REG_READ with a bad CRC");
    check_link_errors("CRC errors");

    // a bad escape abandons the packet
    payload = {8'h7E, 8'h01, 8'h05, 8'h00, 8'h03, 8'h7D, 8'h11, 8'h00, 8'h00, 8'h00};
    link.send_raw(payload);
    framing_errors++;
    link.reg_check(ADDR_HOP, 32'd128, "bad escape");
    check_link_errors("bad escape");

    // a long pause between packets is no error
    wait_core_cycles(IDLE_TIMEOUT_CYCLES + 1500);
    check_link_errors("pause between packets");

    // a start byte inside a packet starts a new one
    payload = {8'h7E, 8'h01, 8'h05, 8'h00, 8'h03};
    link.send_raw(payload);
    link.reg_write(ADDR_HOP, 32'd60);
    link.reg_check(ADDR_HOP, 32'd60, "start byte inside a packet");

    // a pause below the idle timeout keeps the packet
    link.send_reg_write(ADDR_HOP, 32'd61);
    cut = 5;
    body.delete();
    while (link.out.size() > cut)
      body.push_front(link.out.pop_back());
    link.wait_sent();
    wait_core_cycles(IDLE_TIMEOUT_CYCLES - 1000);
    link.send_raw(body);
    link.expect_packet(8'h81, 0, "REG_WRITE with a pause below the timeout");
    link.value[ADDR_HOP] = 32'd61;
    link.reg_check(ADDR_HOP, 32'd61, "pause below the timeout");

    // a pause beyond it abandons the packet, and its tail is ignored
    link.send_reg_write(ADDR_HOP, 32'd62);
    body.delete();
    while (link.out.size() > cut)
      body.push_front(link.out.pop_back());
    link.wait_sent();
    wait_core_cycles(IDLE_TIMEOUT_CYCLES + 1500);
    link.send_raw(body);
    framing_errors++;
    link.reg_check(ADDR_HOP, 32'd61, "truncated packet");
    check_link_errors("idle timeout");

    // unknown commands and wrong lengths
    payload = {8'h00};
    link.send_packet(8'h09, payload);
    link.expect_nak(8'h09, NAK_UNKNOWN, "unknown command");
    check_link_errors("one NAK");
    payload = {8'h00};
    link.send_packet(8'h83, payload);
    link.expect_nak(8'h83, NAK_UNKNOWN, "response code as a command");
    payload = {ADDR_HOP, 8'h00};
    link.send_packet(CMD_REG_READ, payload);
    link.expect_nak(CMD_REG_READ, NAK_LENGTH, "REG_READ too long");
    payload = {ADDR_HOP, 8'h01, 8'h00, 8'h00};
    link.send_packet(CMD_REG_WRITE, payload);
    link.expect_nak(CMD_REG_WRITE, NAK_LENGTH, "REG_WRITE too short");
    payload = {8'h00};
    link.send_packet(CMD_BIST_START, payload);
    link.expect_nak(CMD_BIST_START, NAK_LENGTH, "BIST_START with a payload");
    payload = {8'h00, 8'h00, 8'h00};
    link.send_packet(CMD_WINDOW_WRITE, payload);
    link.expect_nak(CMD_WINDOW_WRITE, NAK_LENGTH, "WINDOW_WRITE too short");
    link.send_spectrum_read(N_BANDS, 0, 4);
    link.expect_nak(CMD_SPECTRUM_READ, NAK_LENGTH, "SPECTRUM_READ of a band that does not exist");
    link.send_spectrum_read(0, 0, 0);
    link.expect_nak(CMD_SPECTRUM_READ, NAK_LENGTH, "SPECTRUM_READ of 0 bins");
    link.send_spectrum_read(0, 0, 513);
    link.expect_nak(CMD_SPECTRUM_READ, NAK_LENGTH, "SPECTRUM_READ of 513 bins");
    link.send_reg_write(ADDR_ID, 32'h0);
    link.expect_nak(CMD_REG_WRITE, NAK_ADDRESS, "REG_WRITE to ID");
    link.send_reg_write(ADDR_STATUS, 32'h0);
    link.expect_nak(CMD_REG_WRITE, NAK_ADDRESS, "REG_WRITE to STATUS");
    link.send_reg_write(band_address(0, BAND_TUNE), 32'h0);
    link.expect_nak(CMD_REG_WRITE, NAK_ADDRESS, "REG_WRITE to TUNE");
    link.send_reg_write(8'h0D, 32'h0);
    link.expect_nak(CMD_REG_WRITE, NAK_ADDRESS, "REG_WRITE to an undefined address");
    link.send_reg_write(band_address(N_BANDS, BAND_HARMONIC), 32'h0);
    link.expect_nak(CMD_REG_WRITE, NAK_ADDRESS, "REG_WRITE to a band that does not exist");
    check_link_errors("NAKs");

    // unlisted bits read 0
    for (int i = 0; i < 256; i++)
      if (link.rw[i] && i != ADDR_CONTROL)
        link.reg_write(byte_t'(i), 32'hFFFF_FFFF);
    link.check_rw_registers("all ones written");
    link.reg_write(ADDR_CONTROL, 32'hFFFF_FFFC);
    link.reg_check(ADDR_CONTROL, 32'h0, "CONTROL with unlisted bits");

    // escaped bytes in both directions, including a CRC that needs escaping
    link.reg_write(ADDR_FIT_FRAMES, 32'h7E7D);
    link.reg_write(band_address(0, BAND_HARMONIC), 32'h7E);
    link.reg_write(band_address(1, BAND_HARMONIC), 32'h7D);
    value = 32'h0;
    for (int v = 0; v < 65536; v++) begin
      body = {CMD_REG_WRITE, 8'h05, 8'h00, ADDR_FIT_FRAMES, 8'(v), 8'(v >> 8), 8'h00, 8'h00};
      if (link.crc8(body) == START_BYTE) begin
        value = 32'(v);
        break;
      end
    end
    link.reg_write(ADDR_FIT_FRAMES, value);
    link.check_rw_registers("escaped values");

    // spectrum reads of changing length and start, each answered with its own words
    for (int i = 0; i < 6; i++) begin
      link.send_spectrum_read(i % N_BANDS, 97 * i, 1 + 61 * (5 - i));
      expect_spectrum(i % N_BANDS, 97 * i, 1 + 61 * (5 - i));
    end

    // a command during a long response, then a burst that fills the receive FIFO
    link.send_spectrum_read(0, 0, 512);
    link.send_reg_read(ADDR_HOP);
    link.expect_packet(8'h83, 3 + 4 * 512, "SPECTRUM_READ");
    link.expect_reg_read(ADDR_HOP, data);
    if (data !== link.value[ADDR_HOP])
      fail("REG_READ after a long response");
    link.ready_seen_low = 1'b0;
    for (int i = 0; i < 40; i++)
      link.send_reg_read(byte_t'(i % 12));
    for (int i = 0; i < 40; i++) begin
      link.expect_reg_read(byte_t'(i % 12), data);
      if (link.rw[i % 12] && data !== link.value[i % 12])
        fail($sformatf("burst read %0d: register 0x%02h reads 0x%08h", i, i % 12, data));
    end
    note($sformatf("host_rx_ready fell during the burst: %0d", link.ready_seen_low));

    // busy refusals
    link.reg_write(ADDR_CONTROL, 32'h1);
    send_window_block(0);
    link.expect_nak(CMD_WINDOW_WRITE, NAK_BUSY, "WINDOW_WRITE while RUN");
    link.send_bist_start();
    link.expect_nak(CMD_BIST_START, NAK_BUSY, "BIST_START while RUN");
    link.reg_write(ADDR_CONTROL, 32'h0);
    check_link_errors("after the refusals");

    // the CRC error count saturates, and a write clears the register
    for (int i = 0; i < 260; i++) begin
      payload = {ADDR_ID};
      link.send_packet(CMD_REG_READ, payload, 8'h01);
    end
    crc_errors = 255;
    check_link_errors("saturated CRC errors");
    link.reg_write(ADDR_LINK_ERRORS, 32'h0);
    crc_errors = 0;
    framing_errors = 0;
    link.naks = 0;
    check_link_errors("after clearing");
    link.reg_write(ADDR_FRAME_CYCLES, 32'h0);
    link.reg_write(band_address(0, BAND_OVERRUNS), 32'h0);
    link.expect_quiet(10.0, "end of the packet test");
  endtask

  // STOP DURING A POWER PASS
  // Frames of band 0 end exactly HOP x 128 ADC periods apart, so the end of the next one is known
  // from the last. CONTROL is cleared so that the write lands inside that frame's power pass, and
  // the frozen accumulator must then hold one whole state in every bin: the last integration, or
  // the new frame.
  localparam int STOP_BEFORE_END_CYCLES = 200;
  localparam int STOP_LEAD_CYCLES = 40;   // REG_WRITE latency, less the answer of the read that saw the change

  logic [31:0] spectrum_kept [0:511];

  task automatic check_stop_in_pass(int hop, string what);
    int frame_end;
    int last_end;
    int changes;
    int kept;
    real change_time;
    real target;
    real start;
    link.reg_write(ADDR_FIT_FRAMES, 32'd1);
    link.reg_write(ADDR_POWER_SHIFT, 32'd14);
    link.reg_write(ADDR_HOP, 32'(hop));

    // time the end of a frame
    link.read_field(band_address(0, BAND_FRAME_END), 0, 16, last_end);
    changes = 0;
    change_time = 0.0;
    start = $realtime;
    while (changes < 2) begin
      link.read_field(band_address(0, BAND_FRAME_END), 0, 16, frame_end);
      if (frame_end != last_end) begin
        changes++;
        last_end = frame_end;
        change_time = $realtime;
      end
      if ($realtime - start > 400.0 * 1000.0)
        fatal($sformatf("%s: band 0 FRAME_END stays %0d", what, frame_end));
    end

    // the last integration, then a stop late in the next pass
    link.send_spectrum_read(0, 0, 512);
    expect_spectrum(0, 0, 512);
    for (int bin = 0; bin < 512; bin++)
      spectrum_kept[bin] = spectrum[bin];
    target = change_time + hop * 128 * 10.0 - (STOP_BEFORE_END_CYCLES + STOP_LEAD_CYCLES) * core_period;
    if (target < $realtime)
      fatal($sformatf("%s: the spectrum read ended after the planned stop", what));
    #(target - $realtime);
    link.reg_write(ADDR_CONTROL, 32'h0);
    wait_core_cycles(2000);
    link.send_spectrum_read(0, 0, 512);
    expect_spectrum(0, 0, 512);
    kept = 0;
    for (int bin = 0; bin < 512; bin++)
      kept += spectrum[bin] == spectrum_kept[bin];
    note($sformatf("%s: %0d of 512 bins keep the integration at FRAME_END %0d", what, kept, last_end));
    if (kept != 512 && kept > 8)     // a few bins of a new frame can equal the old ones by chance
      fail($sformatf("%s: band 0 holds %0d bins of the last integration and %0d of a later frame, not one consistent integration",
                     what, kept, 512 - kept));
  endtask

  // RESTART DURING AN ADDING PASS
  // With FIT_FRAMES 0 every frame after the first of an integration is added, so no bin of the
  // band can fall. RUN is cleared inside the pass of the second frame after a restart and set
  // again before the pass ends. The pass must still add its frame to every bin, and it must count
  // toward no integration, so FRAMES and FRAME_END stay 0 until the histories refill.
  localparam int RESTART_BEFORE_END_CYCLES = 400;
  localparam real REFILL_US = 600.0;   // 512 history samples take 655 us

  logic [31:0] spectrum_before [0:511];

  task automatic check_restart_in_pass(int hop, string what);
    int frame_end;
    int grown;
    int fallen;
    logic [31:0] frames;
    real change_time;
    real target;
    real start;
    link.reg_write(ADDR_FIT_FRAMES, 32'd0);
    link.reg_write(ADDR_POWER_SHIFT, 32'd14);
    link.reg_write(ADDR_HOP, 32'(hop));
    link.reg_write(ADDR_CONTROL, 32'h1);

    // end of the first frame
    wait_us(REFILL_US);
    frame_end = 0;
    start = $realtime;
    while (frame_end == 0) begin
      link.read_field(band_address(0, BAND_FRAME_END), 0, 16, frame_end);
      if ($realtime - start > 300.0 * 1000.0)
        fatal($sformatf("%s: no frame of band 0 after the restart", what));
    end
    change_time = $realtime;
    link.send_spectrum_read(0, 0, 512);
    expect_spectrum(0, 0, 512);
    for (int bin = 0; bin < 512; bin++)
      spectrum_before[bin] = spectrum[bin];

    // stop and start again inside the next pass
    target = change_time + hop * 128 * 10.0 - (RESTART_BEFORE_END_CYCLES + STOP_LEAD_CYCLES) * core_period;
    if (target < $realtime)
      fatal($sformatf("%s: the spectrum read ended after the planned stop", what));
    #(target - $realtime);
    link.send_reg_write(ADDR_CONTROL, 32'h0);
    link.send_reg_write(ADDR_CONTROL, 32'h1);
    link.expect_packet(8'h81, 0, "REG_WRITE CONTROL");
    link.expect_packet(8'h81, 0, "REG_WRITE CONTROL");
    wait_core_cycles(2000);

    link.reg_read(band_address(0, BAND_FRAMES), frames);
    link.read_field(band_address(0, BAND_FRAME_END), 0, 16, frame_end);
    if (frames != 0 || frame_end != 0)
      fail($sformatf("%s: band 0 reads FRAMES 0x%08h and FRAME_END %0d after a restart inside its pass", what, frames, frame_end));
    link.send_spectrum_read(0, 0, 512);
    expect_spectrum(0, 0, 512);
    grown = 0;
    fallen = 0;
    for (int bin = 0; bin < 512; bin++) begin
      grown += spectrum[bin] > spectrum_before[bin];
      fallen += spectrum[bin] < spectrum_before[bin];
    end
    note($sformatf("%s: %0d of 512 bins grew and %0d fell", what, grown, fallen));
    if (fallen != 0)
      fail($sformatf("%s: %0d bins of band 0 fell, so the pass did not add its frame to every bin", what, fallen));
    if (grown == 0)
      fail($sformatf("%s: no bin of band 0 grew, so the stop met no pass", what));
  endtask

  // SCHEDULER OVERRUNS
  task automatic test_overrun();
    int overruns;
    int frames;
    int requests;
    longint start_samples;
    longint samples;
    int start_frames [N_BANDS];
    adc_source = ADC_NOISE;
    marker_on = 1'b1;
    power_up(1'b1);
    write_window_table();
    link.reg_write(ADDR_FIT_FRAMES, 32'hFFFF);
    link.reg_write(ADDR_CONTROL, 32'h1);
    wait_first_frames(1000.0, "first frames");

    // at the default hop the engine keeps up
    wait_us(180.0);
    for (int b = 0; b < N_BANDS; b++) begin
      link.reg_check(band_address(b, BAND_OVERRUNS), 32'h0, "hop 128");
      link.read_field(band_address(b, BAND_FRAMES), 0, 16, frames);
      if (frames < 2)
        fail($sformatf("band %0d: %0d frames at hop 128", b, frames));
    end

    // at hop 8 most requests find the previous one waiting
    for (int b = 0; b < N_BANDS; b++)
      link.read_field(band_address(b, BAND_FRAMES), 0, 16, start_frames[b]);
    start_samples = adc_samples;
    link.reg_write(ADDR_HOP, 32'd8);
    wait_us(150.0);
    link.reg_write(ADDR_HOP, 32'd128);
    samples = adc_samples - start_samples;
    requests = int'(samples / (128 * 8));
    for (int b = 0; b < N_BANDS; b++) begin
      link.read_field(band_address(b, BAND_OVERRUNS), 0, 16, overruns);
      link.read_field(band_address(b, BAND_FRAMES), 0, 16, frames);
      frames = frames - start_frames[b];
      note($sformatf("band %0d: %0d frames and %0d overruns for about %0d requests", b, frames, overruns, requests));
      if (overruns == 0)
        fail($sformatf("band %0d counts no overrun at hop 8", b));
      if (frames + overruns < requests - 3 || frames + overruns > requests + 3)
        fail($sformatf("band %0d: %0d frames and %0d overruns do not add up to about %0d requests", b, frames, overruns, requests));
    end

    // a write clears the count
    wait_us(40.0);
    for (int b = 0; b < N_BANDS; b++) begin
      link.reg_write(band_address(b, BAND_OVERRUNS), 32'h0);
      link.reg_check(band_address(b, BAND_OVERRUNS), 32'h0, "cleared");
    end
    check_stop_in_pass(64, "stop during a power pass");
  check_restart_in_pass(64, "restart during an adding pass");
  endtask

  // IDENTICAL BANDS
  // With one harmonic for every band and the trim loop off, every band computes the same history,
  // so frames with one FRAME_END must give the same power in every bin, whichever band they
  // belong to. The window table is flat, because the Hann table weights s[0] by 1/65536 and the
  // loader rounds it away.
  localparam int SAME_BINS = 64;
  localparam int SAME_READS = 8;

  int          same_band [SAME_READS];
  int          same_end [SAME_READS];
  logic [31:0] same_power [SAME_READS][SAME_BINS];
  int          same_count = 0;
  int          same_pairs = 0;

  // Reads the first bins of a band with FRAME_END before and after, and compares them with every
  // earlier read of the same FRAME_END.
  task automatic read_same_window(int band, string what);
    int end_before;
    int end_after;
    link.send_reg_read(band_address(band, BAND_FRAME_END));
    link.send_spectrum_read(band, 0, SAME_BINS);
    link.send_reg_read(band_address(band, BAND_FRAME_END));
    link.read_field_response(band_address(band, BAND_FRAME_END), 0, 16, end_before);
    expect_spectrum(band, 0, SAME_BINS);
    link.read_field_response(band_address(band, BAND_FRAME_END), 0, 16, end_after);
    note($sformatf("%s: band %0d FRAME_END %0d/%0d", what, band, end_before, end_after));
    if (end_before != end_after || same_count == SAME_READS)
      return;
    same_band[same_count] = band;
    same_end[same_count] = end_after;
    for (int bin = 0; bin < SAME_BINS; bin++)
      same_power[same_count][bin] = spectrum[bin];
    for (int i = 0; i < same_count; i++)
      if (same_end[i] == end_after) begin
        same_pairs++;
        for (int bin = 0; bin < SAME_BINS; bin++)
          if (same_power[i][bin] !== spectrum[bin]) begin
            fail($sformatf("%s: FRAME_END %0d gives bin %0d 0x%08h in band %0d and 0x%08h in band %0d, so one frame does not hold the window that it names",
                           what, end_after, bin, same_power[i][bin], same_band[i], spectrum[bin], band));
            break;
          end
      end
    same_count++;
  endtask

  // A fit multiplies delta by REV_PERIOD, so TUNE must be the product with the period before or
  // the period after a window that closes meanwhile.
  task automatic check_tune_product(int band, logic [31:0] period_before, string what);
    logic [31:0] tune;
    logic [31:0] centroids;
    logic [31:0] period_after;
    logic [15:0] delta;
    logic [15:0] tune_before;
    logic [15:0] tune_after;
    link.reg_read(band_address(band, BAND_TUNE), tune);
    link.reg_read(band_address(band, BAND_CENTROIDS), centroids);
    link.reg_read(ADDR_REV_PERIOD, period_after);
    delta = centroids[31:16] - centroids[15:0];
    tune_before = 16'((longint'(delta) * longint'(period_before)) >> 16);
    tune_after = 16'((longint'(delta) * longint'(period_after)) >> 16);
    note($sformatf("%s: band %0d TUNE 0x%05h, delta %0d, REV_PERIOD 0x%06h then 0x%06h", what, band, tune, delta,
                   period_before, period_after));
    if (period_before == period_after)
      fail($sformatf("%s: REV_PERIOD stayed 0x%06h", what, period_after));
    if (!tune[16] || (tune[15:0] != tune_before && tune[15:0] != tune_after))
      fail($sformatf("%s: band %0d TUNE 0x%05h for delta %0d, expected 0x1%04h with REV_PERIOD 0x%06h or 0x1%04h with 0x%06h",
                     what, band, tune, delta, tune_before, period_before, tune_after, period_after));
  endtask

  // Both bands load the window of history sample 512 while the ADC clock pauses. The pause ends
  // so that band 1 writes sample 513 in the cycle after its own load start, which follows band
  // 0's load and transform. The clock then stops, and both bands load sample 513 as well. Later
  // times are counted from the stop and follow the engine's load, transform and pass lengths.
  // The marker phase leaves 147 samples since the last marker edge at the stop, so the edge let
  // out during band 1's last fit closes a window of 150 samples against the published 300.
  localparam int WRITE_PAUSE_PERIODS = 2359;
  localparam int READ_START_CYCLES = 3700;     // band 1 pass of sample 512 over, band 0 pass of 513 not begun
  localparam int MARKER_CYCLES = 9485;         // the edge reaches the timer in step 7 of the tune product
  localparam int MARKER_PHASE = 169;

  task automatic check_identical_bands();
    logic [31:0] increment;
    logic [31:0] period;
    real stop_time;
    link.reg_write(ADDR_LOOP_GAINS, 32'h0804);
    for (int b = 0; b < N_BANDS; b++)
      link.reg_write(band_address(b, BAND_HARMONIC), 32'd1);
    link.reg_read(band_address(0, BAND_BASE_INC), increment);
    for (int b = 1; b < N_BANDS; b++)
      link.poll_register(band_address(b, BAND_BASE_INC), 32'hFFFF_FFFF, increment, 100.0, "one harmonic for every band");
    link.reg_write(ADDR_CONTROL, 32'h0);
    link.reg_write(ADDR_REV_CONFIG, 32'hFF00);
    for (int i = 0; i < 256; i++)
      window_table[i] = 16'hFFFF;
    write_window_table();
    link.reg_write(ADDR_HOP, 32'd1);
    link.reg_write(ADDR_FIT_FRAMES, 32'd1);
    link.reg_write(ADDR_POWER_SHIFT, 32'd16);
    adc_rst_n = 1'b0;
    link.reg_write(ADDR_CONTROL, 32'h1);
    @(negedge adc_clk);
    #1.0;
    adc_rst_n = 1'b1;
    marker_period_a = 300;
    marker_period_b = 300;
    marker_count = MARKER_PHASE;

    // history sample 512 ends at edge 1025 + 511 x 128, sample 513 one group later
    while (adc_edge_index < 1025 + 511 * 128 + 16)
      @(posedge adc_clk);
    pause_left = WRITE_PAUSE_PERIODS;
    while (adc_edge_index < 1025 + 512 * 128 + 16)
      @(posedge adc_clk);
    adc_clock_on = 1'b0;
    stop_time = $realtime;

    // frames of sample 512 while band 0 has not yet replaced its own
    #(stop_time + READ_START_CYCLES * core_period - $realtime);
    read_same_window(1, "load start against a history write");
    read_same_window(0, "load start against a history write");

    // a window closes in band 1's fit of sample 513
    link.reg_read(ADDR_REV_PERIOD, period);
    #(stop_time + MARKER_CYCLES * core_period - $realtime);
    marker_count = marker_period_a - 3;
    adc_clock_on = 1'b1;
    wait_adc_edges(8);
    adc_clock_on = 1'b0;

    // frames of sample 513
    wait_idle("frames of sample 513");
    read_same_window(0, "load start against a history write");
    read_same_window(1, "load start against a history write");
    if (same_pairs == 0)
      fail("no two spectrum reads had one FRAME_END");
    check_tune_product(1, period, "tune product across a closing window");
    adc_clock_on = 1'b1;
  endtask

  // FITTER AND TRIM LOOP
  // The first fit of a band comes before any trim reaches its NCO, so it is exactly the model's,
  // and so is the first trim. Later fits see the trimmed NCO and are held to the tolerance.
  task automatic test_fit();
    logic [31:0] tune [N_BANDS];
    logic [31:0] centroids [N_BANDS];
    logic [31:0] trim [N_BANDS];
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] fits_after;
    logic signed [15:0] offset;
    logic signed [31:0] error;
    int frame_end;
    int expected_tune;
    int tolerance;
    int difference;
    int index;
    $readmemh("tb/vectors/sideband_fit.hex", expected_fit);
    load_stream("sideband");
    expected_tune = int'(stream_info[12]);
    tolerance = int'(stream_info[13]);
    power_up(1'b0);
    write_window_table();
    configure_for_stream();
    link.reg_write(ADDR_HOP, 32'd32);
    link.reg_write(ADDR_LOOP_GAINS, 32'h1_0804);
    link.reg_write(ADDR_CONTROL, 32'h1);
    start_stream("sideband");
    wait_adc_edges(128 * 511 + 1023);

    // first fit of every band, and the first trim step
    for (int b = 0; b < N_BANDS; b++) begin
      link.wait_field(band_address(b, BAND_FIT_STATUS), 8, 8, 1, 200.0, "first fit");
      link.send_reg_read(band_address(b, BAND_FRAME_END));
      link.send_reg_read(band_address(b, BAND_FIT_STATUS));
      link.send_reg_read(band_address(b, BAND_TUNE));
      link.send_reg_read(band_address(b, BAND_CENTROIDS));
      link.send_reg_read(band_address(b, BAND_TRIM));
      link.send_reg_read(band_address(b, BAND_FIT_STATUS));
      link.expect_reg_read(band_address(b, BAND_FRAME_END), data);
      frame_end = int'(data[15:0]);
      link.expect_reg_read(band_address(b, BAND_FIT_STATUS), status);
      link.expect_reg_read(band_address(b, BAND_TUNE), tune[b]);
      link.expect_reg_read(band_address(b, BAND_CENTROIDS), centroids[b]);
      link.expect_reg_read(band_address(b, BAND_TRIM), trim[b]);
      link.expect_reg_read(band_address(b, BAND_FIT_STATUS), fits_after);
      difference = int'(tune[b][15:0]) - expected_tune;
      if (status[1:0] != 2'b01 || !tune[b][16] || difference > tolerance || difference < -tolerance)
        fail($sformatf("band %0d: FIT_STATUS 0x%08h TUNE 0x%05h, model tune 0x%04h within %0d", b, status, tune[b], expected_tune, tolerance));
      if (status[15:8] != 8'd1 || fits_after[15:8] != 8'd1 || !entry_exists(frame_end)) begin
        note($sformatf("band %0d: a second fit came before the first was read", b));
        continue;
      end
      index = ((b * fe_count) + frame_end - fe_min) * 2;
      note($sformatf("band %0d first fit at FRAME_END %0d: TUNE 0x%05h, CENTROIDS 0x%08h, TRIM 0x%08h", b, frame_end,
                     tune[b], centroids[b], trim[b]));
      if (tune[b] !== expected_fit[index] || centroids[b] !== expected_fit[index + 1])
        fail($sformatf("band %0d first fit at FRAME_END %0d: TUNE 0x%05h CENTROIDS 0x%08h, model 0x%05h 0x%08h",
                       b, frame_end, tune[b], centroids[b], expected_fit[index], expected_fit[index + 1]));
      offset = 16'(centroids[b][15:0] + (16'(centroids[b][31:16] - centroids[b][15:0]) >> 1));
      error = 32'(offset) * 512;
      if (trim[b] !== 32'((error >>> 8) + (error >>> 4)))
        fail($sformatf("band %0d: first TRIM 0x%08h, expected 0x%08h for a centre offset of %0d", b, trim[b],
                       32'((error >>> 8) + (error >>> 4)), offset));
    end

    // a window with no power leaves tune, centroids and trim alone
    wait_stream_done(1500.0);
    resume_noise();
    wait_lock(200.0, "lock on the bench's markers");
    link.reg_write(ADDR_POWER_SHIFT, 32'd63);
    for (int b = 0; b < N_BANDS; b++)
      link.poll_register(band_address(b, BAND_FIT_STATUS), 32'h3, 32'h2, 300.0, "fit without power");
    for (int b = 0; b < N_BANDS; b++) begin
      link.reg_read(band_address(b, BAND_TUNE), tune[b]);
      link.reg_read(band_address(b, BAND_CENTROIDS), centroids[b]);
      link.reg_read(band_address(b, BAND_TRIM), trim[b]);
      link.read_field(band_address(b, BAND_FRAME_END), 0, 16, frame_end);
      link.wait_field(band_address(b, BAND_FRAME_END), 0, 16, frame_end + 1, 300.0, "frames without power");
    end
    wait_us(20.0);
    link.reg_check(ADDR_STATUS, 32'h0, "trim loop free to act", MARKER_LOST);
    for (int b = 0; b < N_BANDS; b++) begin
      link.reg_check(band_address(b, BAND_FIT_STATUS), 32'h2, "fit without power", 32'h3);
      link.reg_check(band_address(b, BAND_TUNE), tune[b], "fit without power");
      link.reg_check(band_address(b, BAND_CENTROIDS), centroids[b], "fit without power");
      link.reg_check(band_address(b, BAND_TRIM), trim[b], "fit without power");
    end
    check_identical_bands();
  endtask

  // MAIN
  real watchdog_us;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    link.test_name = test_name;
    void'($value$plusargs("period_ns=%f", core_period));
    $readmemh("tb/vectors/window_hann.hex", window_table);
    watchdog_us = 3000.0;
    if (test_name == "bist")
      watchdog_us = 3500.0;
    fork
      begin
        wait_us(watchdog_us);
        fatal($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
      end
    join_none
    note($sformatf("test %s, core period %0.3f ns", test_name, core_period));
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_host": test_reset_host();
      "reset_adc": test_reset_adc();
      "startup": test_startup();
      "bist": test_bist();
      "spectrum_read": test_spectrum_read();
      "marker": test_marker();
      "dynamic": test_dynamic();
      "packets": test_packets();
      "overrun": test_overrun();
      "fit": test_fit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    link.finish_run();
  end

endmodule
