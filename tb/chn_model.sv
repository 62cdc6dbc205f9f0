`timescale 1ns/1ps
package chn_model_pkg;

  class chn_model;

    // TABLES, BY BANK
    logic [31:0] cos_ana [2][128];
    logic [31:0] cos_syn [2][128];
    logic [31:0] eq_low [2][128];
    logic [31:0] eq_high [2][128];
    logic [15:0] route [2][128];
    logic [31:0] lattice [2][32];
    bit cos_ana_known [2][128];
    bit cos_syn_known [2][128];
    bit eq_low_known [2][128];
    bit eq_high_known [2][128];
    bit route_known [2][128];
    bit lattice_known [2][32];

    // EPOCH SINCE RST_N
    int delay = 2;
    int delay_next = 2;
    int delay_change_block = -100;
    int bank_now = 0;
    int bank_at_reset = 0;
    int swap_block = -1;
    int bank_of [1024];
    int delay_of [1024];
    int samples [$];
    int blocks_done = 0;
    int sat_events = 0;
    int rule_errors = 0;

    // ANALYSIS STATE
    int c_history [8][8][3][2];
    int c3_history [8][8];
    int x_history [8][16][2];
    int subband [8][16];

    // SYNTHESIS STATE
    int w_history [8][8];
    int g_history [8][8][4][2];
    int y_out [64][8][16];

    function new();
      forget_memories(1);
      restart(0);
    endfunction

    // TABLE ACCESS

    function bit is_table(int address);
      return (address >= 'h1000 && address < 'h1800) || (address >= 'h2000 && address < 'h2C00) || (address >= 'h3000 && address < 'h3100);
    endfunction

    function void write_word(int address, logic [31:0] data);
      int index;
      int bank;
      if (address >= 'h1000 && address < 'h1400) begin
        index = (address - 'h1000) >> 2;
        bank = index >> 7;
        cos_ana[bank][index % 128] = data;
        cos_ana_known[bank][index % 128] = 1;
      end else if (address >= 'h1400 && address < 'h1800) begin
        index = (address - 'h1400) >> 2;
        bank = index >> 7;
        cos_syn[bank][index % 128] = data;
        cos_syn_known[bank][index % 128] = 1;
      end else if (address >= 'h2000 && address < 'h2800) begin
        index = (address - 'h2000) >> 3;
        bank = index >> 7;
        if ((address & 4) != 0) begin
          eq_high[bank][index % 128] = data;
          eq_high_known[bank][index % 128] = 1;
        end else begin
          eq_low[bank][index % 128] = data;
          eq_low_known[bank][index % 128] = 1;
        end
      end else if (address >= 'h2800 && address < 'h2C00) begin
        index = (address - 'h2800) >> 2;
        bank = index >> 7;
        route[bank][index % 128] = data[15:0];
        route_known[bank][index % 128] = 1;
      end else if (address >= 'h3000 && address < 'h3100) begin
        index = (address - 'h3000) >> 2;
        bank = index >> 5;
        lattice[bank][index % 32] = data;
        lattice_known[bank][index % 32] = 1;
      end
    endfunction

    // Expected read value of a table word, with the bits that are compared
    function bit read_word(int address, output logic [31:0] data, output logic [31:0] mask);
      int index;
      int bank;
      mask = 32'hFFFF_FFFF;
      data = 0;
      if (address >= 'h1000 && address < 'h1400) begin
        index = (address - 'h1000) >> 2;
        bank = index >> 7;
        data = cos_ana[bank][index % 128];
        return cos_ana_known[bank][index % 128];
      end else if (address >= 'h1400 && address < 'h1800) begin
        index = (address - 'h1400) >> 2;
        bank = index >> 7;
        data = cos_syn[bank][index % 128];
        return cos_syn_known[bank][index % 128];
      end else if (address >= 'h2000 && address < 'h2800) begin
        index = (address - 'h2000) >> 3;
        bank = index >> 7;
        if ((address & 4) != 0) begin
          data = eq_high[bank][index % 128];
          mask = 32'h0000_FFFF;
          return eq_high_known[bank][index % 128];
        end
        data = eq_low[bank][index % 128];
        return eq_low_known[bank][index % 128];
      end else if (address >= 'h2800 && address < 'h2C00) begin
        index = (address - 'h2800) >> 2;
        bank = index >> 7;
        data = {16'h0000, route[bank][index % 128]};
        return route_known[bank][index % 128];
      end else if (address >= 'h3000 && address < 'h3100) begin
        index = (address - 'h3000) >> 2;
        bank = index >> 5;
        data = lattice[bank][index % 32];
        return lattice_known[bank][index % 32];
      end
      return 0;
    endfunction

    // MBIST leaves the table memories unknown, scan also the lattice registers
    function void forget_memories(bit with_lattice);
      for (int bank = 0; bank < 2; bank++) begin
        for (int i = 0; i < 128; i++) begin
          cos_ana_known[bank][i] = 0;
          cos_syn_known[bank][i] = 0;
          eq_low_known[bank][i] = 0;
          eq_high_known[bank][i] = 0;
          route_known[bank][i] = 0;
        end
        for (int i = 0; i < 32; i++) begin
          if (with_lattice) lattice_known[bank][i] = 0;
        end
      end
    endfunction

    // EPOCH CONTROL

    function void restart(int bank);
      bank_now = bank;
      bank_at_reset = bank;
      swap_block = -1;
      delay = delay_next;
      delay_change_block = -100;
      samples.delete();
      blocks_done = 0;
      sat_events = 0;
      for (int b = 0; b < 8; b++) begin
        for (int p = 0; p < 8; p++) begin
          c3_history[b][p] = 0;
          w_history[b][p] = 0;
          for (int s = 0; s < 4; s++) begin
            if (s < 3) c_history[b][p][s] = '{0, 0};
            g_history[b][p][s] = '{0, 0};
          end
        end
        for (int k = 0; k < 16; k++) x_history[b][k] = '{0, 0};
      end
    endfunction

    function void schedule_swap(int block);
      if (swap_block >= blocks_done) rule("a second swap was scheduled before the first one started");
      swap_block = block;
    endfunction

    function void rule(string message);
      rule_errors++;
      $error("bench rule: %s", message);
    endfunction

    // ARITHMETIC

    function longint rnd(longint value, int shift);
      return (value + (longint'(1) <<< (shift - 1))) >>> shift;
    endfunction

    function int sat(longint value);
      if (value > 32767) begin
        sat_events++;
        return 32767;
      end
      if (value < -32768) begin
        sat_events++;
        return -32768;
      end
      return int'(value);
    endfunction

    // Blocks before the epoch take the bank that every history entry holds after rst_n
    function void coefficient(int block, int stage, int pair, output int cosine, output int sine);
      int bank;
      int index;
      index = stage * 8 + pair;
      bank = block >= 0 ? bank_of[block % 1024] : bank_at_reset;
      if (!lattice_known[bank][index]) rule($sformatf("lattice bank %0d rotation %0d used before it was loaded", bank, index));
      cosine = $signed(lattice[bank][index][15:0]);
      sine = $signed(lattice[bank][index][31:16]);
    endfunction

    function int cosine_entry(bit synthesis, int bank, int k, int n);
      logic [31:0] word;
      bit known;
      if (synthesis) begin
        word = cos_syn[bank][(k % 8) * 16 + n];
        known = cos_syn_known[bank][(k % 8) * 16 + n];
      end else begin
        word = cos_ana[bank][(k % 8) * 16 + n];
        known = cos_ana_known[bank][(k % 8) * 16 + n];
      end
      if (!known) rule($sformatf("cosine table %0d bank %0d used before it was loaded", synthesis, bank));
      if (k < 8) return $signed(word[15:0]);
      return $signed(word[31:16]);
    endfunction

    // DATA PATH

    function void push_sample(int value);
      int total;
      int block;
      total = samples.size();
      block = total / 128;
      if (total % 128 == 0) begin
        if (block == swap_block) bank_now ^= 1;
        bank_of[block % 1024] = bank_now;
        if (delay_next != delay) begin
          delay = delay_next;
          if (block > 0) delay_change_block = block;
        end
        delay_of[block % 1024] = delay;
      end
      samples.push_back(value);
      if (total % 128 == 127) process_block(block);
    endfunction

    function void process_block(int t);
      int bank;
      int v [16];
      int w [16];
      int y [16];
      int z [16];
      int a;
      int d;
      int a_stage [4];
      int c_stage [4];
      int cosine;
      int sine;
      int q0;
      int q1;
      int q2;
      int x_now;
      int entry;
      int g [4];
      int h [4];
      int e_in;
      int f_in;
      longint sum;

      bank = bank_of[t % 1024];

      // ANALYSIS LATTICE, MODULATION, EQUALIZER
      for (int b = 0; b < 8; b++) begin
        for (int p = 0; p < 8; p++) begin
          a = samples[128 * t + 8 * (8 + p) + b] >>> 2;
          d = samples[128 * t + 8 * (7 - p) + b] >>> 2;
          for (int s = 0; s < 4; s++) begin
            coefficient(t, s, p, cosine, sine);
            if (s > 0) begin
              a = a_stage[s - 1];
              d = c_history[b][p][s - 1][1];
            end
            a_stage[s] = sat(rnd(longint'(cosine) * a - longint'(sine) * d, 15));
            c_stage[s] = sat(rnd(longint'(sine) * a + longint'(cosine) * d, 15));
          end
          for (int s = 0; s < 3; s++) begin
            c_history[b][p][s][1] = c_history[b][p][s][0];
            c_history[b][p][s][0] = c_stage[s];
          end
          v[p] = a_stage[3];
          v[15 - p] = c3_history[b][p];
          c3_history[b][p] = c_stage[3];
        end
        for (int k = 0; k < 16; k++) begin
          sum = 0;
          for (int n = 0; n < 16; n++) sum += longint'(cosine_entry(0, bank, k, n)) * v[n];
          x_now = sat(rnd(sum, 15));
          entry = b * 16 + k;
          if (!eq_low_known[bank][entry] || !eq_high_known[bank][entry]) rule($sformatf("equalizer bank %0d used before it was loaded", bank));
          q0 = $signed(eq_low[bank][entry][15:0]);
          q1 = $signed(eq_low[bank][entry][31:16]);
          q2 = $signed(eq_high[bank][entry][15:0]);
          sum = longint'(q0) * x_now + longint'(q1) * x_history[b][k][0] + longint'(q2) * x_history[b][k][1];
          subband[b][k] = sat(rnd(sum, 14));
          x_history[b][k][1] = x_history[b][k][0];
          x_history[b][k][0] = x_now;
        end
      end

      // REGROUP, SYNTHESIS MODULATION, SYNTHESIS LATTICE
      for (int ob = 0; ob < 8; ob++) begin
        for (int ok = 0; ok < 16; ok++) begin
          entry = ob * 16 + ok;
          if (!route_known[bank][entry]) rule($sformatf("route bank %0d used before it was loaded", bank));
          if (route[bank][entry][15]) y[ok] = subband[route[bank][entry][6:4]][route[bank][entry][3:0]];
          else y[ok] = 0;
        end
        for (int n = 0; n < 16; n++) begin
          sum = 0;
          for (int k = 0; k < 16; k++) sum += longint'(cosine_entry(1, bank, n, k)) * y[k];
          w[n] = sat(rnd(sum, 15));
        end
        for (int p = 0; p < 8; p++) begin
          e_in = w_history[ob][p];
          f_in = w[15 - p];
          w_history[ob][p] = w[p];
          for (int s = 3; s >= 0; s--) begin
            coefficient(t - 1 - 2 * (3 - s), s, p, cosine, sine);
            if (s < 3) begin
              e_in = g_history[ob][p][s + 1][1];
              f_in = h[s + 1];
            end
            g[s] = sat(rnd(longint'(cosine) * e_in + longint'(sine) * f_in, 15));
            h[s] = sat(rnd(-longint'(sine) * e_in + longint'(cosine) * f_in, 15));
          end
          z[8 + p] = g[0];
          z[7 - p] = h[0];
          for (int s = 1; s < 4; s++) begin
            g_history[ob][p][s][1] = g_history[ob][p][s][0];
            g_history[ob][p][s][0] = g[s];
          end
        end
        for (int n = 0; n < 16; n++) y_out[t % 64][ob][n] = sat(4 * longint'(z[n]));
      end
      blocks_done = t + 1;
    endfunction

    // Output of an active slot, and whether the specification fixes it
    // Slot 128 f + 224 + 8 n + b carries sample n of beam b of the block that frame f rebuilds, f - D with the D of frame f.
    // After a change of D at frame c the output is open from slot 128 c until the output of frame c + 7 begins, the
    // first that the synthesis lattice builds from blocks read with the new D alone.
    function int expected(int slot, output bit specified);
      int frame;
      int offset;
      int block;
      specified = 1;
      if (slot < 224) return 0;
      frame = (slot - 224) / 128;
      offset = (slot - 224) % 128;
      if (delay_change_block >= 0 && slot >= 128 * delay_change_block && slot < 128 * (delay_change_block + 7) + 224) begin
        specified = 0;
        return 0;
      end
      block = frame - delay_of[frame % 1024];
      if (block < 0) return 0;
      if (block >= blocks_done) begin
        rule($sformatf("output of block %0d requested before its input was complete", block));
        return 0;
      end
      if (block < blocks_done - 60) rule("output block no longer held by the model");
      return y_out[block % 64][offset % 8][offset / 8];
    endfunction

    // Input sample that an output slot reconstructs, or 0 before the epoch
    function int reconstructed(int slot);
      int index;
      index = slot - 128 * (delay + 8) - 96;
      if (index < 0) return 0;
      return samples[index];
    endfunction

  endclass

endpackage
