// March C- memory test through the BIST ports of every SRAM macro.
module mbist_controller
  import kenema_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           bist_start,
  input  logic                           datapath_idle,
  output logic                           bist_busy,
  output logic                           bist_done,
  output logic                           bist_pass,
  output logic                           bist_end,
  output logic [N_MEMORIES-1:0]          bist_result,
  output logic [N_MEMORIES-1:0]          bist_fail,
  output logic [N_MEMORIES-1:0][8:0]     bist_fail_addr,
  output logic [2:0]                     bist_group,
  output logic [3:0]                     bist_select_fft,
  output logic                           bist_select_fir,
  output logic                           bist_select_window,
  output logic [N_BANDS-1:0]             bist_select_acc,
  output logic [N_HISTORIES-1:0]         bist_select_hist,
  output logic                           bist_write,
  output logic                           bist_read,
  output logic [8:0]                     bist_addr,
  output logic                           bist_data,
  input  logic [3:0][31:0]               bist_dout_fft,
  input  logic [31:0]                    bist_dout_fir,
  input  logic [15:0]                    bist_dout_window,
  input  logic [N_BANDS-1:0][31:0]       bist_dout_acc,
  input  logic [N_HISTORIES-1:0][63:0]   bist_dout_hist
);

  // Quiet cycles on each side of a BIST_EN change. The macros need one, and
  // four also let the last read of a group reach its compare before its
  // select falls.
  localparam int SETTLE = 4;
  localparam int LAST_ELEMENT = 5;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    FINISH
  } bist_state_t;

  bist_state_t state;

  logic [1:0]            group;
  logic [2:0]            element;
  logic                  second;         // second operation of a two-operation element
  logic [8:0]            address;
  logic                  closing;        // group done, selects falling
  logic [2:0]            settle;
  logic [N_MEMORIES-1:0] select;
  logic [N_MEMORIES-1:0] wanted;
  logic                  descending;
  logic                  two_operations;
  logic                  reading;
  logic                  value;
  logic [8:0]            last_address;
  logic                  element_end;
  logic                  quiet;

  // MARCH C- ELEMENTS
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign descending = element == 3'd3 || element == 3'd4;
  assign two_operations = element != 3'd0 && element != 3'(LAST_ELEMENT);
  assign reading = (element != 3'd0 && !second);
  assign value = (element == 3'd2 || element == 3'd4) ? reading : !reading && element != 3'd0;
  assign last_address = group == 2'd0 ? 9'd255 : 9'd511;
  assign element_end = descending ? address == '0 : address == last_address;

  // SELECTS
  // The 256-word FIR line and window table share group 1 with the 512-word
  // accumulators, so they are selected only while the address is below 256.
  always_comb begin
    wanted = '0;
    if (!closing) begin
      case (group)
        2'd0: begin
          wanted[MEM_FFT0 +: 4] = '1;
        end
        2'd1: begin
          wanted[MEM_FIR] = !address[8];
          wanted[MEM_WINDOW] = !address[8];
          wanted[MEM_ACC0 +: N_BANDS] = '1;
        end
        default: begin
          wanted[MEM_HIST0 +: N_HISTORIES] = '1;
        end
      endcase
    end
  end

  assign quiet = select != wanted || settle != '0;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= '0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      closing <= 1'b0;
      settle <= '0;
      select <= '0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      case (state)
        IDLE: begin
          if (bist_start) begin
            bist_done <= 1'b0;
            state <= WAIT;
          end
        end

        WAIT: begin
          group <= '0;
          element <= '0;
          second <= 1'b0;
          address <= '0;
          closing <= 1'b0;
          if (datapath_idle) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (quiet) begin
            settle <= settle == 3'(2 * SETTLE - 1) ? '0 : settle + 1'b1;
            if (settle == 3'(SETTLE - 1)) begin
              select <= wanted;
            end
          end else if (closing) begin
            closing <= 1'b0;
            element <= '0;
            address <= '0;
            group <= group + 1'b1;
            if (group == 2'd2) begin
              state <= FINISH;
            end
          end else begin
            bist_write <= !reading;
            bist_read <= reading;
            bist_addr <= address;
            bist_data <= value;
            if (two_operations && !second) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              if (element_end) begin
                element <= element + 1'b1;
                address <= element == 3'd2 || element == 3'd3 ? last_address : '0;
                closing <= element == 3'(LAST_ELEMENT);
              end else begin
                address <= descending ? address - 1'b1 : address + 1'b1;
              end
            end
          end
        end

        default: begin
          bist_done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_busy = state != IDLE;

  // The clears of RUN and the fill count are taken in the FINISH cycle, so
  // they land at the edge that raises BIST_DONE and drops BIST_BUSY.
  assign bist_end = state == FINISH;
  assign bist_group = state == RUN ? 3'b001 << group : 3'b000;

  assign bist_select_fft = select[MEM_FFT0 +: 4];
  assign bist_select_fir = select[MEM_FIR];
  assign bist_select_window = select[MEM_WINDOW];
  assign bist_select_acc = select[MEM_ACC0 +: N_BANDS];
  assign bist_select_hist = select[MEM_HIST0 +: N_HISTORIES];

  // READ DATA CAPTURE
  // DOUT goes straight into these flops, which hold nothing else, because the
  // macro output arrives late in the cycle after the read.
  logic [3:0][31:0]             captured_fft;
  logic [31:0]                  captured_fir;
  logic [15:0]                  captured_window;
  logic [N_BANDS-1:0][31:0]     captured_acc;
  logic [N_HISTORIES-1:0][63:0] captured_hist;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_fft <= '0;
      captured_fir <= '0;
      captured_window <= '0;
      captured_acc <= '0;
      captured_hist <= '0;
    end else begin
      captured_fft <= bist_dout_fft;
      captured_fir <= bist_dout_fir;
      captured_window <= bist_dout_window;
      captured_acc <= bist_dout_acc;
      captured_hist <= bist_dout_hist;
    end
  end

  // COMPARE
  // A read issued in cycle t is taken by the macro at the end of t, captured at
  // the end of t+1 and compared in t+2.
  logic       read_delayed1;
  logic       read_delayed2;
  logic       expect_delayed1;
  logic       expect_delayed2;
  logic [8:0] address_delayed1;
  logic [8:0] address_delayed2;
  logic [N_MEMORIES-1:0] all_ones;
  logic [N_MEMORIES-1:0] any_one;
  logic [N_MEMORIES-1:0] mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed1 <= 1'b0;
      read_delayed2 <= 1'b0;
      expect_delayed1 <= 1'b0;
      expect_delayed2 <= 1'b0;
      address_delayed1 <= '0;
      address_delayed2 <= '0;
    end else begin
      read_delayed1 <= bist_read;
      read_delayed2 <= read_delayed1;
      expect_delayed1 <= bist_data;
      expect_delayed2 <= expect_delayed1;
      address_delayed1 <= bist_addr;
      address_delayed2 <= address_delayed1;
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      all_ones[MEM_FFT0 + m] = &captured_fft[m];
      any_one[MEM_FFT0 + m] = |captured_fft[m];
    end
    all_ones[MEM_FIR] = &captured_fir;
    any_one[MEM_FIR] = |captured_fir;
    all_ones[MEM_WINDOW] = &captured_window;
    any_one[MEM_WINDOW] = |captured_window;
    for (int m = 0; m < N_BANDS; m++) begin
      all_ones[MEM_ACC0 + m] = &captured_acc[m];
      any_one[MEM_ACC0 + m] = |captured_acc[m];
    end
    for (int m = 0; m < N_HISTORIES; m++) begin
      all_ones[MEM_HIST0 + m] = &captured_hist[m];
      any_one[MEM_HIST0 + m] = |captured_hist[m];
    end
  end

  assign mismatch = read_delayed2 ? select & (expect_delayed2 ? ~all_ones : any_one) : '0;

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
      bist_fail_addr <= '0;
    end else if (state == IDLE && bist_start) begin
      bist_fail <= '0;
      bist_fail_addr <= '0;
    end else begin
      for (int m = 0; m < N_MEMORIES; m++) begin
        if (mismatch[m] && !bist_fail[m]) begin
          bist_fail[m] <= 1'b1;
          bist_fail_addr[m] <= address_delayed2;
        end
      end
    end
  end

  assign bist_result = bist_done ? ~bist_fail : '0;
  assign bist_pass = bist_done && bist_fail == '0;

endmodule
