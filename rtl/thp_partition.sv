// Precoder partition that serves every fourth tone from its own coefficient store.
module thp_partition #(
  parameter int CMUL_COUNT = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  // tone port
  input  logic        tone_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] tone_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]  tone_index,

  // coefficient beat port
  input  logic        coef_write,
  input  logic [2:0]  coef_word,
  input  logic [8:0]  coef_index,
  input  logic [63:0] coef_data,

  // line port
  output logic        line_valid,
  output logic [95:0] line_data,

  // test
  input  logic        scan_enable,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  logic test_enable;

  assign test_enable = scan_enable | test_mode;
  assign scan_out    = 4'd0;

  // PORT REGISTER
  // The wrap after the normalising shift keeps only the low 8 bits of each
  // axis, so the rest of the input point is not registered.
  logic [14:0]     stage_valid;
  logic [8:0]      read_index;
  logic [2:0][7:0] sample_i;
  logic [2:0][7:0] sample_q;
  logic            port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (tone_valid),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else begin
      read_index <= tone_index;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_sample
    always_ff @(posedge port_clk) begin
      sample_i[k] <= tone_data[16*k+7:16*k];
      sample_q[k] <= tone_data[16*k+15:16*k+8];
    end
  end

  // STAGE VALID
  // Bit c is set while a tone is in cycle c of the pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[13:0], tone_valid};
    end
  end

  // COEFFICIENT STORE
  logic [23:0]      c10;
  logic [23:0]      c20;
  logic [23:0]      c21;
  logic [19:0]      f00;
  logic [19:0]      f10;
  logic [19:0]      f20;
  logic [19:0]      f01;
  logic [19:0]      f11;
  logic [19:0]      f21;
  logic [19:0]      f02;
  logic [19:0]      f12;
  logic [19:0]      f22;
  logic [11:0]      gain_0;
  logic [11:0]      gain_1;
  logic [11:0]      gain_2;
  logic [2:0][3:0]  loading;

  coefficient_store u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .coef_write  (coef_write),
    .coef_word   (coef_word),
    .coef_index  (coef_index),
    .coef_data   (coef_data),
    .read        (stage_valid[0]),
    .read_index  (read_index),
    .capture     (stage_valid[1]),
    .hold        (stage_valid[5]),
    .late_hold   (stage_valid[9]),
    .c10         (c10),
    .c20         (c20),
    .c21         (c21),
    .f00         (f00),
    .f10         (f10),
    .f20         (f20),
    .gain_0      (gain_0),
    .gain_1      (gain_1),
    .loading_0   (loading[0]),
    .loading_1   (loading[1]),
    .loading_2   (loading[2]),
    .gain_2      (gain_2),
    .f01         (f01),
    .f11         (f11),
    .f21         (f21),
    .f02         (f02),
    .f12         (f12),
    .f22         (f22)
  );

  // FEEDBACK
  logic [2:0][28:0] product_i;
  logic [2:0][28:0] product_q;
  logic [15:0]      reduced_0_i;
  logic [15:0]      reduced_0_q;
  logic [15:0]      reduced_1_i;
  logic [15:0]      reduced_1_q;
  logic [15:0]      reduced_2_i;
  logic [15:0]      reduced_2_q;

  // Unit 0 gives P_10 in cycle 4 and P_21 in cycle 7, unit 1 gives P_20 in
  // cycle 4. Only bits 25:10 matter after the wrap.
  feedback_precoder u_precoder (
    .clk           (clk),
    .test_enable   (test_enable),
    .partial_load  (stage_valid[4]),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .loading       (loading),
    .feedback_10_i (product_i[0][25:10]),
    .feedback_10_q (product_q[0][25:10]),
    .feedback_20_i (product_i[1][25:10]),
    .feedback_20_q (product_q[1][25:10]),
    .feedback_21_i (product_i[0][25:10]),
    .feedback_21_q (product_q[0][25:10]),
    .reduced_0_i   (reduced_0_i),
    .reduced_0_q   (reduced_0_q),
    .reduced_1_i   (reduced_1_i),
    .reduced_1_q   (reduced_1_q),
    .reduced_2_i   (reduced_2_i),
    .reduced_2_q   (reduced_2_q)
  );

  // MULTIPLIERS
  multiplier_schedule #(
    .CMUL_COUNT (CMUL_COUNT)
  ) u_schedule (
    .clk         (clk),
    .test_enable   (test_enable),
    .issue_2       (stage_valid[2]),
    .issue_4       (stage_valid[4]),
    .issue_5       (stage_valid[5]),
    .scaled_1_load (stage_valid[7]),
    .issue_8       (stage_valid[8]),
    .issue_9       (stage_valid[9]),
    .issue_10      (stage_valid[10]),
    .issue_11      (stage_valid[11]),
    .c10         (c10),
    .c20         (c20),
    .c21         (c21),
    .f00         (f00),
    .f10         (f10),
    .f20         (f20),
    .f01         (f01),
    .f11         (f11),
    .f21         (f21),
    .f02         (f02),
    .f12         (f12),
    .f22         (f22),
    .gain_0      (gain_0),
    .gain_1      (gain_1),
    .gain_2      (gain_2),
    .reduced_0_i (reduced_0_i),
    .reduced_0_q (reduced_0_q),
    .reduced_1_i (reduced_1_i),
    .reduced_1_q (reduced_1_q),
    .reduced_2_i (reduced_2_i),
    .reduced_2_q (reduced_2_q),
    .product_i   (product_i),
    .product_q   (product_q)
  );

  // FEED-FORWARD
  feedforward_combine u_combine (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable  (test_enable),
    .first_load   (stage_valid[6]),
    .second_load  (stage_valid[10]),
    .partial_load (stage_valid[11]),
    .output_load  (stage_valid[14]),
    .product_i   (product_i),
    .product_q   (product_q),
    .line_valid  (line_valid),
    .line_data   (line_data)
  );

endmodule
