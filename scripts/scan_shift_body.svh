// Scan shift and compare, shared by the slice and block benches

// Every chain gets its own pseudo-random stream, driven and sampled on the
// falling edge, clear of the flops' rising edge.
function automatic logic stream(int chain, int cycle);
  logic [31:0] value = 32'h9e37_79b9 * (chain + 1) ^ (cycle * 32'h85eb_ca6b);
  value ^= value >> 15;
  value *= 32'h2c1b_3c6d;
  value ^= value >> 12;
  return value[7];
endfunction

int longest = 0;
int checked [CHAINS];
int failed [CHAINS];
int errors = 0;

initial begin
  foreach (CHAIN_LENGTH[chain]) begin
    longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    checked[chain] = 0;
    failed[chain] = 0;
  end

  for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int sent = cycle - CHAIN_LENGTH[chain];
      if (sent >= 0 && sent < PATTERN) begin
        automatic logic expected = stream(chain, sent) ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (failed[chain] == 0) begin
            $display("chain %0d: bit %0d came out as %b, expected %b", chain, sent, scan_out[chain], expected);
          end
          failed[chain]++;
        end
      end
      scan_in[chain] = cycle < PATTERN ? stream(chain, cycle) : 1'b0;
    end
  end

  for (int chain = 0; chain < CHAINS; chain++) begin
    $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain], failed[chain], checked[chain]);
    if (failed[chain] != 0 || checked[chain] != PATTERN) begin
      errors++;
    end
  end
  if (errors != 0) begin
    $error("%0d of %0d chains failed", errors, CHAINS);
  end else begin
    $display("all %0d chains shifted %0d bits intact", CHAINS, PATTERN);
  end
  $finish;
end
