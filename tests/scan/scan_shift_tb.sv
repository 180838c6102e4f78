// Scan shift bench

`timescale 1ns/10ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam int REPORTED = 8;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  scan_dut dut (.clock(clock), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  // Scan clock of 10 ns
  always #5 clock = ~clock;

  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int unsigned state;
    int failures;

    // Draw a pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[LENGTH[chain]];
      state = 32'h1234_5678 + chain;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][position] = state[7];
      end
      $display("scan: chain %0d has %0d flops%s", chain, LENGTH[chain], INVERT[chain] ? ", inverting" : "");
    end

    // Load each pattern, then shift it out while loading its complement
    // The bit driven before edge p shows on scan_out after edge p + LENGTH - 1, so it is read LENGTH cycles later.
    for (int cycle = 0; cycle < 2 * LONGEST; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - LENGTH[chain];
        if (position >= 0 && position < LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][position] ^ INVERT[chain])) begin
            if (mismatches[chain] < REPORTED)
              $display("scan: chain %0d bit %0d came out as %b, expected %b", chain, position, scan_out[chain],
                       pattern[chain][position] ^ INVERT[chain]);
            mismatches[chain]++;
          end
        end
        if (cycle < LENGTH[chain])
          scan_in[chain] = pattern[chain][cycle];
        else if (cycle < 2 * LENGTH[chain])
          scan_in[chain] = !pattern[chain][cycle - LENGTH[chain]];
      end
      if (cycle % 2000 == 0)
        $display("scan: cycle %0d of %0d", cycle, 2 * LONGEST);
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d compared %0d of %0d bits, %0d mismatches", chain, compared[chain], LENGTH[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != LENGTH[chain])
        failures++;
    end
    if (failures != 0)
      $error("scan: FAIL %0d chains", failures);
    else
      $display("scan: PASS %0d chains", CHAINS);
    $finish;
  end
endmodule
