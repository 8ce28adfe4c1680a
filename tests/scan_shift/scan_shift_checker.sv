// Scan shift stimulus and check

`timescale 1ns / 1ps

module scan_shift_checker #(
  parameter int CHAINS = 4,
  parameter int MAX_LENGTH = 4096,
  parameter real PERIOD_NS = 10.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  // Fewest bits compared behind the measured length, so that a chance match
  // of two random streams has odds below 2^-64
  localparam int MIN_COMPARED = 64;
  localparam int MAX_SHIFTS = 2 * MAX_LENGTH + MIN_COMPARED;

  int          lengths [CHAINS];
  int          inverted [CHAINS];
  logic        sent [CHAINS][MAX_SHIFTS];
  logic        seen [CHAINS][MAX_SHIFTS];
  int          shifts;
  int          failures;
  logic [31:0] state;

  initial clk = 1'b0;

  // Generate a random bit
  function automatic logic next_bit(inout logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value[0];
  endfunction

  initial begin
    int chains;
    int longest;

    // Read the chain lengths and output polarities from the netlist trace. A
    // chain that the trace could not follow is still shifted and measured.
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan shift: FAIL: the trace gives no +chains=%0d", CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        lengths[chain] = -1;
        inverted[chain] = -1;
      end
      else if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $fatal(1, "scan shift: FAIL: chain %0d length %0d is outside 1 to %0d", chain, lengths[chain], MAX_LENGTH);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    if (longest == 0) begin
      longest = MAX_LENGTH;
    end

    // Shift twice the longest chain, so that a chain up to twice its traced
    // length still shows its own length
    shifts = 2 * longest + MIN_COMPARED;
    $display("scan shift: %0d chains, longest %0d flops, shifting %0d bits", CHAINS, longest, shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < shifts; bit_index++) begin
        sent[chain][bit_index] = next_bit(state);
      end
    end

    // Sample each output after the edges so far, then drive the next bit
    scan_in = '0;
    for (int bit_index = 0; bit_index < shifts; bit_index++) begin
      #(PERIOD_NS / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][bit_index] = scan_out[chain];
        scan_in[chain] = sent[chain][bit_index];
      end
      clk = 1'b0;
      #(PERIOD_NS / 2);
      clk = 1'b1;
      if ((bit_index + 1) % 500 == 0) begin
        $display("scan shift: %0d of %0d bits shifted", bit_index + 1, shifts);
      end
    end

    // Measure each chain as the shortest delay and polarity under which
    // every later output bit equals the bit sent that many edges before
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int polarity;
      int unknown;
      measured = -1;
      polarity = 0;
      for (int delay = 0; delay <= shifts - MIN_COMPARED && measured < 0; delay++) begin
        for (int flip = 0; flip < 2 && measured < 0; flip++) begin
          bit match;
          match = 1'b1;
          for (int bit_index = delay; bit_index < shifts && match; bit_index++) begin
            match = seen[chain][bit_index] === (sent[chain][bit_index - delay] ^ flip[0]);
          end
          if (match) begin
            measured = delay;
            polarity = flip;
          end
        end
      end
      unknown = 0;
      for (int bit_index = shifts / 2; bit_index < shifts; bit_index++) begin
        unknown += $isunknown(seen[chain][bit_index]);
      end
      if (lengths[chain] < 0) begin
        if (measured < 0) begin
          $error("scan shift: chain %0d: FAIL, not traced, and no length up to %0d brings the pattern out; %0d of the last %0d bits unknown",
                 chain, shifts - MIN_COMPARED, unknown, shifts - shifts / 2);
        end
        else begin
          $error("scan shift: chain %0d: FAIL, not traced; %0d flops with output %s in simulation",
                 chain, measured, polarity ? "inverted" : "true");
        end
        failures++;
      end
      else if (measured == lengths[chain] && polarity == inverted[chain]) begin
        $display("scan shift: chain %0d: ok, %0d flops, output %s, as traced",
                 chain, measured, polarity ? "inverted" : "true");
      end
      else if (measured < 0) begin
        $error("scan shift: chain %0d: FAIL, no length up to %0d brings the pattern out; traced %0d flops; %0d of the last %0d bits unknown",
               chain, shifts - MIN_COMPARED, lengths[chain], unknown, shifts - shifts / 2);
        failures++;
      end
      else begin
        $error("scan shift: chain %0d: FAIL, %0d flops with output %s in simulation, %0d flops with output %s traced",
               chain, measured, polarity ? "inverted" : "true", lengths[chain], inverted[chain] ? "inverted" : "true");
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end
    else begin
      $error("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
