// AHB-Lite register slave on the fabric clock, with the fabric sides of the crossings.
module ahb_registers (
  input  logic              hclk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              main_reset_flag,  // main domain in reset, asserts asynchronously

  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        ahb_htrans,     // SEQ and NONSEQ are served alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic [31:0]       ahb_hrdata,
  output logic              irq,

  output logic [319:0]      staging,
  output logic [10:0]       commit_index,
  output logic              commit_request,
  input  logic              commit_acknowledge,

  input  logic              snapshot_request,
  input  logic              snapshot_new,
  input  logic [2:0][42:0]  snapshot_sums,
  input  logic [31:0]       snapshot_drop_count,
  input  logic [31:0]       snapshot_sequence_count,
  output logic              snapshot_acknowledge,

  output logic              clear_request,
  output logic [1:0]        clear_select,
  input  logic              clear_acknowledge
);

  localparam logic [31:0] ID_VALUE = 32'h5448_0101;  // metal revision 1 in bits 7:0

  // READ SOURCES
  localparam int READ_ID = 0;
  localparam int READ_STATUS = 1;
  localparam int READ_IRQ_ENABLE = 2;
  localparam int READ_IRQ_STATUS = 3;
  localparam int READ_DROP = 4;
  localparam int READ_SEQUENCE = 5;
  localparam int READ_OVERRUN = 6;
  localparam int READ_STAGE = 7;   // ten words
  localparam int READ_POWER = 17;  // six words
  localparam int READ_COUNT = 23;

  // WRITE TARGETS
  localparam int WRITE_IRQ_ENABLE = 0;
  localparam int WRITE_IRQ_STATUS = 1;
  localparam int WRITE_CLEAR = 2;
  localparam int WRITE_COMMIT = 3;
  localparam int WRITE_STAGE = 4;  // ten words
  localparam int WRITE_COUNT = 14;

  // MAIN RESET FLAG
  // The flag rises asynchronously, so it is registered once more before it
  // reaches the response flops and the ERROR decision.
  logic main_reset;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      main_reset <= 1'b1;
    end else begin
      main_reset <= main_reset_flag;
    end
  end

  // ADDRESS DECODE
  logic [5:0]  word;
  logic        page;
  logic [9:0]  address_stage;
  logic [5:0]  address_power;
  logic        address_id;
  logic        address_status;
  logic        address_irq_enable;
  logic        address_irq_status;
  logic        address_clear;
  logic        address_drop;
  logic        address_sequence;
  logic        address_overrun;
  logic        address_commit;

  assign word = ahb_haddr[7:2];
  assign page = ahb_haddr[11:8] == 4'd0;
  assign address_id = page && word == 6'd0;
  assign address_status = page && word == 6'd1;
  assign address_irq_enable = page && word == 6'd2;
  assign address_irq_status = page && word == 6'd3;
  assign address_clear = page && word == 6'd4;
  assign address_drop = page && word == 6'd5;
  assign address_sequence = page && word == 6'd6;
  assign address_overrun = page && word == 6'd7;
  assign address_commit = page && word == 6'd26;

  for (genvar w = 0; w < 10; w++) begin : g_stage_decode
    assign address_stage[w] = page && word == 6'(16 + w);
  end

  for (genvar k = 0; k < 6; k++) begin : g_power_decode
    assign address_power[k] = page && word == 6'(32 + k);
  end

  logic [READ_COUNT-1:0]  read_decode;
  logic [WRITE_COUNT-1:0] write_decode;
  logic                   read_only;

  assign read_decode = {address_power, address_stage, address_overrun, address_sequence,
                        address_drop, address_irq_status, address_irq_enable,
                        address_status, address_id};
  assign write_decode = {address_stage, address_commit, address_clear,
                         address_irq_status, address_irq_enable};
  assign read_only = address_id || address_status || address_drop || address_sequence
                  || address_overrun || (|address_power);

  // ACCESS RULES
  // The response starts before the write data is seen, so a commit or clear
  // write now in its data phase already counts as pending.
  logic                   transfer;
  logic                   word_access;
  logic                   mapped;
  logic                   commit_pending;
  logic                   clear_pending;
  logic                   commit_busy;
  logic                   clear_busy;
  logic                   illegal;
  logic [WRITE_COUNT-1:0] write_select;
  logic [READ_COUNT-1:0]  read_select;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word_access = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  assign mapped = (|read_decode) || (|write_decode);
  assign commit_busy = commit_pending || write_select[WRITE_COMMIT] || main_reset;
  assign clear_busy = clear_pending || (write_select[WRITE_CLEAR] && |ahb_hwdata[1:0]) || main_reset;

  assign illegal = !word_access
                || !mapped
                || (ahb_hwrite && read_only)
                || (ahb_hwrite && (address_commit || |address_stage) && commit_busy)
                || (ahb_hwrite && address_clear && clear_busy)
                || (!ahb_hwrite && (|address_power) && main_reset);

  // DATA PHASE AND RESPONSE
  // An ERROR takes two cycles, the first with HREADYOUT low.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= '0;
      read_select <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      write_select <= (transfer && !illegal && ahb_hwrite) ? write_decode : '0;
      read_select <= (transfer && !illegal && !ahb_hwrite) ? read_decode : '0;
      ahb_hreadyout <= !(transfer && illegal);
      ahb_hresp <= (transfer && illegal) || !ahb_hreadyout;
    end
  end

  // CONTROL REGISTERS
  logic [2:0] irq_enable;
  logic       result_valid;
  logic       overrun_flag;
  logic       commit_done;
  logic       commit_confirmed;  // the commit's SRAM write acknowledged
  logic       result_release;
  logic       snapshot_arrive;
  logic       result_accept;
  logic       overrun;

  // A result that arrives in the cycle of a release is accepted, not overrun.
  assign result_release = write_select[WRITE_IRQ_STATUS] && ahb_hwdata[0];
  assign result_accept = snapshot_arrive && snapshot_new && (!result_valid || result_release);
  assign overrun = snapshot_arrive && snapshot_new && result_valid && !result_release;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 3'b000;
      result_valid <= 1'b0;
      overrun_flag <= 1'b0;
      commit_done <= 1'b0;
      irq <= 1'b0;
    end else begin
      if (write_select[WRITE_IRQ_ENABLE]) begin
        irq_enable <= ahb_hwdata[2:0];
      end
      if (result_accept) begin
        result_valid <= 1'b1;
      end else if (result_release) begin
        result_valid <= 1'b0;
      end
      if (overrun) begin
        overrun_flag <= 1'b1;
      end else if (write_select[WRITE_IRQ_STATUS] && ahb_hwdata[1]) begin
        overrun_flag <= 1'b0;
      end
      if (commit_confirmed) begin
        commit_done <= 1'b1;
      end else if (write_select[WRITE_IRQ_STATUS] && ahb_hwdata[2]) begin
        commit_done <= 1'b0;
      end
      irq <= |({commit_done, overrun_flag, result_valid} & irq_enable);
    end
  end

  // STAGING WORDS
  for (genvar w = 0; w < 10; w++) begin : g_stage
    logic        stage_clk;
    logic [31:0] stage_word;

    clock_gate u_stage_gate (
      .clk         (hclk),
      .enable      (write_select[WRITE_STAGE + w]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_word <= ahb_hwdata;
    end

    assign staging[32*w +: 32] = stage_word;
  end

  // COMMIT
  always_ff @(posedge hclk) begin
    if (write_select[WRITE_COMMIT]) begin
      commit_index <= ahb_hwdata[10:0];
    end
  end

  handshake_requester u_commit_requester (
    .clk         (hclk),
    .rst_n       (rst_n),
    .start       (write_select[WRITE_COMMIT]),
    .acknowledge (commit_acknowledge),
    .pending     (commit_pending),
    .request     (commit_request),
    .done        (commit_confirmed)
  );

  // COUNTER CLEAR
  logic clear_start;

  assign clear_start = write_select[WRITE_CLEAR] && |ahb_hwdata[1:0];

  always_ff @(posedge hclk) begin
    if (clear_start) begin
      clear_select <= ahb_hwdata[1:0];
    end
  end

  handshake_requester u_clear_requester (
    .clk         (hclk),
    .rst_n       (rst_n),
    .start       (clear_start),
    .acknowledge (clear_acknowledge),
    .pending     (clear_pending),
    .request     (clear_request),
    .done        ()
  );

  logic [31:0] overrun_count;

  event_counter u_overrun_counter (
    .clk       (hclk),
    .rst_n     (rst_n),
    .clear     (write_select[WRITE_CLEAR] && ahb_hwdata[2]),
    .increment (overrun),
    .value     (overrun_count)
  );

  // SNAPSHOT RECEIVER
  logic snapshot_request_sync;

  synchronizer u_snapshot_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  assign snapshot_arrive = snapshot_request_sync && !snapshot_acknowledge;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_arrive) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!snapshot_request_sync) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  logic        count_clk;
  logic [31:0] drop_count;
  logic [31:0] sequence_count;

  clock_gate u_count_gate (
    .clk         (hclk),
    .enable      (snapshot_arrive),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      sequence_count <= '0;
    end else begin
      drop_count <= snapshot_drop_count;
      sequence_count <= snapshot_sequence_count;
    end
  end

  // POWER RESULT
  logic             power_clk;
  logic [2:0][42:0] power;

  clock_gate u_power_gate (
    .clk         (hclk),
    .enable      (result_accept),
    .test_enable (test_enable),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power <= snapshot_sums;
  end

  // READ DATA
  logic [READ_COUNT-1:0][31:0] read_value;

  assign read_value[READ_ID] = ID_VALUE;
  assign read_value[READ_STATUS] = {28'd0, result_valid, clear_pending, main_reset, commit_pending};
  assign read_value[READ_IRQ_ENABLE] = {29'd0, irq_enable};
  assign read_value[READ_IRQ_STATUS] = {29'd0, commit_done, overrun_flag, result_valid};
  assign read_value[READ_DROP] = drop_count;
  assign read_value[READ_SEQUENCE] = sequence_count;
  assign read_value[READ_OVERRUN] = overrun_count;

  for (genvar w = 0; w < 10; w++) begin : g_stage_read
    assign read_value[READ_STAGE + w] = staging[32*w +: 32];
  end

  for (genvar n = 0; n < 3; n++) begin : g_power_read
    assign read_value[READ_POWER + 2*n] = power[n][31:0];
    assign read_value[READ_POWER + 2*n + 1] = {21'd0, power[n][42:32]};
  end

  always_comb begin
    ahb_hrdata = '0;
    for (int i = 0; i < READ_COUNT; i++) begin
      ahb_hrdata = ahb_hrdata | ({32{read_select[i]}} & read_value[i]);
    end
  end

endmodule
