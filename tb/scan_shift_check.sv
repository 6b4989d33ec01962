`timescale 1ns/1ps

// every chain takes a stream of its own from the start; from the edge on which
// the first bit can reach scan_out, each output is compared every cycle with
// the bit shifted in exactly LENGTH edges before, inverted where the chain's
// parity is odd. A chain that is longer, shorter, cut or of the other parity
// differs on about half of the compared bits.
module scan_shift_check #(
  parameter int                     CHAINS = 1,
  parameter logic [CHAINS-1:0][31:0] LENGTH = '0,
  parameter logic [CHAINS-1:0]       INVERT = '0,
  parameter int                     TAIL = 64,
  parameter int unsigned            SEED = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  function automatic logic stream(int unsigned chain, int unsigned cycle);
    int unsigned value = SEED ^ (chain * 32'h9e37_79b1) ^ (cycle * 32'h85eb_ca77);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    value = value * 32'hc2b2_ae35;
    value ^= value >> 16;
    return value[0];
  endfunction

  int unsigned longest;
  int unsigned compared;
  int unsigned mismatches;
  int unsigned chain_mismatches [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] == 0) begin
        $error("scan shift: chain %0d has no length", chain);
      end
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
      chain_mismatches[chain] = 0;
    end
    compared = 0;
    mismatches = 0;
    done = 1'b0;

    for (int unsigned cycle = 0; cycle < longest + TAIL; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream(chain, cycle);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          logic expected;
          expected = stream(chain, cycle + 1 - LENGTH[chain]) ^ INVERT[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            mismatches++;
            chain_mismatches[chain]++;
            if (chain_mismatches[chain] <= 3) begin
              $display("scan shift: chain %0d, edge %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_mismatches[chain] != 0) begin
        $display("scan shift: chain %0d (%0d flops, parity %0d): %0d mismatches", chain, LENGTH[chain],
                 INVERT[chain], chain_mismatches[chain]);
      end
    end
    $display("scan shift: %0d chains, %0d edges, %0d bits compared, %0d mismatches", CHAINS,
             longest + TAIL, compared, mismatches);
    if (mismatches != 0 || compared < CHAINS * (TAIL + 1)) begin
      $error("scan shift: failed");
    end else begin
      $display("scan shift: passed");
    end
    done = 1'b1;
  end

endmodule
