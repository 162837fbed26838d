// Third-order CIC decimator by 32 for the I and Q streams of one band.
module cic_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [16:0] in_i,
  input  logic [16:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  localparam logic [31:0] ROUNDING = 32'hFFFF_8000; // minus 32768, subtracted to round

  // INTEGRATORS
  // Each integrator adds its predecessor in the cycle after that one took the
  // sample, so the chain is the direct form with one 32-bit add in every loop.
  logic [1:0][31:0] stage_input;
  logic [1:0][31:0] integrator1;
  logic [1:0][31:0] integrator2;
  logic [1:0][31:0] integrator3;
  logic             integrate2;
  logic             integrate3;

  assign stage_input[0] = {{15{in_i[16]}}, in_i};
  assign stage_input[1] = {{15{in_q[16]}}, in_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrate2 <= 1'b0;
      integrate3 <= 1'b0;
    end else if (clear) begin
      integrate2 <= 1'b0;
      integrate3 <= 1'b0;
    end else begin
      integrate2 <= in_valid;
      integrate3 <= integrate2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1 <= '0;
    end else if (clear) begin
      integrator1 <= '0;
    end else if (in_valid) begin
      for (int c = 0; c < 2; c++) begin
        integrator1[c] <= integrator1[c] + stage_input[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator2 <= '0;
    end else if (clear) begin
      integrator2 <= '0;
    end else if (integrate2) begin
      for (int c = 0; c < 2; c++) begin
        integrator2[c] <= integrator2[c] + integrator1[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator3 <= '0;
    end else if (clear) begin
      integrator3 <= '0;
    end else if (integrate3) begin
      for (int c = 0; c < 2; c++) begin
        integrator3[c] <= integrator3[c] + integrator2[c];
      end
    end
  end

  // SAMPLE COUNTER
  logic [4:0] sample_count;
  logic       comb_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      comb_start <= 1'b0;
    end else if (clear) begin
      sample_count <= '0;
      comb_start <= 1'b0;
    end else begin
      if (integrate3) begin
        sample_count <= sample_count + 5'd1;
      end
      comb_start <= integrate3 & (sample_count == 5'd31);
    end
  end

  // COMB SECTION
  // One subtractor runs the three combs and the rounding, first for I and
  // then for Q, because an output is due only once in 32 samples. The Q
  // integrator output waits in its comb value while I is worked on.
  logic [7:1]       comb_step;  // one-hot, after comb_start
  logic             comb_q;
  logic [1:0][31:0] comb_value;
  logic [1:0][31:0] comb_delay1;
  logic [1:0][31:0] comb_delay2;
  logic [1:0][31:0] comb_delay3;
  logic [31:0]      minuend;
  logic [31:0]      subtrahend;
  logic [31:0]      difference;
  logic             take_delay1;
  logic             take_delay2;
  logic             take_delay3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_step <= '0;
      out_valid <= 1'b0;
    end else if (clear) begin
      comb_step <= '0;
      out_valid <= 1'b0;
    end else begin
      comb_step <= {comb_step[6:1], comb_start};
      out_valid <= comb_step[7];
    end
  end

  assign comb_q = |comb_step[7:4];
  assign take_delay1 = comb_start | comb_step[4];
  assign take_delay2 = comb_step[1] | comb_step[5];
  assign take_delay3 = comb_step[2] | comb_step[6];

  always_comb begin
    minuend = comb_start ? integrator3[0] : comb_value[comb_q];
    if (take_delay1) begin
      subtrahend = comb_delay1[comb_q];
    end else if (take_delay2) begin
      subtrahend = comb_delay2[comb_q];
    end else if (take_delay3) begin
      subtrahend = comb_delay3[comb_q];
    end else begin
      subtrahend = ROUNDING;
    end
  end

  assign difference = minuend - subtrahend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_value <= '0;
    end else if (comb_start) begin
      comb_value[0] <= difference;
      comb_value[1] <= integrator3[1];
    end else if (comb_q) begin
      comb_value[1] <= difference;
    end else if (|comb_step[3:1]) begin
      comb_value[0] <= difference;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_delay1 <= '0;
      comb_delay2 <= '0;
      comb_delay3 <= '0;
    end else if (clear) begin
      comb_delay1 <= '0;
      comb_delay2 <= '0;
      comb_delay3 <= '0;
    end else begin
      if (take_delay1) begin
        comb_delay1[comb_q] <= minuend;
      end
      if (take_delay2) begin
        comb_delay2[comb_q] <= minuend;
      end
      if (take_delay3) begin
        comb_delay3[comb_q] <= minuend;
      end
    end
  end

  // OUTPUT
  // The filter gain is 2^15 and the mixer output stays within 32766, so the
  // rounded output lies within 16383 and sat16 never acts. No clamp is built.
  assign out_i = comb_value[0][31:16];
  assign out_q = comb_value[1][31:16];

endmodule
