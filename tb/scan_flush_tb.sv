// Scan shift through every chain of a netlist, as the chain file lists them
`timescale 1ns/10ps

module scan_flush_tb;
  import scan_flush_pkg::*;

  // Bits compared at each chain's output once its own contents have left it.
  localparam int PATTERN = 64;

  logic clk = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  string input_name[CHAINS];
  string output_name[CHAINS];
  int length[CHAINS];
  int inverted[CHAINS];
  bit pattern[CHAINS][$];
  bit broken[CHAINS];

  scan_flush_dut dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  initial begin
    string path;
    int file;
    int longest;
    int shortest;
    int failed;
    logic expected;

    // chain file
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain file given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%s %s %d %d", input_name[chain], output_name[chain], length[chain], inverted[chain]) != 4) begin
        $fatal(1, "%s has fewer than %0d chains", path, CHAINS);
      end
    end
    $fclose(file);
    longest = 0;
    shortest = length[0];
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      shortest = (length[chain] < shortest) ? length[chain] : shortest;
    end

    // a pseudo-random pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hace1 ^ 16'(chain * 40503);
      state = (state == 16'd0) ? 16'd1 : state;
      for (int bit_index = 0; bit_index < longest + PATTERN; bit_index++) begin
        pattern[chain].push_back(state[0]);
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end

    // shift
    // After n rising edges the last cell of a chain of length L holds bit n - L of its pattern,
    // inverted when the chain is.
    for (int shifts = 0; shifts <= longest + PATTERN; shifts++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!broken[chain] && shifts >= length[chain] && shifts < length[chain] + PATTERN) begin
          expected = pattern[chain][shifts - length[chain]] ^ inverted[chain][0];
          if (scan_out[chain] !== expected) begin
            $display("chain %s to %s (%0d cells): after %0d shifts expected %b, got %b",
                     input_name[chain], output_name[chain], length[chain], shifts, expected, scan_out[chain]);
            broken[chain] = 1'b1;
          end
        end
        if (shifts < longest + PATTERN) begin
          scan_in[chain] = pattern[chain][shifts];
        end
      end
    end

    // result
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      failed += broken[chain];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %s to %s: %0d cells, %s, %s", input_name[chain], output_name[chain], length[chain],
               inverted[chain] ? "inverting" : "not inverting", broken[chain] ? "broken" : "flushed");
    end
    if (failed) begin
      $display("FAIL %0d of %0d chains do not flush", failed, CHAINS);
      $error("scan flush failed");
    end else begin
      $display("PASS %0d chains flushed, %0d to %0d cells", CHAINS, shortest, longest);
    end
    $finish;
  end

endmodule
