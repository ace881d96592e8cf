// Shifts a pseudo-random sequence through one scan chain and finds its length and inversion.
`timescale 1ns/1ps
module scan_chain_check #(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic start,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic failed
);

  // A lag is taken only where at least this many samples follow it.
  localparam int OVERLAP = 256;

  int expected_length;
  int expected_inversion;
  int cycles;
  bit sent[];
  logic received[];
  logic [31:0] lfsr;

  int lag_count;
  int found_length;
  int found_inversion;

  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    failed = 1'b0;

    // EXPECTED CHAIN
    if (!$value$plusargs($sformatf("scan_length_%0d=%%d", INDEX), expected_length) ||
        !$value$plusargs($sformatf("scan_inversion_%0d=%%d", INDEX), expected_inversion)) begin
      $display("FAIL scan chain %0d: no +scan_length_%0d or +scan_inversion_%0d", INDEX, INDEX, INDEX);
      failed = 1'b1;
      done = 1'b1;
    end
    else begin
      cycles = 2 * expected_length + 2 * OVERLAP;
      sent = new[cycles];
      received = new[cycles];
      lfsr = 32'h1234_5678 ^ (32'h9E37_79B9 * (INDEX + 1));

      // SHIFT
      wait (start);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge clk);
        received[cycle] = scan_out;
        sent[cycle] = lfsr[0];
        scan_in = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end

      // LAG AND INVERSION
      // A bit driven at one falling edge leaves a chain of N flops at the
      // falling edge N cycles later, so the lag in cycles is the flop count.
      lag_count = 0;
      for (int lag = 0; lag + OVERLAP <= cycles; lag++) begin
        logic inversion;
        bit agree;

        if ($isunknown(received[lag])) continue;
        inversion = received[lag] ^ sent[0];
        agree = 1'b1;
        for (int cycle = lag; cycle < cycles; cycle++) begin
          if (received[cycle] !== (sent[cycle - lag] ^ inversion)) begin
            agree = 1'b0;
            break;
          end
        end
        if (agree) begin
          lag_count++;
          found_length = lag;
          found_inversion = int'(inversion);
        end
      end

      // VERDICT
      if (lag_count != 1) begin
        $display("FAIL scan chain %0d: %0d flops expected, the output repeats the input at %0d lags in %0d cycles",
                 INDEX, expected_length, lag_count, cycles);
        failed = 1'b1;
      end
      else if (found_length != expected_length || found_inversion != expected_inversion) begin
        $display("FAIL scan chain %0d: %0d flops and inversion %0d expected, length %0d and inversion %0d found",
                 INDEX, expected_length, expected_inversion, found_length, found_inversion);
        failed = 1'b1;
      end
      else begin
        $display("scan chain %0d: %0d flops, length %0d and inversion %0d found in %0d cycles",
                 INDEX, expected_length, found_length, found_inversion, cycles);
      end
      done = 1'b1;
    end
  end

endmodule
