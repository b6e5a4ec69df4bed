// Top level of the THP precoder: four partitions and the shared stream, power and register logic.
module thp_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        s_axis_tvalid,
  input  logic [95:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,

  output logic        m_axis_tvalid,
  output logic [95:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  input  logic        scan_enable,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,        // top chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  logic test_enable;

  assign test_enable = scan_enable || test_mode;

  // RESETS
  logic main_rst_n;
  logic fabric_rst_n;
  logic main_running;
  logic partition_reset_n;
  logic partition_rst_n;

  reset_synchronizer #(
    .ASYNC_ASSERT (1'b0)
  ) u_main_reset (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (main_rst_n)
  );

  reset_synchronizer #(
    .ASYNC_ASSERT (1'b0)
  ) u_fabric_reset (
    .clk       (hclk),
    .raw_rst_n (hresetn),
    .test_mode (test_mode),
    .rst_n     (fabric_rst_n)
  );

  reset_synchronizer #(
    .ASYNC_ASSERT (1'b1)
  ) u_main_reset_flag (
    .clk       (hclk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (main_running)
  );

  // partition reset
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      partition_reset_n <= 1'b0;
    end else begin
      partition_reset_n <= 1'b1;
    end
  end

  // Bypassed in test mode like the synchronizer that feeds it.
  assign partition_rst_n = test_mode ? main_rst_n : partition_reset_n;

  // DISTRIBUTOR
  logic [3:0]  tone_valid;
  logic [47:0] tone_data;
  logic [15:0] tone_user;
  logic [1:0]  tone_wait;
  logic [31:0] drop_count;
  logic [31:0] sequence_count;
  logic        clear_drop_count;
  logic        clear_sequence_count;

  axis_distributor u_distributor (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tuser         (s_axis_tuser),
    .clear_drop_count     (clear_drop_count),
    .clear_sequence_count (clear_sequence_count),
    .drop_count           (drop_count),
    .sequence_count       (sequence_count),
    .tone_valid           (tone_valid),
    .tone_data            (tone_data),
    .tone_user            (tone_user),
    .tone_wait            (tone_wait)
  );

  // PARTITIONS
  logic [3:0]       coef_write;
  logic [2:0]       coef_word;
  logic [8:0]       coef_index;
  logic [63:0]      coef_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       line_valid;     // the merge works on a fixed schedule
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][95:0] line_data;

  thp_partition u_partition0 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .tone_valid  (tone_valid[0]),
    .tone_data   (tone_data),
    .tone_index  (tone_user[10:2]),
    .coef_write  (coef_write[0]),
    .coef_word   (coef_word),
    .coef_index  (coef_index),
    .coef_data   (coef_data),
    .line_valid  (line_valid[0]),
    .line_data   (line_data[0]),
    .scan_enable (scan_enable),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  thp_partition u_partition1 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .tone_valid  (tone_valid[1]),
    .tone_data   (tone_data),
    .tone_index  (tone_user[10:2]),
    .coef_write  (coef_write[1]),
    .coef_word   (coef_word),
    .coef_index  (coef_index),
    .coef_data   (coef_data),
    .line_valid  (line_valid[1]),
    .line_data   (line_data[1]),
    .scan_enable (scan_enable),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  thp_partition u_partition2 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .tone_valid  (tone_valid[2]),
    .tone_data   (tone_data),
    .tone_index  (tone_user[10:2]),
    .coef_write  (coef_write[2]),
    .coef_word   (coef_word),
    .coef_index  (coef_index),
    .coef_data   (coef_data),
    .line_valid  (line_valid[2]),
    .line_data   (line_data[2]),
    .scan_enable (scan_enable),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  thp_partition u_partition3 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .tone_valid  (tone_valid[3]),
    .tone_data   (tone_data),
    .tone_index  (tone_user[10:2]),
    .coef_write  (coef_write[3]),
    .coef_word   (coef_word),
    .coef_index  (coef_index),
    .coef_data   (coef_data),
    .line_valid  (line_valid[3]),
    .line_data   (line_data[3]),
    .scan_enable (scan_enable),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  assign scan_out[19:16] = 4'd0;

  // MERGE
  stream_merge u_merge (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .tone_valid    (tone_valid),
    .tone_user     (tone_user),
    .tone_wait     (tone_wait),
    .line_data     (line_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser)
  );

  // POWER MONITOR
  logic             result_new;
  logic             result_taken;
  logic [2:0][42:0] result_sums;

  power_monitor u_power_monitor (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .test_enable  (test_enable),
    .stream_valid (m_axis_tvalid),
    .stream_data  (m_axis_tdata),
    .stream_start (m_axis_tuser[11]),
    .result_taken (result_taken),
    .result_new   (result_new),
    .result_sums  (result_sums)
  );

  // STATUS CROSSING
  logic             snapshot_request;
  logic             snapshot_acknowledge;
  logic             snapshot_new;
  logic [2:0][42:0] snapshot_sums;
  logic [31:0]      snapshot_drop_count;
  logic [31:0]      snapshot_sequence_count;
  logic             clear_request;
  logic [1:0]       clear_select;
  logic             clear_acknowledge;

  status_snapshot u_status_snapshot (
    .clk                     (clk),
    .rst_n                   (main_rst_n),
    .test_enable             (test_enable),
    .result_new              (result_new),
    .result_sums             (result_sums),
    .result_taken            (result_taken),
    .drop_count              (drop_count),
    .sequence_count          (sequence_count),
    .snapshot_request        (snapshot_request),
    .snapshot_acknowledge    (snapshot_acknowledge),
    .snapshot_new            (snapshot_new),
    .snapshot_sums           (snapshot_sums),
    .snapshot_drop_count     (snapshot_drop_count),
    .snapshot_sequence_count (snapshot_sequence_count),
    .clear_request           (clear_request),
    .clear_select            (clear_select),
    .clear_acknowledge       (clear_acknowledge),
    .clear_drop_count        (clear_drop_count),
    .clear_sequence_count    (clear_sequence_count)
  );

  // COEFFICIENT COMMIT
  logic [319:0] staging;
  logic [10:0]  commit_index;
  logic         commit_request;
  logic         commit_acknowledge;

  coef_update u_coef_update (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .test_enable        (test_enable),
    .commit_request     (commit_request),
    .staging            (staging),
    .commit_index       (commit_index),
    .commit_acknowledge (commit_acknowledge),
    .coef_write         (coef_write),
    .coef_word          (coef_word),
    .coef_index         (coef_index),
    .coef_data          (coef_data)
  );

  // AHB-LITE SLAVE
  ahb_registers u_ahb_registers (
    .hclk                    (hclk),
    .rst_n                   (fabric_rst_n),
    .test_enable             (test_enable),
    .main_reset_flag         (!main_running),
    .ahb_hsel                (ahb_hsel),
    .ahb_haddr               (ahb_haddr),
    .ahb_htrans              (ahb_htrans),
    .ahb_hwrite              (ahb_hwrite),
    .ahb_hsize               (ahb_hsize),
    .ahb_hwdata              (ahb_hwdata),
    .ahb_hready              (ahb_hready),
    .ahb_hreadyout           (ahb_hreadyout),
    .ahb_hresp               (ahb_hresp),
    .ahb_hrdata              (ahb_hrdata),
    .irq                     (irq),
    .staging                 (staging),
    .commit_index            (commit_index),
    .commit_request          (commit_request),
    .commit_acknowledge      (commit_acknowledge),
    .snapshot_request        (snapshot_request),
    .snapshot_new            (snapshot_new),
    .snapshot_sums           (snapshot_sums),
    .snapshot_drop_count     (snapshot_drop_count),
    .snapshot_sequence_count (snapshot_sequence_count),
    .snapshot_acknowledge    (snapshot_acknowledge),
    .clear_request           (clear_request),
    .clear_select            (clear_select),
    .clear_acknowledge       (clear_acknowledge)
  );

endmodule
