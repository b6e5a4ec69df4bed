`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_HALF = 4.255;
  localparam real HCLK_HALF = 5.0;
  localparam int  RESET_NS = 40;     // the specification's minimum for both resets
  localparam int  RUN_CYCLES = 400;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_HALF) clk = !clk;
  always #(HCLK_HALF) hclk = !hclk;

  // DEVICE
  logic        rst_n;
  logic        hresetn;
  logic        s_axis_tvalid;
  logic [95:0] s_axis_tdata;
  logic [15:0] s_axis_tuser;
  logic        m_axis_tvalid;
  logic [95:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        scan_enable;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  thp_top dut (.*);

  // CONTROL OUTPUTS
  // The partitions' line_valid and scan_out are read through the hierarchy,
  // because the top does not bring them out.
  logic [3:0] line_valid;
  logic [3:0] partition_scan_out [4];

  assign line_valid = {dut.u_partition3.line_valid, dut.u_partition2.line_valid,
                       dut.u_partition1.line_valid, dut.u_partition0.line_valid};
  assign partition_scan_out[0] = dut.u_partition0.scan_out;
  assign partition_scan_out[1] = dut.u_partition1.scan_out;
  assign partition_scan_out[2] = dut.u_partition2.scan_out;
  assign partition_scan_out[3] = dut.u_partition3.scan_out;

  // SAMPLING
  // Values are read at each active edge, as the next block would see them.
  bit checking = 1'b0;
  int clk_samples = 0;
  int hclk_samples = 0;
  int unknown_count = 0;
  int unknown_reports = 0;

  task automatic unknown(string name, string value);
    unknown_count++;
    if (unknown_reports < 20) begin
      unknown_reports++;
      $display("UNKNOWN %t %s = %s", $realtime, name, value);
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      clk_samples++;
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
      if ($isunknown(line_valid)) unknown("u_partition*.line_valid", $sformatf("%b", line_valid));
      for (int p = 0; p < 4; p++) begin
        if ($isunknown(partition_scan_out[p])) begin
          unknown($sformatf("u_partition%0d.scan_out", p), $sformatf("%b", partition_scan_out[p]));
        end
      end
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      hclk_samples++;
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
      if ($isunknown(irq)) unknown("irq", $sformatf("%b", irq));
    end
  end

  // AHB ACCESS
  // A single slave, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  int  read_count = 0;
  int  error_count = 0;

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'b010;
    @(posedge hclk);
    while (!ahb_hready) @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = write ? data : '0;
    @(posedge hclk);
    while (!ahb_hready) @(posedge hclk);
    if (!write) begin
      read_count++;
      $display("AHB read 0x%03h = 0x%08h resp %b", address, ahb_hrdata, ahb_hresp);
    end
    if (ahb_hresp) begin
      error_count++;
    end
  endtask

  // STREAM BURST
  // Tones 0..15 of a symbol at full rate with defined data.
  task automatic stream_burst();
    for (int tone = 0; tone < 16; tone++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tuser = {4'd0, tone == 0, 11'(tone)};
      for (int lane = 0; lane < 3; lane++) begin
        s_axis_tdata[32*lane +: 32] = {2'd0, 14'(tone * 37 + lane * 101), 2'd0, 14'(tone * 53 - lane * 7)};
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  int output_beats = 0;

  always @(posedge clk) begin
    if (checking && m_axis_tvalid === 1'b1) begin
      output_beats++;
    end
  end

  // SEQUENCE
  // Every input but the resets is unknown while the resets are asserted,
  // and takes its idle value when they release.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    s_axis_tvalid = 'x;
    s_axis_tdata = 'x;
    s_axis_tuser = 'x;
    ahb_hsel = 'x;
    ahb_haddr = 'x;
    ahb_htrans = 'x;
    ahb_hwrite = 'x;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    scan_enable = 'x;
    test_mode = 'x;
    scan_in = 'x;

    #(RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    checking = 1'b1;

    repeat (20) @(posedge clk);
    ahb_access(1'b0, 12'h000, '0);
    ahb_access(1'b0, 12'h004, '0);
    ahb_access(1'b1, 12'h008, 32'h3);
    ahb_access(1'b0, 12'h0fc, '0);

    stream_burst();

    ahb_access(1'b0, 12'h014, '0);
    ahb_access(1'b0, 12'h018, '0);

    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;

    $display("samples: %0d clk, %0d hclk; output beats %0d of 16; AHB reads %0d, ERROR responses %0d",
             clk_samples, hclk_samples, output_beats, read_count, error_count);
    if (unknown_count == 0 && output_beats == 16 && error_count == 1) begin
      $display("FOUR-STATE PASS: no unknown control output after reset");
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown samples, %0d output beats, %0d ERROR responses",
               unknown_count, output_beats, error_count);
    end
    $finish;
  end

endmodule
