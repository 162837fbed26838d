// Shared sizes, register addresses and packet codes of the spectrum processor.
package kenema_pkg;

  // SIZING
  localparam int N_BANDS = 2;             // harmonic bands, 2 to 4
  localparam int N_HISTORIES = (N_BANDS + 1) / 2;        // two bands a history word
  localparam int N_MEMORIES = 6 + N_BANDS + N_HISTORIES; // four FFT banks, FIR line, window, accumulators, histories
  localparam int FFT_POINTS = 512;
  localparam int HISTORY_WORDS = 512;
  localparam int FIR_TAPS = 32;
  localparam int FIR_WORDS_PER_BAND = 64;

  // MEMORY INDEX FOR BIST
  localparam int MEM_FFT0 = 0;            // FFT banks 0 to 3
  localparam int MEM_FIR = 4;
  localparam int MEM_WINDOW = 5;
  localparam int MEM_ACC0 = 6;            // accumulators 0 to N_BANDS-1
  localparam int MEM_HIST0 = 6 + N_BANDS; // histories 0 to N_HISTORIES-1

  // PACKET FRAMING
  localparam logic [7:0] PKT_SOF = 8'h7E;
  localparam logic [7:0] PKT_ESC = 8'h7D;
  localparam logic [7:0] PKT_ESC_XOR = 8'h20;
  localparam logic [7:0] CRC8_POLY = 8'h07;
  localparam int RX_IDLE_TIMEOUT = 4096;  // core cycles without a byte inside a packet

  // COMMANDS
  localparam logic [7:0] CMD_REG_WRITE = 8'h01;
  localparam logic [7:0] CMD_REG_READ = 8'h02;
  localparam logic [7:0] CMD_SPECTRUM_READ = 8'h03;
  localparam logic [7:0] CMD_WINDOW_WRITE = 8'h04;
  localparam logic [7:0] CMD_BIST_START = 8'h05;
  localparam logic [7:0] RSP_RESET_STATUS = 8'h40;
  localparam logic [7:0] RSP_FLAG = 8'h80;  // response code = command | 0x80
  localparam logic [7:0] RSP_NAK = 8'hFF;

  // NAK REASONS
  localparam logic [7:0] NAK_COMMAND = 8'h01;
  localparam logic [7:0] NAK_LENGTH = 8'h02;
  localparam logic [7:0] NAK_ADDRESS = 8'h03;
  localparam logic [7:0] NAK_BUSY = 8'h04;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_HOP = 8'h03;
  localparam logic [7:0] REG_FIT_FRAMES = 8'h04;
  localparam logic [7:0] REG_POWER_SHIFT = 8'h05;
  localparam logic [7:0] REG_FIT_CONFIG = 8'h06;
  localparam logic [7:0] REG_REV_CONFIG = 8'h07;
  localparam logic [7:0] REG_LOOP_GAINS = 8'h08;
  localparam logic [7:0] REG_REV_PERIOD = 8'h09;
  localparam logic [7:0] REG_FRAME_CYCLES = 8'h0A;
  localparam logic [7:0] REG_LINK_ERRORS = 8'h0B;
  localparam logic [7:0] REG_BIST_RESULT = 8'h0C;
  localparam logic [7:0] REG_BIST_FAIL0 = 8'h10; // 0x10 + memory index
  localparam logic [7:0] REG_BAND0 = 8'h20;      // band b block at 0x20 + 0x10 * b

  // BAND BLOCK OFFSETS
  localparam logic [3:0] BAND_HARMONIC = 4'h0;
  localparam logic [3:0] BAND_CENTRE_LOW = 4'h1;
  localparam logic [3:0] BAND_CENTRE_HIGH = 4'h2;
  localparam logic [3:0] BAND_BASE_INC = 4'h3;
  localparam logic [3:0] BAND_TRIM = 4'h4;
  localparam logic [3:0] BAND_TUNE = 4'h5;
  localparam logic [3:0] BAND_CENTROIDS = 4'h6;
  localparam logic [3:0] BAND_FIT_STATUS = 4'h7;
  localparam logic [3:0] BAND_FRAMES = 4'h8;
  localparam logic [3:0] BAND_OVERRUNS = 4'h9;
  localparam logic [3:0] BAND_FRAME_END = 4'hA;

  localparam logic [31:0] CHIP_ID = 32'h4B53_5000; // "KSP" and a version byte, bands in [3:0]

endpackage
