`timescale 1ns/1ps

module rss_bm
  import rss_tb_pkg::*;
(
  input logic tick_drive,
  input logic tick_observe,
  input logic [5:0] cfg_rack,
  output logic enq_valid,
  output logic [5:0] enq_dest,
  output logic [33:0] enq_desc,
  input logic enq_ready,
  input logic [RACKS-1:0] enq_full,
  output logic [1:0] dlv_ready
);

  // test controls
  int mode = 0;
  int percent = 100;
  bit obey = 1;
  int bad_percent = 0;
  int bank = -1;
  int dest_q [$];
  int ready_mode = 0;
  int ready_percent = 70;

  bit holding = 0;
  longint accepted = 0;
  longint ready_low_cycles = 0;

  initial restart();

  function automatic void restart();
    mode = 0;
    percent = 100;
    obey = 1;
    bad_percent = 0;
    bank = -1;
    dest_q = {};
    ready_mode = 0;
    ready_percent = 70;
    enq_valid = 0;
    holding = 0;
    enq_dest = '0;
    enq_desc = '0;
    dlv_ready = 2'b11;
    accepted = 0;
    ready_low_cycles = 0;
  endfunction

  // a bad destination has no flag, and reading one past the vector gives an unknown bit
  function automatic bit flagged(int d);
    return d < racks && enq_full[d] === 1'b1;
  endfunction

  function automatic int pick();
    int choices [$];
    int d = 0;
    for (int i = 0; i < racks; i++) begin
      d = i;
      if (d == int'(cfg_rack)) continue;
      if (bank >= 0 && d / D != bank) continue;
      if (obey && enq_full[d]) continue;
      choices.push_back(d);
    end
    if (choices.size() == 0) return -1;
    return choices[random_below(choices.size())];
  endfunction

  always @(posedge tick_drive) begin
    int d = 0;
    if (!holding && mode != 0 && chance(percent)) begin
      d = -1;
      if (mode == 2) begin
        if (dest_q.size() > 0 && !(obey && flagged(dest_q[0]))) d = dest_q.pop_front();
      end
      else if (chance(bad_percent)) d = int'(cfg_rack);
      else d = pick();
      if (d >= 0) begin
        holding = 1;
        enq_dest = 6'(d);
        enq_desc = fresh_desc();
      end
    end
    enq_valid = holding;
    for (int l = 0; l < lanes; l++)
      case (ready_mode)
        1: dlv_ready[l] = chance(ready_percent);
        2: dlv_ready[l] = 1'b0;
        default: dlv_ready[l] = 1'b1;
      endcase
  end

  always @(posedge tick_observe) begin
    if (enq_valid && !enq_ready) ready_low_cycles++;
    if (enq_valid && enq_ready) begin
      holding = 0;
      accepted++;
    end
  end

endmodule
