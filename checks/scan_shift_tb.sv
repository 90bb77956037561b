// Shift through every scan chain of a netlist and compare each scan_out with its scan_in
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_LENGTH = 16384;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every other input is left open: with scan_en high no flop reads its D input
  `SCAN_TOP dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock, 10 ns
  always #5 clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_mismatch [CHAINS];
  bit history [CHAINS][2 * MAX_LENGTH + 256];

  initial begin
    string chain_file;
    int handle;
    int k;
    int chain_length;
    int inversions;
    int own_flops;
    int longest;
    int cycles;
    logic [63:0] state;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SHIFT ERROR no +chains= file");
      $finish;
    end
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $display("SHIFT ERROR cannot open %s", chain_file);
      $finish;
    end

    // Chain lengths and polarity from the trace of the database
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(handle, "chain %d length %d inversions %d own_flops %d\n", k, chain_length, inversions, own_flops) != 4 || k != i) begin
        $display("SHIFT ERROR chain file line %0d unreadable", i);
        $finish;
      end
      if (chain_length > MAX_LENGTH) begin
        $display("SHIFT ERROR chain %0d of %0d flops is longer than %0d", i, chain_length, MAX_LENGTH);
        $finish;
      end
      length[i] = chain_length;
      invert[i] = inversions[0];
      longest = chain_length > longest ? chain_length : longest;
    end
    $fclose(handle);

    // The pattern runs for twice the longest chain, so every chain sees more bits out than it holds
    cycles = 2 * longest + 256;
    state = 64'h9e37_79b9_7f4a_7c15;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (n >= length[i]) begin
          compared[i]++;
          if ($isunknown(scan_out[i])) begin
            unknown[i]++;
          end else if (scan_out[i] !== (history[i][n - length[i]] ^ invert[i])) begin
            if (mismatches[i] == 0) first_mismatch[i] = n;
            mismatches[i]++;
          end
        end
      end
      for (int i = 0; i < CHAINS; i++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        history[i][n] = state[0];
        scan_in[i] = state[0];
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("SHIFT chain %0d length %0d compared %0d mismatches %0d unknown %0d first %0d",
               i, length[i], compared[i], mismatches[i], unknown[i], mismatches[i] ? first_mismatch[i] : -1);
    end
    $display("SHIFT done cycles %0d", cycles);
    $finish;
  end

endmodule
