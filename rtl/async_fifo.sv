// Asynchronous FIFO with Gray-coded pointers and a flop storage array.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8                  // power of two, at least 4
) (
  input  logic                       wr_clk,
  input  logic                       wr_rst_n,
  input  logic                       wr_clear = 1'b0, // synchronous empty, full while held
  input  logic                       wr_en,
  input  logic [WIDTH-1:0]           wr_data,
  output logic                       wr_full,
  output logic [$clog2(DEPTH):0]     wr_count, // entries as seen by the writer, never below the true count
  input  logic                       rd_clk,
  input  logic                       rd_rst_n,
  input  logic                       rd_clear = 1'b0, // synchronous empty
  input  logic                       rd_en,
  output logic [WIDTH-1:0]           rd_data,
  output logic                       rd_empty
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [AW:0] wr_bin;
  logic [AW:0] wr_gray;
  logic [AW:0] wr_bin_next;
  logic [AW:0] wr_gray_next;
  logic [AW:0] rd_gray_wr;                 // read pointer in the write domain
  logic [AW:0] rd_bin_wr;
  logic        wr_push;

  logic [AW:0] rd_bin;
  logic [AW:0] rd_gray;
  logic [AW:0] rd_bin_next;
  logic [AW:0] rd_gray_next;
  logic [AW:0] wr_gray_rd;                 // write pointer in the read domain
  logic        rd_pop;

  // WRITE SIDE
  assign wr_push = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin + {{AW{1'b0}}, wr_push};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_full <= 1'b1;
    end else if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_full <= 1'b1;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_full <= (wr_gray_next == {~rd_gray_wr[AW:AW-1], rd_gray_wr[AW-2:0]});
    end
  end

  // The words have no reset, so that a reset of the writing side never changes a word
  // that the reader may be taking in that cycle.
  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_bin[AW-1:0]] <= wr_data;
    end
  end

  sync_2ff #(.WIDTH(AW + 1)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_wr)
  );

  // WRITER FILL LEVEL
  always_comb begin
    rd_bin_wr[AW] = rd_gray_wr[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      rd_bin_wr[i] = rd_bin_wr[i + 1] ^ rd_gray_wr[i];
    end
  end

  assign wr_count = wr_bin - rd_bin_wr;

  // READ SIDE
  assign rd_pop = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin + {{AW{1'b0}}, rd_pop};
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_empty <= 1'b1;
    end else if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
      rd_empty <= (rd_gray_next == wr_gray_rd);
    end
  end

  sync_2ff #(.WIDTH(AW + 1)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_rd)
  );

  assign rd_data = storage[rd_bin[AW-1:0]];

endmodule
