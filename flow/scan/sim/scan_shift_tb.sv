// Scan shift testbench around a netlist, with its tables and probes written by scan_sim.py
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_params.svh"

  localparam int WINDOW = 64;
  localparam int CYCLES = MAX_LENGTH + WINDOW;
  localparam realtime PERIOD = 10ns;

  logic             clk_test = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  bit pattern [CHAINS][CYCLES + 1];
  int checked [CHAINS];
  int port_misses [CHAINS];
  int first_port_miss [CHAINS];
  int flop_misses [CHAINS];
  int first_flop_miss [CHAINS];
  int lockup_misses [CHAINS];
  int sram_samples;
  int wen_high [SRAMS];
  int ren_high [SRAMS];
  int pin_samples;
  int pin_low [PINS];

  // one xorshift stream per chain
  task automatic fill_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      bit [31:0] state = 32'h9e37_79b9 ^ (32'(c + 1) * 32'h85eb_ca6b);
      for (int m = 0; m <= CYCLES; m++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c][m] = state[7];
      end
    end
  endtask

  // m shift edges have passed
  task automatic check_chains(int m);
    for (int c = 0; c < CHAINS; c++) begin
      int length = chain_length[c];
      if (m < length)
        continue;
      checked[c]++;

      // scan_out shows the bit shifted in length edges ago, once inverted per flop
      if (scan_out[chain_out_bit[c]] !== (pattern[c][m - length] ^ length[0])) begin
        if (port_misses[c] == 0)
          first_port_miss[c] = m;
        port_misses[c]++;
      end

      if (chain_own[c] == 0)
        continue;
      for (int k = 0; k < length; k++) begin
        bit expected = pattern[c][m - 1 - k] ^ !k[0];
        if (flop_qn[chain_slot[c]][k] !== expected) begin
          if (flop_misses[c] == 0)
            first_flop_miss[c] = k;
          flop_misses[c]++;
        end
      end
    end

    // a lockup latch is transparent while its clock is low and passes the previous flop's QN
    for (int i = 0; i < LOCKUP_COUNT; i++) begin
      int c = lockup_chain[i];
      int k = lockup_position[i];
      if (m >= chain_length[c] && lockup_q[i] !== (pattern[c][m - k] ^ k[0]))
        lockup_misses[c]++;
    end
  endtask

  task automatic check_enables();
    sram_samples++;
    for (int i = 0; i < SRAM_COUNT; i++) begin
      if (sram_wen[i] !== 1'b0)
        wen_high[i]++;
      if (sram_ren[i] !== 1'b0)
        ren_high[i]++;
    end
    pin_samples++;
    for (int i = 0; i < PIN_COUNT; i++)
      if (pin_value[i] !== 1'b1)
        pin_low[i]++;
  endtask

  initial begin
    fill_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      first_port_miss[c] = -1;
      first_flop_miss[c] = -1;
    end

    // each cycle: check at a quarter period, drive scan_in, rise at half, fall at the end
    for (int m = 0; m <= CYCLES; m++) begin
      #(PERIOD / 4);
      check_chains(m);
      check_enables();
      if (m == CYCLES)
        break;
      for (int c = 0; c < CHAINS; c++)
        scan_in[chain_in_bit[c]] = pattern[c][m];
      #(PERIOD / 4);
      clk_test = 1'b1;
      #(PERIOD / 4);
      check_enables();
      #(PERIOD / 4);
      clk_test = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d checked %0d port_misses %0d first_port_miss %0d flop_misses %0d first_flop %0d lockup_misses %0d",
               c, checked[c], port_misses[c], first_port_miss[c], flop_misses[c], first_flop_miss[c],
               lockup_misses[c]);
    for (int i = 0; i < SRAM_COUNT; i++)
      $display("sram %s samples %0d wen_high %0d ren_high %0d", sram_name[i], sram_samples, wen_high[i],
               ren_high[i]);
    for (int i = 0; i < PIN_COUNT; i++)
      $display("pin %s samples %0d low %0d", pin_name[i], pin_samples, pin_low[i]);
    $display("scan shift done after %0d cycles", CYCLES);
    $finish;
  end

endmodule
