// In-place 512-point FFT over four single-port banks in block floating point, loaded through the window.
module fft_engine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

  // FRAME CONTROL
  output logic               load_done,
  input  logic               fft_start,
  output logic               fft_done,
  output logic [3:0]         fft_exponent,

  // WINDOWED LOAD INTO BUFFER A
  input  logic               window_valid,
  input  logic [8:0]         window_index,
  input  logic signed [15:0] window_re,
  input  logic signed [16:0] window_difference,
  input  logic [15:0]        window_weight,

  // POWER PASS READS FROM BUFFER B
  input  logic               power_rd_req,
  input  logic [8:0]         power_rd_index,
  output logic [31:0]        power_rd_data,    // three cycles after the request

  // BIST
  input  logic [3:0]         bist_select,
  input  logic               bist_write,
  input  logic               bist_read,
  input  logic [7:0]         bist_addr,
  input  logic               bist_data,
  output logic [3:0][31:0]   bist_dout_fft
);

  localparam int LAST_STAGE = 8;

  // A part x has |x| >= 8192 when bits 14 and 13 differ from its sign, or when it is -8192.
  function automatic logic near_full_scale(input logic [15:0] value);
    return value[15] ? (value[14:13] != 2'b11) || (value[12:0] == 13'd0) : (value[14:13] != 2'b00);
  endfunction

  function automatic logic point_near(input logic [31:0] point);
    return near_full_scale(point[15:0]) | near_full_scale(point[31:16]);
  endfunction

  // STAGE AND BUTTERFLY COUNTERS
  // Butterfly c issues its reads in step 0, takes its operands in step 3 and loads its results
  // into the bank input registers in step 6. A stage starts only when the previous one has drained,
  // because its scaling depends on every output of that stage.
  logic        fft_busy;
  logic        issuing;
  logic [3:0]  stage;
  logic [7:0]  count;
  logic [7:0]  span_mask;   // L - 1
  logic        scale;
  logic        stage_near;
  logic [6:1]  in_flight;   // a butterfly is in step 1 to 6
  logic        stage_end;
  logic        load_near;
  logic [31:0] result_a;    // X'[i] in step 6
  logic [31:0] result_b;    // X'[j] in step 6, or a windowed point

  assign stage_end = fft_busy & ~issuing & (in_flight == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_busy <= 1'b0;
      fft_done <= 1'b0;
      fft_exponent <= '0;
      issuing <= 1'b0;
      stage <= '0;
      count <= '0;
      span_mask <= '0;
      scale <= 1'b0;
      stage_near <= 1'b0;
      in_flight <= '0;
    end else if (clear) begin
      fft_busy <= 1'b0;
      fft_done <= 1'b0;
      fft_exponent <= '0;
      issuing <= 1'b0;
      stage <= '0;
      count <= '0;
      span_mask <= '0;
      scale <= 1'b0;
      stage_near <= 1'b0;
      in_flight <= '0;
    end else begin
      fft_done <= 1'b0;
      in_flight <= {in_flight[5:1], issuing};

      if (issuing) begin
        count <= count + 8'd1;
      end

      if (issuing && count == 8'd255) begin
        issuing <= 1'b0;
      end

      if (in_flight[6] && (point_near(result_a) || point_near(result_b))) begin
        stage_near <= 1'b1;
      end

      if (fft_start) begin
        fft_busy <= 1'b1;
        fft_exponent <= {3'b000, load_near};
        issuing <= 1'b1;
        stage <= '0;
        count <= '0;
        span_mask <= 8'hFF;
        scale <= load_near;
        stage_near <= 1'b0;
      end else if (stage_end && stage == 4'(LAST_STAGE)) begin
        fft_busy <= 1'b0;
        fft_done <= 1'b1;
      end else if (stage_end) begin
        fft_exponent <= fft_exponent + {3'b000, stage_near};
        issuing <= 1'b1;
        stage <= stage + 4'd1;
        count <= '0;
        span_mask <= span_mask >> 1;
        scale <= stage_near;
        stage_near <= 1'b0;
      end
    end
  end

  // OPERAND INDEX PIPELINE
  logic [6:1][7:0] count_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_pipe <= '0;
    end else begin
      count_pipe <= {count_pipe[5:1], count};
    end
  end

  // OPERAND ADDRESSES
  // Butterfly c takes i by inserting a 0 at bit 8 - stage of c, and j = i + L.
  // Inserting a bit keeps the parity, so X[i] lies in bank ^c and X[j] in the other one.
  function automatic logic [7:0] word_of_i(input logic [7:0] butterfly, input logic [7:0] mask);
    return (butterfly & ~mask) | ((butterfly & mask) >> 1);
  endfunction

  logic [7:0] span_word;   // L / 2, the word offset from X[i] to X[j]
  logic [7:0] read_word_i;
  logic [7:0] read_word_j;
  logic       read_parity;
  logic [7:0] write_word_i;
  logic [7:0] write_word_j;
  logic       write_parity;

  assign span_word = span_mask ^ (span_mask >> 1);
  assign read_word_i = word_of_i(count, span_mask);
  assign read_word_j = read_word_i | span_word;
  assign read_parity = ^count;
  assign write_word_i = word_of_i(count_pipe[6], span_mask);
  assign write_word_j = write_word_i | span_word;
  assign write_parity = ^count_pipe[6];

  // TWIDDLE
  logic [7:0]         twiddle_index;
  logic signed [15:0] w_re;
  logic signed [16:0] w_sum;
  logic signed [16:0] w_diff;

  assign twiddle_index = count_pipe[2] << stage;

  fft_twiddle u_twiddle (
    .clk      (clk),
    .rst_n    (rst_n),
    .index    (twiddle_index),
    .w_re     (w_re),
    .w_sum    (w_sum),
    .w_diff   (w_diff)
  );

  // WINDOWED LOAD
  // Stage 0 scales when a loaded point came near full scale.
  logic [2:1]      load_valid_pipe;
  logic [2:1][8:0] load_index_pipe;
  logic            load_valid;
  logic [8:0]      load_index;

  assign load_valid = load_valid_pipe[2];
  assign load_index = load_index_pipe[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid_pipe <= '0;
      load_near <= 1'b0;
      load_done <= 1'b0;
    end else if (clear) begin
      load_valid_pipe <= '0;
      load_near <= 1'b0;
      load_done <= 1'b0;
    end else begin
      load_valid_pipe <= {load_valid_pipe[1], window_valid};
      load_done <= load_valid & (load_index == 9'd511);

      if (fft_start) begin
        load_near <= 1'b0;
      end else if (load_valid && point_near(result_b)) begin
        load_near <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_index_pipe <= '0;
    end else begin
      load_index_pipe <= {load_index_pipe[1], window_index};
    end
  end

  // BANK REQUESTS
  // Even stages read buffer A and write buffer B, odd stages the other way round.
  logic        read_buffer_b;
  logic [3:0]  fft_read;
  logic [3:0]  fft_write;
  logic [3:0]  load_write;
  logic [3:0]  power_read;

  assign read_buffer_b = stage[0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fft_read[k] = issuing & (k[1] == read_buffer_b);
      fft_write[k] = in_flight[6] & (k[1] != read_buffer_b);
      load_write[k] = load_valid & (k[1] == 1'b0) & (k[0] == ^load_index);
      power_read[k] = power_rd_req & (k[1] == 1'b1) & (k[0] == ^power_rd_index);
    end
  end

  // BANK INPUT REGISTERS
  logic [3:0]       bank_men;
  logic [3:0]       bank_wen;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][31:0] bank_din;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= '0;
      bank_wen <= '0;
    end else if (clear) begin
      bank_men <= power_read;
      bank_wen <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bank_men[k] <= fft_read[k] | fft_write[k] | load_write[k] | power_read[k];
        bank_wen[k] <= fft_write[k] | load_write[k];
      end
    end
  end

  // Address and data follow the requester of the cycle and are don't-care without an access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_addr <= '0;
      bank_din <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (fft_write[k]) begin
          bank_addr[k] <= (k[0] == write_parity) ? write_word_i : write_word_j;
        end else if (fft_read[k]) begin
          bank_addr[k] <= (k[0] == read_parity) ? read_word_i : read_word_j;
        end else if (k[1]) begin
          bank_addr[k] <= power_rd_index[8:1];
        end else begin
          bank_addr[k] <= load_index[8:1];
        end

        if (fft_write[k] && k[0] == write_parity) begin
          bank_din[k] <= result_a;
        end else begin
          bank_din[k] <= result_b;
        end
      end
    end
  end

  // One bank takes one access a cycle, so at most one requester may address it.
  for (genvar k = 0; k < 4; k++) begin : g_bank_check
    logic [2:0] requesters;

    assign requesters = 3'(fft_read[k]) + 3'(fft_write[k]) + 3'(load_write[k]) + 3'(power_read[k]);

    assert property (@(posedge clk) requesters <= 3'd1);
  end

  // BANKS
  logic [3:0][31:0] bank_dout;

  sram_sp_256x32 u_fft_bank0 (
    .clk        (clk),
    .men        (bank_men[0]),
    .wen        (bank_wen[0]),
    .ren        (bank_men[0] & ~bank_wen[0]),
    .addr       (bank_addr[0]),
    .din        (bank_din[0]),
    .dout       (bank_dout[0]),
    .bist_en    (bist_select[0]),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_din   ({32{bist_data}})
  );

  sram_sp_256x32 u_fft_bank1 (
    .clk        (clk),
    .men        (bank_men[1]),
    .wen        (bank_wen[1]),
    .ren        (bank_men[1] & ~bank_wen[1]),
    .addr       (bank_addr[1]),
    .din        (bank_din[1]),
    .dout       (bank_dout[1]),
    .bist_en    (bist_select[1]),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_din   ({32{bist_data}})
  );

  sram_sp_256x32 u_fft_bank2 (
    .clk        (clk),
    .men        (bank_men[2]),
    .wen        (bank_wen[2]),
    .ren        (bank_men[2] & ~bank_wen[2]),
    .addr       (bank_addr[2]),
    .din        (bank_din[2]),
    .dout       (bank_dout[2]),
    .bist_en    (bist_select[2]),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_din   ({32{bist_data}})
  );

  sram_sp_256x32 u_fft_bank3 (
    .clk        (clk),
    .men        (bank_men[3]),
    .wen        (bank_wen[3]),
    .ren        (bank_men[3] & ~bank_wen[3]),
    .addr       (bank_addr[3]),
    .din        (bank_din[3]),
    .dout       (bank_dout[3]),
    .bist_en    (bist_select[3]),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_din   ({32{bist_data}})
  );

  assign bist_dout_fft = bank_dout;

  // READ CAPTURE
  logic [3:0][31:0] bank_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_data <= '0;
    end else begin
      bank_data <= bank_dout;
    end
  end

  // BUTTERFLY
  // The butterfly applies the window while the FFT is idle, so a loaded point reaches the bank
  // input registers two cycles after it arrives.
  logic        operand_parity;
  logic [31:0] source_even;
  logic [31:0] source_odd;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  assign operand_parity = ^count_pipe[3];
  assign source_even = read_buffer_b ? bank_data[2] : bank_data[0];
  assign source_odd = read_buffer_b ? bank_data[3] : bank_data[1];
  assign operand_a = operand_parity ? source_odd : source_even;
  assign operand_b = operand_parity ? source_even : source_odd;

  fft_butterfly u_butterfly (
    .clk               (clk),
    .rst_n             (rst_n),
    .scale             (scale | ~fft_busy),
    .a                 (operand_a),
    .b                 (operand_b),
    .w_re              (w_re),
    .w_sum             (w_sum),
    .w_diff            (w_diff),
    .window            (~fft_busy),
    .window_re         (window_re),
    .window_difference (window_difference),
    .window_weight     (window_weight),
    .result_a          (result_a),
    .result_b          (result_b)
  );

  // POWER PASS DATA
  logic [3:1] power_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_parity <= '0;
    end else begin
      power_parity <= {power_parity[2:1], ^power_rd_index};
    end
  end

  assign power_rd_data = power_parity[3] ? bank_data[3] : bank_data[2];

endmodule
