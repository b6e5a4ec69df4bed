// Input stream register, drop and sequence checks, and phase-aligned tone bus to the partitions.
module axis_distributor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] s_axis_tdata,   // bits 15:14 and 31:30 of each lane are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] s_axis_tuser,

  input  logic        clear_drop_count,
  input  logic        clear_sequence_count,
  output logic [31:0] drop_count,
  output logic [31:0] sequence_count,

  output logic [3:0]  tone_valid,     // one per partition
  output logic [47:0] tone_data,      // low 8 bits of each axis, mode k at 16k+15:16k
  output logic [15:0] tone_user,
  output logic [1:0]  tone_wait       // cycles the tone waited for its partition phase
);

  // INPUT REGISTER
  logic        input_valid;
  logic [47:0] input_data;
  logic [15:0] input_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= s_axis_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= {s_axis_tdata[87:80], s_axis_tdata[71:64],
                   s_axis_tdata[55:48], s_axis_tdata[39:32],
                   s_axis_tdata[23:16], s_axis_tdata[7:0]};
    input_user <= s_axis_tuser;
  end

  logic [1:0]  input_partition;
  logic [10:0] input_index;
  logic        input_start;

  assign input_partition = input_user[1:0];
  assign input_index = input_user[10:0];
  assign input_start = input_user[11];

  // PHASE COUNTER
  // Partition p is loaded from the bus register at the end of a cycle with phase p.
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // DROP RULE
  // Counted from the last accepted beat, never from the phase, so that the
  // rule can be seen at the port.
  logic [3:0][1:0] guard;
  logic            accept;
  logic            drop;

  assign accept = input_valid && guard[input_partition] == 2'd0;
  assign drop = input_valid && guard[input_partition] != 2'd0;

  for (genvar p = 0; p < 4; p++) begin : g_guard
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        guard[p] <= 2'd0;
      end else if (accept && input_partition == p) begin
        guard[p] <= 2'd3;
      end else if (guard[p] != 2'd0) begin
        guard[p] <= guard[p] - 2'd1;
      end
    end
  end

  // SEQUENCE CHECK
  logic [10:0] last_index;
  logic        index_seen;
  logic        index_error;
  logic        start_error;

  assign index_error = index_seen && input_index != last_index + 11'd1;
  assign start_error = input_start != (input_index == 11'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_seen <= 1'b0;
    end else if (input_valid) begin
      index_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      last_index <= input_index;
    end
  end

  // EVENT COUNTERS
  logic drop_event;
  logic sequence_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
      sequence_event <= 1'b0;
    end else begin
      drop_event <= drop;
      sequence_event <= input_valid && (index_error || start_error);
    end
  end

  event_counter u_drop_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_drop_count),
    .increment (drop_event),
    .value     (drop_count)
  );

  event_counter u_sequence_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_sequence_count),
    .increment (sequence_event),
    .value     (sequence_count)
  );

  // PARTITION HOLD
  // The drop rule guarantees that a hold is empty before its partition
  // accepts the next tone.
  logic [1:0]       arrival_wait;
  logic             direct;
  logic [3:0]       hold_valid;
  logic [3:0][47:0] hold_data;
  logic [3:0][15:0] hold_user;
  logic [3:0][1:0]  hold_wait;

  assign arrival_wait = input_partition - phase;
  assign direct = accept && arrival_wait == 2'd0;

  for (genvar p = 0; p < 4; p++) begin : g_hold
    logic load;

    assign load = accept && input_partition == p && arrival_wait != 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid[p] <= 1'b0;
      end else if (load) begin
        hold_valid[p] <= 1'b1;
      end else if (phase == p) begin
        hold_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        hold_data[p] <= input_data;
        hold_user[p] <= input_user;
        hold_wait[p] <= arrival_wait;
      end
    end
  end

  // BUS REGISTER
  logic released;
  logic entering;

  assign released = hold_valid[phase];
  assign entering = released || direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_valid <= 4'b0000;
    end else begin
      tone_valid <= entering ? 4'b0001 << phase : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (released) begin
      tone_data <= hold_data[phase];
      tone_user <= hold_user[phase];
      tone_wait <= hold_wait[phase];
    end else if (direct) begin
      tone_data <= input_data;
      tone_user <= input_user;
      tone_wait <= 2'd0;
    end
  end

endmodule
