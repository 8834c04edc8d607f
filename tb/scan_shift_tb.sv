`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 2;
  parameter int LIMIT = 4096;
  parameter int MARGIN = 64;
  localparam real HALF_PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) cfg_clk = ~cfg_clk;

  // Functional inputs are left open. In shift every flop takes its scan
  // input and every clock gate is held open by scan_en, so they are not seen.
`ifdef SCAN_TOP
  pcrf_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  pcrf_slice dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  logic [CHAINS-1:0] driven [$];
  logic [CHAINS-1:0] seen [$];

  // scan_out is sampled before scan_in changes, so a chain of L flops shows
  // the bit driven in cycle g at the sample of cycle g + L
  task automatic shift(input logic [CHAINS-1:0] bits);
    @(negedge clk);
    seen.push_back(scan_out);
    scan_in = bits;
    driven.push_back(bits);
  endtask

  function automatic logic pattern_bit(int chain, int index, int length);
    logic [31:0] hash;
    if (index < length / 2) begin
      return 1'((index + chain) % 2);
    end
    hash = (32'(index) * 32'h9e3779b1) ^ (32'(chain + 1) * 32'h85ebca6b);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  int reference [CHAINS];
  int length [CHAINS];
  logic baseline [CHAINS];

  initial begin
    string lengths_file;
    int walk_start;
    int longest;
    int failures;
    int pattern_length;
    logic [CHAINS-1:0] bits;

    failures = 0;
    foreach (reference[chain]) reference[chain] = -1;
    if ($value$plusargs("lengths=%s", lengths_file)) begin
      $readmemh(lengths_file, reference);
    end

    // flush
    repeat (LIMIT) shift('0);

    // walking one
    walk_start = seen.size();
    shift('1);
    foreach (length[chain]) begin
      length[chain] = 0;
      baseline[chain] = seen[walk_start][chain];
    end
    for (int cycle = 1; cycle <= LIMIT; cycle++) begin
      automatic bit searching = 0;
      shift('0);
      foreach (length[chain]) begin
        if (length[chain] == 0 && seen[walk_start + cycle][chain] !== baseline[chain]) begin
          length[chain] = cycle;
        end
        searching |= (length[chain] == 0);
      end
      if (!searching) break;
    end
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] > longest) longest = length[chain];
    end

    // alternating, then scrambled
    pattern_length = longest + MARGIN;
    for (int index = 0; index < pattern_length; index++) begin
      foreach (length[chain]) bits[chain] = pattern_bit(chain, index, pattern_length);
      shift(bits);
    end
    repeat (longest + MARGIN) shift('0);

    // every chain against its own length
    foreach (length[chain]) begin
      automatic int mismatches = 0;
      automatic int first = -1;
      automatic string verdict = "ok";
      string inversion;
      logic inverts;

      if (length[chain] == 0) begin
        verdict = $sformatf("FAIL no walking one at scan_out within %0d cycles, output stays %b",
                            LIMIT, baseline[chain]);
      end else begin
        inverts = 1'(length[chain] % 2);
        for (int sample = walk_start; sample < seen.size(); sample++) begin
          if (seen[sample][chain] !== (driven[sample - length[chain]][chain] ^ inverts)) begin
            if (first < 0) first = sample - walk_start;
            mismatches++;
          end
        end
        if (baseline[chain] !== inverts) begin
          verdict = $sformatf("FAIL flushed output %b, wanted %b for %0d flops",
                              baseline[chain], inverts, length[chain]);
        end else if (mismatches) begin
          verdict = $sformatf("FAIL %0d bits differ from the input delayed %0d cycles, first at cycle %0d",
                              mismatches, length[chain], first);
        end else if (reference[chain] < 0) begin
          verdict = "FAIL no flop count to compare";
        end else if (reference[chain] != length[chain]) begin
          verdict = $sformatf("FAIL length %0d, layout counted %0d flops", length[chain], reference[chain]);
        end
      end
      if (verdict != "ok") failures++;
      inversion = (length[chain] % 2) ? "inverted" : "not inverted";
      $display("chain %0d: length %0d, %s, reference %0d, %0d bits checked: %s", chain, length[chain],
               inversion, reference[chain], seen.size() - walk_start, verdict);
    end

    $display("%0d cycles at %0.1f ns", seen.size(), 2 * HALF_PERIOD_NS);
    if (failures) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
