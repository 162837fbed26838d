// Restoring unsigned divider that forms one quotient bit per cycle.
module seq_divider #(
  parameter int DIVIDEND_WIDTH = 32,
  parameter int DIVISOR_WIDTH = 32,
  parameter int QUOTIENT_WIDTH = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,   // held by the caller until done
  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient,
  output logic [DIVISOR_WIDTH-1:0]  remainder
);

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  logic [QUOTIENT_WIDTH-1:0] shifter;      // dividend bits leave at the top, quotient bits enter at the bottom
  logic [COUNT_WIDTH-1:0]    count;
  logic [DIVISOR_WIDTH:0]    trial;
  logic [DIVISOR_WIDTH:0]    difference;
  logic                      borrow;

  // TRIAL SUBTRACTION
  // The caller keeps dividend >> QUOTIENT_WIDTH below the divisor, so the
  // remainder always fits DIVISOR_WIDTH bits and the quotient QUOTIENT_WIDTH.
  assign trial = {remainder, shifter[QUOTIENT_WIDTH-1]};
  assign difference = trial - {1'b0, divisor};
  assign borrow = difference[DIVISOR_WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      shifter <= '0;
      count <= '0;
      done <= 1'b0;
    end else if (start) begin
      remainder <= DIVISOR_WIDTH'(dividend >> QUOTIENT_WIDTH);
      shifter <= dividend[QUOTIENT_WIDTH-1:0];
      count <= COUNT_WIDTH'(QUOTIENT_WIDTH);
      done <= 1'b0;
    end else if (count != '0) begin
      remainder <= borrow ? trial[DIVISOR_WIDTH-1:0] : difference[DIVISOR_WIDTH-1:0];
      shifter <= {shifter[QUOTIENT_WIDTH-2:0], ~borrow};
      count <= count - 1'b1;
      done <= count == COUNT_WIDTH'(1);
    end else begin
      done <= 1'b0;
    end
  end

  assign quotient = shifter;

endmodule
