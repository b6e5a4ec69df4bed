  // CLOCKS
  // Every chain stays in one domain, so both clocks shift in phase at 40 ns.
  logic shift_clock = 1'b0;

  always #20 shift_clock = !shift_clock;
// @CLOCKS@

  // PATTERNS
  bit pattern [CHAINS][SHIFTS];
  bit observed [CHAINS][SHIFTS + 1];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int delay_seen [CHAINS];

  task automatic make_patterns();
    logic [30:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 31'h2aaa_5555 ^ 31'(c * 32'h9e37_79b9);
      for (int n = 0; n < SHIFTS; n++) begin
        state = {state[29:0], state[30] ^ state[27]};
        pattern[c][n] = state[0];
      end
    end
  endtask

  // DELAY SEEN
  // The smallest delay that explains at least 16 output bits, for the
  // report of a chain that fails.
  function automatic int find_delay(int c);
    for (int d = 1; d <= SHIFTS - 15; d++) begin
      bit match;
      match = 1'b1;
      for (int n = d; n <= SHIFTS && match; n++) begin
        match = observed[c][n] == pattern[c][n - d];
      end
      if (match) begin
        return d;
      end
    end
    return -1;
  endfunction

  // SHIFT
  // Bit n goes in ahead of the (n + 1)th rising edge, and scan_out is read
  // at the falling edge after it.
  initial begin
    int failed;
    string verdict;

// @IDLE@
    scan_in = '0;
    make_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[scan_in_bit[c]] = pattern[c][0];
    end

    for (int n = 1; n <= SHIFTS; n++) begin
      @(negedge shift_clock);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][n] = scan_out[scan_out_bit[c]] ^ inverted[c];
        if (n >= length[c]) begin
          checked[c]++;
          if (observed[c][n] != pattern[c][n - length[c]]) begin
            mismatches[c]++;
          end
        end
        if (n < SHIFTS) begin
          scan_in[scan_in_bit[c]] = pattern[c][n];
        end
      end
    end

    // RESULT
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      delay_seen[c] = find_delay(c);
      verdict = "pass";
      if (mismatches[c] != 0 || checked[c] < 16) begin
        failed++;
        verdict = "FAIL";
      end
      $display("CHAIN scan_in[%0d] -> scan_out[%0d] length %0d checked %0d mismatches %0d delay seen %0d %s",
               scan_in_bit[c], scan_out_bit[c], length[c], checked[c], mismatches[c], delay_seen[c], verdict);
    end
    if (failed == 0) begin
      $display("SHIFT PASS: %0d chains, %0d shifts", CHAINS, SHIFTS);
    end else begin
      $display("SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end
