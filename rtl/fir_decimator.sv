// Shared 32-tap polyphase FIR that decimates every band by 4.
module fir_decimator
  import kenema_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic [N_BANDS-1:0]         fe_valid,
  input  logic [N_BANDS-1:0][15:0]   fe_i,
  input  logic [N_BANDS-1:0][15:0]   fe_q,
  output logic                       fir_valid,
  output logic [1:0]                 fir_band,
  output logic [15:0]                fir_i,
  output logic [15:0]                fir_q,
  input  logic [0:0]                 bist_select,
  input  logic                       bist_write,
  input  logic                       bist_read,
  input  logic [8:0]                 bist_addr,
  input  logic                       bist_data,
  output logic [31:0]                bist_dout_fir
);

  // PENDING INPUTS
  // Every band holds one input until the line takes it. Writes go first, and
  // a band's next input comes 32 samples later, so the slot is always free.
  logic [N_BANDS-1:0]       pending;
  logic [N_BANDS-1:0][31:0] pending_data;
  logic                     write_now;
  logic [1:0]               write_band;

  always_comb begin
    write_band = '0;
    for (int b = N_BANDS - 1; b >= 0; b--) begin
      if (pending[b]) begin
        write_band = 2'(b);
      end
    end
  end

  assign write_now = |pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (clear) begin
      pending <= '0;
    end else begin
      for (int b = 0; b < N_BANDS; b++) begin
        if (fe_valid[b]) begin
          pending[b] <= 1'b1;
        end else if (write_now && write_band == 2'(b)) begin
          pending[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_data <= '0;
    end else begin
      for (int b = 0; b < N_BANDS; b++) begin
        if (fe_valid[b]) begin
          pending_data[b] <= {fe_q[b], fe_i[b]};
        end
      end
    end
  end

  // LINE POINTERS
  // Input c of a band goes to word (c - 1) mod 64 of the band's 64 words.
  // Outputs are due after inputs 32, 36, 40 and so on.
  logic [N_BANDS-1:0][5:0] next_slot;
  logic [N_BANDS-1:0]      primed;
  logic [N_BANDS-1:0]      output_due;
  logic [N_BANDS-1:0][5:0] newest_slot;
  logic [5:0]              advanced_slot;
  logic                    advanced_primed;
  logic                    output_raised;

  assign advanced_slot = next_slot[write_band] + 6'd1;
  assign advanced_primed = primed[write_band] | advanced_slot[5];
  assign output_raised = write_now & advanced_primed & (advanced_slot[1:0] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= '0;
      primed <= '0;
    end else if (clear) begin
      next_slot <= '0;
      primed <= '0;
    end else if (write_now) begin
      next_slot[write_band] <= advanced_slot;
      primed[write_band] <= advanced_primed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_slot <= '0;
    end else if (output_raised) begin
      newest_slot[write_band] <= next_slot[write_band];
    end
  end

  // TAP SEQUENCER
  logic       busy;
  logic [4:0] tap;
  logic [1:0] tap_band;
  logic [5:0] tap_slot;
  logic       start;
  logic [1:0] start_band;
  logic       read_now;

  always_comb begin
    start_band = '0;
    for (int b = N_BANDS - 1; b >= 0; b--) begin
      if (output_due[b]) begin
        start_band = 2'(b);
      end
    end
  end

  assign start = ~busy & (|output_due);
  assign read_now = busy & ~write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_due <= '0;
    end else if (clear) begin
      output_due <= '0;
    end else begin
      for (int b = 0; b < N_BANDS; b++) begin
        if (output_raised && write_band == 2'(b)) begin
          output_due[b] <= 1'b1;
        end else if (start && start_band == 2'(b)) begin
          output_due[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tap <= '0;
    end else if (clear) begin
      busy <= 1'b0;
      tap <= '0;
    end else if (start) begin
      busy <= 1'b1;
      tap <= '0;
    end else if (read_now) begin
      busy <= (tap != 5'd31);
      tap <= tap + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_band <= '0;
      tap_slot <= '0;
    end else if (start) begin
      tap_band <= start_band;
      tap_slot <= newest_slot[start_band];
    end else if (read_now) begin
      tap_slot <= tap_slot - 6'd1;
    end
  end

  // DELAY LINE
  logic [7:0]  line_addr;
  logic [31:0] line_dout;

  assign line_addr = write_now ? {write_band, next_slot[write_band]} : {tap_band, tap_slot};

  sram_sp_256x32 u_fir_line (
    .clk        (clk),
    .men        (write_now | read_now),
    .wen        (write_now),
    .ren        (read_now),
    .addr       (line_addr),
    .din        (pending_data[write_band]),
    .dout       (line_dout),
    .bist_en    (bist_select[0]),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr[7:0]),
    .bist_din   ({32{bist_data}})
  );

  assign bist_dout_fir = line_dout;

  // MAC LANES
  // Read data is captured with nothing in front of the flop. The coefficient
  // is looked up beside it, the product registered, then accumulated.
  logic               read_valid;
  logic [4:0]         read_tap;
  logic [1:0]         read_band;
  logic               data_valid;
  logic               data_first;
  logic               data_last;
  logic [1:0]         data_band;
  logic [31:0]        line_data;
  logic signed [13:0] tap_coefficient;
  logic signed [13:0] coefficient;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [1:0]         product_band;
  logic signed [29:0] product_i;
  logic signed [29:0] product_q;
  logic signed [31:0] accumulator_i;
  logic signed [31:0] accumulator_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      product_valid <= 1'b0;
      fir_valid <= 1'b0;
    end else if (clear) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      product_valid <= 1'b0;
      fir_valid <= 1'b0;
    end else begin
      read_valid <= read_now;
      data_valid <= read_valid;
      product_valid <= data_valid;
      fir_valid <= product_valid & product_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tap <= '0;
      read_band <= '0;
      data_first <= 1'b0;
      data_last <= 1'b0;
      data_band <= '0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_band <= '0;
      fir_band <= '0;
    end else begin
      read_tap <= tap;
      read_band <= tap_band;
      data_first <= (read_tap == 5'd0);
      data_last <= (read_tap == 5'd31);
      data_band <= read_band;
      product_first <= data_first;
      product_last <= data_last;
      product_band <= data_band;
      fir_band <= product_band;
    end
  end

  // Taps are symmetric, h[31 - k] = h[k], so only the first sixteen are held.
  logic [3:0] folded_tap;

  assign folded_tap = read_tap[4] ? ~read_tap[3:0] : read_tap[3:0];

  always_comb begin
    case (folded_tap)
      4'd0: tap_coefficient = -14'sd52;
      4'd1: tap_coefficient = -14'sd36;
      4'd2: tap_coefficient = 14'sd9;
      4'd3: tap_coefficient = 14'sd96;
      4'd4: tap_coefficient = 14'sd202;
      4'd5: tap_coefficient = 14'sd244;
      4'd6: tap_coefficient = 14'sd117;
      4'd7: tap_coefficient = -14'sd229;
      4'd8: tap_coefficient = -14'sd699;
      4'd9: tap_coefficient = -14'sd1027;
      4'd10: tap_coefficient = -14'sd864;
      4'd11: tap_coefficient = 14'sd60;
      4'd12: tap_coefficient = 14'sd1754;
      4'd13: tap_coefficient = 14'sd3887;
      4'd14: tap_coefficient = 14'sd5866;
      4'd15: tap_coefficient = 14'sd7058;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_data <= '0;
      coefficient <= '0;
    end else begin
      line_data <= line_dout;
      coefficient <= tap_coefficient;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= signed'(line_data[15:0]) * signed'(coefficient);
      product_q <= signed'(line_data[31:16]) * signed'(coefficient);
    end
  end

  // The first product of an output starts from 16384, which rounds the sum
  // before the shift by 15.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else if (product_valid) begin
      accumulator_i <= (product_first ? 32'sd16384 : accumulator_i) + 32'(product_i);
      accumulator_q <= (product_first ? 32'sd16384 : accumulator_q) + 32'(product_q);
    end
  end

  // OUTPUT
  // Inputs from the front ends lie within 16383 and the taps sum to 44400 in
  // magnitude, so an output lies within 22198 and sat16 never acts.
  assign fir_i = accumulator_i[30:15];
  assign fir_q = accumulator_q[30:15];

endmodule
