`timescale 1ns/1ps

module scan_tb;

  import scan_chains::*;

  localparam real PERIOD = 5.0;
  localparam int HEAD_BITS = 16;

  // cycles of the shift sequence
  // Zeros fill every chain, one marker follows, then a head unique to the chain and 0011
  // repeated over the whole length, and zeros again until all of it has come out.
  localparam int FLUSH = LONGEST + 16;
  localparam int MARKER = FLUSH;
  localparam int HEAD = MARKER + FLUSH;
  localparam int PATTERN = HEAD + HEAD_BITS;
  localparam int CYCLES = PATTERN + 2 * FLUSH;

  logic tclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] observed [CYCLES];

  scan_dut u_dut (
    .tclk     (tclk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  function automatic logic stimulus(int chain, int cycle);
    logic [HEAD_BITS-1:0] head;
    head = {4'b1110, 8'(chain), 4'b0101};
    if (cycle == MARKER) begin
      return 1'b1;
    end
    if (cycle >= HEAD && cycle < PATTERN) begin
      return head[HEAD_BITS - 1 - (cycle - HEAD)];
    end
    if (cycle >= PATTERN && cycle < PATTERN + FLUSH) begin
      return 1'((cycle - PATTERN) >> 1);
    end
    return 1'b0;
  endfunction

  // shift
  // Outputs are sampled and inputs driven a quarter period before each rising edge, so a bit
  // driven in cycle c comes out in cycle c plus the chain length.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4);
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      #(PERIOD / 4);
      tclk = 1'b1;
      #(PERIOD / 2);
      tclk = 1'b0;
    end
    check();
    $finish;
  end

  // per chain: polarity after the fill, length from the marker, then every bit against the input
  task automatic check();
    int passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic filled;
      int length = -1;
      int wrong = 0;
      int unknown = 0;
      bit pass;
      filled = observed[MARKER][chain];
      if (!$isunknown(filled)) begin
        for (int cycle = MARKER + 1; cycle < HEAD && length < 0; cycle++) begin
          if (observed[cycle][chain] !== filled) begin
            length = cycle - MARKER;
          end
        end
      end
      for (int cycle = MARKER; cycle < CYCLES; cycle++) begin
        logic bit_out;
        bit_out = observed[cycle][chain];
        if ($isunknown(bit_out)) begin
          unknown++;
        end else if (length < 0 || bit_out !== (stimulus(chain, cycle - length) ^ filled)) begin
          wrong++;
        end
      end
      pass = length == layout_length(chain) && filled === layout_inverted(chain) && wrong == 0 && unknown == 0;
      passed += pass;
      $display("SCAN %s chain %0d length %0d layout %0d inverted %b layout %b wrong %0d unknown %0d %s", LEVEL,
               chain, length, layout_length(chain), filled, layout_inverted(chain), wrong, unknown,
               pass ? "PASS" : "FAIL");
    end
    $display("SCAN %s %0d of %0d chains pass over %0d cycles, %0d netlist problems", LEVEL, passed, CHAINS, CYCLES,
             NETLIST_PROBLEMS);
    if (passed == CHAINS && NETLIST_PROBLEMS == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("scan shift failed");
    end
  endtask

endmodule
