module rss #(
  parameter RACKS = 48
) (
  input              clk,
  input              rst_n,
  input              slot_pulse,
  input      [2:0]   slot_id,

  input      [7:0]   up_rx_valid,
  output     [7:0]   up_rx_ready,
  input      [383:0] up_rx_data,
  output     [7:0]   up_tx_valid,
  input      [7:0]   up_tx_ready,
  output     [383:0] up_tx_data,

  input              enq_valid,
  output             enq_ready,
  input      [5:0]   enq_dest,
  input      [33:0]  enq_desc,
  output [RACKS-1:0] enq_full,

  output     [1:0]   dlv_valid,
  input      [1:0]   dlv_ready,
  output     [67:0]  dlv_desc,
  output     [5:0]   dlv_uplink,

  input              hclk,
  input              hresetn,
  input              hsel,
  input      [11:0]  haddr,
  input      [1:0]   htrans,
  input              hwrite,
  input      [2:0]   hsize,
  input      [31:0]  hwdata,
  input              hready,
  output             hreadyout,
  output             hresp,
  output     [31:0]  hrdata,
  output             irq,

  input              scan_en,
  input      [8:0]   scan_in,
  output     [8:0]   scan_out
);

  localparam D = RACKS / 8;

  genvar u;
  genvar b;

  // scan chains are stitched after synthesis
  assign scan_out = 9'd0;

  // resets
  wire core_reset;
  wire fabric_reset;

  rss_reset core_reset_pipe (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  // The AHB slave takes a transfer in the first cycle after hresetn rises,
  // so its reset has only the port register.
  rss_reset #(
    .STAGES (1)
  ) fabric_reset_pipe (
    .clk     (hclk),
    .reset_n (hresetn),
    .reset   (fabric_reset)
  );

  // configuration
  wire       cfg_enable;
  wire [5:0] cfg_rack;
  wire [7:0] cfg_uplink_off;
  wire [7:0] cfg_deadline;
  wire [4:0] cfg_cap;

  // slot information
  wire        slot_start;
  wire [2:0]  slot_num;
  wire [2:0]  slot_prev;
  wire [2:0]  slot_next;
  wire [2:0]  slot_shift;
  wire        slot_active;
  wire        slot_epoch;
  wire        self_valid;
  wire [2:0]  self_uplink;
  wire [7:0]  connected;
  wire [47:0] neighbor;
  wire [5:0]  slot_rack;
  wire [7:0]  bank_off;
  wire [RACKS/8-1:0] row_carry;
  wire        pulse_tick;
  wire [2:0]  pulse_num;
  wire [2:0]  pulse_prev;
  wire [2:0]  pulse_next;

  rss_slot #(
    .RACKS (RACKS)
  ) slot (
    .clk         (clk),
    .scan_en     (scan_en),
    .core_reset  (core_reset),
    .slot_pulse  (slot_pulse),
    .slot_id     (slot_id),
    .cfg_enable  (cfg_enable),
    .cfg_rack    (cfg_rack),
    .cfg_uplink_off (cfg_uplink_off),
    .slot_start  (slot_start),
    .slot_num    (slot_num),
    .slot_prev   (slot_prev),
    .slot_next   (slot_next),
    .slot_shift  (slot_shift),
    .slot_active (slot_active),
    .slot_epoch  (slot_epoch),
    .self_valid  (self_valid),
    .self_uplink (self_uplink),
    .connected   (connected),
    .bank_off    (bank_off),
    .row_carry   (row_carry),
    .neighbor    (neighbor),
    .slot_rack   (slot_rack),
    .pulse_tick  (pulse_tick),
    .pulse_num   (pulse_num),
    .pulse_prev  (pulse_prev),
    .pulse_next  (pulse_next)
  );

  // uplink slice signals
  wire [7:0]   rel_valid;
  wire [7:0]   rel_ready;
  wire [47:0]  rel_dest;
  wire [271:0] rel_desc;
  wire [7:0]   arr_valid;
  wire [47:0]  arr_dest;
  wire [23:0]  arr_tag;
  wire [7:0]   dlvq_valid;
  wire [7:0]   dlvq_ready;
  wire [271:0] dlvq_desc;
  wire [63:0]  ofr_present;
  wire [2:0]   ofr_sel;
  wire [319:0] ofr_word;
  wire [7:0]   crd_valid;
  wire [23:0]  crd_bank;
  wire [319:0] crd_grants;
  wire         ofb_valid;
  wire [2:0]   ofb_bank;
  wire [2:0]   ofb_slot;
  wire [39:0]  ofb_counts;
  wire         gnt_valid;
  wire [2:0]   gnt_bank;
  wire [2:0]   gnt_slot;
  wire [319:0] gnt_word;
  wire [7:0]   txd_valid;
  wire [271:0] txd_desc;
  wire [47:0]  txd_dest;
  wire [23:0]  txd_bank;
  wire [23:0]  txd_row;
  wire [7:0]   txd_queue;
  wire [7:0]   txd_epoch;
  wire [7:0]   tx_room;
  wire [7:0]   tacc_valid;
  wire [23:0]  tacc_bank;
  wire [23:0]  tacc_row;
  wire [7:0]   tacc_queue;
  wire [47:0]  tacc_dest;
  wire [7:0]   uplink_dest_drop;
  wire [7:0]   uplink_control_drop;

  // The uplinks take the numbers of the latest slot_pulse, which equal the
  // slot's while a slot runs and go on with the pulses while none does.
  generate
    for (u = 0; u < 8; u = u + 1) begin : uplink
      rss_uplink #(
        .RACKS  (RACKS),
        .UPLINK (u)
      ) slice (
        .clk              (clk),
        .scan_en          (scan_en),
        .core_reset       (core_reset),
        .up_rx_valid      (up_rx_valid[u]),
        .up_rx_ready      (up_rx_ready[u]),
        .up_rx_data       (up_rx_data[48*u +: 48]),
        .up_tx_valid      (up_tx_valid[u]),
        .up_tx_ready      (up_tx_ready[u]),
        .up_tx_data       (up_tx_data[48*u +: 48]),
        .slot_start       (slot_start),
        .pulse_tick       (pulse_tick),
        .slot_num         (pulse_num),
        .slot_prev        (pulse_prev),
        .slot_next        (pulse_next),
        .slot_epoch       (slot_epoch),
        .connected        (connected),
        .neighbor         (neighbor),
        .slot_rack        (slot_rack),
        .rel_valid        (rel_valid[u]),
        .rel_ready        (rel_ready[u]),
        .rel_dest         (rel_dest[6*u +: 6]),
        .rel_tag          (),
        .rel_desc         (rel_desc[34*u +: 34]),
        .arr_valid        (arr_valid[u]),
        .arr_dest         (arr_dest[6*u +: 6]),
        .arr_tag          (arr_tag[3*u +: 3]),
        .dlvq_valid       (dlvq_valid[u]),
        .dlvq_ready       (dlvq_ready[u]),
        .dlvq_desc        (dlvq_desc[34*u +: 34]),
        .ofr_present      (ofr_present[8*u +: 8]),
        .ofr_sel          (ofr_sel),
        .ofr_word         (ofr_word[40*u +: 40]),
        .crd_valid        (crd_valid[u]),
        .crd_bank         (crd_bank[3*u +: 3]),
        .crd_grants       (crd_grants[40*u +: 40]),
        .ofb_valid        (ofb_valid),
        .ofb_bank         (ofb_bank),
        .ofb_slot         (ofb_slot),
        .ofb_counts       (ofb_counts),
        .gnt_valid        (gnt_valid),
        .gnt_bank         (gnt_bank),
        .gnt_slot         (gnt_slot),
        .gnt_word         (gnt_word[40*u +: 40]),
        .txd_valid        (txd_valid[u]),
        .txd_desc         (txd_desc[34*u +: 34]),
        .txd_dest         (txd_dest[6*u +: 6]),
        .txd_bank         (txd_bank[3*u +: 3]),
        .txd_row          (txd_row[3*u +: 3]),
        .txd_queue        (txd_queue[u]),
        .txd_epoch        (txd_epoch[u]),
        .tx_room          (tx_room[u]),
        .tacc_valid       (tacc_valid[u]),
        .tacc_bank        (tacc_bank[3*u +: 3]),
        .tacc_row         (tacc_row[3*u +: 3]),
        .tacc_queue       (tacc_queue[u]),
        .tacc_dest        (tacc_dest[6*u +: 6]),
        .evt_dest_drop    (uplink_dest_drop[u]),
        .evt_control_drop (uplink_control_drop[u])
      );
    end
  endgenerate

  // buffer manager port
  wire        loc_valid;
  wire        loc_ready;
  wire [5:0]  loc_dest;
  wire [33:0] loc_desc;
  wire        evt_enq;
  wire        local_dest_drop;
  wire [1:0]  evt_dlv;

  rss_local #(
    .RACKS (RACKS)
  ) port (
    .clk           (clk),
    .scan_en       (scan_en),
    .core_reset    (core_reset),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_dest      (enq_dest),
    .enq_desc      (enq_desc),
    .enq_full      (enq_full),
    .dlv_valid     (dlv_valid),
    .dlv_ready     (dlv_ready),
    .dlv_desc      (dlv_desc),
    .dlv_uplink    (dlv_uplink),
    .loc_valid     (loc_valid),
    .loc_ready     (loc_ready),
    .loc_dest      (loc_dest),
    .loc_desc      (loc_desc),
    .tacc_valid    (tacc_valid),
    .tacc_queue    (tacc_queue),
    .tacc_dest     (tacc_dest),
    .dlvq_valid    (dlvq_valid),
    .dlvq_ready    (dlvq_ready),
    .dlvq_desc     (dlvq_desc),
    .slot_start    (slot_start),
    .slot_num      (slot_num),
    .slot_shift    (slot_shift),
    .slot_active   (slot_active),
    .neighbor      (neighbor),
    .slot_rack     (slot_rack),
    .ofb_valid     (ofb_valid),
    .ofb_bank      (ofb_bank),
    .ofb_slot      (ofb_slot),
    .ofb_counts    (ofb_counts),
    .evt_enq       (evt_enq),
    .evt_dest_drop (local_dest_drop),
    .evt_dlv       (evt_dlv)
  );

  // enqueue crossbar
  wire [7:0]   wr_valid;
  wire [7:0]   wr_ready;
  wire [23:0]  wr_row;
  wire [7:0]   wr_queue;
  wire [47:0]  wr_dest;
  wire [271:0] wr_desc;

  rss_enq_xbar #(
    .D (D)
  ) enqueue (
    .clk        (clk),
    .core_reset (core_reset),
    .loc_valid  (loc_valid),
    .loc_ready  (loc_ready),
    .loc_dest   (loc_dest),
    .loc_desc   (loc_desc),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_dest   (rel_dest),
    .rel_desc   (rel_desc),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_row     (wr_row),
    .wr_queue   (wr_queue),
    .wr_dest    (wr_dest),
    .wr_desc    (wr_desc)
  );

  // queue banks
  wire [7:0]   rd_go;
  wire [2:0]   rd_shift;
  wire [7:0]   hint_k;
  wire [63:0]  hint_ind;
  wire [7:0]   write_demand;
  wire [7:0]   rdo_valid;
  wire [271:0] rdo_desc;
  wire [23:0]  rdo_row;
  wire [7:0]   rdo_queue;
  wire [7:0]   rdo_epoch;
  wire [7:0]   rdrop_valid;
  wire [47:0]  rdrop_dest;

  generate
    for (b = 0; b < 8; b = b + 1) begin : queue
      rss_bank #(
        .BANK (b),
        .D    (D)
      ) bank (
        .clk          (clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .slot_start   (slot_start),
        .slot_shift   (slot_shift),
        .slot_epoch   (slot_epoch),
        .neighbor_low (neighbor[2:0]),
        .wr_valid     (wr_valid[b]),
        .wr_ready     (wr_ready[b]),
        .wr_row       (wr_row[3*b +: 3]),
        .wr_queue     (wr_queue[b]),
        .wr_dest      (wr_dest[6*b +: 6]),
        .wr_desc      (wr_desc[34*b +: 34]),
        .rd_go        (rd_go[b]),
        .rd_shift     (rd_shift),
        .hint_k       (hint_k[b]),
        .hint_ind     (hint_ind[8*b +: 8]),
        .write_demand (write_demand[b]),
        .rdo_valid    (rdo_valid[b]),
        .rdo_desc     (rdo_desc[34*b +: 34]),
        .rdo_row      (rdo_row[3*b +: 3]),
        .rdo_queue    (rdo_queue[b]),
        .rdo_epoch    (rdo_epoch[b]),
        .tacc_valid   (tacc_valid),
        .tacc_bank    (tacc_bank),
        .tacc_row     (tacc_row),
        .tacc_queue   (tacc_queue),
        .crd_valid    (crd_valid),
        .crd_bank     (crd_bank),
        .crd_grants   (crd_grants),
        .rdrop_valid  (rdrop_valid[b]),
        .rdrop_dest   (rdrop_dest[6*b +: 6])
      );
    end
  endgenerate

  // dequeue network
  rss_deq_net #(
    .D (D)
  ) dequeue (
    .clk          (clk),
    .core_reset   (core_reset),
    .slot_start   (slot_start),
    .slot_shift   (slot_shift),
    .connected    (connected),
    .hint_k       (hint_k),
    .hint_ind     (hint_ind),
    .write_demand (write_demand),
    .tx_room      (tx_room),
    .rd_go        (rd_go),
    .rd_shift     (rd_shift),
    .rdo_valid    (rdo_valid),
    .rdo_desc     (rdo_desc),
    .rdo_row      (rdo_row),
    .rdo_queue    (rdo_queue),
    .rdo_epoch    (rdo_epoch),
    .txd_valid    (txd_valid),
    .txd_desc     (txd_desc),
    .txd_dest     (txd_dest),
    .txd_bank     (txd_bank),
    .txd_row      (txd_row),
    .txd_queue    (txd_queue),
    .txd_epoch    (txd_epoch)
  );

  // offer and accept engine
  wire [3:0] evt_missing;

  rss_grant #(
    .RACKS (RACKS)
  ) grant (
    .clk          (clk),
    .scan_en      (scan_en),
    .core_reset   (core_reset),
    .slot_start   (slot_start),
    .slot_num     (slot_num),
    .slot_prev    (slot_prev),
    .slot_active  (slot_active),
    .connected    (connected),
    .bank_off     (bank_off),
    .row_carry    (row_carry),
    .cfg_deadline (cfg_deadline),
    .cfg_cap      (cfg_cap),
    .ofr_present  (ofr_present),
    .ofr_word     (ofr_word),
    .ofr_sel      (ofr_sel),
    .arr_valid    (arr_valid),
    .arr_dest     (arr_dest),
    .arr_tag      (arr_tag),
    .tacc_valid   (tacc_valid),
    .tacc_queue   (tacc_queue),
    .tacc_dest    (tacc_dest),
    .rdrop_valid  (rdrop_valid),
    .rdrop_dest   (rdrop_dest),
    .gnt_valid    (gnt_valid),
    .gnt_bank     (gnt_bank),
    .gnt_slot     (gnt_slot),
    .gnt_word     (gnt_word),
    .evt_missing  (evt_missing)
  );

  // counter events
  function [3:0] ones;
    input [8:0] bits;
    integer i;
    begin
      ones = 4'd0;
      for (i = 0; i < 9; i = i + 1) begin
        ones = ones + {3'd0, bits[i]};
      end
    end
  endfunction

  wire [3:0] evt_relay_drop = ones({1'b0, rdrop_valid});
  wire [3:0] evt_dest_drop = ones({local_dest_drop, uplink_dest_drop});
  wire [3:0] evt_control_drop = ones({1'b0, uplink_control_drop});

  // core registers
  wire        creq_valid;
  wire        creq_write;
  wire [11:2] creq_addr;
  wire [31:0] creq_wdata;
  wire [31:0] creq_rdata;
  wire        irq_level;

  rss_regs registers (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .creq_valid       (creq_valid),
    .creq_write       (creq_write),
    .creq_addr        (creq_addr),
    .creq_wdata       (creq_wdata),
    .creq_rdata       (creq_rdata),
    .slot_num         (slot_num),
    .slot_shift       (slot_shift),
    .slot_active      (slot_active),
    .self_valid       (self_valid),
    .self_uplink      (self_uplink),
    .evt_relay_drop   (evt_relay_drop),
    .evt_dest_drop    (evt_dest_drop),
    .evt_control_drop (evt_control_drop),
    .evt_missing      (evt_missing),
    .evt_enq          (evt_enq),
    .evt_dlv          (evt_dlv),
    .cfg_enable       (cfg_enable),
    .cfg_rack         (cfg_rack),
    .cfg_deadline     (cfg_deadline),
    .cfg_cap          (cfg_cap),
    .cfg_uplink_off   (cfg_uplink_off),
    .irq_level        (irq_level)
  );

  // register slave and clock crossing
  wire        fabric_start;
  wire        fabric_write;
  wire [11:2] fabric_addr;
  wire [31:0] fabric_wdata;
  wire        fabric_idle;
  wire        fabric_done;
  wire        fabric_flag;
  wire [31:0] fabric_rdata;
  wire        fabric_irq;

  rss_ahb slave (
    .hclk         (hclk),
    .fabric_reset (fabric_reset),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .fabric_start (fabric_start),
    .fabric_write (fabric_write),
    .fabric_addr  (fabric_addr),
    .fabric_wdata (fabric_wdata),
    .fabric_idle  (fabric_idle),
    .fabric_done  (fabric_done),
    .fabric_flag  (fabric_flag),
    .fabric_rdata (fabric_rdata),
    .fabric_irq   (fabric_irq)
  );

  rss_cdc crossing (
    .hclk         (hclk),
    .fabric_reset (fabric_reset),
    .fabric_start (fabric_start),
    .fabric_write (fabric_write),
    .fabric_addr  (fabric_addr),
    .fabric_wdata (fabric_wdata),
    .fabric_idle  (fabric_idle),
    .fabric_done  (fabric_done),
    .fabric_flag  (fabric_flag),
    .fabric_rdata (fabric_rdata),
    .fabric_irq   (fabric_irq),
    .clk          (clk),
    .core_reset   (core_reset),
    .creq_valid   (creq_valid),
    .creq_write   (creq_write),
    .creq_addr    (creq_addr),
    .creq_wdata   (creq_wdata),
    .creq_rdata   (creq_rdata),
    .irq_level    (irq_level)
  );

endmodule
