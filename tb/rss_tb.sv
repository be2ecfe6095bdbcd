`timescale 1ns/1ps

module rss_tb;
  import rss_tb_pkg::*;

  localparam int RACK_MAIN = 5;
  localparam int RACK_OTHER = 42;

  // clocks and bench phases
  real clk_period = 1.176;
  real hclk_period = 3.333;
  logic clk = 0;
  logic hclk = 0;
  longint cycle = 0;
  logic tick_tb = 0;
  logic tick_drive = 0;
  logic tick_observe = 0;

  // between the tests of one run both clocks stop low and start again
  // together, so that each test sees the same clock phases as alone
  bit clocks_held = 0;
  bit clk_parked = 0;
  bit hclk_parked = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      clk_parked = 0;
      forever begin
        #(clk_period / 2.0);
        if (clocks_held) break;
        clk = ~clk;
      end
      clk = 0;
      clk_parked = 1;
      wait (!clocks_held);
    end
  end

  initial begin
    forever begin
      hclk_parked = 0;
      #0.731;
      forever begin
        #(hclk_period / 2.0);
        if (clocks_held) break;
        hclk = ~hclk;
      end
      hclk = 0;
      hclk_parked = 1;
      wait (!clocks_held);
    end
  end

  // inputs change a fifth of a period after the edge and outputs are read before the next one
  always @(posedge clk) begin
    cycle++;
    #(clk_period * 0.1) tick_tb = 1;
    #(clk_period * 0.1) tick_drive = 1;
    #(clk_period * 0.25) tick_observe = 1;
    #(clk_period * 0.05);
    tick_tb = 0;
    tick_drive = 0;
    tick_observe = 0;
  end

  // block ports
  logic rst_n;
  logic slot_pulse;
  logic [2:0] slot_id;
  logic [7:0] up_rx_valid;
  logic [7:0] up_rx_ready;
  logic [383:0] up_rx_data;
  logic [7:0] up_tx_valid;
  logic [7:0] up_tx_ready;
  logic [383:0] up_tx_data;
  logic enq_valid;
  logic enq_ready;
  logic [5:0] enq_dest;
  logic [33:0] enq_desc;
  logic [RACKS-1:0] enq_full;
  logic [1:0] dlv_valid;
  logic [1:0] dlv_ready;
  logic [67:0] dlv_desc;
  logic [5:0] dlv_uplink;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  assign hready = hreadyout;

  rss dut (
    .clk(clk),
    .rst_n(rst_n),
    .slot_pulse(slot_pulse),
    .slot_id(slot_id),
    .up_rx_valid(up_rx_valid),
    .up_rx_ready(up_rx_ready),
    .up_rx_data(up_rx_data),
    .up_tx_valid(up_tx_valid),
    .up_tx_ready(up_tx_ready),
    .up_tx_data(up_tx_data),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_dest(enq_dest),
    .enq_desc(enq_desc),
    .enq_full(enq_full),
    .dlv_valid(dlv_valid),
    .dlv_ready(dlv_ready),
    .dlv_desc(dlv_desc),
    .dlv_uplink(dlv_uplink),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // configuration in force in the block, as the bench wrote it
  logic cfg_enable;
  logic [5:0] cfg_rack;
  logic [4:0] cfg_cap;
  logic [7:0] cfg_deadline;

  // UPLINK_OFF as written, and the write still on its way to the core
  logic [7:0] cfg_uplink_off = '0;
  logic [7:0] uplink_off_next = '0;
  bit uplink_off_moving = 0;
  int uplink_off_serial = 0;
  longint uplink_off_issued = -1;
  longint uplink_off_landed = -1;

  // slot pulses
  bit pulses_on = 0;
  int slot_period = 64;
  int period_spread = 0;
  longint next_pulse = -1;
  int next_slot = 3;
  longint last_pulse = -1;
  int pulse_count = 0;
  longint pulse_log [$];

  rss_ref ref_model (
    .tick(tick_observe),
    .cycle(cycle),
    .rst_n(rst_n),
    .slot_pulse(slot_pulse),
    .slot_id(slot_id),
    .up_rx_valid(up_rx_valid),
    .up_rx_ready(up_rx_ready),
    .up_rx_data(up_rx_data),
    .up_tx_valid(up_tx_valid),
    .up_tx_ready(up_tx_ready),
    .up_tx_data(up_tx_data),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_dest(enq_dest),
    .enq_desc(enq_desc),
    .enq_full(enq_full),
    .dlv_valid(dlv_valid),
    .dlv_ready(dlv_ready),
    .dlv_desc(dlv_desc),
    .dlv_uplink(dlv_uplink),
    .cfg_enable(cfg_enable),
    .cfg_rack(cfg_rack),
    .cfg_cap(cfg_cap),
    .cfg_deadline(cfg_deadline),
    .cfg_uplink_off(cfg_uplink_off),
    .uplink_off_next(uplink_off_next),
    .uplink_off_moving(uplink_off_moving),
    .uplink_off_serial(uplink_off_serial)
  );

  rss_fabric fabric (
    .tick_drive(tick_drive),
    .tick_observe(tick_observe),
    .cycle(cycle),
    .rst_n(rst_n),
    .slot_pulse(slot_pulse),
    .slot_id(slot_id),
    .next_pulse(next_pulse),
    .next_slot(next_slot),
    .cfg_enable(cfg_enable),
    .cfg_rack(cfg_rack),
    .up_rx_valid(up_rx_valid),
    .up_rx_data(up_rx_data),
    .up_rx_ready(up_rx_ready),
    .up_tx_valid(up_tx_valid),
    .up_tx_data(up_tx_data),
    .up_tx_ready(up_tx_ready)
  );

  rss_bm bm (
    .tick_drive(tick_drive),
    .tick_observe(tick_observe),
    .cfg_rack(cfg_rack),
    .enq_valid(enq_valid),
    .enq_dest(enq_dest),
    .enq_desc(enq_desc),
    .enq_ready(enq_ready),
    .enq_full(enq_full),
    .dlv_ready(dlv_ready)
  );

  string test_name;
  int seed = 1;
  longint watchdog = 20000;

  function automatic void fail(string text);
    bench_log::fail(cycle, text);
  endfunction

  task automatic test_summary();
    $display("checks: %0d exact and %0d bounded grant checks, %0d slots timed, worst exchange latency %0d",
             ref_model.grant_exact_checks, ref_model.grant_bound_checks, ref_model.latency_slots,
             ref_model.worst_latency);
    $display("run ends at cycle %0d, %0.1f ns", cycle, real'(cycle) * clk_period);
  endtask

  task automatic finish();
    int total = 0;
    total = bench_log::errors;
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  always @(posedge tick_tb) begin
    if (cycle >= watchdog) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  task automatic step(int n);
    repeat (n) @(posedge tick_tb);
  endtask

  // slot pulse generator
  always @(posedge tick_tb) begin
    slot_pulse = 0;
    if (!pulses_on) next_pulse = -1;
    else if (next_pulse < 0) next_pulse = cycle + 4;
    if (pulses_on && cycle == next_pulse) begin
      slot_pulse = 1;
      slot_id = 3'(next_slot);
      last_pulse = cycle;
      pulse_log.push_back(cycle);
      pulse_count++;
      next_slot = modulo(next_slot + 1, D);
      next_pulse = cycle + slot_period + (period_spread > 0 ? random_below(2 * period_spread + 1) - period_spread : 0);
    end
  end

  task automatic wait_pulses(int n);
    int target = 0;
    target = pulse_count + n;
    while (pulse_count < target) step(1);
  endtask

  task automatic wait_after_pulse(int offset);
    while (cycle != last_pulse + offset) step(1);
  endtask

  // AHB master
  bit ahb_abort = 0;

  task automatic ahb_cycle();
    @(posedge hclk);
    #0.8;
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
    bit first_error = 0;
    int waited = 0;
    rdata = '0;
    error = 0;
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    waited = 0;
    while (!hreadyout && !ahb_abort) begin
      ahb_cycle();
      waited++;
      if (waited > 400) begin
        fail("hreadyout stuck low before the address phase");
        break;
      end
    end
    ahb_cycle();
    hsel = 0;
    htrans = 2'b00;
    hwdata = data;
    first_error = 0;
    waited = 0;
    while (!hreadyout && !ahb_abort) begin
      if (hresp) first_error = 1;
      else if (first_error) fail("ERROR response not held for its second cycle");
      ahb_cycle();
      waited++;
      if (waited > 400) begin
        fail($sformatf("access to %h never completes", address));
        break;
      end
    end
    rdata = hrdata;
    error = hresp;
    if (error && !first_error && !ahb_abort) fail($sformatf("one-cycle ERROR response at %h", address));
    ahb_cycle();
  endtask

  // one process serves every access, so that the sequences stay small
  // Each side waits on a count that only the other side writes. A single flag
  // that both sides write lost its wake-up in the simulator when the next
  // request came in the time step of the last response.
  int requests = 0;
  int responses = 0;
  bit request_write = 0;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  bit request_retry = 0;
  logic [31:0] response_data;
  bit response_error = 0;
  int access_attempts = 60;
  int reset_offsets = 16;
  int cut_offsets = 14;

  initial begin
    bit error = 0;
    logic [31:0] rdata;
    forever begin
      wait (requests != responses);
      for (int attempt = 0; attempt < access_attempts; attempt++) begin
        ahb_cycle();
        ahb_access(request_write, request_address, request_data, request_size, rdata, error);
        if (!error || !request_retry) break;
      end
      if (error && request_retry)
        fail($sformatf("access to %h never completes without ERROR", request_address));
      response_data = rdata;
      response_error = error;
      responses++;
    end
  end

  task automatic ahb_request(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input int size, input bit retry, output logic [31:0] rdata, output bit error);
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = 3'(size);
    request_retry = retry;
    requests++;
    wait (responses == requests);
    rdata = response_data;
    error = response_error;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, int size = 2);
    logic [31:0] rdata;
    bit error = 0;
    ahb_request(1, address, data, size, 1, rdata, error);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input int size = 2);
    bit error = 0;
    ahb_request(0, address, 32'h0, size, 1, data, error);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, value, mask));
  endtask

  // pipelined transfers, address of one in the data phase of the one before
  task automatic ahb_pipelined(input bit write [$], input logic [11:0] address [$], input logic [31:0] data [$],
                               output logic [31:0] rdata [$], output bit error [$]);
    int n = 0;
    int a = 0;
    int d = 0;
    int waited = 0;
    n = write.size();
    a = 0;
    d = 0;
    rdata = {};
    error = {};
    waited = 0;
    while (d < n) begin
      if (a < n) begin
        hsel = 1;
        htrans = 2'b10;
        haddr = address[a];
        hwrite = write[a];
        hsize = 3'd2;
      end
      else begin
        hsel = 0;
        htrans = 2'b00;
      end
      if (d < a) hwdata = data[d];
      if (hreadyout) begin
        if (d < a) begin
          rdata.push_back(hrdata);
          error.push_back(hresp);
          d++;
        end
        if (a < n) a++;
      end
      ahb_cycle();
      waited++;
      if (waited > 2000) begin
        fail("pipelined accesses never complete");
        break;
      end
    end
    hsel = 0;
    htrans = 2'b00;
  endtask

  // AHB output checks
  int hreset_low = 0;

  always @(posedge hclk) begin
    #0.5;
    if (!hresetn) hreset_low++;
    else hreset_low = 0;
    if (hreset_low > 4) begin
      if (hreadyout !== 1'b1) fail("hreadyout not high during hresetn");
      if (irq !== 1'b0) fail("irq not low during hresetn");
    end
    if (hresetn && hreset_low == 0 && cycle > 40) begin
      if ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(irq)) fail("unknown AHB output");
    end
  end

  // configuration
  task automatic mirror_reset();
    cfg_enable = 0;
    cfg_rack = 0;
    cfg_cap = 2;
    cfg_deadline = 24;
    cfg_uplink_off = '0;
    uplink_off_next = '0;
    uplink_off_moving = 0;
  endtask

  task automatic write_ctrl(int rack, bit enable);
    reg_write(ADDR_CTRL, (32'(rack) << 8) | 32'(enable));
    cfg_rack = 6'(rack);
    cfg_enable = enable;
  endtask

  task automatic write_cap(int cap);
    reg_write(ADDR_CAP, 32'(cap));
    cfg_cap = 5'(cap);
  endtask

  task automatic write_deadline(int deadline);
    reg_write(ADDR_DEADLINE, 32'(deadline));
    cfg_deadline = 8'(deadline);
  endtask

  task automatic write_uplink_off(logic [7:0] value);
    uplink_off_next = value;
    uplink_off_serial++;
    uplink_off_issued = cycle;
    uplink_off_landed = -1;
    uplink_off_moving = 1;
    reg_write(ADDR_UPLINK_OFF, 32'(value));
    cfg_uplink_off = value;
    uplink_off_moving = 0;
  endtask

`ifdef RSS_TB_REGISTER_PROBE
  // landing cycle of an UPLINK_OFF write, taken from the core register port
  // This reaches into the RTL hierarchy and so is left out of netlist runs.
  bit probe_hit = 0;

  always @(posedge tick_tb) begin
    if (probe_hit && uplink_off_moving) begin
      cfg_uplink_off = uplink_off_next;
      uplink_off_moving = 0;
      uplink_off_landed = cycle;
    end
    probe_hit = rst_n === 1'b1 && dut.registers.creq_valid === 1'b1 && dut.registers.creq_write === 1'b1
                && dut.registers.creq_addr === ADDR_UPLINK_OFF[11:2];
  end
`endif

  task automatic power_on();
    rst_n = 0;
    hresetn = 0;
    slot_pulse = 0;
    slot_id = 0;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 2;
    hwdata = 0;
    scan_en = 0;
    scan_in = 0;
    pulses_on = 0;
    mirror_reset();
    step(24);
    rst_n = 1;
    hresetn = 1;
    step(8);
  endtask

  task automatic configure(int rack, int cap, int deadline);
    if (cap != 2) write_cap(cap);
    if (deadline != 24) write_deadline(deadline);
    write_ctrl(rack, 1);
  endtask

  task automatic start_slots(int period);
    slot_period = period;
    pulses_on = 1;
    wait_pulses(1);
  endtask

  task automatic traffic_off();
    bm.mode = 0;
    bm.ready_mode = 0;
    fabric.offer_mode = 0;
    fabric.deliver_on = 0;
    fabric.neighbor_cap = 8;
    fabric.grant_mode = 0;
    fabric.idle_percent = 0;
    for (int u = 0; u < uplinks; u++) begin
      fabric.ready_mode[u] = 0;
      fabric.silent[u] = 0;
      fabric.blind[u] = 0;
      fabric.offer_banks[u] = 8;
    end
    fabric.grant_pairs_on = 0;
  endtask

  task automatic drain(int slots);
    int target = 0;
    target = pulse_count + slots;
    while (ref_model.queued() > 0 && pulse_count < target) step(1);
    if (ref_model.queued() > 0) fail($sformatf("%0d descriptors still queued after %0d slots", ref_model.queued(), slots));
    wait_pulses(1);
    step(40);
    pulses_on = 0;
    step(cfg_deadline + 60);
  endtask

  // read-clear counters against the model
  int counted_relay_drop = 0;
  int counted_dest = 0;
  int counted_control = 0;
  int counted_missing = 0;

  task automatic clear_counted();
    counted_relay_drop = 0;
    counted_dest = 0;
    counted_control = 0;
    counted_missing = 0;
  endtask

  task automatic check_counters();
    logic [31:0] value;
    longint enq_total = 0;

    reg_read(ADDR_CNT_RELAY_DROP, value);
    counted_relay_drop += int'(value);
    if (counted_relay_drop != ref_model.expect_relay_drop)
      fail($sformatf("CNT_RELAY_DROP %0d, expected %0d", counted_relay_drop, ref_model.expect_relay_drop));

    reg_read(ADDR_CNT_DEST, value);
    counted_dest += int'(value);
    if (counted_dest != ref_model.expect_dest)
      fail($sformatf("CNT_DEST %0d, expected %0d", counted_dest, ref_model.expect_dest));

    reg_read(ADDR_CNT_CONTROL, value);
    counted_control += int'(value);
    if (counted_control < ref_model.expect_control_min || counted_control > ref_model.expect_control_max)
      fail($sformatf("CNT_CONTROL %0d, expected %0d to %0d", counted_control,
                     ref_model.expect_control_min, ref_model.expect_control_max));

    reg_read(ADDR_CNT_MISSING, value);
    counted_missing += int'(value);
    if (counted_missing < ref_model.expect_missing_min || counted_missing > ref_model.expect_missing_max)
      fail($sformatf("CNT_MISSING %0d, expected %0d to %0d", counted_missing,
                     ref_model.expect_missing_min, ref_model.expect_missing_max));

    reg_read(ADDR_CNT_ENQ, value);
    enq_total = ref_model.total_enq;
    if (longint'(value) != enq_total)
      fail($sformatf("CNT_ENQ %0d, expected %0d", value, enq_total));

    reg_read(ADDR_CNT_DLV, value);
    if (longint'(value) != ref_model.total_dlv)
      fail($sformatf("CNT_DLV %0d, expected %0d", value, ref_model.total_dlv));
  endtask

  task automatic wrap_up();
    traffic_off();
    drain(12);
    check_counters();
    ref_model.final_check();
    test_summary();
  endtask

  task automatic full_traffic();
    fabric.offer_mode = 1;
    fabric.relay_on = 1;
    fabric.relay_gap = 0;
    fabric.deliver_on = 1;
    fabric.deliver_rate = 1.0 / 7.0;
    fabric.grant_mode = 0;
    fabric.neighbor_cap = 2;
    bm.mode = 1;
    bm.percent = 100;
    bm.obey = 1;
    bm.bank = -1;
    bm.ready_mode = 0;
  endtask

  // core reset in the middle of whatever runs; the bench mirror follows the block
  task automatic core_reset(int length);
    pulses_on = 0;
    rst_n = 0;
    mirror_reset();
    clear_counted();
    step(length);
    rst_n = 1;
  endtask

  // an access right after a core reset: ERROR until the flag is seen, then OKAY and reset values
  task automatic access_after_core_reset(string what);
    logic [31:0] data;
    bit error = 0;
    int errors_seen = 0;
    bit okay = 0;
    errors_seen = 0;
    okay = 0;
    for (int attempt = 0; attempt < access_attempts && !okay; attempt++) begin
      ahb_request(0, ADDR_DEADLINE, 32'h0, 2, 0, data, error);
      if (error) errors_seen++;
      else begin
        okay = 1;
        if (data[7:0] != 8'd24) fail($sformatf("%s: DEADLINE %0d after core reset", what, data[7:0]));
      end
    end
    if (!okay) fail($sformatf("%s: no OKAY response after core reset", what));
    for (int attempt = 0; attempt < 3; attempt++) begin
      ahb_request(0, ADDR_CAP, 32'h0, 2, 0, data, error);
      if (error) fail($sformatf("%s: ERROR after the first OKAY", what));
      else if (data[4:0] != 5'd2) fail($sformatf("%s: CAP %0d after core reset", what, data[4:0]));
    end
    reg_expect(ADDR_CTRL, 32'h0, 32'h3F01, {what, ": CTRL after core reset"});
    reg_expect(ADDR_XSTATUS, 32'h1, 32'h1, {what, ": XSTATUS after core reset"});
    reg_expect(ADDR_XSTATUS, 32'h0, 32'h1, {what, ": XSTATUS read twice"});
    $display("%s: %0d ERROR responses before OKAY", what, errors_seen);
  endtask

  // workload
  task automatic test_workload();
    longint start_cycle = 0;
    longint enq0, relay0, tx0, dlv0;
    real cycles;
    real local_rate, relay_rate, dequeue_rate, delivery_rate;

    watchdog = 4500;
    power_on();
    configure(RACK_MAIN, 2, 24);
    full_traffic();
    start_slots(64);
    wait_pulses(8);
    start_cycle = cycle;
    enq0 = ref_model.total_enq;
    relay0 = ref_model.total_relay;
    tx0 = ref_model.total_tx_desc;
    dlv0 = ref_model.total_dlv;
    wait_pulses(16);
    cycles = real'(cycle - start_cycle);
    local_rate = real'(ref_model.total_enq - enq0) / cycles;
    relay_rate = real'(ref_model.total_relay - relay0) / cycles;
    dequeue_rate = real'(ref_model.total_tx_desc - tx0) / cycles;
    delivery_rate = real'(ref_model.total_dlv - dlv0) / cycles;
    $display("FIGURE local_enqueue_per_cycle %0.3f", local_rate);
    $display("FIGURE relay_enqueue_per_cycle %0.3f", relay_rate);
    $display("FIGURE dequeue_per_cycle %0.3f", dequeue_rate);
    $display("FIGURE exchange_latency_cycles %0d", ref_model.worst_latency);
    $display("FIGURE delivery_per_cycle %0.3f", delivery_rate);
    $display("FIGURE window_start_ns %0d", longint'(real'(start_cycle) * clk_period));
    $display("FIGURE window_end_ns %0d", longint'(real'(cycle) * clk_period));
    $display("enq_ready low in %0d cycles with a descriptor waiting", bm.ready_low_cycles);
    if (local_rate < 1.0) fail($sformatf("local enqueue %0.3f per cycle, goal 1.0", local_rate));
    if (relay_rate < 1.0) fail($sformatf("relay enqueue %0.3f per cycle, goal 1.0", relay_rate));
    if (dequeue_rate < 1.0) fail($sformatf("dequeue %0.3f per cycle, goal 1.0", dequeue_rate));
    if (ref_model.latency_slots < 16) fail($sformatf("exchange latency timed in %0d slots only", ref_model.latency_slots));
    if (ref_model.worst_latency > 12) fail($sformatf("exchange latency %0d cycles, goal 12", ref_model.worst_latency));
  endtask

  // slot boundary under back-pressure
  bit stress_on = 0;

  always @(posedge tick_tb) begin
    longint p = 0;
    longint rel = 0;
    int pattern = 0;
    if (stress_on) begin
      p = (next_pulse >= 0 && next_pulse - cycle < cycle - last_pulse) ? next_pulse : last_pulse;
      rel = cycle - p;
      for (int u = 0; u < uplinks; u++) begin
        pattern = modulo(u + pulse_count, 5);
        fabric.ready_mode[u] = 0;
        case (pattern)
          0: if (rel >= 1 && rel <= 5) fabric.ready_mode[u] = 2;
          1: if (rel >= -3 && rel <= 4) fabric.ready_mode[u] = 2;
          2: if (rel >= 3 && rel <= 6) fabric.ready_mode[u] = 2;
          3: if (rel >= -4 && rel <= 8) fabric.ready_mode[u] = 1;
          default: if (rel == 2 || rel == 4) fabric.ready_mode[u] = 2;
        endcase
      end
    end
  end

  task automatic test_slot_boundary();
    watchdog = 3200;
    power_on();
    configure(RACK_MAIN, 4, 24);
    full_traffic();
    fabric.grant_mode = 2;
    fabric.neighbor_cap = 4;
    fabric.relay_gap = 2;
    fabric.ready_percent = 50;
    start_slots(56);
    stress_on = 1;
    wait_pulses(14);
    stress_on = 0;
  endtask

  // grants at the queue limit
  task automatic test_reservation();
    int most = 0;
    watchdog = 3600;
    power_on();
    configure(RACK_MAIN, 16, 24);
    full_traffic();
    fabric.offer_mode = 3;
    for (int d = 0; d < racks; d++) fabric.offer_table[d] = (d / D == 3) ? 16 : 0;
    fabric.neighbor_cap = 16;
    bm.bank = 3;
    start_slots(64);
    most = 0;
    repeat (12 * 64) begin
      step(1);
      for (int d = 3 * rows; d < 4 * rows; d++)
        if (ref_model.relay_queued(d) > most) most = ref_model.relay_queued(d);
    end
    $display("fullest relay queue of bank 3: %0d", most);
    if (most < 16) fail($sformatf("relay queues of bank 3 reached only %0d", most));

    credit_rounds();
    turn_round();
    ref_model.credit_use_check = 0;
  endtask

  // credits in quiet slots
  bit planned [UPLINKS][RACKS];
  int assigned [UPLINKS];

  // neither direct in the slot of its enqueue nor in the next one
  function automatic bit open_for(int d, int s, int n);
    return d != RACK_MAIN && !meets(RACK_MAIN, d, s) && !meets(RACK_MAIN, d, n);
  endfunction

  // Each destination gets a credit of one from at most two uplinks and exactly
  // that backlog, enqueued in the slot before. Two is the limit because a
  // queue passes to another uplink only once the owner's word has been
  // accepted, about ten cycles a turn. Destinations are chosen until every
  // uplink has used a credit for every destination.
  task automatic credit_rounds();
    int s = 0;
    int n = 0;
    int pick = 0;
    int takers = 0;
    int left = 0;
    int rounds = 0;
    int pairs = 0;
    traffic_off();
    fabric.grant_mode = 2;
    fabric.neighbor_cap = 1;
    fabric.grant_pairs_on = 1;
    while (ref_model.queued() > 0) step(1);
    slot_period = 100;
    pairs = uplinks * (racks - 1);
    for (int u = 0; u < uplinks; u++)
      for (int d = 0; d < racks; d++) planned[u][d] = 0;
    wait_pulses(1);
    ref_model.arm_credit_use();
    left = pairs;
    while (left > 0 && rounds < 12) begin
      wait_after_pulse(4);
      s = ref_model.cur_slot;
      n = modulo(s + 1, D);
      fabric.clear_pairs(n);
      for (int u = 0; u < uplinks; u++) assigned[u] = 0;
      for (int d = 0; d < racks; d++) begin
        if (!open_for(d, s, n)) continue;
        takers = 0;
        while (takers < 2) begin
          // the least loaded uplink that still has to use a credit for d
          pick = -1;
          for (int u = 0; u < uplinks; u++)
            if (neighbor(u, n, RACK_MAIN) != RACK_MAIN && !planned[u][d] && (pick < 0 || assigned[u] < assigned[pick]))
              pick = u;
          if (pick < 0) break;
          planned[pick][d] = 1;
          assigned[pick]++;
          fabric.grant_pair[n][pick][d] = 1;
          bm.dest_q.push_back(d);
          takers++;
          left--;
        end
      end
      bm.mode = 2;
      bm.obey = 1;
      while (bm.dest_q.size() > 0 || bm.holding) step(1);
      if (cycle > last_pulse + slot_period - 8) fail("backlog for the next slot enqueued too late");
      rounds++;
      wait_pulses(1);
    end

    // the last slot is checked when it ends
    wait_pulses(1);
    wait_after_pulse(4);
    $display("credits used by every uplink for %0d of %0d destinations and uplinks, in %0d slots",
             ref_model.credit_use_pairs, pairs, rounds);
    if (ref_model.credit_use_pairs < pairs)
      fail($sformatf("credit use checked for only %0d of %0d destinations and uplinks", ref_model.credit_use_pairs, pairs));
  endtask

  // one neighbor grants twelve in each of three banks, so that their shifts tie
  task automatic turn_round();
    int banks_used [3] = '{1, 4, 6};
    int dests [$];
    int s = 0;
    int n = 0;
    int u = 0;
    s = ref_model.cur_slot;
    n = modulo(s + 1, D);
    u = 0;
    while (neighbor(u, n, RACK_MAIN) == RACK_MAIN) u++;
    fabric.clear_pairs(n);
    fabric.neighbor_cap = 16;
    dests = {};
    foreach (banks_used[i])
      for (int d = D * banks_used[i]; d < D * (banks_used[i] + 1); d++)
        if (open_for(d, s, n)) begin
          dests.push_back(d);
          fabric.grant_pair[n][u][d] = 1;
          break;
        end
    repeat (12) foreach (dests[i]) bm.dest_q.push_back(dests[i]);
    bm.mode = 2;
    bm.obey = 0;
    while (bm.dest_q.size() > 0 || bm.holding) step(1);
    wait_pulses(1);
    ref_model.arm_turns(u);
    wait_pulses(1);
    wait_after_pulse(4);
    ref_model.turn_uplink = -1;
    $display("uplink %0d: %0d descriptors for %0d destinations, longest wait of a tied bank %0d",
             u, ref_model.turn_sent, dests.size(), ref_model.turn_worst);
    if (ref_model.turn_sent < 12 * dests.size())
      fail($sformatf("uplink %0d sent only %0d of %0d descriptors on its credits", u, ref_model.turn_sent, 12 * dests.size()));
    fabric.grant_pairs_on = 0;
  endtask

  // offers that come late, early or never
  task automatic test_offers();
    watchdog = 3000;
    power_on();
    configure(RACK_MAIN, 2, 15);
    full_traffic();
    bm.percent = 60;
    fabric.relay_gap = 1;
    ref_model.latency_with_missing = 1;
    fabric.silent[2] = 1;
    fabric.offer_banks[5] = 6;
    fabric.skew[3] = -2;
    fabric.skew[4] = 4;
    fabric.skew[6] = -6;
    start_slots(64);
    wait_pulses(12);
    fabric.silent[2] = 0;
    fabric.offer_banks[5] = 8;
    if (ref_model.expect_missing_min < 8) fail("no missing offer words were provoked");
  endtask

  // neighbors that lead by up to 15 cycles and send their offers from their own P+4
  task automatic test_early_offers();
    int leads [4] = '{4, 7, 10, 15};
    watchdog = 4200;
    power_on();
    configure(RACK_MAIN, 2, 24);
    full_traffic();
    start_slots(64);
    foreach (leads[i]) begin
      for (int u = 0; u < uplinks; u++) fabric.skew[u] = -leads[i];
      wait_pulses(5);
      $display("lead %0d: worst exchange latency so far %0d cycles in %0d slots", leads[i],
               ref_model.worst_latency, ref_model.latency_slots);
    end
    if (ref_model.latency_slots < 16) fail($sformatf("exchange latency timed in %0d slots only", ref_model.latency_slots));
  endtask

  // The enable is cleared after a slot start and set again after one to D
  // more pulses. Neighbors never send on the grants, so the reservations stay,
  // and the second slot after the enable must subtract only the first slot's
  // totals, which are zero.
  task automatic test_reenable_grants();
    int checks = 0;
    watchdog = 1400 + 64 * (6 + 4 * D + D * (D - 1) / 2);
    power_on();
    configure(RACK_MAIN, 16, 24);
    traffic_off();
    fabric.offer_mode = 3;
    for (int d = 0; d < racks; d++) fabric.offer_table[d] = 1 + (5 * d) % 16;
    fabric.neighbor_cap = 16;
    fabric.relay_on = 0;
    start_slots(64);
    wait_pulses(3);
    for (int k = 0; k < D; k++) begin
      wait_after_pulse(6);
      write_ctrl(RACK_MAIN, 0);
      wait_pulses(1 + k);
      wait_after_pulse(6);
      write_ctrl(RACK_MAIN, 1);
      checks = ref_model.grant_exact_checks;
      wait_pulses(2);
      wait_after_pulse(60);
      $display("enable set again after %0d ignored pulses: %0d exact grant checks in the first two slots", k,
               ref_model.grant_exact_checks - checks);
      if (ref_model.grant_exact_checks - checks < racks)
        fail($sformatf("only %0d exact grant checks after the enable", ref_model.grant_exact_checks - checks));
    end
  endtask

  // Leading neighbors send the next slot's offers, then the enable is cleared,
  // so the next pulse ends the slot they were sent for. After exactly D pulses
  // the enable is set again, and the first slot has the same number. One
  // neighbor is silent there, so every bank waits for the deadline and its
  // eight words are counted as missing.
  task automatic test_kept_offers();
    int s = 0;
    int quiet = 0;
    watchdog = 3600;
    power_on();
    configure(RACK_MAIN, 2, 24);
    full_traffic();
    fabric.lead_through_disable = 1;
    for (int u = 0; u < uplinks; u++) fabric.skew[u] = -10;
    start_slots(64);
    wait_pulses(3);
    wait_after_pulse(6);
    s = ref_model.cur_slot;
    write_ctrl(RACK_MAIN, 0);
    wait_pulses(D);
    quiet = 0;
    while (neighbor(quiet, modulo(s + 1, D), RACK_MAIN) == RACK_MAIN) quiet++;
    fabric.silent[quiet] = 1;
    wait_after_pulse(6);
    write_ctrl(RACK_MAIN, 1);
    wait_pulses(2);
    fabric.silent[quiet] = 0;
    $display("slot %0d after %0d pulses without a slot: uplink %0d silent, %0d to %0d missing offer words expected",
             modulo(s + 1, D), D - 1, quiet, ref_model.expect_missing_min, ref_model.expect_missing_max);
    if (ref_model.expect_missing_min < 8) fail("the silent neighbor's offer words were not counted as missing");
  endtask

  // While the enable is clear, each neighbor sends the link-credit word that
  // it owes its current neighbor, with that slot's number and 4 credits. The
  // neighbors of the first slot after the enable send no word, so no
  // descriptor for a neighbor may leave in that slot.
  task automatic test_kept_credits();
    watchdog = 3600;
    power_on();
    configure(RACK_MAIN, 2, 24);
    full_traffic();
    start_slots(64);
    wait_pulses(3);
    wait_after_pulse(6);
    write_ctrl(RACK_MAIN, 0);
    repeat (2) begin
      wait_pulses(1);
      wait_after_pulse(20);
      for (int u = 0; u < uplinks; u++) fabric.raw_q[u].push_back(credit_word(int'(slot_id), 4));
    end
    for (int u = 0; u < uplinks; u++) fabric.silent[u] = 1;
    write_ctrl(RACK_MAIN, 1);
    wait_pulses(2);
    for (int u = 0; u < uplinks; u++) fabric.silent[u] = 0;
  endtask

  // delivery port stopped
  bit rx_ready_watch = 0;

  always @(posedge tick_observe) begin
    if (rx_ready_watch && rst_n && up_rx_ready != 8'hFF)
      fail($sformatf("up_rx_ready %b while every neighbor keeps to its link credits (%0d cycles after the pulse, dlv_ready %b)",
                     up_rx_ready, cycle - last_pulse, dlv_ready));
  end

  task automatic test_delivery_stall();
    watchdog = 3400;
    power_on();
    configure(RACK_MAIN, 2, 24);
    full_traffic();
    bm.percent = 50;
    fabric.relay_gap = 15;
    fabric.deliver_rate = 0.3;
    start_slots(64);
    wait_pulses(2);
    rx_ready_watch = 1;
    wait_after_pulse(10);
    bm.ready_mode = 2;
    step(100);
    bm.ready_mode = 0;
    wait_pulses(2);
    wait_after_pulse(40);
    bm.ready_mode = 2;
    step(80);
    bm.ready_mode = 1;
    wait_pulses(2);
    rx_ready_watch = 0;
  endtask

  // core reset
  task automatic phase_sweep(int offset, int length);
    logic [31:0] rdata;
    bit error = 0;
    fork
      ahb_request(1, ADDR_DEADLINE, 32'(40 + offset), 2, 0, rdata, error);
      begin
        step(offset);
        core_reset(length);
      end
    join
    access_after_core_reset($sformatf("reset %0d cycles at offset %0d", length, offset));
  endtask

  task automatic test_core_reset();
    int lengths [3] = '{1, 4, 1000};
    int d0 = 0;
    watchdog = 9000;
    power_on();
    configure(RACK_MAIN, 2, 24);
    full_traffic();
    bm.bank = 2;
    start_slots(64);
    wait_pulses(3);

    foreach (lengths[i]) begin
      wait_after_pulse(30);
      core_reset(lengths[i]);
      access_after_core_reset($sformatf("core reset of %0d cycles", lengths[i]));
      configure(RACK_MAIN, 2, 24);
      start_slots(64);
      wait_pulses(2);
    end

    traffic_off();
    drain(10);
    for (int offset = 0; offset < reset_offsets; offset++) phase_sweep(offset, (offset % 2) ? 4 : 1);

    // banks idle with queues full of stale entries
    configure(RACK_MAIN, 2, 24);
    bm.mode = 2;
    bm.obey = 1;
    for (int i = 0; i < 48; i++) bm.dest_q.push_back((i * 7 + 9) % RACKS == RACK_MAIN ? 1 : (i * 7 + 9) % RACKS);
    bm.bank = -1;
    while (bm.dest_q.size() > 0 || bm.holding) step(1);
    step(40);
    d0 = 9;
    pulses_on = 0;
    rst_n = 0;
    mirror_reset();
    clear_counted();
    step(4);
    rst_n = 1;
    bm.obey = 0;
    bm.dest_q.push_back(d0);
    step(1);
    access_after_core_reset("core reset with idle banks");
    configure(RACK_MAIN, 2, 24);
    full_traffic();
    bm.percent = 40;
    start_slots(64);
    wait_pulses(3);
  endtask

  // fabric reset
  task automatic test_fabric_reset();
    logic [31:0] rdata;
    logic [31:0] cap_now;
    logic [31:0] cap_new;
    bit error = 0;
    watchdog = 9000;
    power_on();
    ref_model.exact_enable = 0;
    configure(RACK_MAIN, 3, 24);
    reg_write(ADDR_IRQ_ENABLE, 32'h5);
    full_traffic();
    bm.percent = 60;
    start_slots(64);
    wait_pulses(2);

    // alone, in mid-traffic
    ahb_cycle();
    hresetn = 0;
    repeat (10) ahb_cycle();
    hresetn = 1;
    ahb_request(0, ADDR_CAP, 32'h0, 2, 0, rdata, error);
    if (error) fail("ERROR on the first access after hresetn");
    if (rdata[4:0] != 5'd3) fail($sformatf("CAP %0d after hresetn", rdata[4:0]));

    // cut writes
    cap_now = 3;
    for (int offset = 0; offset < cut_offsets; offset++) begin
      cap_new = 32'(4 + offset);
      cfg_cap = 5'(cap_new);
      ahb_abort = 0;
      fork
        ahb_request(1, ADDR_CAP, cap_new, 2, 0, rdata, error);
        begin
          ahb_cycle();
          repeat (offset / 2) ahb_cycle();
          step(offset % 3);
          hresetn = 0;
          ahb_abort = 1;
        end
      join
      hsel = 0;
      htrans = 0;
      repeat (3) ahb_cycle();
      hresetn = 1;
      ahb_abort = 0;
      ahb_request(1, ADDR_DEADLINE, 32'(30 + offset), 2, 0, rdata, error);
      if (error) fail($sformatf("ERROR on the access after hresetn at offset %0d", offset));
      cfg_deadline = 8'(30 + offset);
      reg_read(ADDR_CAP, rdata);
      if (rdata != cap_now && rdata != cap_new)
        fail($sformatf("offset %0d: CAP %0d, neither the old %0d nor the cut write %0d", offset, rdata, cap_now, cap_new));
      cap_now = rdata;
      cfg_cap = 5'(rdata);
      reg_expect(ADDR_DEADLINE, 32'(30 + offset), 32'hFF, "DEADLINE after hresetn");
      reg_expect(ADDR_IRQ_ENABLE, 32'h5, 32'hF, "IRQ_ENABLE after hresetn");
      reg_expect(ADDR_CTRL, (32'(RACK_MAIN) << 8) | 32'h1, 32'h3F01, "CTRL after hresetn");
    end
    wait_pulses(1);
  endtask

  // enq_full
  bit enq_ready_watch = 0;

  always @(posedge tick_observe) begin
    if (enq_ready_watch && !enq_ready) fail("enq_ready fell for a buffer manager that obeys enq_full");
  end

  task automatic test_enq_full();
    int d1 = 0;
    int d2 = 0;
    bit fell = 0;
    watchdog = 7000;
    power_on();
    configure(RACK_MAIN, 2, 24);
    d1 = 20;
    d2 = 40;
    bm.mode = 2;
    bm.obey = 1;
    fabric.offer_mode = 1;

    // no slot yet, so nothing leaves
    repeat (11) bm.dest_q.push_back(d1);
    while (bm.dest_q.size() > 0 || bm.holding) step(1);
    step(10);
    enq_ready_watch = 1;
    repeat (8) bm.dest_q.push_back(d1);
    step(40);
    if (ref_model.local_queued(d1) >= 16) fail("an obeying buffer manager filled the queue");
    if (!enq_full[d1]) fail("enq_full stays low with the queue at the limit");
    enq_ready_watch = 0;

    // ignoring the flag
    bm.obey = 0;
    repeat (4) bm.dest_q.push_back(d2);
    repeat (6) bm.dest_q.push_back(d1);
    repeat (12) bm.dest_q.push_back(d2);
    fell = 0;
    repeat (60) begin
      step(1);
      if (!enq_ready) fell = 1;
    end
    if (!fell) fail("enq_ready never fell for a full queue");
    if (ref_model.local_queued(d1) < 16) fail($sformatf("queue %0d holds only %0d", d1, ref_model.local_queued(d1)));

    // drain through the slots
    full_traffic();
    bm.mode = 2;
    bm.obey = 1;
    start_slots(64);
    while (bm.dest_q.size() > 0 || bm.holding) step(1);
    bm.mode = 1;
    bm.percent = 100;
    wait_pulses(3);
    bm.mode = 2;
    bm.obey = 0;
    repeat (20) bm.dest_q.push_back(d2);
    wait_pulses(4);

    // every queue at 16 while only direct traffic leaves, so that each full
    // queue sees the acceptances of the others
    begin
      int target = 0;
      int left = 0;
      target = pulse_count + D + 1;
      left = 1;
      while (left > 0 && pulse_count < target) begin
        step(1);
        left = 0;
        for (int d = 0; d < racks; d++) left += ref_model.local_queued(d);
      end
    end
    fabric.grant_mode = 1;
    for (int d = 0; d < racks; d++)
      if (d != RACK_MAIN) repeat (16) bm.dest_q.push_back(d);
    while (bm.dest_q.size() > 0 || bm.holding) step(1);
    wait_pulses(D + 1);
    fabric.grant_mode = 0;
  endtask

  // local burst into one bank
  int rx_stall [UPLINKS] = '{default: 0};
  int rx_stall_worst = 0;
  bit rx_stall_watch = 0;

  always @(posedge tick_observe) begin
    for (int u = 0; u < uplinks; u++) begin
      if (up_rx_valid[u] && !up_rx_ready[u]) rx_stall[u]++;
      else rx_stall[u] = 0;
      if (rx_stall_watch && rx_stall[u] > rx_stall_worst) rx_stall_worst = rx_stall[u];
    end
  end

  task automatic test_bank_burst();
    longint tx0 = 0;
    watchdog = 4000;
    power_on();
    configure(RACK_MAIN, 2, 24);
    full_traffic();
    bm.percent = 50;
    fabric.relay_gap = 1;
    start_slots(64);
    wait_pulses(3);
    wait_after_pulse(20);
    bm.mode = 2;
    bm.obey = 0;
    for (int i = 0; i < 128; i++) bm.dest_q.push_back(2 * D + i % D);
    rx_stall_watch = 1;
    tx0 = ref_model.total_tx_desc;
    while (bm.dest_q.size() > 0 || bm.holding) step(1);
    rx_stall_watch = 0;
    $display("burst done, %0d descriptors sent meanwhile, longest up_rx stall %0d cycles",
             ref_model.total_tx_desc - tx0, rx_stall_worst);
    if (rx_stall_worst > 24) fail($sformatf("a relay write waited %0d cycles behind the burst", rx_stall_worst));
    if (ref_model.total_tx_desc - tx0 < 64) fail("dequeue stopped during the burst");
    bm.mode = 1;
    wait_pulses(2);
  endtask

  // registers
  task automatic test_registers();
    logic [31:0] data;
    bit wr [$];
    logic [11:0] ad [$];
    logic [31:0] wd [$];
    logic [31:0] rd [$];
    bit er [$];
    logic [11:0] unmapped [6] = '{12'h008, 12'h0FC, 12'h11C, 12'h138, 12'h200, 12'hFFC};
    int exact_before = 0;
    bit error = 0;

    watchdog = 9000;
    power_on();
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_read(ADDR_DEADLINE, data);
    reg_expect(ADDR_XSTATUS, 32'h1, 32'h1, "XSTATUS after power-on");
    reg_expect(ADDR_XSTATUS, 32'h0, 32'h1, "XSTATUS read twice");

    // reset values
    reg_expect(ADDR_CTRL, 32'h0, 32'h3F01, "CTRL reset");
    reg_expect(ADDR_DEADLINE, 32'd24, 32'hFF, "DEADLINE reset");
    reg_expect(ADDR_CAP, 32'd2, 32'h1F, "CAP reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hF, "IRQ_ENABLE reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS reset");
    reg_expect(ADDR_SLOT, 32'h0, 32'h7_1177, "SLOT reset");
    reg_expect(ADDR_CNT_RELAY_DROP, 32'h0, 32'hFFFF_FFFF, "CNT_RELAY_DROP reset");
    reg_expect(ADDR_CNT_DEST, 32'h0, 32'hFFFF_FFFF, "CNT_DEST reset");
    reg_expect(ADDR_CNT_CONTROL, 32'h0, 32'hFFFF_FFFF, "CNT_CONTROL reset");
    reg_expect(ADDR_CNT_MISSING, 32'h0, 32'hFFFF_FFFF, "CNT_MISSING reset");
    reg_expect(ADDR_CNT_ENQ, 32'h0, 32'hFFFF_FFFF, "CNT_ENQ reset");
    reg_expect(ADDR_CNT_DLV, 32'h0, 32'hFFFF_FFFF, "CNT_DLV reset");

    // read and write
    reg_write(ADDR_DEADLINE, 32'hFFFF_FFA5);
    reg_expect(ADDR_DEADLINE, 32'hA5, 32'hFF, "DEADLINE");
    reg_write(ADDR_CAP, 32'h5);
    reg_expect(ADDR_CAP, 32'h5, 32'h1F, "CAP");
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    reg_expect(ADDR_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE");
    reg_write(ADDR_CTRL, 32'h2A00);
    reg_expect(ADDR_CTRL, 32'h2A00, 32'h3F01, "CTRL");
    ahb_request(1, ADDR_ID, 32'h0, 2, 0, data, error);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    ahb_request(1, ADDR_CNT_ENQ, 32'h1234, 2, 0, data, error);
    reg_expect(ADDR_CNT_ENQ, 32'h0, 32'hFFFF_FFFF, "CNT_ENQ after a write");

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped %h", unmapped[i]));
    end
    reg_expect(ADDR_DEADLINE, 32'hA5, 32'hFF, "DEADLINE after unmapped writes");
    reg_expect(ADDR_CAP, 32'h5, 32'h1F, "CAP after unmapped writes");
    reg_expect(ADDR_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE after unmapped writes");
    reg_expect(ADDR_CTRL, 32'h2A00, 32'h3F01, "CTRL after unmapped writes");

    // byte and halfword accesses act on the whole word
    reg_write(ADDR_CAP + 12'h1, 32'h0000_0007, 0);
    reg_expect(ADDR_CAP, 32'h7, 32'h1F, "CAP after a byte write");
    reg_write(ADDR_DEADLINE + 12'h2, 32'h0000_0033, 1);
    reg_expect(ADDR_DEADLINE, 32'h33, 32'hFF, "DEADLINE after a halfword write");
    reg_write(ADDR_IRQ_ENABLE + 12'h3, 32'h0000_0003, 0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, 32'hF, "IRQ_ENABLE after a byte write");
    reg_read(ADDR_CTRL + 12'h1, data, 0);
    if ((data & 32'h3F01) != 32'h2A00) fail($sformatf("byte read of CTRL gives %h", data));
    reg_read(ADDR_ID + 12'h2, data, 1);
    if (data != ID_VALUE) fail($sformatf("halfword read of ID gives %h", data));

    // back to back
    wr = '{1, 0, 1, 0, 0, 0, 1, 0};
    ad = '{ADDR_CAP, ADDR_CAP, ADDR_DEADLINE, ADDR_DEADLINE, ADDR_ID, ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_IRQ_ENABLE};
    wd = '{32'h9, 32'h0, 32'h44, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    ahb_cycle();
    ahb_pipelined(wr, ad, wd, rd, er);
    foreach (er[i]) if (er[i]) fail($sformatf("back-to-back access %0d ends with ERROR", i));
    if (rd.size() == 8) begin
      if (rd[1][4:0] != 5'h9) fail($sformatf("back-to-back CAP reads %h", rd[1]));
      if (rd[3][7:0] != 8'h44) fail($sformatf("back-to-back DEADLINE reads %h", rd[3]));
      if (rd[4] != ID_VALUE) fail($sformatf("back-to-back ID reads %h", rd[4]));
      if ((rd[5] & 32'h3F01) != 32'h2A00) fail($sformatf("back-to-back CTRL reads %h", rd[5]));
      if (rd[7][3:0] != 4'h0) fail($sformatf("back-to-back IRQ_ENABLE reads %h", rd[7]));
    end
    reg_write(ADDR_DEADLINE, 32'd24);
    reg_write(ADDR_CAP, 32'd2);

    // cap limits, with no relay traffic so that the grant rule is exact
    fabric.offer_mode = 1;
    fabric.relay_on = 0;
    fabric.deliver_on = 1;
    configure(RACK_MAIN, 2, 24);
    start_slots(64);
    wait_pulses(1);
    exact_before = ref_model.grant_exact_checks;
    wait_after_pulse(30);
    write_cap(0);
    reg_expect(ADDR_CAP, 32'h1, 32'h1F, "CAP of 0");
    wait_pulses(3);
    wait_after_pulse(30);
    write_cap(31);
    reg_expect(ADDR_CAP, 32'd16, 32'h1F, "CAP of 31");
    wait_pulses(3);
    wait_after_pulse(30);
    write_cap(16);
    wait_pulses(2);
    if (ref_model.grant_exact_checks - exact_before < 64)
      fail($sformatf("only %0d exact grant checks", ref_model.grant_exact_checks - exact_before));

    // slot register in the middle of a slot
    wait_after_pulse(12);
    begin
      int s = 0;
      int self_u = 0;
      s = ref_model.cur_slot;
      self_u = ref_model.self_uplink;
      reg_read(ADDR_SLOT, data);
      if (data[2:0] != 3'(s) || data[6:4] != 3'(shift_k(s, RACK_MAIN)) || !data[8]
          || data[12] != (self_u >= 0) || (self_u >= 0 && data[18:16] != 3'(self_u)))
        fail($sformatf("SLOT reads %h in slot %0d with self uplink %0d", data, s, self_u));
    end

    // interrupts
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    repeat (4) ahb_cycle();
    if (irq !== 1'b0) fail("irq high with IRQ_STATUS clear");
    bm.mode = 2;
    bm.dest_q.push_back(RACK_MAIN);
    repeat (20) ahb_cycle();
    if (irq !== 1'b1) fail("irq low after a destination drop with its bit enabled");
    reg_expect(ADDR_IRQ_STATUS, 32'h2, 32'hF, "IRQ_STATUS after a destination drop");
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    repeat (8) ahb_cycle();
    if (irq !== 1'b0) fail("irq still high after IRQ_STATUS was cleared");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after clearing");
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    bm.dest_q.push_back(RACK_MAIN);
    repeat (20) ahb_cycle();
    if (irq !== 1'b0) fail("irq high for a status bit that is not enabled");
    reg_expect(ADDR_IRQ_STATUS, 32'h2, 32'hF, "IRQ_STATUS with the bit not enabled");
    fabric.silent[4] = 1;
    wait_pulses(2);
    fabric.silent[4] = 0;
    step(100);
    if (irq !== 1'b1) fail("irq low after missing offers with bit 3 enabled");
    reg_expect(ADDR_IRQ_STATUS, 32'hA, 32'hB, "IRQ_STATUS after missing offers");
    reg_write(ADDR_IRQ_STATUS, 32'h8);
    reg_expect(ADDR_IRQ_STATUS, 32'h2, 32'hB, "IRQ_STATUS after clearing bit 3");
    repeat (8) ahb_cycle();
    if (irq !== 1'b0) fail("irq still high after bit 3 was cleared");

    // read-clear: reads in a stream of counted events lose none
    reg_read(ADDR_CNT_DEST, data);
    counted_dest += int'(data);
    reg_expect(ADDR_CNT_DEST, 32'h0, 32'hFFFF_FFFF, "CNT_DEST read twice");
    for (int i = 0; i < 60; i++) bm.dest_q.push_back(i % 3 == 0 ? RACK_MAIN : 1 + i % 60);
    bm.percent = 40;
    repeat (24) begin
      reg_read(ADDR_CNT_DEST, data);
      counted_dest += int'(data);
    end
    while (bm.dest_q.size() > 0 || bm.holding) step(1);
    bm.percent = 100;
  endtask

  // error words
  // relay queues of four banks, filled on grants, then sent to without a grant
  int victims [4] = '{40, 2, 14, 26};

  function automatic bit victims_ready();
    for (int i = 0; i < 4; i++)
      if (ref_model.relay_queued(victims[i]) < 16 || meets(RACK_MAIN, victims[i], ref_model.cur_slot)) return 0;
    return cycle > last_pulse + 12 && next_pulse - cycle > 30;
  endfunction

  task automatic test_errors();
    int victim = 0;
    int exact_before = 0;
    int sender = 0;
    int s = 0;
    logic [39:0] all;
    watchdog = 5000;
    power_on();
    configure(RACK_MAIN, 16, 24);
    full_traffic();
    bm.percent = 30;
    bm.bad_percent = 10;
    victim = victims[0];
    fabric.offer_mode = 3;
    for (int d = 0; d < racks; d++) fabric.offer_table[d] = 0;
    foreach (victims[i]) fabric.offer_table[victims[i]] = 16;
    fabric.neighbor_cap = 16;
    start_slots(64);

    // fill the relay queues, then send without a grant
    while (!victims_ready() && pulse_count < 12) step(1);
    foreach (victims[i])
      if (ref_model.relay_queued(victims[i]) < 16) fail($sformatf("the relay queue of %0d never filled", victims[i]));
    s = ref_model.cur_slot;
    sender = 0;
    while (!fabric.session_on[sender]) sender++;
    for (int i = 0; i < 3; i++) fabric.inject_q[sender].push_back(desc_word(victim, s, fresh_desc()));
    for (int i = 1; i < 4; i++) fabric.inject_q[sender].push_back(desc_word(victims[i], s, fresh_desc()));
    fabric.inject_q[sender].push_back(desc_word(victim + 1, s, fresh_desc()));
    fabric.inject_q[sender].push_back(desc_word(victim + 1, s, fresh_desc()));

    // destinations past the last rack
    fabric.inject_q[sender].push_back(desc_word(RACKS, s, fresh_desc()));
    fabric.inject_q[sender].push_back(desc_word(63, s, fresh_desc()));
    step(20);

    // control words for other slots, at the start of a slot and in its middle
    all = '0;
    for (int r = 0; r < rows; r++) all[5*r +: 5] = 5'd16;
    while (next_pulse < 0 || next_pulse - cycle < 6) step(1);
    begin
      longint p = 0;
      p = next_pulse;
      s = next_slot;
      while (cycle != p + 3) step(1);
    end
    for (int u = 0; u < uplinks; u++) begin
      fabric.inject_q[u].push_back(count_word(WORD_OFFER, s + 3, 0, all));
      fabric.inject_q[u].push_back(count_word(WORD_OFFER, s + 5, 1, all));
      fabric.inject_q[u].push_back(credit_word(s + 4, 9));
    end
    wait_after_pulse(30);
    s = ref_model.cur_slot;
    for (int u = 0; u < uplinks; u++) begin
      fabric.inject_q[u].push_back(count_word(WORD_ACCEPT, s + 2, 5, all));
      fabric.inject_q[u].push_back(count_word(WORD_ACCEPT, s - 1, 6, all));
      fabric.inject_q[u].push_back(count_word(WORD_OFFER, s - 1, 2, all));
      fabric.inject_q[u].push_back(credit_word(s + 6, 7));
      fabric.inject_q[u].push_back(credit_word(modulo(s + 1, D), 1));
    end
    wait_pulses(3);
    bm.bad_percent = 0;
    if (ref_model.expect_relay_drop < 6) fail("too few relay descriptors were dropped");
    if (ref_model.expect_dest == 0) fail("no destination drop was provoked");
    if (ref_model.expect_control_min < 16) fail("too few control words were dropped");
    reg_expect(ADDR_IRQ_STATUS, 32'h7, 32'h7, "IRQ_STATUS after error words");

    // Without relay traffic every grant follows the rule exactly, which shows a
    // relay occupancy that a dropped descriptor left behind.
    fabric.relay_on = 0;
    fabric.offer_mode = 1;
    bm.mode = 0;
    begin
      int target = 0;
      int left = 0;
      target = pulse_count + D + 1;
      left = 1;
      while (left > 0 && pulse_count < target) begin
        step(1);
        left = 0;
        foreach (victims[i]) left += ref_model.relay_queued(victims[i]);
      end
      exact_before = ref_model.grant_exact_checks;
      wait_pulses(3);
      if (ref_model.grant_exact_checks - exact_before < 64)
        fail($sformatf("only %0d exact grant checks after the drops", ref_model.grant_exact_checks - exact_before));
    end
  endtask

  // random traffic
  task automatic test_random();
    int rack = 0;
    watchdog = 4200;
    power_on();
    rack = RACK_OTHER;
    configure(rack, 1 + random_below(4), 20 + random_below(10));
    full_traffic();
    fabric.offer_mode = 2;
    fabric.relay_gap = random_below(3);
    fabric.deliver_rate = 0.15;
    fabric.idle_percent = 10;
    fabric.skew_random = 3;
    fabric.ready_percent = 80;
    for (int u = 0; u < uplinks; u++) fabric.ready_mode[u] = 1;
    bm.percent = 80;
    bm.ready_mode = 1;
    bm.ready_percent = 70;
    period_spread = 16;
    start_slots(66);
    wait_pulses(20);
    fabric.skew_random = 0;
    period_spread = 0;
  endtask

  // UPLINK_OFF register
  task automatic expect_uplink_off(logic [7:0] value, string what);
    reg_expect(ADDR_UPLINK_OFF, 32'(value), 32'hFFFF_FFFF, what);
  endtask

  task automatic expect_others(string what);
    reg_expect(ADDR_CTRL, 32'h2A00, 32'h3F01, {what, ": CTRL"});
    reg_expect(ADDR_DEADLINE, 32'h31, 32'hFF, {what, ": DEADLINE"});
    reg_expect(ADDR_CAP, 32'h7, 32'h1F, {what, ": CAP"});
    reg_expect(ADDR_IRQ_ENABLE, 32'h5, 32'hF, {what, ": IRQ_ENABLE"});
    reg_expect(12'h11C, 32'h0, 32'hFFFF_FFFF, {what, ": unmapped 11C"});
  endtask

  // first access after rst_n rises: ERROR until the flag is seen, then the reset value
  task automatic uplink_off_after_core_reset(bit write, string what);
    logic [31:0] data;
    bit error = 0;
    int errors_seen = 0;
    bit okay = 0;
    for (int attempt = 0; attempt < access_attempts && !okay; attempt++) begin
      ahb_request(write, ADDR_UPLINK_OFF, 32'h69, 2, 0, data, error);
      if (error) errors_seen++;
      else okay = 1;
    end
    if (!okay) fail($sformatf("%s: no OKAY response after core reset", what));
    if (okay && !write && data != 32'h0) fail($sformatf("%s: UPLINK_OFF reads %h after core reset", what, data));
    if (write) expect_uplink_off(8'h69, {what, ": written in the first access"});
    reg_expect(ADDR_XSTATUS, 32'h1, 32'h1, {what, ": XSTATUS"});
    $display("%s: %0d ERROR responses before OKAY", what, errors_seen);
  endtask

  task automatic test_uplink_off_register();
    logic [31:0] data;
    logic [31:0] rdata;
    bit error = 0;
    bit wr [$];
    logic [11:0] ad [$];
    logic [31:0] wd [$];
    logic [31:0] rd [$];
    bit er [$];
    logic [7:0] patterns [6] = '{8'hA5, 8'h5A, 8'hFF, 8'h01, 8'h80, 8'h00};
    logic [7:0] now_value;

    watchdog = 9000;
    power_on();

    // reset value
    reg_read(ADDR_XSTATUS, data);
    expect_uplink_off(8'h00, "UPLINK_OFF reset");

    // read back as written, neighbors unaffected
    reg_write(ADDR_CTRL, 32'h2A00);
    reg_write(ADDR_DEADLINE, 32'h31);
    reg_write(ADDR_CAP, 32'h7);
    reg_write(ADDR_IRQ_ENABLE, 32'h5);
    foreach (patterns[i]) begin
      reg_write(ADDR_UPLINK_OFF, 32'(patterns[i]));
      expect_uplink_off(patterns[i], $sformatf("UPLINK_OFF after writing %h", patterns[i]));
      expect_others($sformatf("after UPLINK_OFF %h", patterns[i]));
    end
    reg_write(ADDR_UPLINK_OFF, 32'hFFFF_FF3C);
    expect_uplink_off(8'h3C, "UPLINK_OFF after a write with upper bits set");

    // writes elsewhere leave it alone
    reg_write(12'h11C, 32'hFFFF_FFFF);
    reg_write(ADDR_SLOT, 32'hFFFF_FFFF);
    reg_write(ADDR_CNT_RELAY_DROP, 32'hFFFF_FFFF);
    reg_write(ADDR_CAP, 32'h7);
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    expect_uplink_off(8'h3C, "UPLINK_OFF after writes to other addresses");
    expect_others("after writes to other addresses");

    // byte and halfword accesses act on the whole word
    reg_write(ADDR_UPLINK_OFF + 12'h1, 32'h0000_0066, 0);
    expect_uplink_off(8'h66, "UPLINK_OFF after a byte write");
    reg_write(ADDR_UPLINK_OFF + 12'h2, 32'h0000_0099, 1);
    expect_uplink_off(8'h99, "UPLINK_OFF after a halfword write");
    reg_read(ADDR_UPLINK_OFF + 12'h3, data, 0);
    if (data != 32'h99) fail($sformatf("byte read of UPLINK_OFF gives %h", data));

    // back to back through the crossing
    wr = '{1, 0, 1, 0, 1, 0, 0};
    ad = '{ADDR_UPLINK_OFF, ADDR_UPLINK_OFF, ADDR_CAP, ADDR_UPLINK_OFF, ADDR_UPLINK_OFF, ADDR_CAP, ADDR_UPLINK_OFF};
    wd = '{32'h96, 32'h0, 32'h3, 32'h0, 32'h0F, 32'h0, 32'h0};
    ahb_cycle();
    ahb_pipelined(wr, ad, wd, rd, er);
    foreach (er[i]) if (er[i]) fail($sformatf("back-to-back access %0d ends with ERROR", i));
    if (rd.size() == 7) begin
      if (rd[1] != 32'h96) fail($sformatf("back-to-back UPLINK_OFF reads %h, expected 96", rd[1]));
      if (rd[3] != 32'h96) fail($sformatf("back-to-back UPLINK_OFF reads %h after a CAP write, expected 96", rd[3]));
      if (rd[5][4:0] != 5'h3) fail($sformatf("back-to-back CAP reads %h after UPLINK_OFF writes", rd[5]));
      if (rd[6] != 32'h0F) fail($sformatf("back-to-back UPLINK_OFF reads %h, expected 0F", rd[6]));
    end
    reg_write(ADDR_CAP, 32'h7);

    // first access after hresetn, with the core keeping its value
    ahb_cycle();
    hresetn = 0;
    repeat (10) ahb_cycle();
    hresetn = 1;
    ahb_request(0, ADDR_UPLINK_OFF, 32'h0, 2, 0, rdata, error);
    if (error) fail("ERROR on the first UPLINK_OFF read after hresetn");
    if (rdata != 32'h0F) fail($sformatf("UPLINK_OFF %h after hresetn, expected 0F", rdata));
    ahb_cycle();
    hresetn = 0;
    repeat (10) ahb_cycle();
    hresetn = 1;
    ahb_request(1, ADDR_UPLINK_OFF, 32'hE7, 2, 0, rdata, error);
    if (error) fail("ERROR on the first UPLINK_OFF write after hresetn");
    expect_uplink_off(8'hE7, "UPLINK_OFF written in the first access after hresetn");
    expect_others("after hresetn");

    // hresetn cutting a write: the old value or the new one, nothing else
    now_value = 8'hE7;
    for (int offset = 0; offset < 6; offset++) begin
      logic [7:0] cut_value;
      cut_value = 8'(8'h11 * (offset + 1));
      ahb_abort = 0;
      fork
        ahb_request(1, ADDR_UPLINK_OFF, 32'(cut_value), 2, 0, rdata, error);
        begin
          ahb_cycle();
          repeat (offset / 2) ahb_cycle();
          step(offset % 3);
          hresetn = 0;
          ahb_abort = 1;
        end
      join
      hsel = 0;
      htrans = 0;
      repeat (3) ahb_cycle();
      hresetn = 1;
      ahb_abort = 0;
      reg_read(ADDR_UPLINK_OFF, rdata);
      if (rdata != 32'(now_value) && rdata != 32'(cut_value))
        fail($sformatf("offset %0d: UPLINK_OFF %h, neither the old %h nor the cut write %h", offset, rdata, now_value, cut_value));
      now_value = rdata[7:0];
    end
    expect_others("after cut writes");

    // a core reset clears it, read and written in the first access after rst_n rises
    reg_write(ADDR_UPLINK_OFF, 32'hC3);
    expect_uplink_off(8'hC3, "UPLINK_OFF before core reset");
    core_reset(4);
    uplink_off_after_core_reset(0, "read after core reset");
    reg_write(ADDR_UPLINK_OFF, 32'h5A);
    core_reset(1);
    uplink_off_after_core_reset(1, "write after core reset");
    reg_expect(ADDR_CAP, 32'h2, 32'h1F, "CAP after core reset");
    reg_expect(ADDR_CTRL, 32'h0, 32'h3F01, "CTRL after core reset");

    // readable while slots run, back to zero for the drain
    reg_write(ADDR_UPLINK_OFF, 32'h0);
    cfg_uplink_off = '0;
    configure(RACK_MAIN, 2, 24);
    full_traffic();
    start_slots(64);
    wait_pulses(1);
    wait_after_pulse(20);
    write_uplink_off(8'h24);
    expect_uplink_off(8'h24, "UPLINK_OFF while slots run");
    wait_pulses(2);
    write_uplink_off(8'h00);
    expect_uplink_off(8'h00, "UPLINK_OFF cleared while slots run");
    wait_pulses(1);
  endtask

  // uplinks out of service in mid-traffic
  int near_cover [4] = '{default: 0};

  // an offset from a pulse with its sign always shown, as in P+1 or P-1
  function automatic string signed_text(longint value);
    return $sformatf("%s%0d", value < 0 ? "-" : "+", value < 0 ? -value : value);
  endfunction

  function automatic longint nearest_pulse(longint t);
    longint best = -1;
    foreach (pulse_log[i])
      if (best < 0 || (pulse_log[i] - t) * (pulse_log[i] - t) < (best - t) * (best - t)) best = pulse_log[i];
    return best;
  endfunction

  task automatic out_for(int u, int slots, string what);
    int behind0 = 0;
    int blocked0 = 0;
    int dlv0 = 0;
    int relay0 = 0;
    wait_after_pulse(10);
    write_uplink_off(8'(1 << u));
    wait_pulses(1);
    behind0 = ref_model.behind_sent;
    blocked0 = ref_model.blocked_checks;
    dlv0 = ref_model.off_rx_dlv;
    relay0 = ref_model.off_rx_relay;
    wait_pulses(slots);
    wait_after_pulse(10);
    write_uplink_off(8'h00);
    $display("%s: uplink %0d out for %0d slots, %0d local descriptors for the racks behind it left on relays, %0d zero grants checked, %0d deliveries and %0d relay descriptors received on it",
             what, u, slots, ref_model.behind_sent - behind0, ref_model.blocked_checks - blocked0,
             ref_model.off_rx_dlv - dlv0, ref_model.off_rx_relay - relay0);
    if (ref_model.behind_sent == behind0) fail($sformatf("%s: no local descriptor for the racks behind uplink %0d left", what, u));
    if (ref_model.blocked_checks == blocked0) fail($sformatf("%s: no grant checked for the racks behind uplink %0d", what, u));
    if (fabric.blind[u] && (ref_model.off_rx_dlv == dlv0 || ref_model.off_rx_relay == relay0))
      fail($sformatf("%s: the neighbor's deliveries or relay descriptors never reached uplink %0d", what, u));
  endtask

  task automatic test_uplink_out();
    int self_slot = 0;
    int self_u = 0;
    int lead = 0;
    longint enq0 = 0;
    logic [7:0] toggles [8] = '{8'h10, 8'h81, 8'h00, 8'h42, 8'h18, 8'h00, 8'h07, 8'h00};

    watchdog = 14000;
    // a write lands 15 to 17 cycles after it is issued
    if (!$value$plusargs("lead=%d", lead)) lead = 19;
    power_on();
    configure(RACK_MAIN, 2, 24);
    full_traffic();
    start_slots(64);
    wait_pulses(3);

    // dead link, then a neighbor that keeps sending
    fabric.silent[3] = 1;
    out_for(3, D + 2, "dead link");
    fabric.silent[3] = 0;
    wait_pulses(2);
    fabric.blind[6] = 1;
    out_for(6, D + 2, "neighbor unaware");
    fabric.blind[6] = 0;
    wait_pulses(2);

    // writes landing around the slot start, uplink 2 out and back in turn
    for (int i = 0; i < 16; i++) begin
      longint at = 0;
      longint p = 0;
      wait_after_pulse(8);
      at = next_pulse - lead + i % 8;
      while (cycle < at) step(1);
      write_uplink_off((i % 2 == 0) ? 8'h04 : 8'h00);
      if (uplink_off_landed >= 0) begin
        p = nearest_pulse(uplink_off_landed);
        if (uplink_off_landed - p >= -1 && uplink_off_landed - p <= 2) near_cover[int'(uplink_off_landed - p + 1)]++;
        $display("write %0d issued at P%0d, landed at P%s", i, at - p, signed_text(uplink_off_landed - p));
      end
      else $display("write %0d issued %0d cycles before a pulse, done at P%s", i, lead - i % 8,
                    signed_text(cycle - nearest_pulse(cycle)));
      wait_pulses(1);
    end
    wait_pulses(1);
`ifdef RSS_TB_REGISTER_PROBE
    $display("writes landing at P-1, P, P+1, P+2: %0d %0d %0d %0d", near_cover[0], near_cover[1], near_cover[2], near_cover[3]);
    foreach (near_cover[i])
      if (near_cover[i] == 0) fail($sformatf("no write landed at P%s", signed_text(i - 1)));
`endif
    $display("slots sampled during a write: %0d, resolved from the words of the slot", ref_model.resolved_slots);

    // core reset with bits set
    wait_after_pulse(10);
    write_uplink_off(8'h24);
    wait_pulses(2);
    wait_after_pulse(30);
    bm.mode = 0;
    core_reset(4);
    access_after_core_reset("core reset with uplinks 2 and 5 out");
    expect_uplink_off(8'h00, "UPLINK_OFF after core reset with bits set");
    configure(RACK_MAIN, 2, 24);
    full_traffic();
    start_slots(64);
    wait_pulses(3);

    // the bit of the self uplink, set for the self slot alone
    self_slot = 0;
    while (modulo(self_slot - 2 * RACK_MAIN, D) != 0) self_slot++;
    self_u = 0;
    while (neighbor(self_u, self_slot, RACK_MAIN) != RACK_MAIN) self_u++;
    wait_after_pulse(10);
    while (ref_model.cur_slot != modulo(self_slot - 1, D)) begin
      wait_pulses(1);
      wait_after_pulse(10);
    end
    write_uplink_off(8'(1 << self_u));
    wait_pulses(1);
    wait_after_pulse(10);
    if (ref_model.cur_slot != self_slot || ref_model.self_uplink != self_u || !ref_model.off_now[self_u])
      fail($sformatf("slot %0d: the bit of self uplink %0d is not in force", ref_model.cur_slot, self_u));
    write_uplink_off(8'h00);
    wait_pulses(2);

    // every bit set: nothing leaves, local enqueue goes on
    wait_after_pulse(10);
    enq0 = ref_model.total_enq;
    write_uplink_off(8'hFF);
    wait_pulses(3);
    wait_after_pulse(10);
    $display("every uplink out: %0d descriptors enqueued", ref_model.total_enq - enq0);
    if (ref_model.total_enq == enq0) fail("no local enqueue with every uplink out");
    write_uplink_off(8'h00);
    wait_pulses(2);

    // a new value every slot
    foreach (toggles[i]) begin
      wait_after_pulse(12);
      write_uplink_off(toggles[i]);
      if (cycle >= next_pulse) fail($sformatf("toggle %0d done only after the next pulse", i));
      wait_pulses(1);
    end
    wait_pulses(2);
    $display("slots with an uplink out: %0d, zero grants checked: %0d", ref_model.off_slots, ref_model.blocked_checks);
  endtask

  // sustained workload with one uplink out
  task automatic test_workload_off();
    localparam int OUT = 3;
    longint start_cycle = 0;
    longint enq0, relay0, tx0, dlv0, drain0;
    real cycles;
    real local_rate, relay_rate, dequeue_rate, delivery_rate, drain_rate;
    real drain_capacity;

    watchdog = 5500;
    power_on();
    configure(RACK_MAIN, 2, 24);
    full_traffic();
    fabric.silent[OUT] = 1;
    write_uplink_off(8'(1 << OUT));
    start_slots(64);
    wait_pulses(8);
    start_cycle = cycle;
    enq0 = ref_model.total_enq;
    relay0 = ref_model.total_relay;
    tx0 = ref_model.total_tx_desc;
    dlv0 = ref_model.total_dlv;
    drain0 = ref_model.total_relay_tx;
    wait_pulses(16);
    cycles = real'(cycle - start_cycle);
    local_rate = real'(ref_model.total_enq - enq0) / cycles;
    relay_rate = real'(ref_model.total_relay - relay0) / cycles;
    dequeue_rate = real'(ref_model.total_tx_desc - tx0) / cycles;
    delivery_rate = real'(ref_model.total_dlv - dlv0) / cycles;
    drain_rate = real'(ref_model.total_relay_tx - drain0) / cycles;
    drain_capacity = 16.0 * real'(RACKS - 1 - D) / (real'(D) * real'(slot_period));
    $display("FIGURE local_enqueue_per_cycle %0.3f", local_rate);
    $display("FIGURE relay_enqueue_per_cycle %0.3f", relay_rate);
    $display("FIGURE dequeue_per_cycle %0.3f", dequeue_rate);
    $display("FIGURE exchange_latency_cycles %0d", ref_model.worst_latency);
    $display("FIGURE delivery_per_cycle %0.3f", delivery_rate);
    $display("FIGURE relay_drain_per_cycle %0.3f", drain_rate);
    $display("FIGURE window_start_ns %0d", longint'(real'(start_cycle) * clk_period));
    $display("FIGURE window_end_ns %0d", longint'(real'(cycle) * clk_period));
    $display("enq_ready low in %0d cycles with a descriptor waiting", bm.ready_low_cycles);

    $display("relay drain capacity with uplink %0d out: %0.3f per cycle", OUT, drain_capacity);

    // bounds
    // With one uplink out the drain capacity is 16 (RACKS - 1 - D) per cycle
    // of D slots, 1.71 a cycle at 64-cycle slots, still above one, so relay
    // enqueue and dequeue keep the goal of one a cycle. Local traffic for the
    // D racks behind the uplink leaves by relays alone, so their local queues
    // run fuller and a window of 16 slots can see a few enqueue stalls: local
    // enqueue is held to 0.98. Relay enqueue is not bounded from above by the
    // drain capacity over a window of 16 slots, because the relay queues can
    // take up to 16 RACKS descriptors more than they give.
    if (local_rate < 0.98) fail($sformatf("local enqueue %0.3f per cycle with uplink %0d out, bound 0.98", local_rate, OUT));
    if (relay_rate < 1.0) fail($sformatf("relay enqueue %0.3f per cycle with uplink %0d out, bound 1.0", relay_rate, OUT));
    if (dequeue_rate < 1.0) fail($sformatf("dequeue %0.3f per cycle with uplink %0d out, bound 1.0", dequeue_rate, OUT));
    if (ref_model.latency_slots < 16) fail($sformatf("exchange latency timed in %0d slots only", ref_model.latency_slots));
    if (ref_model.worst_latency > 12) fail($sformatf("exchange latency %0d cycles, goal 12", ref_model.worst_latency));

    write_uplink_off(8'h00);
    fabric.silent[OUT] = 0;
    wait_pulses(1);
  endtask

  // every bench process back to its state at time zero, with the clocks stopped
  task automatic restart_bench();
    clocks_held = 1;
    wait (clk_parked && hclk_parked);

    // let the last tick sequence and AHB check end
    #(2.0 * clk_period);

    // cycle count and bench controls
    cycle = 0;
    tick_tb = 0;
    tick_drive = 0;
    tick_observe = 0;
    watchdog = 20000;
    ahb_abort = 0;
    hreset_low = 0;

    // mirror and slot pulses
    mirror_reset();
    uplink_off_serial = 0;
    uplink_off_issued = -1;
    uplink_off_landed = -1;
    pulses_on = 0;
    slot_period = 64;
    period_spread = 0;
    next_pulse = -1;
    next_slot = 3;
    last_pulse = -1;
    pulse_count = 0;
    pulse_log = {};
    clear_counted();

    // test state
    stress_on = 0;
    rx_ready_watch = 0;
    enq_ready_watch = 0;
    rx_stall_watch = 0;
    rx_stall_worst = 0;
    for (int u = 0; u < uplinks; u++) begin
      rx_stall[u] = 0;
      assigned[u] = 0;
      for (int d = 0; d < racks; d++) planned[u][d] = 0;
    end
    foreach (near_cover[i]) near_cover[i] = 0;
`ifdef RSS_TB_REGISTER_PROBE
    probe_hit = 0;
`endif

    ref_model.restart();
    fabric.restart();
    bm.restart();
    rss_tb_pkg::serial = 0;
    clocks_held = 0;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "slot_boundary": test_slot_boundary();
      "reservation": test_reservation();
      "offers": test_offers();
      "delivery_stall": test_delivery_stall();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "enq_full": test_enq_full();
      "bank_burst": test_bank_burst();
      "registers": test_registers();
      "errors": test_errors();
      "random": test_random();
      "uplink_off_register": test_uplink_off_register();
      "uplink_out": test_uplink_out();
      "workload_off": test_workload_off();
      "early_offers": test_early_offers();
      "reenable_grants": test_reenable_grants();
      "kept_offers": test_kept_offers();
      "kept_credits": test_kept_credits();
      default: begin
        fail($sformatf("unknown test %s", name));
        finish();
      end
    endcase
  endtask

  // +test=name or +test=name1,name2: the tests run in turn, each from a full restart
  initial begin
    string test_list;
    string names [$];
    int first;
    int errors_before;
    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    void'($value$plusargs("seed=%d", seed));
    begin
      int prints = 0;
      if ($value$plusargs("errors=%d", prints)) bench_log::prints = prints;
    end

    first = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        names.push_back(test_list.substr(first, i - 1));
        first = i + 1;
      end

    foreach (names[i]) begin
      if (i > 0) restart_bench();
      test_name = names[i];
      errors_before = bench_log::errors;
      random_seed(seed);
      $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
      run_test(test_name);
      wrap_up();
      if (names.size() > 1)
        $display("test %s ends with %0d errors", test_name, bench_log::errors - errors_before);
    end
    finish();
  end

endmodule
