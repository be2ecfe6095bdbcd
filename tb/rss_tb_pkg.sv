`timescale 1ns/1ps

package rss_tb_pkg;

  localparam int RACKS = 48;
  localparam int D = RACKS / 8;
  localparam int UPLINKS = 8;
  localparam int DEPTH = 16;

  // loop bounds as variables keep the simulator from unrolling the checkers
  int uplinks = UPLINKS;
  int racks = RACKS;
  int rows = D;
  int banks = 8;
  int tags = D;
  int lanes = 2;

  localparam logic [1:0] WORD_DESC = 2'b00;
  localparam logic [1:0] WORD_OFFER = 2'b01;
  localparam logic [1:0] WORD_ACCEPT = 2'b10;
  localparam logic [1:0] WORD_CREDIT = 2'b11;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_XSTATUS = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h100;
  localparam logic [11:0] ADDR_DEADLINE = 12'h104;
  localparam logic [11:0] ADDR_CAP = 12'h108;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h10C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h110;
  localparam logic [11:0] ADDR_SLOT = 12'h114;
  localparam logic [11:0] ADDR_UPLINK_OFF = 12'h118;
  localparam logic [11:0] ADDR_CNT_RELAY_DROP = 12'h120;
  localparam logic [11:0] ADDR_CNT_DEST = 12'h124;
  localparam logic [11:0] ADDR_CNT_CONTROL = 12'h128;
  localparam logic [11:0] ADDR_CNT_MISSING = 12'h12C;
  localparam logic [11:0] ADDR_CNT_ENQ = 12'h130;
  localparam logic [11:0] ADDR_CNT_DLV = 12'h134;

  localparam logic [31:0] ID_VALUE = 32'h5253_5301;

  // schedule
  function automatic int modulo(int value, int base);
    int m;
    m = value % base;
    if (m < 0) m += base;
    return m;
  endfunction

  function automatic int neighbor(int uplink, int slot, int rack);
    return modulo(D * uplink + slot - rack, RACKS);
  endfunction

  function automatic int shift_k(int slot, int rack);
    return modulo(slot - rack, RACKS) / D;
  endfunction

  function automatic bit meets(int rack, int other, int slot);
    for (int u = 0; u < uplinks; u++)
      if (neighbor(u, slot, rack) == other) return 1;
    return 0;
  endfunction

  // the uplink on which rack meets other, once in each cycle of D slots
  function automatic int meeting_uplink(int rack, int other);
    for (int s = 0; s < D; s++)
      for (int u = 0; u < uplinks; u++)
        if (neighbor(u, s, rack) == other) return u;
    return -1;
  endfunction

  // uplink words
  function automatic logic [47:0] desc_word(int dest, int slot, logic [33:0] desc);
    logic [47:0] w;
    w = '0;
    w[47:46] = WORD_DESC;
    w[45:40] = 6'(dest);
    w[39:37] = 3'(slot);
    w[33:0] = desc;
    return w;
  endfunction

  function automatic logic [47:0] count_word(logic [1:0] kind, int slot, int bank, logic [39:0] counts);
    logic [47:0] w;
    w = '0;
    w[47:46] = kind;
    w[45:43] = 3'(slot);
    w[42:40] = 3'(bank);
    w[39:0] = counts;
    return w;
  endfunction

  function automatic logic [47:0] credit_word(int slot, int credits);
    logic [47:0] w;
    w = '0;
    w[47:46] = WORD_CREDIT;
    w[45:43] = 3'(slot);
    w[3:0] = 4'(credits);
    return w;
  endfunction

  function automatic int field(logic [39:0] counts, int row);
    return int'(counts[5*row +: 5]);
  endfunction

  // one error log for the whole bench, kept out of line
  class bench_log;
    static int errors = 0;
    static int prints = 40;

    static function void fail(longint cycle, string text);
      errors++;
      if (prints > 0) begin
        prints--;
        $display("ERROR cycle %0d: %s", cycle, text);
      end
    endfunction
  endclass

  // bench random numbers, the same in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    if (limit <= 1) return 0;
    return int'((random_state >> 11) % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // unique, scrambled descriptor values, so an entry ORed into an old word reads back as an unknown value
  int unsigned serial = 0;

  function automatic logic [33:0] fresh_desc();
    logic [33:0] value;
    serial++;
    value = 34'(serial) * 34'h2_9E37_79B1;
    return value ^ 34'h1_5A5A_3C3C;
  endfunction

endpackage
